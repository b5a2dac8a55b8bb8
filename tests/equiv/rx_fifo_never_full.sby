[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top rx_fifo_probe sync_bit.sv sync_rst.sv fakeregfile_32x46.sv rf_32x46.sv rx_fifo.sv rx_fifo_probe.sv
read_verilog -sv -formal rx_fifo_never_full.sv
prep -top rx_fifo_never_full
flatten
setundef -undriven -anyseq
opt_clean

[files]
../../rtl/sync_bit.sv
../../rtl/sync_rst.sv
../../rtl/macros/fakeregfile_32x46.sv
../../rtl/rf_32x46.sv
../../rtl/rx_fifo.sv
rx_fifo_probe.sv
rx_fifo_never_full.sv
