name,figure,value
chert_dll,bench_line_rate_pct,99.28
chert_dll,bench_window_end_ns,3961
chert_dll,bench_window_start_ns,961
chert_dll,cell_area_um2,12122.9
chert_dll,core_area_um2,29805
chert_dll,die_area_um2,30576
chert_dll,excepted_endpoints,202
chert_dll,exceptions,12
chert_dll,hold_slack_ns,0.00723
chert_dll,max_delays_ns,0.5
chert_dll,period_ns,0.8889
chert_dll,power_mw,178.279
chert_dll,setup_slack_ns,0.0034
chert_dll,synth_cells,67201
chert_dll,timed_endpoints,82091
chert_dll,wire_length_um,711856
