source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
# Hold is repaired again on the global-route parasitics, at the fast corner
# alone, since with two corners in one session the divided and forwarded
# clocks take the slow corner's latency.
read_libraries FF
read_db $build_dir/5_1_route.odb
set ::clock_tree_built 1
read_sdc $sdc_main
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_thread_count $route_threads
set_dont_use $dont_use
source $flow_dir/strips.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment

# HOLD REPAIR
if {$route_hold_repair} {
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $repair_hold_margin -verbose
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_hold.rpt
  check_placement -verbose
}

# REPORTS
estimate_parasitics -global_routing
source $flow_dir/report.tcl
report_stage grt_hold_FF
report_clock_skew

write_db $build_dir/5_1_grt.odb
