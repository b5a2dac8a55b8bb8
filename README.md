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

The picture is the final database of run `clean_f18cb5a`, drawn by `make
image-floorplan` with wires and fill hidden and standard cells coloured by
unit. The eight replay RAMs stand at the east end and the twelve FIFO
register files along the south edge, RX in the west and TX in the east. The
port strips are the dark bands along the north edge and between the register
files. PIPE pins are on the south edge, fabric pins on the north edge and AXI
pins on the west edge. Synthesis flattens the design, so only flops and the
drivers of named wires keep a unit name, and every other cell is drawn in the
unit of the nearest named cell in the netlist.

Status
------

**Chert-DLL is not signed off.** Main repairs the faults found after release
1.8 (design review, Faults found at the ports after release 1.8, and B1).
Its layout comes from one `make signoff` on a fresh clone of f18cb5a (run
`clean_f18cb5a`, 8 threads on cores 7 to 14, from 06:25 UTC). Its `signoff
run` gave `SIGNOFF OPEN chert_dll (not signed off): 26 passed; open:
mutants` in gen5, gen4 and shift. Every check passes except the mutants
check, whose own equivalence search leaves survivors that proofs show change
no output (a tool row in `signoff/pending`). The project's own scripts in
the same `make signoff` fail only on the two rows of `signoff/pending` that
are the project's own, the pclk phase with SDF and the same-rate sweep's
late part. It ended at 10:48 UTC. The run's record is Slew stage after the ECO in
`runs/slew_stage.rst`, and short excerpts of its reports are in
`runs/clean_f18cb5a_excerpts.rst` (written by `runs/make_excerpts.sh`).
Later commits add records and documents only.

Targets and results
-------------------

Figures are of run `clean_f18cb5a` (commit f18cb5a): sign-off
(`clean_f18cb5a_signoff`), the project's own scripts within its `make
signoff`, and the same scripts run by hand on its final database
(`own_layout_f18cb5a`), unless another run is named. Each run's name holds
the commit whose design it ran.

| target | specification | measured | source |
|---|---|---|---|
| setup, extracted routed layout | WNS >= 0 | met in gen5, gen4 and shift at SS, TT and FF; +3.4 ps in gen5 and gen4 at SS (`u_tx_gen.run_first[0]` to `u_tx_gen.em_data[203]`), +78.5 ps in shift | sign-off |
| hold, extracted routed layout | >= 0 | met in every mode at SS, TT and FF; worst +7.2 ps at FF (`u_pipe_tx.read_data[250]` to `u_pipe_tx.read_data[231]`), +23.1 ps at SS | sign-off |
| output setup at SS | >= 0 | +25.6 ps (`pipe_tx_data[212]`) | sign-off |
| port-register skew | 5% of the period or 30 ps | clk_core 18.8 ps against 44.4 ps, pclk 34.4 ps against 50 ps at SS | sign-off |
| clock slew at TT | 60 ps | 29.9 ps | sign-off |
| slew at SS, TT, FF | 0.32 ns | no pin over; worst 0.3139 ns at SS, 0.2889 ns at TT, 0.2924 ns at FF | sign-off |
| clock-input buffers, tree on every clock pin | every clock input buffered | passes (12,088 clock pins) | sign-off |
| global-route overflow | none | 0 | `clean_f18cb5a_grt` |
| detailed-route markers | none | 0 after the detailed route, the ECO route (first attempt), the recheck route and the slew stage's route | `clean_f18cb5a_route`, `_eco`, `_slew` |
| DRC, LVS | pass | pass | sign-off |
| static IR drop | 2.5% per rail, 1.25% of it in the block (plan, Static drop) | VDD 1.10%, VSS 0.95% | sign-off |
| rtl against the netlist, equivalence, gate-level simulation | pass | pass; 24 of 24 netlist runs | sign-off |
| insertion delay at SS, routed | clk_core 350, pclk 350, clk_cfg 420 ps | 301.2, 313.5, 301.0 ps | `scripts/check_clocks.tcl` |
| skew at SS, routed | 80 ps | clk_core 58.2, pclk 78.7, clk_cfg 18.3 ps, macro pins included | `scripts/check_clocks.tcl` |
| placed instances | about 48,000 planned | 84,264 standard cells routed, 67,201 synthesized; the plan's size is corrected | `scripts/check_shares.tcl`, sign-off |
| macros | 20, 6,844 um2 | 20, 6,844 um2 | `scripts/check_shares.tcl` |
| outline | 53% start, 1.6:1, long edges north and south | core 218.16 x 136.62 um (1.597:1), 53.8% at the start, 64.1% placed | `scripts/check_floorplan.tcl`, `scripts/check_shares.tcl` |
| SLVT share | at most 35% of cells | 10.0% (8,417 of 84,264) | `scripts/check_shares.tcl` |
| power, workload | estimate | 178.3 mW at TT | sign-off |
| `SLOTS` | 1 to 2 | 2 (1 falls to about 71% of line rate) | plan, Size |
| line rate, minimum-size TLPs both ways | at least 99% | 99.28% | bench `workload` in sign-off |
| ingress latency | 3 pclk + 8 clk_core per beat | held on every uncontended beat of every bench run | bench in sign-off |
| egress latency | 5 clk_core + 8 pclk per beat (12.445 ns at Gen5, 20.445 ns at Gen4 with the testbench's 889 ps clk_core) | held in every bench run on RTL and on both netlists, `short_then_late_stp` (worst 12.259 ns at Gen5) and `second_beat_gap` included, and on every judged beat of the same-rate sweep's isolated, pair and back-to-back parts, the worst on the bound; missed by the late part (open items) | bench and gate-level simulation in sign-off; `scripts/same_rate_sweep.sh` |
| no underrun from a same-rate source | none | met on the gap pattern, where no isolated TLP runs dry alone or 112 cycles after a 5-DW TLP (20,160 at Gen5, 40,320 at Gen4, seeds 1 and 2), nor a TLP of 100 to 1,029 DWs back to back with and without DLLP traffic; missed with late beats (open items) | `scripts/same_rate_sweep.sh` |
| rate change Gen5, Gen4, Gen5 | no TLP lost, duplicated or misnumbered | bench `rate_change` passes on RTL and on both netlists | sign-off |
| pclk phase at the mux output | none under 500 ps | missed: 1,378 phases short with SDF at SS, shortest 0.4981 ns; 0.5000 ns on RTL and on the routed netlist without delays | `scripts/rate_change_pulse.sh` |
| testbench, coverage and mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; lines 99.3%, branches 98.0%; mutants 25 of 30 (open on its tool row) and 20 of 20 | sign-off |
| mutant survivors | killed or proved equivalent | 5 of 5 answered by a bench step and proofs, `pipe_tx.sv:277` only under stated assumptions (open items); 87 proofs pass and 76 cases fail as they must | `tests/equiv/run.sh` |
| four-state simulation | no control output unknown after reset | 30 control outputs known | `scripts/four_state.sh` |
| scan shift through every chain | every chain shifts | 16 chains shift on the routed netlist | `scripts/scan_shift.sh` |
| protocol models | pass, each under five minutes | all pass, the longest run 202 s | `make -C model THREADS=2` at a900994, the models unchanged since |

The macros have typical views only, with a 10% derate at every corner, so
every timing and power figure is an estimate. The flat level is the only
hardened level, so its timing is the flat timing.

Releases
--------

| release | commit | layout run | sign-off |
|---|---|---|---|
| 1.8 | ee71bec | `clean_c6c07db` | `SIGNOFF OPEN`, mutants tool row |
| 1.7 | 4669f14 | `clean_f140a1f` | `SIGNOFF PASS` |
| 1.6 | 18b0aba | `clean_00c959f` | `SIGNOFF PASS` |
| 1.5 | 04c8ecd | `clean_1d432fe` | `SIGNOFF PASS` |
| 1.4 | 74800b4 | `clean_3f30af9` | `SIGNOFF PASS` |
| 1.3 | ea2a0f8 | `clean_d0e8212` | `SIGNOFF PASS` |
| 1.2 | 6902145 | `clean_6f6178e` | `SIGNOFF PASS` |
| 1.1 | f5f5114 | `clean_2299cf4` | `SIGNOFF PASS` |
| 1.0 | 2c31ad8 | `clean_22cc6c6` | `SIGNOFF FAIL` |

Releases 1.7 and 1.8 miss the rate-change pulse with SDF and the same-rate
sweep, and release 1.8 also the start utilization. Faults found later in
the RTL of a release, each fixed in a later release or in main:

- Releases 1.0 to 1.4 lose a Nak whose replay request arrives in the last
  cycle of a replay, so the TLPs go out again only when the replay timer
  expires (fixed in release 1.5).
- Releases 1.0 to 1.7 can put three packet starts into one replay buffer
  row when a nullified TLP follows a 5-DW TLP on a quiet link, and every
  replay after a Nak that covers them drops the third (design review, Three
  packet starts in a replay buffer row). A chip team that holds a release
  1.7 netlist avoids it if the crossbar never nullifies a TLP whose STP lies
  at fabric DW 1 or 2. Faults P1 to P7 of release 1.7 are in the design
  review, Faults found at the ports after release 1.7 (fixed in release
  1.8).
- Release 1.8 carries faults Q1 and Q2 (design review, Faults found at the
  ports after release 1.8), a due UpdateFC passed by new TLPs and a crossbar
  gap after a TLP's second beat that puts that beat over the egress bound,
  and its egress hold lets isolated same-rate TLPs run dry.

Building and testing
--------------------

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME`,
and the sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from a full `signoff run signoff/chert_dll.toml` signs the
block off. The protocol models need Debian's `rumur` package. `build/` may be
a link to a folder outside the checkout.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/chert_dll.toml --only lock,design,bench,mutants,coverage

CI then runs the flow through global placement (`make ci-place`), which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, `signoff run --early` on the placed
database in all three modes, `scripts/check_floorplan.tcl` with its bad
cases in `tests/cases/floorplan/`, and `scripts/one_slot_bench.sh`, the
testbench built with `SLOTS` = 1. On a fresh clone of f47e1b8 with an empty
HOME it passed in 837 s on 7 cores (`ci_f47e1b8`). CI does not run the
proofs in `tests/equiv`.

Flow stages, each with its own checkpoint under `build/chert_dll/`:

    make synth        # Yosys, 1_synth.v
    make floorplan    # macros, pins, port strips, taps, power grid, scan swap
    make place        # timing-driven placement, scan stitch, repair, legalization
    make timing       # placed timing in gen5, gen4 and shift
    make cts          # clock trees, setup repair, hold in gen5 and shift at FF then SS
    make global_route # global route, setup repair on its parasitics, slew repair
    make detail_route # fill, detailed route, antenna check
    make eco          # on extracted parasitics: hold at FF, slew and setup at SS, changed nets routed, hold at FF again, SLVT swaps (flow/eco_flop.tcl), then buffers for loads over the slew limits (flow/eco_slew.tcl)
    make final gds    # 6_final.odb, DEF, netlist, SPEF, and the GDS through KLayout
    make handoff      # LEF, Liberty and SPEF per corner, netlists, SDC, pin order, runs table
    make signoff      # all of the above, signoff run, and the project's own scripts
    make image        # the placed layout picture
    make image-floorplan  # the final layout with cells coloured by unit
    make -C model     # Murphi models of the Ack/Nak link and the replay pipeline

Every ECO stage in `flow/` runs in `make eco`, and no ECO or metal-change
script is kept outside the flow.

`make signoff` runs every check even after one fails, and fails at the end
if any did. Its own scripts, each with its bad cases under `tests/cases/`:

| script | checks |
|---|---|
| `scripts/check_clocks.tcl` | insertion delay and skew per clock at SS, TT and FF |
| `scripts/check_shares.tcl` | SLVT share, utilization, outline |
| `scripts/scan_shift.sh` | every scan chain shifts on the routed netlist |
| `scripts/four_state.sh` | no control output unknown after reset (Icarus) |
| `scripts/rate_change_pulse.sh` | the pclk phase at the mux output over Gen5, Gen4, Gen5, on RTL and on the routed netlist with SDF and without delays |
| `scripts/one_slot_bench.sh` | the testbench with `SLOTS` = 1 |
| `scripts/same_rate_sweep.sh` | egress bound and underruns over same-rate TLPs: isolated, quiet, dllp and pair parts, and the late part as `same_rate_sweep_late` |
| `scripts/check_views.sh` | every hand-off view read back against the database and flat timing |
| `tests/equiv/run.sh` | the proofs behind equivalent mutants, and their cases that must fail |
| `tests/cases/flush_dip.sh` | bounded check of the TX FIFO flush after a short Inactive dip |

The SDC sets no clock-path slew limit, so the clock slew check of
`check_clocks.tcl` reports that it does not apply, and sign-off's clock
slew limit at TT is met by the tree and the slew stage.

RTL freeze
----------

The RTL was frozen at commit 6b56e18, with the outline: die 220.32 x 138.78
um, core 218.16 x 136.62 um. Each later RTL change has a reason from a
report, a proof or a failing test, given in the design review (Slot 62
release, TX FIFO flush after a short Inactive dip, TX FIFO overflow by an
urgent DLLP during a replay, Three packet starts in a replay buffer row,
Faults found at the ports after release 1.7 and after release 1.8, and B1)
and in the run records of `runs/`.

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
| `runs/` | the runs table, the sign-off figures and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `tests/equiv/` | proofs that mutants which the bench can't kill are equivalent |

Open items
----------

Rows whose key has a colon are sign-off items in `signoff/pending`, and the
rows without one are the project's own. Figures are of run `clean_f18cb5a`
(commit f18cb5a) unless another run is named, and each run's name holds the
commit whose design it ran.

- `chert_dll:mutants:all` (tool row): the mutants check catches 25 of 30
  against 26, with the same five survivors in every run since b040fcd
  (`ci_b040fcd`, `ci_f47e1b8`, `clean_f18cb5a_signoff`): `pipe_tx.sv:277`,
  `tx_mux.sv:296`, `rx_fifo.sv:64`, `rx_check.sv:200` and `tx_gen.sv:772`.
  Each is answered in the testbench plan (Mutant survivors). Two change no
  output, and the check's own equivalence search does not decide either
  within about a minute: `tx_gen.sv:772`, which
  `tests/equiv/tx_gen_roll_offset_mutant.sby` proves equal by a miter
  against the mutated copy, and `tx_mux.sv:296`, bit 4 of a held DLLP entry
  stuck at 1, which `tests/equiv/tx_mux_held_mutant.sby` proves equal by
  PDR, given the SDP token on every DLLP (`dllp_sdp_token`) and a DLLP take
  only with `dtx_valid` (`tx_gen_slot_take`), both proved by k-induction.
- `rate_change_pulse_sdf`: the pclk phase at the mux output with SDF
  (targets table), 0.8 ps better than release 1.7's 0.4973 ns. The source
  clock has a 50% duty cycle, so one phase at the mux output is short by the
  path's difference between rise and fall delay whatever the output stage.
  Every OR2 falls later than it rises, and three other output stages missed
  too (record Closure by class).
- `same_rate_sweep_late`: with each beat of the isolated TLPs up to two pclk
  cycles late, 630 and 599 of 20,160 run dry at Gen5 and 311 and 312 of
  40,320 at Gen4 (seeds 1 and 2), and 150, 164, 79 and 91 first beats are
  over the egress bound, the worst at 13.926 ns at Gen5 and 22.615 ns at
  Gen4. The RTL of b6be1de, before the egress hold was replaced, ran 1,745,
  1,685, 2,337 and 2,313 dry there (`sweep_b6be1de`). Every beat over is DW
  0 of a TLP whose first word waited for a second word that came late, which
  the interface counts as contention but the sweep's judge does not leave
  out. A hold that decides from what has arrived can't see how late later
  beats will be (design review, Release window of the failing TLPs, and B3).
- Gen4 idle step of the testbench (own, weakness): started 0 to 143 cycles
  later, the Gen4 half of `idle_latency` fails the bench's own queue rule at
  8 of 144 shifts, on a DW of a 40-DW TLP up to 21.007 ns against 20.444 ns,
  where the beat was taken up to 10.5 ns before its STP reached the link
  with 29 DWs ahead, which the interface counts as queued
  (`idle_shift_probe_cf7ae28`). The bench's queue rule is stricter than the
  interface there, and it has not been changed.
- Egress latency margin (own, weakness): the worst judged beat of the
  same-rate sweep's isolated and pair parts sits on the egress bound, since
  the hold allowance uses the bound in full.
- Replay buffer room at the row close (own, weakness): only
  `tx_gen_start_room` covers the room bound of a run held beside a row that
  the close would move on. The bench and the same-rate sweep passed on
  b040fcd, where the close did not wait for that run
  (`room_proofs_cf7ae28`).
- Egress repair limits (own): a DLLP group ends after five DLLPs, and the
  row that ends a TLP with two words out is hurried while the TX FIFO holds
  at most eight words. Both were set by simulation, and no proof covers the
  absence of underruns for TLPs offered whole.
- Mutant `pipe_tx.sv:277` (`open_rem[10]` inverted) is proved equivalent
  only under stated assumptions: STPs of at least 5 DWs at the replay write
  port (proved by `tx_gen_stp_length` for every run loaded), the LCRC values
  and the crossbar's framing, which the interface requires. The proofs are
  joined by argument, and no tool checks the composition (testbench plan,
  Mutant survivors).
- `replay_buffer_table` assumes a table fact that is false in the cycle
  after each purge decision, so that run never sees a purge. The purge
  pointer's moves across purges are proved by `replay_start_order_placed`
  instead.
- Setup margins are thin, and placement decides them. The threshold-voltage
  step of the ECO recovered 17.4 ps of setup at SS, from -14.0 ps, with 124
  cells swapped to SLVT (`clean_f18cb5a_eco`). The limiting paths run inside
  `tx_gen`, from `run_first` to the emitted data (`em_data`, 18 to 25
  levels). A netlist change as small as the delay mapping of one cone moved
  global route from -7.7 to -27.6 ps (`clean_526961d_grt`). At a fixed
  thread count the flow repeats: `clean_f18cb5a` gave every figure of
  `clean_290a06b` from synthesis to the flop swaps.
- Hold at FF is thinner than the 8 ps margin of the ECO's recheck round. The
  slew stage changed the pclk leaf net of the worst path's capture clock
  gate after that round, and it reads no hold at FF (record Slew stage after
  the ECO). Flat timing at a top level has read hold inside a block 4 to 6
  ps worse than the block alone, so the top should time the block flat. The
  recheck round's own edits are estimated in its shift session and then
  checked only by sign-off.
- The ECO route can stop on DRT-1231 at a pin of a net that the ECO did not
  change, and then routes from the guides at a later attempt. On the input
  of a stopped attempt, a separate `pin_access` gave every signal pin of the
  flops one access point (`drt1231_c6c07db`), so the point is lost inside
  the router's iterations. The cause was not traced further. In
  `clean_f18cb5a` every route attempt routed at once.
- The slew stage reads each pin at one corner, clock pins at TT and data
  pins at SS in gen5, while sign-off reads every mode and corner.
- The fanout limit at placement adds about 800 buffers, as a workaround for
  the placement estimate's underrating of long nets on the lower layers,
  which is not fixed.
- The replay start table is placed in the west half of the die, away from
  the RAMs and outside the egress column of the plan.
- The hand-off SDC gives each port budget's reference as a register clock
  pin found at SS. At TT and FF that pin lies up to 2.8 ps from the mean
  clock arrival (integration notes, Port budgets).
