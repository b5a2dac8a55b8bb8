# SCAN ENABLE TREE
# scan_en reaches every scan flop and the test enable of every clock gate. The
# tree stage copies the clock gates onto nets that placement buffered for the
# originals, and on routed wires those nets gave slews up to 0.49 ns at SS.
# Each net of the scan_en fan-out is split here into clusters of a bounded
# count and span, with a buffer at each cluster's centre, until every net of
# the tree meets both bounds.
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_span_um 50
# A net that already drives this few buffers is a trunk. A wide one is left
# to repair_design, which spaces repeaters along it.
set scan_enable_trunk_loads 4

proc pin_location {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [list $width $height]
}

# Halves a group across its longer side until every part meets the bounds.
proc over_bounds {pins} {
  lassign [pins_span $pins] width height
  set count [llength $pins]
  return [expr {$count > $::scan_enable_fanout ||
    ($count > $::scan_enable_trunk_loads && $width + $height > $::scan_enable_span_um)}]
}

proc split_pins {pins} {
  lassign [pins_span $pins] width height
  if {[llength $pins] <= $::scan_enable_fanout && $width + $height <= $::scan_enable_span_um} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [pin_location $pin] $axis] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]]] [split_pins [lrange $sorted $half end]]]
}

proc net_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc driven_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

# FAN-OUT NETS
# The fan-out runs through buffers and inverters from the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pending [list [[$block findBTerm scan_en] getNet]]
set scan_enable_nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_enable_nets $net
  foreach pin [net_loads $net] {
    if {[regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      lappend pending {*}[driven_nets [$pin getInst]]
    }
  }
}

# CLUSTERS
set added 0
foreach net $scan_enable_nets {
  set loads [net_loads $net]
  while {[over_bounds $loads]} {
    set groups [split_pins $loads]
    if {[llength $groups] == [llength $loads]} {
      break
    }
    foreach group $groups {
      set xs [lmap pin $group {lindex [pin_location $pin] 0}]
      set ys [lmap pin $group {lindex [pin_location $pin] 1}]
      set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
      # Flat names hold escaped brackets, which a get_pins pattern would read as a glob.
      set pins [lmap pin $group {sta::find_pin [string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]]}]
      # Buffer and net names differ in their stem. With one stem the tool's
      # suffixes can make an instance and a net of the same name, and a SPEF
      # reader then takes the net's nodes for pins of the instance.
      insert_buffer -buffer_cell $scan_enable_buffer -net [$net getName] -load_pins $pins \
        -location $centre -buffer_name scan_enable_buffer_$added -net_name scan_enable_$added
      incr added
    }
    set remaining [net_loads $net]
    if {[llength $remaining] >= [llength $loads]} {
      error "scan enable: no buffer went onto [$net getName]"
    }
    set loads $remaining
  }
}
puts "scan enable: [llength $scan_enable_nets] nets, $added buffers added"
