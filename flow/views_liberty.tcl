source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
# One corner a session, because with several corners loaded a generated
# clock's latency mixes them and the fast view gets slow clock-to-output
# times.
set mode $::env(MODE)
set corner $::env(CORNER)
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
read_libraries $corner
read_db $database

# CONSTRAINTS
# The SDC's set_driving_cell is skipped. The timing model would count the
# clock port's driver into every arc, and the top adds its own driver.
proc set_driving_cell {args} {}

# In shift, scan_en is left free. Held at 1 it stops every clock gate's edges
# in the timer, and the ports of the chains behind them would get no arcs.
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[get_full_name $objects] ne "scan_en"} {
      sdc_set_case_analysis $value $objects
    }
  }
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# The model relates its arcs to its own clock pins only, so the clocks made
# inside the block (pclk at the mux, clk_cfg at its gate) and the forwarded
# s_axi_aclk, whose master is clk_cfg, are deleted. Their registers are then
# timed from the clock ports, and s_axi_aclk gets arcs from clk_core.
foreach name {s_axi_aclk pclk clk_cfg} {
  if {[get_clocks -quiet $name] ne ""} {
    delete_generated_clock [get_clocks $name]
  }
}

# PARASITICS
# A placed database has no wires to extract, so its parasitics are estimated.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $handoff_dir/${design}_$corner.spef
}

# TIMING MODEL
set model $handoff_dir/${design}_${mode}_$corner.lib
file delete $model
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model
if {![file exists $model]} {
  puts "views: no timing model for $mode at $corner"
  exit 1
}
