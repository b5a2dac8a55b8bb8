[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top dllp dllp_crc16.sv dllp.sv
read_verilog -sv -formal dllp_reset_inactive.sv
prep -top dllp_reset_inactive
flatten
cutpoint w:u_dllp.fc_bytes
setundef -undriven -anyseq
opt_clean

[files]
../../rtl/dllp_crc16.sv
../../rtl/dllp.sv
dllp_reset_inactive.sv
