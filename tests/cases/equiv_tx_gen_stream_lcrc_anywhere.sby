[options]
mode bmc
depth 20
multiclock on

[engines]
abc bmc3

[script]
read_slang --top tx_gen_stream_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_mux.sv tx_gen_stream_probe.sv
read_verilog -sv -formal tx_gen_stream.sv
chparam -set LCRC_RULE 0 -set LEMMAS 0 tx_gen_stream
prep -top tx_gen_stream
flatten
cutpoint w:u_probe.u_tx_gen.u_lcrc.crc_low w:u_probe.u_tx_gen.u_lcrc.crc_high
cutpoint w:u_probe.u_tx_gen.emit w:u_probe.u_tx_gen.emit_data w:u_probe.u_tx_gen.emit_kind w:u_probe.u_tx_gen.emit_lcov
cutpoint w:u_probe.u_tx_gen.emit_crc w:u_probe.u_tx_gen.emit_bad w:u_probe.u_tx_gen.emit_skip w:u_probe.u_tx_gen.emit_row
cutpoint w:u_probe.u_tx_gen.emit_dllp
techmap
opt -fast
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
../../rtl/tx_mux.sv
../equiv/tx_gen_stream_probe.sv
../equiv/tx_gen_stream.sv
