source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/gate_libraries.tcl

# LAST SLEW REPAIR
# The ECO's setup session repairs slew on estimated wires, and its route can
# then lay a long net on a more resistive path. In clean_290a06b a 19-load
# ICG enable net, driven by a BUFx16f across 88 um, read 0.3604 ns at seven
# ICG enables and a 24-load net 0.3278 ns at six OA21 inputs (limit 0.32 ns),
# with 165 and 212 ps of setup slack, and the farthest sink of a pclk leaf
# net, 30 um from its BUFx16f, read 60.76 ps at TT against the clock slew
# limit of 60 ps. The drivers are already the largest buffers, so this stage
# gives the far loads of each such net a buffer of their own, legalizes it,
# and routes only the nets that changed.
#
# SLEW_STEP=clock (TT) reads 5_3_9_flop and writes 5_3_10_clock, unrouted.
#   A clock sink over clock_slew_limit gets a clock buffer a third of the way
#   from its leaf buffer, which keeps the leaf net short and adds about one
#   buffer delay to that sink's insertion.
# SLEW_STEP=data (SS gen5, scan ports free, as sign-off counts them) reads
#   5_3_10_clock and writes 5_3_10_slew. Data loads over the limit get a
#   buffer at their centroid, every net without wires is routed, and the
#   stage fails if any pin is still over the limit.
set step $::env(SLEW_STEP)
set spef $build_dir/5_3_7_recheck_route.spef
set slew_buffer BUFx6f_ASAP7_75t_SL
set clock_slew_buffer BUFx4_ASAP7_75t_SL
set clock_slew_limit 58.0                 ;# ps at TT, 2 ps inside sign-off's 60
set corner [dict get {clock TT data SS} $step]
set input [dict get {clock 5_3_9_flop data 5_3_10_clock} $step]
set output [dict get {clock 5_3_10_clock data 5_3_10_slew} $step]

read_gate_libraries $corner
read_db $build_dir/$input.odb
set_thread_count $route_threads
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# The threshold-voltage session and the flop swaps keep every wire, so the
# SPEF of the last route holds every net but those of the clock step. It is
# read alone, because with the
# placement estimate under it insert_buffer stopped with EST-0104
# (inconsistent parasitics state), as repair_timing does in the ECO's
# recheck sessions.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_dir/gen5.sdc

# Pins over their slew limit, with the scan ports free. In the clock step
# these are the clock pins of registers and macros over clock_slew_limit,
# the pins that sign-off's clock slew check reads (clock gates' own clock
# pins are left out there). set_max_transition -clock_path bound no pin in
# OpenSTA here, so the slews are read pin by pin. The data step reads data
# pins against their Liberty limits.
proc clock_slew_violations {} {
  set pins {}
  foreach pin [get_pins -hierarchical {*/CLK */*clk}] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal] || ![$iterm isClocked] || [string match ICG* [[[$iterm getInst] getMaster] getName]]
        || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_limit} {
      lappend pins [list $iterm $slew]
    }
  }
  return $pins
}

proc slew_violations {} {
  if {$::step eq "clock"} {
    return [clock_slew_violations]
  }
  foreach port {scan_en scan_mode} {
    unset_case_analysis [get_ports $port]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach {port value} {scan_en 0 scan_mode 0} {
    set_case_analysis $value [get_ports $port]
  }
  set block [ord::get_db_block]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name pin_name slew]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco_slew: $name/$pin_name is no pin of the block"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm isOutputSignal]} {
      error "eco_slew: the driver pin $name/$pin_name is over its slew limit"
    }
    set clock [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
    if {$clock == ($::step eq "clock")} {
      lappend pins [list $iterm $slew]
    }
  }
  return $pins
}

proc report_slew {label} {
  set pins [slew_violations]
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [lindex $pin 1])}]
  }
  puts [format "eco_slew: %s %s %s, setup %.1f ps, hold %.1f ps, %d pins over the slew limit, worst %.1f ps" \
    $::corner $::step $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $pins] $worst]
  return [llength $pins]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# LOADS OVER THE LIMIT
report_slew before
set far_loads {}
foreach pin [slew_violations] {
  set iterm [lindex $pin 0]
  dict lappend far_loads [[$iterm getNet] getName] $iterm
}

# BUFFERS
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set index 0
dict for {net_name iterms} $far_loads {
  set x 0.0
  set y 0.0
  set load_pins {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $iterms]}]
    set y [expr {$y + $load_y / [llength $iterms]}]
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {$step eq "clock"} {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] driver_x driver_y
      }
    }
    set x [expr {$driver_x + ($x - $driver_x) / 3.0}]
    set y [expr {$driver_y + ($y - $driver_y) / 3.0}]
    set cell $clock_slew_buffer
  } else {
    set cell $slew_buffer
  }
  insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
    -buffer_name eco_${step}_buf$index -net_name eco_${step}_net$index
  # insert_buffer appends a number to the net name, so the net is found
  # from a load.
  set new_net [[lindex $iterms 0] getNet]
  if {$step eq "clock"} {
    $new_net setSigType CLOCK
  }
  puts [format "eco_slew: %s, %d loads on %s at %.1f %.1f um" $net_name [llength $iterms] [$new_net getName] $x $y]
  incr index
}

# Unchanged cells are locked, so that only the new buffers move.
set locked {}
dict for {name state} [cell_states] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_strips
detailed_placement -max_displacement $eco_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set rerouted 0
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_slew: $step, $index buffers inserted, $rerouted routed nets unrouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco_$step.rpt
if {$step eq "clock"} {
  write_db $build_dir/$output.odb
  exit
}

# ROUTE
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco_slew: $open nets without wires"
if {$open > 0} {
  detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_10_slew_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
}
filler_placement [fill_masters]
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/antennas_eco_slew.rpt
write_db $build_dir/$output.odb

# CHECK
# Clock pins are judged again only by sign-off's clocks check at TT.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$output.spef
estimate_parasitics -placement
read_spef $build_dir/$output.spef
if {[report_slew after] > 0} {
  error "eco_slew: pins still over the slew limit"
}
