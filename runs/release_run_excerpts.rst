Release run report excerpts
===========================

Excerpts from the release run ``clean_f140a1f`` (record Release run: clean
run of f140a1f), copied from its logs. Lines are copied whole, and the lock
check's line (not applicable in a worktree without the locked limits beside
it) is left out.

Sign-off verdict
----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  electrical   19 of 19 items passed, 325 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  corners      14 of 14 items passed, 331 s
    PASS  slack        54 of 54 items passed, 333 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  crossings    16 of 16 items passed, 442 s
    PASS  rtl          6 of 6 items passed, 654 s
    PASS  bench        18 of 18 items passed, 660 s
    PASS  macros       11 of 11 items passed, 908 s
    PASS  routing      6 of 6 items passed, 930 s
    PASS  coverage     7 of 7 items passed, 972 s
    PASS  power        5 of 5 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1179 s
    PASS  gatesim      24 of 24 items passed, 1230 s
    PASS  exceptions   3 of 3 items passed, 1286 s
    PASS  constrained  26 of 26 items passed, 1291 s
    PASS  clocks       30 of 30 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  sdc          35 of 35 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1367 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chert_dll: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

    bench_line_rate_pct=99.22
    bench_window_start_ns=961
    bench_window_end_ns=3961
    synth_cells=66019
    die_area_um2=30576
    core_area_um2=29805
    cell_area_um2=11554
    wire_length_um=6.4146e+05
    power_mw=176.48
    period_ns=0.8889
    setup_slack_ns=0.008018
    hold_slack_ns=0.008035
    timed_endpoints=79856
    exceptions=12
    excepted_endpoints=202
    max_delays_ns=0.5

ECO sessions
------------

::

    eco: FF gen5 before, setup 162.4 ps, tns 0.0 ps, hold -7.1 ps, 0 slew and 1 cap violators
    eco: FF gen5, 84 cells inserted, 0 resized, 0 routed nets unrouted
    eco: FF gen5 after, setup 162.9 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 1 cap violators
    eco: FF shift before, setup 254.7 ps, tns 0.0 ps, hold 0.3 ps, 0 slew and 1 cap violators
    eco: FF shift, 9 cells inserted, 0 resized, 8 routed nets unrouted
    eco: FF shift after, setup 254.7 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 1 cap violators
    eco: SS shift before, setup 38.0 ps, tns 0.0 ps, hold 20.6 ps, 23 slew and 1 cap violators
    eco: SS shift, 0 cells inserted, 0 resized, 0 routed nets unrouted
    eco: SS shift after, setup 38.0 ps, tns 0.0 ps, hold 20.6 ps, 23 slew and 1 cap violators
    eco: SS gen5 before, setup -1.7 ps, tns -2.1 ps, hold 20.6 ps, 23 slew and 1 cap violators
    eco: SS gen5, 0 resized cells moved back
    eco: SS gen5, 19 cells inserted, 36 resized, 28 routed nets unrouted
    eco: SS gen5, 653 cells on unrouted nets, 1330 more nets unrouted
    eco: SS gen5 before, setup -23.2 ps, tns -24.3 ps, hold 17.6 ps, 0 slew and 1 cap violators
    eco: route attempt 1, 1661 nets without wires
    [INFO DRT-0199]   Number of violations = 0.
    eco: SS gen5 after, setup 15.2 ps, tns 0.0 ps, hold 17.7 ps, 0 slew and 0 cap violators
    eco: FF gen5 before, setup 161.9 ps, tns 0.0 ps, hold 2.9 ps, 0 slew and 0 cap violators
    eco: FF gen5, 1 cells inserted, 0 resized, 0 routed nets unrouted
    eco: FF gen5 after, setup 161.9 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
    eco: FF shift before, setup 254.8 ps, tns 0.0 ps, hold 7.8 ps, 0 slew and 0 cap violators
    eco: FF shift, 2 cells inserted, 0 resized, 2 routed nets unrouted
    eco: FF shift after, setup 254.8 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
    eco: SS gen5 before, setup 4.5 ps, tns 0.0 ps, hold 20.7 ps, 0 slew and 0 cap violators
    eco: recheck_route attempt 1, 6 nets without wires
    [INFO DRT-0199]   Number of violations = 0.
    eco: SS gen5 after, setup 8.0 ps, tns 0.0 ps, hold 20.7 ps, 0 slew and 0 cap violators
    eco: SS gen5 before, setup 8.0 ps, tns 0.0 ps, hold 20.7 ps, 0 slew and 0 cap violators
    eco: SS gen5, 0 drivers of pins over the slew limit swapped to SLVT
    eco: SS gen5 after, setup 8.0 ps, tns 0.0 ps, hold 20.7 ps, 0 slew and 0 cap violators

Final timing (flow reports)
---------------------------

::

    gen5: wns 8.0 ps tns 0.0 ps hold 20.7 ps
    gen4: wns 8.0 ps tns 0.0 ps hold 20.7 ps
    shift: wns 38.2 ps tns 0.0 ps hold 20.7 ps

Clock check at SS, gen5
-----------------------

::

    clocks: build/chert_dll/6_final.odb, gen5 at SS, parasitics from the SPEF build/chert_dll/handoff/chert_dll_SS.spef
    clocks: 4 sinks on other clocks, g4_enabled$_DFF_P_/CLK (pclk_g4), g5_enabled$_DFF_P_/CLK (pclk_g5), u_clk_pclk_mux.g4_request$_DFF_P_/CLK (pclk_g4), u_clk_pclk_mux.g5_request$_DFF_P_/CLK (pclk_g5)
    clocks: insertion is the latest late arrival at a sink, skew the spread of late arrivals (latest minus earliest) over one domain's sinks
    clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
    clk_core  clk_core  10393      5.4     57.8      238.5      289.2       50.6  350, 80
      earliest u_tx_gen.em_row[5]$_DFF_P_/CLK, latest u_tx_gen.g_row_dw[3].data_q[25]$_SDFF_PP0_/CLK
    pclk      pclk_g5     957      5.7    101.0      222.5      289.0       66.4  350, 80
      earliest link_up_pclk$_DFF_P_/CLK, latest rx_fifo_wr_data[227]$_DFF_P_/CLK
    clk_cfg   clk_core    349      5.4    189.1      268.0      287.0       19.0  420, 80
      earliest u_regs.increment[9][1]$_DFF_P_/CLK, latest u_rst_cfg.stage[0]$_DFF_P_/CLK
    clocks: slew check not applicable, the SDC of gen5 sets no set_max_transition -clock_path, so no clock-path slew limit binds
    clocks check passed in gen5 at SS

Other own scripts
-----------------

::

    shares: SLVT 6726 of 79341 standard cells (8.5%), 110757 taps, fill and decap left out
    shares: utilization 53.1% at the start (target 53%), 62.2% placed (11697 um2 of cells and taps, 6844 um2 of macros)
    shares: core 218.16 x 136.62 um, die 220.32 x 138.78 um, aspect 1.597:1
    shares check passed
    SCAN SHIFT PASS: 16 chains, 64 pattern bits each, seed 1
    FOUR STATE PASS: 30 control outputs known after reset
    48 switches, 4241 phases, shortest 0.4973 ns (high 0.5027 ns, low 0.4973 ns), 1414 Gen4 and 2779 Gen5 phases
    RATE CHANGE PULSE FAIL: 1378 phases shorter than 500 ps, 371 of them within 20 ns of a switch (shortest there 0.4973 ns)
    48 switches, 4243 phases, shortest 0.5000 ns (high 0.5000 ns, low 0.5000 ns), 1414 Gen4 and 2781 Gen5 phases
    RATE CHANGE PULSE PASS
    rate  seed     TLPs   judged     over  worst_ns  bench_only   dry  missing
    Gen5  1       20160    34886        0    12.330           0    24        0
    Gen5  2       20160    34939        0    12.435           0    21        0
    Gen4  1       40320    70063        0    20.445           0    11        0
    Gen4  2       40320    70008        0    20.431           0    17        0
    SAME RATE SWEEP FAIL
    proof dllp_inactive_hold: pass
    proof dllp_reset_inactive: pass
    proof pipe_tx_open_rem: pass
    proof pipe_tx_stream: pass
    proof replay_buffer: pass
    proof replay_buffer_content_chain: pass
    proof replay_buffer_content_chain_next: pass
    proof replay_buffer_content_chain_open: pass
    proof replay_buffer_content_chain_wp: pass
    proof replay_buffer_content_chain_wp_next: pass
    proof replay_buffer_content_commit: pass
    proof replay_buffer_content_commit_front: pass
    proof replay_buffer_content_commit_kept: pass
    proof replay_buffer_content_commit_roles: pass
    proof replay_buffer_content_walk: pass
    proof replay_buffer_ends: pass
    proof replay_buffer_front: pass
    proof replay_buffer_room_flag: pass
    proof replay_buffer_room_front: pass
    proof replay_buffer_room_last: pass
    proof replay_buffer_room_last_q: pass
    proof replay_buffer_room_length: pass
    proof replay_buffer_room_reach: pass
    proof replay_buffer_room_start: pass
    proof replay_buffer_room_start_room: pass
    proof replay_buffer_spans: pass
    proof replay_buffer_table: pass
    proof replay_purge: pass
    proof replay_read: pass
    proof replay_restart: pass
    proof replay_start_idle: pass
    proof replay_stream: pass
    proof rx_check_slots: pass
    proof rx_fifo_never_full: pass
    proof rx_parse_no_stall: pass
    proof tx_fifo_calm: pass
    proof tx_fifo_edb_visible: pass
    proof tx_fifo_flush_order: pass
    proof tx_fifo_flush_order_data: pass
    proof tx_fifo_flush_quiet: pass
    proof tx_fifo_flush_quiet_mux: pass
    proof tx_fifo_never_full: pass
    proof tx_fifo_underrun: pass
    proof tx_fifo_writes: pass
    proof tx_gen_edb_order: pass
    proof tx_gen_inactive_drop: pass
    proof tx_gen_null_flags: pass
    proof tx_gen_replay_hold: pass
    proof tx_gen_room: pass
    proof tx_gen_start_room: pass
    proof tx_gen_start_room_rollback: pass
    proof tx_gen_start_room_rollback_history: pass
    proof tx_gen_start_room_rollback_roll: pass
    proof tx_gen_start_room_rollback_rows: pass
    proof tx_gen_start_room_rollback_stages: pass
    proof tx_gen_start_room_rollback_starts: pass
    proof tx_gen_start_room_rollback_stream: pass
    proof tx_gen_stream: pass
    proof tx_gen_stream_rows: pass
    proof tx_gen_stream_rows_dw: pass
    proof tx_gen_stream_rows_emit: pass
    proof tx_gen_stream_rows_end: pass
    proof tx_gen_stream_rows_record: pass
    proof tx_gen_stream_runs: pass
    proof tx_gen_write_rule: pass
    proof tx_gen_write_rule_replay: pass
    proof tx_gen_write_rule_rows: pass
    proof tx_gen_write_rule_runs: pass
    proof tx_mux_merge: pass
    case equiv_dllp_long_inactive: fails as it must
    case equiv_dllp_reset_inactive_same_cycle: fails as it must
    case equiv_pipe_tx_edb_late: fails as it must
    case equiv_pipe_tx_null_no_edb: fails as it must
    case equiv_replay_blind_gen: fails as it must
    case equiv_replay_buffer_any_row: fails as it must
    case equiv_replay_buffer_content_chain_short_stp: fails as it must
    case equiv_replay_buffer_content_commit_below_front: fails as it must
    case equiv_replay_buffer_content_commit_run_kept: fails as it must
    case equiv_replay_buffer_content_walk_long_marker: fails as it must
    case equiv_replay_buffer_ends_below_front: fails as it must
    case equiv_replay_buffer_front_bad_anywhere: fails as it must
    case equiv_replay_buffer_room_no_flag: fails as it must
    case equiv_replay_buffer_spans_any_row: fails as it must
    case equiv_replay_buffer_table_short_clear: fails as it must
    case equiv_replay_purge_short_clear: fails as it must
    case equiv_replay_read_write_during_replay: fails as it must
    case equiv_replay_stream_three_starts: fails as it must
    case equiv_rx_check_any_upper: fails as it must
    case equiv_rx_check_short_inactive: fails as it must
    case equiv_rx_fifo_slow_core: fails as it must
    case equiv_rx_parse_one_slot: fails as it must
    case equiv_tx_fifo_calm_five: fails as it must
    case equiv_tx_fifo_calm_reset_active: fails as it must
    case equiv_tx_fifo_flush_order_short_reset: fails as it must
    case equiv_tx_fifo_flush_order_slow_core: fails as it must
    case equiv_tx_fifo_flush_quiet_first_cycle: fails as it must
    case equiv_tx_fifo_flush_quiet_mux_reset_active: fails as it must
    case equiv_tx_fifo_flush_quiet_mux_short_inactive: fails as it must
    case equiv_tx_fifo_flush_quiet_mux_short_reset: fails as it must
    case equiv_tx_fifo_flush_quiet_reset_active: fails as it must
    case equiv_tx_fifo_flush_quiet_short_reset: fails as it must
    case equiv_tx_fifo_late_write: fails as it must
    case equiv_tx_fifo_same_step: fails as it must
    case equiv_tx_fifo_stale_ack: fails as it must
    case equiv_tx_fifo_underrun_short_reset: fails as it must
    case equiv_tx_fifo_writes_five: fails as it must
    case equiv_tx_fifo_writes_split: fails as it must
    case equiv_tx_gen_blind_replay: fails as it must
    case equiv_tx_gen_free_framing: fails as it must
    case equiv_tx_gen_inactive_drop_seven: fails as it must
    case equiv_tx_gen_no_stall: fails as it must
    case equiv_tx_gen_null_flags_free_framing: fails as it must
    case equiv_tx_gen_room_late: fails as it must
    case equiv_tx_gen_start_room_blind: fails as it must
    case equiv_tx_gen_start_room_rollback_never_behind: fails as it must
    case equiv_tx_gen_stream_lcrc_anywhere: fails as it must
    case equiv_tx_gen_stream_rows_free_runs: fails as it must
    case equiv_tx_gen_stream_rows_record_free_runs: fails as it must
    case equiv_tx_gen_stream_runs_free_framing: fails as it must
    case equiv_tx_gen_write_rule_lcrc_anywhere: fails as it must
    case equiv_tx_gen_write_rule_replay_free_rows: fails as it must
    case equiv_tx_gen_write_rule_rows_free_flags: fails as it must
    case equiv_tx_gen_write_rule_runs_any_start: fails as it must
    case equiv_tx_mux_busy_start: fails as it must
    case equiv_tx_mux_idle_open: fails as it must
    task rate_change_flush: PASS as it must
    task rate_change_down: PASS as it must
    task rate_change_words: PASS as it must
    task steady_pclk: PASS as it must
    task bad_start_stale: FAIL as it must
    task bad_start_lost: FAIL as it must
    views check passed (layout)
    views check passed (model gen5 SS)
    case liberty_view_missing: fails on liberty
    case order_pins_swapped: fails on order
    case reference_pin_stale: fails on reference
    case sdc_constraints_sourced: fails on sdc
    case sdc_signoff_file_sourced: fails on sdc
    case setup_arc_changed: fails on setup
    case shapes_pin_moved: fails on shapes
    signoff: failed:
    rate_change_pulse_sdf
    same_rate_sweep
