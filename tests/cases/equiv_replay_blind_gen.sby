[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top replay icg_model.sv clk_gate.sv fakeram_256x64.sv ram_256x64.sv replay_start_table.sv replay.sv
read_verilog -sv -formal replay_start_idle.sv
chparam -set BLIND 1 replay_start_idle
prep -top replay_start_idle
flatten
cutpoint w:u_replay.ram_rdata
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/macros/fakeram_256x64.sv
../../rtl/ram_256x64.sv
../../rtl/replay_start_table.sv
../../rtl/replay.sv
../equiv/replay_start_idle.sv
