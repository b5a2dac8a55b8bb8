[options]
mode prove
depth 1
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv
read_verilog -sv -formal tx_gen_slot_take.sv
prep -top tx_gen_slot_take
flatten
setundef -zero -init
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
tx_gen_slot_take.sv
