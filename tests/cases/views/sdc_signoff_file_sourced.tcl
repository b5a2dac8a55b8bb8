# The gen5 SDC still sources the sign-off command's SDC file and takes the
# PIPE budgets' reference from at_mean_arrival, as the hand-off SDC did
# before the references were written out.
set file [open $good/chert_dll_gen5.sdc]
set text [read $file]
close $file
regexp {\-clock pclk -reference_pin \[get_pins \{[^\}]+\}\]} $text reference
set start [string first "set pipe_in " $text]
set text [string replace $text $start $start "source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival pclk\]\ns"]
set text [string map [list $reference "{*}\$outside"] $text]
set file [open $bad/chert_dll_gen5.sdc w]
puts -nonewline $file $text
close $file
