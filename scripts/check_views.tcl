source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set part [setting CHECK_PART layout]
set mode [setting CHECK_MODE gen5]
set corner [setting CHECK_CORNER SS]
set database [setting CHECK_DB $build_dir/6_final.odb]
set handoff [setting CHECK_HANDOFF $build_dir/handoff]
set work [setting CHECK_WORK build/own_checks/views]
file mkdir $work

set failures {}
proc fail {check message} {
  lappend ::failures "$check: $message"
}
proc finish {} {
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  set name [expr {$::part eq "layout" ? "layout" : "$::part $::mode $::corner"}]
  if {[llength $::failures]} {
    puts "views check failed ($name): [llength $::failures] findings"
    exit 1
  }
  puts "views check passed ($name)"
  exit 0
}
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# PORTS AND CLOCKS
# One input and one output of each interface. Each port's arcs must relate
# to the clock port that the top drives, so the PHY clock of the mode for
# PIPE and clk_core for fabric and AXI (clk_cfg is made from it). In shift
# every port runs on scan_clk, and the AXI port, which is idle, gives way to
# the two clock trees' first chains.
set ports {
  pipe_rx_data[0]  input  pipe
  pipe_tx_data[90] output pipe
  fab_tx_data[0]   input  core
  fab_rx_data[0]   output core
}
if {$mode eq "shift"} {
  lappend ports scan_in\[0\] input pipe scan_out\[0\] output pipe scan_in\[1\] input core scan_out\[1\] output core
} else {
  lappend ports s_axi_wdata\[0\] input core s_axi_rdata\[0\] output core s_axi_aclk output core
}
set clocks [dict create \
  gen5  {pipe pclk_g5 core clk_core} \
  gen4  {pipe pclk_g4 core clk_core} \
  shift {pipe scan_clk core scan_clk}]
set periods {clk_core 888.9 pclk_g5 1000 pclk_g4 2000 scan_clk 10000}

# TOLERANCE
# The model comes from the same database, SPEF and timer, so its setup and
# hold values are the flat ones. Only an output arc can differ, because the
# model takes the port buffer's delay at the port net's own load out and puts
# it back at the top's load, and interpolates a load table. That moved the
# checked outputs by 0.3 to 0.6 ps in every mode and corner. Between SS and TT
# the setup values of these ports move by about 20 ps and the output arcs by
# about 120 ps.
set tolerance_ps 5.0

if {$part ni {layout flat model}} {
  fail input "part $part is none of layout, flat and model"
  finish
}
if {$mode ni {gen5 gen4 shift} || $corner ni {SS TT FF}} {
  fail input "mode $mode or corner $corner unknown"
  finish
}

# PATH FIGURES
# Every check at a port is put in the form of the model's arc: a setup or
# hold value against the clock port's edge, or a delay from that edge to an
# output. The top's delays are left out, so each port gets a zero delay
# against its clock.
proc ps {value} {
  sta::time_sta_ui $value
}
proc port_figures {port direction clock} {
  set figures {}
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach {kind limit} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -from [get_ports $port] -path_delay $limit -group_path_count 10000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check] || [get_full_name [get_property $end startpoint_clock]] ne $clock} {
          continue
        }
        # The data delay is taken along the path's own points, because a path
        # into clk_cfg is launched a clk_core period after the first edge, and
        # the end's arrival counts that period in.
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      lappend figures [list $port $kind $clock $worst]
    }
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set kinds [expr {$port eq "s_axi_aclk" ? {delay max} : {delay max shortest min}}]
    foreach {kind limit} $kinds {
      set worst {}
      foreach end [find_timing_paths -to [get_ports $port] -path_delay $limit -group_path_count 10] {
        if {[get_full_name [get_property $end endpoint_clock]] ne $clock} {
          continue
        }
        set value [ps [$end data_arrival_time]]
        if {$worst eq "" || ($limit eq "max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
      lappend figures [list $port $kind $clock $worst]
    }
  }
  return $figures
}
proc write_figures {path figures} {
  set file [open $path w]
  foreach figure $figures {
    puts $file [format "%-20s %-6s %-9s %s" {*}[lmap value $figure {
      expr {[string is double -strict $value] ? [format %.2f $value] : ($value eq "" ? "none" : $value)}
    }]]
  }
  close $file
}

# FLAT TIMING
# The database with the hand-off SPEF and SDC of one corner and mode, read as
# the views were written: no driving cell at the inputs and no derates, since
# the timer moves the derates aside while it builds a model.
if {$part eq "flat"} {
  set sdc $handoff/${design}_$mode.sdc
  set spef $handoff/${design}_$corner.spef
  foreach path [list $database $sdc $spef] {
    if {![file readable $path]} {
      fail input "$path is missing"
      finish
    }
  }
  read_libraries $corner
  read_db $database
  proc set_driving_cell {args} {}

  # Each reference pin of a port budget must name exactly one register clock
  # pin, because a pattern that matches nothing only gives a warning.
  set text [read_text $sdc]
  set names [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  if {[llength $names] / 2 != [regexp -all {\-reference_pin} $text]} {
    fail reference "[file tail $sdc] has a reference pin that is not named by get_pins"
  }
  foreach {- name} $names {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1 || ![get_property $pins is_register_clock]} {
      fail reference "[file tail $sdc] counts from $name, which is not one register clock pin"
    }
  }

  # The checked ports keep none of the SDC's port delays, because a delay
  # with a reference pin can't be replaced afterwards.
  set checked [lmap {port direction group} $ports {set port}]
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND sdc_$command] {
      set kept [lmap object [lindex $args end] {
        expr {[get_full_name $object] in $::checked ? [continue] : $object}
      }]
      if {[llength $kept]} {
        COMMAND {*}[lrange $args 0 end-1] $kept
      }
    }]
  }

  # In shift, scan_en is left free, as for the views.
  if {$mode eq "shift"} {
    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {value objects} {
      if {[get_full_name $objects] ne "scan_en"} {
        sdc_set_case_analysis $value $objects
      }
    }
  }
  if {[catch {read_sdc $sdc} message]} {
    fail sdc "$sdc can't be read: $message"
    finish
  }
  foreach command {set_input_delay set_output_delay} {
    rename $command ""
    rename sdc_$command $command
  }

  # The forwarded clock is timed as data at its pin, as in the model.
  delete_generated_clock [get_clocks s_axi_aclk]
  set_propagated_clock [all_clocks]
  if {[catch {read_spef $spef} message]} {
    fail spef "$spef can't be read: $message"
    finish
  }
  unset_timing_derate

  set figures {}
  foreach {port direction group} $ports {
    set clock [dict get $clocks $mode $group]
    lappend figures {*}[port_figures $port $direction $clock]
  }
  write_figures $work/flat_${mode}_$corner.txt $figures
  foreach figure $figures {
    puts "flat: $figure"
    if {[lindex $figure 3] eq ""} {
      fail [lindex $figure 1] "[lindex $figure 0] has no path against [lindex $figure 2] in the flat timing"
    }
  }
  finish
}

# TIMING MODEL
# The mode and corner's Liberty is read alone in OpenSTA and instanced in a
# wrapper with a port for each of its pins. It must come from the corner's
# cells, relate each port to the clock port that the top drives, and agree
# with the flat figures.
if {$part eq "model"} {
  set library ${design}_${mode}_$corner
  set model $handoff/$library.lib
  set flat $work/flat_${mode}_$corner.txt
  foreach path [list $model $flat] {
    if {![file readable $path]} {
      fail input "$path is missing"
      finish
    }
  }
  if {[catch {read_liberty $model} message] || [get_lib_cells -quiet $library/$design] eq ""} {
    fail liberty "$model has no cell $design in a library $library"
    finish
  }

  # Corner
  set reference [lsearch -inline -glob [corner_libs $corner R] *_SEQ_*]
  foreach key {nom_voltage nom_temperature} {
    regexp "$key\\s*:\\s*(\[-0-9.\]+)" [read_text $model] -> model_value
    regexp "$key\\s*:\\s*(\[-0-9.\]+)" [read_text $reference] -> corner_value
    if {$model_value != $corner_value} {
      fail corner "$library has $key $model_value, the $corner cells $corner_value"
    }
  }

  # Wrapper
  set cell [get_lib_cells $library/$design]
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set indices {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $work/model_${mode}_$corner.v
  set file [open $wrapper w]
  puts $file "module ${design}_views ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_views

  foreach {clock period} $periods {
    if {[get_ports -quiet $clock] ne ""} {
      create_clock -name $clock -period $period [get_ports $clock]
    }
  }
  # The clocks are propagated as at a top. With ideal clocks the timer takes
  # the model's clock tree path off every output arc.
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]
  set_load 10 [get_ports -filter "direction == output" s_axi_*]

  # Arcs
  set figures {}
  foreach {port direction group} $ports {
    set clock [dict get $clocks $mode $group]
    lappend figures {*}[port_figures $port $direction $clock]
  }
  write_figures $work/model_${mode}_$corner.txt $figures
  foreach line [split [string trim [read_text $flat]] "\n"] {
    lassign $line port kind clock flat_value
    # The model keeps only the longest path to an output, which the top also
    # uses for hold. The gap to the shortest flat path is reported.
    if {$kind eq "shortest"} {
      set found [lsearch -exact -inline -index 0 [lsearch -exact -all -inline -index 1 $figures delay] $port]
      if {[lindex $found 3] ne "" && $flat_value ne "none"} {
        puts [format "note: %s shortest flat delay %.1f ps, model %.1f ps" $port $flat_value [lindex $found 3]]
      }
      continue
    }
    set found [lsearch -exact -inline -index 0 [lsearch -exact -all -inline -index 1 $figures $kind] $port]
    set model_value [lindex $found 3]
    if {$flat_value eq "none"} {
      fail flat "$port $kind against $clock has no flat figure"
    } elseif {$model_value eq ""} {
      fail $kind "$port has no $kind arc from $clock in $library (flat $flat_value ps)"
    } elseif {abs($model_value - $flat_value) > $tolerance_ps} {
      fail $kind [format "%s %s against %s: model %.1f ps, flat %.1f ps" $port $kind $clock $model_value $flat_value]
    } else {
      puts [format "%-18s %-6s %-9s model %8.1f  flat %8.1f ps" $port $kind $clock $model_value $flat_value]
    }
  }
  finish
}

# LAYOUT VIEWS
# The abstract is held to the routed database, and the pin order file to the
# abstract. Every other view must be there and readable.
if {$part eq "layout"} {
  set lef $handoff/$design.lef
  set pin_file $handoff/${design}_pins.txt
  foreach path [list $database $lef $pin_file] {
    if {![file readable $path]} {
      fail input "$path is missing"
      finish
    }
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
  proc um {value} {
    format %.3f [expr {$value / $::dbu}]
  }

  # Abstract
  # One pass over the LEF text gives each pin's direction, use and shapes,
  # and the obstruction shapes by layer.
  set lef_size {}
  set lef_pins [dict create]
  set obstructions [dict create]
  set pin ""
  set in_obs 0
  set layer ""
  foreach line [split [read_text $lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set lef_size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set lef_pins $pin {direction {} use {} shapes {}}
      }
      DIRECTION {
        dict set lef_pins $pin direction [string tolower [lindex $words 1]]
      }
      USE {
        dict set lef_pins $pin use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set box [lmap value [lrange $words 1 4] {format %.3f $value}]
        if {$in_obs} {
          dict lappend obstructions $layer $box
        } elseif {$pin ne ""} {
          dict with lef_pins $pin {
            lappend shapes [list $layer {*}$box]
          }
        }
      }
      OBS {
        set in_obs 1
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }

  if {[llength $lef_size] != 2 || abs([lindex $lef_size 0] - $width) > 0.001 || abs([lindex $lef_size 1] - $height) > 0.001} {
    fail size "LEF size $lef_size, die $width x $height um"
  }

  set db_pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
          [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]]]
      }
    }
    dict set db_pins [$bterm getName] [list [string tolower [$bterm getIoType]] [$bterm getSigType] [lsort $shapes]]
  }
  foreach name [dict keys $db_pins] {
    if {![dict exists $lef_pins $name]} {
      fail pins "$name is in the database and not in the LEF"
      continue
    }
    lassign [dict get $db_pins $name] direction type shapes
    set lef_pin [dict get $lef_pins $name]
    if {[dict get $lef_pin direction] ne $direction} {
      fail pins "$name is [dict get $lef_pin direction] in the LEF and $direction in the database"
    }
    if {[lsort [dict get $lef_pin shapes]] ne $shapes} {
      fail shapes "$name has [lindex [dict get $lef_pin shapes] 0] in the LEF and [lindex $shapes 0] in the database"
    }
    if {$type in {POWER GROUND}} {
      if {[dict get $lef_pin use] ne $type} {
        fail supply "$name has use [dict get $lef_pin use] in the LEF and $type in the database"
      }
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {$layers ne "M9"} {
        fail supply "$name is on $layers, and the supply pins must be on M9 alone"
      }
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $db_pins $name]} {
      fail pins "$name is in the LEF and not in the database"
    }
  }
  foreach type {POWER GROUND} {
    if {[llength [lsearch -all -index 1 [dict values $db_pins] $type]] != 1} {
      fail supply "the database has no single $type pin"
    }
  }

  # Each signal pin sits on the edge of its interface and on a pin layer.
  set sides {fab_ north clk_core north rst_core_n north pipe_ south pclk_ south s_axi_ west scan_ south}
  foreach name [dict keys $db_pins] {
    lassign [dict get $db_pins $name] direction type shapes
    if {$type in {POWER GROUND}} {
      continue
    }
    lassign [lindex $shapes 0] layer x_min y_min x_max y_max
    set edge [expr {$y_min <= 0 ? "south" : $y_max >= $height ? "north" : $x_min <= 0 ? "west" :
                    $x_max >= $width ? "east" : "inside"}]
    set planned ""
    foreach {prefix side} $sides {
      if {[string match $prefix* $name]} {
        set planned $side
        break
      }
    }
    if {$edge eq "inside"} {
      fail sides "$name is not on an edge of the outline"
    } elseif {$planned ne "" && $edge ne $planned && !($prefix eq "scan_" && $edge eq "west")} {
      fail sides "$name is on the $edge edge, planned $planned"
    }
    if {$layer ni [concat $pin_layers_horizontal $pin_layers_vertical]} {
      fail layers "$name is on $layer"
    }
  }

  # Obstructions
  # Every metal layer is blocked over the whole outline, so that the top
  # routes nothing across the block.
  set outline [list 0.000 0.000 [format %.3f $width] [format %.3f $height]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructions $layer]} {
      fail obstructions "$layer has no obstruction"
    } elseif {$outline ni [dict get $obstructions $layer]} {
      fail obstructions "$layer is blocked over [lindex [dict get $obstructions $layer] 0], the outline is $outline"
    }
  }

  # Pin order
  # The pin file holds every LEF pin once, at the centre of its shape, with
  # the LEF's direction and layer, and in order along each edge.
  set lines [lrange [split [string trim [read_text $pin_file]] "\n"] 1 end]
  set listed {}
  set previous {}
  set order {north south west east inside area}
  foreach line $lines {
    lassign $line name direction edge layer x y
    if {$name in $listed} {
      fail order "$name is listed twice"
      continue
    }
    lappend listed $name
    if {![dict exists $lef_pins $name]} {
      fail order "$name is in the pin file and not in the LEF"
      continue
    }
    set lef_pin [dict get $lef_pins $name]
    set x_values {}
    set y_values {}
    foreach shape [dict get $lef_pin shapes] {
      lappend x_values [lindex $shape 1] [lindex $shape 3]
      lappend y_values [lindex $shape 2] [lindex $shape 4]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2.0}]
    if {$direction ne [dict get $lef_pin direction] || $layer ne [lindex [dict get $lef_pin shapes] 0 0]} {
      fail order "$name is $direction on $layer in the pin file, [dict get $lef_pin direction] on [lindex [dict get $lef_pin shapes] 0 0] in the LEF"
    }
    if {abs($x - $centre_x) > 0.002 || abs($y - $centre_y) > 0.002} {
      fail order "$name is at $x $y in the pin file, at [format {%.3f %.3f} $centre_x $centre_y] in the LEF"
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    set rank [lsearch $order $edge]
    if {$rank < 0} {
      fail order "$name has no edge ($edge)"
    } elseif {$previous ne "" && ($rank < [lindex $previous 0] || ($rank == [lindex $previous 0] && $along < [lindex $previous 1]))} {
      fail order "$name on the $edge edge is out of order after [lindex $previous 2]"
    }
    set previous [list $rank $along $name]
  }
  foreach name [dict keys $lef_pins] {
    if {$name ni $listed} {
      fail order "$name is in the LEF and not in the pin file"
    }
  }

  # Netlists
  # Both netlists declare exactly the LEF's ports, the power netlist with the
  # supply pins.
  set signal_pins [lmap name [dict keys $lef_pins] {
    expr {[dict get $lef_pins $name use] in {POWER GROUND} ? [continue] : $name}
  }]
  foreach {netlist expected} [list $design.v [lsort $signal_pins] ${design}_power.v [lsort [dict keys $lef_pins]]] {
    if {![file readable $handoff/$netlist]} {
      fail netlist "$netlist is missing"
      continue
    }
    set file [open $handoff/$netlist]
    set header ""
    while {[gets $file line] >= 0 && ![regexp {^\s*(wire|assign)\M} $line]} {
      append header $line "\n"
    }
    close $file
    set declared {}
    foreach {- direction range name} [regexp -all -inline {(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
      if {$range eq ""} {
        lappend declared $name
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> left right
        for {set index [expr {min($left, $right)}]} {$index <= max($left, $right)} {incr index} {
          lappend declared "$name\[$index\]"
        }
      }
    }
    set declared [lsort $declared]
    if {$declared ne $expected} {
      set missing [lmap name $expected {expr {$name in $declared ? [continue] : $name}}]
      set extra [lmap name $declared {expr {$name in $expected ? [continue] : $name}}]
      fail netlist "$netlist declares [llength $declared] ports against [llength $expected] in the LEF (missing [lrange $missing 0 2], extra [lrange $extra 0 2])"
    }
  }

  # Layout
  # KLayout reads the GDS, whose one top cell must span the die.
  set gds $handoff/$design.gds
  if {![file readable $gds]} {
    fail gds "$design.gds is missing"
  } else {
    if {[catch {exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, "%.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
} $gds} result]} {
      fail gds "$design.gds can't be read: [lindex [split $result \n] end]"
    } elseif {$result ne "$design 0.000 0.000 [format {%.3f %.3f} $width $height]"} {
      fail gds "$design.gds has the top cells $result"
    }
  }

  # Parasitics, constraints, models and runs
  foreach corner {SS TT FF} {
    set spef $handoff/${design}_$corner.spef
    if {![file readable $spef]} {
      fail spef "${design}_$corner.spef is missing"
    } else {
      set file [open $spef]
      set head [read $file 200]
      close $file
      if {![regexp "\\*DESIGN \"$design\"" $head]} {
        fail spef "${design}_$corner.spef is not a SPEF of $design"
      }
    }
    foreach mode {gen5 gen4 shift} {
      if {![file readable $handoff/${design}_${mode}_$corner.lib]} {
        fail liberty "${design}_${mode}_$corner.lib is missing"
      }
    }
  }
  # Each SDC must read with the hand-off folder alone, so it sources no file
  # from elsewhere and calls none of the sign-off command's SDC procedures.
  foreach mode {gen5 gen4 shift} {
    set sdc ${design}_$mode.sdc
    if {![file readable $handoff/$sdc]} {
      fail sdc "$sdc is missing"
      continue
    }
    set number 0
    foreach line [split [read_text $handoff/$sdc] "\n"] {
      incr number
      if {[regexp {^\s*#} $line]} {
        continue
      }
      if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line -> command]} {
        fail sdc "$sdc line $number calls $command"
      }
      if {[regexp {(?:^|[;\[\{])\s*source\s+(.*?)\s*$} $line -> target]} {
        if {![regexp {^\[file join \[file dirname \[info script\]\] (\S+)\]$} $target -> name]} {
          set name $target
        }
        if {[regexp {[/$\[\]\\]} $name] || ![file readable $handoff/$name]} {
          fail sdc "$sdc line $number sources $target, which is not in the hand-off folder"
        }
      }
    }
  }
  set runs $handoff/${design}_runs.csv
  if {![file readable $runs]} {
    fail runs "${design}_runs.csv is missing"
  } else {
    set rows [split [string trim [read_text $runs]] "\n"]
    if {[lindex $rows 0] ne "run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2" || [llength $rows] < 2} {
      fail runs "${design}_runs.csv has no runs table"
    }
  }
  finish
}
