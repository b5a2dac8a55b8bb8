source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/gate_libraries.tcl

# READ DESIGN
read_gate_libraries SS
read_db $build_dir/5_1_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_route_layer_rc
set_thread_count $route_threads
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -global_routing

# SLEW ON ROUTED ESTIMATES
# Long nets that placement estimates underrate are repaired again on the
# global-route parasitics at SS, and the nets that change are routed again.
# scan_en and scan_mode are held by case analysis, which leaves their nets
# with no slew, so both are freed for the repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -verbose
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_slew.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold is not repaired here. On global-route parasitics the clock nets read
# hold misses of up to 190 ps that extraction does not confirm, and the 5,675
# buffers that a repair at this point inserted took 650 ps of setup at SS
# (run record Second pass).

# REPORTS
source $flow_dir/report.tcl
report_stage grt_slew
report_clock_skew

write_db $build_dir/5_1_grt.odb
