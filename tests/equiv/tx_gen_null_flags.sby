[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top tx_gen icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv
read_verilog -sv -formal tx_gen_null_flags.sv
prep -top tx_gen_null_flags
flatten
cutpoint w:u_tx_gen.u_lcrc.crc_low w:u_tx_gen.u_lcrc.crc_high
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
tx_gen_null_flags.sv
