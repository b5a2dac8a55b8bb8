[options]
mode bmc
depth 20
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_mux --top replay icg_model.sv clk_gate.sv fakeram_256x64.sv ram_256x64.sv replay_start_table.sv replay.sv tx_mux.sv
read_verilog -sv -formal tx_fifo_flush_quiet_mux.sv
chparam -set RESET_INACTIVE 0 tx_fifo_flush_quiet_mux
prep -top tx_fifo_flush_quiet_mux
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
../../rtl/tx_mux.sv
../equiv/tx_fifo_flush_quiet_mux.sv
