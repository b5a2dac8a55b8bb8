[options]
mode bmc
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen_write_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_gen_write_probe.sv
read_verilog -sv -formal tx_gen_dllp_holes.sv
chparam -set RUN_SHAPE 0 tx_gen_dllp_holes
prep -top tx_gen_dllp_holes
flatten
cutpoint w:u_probe.u_tx_gen.a_valid w:u_probe.u_tx_gen.a_data w:u_probe.u_tx_gen.a_flags w:u_probe.u_tx_gen.a_mask
cutpoint w:u_probe.u_tx_gen.a_first w:u_probe.u_tx_gen.a_count w:u_probe.u_tx_gen.a_null w:u_probe.u_tx_gen.a_cut
cutpoint w:u_probe.u_tx_gen.a_alone w:u_probe.u_tx_gen.a_single w:u_probe.u_tx_gen.a_starts
cutpoint w:u_probe.u_tx_gen.a_ends_row w:u_probe.u_tx_gen.a_open w:u_probe.u_tx_gen.in_empty
techmap
opt -fast
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
../equiv/tx_gen_write_probe.sv
../equiv/tx_gen_dllp_holes.sv
