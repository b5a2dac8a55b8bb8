[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top tx_mux tx_mux.sv
read_verilog -sv -formal tx_mux_merge.sv
prep -top tx_mux_merge
flatten
opt_clean

[files]
../../rtl/tx_mux.sv
tx_mux_merge.sv
