[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_slang -G SLOTS=1 --top rx_parse icg_model.sv clk_gate.sv rx_parse.sv
read_verilog -sv -formal rx_parse_no_stall.sv
prep -top rx_parse_no_stall
flatten
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/rx_parse.sv
../equiv/rx_parse_no_stall.sv
