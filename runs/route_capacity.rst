Routing capacity over the replay RAMs
=====================================

Setup at SS went from +3.8 ps on the tree stage to -644.0 ps straight after
global route in the clean run of record (``5_1_route.log``, before its setup
repair), and the repair only brought it back to -293.8 ps. We traced the
worst path, ``u_replay.m_row[8]`` to ``u_replay.r_next[16]``, through the
three stages of that run (SS, gen5):

==========================================  ==========  ==========  =========
figure                                      tree stage  global      extracted
                                                        route
==========================================  ==========  ==========  =========
load of ``clknet_0_clk_core_tree`` (fF)     18.6        36.8        37.2
delay of ``clkbuf_1_1_0`` (ps)              32.8        82.8        87.5
delay of ``clkbuf_2_2_0`` (ps)              39.6        94.7        93.8
launch clock at ``m_row[8]`` (ps)           315.6       422.8       429.3
slack (ps)                                  +7.0        -293.8      -302.8
==========================================  ==========  ==========  =========

The guides of ``clknet_0_clk_core_tree`` run from its driver near x = 110 um,
y = 71 um north to y = 118 um, over the top of the RAM block, and back down
the channel to the sink at x = 155 um, y = 73 um. Routed alone on the same
database, the net and its child take direct paths (159 um in all), so the
detour comes from congestion in the full route. The routed slew misses show
the same thing on data nets: ``net13564`` (three loads along y = 30 um from
x = 117 to 212 um) carried 87.3 fF of wire where its span is 95 um.

The RAM LEF blocks M1 to M4, so over the two RAM blocks (x 119.7 to 153.2 um
and 174.9 to 208.4 um, y 20.3 to 104.3 um) the only horizontal layer is M6.
The flow reduced every layer's capacity by 25%, M6 included, and east-west
nets around y = 20 to 104 um were pushed round the blocks.

Trials
------

Global route alone on the clean run's ``4_cts.odb``, one thread, then the
timing on global-route parasitics (gen5, SS), before any repair:

=====================================  =========  ===========  ========  ==========  ========
layers and adjustment                  WNS (ps)   TNS (ps)     overflow  wire (um)   runtime
=====================================  =========  ===========  ========  ==========  ========
M2-M7, 0.25 on all (clean run)         -644.0     -178,345.8   17        922,542     4:35
M2-M9, 0.25 on all                     -97.6      -16,561.6    0         790,292     0:55
M2-M7, 0.25, M6 0.0                    -75.0      -17,057.9    0         791,997     0:48
M2-M7, 0.1, M6 and M7 0.0              -82.0      -17,321.1    0         787,401     0:47
=====================================  =========  ===========  ========  ==========  ========

With M6 at full capacity the two trunk nets carry 17.4 and 15.0 fF of wire,
``net13564`` 17.3 fF, and 73 pins miss the slew limit on global-route
parasitics (the extracted clean run had 1,690; the baseline's count at this
stage was not taken). Signal routing on M8 and M9 gives the same, but the specification
keeps M8 and M9 for power, so that trial only confirms the cause.

Fix
---

``route_layer_adjustments`` in the settings sets M6 to 0.0 after the common
0.25, in ``flow/global_route.tcl``. The flow was then run from the floorplan
of the clean run of 4519fb7 (same synthesis and floorplan) with the fix, the
port buffers on the scan and tied outputs, and the PHY-clocked flops moved
beside the pclk mux. Global route straight after the tree, gen5 at SS:

=====================================  ==============  ==============
figure                                 4519fb7         with the fix
=====================================  ==============  ==============
setup WNS / TNS (ps)                   -673.2 /        -51.8 /
                                       -201,680.2      -9,035.4
hold WNS at SS (ps)                    -183.7          -7.6
overflow                               0               0
wire (um)                              915,935         793,825
global-route runtime                   4:41            0:48
=====================================  ==============  ==============

Later stages of that run are in the runs table as ``m6_trial_*``.

Scan flop sizing
----------------

After global route and its repair that run still missed setup at SS by
50.4 ps (TNS -104.9 ps), on PIPE TX outputs such as ``pipe_tx_data[83]``,
whose SDFHx1 port flop drives 13.7 fF with a 182 ps clock-to-output. The
flow had the synthesis list of cells not to use, which bars ``SDF*``, so the
repair could neither size the scan flops nor swap their threshold voltage.
On that run's ``5_1_grt.odb`` a repair with the scan flops allowed (same
margin and parasitics, one thread) resized 12 cells (1 up, 11 to another
threshold voltage) and reached +5.0 ps with no negative slack left, hold at
SS -7.6 ps as before. The flow now keeps ``SDF*`` off its own list
(``flow_dont_use``); synthesis still bars them.

Clock nets first
----------------

We also tried routing the clock nets alone first and holding their tracks
(thin obstructions on each clock segment) while the signal nets routed,
on copies of the clean run's ``4_cts.odb`` (gen5, SS; hold at FF in its own
session; register skew without macros):

==============================  ========  ==========  ===========  ========  =======
trial, before repair            WNS (ps)  TNS (ps)    clk_core     hold SS   hold FF
                                                      max (ps)     (ps)      (ps)
==============================  ========  ==========  ===========  ========  =======
common 0.25 (clean run)         -644.0    -178,346    534.8        -103.3    -127.3
clocks first                    -629.8    -158,634    409.9        -2.5      -3.2
M6 at full capacity             -75.0     -17,058     437.1        -10.4     -16.2
both                            -92.5     -17,809     416.6        -3.4      -4.1
==============================  ========  ==========  ===========  ========  =======

Through the setup repair on the flow of ac17751 the clock-first route gave
-13.5 ps against +4.7 ps without it (hold at FF -7.4 against -16.2 ps), and
its incremental route after the repair stopped with GRT-0183, so the trial
re-routed the whole design instead. The clocks-first route is not in the
flow. Neither trial went through detailed routing.

Setup margin at global route
----------------------------

In the clean run of ac17751 extraction read setup 17.7 ps worse than global
route (-28.6 to -46.3 ps), and the PIPE TX outputs up to 36 ps worse: their
port flop, inverter and output buffer looked safe at global route and were
never sized. We ran the flow again from that run's ``4_2_setup.odb`` with a
30 ps setup margin in the repair after global route (5 ps before), 8
threads on 7 cores. The same trial freed ``scan_en`` during the tree-stage
hold repair, to reach the shift-mode misses; the repair inserted exactly
the same buffers as without it (5,020 at FF, one at SS), so that change was
dropped. Gen5 at SS:

===================================  ===============  ===============
figure                               clean_ac17751    30 ps margin
===================================  ===============  ===============
global route, after repair (ps)      -28.6            +9.8
cells resized by that repair         995 (927 Vt)     2,847 (2,724 Vt)
hold at FF on global route (ps)      -5.7             -2.2
extracted setup WNS / TNS (ps)       -46.3 / -310.1   -31.5 / -92.0
extracted hold at SS (ps)            -21.4            +2.2
detailed-route markers               4                4
===================================  ===============  ===============

The worst endpoint is now ``pipe_tx_data[204]`` (-31.5 ps), a PIPE TX output
whose inverter sits 10 fF of wire away from its output buffer and which
global route still rated above the margin. The margin is in the flow
(``route_setup_margin``); the outputs need the port logic kept beside its
buffer, or a larger margin for them alone.

``signoff run --only slack,clocks,electrical`` on the trial's database gave:
setup -5.6 ps at SS in gen5 and gen4 (2 endpoints, ``u_replay.m_row[8]`` to
``u_replay.r_acked[0]``), output setup -22.8 ps (4 of 638), hold -3.9 ps at
FF (9 endpoints) and -49.2 ps in shift, and 152 slew pins at SS (102 in the
clean run). Port-register skew passes; the clock slew at TT reads 60.2 ps
at two ``u_pipe_tx.pad_rem`` flops, 0.2 ps over the 60 ps limit (60.0 ps and
a pass in the clean run). The other checks were not run on the trial.
