source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build_dir/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
} elseif {![file exists $database]} {
  set database $build_dir/3_1_global.odb
}
set netlist [expr {[info exists ::env(FLOORPLAN_NETLIST)] ? $::env(FLOORPLAN_NETLIST) : "$build_dir/1_synth.v"}]
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# A bad case from tests/cases edits the design or the settings here.
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set failures {}
proc fail {check message} {
  lappend ::failures "$check: $message"
}
proc um {value} {
  expr {$value / $::dbu}
}

# TARGETS
set target_utilization 0.53
set target_aspect 1.6
set rf_edge_min_um 14.0
set chain_count 16
set chain_limit 1000
set top_signal_layer M7
set supply_layers {M8 M9}

# FLOW SETTINGS
foreach {name value} [list core_utilization $target_utilization core_aspect $target_aspect \
    scan_chain_count $chain_count scan_chain_limit $chain_limit] {
  if {[set $name] != $value} {
    fail settings "$name is [set $name], the target is $value"
  }
}

# Routing layers
# The pin layers are lists and the router's layers are ranges (M2-M7). A
# setting that is missing or can't be read fails, since the check would
# otherwise pass it unseen.
set tech [$db getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}
}
foreach {name form} {pin_layers_horizontal list pin_layers_vertical list route_signal_layers range route_clock_layers range} {
  if {![info exists $name]} {
    fail settings "$name is not set"
    continue
  }
  set value [set $name]
  set layers $value
  if {$form eq "range"} {
    set layers [expr {[regexp {^(\w+)-(\w+)$} $value -> bottom top] ? [list $bottom $top] : {}}]
  }
  set levels [lmap layer $layers {routing_level $layer}]
  if {![llength $levels] || 0 in $levels || ($form eq "range" && [lindex $levels 0] > [lindex $levels 1])} {
    fail settings "$name is \"$value\", which is not a $form of routing layers"
  } elseif {[tcl::mathfunc::max {*}$levels] > $top_level} {
    fail settings "$name is $value, and signals and clocks stay on M1 to $top_signal_layer"
  }
}

# UTILIZATION
# The outline is sized from the synthesized netlist before scan, so the start
# utilization is read from that netlist's masters over the placed core.
set file [open $netlist]
set text [read $file]
close $file
set start_area 0.0
foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
  set found [$db findMaster $master]
  if {$found ne "NULL"} {
    set start_area [expr {$start_area + [um [$found getWidth]] * [um [$found getHeight]]}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$start_area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 0.01} {
  fail utilization [format "start utilization %.1f%%, the target is %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# OUTLINE
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  fail outline [format "core %.2f x %.2f um is %.3f:1, the target is %.1f:1 with the long edges north and south" \
    $core_width $core_height $aspect $target_aspect]
}

# MACROS
set rams {}
set rfs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $ram_master} {
    lappend rams $inst
  } elseif {$master eq $rf_master} {
    lappend rfs $inst
  }
}
if {[llength $rams] != 8 || [llength $rfs] != 12} {
  fail macros "[llength $rams] $ram_master and [llength $rfs] $rf_master, the plan has 8 and 12"
}
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# The replay RAMs stand at the east end in two rows of four, each row in
# back-to-back pairs (R0 then MY from west to east).
set rows {}
foreach inst $rams {
  dict lappend rows [lindex [$inst getLocation] 1] $inst
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $core_centre} {
    fail macros "[$inst getName] stands west of the core centre"
  }
}
if {[dict size $rows] != 2} {
  fail macros "the RAMs stand in [dict size $rows] rows, the plan has 2"
}
dict for {y members} $rows {
  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  set orients [lmap inst $ordered {$inst getOrient}]
  if {$orients ne {R0 MY R0 MY}} {
    fail orientation [format "RAM row at y %.2f um runs %s from west to east, the plan has R0 MY R0 MY" [um $y] $orients]
  }
}

# The register files stand in one row along the south edge, RX west of TX.
set rf_rows [lsort -unique [lmap inst $rfs {lindex [$inst getLocation] 1}]]
if {[llength $rf_rows] != 1} {
  fail macros "the register files stand in [llength $rf_rows] rows, the plan has 1"
}
set rx_east 0
set tx_west [$die xMax]
foreach inst $rfs {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail orientation "[$inst getName] is [$inst getOrient], the plan has R0"
  }
  # Within one row of the edge counts as flush, since macros snap to rows.
  set gap [um [expr {[$box yMin] - [$core yMin]}]]
  if {$gap >= $row_height && $gap < $rf_edge_min_um} {
    fail keepout [format "[$inst getName] is %.2f um from the south edge, under %.0f um and not flush" $gap $rf_edge_min_um]
  }
  if {[string match u_rx_fifo* [$inst getName]]} {
    set rx_east [expr {max($rx_east, [$box xMax])}]
  } else {
    set tx_west [expr {min($tx_west, [$box xMin])}]
  }
}
if {$rx_east > $tx_west} {
  fail macros "the RX FIFO register files are not all west of the TX FIFO ones"
}

# KEEP-OUTS
# No standard cell may sit in a macro's halo, which is left for its power
# connections and pin access. A global placement still has overlaps, so it is
# legalized here first, as detailed placement will, and the result can be kept
# for the bad cases.
if {[catch {check_placement} message]} {
  set_thread_count 4
  if {[catch {detailed_placement} message]} {
    fail keepout "the placement can't be legalized: $message"
  } elseif {[info exists ::env(FLOORPLAN_LEGAL_DB)]} {
    write_db $::env(FLOORPLAN_LEGAL_DB)
  }
}
set halo [expr {round($macro_halo_um * $dbu)}]
set keepouts [lmap inst [concat $rams $rfs] {
  set box [$inst getBBox]
  list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "row [$row getName] in $name"
    }
  }
}
if {[llength $intruders]} {
  fail keepout "[llength $intruders] cells or rows lie in a macro halo, first [lindex $intruders 0]"
}

# PIN SIDES
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
set die_width [$die dx]
set sides {
  clk_core north centre
  rst_core_n north {}
  fab_* north {}
  pclk_g5 south centre
  pclk_g4 south centre
  scan_* south west
  pipe_* south {}
  s_axi_* west {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern edge part} $sides {
    if {[string match $pattern $name]} {
      set rule [list $edge $part]
      break
    }
  }
  if {$rule eq ""} {
    fail pins "$name has no side in the plan"
    continue
  }
  lassign $rule edge part
  set found [edge_of $bterm]
  set x [expr {([[$bterm getBBox] xMin] - [$die xMin]) / double($die_width)}]
  if {$found ne $edge} {
    fail pins "$name is on the $found edge, the plan has $edge"
  } elseif {$part eq "centre" && abs($x - 0.5) > 0.1} {
    fail pins [format "$name is at %.0f%% of the $edge edge, the plan has its centre" [expr {100 * $x}]]
  } elseif {$part eq "west" && $x > 0.15} {
    fail pins [format "$name is at %.0f%% of the $edge edge, the plan has the west corner" [expr {100 * $x}]]
  }
}

# ROUTING LAYERS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    fail layers "signal net [$net getName] has special wires"
  }
}
foreach layer $supply_layers {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  if {!$straps} {
    fail layers "$layer carries no power strap"
  }
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through the SI pins to its
# scan_out port, and every flop on it must hang on one clock tree.
proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match $::scan_core_root.* $name]} {
      return clk_core
    } elseif {[string match $::scan_pclk_root.* $name]} {
      return pclk
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|AND2)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [list cell [$output getNet]]
        }
      }
    }
  }
  return {}
}

set chained {}
set chains 0
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail chains "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set trees {}
  set ended 0
  for {set step 0} {$step < 4 * $chain_limit} {incr step} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
      set ended 1
      break
    }
    lassign [scan_sink $net] kind next
    if {$kind eq "flop"} {
      incr length
      dict set trees [tree_of $next] 1
      dict set chained [$next getName] $index
      set net [[$next findITerm QN] getNet]
    } elseif {$kind eq "cell"} {
      set net $next
    } else {
      break
    }
  }
  if {!$ended} {
    fail chains "chain $index does not reach scan_out\[$index\] after $length flops"
    continue
  }
  incr chains
  if {$length > $chain_limit} {
    fail chains "chain $index has $length flops, over $chain_limit"
  }
  if {[dict size $trees] != 1 || [dict exists $trees none]} {
    fail chains "chain $index spans the trees [dict keys $trees]"
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail chains "[llength $loose] scan flops are on no chain, first [lindex $loose 0]"
}

# RESULT
puts [format "floorplan: core %.2f x %.2f um (%.3f:1), start utilization %.1f%%, %d chains over %d flops" \
  $core_width $core_height $aspect [expr {100 * $utilization}] $chains [dict size $chained]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check failed: [llength $failures] findings"
  exit 1
}
puts "floorplan check passed"
