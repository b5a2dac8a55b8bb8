source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_db $build_dir/3_1_global.odb
read_libraries SS
read_sdc $sdc_main
source $platform/setRC.tcl
set_thread_count $place_threads
set_dont_use $flow_dont_use
estimate_parasitics -placement
report_worst_slack -max
report_tns

# ELECTRICAL REPAIR
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
estimate_parasitics -placement
# scan_en is held at 0 by case analysis, which leaves its net with no slew,
# so it is freed while repair_design builds a buffer tree for its loads.
unset_case_analysis [get_ports scan_en]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# A second round on the legalized placement recovers most of the TNS that the
# first one leaves.
foreach round {1 2} {
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage place

write_db $build_dir/3_place.odb
