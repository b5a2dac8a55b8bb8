Slew stage after the ECO
========================

The first layout run of the RTL of cf7ae28 that reached a final database,
``make signoff`` on a fresh clone of 290a06b (``clean_290a06b``), had setup
+3.4 ps at SS and hold +8.0 ps at FF there, and its sign-off failed on the
slew limit and on the clock slew at TT, which no flow stage after the ECO
route mended::

    SIGNOFF FAIL chert_dll (not signed off): 24 passed; failed: clocks,
    electrical; open: mutants

The build folder of that run was not kept, so its reports are known only
from the runs table (``clean_290a06b_signoff``). Electrical read 13 pins
over the 0.32 ns slew limit at SS in every mode, and 7 at TT and FF. Seven
were ICG enables at the far end of a 19-load net driven by a BUFx16f
across 88 um (worst ``_114906__clone34/ENA``, 0.3604 ns), and six were
OA21 inputs on a 24-load net (0.3278 ns). The clock check read
``link_up_pclk/CLK`` at 60.759 ps at TT against 60 ps, the farthest sink of
a pclk leaf net 30 um from its BUFx16f.

Cause
-----

The ECO's setup session repairs slew on estimated wires, and its route then
laid these nets on longer paths. The threshold-voltage step swaps the driver
of each net still over the limit to SLVT (four in that run), but these
drivers were already the largest buffers, and the far loads stayed over.
Both data nets had 165 and 212 ps of setup slack, so no setup repair came
near them, and the flow read no clock slew at TT on the routed database.

Fix
---

Stage ``5_3_10`` (``flow/eco_slew.tcl``) runs between the flop swaps and
the final database, in two sessions:

- The clock session reads every register and macro clock pin at TT and gives
  each sink over 58 ps, 2 ps inside sign-off's limit, a BUFx4 clock buffer a
  third of the way from its leaf buffer.
- The data session reads every data pin at SS in gen5 with the scan ports
  free, as sign-off counts them, gives the loads over the Liberty limit a
  BUFx6f at their centroid, legalizes the new cells, routes every net
  without wires, and fails if any pin is still over.

Run
---

We ran ``make signoff`` on a fresh clone of f18cb5a, which holds the RTL,
flow and constraints of 290a06b with the slew stage added (run
``clean_f18cb5a``, 8 threads on cores 7 to 14, from 06:25 UTC). Every stage
up to the flop swaps repeated ``clean_290a06b`` line for line: global route
+1.8 ps at SS with no overflow, 26,165 violations after the first detailed
route iteration and 0 at the end, the same 306 and 4 hold cells, the same
ECO route of 4,145 nets without a DRT-1231 stop, and +3.4 ps after the
threshold-voltage step with 13 pins still over the slew limit. The slew
stage then printed::

    eco_slew: TT clock before, setup 107.4 ps, hold 14.9 ps, 1 pins over the slew limit, worst 60.8 ps
    eco_slew: clknet_leaf_7_pclk, 1 loads on eco_clock_net024147 at 195.2 18.9 um
    eco_slew: SS data before, setup 3.4 ps, hold 23.1 ps, 13 pins over the slew limit, worst 360.4 ps
    eco_slew: net19749, 7 loads on eco_data_net024148 at 163.9 27.8 um
    eco_slew: net12015, 6 loads on eco_data_net124149 at 203.3 12.4 um
    eco_slew: 6 nets without wires
    eco_slew: SS data after, setup 3.4 ps, hold 23.1 ps, 0 pins over the slew limit, worst 0.0 ps

Its detailed route of the six nets went from 106 violations to 0 in four
iterations, and the stage took 15 minutes. The final database was written
at 09:08 UTC, and ``signoff run --record`` within ``make signoff`` gave::

    SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off of the two final databases (gen5 unless named; runs table
``clean_290a06b_signoff`` and ``clean_f18cb5a_signoff``):

=======================================  =========================  ==========================
figure                                   ``clean_290a06b``          ``clean_f18cb5a``
=======================================  =========================  ==========================
pins over the slew limit, SS             13 (worst 0.3604 ns)       0 (worst 0.3139 ns)
pins over the slew limit, TT and FF      7                          0 (worst 0.2889, 0.2924 ns)
clock slew at TT, worst clock pin        60.759 ps                  29.9 ps
setup at SS                              +3.4 ps                    +3.4 ps
hold at FF                               +8.0 ps                    +7.2 ps
IR drop VDD, VSS                         1.10%, 0.95%               1.10%, 0.95%
power, workload at TT                    178.3 mW                   178.3 mW
pulse with SDF at SS, shortest phase     0.4982 ns                  0.4981 ns
verdict                                  FAIL: clocks, electrical   OPEN: mutants
=======================================  =========================  ==========================

Hold at FF fell from +8.0 to +7.2 ps, on a scan path from
``u_pipe_tx.read_data[250]`` to ``u_pipe_tx.read_data[231]``, whose capture
flop's clock gate (``u_pipe_tx.u_read_gate.u_icg_clone36``) hangs on
``clknet_leaf_7_pclk``, the leaf net that the clock session changed. The
stage reads setup and slew but not hold at FF, so sign-off is the only
check of that corner after it.

The project's own layout scripts, run by hand on the final database beside
the sign-off (``own_layout_f18cb5a``), pass except the listed pulse with SDF.
The serial pass of ``make signoff`` over the same scripts ended at 10:48
UTC and failed on ``rate_change_pulse_sdf`` (0.4981 ns) and
``same_rate_sweep_late`` alone, both listed in ``signoff/pending``. The
clock, shares, scan-shift, four-state, views and flush checks, the pulse on
RTL and without delays, the one-slot bench, the sweep's isolated, quiet,
dllp and pair parts, the 87 proofs of ``tests/equiv`` and every bad case
passed (``own_make_clean_f18cb5a``).

