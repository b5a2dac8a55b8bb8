Second pass
===========

The first full pass failed ten sign-off checks. We read each failure in the
sign-off report of that pass (run ``full_pass_final``, commit 3c6b962), found
its cause, and changed synthesis, floorplan, grid, clock tree and routing
before a second ``make signoff`` from a clean checkout. The trials below ran
on copies of the first pass's databases, outside the repository's build
folder, and decided what went into it.

Causes found in the first pass
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
     - change (commit)
   * - slack
     - setup -922.8 ps at SS, 1,537 endpoints; the flow's own final report
       had read +61.4 ps
     - the final stage extracted parasitics but never read them back, so its
       report timed without wires; read back, the same SPEF gives -922.8 ps,
       as sign-off does. The loss itself is long wires in ``tx_gen``
       (a ``BUFx16f`` driving 107 fF through a detour, 0.79 ns on one net)
     - SPEF read back (a44059e); repair on global-route parasitics (968561a)
   * - electrical
     - 14,410 pins over the slew limit, 12,399 of them ``SE`` pins at 807 ns
     - ``scan_en`` is held at 0 by case analysis, so repair_design saw no slew
       on it and left one driver on every ``SE`` pin
     - case analysis lifted while repair_design runs: 658 buffers inserted
       at placement instead of 150 (a44059e)
   * - rtl
     - 638 of 11,508 registers differ; 413 RTL and 203 netlist registers
       without a partner
     - Yosys widened register arrays before mapping them (the 13 x 16-bit
       ``u_regs.counter`` became words of 128 and 80 bits, so the flop named
       ``counter[1][10]`` held the RTL's ``counter[8][10]``), merged flops of
       equal function and recoded two state machines
     - arrays mapped to flops first, flops kept until mapping, ``-nofsm``
       (0f6c334); on the new netlist the rtl check proves every output,
       register and macro input in 76 s
   * - drc
     - M6.W.2 (121 markers in 65 of 322 windows), V7.M7.EN.1 (19)
     - each M5-to-M8 stack left an M6 pad 0.12 x 1.6 um and an M7 landing
       with no east-west enclosure
     - each strap layer meets the next, new M7 straps (b34e5b7); no marker of
       either rule on the new grid alone
   * - ir
     - 6.83% on VDD, 6.08% on VSS against 2.5%
     - M8 and M9 at a 21.6 um pitch with pins on half the M9 straps, and a
       long path down to the south-east register file
     - M7 to M9 at 10.8 um, a pin on every M9 strap, dense M5 over macros
       (b34e5b7); own estimate 1.54% and 2.24%
   * - clocks
     - port skew of ``clk_core`` 252.5 ps against 44.4 ps; 32 clock pins over
       60 ps slew
     - clock gates taken as sinks with subtrees and 89 balancing delay
       buffers; gate copies split by count only and pushed out of the port
       strips
     - one tree with the gates skipped, smaller copies that join the strips
       (343cb30)
   * - routing
     - 4 M4 spacing markers at replay RAM pins; 890 global-route overflows
     - the channel between the RAM pairs takes four RAMs' pins in 10.8 um
     - channel widened to 21.6 um (b34e5b7)
   * - structure, crossings
     - three constant outputs and the TX FIFO flush handshake unlisted
     - by design
     - entries with reasons (2f021af)
   * - record
     - no runs/signoff.csv
     - no ``--record`` run yet
     - open

Trials
------

Global route without the tree, 10 extra passes, 4 threads, on placements
built from the first pass's netlist (ideal clocks, global-route parasitics
at SS):

======================================  =========  ==========  ==============
placement                               overflow   WNS (ps)    TNS (ps)
======================================  =========  ==========  ==============
first pass (10.8 um channel)            140        -292.1      -65,959
21.6 um centre channel                  86         -275.2      -72,713
21.6 um channel, routability-driven     110        -283.9      -58,088
======================================  =========  ==========  ==============

The wider channel took most of the overflow out of it, so it went in; the
routability-driven placement did not. On the wider-channel placement,
repair_design on global-route parasitics took 27 s and brought WNS to
-148.2 ps, and repair_timing then took it to -0.4 ps (TNS -0.9 ps) in 2 min
16 s.

After the tree, the same placement gave 1,215 overflows after 20 extra passes
(M6 586, M4 453) and -747.4 ps. The overflow now lies along the west face of
the first RAM column and in the west half of the centre channel, and under 5%
of the nets named in it are clock nets. repair_design on those parasitics
stayed at its first iteration for over six minutes and was stopped.
repair_timing alone reached -525.5 ps after 600 iterations in about four
minutes and then stayed there for three more, and was stopped. Global route
therefore runs repair_timing alone, capped at 1,000 iterations.



With the one-tree clock structure, global route on the 21.6 um channel
placement (earlier grid, earlier netlist) left 544 overflows (M6 261, M4 175)
and -830.4 ps; repair_timing capped at 1,000 iterations took it to -479.7 ps
in six minutes, but the incremental global route after it was still
maze-routing after 23 minutes and was stopped. The first clean run of the
present grid and netlist (commit 968561a) left 3,170 overflows (M6 1,536,
M4 1,044), over the first two RAM columns and between the TX register files,
and -780.7 ps; it was stopped in the same incremental route.

The overflow in every one of these runs lay along the west face of the first
RAM column and over it, where the fabric-in registers of the north strip,
``tx_gen`` west of the centre column and the RAM pins meet. The plan's
placement table puts the replay stack on the register-file row; the flow had
placed it against the north strip. Moved south, with the same grid, netlist
and flow:

===========================================  ===========  ==============
figure (gen5, SS)                            RAMs north   RAMs south
===========================================  ===========  ==============
global-route overflow after 20 passes        3,170        0
global-route runtime                         10 min 36 s  4 min 46 s
setup on global-route parasitics, no repair  -780.7 ps    -677.5 ps
after repair_timing and incremental route    stopped      -141.7 ps
hold on global-route parasitics              -162.2 ps    -191.7 ps
===========================================  ===========  ==============

The RAMs-north column is commit 968561a's clean run; the RAMs-south column a
trial with the same flow files and the RAM rows moved (commit 42375dc).

The same trial build went on through hold repair at FF on global-route
parasitics, detailed route and the final stage. The hold repair found 2,358
misses of up to 190 ps and inserted 5,675 buffers; detailed routing (24
passes, 54 minutes) left 4 markers. On the extracted layout at SS setup read
-792.5 ps (TNS -188,436 ps) and hold -16.4 ps. The worst paths end on the
enables of the TX FIFO write gate, with up to 25 hold buffers in series on a
48-level path, so the hold repair had chased misses that extraction does not
show and cost 650 ps of setup. Hold is now only reported at that stage.

An ECO stage on the first pass's routed database (repair on extracted
parasitics, incremental global route, wires of changed nets removed, detailed
route, fill) was tried twice and did not run: with the incremental global
route started before the repair, the rebuffering stopped with RSZ-0074
(``Failed to build tree from global routes``); started after it, OpenROAD
crashed in ``grt::GlobalRouter::addDirtyNet`` (signal 11) on the first pin
swap. The extraction in that session gave -922.83 ps, the same as sign-off.
The flow has no ECO stage yet.

Clock tree on the first pass's placement, tree stage only, gen5 at SS with
placement parasitics (TT for slew):

=======================================  ==============  ===============
figure                                   gates as sinks  one tree
=======================================  ==============  ===============
``clk_core`` insertion mean / max (ps)   407.2 / 488.4   323.1 / 376.8
``clk_core`` register skew (ps)          156.2           71.2
worst fabric port register from mean     81.1 (58 over)  30.1 (none over)
pclk insertion mean / max (ps)           385.3 / 426.6   327.8 / 357.6
``clk_cfg`` insertion mean (ps)          417.7           307.9
clock pins over 60 ps slew at TT         43              97
clock buffers / delay buffers / gates    3,726 / 72 /    645 / 0 /
                                         851             1,233
=======================================  ==============  ===============

The slew misses of the new tree are mostly ``ICGx4`` clock pins on leaves
that carry up to 16 gate copies. After repair on the wider-channel placement
the new tree gave setup +0.6 ps and hold -9.6 ps at SS, and hold +6.1 ps at
FF (the old tree: -5.3, -3.6 and +3.5 ps).

Not run in the trials: routing of the new grid's M7 straps, sign-off drc and
ir on a routed layout with the new grid, the new clock tree through routing,
and gen4 and shift.

Clean run
---------

``make signoff`` ran from a clean checkout in a worktree with an empty build
folder. Two earlier starts were stopped by hand once a trial had shown a
better floorplan: commit 968561a (RAM rows against the north strip, 3,170
overflows and an incremental route that did not end) and commit d00d6f8
(stopped in placement). The run of record started at commit 42375dc. Its
incremental global route after setup repair stopped the flow with GRT-0116,
fixed in commit 2236903, and ``make signoff`` was started again in the same
worktree, which rebuilt from global route on. It was stopped once more in
detailed routing when the trial above showed the damage of the hold repair
on global-route parasitics, and started again at commit ab0438c, which
rebuilt from that stage on.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
   * - synthesis, floorplan, global placement, placement, clock tree and its
       repairs
     - 42375dc
   * - global route with setup repair
     - 2236903
   * - hold report on global-route parasitics, detailed route, final, GDS,
       hand-off views, sign-off run and own scripts
     - ab0438c

Results of the clean run
~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ===========  ==========  =========
stage (gen5, SS)                              setup (ps)   TNS (ps)    hold (ps)
============================================  ===========  ==========  =========
placement, ideal clocks                       +1.0         0           +20.7
tree, hold at FF then SS, placement RC        +3.8         0           -11.0
global route (17 overflows) and setup repair  -293.8       -37,338     -103.4
extracted routed layout (4 DRT markers)       -302.8       -41,819     -122.0
============================================  ===========  ==========  =========

Cell area 18,451 um2 with the macros (62% of the core), 79,338 standard
cells, SLVT 5.3%. ``signoff run`` on it (``--record``)::

    SIGNOFF FAIL chert_dll (not signed off): 22 passed; failed: routing,
    slack, clocks, electrical; open: sdc

rtl, drc, ir, structure and crossings, which failed on the first pass, now
pass. What fails:

- slack: setup -302.8 ps at SS (758 endpoints, worst ``u_replay.m_row`` to
  ``u_replay.r_next``, then ``u_pipe_tx.read_wait`` from the TX FIFO), -68.0
  ps at TT, met at FF; hold -121.1, -133.3 and -147.1 ps at SS, TT and FF,
  mostly register-file write data.
- clocks: port skew of ``clk_core`` 106.4 ps against 44.4 ps (30.1 ps at the
  tree stage), pclk 61.4 ps against 50; clock slew 132.3 ps at the pclk mux's
  own flops at TT; the mux's request flops sit on the PHY clocks with no
  tree between, by design.
- electrical: 1,690 pins over the slew limit, the worst on ``SE`` pins of
  clock-gate copies that the tree stage adds after the ``scan_en`` tree is
  built; one pin 2.4 fF over its load limit; 19 ports (the 16 ``scan_out``
  among them) with no port buffer.
- routing: the detailed router's 4 M4 spacing markers at replay RAM pins.

Own scripts: scan shift through 16 chains, four-state, shares and the pulse
on RTL pass; ``check_clocks.tcl`` fails at SS (``clk_core`` insertion
552.3 ps and skew 265.4 ps, pclk 519.1 and 285.2 ps, macro pins included);
the pulse with SDF fails (0.490 ns). The pulse without delays and the
scan-shift and pulse bad cases did not build on this run's netlist, because
the fill of all three flavours has no models; fixed in commit 52b8f3d and
run again on the same database, they pass and catch their bad inputs.
