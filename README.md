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

![routed layout](runs/routed.png)

The picture is the routed layout of the clean run of ac17751: the eight
replay RAMs at the east end on the register-file row, the twelve FIFO
register files along the south edge, PIPE pins on the south edge, fabric
pins on the north edge and AXI pins on the west edge.

**Status: not signed off.** The RTL is frozen at commit 6b56e18. `make
signoff` ran without a stop from a clean checkout of commit ac17751 (run
`clean_ac17751`, record Uninterrupted clean run): the level to GDS, the
hand-off views, `signoff run` in gen5, gen4 and shift at SS, TT and FF, and
the project's own scripts. `signoff run` passed 22 checks, among them rtl,
drc, ir, lvs, equiv, gatesim on both netlists, structure and crossings.
Setup misses by 46.3 ps at SS, hold by 5.9 ps at FF in gen5 and by 48.6 ps in
shift; slew, three clock ports without a buffer, four routing markers and
the shift period of clk_cfg are open, and every failing item stands in
`signoff/pending` with its figure (checked against that run's database:
slack, clocks, electrical, routing and sdc all come out open). Only `SIGNOFF
PASS` signs the block off. An earlier uninterrupted run of 4519fb7 (`clean_4519fb7`) gave SIGNOFF OPEN
with the same 22 checks passed and much larger misses, which the Routing
capacity record traces to global routes round the replay RAMs.

Targets and results
-------------------

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, extracted routed layout | WNS >= 0 | gen5 -46.3 ps (22 endpoints, TNS -310.1 ps), gen4 -17.3 ps; TT and FF met | signoff on `clean_ac17751_final`, ac17751 |
| hold, extracted routed layout | >= 0 | gen5 and gen4 -1.2, -3.9 and -5.9 ps at SS, TT and FF; shift -48.6, -45.3 and -46.3 ps | as above |
| output setup at SS | >= 0 | -22.9 ps (`pipe_tx_data`, 10 of 638) | as above |
| port-register skew | 5% of the period or 30 ps | clk_core 28.6 ps against 44.4, pclk 20.8 ps against 50 (SS); passes at every corner | as above |
| clock slew at TT | 60 ps | 60.0 ps, passes | as above |
| global-route overflow | none | 0 | `clean_ac17751_grt` |
| detailed-route markers | none | 4 (M4 spacing at replay RAM pins) | `clean_ac17751_final` |
| DRC, LVS, IR drop (2.5% per rail) | pass | pass | signoff on `clean_ac17751_final` |
| rtl against the netlist, equivalence, gate-level simulation | pass | pass (rtl by full proof) | as above |
| insertion delay at SS, routed | clk_core 350, pclk 350, clk_cfg 420 ps | 365.0, 355.8, 393.5 ps (latest sinks are register-file clock pins) | `scripts/check_clocks.tcl` in `clean_ac17751` |
| skew at SS, routed | 80 ps | clk_core 133.4, pclk 153.7, clk_cfg 10.7 ps (macro pins included) | as above |
| placed instances | about 48,000 planned | 79,551 standard cells routed, 65,831 synthesized; the plan's size is corrected | `scripts/check_shares.tcl` in `clean_ac17751` |
| macros | 20, 6,844 um2 | 20, 6,843.65 um2 | as above |
| outline | 53% start, 1.6:1, long edges north and south | core 218.16 x 136.62 um (1.597:1), 53.1% at the start, 62.0% routed | as above |
| SLVT share | at most 35% of cells | 2.8% (2,235 of 79,551) | as above |
| power, workload | estimate | 173.0 mW | signoff on `clean_ac17751_final` |
| `SLOTS` | 1 to 2 | 2 (1 falls to about 71% of line rate) | plan, Size |
| line rate, minimum-size TLPs both ways | at least 99% | 99.26% (`FIGURE line_rate_pct`) | bench `workload` in `clean_ac17751` |
| ingress latency | 3 pclk + 8 clk_core per beat | held on every uncontended beat of every bench run | bench, 310af8c |
| egress latency | 5 clk_core + 8 pclk per beat | held in every bench run at seeds 1 to 12; a wider same-rate sweep outside the bench leaves a few beats over (see open items) | bench, 69225f2 |
| rate change Gen5, Gen4, Gen5 | no TLP lost, duplicated or misnumbered | bench `rate_change` passes on RTL and both netlists (gatesim) | signoff on `clean_ac17751_final` |
| pclk phase at the mux output | none under 500 ps | RTL and routed netlist without delays: shortest 0.500 ns; routed netlist with SDF at SS: 0.490 ns | `scripts/rate_change_pulse.sh` in `clean_ac17751` |
| testbench, coverage and mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; coverage and mutant bars pass | signoff on `clean_ac17751_final` |
| four-state simulation | no control output unknown after reset | 30 control outputs known through 256 idle cycles | `scripts/four_state.sh` in `clean_ac17751` |
| scan shift through every chain | every chain shifts | 16 chains shift on the routed netlist | `scripts/scan_shift.sh` in `clean_ac17751` |
| protocol models | pass, each under five minutes | all pass; the replay pipeline takes 861 s | `make -C model`, d3bd7d4 |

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
database in all three modes, and `scripts/check_floorplan.tcl` with its bad
cases in `tests/cases/floorplan/`.

Flow stages, each with its own checkpoint under `build/chert_dll/`:

    make synth        # Yosys, 1_synth.v
    make floorplan    # macros, pins, port strips, taps, power grid, scan swap
    make place        # timing-driven placement, scan stitch, repair, legalization
    make timing       # placed timing in gen5, gen4 and shift
    make cts          # clock trees (4_1_tree), setup repair (4_2_setup), hold at FF then SS (4_cts)
    make global_route # global route, setup repair on its parasitics, hold report at FF
    make detail_route # fill, detailed route, antenna check
    make final gds    # 6_final.odb, DEF, netlist, SPEF, and the GDS through KLayout
    make handoff      # LEF, Liberty and SPEF per corner, netlists, SDC, pin order
    make signoff      # all of the above, signoff run, and the project's own scripts
    make image        # the layout picture
    make -C model     # Murphi models of the Ack/Nak link and the replay pipeline

`make signoff` runs every check even after one fails, and fails at the end
if any did. Its own scripts are `scripts/check_clocks.tcl` (insertion and
skew per domain), `scripts/check_shares.tcl` (SLVT share, utilization,
outline), `scripts/scan_shift.sh`, `scripts/four_state.sh` and
`scripts/rate_change_pulse.sh` (RTL, routed netlist with SDF, routed netlist
without delays), each with its bad cases under `tests/cases/`. The SDC sets
no clock-path slew limit, so the clock slew check of `check_clocks.tcl`
reports that it does not apply.

RTL freeze
----------

The RTL is frozen at commit 6b56e18. Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/`. The outline is
fixed with it: die 220.32 x 138.78 um (30,576 um2), core 218.16 x 136.62 um
(29,805 um2).

`scripts/rate_change_pulse.sh` runs the Gen5 to Gen4 to Gen5 switch and
measures every phase at the pclk mux's output gate (`u_clk_pclk_mux.u_or`);
`tests/cases/clk_pclk_mux_no_sync.sv` is the bad mux on which it fails.

`build/` is a link to a folder outside the checkout, made by hand.

`.ci/run` passed from a fresh clone of commit 99f8005 with an empty HOME in
1,206 s on 8 threads (lock, design, bench, mutants and coverage 244 s; flow
to global placement 679 s; early sign-off in three modes 134 s; floorplan
check 38 s; its bad cases, four at a time, 111 s). Later commits change only
the README.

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

Open items
----------

What is open, with the figure and the run of each. Rows whose key has a
colon are sign-off items in `signoff/pending`; the others are the project's
own.

- `chert_dll:slack:*`: setup -46.3 ps at SS in gen5 (22 endpoints, the TX
  FIFO pointer synchronizer to `pipe_tx_data[90]` and PIPE TX outputs),
  -17.3 ps in gen4; output setup -22.9 ps; hold -5.9 ps at FF in gen5 and
  gen4, and -48.6 ps in shift on the synchronizer first stages, whose D
  paths from the pclk domain shift times on scan_clk while the flow repairs
  hold in gen5 only. Global route read setup about 18 ps better than
  extraction; the flow now repairs there with a 30 ps margin, which in a
  trial from the same tree stage (`margin_trial_*`, record Routing
  capacity) gave setup -5.6 ps (2 endpoints) and output setup -22.8 ps at
  SS, hold -3.9 ps at FF, 152 slew pins and a clock slew of 60.2 ps at TT
  (0.2 ps over the limit at two flops); no clean run has that commit yet.
- `eco_stage`: there is no ECO stage on the routed database. A trial stage
  (hold at FF, then slew, sizing and hold at SS) ran on the routed database
  of ab0438c, but routing the changed nets around the kept wires started at
  over a million markers and a full re-route stalled near 2,300.
- `chert_dll:clocks:tree/*`: the mux's request flops hang on the PHY clocks
  with no tree, by design.
- `chert_dll:electrical:*`: 102 pins over the slew limit at SS, the worst on
  `SE` pins of clock-gate copies; the clock ports pclk_g4, pclk_g5 and
  scan_clk have no port buffer.
- `chert_dll:routing:*`: 4 M4 spacing markers at replay RAM pins.
- `clock_insertion_skew`: clk_core 365.0 ps and pclk 355.8 ps at SS against
  350 ps; skew 133.4 and 153.7 ps against 80 ps, with the macro pins, which
  the plan clocks early, counted.
- `rate_change_pulse_sdf`: with SDF delays at SS on the routed netlist the
  shortest phase at the mux output is 0.490 ns (1,379 phases under 500 ps),
  because the output OR2 rises in 30.6 ps and falls
  in 38.0 ps. The requirement's 500 ps equals the Gen5 half period, so any
  rise and fall mismatch breaks it; it holds on RTL and on the netlist
  without delays.
- `model_replay_pipeline_time`: the replay-pipeline model with skip markers
  passes but takes 861 s against five minutes, and its passing run checks no
  DLLP-hole marker.
- Design review B2 and B3: a same-rate sweep outside the bench (35 TLP
  lengths, 8 offsets, 72 phases at Gen5 and 144 at Gen4) still finds up to
  2 beats over the egress bound at Gen5 and 10 at Gen4, and 12 long TLPs at
  Gen5 that run dry and are replayed. No project script measures this.
- Mutant survivors: `pipe_tx.sv:245` (may be reachable under the new hold
  rule; no test written), `rx_fifo.sv:64`, `rx_check.sv:200`,
  `rx_check.sv:246` and, in control logic, `tx_gen.sv:785`; the testbench
  plan gives the reasons.
