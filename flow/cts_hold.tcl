source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
# Hold is repaired one corner a session, fast corner first. With both corners
# in one session the divided and forwarded clocks take the slow corner's
# latency at the fast one too, and the repair chased misses of up to 380 ps
# that no one-corner analysis shows.
set corner $::env(CORNER)
set input [dict get {FF 4_2_setup SS 4_3_hold_ff} $corner]
set output [dict get {FF 4_3_hold_ff SS 4_cts} $corner]
read_libraries $corner
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc $sdc_main
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_thread_count $place_threads
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl

# HOLD REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin -verbose
legalize

# SETUP AFTER HOLD
# The slow session mends what the hold buffers cost setup.
if {$corner eq "SS"} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $repair_cts_setup_margin -repair_tns 100 -verbose
  legalize
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage cts_hold_$corner
report_clock_skew

write_db $build_dir/$output.odb
