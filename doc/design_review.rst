Design review
=============

Before any design work the plan was checked against the requirements alone.
Concrete cases were worked through it by hand and its budgets recomputed,
and only faults that could be shown with a failing case were kept. A second
pass over the revised plan found five more (S1 to S5). The plan carries
every fix below.

Severity is high where the block loses or corrupts traffic, hangs, or misses
a target, medium where the plan does not fit or costs throughput, and low
where a rule was missing. The run names are the testbench's ``+test=``
names.

Every status comes from runs on the RTL. The testbench's twelve runs all pass
at their default seeds (``signoff run --only bench``, 12 of 12, line rate
99.28%), and ``idle_latency`` fails at 7 of seeds 1 to 12 on same-rate
underruns. The Murphi models pass (``make -C model``). The rate-change pulse
script passes on the RTL with a shortest phase of 500 ps and has not run on a
netlist. Nothing has run at gate level or after placement, so a row whose
cover is a sign-off check stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Back-to-back 5-DW TLPs put the last 2 DW of one TLP, all of the next
       and the STP of a third into one beat. Two LCRC contexts can't cover
       three segments, ``SLOTS`` = 1 has no slot for the second start, and a
       TLP whose LCRC DW falls in DW 0 of the next beat has no verdict when
       its last data beat leaves.
     - high
     - Ingress closes up to two and opens up to two TLPs per beat at either
       ``SLOTS``. ``lcrc`` combines shared per-DW partial sums per segment,
       the carried one included. The fabric keeps the LCRC DW, so the verdict
       rides its beat and each bound holds per beat. With ``SLOTS`` = 1
       two-start beats are split and the header credits hold the rate.
     - ``workload`` (5-DW TLPs at every DW offset, latency per beat),
       ``errors`` (LCRC corrupted in the carried, whole, last-DW and DW 0
       positions)
     - passes on RTL
   * - R2
     - ``tx_mux`` wrote idle beats at 1.125 beats per ns into a FIFO drained
       at 0.985, so on an idle link it sat near its full mark (about 26
       beats), and the next TLP's first beat left after about 32 pclk
       against 8.
     - high
     - Only beats that carry TLP or DLLP data enter the TX FIFO. ``pipe_tx``
       sends logical idle when the FIFO is empty at a packet boundary.
     - ``idle_latency`` (egress bound on the first TLP after at least 100
       idle cycles, Gen5 and Gen4)
     - passes at seeds 1 to 12 (commit 69225f2); the same-rate sweep puts
       no judged beat over the bound in its isolated and pair parts (B1, B2;
       ``sweep_0802e0e``)
   * - R3
     - A same-rate source delivers 0.875 beats per core cycle, so a 4 KB TLP
       reaches egress with about 18 valid gaps. Nullifying a TLP on any gap
       nullified every multi-beat TLP between two ports.
     - high
     - Gaps inside a TLP are allowed, and the crossbar cuts through only from
       a port at the same rate. A TX FIFO underrun pads the TLP to its STP
       length and ends it with EDB, the partner Naks it, the replay resends
       it and ``TX_UNDERRUN`` counts it.
     - ``cut_through`` (4 KB at the link rate with the ingress gap pattern
       gives no underrun, offered slower it gives a counted underrun and one
       delivery with the sequence intact)
     - passes on RTL
   * - R4
     - The partner sends a SKP ordered set every 370 to 375 blocks after an
       EDS token. Without EDS, ``rx_parse`` flagged a framing error about
       every 1.5 us, and on transmit a pause input could split a 4 KB TLP
       with an ordered set.
     - high
     - EDS is a token in both directions. ``pipe_tx_os_req`` and
       ``pipe_tx_os_gnt`` claim block slots at the next packet boundary, with
       IDL padding and EDS in DW 7 of the block's last beat. Claimed slots
       count as contention.
     - every run (SKP on receive at the normal interval), ``os_slots``
       (requests in the middle of long TLPs, EDS position, no TLP split)
     - passes on RTL
   * - R5
     - After ``rst_core_n`` alone the block restarted at sequence number 0 and
       sent InitFC1 while the partner stayed Active at sequence 1234, so the
       port hung or dropped TLPs as duplicates. A REPLAY_NUM rollover had no
       way to request retraining.
     - high
     - ``pipe_dl_down`` has the link taken down while the DLL is Inactive, so
       both ends restart at 0. ``pipe_link_up`` low takes the DLL to
       Inactive, ``pipe_rst_n`` alone acts as a core reset, and
       ``pipe_retrain`` requests Recovery on a rollover.
     - ``reset_core``, ``reset_pipe`` (each alone in mid-traffic with a
       partner model that follows ``pipe_dl_down``, and an access in the
       first cycle after release), ``replay`` (rollover raises
       ``pipe_retrain``)
     - passes on RTL
   * - R6
     - The divider came up on either ``clk_core`` phase, so an AXI master on
       the other phase lost 889 ps (-144 ps of slack). A core reset stopped
       it, freezing an AXI transfer, and in a joint reset the ``regs`` flops,
       which reset synchronously, saw no edge.
     - high
     - ``clk_cfg`` is a clock gate on a ``clk_core`` branch that runs through
       every reset. It leaves as ``s_axi_aclk``, and the AXI budgets count
       from that pin.
     - sign-off timing of the AXI ports in ``gen5`` and ``gen4``,
       ``reset_all`` (all three resets from a random start, AXI access in the
       first cycle after release), four-state simulation script
     - ``reset_all`` and the four-state simulation pass on RTL (commit
       6b56e18); sign-off timing not run yet: open
   * - R7
     - At SS the cells in series before each tree (scan mux 72 ps, mux gate
       45 ps, OR 55 ps, divider clock-to-Q 90 ps, second scan mux 72 ps) and
       four RVT tree levels gave about 340 to 390 ps for ``clk_core``, 320 to
       410 ps for pclk and about 660 ps for ``clk_cfg``.
     - high
     - LVT clock cells from an explicit list, ``clk_cfg`` as a gate without a
       divider flop or a second scan mux, and an insertion budget per
       element. The pclk tree has three levels, because four would take
       360 ps in cells alone.
     - insertion and skew script on the routed database at SS (350, 350 and
       420 ps, skew 80 ps)
     - run on the tree before routing (placement parasitics): clk_core
       503 ps and 151 ps, pclk 440 ps and 109 ps, clk_cfg 436 ps. The LVT
       tree still missed routed (clk_core 379.3 ps in ``clean_622645d``),
       so every clock cell is now SLVT, inside the specification's 35% SLVT
       share (record Clock insertion at SS): open
   * - R8
     - A bench may not reach inside the design and pclk is on no port, so the
       500 ps phase check had nothing to read. In shift only ``scan_clk`` was
       defined, the mux's flops were unclocked and ``check_setup`` failed.
     - high
     - A project script runs the Gen5 to Gen4 to Gen5 switch on the RTL and
       on the routed netlist and probes the mux's output gate ``u_or``, kept
       by name. ``pclk_g5`` and ``pclk_g4`` stay defined in shift.
     - rate-change pulse script (CI on RTL, ``make signoff`` on the routed
       netlist, seen to fail on a mux whose enables skip the synchronizer),
       ``rate_change``, ``signoff run --early`` in ``shift``
     - passes on RTL and on the tree netlist without delays; with SDF
       delays at SS every Gen5 low phase is 0.490 ns; shift period open
   * - R9
     - 819 minimum-size TLPs fit in the buffer, so a start table indexed by
       sequence number needs 1,024 x 12 bits, over 12,000 flops and about
       25,000 instances with its lookups. A shallow table caps minimum-size
       traffic far below line rate.
     - medium
     - One entry per group of TLPs, 128 entries of which at most 103 are
       live. An Ack purges whole groups, and a replay starts at the oldest
       group, walks the STP lengths and skips acknowledged TLPs. Groups are
       now bounded by beats as well (S1).
     - ``make model`` (replay pipeline), ``replay`` (buffer filled with
       minimum-size TLPs, Nak in the middle of a group)
     - passes in the model and on RTL
   * - R10
     - Timer limits are in symbol times (0.25 ns at Gen5, 0.5 ns at Gen4). A
       replay timer counting core cycles set for Gen5 fired on a partner that
       Acks legally at Gen4, and the timers ran while pclk was stopped.
     - medium
     - Both timers count pclk cycles, four symbol times at either rate, as
       ticks into ``clk_core``, and hold while no mux branch is enabled.
     - ``replay`` (replay timeout and Ack latency against the programmed
       limits at Gen5 and Gen4)
     - passes on RTL
   * - N1
     - A nullified TLP shares its tail beat with the start of the next TLP,
       and the rollback did not say whether it masks or realigns.
     - low
     - Realignment. Once the nullified TLP's row is sent, the packing
       position returns to its start. A TLP sharing its tail beat waits one
       cycle and is written from there, and the DW that shares a 64-bit RAM
       slice with the new start comes from a copy kept in ``replay``.
     - ``nullify`` (a TLP nullified in that position, then a Nak)
     - passes on RTL
   * - N2
     - A Gray-pointer ``set_max_delay`` at the 0.8889 ns bound leaves no room
       for skew between the pointer bits.
     - low
     - 0.50 ns, datapath only, on the listed crossings, with a written
       reason.
     - sign-off timing and clock-domain crossing check
     - crossing check passes on the synthesized netlist, sign-off timing not run: open
   * - N3
     - Macro area and outline, pin pitch on every edge, port budgets from
       the mean clock arrival, the macro read paths, a two-stage LCRC, the
       ingress stage count and the static drop estimate were checked and
       found sound.
     - none
     - No change.
     - sign-off run
     - outline replaced by the first synthesis, sign-off not run: open
   * - S1
     - With groups of eight TLPs and 4 KB payloads, three TLPs (387 beats)
       fill the buffer so far that the fourth (129 beats) does not fit, and
       their Acks free nothing because the group still waits for the fourth.
       ``fab_tx_ready`` stays low and the transmitter hangs.
     - high
     - A new group opens after eight TLPs or 32 beats, whichever comes
       first, and its entry stores the group's first sequence number. The
       open group then spans under 32 beats, and once everything else is
       acknowledged any TLP fits (1,293 of 4,096 DW at worst). The RTL
       keeps a fixed reserve of 140 free rows instead of checking each TLP's
       length.
     - ``make model`` (replay pipeline with a TLP longer than half the
       buffer), ``replay`` (4 KB TLPs filling the buffer)
     - passes in the model and on RTL
   * - S2
     - With same-rate cut-through the reader sees the TX FIFO empty one cycle
       after a TLP's first beat, so about 40% of long TLPs run dry and are
       padded, nullified and replayed.
     - high
     - ``pipe_tx`` starts a TLP only once the next word and two more are in
       the FIFO, or its tail (``HOLD`` = 3 words), which covers about two pclk
       cycles of arrival jitter. The time is recovered by putting the byte
       order in front of the port registers, moving the write pointer with
       the FIFO write register, and placing a TLP that starts on an idle
       link at its own fabric DW offset.
     - ``cut_through`` (no underrun at the same rate), ``idle_latency`` and
       every run (egress bound with the delay)
     - passes at seeds 1 to 12 (commit 69225f2); the late part of the
       same-rate sweep still runs TLPs dry (B3): open
   * - S3
     - The replay timer ran during Recovery. It could expire there, step
       REPLAY_NUM to a rollover, and the rollover requested Recovery again,
       so the link kept retraining.
     - high
     - A PIPE input ``pipe_l0``, high only in L0, holds the replay timer and
       REPLAY_NUM and blocks replay starts while it is low.
     - ``rate_change`` (Recovery with TLPs unacknowledged), ``replay``
     - passes on RTL
   * - S4
     - A receive framing error did not request Recovery, so the receiver
       stayed out of step with the partner's framing and could take payload
       DWs for tokens.
     - high
     - On a framing error the block raises ``pipe_retrain``, ends an open
       TLP with ``bad``, and discards its input until the next data stream
       starts, which ``pipe_rx`` marks in the RX FIFO word.
     - ``errors`` (each framing error kind, in and between TLPs)
     - passes on RTL
   * - S5
     - ``pipe_dl_down`` stayed high while the DLL waited for the link to come
       up, and the link training logic held the link down for it, so neither
       side moved.
     - high
     - ``pipe_dl_down`` falls once ``pipe_link_up`` has been seen low.
     - ``reset_core``, ``reset_pipe``, ``reset_all``
     - passes on RTL

Changes after the review
------------------------

Five changes to the architecture were made after the review, each for a
failing case that the RTL showed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - A TLP on a quiet link whose first row waited to be filled, then for
       ``HOLD`` = 3 words, and met a transmit data-valid gap reached the PHY
       after 12.49 to 12.89 ns against 12.44 ns at Gen5 (``idle_latency``,
       seeds 1, 3 and 4).
     - high
     - A TLP that starts on a quiet link keeps its fabric DW offset, so its
       first row never waits. The IDL DWs in front of it stay in the replay
       buffer behind a skip marker that reads as a packet length, and the
       walk steps over it as over an acknowledged TLP, following at most three
       packet boundaries per row.
     - ``idle_latency`` (12.10 ns at Gen5 and 18.41 ns at Gen4 in the unit
       bench), ``replay`` and ``nullify`` (markers walked and rolled back
       over). ``make model`` does not cover markers yet.
     - passes at seeds 1 to 12 (commit 69225f2)
   * - A2
     - ``workload`` measured 98.05% of line rate on egress against the goal
       of 99%. In its 3 us window 450 IDL DWs went out while TLPs waited,
       because each DLLP closed a row early or took a beat of its own.
     - high
     - ``tx_gen`` leaves a hole of 2 or 3 free DWs (to the row end behind an
       STP) at the next packet boundary, marked like the other skipped runs,
       and the DLLP fills it. A DLLP takes a beat of its own only while the
       TX FIFO holds at most one word or after waiting 16 cycles.
     - ``workload`` (99.28% at the default seed, 99.11% to 99.28% at seeds 1
       to 12)
     - passes on RTL
   * - A3
     - In ``reset_core``, after a link failure without a reset, the first TLP
       sent when the link returned carried sequence number 13e, a wrong LCRC
       and wrong data from DW 17. The TX FIFO still held the STP word of a TLP
       that Inactive had cut off, and the hold rule waited on it.
     - high
     - On Inactive ``tx_fifo`` flushes both sides. The read side gets a
       synchronized request that ``pipe_tx`` also takes as a stream reset,
       and writes stay blocked until the request has come back. The rest of a
       cut-off TLP offered later is dropped without stepping the sequence
       stamp.
     - ``reset_core`` (default seed and seeds 1 to 12)
     - passes on RTL
   * - A4
     - ``lost_nak_duplicates``: the block Naks a bad copy of TLP 2, the
       partner loses the Nak and resends TLPs 2 and 3. Under the old rule the
       duplicates got no answer while NAK_SCHEDULED was set, and the partner
       replayed until REPLAY_NUM rolled over, again and again.
     - high
     - A duplicate that arrives while NAK_SCHEDULED is set sent the Nak
       again. Row B6 replaces that fix with an Ack for every duplicate.
     - ``make model`` (``dll_link_held_ack`` with the first rule fails as it
       must)
     - superseded by B6
   * - A5
     - The first placement missed setup at SS by 187 ps on ``dtx_data`` and
       by 180, 173 and 106 ps on the Ack and Nak merge, the out-of-range
       DLLP count and the ``regs`` counter add. The worst paths were 32 to 34
       cell stages deep, and sizing could not shorten them.
     - high
     - Registers in front of the merges and the DLLP choice in ``dllp``, and
       the ``regs`` counter add moved to a ``clk_cfg`` to ``clk_cfg`` path.
       Ack and Nak latency grows by one or two ``clk_core`` cycles, inside
       the interface's figures.
     - placement at SS (gen5 WNS +0.2 ps with ideal clocks), every testbench
       run (``replay`` checks the Ack latency and the replay timeout)
     - passes at placement, sign-off timing not run: open

Second reading of the changes
-----------------------------

The five changes above, and the size that the first placement gave, were
checked again against the requirements, the plan, the interface and the
change notes only. Cases were worked by hand and nothing was run. The
findings follow, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - A 5-DW TLP leaves on an idle link and leaves its STP in the open row.
       After 100 ns a 200-DW TLP arrives with its STP at fabric DW 6. It
       can't take the offset start, so its first row waits for the next
       beat, and with a gearbox gap its first DW reaches the PHY at about
       13.0 ns against 12.44 ns at Gen5.
     - high
     - On a quiet link ``tx_gen`` closes a row that holds an STP with a skip
       marker once it has gone out, so the next TLP starts
       in a new row and may keep its offset. A first row that still waits
       sends its wait in cycles with the row, as the kind of its open STP in
       the FIFO mark, and ``pipe_tx`` takes it off the hold allowance (plan,
       Hold rule). An earlier answer, no change with the hold of B2, held
       for the pair at full pace but not at the same-rate pace: the pair
       part put 114 first beats over the bound at Gen5 and 204 to 212 at
       Gen4 with the hold of Q4, up to 1.65 ns over (``sweep_pair_6281d1a``).
     - ``short_then_late_stp`` in ``idle_latency`` (a 5-DW TLP, 11 idle
       cycles, then a TLP with its STP alone at fabric DW 7, at full pace),
       which fails on 6281d1a at Gen5; the pair part of
       ``scripts/same_rate_sweep.sh`` (each isolated TLP 112 cycles after a
       5-DW TLP), run by ``make signoff``
     - the full-pace case passes on RTL and on both netlists of
       ``clean_f18cb5a`` (worst 12.259 ns at Gen5), and the pair part
       puts no judged beat over the bound and runs no TLP dry at either
       rate and seed in its ``make signoff``: fixed
   * - B2
     - A same-rate source delivers beats 1.0 ns apart (2.0 ns at Gen4), which
       the interface does not count as contention. The hold then waits four
       (Gen5) or seven (Gen4) core cycles for the third word, and the first
       DW reaches the PHY at about 13.0 ns at Gen5 and 20.7 ns at Gen4,
       against 12.44 and 20.44 ns.
     - high
     - The hold in ``pipe_tx`` is now bounded in pclk cycles. A new TLP that
       stays open needs its next three words (or its end) in its first cycle
       in the read register, and only the next word from its second cycle.
       While the link's data-valid gap is 33 or more beats away, it waits out
       the first cycle unless its end is in and needs three words in the
       second, because until that gap the link drains faster than the source
       fills. When the gap comes right after the beat that would carry the
       first word, two words are enough and the next word alone from the
       second cycle. In a sweep of isolated same-rate TLPs (table below) the
       beats over the bound fell from 44 to 0 at Gen5 and from 116 to 10 at
       Gen4 at seed 1. The rest are second fabric beats at Gen4, up to 0.22 ns
       over, and at Gen5 two beats at seed 2, up to 45 ps over. Each of
       those 21 beats belonged to a TLP whose first word was held at slot 62
       and went out at slot 63, just before the gap. A first word bound for
       slot 62 now needs only the next word when the FIFO held two words in
       the cycle before its load, and the sweep then puts no beat over the
       bound at either rate.
     - ``scripts/same_rate_sweep.sh`` in ``make signoff`` (sweep below);
       ``idle_latency`` at seeds 1 to 12
     - no judged beat over the bound in the sweep's isolated and
       back-to-back parts with the hold of Q4 (run ``sweep_6281d1a``,
       worst on the bound): fixed
   * - B3
     - With HOLD = 3 a same-rate source that is one gearbox gap late empties
       the TX FIFO, so a TLP offered at the link rate underruns and waits
       for a Nak or a timeout. Unit benches saw 14 of 1,800 long TLPs at
       Gen5, and ``idle_latency`` fails at 7 of seeds 1 to 12.
     - high
     - The cause of the ``idle_latency`` failures was not the hold. The link
       row with the end of the TLP waited one ``clk_core`` cycle for a next
       beat that could not arrive, so the last word came one cycle late
       after the source's gap had already used the lead. ``tx_gen`` now
       writes that row at once when no beat waits in its input registers.
       The row goes out with the same content as before, one cycle earlier,
       so packing and line rate do not change. The hold of B2 removes most
       of the remaining underruns. In the sweep the TLPs that ran dry fell
       from 639 to 12 at Gen5 (10 of them of 200 DWs or more) and from 34 to
       0 at Gen4. Every TLP that still runs dry in the sweep would have met
       the bound and kept its words had its first word left one pclk later.
       The word that decides this is the TLP's 22nd to 127th, whose fabric
       beat arrives 12.6 to 242 ns after the hold must decide, so no hold in
       ``pipe_tx`` can know it.
     - ``idle_latency`` at seeds 1 to 12, every run at seeds 1 to 12,
       ``scripts/same_rate_sweep.sh`` (sweep below)
     - with the hold of Q4 no TLP runs dry in the sweep's isolated and
       back-to-back parts (run ``sweep_6281d1a``); with each beat up to two
       pclk cycles late (the late part, which ``make signoff`` does not run)
       630 and 599 of 20,160 isolated TLPs run dry at Gen5 and 311 and 312
       of 40,320 at Gen4: open
   * - B4
     - Room counted from the write pointer by STP length would let a TLP
       placed at its fabric offset overwrite the oldest unacknowledged STP
       when the buffer is full.
     - high
     - ``replay`` keeps 140 rows (1,120 DW) free, more than the longest TLP
       with its offset and the rows in flight. The testbench then found the
       reserve itself leaking: the room test counted only up to the end of
       the last good TLP, so with Acks held a second 1,029-DW TLP was let in
       while the first was still being written, the buffer overflowed, and a
       Nak replayed nothing. The room test now also counts up to the last
       row written.
     - ``replay`` (buffer filled with 1,029 and 517-DW TLPs, Acks held, then
       a Nak)
     - fixed, passes on RTL
   * - B5
     - A link failure during Recovery, with ``pipe_tx_os_req`` and
       ``pipe_tx_os_gnt`` high, flushed ``pipe_tx`` and dropped the grant
       while the PHY still owned the slots. A data block then went into
       them.
     - high
     - The flush keeps the grant until ``pipe_tx_os_req`` falls.
     - planned: a link failure inside a grant in ``os_slots``
     - fixed in RTL, no run yet
   * - B6
     - After a lost Nak the partner's timeout replays many duplicates, each
       resends the Nak, each Nak restarts the partner's replay, and the
       fourth rolls REPLAY_NUM over, so one lost DLLP sends the link to
       Recovery.
     - medium
     - A duplicate asks for an Ack at once, which is sent even while
       NAK_SCHEDULED is set, and a Nak is sent once for each setting of
       NAK_SCHEDULED. The Ack carries what the lost Nak carried and does not
       restart the partner's replay. The verdict table and Transmit DLLPs
       section of the Chert-DLL interface state it.
     - ``make model``: ``dll_link_single_error`` (one TLP error and one lost
       DLLP, no rollover) passes, and ``dll_link_nak_again`` with the
       previous rule fails with the rollover. The lost-Nak step of
       ``errors`` passes, and fails on the previous rule
       (``tests/cases/lost_nak_case.sh``).
     - fixed, passes in the model and on RTL
   * - B7
     - The plan still gave 48,000 instances and a 191 x 120 um core.
     - low
     - The plan now gives the measured size and outline.
     - the plan, Size and Floorplan
     - fixed

Same-rate sweep for B2 and B3
-----------------------------

The sweep offers isolated TLPs from a same-rate source with the testbench's
gap pattern (7 beats in 8 ``clk_core`` cycles at Gen5, 7 in 16 at Gen4). It
takes 35 lengths from 5 to 1,029 DWs, each at the 8 fabric DW offsets and at
72 (Gen5) or 144 (Gen4) phases of the source pattern against pclk, which is
20,160 TLPs at Gen5 and 40,320 at Gen4. The fixes of B2 and B3 were chosen
with an earlier, uncommitted variant, which counted beats over the bound
only for TLPs of up to 300 DWs and split them by the DW index of the beat
(at most 6 DWs ahead for the interface's rule, the rest for the testbench's
stricter one).

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 14 14 14

   * - rate
     - seed
     - RTL
     - beats over the bound, uncontended
     - beats over the bound, testbench only
     - TLPs that ran dry
   * - Gen5
     - 1
     - before (HOLD = 3)
     - 44 (13.10 ns)
     - 39
     - 639
   * - Gen5
     - 1
     - tail row at once
     - 47 (13.10 ns)
     - 41
     - 53
   * - Gen5
     - 1
     - tail row and bounded hold
     - 0
     - 3
     - 12
   * - Gen5
     - 2
     - before (HOLD = 3)
     - 43 (13.10 ns)
     - 28
     - 680
   * - Gen5
     - 2
     - tail row and bounded hold
     - 2 (12.49 ns)
     - 2
     - 12
   * - Gen4
     - 1
     - before (HOLD = 3)
     - 116 (21.72 ns)
     - 50
     - 34
   * - Gen4
     - 1
     - tail row at once
     - 87 (20.89 ns)
     - 9
     - 0
   * - Gen4
     - 1
     - tail row and bounded hold
     - 10 (20.66 ns)
     - 3
     - 0
   * - Gen4
     - 2
     - before (HOLD = 3)
     - 117 (21.77 ns)
     - 48
     - 35
   * - Gen4
     - 2
     - tail row and bounded hold
     - 7 (20.61 ns)
     - 3
     - 0

The worst latency is given where a beat is over the bound (12.44 ns at Gen5,
20.44 ns at Gen4).

The sweep is now the testbench's ``same_rate_sweep`` test, and
``scripts/same_rate_sweep.sh`` runs it in ``make signoff`` at seeds 1 and 2
and fails on any miss. It judges every beat of every length by the
interface's rule (at most 6.5 DWs ahead, drained from the TLP's first DW on
the link), and it leaves out the TLP behind one that ran dry, whose rest is
still being discarded when it arrives. Its isolation wait at Gen4 is twice
the earlier one, so 520 and 1,029-DW TLPs no longer overlap the TLP before
them. It gives the figures below, first for the tail row and bounded hold
(in the clean run and again on the RTL of b10ae52) and then with the slot
62 release added.

.. list-table::
   :header-rows: 1
   :widths: 8 6 22 10 10 14 14 12

   * - rate
     - seed
     - RTL
     - TLPs
     - beats judged
     - beats over the bound (worst)
     - beats over the bound, testbench only
     - TLPs that ran dry
   * - Gen5
     - 1
     - tail row and bounded hold
     - 20,160
     - 34,886
     - 0 (12.330 ns)
     - 3
     - 24
   * - Gen5
     - 1
     - slot 62 release
     - 20,160
     - 34,886
     - 0 (12.330 ns)
     - 0
     - 24
   * - Gen5
     - 2
     - tail row and bounded hold
     - 20,160
     - 34,939
     - 2 (12.489 ns)
     - 2
     - 21
   * - Gen5
     - 2
     - slot 62 release
     - 20,160
     - 34,939
     - 0 (12.435 ns)
     - 0
     - 21
   * - Gen4
     - 1
     - tail row and bounded hold
     - 40,320
     - 70,063
     - 11 (20.662 ns)
     - 3
     - 11
   * - Gen4
     - 1
     - slot 62 release
     - 40,320
     - 70,063
     - 0 (20.445 ns)
     - 0
     - 11
   * - Gen4
     - 2
     - tail row and bounded hold
     - 40,320
     - 70,006
     - 8 (20.612 ns)
     - 3
     - 17
   * - Gen4
     - 2
     - slot 62 release
     - 40,320
     - 70,006
     - 0 (20.431 ns)
     - 0
     - 17

Every TLP that ran dry with these holds is 200 DWs or longer at Gen5 and
520 DWs or longer at Gen4. With the hold of Q4 none runs dry in the sweep's
isolated and back-to-back parts.

Release window of the failing TLPs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced the sweep on the RTL of b10ae52 at both rates and seeds. A
copy of the testbench also printed every TX FIFO write, every step of the
synchronized write pointer, every read and each TLP's fabric and link times,
and its figures matched the table above exactly. A model of the read path
then replays each TLP with its first word released at other pclk edges. A
word can leave two pclk cycles after the synchronized pointer first shows it,
and the n-th word leaves in the n-th beat after the first word that is not
the data-valid gap. The model names exactly the TLPs that ran dry, for all
19,872 TLPs of more than one word in each Gen5 run and all 39,744 in each
Gen4 run. Words that the real run wrote late, because the FIFO backed up
behind an underrun, are put back at the source's pace (7 fabric beats in 8
or 16 ``clk_core`` cycles, each written 5 cycles after its beat). Every
release is judged by the sweep's own rules.

Every failing TLP has a release of its first word that meets the bound on
every judged beat and runs no word dry.

.. list-table::
   :header-rows: 1
   :widths: 8 6 10 12 14 14 18 18

   * - rate
     - seed
     - TLPs that ran dry
     - TLPs over the bound
     - with a release that meets both
     - word that decides a dry TLP
     - its fabric beat after the decision
     - TLPs that also need the write phase
   * - Gen5
     - 1
     - 24
     - 0
     - 24 of 24
     - 22 to 116
     - 12.6 to 107.6 ns
     - 10
   * - Gen5
     - 2
     - 21
     - 2
     - 23 of 23
     - 22 to 125
     - 12.6 to 116.7 ns
     - 9
   * - Gen4
     - 1
     - 11
     - 11
     - 22 of 22
     - 53 to 127
     - 91.7 to 241.6 ns
     - 2
   * - Gen4
     - 2
     - 17
     - 8
     - 25 of 25
     - 50 to 124
     - 85.6 to 235.8 ns
     - 2

- Every TLP that ran dry was released one pclk too early. One pclk later no
  word is late, and the worst judged beat is at most 12.101 ns at Gen5 and
  19.101 ns at Gen4. That is the only release that works for all of them but
  three at Gen5, which have two.
- Every TLP over the bound was released one pclk too late, into the beat just
  before the data-valid gap, so the DWs of its second word left after the
  gap. One pclk earlier, at the first beat it could use, it meets the bound
  (worst 10.489 ns at Gen5 and 16.662 ns at Gen4) and does not run dry.

The release that works depends on words that the hold cannot yet see. For a
TLP that ran dry, the word that rules out the earlier release lies where the
link's lead over the source is smallest, near the next data-valid gap. A
fabric beat reaches the reader 5 ``clk_core`` cycles and 2 to 3 pclk cycles
after the crossbar hands it over (6.4 to 7.4 ns at Gen5), so even the input
registers of ``tx_gen`` know only about seven words beyond what the TX FIFO
shows, far short of the 22nd word.

The phase between the clocks matters as well. With the whole arrival pattern
of the TLP known, the window for the first word, measured from the
``clk_core`` edge that wrote it, is 1.2 to 2.2 ns wide at Gen5 and 3.3 to
3.8 ns at Gen4. The synchronizer passes that write on only as the pclk cycle
in which the pointer changed. For the TLPs in the last column of the table,
no release counted in pclk cycles from that cycle fits the window at every
phase of the write.

We also sorted every cycle of every hold in the sweep by what ``pipe_tx``
could see, and looked for a view that holds both a TLP that must still wait
and one that must go. With the cycles held, the slots to the gap in groups of
four, the words left up to nine, the words present and the words that
arrived in each of the last two cycles, two views at Gen5 still hold both,
so any rule on that view loses at least four TLPs there. At Gen4 the same
view separates every TLP, in 2,377 views. At Gen5 we could separate the
TLPs of both seeds only with the exact slot count, up to 70 words left and
the arrivals of the last six cycles, which makes 13,905 views. A rule of that
kind learns the testbench's source pattern and needs a table and a history
in ``pipe_tx``. It is not a shallow registered hold, so we made no RTL
change.

For a same-rate source the egress bound and the no-underrun rule leave a
window of one pclk for most failing TLPs, and two for three of them. Each has
a release that meets both, but choosing it needs the arrival times of its
words up to the next data-valid gap, and at Gen5 the phase of the write
against pclk as well. We found no hold that decides from what has already
arrived and meets both rules in every case, short of one that models the
source. This is a conflict between the bound and the no-underrun rule, and
the sweep's criteria stay as they are.

The trace and the model were run outside the repository. No other seed was
run.

Slot 62 release
~~~~~~~~~~~~~~~

Every beat over the bound with the bounded hold belonged to a TLP whose first
word sat in the read register at slot 62 in its first cycle there. The hold
asked for three words, they were not all in, and the word went out at slot 63,
so the gap at slot 64 came between it and the rest of the TLP. Sent at
slot 62, each of those 21 TLPs meets the bound without running dry.

Before changing the RTL we judged candidate rules on a trace of the four runs
of the bounded hold. A model of the read path, which reproduces the run's
outcome for every TLP that a rule moves, sends each moved TLP's first word at
slot 62 and judges its beats by the sweep's rules. A rule can move only a
TLP whose first word was held at slot 62 with the next word in the
register-file output, and the four runs have 123, 124, 305 and 303 of them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - release at slot 62
     - TLPs moved
     - beats over the bound removed
     - TLPs newly dry
   * - whenever the next word is in the register-file output
     - 855
     - 21 of 21
     - 10
   * - when the word after the next is in the FIFO
     - 766
     - 21 of 21
     - 6
   * - when the FIFO held two words in the cycle before the load
     - 37
     - 21 of 21
     - 0

The TLPs that the first two rules run dry are all of 520 or 1,029 DWs, and in
each of them the FIFO showed the next word only in the cycle of the load or
later. The third rule is the one in the RTL. The real sweep with the rule
in the RTL agrees with the model. The beats over the bound are gone, and the
TLPs that run dry are the same ones as before.

The rule was chosen on these four runs, so we also ran the sweep at seeds 3
and 4, which it had not seen, on both RTLs. It gives the same result there.

.. list-table::
   :header-rows: 1
   :widths: 8 6 22 10 14 14 12

   * - rate
     - seed
     - RTL
     - beats judged
     - beats over the bound (worst)
     - beats over the bound, testbench only
     - TLPs that ran dry
   * - Gen5
     - 3
     - tail row and bounded hold
     - 34,900
     - 2 (12.508 ns)
     - 2
     - 24
   * - Gen5
     - 3
     - slot 62 release
     - 34,900
     - 0 (12.421 ns)
     - 0
     - 24
   * - Gen5
     - 4
     - tail row and bounded hold
     - 34,854
     - 0 (12.375 ns)
     - 3
     - 30
   * - Gen5
     - 4
     - slot 62 release
     - 34,854
     - 0 (12.375 ns)
     - 0
     - 30
   * - Gen4
     - 3
     - tail row and bounded hold
     - 70,076
     - 14 (20.666 ns)
     - 2
     - 8
   * - Gen4
     - 3
     - slot 62 release
     - 70,076
     - 0 (20.410 ns)
     - 0
     - 8
   * - Gen4
     - 4
     - tail row and bounded hold
     - 70,068
     - 10 (20.640 ns)
     - 2
     - 9
   * - Gen4
     - 4
     - slot 62 release
     - 70,068
     - 0 (20.426 ns)
     - 0
     - 9

The TLPs that run dry are again the same on both RTLs. The sweep in
``make signoff`` stays at seeds 1 and 2.

TX FIFO flush after a short Inactive dip
----------------------------------------

Up to release 1.1, ``tx_fifo`` turned ``dl_inactive`` into a flush
request, and writes stayed blocked until the acknowledge from the pclk side
had risen and fallen again. ``flush_seen`` recorded the rise. The request followed ``dl_inactive`` without
waiting for the acknowledge, so a short gap between two Inactive periods
sent a short low phase across, and ``flush_seen`` from the first period was
still set when the second one started. The proof ``tx_fifo_edb_visible``
then assumed that Inactive stays off for 16 cycles once left and that pclk
runs at 500 MHz or more during the handshake. With the fix below it assumes
neither. We checked whether the design can
break either assumption with inputs that the interface allows, and what
follows when it does.

How a dip arises:

- ``dllp`` leaves Inactive when ``link_up_core`` is high and ``dl_down`` is
  low, and returns to it when ``link_up_core`` falls. ``pipe_l0`` has no
  path into the DL state.
- The interface gives ``pipe_link_up`` no minimum high or low time, and the
  link training logic may raise it whenever ``pipe_dl_down`` is low. A link
  that drops one pclk cycle after it came up leaves Inactive for one or two
  cycles, and the link may come up again one pclk cycle later, before
  ``pipe_dl_down`` has reached the port.
- The second Inactive lasts at least 9 cycles, because ``dl_down`` is held
  for 8 cycles (``REQUEST_HOLD``).
- A link reset cannot make a dip. It forces the request high and clears
  ``flush_seen``, and its minimum length fills both synchronizers. This was
  argued and not run.

With pclk running, the low phase of the dip has passed through
``flush_ack`` within about 7.5 cycles of the return to Inactive at Gen4 (two
pclk and two ``clk_core`` cycles). That is before the second Inactive ends,
and ``dl_inactive`` holds ``flushing`` up meanwhile, so the stale
``flush_seen`` does no harm. A rate change breaks this. The mux needs up to
10.5 ns to hand pclk over, and a stop after the pclk edge that caught the
low of the dip can keep ``flush_ack`` low past the end of the second
Inactive, either with that low or with the rise of the second request
behind it. The handshake then ends on the acknowledge of the dip while the
second request is still crossing. A stop over the whole 8-cycle ``dl_down`` pulse also
hides ``pipe_dl_down`` from the PHY, although the interface says that it
rises on every entry to Inactive.

``tests/cases/tx_fifo_flush_dip.sby`` is a bounded check of this. It
runs ``tx_fifo`` and ``dllp`` together with the link-state flops and
synchronizers of ``chert_dll`` (``tests/cases/tx_fifo_flush_dip_probe.sv``),
from Inactive with the FIFO empty, its flush complete and ``pipe_dl_down``
low again. ``pipe_link_up`` is free except that it is low in every pclk
cycle in which ``pipe_dl_down`` is high, which is the strictest reading of
the interface. pclk keeps the exact Gen5 or Gen4 ratio to ``clk_core``, and the
rate-change tasks allow one pclk cycle of 4 to 12 ``clk_core`` edges, after
which the rate changes. Words are written only with ``fifo_room`` high and
read only when visible. The two bad starts open writes with old words unread
or with new words under a flush, and show that the word checks can fail.
The file runs from ``tests/cases`` with ``sby -f
tx_fifo_flush_dip.sby``, and ``abc bmc3`` gave these results on the RTL
before the fix below:

.. list-table::
   :header-rows: 1
   :widths: 20 25 35 20

   * - task
     - pclk
     - check
     - result
   * - ``rate_change_flush``
     - one stop of up to 12 edges
     - writes open only with the flush chain low
     - fails at step 29 (3 s)
   * - ``rate_change_down``
     - one stop of up to 12 edges
     - every rise of ``dl_down`` reaches the pclk side before Inactive is left
     - fails at step 27 (3 s)
   * - ``rate_change_words``
     - one stop of up to 12 edges
     - no word written after the last Inactive is flushed, and no word
       from before it is read
     - passes to depth 50 (about 70 s)
   * - ``steady_pclk``
     - Gen5 or Gen4, no stop
     - the two checks of the first two rows
     - passes to depth 140 (1 s)
   * - ``bad_start_stale``, ``bad_start_lost``
     - Gen5 or Gen4, no stop
     - the word checks from a bad start
     - fail at step 1, as they must

In the trace of ``rate_change_flush`` the link is up for one pclk cycle at
Gen5 and Inactive is left for one cycle. The link comes up again one pclk
cycle later, before ``pipe_dl_down`` reaches the port, and the next pclk
edge catches the low of the dip. pclk then stops for about 4.4 ns and
resumes at Gen4. The low of the dip reaches ``flush_ack`` during the second
Inactive, where ``dl_inactive`` masks it, but the rise of the second request
reaches ``rd_flush`` only after the stop. ``flush_ack`` is therefore still
low when the second Inactive ends, 9 cycles after it began, and
``flush_seen`` from the first Inactive is still set. ``flushing`` falls
while the second request is in ``flush_first``, ``rd_flush`` and
``ack_first``. The PHY has seen ``pipe_dl_down`` after the stop and takes the
link down, so a third Inactive follows within a few cycles, and with pclk
running its handshake completes. The bounded search found no lost or stale
word, but it reaches only about eight cycles past the early end. A run
toward depth 140 found none up to step 54 and was stopped there at five
minutes. The
hazard is real within the interface as written, although we have not shown
a word lost or sent stale. It needs a link that comes up and goes down
within two pclk cycles and a rate change in the same 10 ns, and we rate it
low.

A copy of the check with one more assertion shows that the dip is reached
with pclk running. A dip whose low reaches ``rd_flush`` while Inactive is
back occurs at step 13, so ``steady_pclk`` passes with the case present.
The check does not model a link reset, ``pipe_l0`` or the traffic inputs of
``dllp``, and it starts from one state. It is bounded and proves nothing beyond its depth.

Fix
~~~

Both suggested fixes are now in the RTL, and the interface keeps no rule on
``pipe_link_up``.

- ``tx_fifo`` runs a four-phase handshake. ``flush_req`` rises only while
  ``flush_ack`` is low and falls only once Inactive is over and
  ``flush_ack`` is high. ``flush_seen`` is set when the request falls and
  cleared by any Inactive cycle, so an Inactive that starts while an earlier
  acknowledge is still high waits for it to fall and then runs a round of
  its own. Writes reopen with ``flush_seen`` set, ``flush_ack`` low and
  Inactive over. In a normal Inactive, which outlasts the round trip, the
  request still falls in the cycle after Inactive ends, so the flush and the
  stream restart keep their timing.
- ``dllp`` holds ``dl_down`` until ``dl_down_seen``, the port's
  ``pipe_dl_down`` brought back into ``clk_core`` by a two-stage
  synchronizer, is high. The 8-cycle minimum stays.

The check is now ``tests/cases/tx_fifo_flush_dip.sby``, and
``tests/cases/flush_dip.sh`` runs it in ``make signoff``. The probe carries
the new synchronizer, and the start state has its stages low. With the
changed RTL every design task passes and both bad starts still fail:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - task
     - before the fix
     - with the fix
   * - ``rate_change_flush``
     - fails at step 29
     - passes to depth 140 (2 s)
   * - ``rate_change_down``
     - fails at step 27
     - passes to depth 140 (3 s)
   * - ``rate_change_words``
     - passes to depth 50
     - passes to depth 50 (about 80 s)
   * - ``steady_pclk``
     - passes to depth 140
     - passes to depth 140
   * - ``bad_start_stale``, ``bad_start_lost``
     - fail at step 1
     - fail at step 1

A run of ``rate_change_words`` toward depth 80 found nothing up to step 62
and was stopped after about an hour. Each half of the fix was also tried alone. With the old ``tx_fifo`` and the
new ``dllp``, ``rate_change_flush`` still fails. With the new ``tx_fifo``
and the ``dl_down_seen`` term taken out of ``dllp``, ``rate_change_down``
still fails at step 27. The check stays bounded, starts from one state and
models no link reset, ``pipe_l0`` or DLLP traffic, as above.

TX FIFO overflow by an urgent DLLP during a replay
--------------------------------------------------

The proofs behind mutant ``pipe_tx.sv:256`` assume that no word is written
into a full TX FIFO. ``tests/equiv/tx_fifo_never_full.sby`` shows that
``tx_fifo`` keeps that promise when the writer puts at most ``ROOM`` words
into the FIFO from the cycle before the last one with ``fifo_room`` high, and
``tests/equiv/tx_fifo_writes.sby`` showed that ``tx_mux`` and ``replay`` kept
to six words, but only if no DLLP was offered while a replay was pending or
running. That assumption does not hold.

An urgent Ack or Nak during a replay made ``tx_mux`` ask ``replay`` for a
slot. ``replay`` splits the row in its read register and sends the part in
front of the next TLP boundary, and ``tx_mux`` places the DLLP in it without
looking at ``fifo_room``, because it is a source row and not a beat of its
own. The four rows behind the last room cycle still follow, so the window
held seven words. Every further urgent DLLP that asked while ``fifo_room``
was low split the same row again and added a word. A bounded check without
the DLLP assumption failed in 38 steps with seven words.

A word was overwritten only if the reader also stood still for the whole
window, as it does while pclk is stopped for a rate change or while the PHY
holds the ordered-set slots in Recovery. The partner then saw a bad LCRC or
a bad DLLP CRC and the replay resent the TLP, so traffic recovered. We rated
it medium, because it corrupts a TLP on the link.

The fix has two parts:

- ``tx_mux`` asks ``replay`` for a slot only while ``fifo_room`` is high.
  A DLLP that waits during a replay with ``fifo_room`` low still takes a free
  even pair of a replayed row, and otherwise asks in the first cycle with
  room. ``pause_pend`` is a single flag, so at most one split can follow the
  last cycle with room.
- ``ROOM`` in ``tx_fifo`` is seven, so ``fifo_room`` is high while at most 25
  words are used. The split asked in the last room cycle, or still pending
  from an earlier one, fits in the window.

``tx_fifo_writes`` now leaves DLLPs free, urgent ones in a replay included.
The results of ``tests/equiv/run.sh``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - proof or case
     - before the fix
     - with the fix
   * - ``tx_fifo_writes``
     - passes with six words and no DLLP in a replay
     - passes with seven words and DLLPs free (PDR, 9 s)
   * - ``equiv_tx_fifo_writes_split`` (six words, DLLPs free)
     - fails in 38 steps (the former bounded check)
     - fails in 38 steps
   * - ``equiv_tx_fifo_writes_five`` (five words, no DLLP in a replay)
     - fails in 34 steps
     - fails in 34 steps
   * - ``tx_fifo_never_full``
     - passes with six words
     - passes with seven words (k-induction, 35 s)
   * - ``equiv_tx_fifo_late_write`` (one word more, pclk stopped)
     - fails in 63 steps with seven words
     - fails in 63 steps with eight words
   * - ``tx_fifo_edb_visible``
     - passes
     - passes, with room low meaning more than 23 unread words (k-induction,
       about 3 minutes)

The two failing cases of ``tx_fifo_writes`` show that neither part of
``ROOM`` can go. Six words are used without any DLLP, and the split adds a
seventh.

With the fix, ``signoff run signoff/chert_dll.toml --only
design,bench,mutants,coverage`` passes all four groups. The mutants are
caught as before, 26 of 30 with the same four survivors and 20 of 20 in
control logic. The workload's egress line rate fell from 99.26% to 99.22%,
and a bench run with only ``ROOM`` changed gives the same 99.22%, so the
word of FIFO depth given up costs that much. We have not traced why. The TX
FIFO flush check (``tests/cases/flush_dip.sh``) gives the results listed
under the flush item above.

No bench run drives an urgent DLLP during a replay while the reader stands
still, so the fix is covered by the proofs only.

Nak lost in the last cycle of a replay
--------------------------------------

A formal cover on ``replay``, run while the replay proofs for mutant
``pipe_tx.sv:256`` were written, reached this case in about 14 cycles from
reset. A replay ends at the write pointer in the cycle in which its last row
has left. The end tested the registered ``restart_pend`` only, so a Nak whose
``replay_start`` arrived in that very cycle set ``restart_pend`` while the
state went back to idle, and the idle state looks at ``replay_start`` alone.
``dllp`` had already counted the replay in REPLAY_NUM and cleared its
request, so the unacknowledged TLPs went out again only when the replay timer
expired (REPLAY_LIMIT, 384 pclk at reset), and the timer's replay counted a
second time. The interface specification requires that a Nak during a
replay restarts it, and the replay pipeline model lets the pending Nak win
over the end at the write pointer. No TLP is lost, but the retry is late and
REPLAY_NUM can roll over early. We rated it medium.

The fix makes the end at the write pointer wait while ``replay_start`` is
high, so the restart takes the next cycle (0576ee6). The ``replay`` run of
the bench sends a second Nak at 26 arrival times around the end of a replay
and requires the TLPs again within 200 ns. It passes on the fixed RTL and,
with ``tests/cases/replay_end_nak.patch`` applied by
``tests/cases/replay_end_nak_case.sh``, fails at a Nak 48 beats behind the
first, resent after 455 ns (testbench plan, Nak at the end of a replay).
``tests/equiv/replay_restart.sby`` proves on ``replay`` with every input free
that the unit never goes idle with a restart owed, and fails on the old end.
The fix came after release 1.4 and is in release 1.5 and later.

Three packet starts in a replay buffer row
------------------------------------------

A proof written to close the last buffer facts behind mutant
``pipe_tx.sv:256`` found this case in 7 steps of the row stage
(``tx_gen_row_starts_rollback``). A TLP that starts at fabric DW 1 or 2 on a
quiet link keeps its offset, and the replay buffer holds a skip marker in
front of it (Hold rule). When the crossbar nullifies that TLP, packing rolls
back to its STP, while the marker stays. A 5-DW TLP and the STP of the next
TLP then fit behind the marker in the same row, three packet starts, and
the replay walk follows two. After a Nak that covers them the replay resent
the 5-DW TLP and dropped the next one, and every later replay dropped it
again, so that TLP was never delivered. The bench never put a short TLP
behind a nullified offset TLP. We rated it high.

The fix writes the rest of the row of an offset STP as a second skip marker
when packing rolls back to it (``roll_offset``), so the next TLP starts in
the next row (4eef966). That row write carries no TLP DW and nothing of it
reaches the TX FIFO. The first version still placed a run beside that row,
and a full run that ended a nullified TLP lost its EDB. Four ``tx_gen``
proofs showed it, and the row stage now takes no run until the row has gone
out (e4212f3). Keeping the offset only for STPs at DW 3 or later also closed
the rule, but it gives up the offset start that holds the Gen5 egress bound
for TLPs at DW 1 and 2.

The nullify run of the bench now puts the nullified TLP at fabric DW 1 and 2
with its tail in each rollback path and requires one replay to deliver the
two TLPs behind it once each and in order. It fails with the earlier
``tx_gen`` (``tests/cases/offset_rollback_case.sh``).
``tx_gen_row_starts_rollback`` proves the row rule with nullified TLPs and
offset starts, and ``replay_buffer_starts`` carries it into the buffer. The
fix came after release 1.7 and is in release 1.8.

Faults found at the ports after release 1.7
-------------------------------------------

Simulation at the ports against the interface found these cases in the
release 1.7 RTL. Each fix came with a testbench check that fails on the
earlier RTL, and all are in release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A TLP accepted in the cycle in which an Ack was taken got an Ack of
       its own one cycle later, 12 pclk cycles after it with ACK_LIMIT 64.
     - medium
     - The latency flag of the Ack just taken is ignored in the cycle of the
       take, so the next Ack waits a full ACK_LIMIT.
     - the link partner's Ack latency rule in every run; ``dllp_order``
     - passes on RTL
   * - P2
     - With P credits changing every 30 to 60 ns, an UpdateFC-Cpl waited
       without bound (none 265 ns after its change), because the lowest due
       type always won the one DLLP slot of a packet boundary.
     - high
     - Due UpdateFC types take turns in the order P, NP, Cpl after the type
       last sent, so a due UpdateFC waits for at most two others.
     - the order rule and the UpdateFC deadline of the link partner in every
       run; ``dllp_order``
     - passes on RTL
   * - P3
     - TLPs that the crossbar offered whole ran the TX FIFO dry (59 of 965
       with ``SLOTS`` = 2, 49 of 1,031 with ``SLOTS`` = 1), because
       ``tx_gen`` held the row that ends a TLP until a DLLP hole and the next
       STP were placed in it, and a pending slot request blocked that STP.
       With one DLLP per packet boundary, TLPs taken after a due DLLP also
       went first.
     - high
     - ``tx_gen`` takes each waiting DLLP into a hole at the first packet
       boundary that the row stage reaches, ``tx_mux`` holds it until its row
       is written, and the row with the hole goes out like any other. Only a
       TLP that may have been taken after a strict DLLP fell due waits behind
       the hole. While the TX FIFO is short, a row that ends a TLP with two
       words out waits at most one cycle for the next TLP.
     - the whole-TLP step of ``cut_through``; ``whole_offers`` with one slot
       (``scripts/one_slot_bench.sh``); the order rule in every run;
       ``tx_gen_dllp_holes``
     - passes on RTL
   * - P4
     - With ``SLOTS`` = 1, minimum-size TLPs filled 57.9% of the egress link
       against about 71%, because every DLLP blocked the next STP and cost
       about two TLP starts.
     - medium
     - as P3: a hole at a boundary that the row stage reaches needs no
       blocked STP.
     - ``one_slot_fill`` (``scripts/one_slot_bench.sh``), pass mark 68%
     - passes on RTL (71.04%)
   * - P5
     - After a Recovery in Init1 or Init2, InitFC groups left in a burst,
       3 to 7 ns apart, and InitFC1 DLLPs after the DLL reached Init2,
       because the schedule ran on while ``pipe_l0`` was low.
     - medium
     - The InitFC timer holds while ``l0_core`` is low and no InitFC is
       offered, and a group whose state changed meanwhile is dropped.
     - the InitFC rule of the link partner; ``dl_init``
     - passes on RTL
   * - P6
     - When the DLL entered Active while its own InitFC2 group went out,
       the type of the InitFC2 taken in the first Active cycle never got an
       UpdateFC.
     - medium
     - Only a taken UpdateFC clears the type's forced update and sets the
       values sent.
     - the UpdateFC-on-entry rule of the link partner; ``dl_init``
     - passes on RTL
   * - P7
     - A counter event launched at the edge where the synchronized core
       reset falls was lost when the ``clk_cfg`` enable was 0, because that
       ``clk_cfg`` period stretched to three ``clk_core`` cycles and only two
       were summed.
     - medium
     - ``regs`` sums the events of every ``clk_core`` cycle since the last
       ``clk_cfg`` edge, cleared by the gate's enable (``cfg_enable``).
     - the link reset sweep at the end of ``reset_core``
     - passes on RTL

Faults found at the ports after release 1.8
-------------------------------------------

Simulation at the ports found two more cases in the release 1.8 RTL, and the
same-rate sweep found a third and a fourth once the hold had changed. Each
fix came with a testbench check that fails on the earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - Q1
     - With ``SLOTS`` = 1, long TLPs back to back and some type's credits
       changing in every cycle, a due UpdateFC-Cpl was passed by TLPs taken
       after it fell due and had not left 262 ns after its change. A DLLP
       on ``dtx`` was strict only as an Ack, a Nak or one of the first five
       of a group, and the group never closed while credits kept changing.
     - high
     - ``dllp`` counts for each type the cycles since its values first
       differed from the ones sent, and marks every UpdateFC that it offers
       while a type is past 64 cycles (``dtx_fc_due``). ``tx_mux`` makes the
       slot strict on that mark.
     - ``update_fc_every_cycle`` at the end of ``dllp_order`` (``replay``)
       and with one slot in ``scripts/one_slot_bench.sh``
     - passes on RTL
   * - Q2
     - A crossbar gap after a TLP's second beat put that beat over the
       egress bound (12.535 against 12.445 ns at Gen5, 21.518 against
       20.445 ns at Gen4), because the hold kept the first word two or three
       cycles while the third and fourth words did not come, and the second
       word left that much later.
     - high
     - The hold lets the first word wait only as long as the first two
       words meet the bound (Q4, plan, Hold rule).
     - ``second_beat_gap`` in ``idle_latency`` at Gen5 and Gen4
     - passes on RTL
   * - Q3
     - With the shorter hold, the sweep's back-to-back run with DLLP traffic
       at Gen4 sent a TLP taken 0.9 ns after an Ack fell due ahead of that
       Ack. When ``ack_value`` moved in the cycle that an Ack carrying the
       older value was taken, the latency timer restarted at zero a cycle
       later than it starts for a TLP accepted in any other cycle.
     - medium
     - The timer starts at that cycle's pclk ticks.
     - the order rule of the link partner in the ``dllp`` part of
       ``scripts/same_rate_sweep.sh`` (Gen4, seed 1)
     - passes on RTL
   * - Q4
     - The first repair of Q2 let every first word wait at most one cycle,
       none with the data-valid gap one or two beats off. That limit holds
       only when the FIFO counts the second word in the same cycle as the
       first, and with it 101 and 105 of 20,160 isolated same-rate TLPs ran
       dry at Gen5 and 34 and 36 of 40,320 at Gen4 (seeds 1 and 2), against
       24, 21, 11 and 17 with the hold of release 1.8.
     - high
     - The first word waits until its allowance ends: two cycles in the read
       register from a read in the cycle that counts it, one when the second
       word was counted with it, a cycle less with the data-valid gap within
       two beats. A first word that stood in a queue waits at most one cycle
       (plan, Hold rule).
     - the isolated, quiet and dllp parts of
       ``scripts/same_rate_sweep.sh`` in ``make signoff``: no TLP dry and
       no judged beat over the bound at seeds 1 and 2 (fail on the RTL
       before); ``second_beat_gap``; the egress packing step of
       ``cut_through``
     - passes on RTL
