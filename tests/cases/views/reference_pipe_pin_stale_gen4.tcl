# The gen4 SDC counts the PIPE budgets from a register that the netlist does
# not have. The flat session of gen4 runs between two that pass.
set file [open $good/chert_dll_gen4.sdc]
set text [read $file]
close $file
regexp {\-clock pclk -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> name
set text [string map [list $name [regsub {/([^/]+)$} $name {_old/\1}]] $text]
set file [open $bad/chert_dll_gen4.sdc w]
puts -nonewline $file $text
close $file
