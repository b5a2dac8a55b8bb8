# The gen5 SS model gives fab_tx_data[0] a setup 20 ps shorter than its own
# timing, as a model from an older database would.
set file [open $good/chert_dll_gen5_SS.lib]
set text [read $file]
close $file
set start [string first "pin(\"fab_tx_data\[0\]\")" $text]
set start [string first "timing_type : setup_rising" $text $start]
foreach edge {rise fall} {
  regexp -start $start -indices "${edge}_constraint\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"" $text -> value
  set text [string replace $text {*}$value [format %.5f [expr {[string range $text {*}$value] - 20}]]]
}
set file [open $bad/chert_dll_gen5_SS.lib w]
puts -nonewline $file $text
close $file
