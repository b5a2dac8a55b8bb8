Chert-DLL testbench
===================

The top-level testbench ``chert_dll_tb`` drives ``chert_dll`` through its ports
only. It is written from the interface note and checks every run against a
reference model of the data link layer. Its parameter ``SLOTS`` (default 2)
tells the crossbar and partner models how the DUT is built. Sign-off builds
both with their defaults, and a bench may not override the design's
parameters.

Structure
---------

The bench is built by Verilator with ``--binary --timing`` and a timescale of
1 ns / 1 ps. It writes no files and uses no DPI.

============================  ==============================================================
file                          contents
============================  ==============================================================
``tb/chert_ref_pkg.sv``       reference model: STP, FCRC and FP, LCRC, DLLP CRC-16, DLLP
                              encodings, lane order, the receive rules and verdicts, Ack and
                              Nak range, register map and reset values, latency bounds
``tb/chert_bench_pkg.sv``     scoreboard records and queues shared by the models, expected
                              counter values, latency statistics, failure reporting
``tb/chert_link_partner.sv``  PHY and link partner: 128b/130b blocks, gearbox gaps, SKP
                              ordered sets, link training that follows ``pipe_dl_down``,
                              Recovery on ``pipe_retrain``, rate change, ordered-set slot
                              requests, and the partner's own DLL (InitFC, sequence numbers,
                              LCRC, Ack, Nak, replay) with error injection
``tb/chert_crossbar.sv``      crossbar: ingress sink and scoreboard, egress source that packs
                              TLPs at any DW position with up to two starts and two ends a beat
``tb/chert_axi_master.sv``    AXI4-Lite master on ``s_axi_aclk`` with a protocol monitor
``tb/chert_dll_tb.sv``        clocks, resets, the runs, watchdog and end-of-run checks
============================  ==============================================================

The models sample outputs and drive inputs 100 ps after the edge of the clock
that times them, so a zero-delay netlist sees the same stimulus as the RTL.
``clk_core`` has the period given by ``+period_ns`` (0.8889 ns by default).
``pclk_g5`` runs at 1.0 ns and ``pclk_g4`` at 2.0 ns, with every ``pclk_g4``
edge on a ``pclk_g5`` rising edge and a fixed phase against ``clk_core`` drawn
from ``+seed`` (default 1). ``scan_clk``, ``scan_mode`` and ``scan_en`` stay at 0.

Every input is driven from time 0. All three resets are low at time 0, and no
output is judged before 20 ns, when the reset has passed its synchronizers.

Scoreboard
----------

Every TLP that the partner puts on the link is classified by the reference
model in link order, which gives its verdict and the counters, Naks and
``NEXT_RCV_SEQ`` that follow. The ingress sink matches each fabric TLP, DW by
DW, against the next TLP that the link carried, and checks its verdict. The
partner checks each transmitted TLP against the TLP that the crossbar offered:
STP length, FCRC and FP, sequence number, LCRC (inverted and followed by EDB
when nullified), and a replayed copy against the first.

At the end of every run the TLPs accepted without ``bad`` must be exactly the
TLPs submitted, once each and in order, in both directions. TLPs that were not
acknowledged when the link went down are allowed to be missing, and only those.
Every expected Nak must have arrived, a Nak that no TLP called for fails the
run, and the counters are read back over AXI and compared with the model's
values.

Latency and contention
----------------------

Latency is measured in time, from the edge that takes a beat to the edge at
which the receiver takes the output beat, and compared with the bounds of the
interface note (ingress 3 pclk + 8 ``clk_core`` per DW, egress 5 ``clk_core`` +
8 pclk per fabric beat, to its first TLP DW). Every uncontended beat of every
run is asserted, with 2 ps allowed for rounding.

Ingress has no contention with ``SLOTS`` = 2. With ``SLOTS`` = 1 the second
fabric beat of a split pair is not asserted. The DUT reads a link beat with two
starts in two cycles, so the beats behind it can wait in the RX FIFO. The
partner follows that reader, and the bound of such a beat grows by the whole
cycles that it waits, plus one cycle until nine beats after a split or a wait,
because the reader makes up a cycle only at its spare cycle.

An egress beat is contended when any of these holds:

- ``fab_tx_ready`` was low at one of the eight edges before the beat was taken;
- anything but IDL was sent on the link between the take and the start of the
  beat's TLP (another TLP, a replayed TLP, a DLLP, an EDS, or a granted
  ordered-set slot);
- an earlier beat of the same TLP was contended in one of these ways;
- DWs of its own TLP are still queued ahead of it, that is, the TLP's earlier
  DWs, drained from their take times at the link rate of 8 x 64/65 DW per
  pclk, leave more than half a DW ahead of the beat;
- the TLP was offered slower than the same-rate pattern, which the crossbar
  does only to provoke an underrun. The same-rate pattern has 7 beats in 8
  cycles at Gen5, and at Gen4 7 beats in 16 cycles, 2 or 3 cycles apart.
  When the source stops only after the second beat, the two beats ahead of
  the gap are not contended in this way (see Gap after the second beat).

The data-valid gap that follows every 16 transmit blocks is not contention.
With the same-rate pattern the first beat after each source gap, and the first
beat of every TLP that starts on an idle link, are asserted.

The forced end that cuts an ingress TLP must arrive within 16 cycles of the
cause (the pclk edge that samples the offending block or ``pipe_l0``, or the
assertion of a reset). After a reset only that beat may appear until the link
is Active again, except for beats that leave within 6 cycles of the assertion,
while the reset passes its synchronizer and the output register.

DLLP rules
----------

The partner judges every DLLP that the DUT sends, in every run. It takes
ACK_LIMIT from the writes that the register port takes and from
``s_axi_aresetn``, the allocated credits
from ``fab_rx_fc_*`` at each ``clk_core`` edge, and the entry to Active from
the rise of ``fab_tx_fc_valid``. A TLP counts as accepted when the model of
the DUT's receiver gives it a good verdict. The Ack latency is timed from the
sample of its LCRC DW, and the order rule from its verdict on the fabric.

- Ack latency. An Ack must arrive at least ACK_LIMIT - 1 pclk cycles after
  the first TLP that it newly covers, which is the one after the last Ack or
  Nak. When the rate has changed since that TLP, 1.0 ns stands for the pclk
  cycle. A duplicate excuses every Ack up to the first one that arrives
  300 ns after it. A Nak is sent at once and is not timed.
- Order. A TLP whose first fabric beat was taken after an Ack, a Nak or an
  UpdateFC fell due must not reach the link ahead of it. The Ack and Nak due
  times start from the DUT's own verdict, which the fabric port shows. The
  DUT decides a TLP at the edge that launches its verdict beat (NEXT_RCV_SEQ
  steps there), one cycle before the crossbar takes that beat. We add the
  cycles of the plan's Ack and Nak pipeline and an allowance of 3 core cycles
  for the choice to hold back the fabric input. The allowance covers the
  register that offers the DLLP to ``tx_mux`` and two cycles in which
  ``tx_gen`` may still start a TLP that it has taken:

  ============================  ==================================================
  DLLP                          falls due
  ============================  ==================================================
  Ack                           ACK_LIMIT pclk cycles rounded up to whole core
                                cycles, then 2 core cycles and the allowance,
                                from the verdict of the first TLP that it covers,
                                later by any time with ``pipe_l0`` low (rounded
                                up to whole core cycles, and one more), and never
                                while NAK_SCHEDULED is set
  Nak                           2 core cycles to the outcome report, 1 core cycle
                                and the allowance, from the verdict of the TLP
                                that calls for it
  UpdateFC                      65 core cycles after its credits change at the
                                fabric port (64 cycles and the input register)
  UpdateFC on entry to Active   64 core cycles after ``fab_tx_fc_valid`` rises
  ============================  ==================================================

  The Ack timer counts pclk cycles in ``clk_core``, so its limit ends at a core
  edge. The outcome report of a TLP whose LCRC DW sits in DW 7 waits for the
  next link beat, where an EDB may follow, so its Nak is later by the time from
  the sample of that beat to the sample of the next data beat, rounded up to
  whole core cycles. The UpdateFC times rest on the fabric port already. A
  TLP taken up to 2 ps after a due time passes, for rounding, and replayed
  TLPs are not judged by this rule.
- UpdateFC owed. An UpdateFC meets every change of its type up to the newest
  one whose credits it carries, compared as cumulative values, and after the
  entry to Active any UpdateFC of the type meets the one owed for the entry.
  One still owed 500 ns after it fell due on entry to Active, or 2 us after
  any other change, fails the run. Only time with ``pipe_l0`` high counts.
- InitFC groups. InitFCs come in groups of P, NP and Cpl of one class. A
  DLLP of a group may follow the one before it by up to 16 core cycles and
  2 pclk cycles, because the DUT lets a DLLP wait for a slot while its TX FIFO
  is not nearly empty. A change of state may cut a group short. Groups of one
  class start 64 core cycles of ``pipe_l0`` high apart, within the egress
  bound and 3 pclk cycles. Across a Recovery the lower limit is 16 core cycles
  less, since a group taken before ``pipe_l0`` fell leaves after it, and
  across a Recovery or an ordered-set slot there is no upper limit.
- Stale class. No InitFC1 may follow an InitFC2, and no InitFC may follow an
  UpdateFC, Ack, Nak or TLP. Once the DUT has shown an InitFC1, the partner's
  InitFCs of all three types put it in Init2, and once it has shown an InitFC2,
  an InitFC2 or UpdateFC of the partner puts it in Active, each at most the
  ingress bound and 4 core cycles after the partner's DLLP is sampled. An
  InitFC1, or in Active any InitFC, that arrives later than the egress bound
  and 2 pclk cycles after that fails, unless a Recovery or an ordered-set
  slot has begun since.

Runs
----

===================  ==========================================  =========  ==========================================
run                  covers                                      finding    asserts
===================  ==========================================  =========  ==========================================
``workload``         minimum-size TLPs back to back both ways    R1         ``FIGURE line_rate_pct`` (smaller of the
                     at Gen5 for 3 us, at every DW offset                   two directions, after sync headers and the
                                                                            DUT's DLLPs); latency of every ingress DW;
                                                                            all counters zero
``rate_change``      Gen5 to Gen4 to Gen5 through Recovery with  R8, R10    no TLP lost, duplicated or misnumbered;
                     traffic before, during and after                       STATUS rate bits; two Recoveries
``errors``           bad LCRC carried, whole, in DW 7 and in     R1, R4,    verdicts, Naks and their sequence
                     DW 0 of the next beat; two bad TLPs in      B6         numbers, every counter exactly; forced end
                     one beat; duplicate; sequence ahead; EDB;              within 16 cycles; Recovery after each
                     bad DLLP CRC; Ack out of range; bad STP                framing error; an Ack soon after a
                     FCRC, also right behind a TLP in DWs 0                 duplicate; ``fab_tx_fc_*`` follow the
                     to 3; an EDB that follows no TLP, in DW 0              partner's InitFC and UpdateFC; the lost
                     and behind a DLLP; Recovery inside a TLP               Nak as below
                     by an ordered set and by ``pipe_l0`` (the
                     link then quiet for 24 beats); random PIPE
                     gaps; one Nak lost on the link behind 24
                     minimum-size TLPs that the DUT has not
                     acknowledged yet
``replay``           Ack and replay timers at Gen5 and Gen4;     R5, R9,    Ack latency and replay timeout against
                     an Ack with progress as the last DLLP of    R10        ACK_LIMIT and REPLAY_LIMIT in pclk cycles;
                     each slot of a beat after a timeout;                   REPLAY_NUM back to 0 after an Ack with
                     REPLAY_NUM rollover by four timeouts and               progress; REPLAY_ROLLOVER,
                     by four Naks equal to ACKD_SEQ, with the               ``pipe_retrain`` and the replay only after
                     PHY 150 beats late into Recovery; Nak in               Recovery; replay starts after the Nak and
                     the middle of a group with the buffer                  never resends an acknowledged TLP; no DLLP
                     full of minimum-size TLPs; 2 KB and 4 KB               inside a replayed TLP; a replay within
                     writes while Acks are held; a Nak that                 5 us of the Nak with the buffer full; no
                     replays long TLPs while Acks and                       hang; a Nak at the end of a replay
                     UpdateFCs are due; a Nak with the buffer               restarts it, as below
                     full and the next TLP waiting for room;
                     a second Nak in each beat around the end
                     of a replay, 26 times
``dllp_order``       two 5-DW TLPs from the partner 50 to 90                the DLLP rules: each Ack against
                     beats apart with no egress traffic, 41                 ACK_LIMIT, every UpdateFC and Ack that
                     times; TLPs of 300 to 520 DWs back to back             fell due ahead of each TLP taken after it
                     from the crossbar while P credits rise
                     every 30 to 60 ns and Cpl and NP credits
                     once each in turn, 12 times, the last four
                     with TLPs from the partner; credits that
                     change at every edge (below)
``dl_init``          a Recovery of 300 to 550 beats in Init1                the DLLP rules: InitFC groups, their
                     and in Init2, three times each, with the               spacing and class around each Recovery, an
                     partner's InitFCs held back until it ends;             UpdateFC of each type after every entry to
                     after link resets, the partner's InitFC2-P             Active, and no TLP lost
                     0 to 20 beats behind its InitFC1 group, 21
                     times
``cut_through``      4 KB TLP at the same-rate pace, then one    R3         the first beat and the beat after each
                     offered at half that pace, then TLPs of                source gap asserted, no underrun; each
                     1031 and 1030 DWs at a third of it; a                  slow TLP underruns once (TX_UNDERRUN), is
                     1029-DW TLP whose source stops for 40                  padded to its STP length, and is delivered
                     cycles after its first beat; then a                    once by the replay with its sequence
                     backlog of 30 to 60 DW TLPs with 0 to 3                number; one Nak and one replay for the
                     fabric DWs between them for 1600 cycles;               stopped TLP; at most 10% of the link DWs
                     then 8 us of TLPs offered whole while                  idle during the backlog; no TLP offered
                     Acks and UpdateFCs fall due (below)                    whole runs dry
``os_slots``         13 transmit slot requests in the middle     R4         EDS in DW 7 of a block's last beat, IDL
                     of long TLPs and one on an idle link                   padding, no TLP split, ``pipe_tx_os_gnt``
                                                                            on the beat after EDS and low within two
                                                                            cycles of the request falling, a new data
                                                                            block after it
``nullify``          ``fab_tx_end_bad`` at every tail position,  review     inverted LCRC and EDB, the sequence number
                     a nullified TLP sharing its tail beat                  left for the next TLP, never replayed,
                     with the next start, a Nak for the TLP                 TX_NULLIFIED exact, an underrun only for a
                     that reuses a nullified TLP's sequence                 TLP offered with random gaps, the offset
                     number, the same Nak for a 5-DW TLP                    start kept, one replay that delivers the
                     packed with the STP of a 12-DW TLP where               5-DW and 12-DW TLPs once each and in
                     a TLP nullified at fabric DW 1 or 2 on a               order within 2 us
                     quiet link started, its tail in DW 0 or
                     6 of its second beat or DW 7 of its
                     third, Naks while nullified tails
                     arrive, random gaps inside TLPs
``idle_latency``     first TLP after 120 idle cycles, each DW    R2         egress and ingress latency of those
                     offset and each of the nine phases of                  beats, each asserted at least once;
                     ``clk_core`` against pclk, both ways, at               the first two beats of each TLP with a
                     Gen5 and Gen4; two starts in one beat                  source gap
                     after idle; a source gap after the
                     second beat; a late STP after a 5-DW TLP
                     (below)
``reset_core``       ``rst_core_n`` alone in mid-traffic, 32     R5         outputs held under reset, forced end,
                     cycles, twice, the second time with a PHY              ``pipe_dl_down``, restart at sequence 0,
                     that takes the link down only 60 beats                 SCRATCH and counters kept, a fabric TLP
                     after ``pipe_dl_down`` rises; then a link              and an AXI read in the first cycle after;
                     failure (``pipe_link_up`` low without a                RX_LCRC_ERR steps alike at both
                     reset); then link resets right after the               ``s_axi_aclk`` phases, and always for a
                     verdict of a TLP with a bad LCRC (below)               reset a cycle or more after the verdict
``reset_pipe``       ``pipe_rst_n`` alone for 32 ns, then        R5, R6     as above; registers back to reset values,
                     ``s_axi_aresetn`` alone for 16 cycles                  ``s_axi_aclk`` running, an AXI read in the
                                                                            first allowed cycle
``reset_all``        all three resets at their minimum lengths   R6         power-up from those lengths; the release
                     from power-up and eight times in traffic,              swept over 3.6 ns; link and register port
                     released 0.45 ns later each time                       usable at once after each
``regs``             every register and field, WSTRB, SLVERR,    review     reset values, masks, read-only fields,
                     responses held by the master for 1 and 4               SLVERR with no change, a held response
                     cycles, read and write in one cycle, clear             keeps its valid and fields, old value on a
                     against events, two events in one beat,                same-cycle read, a counter read right
                     65,540 bad DLLPs, CONTROL.RETRAIN,                     after a clear that met events is 1 to 8,
                     UpdateFC on new credits, on an idle link               a counter stops at 0xFFFF, UpdateFC
                     and between 200-DW egress TLPs                         within 64 cycles when idle and within 64
                                                                            cycles plus two TLP times under load
===================  ==========================================  =========  ==========================================

The sign-off command takes at most twelve runs, so the steps of
``dllp_order`` run at the end of ``replay`` and those of ``dl_init`` at the
end of ``reset_pipe``. Each can also run alone as a test of its own.

Every run sends receive SKP ordered sets every 372 blocks. At the end of every
Recovery the first data block arrives while ``pipe_l0`` is still low, and
``pipe_retrain`` must not fall before ``pipe_l0`` has been low. In Init1 the
partner puts an UpdateFC of each type, with credits unlike its InitFC1 values,
before its last InitFC1, and ``fab_tx_fc_*`` must show the InitFC values. Every
run checks the transmit block structure (four beats, sync header ``10``, one
data-valid gap after every 16 blocks), ``scan_out`` low, ``s_axi_aclk`` at two
core cycles (one period of three is allowed when a reset restarts its divider),
and the AXI protocol. A run prints ``BENCH PASS`` as its last line only when
nothing failed. A failure prints ``BENCH FAIL`` with its reason and raises
``$error``, and a watchdog ends a run that hangs after 60 us of simulated time.

Same-rate sweep
---------------

The test ``same_rate_sweep`` is not one of the twelve runs.
``scripts/same_rate_sweep.sh`` builds the bench and runs it at Gen5 and, with
``+sweep_gen4``, at Gen4 after a Recovery to that rate, at seeds 1 and 2. The
seed sets the phase of pclk inside a ``clk_core`` cycle. Each rate and seed
is run in the first four of these parts (``--parts``):

==========  =================================  ===========================================
part        plusargs                           TLPs offered
==========  =================================  ===========================================
isolated    none                               one at a time on a quiet link
quiet       ``+sweep_back_to_back``            back to back with late beats, no DLLP due
dllp        ``+sweep_back_to_back``            back to back with late beats, Acks and
            ``+sweep_dllp``                    UpdateFCs falling due
pair        ``+sweep_pair``                    as isolated, each 112 ``clk_core`` cycles
                                               after a 5-DW TLP
late        ``+sweep_late``                    as isolated, with late beats
==========  =================================  ===========================================

Isolated TLPs
~~~~~~~~~~~~~

Every one of 35 lengths from 5 to 1,029 DWs is offered at each of the 8 fabric
DW offsets and at each start cycle modulo 72 at Gen5 (144 at Gen4). That
covers every phase of the source pattern (8 or 16 cycles) against every
phase of ``clk_core`` against pclk (9 cycles), so a run offers 20,160 TLPs at
Gen5 and 40,320 at Gen4. The beats follow the same-rate pattern exactly,
except in the late part, which makes them late as the back-to-back parts do.
The late part is not run by default. On its own it takes about 4 minutes on
4 cores.

The pair part offers a 5-DW TLP at fabric DW 0 before each isolated TLP and
waits 112 cycles, so the 5-DW TLP has left when the isolated TLP arrives.
Before the row close its STP stayed in the open link row and kept the
isolated TLP from the offset start (design review, B1). It judges only the
isolated TLPs. Its Gen4 runs take about 250 s each.

Back-to-back TLPs
~~~~~~~~~~~~~~~~~

A run offers 4,000 TLPs at Gen5 and 2,000 at Gen4 (``+sweep_tlps``), about
200 us of link time. Each length is drawn with equal chance from the sweep's
lengths of 100 DWs and more (100, 130, 200, 300, 520 and 1,029 DWs), and each
TLP starts in the DW after the end of the one before. The beats follow the
same-rate pattern, and each is made late as the crossings between the source
link and this block can make it:

- every cycle of the pattern that has a beat to send draws a lateness of 0
  to L whole ``clk_core`` cycles with equal chance, where L is the most that
  fits in two pclk cycles (2 at Gen5, 4 at Gen4);
- the beat is offered that many cycles after its slot, but never in or
  before the cycle of the beat ahead of it, so the beats keep their order and
  no beat trails its slot by more than L;
- while ``fab_tx_ready`` is low the held beat waits and no slot is drawn, so
  the beats behind it can trail by more.

At Gen5 the pattern leaves one cycle in eight free, and a beat can come
earlier against its slot than the beat before it only after such a cycle.
Most beats therefore trail by the full 2 cycles. At seed 1 about 73% trail
by 2 cycles, 26% by 1 and 0.5% by none. At Gen4 the beats are 2 or 3 cycles
apart, and each lateness from 0 to 4 takes 6% to 29% of them. The run prints
the beats by the cycles that they trailed their slot.

With ``+sweep_dllp`` the partner sends TLPs of 5 to 40 DWs back to back, so
Acks fall due, and the crossbar returns a posted header credit as each of
them reaches the fabric, so UpdateFCs fall due as well. Without it the DUT
has no DLLP to send. The first TLP of a run starts on a quiet link, and every
later one starts while the one before it is still on the link.

Judgement
~~~~~~~~~

Every part judges each beat by the rule of the interface note, not by the
bench's own rule:

- a beat is contended as the bench counts it (``fab_tx_ready`` low, anything
  sent on the link ahead of the TLP), or when the TLP before it ran dry, since
  the rest of that TLP is still discarded while the next one arrives;
- otherwise the beat is judged when at most 6.5 DWs of its TLP are ahead of
  it, drained at 8 x 64/65 DWs per pclk from the TLP's first DW on the link.

Back to back, every TLP but the first is taken while the one before it is
still on the link, so a run judges only one beat. These parts look for TLPs
that run dry and for failures of the DLLP rules rather than for late beats.

For each length the run prints the TLPs offered, the beats judged, the beats
over the egress bound and the worst latency among them, the beats over the
bound that only the bench's rule asserts, the TLPs that ran dry and the TLPs
that never reached the link. Each TLP that ran dry is noted with its length,
the time of its STP on the link and whether ``fab_tx_ready`` fell inside it.
The script prints one row per run, with the TLPs that ran dry by length below
it. It fails on a judged beat over the bound, a TLP that ran dry or one that
is missing, and on a log that lacks its header, a length, its total or the
bench's last line, or that holds any other failure. A back-to-back log must
also hold the number of TLPs that its header asks for and beats at every
lateness from 0 to L, so a crossbar that stopped making beats late is
caught. The late part is held to the same rule. A beat that only the bench's
rule asserts is shown but is not a miss.

With ``--jobs 4`` the script takes about 8 minutes: 100 to 200 s for the
build, about 130 s for each isolated run at Gen4 and 40 s at Gen5, 250 s and
100 s for each pair run, and 4 to 10 s for each back-to-back run.

``tests/cases/same_rate_sweep_cases.sh`` runs three lengths at every ninth
phase and 60 TLPs back to back without DLLPs, at Gen5, and judges these logs
in five ways:

====================================  ==========================================
case                                  caught by
====================================  ==========================================
isolated log cut in half              refused, the run did not end
back-to-back log cut in half          refused, no total, no lateness line and
                                      the run did not end
back-to-back log with every beat on   refused, no beat 1 or 2 cycles late
time
back-to-back log with one more TLP    fails with that TLP shown
that ran dry
isolated sweep against 85% of the     fails, 313 of the 336 judged beats are
bound                                 over it
====================================  ==========================================

Whole TLPs
----------

The crossbar stores a TLP from a port at another rate whole and then offers
every beat of it on consecutive cycles, and such a TLP must never run the TX
FIFO dry. The last step of ``cut_through`` offers TLPs in this way for 8 us.
Most are 5 to 45 DWs and one in ten is 46 to 305 DWs, and each starts 0 to 7
DWs behind the one before, often in the beat that ends it. The partner sends
TLPs of 5 to 40 DWs meanwhile, so Acks fall due, and the crossbar returns a
posted header credit as each of them reaches the fabric, so UpdateFCs fall due
as well. The step fails when any TLP that it offered ends with EDB or
TX_UNDERRUN steps, whether ``fab_tx_ready`` fell inside the TLP or not.
``+test=whole_offers`` runs the step alone, after one TLP on a quiet link.

UpdateFC every cycle
--------------------

An UpdateFC that falls due must go at the first packet boundary, ahead of
every new TLP, even when other DLLPs are due there as well. The step
``update_fc_every_cycle`` ends ``dllp_order`` and so runs in ``replay``. For
5 us the credits of one to three types, drawn at random, change at every
``clk_core`` edge, so UpdateFCs of all three types are due at nearly every
boundary. The crossbar keeps TLPs of 5 to 1,029 DWs backlogged with
``fab_tx_valid`` always high, and the partner sends TLPs of 5 to 25 DWs, so
Acks fall due as well. The order rule of the DLLP rules judges every new TLP
against the oldest change of each type that no UpdateFC has met yet, and the
step prints the changes of each type and the TLPs, UpdateFCs and Acks that
the partner saw. The step adds 5.4 us to ``replay``, which ends at about
40 us, and about 0.3 s of run time. ``+test=update_fc_every_cycle`` runs it
alone, after one TLP on a quiet link, and ``scripts/one_slot_bench.sh`` runs
it with ``SLOTS`` = 1. The partner keeps the owed changes of all three types in
one queue, because Verilator 5.046 keeps only the newest element when a
function pushes onto an element of an array of queues.

Gap after the second beat
-------------------------

A valid gap of the crossbar inside a TLP is not contention, apart from a gap
after its first beat, so a source that stops after the second beat must not
delay the first two beats. At the end of each half of ``idle_latency``, at
Gen5 and at Gen4, a step offers 28 TLPs one at a time on a quiet link, of 30,
175, 212 and 1,029 DWs, each with its STP at fabric DW 1 to 7. The first two
beats come in consecutive cycles, ``fab_tx_valid`` then stays low for 12
cycles, and the rest follows in consecutive cycles. Each TLP starts at the
next of the nine phases of ``clk_core`` against pclk, so every offset meets
four phases at each rate.

The beats after the gap count as contended, as for any source slower than the
same-rate pattern, and the TLP may run the TX FIFO dry, which is allowed and
counted in ``TX_UNDERRUN``. The first two beats are asserted unless something
else contends them, and their queue is judged by the rule of the interface
specification: at most 6.5 DWs of the TLP ahead of the beat, drained at the
link rate from the STP on the link. The bench's own rule drains from the take
times and would count the second beat as queued at Gen4 whenever the first
beat carries more DWs than the link sends in one core cycle. With the STP at
DW 1, 7 DWs lie ahead of the second beat, so only the first beat is asserted
there. The step fails when fewer beats of a TLP than these are asserted.

Once the last beat has been taken and 48 pclk cycles have passed for the
discarded rest to be read out, a 5-DW TLP follows on the quiet link. The
partner's Nak for it brings the replay of a TLP that ran dry, so the step does
not wait for the replay timer. The step adds about 9 us of simulated time at
Gen5 and 14 us at Gen4.

Late STP after a short TLP
--------------------------

A 5-DW TLP leaves its STP in the open replay buffer row, and the next TLP's
first row must not wait for a later beat because of it (design review, B1).
After the gap step at each rate, a 5-DW TLP in one beat (STP at fabric DW 1)
goes out alone on a quiet link, ``fab_tx_valid`` stays low for 11 cycles, and
a 177-DW TLP follows with its STP alone at DW 7 and the rest in 22
consecutive full beats. The pair is repeated at each of the nine phases of
``clk_core`` against pclk, and the step fails when the long TLP is not taken
in consecutive beats 12 cycles after the short one or when its STP is over
the egress bound.

At Gen5 the long TLP's first beat must also be asserted, since the short TLP
has left the link by then. At Gen4 the short TLP can still be on the link 18
cycles after its beat, so the 12-cycle pair is contended there and only its
latency is checked, and a second pair with 19 idle cycles is asserted in full.
On the RTL of 6281d1a the Gen5 pair puts the STP up to 13.149 ns after its
beat against 12.444 ns, and at the other phases the short TLP is still on the
link, so the step fails at eight of nine phases.

Each step lasts a whole number of 144 cycles, the period of the same-rate
pattern against pclk, to leave the phases of the Gen4 steps after it as they
were. Shifted by other numbers of cycles, the Gen4 ``test_idle_latency`` step
fails at 8 of 144 shifts on the bench's own queue rule, which drains from the
take times, on DW 16 or DW 29 of a 40-DW TLP (up to 21.007 ns), beats that
the interface counts as queued. ``idle_latency`` ends at about 55 us, within
the 60 us watchdog, in about 1 s of run time.

One slot
--------

``scripts/one_slot_bench.sh`` builds the bench with ``-GSLOTS=1`` and the DUT
from a copy of ``chert_dll.sv`` whose default is one slot, and runs
``whole_offers``, ``one_slot_fill`` and ``update_fc_every_cycle``, which are
not among the twelve runs. It fails on a failed run and on a log that lacks
its test's summary line or the bench's last line. It takes about three
minutes with ``--jobs 4``, almost all of it the build.

``one_slot_fill`` measures the egress fill of minimum-size TLPs both ways. The
crossbar offers one 5-DW TLP in DWs 0 to 4 of every beat with
``fab_tx_valid`` always high. The partner sends 5-DW TLPs back to back within
the NP header credits that the DUT advertises, 12 at link-up, and the crossbar
returns each credit as its TLP reaches the fabric, so UpdateFCs and Acks
(ACK_LIMIT 256) are due nearly all the time. Over 10 us the run prints
``FIGURE one_slot_fill_pct``, the egress TLP DWs as a share of the link's DW
slots (8 x 64/65 per pclk), and fails under 68%. One start per cycle allows
1.125 x 5 DWs per ns, or 71.4%, and the same stimulus with no DLLP due reaches
it.

Counters at a link reset
------------------------

Counters are cleared only by ``s_axi_aresetn`` and by writes, so an event just
before a link reset must still count. The last step of ``reset_core`` sends a
5-DW TLP with a bad LCRC in DW 4 on a quiet link and asserts ``rst_core_n`` or
``pipe_rst_n`` 0.4 ns after the edge of its verdict beat on the fabric, or one
or two cycles later. The ``clk_core`` edges that sample the reset then have a
fixed place against the event, and ``s_axi_aclk`` rises with the first or the
second of them, as the TLP happens to fall. The step repeats until it has met
every reset, delay and phase, at most 40 times (18 at seed 1). RX_LCRC_ERR,
read once the link is Active again, must step alike at both phases, and by one
for a reset asserted a cycle or more after the verdict beat. The LCRC is kept
out of DW 7, because the report of such a TLP waits for the next beat.
RX_LCRC_ERR and TX_NAK are then cleared by writes, since the count and the Nak
of a TLP that a reset met depend on where the reset fell.

Lost Nak
--------

A step of ``errors`` sends 24 minimum-size TLPs, then one with a bad
LCRC and four more, all inside one ``ACK_LIMIT`` interval, so that none of the
first 24 is acknowledged when NAK_SCHEDULED is set. The link loses the DUT's
Nak. The partner keeps its own REPLAY_NUM for this step and retrains when it
would roll over, as a PCIe transmitter must, and its replay timer then resends
every TLP from the first of the 24. The step passes only when all of these
hold:

- the DUT sent the Nak that was lost, and no other Nak until the step ends;
- an Ack reaches the partner within 300 ns of the first duplicate, and it
  carries at least the sequence number before the bad TLP (NEXT_RCV_SEQ - 1
  when the duplicates arrived, or more if the DUT has accepted the resent TLP
  by then);
- the partner replayed exactly once, so the Ack purged the duplicates without
  restarting the replay;
- the partner's REPLAY_NUM never rolled over, the partner stayed DL Active,
  its PHY stayed in L0 and ``pipe_retrain`` stayed low;
- the TLPs of the step reached the fabric without ``bad`` exactly once each
  and in order, the same 29 that the partner sent.

At seeds 1 to 8 the first Ack comes 18 to 20 ns after the first duplicate,
and the partner replays once. ``tests/cases/dllp_nak_resend.sv`` holds the
DLLP unit with the earlier rule, in which a duplicate that meets
NAK_SCHEDULED sends the Nak again. ``tests/cases/lost_nak_case.sh`` builds
the bench with it in place of ``rtl/dllp.sv`` in a temporary copy and passes
only if ``errors`` fails at this step. It does, with ``lost Nak: the DUT sent
8 more Naks for the same error``. With that RTL the partner also replays 9
times and its REPLAY_NUM rolls over once.

Nak at the end of a replay
--------------------------

A replay ends in the cycle in which its last row leaves at the write pointer.
A Nak whose replay request reaches the replay unit in that cycle must still
restart the replay, as for any Nak during a replay (interface specification,
Ack, Nak and replay). The last step of ``replay`` tries this at the reset
value of REPLAY_LIMIT, 384 pclk.

Each of 26 tries starts from a drained link. The crossbar offers 24 TLPs of 16
DWs while the partner holds its Acks. Once all 24 have reached the partner, it
sends a Nak for ACKD_SEQ, which purges nothing and starts a replay, and a
second one 42 to 54 beats later. The first Nak leaves on a pclk edge in the
first eighth of a ``clk_core`` cycle in 13 tries and half a cycle later in the
other 13. A step of one Gen5 beat moves the arrival by one core cycle or,
once in nine, by two, and the two phases skip different cycles. A try passes
only when all of these hold:

- the partner saw exactly two replays, and the second began with the first
  unacknowledged TLP after the second Nak had left;
- each of the 24 TLPs came again after that start, in order;
- the last of them reached the partner within 200 ns of the second Nak,
  whereas a replay by the timer comes at least 384 ns after the first replay
  ends;
- the partner accepted the 24 TLPs exactly once each and in order.

The partner's own checks of sequence numbers, LCRCs and replayed copies, and
the exact counters at the end of the run, apply as in every run.

The bench reads only ports, so a build with a monitor on the state of
``replay`` (not kept) placed the second Naks. At seeds 1 to 8 the replay ran 54
``clk_core`` cycles, and the second Naks reached ``replay`` from 6 cycles
before its last cycle to 7 cycles after it. The last cycle itself was met by
the second Nak at 48 beats, in both phases and at every seed, and every
offset from 2 cycles before to 3 after was met at every seed. The TLPs were
resent 67 to 74 ns after the second Nak. The step adds 11 us of simulated time
to ``replay`` and about 0.2 s of run time.

``tests/cases/replay_end_nak.patch`` restores the earlier end of a replay in
``rtl/replay.sv``, which does not wait on ``replay_start``.
``tests/cases/replay_end_nak_case.sh`` applies it to a temporary copy, builds
the bench and passes only if ``replay`` fails at this step. It does, with
``the TLPs were resent 455.0 ns after a Nak 48 ns behind the first, the bound
is 200 ns``. When the run is let go on past its errors, exactly the two tries
at 48 beats fail. REPLAY_COUNT then reads 2 more than the replays seen on the
link, because the DUT counted each lost replay, and REPLAY_TIMEOUT reads 2
more than the bench expects, because the timer made the replays that
followed.

``tests/equiv/replay_restart.sby`` proves on ``replay`` that a Nak during a
replay is never lost. Every input is free, and the only assumption is that the
first cycle is in reset. No fact of another unit is needed, and resets and
Inactive may last any number of cycles. A restart is owed from a cycle in
which ``replay_start`` is high in RP_RUN until a ``flush``. A flush in that same
cycle settles it, because it reads the purge pointer of that cycle. A reset or
Inactive also drops it. The proof asserts that:

- the unit is never in RP_IDLE (``replay_busy`` low) while a restart is owed;
- ``restart_pend`` is high only in RP_RUN, so never while the unit is idle or
  waiting;
- in the cycle after a flush the replay is still in RP_RUN, ``rd_row`` and
  ``rd_from`` hold the purge pointer of the flush cycle, and the RAM output,
  the read register and the carried length are empty.

The RAM read data is cut to free values, which only widens the check. abc pdr
proves it in about 5 s on one thread. The case
``tests/cases/replay_restart_old_end.sh`` runs the same proof on a copy of the
RTL that has the earlier end condition (``tests/cases/replay_end_nak.patch``).
sby reports FAIL there at the first assertion: a Nak in the last cycle of the
replay ends it with the restart still owed. The script is run by hand and
passes only on that FAIL.

Tracing
-------

``+trace_latency`` prints every asserted latency, ``+trace_fabric`` every
fabric beat, transmit STP and transmit data-valid gap, and ``+trace_dllp``
every DLLP that the DUT sends. ``+seed=N`` changes the phase of the PHY clocks
against ``clk_core`` and the random choices.

Coverage
--------

Signoff measures line and branch coverage over all the runs. The figures
are from the run at commit 310af8c, ``signoff run signoff/chert_dll.toml
--only design,bench,coverage,mutants``, in which all twelve runs pass and the
workload's line rate is 99.26%.

===========  ====================  =====
measure      covered               bar
===========  ====================  =====
lines        2324 of 2334, 99.6%   90%
branches     740 of 749, 98.8%     90%
===========  ====================  =====

Three ``[[coverage.exclude]]`` entries stand at the end of
``signoff/chert_dll.toml``, each for code that no input reaches. They take
out 9 of 1065 points:

- ``pipe_rx``, the write while the RX FIFO is full (1 point). With ``SLOTS``
  = 2 the reader never stalls and is faster than the writer.
- ``rx_parse``, the arms for ``pending``, the second half of a split beat,
  which only ``SLOTS`` = 1 makes (6 points).
- ``dllp``, the arm after ``tlp_dup`` (2 points). Every TLP end that is not
  nullified carries exactly one of the verdicts accepted, duplicate and Nak.

These branches can be reached but are not:

- the replay and Ack timers held at 0xFFFF (``dllp.sv:396`` and ``624``),
  which need a limit of 0xFFFF and 65 us of waiting, more than the runs can
  spend;
- a replay request that an Ack empties before it starts (``dllp.sv:425``
  and ``replay.sv:674``);
- an ordered-set grant held through a flush of ``pipe_tx``
  (``pipe_tx.sv:333``), which needs a PHY that keeps ``pipe_tx_os_req`` high
  after ``pipe_link_up`` falls;
- a replay walk whose third TLP in one row is dropped (``replay.sv:607`` and
  ``611``), and a walk split while a restart is pending (``replay.sv:732``);
- a forced end in the cycle the DLL drops to Inactive with no parsed beat
  (``rx_check.sv:155``), which needs a link failure in a gap of the receive
  stream.

Mutant survivors
----------------

In the same run the bench caught 26 of the 30 mutants drawn over all modules
and 19 of the 20 drawn in control logic, and five survived. With the packing
step in ``cut_through`` it catches 26 of 30 and 20 of 20 (``signoff run
signoff/chert_dll.toml --only design,bench,mutants``). Signoff's prover
leaves the other four undecided, so each has a proof of the fact that hides
it or stays open with its reason. On the RTL with the DLLP holding entries in
``tx_mux`` the check also draws ``tx_mux.sv:284`` and counts it as a
survivor, because its own equivalence search does not decide it.

The lines below are those of release 1.8. On b040fcd, where ``tx_gen``,
``tx_mux`` and ``pipe_tx`` carry the wait of a first row, the check draws
the same five survivors at ``pipe_tx.sv:277``, ``tx_mux.sv:296``,
``tx_gen.sv:772``, ``rx_fifo.sv:64`` and ``rx_check.sv:200``
(``ci_b040fcd``). The mutated copies that the miters read are written from
the present RTL by ``tests/cases/mutant_copies.sh``, and
``tests/equiv/run.sh`` fails when they are stale.

=====================  ======================================  ===========================================
mutant                 answer                                  result
=====================  ======================================  ===========================================
``tx_gen.sv:815``      egress packing step of ``cut_through``  passes with 7.0 to 7.5% of the link DWs
                                                               idle (seeds 1 to 3), fails on the mutant
                                                               with 11.1 to 12.1%
``rx_check.sv:200``    ``tests/equiv/rx_check_slots.sby``,     proved by k-induction; its case
                       LCRC slot fact                          ``equiv_rx_check_any_upper`` fails
``rx_check.sv:246``    ``tests/equiv/rx_check_slots.sby``,     both proved by k-induction; their cases
                       parsed-beat fact, and                   ``equiv_rx_check_short_inactive`` and
                       ``dllp_inactive_hold.sby``              ``equiv_dllp_long_inactive`` fail
``rx_fifo.sv:64``      ``tests/equiv/rx_fifo_never_full.sby``  proved by k-induction, with
                       and ``rx_parse_no_stall.sby``           ``rx_parse_no_stall`` proved; cases
                                                               ``equiv_rx_fifo_slow_core`` and
                                                               ``equiv_rx_parse_one_slot`` fail
``tx_gen.sv:768``      ``tests/equiv/tx_gen_roll_offset_``     proved by k-induction; its cases
                       ``mutant.sby``, a miter against the     ``equiv_tx_gen_roll_offset_mutant_free_``
                       mutated copy                            ``runs`` and ``_every_cone`` fail
``tx_mux.sv:284``      ``tests/equiv/tx_mux_held_``            miter proved by PDR, the token and take
                       ``mutant.sby``, a miter against the     facts by k-induction; cases
                       mutated copy, with the token fact of    ``equiv_tx_mux_held_mutant_any_token``,
                       ``dllp_sdp_token.sby`` and the take     ``_any_take``,
                       fact of ``tx_gen_slot_take.sby``        ``equiv_dllp_sdp_token_swapped`` and
                                                               ``equiv_tx_gen_slot_take_never`` fail
``pipe_tx.sv:256``     77 proofs in ``tests/equiv``, from      all proved, with the fabric framing and
                       ``pipe_tx_open_rem.sby`` to             the LCRC values assumed and the proofs
                       ``replay_start_order_purge.sby``        joined by argument; each of their 64
                       (bullets below)                         cases fails
=====================  ======================================  ===========================================

``tests/equiv/run.sh`` runs every proof in ``tests/equiv`` and every case
``tests/cases/equiv_*.sby``, and fails unless each proof passes and each case
fails. The ``rx_check`` proofs run on that module alone, with the kit clock
gate modelled as a latch (``tests/equiv/icg_model.sv``) and the two CRC
results of the LCRC engine cut to free values, which only widens the check.
The RX FIFO proof runs on ``rx_fifo`` behind the two reset synchronizers, as
``chert_dll`` connects them, with both clocks as free inputs.

- ``tx_gen.sv:815`` (the line of release 1.7, before the egress repair
  moved the flush test), ``!has_run`` inverted in the flush test. Without a run
  ``count`` is 0, so the mutant only adds flushes. The row that ends a TLP
  then goes out while the next beat already waits in the input registers,
  and the rest of the row leaves as IDL. The link carries the same TLPs, so
  no check of order or latency sees it. The packing step offers a backlog of
  30 to 60 DW TLPs with random fabric gaps of 0 to 3 DWs and counts the IDL
  DWs on the link for 1600 cycles. The design leaves IDL only where
  ``fab_tx_ready`` dips empty the input registers (about 7%), and the mutant
  adds about 5% more, so the limit is 10%.
- ``rx_check.sv:200``, ``rxp_last[5]`` stuck at 1 in the slot select. The
  term counts only for an LCRC DW in DW 7, where the mutant always picks the
  engine's upper slot. Its original pick is the lower slot only when no
  coverage ends in DWs 0 to 5, and the engine then drives its upper result
  into both slots. The proof asserts that the two slots are equal whenever a
  check in DW 7 has its upper flag clear. The flag of a beat that is only a
  forced end goes with no check and is never read.
- ``rx_check.sv:246``, ``d1_parsed`` stuck at 1. It differs from
  ``d1_valid`` only on a beat that is only a forced end, which needs
  DL_INACTIVE. ``q_parsed`` is read only to resolve a deferred report. The
  proof asserts that no deferred report waits when such a beat reaches the
  report stage, assuming that Inactive lasts four cycles. ``dllp`` holds it
  longer, because Inactive is left only after ``pipe_dl_down`` falls, and
  that takes REQUEST_HOLD (8) cycles. ``dllp_inactive_hold.sby`` proves the
  four cycles on ``dllp`` with every input free, and its case, which asks
  for twelve, fails.
- ``rx_fifo.sv:64``, ``wr_full`` stuck at 0. With ``SLOTS`` = 2 the reader
  never stalls and takes a word at every ``clk_core`` edge while the FIFO is
  not empty, which is faster than pclk writes at either rate. The proof
  asserts two facts on the unchanged ``rx_fifo``:

  - ``wr_full`` is low whenever ``pclk_rst_n`` is high, so there the mutant is
    the design.
  - No word written while ``pclk_rst_n`` is low is ever read. ``pipe_rx`` is
    then in reset itself and its ``lost`` flag is cleared, so all that the
    mutant can add is a register-file write, and that word is never read.

  It assumes only these:

  - A ``clk_core`` edge falls between every two pclk edges, and edges of both
    clocks may fall in the same step. This follows from 1.125 GHz against 1.0
    GHz or 500 MHz, and from pclk stopping during a rate change.
  - ``rd_stall`` is low, which ``rx_parse_no_stall.sby`` proves for ``SLOTS``
    = 2 with every input free.
  - The joint link reset stays low for at least eight edges of each clock, far
    less than the minimum lengths of the interface specification.

  ``wr_en``, the start state and the moment the reset falls are free. The
  invariants that make the proof inductive are asserted with it. Each
  ``clk_core`` copy of the write pointer lags by at most one word, at most one
  word is visible to the reader and unread, ``write_ptr`` leads the first pclk
  copy of the read pointer by at most four words, and that copy leads the
  second by at most four. The full test therefore never sees more than 8 of 32
  words. During a reset each side clears in turn and every copy follows, and a
  write under the pclk reset never falls in the span that the reader has still
  to read. The case ``equiv_rx_fifo_slow_core`` drops the clock assumption and
  the invariants, and a bounded check finds in 31 steps a slow core side that
  reads a word written under the pclk reset. ``equiv_rx_parse_one_slot``
  builds ``rx_parse`` with ``SLOTS`` = 1 and finds the stall of a split beat,
  so the proof does not apply with one slot. A bench test cannot fill the FIFO
  without a ``clk_core`` slower than the interface specification allows.

- ``tx_gen.sv:768`` (``tx_gen.sv:696`` before the egress repair), ``run_flags[6]`` stuck at 0 in the STP test that feeds
  ``roll_offset_next``. Bit 6 of the flat run record (5 bits per DW) is bit 1
  of the kind of run DW 1, so the test is the one of DW 1. A last DW there
  then counts as a start, and in a run with no STP ``roll_offset`` takes
  ``align``, which is 0 in any run with an end. ``roll_offset`` is read only
  at a rollback, and a rollback follows a run that ends a nullified TLP. After
  a good end that run also holds the STP of its TLP, and a run with an STP
  sets ``roll_offset`` to ``align`` in both versions.
  ``tx_gen_roll_offset_mutant`` runs ``tx_gen`` and the mutated copy
  (``tests/cases/tx_gen_roll_offset_mutant.sv``) on the same inputs from a
  start of zeros, as the mutant check does, and asserts that every output port
  is equal in every cycle. Resets, Inactive, the fabric, ``replay_busy``,
  ``rb_room``, the FIFO flags and slot requests are free. The run stage
  outputs, the LCRC results, the input entry data and the emitted row
  (``emit_*``) are cut in both copies and tied to one free value, which only
  widens the check, because none of them depends on ``roll_offset``. Every run
  loaded keeps the run rule of ``tx_gen_stream_runs``, as
  ``tx_gen_stream_rows`` takes it, and that rule rests on the egress framing.
  The invariants say that every register and clock gate latch but
  ``roll_offset`` is equal in both copies, that ``run_ready`` is ``run_valid``
  without ``roll_pend``, and that a run record whose DW 1 is a last DW and
  which holds no STP leaves no TLP open and ends no nullified TLP. While the
  two ``roll_offset`` differ, no ``roll_pend`` is set, and unless the run
  record holds an STP, no TLP is open after the runs loaded and the record
  ends no nullified TLP. k-induction (smtbmc yices, depth 1) takes 97 to 114 s
  on one thread (114 s in the last run). A cover run on the same harness
  reaches the two ``roll_offset`` apart in 5 steps, and a record that ends a
  nullified TLP while they are apart in 7. Two cases fail.
  ``equiv_tx_gen_roll_offset_mutant_free_runs`` drops the run rule and the
  invariants and fails in 5 steps (BMC, 20 to 23 s): a free run marked single,
  with a last DW at DW 1 and a nullified end, sets ``roll_offset`` only in the
  mutant, whose rollback then writes the pad row and holds back the next run,
  so ``ev_tx_nullified`` differs.
  ``equiv_tx_gen_roll_offset_mutant_every_cone`` keeps the rule and puts the
  same stuck bit into every use of the DW 1 test
  (``tests/cases/tx_gen_stp_test_mutant.sv``). It fails in 11 steps (BMC, 39
  to 52 s): after a run that ends a TLP at DW 1 the mutant sets ``row_start``,
  leaves no DLLP hole and emits the row a cycle early, so ``gen_data``
  differs. The same harness with the mutation at DW 6 instead, which was run
  once and is not kept, also passes (113 s).

- ``tx_mux.sv:284``, ``held_data[132]`` stuck at 1 at the output of its
  flop, which is bit 4 of held entry 2. A held entry is read only while its
  ``held_full`` bit is set. A full entry holds a DLLP that ``tx_gen`` took
  from ``dtx_data`` into a hole, and it moves down with its flag as rows pop
  the older entries. ``dllp`` loads ``dtx_data`` together with ``dtx_valid``
  and puts the SDP token bytes F0 and AC in bits 15:0, so bit 4 of every full
  entry is 1. Three proofs show this, each from a start of zeros with the
  reset free from the first cycle, as the mutant check starts:

  - ``dllp_sdp_token`` asserts on ``dllp``, with every input free, that
    ``dtx_data[15:0]`` is 0xACF0 whenever ``dtx_valid`` is high. Its script
    maps the arrays ``fc_bytes``, ``sent_hdr`` and ``sent_data`` to flops
    (``memory_map``), because the SMT writer otherwise reports a logic loop
    through the memory cells that exists only at the word level.
  - ``tx_gen_slot_take`` asserts on ``tx_gen``, with every input free, that
    ``slot_take`` is high only with ``slot_req``, which ``tx_mux`` drives from
    ``dtx_valid``. ``tx_gen_dllp_holes`` asserts the same, but only after a
    first reset cycle and with the run stage cut.
  - ``tx_mux_held_mutant`` runs ``tx_mux`` and the mutated copy
    (``tests/cases/tx_mux_held_mutant.sv``) on the same free inputs and
    asserts that every output port is equal in every cycle. It assumes only
    the two facts above.

  The two facts are proved by k-induction (smtbmc yices, depth 1) in 2 s and
  3 to 4 s, and the miter by PDR (abc pdr) in 12 to 15 s, each on one
  thread. A cover run, which was run once and is not kept, reaches a row that
  reads a full entry 2 in 2 steps with both facts assumed.
  ``equiv_tx_mux_held_mutant_any_token`` drops the token fact and
  ``equiv_tx_mux_held_mutant_any_take`` the take fact. Each fails in 2 steps
  (BMC, 1 to 2 s): an entry 2 loaded from ``dtx_data`` with bit 4 low is
  popped into a row, so ``mx_data`` differs. Both traces pop more entries
  than are held, which ``tx_gen`` never does, and with that ruled out (run
  once and not kept) both fail in 3 steps. ``equiv_dllp_sdp_token_swapped``
  asserts the two bytes in the other order and fails in 3 steps (1 s) at the
  first InitFC1 offered after Init1 is entered, so the token fact is not
  vacuous. ``equiv_tx_gen_slot_take_never`` asserts that no DLLP is ever
  taken and fails in 5 steps (4 s).

- ``pipe_tx.sv:256``, bit 10 of ``open_rem`` inverted in ``underrun =
  open_rem != 0``. The result differs only where the UNDERRUN branch is
  taken (the read register empty inside an open TLP) with ``open_rem`` at 0
  or 1024, and then only in ``rd_underrun`` and so in ``TX_UNDERRUN``,
  because the padding is the same. 1024 DWs are left only after the first
  word of a TLP of 1025 to 1031 DWs. 0 is left with ``open`` set after a
  word whose DW 7 is the LCRC of a nullified TLP, because ``tx_gen`` marks a
  bad end as a middle DW and puts the EDB as the last DW in DW 0 of the next
  row. Four proofs show that the branch is never taken with either count.

  - ``pipe_tx_stream`` runs ``pipe_tx`` on any stream of whole packets,
    drawn a word at a time at the FIFO read port. A packet of L DWs (2 to
    1031, STP up to the LCRC) is an STP, L - 2 middle DWs and a last DW, a
    nullified TLP keeps its LCRC as a middle DW and ends with an EDB DW of
    kind LAST, and the marks are formed as ``tx_mux`` forms them. Fill
    flags, ordered-set requests, flushes and resets are free, and a flush or
    reset starts a new stream. The proof asserts that whenever a word moves
    into the read register, ``open``, ``open_rem`` and ``discard`` hold the
    stream's own state in front of it, with ``open_rem`` the count of DWs
    still to come and 0 while an EDB is due. PDR takes about six minutes.
  - ``pipe_tx_open_rem`` asserts that ``open_rem`` is below 1024 and not 0
    whenever the UNDERRUN branch is taken. It draws each word only as it is
    loaded, against the state that ``pipe_tx_stream`` shows to be the
    stream's, which brings PDR down to seconds. 1024 needs no timing fact.
    The hold releases a first word with 1024 or more DWs behind it only
    while the macro output holds the next word (the ``!macro_valid`` term),
    so that word is loaded in the same beat, and the STP length of at most
    1031 keeps every later count below 1024. For 0 the proof assumes two
    facts of the FIFO: a visible word stays visible until it is read, and
    the word after one whose DW 7 is a nullified LCRC is visible one pclk
    cycle after that word is read. The case ``equiv_pipe_tx_edb_late`` drops
    the second fact and fails in 9 steps with 0 DWs left.
  - ``tx_fifo_edb_visible`` proves both facts on ``tx_fifo`` with both clocks
    free, by k-induction (smtbmc yices, depth 4) with its invariants
    asserted. It assumes:

    - a ``clk_core`` edge in a step of its own between every two pclk
      edges. At Gen5 the periods differ by 111 ps, far more than the capture
      window of a synchronizer flop. The RX FIFO proof also lets that edge
      share a step with the later pclk edge. The case
      ``equiv_tx_fifo_same_step`` allows that and fails in 33 steps, with
      the EDB pointer one pclk cycle behind the read of the LCRC word;
    - Inactive lasting at least four ``clk_core`` cycles
      (``dllp_inactive_hold``);
    - no word taken (``wr_take``) into a full FIFO (``tx_fifo_never_full`` and
      ``tx_fifo_writes``);
    - the write order of ``tx_gen``: a word whose DW 7 is a nullified LCRC
      was emitted with ``fifo_room`` high three cycles before it is written,
      with no flush handshake and Inactive off in the four cycles before the
      write, and its EDB word follows in the next ``clk_core`` cycle, or, if
      ``fifo_room`` was low when the EDB row was due, in the first cycle
      whose emission cycle had room, with nothing written in between;
    - a start as a link reset ends.

    Inactive may come back at any cycle once left, and pclk may stop at any
    point of the flush handshake. The proof takes 3 to 5.5 minutes on one
    thread.

    When ``fifo_room`` holds the EDB word back, more than 16 words lie ahead
    of the LCRC word, so the EDB word is written long before the reader
    gets there. When Inactive drops the EDB word, the flush request starts
    no later than the pointer of the LCRC word and crosses in the same two
    stages, so that word is never read. This needs the flush chain (the
    request, its two pclk stages and the two stages of the acknowledge) to
    be low whenever writes are open, because the request rises only with
    the acknowledge low. The four-phase handshake gives this with any clock
    timing. The request falls only with the acknowledge high and rises only
    with it low, so the chain holds at most one change of level, and writes
    open only after the acknowledge has fallen. The invariants of the
    handshake say this and count no cycles. The case ``equiv_tx_fifo_stale_ack``
    starts with writes open and the acknowledge of an earlier flush still
    high, which the handshake never reaches. It fails in 19 steps, because
    the request of an Inactive that drops the EDB word waits for the
    acknowledge while the LCRC word crosses and is read.
  - ``tx_gen_edb_order`` proves that write order at the ``tx_gen`` output
    with every fabric and control input free: a row whose DW 7 is a
    nullified LCRC leaves ``roll_pend`` set, so the next emission is its EDB
    row, and the three stages behind the row stage never hold a row back.
    The cycles free of a flush handshake that ``tx_fifo_edb_visible`` also
    takes are proved by ``tx_fifo_calm`` below. The case
    ``equiv_tx_gen_no_stall`` asks for the EDB word in the next cycle
    whatever ``fifo_room`` did, and fails in 15 steps.
  - ``tx_gen_inactive_drop`` and ``tx_fifo_calm`` prove the timing that
    ``tx_fifo_edb_visible`` takes for a word whose DW 7 is a nullified LCRC:
    ``fifo_room`` high three cycles before it, ``dl_inactive`` low in the
    three cycles before it and the four cycles before it calm. Such a word
    comes only with ``gen_valid``, because ``tx_mux_merge`` shows that a word
    without a ``tx_gen`` row holds only replayed DWs, DLLP pairs, whose DW 7 is
    a last DW, and free DWs, and ``replay_stream`` shows that a replay never
    leaves an EDB due. ``tx_gen_room`` then gives the room, and the proofs
    below give the rest, in the signals that ``tx_fifo_edb_visible`` uses.

    - ``tx_gen_inactive_drop`` runs ``tx_gen`` as ``tx_gen_room`` does, with
      the LCRC results cut, every input free and ``dl_inactive`` free of
      ``dl_state``. It asserts that ``gen_valid`` comes only after six
      cycles with ``dl_inactive`` low, the newest three of which are the
      ``inactive_history`` of ``tx_fifo_edb_visible``. Inactive clears the
      emission register and both LCRC delay registers, so every row in
      flight is dropped. It also empties the input registers and holds
      ``fab_tx_ready`` low for a cycle, so the next row needs six cycles. PDR
      takes about 4 s. The case ``equiv_tx_gen_inactive_drop_seven`` claims
      seven cycles and fails in 13 steps, on a beat taken in the second cycle
      after Inactive that reaches ``gen_valid`` in the seventh.
    - ``tx_fifo_calm`` runs ``tx_fifo`` behind its two reset synchronizers
      with both clocks free, as ``tx_fifo_flush_quiet`` does, and with the
      link reset, the read side and ``mx_valid`` free. It asserts that a
      cycle with ``fifo_room`` high three cycles before and ``dl_inactive``
      low in the three cycles before has the four cycles before it calm
      (``flushing`` and ``dl_inactive`` low). The check starts three cycles
      after a ``clk_core`` edge has taken the core reset. Apart from the clock
      model, it assumes only Inactive after every reset cycle
      (``dllp_reset_inactive``). Inactive of four cycles and the reset
      length are not needed, because ``fifo_room`` is set only from a calm
      cycle and ``flushing`` rises after it only with Inactive or the core
      reset. PDR takes under a second. ``equiv_tx_fifo_calm_five`` claims five
      calm cycles and fails in 15 steps. There ``fifo_room`` rises right
      after a flush handshake ends, so ``flushing`` was still high in the
      fifth cycle back.
      ``equiv_tx_fifo_calm_reset_active`` drops the Inactive after a reset
      and fails in 13 steps, on a core reset that raises ``flushing`` while
      ``dl_inactive`` stays low.
    - ``tx_gen_null_flags`` runs ``tx_gen`` with the egress framing of
      ``tx_gen_replay_hold`` and asserts that an LCRC DW leaving ``tx_gen``
      (``gen_crc``) is a middle DW exactly when ``gen_bad`` is set.
      ``tx_gen_stream`` puts the LCRC flag on the DW where the STP length
      ends. A word whose DW 7 leaves an EDB due is therefore a row with
      ``gen_crc[7]`` and ``gen_bad[7]``, the row that ``tx_gen_edb_order``
      follows to its EDB row. ``tx_mux_merge`` shows that this EDB row is
      written and that nothing else is written while the ``tx_gen`` packet is
      open. PDR takes 20 to 40 s. The case
      ``equiv_tx_gen_null_flags_free_framing`` drops the framing and fails
      in 13 steps, on a beat whose bad end lies on a start DW.

    These proofs are joined by argument, as the others are. The replay half
    of the first step rests on the buffer model of ``replay_stream``.
  - ``tx_mux_merge`` proves the merge that the proofs from
    ``pipe_tx_stream`` to ``tx_gen_edb_order`` take, on
    ``tx_mux`` alone with the row, replay and DLLP inputs, the FIFO flags,
    ``dl_inactive`` and the reset free. A source DW that is not free is
    written with its kind and, unless it is an LCRC DW, with its data. A free
    DW is written free and zero, or holds half of the DLLP that
    ``dtx_ready`` takes, in an even pair that the row left free.
    ``mx_valid`` is high exactly when the row has a DW that is not free or a
    DLLP is taken, and bits 19:16 of the marks are formed as
    ``pipe_tx_stream`` takes them. ``gen_valid`` never meets ``rp_valid``,
    and while a ``tx_gen`` packet is open (the last row had a start or
    middle DW in DW 7) only ``tx_gen`` rows are written. The proof assumes
    seven facts of the neighbours, which two more proofs show.
    ``tx_gen_replay_hold`` shows on ``tx_gen`` that ``gen_valid`` comes only
    with ``gen_busy``, that ``gen_busy`` stays low after a cycle with
    ``replay_busy`` high and ``gen_busy`` low, and that ``gen_busy`` is low
    only with no packet open. ``replay_start_idle`` shows on ``replay``, with
    the RAM read data cut to free values, that ``rp_valid`` comes only in
    RP_RUN, which needs ``replay_busy``, is left on a reset or Inactive and
    is entered only after a cycle with ``gen_busy`` low. So ``gen_busy`` is
    low through every replay. The three proofs are joined by argument, each
    taking facts that another shows, and no tool checks the composition. ``tx_gen_replay_hold`` assumes the egress
    framing of the interface specification on every accepted beat, with the
    crossbar's framing state free at the start and running on through resets
    and Inactive. Without it (case ``equiv_tx_gen_free_framing``) a beat
    whose slot 1 end lies below its slot 0 end leaves ``fab_open`` set after
    the packer has closed every TLP, and the next beat reaches the run stage
    during a replay. The cases ``equiv_tx_mux_busy_start`` and
    ``equiv_tx_mux_idle_open`` drop the replay start fact and the idle fact
    and fail in 2 and 3 steps. ``equiv_tx_gen_blind_replay`` and
    ``equiv_replay_blind_gen`` hide ``replay_busy`` from ``tx_gen`` and
    ``gen_busy`` from ``replay`` and fail as well. PDR takes about a second
    for ``tx_mux_merge``, seconds for ``replay_start_idle`` and 40 s to 2
    minutes for ``tx_gen_replay_hold``.
  - ``tx_fifo_never_full`` proves on ``tx_fifo`` with both clocks free that
    no word enters the write register while the FIFO holds 32 words, and
    that, out of Inactive, ``fifo_room`` falls only after ``fifo_low`` has
    been low for eight cycles. No clock rate is assumed and pclk may stop,
    because a late copy of the read pointer only understates the room. It
    assumes that the writer keeps to a window of seven words (``ROOM``):
    from the cycle before the last one with ``fifo_room`` high, at most
    seven words are written. It also assumes that ``pipe_tx`` reads only a
    visible word and never under a flush, which is a term of its ``rd_en``,
    and a start as a link reset ends. A later link reset is not covered. k-induction
    takes about 35 s. ``equiv_tx_fifo_late_write`` allows eight words with
    pclk stopped and fails in 63 steps with the eighth word written into a
    full FIFO, so seven is the limit of ``ROOM``.
  - ``tx_fifo_writes`` proves that window on ``tx_mux`` and ``replay`` as
    ``chert_dll`` connects them, with resets, Inactive and ``fifo_room``
    free. It assumes the ``tx_gen`` facts of ``tx_gen_room`` (a row reaches
    ``tx_mux`` three cycles after an emission cycle with ``fifo_room`` high,
    with ``gen_busy`` high all the while) and of ``tx_gen_replay_hold``, and
    the ``fifo_low`` fact above. DLLPs are free, urgent ones during a replay
    included. PDR takes about 10 s, and ``tx_gen_room`` 2 s. A replay in
    full flow uses six words. When ``fifo_room`` falls, rows wait in the RAM
    output, the read register, the walk register and the output register,
    and two more went in the cycle before and the last cycle with room. An
    urgent Ack or Nak that asks for a slot in the last cycle with room, or
    whose request is still pending, splits the row in the read register and
    adds the seventh word. ``tx_mux`` asks ``replay`` for a slot only while
    ``fifo_room`` is high, and ``replay`` holds one request at a time, so no
    further split follows (design review, TX FIFO overflow by an urgent DLLP
    during a replay). ``equiv_tx_fifo_writes_split`` claims six words and
    fails in 38 steps on such a split. ``equiv_tx_fifo_writes_five`` offers
    no DLLP during a replay, claims five words and fails in 34 steps.
    ``equiv_tx_gen_room_late`` fails in 13.

  - ``tx_gen_stream_runs`` and ``tx_gen_stream`` prove the stream rules at
    both ends of ``tx_gen``. ``tx_gen`` hands its DWs on twice before
    ``tx_mux``: the run stage loads a run into the run record, and the row
    stage emits a row into the emission register. At both points the
    proofs use the rules of ``pipe_tx_stream`` walked a DW at a time, with
    every STP length from the data, each nullified LCRC DW followed by its
    EDB, and the LCRC flag of ``tx_gen`` on exactly the DW that the STP
    length ends on.

    ``tx_gen_stream_runs`` runs ``tx_gen`` with the fabric inputs held only
    to the egress framing, as in ``tx_gen_replay_hold``, and with resets,
    Inactive, ``replay_busy``, ``rb_room``, the FIFO flags, slot requests
    and the row stage's side of the run handshake free. It asserts that
    every run loaded continues the stream of the runs loaded before it and
    that its mask, count, open and single flags describe it as the row
    stage reads them. Each input entry keeps, for the proof, the fabric's
    count of DWs still to come at each DW boundary, and each TLP DW is
    checked as one step between two boundaries. k-induction (smtbmc yices,
    depth 1) took about 3.5 minutes before the egress repair and 803 s
    alone after it, over the five minutes that a proof is held to. The case
    ``equiv_tx_gen_stream_runs_free_framing`` drops the framing and fails in
    5 steps.

    ``tx_gen_stream`` runs ``tx_gen`` and ``tx_mux`` as ``chert_dll``
    connects them, with the replay side idle and the row stage cut at its
    emission. It assumes that every emitted row continues the stream of the
    rows emitted before it, and asserts ``pipe_tx_stream``'s own rule check
    at each ``mx_valid``, with the word as the draw: its kinds,
    ``mx_mark[18:16]`` as the position, the data length for the STP that
    the word leaves open, and for a packet that ends in the word the
    distance to its next last DW. Bits 19:16 of the marks are asserted to
    be the ones that ``pipe_tx_stream`` forms. The drawn word differs from
    the written one only in bits 14:4 of an STP whose packet ends in the
    word, which ``pipe_tx`` reads only under ``rd_mark[19]``. A reset or
    Inactive starts a new stream. A word written in their first cycle is
    checked as part of the old one, because ``tx_fifo`` still takes it in
    the first cycle of Inactive. DLLPs and the FIFO flags are free. The
    LCRC delay, the alignment of the ``lcrc`` result, the LCRC insert and
    the DLLP merge are therefore proved to keep whole packets. k-induction
    (smtbmc yices, depth 2) takes about a minute. The case
    ``equiv_tx_gen_stream_lcrc_anywhere`` lets an emitted row put its LCRC
    flag anywhere and fails in 7 steps, because the LCRC insert then
    overwrites an open STP.
  - ``tx_gen_stream_rows`` joins the two. It runs ``tx_gen`` with the run
    stage cut at its outputs, so every run loaded is free but for the rule
    that ``tx_gen_stream_runs`` asserts, which it assumes at each
    ``run_load``. Resets, Inactive, the FIFO flags, ``replay_busy``,
    ``rb_room`` and slot requests are free. It asserts at each emission the
    rule that ``tx_gen_stream`` assumes, the same walk over the emitted row
    from the state after the rows before it. The proof keeps the stream
    state in front of each DW of the run record, taken from the walk of the
    run rule when the run is loaded, and in front of each DW of the row from
    ``sent`` to ``pos``, and moves these states with the DWs through the
    rotation, the offset start, DLLP holes, partial rows and the rollback
    after a nullified TLP. One DW is checked at a time, at a free index that
    only the checks read, so each check holds at every index. The facts are
    proved in five groups by k-induction (smtbmc yices, depth 1), each with
    the groups before it assumed:

    - ``tx_gen_stream_rows_record``: the row position, the rollback flag and
      the run record, each record DW one step between its two states;
    - ``tx_gen_stream_rows_end``: the stream state at ``pos`` and after the
      last row emitted;
    - ``tx_gen_stream_rows_dw``: the row DW at the index;
    - ``tx_gen_stream_rows_emit``: the emitted DW at the index;
    - ``tx_gen_stream_rows``: the walk of ``tx_gen_stream`` over the whole
      row, with its own state register, given the steps of all eight DWs.

    Each takes 9 to 24 s. The three ``tx_gen`` proofs therefore join, the
    assumption of each being the assertion of the one before it, in the same
    signals. That a fact at a free index holds at every index, and that a
    group may take the groups proved before it on the same model, are
    arguments that no tool checks. The case
    ``equiv_tx_gen_stream_rows_free_runs`` drops the run rule and the
    invariants and fails in 3 steps, because a run that ends a nullified TLP
    without its EDB flag goes out with no EDB.
    ``equiv_tx_gen_stream_rows_record_free_runs`` drops the run rule from
    the first group and fails in 3 steps.
  - ``replay_stream``, ``replay_read`` and ``replay_purge`` prove the replay
    side of the stream rules for what the replay path writes, given a model
    of the buffer contents. ``replay_stream`` runs ``replay`` and
    ``tx_mux`` as ``chert_dll`` connects them, with the RAM outputs and the
    purge pointer cut to free values. At each ``mx_valid`` in RP_RUN it
    asserts ``pipe_tx_stream``'s rule check with the word as the draw, and
    bits 19:16 of the marks, as ``tx_gen_stream`` does. The stream starts
    closed when the replay starts, which ``tx_mux_merge`` shows for the
    ``tx_gen`` side. The proof also asserts that a replay that ends without
    a reset or Inactive leaves the stream closed, and that rows reach the
    read register in order, from the row of the purge pointer at each start
    or restart. It assumes the two ``tx_gen`` facts of
    ``tx_gen_replay_hold`` and a model of the buffer: each row loaded into
    the read register continues a chain of packets that enters at the DW of
    the purge pointer and ends exactly at ``wp``. A packet is an STP (1111
    in bits 3:0) of 2 to 1031 DWs or a skip marker of 1 to 1031 DWs, the
    next one starts where its length ends, and at most two start in a row
    between its entry point and its limit (``wp`` in the row of ``wp``, the
    row end elsewhere). The model is wider than the buffer, because markers
    may cross a row end and a row read again after a restart may hold other
    data. Ghost registers keep the walk state of the model, and the
    invariants that tie it to ``c_rem``, ``c_drop``, the read register and
    the two rows in flight are asserted. Resets, Inactive, Acks, Naks,
    DLLPs, slot requests and ``fifo_room`` are free. k-induction (smtbmc
    yices, depth 2) takes about a minute. The case
    ``equiv_replay_stream_three_starts`` allows three starts in a row and
    fails in 21 steps: the walk drops the rest of the third packet and reads
    one of its DWs in the next row as an STP.
  - ``replay_read`` proves on ``replay`` that a row loaded into the read
    register during a replay holds, slice by slice, what the write port last
    put there: the new DWs and skip markers of each row write, with
    ``commit_dw`` as the even partner of an odd first DW. The RAM macro is
    replaced by a model that keeps the word of one free constant address and
    reads free data at every other address (``replay_ram_model.sv``), and
    the script connects that address and the kept words to the proof. This
    covers the bank select, the shared RAM address, the slice enables and
    the RAM outputs holding while a row waits for the read register. It
    assumes the same two ``tx_gen`` facts. k-induction (smtbmc z3, depth 2)
    takes about 15 s. Yices stalled in the base case.
    The case ``equiv_replay_read_write_during_replay`` lets ``gen_busy`` rise
    during a replay and fails in 15 steps, where a row write takes the
    shared RAM address in the cycle of a replay read.
  - ``replay_purge`` proves on ``replay`` that the purge pointer only ever
    points at 0 or at the DW after a good end (a last DW that does not
    follow a nullified LCRC DW) written since the last reset or Inactive.
    The position and one table entry are free constants, the proof follows
    a purge from that entry, and the write side, Acks, replays and the rest
    are free. It assumes that a reset or Inactive lasts at least two cycles,
    which ``dllp_inactive_hold`` and the reset lengths of the interface
    specification give, and that the table never holds more than its 128
    entries, which ``replay_start_order`` proves (at most 104). The
    registered copies that the purge decides from are not reset, so the
    first cycle after a one-cycle clear could purge to a stale position. The
    case ``equiv_replay_purge_short_clear`` allows that and fails in 3 steps.
    k-induction (smtbmc z3, depth 2) takes about 80 s. Yices did not finish
    the induction step within 10 minutes.
  - ``replay_start_order`` proves the start table on ``replay`` itself, with
    the RAM outputs and the two purge compares that need Acks and the read
    pointer (``acked_q``, ``behind_q``) cut to free values, so a purge may
    come whenever the settle rule allows it. Two table entries are free
    constants. An entry is live from the push that writes its start until the
    pop that moves the purge pointer onto it. The proof asserts that every
    live entry starts after the purge pointer and at or before ``wp``, and
    that a later entry starts at least 40 DWs per place in the queue after an
    earlier one and at or before ``wp``, measured from the earlier start so
    that neither the purge pointer nor a lap enters the statement. The open
    group holds ``tail_count`` TLPs of at least 5 DWs from ``tail_pos`` up to
    ``wp``, the ends of the last row write follow ``wp`` by at least 5 DWs
    each, and so every push closes a group of at least 40 DWs (eight TLPs or
    256 DWs) at a start after ``wp`` and at or before ``wp_next``. With the
    entries after the head and at the tail, this gives at most 104 entries,
    so the table never overflows, as the plan derives. The proof also asserts
    that the purge pointer moves only at a clock edge, forward and never past
    the ``wp`` of the step before, which the ``replay_buffer`` groups take,
    and that the registered copies of the table outputs have settled
    whenever the purge may pop. It copies the walk of ``replay_buffer`` and
    assumes the write rule of ``tx_gen_write_rule_replay`` on ``w_*`` with
    STPs of at least 5 DWs. It takes the stream state, the spans, the
    pending ends and the room rule of ``replay_buffer`` one step earlier,
    because those runs take the table in the same step. A reset or Inactive
    lasts at least two cycles. The facts fall in seven, proved in five runs
    (``replay_start_order``, ``_open``, ``_closing``, ``_placed``,
    ``_pairs``; smtbmc yices, depth 2; 8 to 48 s each). Each fact is proved
    with all facts taken one step earlier, the facts before it in the list
    in the same step, and the facts at the entry after the head (read at
    ``next_pos``), at the tail (``tail_pos``) and at the other free entry one
    step earlier. The three runs that need no walk cut it. With every fact
    asserted in one run, yices did not finish within 30 minutes. The order
    facts alone timed out at five minutes with yices and z3 until the moves
    of the purge pointer and of the two entries were taken from registers
    one step old, which ``_placed`` proves.
  - ``replay_start_order_purge`` proves on the same harness that the purge
    pointer lies on a packet start: one free DW position keeps the role that
    the walk gave it when the front last passed it, as in
    ``replay_buffer_content``, and the DWs after the pending ends, the start
    of the open group, the start of every live entry and the purge pointer
    are each a packet start (an STP or skip marker) between the purge
    pointer and the front, or the front at a packet boundary. It takes the
    start table facts above and the ``replay_buffer`` facts in the same step
    (6 s). The chain facts of ``replay_buffer_content`` therefore apply from
    the purge pointer on, with the same walk and role, and the purge pointer
    is where that chain enters. No tool checks this join, nor that a fact at
    a free entry or position holds at every one.
  - Cases, each a bounded run on the full ``replay`` with only the write
    rule and the clear length assumed:
    ``equiv_replay_start_order_short_clear`` clears for one cycle and fails
    in 3 steps, where the purge pops the open group on the stale copy of
    ``next_valid``. ``equiv_replay_start_order_placed_short_clear`` does the
    same against the moves and fails in 3 steps, with the purge pointer
    taken from a copy that no longer matches the table.
    ``equiv_replay_start_order_open_short_stp``,
    ``_closing_short_stp`` and ``_pairs_short_stp`` let the write rule pass
    STPs of 4 DWs and fail in 7, 13 and 23 steps: an open STP of 4 DWs, a
    group of eight 4-DW TLPs closed after 32 DWs, and two entries 32 DWs
    apart. ``equiv_replay_start_order_purge_any_row`` lets a row write land
    in any row and fails in 7 steps, where the DW after a good end written
    in row 7 is neither a packet start nor the front.
  - ``replay_buffer`` and the four proofs of its groups show the positional
    part of the buffer model that ``replay_stream`` takes: a row write never
    changes a DW from the purge pointer up to ``wp``, except the DW in front
    of an odd write position, which ``replay`` writes with ``commit_dw``.
    The harness runs ``replay`` and follows a write front through the rows
    that ``tx_gen`` writes. The front is 0 after a reset or Inactive, moves
    over each row write, and returns to the STP of a nullified TLP after its
    EDB. It assumes a write rule on ``replay``'s write register, which the
    four ``tx_gen_write_rule`` proofs below show:

    - a row write lies in the row of the front and puts nothing below it;
    - from the front on, each boundary holds an STP of 2 to 1031 DWs or a
      skip marker of 1 to 8 DWs that ends within the row, the DWs of a
      marker's run are not put, and a free DW at a boundary ends the write;
    - a nullified LCRC DW is followed by its EDB, and ``gen_bad`` marks
      nothing else;
    - the row written ends at least 8 DWs short of the purge pointer's next
      lap. The room group below proves this from ``rb_room``, the reserve of
      140 rows and ``tx_gen`` holding new STPs while it is low.

    Of the start table it assumes at most 128 entries, as ``replay_purge``
    does, and that its live entries lie after the purge pointer and at or
    before ``wp``, because k-induction with one free entry cannot show that
    the queue stays sorted. ``replay_start_order`` proves both. The
    assumption is asked of the entry after the head in every cycle outside a
    clear, and in the cycle after a purge decision that entry is the one the
    purge pointer was just set to, so ``replay_buffer_table`` never sees a
    purge. A cover run reached no pop outside a clear at depth 40. The moves
    of the purge pointer that the later groups take (forward, never past the
    ``wp`` of the step before) are therefore proved across purges only by
    ``replay_start_order_placed``. A reset or Inactive lasts at least two cycles.
    Acks, Naks, replays, ``gen_busy``, ``fifo_room`` and slot requests are
    free. Each group is proved by k-induction (smtbmc yices, depth 2) with
    the groups before it assumed:

    - ``replay_buffer_table`` runs with the start table and proves that the
      purge pointer moves only at a clock edge, forward and never past the
      ``wp`` of the cycle before, with the registered copies that the purge
      uses (9 s);
    - the other four cut the purge pointer and take its moves from the
      first. ``replay_buffer_front`` proves the stream state at the front
      and that the good ends that ``replay`` counts in a row write are those
      of the write rule (3 s). ``replay_buffer_spans`` proves that the purge
      pointer, ``wp``, ``wp_next`` and the front keep that order, with the
      front 8 DWs short of the next lap (11 s). ``replay_buffer_ends``
      proves that pending ends lie after ``wp`` and that the STP of an open
      packet lies between ``wp_next`` and the front (47 to 134 s).
      ``replay_buffer`` proves the claim above (3 s).

    The spans are proved with the pending ends assumed one step earlier, and
    the pending ends with the spans of the same step, so the two close by
    induction over the steps. That and the cut of the purge pointer are
    arguments that no tool checks. Each group has a case that weakens one
    rule and runs a bounded check on the full ``replay`` with the earlier
    groups not assumed. ``equiv_replay_buffer_table_short_clear`` clears for
    one cycle and fails in 3 steps, with the purge taking a stale copy past
    ``wp``. ``equiv_replay_buffer_front_bad_anywhere`` frees ``gen_bad`` and
    fails in 5. ``equiv_replay_buffer_spans_any_row`` lets a row write land
    in any row and fails in 7, ``equiv_replay_buffer_ends_below_front`` lets
    a write put DWs below the front and fails in 9, and
    ``equiv_replay_buffer_any_row`` fails in 9 with a row write inside the
    rows from the purge pointer to ``wp``. With ``replay_read``, a replay
    therefore reads in those rows what was put there when the front passed,
    but for the DW in front of an odd front. A model with two free DW
    positions, for the chain itself and for ``commit_dw``, did not close
    within four minutes with yices, z3 or abc pdr.
  - ``tx_gen_write_rule_runs``, ``tx_gen_write_rule_rows``,
    ``tx_gen_write_rule`` and ``tx_gen_write_rule_replay`` prove the write
    rule that ``replay_buffer`` assumes. They go in four steps, from the run
    stage of ``tx_gen`` to the write register of ``replay``. Each step walks
    the rows with the walk of ``replay_buffer``, copied into its own
    harness. The front starts at 0 after a reset or Inactive. A row write
    lies in the row of the front and puts nothing below it. From the front
    on, each boundary holds an STP of 2 to 1031 DWs or a skip marker of 1 to
    8 DWs within the row, and the DWs of the marker's run are not put. A free
    DW at a boundary ends the write. A nullified LCRC DW is followed by its
    EDB, and the front then returns to that TLP's STP. ``gen_bad`` marks
    nothing else.

    - ``tx_gen_write_rule_runs`` runs ``tx_gen`` with every register free.
      It asserts three things of each run DW. A DW other than an STP carries
      the nullified flag exactly when it is a middle DW with the LCRC flag.
      An STP carries it only with the LCRC flag, and the run rule forbids
      that. A run that ends a nullified TLP is cut. k-induction (smtbmc
      yices, depth 1) takes 1 to 2 s. The case
      ``equiv_tx_gen_write_rule_runs_any_start`` asks the middle-DW rule of
      an STP too, and fails in step 0 on an STP where the fabric also marks a
      nullified end.
    - ``tx_gen_write_rule_rows`` runs the row stage as
      ``tx_gen_stream_rows`` does, with the run stage cut at its outputs. At
      each ``run_load`` it assumes the run rule of ``tx_gen_stream_runs`` and
      the flags of ``tx_gen_write_rule_runs``. It also takes the facts of the
      five ``tx_gen_stream_rows`` groups. They hold on the same model with
      the run rule alone, and the DW facts are taken at every index at once.
      At each emission it asserts the walk over ``emit_kind``,
      ``emit_skip``, ``emit_bad``, bits 14:4 and 3:0 of ``emit_data`` and
      ``emit_row``. It also asserts that the LCRC flag marks only a middle
      or last DW. The invariants say these things:

      - the front is ``{row, sent}``, and its stream state is the one after
        the last row emitted;
      - the row from ``sent`` to ``pos`` has no gap, so each DW is put or
        lies in the run of a marker of the row;
      - a nullified LCRC DW lies there only with ``roll_pend``, with only
        its EDB behind it;
      - ``roll_pos`` is the last STP placed while a packet is open or a
        rollback is pending.

      k-induction (smtbmc yices, depth 1) takes 56 to 72 s. The case
      ``equiv_tx_gen_write_rule_rows_free_flags`` drops the run flags and
      fails in 3 steps, on a run whose STP carries the nullified flag.
    - ``tx_gen_write_rule`` runs ``tx_gen`` and ``tx_mux`` as ``chert_dll``
      connects them. The row stage is cut at its emission, and the LCRC
      engine at its sums and results. The proof assumes the assertion of
      ``tx_gen_write_rule_rows`` at each emission. At each ``rw_valid`` it
      asserts the walk over ``rw_kind``, ``rw_skip``, ``rw_bad``,
      ``rw_data`` and ``rw_row``, from a state that a reset or Inactive
      clears. Each row in the emission register and the two LCRC delay
      registers keeps the state in front of it, and the invariants chain
      these states from the last row written to the last row emitted.
      Replay, DLLP inputs and ``fifo_room`` are free. k-induction (smtbmc
      yices, depth 1) takes 123 to 135 s. The case
      ``equiv_tx_gen_write_rule_lcrc_anywhere`` lets an emitted row put its
      LCRC flag on any DW. It fails in 7 steps, on a skip marker that the
      LCRC insert overwrites.
    - ``tx_gen_write_rule_replay`` runs ``replay`` through
      ``replay_buffer_probe``, with the RAM outputs and the purge pointer
      cut. It assumes the assertion of ``tx_gen_write_rule`` at ``rw_*``.
      It asserts the walk of ``replay_buffer`` at each ``w_valid`` outside a
      clear, from a front that the same clears reset. The row in the write
      register leads from that front to the state after the rows that
      ``tx_mux`` has handed on. Acks, replays, ``gen_busy``, ``fifo_room``
      and slot requests are free. k-induction (smtbmc yices, depth 1) takes
      21 to 24 s. The case ``equiv_tx_gen_write_rule_replay_free_rows``
      drops the assumption and fails in 3 steps.

    ``replay_buffer`` therefore takes at ``w_*`` what
    ``tx_gen_write_rule_replay`` asserts there, with the same walk and the
    same clears. Two things stay assumed in ``replay_buffer``. One is the
    room of the row written against the purge pointer (``wr_room``), which
    stands for ``rb_room``, the reserve and ``tx_gen`` holding new STPs.
    The other is the start table. The run rule under
    ``tx_gen_stream_runs`` still rests on the egress framing. No tool checks
    how the four steps join, that the facts of ``tx_gen_stream_rows`` are
    taken on its model, or that the copies of the walk match. These are
    arguments, as they are for the other proofs.
  - ``replay_buffer`` no longer assumes the room rule (a row write ends at
    least 8 DWs short of the purge pointer's next lap). A sixth group, the
    room group (PART 6), proves it from ``rb_room``, ``last_row`` and the
    ``tx_gen`` fact below, which now stands in for it. The harness takes
    ``rb_room`` and ``last_row`` from ``replay`` (connected by the script) and
    keeps a room row: the ``last_row`` that ``rb_room`` was formed from, taken
    in every cycle with ``rb_room`` high. The group has ten facts, all measured
    as DW offsets from the purge pointer, as the spans are:

    - with ``rb_room`` high, the row taken lies at most 371 rows past the purge
      pointer (the 372 rows that the reserve of 140 leaves, 4,096 DW less
      1,120);
    - the front lies at most at the end of the last row written, which lies
      at most 4,088 DWs past the purge pointer, and the front is at most one
      row past it or less than 142 rows behind it (after a rollback). The same
      holds for the last row one cycle earlier, one row later;
    - the front lies before the end of row room row + 137, and that end lies
      at most 509 rows (4,072 DW) past the purge pointer;
    - while a TLP is open, the front is one row past the last row written,
      its STP lies at most 8 rows past the room row, and the DWs passed since
      the STP and those still to come add up to at most 1,031.

    The room rule follows at every row write, because a row ends at most
    4,072 DWs past the purge pointer. In rows: 371 + 8 + 129 = 508, against
    the 510 that the rule allows, so the rule holds for an STP lead of up to
    10 rows. Each fact is proved with the other facts taken one step earlier
    and with the table, front, spans and pending-ends groups in the same
    step. Those four groups now take the room rule one step earlier. The
    row-write group (PART 5) takes it, and the room facts, in the same step.
    The eight runs (``replay_buffer_room_flag``, ``_last``, ``_last_q``,
    ``_front``, ``_reach``, ``_start``, ``_start_room``, ``_length``; smtbmc
    yices, depth 2) take 4 to 23 s each, and ``_start_room`` takes 100 s.
    When all ten facts were asserted in one run, yices did not finish within
    10 minutes.
  - The room group assumes two facts of ``tx_gen`` on ``replay``'s own
    signals: every row write puts at least one DW, and a row write with an STP
    or a skip marker lies at most 8 rows past the room row (9-bit difference
    of at most 8, or negative). ``tx_gen_start_room`` proves both on
    ``tx_gen``. It models ``replay``'s write register, ``last_row`` and the
    room row from ``gen_valid``, because ``tx_mux`` passes ``gen_*`` to
    ``rw_*`` unchanged. It uses the egress framing of ``tx_gen_replay_hold``
    and the LCRC cut, and the crossbar nullifies no TLP (``fab_tx_end_bad``
    tied low). A probe (``tx_gen_room_probe.sv``) brings out the rows and the
    STPs of each stage. The facts asserted with the claim are these: the rows
    at ``em``, ``d1``, ``d2``, the write register and ``last_row`` are the
    last emission one to five cycles later; the row stage moves at most one
    row past the last emission; the run record holds one run; and an STP that
    is decided (in the run register) lies at most 7 rows past the room row.
    Only a rollback leaves ``pos`` at 8, so the harness also asserts that
    without nullified TLPs there is no pad row. The probe admits the pad row
    for the rollback proof, and an STP that waited there from 7 rows ahead
    would otherwise lie 8 rows past the room row once the pad row has gone. A
    new STP enters the run register only in a cycle with ``rb_room`` high.
    ``last_row`` of the cycle before shows an emission of at least six cycles
    earlier, and the row stage lies at most six rows past it. The STP then
    lands in that row or the next one, so it lies at most 8 rows past the
    room row. BMC confirms this: with a lead of 7 the claim fails in 31 steps,
    on an STP decided in the cycle in which the room row was taken.
    k-induction (smtbmc yices, depth 2) takes 6 s.
  - Cases: ``equiv_tx_gen_start_room_blind`` shows ``tx_gen`` ``rb_room``
    always high and fails in 31 steps (BMC, 101 s).
    ``equiv_replay_buffer_room_no_flag`` takes the room row in every cycle.
    It starts from a free state of the front model and of the pointer history
    in which the room facts hold, and it fails in 7 steps, with a row write
    past the room rule (33 s). A bounded run from reset cannot reach the
    500 rows needed.
    The join of the two halves and the facts taken one step earlier are
    arguments that no tool checks.
  - ``tx_gen_start_room_rollback`` proves the same two facts with the
    crossbar free to nullify TLPs (``fab_tx_end_bad`` free), against the same
    model of the write register, ``last_row`` and the room row, with the same
    framing and LCRC cut. ``replay_buffer`` already takes the fact in the
    form "at most 8 rows past the room row or behind it", so it is unchanged.
    A rollback moves the row stage back to the STP of the nullified TLP
    (``roll_pos``), up to 129 rows. The proof therefore measures every row as
    its distance behind the row after the furthest row that the row stage
    has reached. The rows in flight, and the room row while an STP or skip
    marker is in flight, stay less than 256 rows behind it, so the 9-bit
    difference of the claim gives the true order. The facts of
    ``tx_gen_start_room`` become these distances:

    - The row stage lies at most 131 rows behind that row, and at most one
      row past the last emission, which moves on by at most one row per
      cycle, seen through its copies one to five cycles later.
    - While a TLP is open or a rollback is pending, its STP lies at or behind
      the row stage, behind it for an offset STP and two rows behind with a
      pending rollback, at most 131 rows back, and at most 8 rows past the room
      row. The DWs placed since that STP and those still to come add up to
      at most 1,031, or 1,032 with the EDB of a pending rollback.
    - An STP in the run register lies at most 7 rows past the room row, and
      at most 5 while it waits beside the pad row, because the offset STP
      fills its own row and the nullified TLP ends at least one row later. In
      the pad row the last emission lies past the row stage, and its copy
      k + 1 cycles later lies at most k rows behind it. An STP or skip marker
      in the row stage, ``em``, ``d1``, ``d2`` or the write register lies at
      most 8 rows past the room row. A bounded run from reset reaches a
      waiting STP 5 rows past the room row in 19 steps.

    The length fact needs the stream state in front of the row stage, which
    the harness keeps as ``tx_gen_write_rule_rows`` does, assuming at every
    ``run_load`` the run rule that ``tx_gen_stream_runs`` proves. The 38 facts
    are proved in seven runs (``tx_gen_start_room_rollback`` and ``_stages``,
    ``_stream``, ``_rows``, ``_history``, ``_roll``, ``_starts``), each by
    k-induction (smtbmc yices, depth 2), asserting one group and taking every
    fact one step earlier. The claim run also takes in the same step the
    facts that the claim follows from. The history and STP runs map the
    design to gates first, without which the STP run did not finish within
    five minutes. The runs take 5 to 143 s each. One run with every fact
    asserted did not finish within 30 minutes. The case
    ``equiv_tx_gen_start_room_rollback_never_behind`` drops "or behind" and
    fails in 23 steps (BMC, 14 s): a TLP of two rows is nullified, its EDB row
    becomes the room row, and the next TLP is written from the nullified
    STP, one row behind the room row. The join of the seven runs, the run
    rule as taken here and the join with the room group of ``replay_buffer``
    are arguments that no tool checks.
  - ``replay_buffer_content`` proves the content part of the buffer model of
    ``replay_stream`` on the model of ``replay_buffer``. It copies that walk
    and takes the proved groups of ``replay_buffer`` in every step: the moves
    of the purge pointer, the stream state at the front, the spans, the
    pending ends and the room rule. As there, the purge pointer and the RAM
    outputs are cut, and the write rule of ``tx_gen_write_rule_replay`` is
    assumed at ``w_*``. Two DW positions are free constants. Ghost registers
    keep the role that the walk gave each one when the front last passed it
    (packet start, later DW of a packet, run DW of a skip marker, or none).
    For the first position they also keep the value of its last RAM write, as
    ``replay`` forms the slice (``commit_dw`` in the even DW of a slice whose
    odd DW alone is new, as ``replay_read`` shows). A further register
    follows the kept DW, which is the last good end or skip marker written.
    ``commit_dw`` and ``e_last`` are connected by the script. The facts fall
    in three groups, each proved with the groups before it assumed. In the
    last two groups, each fact is proved with the other facts of its group
    taken one step earlier, as in the room group.

    - ``replay_buffer_content_walk``: in the row written, every packet that
      starts there and stays in the stream ends before the new front, and by
      the DW after the last good end if one follows it. The same holds for the
      open packet unless the write rolls it back, and for the kept DW.
      ``e_last`` is the DW after the last good end of the walk (3 s).
    - the commit group (``replay_buffer_content_commit_kept``, ``_front``,
      ``_roles``, ``replay_buffer_content_commit``): ``commit_dw`` holds the
      value of the kept DW. The kept DW lies before the front, before the STP
      of an open packet, and at or after the DW in front of ``wp_next``. The DW
      in front of the front, or of the STP of an open packet, is a good end, a
      marker or a run DW, and it is the kept DW when it is one of the first
      two. Every DW from the purge pointer up to the front has a role. From
      these the claim follows: a row write never changes the value of a DW
      from the purge pointer up to the front, except a run DW of a marker. This
      includes the DW in front of an odd front that takes ``commit_dw``, which
      is the one exception of ``replay_buffer`` (4 to 17 s each).
    - the chain group (``replay_buffer_content_chain``, ``_open``, ``_next``,
      ``_wp_next``, ``_wp``): every packet start from the purge pointer up to
      the front has a length of 2 to 1031 DWs if its bits 3:0 are 1111 and of
      1 to 1031 DWs otherwise. It ends at or before the front unless it is the
      STP of the open packet, which ends exactly where ``s_rem`` says. It ends
      at or before the STP of an open packet, and at or before ``wp_next`` and
      ``wp`` when it starts before them. The DW where it ends is a packet start
      or the front, and the DW after a good end is the same (25 to 100 s each).

    So from any packet start between the purge pointer and ``wp`` the walk
    of the model steps from start to start by the stored lengths and lands
    exactly on ``wp``. The DWs keep their values while they lie there, and a
    replay reads them back through ``replay_read``. Each fact measures
    distances back from the front rather than offsets from the purge pointer.
    Measured from the purge pointer, the same facts did not close within four
    minutes. A run with all facts of one group did not finish within five
    minutes, so the groups are split over the runs above (smtbmc yices,
    depth 2). ``equiv_replay_buffer_content_walk_long_marker`` lets a skip
    marker cross its row end and fails in 5 steps.
    ``equiv_replay_buffer_content_commit_below_front`` lets a row write put a
    DW below the front and fails in 7 steps.
    ``equiv_replay_buffer_content_commit_run_kept`` also claims the run DWs.
    It fails in 7 steps, where ``commit_dw`` puts the marker over the run DW
    in front of an odd front. ``equiv_replay_buffer_content_chain_short_stp``
    allows an STP of one DW and fails in 7 steps. Each case is a bounded run
    on the full ``replay`` with no earlier group assumed. Two things stay
    assumed. The first is that at most two packets start in a row, which the
    write rule does not limit. The rule allows STPs of two DWs, while the
    egress framing gives at least five, and ``tx_gen`` keeps to the limit
    with ``row_start`` and the hole lengths. The second is that the purge
    pointer is a packet start. ``replay_purge`` shows that it points at 0 or
    at the DW after a good end, and this proof shows that such a DW is a
    packet start. ``replay_purge`` does not clear its mark when a later lap
    writes that DW again, so the join also needs the order of the start
    table. ``replay_buffer_starts`` and ``replay_start_order_purge`` below
    take up the two facts. The room rule, after a rollback too, comes
    from the room group and ``tx_gen_start_room_rollback``.
  - ``tx_gen_stp_length``, ``tx_gen_row_starts``, ``tx_gen_row_starts_mux``,
    ``tx_gen_row_starts_replay`` and ``replay_buffer_starts`` take up the first
    fact that ``replay_buffer_content`` leaves assumed, that at most two
    packets start in a row. The write rule allows STPs of two DWs, so the limit
    is a rule of its own. Each harness walks the rows with the walk of
    ``replay_buffer``, and one function, the same in all four harnesses,
    counts the packet starts (STPs and skip markers) that the rows put into
    the row of the front below the front, and into the row of the STP of the
    open packet below that STP. A rollback returns to the second count. The
    rule is that no row write takes the count of its row past two.

    - ``tx_gen_stp_length`` runs ``tx_gen`` with its input entries connected
      by the script and asserts that every STP of a run that is loaded is at
      least 5 DWs long. It assumes only that every start marked in an accepted
      beat carries an STP length of 5 to 1031 DWs, which the egress framing
      gives. k-induction (smtbmc yices, depth 1) takes 3 s.
      ``equiv_tx_gen_stp_length_short_fabric`` lets the crossbar mark STPs of
      4 DWs and fails in 5 steps.
    - ``tx_gen_row_starts`` runs the row stage as ``tx_gen_write_rule_rows``
      does and asserts the rule at each emission. It takes the run rule, the
      run flags and the facts of ``tx_gen_stream_rows`` as that proof does,
      the assertions and invariants that ``tx_gen_write_rule_rows`` proves on
      the same model, and STPs of at least 5 DWs. The invariants say that the
      row holds at most two starts below ``pos``. Two leave an open packet
      that runs to the row end, and one leaves the next start at DW 3 or
      later. ``row_start`` is set whenever the row holds one, and the row of
      ``roll_pos`` holds at most one start below it. The proof holds when no
      run ends a nullified TLP (30 s), and with nullified TLPs when no TLP
      keeps its fabric offset (``tx_gen_row_starts_no_offset``, 35 s), each by
      k-induction (smtbmc yices, depth 1). ``equiv_tx_gen_row_starts_short_stp``
      allows STPs of 2 DWs and fails in 3 steps.
      ``equiv_tx_gen_row_starts_no_offset_short_stp`` allows 4 DWs and fails
      in 5.
    - ``tx_gen_row_starts_mux`` and ``tx_gen_row_starts_replay`` carry the
      counts through the emission register, the two LCRC delay registers and
      the write register of ``replay``, as ``tx_gen_write_rule`` and
      ``tx_gen_write_rule_replay`` carry the walk, and take the invariants of
      those two proofs (25 s and 3 s). Their cases,
      ``equiv_tx_gen_row_starts_mux_free_rows`` and
      ``equiv_tx_gen_row_starts_replay_free_rows``, drop the rule at the input
      and fail in 7 and 3 steps.
    - ``replay_buffer_starts`` runs on the model of ``replay_buffer_content``,
      with the same cut, the same groups of ``replay_buffer`` and the same
      write rule, and assumes the count rule at ``w_*``. Three DW positions in
      order in one row are free constants, and ghost registers keep the role
      that the walk gave each one when the front last passed it. The proof
      asserts that the three are never all packet starts of the stream (from
      the purge pointer up to the front). Its invariants say that the starts
      of the stream in the row of the front number at most the first count,
      and those below the STP of an open packet at most the second.
      k-induction (smtbmc yices, depth 2) takes 12 s.
      ``equiv_replay_buffer_starts_rollback_fresh`` starts the count afresh
      after a rollback and fails in 9 steps, on a row that holds a marker, an
      STP and a second marker.

    The walk of the buffer model of ``replay_stream`` enters at the purge
    pointer and steps by the stored lengths. By the chain group of
    ``replay_buffer_content`` every DW that it visits before ``wp`` is a
    packet start of the stream, given that the purge pointer is one, and
    ``replay_buffer_starts`` shows that no row holds three of them. That join,
    the joins of the four steps and the copies of the walk are arguments
    that no tool checks.

  - ``tx_gen_row_starts_rollback`` runs ``tx_gen_row_starts`` with nullified
    TLPs and offset starts and proves the rule by k-induction (smtbmc yices,
    depth 1, 35 to 45 s). A TLP that starts on a quiet link at DW 1 keeps its
    offset behind a one-DW skip marker. When the crossbar nullifies it, the
    row stage rolls back to its STP, writes the rest of that row as a second
    marker (``roll_offset``) and sets ``pos`` to 8, so the next TLP starts in
    the next row, and it takes no run until that row has gone out.
    ``pos`` is 8 without ``roll_pend`` only in that pad row, where ``sent``
    is the offset STP at ``roll_pos`` and no TLP is open. The facts state
    that the pad row lies between packets, with the stream states at
    ``sent`` and at ``pos`` both idle, so a run that waits beside it starts
    from the idle state. The row harnesses place no run while ``pos`` is 8,
    as the row stage does, and keep the waiting run's states until it goes
    into the next row.
    ``tx_gen_stream_rows`` asserts them and the row harnesses take them.
    ``tx_gen_write_rule_rows`` adds that the pad row holds one marker from
    ``sent`` to the row end. The invariants of the harness add that an
    offset STP has exactly its own marker below it, that the pad row counts
    one start below ``sent``, and that any other STP with one start below it
    lies at DW 3 or later. ``equiv_tx_gen_row_starts_rollback_free_offset``
    cuts ``roll_offset`` to a free value, so a rollback to an offset STP can
    leave the rest of its row open. It fails in 7 steps (BMC, 23 s), on a
    row with the marker at DW 0, the offset STP at DW 1 and, after the
    rollback, a TLP of 5 DWs from DW 1 and the STP of the next TLP at DW 6.
    Before the pad row (c087be9) the same run failed in 7 steps: the row
    held three starts, and on ``tx_gen``, ``tx_mux`` and ``replay`` a Nak
    then resent the 5-DW TLP and dropped the next one. The nullify run of
    the testbench now reaches that case (``offset_rollback``).
  - With the first version of the pad row (4eef966), which still placed a
    run beside it, ``tx_gen_edb_order``, ``tx_gen_replay_hold``,
    ``tx_gen_stream_rows_record`` and ``tx_gen_start_room_rollback_stages``
    failed. A run of DW 0 to 7 that ends a nullified TLP put its EDB at DW 16
    of the placement, which does not exist, and the EDB was lost.
    ``tx_gen_edb_order`` showed it in 21 to 23 steps (PDR). Since e4212f3
    the row stage takes no run while ``pos`` is 8, and the four pass.
    The row harnesses still placed the waiting run beside the pad row, so
    ``tx_gen_stream_rows_end`` failed its induction step and a bounded run
    of its facts from reset failed in 9 steps. ``tx_gen_row_starts`` and
    ``tx_gen_write_rule_rows`` assumed the same facts and so left out every
    trace with a waiting run. With the placement corrected the five groups
    pass in 15 to 28 s and the row harnesses cover those traces.
  - ``tx_fifo_flush_order`` proves the flush boundary that joins
    ``tx_gen_stream`` to ``pipe_tx_stream``. It runs ``tx_fifo`` behind its
    two reset synchronizers with both clocks free, and gives every word that
    the FIFO takes the next position. A ``clk_core`` edge that samples
    Inactive or the core reset starts a new stream after every word taken
    so far, the word taken in the first cycle of Inactive included. A pclk
    edge that samples ``rd_flush`` or the pclk reset moves the position that
    ``pipe_tx`` reads next to that start. The proof asserts that every read
    takes a position already written, that a read made while a new stream
    is pending (started, with no flush or reset seen by ``pipe_tx`` since)
    lies ahead of its start, and that one followed word, chosen when it is
    taken, is read with its own data bit. So after each flush or reset that
    ``pipe_tx`` sees it reads the words taken after the start of Inactive or
    the reset, in order, with none lost, repeated or older, until the next
    flush or reset, and it reads none of them before that flush ends. It
    assumes only these:

    - a ``clk_core`` edge between every two pclk edges, which may share a
      step with the later one, as in ``rx_fifo_never_full``;
    - a link reset of at least eight edges of each clock, with the run
      starting in reset from any state and later resets at any point;
    - no word taken into a full FIFO (``tx_fifo_never_full``);
    - ``pipe_tx`` reading only a visible word, and never under a flush or
      its reset, which are terms of its ``rd_en``.

    Inactive may be of any length. One run with all the invariants stalls
    the solver, so they are split over two runs of one harness.
    ``tx_fifo_flush_order.sby`` proves the positions with every order
    invariant asserted (k-induction, smtbmc yices, depth 1, 28 to 45 s on
    one thread). ``tx_fifo_flush_order_data.sby`` assumes those invariants,
    which the first run shows to hold in every reachable state, and proves
    the data of the followed word in 3 s. The case
    ``equiv_tx_fifo_flush_order_slow_core`` drops the clock assumption and
    fails in 39 steps, because the reader loads a word in the same step as
    the register file write, which lags the write pointer by one
    ``clk_core`` cycle. ``equiv_tx_fifo_flush_order_short_reset`` holds the
    link reset for three edges and fails in 21 steps, with the handshake
    running on a stale acknowledge, writes opening while ``rd_flush`` is
    still high, and a read of a position not yet written.

    The words counted here are the words that the FIFO takes.
    ``tx_gen_stream`` counts every ``mx_valid`` word after the last cycle
    of Inactive, and the two agree because no word is offered while the
    handshake still runs after Inactive has ended (never ``mx_valid`` with
    ``flushing`` high and ``dl_inactive`` low). Three proofs show this. They
    share one definition: ``quiet`` holds when ``fifo_room`` has been low in
    every cycle since the one after the newest span of Inactive began.
    ``fifo_room`` may still be high in the first cycle of Inactive, because
    ``flushing`` is set only at its edge.

    - ``tx_fifo_flush_quiet`` runs ``tx_fifo`` behind its two reset
      synchronizers with both clocks free and asserts, once a ``clk_core``
      edge has taken the core reset, that ``fifo_room`` is never high with
      ``flushing``, and that ``quiet`` holds whenever ``flushing`` is high
      and ``dl_inactive`` low, the cycles of a reset included. It also
      asserts that every core reset stays low for at least four cycles.
      The start state of the synchronizer may give a single low cycle
      before the first reset. Of the assumptions of ``tx_fifo_flush_order``
      it takes the clock model without the rate assumption, and the link
      reset of at least eight edges of each clock, which only the reset
      length needs. It
      also assumes that Inactive follows every cycle with the core reset low
      (``dllp_reset_inactive``). The read side, ``mx_valid`` and
      ``dl_inactive`` are free. PDR takes under a second. The case
      ``equiv_tx_fifo_flush_quiet_first_cycle`` also claims the first
      cycle of Inactive and fails in 37 steps, on Inactive that begins with
      ``fifo_room`` high. ``equiv_tx_fifo_flush_quiet_reset_active`` drops
      the Inactive after a reset and fails in 1 step, and
      ``equiv_tx_fifo_flush_quiet_short_reset`` holds the link reset for
      three edges and fails in 9 steps on the reset length.
    - ``tx_fifo_flush_quiet_mux`` runs ``tx_mux`` and ``replay`` as
      ``chert_dll`` connects them, in the style of ``tx_fifo_writes``, and
      asserts that ``mx_valid`` is low in every cycle with ``dl_inactive``
      low and ``quiet`` set. It assumes the fact of ``tx_gen_room`` (a row
      reaches ``tx_mux`` three cycles after an emission cycle with
      ``fifo_room`` high, with ``gen_busy`` high all the while), Inactive of
      at least four cycles as ``dllp_inactive_hold`` counts it, a reset of
      at least four cycles from the first cycle on (``tx_fifo_flush_quiet``),
      and Inactive after every reset cycle (``dllp_reset_inactive``).
      ``fifo_room``, DLLPs, Acks, Naks and ``gen_busy`` are otherwise free,
      and the ``tx_gen_replay_hold`` facts are not needed. A row needs
      ``fifo_room`` three cycles before it, and that cycle lies after the first
      cycle of Inactive. Inactive clears the replay rows in flight, and a DLLP
      takes a beat of its own only with ``fifo_room``. PDR takes about 7 s.
      ``equiv_tx_fifo_flush_quiet_mux_short_inactive`` allows Inactive of
      three cycles and fails in 18 steps, on a row emitted in the first
      cycle of Inactive. ``equiv_tx_fifo_flush_quiet_mux_short_reset``
      allows a reset of two cycles and fails in 6 steps, and
      ``equiv_tx_fifo_flush_quiet_mux_reset_active`` drops the Inactive
      after a reset and also fails in 6 steps.
    - ``dllp_reset_inactive`` proves on ``dllp``, with every input and the
      start state free, that ``dl_inactive`` is high in every cycle after one
      with ``rst_n`` low (k-induction, smtbmc yices, under a second). Its
      case ``equiv_dllp_reset_inactive_same_cycle`` also claims the reset
      cycle itself and fails in 2 steps.

    The three proofs are joined by argument: each takes, in the same
    signals, what another asserts. As elsewhere, no tool checks the
    composition.

  - ``tx_fifo_underrun`` proves on ``tx_fifo`` behind its two reset
    synchronizers, with both clocks free as in ``rx_fifo_never_full`` and a
    link reset that stays low for at least eight edges of each clock, that
    the underrun toggle never changes before the first ``clk_core`` stage
    has taken its last change, and that every ``ev_tx_underrun`` reports a
    change made by an underrun of ``pipe_tx``. Each underrun is therefore
    counted once, unless it reaches the synchronizer output while
    ``core_rst_n`` is low, and the clear of the toggle by a link reset is
    never counted. PDR takes under a second. Four edges are enough, and the
    case ``equiv_tx_fifo_underrun_short_reset`` holds the reset for three
    and fails in 15 steps, with the clear counted after ``core_rst_n`` has
    risen again.

  These stay assumed and unproved:

  - that every STP written to the replay buffer is at least 5 DWs long, as
    the egress framing gives. ``tx_gen_stp_length`` proves it for every run
    that ``tx_gen`` loads, and the ``tx_gen_write_rule`` proofs carry lengths
    of 2 to 1031 DWs to the write register. The start table bound of 104
    entries needs the larger minimum;
  - the joins between the proofs, which no tool checks: at most two packets
    start in a row (``tx_gen_row_starts`` and its runs, ``replay_buffer_starts``),
    the purge pointer on a packet start (``replay_start_order_purge``), the
    lengths, each packet followed by the next up to ``wp`` and the value
    that ``commit_dw`` rewrites (``replay_buffer_content``), row writes that
    leave those rows alone (``replay_buffer``), the write rule of ``tx_gen``
    (the ``tx_gen_write_rule`` proofs) and the room rule (the room group and
    ``tx_gen_start_room_rollback``), each taken by the others as an
    assumption;
  - the values of the LCRC DWs that ``tx_mux`` inserts, which the bench
    checks, and the framing of the crossbar, which the interface
    specification requires.

  The case ``equiv_pipe_tx_null_no_edb`` lets a nullified LCRC close its
  TLP with no EDB behind it, and ``pipe_tx_stream`` then fails, because
  ``pipe_tx`` holds that TLP open with 0 DWs left.

  The bench reaches the first count. The step of ``cut_through`` that stops
  the source after the first beat offers a 1029-DW TLP whose first link word
  holds DWs 3 to 7 with 1024 DWs behind. The first word waits in the read
  register until the second word is in the macro output, and the FIFO runs
  dry with 1016 DWs left, so the mutant passes the step.
  ``tests/cases/lone_first_word_case.sh`` applies
  ``tests/cases/pipe_tx_lone_first_word.patch`` to a temporary copy of the
  RTL, which drops the ``!macro_valid`` term for a first word with exactly
  1024 DWs behind it and takes the mutant's underrun rule. The step then
  fails with ``TX_UNDERRUN reads 3, expected 4``. The term is dropped at
  that count alone. Dropped for every count of 1024 or more, it also
  released the first word of the 1031-DW TLP in the third-pace step, which
  starts at DW 7 with 1030 DWs behind. That TLP ran dry with only its STP
  sent, and the partner, which finds each TLP by its tag in DW 2, stopped
  on a tag of 00000000 before the step that checks the count. A bench step
  cannot make the EDB word late with the clock rates of the interface
  specification.

Gaps
----

- The one-slot tests run only in ``scripts/one_slot_bench.sh``, outside
  sign-off. There the ingress bound of a beat behind a split pair allows one
  cycle more than the reader needs.
- With one slot, 24 NP header credits outstanding for back-to-back 5-DW TLPs
  fill the RX FIFO within 700 ns, far below the interface note's guide of
  about 150, so ``one_slot_fill`` advertises 12.
- The link reset sweep meets the counter event with the reset only while the
  event is launched two to four cycles after the verdict beat.
- The isolated part of the same-rate sweep offers its beats on the pattern
  itself, without the lateness of the back-to-back parts. Neither it nor the
  late part excuses a valid gap before a TLP's second word is complete, so
  the late part counts some first beats over the bound that the interface
  allows.
- Back to back at Gen5, a beat comes early against its slot only after a
  free cycle of the pattern, so a run offers few stretches in which the beats
  are on time and then turn late. Only the first TLP of a back-to-back run
  starts on a quiet link.
- The DLLP traffic of the back-to-back parts is Acks and posted UpdateFCs.
  The partner sends no Nak there, so no replay meets those TLPs unless one
  of them runs dry.
- The crossbar does not hold egress traffic to the partner's credits, and the
  partner does not hold its TLPs to the credits that the DUT advertises.
- A clear and an event in one cycle cannot be aligned from the ports, so the
  ``regs`` run clears a counter during a stream of at least one event per
  ``s_axi_aclk`` cycle and reads it in the next cycle.
- A Nak and a nullified tail in one cycle are likewise met by a stream of
  nullified tails, not by exact alignment.
- The lost-Nak step loses only the first Nak of one error, with no egress
  traffic. A second lost Nak, or an Ack lost after the duplicates, is not
  tried.
- The window of the step with a Nak at the end of a replay is placed for the
  present replay latency. Each try notes when the first replay's last TLP
  reached the partner, counted from the second Nak (19 or 20 ns at 48
  beats), so a change of that latency shows in the log. The step runs at
  Gen5 only, with Naks that purge nothing.
- The order rule of the DLLP rules judges new TLPs only. A replayed TLP
  that goes out ahead of a due Ack or Nak is not caught.
- The order rule times Acks and Naks from the DUT's verdict beat on the
  fabric. With ``SLOTS`` = 1 a verdict beat that waited in the RX FIFO behind
  a split pair is not held to the ingress bound, so a late verdict would move
  the due time with it.
- The interface sends the three InitFCs of a group back to back, but the
  rule allows 16 cycles between them. The first InitFC2 group after Init1
  has its Cpl DLLP 4 ns behind the NP DLLP, while the DUT waits for a slot.
- A Recovery that falls in Init1 after the link went down inside a long
  received TLP is not tried. ``dl_init`` reaches Init1 and Init2 with a
  Recovery that the PHY starts.
