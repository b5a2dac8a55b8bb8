[tasks]
rate_change_flush deep
rate_change_down deep
rate_change_words
steady_pclk deep
bad_start_stale bad_start
bad_start_lost bad_start

[options]
mode bmc
deep: depth 140
rate_change_words: depth 50
bad_start: depth 20
multiclock on

[engines]
abc bmc3

[script]
read_slang --top tx_fifo_flush_dip_probe icg_model.sv clk_gate.sv sync_bit.sv fakeregfile_32x46.sv rf_32x46.sv tx_fifo.sv tx_fifo_probe.sv dllp_crc16.sv dllp.sv tx_fifo_flush_dip_probe.sv
read_verilog -sv -formal tx_fifo_flush_dip.sv
rate_change_flush: chparam -set STOP_EDGES 12 -set CHECKS 1 tx_fifo_flush_dip
rate_change_down: chparam -set STOP_EDGES 12 -set CHECKS 8 tx_fifo_flush_dip
rate_change_words: chparam -set STOP_EDGES 12 -set CHECKS 6 tx_fifo_flush_dip
steady_pclk: chparam -set CHECKS 9 tx_fifo_flush_dip
bad_start_stale: chparam -set CHECKS 4 -set BAD_START 1 tx_fifo_flush_dip
bad_start_lost: chparam -set CHECKS 2 -set BAD_START 2 tx_fifo_flush_dip
prep -top tx_fifo_flush_dip
flatten
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/sync_bit.sv
../../rtl/macros/fakeregfile_32x46.sv
../../rtl/rf_32x46.sv
../../rtl/tx_fifo.sv
../equiv/tx_fifo_probe.sv
../../rtl/dllp_crc16.sv
../../rtl/dllp.sv
tx_fifo_flush_dip_probe.sv
tx_fifo_flush_dip.sv
