[options]
mode prove
depth 1
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen_runs_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_gen_runs_probe.sv
read_verilog -sv -formal tx_gen_stream_runs.sv
prep -top tx_gen_stream_runs
flatten
cutpoint w:u_probe.u_tx_gen.run_take
techmap
opt -fast
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
tx_gen_runs_probe.sv
tx_gen_stream_runs.sv
