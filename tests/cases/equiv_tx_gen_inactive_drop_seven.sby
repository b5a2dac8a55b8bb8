[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top tx_gen icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv
read_verilog -sv -formal tx_gen_inactive_drop.sv
chparam -set CLEAR 7 tx_gen_inactive_drop
prep -top tx_gen_inactive_drop
flatten
cutpoint w:u_tx_gen.u_lcrc.crc_low w:u_tx_gen.u_lcrc.crc_high
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
../equiv/tx_gen_inactive_drop.sv
