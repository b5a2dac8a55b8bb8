Report excerpts of runs clean_63f2ad3, resumed_c6c07db and clean_c6c07db
=========================================================================

``make signoff`` on a clean checkout of 63f2ad3, 8 threads, taken on after
its detailed route in a later session, and finished by ``make signoff`` on a
checkout of c6c07db, which adds the stage ``5_3_9_flop``, from that run's
databases up to ``5_3_8_vt`` (record Layout run of the repairs after release
1.7). The lines below are copied from their logs and reports, unedited.

Global route, after slew repair (``reports/grt_slew_gen5.summary``, estimated
parasitics at SS):

.. code-block:: text

   wns -7.7 ps
   tns -7.7 ps
   hold 4.6 ps
   wns clk_core -7.7 ps
   wns pclk_g5 578.4 ps
   wns pclk_g4 1563.2 ps
   wns pclk 9.5 ps
   wns clk_cfg 45.8 ps
   wns s_axi_aclk 554.7 ps
   slack      start_unit     end_unit       levels  endpoint
   -7.7       top            top                15  fab_tx_ready$_SDFF_PP0_/D
   9.5        u_tx_fifo      u_pipe_tx          18  u_pipe_tx.read_wait[1]$_DFF_P_/D
   13.9       u_tx_fifo      u_pipe_tx          18  u_pipe_tx.read_wait[3]$_DFF_P_/D

Global route overflow (``5_1_route.log``):

.. code-block:: text

   Total          3809120       1179323           30.96%             0 /  0 /  0

Detailed route (``5_2_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24209.
   [INFO DRT-0199]   Number of violations = 4090.
   [INFO DRT-0199]   Number of violations = 2933.
   [INFO DRT-0199]   Number of violations = 147.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:49:36, elapsed time = 00:51:55, memory = 13612.60 (MB), peak = 15232.90 (MB)

ECO on the extracted routed layout (``5_3_*.log``). The setup figures of the
route attempts are estimates on the edited, partly unrouted database:

.. code-block:: text

   eco: FF gen5 before, setup 161.7 ps, tns 0.0 ps, hold -14.9 ps, 0 slew and 0 cap violators
   eco: FF gen5, 325 cells inserted, 0 resized, 0 routed nets unrouted
   eco: FF gen5 after, setup 162.1 ps, tns 0.0 ps, hold 6.1 ps, 0 slew and 0 cap violators
   eco: FF shift before, setup 266.6 ps, tns 0.0 ps, hold -2.3 ps, 0 slew and 0 cap violators
   eco: FF shift, 64 cells inserted, 0 resized, 58 routed nets unrouted
   eco: FF shift after, setup 266.7 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
   eco: SS shift before, setup 68.4 ps, tns 0.0 ps, hold 24.8 ps, 5 slew and 0 cap violators
   eco: SS shift, 0 cells inserted, 0 resized, 0 routed nets unrouted
   eco: SS shift after, setup 68.4 ps, tns 0.0 ps, hold 24.8 ps, 5 slew and 0 cap violators
   eco: SS gen5 before, setup -15.6 ps, tns -47.1 ps, hold 24.8 ps, 5 slew and 0 cap violators
   eco: SS gen5, 0 resized cells moved back
   eco: SS gen5, 44 cells inserted, 32 resized, 89 routed nets unrouted
   eco: SS gen5, 1988 cells on unrouted nets, 3465 more nets unrouted
   eco: SS gen5 before, setup -28.0 ps, tns -67.5 ps, hold 24.8 ps, 0 slew and 0 cap violators
   eco: route attempt 1, 4401 nets without wires
   eco: route attempt 1 stopped at u_tx_gen.ent_data\[684\]$_DFF_P_, wires of 5 nets destroyed
   eco: SS gen5 before, setup -28.0 ps, tns -67.5 ps, hold 24.8 ps, 0 slew and 0 cap violators
   eco: route attempt 2, 4406 nets without wires
   eco: route attempt 2 stopped at u_replay.w_kind\[13\]$_DFF_P_, wires of 5 nets destroyed

The third attempt, started in the next session on the route input that the
second wrote (``5_3_eco_route_3.log``):

.. code-block:: text

   eco: route attempt 3 from the guides, wires of 79812 signal nets destroyed
   eco: route attempt 3, 84223 nets without wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:52:34, elapsed time = 01:09:54, memory = 14185.37 (MB), peak = 15471.64 (MB)
   eco: SS gen5 after, setup 0.4 ps, tns 0.0 ps, hold 11.0 ps, 0 slew and 0 cap violators

Recheck at FF, its route and the threshold-voltage session
(``5_3_5_recheck.log`` to ``5_3_8_vt.log``):

.. code-block:: text

   eco: FF gen5 before, setup 159.8 ps, tns 0.0 ps, hold -21.0 ps, 0 slew and 0 cap violators
   eco: FF gen5, 16 cells inserted, 0 resized, 0 routed nets unrouted
   eco: FF gen5 after, setup 159.8 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
   eco: FF shift before, setup 266.5 ps, tns 0.0 ps, hold -15.9 ps, 0 slew and 0 cap violators
   eco: FF shift, 6 cells inserted, 0 resized, 3 routed nets unrouted
   eco: FF shift after, setup 266.5 ps, tns 0.0 ps, hold 8.0 ps, 0 slew and 0 cap violators
   eco: route attempt 1 stopped at u_rx_check.d1_data\[42\]$_DFF_P_, wires of 5 nets destroyed
   eco: recheck_route attempt 2, 44 nets without wires
   eco: SS gen5 after, setup -13.2 ps, tns -13.2 ps, hold 24.7 ps, 0 slew and 0 cap violators
   eco: SS gen5, round 1, 1 cells swapped to SLVT
   eco: SS gen5, round 2, 0 cells swapped to SLVT
   eco: SS gen5 after, setup -0.6 ps, tns -0.6 ps, hold 24.7 ps, 0 slew and 0 cap violators

Final database of 63f2ad3 (``reports/final_gen5.summary``):

.. code-block:: text

   wns -0.6 ps
   -0.6       top            top                14  fab_tx_ready$_SDFF_PP0_/D
   0.4        u_tx_fifo      u_pipe_tx          18  u_pipe_tx.read_wait[1]$_DFF_P_/D

The stage ``5_3_9_flop`` and the final database of c6c07db
(``5_3_9_flop*.log``, ``reports/final_gen5.summary``):

.. code-block:: text

   eco_flop: SS gen5 before, setup -0.6 ps, hold 24.7 ps
   eco_flop: SS gen5, round 1, 9 cells swapped to SLVT, setup 9.4 ps
   eco_flop: fab_tx_ready$_SDFF_PP0_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
   eco_flop: SS gen5 after, 9 cells swapped, setup 9.4 ps, hold 24.7 ps
   eco_flop: FF gen5, worst hold 8.0 ps, 1 swapped flops
   eco_flop: FF shift, worst hold 8.0 ps, 1 swapped flops
   wns 9.4 ps
   tns 0.0 ps
   hold 24.7 ps
   wns pclk 27.7 ps
   9.4        top            u_tx_fifo          25  u_tx_fifo.u_wr_gate.u_icg_clone35/ENA
   10.6       top            top                14  fab_tx_ready$_SDFF_PP0_/D

The last line of the sign-off run inside ``make signoff`` of c6c07db
(``signoff.log``; the other lines of that log were not kept):

.. code-block:: text

   SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

CI from a fresh clone of 260e584 with an empty HOME (run ``ci_260e584``):

.. code-block:: text

   ci: flow to placement passed in 947 s
   ci: floorplan finding utilization is open, listed in signoff/pending as floorplan_utilization
   ci: floorplan check passed in 61 s
   ci: floorplan bad cases passed in 159 s
   ci: early sign-off passed in 173 s
   ci: lock, design, bench, mutants and coverage passed in 812 s
   ci: testbench with one slot passed in 121 s
   ci: all steps passed in 1167 s
   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 169 s
   PASS  constrained  26 of 26 items passed, 170 s
   PASS  sdc          35 of 35 items passed, 172 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        18 of 18 items passed, 377 s
   PASS  coverage     7 of 7 items passed, 382 s
   OPEN  mutants      1 of 2 items passed, 811 s

Run clean_c6c07db
-----------------

``make signoff`` on a fresh clone of c6c07db, 8 threads, without a stop to
the end of its sign-off. Global route after slew repair
(``reports/grt_slew_gen5.summary``):

.. code-block:: text

   wns -7.7 ps
   tns -7.7 ps
   hold 4.6 ps

ECO route attempts (``5_3_eco_route_*.log``):

.. code-block:: text

   eco: SS gen5 before, setup -28.0 ps, tns -67.5 ps, hold 24.8 ps, 0 slew and 0 cap violators
   eco: route attempt 1, 4401 nets without wires
   [ERROR DRT-1231] Pin u_tx_gen.ent_data\[684\]$_DFF_P_/D does not have access point
   eco: route attempt 1 stopped at u_tx_gen.ent_data\[684\]$_DFF_P_, wires of 5 nets destroyed
   eco: SS gen5 before, setup -28.0 ps, tns -67.5 ps, hold 24.8 ps, 0 slew and 0 cap violators
   eco: route attempt 2, 4406 nets without wires
   [ERROR DRT-1231] Pin u_replay.w_kind\[13\]$_DFF_P_/SE does not have access point
   eco: route attempt 2 stopped at u_replay.w_kind\[13\]$_DFF_P_, wires of 5 nets destroyed
   eco: SS gen5 before, setup -28.0 ps, tns -67.5 ps, hold 24.8 ps, 0 slew and 0 cap violators
   eco: route attempt 3 from the guides, wires of 79812 signal nets destroyed
   eco: route attempt 3, 84223 nets without wires
   eco: SS gen5 after, setup 0.4 ps, tns 0.0 ps, hold 11.0 ps, 0 slew and 0 cap violators
   [INFO DRT-0199]   Number of violations = 0.

Final database (``reports/final_gen5.summary``) and the end of the sign-off
log:

.. code-block:: text

   wns 9.4 ps
   tns 0.0 ps
   hold 24.7 ps
   wns clk_core 9.4 ps
   PASS  slack        54 of 54 items passed, 867 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  routing      6 of 6 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1628 s
   OPEN  mutants      1 of 2 items passed, 1782 s
   SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

