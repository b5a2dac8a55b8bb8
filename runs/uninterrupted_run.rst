Uninterrupted clean run
=======================

The run of record of the Second pass record was started again twice in its
worktree after fix commits. We ran ``make signoff`` once more, without a
stop, from a fresh worktree of commit 4519fb7 with an empty build folder, on
8 threads (cores 0 to 7). It started at 21:13 and ended at 23:17, after 2 hours and 4 minutes; the
stages took:

=========================================  ========
stage                                      minutes
=========================================  ========
synthesis to the tree stage                21
global route and its repair                12
detailed route (4 markers)                 32
final, GDS, hand-off views, timing         18
``signoff run --record -j 8``              23
own scripts                                18
=========================================  ========

Results (runs table, ``clean_4519fb7_*``; gen5 at SS unless named):

============================================  ===========  ==========  =========
stage                                         setup (ps)   TNS (ps)    hold (ps)
============================================  ===========  ==========  =========
placement, ideal clocks                       +1.0         0           +20.4
tree, hold at FF then SS, placement RC        +3.8         0           +0.9
global route before its repair                -673.2       -201,680    -183.7
global route after its repair                 -159.2       -22,158     -183.7
extracted routed layout (4 DRT markers)       -176.1       -27,250     -219.3
============================================  ===========  ==========  =========

``signoff run`` gave::

    SIGNOFF OPEN chert_dll (not signed off): 22 passed; open: routing, slack,
    clocks, electrical, sdc

Every failing item matched a row of ``signoff/pending``, which is why the
verdict is OPEN rather than FAIL; the rows were then brought to this run's
figures. Setup misses by 176.1 ps at SS (606 endpoints in gen5), output
setup by 100.1 ps, hold by 219.3, 223.2 and 225.0 ps at SS, TT and FF. The
clk_core port registers stand 96.3 ps from their mean (limit 44.4 ps), the
flops on the PHY clock pins see 111.3 ps of clock slew, 1,666 pins miss the
slew limit and 19 ports have no buffer. The own clock check reads an
insertion of 661.7 ps for clk_core and 595.2 ps for pclk.

Of the project's own scripts, the scan shift through all 16 chains, the
four-state simulation, the shares, the pulse on RTL and on the routed netlist
without delays, and every bad case pass. ``check_clocks.tcl`` fails at SS in
gen5 and gen4, and the pulse with SDF at SS fails (1,379 phases under 500 ps,
shortest 0.490 ns), as listed in ``signoff/pending``. ``make signoff`` then
ended with the list of failed own checks and exit status 2.

The same flow placed the design like the earlier run, but its figures after
routing differ (-176.1 against -302.8 ps of setup, -225.0 against -147.1 ps
of hold at FF). Both runs lost most of their slack at global route, where
clock trunks and long nets were routed round the replay RAMs. That cause and
its fix are in the Routing capacity record; the fix came after this run.

Clean run of ac17751
--------------------

With the routing capacity fix, the port buffers, the PHY-clocked flops
beside the mux and the scan flop sizing (commits 5ef3b20 and ac17751), we
ran ``make signoff`` once more, without a stop, from a fresh worktree of
ac17751 on cores 0 to 7. It started at 23:15 and its sign-off run ended at
00:54; the tree stage took 26 minutes, global route 4, detailed route 29
(4 markers), the final stage and the hand-off views 17, and ``signoff run``
24.

============================================  ===========  ==========  =========
stage (gen5, SS)                              setup (ps)   TNS (ps)    hold (ps)
============================================  ===========  ==========  =========
placement, ideal clocks                       +0.8         0           +20.8
tree, hold at FF then SS, placement RC        +5.2         0           -9.1
global route before its repair                -91.8        -13,898     --
global route after its repair                 -28.6        -28.6       -21.7
extracted routed layout (4 DRT markers)       -46.3        -310.1      -21.4
============================================  ===========  ==========  =========

``signoff run`` passed the same 22 checks and gave SIGNOFF FAIL on clocks
and electrical only because three rows of the ``signoff/pending`` of that
commit named items that now pass (port skew, clock slew and the load
limit), and sign-off fails a row with nothing under it. Those rows are gone
from the pending file, and ``signoff run --only slack,clocks,electrical,routing,sdc``
on the same database with the new file gave OPEN on all five. What still
fails:

=================================  ==========================================
item                               clean_ac17751 (clean_4519fb7)
=================================  ==========================================
setup at SS, gen5                  -46.3 ps, 22 endpoints (-176.1 ps, 606)
output setup at SS                 -22.9 ps, 10 outputs (-100.1 ps, 13)
hold at FF, gen5                   -5.9 ps, 12 endpoints (-225.0 ps, 1,924)
hold at SS, shift                  -48.6 ps, 21 endpoints (-219.3 ps)
clk_core port-register skew, SS    28.6 ps, passes (96.3 ps)
clock slew at TT                   60.0 ps, passes (111.3 ps)
slew misses at SS                  102 pins (1,666)
ports without a buffer             pclk_g4, pclk_g5, scan_clk (19)
M4 spacing markers                 4 (4)
insertion clk_core / pclk, SS      365.0 / 355.8 ps (661.7 / 595.2)
skew clk_core / pclk, SS           133.4 / 153.7 ps (376.0 / 346.9)
SLVT share                         2.8% (5.7%)
power, workload                    173.0 mW (174.5)
=================================  ==========================================

The shift-mode hold misses are the D paths into synchronizer first stages
from the pclk domain, which shift times because scan_clk then clocks both
sides; the flow repairs hold on the gen5 constraints only. The three clock
ports had no buffer in the earlier runs too; the earlier pending row
wrongly named the tied outputs as the other three of 19. The own scripts
gave the same verdicts as before: scan shift, four-state, shares and the
pulse without delays pass, ``check_clocks.tcl`` fails at SS (365.0 ps of
clk_core insertion against 350) and the pulse with SDF fails at 0.490 ns.
