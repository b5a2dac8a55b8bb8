# The LEF keeps fab_rx_data[0] 1.44 um further west than the database, as an
# abstract written before a pin move would.
set file [open $good/chert_dll.lef]
set text [read $file]
close $file
set start [string first "PIN fab_rx_data\[0\]\n" $text]
regexp -start $start -indices {RECT\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)} $text -> left right
set moved [string replace $text [lindex $right 0] [lindex $right 1] \
  [format %g [expr {[string range $text {*}$right] - 1.44}]]]
set moved [string replace $moved [lindex $left 0] [lindex $left 1] \
  [format %g [expr {[string range $text {*}$left] - 1.44}]]]
set file [open $bad/chert_dll.lef w]
puts -nonewline $file $moved
close $file
