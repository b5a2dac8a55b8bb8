Release run report excerpts
===========================

Excerpts from the release run ``clean_22cc6c6`` (record Release run), copied
from its logs. Lines are copied whole.

Sign-off verdict
----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    15 of 15 items passed, 90 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 245 s
    FAIL  electrical   16 of 19 items passed, 301 s
            fail slew/gen5/SS: 3 pins over; worst _086190_/A 0.3444 ns (at most 0.32), rx_fifo_wr_data[244]$_DFF_P_/SI 0.3408 ns (at most 0.32)
            fail slew/gen4/SS: 3 pins over; worst _086190_/A 0.3444 ns (at most 0.32), rx_fifo_wr_data[244]$_DFF_P_/SI 0.3408 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst _086190_/A 0.3444 ns (at most 0.32), rx_fifo_wr_data[244]$_DFF_P_/SI 0.3408 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  slack        54 of 54 items passed, 306 s
    PASS  corners      14 of 14 items passed, 306 s
    PASS  coverage     7 of 7 items passed, 336 s
    PASS  rtl          6 of 6 items passed, 480 s
    PASS  bench        18 of 18 items passed, 572 s
    PASS  macros       11 of 11 items passed, 649 s
    PASS  routing      6 of 6 items passed, 864 s
    PASS  power        5 of 5 items passed, 964 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1082 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  mutants      2 of 2 items passed, 1192 s
    PASS  exceptions   3 of 3 items passed, 1317 s
    PASS  clocks       30 of 30 items passed, 1317 s
    PASS  constrained  26 of 26 items passed, 1317 s
    PASS  sdc          35 of 35 items passed, 1319 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL chert_dll (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

    bench_line_rate_pct=99.26
    bench_window_start_ns=961
    bench_window_end_ns=3961
    synth_cells=65994
    die_area_um2=30576
    core_area_um2=29805
    cell_area_um2=11662
    wire_length_um=6.5778e+05
    power_mw=174.81
    period_ns=0.8889
    setup_slack_ns=0.011913
    hold_slack_ns=0.004946
    timed_endpoints=80045
    exceptions=12
    excepted_endpoints=198
    max_delays_ns=0.5

ECO sessions
------------

::

    eco: FF gen5 before, setup 161.3 ps, tns 0.0 ps, hold -17.0 ps, 5 slew and 0 cap violators
    eco: FF gen5, 35 cells inserted, 0 resized, 0 routed nets unrouted
    eco: FF gen5 after, setup 161.8 ps, tns 0.0 ps, hold 4.4 ps, 0 slew and 0 cap violators
    eco: FF shift before, setup 280.6 ps, tns 0.0 ps, hold 0.1 ps, 0 slew and 0 cap violators
    eco: FF shift, 9 cells inserted, 0 resized, 8 routed nets unrouted
    eco: FF shift after, setup 280.6 ps, tns 0.0 ps, hold 5.2 ps, 0 slew and 0 cap violators
    eco: SS shift before, setup 80.1 ps, tns 0.0 ps, hold 3.9 ps, 22 slew and 0 cap violators
    eco: SS shift, 1 cells inserted, 0 resized, 1 routed nets unrouted
    eco: SS shift after, setup 80.1 ps, tns 0.0 ps, hold 16.9 ps, 22 slew and 0 cap violators
    eco: SS gen5 before, setup -19.6 ps, tns -51.6 ps, hold 16.9 ps, 22 slew and 0 cap violators
    eco: SS gen5, 1 resized cells moved back
    eco: SS gen5, 16 cells inserted, 58 resized, 59 routed nets unrouted
    eco: SS gen5, 526 cells on unrouted nets, 1117 more nets unrouted
    eco: SS gen5 after, setup -4.8 ps, tns -7.7 ps, hold 16.9 ps, 3 slew and 0 cap violators
    eco: SS gen5 before, setup -4.8 ps, tns -7.7 ps, hold 16.9 ps, 3 slew and 0 cap violators
    eco: SS gen5, round 1, 37 cells swapped to SLVT
    eco: SS gen5 after, setup 11.9 ps, tns 0.0 ps, hold 16.9 ps, 3 slew and 0 cap violators
    [INFO DRT-0199]   Number of violations = 0.

Final timing (flow reports)
---------------------------

::

    gen5: wns 11.9 ps tns 0.0 ps hold 16.9 ps 
    gen4: wns 11.9 ps tns 0.0 ps hold 16.9 ps 
    shift: wns 78.4 ps tns 0.0 ps hold 16.9 ps 

Clock check at SS, gen5
-----------------------

::

    clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
    clk_core  clk_core  10391      5.2     67.7      269.6      341.3       71.7  350, 80
      earliest u_replay.u_table.pos_q[1254]$_DFF_P_/CLK, latest u_tx_fifo.g_rf[4].u_rf.wdata[41]$_DFF_P_/CLK
    pclk      pclk_g5     957      5.6    106.2      255.2      314.5       59.4  350, 80
      earliest u_tx_fifo.rd_gray[5]$_SDFFE_PN0P_/CLK, latest u_tx_fifo.g_rf[0].u_rf.u_macro/rclk
    clk_cfg   clk_core    349      5.2    212.4      306.8      322.5       15.7  420, 80
      earliest u_regs.counter[9][5]$_DFF_P_/CLK, latest cfg_ack_limit[11]$_SDFFE_PN0P_/CLK
    clocks: slew check not applicable, the SDC of gen5 sets no set_max_transition -clock_path, so no clock-path slew limit binds
    clocks check passed in gen5 at SS

Other own scripts
-----------------

::

    shares: SLVT 4653 of 80453 standard cells (5.8%), 111013 taps, fill and decap left out
    shares: utilization 53.1% at the start (target 53%), 62.6% placed (11806 um2 of cells and taps, 6844 um2 of macros)
    shares check passed
    SCAN SHIFT PASS: 16 chains, 64 pattern bits each, seed 1
    FOUR STATE PASS: 30 control outputs known after reset
    48 switches, 4241 phases, shortest 0.4947 ns (high 0.5053 ns, low 0.4947 ns), 1414 Gen4 and 2779 Gen5 phases
    RATE CHANGE PULSE FAIL: 1378 phases shorter than 500 ps, 371 of them within 20 ns of a switch (shortest there 0.4947 ns)
    48 switches, 4243 phases, shortest 0.5000 ns (high 0.5000 ns, low 0.5000 ns), 1414 Gen4 and 2781 Gen5 phases
    rate  seed     TLPs   judged     over  worst_ns  bench_only   dry  missing
    Gen5  1       20160    34886        0    12.330           0    24        0
    Gen5  2       20160    34939        0    12.435           0    21        0
    Gen4  1       40320    70063        0    20.445           0    11        0
    Gen4  2       40320    70006        0    20.431           0    17        0
    SAME RATE SWEEP FAIL
    case equiv_rx_fifo_slow_core: fails as it must
    case equiv_rx_parse_one_slot: fails as it must
    views check passed (layout)
    views check passed (model gen5 SS)
    make signoff: failed: signoff, rate_change_pulse_sdf, same_rate_sweep
