[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen_room_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_gen_room_probe.sv
read_verilog -sv -formal tx_gen_start_room_rollback.sv
chparam -set GROUP 0 tx_gen_start_room_rollback
prep -top tx_gen_start_room_rollback
flatten
cutpoint w:u_probe.u_tx_gen.u_lcrc.crc_low w:u_probe.u_tx_gen.u_lcrc.crc_high
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
tx_gen_room_probe.sv
tx_gen_start_room_rollback.sv
