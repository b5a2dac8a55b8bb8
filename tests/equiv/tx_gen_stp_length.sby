[options]
mode prove
depth 1
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen_write_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_gen_write_probe.sv
read_verilog -sv -formal tx_gen_stp_length.sv
setattr -set keep 1 tx_gen_write_probe/w:u_tx_gen.ent_valid tx_gen_write_probe/w:u_tx_gen.ent_start tx_gen_write_probe/w:u_tx_gen.ent_start_dw tx_gen_write_probe/w:u_tx_gen.ent_data tx_gen_write_probe/w:u_tx_gen.rd_sel tx_gen_write_probe/w:u_tx_gen.wr_sel
prep -top tx_gen_stp_length
flatten
connect -set ent_valid u_probe.u_tx_gen.ent_valid
connect -set ent_start u_probe.u_tx_gen.ent_start
connect -set ent_start_dw u_probe.u_tx_gen.ent_start_dw
connect -set ent_data u_probe.u_tx_gen.ent_data
connect -set rd_sel u_probe.u_tx_gen.rd_sel
connect -set wr_sel u_probe.u_tx_gen.wr_sel
cutpoint w:u_probe.u_tx_gen.u_lcrc.crc_low w:u_probe.u_tx_gen.u_lcrc.crc_high
opt_clean

[files]
icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
tx_gen_write_probe.sv
tx_gen_stp_length.sv
