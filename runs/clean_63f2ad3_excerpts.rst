Report excerpts of run clean_63f2ad3
====================================

``make signoff`` on a clean checkout of 63f2ad3, 8 threads. The run reached
the ECO route when the session ended, so it has no final database, no
sign-off result and no own-check results. The lines below are copied from
its logs and reports, unedited.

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
   [ERROR DRT-1231] Pin u_tx_gen.ent_data\[684\]$_DFF_P_/D does not have access point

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
