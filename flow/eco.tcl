source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/gate_libraries.tcl

# READ DESIGN
# Hold is mended one corner and one mode a session in the order of the
# clock-tree stage: gen5 at FF, shift at FF and at SS. Slew, setup and the
# rest of hold follow at SS in gen5, in a last session that also routes every
# net that an earlier one changed. Each session reads the SPEF of its input.
# A net that one hold session changes is unrouted in the next, whose
# estimate can overrate its wire. In the run of 6f6178e a 37 um scan hop read
# 7.1 fF against 5.0 fF extracted, and shift at FF ended at +0.9 ps after the
# session had seen +8 ps. Hold at FF is therefore checked again in both modes
# on the routed result, and what it mends is routed in a round of its own.
set step $::env(ECO_STEP)
set sessions {
  extract       {SS gen5  5_2_route           {}                  5_3_0_route}
  hold          {FF gen5  5_2_route           5_3_0_route         5_3_1_hold}
  hold_shift_ff {FF shift 5_3_1_hold          5_3_1_hold          5_3_2_hold_shift_ff}
  hold_shift_ss {SS shift 5_3_2_hold_shift_ff 5_3_2_hold_shift_ff 5_3_3_hold_shift_ss}
  setup         {SS gen5  5_3_3_hold_shift_ss 5_3_3_hold_shift_ss 5_3_eco_edit}
  route         {SS gen5  5_3_eco_route_input 5_3_3_hold_shift_ss 5_3_eco}
  recheck       {FF gen5  5_3_eco             5_3_eco             5_3_5_recheck}
  recheck_shift {FF shift 5_3_5_recheck       5_3_5_recheck       5_3_6_recheck_shift}
  recheck_route {SS gen5  5_3_7_recheck_route_input 5_3_6_recheck_shift 5_3_7_recheck_route}
  vt            {SS gen5  5_3_7_recheck_route 5_3_7_recheck_route 5_3_8_vt}
}
lassign [dict get $sessions $step] corner mode input spef output
read_gate_libraries $corner
read_db $build_dir/$input.odb
set_thread_count $route_threads
set block [ord::get_db_block]
file mkdir $build_dir/reports

# EXTRACTION
# Extraction rewrites every wire in memory and drops the router's patches.
# A database written after it met over a million markers when routed again
# around its kept wires, so no session writes its database after extracting.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$output.spef
  exit
}

source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl

# REPORT PROCS
# scan_en and scan_mode are held by case analysis, which leaves their nets
# with no slew, so both are freed while the limits are counted. Sign-off
# counts those pins in every mode.
set held_ports [dict get {gen5 {scan_en 0 scan_mode 0} shift {scan_en 1 scan_mode 1}} $mode]
proc free_test_ports {} {
  foreach port [dict keys $::held_ports] {
    unset_case_analysis [get_ports $port]
  }
}
proc hold_test_ports {} {
  dict for {port value} $::held_ports {
    set_case_analysis $value [get_ports $port]
  }
}

proc report_eco {label} {
  free_test_ports
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  hold_test_ports
  puts [format "eco: %s %s %s, setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew and %d cap violators" \
    $::corner $::mode $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew $cap]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

# Cells whose state matches the reference are locked, so that only new and
# changed cells move.
proc legalize_eco {reference} {
  set locked {}
  dict for {name state} [cell_states] {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $reference $name]
        && [dict get $reference $name] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_strips
  detailed_placement -max_displacement $::eco_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

# ROUTED PARASITICS
# Nets that an earlier session changed have no wires, so they are not in its
# SPEF and keep the placement estimate. The recheck sessions take the SPEF
# alone, because on the routed result of the ECO the placement estimate under
# it stopped repair_timing and repair_design with EST-0104 (inconsistent
# parasitics state).
if {$step ni {recheck recheck_shift}} {
  estimate_parasitics -placement
}
read_spef $build_dir/$spef.spef

# The port budgets take their reference registers' arrivals when the SDC is
# read, so it is read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
report_eco before

# THRESHOLD VOLTAGE SWAPS
# The setup session's route moves the wires of every net that it frees, and
# in the run of ef02e73 that left one path 1.7 ps short. The three flavours
# of a cell share one layout, so the data cells of each path under the
# margin are swapped to SLVT with every wire kept, and no route follows.
# The resizer's own swap move crashed on this database without a global
# route, so the swaps are made here. Clock and sequential cells are left
# on the setup paths.
if {$step eq "vt"} {
  set swapped {}
  for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $eco_vt_margin} {
      break
    }
    sta::redirect_string_begin
    report_checks -path_delay max -slack_max $eco_vt_margin -group_path_count $eco_vt_paths -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set count 0
    set data 0
    foreach line [split $text "\n"] {
      if {[string match "*data arrival time*" $line]} {
        set data 0
      } elseif {[string match "*input external delay*" $line] || [regexp {/QN? \(} $line]} {
        set data 1
      } elseif {$data && [regexp {\s(\S+)/\S+ \((\S+)_ASAP7_75t_(R|L)\)\s*$} $line -> name base flavour]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $swapped $name]} {
          continue
        }
        $inst swapMaster $master
        dict set swapped $name $base
        incr count
      }
    }
    puts "eco: $corner $mode, round $round, $count cells swapped to SLVT"
    if {$count == 0} {
      break
    }
  }

  # A pin over its slew limit is mended the same way, on the cell that
  # drives its net. Clock nets keep their cells.
  free_test_ports
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  hold_test_ports
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set slew_swaps 0
  dict for {name inst} $drivers {
    if {![regexp {^(\S+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr slew_swaps
    }
  }
  puts "eco: $corner $mode, $slew_swaps drivers of pins over the slew limit swapped to SLVT"

  report_eco after
  write_db $build_dir/$output.odb
  exit
}

# DETAILED ROUTE AND FILL
# The router can stop with DRT-1231 on a pin that has lost its access point
# beside the edits, on a net that was not changed. A second detailed_route in
# the same session then ended at 1,851 markers spread over the whole die (run
# of 20c04b3), so each attempt runs in a session of its own. A stopped
# attempt destroys the wires of every net on that pin's cell, writes the
# route input again and exits with code 3, and make starts the next one. From
# attempt eco_route_cell_attempts + 1 on, every signal net is routed from its
# global route guides (clock nets keep their wires).
proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

proc open_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

if {$step in {route recheck_route}} {
  # grt::have_routes stopped with map::at on the route input of clean_068bafe,
  # although every unrouted net there has guides, so the guides are counted in
  # the database instead.
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $unguided unrouted nets of the route input have no global route guides"
  }
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  set attempt $::env(ECO_ROUTE_ATTEMPT)
  if {$attempt == $eco_route_cell_attempts + 1} {
    puts "eco: route attempt $attempt from the guides, wires of [destroy_signal_wires] signal nets destroyed"
  }
  set unrouted [open_nets]
  puts "eco: $step attempt $attempt, $unrouted nets without wires"
  utl::teeStringBegin
  set failed 0
  if {$unrouted > 0} {
    set failed [catch {
      detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/${output}_drc.rpt \
        -drc_report_iter_step 5 -verbose 1
    } message]
  }
  set route_output [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_output -> name]} {
      error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $name, which is no cell of the block"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: route attempt $attempt stopped at $name, wires of $destroyed nets destroyed"
    write_db $build_dir/$input.odb
    exit 3
  }

  filler_placement [fill_masters]
  global_connect
  check_placement -verbose
  check_antennas -report_file $build_dir/reports/antennas_eco.rpt

  write_db $build_dir/$output.odb
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$output.spef
  estimate_parasitics -placement
  read_spef $build_dir/$output.spef
  report_eco after
  exit
}

# CELLS AND PINS BEFORE
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]

# REPAIR
# On a routed database the resizer routes each net that it changes, so the
# incremental route starts before the first edit.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$step eq "hold"} {
  # Slew is mended at FF too. Sign-off reads slew at every corner, and in the
  # run of 4823a4b a 55-pin net passed at SS but read 0.3385 ns at FF.
  free_test_ports
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  hold_test_ports
}
if {$step ne "setup"} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin [dict get $eco_hold_setup_margin $corner] -verbose
} else {
  # The select nets of the scan muxes have slew only with scan_mode free. The
  # muxes themselves drive clock nets, which the repair leaves alone.
  free_test_ports
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  hold_test_ports
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_sequence \
    -repair_tns 100 -verbose
}

# LEGALIZATION
legalize_eco $cells_before

# The port strips are full, and a larger cell there can be moved far from its
# neighbours (13.7 um for an inverter between a PIPE TX flop and its output
# buffer, which then missed by 108 ps). Such a cell gets its old master and
# place back, and setup is repaired again without changing footprints.
if {$step eq "setup"} {
  set cells_legal [cell_states]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] x y orient master
    lassign [$inst getLocation] x_now y_now
    set move [expr {max(abs($x_now - $x), abs($y_now - $y)) / double([$block getDbUnitsPerMicron])}]
    if {[[$inst getMaster] getName] ne $master && $move > $eco_max_move_um} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setOrient $orient
      incr reverted
    }
  }
  puts "eco: $corner $mode, $reverted resized cells moved back"
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,swap -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0 -verbose
  legalize_eco $cells_legal
}
check_placement -verbose

# CHANGED NETS
# A net keeps its wires only if its pins and the cells on them are as they
# were. The three flavours of a cell share one layout, so a change of
# threshold voltage alone keeps the wires.
set inserted 0
set resized 0
set changed_cells {}
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name]} {
    incr inserted
    dict set changed_cells $name 1
    continue
  }
  set before [dict get $cells_before $name]
  set master_before [regsub {_75t_(R|L|SL)$} [lindex $before 3] ""]
  set master_after [regsub {_75t_(R|L|SL)$} [lindex $state 3] ""]
  if {[lindex $before 3] ne [lindex $state 3]} {
    incr resized
  }
  if {[lrange $before 0 2] ne [lrange $state 0 2] || $master_before ne $master_after} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $corner $mode, $inserted cells inserted, $resized resized, $rerouted routed nets unrouted"

# NEIGHBOUR NETS
# On clean_ac17751 the router stopped with DRT-1231 (pin without access point)
# in its third pass, on the kept SI net of a flop with another pin on an
# unrouted net. The other signal nets of every cell on an unrouted net are
# routed again too, which cleared it without the retry below, whose every
# attempt costs a whole detailed route. Clock nets keep their wires.
if {$step eq "setup"} {
  set open_cells {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      foreach iterm [$net getITerms] {
        dict set open_cells [[$iterm getInst] getName] 1
      }
    }
  }
  set neighbours 0
  foreach name [dict keys $open_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"
          || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr neighbours
    }
  }
  puts "eco: $corner $mode, [dict size $open_cells] cells on unrouted nets, $neighbours more nets unrouted"
}

global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco_$step.rpt

# The setup session's edits are routed by the route step, in sessions of
# their own.
if {$step eq "setup"} {
  write_db $build_dir/$output.odb
  exit
}

write_db $build_dir/$output.odb

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$output.spef
estimate_parasitics -placement
read_spef $build_dir/$output.spef
report_eco after
