Closure by class
================

These notes cover the changes made after the clean run of ac17751
(``clean_ac17751``) to close its misses class by class. Each was judged on
that run's databases, at global route or on a copy of its routed database,
before it went into the flow. The figures of the integrated flow are in the
clean run at the end.

Clock inputs and trees
----------------------

Every clock input now drives one BUFx12f beside its pin, and the pclk mux's
request and enable flops and its branch gates hang behind the PHY clock
buffers. ``scan_clk`` gets a repeater halfway to each scan mux, whose inputs
read about 200 ps of slew at SS without it. The macros are clocked 20 ps
ahead of the registers' mean (about 70 ps before), the leaves are BUFx12f,
the drivers of late registers are sized up and early gate copies get a delay
buffer. ``scripts/check_clocks.tcl`` at SS, every sink with the macro clock
pins, on a trial from the placement of ``clean_ac17751`` to global route
(4 threads):

==========  ============================  ============================  =========
domain      clean_ac17751, global route   trial, global route           limit
            insertion / skew (ps)         insertion / skew (ps)         (ps)
==========  ============================  ============================  =========
clk_core    385.7 / 136.9                 373.6 / 80.4                  350 / 80
pclk        363.4 / 155.1                 343.0 / 90.1                  350 / 80
clk_cfg     419.1 / 9.8                   332.1 / 11.9                  420 / 80
==========  ============================  ============================  =========

Where the mean ``clk_core`` arrival goes (SS, global route, sampled sinks):

==================================  =============  =======
element                             clean (ps)     trial
==================================  =============  =======
pin to first cell                   30.1           6.3
port buffer and its wire                           32.0
scan mux                            37.0           33.7
root buffer and wire                38.9           38.0
trunk, three levels                 118.5          132.5
leaf                                64.3           49.6
gate copy                           32.7           32.3
mean arrival                        330.7          331.0
==================================  =============  =======

The port buffer costs about 8 ps once the scan mux stands beside the root
buffer. The latest ``clk_core`` registers sit behind trunk nets that run
round the replay RAMs, with up to 35 ps of wire that sizing does not remove,
and the pclk extremes are register-file clock pins with only trunk nets (too
early) or leaves (too late) within reach. A shallower hand-built trunk was
not tried. Four other structures (late leaves fed from an earlier trunk
net, trunk copies for far leaves, an early buffer per gate, a wider macro
reach) spread the tree to 95 to 117 ps at the tree stage and were dropped.
The mux select paths have 125 to 1,763 ps of slack at SS and FF. The
smaller macro lead cost the macro read paths nothing at global route (replay
read +41.7 ps, TX FIFO read +30.0 ps, with the 30 ps route margin).

Hold in every mode
------------------

The flow's shift report read hold -237.9 ps on the layout of
``clean_ac17751`` where sign-off read -48.6 ps. With ``scan_mode`` holding
the ``clk_cfg`` gate's SE at 1, the kit's Liberty gives no edge through the
gate, so ``clk_cfg`` lost about 295 ps of source latency and the registers
behind gates held open by ``scan_en`` lost their clock. The flow now reads
copies of the sequential Liberty with that arc condition removed
(``flow/gate_libraries.tcl``), as sign-off does. The gen5 reading was off
too (-21.4 against -1.2 ps at SS), because the SDC was read before the
parasitics and the port budgets took their reference arrivals from cell
delays alone.

====================  ============  ===========  =========
mode, corner          flow before   flow after   sign-off
====================  ============  ===========  =========
shift SS (ps)         -237.9        -48.6        -48.6
shift FF (ps)         not read      -46.3        -46.3
gen5 SS (ps)          -21.4         -1.2         -1.2
gen5 FF (ps)          not read      -5.9         -5.9
====================  ============  ===========  =========

Hold is now repaired in four sessions, FF gen5, FF shift, SS shift and SS
gen5, with the links between synchronizer stages ``dont_touch``. Every
shift miss gets buffers and no SDC exception was written. The SS setup
repair keeps the hold buffers (``-skip_buffer_removal``), since without it
the fabric inputs into ``u_tx_gen`` lost theirs. On the placement of
``clean_ac17751`` the trial read at the tree stage +16.0 / +4.4 ps in gen5 at
SS / FF and +0.7 / -7.5 ps in shift (about 7 fabric input paths into
``u_tx_gen.ent_start_dw``), with 5,140 hold buffers at FF gen5 and 323 at FF
shift, and gen5 setup +5.3 ps at global route.

The ``scan_en`` nets are now a buffer tree (``flow/scan_enable_tree.tcl``,
clusters of at most 24 loads within 50 um, a BUFx4f each, 738 buffers),
built after the hold sessions since ``scan_en`` is held in every mode, and
slew is repaired again on global-route parasitics with ``scan_en`` and
``scan_mode`` freed. Slew violators on the global-route estimate went from 45
(38 on clock-gate SE pins) to 0. Twenty-seven of the clean run's 102 routed
violators sat on long data nets that the estimate does not show.

PIPE TX outputs and the port strips
-----------------------------------

``pipe_tx_data[155]`` missed output setup by 22.9 ps at SS. Its pin was at
x = 136.8 um, the port flop and its inverter at 155.5 um and the output
buffer at 171.9 um, so the BUFx2 drove 72 um of wire (signoff, SS)::

    0.3028 ^ pipe_tx_data[155]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
     2    3.8704    0.0672    0.1110    0.4139 v .../QN
     1    8.6351    0.1371    0.0879    0.5018 ^ _059842_/Y (INVx1_ASAP7_75t_R)
     1   19.3467    0.1577    0.1175    0.6193 ^ output1068/Y (BUFx2_ASAP7_75t_R)
                    0.1625    0.0159    0.6352 ^ pipe_tx_data[155] (out)

The cells were sound and the strip was not. The strip code removed a whole
strip under any macro whose halo touched it, and the replay RAM halos reach
2 um into the 19 um south strip. ``pipe_tx_strip`` was left as three boxes
14 um wide in all, and its 779 port cells stood up to 46 um from their pins.
A halo that reaches only part way in now shortens the strip, and the south
strips are 8.64 um deep, which leaves the upper rows of each gap to the FIFO
read logic (``place: pipe_tx_strip holds 782 cells in 4 boxes, 8.6 um deep,
43% full``).

=====================================================  ==============  ===========
figure (gen5, SS, global route)                        clean_ac17751   trial
=====================================================  ==============  ===========
pin to output buffer, median / max (um)                16.7 / 45.8     5.9 / 32.7
``pipe_tx_data[155]`` output slack (ps)                -3.6            +156.8
worst ``pipe_tx_data`` output slack (ps)               -10.1 or worse  +39.6
``pipe_tx_data[90]`` flop D slack (ps)                 -24.8           +39.0
=====================================================  ==============  ===========

The trial ran the flow from the floorplan to global route with this change
and the fitted route estimate below (2 threads). Its TX port flops are
clocked about 20 ps after the pclk mean (302.8 against 283.2 ps at SS). The
port-register skew bar was not used, since the outputs have margin.

Global route against extraction
-------------------------------

Extraction read setup about 18 ps worse than global route in two clean runs.
Per-layer R and C were fitted by least squares over 39,593 signal nets of
``clean_ac17751`` longer than 2 um, from its global-route parasitics, its
extracted SPEF and the routed lengths in its DEF.

=====  ===========  ============  ==============  ===============
layer  C platform   C extracted   R platform      R extracted
       (fF/um)      (fF/um)       (ohm/um)        (ohm/um)
=====  ===========  ============  ==============  ===============
M2     0.185        0.187         46.2            29.7
M3     0.154        0.160         36.3            31.3
M4     0.189        0.190         20.3            18.0
M5     0.172        0.158         19.3            19.0
M6     0.176        0.210         11.9            11.9
M7     0.147        0.180         12.5            12.5
=====  ===========  ============  ==============  ===============

The platform's capacitance is about 20% low on M6 and M7, where the long
nets run, so long nets read optimistic and short ones (2 to 10 um, 14% high)
pessimistic. The fitted values replace the platform's in the global-route
stages (``set_route_layer_rc`` in the settings). On the same routes the worst
slack reads -24.8 ps instead of -28.6 ps, against -46.3 ps extracted. The
rest is coupling that varies from net to net (75 um of crowded M6 along the
top of the RAM row in ``u_tx_gen.u_lcrc`` stage 1), which no per-layer value
captures, so the 30 ps setup margin at global route stays. The thin
``clk_core`` paths of ``u_tx_gen.u_lcrc`` stage 1 (-10.1 ps), ``em_data``
(-7.0 ps) and ``u_replay`` (-2.3 ps) all had such underrated nets, and
read +6.2, +22.1 and +26.8 ps at global route in the trial.

Replay RAM rows
---------------

The four M4 spacing markers were one per upper-row replay RAM::

    srcs: inst:u_replay.g_ram\[0\].u_ram.u_macro net:u_replay.g_ram\[4\].u_ram.rdata\[0\]
    bbox = (119.7180, 62.2560) - (119.7420, 62.3040) on Layer M4

The lowest pin of ``fakeram_256x64`` lies 48 nm above the macro's edge, and
the RAM row below abutted it with a full M4 obstruction, where M4 needs
72 nm from wide metal. The rows are now two M4 tracks (0.096 um) apart,
which keeps the pins on track and leaves no room for a wire between the
obstructions. A detailed route of only the 921 nets that touch a RAM pin,
with their cells where the clean run placed them, ended with the same 4
markers on the old floorplan and with 0 on the new one. The full route is in
the clean run below.

ECO stage
---------

The flow now mends the routed misses in ``flow/eco.tcl`` between the
detailed route and the final stage. The trial of ab0438c had failed with
over a million markers in its incremental route. Its cause was found in the
order of its steps: it ran ``extract_parasitics`` on the routed database and
then wrote it, and extraction drops the router's patches from every net. A
DEF of the clean run's ``5_2_route.odb`` written before extraction holds
127,154 patches and one written after holds none, and each of the 1,321,894
markers of the old probe was a single net's missing patch (0.018 x 0.036 um
on M2 and M3). No untouched net got new guides, so the incremental global
route was not the cause, and fill and locked cells were handled correctly.

The stage extracts in a session that writes nothing, repairs hold at FF on
that SPEF, then slew and setup at SS, and routes only the changed nets. A
resized cell that legalization moves more than 2 um gets its old cell and
place back. A sized-up inverter between ``pipe_tx_data[84]`` and its output
buffer had been moved 13.7 um inside the full PIPE TX strip, which put setup
at -108 ps in the first trial. On the routed database of ``clean_ac17751``
(signoff ``--only slack,electrical,routing`` on the result):

=============================  =====================  ==========================
figure                         before                 after the ECO stage
=============================  =====================  ==========================
setup SS gen5 / gen4 (ps)      -46.3 / -17.3          -1.8 / -0.1
output setup SS (ps)           -22.9                  met
hold gen5/gen4 SS/TT/FF (ps)   -1.2 / -3.9 / -5.9     met
hold shift SS/TT/FF (ps)       -48.6 / -45.3 / -46.3  -47.7 / -44.7 / -45.9
slew pins SS / TT / FF         102 / 58 / 73          34 / 29 / 41
route markers                  4                      4 (0 opens, 0 shorts)
wire (um)                      655,396                655,350
=============================  =====================  ==========================

It added 70 hold buffers at FF and 42 cells at SS, resized 157 cells (138 of
them threshold-voltage swaps, which keep their wires) and swapped 16 pins.
Its detailed route took 29 minutes on 4 threads (2,894 markers after pass 0,
4 by pass 5), at 15.0 GB. The stage does not repair shift hold, and four of
the remaining slew pins are on the scan clock muxes, which ``scan_mode``
holds constant in the repair.

Egress output select
--------------------

The worst setup path of ``clean_ac17751`` (gen5, SS, -46.3 ps) ran from
``u_tx_fifo.u_wr_ptr_sync.q[2]`` to ``pipe_tx_data[90]`` D through 21 cells.
The egress hold, which reads the FIFO fill flags from the write-pointer
synchronizer in the same pclk cycle, chose the DWs of the word before the
rest of the 256-bit select. ``pipe_tx`` now builds the beat without the hold
and clears the DWs from the STP up afterwards. A Yosys induction run of the
old against the new module proved all 1,227 points equal, so every cycle
count and the egress latency stand. The path's unplaced depth at SS, from
the flow's synthesis of ``tx_fifo`` and ``pipe_tx`` alone, went from
585.0 ps in 13 cells to 529.2 ps in 12. Registering the compare was not
taken, because it costs a pclk that the latency derivation does not have.

Rate-change pulse resolution
----------------------------

The cell models of the kit keep time in 10 ps steps, so the simulator
rounded every annotated delay, and the check read 0.490 ns where the real
mismatch of the mux output at SS is 2.7 ps. A stage with a true 0.85 ps
mismatch would have passed by rounding. ``scripts/rate_change_pulse.sh``
now runs the models at 10 fs and prints phases to 0.1 ps. Three output
stages were tried on copies of the routed database, the fall-minus-rise
difference computed in OpenSTA at the real load (0.83 fF) and the shortest
phase measured by the check:

===================================  ===========================  ==========  ==========  ==========
stage                                fall - rise, SS / TT / FF     SS (ns)     TT (ns)     FF (ns)
===================================  ===========================  ==========  ==========  ==========
OR2x2 LVT, as built                  +2.65 / +1.30 / +0.57 ps     0.4970      0.4988      0.4994
OR2x2 SLVT                           +0.85 / +0.27 / -0.06 ps     0.4992      0.4998      0.4999
INVx1 per branch and NAND2x1p5       -2.51 / -0.97 / -0.43 ps     0.4946      not run     0.4972
NOR2xp67 and INVx3                   -1.22 / -0.90 / -1.02 ps     0.4951      not run     0.4964
===================================  ===========================  ==========  ==========  ==========

Every OR2 falls later than it rises and every inverting pair earlier, so no
stage cancels at all three corners. The two-cell rows ran on SPEF that lacks
the new nets, so only their OpenSTA column compares fairly. The OR2x2 stays,
and ``rate_change_pulse_sdf`` stays open.

Hand-off views check
--------------------

``scripts/check_views.tcl`` reads every view back in ``make signoff``. On the
views of ``clean_ac17751`` it found three faults:

- The gen5 and gen4 timing models had no arc on any PIPE or AXI data port.
  pclk and ``clk_cfg`` are generated inside the block, and the models relate
  arcs only to their own pins. The generated clocks are now deleted before
  each model is written, so PIPE arcs relate to ``pclk_g5`` or ``pclk_g4``
  and AXI arcs to ``clk_core``.
- The shift models had arcs on 4 of 16 ``scan_in`` and 1 of 16 ``scan_out``,
  because ``scan_en`` held at 1 stops every clock gate in OpenSTA. It is left
  free in shift.
- The LEF obstructions stopped at x = 219.88 um, 0.44 um short of the east
  edge. They now cover the outline.

Views rebuilt from the same database with the fixed scripts pass, with the
largest model-to-flat difference 0.6 ps against a 5 ps tolerance.
``tests/cases/views_cases.sh`` fails on a LEF pin moved 1.44 um, a setup arc
20 ps short, two pins swapped in the pin file and a missing model.

Same-rate sweep
---------------

The sweep is now the bench test ``same_rate_sweep`` and
``scripts/same_rate_sweep.sh`` runs it in ``make signoff``. It fails on the
RTL at both rates (8e1eedc, whose egress behaviour the select change above
keeps cycle for cycle):

=====  ====  ======  ==============  ======================  ==========  ========
rate   seed  TLPs    beats judged    over the bound (worst)  bench rule  ran dry
                                                             only
=====  ====  ======  ==============  ======================  ==========  ========
Gen5   1     20,160  34,886          0 (12.330 ns)           3           24
Gen5   2     20,160  34,939          2 (12.489 ns)           2           21
Gen4   1     40,320  70,063          11 (20.662 ns)          3           11
Gen4   2     40,320  70,006          8 (20.612 ns)           3           17
=====  ====  ======  ==============  ======================  ==========  ========

A traced Gen5 underrun (1,029 DWs, starting 10 slots after the link's own
data-valid gap) shows the cause. The hold counts words, and the words behind
the first had arrived bunched, so the count was met before the link had
gained enough time on the source, which it gains at about 0.87 ns until its
next gap 55 words later. One more cycle of hold in that case removed the
underrun in a model. A hold variant that waits a second cycle while the gap
is far off halved the Gen5 underruns (24 and 21 to 13 and 7) but closed
nothing, and was left out.

Clean run of 622645d
--------------------

``make signoff`` was started from a fresh worktree of 622645d with an empty
build folder on 8 threads (cores 0 to 7) at 05:04 (run ``clean_622645d``).
The stages up to the ECO ran without a stop and much faster than before,
because the tree stage no longer pads the clock-gate copies (2 minutes
against 26):

=========================================  ========
stage                                      minutes
=========================================  ========
synthesis and floorplan                    3
global placement and placement             12
tree, setup repair, four hold sessions     11
global route, its repairs                  5
detailed route (0 markers)                 26
ECO extraction and hold session at FF      4
=========================================  ========

The detailed route ended with 0 markers (20,246, 2,935, 1,928, 195, 42 and
0 after the passes), so the replay RAM row gap holds on the full design.
Setup at SS in gen5 read +0.8 ps after placement, +5.1 ps after the hold
sessions (hold +18.6 ps at SS), +17.0 ps at global route before its slew
repair and +6.8 ps after it, and -2.6 ps on the extracted routed layout
before the ECO.

The ECO's hold session at FF took hold from -22.7 to +2.7 ps with 268
buffers. Its setup session then stopped in the detailed route::

    [ERROR DRT-1231] Pin u_tx_gen.run_data\[83\]$_DFF_P_/SE does not have access point

on a pin whose net the ECO had not changed. The stage was given a retry
that destroys the wires of the named pin's cell and routes again (1a02c35,
then ca72cd2 for the escaped name), the worktree was moved to ca72cd2, the
finished stages were marked up to date with ``make -t`` (their inputs
differ only in the ECO script and in settings that they don't read), and
``make signoff`` was started again at 06:47. The second attempt routed, but
ended at 892 markers after 24 passes (169 shorts on M2 and 136 on M3 among
them, on 586 nets), with no change from pass 3 on. The ECO's own timer read
setup +3.2 ps and 3 slew violators at SS after it. The run is therefore not
an uninterrupted one, and its final layout carries those markers.

The ECO stage of a98ccdb (not in this run) frees every signal
net of a cell on a changed net before the incremental route, which on the
routed database of ``clean_ac17751`` avoided the stop and converged to the
markers that the layout had before the ECO.

The resumed run went on through the final stage, the GDS, the hand-off
views, the mode reports and ``signoff run --record -j 8``, which gave::

    SIGNOFF FAIL chert_dll (not signed off): 23 passed; failed: routing,
    slack, clocks, electrical

Sign-off's drc, lvs and routing checks pass on the layout after the ECO,
although the router's report of the ECO route ends at 892 markers. We have
not traced that difference. The failed groups hold these items:

=======================================  =================================  ===========================
item                                     ``clean_ac17751``                  ``clean_622645d``
=======================================  =================================  ===========================
setup at SS, gen5 / gen4                 -46.3 / -17.3 ps                   +3.2 ps / met
output setup at SS                       -22.9 ps                           met
hold gen5 and gen4, SS / TT / FF         -1.2 / -3.9 / -5.9 ps              met
hold shift, SS / TT / FF                 -48.6 / -45.3 / -46.3 ps           met / -2.7 / -4.1 ps
slew pins at SS                          102                                3 (worst 0.330 ns)
clock slew at TT                         60.0 ps                            69.9 ps on 4 pins
clock-input buffers, PHY clock tree      3 ports unbuffered, 2 flops        pass
routing markers (sign-off)               4                                  0
=======================================  =================================  ===========================

The remaining failures of the group are pending rows whose items now pass
(setup, output setup, the port buffers, the PHY clock tree, the RAM
markers). A sign-off run on a final database made straight from the detailed
route, without the ECO (``clean_622645d_route``), read setup -2.7 ps at SS
(1 endpoint), hold -8.6 / -16.0 / -22.5 ps at SS / TT / FF on scan paths
(``rxp_data[36]`` to ``u_replay.u_table.count_q[365]`` SI), 24 slew pins at
SS and 0 routing markers, so the ECO stage took the run from those misses to
the ones above.

The project's own scripts on the run:

===================================  ==================================================
script                               result
===================================  ==================================================
``check_clocks.tcl`` at SS           fails: clk_core 379.3 / 102.2 ps, pclk 349.8 /
                                     96.6 ps, clk_cfg 310.8 / 16.8 ps (insertion / skew)
``check_shares.tcl``                 passes: SLVT 5.1%, 53.1% at the start, 62.4% placed
``scan_shift.sh``                    passes: 16 chains
``four_state.sh``                    passes: 30 control outputs known
``rate_change_pulse.sh``             RTL passes (0.500 ns); SDF at SS fails (0.4954 ns)
``same_rate_sweep.sh``               fails with the table above
``check_views.tcl``                  passes: layout and nine models (gen5, gen4, shift
                                     at SS, TT, FF); its four bad cases fail
``tests/equiv/run.sh``               passes: four proofs, five must-fail cases fail
bad-case scripts                     pass (each bad input fails its check)
===================================  ==================================================

The trees read worse routed than in the clock trial (clk_core skew 102.2
against 80.4 ps at global route there), on a placement that the port-strip
and hold changes had moved. The shallower trunk of 710a2a1 was judged on this
run's placement and read 361.2 / 65.3 ps (clk_core) and 350.5 / 77.3 ps
(pclk) at global route.

Clean run of b10ae52, stopped in the detailed route
---------------------------------------------------

``make signoff`` from a fresh checkout of b10ae52 (8 threads) was the first
run with the ECO sessions of a98ccdb and the trunk and pclk register-file
branches of 710a2a1. Placement and the trees took 28 minutes, and global
route read setup +19.0 ps and hold +1.1 ps at SS in gen5 (global-route
parasitics). The detailed route then converged far more slowly than in the
run of 622645d:

==========  ==================  ===========iteration   b10ae52             622645d
==========  ==================  ==================
0           20,348              20,246
1           3,101               2,935
2           2,186               1,928
3           342                 195
4           167                 42
5           104                 0
6           90
7, 8        63, 63
9           43 (66 minutes)
==========  ==================  ==================

In the report of iteration 5, 32 of the 104 markers are shorts, nearly all on
M6 in the box x 60 to 80 um, y 4 to 13 um. They are the nets from the PIPE
RX input buffers through hold buffers to the ``rx_fifo_wr_data`` flops, and
the read data and write address nets of the RX register files below them.
``clkbuf_macro_branch_1``, one of the four pclk register-file branch buffers
of 710a2a1, stands at (73.2, 16.2) um, just north of that box. We have not
shown that the branch is the cause. The run was stopped at iteration 9 to
free its cores for the clean run of the next head, which also holds the
slot 62 release of ``pipe_tx`` and so needs a run of its own. No figure of
this run went into the targets table.

Clock insertion at SS
---------------------

``scripts/check_clocks.tcl`` failed on the routed layout of
``clean_622645d`` (SS, extracted SPEF) with ``clk_core`` at 379.3 / 102.2 ps
and pclk at 349.8 / 96.6 ps (insertion / skew). We traced the latest
``clk_core`` sink from the pin on that database with its SS SPEF:

==============================  ===============  =========  =========  ========
stage                           cell (LVT)       wire (ps)  cell (ps)  arrival
==============================  ===============  =========  =========  ========
pin (SDC driving cell)                                                 5.4
pin buffer                      BUFx12f                     21.6       27.0
scan mux, 64 um away            AO22x2           5.2        31.1       63.4
root                            BUFx16f          0.1        29.4       92.9
level 1, 44 um                  BUFx12f          10.2       29.1       132.1
level 2, 43 um                  BUFx16f          8.0        31.6       171.8
level 3, 56 um                  BUFx24           9.6        40.0       221.4
leaf, 68 um (slew 148 ps)       BUFx24           48.0       60.3       329.7
gate copy                       ICGx5            9.1        39.0       377.8
TX FIFO write register                           1.6                   379.3
==============================  ===============  =========  =========  ========

Against the plan's budget (60 ps to the scan mux output, 180 ps for four
tree levels, 40 ps for the leaf gate) the path has one buffer level too many
(five levels, 190 ps), and one 68 um net from a level-three buffer to a leaf
beside the register files takes 48 ps of wire and slows the leaf to 60 ps.
The pin buffer is not in the budget and takes 22 of the 63 ps to the mux
output. The earliest sink (277.2 ps) hangs on a short branch in the west
half.

The trunk of 710a2a1 removes the extra level. On the same placement after
the tree (placement parasitics) its latest ``clk_core`` sink reads 365.4 ps.
The trunk halves its leaves by count, and where the leaves are sparse, round
the replay RAMs and along the register files, a group reaches far. One tap
stood 102 um from its first-level buffer and one leaf 58 um from its tap,
with 33 ps of wire and 107 ps of slew at the leaf. The first-level buffers
took 46 to 49 ps each, and the pin buffer's 82 um net to the scan mux read
17 ps. The mean ``clk_core`` arrival was 323 ps before the early buffers,
which leaves about 25 ps of the 350 ps limit for the spread, and the trunk
spreads the domain over about 65 ps. No LVT tree of this depth over this
outline gets under the limit after routing, so we made three changes:

- The trunk splits its leaves at the middle of their spread instead of at
  the median, across x and then y for the four first-level buffers and along
  the wider side below, and a tap with more than ten leaves is halved by
  count. The trunk then has 39 taps, no leaf stands more than 25 um from its
  tap, and the latest sink of ``clk_core`` and ``clk_cfg`` after the tree
  moves from 365.4 to 358.0 ps. The mean stays at 323 ps.
- Every cell on a clock path is SLVT. The specification limits SLVT to 35% of
  the cells and sets no other rule on flavours, and neither the sign-off
  configuration nor its limits name a flavour, so only our own plan had
  the clock cells LVT. SLVT takes 47 ps off the ``clk_core`` mean and 46 ps
  off the pclk mean after the tree (323.1 to 276.0 ps and 274.3 to
  228.7 ps). The pclk mux's ``u_or`` becomes the SLVT ``OR2x2``, the stage
  that came closest in Rate-change pulse resolution.
- The registers of one leaf that arrive early are split like the gate copies
  (at most 12 sinks within 20 um, width plus height), and each part gets its
  own delay buffer. The four clock pins over 60 ps at TT in sign-off are
  ``waddr[3]`` and ``waddr[4]`` of ``u_rx_fifo.g_bank[0].u_rf`` (69.9 and
  69.8 ps) and ``tick_gray[0]`` and ``tick_gray[1]`` (62.8 ps). All four hang
  on ``clknet_early_162``, a ``BUFx4`` for six pclk sinks spread over 69 by
  16 um, with 39 um of wire to ``waddr[3]``. The split turns 156 early nets
  on ``clk_core`` leaves into 251 and 12 on pclk leaves into 30.

Each trial ran ``flow/cts.tcl`` and the stages after it up to global route
as the Makefile orders them, on two threads, and ``scripts/check_clocks.tcl``
on the global-route database at SS. The first trial started from the
placement of ``clean_622645d`` and the other two from that of the clean run
of the current head, whose placement log differs in the last legalization only
(541,224 against 541,217 um of wire). Setup and hold are those of the
``grt_slew`` report (gen5, SS, after the slew repair). The clock-pin slew is
the worst register clock pin on the global routes with the TT Liberty.

============================  ===============  ==============  ==============  ==============  ==========
run, stage                    ``clk_core``     pclk            ``clk_cfg``     setup / hold    clock slew
                              (ps)             (ps)            (ps)            (ps)            TT (ps)
============================  ===============  ==============  ==============  ==============  ==========
``clean_622645d``, routed     379.3 / 102.2    349.8 / 96.6    310.8 / 16.8    +3.2 / met      69.9
head trunk, global route      357.6 / 65.6     336.0 / 66.3    347.9 / 24.4    +19.0 / +1.1    46.8
middle split and SLVT         301.2 / 52.5     277.0 / 52.1    311.3 / 16.2    +19.5 / +3.5    not read
and early split (flow)        301.4 / 55.6     257.3 / 41.1    311.4 / 16.2    +17.8 / +1.6    49.2
taps of up to 16 leaves       313.9 / 68.2     260.7 / 41.6    307.6 / 22.4    +14.3 / +4.7    not read
limit                         350 / 80         350 / 80        420 / 80                        60
============================  ===============  ==============  ==============  ==============  ==========

The first row is sign-off's and the check's on the extracted layout after
the ECO. The head row is the clean run of the current head at its own global
route (8 threads). The early split is a fix for the routed slew, which the
global routes do not show: on them the head's worst clock pin reads 46.8 ps
at TT, against 69.9 ps extracted. In the head's tree the widest early net
spreads over 84.5 um (width plus height, six sinks), and in the new one over
19.9 um. The last row tried taps of up to 16 leaves (34 taps) to unload the
first-level nets, and it spread ``clk_core`` by 13 ps more, so the flow
keeps ten.

The latest ``clk_core`` sink of the new tree at global route, against the
plan's budget:

==============================  ===============  =========  =========  ========
stage                           cell (SLVT)      wire (ps)  cell (ps)  arrival
==============================  ===============  =========  =========  ========
pin (SDC driving cell)                                                 6.2
pin buffer                      BUFx12f                     19.3       25.4
scan mux, 63 um away            AO22x2           7.4        26.4       59.2
root                            BUFx24           0.1        30.5       89.8
level 1, 81 um                  BUFx24           18.1       40.9       148.8
tap, 46 um (slew 104 ps)        BUFx24           29.4       41.2       219.5
leaf                            BUFx24           5.9        34.8       260.1
gate copy                       ICGx5            5.8        32.9       298.8
replay table register                            2.5                   301.4
==============================  ===============  =========  =========  ========

That is 59 ps to the mux output, 147 ps in four tree levels, 33 ps in the
gate and 62 ps of wire, each inside its budget. The latest sinks hang on the
south-west first-level buffer, whose net carries 13 loads (12 taps, since
the dense west groups are halved, and the ``clk_cfg`` gate) with 104 ps of
slew at the far taps. At TT on the global routes those taps and the
``clk_cfg`` gate read about 100 ps at their inputs (the head's gate 53 ps),
while no register clock pin reads more than 49.2 ps. That net is the next
place to gain if routing takes more than the margin.

Other figures of the same global route:

- Gen4: pclk 252.6 / 41.1 ps. The head reads 330.1 / 66.3 ps.
- TT and FF, for information: ``clk_core`` 243.5 / 49.3 and 215.2 / 47.6 ps,
  pclk 195.3 / 31.8 and 165.5 / 29.9 ps.
- Clock-pin slew at SS: worst 57.5 ps.
- Hold at FF on the global routes, where the flow does not repair it: gen5
  -4.5 ps against -3.0 ps for the head, shift -6.1 against -3.0 ps, the
  worst on scan inputs (``u_tx_gen.em_kind[2]`` SI, ``rxp_data[41]`` SI).
  Gen4 at SS +18.8 / +1.6 ps, shift at SS +74.4 / +1.6 ps.
- SLVT share (``scripts/check_shares.tcl`` on the global-route database):
  7.1% (5,570 of 78,820 cells), against 5.1% in ``clean_622645d``.
- Area 18,514 um2 against 18,540 um2, global-route overflow 0 in both.

Not run: detailed route, extraction and sign-off on any trial, so the routed
figures of the new tree are not known. At global route the new tree is 49 ps
(``clk_core``) and 93 ps (pclk) under the insertion limit and 24 and 39 ps
under the skew limit. The rate-change pulse script has not run with the SLVT
``OR2x2``, and the FF hold misses above wait for the ECO stage's FF session.

Clean run of ef02e73
--------------------

``make signoff`` ran without a stop from a fresh checkout of ef02e73 (8
threads, started 10:19 UTC). It holds the slot 62 release of ``pipe_tx``,
the ``cut_through`` step for ``pipe_tx.sv:256``, the hand-off SDC written
out at SS, the ECO sessions of a98ccdb and the LVT trunk of 710a2a1. The
stages took 15 minutes to placement, 11 for the trees and hold sessions, 5
for global route, 31 for the detailed route (0 markers after 8 iterations)
and 26 for the ECO.

================================  ===================  ===================
ECO session (extracted)           before               after
================================  ===================  ===================
FF gen5 hold                      -7.9 ps              +5.0 ps, 42 buffers
FF shift hold                     +0.1 ps              +5.0 ps, 6 buffers
SS shift hold                     +10.4 ps             unchanged
SS gen5 setup                     -29.1 ps             -1.7 ps, 35 to 0 slew
================================  ===================  ===================

The setup session's route freed 1,295 nets beside its 43 changed ones and
converged to 0 markers in 6 iterations, where the run of 622645d had ended
at 892. ``signoff run --record`` then gave::

    SIGNOFF FAIL chert_dll (not signed off): 24 passed; failed: slack,
    clocks, electrical

Only one item failed on the layout: setup at SS in gen5 and gen4, -1.7 ps
on one of 26,038 endpoints (``u_tx_gen.run_first[1]`` to
``u_tx_gen.em_data[42]``), a path that the ECO had mended to +20 ps before
its route moved the freed wires. Hold passed in every mode and corner,
slew and clock slew passed, and the routing, drc, lvs, ir, gatesim and
mutants checks passed. The other three failures were the pending rows for
hold, slew and clock slew, under which nothing failed any more, and they
were removed. The own scripts:

===================================  ==================================================
script                               result
===================================  ==================================================
``check_clocks.tcl`` at SS           fails on clk_core skew, 82.2 ps; insertion
                                     clk_core 347.9, pclk 321.4 (skew 63.9), clk_cfg
                                     307.6 ps; TT and FF pass
``check_shares.tcl``                 passes: SLVT 5.5% (4,372 of 79,914 cells)
``scan_shift.sh``, ``four_state.sh``  pass
``rate_change_pulse.sh``             RTL passes (0.500 ns); SDF at SS fails (0.4946 ns)
``same_rate_sweep.sh``               fails: no beat over the bound, 24/21 and 11/17
                                     TLPs dry at Gen5 and Gen4
===================================  ==================================================

A last ECO session (7d1d3c9) swaps the data cells of paths under 3 ps to
SLVT, which keeps every footprint and wire. On this run's database it swapped
18 cells and read setup +18.2 ps at SS in gen5 with hold at SS unchanged.
The resizer's own swap move crashed with signal 11 on the same database
without a global route, so the session makes the swaps itself.

Clean run of 403e3fa (SLVT clock tree)
--------------------------------------

``make signoff`` also ran without a stop from a fresh checkout of 403e3fa,
which adds the SLVT clock tree of the record Clock insertion at SS to
ef02e73 (8 threads on 7 cores beside the run of ef02e73). Its detailed route
converged to 0 markers and the ECO route to 0, but after the ECO route
setup at SS in gen5 read -20.0 ps on 14 endpoints (TNS -167 ps), most of
them ``u_tx_gen.em_data`` and ``u_replay.next_pos_q``. Sign-off failed on
that setup alone, apart from the three stale pending rows; hold, slew, clock
slew, routing, drc, lvs, ir, gatesim and mutants passed. The tree passed the
project's clock check at every corner:

=============  =====================  =====================
clock (SS)     ef02e73, LVT tree      403e3fa, SLVT tree
=============  =====================  =====================
clk_core       347.9 / 82.2 ps        302.1 / 58.0 ps
pclk           321.4 / 63.9 ps        254.6 / 37.2 ps
clk_cfg        307.6 / 4.5 ps         302.3 / 9.6 ps
=============  =====================  =====================

Insertion / skew, macro clock pins included. The SLVT share rose from 5.5%
to 7.3% and the workload power from 174.4 to 176.8 mW. The pulse check with
SDF read 0.4963 ns with the SLVT OR2x2 at the mux output.

The threshold-voltage session of 7d1d3c9 on this run's ECO database swapped
86 cells and read setup +18.3 ps at SS in gen5, hold +3.8 ps at FF in gen5
and in shift and +19.3 ps at SS (the ECO's SPEF, whose wires the swaps keep).
The SLVT tree was put back (3004225) for a clean run with that session. The
stages do not repeat exactly at 8 threads: from the same netlist and
floorplan the runs of ef02e73 and 22cc6c6 read +12.5 and +15.5 ps of setup
at global route, so the swaps on this database only show what the session
can mend.

Release run: clean run of 22cc6c6
---------------------------------

``make signoff`` ran without a stop from a fresh checkout of 22cc6c6 (8
threads, started 12:41 UTC). Its code is that of ef02e73 with the
threshold-voltage session of the ECO and the three stale pending rows
removed. The stages took 15 minutes to placement, 8 for the trees and hold
sessions, 6 for global route (setup +15.5 ps, hold +5.2 ps, no overflow), 23
for the detailed route (0 markers after 7 iterations) and 24 for the ECO.

================================  ===================  ============================
ECO session (extracted)           before               after
================================  ===================  ============================
FF gen5 hold                      -17.0 ps             +4.4 ps, 35 buffers
FF shift hold                     +0.1 ps              +5.2 ps, 9 buffers
SS shift hold                     +3.9 ps              +16.9 ps, 1 buffer
SS gen5 setup and slew            -19.6 ps, 22 pins    -4.8 ps, 3 pins (route to 0
                                                       markers in 6 iterations)
SS gen5 threshold voltage         -4.8 ps              +11.9 ps, 37 cells to SLVT
================================  ===================  ============================

``signoff run --record`` gave::

    SIGNOFF FAIL chert_dll (not signed off): 26 passed; failed: electrical

Setup, hold and output setup pass in every mode and corner (setup +11.9 ps
and hold +4.9 ps at the worst corner), and the clocks, routing, drc, lvs,
ir, rtl, equiv, gatesim, bench, coverage and mutants checks pass. The one
failure is three pins over the 0.32 ns slew limit at SS in every mode
(``_086190_/A`` 0.344 ns, ``rx_fifo_wr_data[244]`` SI 0.341 ns). The setup
session's slew repair left them in range, and its route of the freed nets
put them over again; the threshold-voltage session does not look at slew.

A run of 3004225 (the SLVT tree with the same ECO) was started beside it. Its
ECO route stopped twice on DRT-1231 (``u_replay.u_table.count_q[163]`` SE,
then ``u_rx_parse.a_data[203]`` SI, pins on nets that the ECO had not
changed) and was in its third attempt at 14:37 UTC, when it was stopped so
that the release could be built and checked in the session's time. Its
detailed route had reached 0 markers and its global route read +17.1 ps.

After the release: slew in the last ECO session
-----------------------------------------------

The three slew pins of the release run lie on one net, ``_008550_``, a scan
hop from the QN of ``rx_fifo_wr_data[98]`` (an RVT SDFHx1) to the SI of
``rx_fifo_wr_data[244]`` and one logic input, at 0.341 to 0.344 ns against
0.32 ns at SS. The last ECO session now also swaps the driver of every net
with a pin over the slew limit to SLVT, clock nets left out (4248132). We
ran that session on the release run's ECO database, then ``flow/final.tcl``
and ``signoff run --only slack,electrical`` on the result:

=============================  ====================  ======================
item                           release run           with the slew swaps
=============================  ====================  ======================
cells swapped to SLVT          37 (setup)            37 (setup), 1 (slew)
slew pins at SS                3 (0.344 ns)          0 (worst 0.306 ns)
setup at SS                    +11.9 ps              +11.9 ps
hold, worst corner             +4.9 ps               +4.9 ps
sign-off slack                 pass                  pass
sign-off electrical            fail (slew)           pass but for the
                                                     pending slew row
=============================  ====================  ======================

Hold at FF in gen5 and shift read the same before and after the swap (+5.2
and +4.9 ps), and the hold paths through the net keep 41 ps. No clean run
has this session yet, so the release keeps its pending row.

ECO stops in the runs of fcd1f8a and 20c04b3
--------------------------------------------

Two clean runs were started side by side at 16:01 UTC, fcd1f8a (LVT tree,
the slew swaps of 4248132, 8 threads on cores 0 to 7) and 20c04b3 (the SLVT
tree again, and a route from the guides after two DRT-1231 stops, cores 8
to 14). Both global routes read positive setup at SS (+12.9 and +5.6 ps)
with no overflow, and both detailed routes ended at 0 markers.

The run of fcd1f8a stopped in the ECO's setup session, at its 54th repair
iteration, with WNS already at +12.7 ps:

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 236 GRT-0703

The message comes from the global router's check after two nets' routes
are merged, which the resizer does when it removes a buffer on a routed
database. The session had removed no buffer in the clean runs of ef02e73,
403e3fa and 22cc6c6 (the Removed column stays 0), so buffer removal was
taken out of its move sequence (00df04c). On the same input the session then
makes the same 18 insertions and 18 resizings as before.

The run of 20c04b3 passed the repair, and its detailed route stopped at
once on DRT-1231:

    [ERROR DRT-1231] Pin u_replay.r_data\[157\]$_DFF_P_/SE does not have access point
    eco: route attempt 1 stopped at u_replay.r_data\[157\]$_DFF_P_, wires of 5 nets destroyed

Neither that flop nor any cell within 2 um of it had moved or changed
between the input and the edited database, so the pin lost its access to
kept wires, not to the edits (not traced further). The second attempt ran
in the same session and ended at 1,851 markers after 24 iterations (905
shorts, 678 end-of-line keep-outs, spread over the whole die), against 0 to
10 after the fourth iteration in every earlier ECO route. That run was
stopped by hand at 17:36 UTC. Each route attempt now runs in a session of
its own (0530fb8 and 2299cf4): the setup session writes
``5_3_eco_edit.odb``, and make runs up to four route attempts, each of
which reads the route input, and on DRT-1231 destroys the wires of the
stopped cell's nets, writes the input again and exits with code 3. From the
third attempt every signal net is routed from its guides.

We ran the new steps on the run of 20c04b3's hold database (cores 8 to 14):

=============================  =====================  =====================
ECO route                      same session (run)     own session (trial)
=============================  =====================  =====================
attempt 1                      DRT-1231 at            DRT-1231 at
                               r_data[157] SE         r_data[157] SE
attempt 2, markers by          5,137, 2,043, 1,942,   3,286, 192, 91, 10,
iteration                      1,852, then 1,851      10, 0
setup at SS after the route    -16.1 ps               -16.1 ps
=============================  =====================  =====================

The setup after the route is left to the threshold-voltage session, which
is not run in the trial. The trial repeats the run's repair exactly and its
first attempt stops on the same pin, so on this input the ECO is
repeatable.
