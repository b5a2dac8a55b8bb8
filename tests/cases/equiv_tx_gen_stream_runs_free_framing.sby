[options]
mode bmc
depth 20
multiclock on

[engines]
abc bmc3

[script]
read_slang --top tx_gen_runs_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_gen_runs_probe.sv
read_verilog -sv -formal tx_gen_stream_runs.sv
chparam -set FRAMING 0 -set LEMMAS 0 tx_gen_stream_runs
prep -top tx_gen_stream_runs
flatten
cutpoint w:u_probe.u_tx_gen.run_take
techmap
opt -fast
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
../equiv/tx_gen_runs_probe.sv
../equiv/tx_gen_stream_runs.sv
