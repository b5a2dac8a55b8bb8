source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/gate_libraries.tcl

# READ DESIGN
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database [dict get {place 3_place cts 4_cts grt 5_1_grt final 6_final} $stage]
read_gate_libraries $corner
read_db $build_dir/$database.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_route_layer_rc
set_thread_count $place_threads

# PARASITICS
# The port budgets pick their reference registers by clock arrival, so the
# SDC is read once the nets have parasitics, as sign-off reads it after the
# SPEF. Estimates are made again once the SDC names the clock nets.
switch $stage {
  place -
  cts {
    set estimate -placement
  }
  grt {
    set estimate -global_routing
  }
  final {
    set estimate ""
    read_spef $build_dir/6_final.spef
  }
}
if {$estimate ne ""} {
  estimate_parasitics $estimate
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_dir/$mode.sdc
if {$estimate ne ""} {
  estimate_parasitics $estimate
}

# REPORTS
# The slow corner keeps the report names that the Makefile reads.
source $flow_dir/report.tcl
report_stage $stage $mode [expr {$corner eq "SS" ? "" : $corner}]
