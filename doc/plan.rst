Chert-DLL plan
==============

Chert-DLL is the data link layer of one x8 Gen5 port of the switch. It passes
TLPs cut-through from the PHY's 256-bit PIPE interface on the south edge to
the crossbar on the north edge and back, checks the sequence number and LCRC
of every received TLP, and stamps and regenerates them on transmit. It keeps a
16 KB replay buffer, exchanges Ack, Nak and flow-control DLLPs with the link
partner, and has an AXI4-Lite register port on the west edge. The block is
built in ASAP7 at a 1.125 GHz core clock with about 76,500 placed instances
and 20 SRAM macros (see Size).

What is seen at the ports and in the registers is fixed in the Chert-DLL
interface. This plan says how the block is built, and gives the sizes,
budgets and margins that the RTL, the flow and the sign-off configuration
take from it.

Level
-----

We harden one level, ``chert_dll``, flat. Every unit exchanges state with
``dllp`` and the replay control, and both data paths are 256-bit buses, so a
partition boundary would cut several wide buses and split the insertion and
skew budgets of three clocks. At about 76,500 placed instances a flat run is
still affordable, and the block's timing is then its own flat timing. The sign-off
configuration is ``signoff/chert_dll.toml``, which includes the locked
``signoff/chert_dll.limits.toml``.

Units
-----

There is one module per file, and the top connects them. The sizing parameter
``SLOTS`` (TLP slots per beat, 1 or 2) sits on the top and is built as 2.

==============  ==================  ==============================================================
unit            clock               job
==============  ==================  ==============================================================
``pipe_rx``     pclk                PIPE receive port registers, lane-to-stream byte order,
                                    drops ordered-set blocks, writes the RX FIFO
``rx_fifo``     pclk, clk_core      dual-clock FIFO of 6 ``fakeregfile_32x46`` (276 bits x 32),
                                    Gray pointers
``rx_parse``    clk_core            framing tokens (STP, SDP, IDL, EDB, EDS), TLP starts and
                                    ends, framing errors, DLLPs to ``dllp``
``rx_check``    clk_core            LCRC and sequence check of every TLP that ends in a beat,
                                    verdict on the beat that holds the LCRC DW, fabric ingress
                                    output registers, NEXT_RCV_SEQ
``lcrc``        clk_core            CRC-32 per-DW partial sums of a beat, combined per TLP
                                    segment, two stages, one in ``rx_check`` and one in ``tx_gen``
``dllp``        clk_core            DLLP receive and transmit with CRC-16, DL state, Ack latency
                                    and replay timers, REPLAY_NUM, partner's credits
``tx_gen``      clk_core            fabric egress input registers, sequence and STP stamp, DW
                                    packing into link rows, offset start, DLLP holes and skip
                                    markers, LCRC, nullify and rollback of the packing position,
                                    NEXT_TRANSMIT_SEQ
``replay``      clk_core            replay buffer of 8 ``fakeram_256x64``, start table, room
                                    reserve, purge on Ack, replay on Nak or timeout, rollback
                                    on nullify
``tx_mux``      clk_core            LCRC insert, merges new TLPs, replayed TLPs and DLLPs into
                                    link beats, TX FIFO word and marks, replay write data
``tx_fifo``     clk_core, pclk      dual-clock FIFO of 6 ``fakeregfile_32x46``, flush on
                                    Inactive
``pipe_tx``     pclk                hold rule, stream-to-lane byte order, PIPE transmit port
                                    registers, data blocks, logical idle, EDS and ordered-set
                                    slots, underrun padding, flush
``regs``        clk_cfg             AXI4-Lite slave, configuration, counters, status
wrappers        as used             glitch-free pclk mux, clk_cfg gate, scan clock muxes, clock
                                    gate, synchronizers, reset synchronizers, SRAM and register
                                    file wrappers
==============  ==================  ==============================================================

The link decides how TLPs are packed, so ingress handles every packing that
the link allows. A minimum-size TLP takes 5 DW on the link, and a beat can
then hold the end of one TLP, a whole second one and the start of a third.
``rx_check`` therefore closes up to two and opens up to two TLPs in one beat at
either value of ``SLOTS``. The fabric keeps each TLP as it was on the link,
LCRC DW included, so the verdict rides the beat that holds that DW.

On transmit, ``tx_gen`` reads only the length from each STP DW. It restamps
the sequence number, packs TLPs back to back by DW into 8-DW link rows and
regenerates the LCRC. A row is both a link beat and one line of the replay
buffer, so the buffer holds TLPs back to back and a replay can walk them by
their STP lengths. ``tx_mux`` puts Ack and Nak DLLPs ahead of replays and new
TLPs, and flow-control DLLPs ahead of new TLPs only. A waiting DLLP is offered
to ``tx_gen``, which takes it into a hole of free DWs at the first packet
boundary that the row stage reaches (see DLLP holes). ``tx_mux`` holds it
until its row is written. A DLLP also takes a free even DW pair of a row, and
a beat of its own only while the TX FIFO holds at most one word or after it
has waited 16 cycles. DLLPs never enter the replay buffer.

Signals between units
---------------------

Each unit has a clock ``clk`` (``wclk`` and ``rclk``, or ``clk_core`` and
``pclk``, on two-clock units) and a synchronous active-low ``rst_n`` that
the top has already synchronized into that clock. The instance names are
``u_`` and the unit name (``u_pipe_rx`` to ``u_regs``), with ``u_clk_pclk_mux``,
``u_clk_core_scan``, ``u_clk_pclk_scan``, ``u_clk_cfg_gate``, ``u_rst_core``,
``u_rst_pclk`` and ``u_rst_cfg`` for the clock and reset wrappers.

Clocks and resets made in the top:

===================  ========================================================================
signal               source
===================  ========================================================================
``clk_core_tree``    ``clk_core`` after its scan mux
``pclk``             glitch-free mux of ``pclk_g5`` and ``pclk_g4``, then its scan mux
``clk_cfg``          clock gate on a ``clk_core`` branch, open every other cycle, forwarded
                     as the port ``s_axi_aclk``
``cfg_enable``       enable of the ``clk_cfg`` gate, in ``clk_core``: ``clk_cfg`` rises at the
                     next edge; read by ``regs``
``core_rst_n``       ``rst_core_n`` AND ``pipe_rst_n``, synchronized into ``clk_core``
``pclk_rst_n``       the same AND, synchronized into pclk
``cfg_rst_n``        ``s_axi_aresetn``, synchronized into ``clk_cfg``
``link_up_core``     ``pipe_link_up`` after its port register, synchronized into ``clk_core``
``l0_core``          ``pipe_l0`` the same way
``pclk_ticks[1:0]``  pclk cycles seen in this ``clk_core`` cycle (0 to 2), from a Gray counter
===================  ========================================================================

``scan_en`` drives the test enable of every clock gate, and ``scan_mode``
selects ``scan_clk`` on the trees. The branch status of the pclk mux is
synchronized into ``clk_core`` for ``STATUS``.

Driven by ``dllp``:

============================  ================================================================
signal                        meaning
============================  ================================================================
``dl_state[1:0]``             0 Inactive, 1 Init1, 2 Init2, 3 Active
``dl_inactive``               level, state 0, clears sequence numbers, replay buffer and
                              NEXT_RCV_SEQ
``dtx_valid``                 a DLLP to send
``dtx_data[63:0]``            its two link DWs (SDP, DLLP, CRC-16), DW 0 in bits 31:0
``dtx_urgent``                1 for Ack and Nak, 0 for flow control
``ack_valid``                 pulse, an Ack or Nak of this beat was in range
``ack_seq[11:0]``             AckNak_Seq of the last one in range, in DW order
``replay_start``              pulse, start a replay (an in-range Nak with TLPs left after the
                              purge, or a timeout)
``nak_scheduled``             NAK_SCHEDULED
``replay_num[1:0]``           REPLAY_NUM
``ev_tx_nak`` and others      event pulses for the counters (``ev_rx_nak``, ``ev_replay``,
                              ``ev_replay_timeout``, ``ev_replay_rollover``)
============================  ================================================================

``dllp`` also drives the ``fab_tx_fc_*`` ports, keeps the replay timer and
REPLAY_NUM, and holds them and the InitFC schedule while ``l0_core`` is
low. ``tx_mux`` answers each
DLLP with ``dtx_ready``, high in the cycle in which it takes it.

Driven by the receive units:

============================  ================================================================
signal                        meaning
============================  ================================================================
``rxp_valid``                 a word of the open stream, event words that close it included
``rxp_data[255:0]``           the beat in stream order
``rxp_first[7:0]``            STP DWs
``rxp_last[7:0]``             the DW before each LCRC DW (the ``lcrc`` coverage end)
``rxp_end[7:0]``              LCRC DWs
``rxp_edb[7:0]``              an EDB that legally follows a TLP
``rxp_cut``                   the TLP open before this beat was cut off, nothing else in it
``rxp_dllp_valid[3:0]``       DLLP in slot k is good (CRC-16 checked), slot (p + 1) / 2 for an
                              SDP in DW p, slot 0 for one carried in, gaps allowed
``rxp_dllp_data[127:0]``      DLLP k bytes D0 to D3 in bits 32k+31 to 32k, D0 lowest
``rxp_bad_dllp[2:0]``         DLLPs with a bad CRC-16, one cycle after the beat's valid bits
``rxp_framing_err``           pulse, one per receive framing error
``rxc_end[1:0]``              a TLP ends in slot k (slot 0 is the lower DW)
``rxc_ok[1:0]``               it was accepted
``rxc_dup[1:0]``              it was a duplicate
``rxc_ahead[1:0]``            its sequence number was ahead
``rxc_lcrc_err[1:0]``         its LCRC was bad
``rxc_null[1:0]``             it was ended by EDB
``rxc_next_rcv_seq[11:0]``    NEXT_RCV_SEQ, owned by ``rx_check``
============================  ================================================================

``rx_check`` forwards and checks TLPs only in Init2 and Active, and drops its
outcome reports (``rxc_*``) while the DLL is Inactive. NEXT_RCV_SEQ is
cleared at once on Inactive, and a TLP still in the check pipeline was
otherwise reported as ahead and counted in RX_SEQ_ERR after a link failure.

Driven by the transmit units:

============================  ================================================================
signal                        meaning
============================  ================================================================
``replay_busy``               level, a replay is in progress, to ``tx_gen``, ``dllp`` and
                              STATUS bit 7
``replay_active``             level, replayed beats are on their way, to ``tx_mux``
``st_ackd_seq[11:0]``         ACKD_SEQ
``fifo_room``                 the TX FIFO can take more words, to ``replay``
``fifo_low``                  the TX FIFO holds at most one word, to ``tx_gen`` and
                              ``tx_mux``
``fifo_short``                the TX FIFO holds at most eight words, to ``tx_gen``
``gen_busy``                  a new TLP is in flight in ``tx_gen``, to ``replay``
``gen_crc_end``               LCRC coverage ends of the row, to ``tx_mux``
``st_next_tx_seq[11:0]``      NEXT_TRANSMIT_SEQ, owned by ``tx_gen``
``ev_tx_nullified[1:0]``      TLPs nullified on the fabric's request in this cycle, 0 to 2
``ev_tx_underrun``            pulse, crossed from ``pipe_tx`` into ``clk_core``
``gen_skip[7:0]``             skip marker DWs of the row, from ``tx_gen`` to ``tx_mux`` and
                              on to ``replay`` as ``rw_skip[7:0]``
``rd_avail[1:0]``             pclk, the TX FIFO holds at least one word (bit 0) or at least
                              two (bit 1), to ``pipe_tx``
``rd_flush``                  pclk level, the TX FIFO read side is flushed after Inactive,
                              to ``pipe_tx``
============================  ================================================================

Driven by ``regs``, which runs on ``clk_cfg`` and is synchronous to
``clk_core``:

============================  ================================================================
signal                        meaning
============================  ================================================================
``cfg_ack_limit[15:0]``       ACK_LIMIT
``cfg_replay_limit[15:0]``    REPLAY_LIMIT
``cfg_retrain``               one ``clk_core`` cycle pulse on a write of CONTROL.RETRAIN
============================  ================================================================

Every event pulse reaches ``regs`` as a ``clk_core`` pulse. A ``clk_cfg``
period is two ``clk_core`` cycles, or three at the start of a link reset (see
clk_cfg), so ``regs`` sums in ``clk_core`` flops the events of every cycle
since the last ``clk_cfg`` edge, and clears that sum while the gate's enable
(``cfg_enable``) is high. It therefore has ``clk_core`` ports as well. At each
``clk_cfg`` edge the held sum and the events of the last cycle are added into
a ``clk_cfg`` register (``increment``), and the counter adds that sum one
``clk_cfg`` cycle later, saturating on the carry of a 17-bit sum. Only the
5-bit event sum then has a single ``clk_core`` period between the two clocks,
and the 16-bit add has the whole 1.7778 ns. An event
shows in its counter one ``clk_cfg`` cycle after it is summed, and a clear
that meets an event in one cycle still reads 1.

``pipe_dl_down`` and ``pipe_retrain`` are decided in ``clk_core`` and leave
through a synchronizer into pclk whose last stage drives the port.

Both ``lcrc`` instances have the same ports, ``scan_en`` for the test enable
of their two clock gates included. ``in_first[7:0]`` marks the STP
DW of a TLP, whose coverage starts with the sequence bytes, and
``in_last[7:0]`` marks the last DW covered, the one before the LCRC DW. At most
two of each are set in a beat, and a coverage that is open at the end of a
beat carries over into the next valid beat. ``out_valid``, ``out_end[1:0]``
and ``out_crc[63:0]`` (slot k in bits 32k+31 to 32k, laid out as the LCRC DW)
follow two cycles after ``in_valid``.

The wrappers have fixed ports. ``sync_bit`` (``WIDTH``, ``STAGES`` = 2) is a
plain flop chain without reset, used for levels and Gray codes.
``sync_rst`` asserts and releases on its own clock. ``clk_gate`` is the kit's
latch-based clock gate. ``ram_256x64`` returns read data the cycle after
``ce`` with ``we`` low, and ``rf_32x46`` registers its read data on the
``rclk`` edge at which ``ren`` is high and holds it otherwise.

Link control
------------

``dllp`` runs the DL state from ``link_up_core`` and the DLLPs received, and
owns the two link requests. The rules below carry the fixes of the design
review into the units.

- ``pipe_dl_down`` is set on entry to Inactive and cleared once
  ``link_up_core`` has been seen low since it rose, so the link goes down
  exactly once and the DLL never waits on a link that it holds down itself.
- ``pipe_retrain`` is set by ``rxp_framing_err``, a REPLAY_NUM rollover or
  ``cfg_retrain``, and cleared once ``l0_core`` has been seen low since it was
  last set.
- Both requests stay high for at least 8 ``clk_core`` cycles, so that the
  pclk synchronizer sees them at Gen4.
- ``pipe_dl_down`` also stays high until its port value has come back into
  ``clk_core`` through a synchronizer (``dl_down_seen``). pclk can stop for up
  to 10.5 ns while the mux hands over in a rate change, which is longer than
  the 8 cycles, and the PHY must see every rise. ``pipe_retrain`` needs no
  echo, because it is held until ``pipe_l0`` has been seen low, and that low
  is the Recovery that it asks for.
- While ``l0_core`` is low the replay timer, REPLAY_NUM, the Ack timer and
  the InitFC timer hold, and no replay or InitFC group starts. The replay that a rollover defers starts once
  ``pipe_retrain`` has fallen and ``l0_core`` is high again, without stepping
  REPLAY_NUM a second time. The timer therefore can't expire during Recovery
  and keep the link retraining.
- ``dllp`` keeps its own copy of ACKD_SEQ and reads ``st_next_tx_seq``, so the
  range check of an Ack or Nak, the progress test and an Ack that meets a
  timeout in one cycle need no round trip through ``replay``.
- One UpdateFC of each type is sent on entry to Active, so that a partner
  still in Init2 reaches Active without waiting for a TLP.
- A duplicate TLP is answered at once with an Ack of NEXT_RCV_SEQ - 1, even
  while NAK_SCHEDULED is set, and a Nak goes out only once each time
  NAK_SCHEDULED is set. A lost Nak then costs the partner one timeout and no
  REPLAY_NUM rollover (``lost_nak_duplicates`` and ``dll_link_nak_again`` in
  Protocol models).
- On entry to Inactive the transmit path is flushed as far as the PIPE port
  (see Transmit flush).

Ack and Nak pipeline
~~~~~~~~~~~~~~~~~~~~

The first placement with ABC's default script missed setup by up to 187 ps on
``dllp`` and ``regs`` paths: the DLLP offer ``dtx_data`` (-187 ps), the merge
of received Acks and Naks into the replay timer, REPLAY_NUM and the retrain
request (-180 ps), the out-of-range DLLP count (-173 ps) and the ``regs``
counter add (-106 ps). We added registers in front of the merges and the
transmit choice. The deepest ``dllp`` path went from 27 to 14 levels in a
synthesis of the unit alone, and no port changed.

- Each candidate DLLP (Ack or Nak, and one per flow-control type) has its own
  register with its CRC-16, and the transmit choice is a 3-way mux, in which
  due UpdateFC types take turns. A flow-control DLLP is loaded into the DLLP
  register only while ``dl_state`` equals its copy of one cycle before. One
  loaded in the last cycle of a state can still be taken in the first cycle
  of the next, and an InitFC2 taken in Active does not count as an UpdateFC.
- Received Acks and Naks are registered first, with NEXT_TRANSMIT_SEQ - 1.
  The range check is three compares side by side. ACKD_SEQ, ``ack_valid``,
  the progress flag and the Nak are registered at the merge, and the replay
  timer, REPLAY_NUM, rollover and retrain act one cycle later.
- The range check uses NEXT_TRANSMIT_SEQ of one cycle before, so an Ack for a
  TLP stamped in that cycle would count as out of range. The partner can't
  acknowledge a TLP before its LCRC, so this does not occur.

The cost is internal latency, which stays inside the interface's figures. The
cycle counts in parentheses are from the ``dllp`` unit bench at Gen5.

==========================================================  ====================================
behaviour                                                   added ``clk_core`` cycles
==========================================================  ====================================
Ack after ACK_LIMIT                                         2 (75 to 77 for ACK_LIMIT = 64)
Nak, and the Ack of a duplicate                             1
received Ack or Nak to ``ack_valid`` (purge)                1
Nak to ``replay_start``                                     2
replay timeout                                              2 (434 to 436 for REPLAY_LIMIT = 384)
InitFC after a state change, UpdateFC after a change        1
RX_BAD_DLLP out-of-range event                              2
STATUS.NAK_SCHEDULED                                        1
==========================================================  ====================================

In the placement at SS these paths are no longer among the worst.

Receive framing
~~~~~~~~~~~~~~~

``rx_parse`` works on the marked words of the RX FIFO and never sees an
ordered-set block itself.

- On a framing error it cuts an open TLP, which ``rx_check`` sends as the
  forced end with ``bad``, drops every DLLP not yet complete, pulses
  ``rxp_framing_err`` once, and discards its input up to the next word marked
  STREAM_START. Payload DWs are never read as tokens, because nothing is
  parsed until a new data stream starts.
- An ORDERED_SET word closes the stream. It is a framing error only while the
  stream is open, that is when no EDS came before it.
- An L0_FALL word closes the stream too, and is a framing error only if a TLP
  is open. Recovery without EDS and without an open TLP is not an error.
- Data blocks that follow an EDS without an ordered-set block are discarded
  without an error, because the interface does not list them as one.
- A LOST word is taken as a framing error. It can't occur with ``SLOTS`` = 2,
  where the FIFO is written at most 1.0 words per ns and read at 1.125.

The verdict never waits for an EDB. A TLP is bad when its LCRC is wrong or its
sequence number is not NEXT_RCV_SEQ, and a nullified TLP carries the inverted
LCRC, so it is bad wherever its EDB falls. It is reported as nullified when
EDB follows and as an LCRC error otherwise. A TLP with a right LCRC followed
by EDB is taken by its sequence number and the EDB is ignored, so that the
result does not depend on whether the EDB sits in DW 0 of the next beat.

SLOTS
-----

A Gen5 x8 link carries 8 x 32 GT/s x 128/130 = 252.1 Gb/s, which is 0.985
beats or 7.88 DW per ns. At 5 DW per minimum-size TLP, 1.575 TLPs start
every ns at line rate. The fabric moves 1.125 beats per ns (288 Gb/s).

- With ``SLOTS`` = 2 the fabric can start 2.25 TLPs per ns, above the link's
  1.575, so back-to-back minimum-size TLPs run at line rate both ways.
- With ``SLOTS`` = 1 it starts at most 1.125 TLPs per ns, and minimum-size
  TLPs fall to 1.125 / 1.575 = 71% of line rate.

Only TLPs shorter than 8 DW can put two starts in one beat, so ``SLOTS`` does
not matter to longer ones. With ``SLOTS`` = 1 ingress splits a beat with two
starts into two fabric beats. Three beats in five hold two starts in a
minimum-size stream, so five link beats become eight fabric beats, and the
RX FIFO fills at 0.985 - 1.125 / 1.6 = 0.28 beats per ns while the burst
lasts. The crossbar returns each credit as its TLP reaches the fabric, so the
partner can keep a burst going for as long as credits come back, and only
the credits outstanding bound the FIFO level. Every TLP in the FIFO holds a
header credit that has not come back, and with the partner's DLLPs between
minimum-size TLPs a link beat can hold a single start, so each outstanding
header credit can stand for one FIFO entry. With 4 of the 32 entries set
aside for the pointer synchronizers, the header credits that the crossbar
has allocated but not yet received (P, NP and Cpl together) must stay under
28, and we give 24 to leave room for beats that hold no start.

A replay of the partner is not bounded by credits, because the TLPs that it
resends were counted when they were first sent. After lost Acks a replay of
a few hundred minimum-size TLPs can therefore overflow the FIFO with
``SLOTS`` = 1. The overflow is a framing error, and the partner's Nak or
timeout resends what was lost.

Egress with one slot decodes only start slot 0 of the fabric and otherwise
packs as with two. Limiting a link beat to one start as well would cap
minimum-size TLPs at 0.985 / 1.575 = 62.5% of line rate.

The block is built with ``SLOTS`` = 2. In the egress unit bench, back-to-back
minimum-size TLPs filled 99.9% of the link's DW slots with two slots and 71.5%
with one, so one slot would miss the specification's goal of at least 99% by
far. The first synthesis was run at ``SLOTS`` = 2 only, and the area that the
second slot costs has not been measured. The planned size is corrected
instead (see Size).

Size
----

The planned 48,000 instances (about 9,500 flops and 38,500 other cells) were
an estimate made before the RTL. The first synthesis and placement of the full
design (run record Placement at SS) give the figures below.

============================  ===================  ==================================
quantity                      planned              placement run
============================  ===================  ==================================
synthesized cells             about 48,000         63,886, of which 3,700 buffers
flops                         about 9,500          11,485 (scan count)
cell area before scan         5,300 um2            8,762 um2
placed instances              about 48,000         76,499
taps among them               not counted          5,138
repair buffers among them     not counted          10,587
flavours                                           RVT 64,747, LVT 8,585, SLVT 3,147
                                                   (4.1%)
============================  ===================  ==================================

The placement of the RTL as landed (run record Placement of the RTL as
landed) gives 65,622 synthesized cells, 8,920 um2 of cells before scan and
76,626 placed instances (5,150 taps, 9,129 repair buffers) on a core of
218.16 x 136.62 um.

The planned size is therefore about 76,500 placed instances and 20 macros.
Nothing was taken out of the function to reach the old figure, and nothing
was added to reach the new one.

The counts by unit come from syntheses of each unit alone, made while the RTL
was written. The ingress units and ``tx_mux`` were counted as generic gates
and the other egress units as ASAP7 cells at SS, so the table shows where the
cells go but does not add up to the block's figure. ``dllp`` (433 um2) and
``regs`` (271 um2) were measured in area only.

============================  ========  ======  ==============
unit                          cells     flops   counted as
============================  ========  ======  ==============
``pipe_rx``                   293       268     generic
``rx_fifo``                   132       47      generic
``rx_parse``                  5,536     1,555   generic
``rx_check`` with ``lcrc``    10,322    1,411   generic
``tx_gen`` with ``lcrc``      19,242    2,780   ASAP7, SS
``tx_mux``                    2,183     35      generic
``tx_fifo`` and ``pipe_tx``   3,626     961     ASAP7, SS
``replay`` with start table   18,941    3,470   ASAP7, SS
============================  ========  ======  ==============

The egress packer and the replay unit take about 38,000 cells, the ingress
units about 16,000, and one ``lcrc`` alone maps to 9,962 ASAP7 cells. Setup
repair added 10,587 buffers at placement and the tap cells 5,138, neither of
which the planned figure counted.

Pipelines and latency
---------------------

The testbench asserts both bounds in every run. The ingress bound holds for
every beat without contention. The egress bound holds in every testbench run,
but a same-rate source still puts a few uncontended beats over it at some
clock phases (see Hold rule). We count from the edge that takes the input beat
to the edge at which the receiver takes the output beat. Where a beat crosses
between clocks, the first synchronizer stage can take it up to one cycle of
its own clock late, because the two clocks have any phase and a metastable
first stage may resolve to the old value. That cycle is counted once in each
bound.

Both tables give the stages of the RTL as its units count them.

Ingress pipeline
~~~~~~~~~~~~~~~~

=====  ========  ============================================================  ==============
edge   clock     register loaded                                               unit
=====  ========  ============================================================  ==============
P0     pclk      port registers take the PIPE beat                             pipe_rx
P1     pclk      register-file write and write pointer step, with the byte     rx_fifo
                 order and marks in front
C1     clk_core  first synchronizer stage, at most one cycle after P1          rx_fifo
C2     clk_core  second synchronizer stage                                     rx_fifo
C3     clk_core  register-file read                                            rx_fifo
C4     clk_core  token decode of every DW                                      rx_parse A
C5     clk_core  boundary chains from every entry DW, DLLP CRC-16              rx_parse B
C6     clk_core  entry pick, stream state, beat to ``rx_check``                rx_parse C
C7     clk_core  TLP tracking and check slots, LCRC partial and segment sums   rx_check, lcrc
C8     clk_core  LCRC DW pick, LCRC result                                     rx_check, lcrc
C9     clk_core  fabric port registers, LCRC compare and sequence check in     rx_check
                 front
C10    clk_core  the crossbar takes the beat
=====  ========  ============================================================  ==============

From P0 to P1 is one pclk cycle, P1 to C1 at most one ``clk_core`` cycle and
C1 to C10 nine more, so a beat reaches the fabric within 1 pclk + 10
``clk_core`` cycles. At Gen5 that is 1.0 + 8.889 = 9.889 ns against the
bound of 3 x 1.0 + 8 x 0.8889 = 10.111 ns, 222 ps inside it. At Gen4 it is
10.889 ns against 13.111 ns. The ingress chain bench measured at most
9.895 ns at Gen5 and 10.895 ns at Gen4, with its core period at 889 ps. The
RTL trades the second pclk stage of the first plan for two core stages,
because a single parse stage can't close after the 240 ps of the
register-file read. The boundary chain is a loop
through the carried DW count, and it must be resolved for all eight entry
points before the loop can be short.

The 222 ps at Gen5 must also cover the write pointer's own path into the
first synchronizer flop (clock to Q, wire and setup) and the difference
between the pclk and ``clk_core`` insertion delays at those flops (about
35 ps in the insertion budget). The RX FIFO write-pointer crossing therefore gets
a ``set_max_delay`` of 0.20 ns, and its Gray register and first synchronizer
stage stand beside the register files. A third ``lcrc`` stage, should stage 2
fail to close, would not fit in this margin at Gen5, and a stage would then
have to come from elsewhere.

The core side reads one word per cycle, faster than pclk writes, so the RX
FIFO stays empty between beats with ``SLOTS`` = 2 and every beat sees the
same pipeline. With ``SLOTS`` = 1 the second beat of a split pair leaves one
cycle later and beats queued behind a split wait in the FIFO, and both count
as contention.

The RX FIFO word is the beat in stream order and the marks below. A beat with
``data_valid`` low writes nothing, and only the first non-data beat after data
writes a word, so a run of ordered sets costs one entry. An event that falls
on a data beat shares its word.

=========  ================  ==============================================================
bit        mark              meaning
=========  ================  ==============================================================
256        DATA              the word holds a data block beat
257        STREAM_START      first data beat after reset or after an ordered-set break
258        BLOCK_END         fourth beat of its data block, the only one whose DW 7 may
                             hold EDS
259        ORDERED_SET       the stream was broken by an ordered-set block or by any beat
                             outside a data block, the data is unused
260        L0_FALL           ``pipe_l0`` was sampled low after high at this beat, the data
                             is discarded
261        LOST              words were dropped ahead of this one because the FIFO was full
275:262                      reserved, written as 0
=========  ================  ==============================================================

Egress pipeline
~~~~~~~~~~~~~~~

=====  ========  ============================================================  ===========
edge   clock     register loaded                                               unit
=====  ========  ============================================================  ===========
E0     clk_core  fabric input registers take the beat                          tx_gen
E1     clk_core  run record, field decode, sequence and STP stamp              tx_gen
E2     clk_core  row emission, rotation, placement and row merge               tx_gen
E3     clk_core  LCRC partial sums, first delay register                       lcrc
E4     clk_core  LCRC result, second delay register                            lcrc
E5     clk_core  LCRC insert and merge into the FIFO write register, write     tx_mux
                 pointer steps (Gray)
E6     clk_core  register-file write                                           tx_fifo
P      pclk      first synchronizer stage, at most one pclk after E5           tx_fifo
P+1    pclk      second synchronizer stage, the word is counted                tx_fifo
P+2    pclk      register-file read                                            tx_fifo
P+3    pclk      read register                                                 pipe_tx
P+4    pclk      PIPE port registers, with the hold mask and the byte order    pipe_tx
                 as wiring in front
P+5    pclk      the PHY takes the beat
=====  ========  ============================================================  ===========

The write pointer steps with the write register, one cycle before the macro
write. The reader needs at least two pclk edges (2 ns at Gen5) to see it,
and the write takes one ``clk_core`` cycle (0.89 ns). From E0 to E5 is
5 ``clk_core`` cycles, E5 to P at most one pclk and P to P+5 five more. One
gearbox gap (``pipe_tx_data_valid`` low for a beat after every 16 blocks)
can fall inside the window, so a word that needs no hold leaves within
5 ``clk_core`` + 7 pclk cycles. That is 11.44 ns against the bound of
12.44 ns at Gen5, and 18.44 against 20.44 ns at Gen4.

The hold (see Hold rule) is decided in the cycle that ends at P+4, from the
FIFO fill flags, which compare the write pointer of P+1 with the read pointer
in that same cycle. Registering the compare would cost a pclk cycle that this
derivation does not have, so the compare stays and the hold enters the beat
last. The beat is built as if no hold applied, and a held word then has its
DWs from the new STP upward cleared. When the hold steered the DW select
instead, the synchronizer, the compare and the 256-bit select shared one pclk
cycle, and that path did not close at SS. The mask adds no register, so the
counts above stand.

The TX FIFO must be empty when a TLP arrives on an idle link, so ``tx_mux``
writes only words that carry TLP or DLLP DWs, and ``pipe_tx`` makes the
logical idle itself. The FIFO's line is the link row. A row that ends a TLP
waits one cycle for the next fabric beat to fill it. It leaves at once when
nothing waited behind its run and either the input registers are empty or the
FIFO holds at most one word, because the wait would then only add latency.
While the FIFO holds at most eight words (``fifo_short``), a row that holds
the end of a TLP of which two words have already left the row stage waits at
most one cycle, and a run whose new TLP would start in that row and keep it
open without filling it is held for that cycle. ``pipe_tx`` may already be
sending such a TLP, and the row must not reach the FIFO after its last word
is needed. A TLP with fewer words out is not yet sent, so its row may still
wait. A row that leaves partly filled is sent again when the next TLP fills it, with
IDL (or a DLLP) in the DWs that went out already. When it leaves on a quiet
link (the FIFO holds at most one word, no beat waits in the input
registers and no run waits beside the row) and holds an STP, the rest of the
row is written as a skip marker instead and the next TLP starts in a new
row. A waiting run was let in against the replay buffer room of the present
row, so the close waits for it. A TLP
that starts on a quiet link keeps its fabric DW offset (see Hold rule), so its
first row is complete at once. A first row that still waits carries its wait
to ``pipe_tx`` (see Hold rule).

Hold rule
~~~~~~~~~

A source at the same rate delivers a TLP at the link's own rate, but its
beats arrive up to about two pclk cycles late against an even schedule, from
the source's gearbox gap against ours and from the quantization of the two
crossings. If ``pipe_tx`` sent the first word as soon as it saw it, the next
one could be missing a cycle later. ``pipe_tx`` therefore holds the first
word of a TLP that stays open past it until more of the TLP is in hand. The
hold is counted in pclk cycles, so that a source gap near the start of a TLP
does not push its first beats over the latency bound.

- The next word must already sit in the register-file output, because a word
  that is still in the FIFO reaches the read register one cycle too late.
- Behind the first word the hold asks for the TLP's next three words,
  capped by the TLP's tail as counted from its STP length, so a TLP whose
  tail is in goes at once. Only two FIFO levels are read behind the
  register-file output, so the first word of a longer TLP waits out its
  allowance.
- It waits only as long as the allowance below lets the first two words
  meet the latency bound.
- The rule applies inside a word too. The packets ahead of the new STP go
  out, and the word resumes at the STP once the hold is met.
- A word that continues an open TLP goes out as soon as it is there.

The latency bound sets the allowance through the first two words. On a
quiet link the FIFO reads a word in the cycle in which the second
synchronizer stage counts it, so an unheld word is in the read register at
P+3 and in the port registers at P+4. With E5 to P a whole pclk, its beat
has then taken 5 ``clk_core`` + 6 pclk, and the bound leaves two pclk
cycles. A fabric beat fills at most one link row, and a TLP that starts on
a quiet link keeps its fabric DW offset, so the beat that carries the first
DW of the first or second word also completes that word, and each of the
two words has two cycles from its own count. The second word leaves one
cycle after the first. The first word may therefore stay two cycles in the
read register, or one when the FIFO counted both words in the same cycle.
The data-valid gap within the next two beats delays one of the two words
and costs a cycle of the allowance. A beat whose first DW lies in the third
word or later has at least 9 DWs of its TLP ahead of it when the first word
leaves, which the interface counts as contention. A crossbar that pauses
after a TLP's second beat keeps the third and fourth words out, and the
first word then leaves when its allowance ends.

A first word that the FIFO counted three or more cycles before its read, or
that may have stood third in it, had words ahead of it on the link, which
is contention. It stays at most one cycle, and it waits for words that the
fill flags can't show only while the gap is 33 or more beats away, because
until then the link drains faster than a same-rate source fills. Holding
such a word for its whole allowance left 14.4% of the link DWs idle in the
testbench's egress packing step, against its limit of 10%, and holding it
only for words that the flags show let 32 and 36 of 4,000 back-to-back TLPs
with DLLP traffic run dry at Gen5. The ages of the two oldest unread words
follow from the fill flags. The allowance, the pair flag and the queue flag
are registered at the read or at the load, so the hold reads only registers
besides the fill flags, as before.

The hold alone did not keep a same-rate TLP from running dry. The link row
that ends a TLP used to wait a ``clk_core`` cycle for a next fabric beat even
when none was in the input registers. That cycle fell on the tail of a TLP
that ``pipe_tx`` was already sending, after the source's gap had used up the
lead, and the TLP ran dry one pclk short. The row now leaves at once when no
beat waits in the input registers (see Egress pipeline). It carries the same
DWs as before and leaves one cycle earlier, so packing, DLLP holes and line
rate do not change.

A TLP whose first row waits to be filled pays a ``clk_core`` cycle on top of
the hold and a gearbox gap, and that put its first DW over the Gen5 bound.
Dropping the output register of the egress ``lcrc``, so that its end
correction and the LCRC insert share one stage, was rejected, because stage 2
of ``lcrc`` missed 889 ps at SS by up to 200 ps in the rough timing of the
ingress units. We start a TLP on a quiet link at its own offset instead.

- A TLP whose first fabric beat runs from its STP to DW 7 without an end keeps
  its fabric DW offset when the TX FIFO holds at most one word, no packet is
  open and no STP lies in the row below the write position.
- Its first row is then complete at once, and every later word of the TLP is
  written one cycle earlier, so the hold is met one cycle earlier too.
- The DWs in front of it are IDL on the link. In the replay buffer they are a
  run behind a skip marker (see Replay buffer).

With the earlier hold of three words, the egress unit bench measured the first
beat of isolated TLPs at 12.56 ns at Gen5 before the offset start and at
12.10 ns with it (19.31 and 18.41 ns at Gen4). The hold counts words, so the
offset start leaves it fewer DWs in hand. A TLP placed at DW 6 has only 2 DWs
in its first word, and the first word and three more cover 26 DWs instead of
up to 32.

With the offset start, ``idle_latency`` passed at seeds 1 to 12, where it
had failed at eight of them with an earlier hold and row rule. A 5-DW TLP
followed by a 40 or 200-DW TLP at fabric DW 6, offered at full pace over
every clock phase, put no beat over the bound with a hold of up to two
cycles, and its worst beat took 97.8% of it at Gen5 and 95.6% at Gen4. With
the present hold the twelve runs pass, ``idle_latency`` with its
``second_beat_gap`` step (run ``bench_6281d1a``).

A sweep of isolated TLPs from a same-rate source gives the rest. The source
follows the testbench's gap pattern (7 beats in 8 ``clk_core`` cycles at
Gen5, 7 in 16 at Gen4). The sweep takes 35 lengths from 5 to 1,029 DWs, each
at the 8 fabric DW offsets and at 72 (Gen5) or 144 (Gen4) phases of the
pattern against pclk, which is 20,160 TLPs at Gen5 and 40,320 at Gen4. A beat
with more than 6.5 DWs of its TLP ahead of it is contention, as the Chert-DLL
interface counts it, and the testbench's own rule is stricter.

The hold and the tail row were chosen with an earlier variant of the sweep,
which counted beats over the bound only for TLPs of up to 300 DWs and took a
beat with at most 6 DWs ahead of it as uncontended.

=====  ====  ===================  ====================  ===============  ===========
rate   seed  RTL                  over the bound,       over the bound,  TLPs that
                                  uncontended (worst)   testbench only   ran dry
=====  ====  ===================  ====================  ===============  ===========
Gen5   1     three-word hold      44 (13.10 ns)         39               639
Gen5   1     tail row, new hold   0                     3                12
Gen5   2     three-word hold      43 (13.10 ns)         28               680
Gen5   2     tail row, new hold   2 (12.49 ns)          2                12
Gen4   1     three-word hold      116 (21.72 ns)        50               34
Gen4   1     tail row, new hold   10 (20.66 ns)         3                0
Gen4   2     three-word hold      117 (21.77 ns)        48               35
Gen4   2     tail row, new hold   7 (20.61 ns)          3                0
=====  ====  ===================  ====================  ===============  ===========

The tail row is the change that stops most underruns. With the new hold
alone, 553 TLPs still ran dry at Gen5 seed 2.

The sweep is now the bench's ``same_rate_sweep`` test, run by
``scripts/same_rate_sweep.sh`` in ``make signoff`` (see the testbench note).
It judges every beat of every length by the interface's rule, and it does not
judge the TLP that follows one that ran dry. Its quiet and dllp parts offer
4,000 TLPs of 100 to 1,029 DWs back to back at Gen5 and 2,000 at Gen4, each
beat up to two pclk cycles late, without and with Acks and UpdateFCs falling
due. The late part, which ``make signoff`` does not run, offers the isolated
TLPs with each beat 0 to 2 ``clk_core`` cycles late at Gen5 and 0 to 4 at
Gen4, never ahead of the beat before it. The figures below come from run
``sweep_6281d1a`` (present hold) and ``sweep_515ae74`` (the hold before it,
which let every first word wait at most one cycle).

=====  ====  ========  ===================  ===============  ==============
rate   seed  hold      isolated: over the   isolated: TLPs   late: TLPs dry,
                       bound (worst)        that ran dry     beats over
=====  ====  ========  ===================  ===============  ==============
Gen5   1     before    0 (12.175 ns)        101              2,659, 111
Gen5   1     present   0 (12.445 ns)        0                630, 150
Gen5   2     before    0 (12.185 ns)        105              2,598, 116
Gen5   2     present   0 (12.445 ns)        0                599, 164
Gen4   1     before    0 (19.110 ns)        34               3,638, 70
Gen4   1     present   0 (20.445 ns)        0                311, 79
Gen4   2     before    0 (19.092 ns)        36               3,604, 82
Gen4   2     present   0 (20.444 ns)        0                312, 91
=====  ====  ========  ===================  ===============  ==============

No isolated TLP runs dry and no judged beat is over the bound, and no TLP of
the quiet and dllp parts runs dry. The worst judged beat sits on the bound,
as the allowance allows: 12.445 ns at Gen5 and 20.445 ns at Gen4 with the
testbench's ``clk_core`` of 889 ps. Beats with more than 6.5 DWs ahead that
only the testbench's stricter rule would assert rose from 0 to 1,070 and
1,156 at Gen5 and to 7,807 and 7,704 at Gen4, since the longer hold delays
the beats behind the second word too. With late beats, TLPs still run dry,
and every judged beat over the bound carries DW 0 of its TLP, whose first
word waited for a second word that came late. The interface counts a gap
before the second word is complete as contention, but the sweep's judge
does not leave these beats out. A hold that looks only at the words in the FIFO can't see how late
the source's later beats will be (design review, Release window of the
failing TLPs).

The allowance assumes that a TLP on a quiet link has its first row complete
with its STP's beat. A TLP that followed a 5-DW TLP whose STP stayed in the
open row could not take the offset start, since a marker in front of it would
have made three packet starts in the row. Its first row waited for the next
fabric beat, one or two ``clk_core`` cycles, and the allowance was then spent
on top: the sweep's pair part, which offers every isolated TLP 112 cycles
after such a TLP, put 114 first beats at Gen5 and 204 to 212 at Gen4 over the
bound, up to 1.65 ns (``sweep_pair_6281d1a``, design review B1), and a row
that waited two cycles before a gearbox gap went over with no hold at all.
Two changes mend it.

- On a quiet link a row that holds an STP is closed with a
  skip marker once it has gone out (see Egress pipeline), so the next TLP
  starts in a new row and may keep its offset. The marker never makes a
  third packet start in the row (see Replay buffer).
- A row that still waits after a TLP on a quiet link started in it counts
  the cycles (``row_age``: one, or two for two or more) and sends them with
  the row (``gen_age``). The DW field of the mark names the open STP, so
  ``tx_mux`` writes the count as that STP's kind, free for one and middle for
  two, and ``pipe_tx`` reads it back at the load and takes it off the
  allowance: one cycle less for one, none left for two.

With both, the pair part puts no judged beat over the bound and runs no TLP
dry at either rate and seed, and the isolated, quiet, dllp and late parts
give the figures above unchanged (``sweep_0802e0e``; see the testbench note).

If the FIFO runs dry inside a TLP, ``pipe_tx`` pads the TLP to the length in
its STP DW with zeros, sends all ones in its last DW and then EDB, and once
the padded TLP has left reads out the rest of that TLP at one word a pclk
cycle and replaces it with IDL. The replay buffer still
takes the whole TLP, so the replay can resend it. A TLP whose only missing DW
is the EDB of a nullify gets that EDB from ``pipe_tx`` and is not counted. A
TLP that the fabric nullifies and that runs dry earlier is padded the same
way, so its last DW is all ones rather than the inverted LCRC, and the RTL
counts it in both TX_UNDERRUN and TX_NULLIFIED. That count was read from the
RTL and has not been simulated.

DLLP holes
~~~~~~~~~~

``tx_mux`` offers every waiting DLLP to ``tx_gen`` (``slot_req``), with
``slot_room`` while it can hold one more and ``slot_strict`` when no new TLP
may pass it (an Ack or Nak, a DLLP that fell due together with the ones
just taken, or any UpdateFC while some type is 64 cycles past its change). ``tx_gen`` takes the DLLP (``slot_take``) into a hole at the
first packet boundary that the row stage reaches, behind a run that leaves no
TLP open or at the write position in front of a held run, and marks the DW
pair of the hole in ``gen_dllp``. ``tx_mux`` fills that pair when the row is
written. The next DLLP is offered in the next cycle, while the boundary is
still open.

- A skip marker stands in the first DW of the hole. Where no STP lies below
  it in the row, the hole takes 2 or 3 DWs, enough for a free even DW pair.
  Behind an STP of the same row it runs to the row end, and at DW 0 it takes
  3 DWs. A boundary at DW 7 gets a one-DW marker and the hole goes on at DW 0
  of the next row.
- While a DLLP waits, a run stops in front of an STP that follows the end of
  another TLP, so that the hole can go between them. A TLP whose STP may have
  been taken after a strict DLLP fell due waits behind the hole.
- The row with a hole is emitted as any other row, so the tail of a TLP never
  waits for the TLP behind it.
- No hole is left while new TLPs are held back (a replay requested or no
  buffer room), because a replay may then be reading the buffer, and none in
  an empty row with no run, where the DLLP takes a beat of its own.

Before the holes, ``tx_gen`` closed the row in front of the next STP and sent
it again with the next TLP, a full row per DLLP, and ``tx_mux`` gave a DLLP a
beat of its own in any cycle without a row. The workload then measured 98.05%
of line rate on egress, with 450 IDL DWs in its 3 us window. With the holes
egress carries 99.43% with 128 IDL DWs, and the longest DLLP wait in the
window is 14 core cycles. The testbench figure is 99.28%, now set by ingress,
and seeds 1 to 12 give 99.11% to 99.28%.

The TX FIFO word is the link beat in stream order and 20 bits of marks.

=========  ==========  ====================================================================
bits       name        meaning
=========  ==========  ====================================================================
2i+1:2i    kind, DW i  0 free (IDL in the data), 1 start of a packet (STP or SDP),
                       2 middle, 3 last DW of a packet (LCRC DW, EDB after a nullified
                       TLP, second DLLP DW)
18:16      open_dw     DW of the STP of the TLP still open at the end of the word
19         open_new    a TLP starts in this word and does not end in it
=========  ==========  ====================================================================

A packet boundary lies in front of every DW of kind free or start. A
nullified TLP's LCRC DW has kind middle and its EDB kind last.

The read side tells ``pipe_tx`` only whether the FIFO holds at least one or at
least two words (``rd_avail``), because the hold compares no other level.
The synchronized Gray pointer is compared for equality with the read pointer
and with its successor, so no Gray decode or subtraction lies on the pclk
paths. ``pipe_tx`` decodes the marks on the macro side of its read
register, and no macro read reaches the port registers.

Transmit flush
~~~~~~~~~~~~~~

``tx_gen``, ``tx_mux`` and ``replay`` clear on ``dl_inactive``, and the TX FIFO
is flushed with them. ``tx_fifo`` registers ``dl_inactive`` as a flush request,
which reaches pclk through a synchronizer as ``rd_flush``. While it is high the
read side sets its pointer to the synchronized write pointer, and ``pipe_tx``
clears its stream state and port registers as a reset does. A TLP half sent on
the PIPE is cut off with ``pipe_tx_data_valid`` low, and the stream restarts
with a new data block.

- ``rd_flush`` returns to ``clk_core`` through a second synchronizer as the
  acknowledge of a four-phase handshake. The request falls once Inactive has
  ended and the acknowledge is high. Writes and ``fifo_room`` stay blocked
  from Inactive until the acknowledge has fallen again, so a late flush never
  discards a word written after Inactive.
- The request rises only while the acknowledge is low. An Inactive that
  starts while the acknowledge of an earlier one is still high (a dip of a
  cycle or two out of Inactive) waits for it to fall and then runs a round of
  its own. A request that simply followed ``dl_inactive`` could end the
  handshake on the earlier acknowledge when pclk stopped for a rate change
  (design review, TX FIFO flush after a short Inactive dip).
- The request is also high under ``core_rst_n``.
- When the link is Active again, the crossbar may offer the rest of a TLP
  that Inactive cut off. ``tx_gen`` drops those DWs, and their end does not
  step the sequence stamp.

Without the flush, ``pipe_tx`` kept the STP word of a TLP that Inactive had
cut off, waiting for its hold, and sent it ahead of the first TLP after the
link returned.

Replay read
~~~~~~~~~~~

A replay is contended by definition and has no latency bound, but its read
path is a timing risk. The RAM read (218 ps, derated by 10% to 240 ps for its
typical-only view), the bank multiplexer and the wire across a pin channel end
in a read register that stands in the channel beside the RAMs. From there the
replayed beat goes through ``tx_mux`` into the TX FIFO write register. Neither
the replay read nor an LCRC tree reaches a PIPE port register.

Memories
--------

==============  =====================  =====  ==================================================
group           macro                  count  organisation
==============  =====================  =====  ==================================================
``u_rx_fifo``   ``fakeregfile_32x46``  6      276 bits x 32 beats, write on pclk, read on
                                              ``clk_core``
``u_tx_fifo``   ``fakeregfile_32x46``  6      276 bits x 32 beats, write on ``clk_core``, read
                                              on pclk
``u_replay``    ``fakeram_256x64``     8      two banks of 256 beats, each 4 x 64 bits wide,
                                              512 beats (16 KB)
==============  =====================  =====  ==================================================

The macro area comes from the LEF outlines, 16.72 x 42.00 um for the RAM and
6.08 x 16.80 um for the register file, which gives 8 x 702.2 + 12 x 102.1
= 6,844 um2. The Liberty areas are smaller (688.0 and 82.4 um2), and the
floorplan does not use them.

Every macro has a typical view only. We derate it by 10% at every corner, and
every figure that rests on it is an estimate. The kit's behavioural model of
the register file is wrong (its port list, an OR on write, the mask ignored),
so the project simulates its own models of both macros. The register files
are written as whole words with the mask tied high. ``replay`` relies on the
RAM outputs holding while ``ce`` is low, as the project's model does. The
kit's RAM model drives X there, so the gate-level simulation must use the
project's models.

FIFOs
~~~~~

A FIFO word is 256 data bits and 20 bits of marks, split over six 46-bit
register files. The pointers are 6 bits (5 address bits and a wrap bit),
Gray coded for the crossing. On receive a beat with ``data_valid`` low is
never written, and a run of non-data beats costs one marked word. On transmit
only words that carry TLP or DLLP DWs are written.

Replay buffer
~~~~~~~~~~~~~

A buffer line is a link row, and the buffer holds TLPs as ``tx_gen`` packed
them. A run of IDL DWs can lie between two TLPs inside one row, in front of a
TLP that kept its fabric offset or where a DLLP hole was left. Such a run never
crosses a row end, and its first DW holds a skip marker. A row that went out
partly filled is written again when the next TLP fills it, and only the 64-bit
slices that hold new DWs or a marker are written. Beat address bit 8 selects the bank,
and only the four RAMs of the addressed bank are enabled. It is
single-ported, which is enough because a replay starts only after the
TLP in flight ends and no new TLP is written while it runs. The buffer holds
512 beats, about 450 ns of traffic at the fabric rate.

Skip markers
~~~~~~~~~~~~

=========  ===========================================================================
bits       content
=========  ===========================================================================
31:8       0
7:4        length, the DWs from the marker to the next STP or to the row end (1 to 8)
3:0        0
=========  ===========================================================================

Bits 14:4 are where an STP DW holds its length, so the walk reads a marker as
a packet of that length, and the low nibble tells it from an STP, which has
1111 there.

- The other DWs of the run are not written and hold stale data. The marker DW
  has kind free in the TX FIFO word, so it never reaches the link. It runs
  beside the row as ``gen_skip`` and on to ``replay`` as ``rw_skip``.
- The walk treats a marker as an acknowledged TLP. It steps over it by its
  length and sends its DWs as free. The write pointer, the start table entries
  and the purge pointer can point at a marker.
- The walk follows at most three packet boundaries per row, markers counted as
  starts. ``tx_gen`` keeps to this with a flag (``row_start``) that an STP or
  a hole lies in the row below the write position, and leaves no hole and no
  offset start where it is set. An early version put a hole and an offset TLP
  in one row, and its replay looped without delivering.
- A rollback never moves behind a marker, because a marker lies in front of
  the STP that it precedes. After a rollback ``row_start`` is set, so no hole
  and no offset start is placed in that row.
- A rollback to an offset STP leaves the marker in front of it in the buffer.
  A TLP of five DWs from that STP and the STP of the next TLP behind it would
  then make three starts in the row, and the replay walk dropped the third
  TLP. ``tx_gen`` therefore writes the rest of that row as a second marker
  (``roll_offset``), and the next TLP starts in the next row. That row write
  carries no TLP DW, so nothing of it reaches the TX FIFO.
- A row that holds an STP and leaves on a quiet link is closed with a marker
  from the write position to DW 7, emitted with the row, so the next TLP
  starts in a new row. The marker is the row's second start at most: behind
  a hole or an offset marker the STP lies at DW 3 or later, and a TLP of at
  least 5 DWs from there fills the row, which then is not closed
  (``tx_gen_row_starts`` proves at most two starts a row with the close).
- A TLP written again after a rollback can sit behind a one-DW marker at an odd
  DW. The slice partner from ``commit_dw`` is therefore the later of the last
  good LCRC DW and the last marker written. Otherwise the rewrite put an old
  LCRC DW over the marker, and the walk read it as an STP.

Until the replay pipeline model (Protocol models) takes markers, they are
covered by simulation only.

Start table
~~~~~~~~~~~

Up to 819 minimum-size TLPs fit in 4,096 DW, so a start address per sequence
number would cost over 12,000 flops. The start table instead holds one entry
per group of TLPs, as a queue in transmit order. Each entry stores the
group's start (beat and DW, 12 bits) and, once the group closes, its TLP count
(4 bits), 16 bits in all, and 128 entries take 2,048 flops. The first sequence
number of the oldest group is kept in a register, and that of the next group
is that number plus the oldest group's count. After Inactive
the table holds one entry, at address 0 for sequence number 0. The rules were
settled in the replay pipeline model (Protocol models, Decisions).

- At the good end of a TLP the TLP is counted in the open group. If the group
  then holds eight TLPs or spans at least 32 beats, the next entry opens at
  once at the write pointer. A nullified end counts
  and opens nothing.
- The purge is decided from registered copies of the table outputs and pops
  at most one entry every fourth cycle. It pops the oldest entry while
  the next entry's first sequence number is at or before ACKD_SEQ + 1, and
  moves the purge pointer to the next entry's start. The newest entry is
  never popped, and during a replay only entries behind the replay read
  pointer are.
- A new STP is taken only while at least 140 rows are free, room for a
  1031-DW TLP and the rows still in flight. ``fab_tx_ready`` therefore never
  falls inside a TLP for lack of replay room, which would otherwise run the TX
  FIFO dry. The fixed reserve is coarser than a check by each TLP's length,
  and it holds unacknowledged TLPs to about 2,976 of the 4,096 DW.
- A replay starts at the purge pointer, reads each STP length, skips an
  acknowledged TLP by its length without sending it, steps over a marker the
  same way, sends every other TLP whole and ends at the write pointer. A Nak
  during a replay restarts it from the purge pointer at the next TLP
  boundary.

A closed group spans at least 40 DW, because it holds eight TLPs of at least
5 DW or spans 32 beats. At most 4,096 / 40 = 102 closed groups and the open
one are live, 103 entries, so 128 always suffice and the table needs no room
check of its own. Counting the open group as one more short group, the
bound stays about 104.

The 32-beat rule keeps large TLPs from hanging the transmitter. With groups of
eight TLPs only, three 4 KB TLPs (3 x 129 = 387 beats) fill the buffer so far
that the fourth (129 beats) does not fit, yet the Acks of the first three free
nothing, because they share a group with the fourth. With the rule the open
group spans under 32 beats, because it closes at the end of the TLP that takes
it to 32. When every TLP is acknowledged and the next one waits, the purge
frees everything but the open group, and the next TLP fits because
256 - 1 + 1031 + 7 = 1,293 DW is under 4,096 DW (7 DW cover the rounding of
its last beat). The fixed reserve asks for 140 rows (1,120 DW), which the
3,840 DW outside an open group always leave.

Nullify rollback
~~~~~~~~~~~~~~~~

A TLP that ends with ``fab_tx_end_bad`` has already been written into the
buffer, because the verdict arrives on its last beat. It leaves with its
inverted LCRC and EDB after the LCRC DW. Once that row is sent, the packing
position, NEXT_TRANSMIT_SEQ, the group's TLP and beat counts, and the table's
tail if the TLP opened a group, return to their values at the TLP's start, so
the next TLP takes the nullified one's sequence number and its place in the
buffer.

We realign rather than mask. A TLP that shares its first beat with the
nullified TLP's tail waits in the fabric input register for that cycle, so
the link carries the nullified TLP, EDB, and then the next TLP in a later
beat. The RAMs have no write mask and are written in whole 64-bit slices of
two DWs. The one DW that shares a slice with the new start is taken from a
copy that ``replay`` keeps of the row in which the nullified TLP started.

Clocks and modes
----------------

=================  ===============================  ==========  ==================================  =========  =====
clock              source                           period      reaches                             insertion  skew
=================  ===============================  ==========  ==================================  =========  =====
``clk_core``       port, north centre               0.8889 ns   data path, FIFO core sides, RAMs    350 ps     80 ps
``pclk_g5``        port, south centre               1.0 ns      its mux branch and synchronizer
``pclk_g4``        port, south centre               2.0 ns      its mux branch and synchronizer
pclk               ``pclk_g5`` or ``pclk_g4``       1.0, 2.0    PIPE port registers, FIFO pclk      350 ps     80 ps
                                                                sides
``clk_cfg``        gate on a ``clk_core`` branch    1.7778 ns   ``regs``, ``s_axi_aclk``            420 ps     80 ps
``scan_clk``       port, south-west                 10 ns       every scan flop, in shift only
=================  ===============================  ==========  ==================================  =========  =====

The pclk insertion is measured from the PHY pin through the mux, and that of
``clk_cfg`` from the ``clk_core`` pin.

Glitch-free pclk mux
~~~~~~~~~~~~~~~~~~~~

The mux is two clock-gate branches and an OR (``u_or``, kept by name for the
rate-change check). Each branch requests its clock only while ``pipe_rate``
selects it and the other branch's enable is low, and the request passes two
flops of its own clock before it reaches its gate. The gate latch takes the
enable only while its clock is low, so every pulse that leaves the OR is a
whole high phase of one source clock. The four flops need no reset, because
the deselected branch drops its request whatever the other holds, and the pair
settles within a few cycles from any start state with both clocks running.

A switch takes at most three cycles of the old clock (``pipe_rate`` is
asynchronous to it) and half a cycle in its gate latch to close one branch,
then the same in the new clock to open the other. That is 3 x 1 + 0.5 +
3 x 2 + 1 = 10.5 ns from Gen5 to Gen4, and the same back. For up to 10.5 ns
pclk has no edges. A second change of ``pipe_rate`` within that time can open
both branches, so we ask the PHY to hold it steady for 20 ns. The Ack latency and replay timers count pclk cycles,
which are four symbol times at either rate, and reach ``clk_core`` as
``pclk_ticks``, so they hold while no branch is enabled.

The output gate passes each high phase of the selected branch, but the phase
leaves it longer or shorter by the difference between the fall and rise delays
of the branch gate and the OR in series. At Gen5 any difference puts one of
the two phases under 500 ps, and the rate-change check fails a phase that is
0.5 ps short. We took that difference (fall minus rise, ``pclk_g5`` branch)
for the OR and for the stages that could replace it from OpenSTA on the routed
database, with the SPEF of each corner and the stage swapped in place. The OR
drives 0.83 fF there, below the smallest load of the Liberty tables, so every
figure is extrapolated. The branch gate alone contributes -0.9, -0.6 and -0.4
ps at SS, TT and FF.

=============================================  ========  ========  ========
output stage                                   SS (ps)   TT (ps)   FF (ps)
=============================================  ========  ========  ========
``OR2x2`` LVT, as built                        +2.65     +1.30     +0.57
``OR2x2`` SLVT                                 +0.85     +0.27     -0.06
``INVx1`` on each branch and ``NAND2x1p5``     -2.51     -0.97     -0.43
``NOR2xp67`` and ``INVx3``                     -1.22     -0.90     -1.02
=============================================  ========  ========  ========

Every OR2 in the library falls later than it rises at this load, and every
inverting pair that we tried falls earlier, so no stage cancels the difference
at all three corners. The SLVT ``OR2x2`` comes closest, but it still misses at
SS. The two-cell stages would also need their new cells moved to the clock
pin with the mux. The ``OR2x2`` stays, and it is the SLVT cell now that every
clock cell is SLVT (see Clock tree), so the 500 ps limit at Gen5 is still not
met with delays.

clk_cfg
~~~~~~~

``clk_cfg`` is a clock gate on a ``clk_core`` branch whose enable flop toggles
every cycle, so it divides by two, stays balanced with ``clk_core``, and its
paths to and from ``clk_core`` are timed as synchronous. It leaves the block
as the forwarded clock ``s_axi_aclk``, taken from the same tree level as the
``regs`` flops so that its pin sees their mean clock arrival. The AXI
budgets count from that pin, so the AXI master always has the right phase.

The gate runs through every reset, because the ``regs`` flops reset
synchronously and need its edges. The enable flop is cleared in the first
cycle of the synchronized core reset, so that the phase is known in
simulation too. At that cycle one ``clk_cfg`` period can stretch to three
``clk_core`` cycles, and a period is never shorter than two. ``regs`` takes
the enable and counts the events of every ``clk_core`` cycle of a period, two
or three. In shift the
gate's test enable (``scan_mode``) holds it open, and ``clk_cfg`` follows the
``clk_core`` tree.

That tree carries ``scan_clk`` in shift, so ``clk_cfg`` is ``scan_clk`` at its
gate, with a 10 ns period, and the shift constraints define it that way. The
AXI ports take 30% of that period in shift. The specification bounds
``clk_cfg`` at 10 ns in shift, with 300 ps of setup uncertainty.

Scan muxes
~~~~~~~~~~

A scan mux in front of the ``clk_core`` tree and one behind the pclk mux put
``scan_clk`` on both trees when ``scan_mode`` is 1. ``scan_mode`` is static in
every mode, so no mux switches under a running clock. The four flops of the
pclk mux stay on ``pclk_g5`` and ``pclk_g4`` and out of the chains.

Insertion budget
~~~~~~~~~~~~~~~~

Clock buffers, inverters, gates and muxes are SLVT, from an explicit list:
``BUFx4_ASAP7_75t_SL``, ``BUFx6f_ASAP7_75t_SL``, ``BUFx8_ASAP7_75t_SL``,
``BUFx12f_ASAP7_75t_SL``, ``BUFx16f_ASAP7_75t_SL``, ``BUFx24_ASAP7_75t_SL``,
``CKINVDCx8_ASAP7_75t_SL`` to ``CKINVDCx20_ASAP7_75t_SL``,
``ICGx1_ASAP7_75t_SL`` to ``ICGx5_ASAP7_75t_SL``, ``OR2x2_ASAP7_75t_SL`` and
``AO22x2_ASAP7_75t_SL``. The wrappers instantiate the RVT cells by name, and
the flow swaps these instances to SLVT before the tree is built: the two scan
muxes (``u_ao``), the two branch gates and ``u_or`` of the pclk mux, the
``clk_cfg`` gate and every unit's own ``clk_gate``. The budget at SS is
planned per element as follows (ps).

===============================  ============  ============  ============
element                          ``clk_core``  pclk          ``clk_cfg``
===============================  ============  ============  ============
pclk mux (gate and OR)                         80
scan mux                         60            60            60
``clk_core`` levels before gate                              45
``clk_cfg`` gate                                             40
tree levels, 45 ps each          180 (four)    135 (three)   135 (three)
leaf gate                        40            40
cells                            280           315           280
wire and margin                  70            35            140
limit                            350           350           420
===============================  ============  ============  ============

The pclk tree gets three levels. It drives about 1,000 flops and 12 register
file clock pins, which three levels at a fanout of about ten cover, and with
four levels the cells alone would take 360 ps. The ``clk_cfg`` tree ends at
about the same 280 ps as ``clk_core`` has at its sinks, so the paths between
the two see only tree skew. The insertion and skew script measures all three
on the routed database at SS. In the clean run of 622645d pclk (349.8 ps)
and ``clk_cfg`` (310.8 ps) meet their limits and ``clk_core`` (379.3 ps) does
not (see Clock tree), and the runs table takes the figures.

The budget was set before every clock input got its pin buffer (see Clock
tree), so the 60 ps of the scan mux now covers the pin buffer, its wire to
the middle of the core and the mux. With SLVT cells the latest ``clk_core``
sink at global route spends 59 ps there, 147 ps in four tree levels, 33 ps
in its gate and 62 ps in wire, 301 ps in all (run record Closure by class,
section Clock insertion at SS).

Clock tree
~~~~~~~~~~

The clock-tree stage builds one tree per clock with the stock builder
(``BUFx4``, ``BUFx8`` and ``BUFx12f``, root ``BUFx16f``, ``BUFx12f`` leaves,
sinks clustered by 16 within 30 um) and then shapes what the builder would
balance wrongly. The builder's leaves are kept in every domain, but the
``clk_core`` and pclk trunks above them are our own. Every step finds its objects by
query.

- Every clock input has a ``BUFx12f`` at its pin (``clkbuf_port_clk_core``,
  ``clkbuf_port_pclk_g5``, ``clkbuf_port_pclk_g4``,
  ``clkbuf_port_scan_clk``). It stands in the row next to the pin, inside the
  port strip that holds the pin, and joins that strip. The pclk mux (its
  request and enable flops and its branch gates) and both scan muxes are
  behind these buffers. The buffers are inserted with ``insert_buffer``
  because ``buffer_ports`` leaves out inputs under case analysis, which are
  ``scan_clk`` and the idle PHY clock in every mode. The ``scan_clk`` pin is
  in the south-west corner, 120 and 170 um from the two scan muxes, so each
  mux gets a ``BUFx12f`` repeater of its own halfway. Without them the mux
  inputs saw 200 ps of slew in shift.
- Every cell on a clock path is SLVT. A walk from the clock ports follows each
  cell that passes a clock on, stops at registers and macros, and swaps every
  RVT cell that it meets to its SLVT twin. The tree was LVT up to the clean
  run of 622645d. Its ``clk_core`` mean stood at 323 ps after the tree, which
  left about 25 ps for the spread under the 350 ps limit, and SLVT takes
  47 ps off that mean for about 1,700 more SLVT cells (7.1% of the cells at
  global route against the 35% limit).
- The pclk mux, its scan mux and the flops of the mux are placed beside the
  PHY clock pins, just inside the port strip, before the tree is built.
  Global placement pulls them toward the scan pins in the south-west corner,
  about 110 um away. The ``clk_core`` scan mux is placed beside the root
  buffer of its tree after the tree is built, so the pin's buffer drives the
  wire from the north edge to the middle of the core. Left at the pin, its
  ``AO22x2`` took 58 ps to drive that wire.
- Large clock gates are split. Synthesis gives each enable one gate, and 26
  gates drove more than 100 registers each (up to 580). The registers of such
  a gate are halved along the wider side of their spread until no part has
  more than 12 registers or spans more than 20 um (width plus height), and
  each part gets a copy at its centre, ``ICGx4`` above six registers and
  ``ICGx2`` below (about 1,200 copies). Copies whose registers stand in a
  port strip join the strip. The pclk mux branches and the ``clk_cfg`` gate
  stay single, because they make clocks.
- One tree covers the gate copies and the ungated registers of a domain. The
  gate outputs are skipped nets, so each copy drives its registers directly,
  and the tree is built without insertion-delay balancing. Treated as sinks
  with their own subtrees, the gates made the builder add 89 delay buffers
  ahead of the ungated registers and put the fabric port registers 250 ps
  from the domain's mean.
- The builder's ``clk_core`` trunk (a root and three levels, 23 buffers) is
  taken out and replaced by a root and two levels of ``BUFx24``, one level
  less. The leaves and the ``clk_core`` macro buffers (below) are split at
  the middle of their spread, first across x and then across y, into four
  groups for the root. Each group is split three more times, along the
  wider side of its spread, into up to eight taps, and a tap with more than
  ten leaves is halved by count. On the placement of the clean run of
  622645d that gives 39 taps. Halved by count instead, the groups reached
  across the sparse rows round the replay RAMs and along the register files,
  one tap stood 102 um from its driver and one leaf 58 um from its tap. Split
  at the middle, no leaf is more than 25 um from its tap. A tap stands at
  the centre of its leaves and every buffer above it at the centre of its
  children, so that it is about equally far from each of them. A buffer
  that would land on a macro goes to the macro's nearest edge. The builder's trunk put the latest
  registers behind level-three nets that ran round the replay RAMs, with up
  to 40 ps of wire in front of one leaf.
- The builder's pclk trunk (a root and one level of two buffers, one for
  each half of the south strip) is replaced the same way by a root and one
  level of ``BUFx24`` taps. The pclk leaves are split at the middle of their
  spread, along the wider side, into four taps, and a tap with more than ten
  leaves is halved by count. In the clean run of 1d432fe the builder's east
  buffer stood 66 um from its farthest leaf. The registers behind that leaf
  were the domain's latest, and pclk spread over 76.7 ps after the tree and
  81.6 ps routed. On the same placement the own trunk spreads over 61.6 ps
  after the tree and 64.6 ps at global route. With a level of two halves
  above the taps the register-file branches (below) found only nets that put
  them at both ends of the domain, 79.5 ps apart after the tree.
- The ``clk_cfg`` gate is fed from the ``clk_core`` tree net within 70 um
  whose arrival, plus the gate and the ``clk_cfg`` tree below it, lands on the
  mean arrival of the ``clk_core`` registers. Within 30 um of the gate there
  are only leaf nets, and a leaf put ``clk_cfg`` 80 ps behind ``clk_core``.
  The ``s_axi_aclk`` port buffer is fed from the ``clk_cfg`` tree net that
  comes closest to the mean arrival of the ``regs`` flops. Balanced as a
  sink, the pin led those flops by about 100 ps and every AXI input missed
  hold.
- Registers on a leaf that arrive more than 15 ps ahead of their domain's
  mean get a buffer on that leaf, and so does a gate copy whose registers
  all arrive that early. The early sinks of a leaf are split like the gate
  copies (at most 12 within 20 um, width plus height), and each part gets its
  own buffer, a ``BUFx4`` for up to six sinks and a ``BUFx8`` above. A
  ``BUFx4`` in front of a dozen sinks took about 45 ps and overshot the gate
  delay that it stands for, and one ``BUFx4`` for six pclk sinks spread over
  69 by 16 um gave four clock pins 70 ps of slew at TT.
- Registers more than 10 ps behind their domain's mean are then sped up in
  three rounds. Each round sizes up, one step, the gate copy, early buffer or
  leaf that drives them and the two tree buffers in front of it, up to
  ``BUFx24`` and ``ICGx5``. The root buffer is left alone.
- Every macro clock pin gets a buffer of its own beside the pin. The pins
  are taken off before the tree. The ``clk_core`` macro buffers are leaves of
  the trunk, so no tap gets a long wire to a macro. They are ``BUFx4``, which
  clocks most of these macros 10 to 15 ps ahead of the registers' mean at
  global route and helps their 50 ps input hold. With ``BUFx8`` they were
  about 35 ps ahead, and the earliest replay RAM set the domain's skew.
- The pclk clock pins of the twelve register files along the south edge
  hang on a branch of their own, added last, when the registers' mean is
  settled. Their ``BUFx8`` buffers are halved by count into four groups of
  three, and each group gets a ``BUFx12f`` at its centre. The branch is fed from the
  pclk tree net within 80 um that clocks its macros 20 ps ahead of the mean,
  directly or through a ``BUFx4`` stage, whichever lands nearer. The first
  choice assumes 90 ps for the branch and its macro buffers, and a second
  pass feeds again every branch whose macros land more than 8 ps off on
  average. Fed one by one from the nets within 30 um, the register files
  had only pclk trunk nets, about 30 ps early, or leaves, 40 to 60 ps late.

Every sink counts in the skew and insertion of its domain, the macro clock
pins included, and insertion counts from the clock pin (for pclk, from the
PHY pin through the mux). The limits are those of the insertion budget above.
The table gives the latest arrival and the spread at SS in Gen5, read by the
insertion and skew script on the global route. The first two columns start
from the placed database of the clean run of 622645d, the third from that
of the clean run of b10ae52, which differs from it in the last legalization
only. The flow after the tree is the same (ps).

==============  ================  ================  ================  ==========
domain          builder's trunk   own trunk, LVT    own trunk, SLVT   limit
==============  ================  ================  ================  ==========
``clk_core``    394 / 99          361 / 65          301 / 56          350 / 80
pclk            338 / 84          351 / 77          257 / 41          350 / 80
``clk_cfg``     327 / 15          349 / 25          311 / 16          420 / 80
==============  ================  ================  ================  ==========

The own trunk with LVT cells took 8 ps off the ``clk_core`` mean (324 ps)
and 34 ps off its spread, but ``clk_core`` stayed 11 ps over its insertion
limit, because a level of the own trunk costs more wire than one of the
builder's. The SLVT cells take about 45 ps off every path, and the split at
the middle of the spread keeps every leaf within 25 um of its tap. In Gen4
pclk reads 253 / 41 ps. The register files are no longer the pclk extremes.

After the tree the SDC is read again, so that the port budgets count from the
registers' mean arrival on the built tree. Setup and design rules are repaired
at SS. Hold is then repaired one corner a session, FF first and SS second,
with a 10 ps margin, and the SS session repairs setup again after its hold
buffers. With both corners in one session the divided and forwarded clocks
took the slow corner's latency at the fast corner too, and the repair chased
misses of up to 380 ps that no one-corner analysis shows. After global route
setup is repaired once more with a 30 ps margin, because extraction reads
the routed paths about 18 ps worse than global route (run record Routing
capacity).

On the routed database hold is mended again on extracted parasitics, with an
8 ps margin, in one session each for gen5 at FF, shift at FF and shift at SS,
and setup follows at SS in gen5. A net that one session changes is unrouted
in the next, whose estimate can overrate its wire, so hold at FF is checked
once more on the routed result in both modes, and what that check mends is
routed in a round of its own. The margin leaves room for the 4 to 6 ps by
which flat timing at a top can read hold inside a block worse than the block
alone (run record Hold checked again after the ECO route).

Modes
~~~~~

=========  =====================================================  ==============================================
mode       clocks defined                                         held
=========  =====================================================  ==============================================
``gen5``   ``clk_core``, ``pclk_g5``, ``pclk_g4``, pclk from the  ``scan_mode`` = 0, ``scan_en`` = 0, Gen4
           Gen5 branch, ``clk_cfg``, ``s_axi_aclk``               branch gate enable = 0
``gen4``   the same, pclk from the Gen4 branch                    ``scan_mode`` = 0, ``scan_en`` = 0, Gen5
                                                                  branch gate enable = 0
``shift``  ``scan_clk`` on every scan flop, ``clk_cfg`` and       ``scan_mode`` = 1, ``scan_en`` = 1
           ``s_axi_aclk`` as ``scan_clk`` at the gate,
           ``pclk_g5`` and ``pclk_g4`` for the mux's own flops
=========  =====================================================  ==============================================

The case analysis sits on the enable pins of the two branch gates, because a
constant on ``pipe_rate`` does not pass through the synchronizer flops. Both
source clocks stay defined in every mode for the mux's flops. Setup is signed
off at SS in all three modes, hold at SS and FF, with 5% OCV, setup
uncertainty of 3% of each period and hold uncertainty of 8 ps.

Resets
------

There are three resets, all active low and asynchronous at the port. The
first two are combined before their synchronizers, so each of them alone
clears both the core and the pclk domain. Every reset acts synchronously,
because ASAP7 has no scan flop with an asynchronous reset, and every
synchronizer asserts and releases on its own clock.

===================  ======================  ======================================================
port                 synchronized into       alone, it does
===================  ======================  ======================================================
``rst_core_n``       ``clk_core``, pclk      takes the DLL to Inactive, clears sequence numbers,
                                             replay buffer, timers, both FIFOs and the PIPE port
                                             registers, sends the forced end of an open ingress
                                             TLP, raises ``pipe_dl_down``
``pipe_rst_n``       ``clk_core``, pclk      the same
``s_axi_aresetn``    ``clk_cfg``             returns the registers and counters to their reset
                                             values and clears the AXI handshake, while
                                             ``clk_cfg`` runs on
===================  ======================  ======================================================

``pipe_dl_down`` asks the link training logic to take the link down while the
DLL is Inactive, so the link partner's DLL restarts at sequence number 0 as
well. It falls once ``pipe_link_up`` has been seen low. ``pipe_retrain`` asks
for Recovery on a framing error, a REPLAY_NUM rollover and a write of
CONTROL.RETRAIN, and falls once ``pipe_l0`` has been seen low.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronizer output follows its input within three cycles of its own clock
(one for the phase, two stages), and the flops behind it act at the next
edge, four cycles in all. We derive each minimum from the slowest clock that
the reset must reach, which for pclk is Gen4 (2 ns). The core and pclk sides
of each FIFO are released in either order, so each side must stay in reset
until the other side's pointer, already cleared, has passed its own
synchronizer. Otherwise a side leaves reset reading a stale pointer.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - what must complete inside the reset
     - ``rst_core_n``
     - ``pipe_rst_n``
     - ``s_axi_aresetn``
   * - pclk pointers cleared (4 x 2 ns) and seen by the core synchronizer
       (3 x 0.889 ns), less the core's release delay (2 x 0.889 ns)
     - 8.9 ns
     - 8.9 ns
     -
   * - core pointers cleared (4 x 0.889 ns) and seen by the pclk synchronizer
       (3 x 2 ns), less the pclk release delay (2 x 2 ns)
     - 5.6 ns
     - 5.6 ns
     -
   * - the first row with a rate switch inside the reset, pclk absent for up
       to 10.5 ns
     - 19.4 ns
     - 19.4 ns
     -
   * - forced end sent inside the reset (3 + 16 + 1 ``clk_core`` cycles)
     - 17.8 ns
     - 17.8 ns
     -
   * - AXI handshake cleared (3 + 1 ``clk_cfg`` cycles)
     -
     -
     - 7.1 ns
   * - derived minimum
     - 19.4 ns
     - 19.4 ns
     - 7.1 ns
   * - figure in the Chert-DLL interface
     - 28.4 ns (32 cycles)
     - 32 ns (16 ``pclk_g4`` cycles)
     - 28.4 ns (16 cycles)

The core resets need 19.4 ns when a rate switch falls inside them, and
17.8 ns otherwise. The interface's 32 ``clk_core`` cycles (28.4 ns) and 16
``pclk_g4`` cycles (32 ns) cover this with about 9 and 13 ns to spare, and
``s_axi_aresetn`` has a wide margin. We find no disagreement with the
interface's figures. Because ``rst_core_n`` also clears the
pclk side, pclk must run while it is low, exactly as for ``pipe_rst_n``.

No port takes a transfer while the logic behind it is in reset.
``fab_tx_ready``, ``pipe_tx_data_valid``, ``pipe_tx_os_gnt`` and the AXI
ready signals are registered and driven low from the first cycle of the
synchronized reset. In the two or three cycles before the synchronizer
output falls, the logic is not yet in reset and behaves normally. Under
reset the fabric output register sends the forced end in the first reset
cycle if a TLP is open at the port, and the beats still in flight are lost.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the first synthesis. The core area is (cell area +
6,844 um2 of macros) / 0.53, at 1.6:1 with the long edges north and south.
The planned cell area of 5,300 um2 gave the planned column. The first
synthesis measured 8,762 um2 (LEF areas, before scan), and
(8,762 + 6,844) / 0.53 = 29,445 um2 gives a core of 217.08 x 136.08 um on the
grid and a die of 219.24 x 138.24 um. The flow derives the outline from each
synthesis until RTL freeze, so it moves a little with the RTL (an earlier
global placement had a core of 213.84 x 133.38 um).

==========================  ===================  =======================
quantity                    planned              first synthesis
==========================  ===================  =======================
cell area                   5,300 um2            8,762 um2
macro area                  6,844 um2            6,844 um2
core area                   22,913 um2           29,540 um2
width x height              191.5 x 119.7 um     217.08 x 136.08 um
area left for cells         16,069 um2 (33%)     22,696 um2 (39%)
==========================  ===================  =======================

Width is the square root of 1.6 x 22,913 and height the width over 1.6. The
flow rounds both to the row (0.27 um) and site (0.054 um) grid. Cells fill
about two fifths of the area outside the macros at synthesis, because the
macros and their channels set the shape, not the logic. After placement the
cells and macros take 17,274 um2, 58% of the core.

Placement
~~~~~~~~~

The data flow runs south to north, ingress in the west and egress in the east,
and the replay RAMs stand at the east end. The coordinates below are for the
planned outline. On the built outline the register files stand flush with the
south edge, which the rule below allows, and the replay stack stands on their
row with its halo. The channel between the RAM pairs is 21.6 um, because it
takes the pins of four RAMs, and the channel at the east edge 10.8 um. With
the stack against the north strip instead, every global route after the
clock tree overflowed west of the first RAM columns (run record Second
pass). The flow finds macros by master and pins by prefix, and derives every
coordinate from the outline and the macro sizes.

==========================  ============================  ===========================================
region                      planned extent (um)           holds
==========================  ============================  ===========================================
south strip                 y 0 to 14.0                   PIPE port registers, ``pipe_rx`` west,
                                                          pclk mux at the centre, ``pipe_tx`` east
register-file row           y 14.0 to 30.8, x 0 to 97     ``u_rx_fifo`` west, ``u_tx_fifo`` east
replay stack                x 97 to 191.5, y 14 to 98     ``u_replay`` (bank 0 at y 14 to 56, bank 1
                                                          at y 56 to 98), read registers, bank mux
ingress column              x 0 to 52, y 31 to 110        ``rx_parse``, ``rx_check``, its ``lcrc``
``regs``                    west edge, y 50 to 75         AXI slave, ``clk_cfg`` gate beside it
``dllp``                    x 52 to 64, y 60 to 110       between the two columns
egress column               x 64 to 97, y 31 to 110,      ``tx_gen``, its ``lcrc``, ``tx_mux``,
                            and x 97 to 191.5, y 98 to    replay control and start table
                            110
north strip                 y 110 to 119.7                fabric port registers
==========================  ============================  ===========================================

- Port registers stand in a strip along their edge, so each port budget sees
  only a buffer and a short wire. Sign-off holds them within 5% of the period,
  or 30 ps, of their clock's mean arrival.
- The register files sit in one row directly above the south strip, 14 um from
  the edge. They must stand at least 14 um from an edge or flush with it,
  because shorter rows between them and the edge get no tap. The replay stack
  starts at the same height.
- The register files stand in six back-to-back pairs (R0 and MY), so that
  their pin edges face each other across 4 um routing channels. The macros
  block M1 to M4 only, so signals leave a channel on M5 and M7 over the
  macros. The channels between register files get a placement blockage,
  because they are too narrow for rows.
- The replay RAMs stand in two rows of four, bank 0 below and bank 1 above,
  each row as two back-to-back pairs. Every pin edge faces a channel that
  holds the bank mux, the read registers and room for hold buffers. The rows
  stand two M4 tracks (0.096 um) apart, because the lowest pin of the upper
  row lies 48 nm above its edge and M4 needs 72 nm from the lower row's
  obstruction (run record Closure by class).
- On the built outline the south strips are 8.64 um deep and fill the gaps
  between the register files, which leaves the rows above them to the FIFO
  read and write logic. A macro halo that reaches part way into a strip
  shortens it rather than removing it.
- Over the replay stack M6 is the only horizontal routing layer, so global
  route keeps M6 at full capacity while the other layers give up 25%. With
  M6 reduced as well, clock trunks and long east-west nets went round the
  stack (run record Routing capacity).

========================  ======  ===========  ==========  =========================================
macros                    orient  x (um)       y (um)      channels
========================  ======  ===========  ==========  =========================================
register files, pair k    R0, MY  4.00 +       14.0        4 um at x = 0 and between pairs, k = 0 to
                                  16.16 k                  5, RX FIFO k = 0 to 2, TX FIFO k = 3 to 5
replay, pair A            R0, MY  104.96       14.0, 56.0  8 um shared with the last register file
replay, pair B            R0, MY  148.40       14.0, 56.0  10 um between the pairs, 9.7 um to the
                                                           east edge
========================  ======  ===========  ==========  =========================================

In each pair the R0 macro has its pins on its west edge and the MY macro,
placed 6.08 or 16.72 um to its east, on its east edge. A pair of register
files spans 12.16 um and a pair of RAMs 33.44 um. Across the width this is
4 + 6 x 12.16 + 5 x 4 + 8 + 2 x 33.44 + 10 + 9.7 = 191.5 um, so the
register-file row and the replay stack use the whole planned width, and a
larger outline widens the east channel.

Pins
~~~~

Every bus is placed in bit order, DW 0 and lane 0 at the west end. North and
south pins are on M5, west pins on M4.

=======  ================================================  =====  ==========  =========
edge     pins                                              count  span (um)   pitch (um)
=======  ================================================  =====  ==========  =========
north    ``fab_rx_*`` out (275), ``fab_rx_fc_*`` in (60)   335    4 to 94     0.27
north    ``clk_core``, ``rst_core_n`` at the centre        2
north    ``fab_tx_*`` (276), ``fab_tx_fc_*`` (61)          337    98 to 188   0.27
south    ``scan_*`` at the west end                        35     1 to 11     0.29
south    ``pipe_rx_*``                                     260    12 to 88    0.29
south    ``pclk_g5``, ``pclk_g4``, link control, reset     10     88 to 104   1.6
south    ``pipe_tx_*``                                     260    104 to 180  0.29
west     ``s_axi_*``, ``s_axi_aclk`` among them            108    35 to 100   0.60
=======  ================================================  =====  ==========  =========

The block has 1,347 pins in all, and the densest edge places a pin on about
every sixth M5 track.

On the built outline the pin placer chooses the order inside each range and
packs each group towards the die centre, so the receive pins first took
only x 50 to 102 um. Their port registers and hold buffers then overfilled
the gaps there, spilled into the next gap, and crossed under a register file
through the 1.1 um below it (run record Receive pins by register file). Each
PIPE receive pin is now held to the gap east of the register file that its
port register writes, which the floorplan finds by tracing from the pin, and
no receive pin stands under a register file. The four receive control pins
keep the whole range.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only.

=========  ==========  =========  ================  ===========================================
layer      direction   width      pitch of a pair   use
=========  ==========  =========  ================  ===========================================
M1, M2     horizontal  0.018 um   0.54 um           cell rails, following the rows
M4         horizontal                               macro power pins
M5         vertical    0.12 um    2.7 um            straps over cells (1.08 um over macros)
M6         horizontal  0.288 um   5.4 um            straps
M7         vertical    0.544 um   10.8 um           straps (2.7 um over register files)
M8         horizontal  1.6 um     5.4 um            straps
M9         vertical    1.6 um     10.8 um           straps and block power pins
=========  ==========  =========  ================  ===========================================

Each strap layer meets the next one up, and the macros' M4 pins meet M5. A
stack from M5 straight to M8 leaves M6 and M7 pads as tall as the M8 strap,
and both the M6 width rule and the V7 enclosure rule failed on it. The vias
from M6 to M8 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um,
since the default via arrays break the cut spacing rules. The M7 straps take
about 13% of the M7 tracks. Every M9 strap carries a block pin (41 pins).
M8 pairs came every 10.8 um up to release 1.8, and the worst register file
then dropped 1.45% of VDD in its sign-off. Since M8 carries no signals, its
pairs now come every 5.4 um, which gave 1.10% on the same layout and powers.

Power estimate
~~~~~~~~~~~~~~

The macros have no characterized power, so we use 2.0 mW per
``fakeram_256x64`` and 1.0 mW per ``fakeregfile_32x46``. The cells are
estimated at 0.70 V and 1.125 GHz with both directions at full load. The
workload run's activity replaces this estimate.

================================  ===================================================  =========
part                              basis                                                estimate
================================  ===================================================  =========
replay RAMs                       8 x 2.0 mW                                           16.0 mW
register files                    12 x 1.0 mW                                          12.0 mW
flop clock pins                   about 9,500 flops x 1.2 fJ per cycle                 12.8 mW
clock tree                        about a quarter of the flop clock power              3.2 mW
logic                             38,500 cells x 0.2 activity x 1.0 fJ                 8.7 mW
flop data, wires, leakage                                                              about 5 mW
total                                                                                  about 58 mW
================================  ===================================================  =========

At 0.70 V that is about 83 mA. The placement run has 11,485 flops and about
52,400 other cells. At the same rates that gives 15.5 mW for the flop clock
pins, 3.9 mW for the tree and 11.8 mW for the logic, about 64 mW (92 mA) in
all. The drop estimate below still rests on the planned 58 mW. The flop clock energy is the kit's
``DFFHQNx1`` internal energy of about 1.0 fJ per cycle plus its 0.47 fF clock
pin.

Static drop
~~~~~~~~~~~

The drops of the block and of the chip above it add, so the 2.5% per rail is
shared between the levels. We take 1.25% (8.75 mV) inside the block, with its
M9 pins as the sources, and leave 1.25% for the chip's grid down to those
pins.

The hand estimate of the planning stage, at 58 mW, put the block at 0.23% in
the logic and 1.04% in the register-file row. Signoff's static analysis on the
first routed pass, at the workload's 189 mW and with the earlier grid (M8 and
M9 at 21.6 um, stacks from M5 to M8), read 6.83% on VDD and 6.08% on VSS, worst
at the register file in the south-east corner. The present grid was sized with
an own ``analyze_power_grid`` run on that pass's placement and power,
calibrated to signoff's figure on the old grid (factor 1.04 on VDD, 1.02 on
VSS). It gives 1.54% on VDD and 2.24% on VSS, worst at a row end beside the
centre RAM channel, so the block meets the 2.5% rail limit but not the 1.25%
share planned above. The sign-off figure of the routed run replaces this
estimate.

With M5 pairs every 5.4 um, release 1.3 read 2.09% on VDD and 1.26% on VSS
at sign-off, worst at a row end between two register files that met a VDD
strap at one end only. The M5 pairs now come every 2.7 um, and release 1.4
reads 1.44% and 1.06% (record M5 straps every 2.7 um).

Timing budgets
--------------

=====================================  =============================================  =============
path                                   budget at SS                                   result
=====================================  =============================================  =============
``clk_core`` register to register      888.9 - 26.7 = 862.2 ps, less 5% OCV           pending
PIPE port flop to pin, Gen5            1000 - 650 - 30 = 320 ps                       pending
PIPE pin to port flop, Gen5            1000 - 650 - 30 = 320 ps, less setup           pending
PIPE port flop to pin, Gen4            2000 - 1300 - 60 = 640 ps                      pending
fabric port flop to pin                888.9 - 400 - 26.7 = 462.2 ps                  pending
AXI port flop to pin                   1777.8 - 980 - 53.3 = 744.5 ps, from           pending
                                       ``s_axi_aclk`` at its pin
replay read to its register            218 x 1.1 = 240 ps, bank mux about 30 ps,      pending
                                       wire about 10 ps, against 862 ps
TX FIFO read to its read register      240 ps plus the STP length decode, against     pending
                                       970 ps
crossings                              ``set_max_delay`` 0.50 ns, RX FIFO write       pending
                                       pointer 0.20 ns, hold cut
=====================================  =============================================  =============

Port budgets count from the mean clock arrival at the port registers. The
result column is filled from the sign-off run, and no sign-off timing has run
yet. At placement (SS, placement parasitics, ideal clocks, two rounds of setup
repair) every clock meets its period with almost no margin. The macro paths
rest on typical-only views, so these figures are estimates. Shift timing was
not reported.

================  ==========  ==========
clock             gen5 WNS    gen4 WNS
================  ==========  ==========
``clk_core``      +0.4 ps     +0.4 ps
pclk              +0.2 ps     +342.2 ps
``clk_cfg``       +19.2 ps    +19.2 ps
``s_axi_aclk``    +475.8 ps   +475.8 ps
================  ==========  ==========

TNS is 0 in both modes.

The crossings are listed below. Their ``set_max_delay`` of 0.50 ns, datapath
only, sits well under the 0.8889 ns bound. The RX FIFO write pointer gets
0.20 ns, because its path counts against the ingress latency margin (see
Ingress pipeline). It leaves about 0.39 ns of the
fastest period for skew between the launching flops and for the first
stage's setup, so the bits of a Gray pointer never arrive a cycle apart.
Hold is cut on exactly these paths, because a synchronizer's first stage has
no hold relation to the launching clock.

====================================  ==========================  ============================
crossing                              from, to                    form
====================================  ==========================  ============================
RX FIFO write pointer                 pclk, ``clk_core``          6-bit Gray, two stages
RX FIFO read pointer                  ``clk_core``, pclk          6-bit Gray, two stages
TX FIFO write pointer                 ``clk_core``, pclk          6-bit Gray, two stages
TX FIFO read pointer                  pclk, ``clk_core``          6-bit Gray, two stages
pclk cycle count                      pclk, ``clk_core``          Gray counter, two stages
``pipe_link_up``, ``pipe_l0``         pclk, ``clk_core``          levels, two stages
``pipe_dl_down``, ``pipe_retrain``    ``clk_core``, pclk          levels, two stages to the port
``pipe_dl_down`` echo                 pclk, ``clk_core``          level from the port, two stages
TX FIFO flush request                 ``clk_core``, pclk          level, two stages
TX FIFO flush acknowledge             pclk, ``clk_core``          level, two stages
TX underrun event                     pclk, ``clk_core``          toggle, two stages
pclk branch enables                   each source, ``clk_core``   levels, two stages
mux branch requests                   ``pipe_rate`` and the       two flops in each clock
                                      other branch
resets                                ports, each domain          ``sync_rst``
====================================  ==========================  ============================

The reset ports get a false path to the first stage of their synchronizers,
because they are asynchronous by definition. Paths between ``clk_cfg`` and
``clk_core`` are timed and carry no exception.

Before placement, the rough timing of the units named stage 2 of ``lcrc``,
the NEXT_RCV_SEQ loop in ``rx_check``, the run stage of ``tx_gen`` and the Ack
and Nak path of ``dllp`` as the likely failures. The ``dllp`` paths were
pipelined (see Ack and Nak pipeline), and the egress row emission, replay walk
and PIPE read paths were shortened without a new stage. The paths with the
least slack at placement are the TX FIFO read side into ``pipe_tx`` (pclk,
18 stages), the packing data of ``tx_gen`` (24 to 27 stages), ``fab_tx_ready``
(13 stages) and the first LCRC stage of ``rx_check``. The clock tree and
routing will take margin back, and these are the paths to pipeline first.

Scan
----

Scan shift at 100 MHz has ample setup, and its hold is the risk, because two
trees meet wherever a chain crosses between them. Every chain stays inside one
tree, and ``clk_cfg`` counts as its own tree because of its gate. Sixteen
chains are split between the trees by flop count, none longer than 1,000
flops. The four flops of the pclk mux stay out. The macros are not scanned.

=============  ==================  ======  ==============  ==================================
tree           planned flops       chains  flops a chain   placement run
=============  ==================  ======  ==============  ==================================
``clk_core``   about 8,100         13      about 620       15 chains of 697 to 703 flops,
                                                           ``clk_cfg`` flops included
pclk           about 950           2       about 480       1 chain of 946 flops
``clk_cfg``    about 420           1       about 420       in the ``clk_core`` chains
=============  ==================  ======  ==============  ==================================

The placement run has 11,485 scan flops. The stitching traces each flop's
clock through the gates back to its scan mux, so the ``clk_cfg`` flops share
the ``clk_core`` chains instead of a chain of their own. In shift both are
``scan_clk``, but hold between the two trees in shift has not been reported
yet. The start table (2,048 flops) and the 256-bit pipeline registers make
most of the ``clk_core`` count. ``scan_in[15:0]`` and ``scan_out[15:0]`` are declared
in the RTL with the outputs tied low until insertion and gated by
``scan_mode`` after it. A shift simulation through every chain checks the
chains on the netlist.

Power and test features
-----------------------

- The pipeline registers of the 256-bit paths are clock-gated by their valid,
  with the gate's test enable on ``scan_en``.
- RAM and register-file enables are driven only on a real access, and a replay
  access enables only the four RAMs of its bank.
- ``clk_cfg`` is a gate, not a divider, and runs only on every other edge.
- ``scan_out`` is low while ``scan_mode`` is 0.

SLVT cells are held to 35% of cells. RVT is the first flavour for flops, SLVT
serves the clock tree, and LVT and SLVT serve timing repair.

Verification
------------

The specification comes first, then a SystemVerilog reference model that the
testbench uses as its scoreboard, then the RTL. The testbench is written from
the Chert-DLL interface by someone other than the RTL's author, and its test
plan is given in Chert-DLL testbench.

- Testbench runs (``+test=``): ``workload``, ``rate_change``, ``errors``,
  ``replay``, ``cut_through``, ``os_slots``, ``nullify``, ``idle_latency``,
  ``reset_core``, ``reset_pipe``, ``reset_all`` and ``regs``. Together they
  take under 40 s on RTL. Every run asserts both latency bounds and sends SKP
  ordered sets on receive at the normal interval.
- The sustained workload offers minimum-size TLPs back to back both ways and
  prints ``FIGURE line_rate_pct``, the smaller direction's TLP rate against
  what the link carries in the same window. The specification's goal is
  99%. It also gives the activity for the power analysis.
- The rate change runs Gen5 to Gen4 to Gen5 with traffic before and after
  each switch and checks that no TLP is lost, duplicated or misnumbered. A
  project script runs the same switch on the RTL and on the routed netlist,
  probes ``u_or`` by name and fails on any pclk phase shorter than 500 ps.
- Two Murphi models (``make model``) check the Ack, Nak, timeout, replay and
  nullify rules and the replay pipeline with its start table. Their results
  and what they leave out are in Protocol models.
- Sign-off is ``make signoff``. Our own scripts cover the scan shift
  simulation, the four-state simulation after reset, clock insertion, skew and
  slew on the routed database, the rate-change pulse check and the floorplan
  and scan targets.
