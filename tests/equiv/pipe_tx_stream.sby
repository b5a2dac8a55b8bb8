[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top pipe_tx icg_model.sv clk_gate.sv pipe_tx.sv
expose -dff pipe_tx/state pipe_tx/open pipe_tx/discard pipe_tx/open_rem pipe_tx/macro_valid pipe_tx/read_valid
expose pipe_tx/beat_valid pipe_tx/read_load pipe_tx/open_next pipe_tx/discard_next pipe_tx/open_rem_next
read_verilog -sv -formal pipe_tx_stream.sv
prep -top pipe_tx_stream
flatten
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/pipe_tx.sv
pipe_tx_stream.sv
