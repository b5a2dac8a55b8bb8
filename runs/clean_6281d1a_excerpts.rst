Report excerpts of run clean_6281d1a
=======================================

Written by runs/make_excerpts.sh: short excerpts of the reports of make
signoff of run clean_6281d1a and of the project's own scripts run by hand on its
final database. The runs table names each run.

Sign-off (signoff run --record)
-------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 61 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 68 s
  PASS  design       14 of 14 items passed, 124 s
  PASS  crossings    16 of 16 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 360 s
  PASS  grid         7 of 7 items passed, 383 s
  PASS  lvs          7 of 7 items passed, 475 s
  PASS  rtl          6 of 6 items passed, 719 s
  PASS  parasitics   3 of 3 items passed, 749 s
  PASS  electrical   19 of 19 items passed, 749 s
  PASS  corners      14 of 14 items passed, 757 s
  PASS  slack        54 of 54 items passed, 757 s
  PASS  coverage     7 of 7 items passed, 1266 s
  PASS  macros       11 of 11 items passed, 1334 s
  PASS  power        5 of 5 items passed, 1347 s
  PASS  bench        18 of 18 items passed, 1442 s
  PASS  ir           2 of 2 items passed, 1797 s
  PASS  routing      6 of 6 items passed, 1831 s
  PASS  gatesim      24 of 24 items passed, 1942 s
  PASS  drc          3 of 3 items passed, 2084 s
  OPEN  mutants      1 of 2 items passed, 2226 s
  PASS  exceptions   3 of 3 items passed, 2358 s
  PASS  clocks       30 of 30 items passed, 2359 s
  PASS  constrained  26 of 26 items passed, 2359 s
  PASS  sdc          35 of 35 items passed, 2361 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebu

Final database, setup at SS in gen5 (reports/final_gen5.summary)
----------------------------------------------------------------

::

  wns 7.3 ps
  tns 0.0 ps
  hold 22.4 ps
  wns clk_core 7.3 ps
  wns pclk_g5 559.6 ps
  wns pclk_g4 1563.5 ps
  wns pclk 25.5 ps
  wns clk_cfg 26.9 ps
  wns s_axi_aclk 545.0 ps
  slack      start_unit     end_unit       levels  endpoint
  7.3        u_tx_gen       u_tx_gen           22  u_tx_gen.em_data[252]$_DFF_P_/D
  8.5        u_tx_gen       u_tx_gen           26  u_tx_gen.u_run_gate.u_icg_clone31/ENA

Global route after slew repair (reports/grt_slew_gen5.summary)
--------------------------------------------------------------

::

  wns -6.1 ps
  tns -28.1 ps
  hold 13.3 ps
  slack      start_unit     end_unit       levels  endpoint
  -6.1       u_replay       u_tx_gen           32  u_tx_gen.g_row_dw[6].u_gate.u_icg_clone7/ENA
  -6.0       u_replay       u_tx_gen           32  u_tx_gen.g_row_dw[6].u_gate.u_icg_clone4/ENA

ECO sessions (eco: lines of the make log)
-----------------------------------------

::

  eco: FF gen5 before, setup 146.2 ps, tns 0.0 ps, hold -16.2 ps, 0 slew and 0 cap violators
  eco: FF gen5, 196 cells inserted, 0 resized, 0 routed nets unrouted
  eco: FF gen5 after, setup 146.7 ps, tns 0.0 ps, hold 6.4 ps, 0 slew and 0 cap violators
  eco: FF shift before, setup 285.9 ps, tns 0.0 ps, hold -0.4 ps, 0 slew and 0 cap violators
  eco: FF shift, 10 cells inserted, 0 resized, 7 routed nets unrouted
  eco: FF shift after, setup 285.9 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
  eco: SS shift before, setup 89.8 ps, tns 0.0 ps, hold 22.4 ps, 2 slew and 0 cap violators
  eco: SS shift, 0 cells inserted, 0 resized, 0 routed nets unrouted
  eco: SS shift after, setup 89.8 ps, tns 0.0 ps, hold 22.4 ps, 2 slew and 0 cap violators
  eco: SS gen5 before, setup -19.6 ps, tns -223.9 ps, hold 22.4 ps, 2 slew and 0 cap violators
  eco: SS gen5, 0 resized cells moved back
  eco: SS gen5, 22 cells inserted, 85 resized, 97 routed nets unrouted
  eco: SS gen5, 1359 cells on unrouted nets, 2450 more nets unrouted
  eco: SS gen5 before, setup -9.2 ps, tns -9.2 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco: route attempt 1, 3181 nets without wires
  eco: route attempt 1 stopped at u_tx_gen.em_data\[197\]$_DFF_P_, wires of 4 nets destroyed
  eco: SS gen5 before, setup -9.2 ps, tns -9.2 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco: route attempt 2, 3185 nets without wires
  eco: SS gen5 after, setup 1.7 ps, tns 0.0 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco: FF gen5 before, setup 154.8 ps, tns 0.0 ps, hold 7.8 ps, 0 slew and 0 cap violators
  eco: FF gen5, 1 cells inserted, 0 resized, 0 routed nets unrouted
  eco: FF gen5 after, setup 154.8 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
  eco: FF shift before, setup 286.1 ps, tns 0.0 ps, hold 7.7 ps, 0 slew and 0 cap violators
  eco: FF shift, 2 cells inserted, 0 resized, 1 routed nets unrouted
  eco: FF shift after, setup 286.1 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
  eco: SS gen5 before, setup 1.7 ps, tns 0.0 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco: recheck_route attempt 1, 5 nets without wires
  eco: SS gen5 after, setup 1.7 ps, tns 0.0 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco: SS gen5 before, setup 1.7 ps, tns 0.0 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco: SS gen5, round 1, 25 cells swapped to SLVT
  eco: SS gen5, 0 drivers of pins over the slew limit swapped to SLVT
  eco: SS gen5 after, setup 7.3 ps, tns 0.0 ps, hold 22.4 ps, 0 slew and 0 cap violators
  eco_flop: SS gen5 before, setup 7.3 ps, hold 22.4 ps
  eco_flop: SS gen5 after, 0 cells swapped, setup 7.3 ps, hold 22.4 ps
  eco_flop: FF gen5, worst hold 8.0 ps, 0 swapped flops
  eco_flop: FF shift, worst hold 8.0 ps, 0 swapped flops

Own scripts by hand on the final database
-----------------------------------------

::

  clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
  clk_core  clk_core  10734      5.4     55.4      237.3      290.6       53.3  350, 80
  pclk      pclk_g5     963      5.7    103.4      230.6      308.4       77.8  350, 80
    earliest tick_gray[1]$_SDFF_PN0_/CLK, latest u_pipe_tx.read_data[195]$_DFF_P_/CLK
  clk_cfg   clk_core    379      5.4    197.0      282.8      295.5       12.6  420, 80
  clocks check passed in gen5 at SS
  shares: SLVT 6514 of 84097 standard cells (7.7%), 109811 taps, fill and decap left out
  shares: utilization 53.7% at the start (target 53%), 64.0% placed (12222 um2 of cells and taps, 6844 um2 of macros)
  shares: core 218.16 x 136.62 um, die 220.32 x 138.78 um, aspect 1.597:1
  SCAN SHIFT PASS: 16 chains, 64 pattern bits each, seed 1
  RATE CHANGE PULSE FAIL: 1378 phases shorter than 500 ps, 371 of them within 20 ns of a switch (shortest there 0.4979 ns)
  floorplan: core 218.16 x 136.62 um (1.597:1), start utilization 53.7%, 16 chains over 12056 flops

Same-rate sweep, pair part
--------------------------

::

  part      rate  seed     TLPs   judged     over  worst_ns  bench_only   dry  missing
  pair      Gen5  1       20160    35064      114    14.089        1142     0        0
  pair      Gen5  2       20160    35064      114    14.099        1143     0        0
  pair      Gen4  1       40320    70128      212    22.883        7747     0        0
  pair      Gen4  2       40320    70128      204    22.837        7702     0        0
  SAME RATE SWEEP FAIL

