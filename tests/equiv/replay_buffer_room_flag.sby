[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top replay_buffer_probe icg_model.sv clk_gate.sv fakeram_256x64.sv ram_256x64.sv replay_start_table.sv replay.sv replay_buffer_probe.sv
read_verilog -sv -formal replay_buffer.sv
chparam -set PART 6 -set TABLE 0 -set ROOM_SET 1 replay_buffer
setattr -set keep 1 replay_buffer_probe/w:u_replay.rb_room
prep -top replay_buffer
flatten
connect -set rb_room u_probe.u_replay.rb_room
connect -set last_row u_probe.u_replay.last_row
cutpoint w:u_probe.u_replay.ram_rdata w:u_probe.u_replay.pp
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/macros/fakeram_256x64.sv
../../rtl/ram_256x64.sv
../../rtl/replay_start_table.sv
../../rtl/replay.sv
replay_buffer_probe.sv
replay_buffer.sv
