[options]
mode prove
depth 24

[engines]
smtbmc yices

[script]
read_slang --top dllp dllp_crc16.sv dllp.sv
read_verilog -sv -formal dllp_inactive_hold.sv
chparam -set HOLD 12 dllp_inactive_hold
prep -top dllp_inactive_hold
flatten
cutpoint w:u_dllp.fc_bytes
setundef -undriven -anyseq
opt_clean

[files]
../../rtl/dllp_crc16.sv
../../rtl/dllp.sv
../equiv/dllp_inactive_hold.sv
