# The gen4 FF model was never written.
file delete $bad/chert_dll_gen4_FF.lib
