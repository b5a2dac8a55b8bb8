# Two neighbouring PIPE receive pins change places in the pin file.
set file [open $good/chert_dll_pins.txt]
set lines [split [read $file] "\n"]
close $file
set first [lsearch -glob $lines "pipe_rx_data\\\[0\\\] *"]
set second [expr {$first + 1}]
set swapped [lreplace $lines $first $second [lindex $lines $second] [lindex $lines $first]]
set file [open $bad/chert_dll_pins.txt w]
puts -nonewline $file [join $swapped "\n"]
close $file
