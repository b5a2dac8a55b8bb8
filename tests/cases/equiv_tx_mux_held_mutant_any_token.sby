[options]
mode bmc
depth 8

[engines]
smtbmc yices

[script]
read_slang --top tx_mux --top tx_mux_mutant tx_mux.sv tx_mux_mutant.sv
read_verilog -sv -formal tx_mux_held_mutant.sv
chparam -set TOKEN 0 tx_mux_held_mutant
prep -top tx_mux_held_mutant
flatten
setundef -zero -init
opt_clean

[files]
../../rtl/tx_mux.sv
tx_mux_mutant.sv tx_mux_held_mutant.sv
../equiv/tx_mux_held_mutant.sv
