source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_db $build_dir/2_floorplan.odb
read_libraries SS
read_sdc $sdc_main
source $platform/setRC.tcl
set_thread_count $place_threads
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves the outputs on a tie net alone, so each of them gets a
# buffer of its own between the tie and the pin. The scan outputs are left to
# the scan stitch, which drives them from the chain ends.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set tied 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![regexp {^TIE} $driver]} {
    continue
  }
  $bterm disconnect
  set port_net [odb::dbNet_create $block "tied_output_$tied"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "tied_output_buffer_$tied"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  incr tied
}
puts "place: $tied tied outputs buffered"

# PORT STRIPS
# The port registers of each edge, and the cells between them and their pins,
# are fenced into a strip along their pins. A strip stops at the macros and
# their halos.
proc port_cells {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)x} $master]} {
          lappend found $inst
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A macro whose halo reaches only part way into a strip shortens the strip
# above or below it, and cuts it only where the halo spans its full depth.
# Cut whole, the replay RAMs' halos, which reach 2 um into the south strip,
# left the PIPE TX strip three boxes between the RAM columns, and its port
# cells stood up to 40 um from their pins.
proc strip_boxes {x0 y0 x1 y1 edge} {
  set halo [expr {round($::macro_halo_um * $::dbu)}]
  set row [[[lindex [$::block getRows] 0] getSite] getHeight]
  set base [[$::block getCoreArea] yMin]
  set cuts {}
  set edges [list $x0 $x1]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $halo}]
    set high [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$top <= $y0 || $bottom >= $y1 || $high <= $x0 || $low >= $x1} {
      continue
    }
    lappend cuts [list $low $high $bottom $top]
    lappend edges [expr {max($low, $x0)}] [expr {min($high, $x1)}]
  }

  set boxes {}
  set edges [lsort -integer -unique $edges]
  foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
    set free_y0 $y0
    set free_y1 $y1
    foreach cut $cuts {
      lassign $cut low high bottom top
      if {$low >= $b || $high <= $a} {
        continue
      }
      if {$edge eq "south"} {
        set free_y1 [expr {min($free_y1, $bottom)}]
      } else {
        set free_y0 [expr {max($free_y0, $top)}]
      }
    }
    set free_y1 [expr {$base + (($free_y1 - $base) / $row) * $row}]
    set free_y0 [expr {$base + (($free_y0 - $base + $row - 1) / $row) * $row}]
    if {$free_y1 - $free_y0 < $row} {
      continue
    }
    lassign [lindex $boxes end] last_x0 last_y0 last_x1 last_y1
    if {[llength $boxes] && $last_x1 == $a && $last_y0 == $free_y0 && $last_y1 == $free_y1} {
      lset boxes end 2 $b
    } else {
      lappend boxes [list $a $free_y0 $b $free_y1]
    }
  }
  return $boxes
}

# The south strips take the lower rows of the gaps between the register
# files, which sit flush with the south edge. The rows above are left to the
# FIFO read logic beside the file pins.
set core [$block getCoreArea]
set depth [expr {round($port_strip_um * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x_centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {name edge side pattern} {
  pipe_rx_strip south west pipe_rx_*
  pipe_tx_strip south east pipe_tx_*
  fab_rx_strip north west fab_rx_*
  fab_tx_strip north east fab_tx_*
} {
  set members {}
  set xs {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend members {*}[port_cells $bterm]
    lappend xs [[$bterm getBBox] xMin]
  }
  # A handle names the object by its address, so the members are sorted by
  # name. In handle order the group's order, and with it the legalized
  # strip, changed from run to run.
  set members [lmap name [lsort -unique [lmap inst $members {$inst getName}]] {$block findInst $name}]
  if {![llength $members]} {
    continue
  }
  # A strip grows inward until its cells fill no more than half of it, and
  # sideways, within its half of the core, where a macro row stops it.
  set cell_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set strip_depth $depth
  set margin $depth
  set free 0.0
  set deeper 1
  while 1 {
    set low [expr {$side eq "west" ? [$core xMin] : $x_centre}]
    set high [expr {$side eq "west" ? $x_centre : [$core xMax]}]
    set x0 [expr {max($low, [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x1 [expr {min($high, [tcl::mathfunc::max {*}$xs] + $margin)}]
    if {$edge eq "south"} {
      set y0 [$core yMin]
      set y1 [expr {$y0 + $strip_depth}]
    } else {
      set y1 [$core yMax]
      set y0 [expr {$y1 - $strip_depth}]
    }
    set boxes [strip_boxes $x0 $y0 $x1 $y1 $edge]
    set area 0.0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set area [expr {$area + double($bx1 - $bx0) * ($by1 - $by0)}]
    }
    if {$area < $free} {
      incr strip_depth [expr {-2 * $row_height}]
      set deeper 0
      continue
    }
    set free $area
    if {$cell_area <= $strip_fill * $free} {
      break
    }
    if {!$deeper || $strip_depth > ([$core yMax] - [$core yMin]) / 4} {
      if {$x0 == $low && $x1 == $high} {
        error "place: $name finds no room for its [llength $members] cells"
      }
      incr margin [expr {2 * $row_height}]
    } else {
      incr strip_depth [expr {2 * $row_height}]
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %s holds %d cells in %d boxes, %.1f um deep, %.0f%% full" $name [llength $members] \
    [llength $boxes] [expr {($y1 - $y0) / double($dbu)}] [expr {100.0 * $cell_area / $free}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

write_db $build_dir/3_1_global.odb
