[options]
mode bmc
depth 100
multiclock on

[engines]
abc bmc3

[script]
read_slang --top tx_fifo_room_probe icg_model.sv clk_gate.sv sync_bit.sv fakeregfile_32x46.sv rf_32x46.sv tx_fifo.sv tx_fifo_room_probe.sv
read_verilog -sv -formal tx_fifo_never_full.sv
chparam -set WRITES 8 -set LEMMAS 0 -set READS 0 tx_fifo_never_full
prep -top tx_fifo_never_full
flatten
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/sync_bit.sv
../../rtl/macros/fakeregfile_32x46.sv
../../rtl/rf_32x46.sv
../../rtl/tx_fifo.sv
../equiv/tx_fifo_room_probe.sv
../equiv/tx_fifo_never_full.sv
