# CLOCK GATE ARCS
# The clock gates' CLK to GCLK fall arc is conditional on (ENA) + (!ENA * SE).
# With SE held at 1 (scan_mode on the clk_cfg gate, scan_en on the pipeline
# gates in shift) OpenSTA then passes no edge through the gate, so clk_cfg
# loses its source latency and the gated registers lose their clock. The
# condition is dropped in a run-time copy of each sequential library, which is
# how sign-off reads these cells.
proc read_gate_libraries {corner} {
  source $::platform/liberty_suppressions.tcl
  set dir $::build_dir/liberty
  file mkdir $dir
  foreach lib [corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $dir/[file tail $lib]
      if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set gates [regexp -all {cell \(ICG[^)]*\)} $text]
        set freed [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
          $text {\1} text]
        if {$freed != $gates} {
          error "gate libraries: $freed conditional arcs freed in [file tail $lib], which has $gates clock gates"
        }
        # Sessions may run side by side, so the copy appears by rename.
        set partial $copy.[pid]
        set file [open $partial w]
        puts -nonewline $file $text
        close $file
        file rename -force $partial $copy
      }
      set lib $copy
    }
    read_liberty $lib
  }
}
