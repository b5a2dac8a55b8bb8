source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_libraries SS
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_main
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_route_layer_rc
set_thread_count $route_threads
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl

# GLOBAL ROUTE
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
# Overflow that the router's extra passes leave is handed to detailed routing,
# which reports what it can't mend, rather than stopping the flow here. Each
# extra pass takes about a minute on the full design, and 50 took 42 minutes
# to go from 10,339 overflows to 180, so fewer passes are run.
set route_congestion_iterations 20
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTED ESTIMATES
# Setup is repaired on the global-route parasitics, which see the layers and
# detours that placement estimates miss, and the nets that the repair and
# legalization touched are routed again. repair_design is left out: after the
# tree it stayed at its first iteration for over six minutes. The repair is
# capped so that the stage ends in bounded time. On a congested design the
# incremental route after it ran for over 20 minutes; with no overflow it
# takes about a minute.
if {$route_repair_iterations > 0} {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 \
    -max_iterations $route_repair_iterations -verbose
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt
  check_placement -verbose
}

# REPORTS
estimate_parasitics -global_routing
source $flow_dir/report.tcl
report_stage grt_setup
report_clock_skew

write_db $build_dir/5_1_route.odb
