# SCAN STITCH
# Chains are cut from a serpentine walk over the placed flops of each clock
# tree, so that every chain stays in one tree and in one area of the block.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE OF EACH FLOP
proc clock_tree {net} {
  global tree_of_net
  set start $net
  while {![info exists tree_of_net($net)]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set tree_of_net($net) none
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match $::scan_core_root.* $name]} {
      set tree_of_net($net) clk_core
    } elseif {[string match $::scan_pclk_root.* $name]} {
      set tree_of_net($net) pclk
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set tree_of_net($net) none
    }
  }
  set tree_of_net($start) $tree_of_net($net)
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {$tree eq "none"} {
      error "scan: [$inst getName] is on neither scan clock tree"
    }
    dict lappend flops $tree $inst
    set tree_of_inst([$inst getName]) $tree
  }
}

# SYNCHRONIZER FIRST STAGES
# A chain never ends on a flop whose D comes from another clock tree or from
# a port, because the scan output would then load the first stage.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[info exists ::tree_of_inst([$driver getName])]} {
      return [expr {$::tree_of_inst([$driver getName]) ne $::tree_of_inst([$inst getName])}]
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return [string match {*stage\\\[0\\\]*} [$inst getName]]
}

# CHAIN COUNTS
set total [llength [concat {*}[dict values $flops]]]
set core_count [llength [dict get $flops clk_core]]
set pclk_count [llength [dict get $flops pclk]]
set core_chains [expr {max(1, min($scan_chain_count - 1, round($scan_chain_count * $core_count / double($total))))}]
set chain_split [dict create clk_core $core_chains pclk [expr {$scan_chain_count - $core_chains}]]

# ORDER BY LOCATION
set core [$block getCoreArea]
set chains {}
# The pclk chains come first, so that the SDC finds them by index.
foreach tree {pclk clk_core} {
  set members [dict get $flops $tree]
  set count [dict get $chain_split $tree]
  set length [expr {int(ceil([llength $members] / double($count)))}]
  if {$length > $scan_chain_limit} {
    error "scan: $tree needs chains of $length flops, over $scan_chain_limit"
  }
  set bands [expr {2 * $count}]
  set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
    if {$last != [llength $chain] - 1} {
      set end [lindex $chain end]
      lset chain end [lindex $chain $last]
      lset chain $last $end
    }
    lappend chains [list $tree $chain]
  }
}

# STITCH
lassign $scan_out_gate gate_master gate_a gate_b gate_y
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set buffer_master [$db findMaster $port_buffer]
set index 0
foreach item $chains {
  lassign $item tree chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  set previous $buffered
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port leaves its tie or buffer behind and gets a net of its own.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUFx} [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 2} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out_port connect $out_net
  set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm $gate_a] connect $previous
  [$gate findITerm $gate_b] connect $scan_mode_net
  [$gate findITerm $gate_y] connect $gated
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm Y] connect $out_net

  # New cells start at their pins and are legalized with the rest.
  foreach cell [list $buffer $gate $out_buffer] port [list $in_port $out_port $out_port] {
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr index
}
global_connect

# CHAIN LIST
set file [open $build_dir/scan_chains.txt w]
puts $file "# chain tree scan_in scan_out length; flops follow from scan_in, each SDFH inverts"
set index 0
foreach item $chains {
  lassign $item tree chain
  puts $file "chain $index $tree scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $file "  [$inst getName]"
  }
  puts "scan: chain $index on $tree, [llength $chain] flops"
  incr index
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts $file "excluded [$inst getName]"
  }
}
close $file
