source [file join [file dirname [info script]] .. flow settings.tcl]

# READ DESIGN
read_libraries $::env(PULSE_CORNER)
read_db $::env(PULSE_DB)
source $platform/setRC.tcl

# PARASITICS
# A routed database is extracted unless a SPEF is given, and a placed one gets
# placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(PULSE_SPEF) ne ""} {
  read_spef $::env(PULSE_SPEF)
  puts "pulse: parasitics from $::env(PULSE_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "pulse: parasitics extracted from the routed database"
} else {
  estimate_parasitics -placement
  puts "pulse: parasitics estimated from placement"
}

# NETLIST AND DELAYS
# Fill, decap and taps have no simulation models and carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PULSE_NETLIST)
write_sdf $::env(PULSE_SDF)

# CELLS BEHIND THE MUX OUTPUT
# The phases at u_or/Y depend only on its fan-in and on that of the mux's own
# flops, so only these cells get delays in the simulation.
set cone [get_fanin -to [get_pins u_clk_pclk_mux.u_or/Y] -flat -only_cells]
foreach flop [get_cells -filter "ref_name =~ DFFHQN*"] {
  set cone [concat $cone [get_fanin -to [get_pins [get_full_name $flop]/D] -flat -only_cells]]
}
set file [open $::env(PULSE_CONE) w]
foreach name [lsort -unique [lmap cell $cone {get_full_name $cell}]] {
  if {$name ne ""} {
    puts $file $name
  }
}
close $file
