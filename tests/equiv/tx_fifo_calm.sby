[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top tx_fifo_room_probe --top sync_rst icg_model.sv clk_gate.sv sync_bit.sv sync_rst.sv fakeregfile_32x46.sv rf_32x46.sv tx_fifo.sv tx_fifo_room_probe.sv
read_verilog -sv -formal tx_fifo_calm.sv
prep -top tx_fifo_calm
flatten
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/sync_bit.sv
../../rtl/sync_rst.sv
../../rtl/macros/fakeregfile_32x46.sv
../../rtl/rf_32x46.sv
../../rtl/tx_fifo.sv
tx_fifo_room_probe.sv
tx_fifo_calm.sv
