[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top tx_mux --top tx_mux_mutant tx_mux.sv tx_mux_mutant.sv
read_verilog -sv -formal tx_mux_held_mutant.sv
prep -top tx_mux_held_mutant
flatten
setundef -zero -init
opt_clean

[files]
../../rtl/tx_mux.sv
tx_mux_mutant.sv ../cases/tx_mux_held_mutant.sv
tx_mux_held_mutant.sv
