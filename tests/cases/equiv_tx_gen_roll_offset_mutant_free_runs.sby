[options]
mode bmc
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tx_gen_roll_offset_probe icg_model.sv clk_gate.sv lcrc.sv tx_gen.sv tx_gen_mutant.sv tx_gen_roll_offset_probe.sv
read_verilog -sv -formal tx_gen_roll_offset_mutant.sv
chparam -set RUN_RULE 0 -set LEMMAS 0 tx_gen_roll_offset_mutant
prep -top tx_gen_roll_offset_mutant
flatten
cutpoint w:u_probe.u_gold.a_valid w:u_probe.u_gold.a_data w:u_probe.u_gold.a_flags w:u_probe.u_gold.a_mask
cutpoint w:u_probe.u_gold.a_first w:u_probe.u_gold.a_count w:u_probe.u_gold.a_null w:u_probe.u_gold.a_cut
cutpoint w:u_probe.u_gold.a_alone w:u_probe.u_gold.a_single w:u_probe.u_gold.a_starts
cutpoint w:u_probe.u_gold.a_ends_row w:u_probe.u_gold.a_open
cutpoint w:u_probe.u_gold.u_lcrc.crc_low w:u_probe.u_gold.u_lcrc.crc_high w:u_probe.u_gold.ent_data
cutpoint w:u_probe.u_gold.emit_data w:u_probe.u_gold.emit_kind w:u_probe.u_gold.emit_lcov w:u_probe.u_gold.emit_crc
cutpoint w:u_probe.u_gold.emit_bad w:u_probe.u_gold.emit_skip w:u_probe.u_gold.emit_row
cutpoint w:u_probe.u_mutant.a_valid w:u_probe.u_mutant.a_data w:u_probe.u_mutant.a_flags w:u_probe.u_mutant.a_mask
cutpoint w:u_probe.u_mutant.a_first w:u_probe.u_mutant.a_count w:u_probe.u_mutant.a_null w:u_probe.u_mutant.a_cut
cutpoint w:u_probe.u_mutant.a_alone w:u_probe.u_mutant.a_single w:u_probe.u_mutant.a_starts
cutpoint w:u_probe.u_mutant.a_ends_row w:u_probe.u_mutant.a_open
cutpoint w:u_probe.u_mutant.u_lcrc.crc_low w:u_probe.u_mutant.u_lcrc.crc_high w:u_probe.u_mutant.ent_data
cutpoint w:u_probe.u_mutant.emit_data w:u_probe.u_mutant.emit_kind w:u_probe.u_mutant.emit_lcov w:u_probe.u_mutant.emit_crc
cutpoint w:u_probe.u_mutant.emit_bad w:u_probe.u_mutant.emit_skip w:u_probe.u_mutant.emit_row
setundef -zero -init
techmap
opt -fast
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/tx_gen.sv
tx_gen_mutant.sv tx_gen_roll_offset_mutant.sv
../equiv/tx_gen_roll_offset_probe.sv
../equiv/tx_gen_roll_offset_mutant.sv
