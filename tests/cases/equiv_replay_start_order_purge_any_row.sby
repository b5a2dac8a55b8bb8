[options]
mode bmc
depth 24
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top replay_start_order_probe icg_model.sv clk_gate.sv fakeram_256x64.sv ram_256x64.sv replay_start_table.sv replay.sv replay_start_order_probe.sv
read_verilog -sv -formal replay_start_order.sv
chparam -set PART 2 -set ROW_RULE 0 -set LEMMAS 0 replay_start_order
prep -top replay_start_order
flatten
cutpoint w:u_probe.u_replay.ram_rdata w:u_probe.u_replay.acked_q w:u_probe.u_replay.behind_q
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/macros/fakeram_256x64.sv
../../rtl/ram_256x64.sv
../../rtl/replay_start_table.sv
../../rtl/replay.sv
../equiv/replay_start_order_probe.sv
../equiv/replay_start_order.sv
