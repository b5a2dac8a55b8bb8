source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/strips.tcl

# READ DESIGN
read_libraries SS
read_db $build_dir/3_place.odb
read_sdc $sdc_main
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_thread_count $place_threads
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK PATH CELLS TO LVT
# The walk starts at the clock ports and follows every cell that passes a
# clock on, and stops at registers and macros.
set clock_ports {clk_core pclk_g5 pclk_g4 scan_clk}
set nets [lmap name $clock_ports {[$block findBTerm $name] getNet}]
set seen {}
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[string match *$clock_vt_from $name]} {
      set twin [$db findMaster [string map [list $clock_vt_from $clock_vt_to] $name]]
      $inst swapMaster $twin
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "cts: $swapped clock path cells swapped to LVT"

# CLOCK ROOTS
# Global placement pulls the scan muxes and the pclk mux toward the scan pins
# in the south-west corner, far from the clock pins. They are moved next to
# their clock pins, just inside the port strips, so that the trees start at
# the pins. The mux's own flops go with its gates, because the PHY clock pins
# drive the mux without a tree.
proc move_beside {names bterm_name depth_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[$block findBTerm $bterm_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$core yMin]} {
    set y [expr {[$core yMin] + round($depth_um * $dbu)}]
  } else {
    set y [expr {[$core yMax] - round($depth_um * $dbu)}]
  }
  foreach name $names {
    set inst [$block findInst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
move_beside {u_clk_core_scan.u_ao} clk_core $clock_root_depth_um
# Every flop on a PHY clock pin goes too, since those pins drive it without
# a tree (g5_enabled and g4_enabled beside the scan pins saw 132 ps of slew).
set mux_flops {}
foreach port $clock_direct_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend mux_flops [$inst getName]
    }
  }
}
move_beside [concat {u_clk_pclk_mux.u_gate_g5.u_icg u_clk_pclk_mux.u_gate_g4.u_icg u_clk_pclk_mux.u_or
  u_clk_pclk_scan.u_ao} $mux_flops] pclk_g5 $clock_root_depth_um

# CLOCK GATE CLONES
# Synthesis gives each enable one clock gate, with up to 580 registers behind
# it. Every gate drives its registers without a tree (see TREE), so each one
# is split by halving its registers along the wider side of their spread
# until no part has more than the limit or spans more than the limit, and
# each part gets its own copy of the gate at its centre. The gates that make
# clocks (the pclk mux branches and the clk_cfg divider) stay single.
proc halves {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || ([llength $points] <= $limit && $wide + $tall <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [halves [lrange $sorted $half end] $limit $span]]
}

proc gate_master {sinks} {
  expr {$sinks <= $::clock_gate_small_sinks ? $::clock_gate_small_master : $::clock_gate_master}
}

set clones 0
set span [expr {round($clock_gate_span_um * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [regexp $clock_gate_keep [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  set parts [halves $points $clock_gate_sinks $span]
  $inst swapMaster [$db findMaster [gate_master [llength [lindex $parts 0]]]]
  set index 0
  foreach part $parts {
    set xs [lmap point $part {lindex $point 0}]
    set ys [lmap point $part {lindex $point 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$db findMaster [gate_master [llength $part]]] \
        "[$inst getName]_clone$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach point $part {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    incr index
  }
}
global_connect

# A copy whose registers lie in a port strip joins the strip's group.
# Otherwise the legalizer pushes it out of the strip, up to 20 um from them.
join_strips
detailed_placement
puts "cts: $clones clock gate copies added"

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree and
# joined to the nearest leaf of the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# TREE
# The builder puts gate pins on a tree of their own, gives every gated net
# a subtree of two BUFx16f levels and pads the register tree with delay
# buffers to match, which put the port registers 250 ps off the mean after
# routing. Without insertion delay it builds one tree over gate pins and
# registers and adds no delay buffers. The gated nets and the PHY clock pins
# are skipped, so each gate copy drives its registers directly.
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp $clock_gate_keep [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    cts::set_skip_clock_nets $net
    incr gated
  }
}
foreach port $clock_direct_ports {
  cts::set_skip_clock_nets [[$block findBTerm $port] getNet]
}
puts "cts: $gated gated nets left without a tree"

# Clock nets are repaired inside the builder only. Buffers added by a
# separate repair_clock_nets here crashed the timer at the next arrival query.
# Obstruction-aware placement moved the branch points over the replay RAMs
# to the RAMs' south side, and the leaves north of them were fed by one
# 70 um net about 60 ps late. Without it the legalizer moves those buffers
# out of the RAMs by at most 18 um.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -repair_clock_nets -apply_ndr none -no_insertion_delay -no_obstruction_aware

# CLK_CFG BRANCH
# The tree builder takes the clk_cfg gate for a sink without a tree behind it
# and pads its input with a chain of delay buffers to the registers' latency,
# which puts clk_cfg some 500 ps after clk_core. The chain is removed and the
# gate is hung on the clk_core tree net whose arrival, plus the gate and the
# clk_cfg tree below it, lands on the mean arrival of the clk_core registers.
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -placement

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Nets of an ungated tree, from its root through buffers only.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# The tree net whose driver, with the given wire delay per micron to a point,
# comes closest to a target arrival. Only nets driven by a tree buffer count,
# and of those the ones within reach of the point if there are any. With the
# root net allowed, a macro buffer 110 um away loaded the pclk root to a
# 270 ps slew.
proc net_for_arrival {nets x y target ps_per_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::clock_tap_reach_um * $dbu}]
  set buffered {}
  set near {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffered $net
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
          lappend near $net
        }
      }
    }
  }
  set nets [expr {[llength $near] ? $near : $buffered}]
  set best ""
  set best_cost 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set cost [expr {abs([get_property $pin arrival_max_rise] + $ps_per_um * $distance - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  return $best
}

set gate [$block findInst $clock_cfg_gate]
set gate_clock [$gate findITerm CLK]
set chain {}
set net [$gate_clock getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match delaybuf* [$driver getName]] || [llength [$net getITerms]] != 2} {
    break
  }
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
set gate_arrival [get_property [get_pins $clock_cfg_gate/CLK] arrival_max_rise]
set below [expr {[mean_arrival clk_cfg] - $gate_arrival}]
set target [expr {[mean_arrival clk_core] - $below}]
$gate_clock disconnect
foreach inst $chain {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
lassign [$gate getLocation] gate_x gate_y
set core_root [[[$block findInst u_clk_core_scan.u_ao] findITerm Y] getNet]
set best [net_for_arrival [tree_nets $core_root] $gate_x $gate_y $target $clock_wire_ps_per_um]
$gate_clock connect $best
puts [format "cts: clk_cfg gate on %s, %d delay buffers removed, target arrival %.1f ps" \
  [$best getName] [llength $chain] $target]
estimate_parasitics -placement

# FORWARDED CLOCK
# The tree builder balances the s_axi_aclk port buffer as a sink, so the pin
# led the clk_cfg registers by about 100 ps and every AXI input missed hold.
# The buffer is fed from the clk_cfg tree net that comes closest to the
# registers' mean arrival, so the AXI master's clock follows the registers.
# The port's own net is left out of the choice, since it would close a loop.
set forward_net [[$block findBTerm s_axi_aclk] getNet]
foreach iterm [$forward_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_buffer [$iterm getInst]
  }
}
set forward_input [$forward_buffer findITerm A]
set cfg_root [$forward_input getNet]
lassign [$forward_buffer getLocation] x y
set candidates [lsearch -all -inline -not -exact [tree_nets $cfg_root] $forward_net]
set source [net_for_arrival $candidates $x $y [mean_arrival clk_cfg] $clock_wire_ps_per_um]
$forward_input disconnect
$forward_input connect $source
puts "cts: s_axi_aclk buffer [$forward_buffer getName] fed from [$source getName]"
estimate_parasitics -placement

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside the pin, fed from the
# tree net whose arrival lands the macro a set time ahead of the mean
# arrival of the domain's registers.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo_um * $dbu)}]
set buffer_master [$db findMaster $macro_clock_buffer]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set clock [expr {[$root getName] eq "pclk" ? "pclk" : "clk_core"}]
  set target [expr {[mean_arrival $clock] - $macro_clock_offset_ps}]
  set box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set y [$box yMin]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set source [net_for_arrival [tree_nets $root] $x $y $target $clock_wire_ps_per_um]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s from %s, target arrival %.1f ps" [$inst getName] \
    [[$iterm getMTerm] getName] [$source getName] $target]
  incr index
}
global_connect
estimate_parasitics -placement

# EARLY REGISTERS
# Registers on a tree leaf arrive about one gate delay ahead of the gated
# registers. Those more than the margin ahead of their domain's mean get a
# buffer of their own on that leaf. Macros keep the offset set above.
set buffer_master [$db findMaster $clock_early_buffer]
set index 0
foreach clock $clock_early_domains {
  set mean [mean_arrival $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock] || [get_property $pin arrival_max_rise] >= $mean - $clock_early_ps} {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  dict for {name iterms} $groups {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_early_$index"]
    set net [odb::dbNet_create $block "clknet_early_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts [format "cts: %s mean %.1f ps, early registers on %d leaves buffered" $clock $mean [dict size $groups]]
}
global_connect

estimate_parasitics -placement
repair_clock_nets
join_strips
detailed_placement

write_db $build_dir/4_1_tree.odb
