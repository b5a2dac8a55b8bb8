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

proc strip_boxes {x0 y0 x1 y1} {
  set halo [expr {round($::macro_halo_um * $::dbu)}]
  set cuts {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] + $halo <= $y0 || [$box yMin] - $halo >= $y1} {
      continue
    }
    lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
  set boxes {}
  set x $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$x >= $x1} {
      break
    }
    if {$low > $x} {
      lappend boxes [list $x $y0 [expr {min($low, $x1)}] $y1]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < $x1} {
    lappend boxes [list $x $y0 $x1 $y1]
  }
  return $boxes
}

# With the register files flush with the south edge, the south strips take
# the gaps between the files, up to the top of their row.
set core [$block getCoreArea]
set depth [expr {round($port_strip_um * $dbu)}]
set south_depth $depth
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $rf_master && [[$inst getBBox] yMin] - [$core yMin] < $depth} {
    set top [expr {[[$inst getBBox] yMax] + round($macro_halo_um * $dbu) - [$core yMin]}]
    set south_depth [expr {max($south_depth, $top)}]
  }
}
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
  set members [lsort -unique $members]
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
  set strip_depth [expr {$edge eq "south" ? $south_depth : $depth}]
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
    set boxes [strip_boxes $x0 $y0 $x1 $y1]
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
  puts [format "place: %s holds %d cells, %.1f um deep" $name [llength $members] [expr {($y1 - $y0) / double($dbu)}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

write_db $build_dir/3_1_global.odb
