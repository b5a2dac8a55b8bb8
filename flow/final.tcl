source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
read_libraries SS
read_db $build_dir/5_3_10_slew.odb
set_thread_count $route_threads

# SUPPLY PINS
# Repair buffers, hold buffers and fill added after the floorplan have their
# supply pins on no net until the global connection rules are applied again.
global_connect

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
# Extraction alone leaves the timer on its own estimates, so the report
# reads the SPEF back.
read_spef $build_dir/6_final.spef

# The port budgets take their reference registers' arrivals when the SDC is
# read, so it is read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $sdc_main
source $flow_dir/report.tcl
report_stage final
report_clock_skew
