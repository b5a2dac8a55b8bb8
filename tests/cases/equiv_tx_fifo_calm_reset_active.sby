[options]
mode bmc
depth 40
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_fifo_room_probe --top sync_rst icg_model.sv clk_gate.sv sync_bit.sv sync_rst.sv fakeregfile_32x46.sv rf_32x46.sv tx_fifo.sv tx_fifo_room_probe.sv
read_verilog -sv -formal tx_fifo_calm.sv
chparam -set RESET_INACTIVE 0 tx_fifo_calm
prep -top tx_fifo_calm
flatten
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/sync_bit.sv
../../rtl/sync_rst.sv
../../rtl/macros/fakeregfile_32x46.sv
../../rtl/rf_32x46.sv
../../rtl/tx_fifo.sv
../equiv/tx_fifo_room_probe.sv
../equiv/tx_fifo_calm.sv
