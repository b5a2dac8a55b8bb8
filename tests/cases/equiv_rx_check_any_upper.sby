[options]
mode prove
depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top rx_check icg_model.sv clk_gate.sv lcrc.sv rx_check.sv
expose -dff rx_check/d2_check rx_check/d2_pos rx_check/d2_upper rx_check/q_valid rx_check/q_parsed rx_check/pend_valid
expose rx_check/crc_value
read_verilog -sv -formal rx_check_slots.sv
chparam -set ANY_UPPER 1 rx_check_slots
prep -top rx_check_slots
flatten
cutpoint w:u_rx_check.u_lcrc.crc_low w:u_rx_check.u_lcrc.crc_high
opt_clean

[files]
../equiv/icg_model.sv
../../rtl/clk_gate.sv
../../rtl/lcrc.sv
../../rtl/rx_check.sv
../equiv/rx_check_slots.sv
