# The shift SDC sources the project's common constraints from the checkout
# instead of holding them, so it reads only beside the repository.
set file [open $good/chert_dll_shift.sdc]
set text [read $file]
close $file
set start [string first "# common.sdc\n" $text]
set end [string first "# TEST CONTROLS" $text]
set text [string replace $text $start [expr {$end - 1}] "source constraints/common.sdc\n\n"]
set file [open $bad/chert_dll_shift.sdc w]
puts -nonewline $file $text
close $file
