[options]
mode bmc
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top replay_buffer_probe icg_model.sv clk_gate.sv fakeram_256x64.sv ram_256x64.sv replay_start_table.sv replay.sv replay_buffer_probe.sv
read_verilog -sv -formal tx_gen_row_starts_replay.sv
chparam -set COUNT_RULE 0 -set LEMMAS 0 tx_gen_row_starts_replay
prep -top tx_gen_row_starts_replay
flatten
cutpoint w:u_probe.u_replay.ram_rdata w:u_probe.u_replay.pp
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/macros/fakeram_256x64.sv
../../rtl/ram_256x64.sv
../../rtl/replay_start_table.sv
../../rtl/replay.sv
../equiv/replay_buffer_probe.sv
../equiv/tx_gen_row_starts_replay.sv
