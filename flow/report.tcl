# REPORT PROCS
# The worst paths are listed with the units that they start and end in and
# the number of cell stages between them.
proc unit_of {name} {
  regsub {\\} $name {} name
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc path_summary {file count {side max}} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]]
  puts $file [format "%-10s %-14s %-14s %6s  %s" slack start_unit end_unit levels endpoint]
  foreach path_end $ends {
    set points [get_property $path_end points]
    set cells {}
    foreach point $points {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set cells [lsort -unique $cells]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $file [format "%-10.1f %-14s %-14s %6d  %s" [get_property $path_end slack] \
      [unit_of $start] [unit_of $end] [expr {max(0, [llength $cells] - 2)}] $end]
  }
}

proc report_stage {stage {mode gen5} {corner ""}} {
  file mkdir $::build_dir/reports
  if {$corner ne ""} {
    set stage ${stage}_$corner
  }
  set name $::build_dir/reports/${stage}_$mode
  set file [open $name.summary w]
  puts $file [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set ends [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 1]
    if {[llength $ends]} {
      puts $file [format "wns %s %.1f ps" $clock_name [get_property [lindex $ends 0] slack]]
    }
  }
  path_summary $file 30
  puts $file ""
  puts $file "hold"
  path_summary $file 10 min
  close $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} > $name.paths
  report_checks -path_delay max -group_path_count 1 -format end >> $name.paths
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} >> $name.paths
  tee -quiet -file $name.area {report_design_area}
  tee -quiet -append -file $name.area {report_cell_usage -verbose}
  puts [exec cat $name.summary]
}
