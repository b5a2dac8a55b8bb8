Release run report excerpts
===========================

Excerpts from the release run ``clean_2299cf4`` (record Release run), copied
from its logs. Lines are copied whole, and the lock check's line (not applicable in a
worktree without the locked limits beside it) is left out.

Sign-off verdict
----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  crossings    15 of 15 items passed, 379 s
    PASS  electrical   19 of 19 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 405 s
    PASS  corners      14 of 14 items passed, 407 s
    PASS  slack        54 of 54 items passed, 409 s
    PASS  bench        18 of 18 items passed, 451 s
    PASS  rtl          6 of 6 items passed, 470 s
    PASS  coverage     7 of 7 items passed, 522 s
    PASS  power        5 of 5 items passed, 570 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  gatesim      24 of 24 items passed, 831 s
    PASS  routing      6 of 6 items passed, 874 s
    PASS  macros       11 of 11 items passed, 875 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  exceptions   3 of 3 items passed, 1346 s
    PASS  clocks       30 of 30 items passed, 1346 s
    PASS  constrained  26 of 26 items passed, 1347 s
    PASS  sdc          35 of 35 items passed, 1348 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chert_dll: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

    bench_line_rate_pct=99.26
    bench_window_start_ns=961
    bench_window_end_ns=3961
    synth_cells=65994
    die_area_um2=30576
    core_area_um2=29805
    cell_area_um2=11618
    wire_length_um=6.5582e+05
    power_mw=176.78
    period_ns=0.8889
    setup_slack_ns=0.013972
    hold_slack_ns=0.003954
    timed_endpoints=80045
    exceptions=12
    excepted_endpoints=198
    max_delays_ns=0.5

ECO sessions
------------

::

    eco: FF gen5 before, setup 158.1 ps, tns 0.0 ps, hold -12.2 ps, 23 slew and 0 cap violators
    eco: FF gen5, 92 cells inserted, 0 resized, 0 routed nets unrouted
    eco: FF gen5 after, setup 158.6 ps, tns 0.0 ps, hold 3.9 ps, 20 slew and 0 cap violators
    eco: FF shift before, setup 271.9 ps, tns 0.0 ps, hold 3.5 ps, 20 slew and 0 cap violators
    eco: FF shift, 3 cells inserted, 0 resized, 1 routed nets unrouted
    eco: FF shift after, setup 271.9 ps, tns 0.0 ps, hold 5.1 ps, 20 slew and 0 cap violators
    eco: SS shift before, setup 66.2 ps, tns 0.0 ps, hold 19.1 ps, 19 slew and 0 cap violators
    eco: SS shift, 0 cells inserted, 0 resized, 0 routed nets unrouted
    eco: SS shift after, setup 66.2 ps, tns 0.0 ps, hold 19.1 ps, 19 slew and 0 cap violators
    eco: SS gen5 before, setup -6.1 ps, tns -9.3 ps, hold 19.1 ps, 19 slew and 0 cap violators
    eco: SS gen5, 1 resized cells moved back
    eco: SS gen5, 19 cells inserted, 29 resized, 33 routed nets unrouted
    eco: SS gen5, 879 cells on unrouted nets, 1809 more nets unrouted
    [ERROR DRT-1231] Pin rx_fifo_wr_data\[65\]$_DFF_P_/SE does not have access point
    eco: route attempt 1 stopped at rx_fifo_wr_data\[65\]$_DFF_P_, wires of 5 nets destroyed
    eco: SS gen5 after, setup 14.0 ps, tns 0.0 ps, hold 19.1 ps, 1 slew and 0 cap violators
    [INFO DRT-0199]   Number of violations = 0.
    eco: SS gen5 before, setup 14.0 ps, tns 0.0 ps, hold 19.1 ps, 1 slew and 0 cap violators
    eco: SS gen5, 1 drivers of pins over the slew limit swapped to SLVT
    eco: SS gen5 after, setup 14.0 ps, tns 0.0 ps, hold 19.1 ps, 0 slew and 0 cap violators

Final timing (flow reports)
---------------------------

::

    gen5: wns 14.0 ps tns 0.0 ps hold 19.1 ps 
    gen4: wns 14.0 ps tns 0.0 ps hold 19.1 ps 
    shift: wns 64.5 ps tns 0.0 ps hold 19.1 ps 

Clock check at SS, gen5
-----------------------

::

    clocks: build/chert_dll/6_final.odb, gen5 at SS, parasitics from the SPEF build/chert_dll/handoff/chert_dll_SS.spef
    clocks: insertion is the latest late arrival at a sink, skew the spread of late arrivals (latest minus earliest) over one domain's sinks
    clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
    clk_core  clk_core  10391      5.4     58.4      240.7      304.1       63.4  350, 80
      earliest gen_crc_value[11]$_DFF_P_/CLK, latest u_rx_parse.b_chain_prop[29]$_DFF_P_/CLK
    pclk      pclk_g5     957      5.8     90.4      211.7      268.0       56.3  350, 80
      earliest tx_fifo_rd_flush$_DFF_P_/CLK, latest u_pipe_tx.read_data[100]$_DFF_P_/CLK
    clk_cfg   clk_core    349      5.4    207.5      292.1      302.0        9.9  420, 80
      earliest u_regs.increment[12][0]$_DFF_P_/CLK, latest cfg_ack_limit[11]$_SDFFE_PN0P_/CLK
    clocks: slew check not applicable, the SDC of gen5 sets no set_max_transition -clock_path, so no clock-path slew limit binds
    clocks check passed in gen5 at SS

Other own scripts
-----------------

::

    shares: SLVT 5828 of 79703 standard cells (7.3%), 111262 taps, fill and decap left out
    shares: utilization 53.1% at the start (target 53%), 62.4% placed (11761 um2 of cells and taps, 6844 um2 of macros)
    shares: core 218.16 x 136.62 um, die 220.32 x 138.78 um, aspect 1.597:1
    shares check passed
    SCAN SHIFT PASS: 16 chains, 64 pattern bits each, seed 1
    FOUR STATE PASS: 30 control outputs known after reset
    48 switches, 4241 phases, shortest 0.4966 ns (high 0.5034 ns, low 0.4966 ns), 1414 Gen4 and 2779 Gen5 phases
    RATE CHANGE PULSE FAIL: 1378 phases shorter than 500 ps, 372 of them within 20 ns of a switch (shortest there 0.4966 ns)
    48 switches, 4243 phases, shortest 0.5000 ns (high 0.5000 ns, low 0.5000 ns), 1414 Gen4 and 2781 Gen5 phases
    rate  seed     TLPs   judged     over  worst_ns  bench_only   dry  missing
    Gen5  1       20160    34886        0    12.330           0    24        0
    Gen5  2       20160    34939        0    12.435           0    21        0
    Gen4  1       40320    70063        0    20.445           0    11        0
    Gen4  2       40320    70006        0    20.431           0    17        0
    SAME RATE SWEEP FAIL
    proof dllp_inactive_hold: pass
    proof rx_check_slots: pass
    proof rx_fifo_never_full: pass
    proof rx_parse_no_stall: pass
    case equiv_dllp_long_inactive: fails as it must
    case equiv_rx_check_any_upper: fails as it must
    case equiv_rx_check_short_inactive: fails as it must
    case equiv_rx_fifo_slow_core: fails as it must
    case equiv_rx_parse_one_slot: fails as it must
    views check passed (layout)
    views check passed (model gen5 SS)
    signoff: failed:
    rate_change_pulse_sdf
    same_rate_sweep
