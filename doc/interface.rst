Chert-DLL interface
===================

Chert-DLL is the data link layer of one x8 port of the switch. The PHY's
256-bit PIPE interface is on the south edge, the crossbar's fabric interface
on the north edge and the AXI4-Lite register port on the west edge. This note
specifies everything that can be seen at those ports and in the registers.
A testbench is written from it, so every rule that a check needs is stated
here once.

Conventions
-----------

- A beat is 256 bits, or eight doublewords (DW). DW ``i`` of a beat is
  ``data[32*i+31:32*i]``, and DW 0 comes first in stream order.
- Inside a DW, stream byte ``k`` (0 to 3) is ``bits[8*k+7:8*k]``. Byte 0 is
  the first byte on the link, and it is the byte that the PCIe Base
  Specification draws on the left of a DW (for a TLP header, the byte that
  holds Fmt and Type).
- Every reset is active low. Every output is driven by a register in its
  clock domain, except ``s_axi_aclk``, which is a clock.
- "Cycle" without a clock name means a ``clk_core`` cycle.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =====================================================
port               dir    width   use
=================  =====  ======  =====================================================
``clk_core``       in     1       core clock, 1.125 GHz
``pclk_g5``        in     1       PHY clock for Gen5, 1.0 GHz
``pclk_g4``        in     1       PHY clock for Gen4, 500 MHz, from the same PLL
``rst_core_n``     in     1       core reset, asynchronous assertion and release
``pipe_rst_n``     in     1       PIPE-side reset, asynchronous assertion and release
``s_axi_aresetn``  in     1       register reset, asynchronous assertion and release
``s_axi_aclk``     out    1       ``clk_cfg`` forwarded, 562.5 MHz
``scan_clk``       in     1       scan shift clock, 100 MHz
``scan_mode``      in     1       1 puts ``scan_clk`` on every scan flop
``scan_en``        in     1       1 shifts the chains
``scan_in``        in     16      chain inputs
``scan_out``       out    16      chain outputs, low while ``scan_mode`` is 0
=================  =====  ======  =====================================================

PIPE (south edge, pclk)
~~~~~~~~~~~~~~~~~~~~~~~

``pclk`` is ``pclk_g5`` when ``pipe_rate`` is 1 and ``pclk_g4`` when it is 0.
Every ``pipe_`` input is sampled and every ``pipe_`` output is launched on
``pclk``.

==========================  =====  ======  ===================================================
port                        dir    width   use
==========================  =====  ======  ===================================================
``pipe_rx_data``            in     256     receive beat, eight lanes of 32 bits
``pipe_rx_data_valid``      in     1       1 when ``pipe_rx_data`` holds a beat
``pipe_rx_start_block``     in     1       first beat of a 128b/130b block
``pipe_rx_sync_header``     in     2       sync header, valid with ``pipe_rx_start_block``
``pipe_tx_data``            out    256     transmit beat
``pipe_tx_data_valid``      out    1       1 when ``pipe_tx_data`` holds a beat
``pipe_tx_start_block``     out    1       first beat of a block
``pipe_tx_sync_header``     out    2       sync header, valid with ``pipe_tx_start_block``
``pipe_tx_os_req``          in     1       PHY asks for ordered-set block slots
``pipe_tx_os_gnt``          out    1       the data stream is closed and the slots are the PHY's
``pipe_rate``               in     1       1 selects Gen5, 0 Gen4
``pipe_link_up``            in     1       link training has reached L0 at least once since it last went down
``pipe_l0``                 in     1       the LTSSM is in L0 (low in Recovery)
``pipe_dl_down``            out    1       asks the link training logic to take the link down
``pipe_retrain``            out    1       asks the link training logic to enter Recovery
==========================  =====  ======  ===================================================

Fabric (north edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =====  ======  ===================================================
port                        dir    width   use
==========================  =====  ======  ===================================================
``fab_rx_valid``            out    1       ingress beat valid; the crossbar can't stall it
``fab_rx_data``             out    256     ingress beat
``fab_rx_start``            out    2       start of a TLP in slot 0 and slot 1
``fab_rx_start_dw``         out    6       DW of each start, slot 0 in bits 2:0
``fab_rx_end``              out    2       end of a TLP in slot 0 and slot 1
``fab_rx_end_dw``           out    6       DW of each end, slot 0 in bits 2:0
``fab_rx_end_bad``          out    2       the TLP that ends in the slot is to be dropped
``fab_rx_fc_ph``            in     8       credits allocated for ingress, posted headers
``fab_rx_fc_pd``            in     12      posted data
``fab_rx_fc_nph``           in     8       non-posted headers
``fab_rx_fc_npd``           in     12      non-posted data
``fab_rx_fc_cplh``          in     8       completion headers
``fab_rx_fc_cpld``          in     12      completion data
``fab_tx_valid``            in     1       egress beat valid
``fab_tx_ready``            out    1       the block takes the beat at this edge
``fab_tx_data``             in     256     egress beat
``fab_tx_start``            in     2       as on ingress
``fab_tx_start_dw``         in     6
``fab_tx_end``              in     2
``fab_tx_end_dw``           in     6
``fab_tx_end_bad``          in     2       nullify the TLP that ends in the slot
``fab_tx_fc_valid``         out    1       the link partner's credits below are valid
``fab_tx_fc_ph``            out    8       link partner's credit limit, posted headers
``fab_tx_fc_pd``            out    12      posted data
``fab_tx_fc_nph``           out    8       non-posted headers
``fab_tx_fc_npd``           out    12      non-posted data
``fab_tx_fc_cplh``          out    8       completion headers
``fab_tx_fc_cpld``          out    12      completion data
==========================  =====  ======  ===================================================

AXI4-Lite (west edge, s_axi_aclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has a 12-bit address and 32-bit data, with no ``prot`` signals:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. Every one of them is timed
against ``s_axi_aclk`` at its pin, so the master must use that clock.

PIPE receive
------------

Lanes and stream order
~~~~~~~~~~~~~~~~~~~~~~

Each beat carries four symbols of each of the eight lanes, and symbol ``s``
(0 to 3, in time order) of lane ``l`` is ``pipe_rx_data[32*l+8*s+7:32*l+8*s]``.
The link stripes the byte stream across the lanes, so stream byte ``b`` of a
beat (0 to 31) is lane ``b % 8``, symbol ``b / 8``. The same mapping holds on
transmit.

Blocks
~~~~~~

A 128b/130b block is four valid beats. ``pipe_rx_start_block`` marks the first
of them, and ``pipe_rx_sync_header`` then gives its type: ``2'b10`` for a data
block and ``2'b01`` for an ordered-set block. A beat with
``pipe_rx_data_valid`` low is ignored whole. The PHY's gearbox drops
``data_valid`` for one beat after every 16 blocks, but the block accepts any
pattern of gaps, inside a block too.

Ordered-set blocks are dropped. The PHY hands every ordered set (SKP, EIEOS,
TS1 and the rest) over as whole four-beat blocks, so the block never has to
find an ordered set's length.

Data stream
~~~~~~~~~~~

The data stream is the sequence of DWs of consecutive data blocks. It starts
with the first data block after reset or after an ordered-set block, and it
ends with an EDS token or at a framing error. Every token starts on a DW
boundary. At a packet boundary the first byte of a DW gives the token:

=========  ================================  =================================================
token      bytes                             meaning
=========  ================================  =================================================
IDL        ``00 00 00 00``                   logical idle, one DW
STP        see below                         start of a TLP, the TLP's first DW
SDP        ``F0 AC``, then 6 bytes           a DLLP; two DWs in all
EDB        ``C0 C0 C0 C0``                   right after a TLP: that TLP is nullified
EDS        ``1F 80 90 00``                   last DW of a data block: ordered sets follow
=========  ================================  =================================================

The STP token is the first DW of a TLP:

- byte 0 = ``{Length[3:0], 4'b1111}``
- byte 1 = ``{FP, Length[10:4]}``
- byte 2 = ``{Seq[11:8], FCRC[3:0]}``
- byte 3 = ``Seq[7:0]``

``Length`` counts every DW of the TLP on the link, the STP DW and the LCRC DW
included, so a TLP with a 3-DW header and no data has length 5. Lengths from
5 to 1031 are legal. FCRC and FP are::

  FCRC[0] = L[10] ^ L[7] ^ L[6] ^ L[4] ^ L[2] ^ L[1] ^ L[0]
  FCRC[1] = L[10] ^ L[9] ^ L[7] ^ L[5] ^ L[4] ^ L[3] ^ L[2]
  FCRC[2] = L[9]  ^ L[8] ^ L[6] ^ L[4] ^ L[3] ^ L[2] ^ L[1]
  FCRC[3] = L[8]  ^ L[7] ^ L[5] ^ L[3] ^ L[2] ^ L[1] ^ L[0]
  FP      = XOR of L[10:0] and FCRC[3:0]

A TLP is its STP DW, its header, payload and digest DWs, and its LCRC DW,
which is the last of the ``Length`` DWs. The next packet begins on the DW
after it, unless that DW is EDB, in which case the TLP is nullified and the
next packet begins after the EDB.

An SDP token's two bytes are followed by the four DLLP bytes and the two
CRC-16 bytes, so a DLLP fills two DWs: ``F0 AC D0 D1`` and ``D2 D3 C0 C1``.

A TLP may span beats and data blocks, but not an EDS. Every byte after an EDS
up to the end of its block is ignored, and EDS must sit in DW 7 of the block's
last beat.

Framing errors
~~~~~~~~~~~~~~

These are framing errors:

- at a packet boundary, a DW that is none of the tokens above, or an EDB that
  doesn't follow a TLP;
- an STP whose FCRC or FP is wrong, or whose length is under 5 or over 1031;
- an EDS that is not in DW 7 of a block's last beat;
- an ordered-set block that is not preceded by an EDS, while a data stream is
  open (a TLP or DLLP open at that point is cut off);
- a data stream that is open when ``pipe_l0`` falls, if a TLP is open.

On a framing error the block counts it in ``RX_FRAMING_ERR``, ends an open TLP
on the fabric with ``bad``, drops every DLLP that it has not completed,
requests Recovery (``pipe_retrain``) and discards all input up to the start of
the next data stream, which is the first data block after an ordered-set
block.

CRCs
----

LCRC
~~~~

The LCRC covers the 12-bit sequence number and the TLP, as the byte sequence
``{4'b0000, Seq[11:8]}``, ``Seq[7:0]``, then every byte of the TLP from its
first header byte to its last byte before the LCRC DW. It is the CRC-32 of
Ethernet (polynomial ``04C11DB7``, reflected input and output, initial value
``FFFFFFFF``, final inversion), so zlib's ``crc32`` computes it. The LCRC DW
holds the value with its bits 7:0 in byte 0.

Example: sequence number ``005``, header ``00 00 00 01 01 00 00 0F 00 00 10 00``
(a 32-bit memory read of one DW), length 5. The STP is ``5F 00 06 05`` and the
LCRC is ``DFD75B89``, so the LCRC DW is ``89 5B D7 DF``.

A nullified TLP carries the bitwise inverse of its LCRC and is followed by EDB.

DLLP CRC-16
~~~~~~~~~~~

The CRC-16 covers D0 to D3 with polynomial ``100B`` in reflected form
(``D008``), initial value ``FFFF`` and final inversion. C0 is bits 7:0 of the
result and C1 bits 15:8. Examples: ``00 00 00 05`` gives ``1796``
(C0 ``96``, C1 ``17``); ``10 00 0A BC`` gives ``CA7B``; ``40 01 00 40``
gives ``CBFE``; ``80 02 40 80`` gives ``FED4``.

DLLPs
-----

============  =======  =====================================================
DLLP          D0       D1 to D3
============  =======  =====================================================
Ack           ``00``   D1 = 0, D2 = ``{4'b0, AckNak_Seq[11:8]}``, D3 = ``AckNak_Seq[7:0]``
Nak           ``10``   as Ack
InitFC1-P     ``40``   credits, see below
InitFC1-NP    ``50``
InitFC1-Cpl   ``60``
UpdateFC-P    ``80``
UpdateFC-NP   ``90``
UpdateFC-Cpl  ``A0``
InitFC2-P     ``C0``
InitFC2-NP    ``D0``
InitFC2-Cpl   ``E0``
============  =======  =====================================================

Flow-control DLLPs are for VC0, so D0[2:0] is 0. Their credits are
D1 = ``{2'b00, HdrFC[7:2]}``, D2 = ``{HdrFC[1:0], 2'b00, DataFC[11:8]}`` and
D3 = ``DataFC[7:0]``. A received DLLP of any other type, or for another VC, is
ignored. Bits that the tables give as 0 are ignored on receive. A DLLP with
a bad CRC-16 is dropped and counted in ``RX_BAD_DLLP``.

Data link state
---------------

The DLL has four states, which ``STATUS.DL_STATE`` shows.

==========  =====  =============================================================
state       code   behaviour
==========  =====  =============================================================
Inactive    0      no TLP or DLLP is sent or accepted; sequence numbers are 0,
                   the replay buffer is empty and NAK_SCHEDULED is clear
Init1       1      InitFC1 for P, NP and Cpl is sent, and InitFC1 or InitFC2
                   from the partner is recorded
Init2       2      InitFC2 for P, NP and Cpl is sent
Active      3      TLPs flow in both directions; Ack, Nak and UpdateFC are sent
==========  =====  =============================================================

- Reset (any of ``rst_core_n`` and ``pipe_rst_n``) and ``pipe_link_up`` low
  take the DLL to Inactive.
- Inactive goes to Init1 when ``pipe_link_up`` is high and ``pipe_dl_down``
  is low.
- Init1 goes to Init2 once an InitFC1 or InitFC2 of each of the three types
  has been received. Their credits become the partner's limits.
- Init2 goes to Active once an InitFC2 or UpdateFC of any type, or a TLP that
  passes its LCRC check, has been received.
- In Init1 and Init2 the three InitFC DLLPs are sent in consecutive beats
  while the TX FIFO is nearly empty, and otherwise each within 16 cycles of
  the one before. The group is sent again on a fixed schedule of 64
  cycles, with the credits on the ``fab_rx_fc_`` inputs. A change of state
  starts the new state's group at once, or once ``pipe_l0`` is high again.
  The schedule holds while ``pipe_l0`` is low, and a group that falls due
  during an ordered-set slot follows the slot.
- A TLP received in Init2 is handled as in Active, because the partner may
  reach Active first. An Ack or Nak that falls due in Init2 is sent on entry
  to Active. A TLP in Inactive or Init1, an UpdateFC in Init1, and an Ack or
  Nak before Active are ignored, those in the beat whose DLLP takes the DLL
  to Active included.

``pipe_dl_down``
~~~~~~~~~~~~~~~~

``pipe_dl_down`` rises on entry to Inactive. It falls once ``pipe_link_up``
has been sampled low, so that the link goes down exactly once and can then
train again, and once the block has sampled its own ``pipe_dl_down`` high, so
that a pclk stop during a rate change can't hide it. The low of
``pipe_link_up`` that took the DLL to Inactive counts, so after a short dip
``pipe_dl_down`` still rises for its 8 ``clk_core`` cycles with
``pipe_link_up`` high again, and the link goes down a second time. While
``pipe_dl_down`` is high the link training logic must take the link down
(``pipe_link_up`` low), and it may bring the link up again as soon as
``pipe_dl_down`` is low. The link partner's DLL sees the link go down
and restarts at sequence number 0 too.

``pipe_retrain``
~~~~~~~~~~~~~~~~

``pipe_retrain`` rises on a receive framing error, on a REPLAY_NUM rollover and
on a write of 1 to ``CONTROL.RETRAIN``. It stays high for at least 8
``clk_core`` cycles and until ``pipe_l0`` has been sampled low, and then
falls. The low of ``pipe_l0`` that caused a framing error counts, so
``pipe_retrain`` then pulses for 8 ``clk_core`` cycles after ``pipe_l0`` is
high again, and the link training logic may start a second Recovery.

Recovery and ``pipe_l0``
~~~~~~~~~~~~~~~~~~~~~~~~

While ``pipe_l0`` is low the replay timer and REPLAY_NUM hold, no replay
starts, the Ack timer holds, and the InitFC schedule holds with no InitFC
sent. TLPs already in the TX FIFO wait there,
because the PHY holds ``pipe_tx_os_req`` through Recovery. A rate change
happens in Recovery: the PHY sets ``pipe_l0`` low, changes ``pipe_rate`` while
both PHY clocks run, and sets ``pipe_l0`` high again after the new rate is in
use. ``pipe_rate`` must then stay steady for at least 20 ns, because the mux
needs up to 10.5 ns to hand pclk from one branch to the other, and a second
change inside that window could open both branches.

Ingress to the fabric
---------------------

Beat format
~~~~~~~~~~~

Every TLP that the link delivers in Init2 or Active goes to the fabric exactly as it
was on the link, with its STP DW, header, payload and LCRC DW at the DW
positions that they had in the link beat. DWs outside a TLP (IDL, DLLPs,
tokens) are not defined. A beat with ``fab_rx_valid`` high carries up to two
starts and two ends:

- ``fab_rx_start[k]`` with ``fab_rx_start_dw[3*k+2:3*k]`` marks the STP DW of
  a TLP that starts in the beat;
- ``fab_rx_end[k]`` with ``fab_rx_end_dw[3*k+2:3*k]`` marks the LCRC DW of a
  TLP that ends in the beat, and ``fab_rx_end_bad[k]`` gives its verdict.

Slot 0 holds the lower DW when two are valid, and slot 1 is used only with
slot 0. A beat can hold the end of one TLP, the whole of a second and the
start of a third (two ends and two starts). Beats between a start and its end
have neither. Only beats that carry a DW of a TLP, or a forced end, are valid.

Verdict
~~~~~~~

``fab_rx_end_bad[k]`` is 0 only for a TLP whose LCRC is right, whose sequence
number equals NEXT_RCV_SEQ, and which was not nullified. Then NEXT_RCV_SEQ
steps by one. The crossbar drops every TLP that ends with ``bad``.

==============================  =======  ==========================================
received TLP                    bad      DLL action
==============================  =======  ==========================================
good, sequence = NEXT_RCV_SEQ   0        NEXT_RCV_SEQ + 1, clear NAK_SCHEDULED, Ack due
good, duplicate                 1        count ``RX_DUP``, Ack at once
good, sequence ahead            1        count ``RX_SEQ_ERR``, Nak unless NAK_SCHEDULED
bad LCRC                        1        count ``RX_LCRC_ERR``, Nak unless NAK_SCHEDULED
wrong LCRC, ended by EDB        1        count ``RX_NULLIFIED``, nothing else
cut off (framing error, reset)  1        forced end, see below
==============================  =======  ==========================================

The verdict rides the beat that holds the LCRC DW and never waits for an
EDB. A nullified TLP carries the inverted LCRC, so it always ends with
``bad``. An EDB after a right LCRC is ignored, and the TLP falls under the
rows above by its sequence number.

A sequence number ``s`` is a duplicate when ``(NEXT_RCV_SEQ - s) mod 4096`` is
between 1 and 2048, and ahead otherwise. The LCRC check comes first, so a TLP
with a bad LCRC is never taken as a duplicate.

Forced end
~~~~~~~~~~

When a TLP has started on the fabric and can't end normally (framing error,
``rst_core_n``, ``pipe_rst_n``, ``pipe_link_up`` low), the block sends one
valid beat with ``fab_rx_end[0]`` = 1, ``fab_rx_end_dw[2:0]`` = 7 and
``fab_rx_end_bad[0]`` = 1, and no start. It comes within 16 cycles of the
cause, before any other beat. After a reset it is the only valid beat until
the DLL reaches Init2. A TLP whose LCRC DW is still in the block when the DLL
enters Inactive ends on the fabric with its own end DW and ``bad``, and no
forced end follows.

SLOTS
~~~~~

With ``SLOTS`` = 2 every link beat that carries TLP DWs becomes one fabric
beat. With ``SLOTS`` = 1 a link beat with two starts becomes two fabric beats:
the first carries everything up to the DW before the second start, and the
second everything from the second start on, at the same DW positions. The
RX FIFO absorbs the extra beats, and the header credits that the crossbar
allocates bound what it must hold: with ``SLOTS`` = 1 the crossbar keeps at
most 24 header credits outstanding, P, NP and Cpl together (see the plan,
SLOTS). If the RX FIFO still overflows, the block treats it as a framing
error. A replay is not bounded by credits, so with ``SLOTS`` = 1 a replay of
short TLPs can overflow the RX FIFO. That is a framing error, and the
partner's Nak or timeout resends what was lost.

Egress from the fabric
----------------------

The crossbar offers TLPs in the ingress format: STP DW, header, payload and
LCRC DW at any DW positions, up to two starts and two ends a beat (one start
with ``SLOTS`` = 1), in order, with any DWs between TLPs, and with valid gaps
inside a TLP. The block takes a beat at each ``clk_core`` edge where
``fab_tx_valid`` and ``fab_tx_ready`` are both high. The crossbar must hold
a beat and its fields while ``fab_tx_ready`` is low, and ``fab_tx_ready``
may fall in any cycle. ``fab_tx_ready`` is low in every state but Active,
during a replay, under either reset, and while the replay buffer or the TX
FIFO lacks room.

Only the STP length is read from the STP DW. The block restamps the sequence
number, writes FCRC and FP, packs the TLPs back to back on the link and
regenerates the LCRC. The LCRC DW that the fabric carries is replaced, so its
content is free.

A TLP that ends with ``fab_tx_end_bad`` set is nullified: it leaves with the
inverted LCRC and is followed by EDB, it takes no sequence number (the next
TLP gets the one that it had), and it is never replayed.

Each TLP takes the next NEXT_TRANSMIT_SEQ, starting from 0 after Inactive, and
is kept in the replay buffer until an Ack covers it.

The crossbar cuts through only from a port at the same rate, so a TLP can
reach the block with valid gaps. The block starts sending a TLP only once the
TX FIFO holds enough of it to ride out the gaps that a same-rate source gives
(see the plan, Hold rule). The first word of a TLP waits until the next word
of the TLP is in the TX FIFO, so a valid gap of the crossbar before the TLP's
second word is complete adds its length to the latency of the beats in front
of it. Beyond that the first word waits only while the TLP's first two words
stay within the egress latency bound. The link row that holds the end of a TLP does not wait for a
further fabric beat when none is waiting in the block's input registers. If
the TX FIFO still runs dry inside a TLP,
the block pads the TLP to its STP length with zero DWs, sends all ones as its
last DW and then EDB, counts ``TX_UNDERRUN`` and discards the rest of that TLP
once the padded TLP has left. The partner drops the nullified copy, and the replay resends
the TLP whole with the same sequence number. A TLP that the fabric ends with
``fab_tx_end_bad`` and that runs dry is padded in the same way (all ones, not
the inverted LCRC), counts in both ``TX_UNDERRUN`` and ``TX_NULLIFIED``, and is
not replayed.

Link partner's credits
~~~~~~~~~~~~~~~~~~~~~~

``fab_tx_fc_*`` give the partner's credit limits as its InitFC and UpdateFC
DLLPs carry them: InitFC1 or InitFC2 first, then each UpdateFC, per type.
A value of 0 in an InitFC means infinite credits, as in PCIe. The block does
not check credits itself; the crossbar does. ``fab_tx_fc_valid`` is high in
Active.

Credits advertised
~~~~~~~~~~~~~~~~~~

The block reads the ``fab_rx_fc_*`` inputs as cumulative credits allocated
(the values that UpdateFC carries). They are static in Inactive. In Active,
whenever one type's values differ from the ones last sent, the block sends an
UpdateFC of that type within 64 cycles, uncontended. When UpdateFCs of
several types are due, they take turns in the order P, NP, Cpl, starting after
the type last sent, so a due UpdateFC waits for at most two others besides
any Ack or Nak. It also sends one
UpdateFC of each type on entry to Active, so that a partner still in Init2
sees one.

Transmit DLLPs
--------------

- An Ack carries NEXT_RCV_SEQ - 1. It is sent once ``ACK_LIMIT`` pclk cycles
  have passed since the first TLP that it covers was accepted, or at once
  after a duplicate. Acks for several TLPs are merged.
- A Nak carries NEXT_RCV_SEQ - 1 and is sent at once when NAK_SCHEDULED is
  set. It is sent once for each setting of NAK_SCHEDULED, never again for a
  later duplicate, bad or ahead TLP. A good TLP clears NAK_SCHEDULED and
  cancels a Nak not yet sent.
- While NAK_SCHEDULED is set, an Ack for accepted TLPs waits, but the Ack
  after a duplicate is still sent at once. After a lost Nak the partner's
  timeout replay then resends TLPs that are already accepted, and the first
  such duplicate acknowledges them without restarting the replay. When a Nak
  and a duplicate's Ack are both due, the Nak goes first and the Ack follows.
- DLLPs go between TLPs, never inside one. A DLLP that falls due goes at the
  first packet boundary, ahead of every new TLP, and an Ack or Nak also ahead
  of a replay. An Ack falls due when its ACK_LIMIT has passed, a Nak when
  NAK_SCHEDULED is set, and an UpdateFC 64 cycles after its type's values
  changed. A TLP whose first beat was taken before the DLLP fell due is not
  new, and the DLLP follows what the TX FIFO already holds.
- A DLLP counts as sent when it enters the TX FIFO, and carries the values
  and the state of that cycle. While the data stream is closed DLLPs wait
  there and follow it in order, so one can leave after its values or the DLL
  state have changed (a Nak whose setting a good TLP cleared, an InitFC of
  the state before).

Ack, Nak and replay
-------------------

- ACKD_SEQ is the sequence number last acknowledged, 4095 after Inactive. An
  Ack or Nak whose AckNak_Seq lies between ACKD_SEQ + 1 and
  NEXT_TRANSMIT_SEQ - 1 purges every TLP up to and including it and sets
  ACKD_SEQ to it. An Ack or Nak equal to ACKD_SEQ purges nothing. Any other
  value is ignored and counted in ``RX_BAD_DLLP``.
- Purging with forward progress resets REPLAY_NUM and restarts the replay
  timer.
- A Nak then starts a replay of every unacknowledged TLP, if one remains.
- The replay timer runs while TLPs are unacknowledged, no replay is in
  progress and ``pipe_l0`` is high. When it reaches ``REPLAY_LIMIT`` pclk
  cycles it starts a replay.
- Each replay increments REPLAY_NUM, a replay restarted by a Nak too, and
  each counts in ``REPLAY_COUNT``. When REPLAY_NUM would step from 3 to 0,
  the block counts ``REPLAY_ROLLOVER`` and raises ``pipe_retrain``. The
  replay still takes place, once Recovery ends.
- A replay starts after the TLP in flight ends. Its first TLP enters the TX
  FIFO within 10 ``clk_core`` cycles after the last word of the TLP in flight,
  or after the Nak or timeout when no TLP is in flight, plus one cycle for
  every replay buffer row (8 DWs as sent) of acknowledged TLPs that lie in
  front of it and that the purge has not yet released, while the TX FIFO has
  room. The purge releases eight sequence numbers every fourth cycle and
  waits during a replay, so after an Ack that covered many TLPs just before,
  the replay first reads past them. It resends every
  unacknowledged TLP in order, with the sequence numbers and LCRCs that they
  had, and no new TLP is taken until it ends. A nullified TLP is never
  resent.

Requests that meet
~~~~~~~~~~~~~~~~~~

=====================================  =====================================================
case                                   outcome
=====================================  =====================================================
Acks and Naks in one beat              the last one in DW order that is in range purges,
                                       and the replay starts if any of them was a Nak;
                                       each one out of range is counted
Nak while a TLP is in flight           the TLP in flight ends normally; the replay follows
Nak during a replay                    purges; the replay in progress restarts from the new
                                       first unacknowledged TLP once it ends its current TLP
Replay timeout in the cycle of an Ack  the Ack is taken first; the replay starts only if a
                                       TLP is still unacknowledged
Nullify (``fab_tx_end_bad``) and Nak   the nullified TLP ends with EDB and is not in the
in one cycle                           replay; the replay starts after its EDB
Ack of a TLP still being sent          not possible: the partner can't acknowledge a TLP
                                       before its LCRC
=====================================  =====================================================

Ordered-set slots on transmit
-----------------------------

When ``pipe_tx_os_req`` is high, the block ends the data stream at the next
packet boundary. It fills the rest of the current block with IDL, puts EDS in
DW 7 of the block's last beat, and raises ``pipe_tx_os_gnt`` on the beat after
that one. While ``pipe_tx_os_gnt`` is high the block sends no beats
(``pipe_tx_data_valid`` low) and the PHY owns the link. When
``pipe_tx_os_req`` falls, ``pipe_tx_os_gnt`` falls within two pclk cycles
and the data stream starts again with a new data block. A TLP is never split
by an ordered set.

PIPE transmit
-------------

The block sends data blocks continuously in L0: four beats each, with
``pipe_tx_start_block`` on the first and ``pipe_tx_sync_header`` = ``2'b10``.
After every 16 blocks it holds ``pipe_tx_data_valid`` low for one beat, which
the PHY's gearbox needs. Between packets it sends IDL DWs. Packets are packed
back to back, and a packet may start at any DW.

Registers
---------

Every register is 32 bits at a 4-byte aligned offset. Bits not listed read 0
and ignore writes. ``WSTRB`` selects the bytes written. A read or a write of
an offset that is not listed gets ``SLVERR`` (``2'b10``) and changes nothing;
every other access gets ``OKAY``.

===========  ===============  ======  ==========  =====================================================
offset       name             access  reset       fields
===========  ===============  ======  ==========  =====================================================
``0x000``    ID               RO      0x43444C01  block identity and revision
``0x004``    CONTROL          RW      0x00000000  bit 0 RETRAIN: write 1 to request Recovery; reads 0
``0x008``    STATUS           RO      see below   DL and link state
``0x00C``    ACK_LIMIT        RW      0x00000040  bits 15:0, Ack latency limit in pclk cycles
``0x010``    REPLAY_LIMIT     RW      0x00000180  bits 15:0, replay timer limit in pclk cycles
``0x014``    TX_SEQ           RO      0x0FFF0000  bits 11:0 NEXT_TRANSMIT_SEQ, bits 27:16 ACKD_SEQ
``0x018``    RX_SEQ           RO      0x00000000  bits 11:0 NEXT_RCV_SEQ
``0x01C``    SCRATCH          RW      0x00000000  bits 31:0, no function
``0x020``    RX_LCRC_ERR      RC      0           received TLPs with a bad LCRC
``0x024``    RX_SEQ_ERR       RC      0           received TLPs with a sequence number ahead
``0x028``    RX_DUP           RC      0           received duplicate TLPs
``0x02C``    RX_NULLIFIED     RC      0           received TLPs with a wrong LCRC ended by EDB
``0x030``    RX_BAD_DLLP      RC      0           DLLPs with a bad CRC-16, or Ack or Nak out of range
``0x034``    RX_FRAMING_ERR   RC      0           receive framing errors
``0x038``    RX_NAK           RC      0           Naks with a good CRC-16 received in Active, in range
                                                     or not
``0x03C``    TX_NAK           RC      0           Naks sent
``0x040``    REPLAY_COUNT     RC      0           replays started
``0x044``    REPLAY_TIMEOUT   RC      0           replays started by the replay timer
``0x048``    REPLAY_ROLLOVER  RC      0           REPLAY_NUM rollovers
``0x04C``    TX_UNDERRUN      RC      0           TLPs padded and nullified after a TX FIFO underrun
``0x050``    TX_NULLIFIED     RC      0           TLPs nullified on the fabric's request
===========  ===============  ======  ==========  =====================================================

STATUS holds DL_STATE in bits 1:0, ``pipe_link_up`` in bit 2, ``pipe_l0`` in
bit 3, the enabled pclk branch in bit 4 (1 for Gen5), 1 in bit 5 while a pclk
branch is enabled, NAK_SCHEDULED in bit 6, 1 in bit 7 during a replay,
REPLAY_NUM in bits 9:8 and in bit 10 the ``clk_core`` request behind
``pipe_dl_down``, which leads the port by the two stages of its pclk
synchronizer and can change while pclk is stopped. Its inputs are
synchronized, so a change shows after a few cycles.

Counters
~~~~~~~~

A counter (access RC) is 16 bits in bits 15:0 and stops at ``0xFFFF``. A
write of any value with any strobe clears it. When a clear and an event meet
in one cycle the clear comes first, so the counter reads 1 after it. Two events
in one cycle (two bad TLPs in one beat) count two. Counters are cleared by
``s_axi_aresetn`` and by writes only, never by the other resets. A link reset
clears the pipelines, so an event whose cause is still inside the block when
the reset takes effect is lost with it: a received TLP whose LCRC DW entered
within the ingress latency bound before that, and a ``TX_UNDERRUN`` whose EDB
left within 8 pclk cycles before the reset pin fell. Every event that has
left its unit by then is counted.

AXI behaviour
~~~~~~~~~~~~~

- The slave takes a write when ``awvalid`` and ``wvalid`` are both high and
  no write response is waiting, and raises ``awready`` and ``wready``
  together for one cycle. ``bvalid`` follows on the next cycle.
- It takes a read when ``arvalid`` is high and no read response is waiting,
  and ``rvalid`` follows on the next cycle.
- A read and a write of one register taken in the same cycle: the read
  returns the value from before the write.
- From the second or third ``s_axi_aclk`` edge after ``s_axi_aresetn``
  falls until the third edge after it rises, ``awready``, ``wready`` and
  ``arready`` are low, and ``bvalid`` and ``rvalid`` are low, because the
  reset is synchronized. The other resets do not affect the register port.
- A write of ``ACK_LIMIT`` or ``REPLAY_LIMIT`` takes effect at once, in the
  count in progress too.

Resets
------

Each reset may be asserted and released at any time, alone or with others.
It must stay low for at least its minimum length, with the clocks named
running. Each is synchronized inside every domain that it clears, and acts
there synchronously, so its effect at the ports starts two to three cycles of
the port's clock after the reset pin falls. ``pipe_dl_down`` is the
exception, because it is decided in ``clk_core`` and reaches its port through
a pclk synchronizer.

=================  ========================================  ===========================================
reset              minimum length                            clears
=================  ========================================  ===========================================
``rst_core_n``     32 ``clk_core`` cycles (28.4 ns), with    the DLL (Inactive), sequence numbers, replay
                   pclk running                              buffer, timers, both FIFOs, the fabric ports
                                                             and the PIPE port registers
``pipe_rst_n``     16 cycles of ``pclk_g4`` (32 ns), with    the same as ``rst_core_n``
                   both PHY clocks and ``clk_core``
                   running
``s_axi_aresetn``  16 ``s_axi_aclk`` cycles (28.4 ns)        the registers, counters and AXI handshake
=================  ========================================  ===========================================

- Under either of the first two resets ``fab_tx_ready`` is low,
  ``fab_rx_valid`` is low (apart from the forced end),
  ``pipe_tx_data_valid`` is low and ``pipe_tx_os_gnt`` is low.
  ``pipe_dl_down`` rises within three ``clk_core`` cycles plus two pclk
  cycles after the pin falls and stays high. A TLP that is being sent on the
  PIPE is cut off.
  The link then goes down through ``pipe_dl_down``.
- ``clk_cfg`` and ``s_axi_aclk`` run through every reset. A link reset
  (``rst_core_n`` or ``pipe_rst_n``) sets their phase: counted in
  ``clk_core`` cycles from the first edge that samples the reset low,
  ``s_axi_aclk`` rises on cycles of one parity, the same after every reset
  that falls while the block is out of reset (the phase after power-up is
  free).
- The two link resets are combined and synchronized into both the core and
  the pclk domain, so either one alone has the effect of both.
- After any reset ends, each port may be used from the first cycle after it
  is released, and behaves as from power-up. A register transfer presented
  from the first cycle after ``s_axi_aresetn`` rises is taken at the fourth
  or fifth ``s_axi_aclk`` edge after the rise.

Latency
-------

Both bounds hold for every beat, without contention, counted from the clock
edge that takes the input beat to the edge at which the receiver takes the
output beat that carries the same DW.

- Ingress: at most 3 pclk cycles plus 8 ``clk_core`` cycles from the pclk
  edge that samples a PIPE beat to the ``clk_core`` edge of the fabric beat
  that carries its DWs. With ``SLOTS`` = 1, the second beat of a split pair,
  and every beat that reaches the RX FIFO while earlier words still wait
  there, count as contended.
- Egress: at most 5 ``clk_core`` cycles plus 8 pclk cycles from the
  ``clk_core`` edge that takes a fabric beat to the pclk edge of the PIPE
  beat that carries its first TLP DW. Contention is anything ahead of it on
  the link: another TLP or a DLLP being sent, a replay, an ordered-set slot,
  ``fab_tx_ready`` low, or more than 6.5 DWs of the same TLP still ahead of
  the beat (counted as drained at 8 x 64/65 DWs per pclk cycle from the TLP's
  first DW on the link), or the rest of a TLP that ran dry, which is read out
  and dropped at one word a pclk cycle once the padded TLP has left. A valid
  gap of the crossbar inside a TLP is not contention, apart from a gap before
  a TLP's second word is complete (see Egress from the fabric).
