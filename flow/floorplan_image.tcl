source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# UNITS AND COLOURS
# Highlight groups 0 to 7 are the only colours the viewer offers, so the
# small units share a group with their neighbour in the data flow. The
# start table of the replay unit gets its own label because it is placed
# apart from the RAMs. A prefix must come before any shorter prefix that
# it extends.
set units {
  u_replay.u_table 0 {replay table}
  u_replay         0 replay
  u_tx_gen         1 {tx_gen, tx_mux}
  u_tx_mux         1 {tx_gen, tx_mux}
  u_rx_parse       2 rx_parse
  u_rx_check       3 rx_check
  u_dllp           4 dllp
  u_regs           5 regs
  u_tx_fifo        6 {TX FIFO}
  u_pipe_tx        6 {TX FIFO}
  u_rx_fifo        7 {RX FIFO}
  u_pipe_rx        7 {RX FIFO}
}
set dark_groups {5 6 7}

proc unit_of_name {name} {
  foreach {prefix group caption} $::units {
    if {[string match $prefix.* $name]} {
      return $prefix
    }
  }
  return ""
}

# SEED CELLS BY NAME
# Synthesis flattens the design, so only flops and the drivers of named
# wires keep their unit prefix. The rest take a unit from the netlist below.
array set unit_of {}
set queue {}
set cells {}
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend spacers $inst
    continue
  }
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  # Clock tree buffers serve every unit and are left dark.
  if {[regexp {^clk(buf|load)} [$inst getName]]} {
    continue
  }
  lappend cells $inst
  set unit [unit_of_name [$inst getName]]
  if {$unit eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set unit [unit_of_name [$net getName]]
        if {$unit ne ""} {
          break
        }
      }
    }
  }
  set unit_of($inst) $unit
  if {$unit ne ""} {
    lappend queue $inst
  }
}

# SPREAD UNITS THROUGH THE NETLIST
# Each unnamed cell takes the unit of the nearest named cell, counted in
# nets. Clock nets and nets of high fanout (resets, scan enable) are not
# followed because they cross every unit.
set named_count [llength $queue]
set max_fanout 32
array set net_done {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit $unit_of($inst)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists net_done($net)]} {
      continue
    }
    set net_done($net) 1
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[info exists unit_of($neighbour)] && $unit_of($neighbour) eq ""} {
        set unit_of($neighbour) $unit
        lappend queue $neighbour
      }
    }
  }
}

puts "floorplan image: $named_count of [llength $cells] cells and macros named by unit,\
  [expr {[llength $queue] - $named_count}] by netlist, [expr {[llength $cells] - [llength $queue]}] in no unit"

set dbu [$block getDbUnitsPerMicron]

# FILL BY ROW
# Fill, decap and tap cells take the unit of the cell to their west in the
# row, or else to their east, so that each unit reads as one area. A gap of
# more than 1 um (a macro or a blockage) ends the run. Inside the port
# strips they stay dark, which keeps the strips visible.
set strip_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend strip_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
array set row_cells {}
foreach inst [concat $cells $spacers] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend row_cells($y) [list $x $inst]
}
foreach y [array names row_cells] {
  set row [lsort -integer -index 0 $row_cells($y)]
  foreach pass {forward backward} {
    set unit ""
    set edge 0
    foreach entry $row {
      set inst [lindex $entry 1]
      set box [$inst getBBox]
      set gap [expr {$pass eq "forward" ? [$box xMin] - $edge : $edge - [$box xMax]}]
      set edge [expr {$pass eq "forward" ? [$box xMax] : [$box xMin]}]
      if {$gap > $dbu} {
        set unit ""
      }
      if {![info exists unit_of($inst)] || $unit_of($inst) eq ""} {
        set unit_of($inst) $unit
      } else {
        set unit $unit_of($inst)
      }
    }
    set row [lreverse $row]
  }
}
set shown_spacers {}
foreach inst $spacers {
  lassign [$inst getLocation] x y
  set inside 0
  foreach box $strip_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside 1
    }
  }
  if {!$inside && $unit_of($inst) ne ""} {
    lappend shown_spacers $inst
  }
}

# HIGHLIGHT AND COUNT
set bin_um 10.0
array set caption_cells {}
array set bin_count {}
foreach inst $cells {
  set unit $unit_of($inst)
  if {$unit eq ""} {
    continue
  }
  set index [lsearch -exact $units $unit]
  set group [lindex $units [expr {$index + 1}]]
  set caption [lindex $units [expr {$index + 2}]]
  gui::highlight_inst [$inst getName] $group
  incr caption_cells($caption)
  lassign [$inst getLocation] x y
  set bin [list [expr {int(double($x) / $dbu / $bin_um)}] [expr {int(double($y) / $dbu / $bin_um)}]]
  incr bin_count($bin:$caption)
}
foreach inst $shown_spacers {
  set index [lsearch -exact $units $unit_of($inst)]
  gui::highlight_inst [$inst getName] [lindex $units [expr {$index + 1}]]
}

# UNIT LABELS
# Each label stands in the 10 um bin that holds most cells of its caption,
# which keeps it on the unit where the unit is spread out, unless its text
# would overlap a label already placed, in which case the next bin is taken.
# The position is pulled in from the die edge by half the text, estimated at
# 0.8 of the font size per character, and half a bin.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pixel_um [expr {$die_width / $image_width}]
set labelled {}
set label_boxes {}
foreach {prefix group caption} $units {
  if {$caption in $labelled} {
    continue
  }
  lappend labelled $caption
  set bins {}
  foreach key [array names bin_count *:$caption] {
    lappend bins [list $bin_count($key) [lindex [split $key :] 0]]
  }
  if {[llength $bins] == 0} {
    error "floorplan image: no cells of $caption"
  }
  set half_width [expr {0.4 * [string length $caption] * $image_label_size * $pixel_um + $bin_um / 2}]
  set half_height [expr {0.5 * $image_label_size * $pixel_um + $bin_um / 2}]
  set placed 0
  foreach candidate [lsort -integer -decreasing -index 0 $bins] {
    lassign [lindex $candidate 1] bin_x bin_y
    set x [expr {min(max(($bin_x + 0.5) * $bin_um, $half_width), $die_width - $half_width)}]
    set y [expr {min(max(($bin_y + 0.5) * $bin_um, $half_height), $die_height - $half_height)}]
    set clear 1
    foreach box $label_boxes {
      lassign $box other_x other_y other_width other_height
      if {abs($x - $other_x) < $half_width + $other_width && abs($y - $other_y) < $half_height + $other_height} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "floorplan image: no free place for the label $caption"
  }
  lappend label_boxes [list $x $y $half_width $half_height]
  set color [expr {$group in $dark_groups ? "white" : "black"}]
  puts [format "  group %d %-18s %6d cells, label at %.1f %.1f" $group $caption $caption_cells($caption) $x $y]
  add_label -position [list $x $y] -color $color -size $image_label_size $caption
}

# SAVE IMAGE
# Layers off hides wires and the cells of no unit, and leaves the
# highlighted cells, the macros and the region boxes of the port strips.
set area [list 0 0 $die_width $die_height]
gui::set_display_controls "Nets/*" visible false
save_image -width $image_width -area $area \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  [file normalize $build_dir/reports/floorplan.png]
