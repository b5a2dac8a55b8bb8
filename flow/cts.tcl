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
set dbu [$block getDbUnitsPerMicron]

# CLOCK INPUT BUFFERS
# buffer_ports leaves out inputs under case analysis, which are scan_clk and
# the idle PHY clock in every mode, so each clock pin gets its buffer here.
# The buffer stands at the pin, inside the port strip that holds the pin.
set clock_ports {clk_core pclk_g5 pclk_g4 scan_clk}
set core [$block getCoreArea]
set strip_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend strip_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set buffer_master [$db findMaster $clock_port_buffer]
set width [$buffer_master getWidth]
foreach port $clock_ports {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  if {[$pin yMin] <= [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - [$buffer_master getHeight]}]
  }
  # A pin on the boundary between two strips goes with the nearer one.
  set centre [expr {$x + $width / 2}]
  set nearest ""
  foreach box $strip_boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $centre, $centre - $x1, 0)}]
    if {$y >= $y0 && $y < $y1 && $distance <= $dbu && ($nearest eq "" || $distance < [lindex $nearest 0])} {
      set nearest [list $distance $x0 $x1]
    }
  }
  if {$nearest ne ""} {
    lassign $nearest distance x0 x1
    set x [expr {min(max($x, $x0), $x1 - $width)}]
  }
  insert_buffer -net $port -buffer_cell $clock_port_buffer -buffer_name clkbuf_port_$port \
    -net_name ${port}_buffered -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: clock input $port still drives [llength $loads] pins"
  }
  # insert_buffer appends a number to both names.
  set buffer [[lindex $loads 0] getInst]
  $buffer rename clkbuf_port_$port
  [[$buffer findITerm Y] getNet] rename ${port}_buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "cts: [llength $clock_ports] clock inputs buffered with $clock_port_buffer"

# CLOCK PATH CELLS TO SLVT
# The walk starts at the clock ports and follows every cell that passes a
# clock on, and stops at registers and macros.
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
    if {[string match *$clock_vt_from $name] && [$inst getName] ni $clock_vt_keep} {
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
puts "cts: $swapped clock path cells swapped to SLVT"

# CLOCK ROOTS
# Global placement pulls the scan muxes and the pclk mux toward the scan pins
# in the south-west corner, far from the clock pins. They are moved next to
# their clock pins, just inside the port strips, so that the trees start at
# the pins. The mux's own flops go with its gates, because the PHY clock
# buffers drive the mux without a tree.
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
# Every flop behind a PHY clock buffer goes too, since those buffers drive it
# without a tree (g5_enabled and g4_enabled beside the scan pins saw 132 ps
# of slew).
set mux_flops {}
foreach port $clock_direct_ports {
  foreach iterm [[$block findNet ${port}_buffered] getITerms] {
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
# ahead of the registers. Their clock pins are taken off before the tree.
# The clk_core pins join the trunk (CLK_CORE TRUNK) and the pclk pins a
# branch of their own at the end (PCLK REGISTER FILES).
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
  cts::set_skip_clock_nets [$block findNet ${port}_buffered]
}
puts "cts: $gated gated nets left without a tree"

# Clock nets are repaired inside the builder only. Buffers added by a
# separate repair_clock_nets here crashed the timer at the next arrival query.
# Obstruction-aware placement moved the branch points over the replay RAMs
# to the RAMs' south side, and the leaves north of them were fed by one
# 70 um net about 60 ps late. Without it the legalizer moves those buffers
# out of the RAMs by at most 18 um.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -repair_clock_nets -apply_ndr none -no_insertion_delay -no_obstruction_aware

# CLK_CORE AND PCLK TRUNKS
# The builder's clk_core trunk has three levels above the leaves, and its
# level-three nets that run round the replay RAMs put the latest registers
# about 40 ps behind the mean. Its pclk trunk has one buffer for each half of
# the south strip, and in the release 1.5 run the east one stood 66 um from
# its farthest leaf, whose registers were the domain's latest by 30 ps. Both
# trunks are taken out, and the leaves hang on trunks of our own. The root's leaves are split across
# x and then y into four quarters of their spread. Each quarter is split
# three times more along the wider side into up to eight taps. A tap stands
# at the centre of its leaves and every buffer above it at the centre of its
# children, which puts it about equally far from all of them.
proc bisect {points count {axis 0}} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  if {$axis eq "wide"} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set next wide
  } else {
    set next [expr {1 - $axis}]
  }
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}] $next] \
    [bisect [lrange $sorted $half end] [expr {$count / 2}] $next]]
}

# The trunk splits at the middle of the spread rather than at the median, so
# that no group reaches across the sparse rows round the replay RAMs. Halved
# by count, one tap stood 102 um from its driver and one leaf 58 um from its
# tap. A tap with more leaves than the limit is halved by count.
proc split_middle {points count limit {axis 0}} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  if {$count <= 1} {
    if {$limit > 0 && [llength $points] > $limit} {
      return [concat {*}[lmap half [bisect $points 2 wide] {split_middle $half 1 $limit}]]
    }
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$axis eq "wide"} {
    set index [expr {$wide >= $tall ? 0 : 1}]
    set next wide
  } else {
    set index $axis
    set next [expr {1 - $axis}]
  }
  set values [expr {$index ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  set lower {}
  set upper {}
  foreach point $points {
    if {[lindex $point $index] < $middle} {
      lappend lower $point
    } else {
      lappend upper $point
    }
  }
  set groups {}
  foreach part [list $lower $upper] {
    if {[llength $part]} {
      set groups [concat $groups [split_middle $part [expr {$count / 2}] $limit $next]]
    }
  }
  return $groups
}

proc box_centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# A buffer whose centre falls on a macro or its halo goes to the nearest
# edge of it, so that the legalizer does not push it far across the macro.
proc clear_of_macros {x y} {
  set halo [expr {round($::macro_halo_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Builds the trunk below one buffer and returns the buffer's place.
proc build_trunk {points fanouts level input domain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_buffer]
  set index [expr {[dict exists $::trunk_counts $level] ? [dict get $::trunk_counts $level] : 0}]
  dict set ::trunk_counts $level [expr {$index + 1}]
  set buffer [odb::dbInst_create $block $master clkbuf_${level}_${index}_${domain}_trunk]
  set net [odb::dbNet_create $block clknet_${level}_${index}_${domain}_trunk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  if {[llength $fanouts]} {
    if {[llength $fanouts] > 1} {
      set groups [split_middle $points [lindex $fanouts 0] 0 0]
    } else {
      set groups [split_middle $points [lindex $fanouts 0] $::clock_tap_leaves wide]
    }
    set children [lmap group $groups {build_trunk $group [lrange $fanouts 1 end] [expr {$level + 1}] $net $domain}]
    lassign [clear_of_macros {*}[box_centre $children]] x y
  } else {
    foreach point $points {
      [lindex $point 2] connect $net
    }
    lassign [clear_of_macros {*}[box_centre $points]] x y
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return [list $x $y]
}

# Takes the builder's trunk out below a root net and returns its leaves.
proc take_trunk {root} {
  set trunk {}
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
        lappend trunk $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $iterm]
      }
    }
  }
  foreach leaf $leaves {
    [lindex $leaf 2] disconnect
  }
  foreach inst $trunk {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "cts: [llength $trunk] builder trunk buffers below [$root getName] taken out"
  return $leaves
}

set core_root [[[$block findInst u_clk_core_scan.u_ao] findITerm Y] getNet]
set leaves [take_trunk $core_root]

# Each macro clock pin gets a buffer of its own beside the pin.
proc add_macro_buffer {iterm index master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set halo [expr {round($::macro_halo_um * [$block getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The clk_core macro buffers are leaves of the trunk, so the taps are placed
# with them and none gets a long wire to a macro. With a BUFx8 the macros
# were clocked about 35 ps ahead of the registers' mean after global route,
# and the earliest replay RAM set the domain's skew, so these are BUFx4.
set index 0
set trunk_macros 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {[$root getName] eq [$core_root getName]} {
    set buffer [add_macro_buffer $iterm $index $macro_trunk_buffer]
    lassign [$buffer getLocation] x y
    lappend leaves [list $x $y [$buffer findITerm A]]
    incr trunk_macros
  }
  incr index
}
set trunk_counts {}
build_trunk $leaves $clock_trunk_fanouts 0 $core_root clk_core
puts "cts: clk_core trunk with [llength $leaves] leaves, of them $trunk_macros macro buffers, on\
  [dict get $trunk_counts [llength $clock_trunk_fanouts]] taps"

# The pclk register files join later on a branch of their own (PCLK REGISTER
# FILES), so the pclk trunk has only the builder's leaves.
set pclk_root [[[$block findInst u_clk_pclk_scan.u_ao] findITerm Y] getNet]
set leaves [take_trunk $pclk_root]
set trunk_counts {}
build_trunk $leaves $pclk_trunk_fanouts 0 $pclk_root pclk
puts "cts: pclk trunk with [llength $leaves] leaves on [dict get $trunk_counts [llength $pclk_trunk_fanouts]] taps"

# CLK_CORE ROOT
# Left beside its pin, the clk_core scan mux (an AO22x2) took 58 ps to drive
# the 50 um to the tree's root buffer. It is moved beside the root buffer, so
# the pin's buffer drives that wire instead.
set core_mux [$block findInst u_clk_core_scan.u_ao]
foreach iterm [[[$core_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    $core_mux setLocation [expr {$x - [[$core_mux getMaster] getWidth]}] $y
  }
}

# SCAN CLOCK REPEATERS
# The scan_clk buffer in the south-west corner drives both scan muxes, 120
# and 170 um away, and their inputs saw 200 ps of slew. Each mux gets a
# repeater of its own halfway. They are made by hand, because insert_buffer
# -load_pins crashed here.
lassign [[$block findInst clkbuf_port_scan_clk] getLocation] port_x port_y
set index 0
foreach name {u_clk_pclk_scan.u_ao u_clk_core_scan.u_ao} {
  set mux [$block findInst $name]
  lassign [$mux getLocation] x y
  set repeater [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clkbuf_scan_$index]
  set net [odb::dbNet_create $block scan_clk_repeated_$index]
  $net setSigType CLOCK
  set input [$mux findITerm B1]
  [$repeater findITerm A] connect [$input getNet]
  [$repeater findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $repeater setLocation [expr {($x + $port_x) / 2}] [expr {($y + $port_y) / 2}]
  $repeater setPlacementStatus PLACED
  incr index
}
global_connect

# CLK_CFG BRANCH
# The tree builder takes the clk_cfg gate for a sink without a tree behind it
# and pads its input with a chain of delay buffers to the registers' latency,
# which puts clk_cfg some 500 ps after clk_core. The chain is removed and the
# gate is hung on the clk_core tree net whose arrival, plus the gate and the
# clk_cfg tree below it, lands on the mean arrival of the clk_core registers.
set ::clock_tree_built 1
read_sdc $sdc_main
set_propagated_clock [all_clocks]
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

# Nets of an ungated tree, from its root through the builder's buffers only.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && ![regexp {^clkbuf_(macro|early)_} [$inst getName]]} {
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
proc net_for_arrival {nets x y target ps_per_um {reach_um 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {($reach_um > 0 ? $reach_um : $::clock_tap_reach_um) * $dbu}]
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
    set cost [arrival_cost $net $x $y $target $ps_per_um]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc arrival_cost {net x y target ps_per_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      return [expr {abs([get_property $pin arrival_max_rise] + $ps_per_um * $distance - $target)}]
    }
  }
  return inf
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
# The gate stands beside its registers at the west edge, where only leaf nets
# are within the usual reach, and a leaf put clk_cfg 80 ps behind clk_core.
set best [net_for_arrival [tree_nets $core_root] $gate_x $gate_y $target $clock_wire_ps_per_um \
  $clock_cfg_reach_um]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# EARLY REGISTERS
# Registers on a tree leaf arrive about one gate delay ahead of the gated
# registers. Those more than the margin ahead of their domain's mean get a
# buffer of their own on that leaf. A gate copy whose registers are all that
# early gets the buffer in front of its clock pin. The pclk macros are not on
# the tree yet.
set index 0
foreach clock $clock_early_domains {
  set mean [mean_arrival $clock]
  set groups [dict create]
  set gates [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of [$iterm getNet]]
    if {[[$iterm getInst] isBlock] || $driver eq ""} {
      continue
    }
    set early [expr {[get_property $pin arrival_max_rise] < $mean - $clock_early_ps}]
    if {[string match ICG* [[$driver getMaster] getName]] && ![regexp $clock_gate_keep [$driver getName]]} {
      dict set gates [$driver getName] [expr {[dict exists $gates [$driver getName]] ?
        [dict get $gates [$driver getName]] && $early : $early}]
    } elseif {$early && [regexp {^BUF} [[$driver getMaster] getName]]} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  dict for {name early} $gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [driver_of [$clock_pin getNet]]
    if {$early && $leaf ne "" && [regexp {^BUF} [[$leaf getMaster] getName]]} {
      dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    }
  }
  # The early sinks of one leaf are split like the gate copies. A BUFx4 for
  # six pclk sinks spread over 69 by 16 um gave 70 ps of clock slew at TT.
  set buffers 0
  dict for {name iterms} $groups {
    set points [lmap iterm $iterms {list {*}[[$iterm getInst] getLocation] $iterm}]
    foreach part [halves $points $clock_gate_sinks $span] {
      set xs [lmap point $part {lindex $point 0}]
      set ys [lmap point $part {lindex $point 1}]
      set master [expr {[llength $part] <= $clock_early_small_sinks ? $clock_early_small_buffer : $clock_early_buffer}]
      set buffer [odb::dbInst_create $block [$db findMaster $master] "clkbuf_early_$index"]
      set net [odb::dbNet_create $block "clknet_early_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $name]
      [$buffer findITerm Y] connect $net
      foreach point $part {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      $buffer setPlacementStatus PLACED
      incr index
      incr buffers
    }
  }
  puts [format "cts: %s mean %.1f ps, early registers and gates on %d leaves buffered by %d buffers" $clock \
    $mean [dict size $groups] $buffers]
}
global_connect
estimate_parasitics -placement

# LATE REGISTERS
# Registers more than the margin behind their domain's mean are sped up by
# sizing up the gate or leaf that drives them and the tree buffers in front
# of it, one step a round. The root buffer is left alone. A long trunk net
# put 37 ps of wire in front of the latest leaf, so the trunk is sized too.
# This runs after the early buffers, because a BUFx4 in front of a few
# spread gate copies took 45 ps and made its registers the latest.
for {set round 1} {$round <= $clock_late_rounds} {incr round} {
  set late [dict create]
  foreach clock $clock_early_domains {
    set mean [mean_arrival $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin arrival_max_rise] <= $mean + $clock_late_ps} {
        continue
      }
      set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver eq "" || ![dict exists $clock_upsize [[$driver getMaster] getName]]} {
        continue
      }
      dict set late [$driver getName] $driver
      for {set level 1} {$level < $clock_late_levels} {incr level} {
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set driver [driver_of [[$driver findITerm $input] getNet]]
        if {$driver eq "" || ![regexp {^clkbuf_(leaf|early|[1-9])} [$driver getName]]
            || ![dict exists $clock_upsize [[$driver getMaster] getName]]} {
          break
        }
        dict set late [$driver getName] $driver
      }
    }
  }
  dict for {name inst} $late {
    $inst swapMaster [$db findMaster [dict get $clock_upsize [[$inst getMaster] getName]]]
  }
  estimate_parasitics -placement
  puts "cts: round $round, [dict size $late] drivers of late registers sized up"
}

# PCLK REGISTER FILES
# The pclk clock pins of the twelve register files along the south edge hang
# on a branch of their own, because within reach of some of them there were
# only pclk trunk nets, which clocked them 30 ps early, and leaves, which
# clocked them 40 ps late. Their buffers are halved by count into groups,
# and each group gets a branch buffer at its centre. The branch is fed from
# the pclk tree net that lands its macros a set lead ahead of the registers'
# mean, directly or through a stage buffer, whichever lands nearer. The
# first choice assumes a fixed delay for the branch, and a second pass
# corrects each branch by the mean arrival of its macros.
proc feed_branch {buffer nets x y target} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set stage [$block findInst [$buffer getName]_stage]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {$stage ne "NULL"} {
    set net [$block findNet clknet_[string range [$buffer getName] 7 end]_stage]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
  set ps_per_um $::clock_wire_ps_per_um
  set direct [net_for_arrival $nets $x $y $target $ps_per_um $::macro_branch_reach_um]
  set early [expr {$target - $::macro_clock_stage_ps}]
  set staged [net_for_arrival $nets $x $y $early $ps_per_um $::macro_branch_reach_um]
  if {[arrival_cost $direct $x $y $target $ps_per_um] <= [arrival_cost $staged $x $y $early $ps_per_um]} {
    $input connect $direct
    return
  }
  set master [[ord::get_db] findMaster $::macro_clock_stage_buffer]
  set stage [odb::dbInst_create $block $master [$buffer getName]_stage]
  set net [odb::dbNet_create $block clknet_[string range [$buffer getName] 7 end]_stage]
  $net setSigType CLOCK
  [$stage findITerm A] connect $staged
  [$stage findITerm Y] connect $net
  $input connect $net
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
}

# The tree net that feeds a branch, through its stage if it has one.
proc feed_source {buffer} {
  set stage [[ord::get_db_block] findInst [$buffer getName]_stage]
  if {$stage ne "NULL"} {
    return "[[[$stage findITerm A] getNet] getName] through [$stage getName]"
  }
  return [[[$buffer findITerm A] getNet] getName]
}

set pclk_mean [mean_arrival pclk]
set pclk_root [$block findNet pclk]
set points {}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {[$root getName] eq [$pclk_root getName]} {
    set buffer [add_macro_buffer $iterm $index $macro_clock_buffer]
    lassign [$buffer getLocation] x y
    lappend points [list $x $y $iterm $buffer]
  }
  incr index
}
set branch_master [$db findMaster $macro_branch_buffer]
set target [expr {$pclk_mean - $macro_clock_lead_ps - $macro_branch_ps}]
set branches {}
set index 0
foreach group [bisect $points $macro_branches wide] {
  lassign [box_centre $group] x y
  set branch [odb::dbInst_create $block $branch_master clkbuf_macro_branch_$index]
  set net [odb::dbNet_create $block clknet_macro_branch_$index]
  $net setSigType CLOCK
  [$branch findITerm Y] connect $net
  foreach point $group {
    [[lindex $point 3] findITerm A] connect $net
  }
  $branch setLocation [expr {$x - [$branch_master getWidth] / 2}] $y
  $branch setPlacementStatus PLACED
  feed_branch $branch [tree_nets $pclk_root] $x $y $target
  lappend branches [list $branch $group $x $y]
  incr index
}
global_connect
estimate_parasitics -placement

set moved 0
foreach entry $branches {
  lassign $entry branch group x y
  set sum 0.0
  foreach point $group {
    set iterm [lindex $point 2]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set error [expr {$sum / [llength $group] - $pclk_mean + $macro_clock_lead_ps}]
  set source [feed_source $branch]
  if {abs($error) > $macro_clock_tolerance_ps} {
    feed_branch $branch [tree_nets $pclk_root] $x $y [expr {$target - $error}]
    if {[feed_source $branch] ne $source} {
      incr moved
    }
  }
  puts [format "cts: %s, %d register files, from %s, %.1f ps off its target at the first choice" \
    [$branch getName] [llength $group] [feed_source $branch] $error]
}
global_connect
puts "cts: $moved register-file branches moved to another tree net or stage"

estimate_parasitics -placement
repair_clock_nets
join_strips
detailed_placement

write_db $build_dir/4_1_tree.odb
