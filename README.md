Chert-DLL
=========

Chert-DLL is the PCIe Gen5 x8 data link layer of one port of a 128-lane
switch. It forwards TLPs cut-through between the PHY's 256-bit PIPE interface
on the south edge and the crossbar on the north edge, checks the sequence
number and LCRC of up to two TLPs per beat on receive, restamps and
regenerates them on transmit, keeps a 16 KB replay buffer, exchanges Ack, Nak
and flow-control DLLPs, and has an AXI4-Lite register port on the west edge.
It is one flat level, `chert_dll`, built in ASAP7 at a 1.125 GHz core clock
with 20 SRAM macros, for the modes `gen5`, `gen4` and `shift`.

![floorplan of the routed layout](runs/floorplan.png)

The picture is the final database (`6_final.odb`) of run `clean_6281d1a`,
the last layout run that reached a final database (the run of the present
RTL, `clean_cf7ae28`, had not), drawn by
`flow/floorplan_image.tcl` (the script of `make image-floorplan`) with
wires and fill hidden and standard cells coloured by unit. The picture of
the release 1.7 layout is `runs/floorplan.png` at 4669f14, and that of
release 1.8 at ee71bec. The eight
replay RAMs stand at the east end and the twelve
FIFO register files along the south edge, RX in the west and TX in the east.
The port strips are the dark bands along the north edge and between the
register files, PIPE pins are on the south edge, fabric pins on the north
edge and AXI pins on the west edge. Synthesis flattens the design, so only
flops and the drivers of named wires keep a unit name, and every other cell
is drawn in the unit of the nearest named cell in the netlist.

Main after release 1.8 repairs three faults found at the ports (design
review, Faults found at the ports after release 1.8): a due UpdateFC passed
by new TLPs while credits keep changing (Q1), a crossbar gap after a TLP's
second beat that put that beat over the egress bound behind the hold (Q2),
and an Ack one cycle late when its TLP was accepted in the cycle that the
Ack before it was taken (Q3). Each has a testbench check that fails on the
release RTL: `update_fc_every_cycle` in `replay` and in
`scripts/one_slot_bench.sh` (Q1), `second_beat_gap` in `idle_latency` (Q2),
and the order rule in the same-rate sweep's dllp part (Q3). The flow
changed in three places: ABC splits fanouts over 32 instead of 10, which
brings the start utilization to 53.8% on the fixed outline (the floorplan
check passes, and the `floorplan_utilization` row is gone), M8 power pairs
come every 5.4 um instead of 10.8 um, and the two pclk mux gates stay RVT to
shorten the rise-fall difference at the mux output. A `make signoff` on a
fresh clone of 068bafe (run `clean_068bafe`) gave `SIGNOFF OPEN chert_dll
(not signed off): 26 passed; open: mutants`, with setup +7.5 ps at SS, hold
+8.0 ps at FF, no pin over the slew limit and IR drop 1.10% on VDD
(`clean_068bafe_signoff`), and its own pass failed only on the listed rows
`rate_change_pulse_sdf` (0.4980 ns) and `same_rate_sweep`
(`own_make_clean_068bafe`). Its ECO route step had stopped at once in
`grt::have_routes` (`map::at`) on a route input whose unrouted nets all have
guides, so the flow now counts the guides in the database (3fab1de), and
the run went on from its routed database on a checkout of 3fab1de, whose
design and flow differ from 068bafe only there (`clean_068bafe_eco_first`,
`clean_068bafe_eco`).

Main then replaces the egress hold (design review, Q4): the first word of a
TLP waits as long as its first two words meet the egress bound, two cycles
in the read register at most, where the hold of 068bafe let it wait one.
The same-rate sweep's isolated and back-to-back parts then run no TLP dry
and put no judged beat over the bound at either rate (`sweep_6281d1a`),
where 068bafe ran 101 and 105 of 20,160 isolated TLPs dry at Gen5 and 34
and 36 of 40,320 at Gen4, so the `same_rate_sweep` row is gone from
`signoff/pending`. A `make signoff` on a fresh clone of 6281d1a (run
`clean_6281d1a`, 8 threads on cores 7 to 14, from 21:22 UTC) gave `SIGNOFF OPEN
chert_dll (not signed off): 26 passed; open: mutants` in gen5, gen4 and
shift (`clean_6281d1a_signoff`): start utilization 53.7%, global route with
no overflow and setup -6.1 ps at SS (`clean_6281d1a_grt`), 0 violations
after the detailed route, the ECO route's second attempt (the first stopped
on DRT-1231) and the recheck route, setup +7.3 ps at SS, hold +8.0 ps at FF,
no pin over the slew limit, IR drop 1.10% on VDD and 0.94% on VSS. The
project's own layout and RTL scripts, run by hand beside the sign-off, pass
but the listed pulse with SDF (0.4979 ns) (`own_layout_clean_6281d1a`,
`own_rest_clean_6281d1a`, `own_rtl_6281d1a`). The serial pass of `make
signoff` over them gave the same results up to `check_views`, the same-rate
sweep and the 87 proofs included, and was stopped there to end the session
(`own_make_clean_6281d1a`). Short excerpts of its reports are in
`runs/clean_6281d1a_excerpts.rst`, written by `runs/make_excerpts.sh`. The targets table gives the
figures of this run where no later run is named.

Main then mends the egress latency after a TLP that left its STP in the
open row (design review, B1), which a new part of the same-rate sweep had
found on 6281d1a: 114 of 35,064 judged first beats over the bound at Gen5
and 204 to 212 of 70,128 at Gen4, up to 1.65 ns (`sweep_pair_6281d1a`). On a
quiet link `tx_gen` now closes a row that holds an STP with a skip marker
once it has gone out, so the next TLP starts in a new row at its own DW
offset, and a first row that still waits sends its wait with the row, as
the kind of its open STP in the FIFO mark, so that `pipe_tx` takes it off
the hold allowance (plan, Hold rule). The pair part, now one of the parts
that `make signoff` runs, puts no judged beat over the bound and runs no
TLP dry at either rate and seed, and the isolated, quiet, dllp and late
parts give the same figures as on 6281d1a (`sweep_0802e0e`); the bench
passes with line rate 99.28% and 808 idle DWs in the packing step (840
before), and the one-slot bench passes (`bench_0802e0e`,
`one_slot_0802e0e`). A `make signoff` on a fresh clone of b040fcd was
stopped in its detailed route when `tx_gen_start_room` failed on the row
close: the close could move the row on while a run with an STP still waited
beside it, let in against the replay buffer room of the row before, so the
close now waits for such a run (cf7ae28; `room_proofs_cf7ae28`). A `make
signoff` on a fresh clone of cf7ae28 (run `clean_cf7ae28`, 8 threads on
cores 7 to 14) started at 07:04 UTC. On cf7ae28 the sweep and the bench
repeat every figure above (`sweep_cf7ae28`, `bench_cf7ae28`).

**Release 1.8 is not signed off. The sign-off command gives `SIGNOFF OPEN`
in gen5, gen4 and shift: every check passes but the mutants check, whose
own equivalence search leaves survivors that proofs show change no output
(a tool row in `signoff/pending`). Three of the specification's targets
that the project's own scripts check are missed: the rate-change pulse,
same-rate underruns and the start utilization.** The figures of this
release come from one `make signoff` on a fresh clone of commit c6c07db
(run `clean_c6c07db`, 8 threads on cores 7 to 14), which ran without a stop
from 14:52 to 22:07 UTC, its sign-off ending at 20:57 (record Release run:
clean run of c6c07db in `runs/closure.rst`, report excerpts in
`runs/clean_63f2ad3_excerpts.rst`). The release commit holds the design,
flow and checks of c6c07db and adds the run's records, these notes and the
rows of `signoff/pending` brought to the run's figures. `signoff run` within
that `make signoff` gave `SIGNOFF OPEN chert_dll (not signed off): 26
passed; open: mutants`, and recorded the same figures as the resumed run
before it (`runs/signoff.csv`). Setup, output setup and hold are met in
every mode at SS, TT and FF (setup +9.4 ps at SS, hold +8.0 ps at FF), no
pin is over the slew limit at any corner, and the routing, drc, lvs, ir,
rtl, equiv, gatesim, bench and coverage checks pass. The project's own
layout scripts were run by hand on the run's database beside its sign-off
(`own_layout_clean_c6c07db`, `own_rest_clean_c6c07db`): the clock, shares,
scan-shift, views and four-state checks, the eight bad views, the flush
check, the other bad cases and the rate-change pulse without delays pass,
and the pulse with SDF fails as listed (0.4965 ns). The serial pass of
`make signoff` over its own scripts gave the same results, and also passed
the 87 proofs of `tests/equiv` (76 cases fail as they must) and the
one-slot bench, and failed the same-rate sweep as listed. `make signoff`
ended at 22:07 UTC, failing on `rate_change_pulse_sdf` and
`same_rate_sweep` alone, both listed in `signoff/pending`
(`own_make_clean_c6c07db`).

Release 1.8 repairs the egress fault of release 1.7 and seven faults that
simulation at the ports found in the release 1.7 RTL (design review, Faults
found at the ports after release 1.7): an Ack one cycle after the TLP that
it covers (P1), UpdateFC types starved by a lower type and due DLLPs passed
by new TLPs (P2), TLPs offered whole that ran the TX FIFO dry (P3), DLLPs
that cost two TLP starts each with one slot (P4), InitFC bursts after a
Recovery (P5), no UpdateFC on entry to Active for the type of the last
InitFC2 (P6) and a counter event lost at a link reset (P7). Each repair has
a testbench check that fails on the release 1.7 RTL: the link partner's
DLLP rules in every run and the steps `dllp_order` and `dl_init` at the
ends of the `replay` and `reset_pipe` runs (P1, P2, P5, P6), the whole-TLP
step of `cut_through` and `scripts/one_slot_bench.sh` (P3, P4), and the
link reset sweep of `reset_core` (P7). `make signoff` fails when a flat
session of the views check fails, and CI's floorplan check reads the
router's layer ranges. The repairs raised the start utilization of release
1.8 to 54.2%, over the 53% target by more than the floorplan check's point
of tolerance, with the outline fixed at RTL freeze.

The run repeats the layout run of the same design and flow that began on
63f2ad3 (`clean_63f2ad3`) and was finished over later sessions from its
databases (`resumed_c6c07db`, record Layout run of the repairs after
release 1.7): global route read setup -7.7 ps at SS with no overflow in
both, the ECO route stopped with DRT-1231 at the same two pins and routed
from the guides at its third attempt, every ECO session read the same
figures, and the final database has the same setup, hold, cells and
checks. Setup at SS is +9.4 ps only after the last ECO stage swapped nine
cells to SLVT, and hold at FF is the recheck round's 8 ps margin (open
items).

The fault of release 1.7: a TLP that keeps its fabric DW offset on a quiet
link and is then nullified lets packing roll back behind the skip marker in
front of it, so a 5-DW TLP and the STP of the next TLP can share that
replay buffer row with the marker. After a Nak that covers them, the replay
resends the 5-DW TLP and drops the next one, and every later replay drops
it again (design review, Three packet starts in a replay buffer row).
Releases 1.0 to 1.7 carry it, and release 1.8 fixes it. A chip team that
holds a release 1.7 netlist avoids it if the crossbar never nullifies a TLP
whose STP lies at fabric DW 1 or 2.

Release 1.7 (4669f14, run `clean_f140a1f`, record Release run: clean run
of f140a1f, excerpts in `runs/release_run_excerpts.rst`) gave `SIGNOFF
PASS`, with setup +8.0 ps at SS and hold +8.0 ps at FF, and missed the
rate-change pulse and the same-rate sweep as release 1.8 does. Release 1.6
(18b0aba, run `clean_00c959f`), release 1.5 (04c8ecd, run
`clean_1d432fe`), release 1.4 (74800b4, run `clean_3f30af9`), release 1.3
(ea2a0f8, run `clean_d0e8212`), release 1.2 (6902145, run `clean_6f6178e`)
and release 1.1 (f5f5114, run `clean_2299cf4`) also passed sign-off;
release 1.0 (2c31ad8, run `clean_22cc6c6`) did not pass.

Targets and results
-------------------

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, extracted routed layout | WNS >= 0 | met in gen5, gen4 and shift at every corner (+7.3 ps in gen5 and gen4 at SS, `u_tx_gen.run_first[0]` to `u_tx_gen.em_data[252]`; +89.4 ps in shift) | signoff on `clean_6281d1a_final`, 6281d1a |
| hold, extracted routed layout | >= 0 | met in every mode at SS, TT and FF (worst +8.0 ps at FF, `u_rx_parse.b_ordered_set` to `u_rx_parse.a_data[190]`; +22.4 ps at SS) | as above |
| output setup at SS | >= 0 | met (+25.5 ps, `pipe_tx_data[90]`) | as above |
| port-register skew | 5% of the period or 30 ps | passes at every corner (clk_core 16.4 ps against 44.4 ps, pclk 34.4 ps against 50 ps at SS) | as above |
| clock slew at TT | 60 ps | 46.0 ps | as above |
| slew at SS, TT, FF | 0.32 ns | met in every mode and corner (worst 0.2886 ns at SS, 0.2569 ns at FF) | as above |
| clock-input buffers, tree on every clock pin | every clock input buffered | passes (12,060 clock pins) | as above |
| global-route overflow | none | 0 | `clean_6281d1a_grt`, 6281d1a |
| detailed-route markers | none | 0 after the detailed route, the ECO route (second attempt, after a DRT-1231 stop) and the recheck route | `clean_6281d1a_route`, `clean_6281d1a_eco`, 6281d1a |
| DRC, LVS, IR drop (2.5% per rail) | pass | pass (IR 1.10% VDD, 0.94% VSS) | signoff on `clean_6281d1a_final`, 6281d1a |
| rtl against the netlist, equivalence, gate-level simulation | pass | pass | as above |
| insertion delay at SS, routed | clk_core 350, pclk 350, clk_cfg 420 ps | 290.6, 308.4, 295.5 ps | `scripts/check_clocks.tcl` on the final database of `clean_6281d1a`, 6281d1a |
| skew at SS, routed | 80 ps | clk_core 53.3, pclk 77.8, clk_cfg 12.6 ps in gen5 (pclk 77.8 ps in gen4), macro pins included | as above |
| placed instances | about 48,000 planned | 84,097 standard cells routed, 66,899 synthesized; the plan's size is corrected | `scripts/check_shares.tcl` on the final database of `clean_6281d1a`, 6281d1a |
| macros | 20, 6,844 um2 | 20, 6,843.65 um2 | as above |
| outline | 53% start, 1.6:1, long edges north and south | core 218.16 x 136.62 um (1.597:1), 53.7% at the start, 64.0% placed | `scripts/check_floorplan.tcl` on the placed database and `scripts/check_shares.tcl` on the final database of `clean_6281d1a`, 6281d1a |
| SLVT share | at most 35% of cells | 7.7% (6,514 of 84,097) | as above |
| power, workload | estimate | 177.8 mW | signoff on `clean_6281d1a_final`, 6281d1a |
| `SLOTS` | 1 to 2 | 2 (1 falls to about 71% of line rate) | plan, Size |
| line rate, minimum-size TLPs both ways | at least 99% | 99.28% (`FIGURE line_rate_pct`) | bench `workload` in signoff on `clean_6281d1a_final`, 6281d1a |
| ingress latency | 3 pclk + 8 clk_core per beat | held on every uncontended beat of every bench run | bench, 310af8c |
| egress latency | 5 clk_core + 8 pclk per beat | held in every bench run, `second_beat_gap` included, and on every judged beat of the same-rate sweep's isolated, pair and back-to-back parts, the worst on the bound (12.445 ns at Gen5 and 20.445 ns at Gen4 with the testbench's 889 ps clk_core; the pair part, each TLP 112 cycles after a 5-DW TLP, put 114 first beats at Gen5 and 204 to 212 at Gen4 over it on 6281d1a); the late part puts 79 to 164 first beats whose second word came late over it (open items) | bench in `bench_cf7ae28`; `scripts/same_rate_sweep.sh` in `sweep_cf7ae28`, cf7ae28 |
| no underrun from a same-rate source | none | met on the gap pattern: no isolated TLP runs dry, alone or 112 cycles after a 5-DW TLP (20,160 at Gen5, 40,320 at Gen4, seeds 1 and 2; 101, 105, 34 and 36 isolated on 068bafe) and no TLP of 100 to 1,029 DWs back to back, with and without DLLP traffic; with each beat up to two pclk cycles late, 630 and 599 isolated TLPs run dry at Gen5 and 311 and 312 at Gen4 (open items) | `scripts/same_rate_sweep.sh` (also `--parts late`) in `sweep_cf7ae28`, cf7ae28 |
| rate change Gen5, Gen4, Gen5 | no TLP lost, duplicated or misnumbered | bench `rate_change` passes on RTL and both netlists (gatesim) | signoff on `clean_6281d1a_final`, 6281d1a |
| pclk phase at the mux output | none under 500 ps | missed (open): routed netlist with SDF at SS, 10 fs resolution, 1,378 phases short, shortest 0.4979 ns; RTL and routed netlist without delays 0.500 ns | `scripts/rate_change_pulse.sh` on the final database of `clean_6281d1a` and on the RTL of 6281d1a |
| testbench, coverage and mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; lines 99.5%, branches 98.5%; mutants 25 of 30 (open on its tool row) and 20 of 20 | signoff on `clean_6281d1a_final`, 6281d1a |
| mutant survivors | killed or proved equivalent | 5 of 5 answered: a bench step and proofs, `tx_gen.sv:772` and `tx_mux.sv:296` (`tx_gen.sv:768` and `tx_mux.sv:284` in release 1.8) proved equal by miters against mutated copies written from the present RTL by `tests/cases/mutant_copies.sh`, and `pipe_tx.sv:277` (`pipe_tx.sv:256` in release 1.8) proved equivalent under stated assumptions (open items) | `tests/equiv/run.sh` in `equiv_5870ca1` (87 proofs pass, 76 cases fail as they must); the mutants check in `ci_b040fcd` |
| four-state simulation | no control output unknown after reset | 30 control outputs known | `scripts/four_state.sh` in `own_rtl_6281d1a` |
| scan shift through every chain | every chain shifts | 16 chains shift on the routed netlist | `scripts/scan_shift.sh` on the final database of `clean_6281d1a`, 6281d1a |
| protocol models | pass, each under five minutes | all pass, the longest run 202 s (replay pipeline 14 s, with the DLLP hole) | `make -C model THREADS=2`, a900994 |

The macros have typical views only, with a 10% derate at every corner, so
every timing figure is an estimate. The flat level is the only hardened
level, so its timing is the flat timing.

Building and testing
--------------------

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME`,
and the sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from a full `signoff run signoff/chert_dll.toml` signs the
block off. The protocol models need Debian's `rumur` package.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/chert_dll.toml --only lock,design,bench,mutants,coverage

CI then runs the flow through global placement (`make ci-place`), which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, `signoff run --early` on the placed
database in all three modes, `scripts/check_floorplan.tcl` with its bad
cases in `tests/cases/floorplan/` (the router's signal and clock layer
ranges included), and `scripts/one_slot_bench.sh`, the testbench built with
`SLOTS` = 1 (whole TLPs that must not run dry, the one-slot fill of
minimum-size TLPs against 68% of the link, and the UpdateFC order while
credits change in every cycle).

Flow stages, each with its own checkpoint under `build/chert_dll/`:

    make synth        # Yosys, 1_synth.v
    make floorplan    # macros, pins, port strips, taps, power grid, scan swap
    make place        # timing-driven placement, scan stitch, repair, legalization
    make timing       # placed timing in gen5, gen4 and shift
    make cts          # clock trees (4_1_tree), setup repair (4_2_setup), hold in gen5 and shift at FF then SS (4_cts)
    make global_route # global route, setup repair on its parasitics, slew repair
    make detail_route # fill, detailed route, antenna check
    make eco          # hold at FF, then slew and setup at SS, on extracted parasitics; changed nets routed again; hold at FF checked again and routed; SLVT swaps on short paths, then on their capture flops (`flow/eco_flop.tcl`)
    make final gds    # 6_final.odb, DEF, netlist, SPEF, and the GDS through KLayout
    make handoff      # LEF, Liberty and SPEF per corner, netlists, SDC, pin order, runs table
    make signoff      # all of the above, signoff run, and the project's own scripts
    make image        # the placed layout picture
    make image-floorplan  # the final layout with cells coloured by unit, wires and fill hidden
    make -C model     # Murphi models of the Ack/Nak link and the replay pipeline

`make signoff` runs every check even after one fails, and fails at the end
if any did. Its own scripts are `scripts/check_clocks.tcl` (insertion and
skew per domain), `scripts/check_shares.tcl` (SLVT share, utilization,
outline), `scripts/scan_shift.sh`, `scripts/four_state.sh`,
`scripts/rate_change_pulse.sh` (RTL, routed netlist with SDF, routed netlist
without delays), `scripts/one_slot_bench.sh`, `scripts/same_rate_sweep.sh`
(the egress bound and underruns over same-rate TLPs),
`scripts/check_views.sh` and `scripts/check_views.tcl` (every hand-off view
read back against the database and flat timing, failing when any session
fails), `tests/equiv/run.sh` (the proofs behind equivalent mutants) and
`tests/cases/flush_dip.sh` (the bounded check of the TX FIFO flush and
`pipe_dl_down` after a short Inactive dip), each with its bad cases under
`tests/cases/`. The SDC sets
no clock-path slew limit, so the clock slew check of `check_clocks.tcl`
reports that it does not apply.

RTL freeze
----------

The RTL was frozen at commit 6b56e18. Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/`. Four have been made
since. `pipe_tx` applies the egress hold as a last DW mask (db723ac), for
the worst setup path of `clean_ac17751`, and a Yosys induction run shows the
old and new module equal (record Closure by class). A first word bound for
the second beat before the data-valid gap is no longer held for a word count
when the FIFO held two words a cycle before its load (1239446), because the
same-rate sweep put 21 beats over the egress bound there (design review,
Slot 62 release). `tx_fifo` runs its flush as a four-phase handshake and
`dllp` holds `pipe_dl_down` until its port value has come back into
`clk_core` (56dddfd), because the bounded check of a short Inactive dip
during a rate change failed (design review, TX FIFO flush after a short
Inactive dip; record Flush handshake and pipe_dl_down after a short Inactive
dip). `tx_mux` asks a replay for a DLLP slot only with `fifo_room` high and
`tx_fifo` keeps seven words of room in place of six, because a proof showed
that an urgent DLLP during a replay could put a seventh word into a full FIFO
(design review, TX FIFO overflow by an urgent DLLP during a replay). After
release 1.7, `tx_gen` changed for the egress fault of that release (design
review, Three packet starts in a replay buffer row), and `dllp`, `tx_gen`,
`tx_mux`, `regs` and `clk_cfg_gate` for faults P1 to P7, each shown by a
testbench check that fails on the release RTL (design review, Faults found
at the ports after release 1.7). After release 1.8, `dllp`, `tx_mux` and
`pipe_tx` changed for faults Q1 to Q4, the first two shown by testbench
checks that fail on the release RTL and the last two by the same-rate sweep
(design review, Faults found at the ports after release 1.8). The outline is
fixed with it: die 220.32 x 138.78 um (30,576 um2), core 218.16 x 136.62 um
(29,805 um2).

`scripts/rate_change_pulse.sh` runs the Gen5 to Gen4 to Gen5 switch and
measures every phase at the pclk mux's output gate (`u_clk_pclk_mux.u_or`);
`tests/cases/clk_pclk_mux_no_sync.sv` is the bad mux on which it fails.

`build/` is a link to a folder outside the checkout, made by hand.

`.ci/run` runs the RTL checks beside the flow to global placement and the
early sign-off beside the floorplan check. From a fresh clone of 6788324,
the release's design and CI without its records, it passed with an empty
HOME in 1,070 s on 3 cores (run `ci_6788324`), and from a fresh clone of
3c86e3d, the same CI on main, in 1,025 s on 7 cores (`ci_3c86e3d`). With its
steps one after another it took 1,408 s on 8 cores (`ci_0d4d4c0`). From a
fresh clone of 260e584, main with the repairs after release 1.7, it passed
in 1,167 s on 7 cores, with the start utilization and the mutants open on
their rows in `signoff/pending` (`ci_260e584`), and from a fresh clone of
bace068, which adds only records, in 1,102 s (`ci_bace068`). From a fresh
clone of c6c07db, the design and flow of the layout run of main's repairs,
it passed in 1,097 s on 6 cores (`ci_c6c07db`), and from a fresh clone of
477fae4, which adds only records, in 1,139 s (`ci_477fae4`), and from a
fresh clone of the release 1.8 commit ee71bec in 1,173 s on 7 cores
(`ci_ee71bec`). From a fresh clone of a5f9151, main with the repairs after
release 1.8, it passed in 1,508 s on 7 cores shared with the proofs and a
layout run (`ci_a5f9151`). From a fresh clone of b040fcd it passed in
1,272 s on 7 cores beside a layout run (`ci_b040fcd`), and from a fresh
clone of 1fa6130, with the RTL of cf7ae28, in 1,505 s on 7 cores beside the
layout run `clean_cf7ae28` (`ci_1fa6130`), over the 20 minutes that CI aims
at. CI does not run the proofs in `tests/equiv`.

Contents
--------

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the behavioural models of the two macros |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the Ack/Nak protocol and the replay pipeline |
| `constraints/` | SDC for `gen5`, `gen4` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review, the testbench plan, the models, the integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `tests/equiv/` | proofs that mutants which the bench can't kill are equivalent |

Closed items
------------

- Specification, interface, integration notes and design review table
  (R1 to R10, S1 to S5, A1 to A5, B1 to B7), in `doc/`.
- Full-size RTL with `SLOTS` = 2, all 20 macros behind wrappers, frozen at
  6b56e18; the testbench passes 12 of 12 runs with coverage and the mutant
  bars (commit 310af8c).
- Design review B6: a duplicate TLP is answered with an Ack and a Nak goes
  out once per NAK_SCHEDULED, so a lost Nak no longer rolls the partner's
  REPLAY_NUM over (model `dll_link_nak_again` fails on the old rule; the
  bench's lost-Nak step passes, and fails on the old rule).
- `idle_latency` at seeds 1 to 12 (8 of 12 failed before commit 69225f2).
- Placement at 1.125 GHz on the designed floorplan, clock trees built to the
  plan's structure (Clocks and modes, Clock tree), setup and hold repaired
  one corner a session.
- Scan chains stitched (16 chains) and flushed in simulation; four-state
  simulation passes.
- CI from a fresh clone with an empty HOME, coverage included.
- Sign-off checks that failed on the first pass and now pass: rtl (every
  flop keeps an RTL partner, commit 0f6c334; full proof), drc and ir (grid
  of commit b34e5b7; IR within 2.5% on both rails), structure and crossings
  (entries of commit 2f021af); in `clean_ac17751` also port-register skew,
  clock slew and the load limit.
- Global route: the replay RAM rows on the register-file row (commit
  42375dc), and M6 kept at full capacity over them (commit 5ef3b20), which
  took setup after global route from -644 to -75 ps before repair and the
  routed hold at FF from -225.0 to -5.9 ps (record Routing capacity).
- Scan flops may be sized by the repairs (commit ac17751); the PHY-clocked
  flops stand beside the pclk mux; the scan outputs have port buffers.
- One uninterrupted `make signoff` from a clean checkout (`clean_4519fb7`,
  then `clean_ac17751`).
- CI in 1,206 s on 8 threads, under the 20-minute aim.
- In `clean_622645d`: setup and output setup met in every mode; hold met in
  gen5 and gen4; every clock input buffered at its pin, with the pclk mux
  flops behind the PHY clock buffers; 0 detailed-route markers after the
  replay RAM rows were set two M4 tracks apart; slew pins 102 to 3.
- The flow reads hold as sign-off does (shift -237.9 ps in the flow against
  -48.6 ps in sign-off before), repairs hold in gen5 and shift, and builds
  the scan_en fan-out as a buffer tree.
- The sdc check passes in every mode with the specification's 10 ns bound
  for clk_cfg in shift.
- The hand-off views are read back by `scripts/check_views.tcl`, which found
  and led to fixes of missing PIPE and AXI arcs and short LEF obstructions.
- Every protocol model runs within five minutes, the DLLP hole included.
- In the run of release 1.0 (`clean_22cc6c6`): setup, output setup and hold met in
  every mode and corner; clock slew, port-register skew and the clock trees
  pass; the project's clock check passes at every corner (clk_core 341.3 /
  71.7 ps insertion / skew at SS); 0 markers after the detailed route and
  after the ECO route; the ECO stage ran without a stop and ends with a
  session that swaps short data paths to SLVT without routing.
- The same-rate sweep puts no beat over the egress bound.
- The hand-off SDC reads in any Tcl timer without the sign-off command's
  SDC helper, and the views check fails an SDC that sources anything outside
  the hand-off folder.
- In the release run `clean_2299cf4`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`. The last ECO session swaps the
  driver of each net over the slew limit to SLVT, which cleared the three
  slew pins of release 1.0. The SLVT clock tree passes the project's clock
  check with margin (clk_core 304.1 / 63.4 ps at SS), where the LVT tree read
  349.8 / 83.4 ps in the run of 00df04c and failed its skew.
- `flow/final.tcl` reads the SDC after the SPEF (after the release), so its
  own summary counts the port budgets from references found with wires. On
  the release run's ECO database it wrote the same DEF, netlist and SPEF,
  and a gen5 summary equal to that of `make timing-final` (record Final
  summary after the release).
- The ECO's route attempts run in sessions of their own. A second detailed
  route in the same session after a DRT-1231 stop ended at 1,851 markers;
  in its own session it reached 0 (record ECO stops in the runs of fcd1f8a
  and 20c04b3). Buffer removal is out of the ECO's setup session, whose route
  merge stopped a run with GRT-0703.
- In the release run `clean_6f6178e`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`. Slew is met at SS, TT and FF
  (worst 0.267 ns at FF, against 0.3385 ns in the run of 4823a4b), because
  placement now splits nets of more than 32 loads. The detailed route ended
  at 0 markers with the receive pins placed by register file, where the runs
  of c74442b and c55f57d kept 16 and 134 by `u_rx_fifo.g_bank[3]`. Setup
  met by 13.6 ps with the hold guard of 220 ps at FF, where the run of
  b65a6be missed by 0.51 ps (record Receive pins by register file, and a
  fanout limit at placement).
- In the release run `clean_d0e8212`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`, with hold at FF at +8.0 ps in
  every mode where release 1.2 had +0.94 ps in shift. The ECO's hold margin
  is 8 ps, and a recheck round at FF on the routed result mends what the
  estimates of earlier sessions hid (shift +3.4 to +8.0 ps in that run).
- In the release run `clean_3f30af9`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`, with the M5 straps every
  2.7 um. IR drop 1.44% on VDD and 1.06% on VSS, where release 1.3 read
  2.09% and 1.26% (record M5 straps every 2.7 um).
- In the release run `clean_1d432fe`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`, with the replay fix for a Nak
  in the last cycle of a replay. The bad-view cases catch 7 of 7, so the
  `views_cases` row of release 1.4 is closed.
- In the release run `clean_00c959f`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`, and the project's clock check
  passes at every corner with the own pclk trunk (pclk 66.2 ps at SS, where
  release 1.5 read 81.6 ps), so the `clocks_pclk_skew` row is closed.
- In the release run `clean_f140a1f`: `SIGNOFF PASS` in gen5, gen4 and
  shift from one uninterrupted `make signoff`, with hold at FF at +8.0 ps
  in every mode and no DRT-1231 stop in any route attempt. Its databases
  from global placement to global route are byte-identical to those of two
  earlier runs from the same floorplan, so the flow repeats there.
- In release 1.8 (RTL of 63f2ad3): faults P1
  to P7 and the egress fault of release 1.7 fixed, each with a testbench
  check that fails on the release RTL (twelve runs pass on 63f2ad3, one-slot
  bench passes, fill 71.04%); the flat views sessions and the router's layer
  ranges checked, each failing on its bad case; mutant `tx_mux.sv:284`
  proved equivalent (`equiv_d7c399c`); CI passed in 1,167 s on 7 cores
  (`ci_260e584`).
- In the release run `clean_c6c07db`: the repairs after release 1.7 laid
  out and through sign-off in every mode, open only on the mutants tool
  row, with setup at
  SS +9.4 ps after the scripted SLVT swaps of stage `5_3_9_flop`, and the
  whole flow, the ECO and its DRT-1231 stops included, repeats a run from
  an earlier session figure for figure at 8 threads.

Open items
----------

What is open, with the figure and the run of each. Rows whose key has a
colon are sign-off items in `signoff/pending`; the others are the project's
own.

- Release 1.8 is not signed off: its release run `clean_c6c07db` is
  `SIGNOFF OPEN` on the mutants tool row below, and the same-rate sweep,
  the rate-change pulse with SDF and the start utilization fail on their
  rows. The layout run of main's repairs after release 1.8,
  `clean_068bafe`, is `SIGNOFF OPEN` on the same tool row and fails the
  pulse and the sweep as listed. The layout run of the present design,
  `clean_6281d1a`, is `SIGNOFF OPEN` on the tool row alone, and its own
  scripts fail only on the listed pulse.
- Setup margins of release 1.8 are thin and placement decides them: +9.4 ps
  at SS only after the last ECO stage swapped nine cells to SLVT (-0.6 ps
  before it), with `fab_tx_ready` (14 levels from fabric inputs that arrive
  400 ps into the cycle) and the enables of cloned clock gates
  (`u_tx_fifo.u_wr_gate`, `u_tx_gen.g_row_dw[*].u_gate`, up to 35 levels)
  as the limiting paths. The hold sessions at FF put two or three hold
  buffers (up to 70 ps at SS) on the stems of fabric inputs that also feed
  `fab_tx_ready`, in gen5 despite the 220 ps FF setup guard and in shift.
  A netlist change as small as the delay mapping of one cone moved global
  route from -7.7 to -27.6 ps (`clean_526961d_grt`), so a new run of the
  same RTL at another thread count or netlist may not close without more
  work on these paths. At a fixed thread count the flow repeats
  (`clean_c6c07db` against `clean_63f2ad3` and `resumed_c6c07db`).
- `chert_dll:mutants:all` (tool row, release 1.8): on 63f2ad3 the mutants
  check catches 25 of 30 against 26 (`ci_e4d63b2`, the sign-off runs of
  `resumed_c6c07db` and `clean_c6c07db`, whose RTL is the same, and
  signoff 1.6d in `mutants_c6c07db`). Two of its survivors
  change no output, and its own equivalence search does not decide either
  within about a minute: `tx_gen.sv:768`, which
  `tests/equiv/tx_gen_roll_offset_mutant.sby`, a miter of `tx_gen` against
  the mutated copy, proves equal, and `tx_mux.sv:284`, bit 4 of a held DLLP
  entry stuck at 1, a bit of the SDP token byte F0 that every DLLP carries.
  `tests/equiv/tx_mux_held_mutant.sby`, a miter of `tx_mux` against its
  mutated copy from a start of zeros, proves it equal (PDR, 12 to 15 s),
  assuming only that every DLLP on dtx carries the SDP token
  (`dllp_sdp_token`) and that `tx_gen` takes a DLLP only while `dtx_valid`
  is high (`tx_gen_slot_take`), both proved by k-induction. Each of their
  four cases fails.
- `tests/equiv/run.sh` runs `JOBS` proofs at once, and `make signoff` runs
  eight. With three at once it took 27 minutes for 83 proofs and 71 cases on
  main with the dllp repairs (`equiv_058ff6b`). `tx_gen_stream_runs` took
  803 s alone on the RTL of the egress repair (286 s before it), over the
  five minutes that each proof is held to. The whole script on d7c399c
  passed 87 proofs, and 76 cases failed as they must, in 37 minutes with
  four at once on cores shared with a layout run (`equiv_d7c399c`), where
  `tx_gen_stream_runs` took 1,102 s, `tx_fifo_edb_visible` 718 s,
  `pipe_tx_stream` 567 s and `tx_gen_start_room_rollback_history` 387 s.
  On main at 9235ad6, seven at once on seven cores, the script passed in
  25 minutes, and the same four took 1,075, 678, 413 and 383 s
  (`own_9235ad6`).
- The egress repair's limits were set by simulation, not derived: a DLLP
  group ends after five DLLPs, and the row that ends a TLP with two words
  out is hurried while the TX FIFO holds at most eight words. No proof
  covers the absence of underruns for TLPs offered whole, and more
  UpdateFCs go out than before (138 DLLP DWs in the workload window against
  82). An UpdateFC that is not part of a group is taken only while no DLLP
  is held, so new TLPs may pass it until its 64 cycles are up, which the
  interface allows. From then on it is strict, and so is every UpdateFC
  offered while one type is past its 64 cycles.
- `replay_buffer_table` assumes a table fact that is false in the cycle
  after each purge decision, so that run never sees a purge. The purge
  pointer's moves across purges, which the later `replay_buffer` groups
  take, are proved by `replay_start_order_placed` instead (testbench plan,
  mutant survivors).

- `rate_change_pulse_sdf`: 0.4965 ns at SS on the final database of
  `clean_c6c07db` (1,378 short phases, as in `resumed_c6c07db`; 0.4971 ns
  in release 1.7). The
  source clock has a 50% duty cycle, so one phase at the mux output is short
  by the path's difference between rise and fall delay whatever the output
  stage; every OR2 falls later than it rises, and three other output stages
  missed (record Closure by class). RTL and the netlist without delays read
  0.500 ns.
- Same-rate source with late beats (own, weakness): the sweep's late part,
  which `make signoff` does not run, offers the isolated TLPs with each beat
  up to two pclk cycles late. 630 and 599 of 20,160 run dry at Gen5 and 311
  and 312 of 40,320 at Gen4, and are replayed, and 150 and 164 judged beats
  at Gen5 and 79 and 91 at Gen4 are over the egress bound (worst 13.926 and
  22.615 ns), every one DW 0 of a TLP whose first word waited for a second
  word that came late, which the interface counts as contention but the
  sweep's judge does not leave out (`sweep_6281d1a`; 2,659, 2,598, 3,638
  and 3,604 dry on 068bafe). A hold that decides from what has arrived
  can't see how late later beats will be (design review, Release window of
  the failing TLPs). Design review B3 stays open.
- Replay buffer room at the row close (own, weakness): only
  `tx_gen_start_room` covers the room bound of a run held beside a row that
  the close would move on; the bench and the same-rate sweep passed on
  b040fcd, where the close did not wait for that run
  (`room_proofs_cf7ae28`).
- Egress latency margin (own, weakness): the worst judged beat of the
  same-rate sweep's isolated and pair parts sits on the egress bound
  (12.445 ns at Gen5 and 20.445 ns at Gen4 with the testbench's 889 ps
  `clk_core`, `sweep_0802e0e`), since the hold allowance uses the bound in
  full.
- Mutant `pipe_tx.sv:256` (`open_rem[10]` inverted): proved equivalent
  by 64 proofs in `tests/equiv`, each group with a case that weakens one
  fact and fails (testbench plan, mutant survivors). The stream rules are
  proved from the fabric framing through the run stage and the row stage of
  `tx_gen` and through `tx_mux` to the words written, the underrun count
  across a link reset in mid-traffic is proved, the replay path is proved
  to keep the rules given a model of the buffer contents, and the TX FIFO
  is proved to hand `pipe_tx` after each flush exactly the words taken after
  Inactive began, with no word offered while its handshake runs. Row writes
  are proved to leave the rows from the purge pointer to `wp` alone, given
  the write rule and the room rule of `tx_gen`, which are proved, nullified
  TLPs included, and those rows are proved to hold a chain of packets of
  legal lengths that ends at `wp`. Still assumed: at most two packet starts
  in a row, the purge pointer on a packet start (which needs the order of
  the start table), the table order, the LCRC values, and the crossbar's
  framing, which the interface requires. The proofs are joined by argument,
  and no tool checks the composition. The first assumption is false for the
  RTL of release 1.7 (the egress fault above). On main it is proved for the
  fixed RTL, with the purge pointer on a packet start and the start table's
  bound and order (77 proofs and 64 cases behind this mutant). Still
  assumed there: STPs of at least 5 DWs at the replay write port, which
  `tx_gen_stp_length` proves for every run loaded, the LCRC values and the
  crossbar's framing.
- A Nak whose replay request reached `replay` in the last cycle of a
  replay was lost in release 1.4 and earlier: the replay ended at the write
  pointer with the restart pending, and the unacknowledged TLPs went out
  again only when the replay timer expired (REPLAY_LIMIT, 384 pclk by
  default). Release 1.5 has the fix (0576ee6) and its bench step (b06cc5b),
  and `tests/cases/replay_end_nak_case.sh` fails on the old end as it must.
  A chip team that holds a release 1.4 netlist sees such a replay late, and
  the partner recovers through its own timer.
- The replay start table is placed in the west half of the die, away from
  the RAMs and outside the egress column of the plan (floorplan picture).
- The hand-off SDC gives each port budget's reference as a register clock
  pin found at SS; at TT and FF that pin lies up to 2.8 ps from the mean
  clock arrival (integration notes, Port budgets).
- The ECO route stops on DRT-1231 at a pin of a net that the ECO did not
  change (first attempt of the release 1.2 run, of the ECO test on its
  database and of the run of 20c04b3, where no cell within 2 um of the pin
  had moved). Every route attempt of the release 1.3 run routed at once. In
  the release 1.4 run the first two attempts stopped, one of them at a pin
  under a strap pair of the denser M5 grid, and the third, routed from the
  guides, ended at 0 markers. In the release 1.5 run the first attempt
  stopped at `u_rx_parse.b_data[145]`/SI, a cell that the ECO had not
  touched, and the second routed clean. In the release 1.6 run the first
  two attempts stopped at the SE pins of `u_rx_parse.b_data[20]`, whose nets
  all kept their wires, and `u_replay.u_table.pos_q[337]`, whose D net the
  ECO had unrouted, the third routed clean from the guides, and the recheck
  route stopped once at `rxp_data[165]`/SE. Every pin named up to release
  1.7 is a scan pin (SI or SE) of a flop. In release 1.7 no attempt stopped.
  In the runs of main's repairs the ECO route stopped at
  `u_tx_gen.ent_data[684]`/D and `u_replay.w_kind[13]`/SE and routed from
  the guides at the third attempt (70 minutes), and the recheck route
  stopped once at `u_rx_check.d1_data[42]`/SE. The uninterrupted run
  `clean_c6c07db` stopped at the same two pins, each in the router's second
  iteration (at 40% and 80% of it), after about 20 minutes each, so the stops
  repeat exactly at a fixed thread count. On the input of its first
  attempt a separate `pin_access` gives every signal pin of both flops one preferred
  access point (`drt1231_c6c07db`), so the access point is lost inside the
  router's iterations, not in pin access. The cause was not traced further.
- Hold at FF is +8.0 ps in every mode, the recheck round's margin (+5.1 ps
  in gen5 and gen4 in release 1.6). Flat timing at a top level has read
  hold inside a block 4 to 6 ps worse than the block alone, so the top
  should still time the block flat.
- In release 1.7, setup at SS is +8.0 ps, on the fabric input path from
  `fab_tx_end_dw[3]` to `fab_tx_ready`. The ECO route left +15.2 ps, and the recheck round's
  three hold cells and six nets routed again took 7.2 ps of it.
- The recheck round's own edits are estimated in its shift session and then
  checked only by sign-off (1 cell in gen5 and 2 in shift in the release
  run). The recheck sessions read the SPEF without the placement
  estimate, because with it `repair_timing` stopped with EST-0104
  (inconsistent parasitics state) on the routed ECO result. The cause in
  the estimator was not traced (record Hold checked again after the ECO
  route).
- The VDD drop is 1.44% in release 1.7 and 1.45% in the run of main's
  repairs, over the 1.25% that the plan gives the block, which leaves the
  top 1.06%. Its worst point is inside
  `u_tx_fifo.g_rf[0]`, on the register file's own rails (record M5 straps
  every 2.7 um).
- The hold repair's setup guard at FF (220 ps) keeps hold buffers off the
  paths that are critical in gen5 at SS only in the gen5 session. The FF
  session in shift, where those paths have a large setup slack, put a hold
  buffer on the stem of `fab_tx_start[1]` in the release 1.2 run, and
  `fab_tx_ready` met its budget by 13.6 ps with it (16.0 ps in the release
  1.3 run, whose stem was not inspected).
- The fanout limit at placement added about 800 buffers (1,416 in 209 nets
  against 608 in 47 in the run of 934d9db). The placement estimate's
  underrating of long nets on the lower layers, which it works around, is
  not fixed.
- The flow's stages did not repeat exactly at a fixed thread count up to
  release 1.6: the runs of ef02e73 and 22cc6c6 read +12.5 and +15.5 ps at
  global route from the same netlist and floorplan, and the runs of
  1d432fe and 00c959f differed from global placement on. The cause up to
  global route was the order of the port-strip groups (record Repeatable
  placement), and since 6869e9f runs repeat byte for byte from global
  placement to global route, the release 1.7 run included, across sessions.
  Detailed routing, the ECO and the final stages were not run twice, and the
  ECO on a given input did repeat (record ECO stops in the runs of fcd1f8a
  and 20c04b3).
