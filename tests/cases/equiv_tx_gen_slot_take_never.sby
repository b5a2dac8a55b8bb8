[options]
mode bmc
depth 24
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv
read_verilog -sv -formal tx_gen_slot_take.sv
chparam -set NEVER 1 tx_gen_slot_take
prep -top tx_gen_slot_take
flatten
setundef -zero -init
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
../equiv/tx_gen_slot_take.sv
