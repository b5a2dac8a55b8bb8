Report excerpts of run clean_f18cb5a
=======================================

Written by runs/make_excerpts.sh: short excerpts of the reports of make
signoff of run clean_f18cb5a, its own scripts included, and of the floorplan
check on its placed database. The runs table names the run.

Sign-off (signoff run --record)
-------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 44 s
  PASS  size         2 of 2 items passed, 46 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  crossings    16 of 16 items passed, 124 s
  PASS  grid         7 of 7 items passed, 225 s
  PASS  lvs          7 of 7 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 314 s
  PASS  electrical   19 of 19 items passed, 563 s
  PASS  parasitics   3 of 3 items passed, 563 s
  PASS  slack        54 of 54 items passed, 566 s
  PASS  corners      14 of 14 items passed, 566 s
  PASS  coverage     7 of 7 items passed, 634 s
  PASS  rtl          6 of 6 items passed, 635 s
  PASS  bench        18 of 18 items passed, 734 s
  PASS  power        5 of 5 items passed, 860 s
  PASS  macros       11 of 11 items passed, 1057 s
  PASS  ir           2 of 2 items passed, 1222 s
  PASS  routing      6 of 6 items passed, 1358 s
  PASS  gatesim      24 of 24 items passed, 1407 s
  PASS  drc          3 of 3 items passed, 1444 s
  PASS  exceptions   3 of 3 items passed, 1504 s
  PASS  constrained  26 of 26 items passed, 1504 s
  PASS  clocks       30 of 30 items passed, 1504 s
  PASS  sdc          35 of 35 items passed, 1506 s
  OPEN  mutants      1 of 2 items passed, 1533 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebu

Final database, setup at SS in gen5 (reports/final_gen5.summary)
----------------------------------------------------------------

::

  wns 3.4 ps
  tns 0.0 ps
  hold 23.1 ps
  wns clk_core 3.4 ps
  wns pclk_g5 538.6 ps
  wns pclk_g4 1579.0 ps
  wns pclk 22.9 ps
  wns clk_cfg 70.3 ps
  wns s_axi_aclk 529.5 ps
  slack      start_unit     end_unit       levels  endpoint
  3.4        u_tx_gen       u_tx_gen           18  u_tx_gen.em_data[203]$_DFF_P_/D
  4.0        u_tx_gen       u_tx_gen           25  u_tx_gen.em_data[165]$_DFF_P_/D

Global route after slew repair (reports/grt_slew_gen5.summary)
--------------------------------------------------------------

::

  wns 1.8 ps
  tns 0.0 ps
  hold 5.2 ps
  slack      start_unit     end_unit       levels  endpoint
  1.8        u_tx_gen       u_tx_gen           12  u_tx_gen.u_lcrc.s1_sum_high[30]$_DFF_P_/D
  2.3        top            u_rx_check         14  u_rx_check.u_lcrc.s1_sum_carry[17]$_DFF_P_/D

ECO sessions (eco: lines of the make log)
-----------------------------------------

::

  eco: FF gen5 before, setup 146.4 ps, tns 0.0 ps, hold -13.4 ps, 13 slew and 0 cap violators
  eco: FF gen5, 306 cells inserted, 0 resized, 300 routed nets unrouted
  eco: FF gen5 after, setup 147.0 ps, tns 0.0 ps, hold 8.1 ps, 12 slew and 0 cap violators
  eco: FF shift before, setup 274.1 ps, tns 0.0 ps, hold 3.2 ps, 12 slew and 0 cap violators
  eco: FF shift, 4 cells inserted, 0 resized, 4 routed nets unrouted
  eco: FF shift after, setup 274.3 ps, tns 0.0 ps, hold 8.1 ps, 12 slew and 0 cap violators
  eco: SS shift before, setup 78.7 ps, tns 0.0 ps, hold 23.2 ps, 28 slew and 0 cap violators
  eco: SS shift, 0 cells inserted, 0 resized, 0 routed nets unrouted
  eco: SS shift after, setup 78.7 ps, tns 0.0 ps, hold 23.2 ps, 28 slew and 0 cap violators
  eco: SS gen5 before, setup -24.0 ps, tns -265.2 ps, hold 23.2 ps, 28 slew and 0 cap violators
  eco: SS gen5, 0 resized cells moved back
  eco: SS gen5, 29 cells inserted, 141 resized, 101 routed nets unrouted
  eco: SS gen5, 1901 cells on unrouted nets, 3110 more nets unrouted
  eco: SS gen5 before, setup -8.2 ps, tns -41.3 ps, hold 23.2 ps, 19 slew and 0 cap violators
  eco: route attempt 1, 4145 nets without wires
  eco: SS gen5 after, setup -14.0 ps, tns -78.8 ps, hold 23.1 ps, 21 slew and 0 cap violators
  eco: FF gen5 before, setup 146.9 ps, tns 0.0 ps, hold 4.8 ps, 12 slew and 0 cap violators
  eco: FF gen5, 3 cells inserted, 0 resized, 0 routed nets unrouted
  eco: FF gen5 after, setup 146.9 ps, tns 0.0 ps, hold 8.0 ps, 12 slew and 0 cap violators
  eco: FF shift before, setup 274.2 ps, tns 0.0 ps, hold 8.0 ps, 12 slew and 0 cap violators
  eco: FF shift, 0 cells inserted, 0 resized, 0 routed nets unrouted
  eco: FF shift after, setup 274.2 ps, tns 0.0 ps, hold 8.0 ps, 12 slew and 0 cap violators
  eco: SS gen5 before, setup -14.0 ps, tns -78.8 ps, hold 23.1 ps, 21 slew and 0 cap violators
  eco: recheck_route attempt 1, 6 nets without wires
  eco: SS gen5 after, setup -14.0 ps, tns -78.8 ps, hold 23.1 ps, 21 slew and 0 cap violators
  eco: SS gen5 before, setup -14.0 ps, tns -78.8 ps, hold 23.1 ps, 21 slew and 0 cap violators
  eco: SS gen5, round 1, 124 cells swapped to SLVT
  eco: SS gen5, 4 drivers of pins over the slew limit swapped to SLVT
  eco: SS gen5 after, setup 3.4 ps, tns 0.0 ps, hold 23.1 ps, 13 slew and 0 cap violators
  eco_flop: SS gen5 before, setup 3.4 ps, hold 23.1 ps
  eco_flop: SS gen5 after, 0 cells swapped, setup 3.4 ps, hold 23.1 ps
  eco_flop: FF gen5, worst hold 8.0 ps, 0 swapped flops
  eco_flop: FF shift, worst hold 8.0 ps, 0 swapped flops
  eco_slew: TT clock before, setup 107.4 ps, hold 14.9 ps, 1 pins over the slew limit, worst 60.8 ps
  eco_slew: clknet_leaf_7_pclk, 1 loads on eco_clock_net024147 at 195.2 18.9 um
  eco_slew: clock, 1 buffers inserted, 1 routed nets unrouted
  eco_slew: SS data before, setup 3.4 ps, hold 23.1 ps, 13 pins over the slew limit, worst 360.4 ps
  eco_slew: net19749, 7 loads on eco_data_net024148 at 163.9 27.8 um
  eco_slew: net12015, 6 loads on eco_data_net124149 at 203.3 12.4 um
  eco_slew: data, 2 buffers inserted, 2 routed nets unrouted
  eco_slew: 6 nets without wires
  eco_slew: SS data after, setup 3.4 ps, hold 23.1 ps, 0 pins over the slew limit, worst 0.0 ps

Own scripts of make signoff on the final database
-------------------------------------------------

::

  clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
  clk_core  clk_core  10742      5.4     57.2      243.0      301.2       58.2  350, 80
  pclk      pclk_g5     963      5.7    103.9      234.8      313.5       78.7  350, 80
  clk_cfg   clk_core    379      5.4    197.8      282.7      301.0       18.3  420, 80
  clocks check passed in gen5 at SS
  shares: SLVT 8417 of 84264 standard cells (10.0%), 109914 taps, fill and decap left out
  shares: utilization 53.8% at the start (target 53%), 64.1% placed (12266 um2 of cells and taps, 6844 um2 of macros)
  shares: core 218.16 x 136.62 um, die 220.32 x 138.78 um, aspect 1.597:1
  SCAN SHIFT PASS: 16 chains, 64 pattern bits each, seed 1
  RATE CHANGE PULSE FAIL: 1378 phases shorter than 500 ps, 371 of them within 20 ns of a switch (shortest there 0.4981 ns)
  floorplan: core 218.16 x 136.62 um (1.597:1), start utilization 53.8%, 16 chains over 12064 flops

Same-rate sweep (same_rate_sweep and same_rate_sweep_late)
----------------------------------------------------------

::

  same_rate_sweep:
  part      rate  seed     TLPs   judged     over  worst_ns  bench_only   dry  missing
  isolated  Gen5  1       20160    35064        0    12.445        1070     0        0
  isolated  Gen5  2       20160    35064        0    12.445        1156     0        0
  isolated  Gen4  1       40320    70128        0    20.445        7807     0        0
  isolated  Gen4  2       40320    70128        0    20.444        7704     0        0
  quiet     Gen5  1        4000        1        0    11.977           0     0        0
  quiet     Gen5  2        4000        1        0    11.871           0     0        0
  quiet     Gen4  1        2000        1        0    19.197           0     0        0
  quiet     Gen4  2        2000        1        0    19.870           0     0        0
  dllp      Gen5  1        4000        1        0    11.977           0     0        0
  dllp      Gen5  2        4000        1        0    11.871           0     0        0
  dllp      Gen4  1        2000        1        0    19.197           0     0        0
  dllp      Gen4  2        2000        1        0    19.870           0     0        0
  pair      Gen5  1       20160    35064        0    12.444        1142     0        0
  pair      Gen5  2       20160    35064        0    12.445        1141     0        0
  pair      Gen4  1       40320    70128        0    20.445        7762     0        0
  pair      Gen4  2       40320    70128        0    20.444        7702     0        0
  SAME RATE SWEEP PASS
  same_rate_sweep_late:
  part      rate  seed     TLPs   judged     over  worst_ns  bench_only   dry  missing
  late      Gen5  1       20160    32895      150    13.121         195   630        0
    ran dry: 12 DWs 1 of 576, 13 DWs 6 of 576, 14 DWs 3 of 576, 15 DWs 1 of 576, 16 DWs 5 of 576, 17 DWs 4 of 576, 18 DWs 9 of 576, 19 DWs 8 of 576, 20 DWs 7 of 576, 22 DWs 16 of 576, 24 DWs 4 of 576, 26 DWs 11 of 576, 28 DWs 15 of 576, 30 DWs 21 of 576, 33 DWs 19 of 576, 36 DWs 21 of 576, 40 DWs 24 of 576, 44 DWs 25 of 576, 48 DWs 21 of 576, 56 DWs 25 of 576, 64 DWs 17 of 576, 80 DWs 23 of 576, 100 DWs 34 of 576, 130 DWs 48 of 576, 200 DWs 58 of 576, 300 DWs 74 of 576, 520 DWs 81 of 576, 1029 DWs 49 of 576
  late      Gen5  2       20160    33063      164    13.926         160   599        0
    ran dry: 10 DWs 1 of 576, 12 DWs 2 of 576, 13 DWs 3 of 576, 14 DWs 1 of 576, 15 DWs 6 of 576, 16 DWs 5 of 576, 17 DWs 5 of 576, 18 DWs 2 of 576, 19 DWs 8 of 576, 20 DWs 8 of 576, 22 DWs 8 of 576, 24 DWs 8 of 576, 26 DWs 11 of 576, 28 DWs 19 of 576, 30 DWs 15 of 576, 33 DWs 20 of 576, 36 DWs 19 of 576, 40 DWs 17 of 576, 44 DWs 20 of 576, 48 DWs 23 of 576, 56 DWs 24 of 576, 64 DWs 26 of 576, 80 DWs 20 of 576, 100 DWs 46 of 576, 130 DWs 50 of 576, 200 DWs 58 of 576, 300 DWs 61 of 576, 520 DWs 67 of 576, 1029 DWs 46 of 576
  late      Gen4  1       40320    68330       79    22.596         366   311        0
    ran dry: 15 DWs 1 of 1152, 17 DWs 2 of 1152, 20 DWs 3 of 1152, 24 DWs 1 of 1152, 26 DWs 1 of 1152, 28 DWs 1 of 1152, 33 DWs 2 of 1152, 36 DWs 2 of 1152, 40 DWs 1 of 1152, 44 DWs 5 of 1152, 48 DWs 5 of 1152, 56 DWs 4 of 1152, 64 DWs 6 of 1152, 80 DWs 9 of 1152, 100 DWs 11 of 1152, 130 DWs 23 of 1152, 200 DWs 35 of 1152, 300 DWs 48 of 1152, 520 DWs 78 of 1152, 1029 DWs 73 of 1152
  late      Gen4  2       40320    68327       91    22.615         356   312        0
    ran dry: 12 DWs 1 of 1152, 13 DWs 1 of 1152, 14 DWs 1 of 1152, 15 DWs 2 of 1152, 16 DWs 1 of 1152, 17 DWs 1 of 1152, 19 DWs 1 of 1152, 20 DWs 1 of 1152, 22 DWs 1 of 1152, 24 DWs 1 of 1152, 26 DWs 2 of 1152, 28 DWs 1 of 1152, 30 DWs 3 of 1152, 33 DWs 4 of 1152, 36 DWs 1 of 1152, 40 DWs 4 of 1152, 44 DWs 1 of 1152, 48 DWs 4 of 1152, 56 DWs 5 of 1152, 64 DWs 4 of 1152, 80 DWs 13 of 1152, 100 DWs 10 of 1152, 130 DWs 16 of 1152, 200 DWs 26 of 1152, 300 DWs 51 of 1152, 520 DWs 83 of 1152, 1029 DWs 73 of 1152
  SAME RATE SWEEP FAIL

Proofs and failed own checks
----------------------------

::

  tests/equiv/run.sh: 87 proofs pass, 76 cases fail as they must
  own checks that failed: rate_change_pulse_sdf same_rate_sweep_late 

