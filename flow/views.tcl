source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
file mkdir $handoff_dir
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline except
# at the pins, so the top routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# The writer blocks each layer only as far as the block's shapes reach, which
# leaves a strip along the east edge open, so every obstruction is widened to
# the die.
set die [$block getDieArea]
set outline [format "RECT  0 0 %g %g ;" [expr {([$die xMax] - [$die xMin]) / $dbu}] \
  [expr {([$die yMax] - [$die yMin]) / $dbu}]]
set file [open $handoff_dir/$design.lef]
set lines [split [read $file] "\n"]
close $file
set in_obs 0
set widened {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^(\s*)RECT } $line -> indent]} {
    set line $indent$outline
  }
  lappend widened $line
}
set file [open $handoff_dir/$design.lef w]
puts -nonewline $file [join $widened "\n"]
close $file

# NETLISTS
# Taps, fill and decap have no function and are left out of the netlist for
# simulation and timing. The one with supply pins keeps every cell, as a
# layout-versus-schematic run needs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

# PIN ORDER
# One line a pin, in order along each edge: west to east on the north and
# south edges, south to north on the west and east edges. Positions are the
# pin centres in um from the die's lower left corner. The supply pins are
# straps over the block, listed as area pins from west to east.
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set edge area
      set along $x
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set along $y
    } else {
      set edge inside
      set along $x
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer \
      [expr {($x - [$die xMin]) / $dbu}] [expr {($y - [$die yMin]) / $dbu}]]
  }
}
set file [open $handoff_dir/${design}_pins.txt w]
puts $file [format "%-28s %-7s %-6s %-6s %10s %10s" pin dir edge layer x_um y_um]
foreach edge {north south west east inside area} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y
    puts $file [format "%-28s %-7s %-6s %-6s %10.3f %10.3f" $name $direction $edge $layer $x $y]
  }
}
close $file
puts "views: [llength $pins] pins in ${design}_pins.txt"

puts "views: LEF, netlists and pin order written to $handoff_dir"
