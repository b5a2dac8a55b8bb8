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

![floorplan of the final layout](runs/floorplan.png)

The picture is the final layout of the clean run of 622645d, drawn by `make
image-floorplan` with wires and fill hidden and standard cells coloured by
unit. The eight replay RAMs stand at the east end and the twelve FIFO
register files along the south edge, RX in the west and TX in the east. The
port strips are the dark bands along the north edge and between the register
files, PIPE pins are on the south edge, fabric pins on the north edge and AXI
pins on the west edge. Synthesis flattens the design, so only flops and the
drivers of named wires keep a unit name, and every other cell is drawn in the
unit of the nearest named cell in the netlist.

**Status: not signed off.** `make signoff` was run from a clean
checkout of commit 622645d (run `clean_622645d`, record Closure by class).
It stopped once, in the ECO stage's detailed route (DRT-1231 on a pin that
the ECO had not changed), and was resumed from that stage at ca72cd2 with
the earlier stages' results kept, so it is not an uninterrupted run.
`signoff run` then passed 23 checks, among them rtl, drc, lvs, ir, equiv,
gatesim on both netlists, structure, crossings, sdc, bench and mutants, and
failed four (slack, electrical, clocks, routing). Setup and output setup pass
in every mode. What fails is shift hold (-4.1 ps at FF), 3 slew pins at SS, a
clock slew of 69.9 ps at TT on 4 pins, and pending rows whose items now pass
(clock-input buffers, the PHY clock tree, the replay RAM markers, setup),
which were then removed from `signoff/pending`. The project's own clock
check (clk_core insertion 379.3 ps, skew 102.2 and 96.6 ps), the rate-change
pulse with SDF (0.4954 ns) and the same-rate sweep fail as well. Each open
item stands in `signoff/pending` with its figure. The router's own report of
the ECO route ends at 892 markers, while sign-off's drc, lvs and routing
checks pass on the same layout; that difference has not been traced. Only
`SIGNOFF PASS` signs the block off.

Targets and results
-------------------

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, extracted routed layout | WNS >= 0 | met in gen5, gen4 and shift at every corner (+3.2 ps in gen5 at SS) | signoff on `clean_622645d_final`, ca72cd2 |
| hold, extracted routed layout | >= 0 | gen5 and gen4 met at SS, TT and FF; shift -2.7 ps at TT and -4.1 ps at FF (13 endpoints) | as above |
| output setup at SS | >= 0 | met | as above |
| port-register skew | 5% of the period or 30 ps | passes at every corner | as above |
| clock slew at TT | 60 ps | 69.9 ps on 4 of 11,680 clock pins | as above |
| clock-input buffers, tree on every clock pin | every clock input buffered | passes | as above |
| global-route overflow | none | 0 | `clean_622645d_grt` |
| detailed-route markers | none | 0 after the detailed route; the ECO route's report ends at 892, while sign-off's routing, drc and lvs pass | `clean_622645d_route`, `clean_622645d_final` |
| DRC, LVS, IR drop (2.5% per rail) | pass | pass | signoff on `clean_622645d_final` |
| rtl against the netlist, equivalence, gate-level simulation | pass | pass | as above |
| insertion delay at SS, routed | clk_core 350, pclk 350, clk_cfg 420 ps | 379.3, 349.8, 310.8 ps | `scripts/check_clocks.tcl` in `clean_622645d` |
| skew at SS, routed | 80 ps | clk_core 102.2, pclk 96.6, clk_cfg 16.8 ps (macro pins included) | as above |
| placed instances | about 48,000 planned | 80,433 standard cells routed, 65,947 synthesized; the plan's size is corrected | `scripts/check_shares.tcl` in `clean_622645d` |
| macros | 20, 6,844 um2 | 20, 6,843.65 um2 | as above |
| outline | 53% start, 1.6:1, long edges north and south | core 218.16 x 136.62 um (1.597:1), 53.1% at the start, 62.4% placed | as above |
| SLVT share | at most 35% of cells | 5.1% (4,125 of 80,433) | as above |
| power, workload | estimate | 174.1 mW | signoff on `clean_622645d_final` |
| `SLOTS` | 1 to 2 | 2 (1 falls to about 71% of line rate) | plan, Size |
| line rate, minimum-size TLPs both ways | at least 99% | 99.26% (`FIGURE line_rate_pct`) | bench `workload` in `clean_622645d` |
| ingress latency | 3 pclk + 8 clk_core per beat | held on every uncontended beat of every bench run | bench, 310af8c |
| egress latency | 5 clk_core + 8 pclk per beat | held in every bench run; the same-rate sweep puts 2 beats over at Gen5 and 11 at Gen4 | bench and `scripts/same_rate_sweep.sh` in `clean_622645d` |
| no underrun from a same-rate source | none | 24 and 21 TLPs run dry at Gen5, 11 and 17 at Gen4 (seeds 1 and 2) | as above |
| rate change Gen5, Gen4, Gen5 | no TLP lost, duplicated or misnumbered | bench `rate_change` passes on RTL and both netlists (gatesim) | signoff on `clean_622645d_final` |
| pclk phase at the mux output | none under 500 ps | RTL: 0.500 ns; routed netlist with SDF at SS, 10 fs resolution: 0.4954 ns | `scripts/rate_change_pulse.sh` in `clean_622645d` |
| testbench, coverage and mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; coverage and mutant bars pass | signoff on `clean_622645d_final` |
| mutant survivors | killed or proved equivalent | 4 of 5 answered (a bench step, three proofs); `pipe_tx.sv:256` open, reached by a `cut_through` step but hidden by the hold | `tests/equiv/run.sh`, af6a078; `tests/cases/lone_first_word_case.sh`, ef02e73 |
| four-state simulation | no control output unknown after reset | 30 control outputs known | `scripts/four_state.sh` in `clean_622645d` |
| scan shift through every chain | every chain shifts | 16 chains shift on the routed netlist | `scripts/scan_shift.sh` in `clean_622645d` |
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
database in all three modes, and `scripts/check_floorplan.tcl` with its bad
cases in `tests/cases/floorplan/`.

Flow stages, each with its own checkpoint under `build/chert_dll/`:

    make synth        # Yosys, 1_synth.v
    make floorplan    # macros, pins, port strips, taps, power grid, scan swap
    make place        # timing-driven placement, scan stitch, repair, legalization
    make timing       # placed timing in gen5, gen4 and shift
    make cts          # clock trees (4_1_tree), setup repair (4_2_setup), hold in gen5 and shift at FF then SS (4_cts)
    make global_route # global route, setup repair on its parasitics, slew repair
    make detail_route # fill, detailed route, antenna check
    make eco          # hold at FF, then slew and setup at SS, on extracted parasitics; changed nets routed again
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
without delays), `scripts/same_rate_sweep.sh` (the egress bound and
underruns over isolated same-rate TLPs), `scripts/check_views.tcl` (every
hand-off view read back against the database and flat timing) and
`tests/equiv/run.sh` (the proofs behind equivalent mutants), each with its
bad cases under `tests/cases/`. The SDC sets
no clock-path slew limit, so the clock slew check of `check_clocks.tcl`
reports that it does not apply.

RTL freeze
----------

The RTL was frozen at commit 6b56e18. Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/`. One has been made
since: `pipe_tx` applies the egress hold as a last DW mask (db723ac), for
the worst setup path of `clean_ac17751`, and a Yosys induction run shows the
old and new module equal (record Closure by class). The outline is
fixed with it: die 220.32 x 138.78 um (30,576 um2), core 218.16 x 136.62 um
(29,805 um2).

`scripts/rate_change_pulse.sh` runs the Gen5 to Gen4 to Gen5 switch and
measures every phase at the pclk mux's output gate (`u_clk_pclk_mux.u_or`);
`tests/cases/clk_pclk_mux_no_sync.sv` is the bad mux on which it fails.

`build/` is a link to a folder outside the checkout, made by hand.

`.ci/run` passed from a fresh clone of commit b2f1d62 with an empty HOME in
975 s on 7 cores (8 to 14) while other runs shared the machine (lock,
design, bench, mutants and coverage 257 s; floorplan bad cases 73 s). The
pending file of that commit was checked against the database of
`clean_622645d` with `signoff run --only slack,electrical,routing,clocks`:
routing passes and slack, electrical and clocks come out open, none failed.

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

Open items
----------

What is open, with the figure and the run of each. Rows whose key has a
colon are sign-off items in `signoff/pending`; the others are the project's
own.

- `chert_dll:slack:hold/*`: shift -2.7 ps at TT and -4.1 ps at FF on
  fabric inputs into `u_tx_gen.ent_start*`. The ECO stage of the run
  repaired hold in gen5 only; its shift sessions (a98ccdb) reached -3.8 ps
  at FF on the database of `clean_ac17751` and have run in no clean run.
- `chert_dll:electrical:slew/*`: 3 pins at SS (worst 0.330 ns against
  0.32 ns).
- `chert_dll:clocks:slew/*`: 69.9 ps at TT against 60 ps on 4 clock pins in
  `u_rx_fifo`.
- `clock_insertion_skew`: clk_core insertion 379.3 ps against 350 ps, skew
  102.2 ps (clk_core) and 96.6 ps (pclk) against 80 ps. The shallower
  clk_core trunk of 710a2a1 read 361.2 / 65.3 ps and pclk 350.5 / 77.3 ps at
  global route in a trial, and has run in no clean run.
- `eco_stage`: the ECO stage ran, but stopped once on DRT-1231 and its route
  report ends at 892 markers; the stage of a98ccdb frees every net of a cell
  on a changed net and has run in no clean run.
- `rate_change_pulse_sdf`: 0.4954 ns at SS; every OR2 falls later than it
  rises and every inverting pair earlier, and three other output stages
  missed (record Closure by class).
- `same_rate_sweep`: design review B1 to B3 stay open with the figures
  above; the hold counts words, and a long TLP whose words arrive bunched
  before a source gap is released before the link has gained enough time.
- Mutant `pipe_tx.sv:256` (`open_rem[10]` inverted): the `cut_through`
  step that stops the source after a 1,029-DW TLP's first beat reaches a
  first link word with 1,024 DWs behind it, but the hold keeps that word
  until the next one is in the register-file output, so the FIFO runs dry
  at 1,016 DWs and the mutant passes. `tests/cases/lone_first_word_case.sh`
  (run by hand) shows that the step fails once the hold lets such a word go
  alone. The other case that tells the mutant apart, an open TLP with no DWs
  left, needs an EDB row later than the reader, which the interface's clock
  rates do not allow. A proof of equivalence gave no answer in 1,500 s.
- The replay start table is placed in the west half of the die, away from
  the RAMs and outside the egress column of the plan (floorplan picture).
- The hand-off SDC gives each port budget's reference as a register clock
  pin found at SS; at TT and FF that pin lies up to 2.8 ps from the mean
  clock arrival (integration notes, Port budgets).
