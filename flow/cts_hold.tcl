source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/gate_libraries.tcl

# READ DESIGN
# Hold is repaired one corner and one mode a session, fast corner first. With
# both corners in one session the divided and forwarded clocks take the slow
# corner's latency at the fast one too, and the repair chased misses of up to
# 380 ps that no one-corner analysis shows. The shift SDC can't be read on top
# of a functional one, so shift gets sessions of its own. At SS shift goes
# first, so that the gen5 session repairs setup after every hold buffer.
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "gen5"}]
set databases {
  FF,gen5 {4_2_setup 4_3_hold_ff_gen5}
  FF,shift {4_3_hold_ff_gen5 4_3_hold_ff}
  SS,shift {4_3_hold_ff 4_3_hold_ss_shift}
  SS,gen5 {4_3_hold_ss_shift 4_cts}
}
lassign [dict get $databases $corner,$mode] input output
read_gate_libraries $corner
read_db $build_dir/$input.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_thread_count $place_threads
set_dont_use $flow_dont_use
source $flow_dir/strips.tcl

# CONSTRAINTS
# The port budgets pick their reference registers by clock arrival, so the
# SDC is read once the tree has parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# SYNCHRONIZER CHAINS
# Hold buffers are kept off the link from each synchronizer stage to the next,
# so that a stage feeds the next flop through its output inverter alone.
# Synthesis renames the last stage, so the links are found from the stage
# flops' outputs. A link that also carries a scan hop is left free, since its
# hop can need a buffer in shift, and the repair puts that buffer on the hop's
# own branch. The first stages' D paths get buffers as any other path.
proc next_stage_nets {net} {
  set found {}
  set link 0
  set other 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$load getMTerm] eq [$master findMTerm D]} {
      set link 1
    } elseif {[regexp {^INV} [$master getName]]} {
      foreach pin [[$load getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[next_stage_nets [$pin getNet]]
        }
      }
    } else {
      set other 1
    }
  }
  if {$link && !$other} {
    lappend found $net
  }
  return $found
}

set block [ord::get_db_block]
set chain_nets {}
foreach inst [$block getInsts] {
  if {[regexp {\.stage\\?\[[0-9]+\\?\]} [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend chain_nets {*}[next_stage_nets [$pin getNet]]
      }
    }
  }
}
set chain_nets [lsort -unique $chain_nets]
foreach net $chain_nets {
  $net setDoNotTouch 1
}
puts "cts: [llength $chain_nets] synchronizer stage links kept"

# HOLD REPAIR
# The setup margin guards the mode of the session only. Shift has setup to
# spare everywhere, and the paths that it repairs are mostly crossings or scan
# paths in gen5, which the gen5 setup repair at SS then sees.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin [dict get $repair_hold_setup_margin $corner] -verbose
legalize

# SETUP AFTER HOLD
# The gen5 session at SS mends what the hold buffers cost setup. It removes no
# buffer, because on the fabric input paths into u_tx_gen that took out hold
# buffers and left the paths 14 ps short of hold in shift at FF.
if {$corner eq "SS" && $mode eq "gen5"} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $repair_cts_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  legalize
}

# SCAN ENABLE TREE
# scan_en is held in every mode, so its buffers change no timed path. The
# fan-out is rebuilt once, after the setup repair, because a hold repair run
# after insert_buffer stalled on one endpoint for thousands of iterations.
if {$corner eq "SS" && $mode eq "gen5"} {
  source $flow_dir/scan_enable_tree.tcl
  legalize
}
check_placement -verbose

foreach net $chain_nets {
  $net setDoNotTouch 0
}

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage cts_hold_$corner $mode
report_clock_skew

write_db $build_dir/$output.odb
