source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set database [dict get {place 3_place cts 4_cts grt 5_1_grt final 6_final} $stage]
read_libraries SS
read_db $build_dir/$database.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_dir/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_route_layer_rc
set_thread_count $place_threads

# PARASITICS
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  final {
    read_spef $build_dir/6_final.spef
  }
}

# REPORTS
source $flow_dir/report.tcl
report_stage $stage $mode
