source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/gate_libraries.tcl

# LAST THRESHOLD-VOLTAGE SWAPS
# The threshold-voltage session of the ECO swaps the data cells of the paths
# under its margin that it finds after a flop output or an input port, and
# never a flop. In clean_63f2ad3 that left fab_tx_ready 0.6 ps short at SS in
# gen5, with every data cell SLVT and its capture flop RVT, and a pclk path
# launched at a TX FIFO register file 0.4 ps over, with eleven RVT cells.
# This stage swaps the data cells of each path under that margin, RAM
# launches included, and its capture flop, to the SLVT flavour of their
# cells, which shares their layout, so every wire is kept and no route
# follows. A faster flop launches its own paths earlier, so hold is then read
# at FF in gen5 and in shift, and the stage fails if any mode misses its hold
# margin on a path from or to a swapped flop, or any hold is negative, or the
# worst setup at SS is still negative.
#
# FLOP_STEP=swap  (SS gen5) reads 5_3_8_vt and writes 5_3_9_flop.
# FLOP_STEP=check (FF, FLOP_MODE gen5 or shift) reads 5_3_9_flop.
set step $::env(FLOP_STEP)
set spef $build_dir/5_3_7_recheck_route.spef
set swap_list $build_dir/reports/eco_flop_swaps.txt

proc read_session {corner mode database} {
  read_gate_libraries $corner
  read_db $::build_dir/$database.odb
  set_thread_count $::route_threads
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::cts_wire_layer
  source $::flow_dir/strips.tcl
  # The SPEF of the last route holds every net, since the threshold-voltage
  # session and this stage keep all wires.
  estimate_parasitics -placement
  read_spef $::spef
  set ::clock_tree_built 1
  read_sdc $::sdc_dir/$mode.sdc
  foreach {port value} [dict get {gen5 {scan_en 0 scan_mode 0} shift {scan_en 1 scan_mode 1}} $mode] {
    set_case_analysis $value [get_ports $port]
  }
}

proc slack_ps {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

file mkdir $build_dir/reports
if {$step eq "swap"} {
  read_session SS gen5 5_3_8_vt
  puts [format "eco_flop: SS gen5 before, setup %.1f ps, hold %.1f ps" [slack_ps max] [slack_ps min]]
  # Each round takes the paths under the margin. Data cells are read from
  # the path's points, which start at the launch pin whatever drives it, and
  # the threshold-voltage session reads them from the report only after a
  # flop output or an input port, so it leaves the paths launched at a RAM
  # pin alone. The capture flop of each such path is swapped as well.
  set swaps {}
  for {set round 1} {$round <= $eco_vt_rounds && [slack_ps max] < $eco_vt_margin} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $eco_vt_margin \
                        -group_path_count $eco_vt_paths -endpoint_path_count 1] {
      set insts {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend insts [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        }
      }
      set insts [lrange [lsort -unique $insts] 0 end]
      foreach inst $insts {
        if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
          continue
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(\S+)_ASAP7_75t_(R|L)$} $name -> base]} {
          continue
        }
        # A sequential cell is swapped only where the path ends, so that no
        # launch gets faster on its other paths without the hold read below.
        if {[[$inst getMaster] isSequential]} {
          set end [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
          if {[$inst getName] ne $end && [string map {\\ {}} $end] ne [$inst getName]} {
            continue
          }
        }
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$master eq "NULL"} {
          continue
        }
        $inst swapMaster $master
        dict set swaps [$inst getName] "$name ${base}_ASAP7_75t_SL"
        incr count
      }
    }
    puts [format "eco_flop: SS gen5, round %d, %d cells swapped to SLVT, setup %.1f ps" $round $count [slack_ps max]]
    if {$count == 0} {
      break
    }
  }
  set file [open $swap_list w]
  dict for {inst change} $swaps {
    if {[[[[ord::get_db_block] findInst $inst] getMaster] isSequential]} {
      puts $file "$inst $change"
    }
    puts "eco_flop: $inst [lindex $change 0] to [lindex $change 1]"
  }
  close $file
  puts [format "eco_flop: SS gen5 after, %d cells swapped, setup %.1f ps, hold %.1f ps" \
    [dict size $swaps] [slack_ps max] [slack_ps min]]
  write_db $build_dir/5_3_9_flop.odb
  if {[slack_ps max] < 0} {
    puts "eco_flop: setup still negative at SS in gen5"
    exit 1
  }
  exit
}

if {$step eq "check"} {
  set mode $::env(FLOP_MODE)
  read_session FF $mode 5_3_9_flop
  set file [open $swap_list]
  set swapped [lmap line [split [string trim [read $file]] "\n"] {lindex $line 0}]
  close $file
  set failed 0
  foreach name $swapped {
    if {$name eq ""} {
      continue
    }
    # The scan flops of the kit clock on CLK and take D and SI. The paths
    # are read from the report, because find_timing_paths -path_delay min
    # stopped this OpenROAD with a segmentation fault on this database.
    foreach {label args} [list from [list -from [get_pins $name/CLK]] \
                                to [list -to [get_pins [list $name/D $name/SI]]]] {
      sta::redirect_string_begin
      report_checks -path_delay min {*}$args -group_path_count 20 -endpoint_path_count 20
      set text [sta::redirect_string_end]
      set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \(} $text]
      if {[llength $slacks] == 0} {
        puts "eco_flop: FF $mode, no hold path $label $name"
        set failed 1
      }
      foreach {match slack} $slacks {
        puts [format "eco_flop: FF %s, hold %s %s %.1f ps" $mode $label $name $slack]
        if {$slack < $eco_hold_margin} {
          set failed 1
        }
      }
    }
  }
  puts [format "eco_flop: FF %s, worst hold %.1f ps, %d swapped flops" $mode [slack_ps min] [llength $swapped]]
  if {$failed || [slack_ps min] < 0} {
    puts "eco_flop: FF $mode misses the hold margin of $eco_hold_margin ps"
    exit 1
  }
  exit
}
error "eco_flop: unknown FLOP_STEP $step"
