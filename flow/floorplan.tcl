source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
proc size_um {master} {
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# OUTLINE
# The core was sized from the synthesized cells before scan, as the plan
# sizes it, and is fixed since RTL freeze. The size that the present netlist
# would give is printed beside it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [size_um [$inst getMaster]] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}
set grid [expr {2 * $row_height}]
set sized_width [snap_up [expr {sqrt($core_area * $core_aspect)}] $grid]
set sized_height [snap_up [expr {$core_area / $sized_width}] $grid]
lassign $core_size_um core_width core_height
puts [format "floorplan: the netlist sizes the core at %.2f x %.2f um (%.1f%% of the fixed core)" \
  $sized_width $sized_height [expr {100.0 * $sized_width * $sized_height / ($core_width * $core_height)}]]
set margin [snap_up $core_margin_um $grid]
set cx0 $margin
set cy0 $margin
set cx1 [expr {$cx0 + $core_width}]
set cy1 [expr {$cy0 + $core_height}]
set die_width [expr {$cx1 + $margin}]
set die_height [expr {$cy1 + $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $cx0 $cy0 $cx1 $cy1]
source $platform/openRoad/make_tracks.tcl

# CONSTANT CLOCK GATES
# Inference leaves some gates whose enable folds to 1 later in synthesis.
# OpenSTA passes no edge through a gate held open, which leaves its registers
# untimed, so each such gate is removed and its registers take its clock.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match TIEHI* [[$inst getMaster] getName]]} {
    lappend tie_nets [[$inst findITerm [lindex $tie_high 1]] getNet]
  }
}
set open_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm ENA] getNet] ni $tie_nets} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  incr open_gates
}
puts "floorplan: $open_gates clock gates with a constant enable removed"

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# COLUMNS
set rams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $ram_master ? [$inst getName] : [continue]}
}]]
set rfs [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $rf_master ? [$inst getName] : [continue]}
}]]
if {[llength $rams] != 8 || [llength $rfs] != 12} {
  error "floorplan: expected 8 $ram_master and 12 $rf_master, found [llength $rams] and [llength $rfs]"
}
lassign [size_um [$db findMaster $ram_master]] ram_width ram_height
lassign [size_um [$db findMaster $rf_master]] rf_width rf_height
set halo $macro_halo_um

set ram_block_width [expr {4 * $ram_width + $ram_centre_channel_um + $ram_channel_um}]
set ram_x0 [snap_down [expr {$cx1 - $ram_block_width - 4 * $site_width}] $site_width]
set x_centre [expr {($cx0 + $cx1) / 2.0}]
set centre_half [expr {$centre_column_fraction * $core_width / 2.0}]

# REGISTER FILES
# One row along the south edge, with the PIPE port registers between the
# files. Each file has its pins on the west edge, so the free space of each
# group is put on the west side of each file.
set rf_y [snap_up [expr {$cy0 + $rf_south_offset_um}] $row_height]
set rx_rfs [lsearch -all -inline $rfs u_rx_fifo*]
set tx_rfs [lsearch -all -inline $rfs u_tx_fifo*]
if {[llength $rx_rfs] != 6 || [llength $tx_rfs] != 6} {
  error "floorplan: register files must split 6 and 6 between u_rx_fifo and u_tx_fifo"
}
foreach group [list $rx_rfs $tx_rfs] low [list $cx0 [expr {$x_centre + $centre_half}]] \
    high [list [expr {$x_centre - $centre_half}] $cx1] {
  set pitch [expr {($high - $low) / 6.0}]
  if {$pitch < $rf_width + $halo} {
    error [format "floorplan: %.2f um holds no six register files with their halos" [expr {$high - $low}]]
  }
  set index 0
  foreach name $group {
    incr index
    set x [snap_down [expr {$low + $index * $pitch - $rf_width - $halo}] $site_width]
    place_macro -macro_name $name -location [list $x $rf_y] -orientation R0
  }
}

# REPLAY RAMS
# Two rows of four at the east end, in back-to-back pairs (R0, MY). Each pin
# edge faces either the egress logic or a channel for the bank mux, the read
# registers and hold buffers. No pin is on a long edge, so the rows stand
# almost together.
set ram_low [expr {$rf_y + $rf_height + $halo}]
set ram_high [expr {$cy1 - $port_strip_um - $halo}]
if {$ram_high - $ram_low < 2 * $ram_height} {
  set ram_high $cy1
}
if {$ram_high - $ram_low < 2 * $ram_height} {
  error [format "floorplan: %.2f um between the register files and the north edge holds no two RAM rows" \
    [expr {$ram_high - $ram_low}]]
}
# The lowest pin of each RAM (rd_out[0]) lies 48 nm above its edge, but the
# full-width M4 obstruction of the RAM below needs 72 nm, which left one
# spacing marker at each upper RAM when the rows abutted. The rows are two M4
# tracks apart, which keeps the pins on their tracks and leaves no room for
# a wire between the two obstructions.
set ram_row_gap_um 0.096

# The rows stand on the register-file row, which leaves the fabric-in logic
# of tx_gen room between them and the north port strip. Against the north
# strip, the global route after the tree kept 544 to 3,170 overflows west of
# and over the first RAM columns; here it has none.
set ram_y0 [snap_up $ram_low $row_height]
foreach row {0 1} {
  set y [expr {$ram_y0 + $row * ($ram_height + $ram_row_gap_um)}]
  set x $ram_x0
  foreach name [lrange $rams [expr {4 * $row}] [expr {4 * $row + 3}]] orient {R0 MY R0 MY} gap {0 0 1 0} {
    if {$gap} {
      set x [expr {$x + $ram_centre_channel_um}]
    }
    place_macro -macro_name $name -location [list [snap_up $x $site_width] $y] -orientation $orient
    set x [expr {[[[$block findInst $name] getBBox] xMax] / double($dbu) + $site_width}]
  }
}
foreach name [concat $rams $rfs] {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set south_centre [concat {pclk_g5 pclk_g4} [lsearch -all -inline -regexp $ports {^pipe_(?!rx_|tx_)}]]
set pin_groups [list \
  bottom [expr {$cx0}] [expr {$cx0 + $scan_corner_fraction * $core_width}] [lsearch -all -inline $ports scan_*] \
  bottom [expr {$cx0 + $scan_corner_fraction * $core_width}] [expr {$x_centre - $centre_half}] [lsearch -all -inline $ports pipe_rx_*] \
  bottom [expr {$x_centre - $centre_half}] [expr {$x_centre + $centre_half}] $south_centre \
  bottom [expr {$x_centre + $centre_half}] [expr {$cx1 - $ram_channel_um}] [lsearch -all -inline $ports pipe_tx_*] \
  top [expr {$cx0}] [expr {$x_centre - $centre_half}] [lsearch -all -inline $ports fab_rx_*] \
  top [expr {$x_centre - $centre_half}] [expr {$x_centre + $centre_half}] {clk_core rst_core_n} \
  top [expr {$x_centre + $centre_half}] [expr {$cx1}] [lsearch -all -inline $ports fab_tx_*] \
  left [expr {$cy0 + 0.3 * $core_height}] [expr {$cy0 + 0.7 * $core_height}] [lsearch -all -inline $ports s_axi_*]]
set spacing $core_width
foreach {edge low high names} $pin_groups {
  if {[llength $names]} {
    set spacing [expr {min($spacing, 0.9 * ($high - $low) / [llength $names])}]
  }
}

# RECEIVE PINS BY BANK
# A PIPE receive port register writes one register file directly. The pins
# were packed towards the die centre, and the registers and hold buffers of a
# full gap spilled into the next one, so their wires crossed under a file
# through the 1.1 um below it (134 detailed-route markers in the run of
# c55f57d). Each pin now goes to the gap east of the file that its register
# writes, and the pins that reach no file keep the whole receive range.
proc register_file_of {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::rf_master} {
          return [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return ""
}

set rx_files [lsort -real -index 1 [lmap name $rx_rfs {
  list $name [expr {[[[$block findInst $name] getBBox] xMin] / double($dbu)}]
}]]
set bank_pins [dict create]
set rx_rest {}
foreach name [lsearch -all -inline $ports pipe_rx_*] {
  set file [register_file_of [$block findBTerm $name]]
  if {$file eq ""} {
    lappend rx_rest $name
  } else {
    dict lappend bank_pins $file $name
  }
}
set bank_groups {}
foreach entry $rx_files next [lrange $rx_files 1 end] {
  set name [lindex $entry 0]
  if {![dict exists $bank_pins $name]} {
    continue
  }
  set low [expr {[[[$block findInst $name] getBBox] xMax] / double($dbu)}]
  set high [expr {[llength $next] ? [lindex $next 1] : $x_centre}]
  lappend bank_groups [list bottom $low $high [dict get $bank_pins $name]]
}
puts "floorplan: [llength $bank_groups] receive banks with pins of their own, [llength $rx_rest] receive pins on the whole range"
set pin_groups [concat [lmap {edge low high names} $pin_groups {
  if {[string match pipe_rx_* [lindex $names 0]]} {
    list $edge $low $high $rx_rest
  } else {
    list $edge $low $high $names
  }
}] $bank_groups]
set pin_groups [concat {*}$pin_groups]

set placed {}
foreach {edge low high names} $pin_groups {
  if {![llength $names]} {
    continue
  }
  set_io_pin_constraint -region $edge:[format %.3f $low]-[format %.3f $high] -pin_names $names
  lappend placed {*}$names
}
set free [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
if {[llength $free]} {
  puts "floorplan: pins without a side: $free"
}
# The cells are not placed yet, so place_pins would pack each bus at one end
# of its range. The least spacing that the densest group allows spreads them.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance [expr {2 * $row_height}] -min_distance [format %.3f $spacing]

# TAPCELLS
tapcell -distance $tap_distance_um -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Each strap layer meets the next one up, because a stack from M5 to M8 leaves
# M6 and M7 pads as tall as the M8 strap, wider than M6 allows. Default via
# arrays above M6 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# The macros take their supply on M4 rails across their full width, and a
# register file draws more current than the core straps over it can carry.
# With macro_grid_straps set, both get dense M5 straps, and each register
# file gets two M7 pairs of its own.
set grid_halo [lrepeat 4 $macro_grid_halo_um]
lassign $macro_strap_m5 width spacing pitch offset
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master -halo $grid_halo
if {$macro_grid_straps} {
  add_pdn_stripe -grid rams -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $rf_master -halo $grid_halo
if {$macro_grid_straps} {
  add_pdn_stripe -grid register_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  lassign $rf_strap_m7 width spacing pitch offset
  add_pdn_stripe -grid register_files -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
}
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
pdngen

# CHECKS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "floorplan: $unconnected supply pins are unconnected"
}
foreach layer {M8 M9} resistance $m8_m9_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
  catch {tee -quiet -variable grid_text "check_power_grid -net $net"}
  set floating [regexp -all {PSM-0039} $grid_text]
  puts "floorplan: $net grid leaves $floating instances unconnected"
  if {$floating} {
    error "floorplan: the $net grid does not reach every tap and macro"
  }
}
report_design_area

write_db $build_dir/2_floorplan.odb
