source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
# The port budgets count from the mean clock arrival at the port registers,
# which needs the routed parasitics, so each mode's SDC is written in a
# session with the corner's SPEF.
set mode $::env(MODE)
set corner $::env(CORNER)
set run [expr {[info exists ::env(VIEW_RUN)] ? $::env(VIEW_RUN) : "an unnamed run"}]
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set sdc $handoff_dir/${design}_$mode.sdc
file delete $sdc
read_libraries $corner
read_db $database

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${design}_$corner.spef

# REFERENCES
# at_mean_arrival is called again once the SPEF is in, because its answer
# while the SDC was read had no wires. A pin name is written with its brackets escaped,
# so that no timer reads them as a pattern.
proc reference {clock} {
  set options {}
  foreach {option value} [at_mean_arrival $clock] {
    if {[string match _*_p_Pin $value]} {
      set name [get_full_name $value]
      puts [format "views: %s from %s (mean %.2f ps, late %.2f ps, early %.2f ps)" $clock $name \
        [mean_clock_arrival $clock] [get_property $value arrival_max_rise] [get_property $value arrival_min_rise]]
      set value "\[get_pins {[string map {[ \\[ ] \\]} $name]}\]"
    } elseif {[string match _*_p_* $value]} {
      set value [get_full_name $value]
    }
    lappend options $option $value
  }
  return [join $options " "]
}

# FLAT FILE
# The project's own files that the SDC sources are put in place, and every
# use of at_mean_arrival is replaced by the options that it gives here.
proc flatten {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines "# $name" {*}[split [flatten [file join [file dirname $path] $name]] "\n"]
    } else {
      lappend lines $line
    }
  }
  join $lines "\n"
}

set lines {}
set outside ""
foreach line [split [flatten $sdc_dir/$mode.sdc] "\n"] {
  if {[regexp {^\s*#} $line]} {
    lappend lines $line
  } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend lines \
      "# The port budgets count from the mean clock arrival at the block's port" \
      "# registers. Each reference pin is a register clock pin at that mean in" \
      "# run $run at $corner with extracted parasitics."
  } elseif {[regexp {^\s*set outside \[at_mean_arrival (\S+)\]\s*$} $line -> clock]} {
    set outside [reference $clock]
  } elseif {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival} $line]} {
    puts "views: $mode.sdc line not written out: $line"
    exit 1
  } elseif {[string first "\$outside" $line] >= 0} {
    if {$outside eq "" || [string first "{*}\$outside" $line] < 0} {
      puts "views: $mode.sdc uses \$outside with no reference: $line"
      exit 1
    }
    lappend lines [string map [list "{*}\$outside" $outside] $line]
  } else {
    lappend lines $line
  }
}
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
puts "views: $sdc written"
