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

The picture is the placed design of commit 4b397ce (run `place_4b397ce`): the
eight replay RAMs at the east end, the twelve FIFO register files above the
south port strip, PIPE pins on the south edge, fabric pins on the north edge
and AXI pins on the west edge.

**Status: not signed off.** The RTL is frozen at commit 6b56e18. The first
full `make signoff` pass reached a routed, filled database and GDS (commit
3c6b962 for the final stage; stages and commits in the First full pass
record), and one `signoff run` on it gave SIGNOFF FAIL. It passed placement,
macros, grid, LVS, equivalence, gate-level simulation on both netlists,
bench, coverage, mutants, power, parasitics, corners, constrained and
exceptions, and failed slack, clocks, electrical, IR, DRC, routing, rtl,
structure and crossings. Setup at SS on the extracted layout (gen5) is
-922.8 ps with TNS -333,430 ps and hold -167.8 ps, as signoff's slack check
also reads; detailed routing left 4 markers. The flow's own final report had
shown +61.4 ps because it timed without the extracted parasitics (Second
pass record). Own scripts on the routed database: scan shift (16 chains),
four-state and shares pass; clocks fail (clk_core insertion 673.9 ps, skew
346.6 ps; pclk 452.5 ps and 138.2 ps). Only `SIGNOFF PASS` signs the block off.

Targets and results
-------------------

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, gen5, global-route parasitics | WNS >= 0 | -867.6 ps, TNS -307,463 ps (all 30 worst paths in `tx_gen`, through the congested north-east quarter) | `full_pass_grt`, 7fcec21 |
| global-route overflow | none | 890 after 20 extra passes (180 after 50) | `full_pass_grt`, 7fcec21 |
| setup at SS, gen5, after the clock tree and hold repair (placement parasitics) | WNS >= 0 | -69.1 ps, TNS -2,050 ps (worst: clock-gate enables in `tx_gen`) | `full_pass_hold_ss`, 799c965 |
| setup at SS, gen5/gen4/shift (placed, ideal clocks) | WNS >= 0 | +0.2 / +0.2 / +296.8 ps | `place_4b397ce`, 4b397ce |
| hold at FF, after the tree | >= 0 | +3.6 ps (5,763 hold buffers) | `full_pass_hold_ff`, 799c965 |
| hold at SS, after the tree | >= 0 | -7.8 ps after the last setup pass | `full_pass_hold_ss`, 799c965 |
| insertion delay at SS (placement parasitics) | clk_core 350, pclk 350, clk_cfg 420 ps | 503, 440, 436 ps | `scripts/check_clocks.tcl` on the setup-repaired tree of commit 5256cc9 |
| skew at SS (placement parasitics) | 80 ps in each domain | clk_core 151, pclk 109, clk_cfg 4.5 ps | as above |
| placed instances | about 48,000 planned | 76,626 at placement (65,622 synthesized cells); the plan's size is corrected | `place_4b397ce`, 4b397ce |
| macros | 20, 6,844 um2 | 20, 6,843.65 um2 | `place_4b397ce`, 4b397ce |
| outline | 53% start, 1.6:1, long edges north and south | core 218.16 x 136.62 um (1.597:1), 52.9% at the start, 58% placed | `scripts/check_shares.tcl`, `place_4b397ce` |
| SLVT share | at most 35% of cells | 1.2% (873 of 71,456 cells, placed) | `scripts/check_shares.tcl` on `place_4b397ce` |
| `SLOTS` | 1 to 2 | 2 (1 falls to about 71% of line rate) | plan, Size |
| line rate, minimum-size TLPs both ways | at least 99% | 99.26% (`FIGURE line_rate_pct`) | bench `workload`, 310af8c |
| ingress latency | 3 pclk + 8 clk_core per beat | held on every uncontended beat of every bench run | bench, 310af8c |
| egress latency | 5 clk_core + 8 pclk per beat | held in every bench run at seeds 1 to 12; a wider same-rate sweep outside the bench leaves a few beats over (see open items) | bench, 69225f2 |
| rate change Gen5, Gen4, Gen5 | no TLP lost, duplicated or misnumbered | bench `rate_change` passes on RTL | bench, 310af8c |
| pclk phase at the mux output | none under 500 ps | RTL and zero-delay netlist: shortest 0.500 ns; with SDF at SS: every Gen5 low phase 0.490 ns | `scripts/rate_change_pulse.sh`, 2bd3718, tree netlist |
| testbench, coverage and mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; lines 99.57%, branches 98.80%; 26 of 30 and 19 of 20 | `signoff --only design,bench,coverage,mutants`, 310af8c |
| four-state simulation | no control output unknown after reset | 30 control outputs known through 256 idle cycles | `scripts/four_state.sh`, 6b56e18 |
| scan shift through every chain | every chain shifts | 16 chains (946, 14 x 707, 700 flops) on the placed and tree netlists | `scripts/scan_shift.sh`, 2bd3718 |
| protocol models | pass, each under five minutes | all pass; the replay pipeline takes 861 s | `make -C model`, d3bd7d4 |
| setup / hold at SS, gen5, extracted routed layout | WNS >= 0, hold >= 0 | -922.8 ps, TNS -333,430 ps / -167.8 ps | `full_pass_final_spef` (flow/timing.tcl on the database of 3c6b962) |
| detailed-route markers, antennas | none | 4 markers; no antenna violation (the kit has no antenna rules) | `full_pass_final`, 654087c |
| insertion and skew at SS, routed (SPEF) | 350/350/420 ps; 80 ps | clk_core 673.9 / 346.6 ps, pclk 452.5 / 138.2 ps, clk_cfg 401.6 / 3.8 ps | `scripts/check_clocks.tcl` on `full_pass_final`, 3c6b962 |
| scan shift, routed netlist | every chain shifts | 16 chains pass | `scripts/scan_shift.sh` on `full_pass_final`, bc6f87f script |
| LVS, equivalence, gate-level simulation (synthesized and routed), grid, power | pass | pass | `signoff run` on `full_pass_final`, 3c6b962 |
| sign-off slack, clocks, electrical, IR, DRC, routing, rtl, structure, crossings | pass | fail (verdict SIGNOFF FAIL; details in the First full pass record) | `signoff run` on `full_pass_final`, 3c6b962 |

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
    make global_route # global route and setup repair on its parasitics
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

`.ci/run` passed from a fresh clone of commit 2c7191c with an empty HOME in
1,125 s (19 minutes) on 8 threads (lock, design, bench, mutants and coverage
203 s; flow to global placement 549 s; early sign-off in three modes 97 s;
floorplan check 28 s; its bad cases 248 s). Later commits change only the
README and `runs/`.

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

Open items
----------

What is open, with the figure and the run of each. Rows whose key has a
colon are sign-off items in `signoff/pending`; the others are the project's
own.

- `signoff run` on the routed database of the first full pass (3c6b962):
  SIGNOFF FAIL. Failed: slack, clocks, electrical, IR, DRC, routing and rtl
  (not yet read in detail); structure (three constant outputs,
  `pipe_tx_sync_header[0]`, `s_axi_bresp[0]`, `s_axi_rresp[0]`, not under
  [[allow]]); crossings (the TX FIFO flush request and acknowledge have no
  [[crossing]] entry); record (no `runs/signoff.csv` yet). These are not yet
  rows in `signoff/pending`.
- The first pass was not one uninterrupted `make signoff`: six flow faults
  were fixed on the way, and the stages were built by the commits that the
  First full pass record lists. The hand-off views and the pulse script on
  the routed netlist have not been run.
- Congestion: global route leaves 890 overflows after 20 passes, nearly all
  in the north-east quarter (fabric-in registers, `tx_gen`, the channels
  west of the replay RAMs); the west half has none. On global-route
  parasitics setup reads -867.6 ps there. The placement of that quarter must
  be spread before the next pass.
- No repair runs on global-route parasitics in this pass (it made no
  progress in 30 minutes), and no ECO stage on the routed database exists
  yet.
- Setup after the tree misses by 69.1 ps at SS (TNS 2,050 ps). The worst
  paths end on the enables of the split clock gates in `tx_gen`, which see
  their clock about 70 ps before the registers behind them; then the
  LCRC sums and the TX FIFO write data.
- Insertion delay and skew miss the specification's targets in every
  domain (clk_core 503 ps and 151 ps, pclk 440 ps and 109 ps, clk_cfg
  436 ps). The tree builder's latency balancing adds chains of delay
  buffers in front of the ungated registers.
- `rate_change_pulse_sdf`: with SDF delays at SS every Gen5 low phase at the
  mux output is 0.490 ns, because the output OR2 rises in 30.6 ps and falls
  in 38.0 ps. The requirement's 500 ps equals the Gen5 half period, so any
  rise and fall mismatch breaks it; it holds on RTL and on the netlist
  without delays.
- `chert_dll:sdc:period/shift`: the specification's 1.7778 ns bound for
  clk_cfg holds in gen5 and gen4, but in shift clk_cfg is scan_clk (10 ns) at
  its gate, so the locked bound misstates that mode.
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
