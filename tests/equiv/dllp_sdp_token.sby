[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang --top dllp dllp_crc16.sv dllp.sv
read_verilog -sv -formal dllp_sdp_token.sv
prep -top dllp_sdp_token
flatten
memory_map
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
../../rtl/dllp_crc16.sv
../../rtl/dllp.sv
dllp_sdp_token.sv
