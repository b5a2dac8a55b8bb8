source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_libraries SS
read_db $build_dir/5_1_grt.odb
set_thread_count $route_threads
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# FILL
# Every row is filled before routing, decap first, so that the checks see
# continuous wells and rails.
filler_placement [fill_masters]
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/5_2_route.odb
