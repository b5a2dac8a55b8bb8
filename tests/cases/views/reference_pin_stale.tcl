# The gen5 SDC counts the fabric budgets from a register that the netlist
# does not have, as an SDC written from an older database would.
set file [open $good/chert_dll_gen5.sdc]
set text [read $file]
close $file
regexp {\-clock clk_core -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> name
set text [string map [list $name [string map {$_DFF_P_/ $_DFF_PP0_/} $name]] $text]
set file [open $bad/chert_dll_gen5.sdc w]
puts -nonewline $file $text
close $file
