[options]
mode bmc
depth 20

[engines]
smtbmc yices

[script]
read_slang --top dllp dllp_crc16.sv dllp.sv
read_verilog -sv -formal dllp_sdp_token.sv
chparam -set TOKEN 16'hF0AC dllp_sdp_token
prep -top dllp_sdp_token
flatten
memory_map
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
../../rtl/dllp_crc16.sv
../../rtl/dllp.sv
../equiv/dllp_sdp_token.sv
