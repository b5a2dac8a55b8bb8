source [file join [file dirname [info script]] common.sdc]

# TEST CONTROLS
# Shift mode puts scan_clk on every scan flop.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift on every scan_clk edge.
set_case_analysis 1 [get_ports scan_en]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

# CLK_CFG
# In shift the clk_cfg gate is held open by scan_mode and passes scan_clk
# itself, so clk_cfg is scan_clk (10 ns) at the gate output.
create_generated_clock -name clk_cfg -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_clk_cfg_gate.u_gate.u_icg/GCLK]
# The AXI ports count from the forwarded clock in shift too.
create_generated_clock -name s_axi_aclk -source [get_pins u_clk_cfg_gate.u_gate.u_icg/GCLK] \
  -master_clock clk_cfg -divide_by 1 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_cfg s_axi_aclk}]

set_clock_uncertainty -hold 8 [all_clocks]

# SCAN AND DATA PORTS
source /opt/signoff/sdc.tcl
set shift_in [get_ports -filter "direction == input" {scan_in* pipe_rx_* pipe_tx_os_req pipe_link_up pipe_l0 fab_*}]
set shift_out [get_ports -filter "direction == output" {scan_out* pipe_* fab_*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $shift_in
set_input_delay {*}$outside -min 0 $shift_in
set_output_delay {*}$outside -max 3000 $shift_out
set_output_delay {*}$outside -min 0 $shift_out

# AXI
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
  s_axi_rdata* s_axi_rresp*}]
set outside [at_mean_arrival s_axi_aclk]
set_input_delay {*}$outside -max 3000 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 3000 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# The forwarded clock pin gets the AXI budget too, against clk_cfg because the
# timer refuses a delay against the clock defined on the same pin. Without it
# the pin counts as an unconstrained endpoint. No data path ends there.
set outside [at_mean_arrival clk_cfg]
set_output_delay {*}$outside -max 3000 [get_ports s_axi_aclk]
set_output_delay {*}$outside -min 0 [get_ports s_axi_aclk]

# CROSSINGS
# The pclk mux flops stay on the PHY clocks in shift and meet the scan domain
# only through synchronizers. Each path between the families is bounded and
# has no hold check. clk_core reaches no register in shift.
set families {{scan_clk clk_cfg s_axi_aclk} pclk_g5 pclk_g4}
foreach launch $families {
  foreach capture $families {
    if {$launch eq $capture} {
      continue
    }
    # Bounded crossing between asynchronous clock families.
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Synchronized crossing, so the hold check does not apply.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
