source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_libraries SS
read_db $build_dir/4_1_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_thread_count $place_threads
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC measures on the built tree.
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
join_strips
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_cts_setup_margin -repair_tns 100 -verbose
join_strips
detailed_placement
estimate_parasitics -placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage cts_setup
report_clock_skew

write_db $build_dir/4_2_setup.odb
