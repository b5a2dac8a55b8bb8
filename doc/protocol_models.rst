Protocol models
===============

The Ack/Nak, replay and nullify rules of Chert-DLL are checked in two Murphi
models before the ``replay`` and ``dllp`` units are written. The link model
(``model/dll_link.m``) is a message model of two link ends. The replay
pipeline model (``model/replay_pipeline.m``) follows the replay unit cycle by
cycle, with its write pointer, start table, purge pointer and replay read
pointer. Both are run with Rumur by ``make -C model``, outside CI.

Each model is built at the smallest size at which the requests collide. The
sizes are constants at the top of each file.

==========================  ======================  ==================  ==================  ==================
quantity                    block                   link model          single-error run    pipeline model
==========================  ======================  ==================  ==================  ==================
sequence number space       4096                    8                   10                  8
duplicate window            2048                    4                   5                   4
replay buffer               4096 DW (512 beats)     3 TLPs              5 TLPs              12 DW (6 beats)
beat                        8 DW                                                            2 DW
TLP length on the link      5 to 1031 DW                                                    3 or 7 DW
group limit                 8 TLPs or 32 beats                                              2 TLPs or 2 beats
start table                 128 entries                                                     4 entries
skip marker run             1 to 8 DW                                                       1 DW
REPLAY_NUM                  2 bits                  2 bits              2 bits
link channel, each way                              2 messages          2 messages
==========================  ======================  ==================  ==================  ==================

Link model
----------

One end transmits TLPs and takes Acks and Naks, and the other receives the
TLPs and sends the DLLPs. The other direction of a real link is the same
protocol, so we leave it out. Each direction is an ordered channel that may
lose any message at any time, and the receiver may find any TLP's LCRC bad.
DLLPs with a bad CRC-16 are dropped by the block, so they appear as losses.

The transmitter holds NEXT_TRANSMIT_SEQ, ACKD_SEQ, the replay buffer (indexed
by sequence number), REPLAY_NUM, the pending replay and the replay walk. A TLP
is sent in two steps, its start and its end, so that an Ack, Nak, timeout or
Recovery can fall while it is in flight. Its end is one of three:

- good;
- nullified by the fabric (``fab_tx_end_bad``), which sends EDB and rolls the
  sequence number back;
- padded after a TX FIFO underrun, which sends EDB but keeps the TLP for the
  replay.

The replay timer expires only on a quiet link, with no TLP or DLLP in a
channel or in flight and no Ack or Nak that the receiver may still send. This
takes ``REPLAY_LIMIT`` to be longer than any round trip with the Ack latency.
The early-timeout run lets the timer expire at any time while it runs, on a
buffer of 2 TLPs.

``pipe_l0`` may fall at any time, and rises again once ``pipe_retrain`` has
fallen. While it is low, nothing crosses the link, and no replay or timeout
starts.

The receiver holds NEXT_RCV_SEQ, NAK_SCHEDULED, a pending Ack and Nak and the
Ack that a duplicate asks for, and follows the verdict table of the interface
specification. A check on its fabric side counts the payloads that it
accepts. ``DUPLICATE_RULE`` chooses its answer to a duplicate:

- ``ACK_AT_ONCE``, the block's rule, an Ack that leaves even while
  NAK_SCHEDULED is set;
- ``NAK_AGAIN``, the previous rule, the Nak again while NAK_SCHEDULED is set
  and an Ack otherwise;
- ``HELD_ACK``, the first rule, an Ack that waits while NAK_SCHEDULED is set.

The single-error run allows one TLP error (a bad LCRC, a lost TLP or an
underrun) and one lost DLLP, so a rollover of REPLAY_NUM is a fault there. A
full channel holds its sender back instead of losing the message. Under the
previous rule four Naks for duplicates are needed to roll REPLAY_NUM over
after the timeout replay, so this run has a buffer of 5 TLPs and a sequence
space of 10. In its must-fail variant ``dll_link_nak_again`` only a Nak may
be lost.

The reset run adds the data link state at both ends (Inactive, Init1, Init2,
Active), one InitFC type instead of three, UpdateFC from an Active end at any
time, ``pipe_link_up`` and ``pipe_dl_down``, and one reset of either end at
any time. Link training takes the link down while either ``pipe_dl_down`` is
high, which empties both channels, and brings it up once both are low and
both ends are Inactive.

The model checks:

- the fabric side gets every TLP exactly once, in order, and never a
  nullified or padded one (after a link-down, from the next TLP that the
  fabric offers);
- the replay buffer holds exactly the unacknowledged TLPs;
- the receiver is never ahead of the transmitter, and the unacknowledged TLPs
  stay inside the duplicate window;
- an Ack or Nak never covers the TLP in flight, and a DLLP never arrives on
  the TLP direction or a TLP on the DLLP direction (both are errors);
- from every reachable state, a state can be reached in which both ends are
  Active and every TLP has been delivered and purged (a Rumur ``liveness``
  property, together with the default deadlock check);
- in the single-error run, REPLAY_NUM never rolls over.

Replay pipeline model
---------------------

Every cycle is one rule. Its choices are the DWs that the fabric offers (0 to
2), the length of the next TLP, whether a TLP that ends in the cycle is
nullified, a skip marker (none, an offset TLP or a DLLP hole), one merged Ack
or Nak (with any AckNak_Seq from ACKD_SEQ to the last TLP whose end has been
written) and a replay timeout. The fabric holds an offered TLP until it is
taken, as the crossbar does while ``fab_tx_ready`` is low. In one cycle the
model, in this order:

1. pops at most one start-table entry;
2. takes the Ack or Nak, then the timeout;
3. runs one beat of the replay walk, or starts a replay, or writes the
   offered DWs of new TLPs.

The buffer is an array of DWs, each holding its TLP's sequence number, its
index in the TLP and the STP length. A free DW is undefined, so the walk can't
read one without an error.

A run of IDL DWs can lie between two TLPs inside one beat. Its first DW holds
a skip marker with the run length, and its other DWs are stale. The model
places a marker in two ways, chosen in each cycle:

- an offset TLP, whose first beat starts with a 1-DW marker and its STP at
  DW 1 (the fabric offers 1 DW);
- a DLLP hole, written behind a good end in the middle of a beat and running
  to the beat end, after which nothing more is written in that cycle.

Either is placed only when the next TLP fits behind it, no replay is
pending, and no TLP is nullified in that cycle. The walk steps over a marker
by its length, as over an acknowledged TLP. Both kinds of marker may meet an
Ack, a Nak or a timeout in the same cycle.

No step of the model changes when every address moves by whole beats, every
sequence number by one amount, or the start table by whole entries. Each
cycle therefore ends by moving the state so that the purge pointer is in the
first beat, ACKD_SEQ is SEQ_SPACE - 1 and the oldest start-table entry is
entry 0, and Rumur stores each such class of states once. This cut the
passing run without markers from 146,052 states to 1,050. Under
``OLD_GROUPS`` a group opens by sequence number modulo the group size, so
there the sequence numbers move by whole groups only. An error trace shows
the moved states, so addresses and sequence numbers in it shift from step to
step. The rule's choices of the next TLP length and of a nullified end are
fired only in cycles where a TLP can start or end, because elsewhere they
repeat the same step.

RAM slices are 2 DW. A packet that starts at an odd DW, in a later write than
the DW in front of it, takes that DW from the commit register. The register
holds the last good LCRC DW or the last marker, whichever was written later.

The model checks:

- no write lands on a live DW, and no beat write clobbers a live DW that
  shares the beat;
- the commit register holds exactly the DW in front of every packet that
  starts a write at an odd DW;
- the walk reads every TLP and marker at its first DW, and never a stale DW;
- the free DWs are exactly those outside the purge pointer to write pointer
  range, and every unacknowledged TLP is still held;
- the purge pointer is the oldest group start, and group starts stay in order;
- a replay sends exactly the TLPs that are unacknowledged when each one
  starts, in order, each whole and with its stored sequence number, and ends
  only after the last of them;
- no replay read falls in a cycle with a write (the buffer is single-ported);
- the start table never overflows;
- from every reachable state, a state can be reached in which the offered TLP
  fits and can be taken (``liveness``).

Decisions
---------

The interface specification and the plan leave these points open. We settled
them in the models, and the RTL follows them.

Replay unit:

- The start table is a queue of entries, each holding a beat, a DW and the
  first sequence number of its group. After Inactive it holds one entry, at
  address 0 for sequence number 0.
- At the good end of a TLP, the TLP is counted in the open group. If the group
  then holds 8 TLPs or spans at least 32 beats (256 DW from its entry to the
  write pointer), the next entry is opened at once, with the write pointer and
  NEXT_TRANSMIT_SEQ. It is opened at that end and not at the next start,
  because only then can a fully acknowledged group be popped while the next
  TLP waits for room. A nullified end counts nothing and opens nothing.
- The purge walk pops at most one entry per cycle. It pops the oldest entry
  when the next entry's first sequence number is at or before ACKD_SEQ + 1,
  and moves the purge pointer to the next entry's position. The newest entry
  is never popped. During a replay it pops only entries at or behind the
  replay read pointer.
- A TLP is taken only when every DW from the write pointer to the end of the
  beat that holds its last DW is free. Whole beats are written, so the beat
  that holds the purge pointer is never written.
- A replay starts only when no new TLP is in flight, and no new TLP is taken
  while a replay is pending or running. A pending replay is dropped if no TLP
  is unacknowledged when it would start.
- The walk starts at the purge pointer, reads each STP length, skips an
  acknowledged TLP by its length without sending it, and sends every other
  TLP whole. It ends at the write pointer.
- An Ack during a replay purges. The TLP being sent ends normally, and
  acknowledged TLPs that have not started are skipped. A Nak during a replay
  purges, stops the walk at the end of the TLP being sent, and starts a new
  replay from the purge pointer.
- On a nullified end the write pointer returns to the TLP's STP DW and
  NEXT_TRANSMIT_SEQ to its sequence number. A TLP that starts in the
  nullified TLP's tail beat is written from the restored pointer in the same
  cycle and takes that sequence number. This is a realignment, not a masked
  write. The start beat of every TLP is kept in a register when its STP is
  written, so that the DWs of the TLP before it can be restored into that
  beat.
- A TLP padded after a TX FIFO underrun keeps its sequence number and its
  place in the buffer, and is replayed.
- A skip marker is written like a packet and is freed with the group that
  holds it. The write pointer, a start table entry and the purge pointer can
  point at a marker. The commit register follows the later of the last good
  LCRC DW and the last marker, because a TLP written again after a rollback
  can sit right behind a 1-DW marker at an odd DW.

DLLP unit:

- REPLAY_NUM returns to 0 on every purge with forward progress, and steps at
  every replay start, the restart after a Nak during a replay included. When
  it would step from 3 to 0, it is set to 0, ``REPLAY_ROLLOVER`` counts,
  ``pipe_retrain`` rises and the replay waits. It starts once
  ``pipe_retrain`` has fallen and ``pipe_l0`` is high again, without stepping
  REPLAY_NUM a second time.
- The replay timer runs only while a TLP is unacknowledged, no replay is
  pending or running, and ``pipe_l0`` is high.
- A duplicate TLP asks for an Ack at once, and that Ack is sent even while
  NAK_SCHEDULED is set. A Nak is sent once for each setting of
  NAK_SCHEDULED. The Ack for accepted TLPs still waits while NAK_SCHEDULED is
  set. A good TLP that clears NAK_SCHEDULED cancels a Nak not yet sent, and an
  Ack is sent instead.
- ``pipe_dl_down`` falls only after ``pipe_link_up`` has been sampled low.

The duplicate rule changes the verdict table of the interface specification
(Ingress to the fabric, Verdict) and its Transmit DLLPs section, and the
counting of a restarted replay adds to its Ack, Nak and replay section.

The receiver rules of the PCI Express Base Specification (Data Link Layer,
LCRC and Sequence Number Rules for the TLP Receiver) discard a duplicate and
schedule an Ack for it, and schedule a Nak only while NAK_SCHEDULED is clear.
They give no rule that sends a Nak again. The block follows them. That the
duplicate's Ack leaves while NAK_SCHEDULED is set is our decision, because
an Ack held until a good TLP arrives is what left the partner replaying after
a lost Nak under the first rule. The Ack carries NEXT_RCV_SEQ - 1, exactly
what the lost Nak carried, so it purges the partner's buffer as far as the
Nak would have, and the partner's replay, already running, reaches the TLP
that needs resending without a restart.

Sizes
-----

An open group holds fewer than 32 beats. When every TLP is acknowledged and
the next one waits, the purge frees everything but that group, so the next
TLP always fits when

   256 - 1 + 1031 + 7 = 1293 DW <= 4096 DW,

where 7 DW cover the rounding of its last beat. The scaled model has 3 + 7 + 1
= 11 DW against 12. Under the old rule a group holds up to 8 TLPs of any
length, and two 7-DW TLPs (14 DW) already exceed the model's buffer.

A closed group holds at least 8 minimum-size TLPs (40 DW) or 256 DW, so at
most 102 closed groups and one open group are live, which 128 entries cover.
The model's 4 entries cover its 3 closed groups of at least 4 DW and one open
group.

Markers add to the open group. Behind its last good end it can hold a DLLP
hole of up to 7 DW and an offset marker of up to 7 DW, so the next TLP fits
when 255 + 14 + 1031 + 7 = 1307 DW <= 4096 DW. The model's worst case is
3 + 1 + 1 + 7 = 12 DW against 12. A whole-beat hole would make it 13, so the
model leaves that hole out.

At most 819 TLPs fit in the buffer, fewer than the 2048 of the duplicate
window. In the model 4 TLPs of 3 DW fit, the window is 4 and the sequence
space is twice the window, as in the block.

Counterexamples
---------------

Each counterexample is a testbench test.

==============================  ===========================================================
test                            scenario
==============================  ===========================================================
``lost_nak_duplicates``         The link partner sends TLPs 0 to 3, which the block
                                accepts. It then resends TLP 2 with a bad LCRC, so the
                                block sets NAK_SCHEDULED and sends a Nak for 3. The
                                partner drops that Nak and resends TLPs 2 and 3 with good
                                LCRCs, and offers no new TLP. The block must send an Ack
                                (AckNak_Seq 3) after the first duplicate and no second
                                Nak. Under the first rule it sent nothing, and the
                                partner replayed until REPLAY_NUM rolled over, again and
                                again (``dll_link_held_ack``).
``lost_nak_replay_restarts``    The link partner sends TLPs 0 to 4. The block accepts 0
                                to 3 with its Ack still held by ``ACK_LIMIT``, finds a bad
                                LCRC on TLP 4 and sends a Nak for 3, which the partner
                                drops. The partner's timeout replays TLPs 0 to 4. The
                                block must answer the four duplicates with Acks for 3,
                                send no second Nak, and accept TLP 4. Under the previous
                                rule it sent a Nak for each duplicate. The first purged
                                TLPs 0 to 3 and restarted the replay, and each later one
                                restarted it again, so the fourth rolled REPLAY_NUM over
                                (``dll_link_nak_again``).
``large_payload_group``         From empty at sequence number 0 the fabric offers 2 KB
                                memory writes (518 DW each), and the partner acknowledges
                                each one. TLP 7 must leave within the egress bound after
                                the Ack of TLP 6. The model's shortest case was one 7-DW
                                TLP acknowledged, a 3-DW TLP that started in its tail beat
                                and was nullified in the cycle of the Ack, and a 7-DW TLP
                                that never fit.
``purge_mid_beat_wrap``         A 1031-DW TLP closes its group at DW 6 of a beat and is
                                acknowledged, so the purge pointer sits at DW 7. Unacked
                                TLPs then fill the buffer until the write pointer comes
                                round to that beat. ``fab_tx_ready`` must stay low, and a
                                Nak for the first of them must replay them intact.
                                Counting free space in DWs let the last beat write
                                overwrite the STP at DW 7.
``reset_dl_down_hold``          ``rst_core_n`` alone, with the partner Active and TLPs in
                                flight. ``pipe_dl_down`` must stay high until
                                ``pipe_link_up`` has been low, and both ends must restart
                                at sequence number 0. When ``pipe_dl_down`` fell earlier,
                                the link stayed up, and the reset end waited in Init1 for
                                InitFC from a partner that was still Active.
``ack_purge_during_replay``     The Ack that completes the oldest group and a replay
                                timeout arrive in one cycle. The replay walk starts at
                                that group's start, and the purge walk would pop the group
                                in the next cycle. The replayed TLPs must be exact, and the
                                purge must not pass the replay read pointer (the model then
                                read a freed DW).
``nak_mid_group_skip``          TLPs 0 to 5 in one group, TLPs 0 to 2 acknowledged, and a
                                Nak for 2. The replay must send exactly 3 to 5. Without the
                                skip by STP length, the model's walk resent a TLP whose Ack
                                arrived in the cycle that the replay started.
``offset_marker_rollback``      A TLP is placed at fabric DW 1 of a row on a quiet link,
                                so a 1-DW marker stands at DW 0, and the fabric ends it
                                with ``fab_tx_end_bad``. The next TLP is written from DW 1
                                and a Nak replays it. The marker must survive the rewrite,
                                and the walk must skip it. When the commit register held
                                only good LCRC DWs, the rewrite put the last LCRC DW (or the
                                reset value) over the marker.
==============================  ===========================================================

The first five are faults of the earlier rules, and their runs stay in
``make model``. The sixth and seventh are alternatives that the pipeline
model rejected while it was being written, and no run keeps them. The last
one is the fault of a commit register that ignores markers, and the
``replay_pipeline_commit_lcrc`` run keeps it.

When any DLLP may be the one lost, the shortest trace under the previous rule
loses the Ack for TLPs 0 to 3 instead, and the timeout replay's copy of TLP 0
has a bad LCRC. The copies of TLPs 1 to 3 then send three more Naks, and
REPLAY_NUM rolls over in the same way.

What the models leave out
-------------------------

- The link model carries TLPs in one direction only. The Ack latency timer,
  credit values and framing errors are not modeled, and the timers are
  nondeterministic.
- The replay timer expires only on a quiet link, except in the early-timeout
  run. A timeout that meets a TLP, Ack or Nak in flight is therefore checked
  only with 2 TLPs outstanding.
- REPLAY_NUM rollover is a fault only in the single-error run. That run
  allows no second error, no reset and no UpdateFC, and its timer expires
  only on a quiet link.
- The dllp unit merges several Acks and Naks of one beat before the replay
  unit sees them, and neither model checks that merge.
- The reset run is cut down to a buffer of 2 TLPs and channels of one
  message, to stay under five minutes (with two-message channels it took
  18 minutes). It assumes that link training takes longer than the DLL needs
  to see ``pipe_link_up`` low.
- The pipeline model's beat is 2 DW, so at most one TLP ends in a cycle,
  where the block can end two. The holding register that merges DWs into
  beats, the saved start beat and the RAM read latency are not modeled, and
  the walk reads one beat per cycle.
- Markers are scaled to the 2-DW beat. An offset marker is always 1 DW at a
  beat start, and a DLLP hole never fills a whole beat. The walk limit of
  three packet boundaries in a row is not modeled. No marker is placed in a
  cycle whose TLP is nullified, as in tx_gen, so a marker and a rollback in
  the same cycle are not checked. The offset marker that a rollback rewrites
  in a later cycle is checked. After a rollback the model may place an offset
  marker that tx_gen would not place, which only widens the check.
- The block's room test is a reserve of 140 rows against the DWs up to the
  last good end, where the model counts every DW exactly. Whether that
  reserve still covers the rows in flight once up to 14 marker DWs stand in
  front of a 1031-DW TLP is not checked.
- REPLAY_NUM, the replay timer and resets are only in the link model. Neither
  model sends an out-of-range Ack, because the link model's channels keep
  their order and are emptied when the link goes down.
- Rumur's ``liveness`` asks that a good state stays reachable from every
  state. It assumes no fairness, so it does not report a livelock that some
  path leaves.
- An Active end in the reset run may send UpdateFC at any time. The block
  sends UpdateFC only when credits change. An end that lost every InitFC2
  from its partner therefore stays in Init2 until a TLP or UpdateFC arrives,
  which the models don't check.

Results
-------

The passing ``replay_pipeline`` run used to take 861 s on 4 threads and
1,223 s on 2 for 833,508 states, with the DLLP hole switched off, markers
kept out of cycles with an Ack, Nak or timeout, and a sequence space of 6.
Most of the time went into Rumur's liveness proof, which runs on one thread
and passes over the remaining states again for every step of distance to a
good state. Smaller sizes did not help enough: with a 10-DW buffer, 5-DW
long TLPs and a sequence space of 5, an offset-marker run and a hole-marker
run were each still going after 15 minutes on one thread. The canonical form
then removed the copies of each state that differ only by a move, and every
cut could be taken back.

The steps below were run one after the other on one core that other jobs
shared, so the times are upper bounds.

==========================================  =========  =======  =====
model                                       threads    states   time
==========================================  =========  =======  =====
no markers, as before                       1          146,052  768 s
no markers, canonical form                  2          1,050    15 s
offset markers only                         2          2,930    47 s
DLLP hole only                              2          2,278    38 s
both markers, earlier cuts                  2          6,028    74 s
both markers, no cuts, sequence space 8     2          6,028    118 s
==========================================  =========  =======  =====

The last line is the ``replay_pipeline`` run of ``make model``. Taking back
the cuts and the sequence space of 6 added rules fired but no state, because
the same states were reached through other cycles.

The link model's replay walk used to go back to the first unacknowledged TLP
when it reached NEXT_TRANSMIT_SEQ, so a replay never ended while a TLP was
unacknowledged, and no second timeout or new TLP could follow it. That hid
every rollover that timeouts alone cause. The walk now ends at
NEXT_TRANSMIT_SEQ. With the timer free to expire at any time, ``dll_link``
then passed 12.4 million states in 237 s on 2 threads with its queue still
full, and ``dll_link_held_ack`` took 409 s for 13,074,736 states. The timer
therefore expires only on a quiet link, and ``dll_link_early_timeout`` keeps
the free timer on a 2-TLP buffer.

The runs below were made with ``make -C model THREADS=2`` on two cores that
other jobs shared, which made the link-model runs three to five times slower
than before. Every must-fail run stopped with its expected error. Under this
load ``dll_link_early_timeout`` took 647 s against 120 s before, so its time
is not a figure of the model. The whole make took 1,520 s.

==================================  =====================================  ==========  ============  ======
run                                 result                                 states      rules fired   time
==================================  =====================================  ==========  ============  ======
``dll_link``                        no error                               686,816     3,559,688     93 s
``dll_link_reset``                  no error                               1,339,616   9,400,128     230 s
``dll_link_early_timeout``          no error, over five minutes            3,890,528   22,938,240    647 s
``dll_link_single_error``           no error                               434,220     1,387,460     23 s
``replay_pipeline``                 no error                               6,028       355,112       45 s
``dll_link_held_ack``               liveness violated, as expected         400,688     1,933,896     44 s
``dll_link_nak_again``              REPLAY_NUM rolls over, as expected     184,845     534,173       9 s
``dll_link_early_dl_down``          liveness violated, as expected         1,444,672   10,133,736    275 s
``replay_pipeline_eight_tlps``      deadlock, as expected                  529         8,544         1 s
``replay_pipeline_dw_room``         live DW clobbered, as expected         2,977       104,495       11 s
``replay_pipeline_commit_lcrc``     marker overwritten, as expected        97          1,152         < 1 s
==================================  =====================================  ==========  ============  ======

The times are the verifiers' own, without generating and compiling them.

With one TLP error and one lost Nak the first rule found no error, because
the timeout replay brings a good copy of the bad TLP, which clears
NAK_SCHEDULED. It fails only when the bad TLP was itself a duplicate. On a
quiet-link timer that takes a second lost DLLP, so ``dll_link_held_ack`` runs
on the main model.

The counts of a failing run depend on when its threads stop, so they vary a
little from run to run, and the times vary with the load on the machine.

Running
-------

``make -C model`` generates each verifier with ``rumur``, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it. The variants are written into the
build folder by ``sed`` from the two model files, with these constants set:

================================  ========================================================
run                               constants
================================  ========================================================
``dll_link_reset``                ``LINK_RESET``, ``BUFFER_TLPS`` 2, ``CHANNEL_DEPTH`` 1
``dll_link_early_timeout``        ``QUIET_TIMEOUT`` false, ``BUFFER_TLPS`` 2
``dll_link_single_error``         ``SINGLE_ERROR``, ``SEQ_SPACE`` 10, ``HALF_SPACE`` 5,
                                  ``BUFFER_TLPS`` 5
``dll_link_held_ack``             ``DUPLICATE_RULE`` ``HELD_ACK``
``dll_link_nak_again``            as ``dll_link_single_error``, and ``DUPLICATE_RULE``
                                  ``NAK_AGAIN``, ``NAK_LOSS_ONLY``
``dll_link_early_dl_down``        as ``dll_link_reset``, and ``EARLY_DL_DOWN``
``replay_pipeline_eight_tlps``    ``OLD_GROUPS``
``replay_pipeline_dw_room``       ``ROOM_BY_BEAT`` false
``replay_pipeline_commit_lcrc``   ``COMMIT_MARKERS`` false
================================  ========================================================

The make fails when a passing run reports an error, a deadlock or a liveness
violation, or when a run that must fail does not fail with its expected error.
It prints the state count and run time of every run.
