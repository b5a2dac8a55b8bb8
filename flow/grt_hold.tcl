source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_libraries FF
read_db $build_dir/5_1_route.odb
set ::clock_tree_built 1
read_sdc $sdc_main
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_route_layer_rc
set_thread_count $route_threads
set_dont_use $flow_dont_use

# HOLD ON ROUTED ESTIMATES
# Hold is reported at FF but not repaired here. On global-route parasitics
# the clock nets read hold misses of up to 190 ps that extraction does not
# confirm, and the 5,675 buffers that a repair at this point inserted took
# 650 ps of setup at SS (run record Second pass).
estimate_parasitics -global_routing
source $flow_dir/report.tcl
report_stage grt_hold_FF

write_db $build_dir/5_1_grt.odb
