Chert-DLL integration
=====================

Chert-DLL is hardened as one flat block, ``chert_dll``, of 220.32 x 138.78 um
(core 218.16 x 136.62 um). The PHY abuts its south edge and the crossbar its
north edge, the AXI4-Lite register port is on the west edge, and the
management CPU is across the die. The east edge has no pins. The routed
block of release 1.8 holds 84,683 standard cells and 20 macros. The ports
and registers are specified in the Chert-DLL interface, and the floorplan,
clocks and budgets in the Chert-DLL plan.

The views of release 1.8 come from the release run, the clean run of
commit c6c07db (``clean_c6c07db`` in the runs table). Its sign-off gave
``SIGNOFF OPEN``, with every check passed but the mutants check, which the
open items at the end explain with that run's other figures. The checks of
the views below were first measured on earlier runs, which each section
names, and pass on the release run's views.

Hand-off views
--------------

``make handoff`` builds every view from the final database and writes it to
``build/chert_dll/handoff/``. The views are generated and are not kept in the
repository. ``make signoff`` then reads each one back with
``scripts/check_views.tcl``.

==============================  ===============================  ===============================================
file                            built by                         read back by
==============================  ===============================  ===============================================
``chert_dll.gds``               KLayout from the final DEF       KLayout (one top cell over the die), and
                                                                 sign-off's DRC and LVS
``chert_dll.lef``               ``write_abstract_lef``           against the database: size, pins, directions,
                                                                 shapes, sides, layers, supply pins,
                                                                 obstructions
``chert_dll_MODE_CORNER.lib``   ``write_timing_model``, one      OpenSTA, against flat timing of the same mode
                                session a mode and corner        and corner (see below)
``chert_dll.v``                 ``write_verilog``, without       ports against the LEF
                                taps, fill and decap
``chert_dll_power.v``           ``write_verilog`` with supply    ports and supply pins against the LEF
                                pins and every cell
``chert_dll_CORNER.spef``       ``extract_parasitics``, one      header, and read whole by the flat timing
                                session a corner
``chert_dll_MODE.sdc``          the mode's constraints as one    its sources and commands, its reference pins
                                file, one session a mode at SS   against the database, and read whole by the
                                                                 flat timing
``chert_dll_pins.txt``          the database's pins              against the LEF: every pin once, position,
                                                                 direction, layer, order along each edge
``chert_dll_runs.csv``          ``runs/runs.csv``                its header and at least one run
==============================  ===============================  ===============================================

The modes are ``gen5``, ``gen4`` and ``shift``, and the corners SS, TT and FF.

- The abstract blocks every metal layer (M1 to M9) over the whole outline,
  except at the pins, so the top routes nothing across the block. The
  writer blocks a layer only as far as the block's shapes reach (to
  x = 219.88 um), so the flow widens every obstruction to the die.
- Each timing model is written with only its corner's Liberty loaded. With
  several corners in one session a generated clock's latency mixes them, and
  the FF model would take the slow clock-to-output times.
- The models are written without the SDC's driving cell, which the timer
  would count into every arc. Port delays and loads are not part of a model.
- A model can relate an arc only to one of its own pins. The flow therefore
  deletes the clocks that the block makes inside (pclk at the mux output,
  ``clk_cfg`` at its gate) and the forwarded ``s_axi_aclk`` before it writes
  a model, so that PIPE arcs relate to ``pclk_g5`` or ``pclk_g4``, fabric and
  AXI arcs to ``clk_core``, and ``s_axi_aclk`` has arcs from ``clk_core``.
  Every arc includes the block's insertion delay from the clock pin, so the
  top must time the block with propagated clocks. With ideal clocks OpenSTA
  takes the model's clock tree path off every output arc.
- The three resets and ``pipe_rate`` land only on synchronizer first
  stages, and their setup arcs in the models are those of the synchronizers.
  The top bounds these inputs as the block's SDC does (a maximum delay of
  500 ps and no hold check) rather than timing them to a clock.
- In shift the models are written with ``scan_en`` free. Held at 1 it stops
  the edges of every clock gate in OpenSTA, and the chains behind the gates
  would have no arcs. The shift models include the functional paths as well,
  which is pessimistic. The ``clk_cfg`` gate is held open by ``scan_mode``
  and passes no rising edge in OpenSTA, so in shift the AXI ports and the
  rising edge of ``s_axi_aclk`` have no arcs. The AXI port is idle in shift,
  and all 16 ``scan_in`` and ``scan_out`` pins have arcs.
- The timer moves the derates aside while it builds a model, so the models
  carry no OCV. The top applies its own derates to the arcs.
- A model holds one delay per output pin and edge, that of the longest path,
  and the top's hold checks at the block's outputs use it too. The earliest
  flat arrival comes before the later of the model's two edges by the times
  below (gen5), so the top must keep that much hold margin at the receiving
  registers, or time hold on the flat netlist.

  ====================  ========  ========
  output                SS        FF
  ====================  ========  ========
  ``pipe_tx_data[90]``  35.0 ps   13.2 ps
  ``fab_rx_data[0]``    33.3 ps   13.3 ps
  ``s_axi_rdata[0]``    52.8 ps   18.8 ps
  ====================  ========  ========

- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics and only the cells' Liberty differs between corners.
- Each SDC holds the mode's file with the common constraints put in place,
  and reads in an STA tool with no other file. The project's constraints
  take the reference of every port budget from ``at_mean_arrival``, which
  the sign-off command's own SDC file defines and the top does not have.
  ``flow/views_sdc.tcl`` therefore reads the mode's constraints in a session
  with the SS SPEF, calls ``at_mean_arrival`` again once the parasitics are
  in, and writes its answer out as plain options, for example
  ``set_input_delay -clock pclk -reference_pin [get_pins {...}] -max 650``.
  A comment above the budgets names the run and corner of the reference
  pins. How the reference is chosen is given under port budgets below.

Checking the views
~~~~~~~~~~~~~~~~~~

``scripts/check_views.tcl`` has three parts. For ``make signoff``,
``scripts/check_views.sh`` runs the layout part once and the other two in
every mode and corner, and fails if any session fails.

- The layout part reads the database and holds the LEF to it (size, every
  pin with its direction and shapes, the sides and pin layers of the
  floorplan, supply pins on M9 alone, obstructions over the outline on M1 to
  M9). It then holds the pin file to the LEF, checks that both netlists
  declare exactly the LEF's ports, reads the GDS with KLayout, and checks
  that every SPEF, SDC, model and the runs table is there. An SDC fails if
  it sources a file from outside the hand-off folder or calls
  ``at_mean_arrival`` or ``mean_clock_arrival``.
- The flat part times the database with the hand-off SPEF and SDC of one
  mode and corner, with that corner's Liberty alone, as the models were
  written (no driving cell, no derates, in shift ``scan_en`` free). Every
  reference pin of the SDC must name exactly one register clock pin of the
  database, because a pattern that matches nothing only gives a warning. It
  writes a setup and a hold value against the clock port for each checked
  input, and the delay from the clock port's edge for each checked output.
- The model part reads the mode and corner's model alone in OpenSTA, puts it
  in a wrapper with propagated clocks and the SDC's loads (4 fF, 10 fF on the
  AXI pins), and must give the same figures within 5 ps. Its nominal voltage
  and temperature must be those of the corner's cells.

The checked ports are ``pipe_rx_data[0]``, ``pipe_tx_data[90]`` (the PIPE
output with the worst output setup), ``fab_tx_data[0]`` and
``fab_rx_data[0]``, and in gen5 and gen4 ``s_axi_wdata[0]``,
``s_axi_rdata[0]`` and ``s_axi_aclk``, in shift ``scan_in[0]``,
``scan_out[0]``, ``scan_in[1]`` and ``scan_out[1]``.

The model and the flat timing come from the same timer, database and SPEF,
so setup and hold values agree exactly. Only the output arcs can differ,
because the model takes the port buffer's delay at the port net's own load
out of each arc, puts it back at the top's load, and interpolates a load
table. That moved the checked outputs by 0.3 to 0.6 ps in every mode and
corner. The tolerance is 5 ps, which covers that and stays well under what
a stale view gives: between SS and TT the setup values of these ports move
by about 20 ps and the output arcs by about 120 ps. A model of the wrong
corner is caught by its nominal voltage and temperature too.

``tests/cases/views_cases.sh`` runs the check on eight bad copies of the
views and fails unless each is caught:

- a LEF pin moved by 1.44 um
- a setup arc 20 ps short
- two pins swapped in the pin file
- a missing model
- a gen5 SDC that sources the sign-off command's SDC file again and takes
  the PIPE reference from ``at_mean_arrival``
- a shift SDC that sources the common constraints from the checkout
- a gen5 SDC whose fabric reference pin is not in the netlist
- a gen4 SDC whose PIPE reference pin is not in the netlist

The reference cases run the flat part through ``scripts/check_views.sh`` in
every mode at SS.

We ran each part of the check on the routed database of run
``clean_ac17751``, on that run's own views and on views written from the
same database by the present ``flow/views.tcl`` and
``flow/views_liberty.tcl``. The models of every mode and corner were
checked, and the bad cases were run on the run's own views.

================  ==================  =============================================================
views             part                result
================  ==================  =============================================================
run's own         layout              fails: obstructions on M1 to M9 end at x = 219.88 um
                                      (outline 220.32 um), no runs table. Size, the 1,349 pins,
                                      shapes, sides, layers, pin file, netlists, GDS and SPEF pass.
run's own         model, gen5, gen4   fails at every corner: no arc at ``pipe_rx_data[0]``,
                                      ``pipe_tx_data[90]``, ``s_axi_wdata[0]``, ``s_axi_rdata[0]``
                                      or ``s_axi_aclk``. The fabric arcs agree within 0.3 ps.
run's own         model, shift        fails at every corner: of the checked ports only
                                      ``scan_in[0]`` has arcs (4 of 16 ``scan_in`` and 1 of 16
                                      ``scan_out`` have arcs in the model)
present scripts   layout              passes
present scripts   model, gen5, gen4   passes at every corner, 10 figures each, largest difference
                                      0.6 ps
present scripts   model, shift        passes at every corner, 12 figures each, largest difference
                                      0.6 ps
bad cases         all four            each fails on its target
================  ==================  =============================================================

On run ``clean_622645d`` we wrote the SDC of every mode with the present
``flow/views_sdc.tcl`` and the LEF, netlists and pin file with
``flow/views.tcl``, and took the run's own SPEF, models and GDS. We ran the
layout part, the flat and model parts in every mode and corner, and the bad
cases.

==================  =============================================================
part                result
==================  =============================================================
layout              passes, no SDC sources a file or calls ``at_mean_arrival``
flat, all nine      passes, figures equal to those under the run's own SDC
model, all nine     passes, largest difference 0.8 ps
bad cases           all seven fail on their targets
==================  =============================================================

The flat figures can't show a wrong reference, because the checked ports
keep none of the SDC's port delays. We therefore also timed six ports,
one or more on every interface (``pipe_rx_data[1]``, ``pipe_tx_data[91]``,
``fab_tx_data[1]``, ``fab_rx_data[1]``, ``scan_in[2]``, ``s_axi_wdata[1]``)
in gen5 and gen4 at SS, once in OpenSTA alone with the hand-off netlist,
SPEF and SDC, and once in OpenROAD on the database with the project's
constraints and ``at_mean_arrival``. Every setup and hold slack agreed to
the last digit. This comparison is not part of ``scripts/check_views.tcl``.


Clocks
------

==================  ====  ===========  =========================================================
clock               dir   frequency    source and use
==================  ====  ===========  =========================================================
``clk_core``        in    1.125 GHz    switch core PLL, north centre, shared with the crossbar
``pclk_g5``         in    1.0 GHz      PHY PLL, south centre
``pclk_g4``         in    500 MHz      same PHY PLL, beside ``pclk_g5``
``scan_clk``        in    100 MHz      tester, shift only, held low otherwise
``s_axi_aclk``      out   562.5 MHz    ``clk_cfg`` forwarded to the AXI master
==================  ====  ===========  =========================================================

``pclk_g5`` and ``pclk_g4`` are asynchronous to ``clk_core`` and to each
other, and both must run while ``pipe_rst_n`` is low, during a rate change and
whenever the link is in use. A glitch-free mux inside the block puts one of
them on pclk, the clock of every PIPE port register.

- PHY. The PHY's launch and capture trees take 65% of the pclk period (650 ps
  at Gen5, 1.3 ns at Gen4), counted from the mean arrival of pclk at the
  block's PIPE port registers. The block keeps the other 35% less the setup
  uncertainty (320 ps at Gen5) for its port flops, buffers and wires. In the
  models the PIPE arcs relate to ``pclk_g5`` (gen5) or ``pclk_g4`` (gen4) and
  include the path through the mux and the tree.
- Crossbar. The fabric ports are timed against ``clk_core`` at 400 ps in and
  out. The top balances the crossbar's port registers to the block's port
  registers, whose insertion the models give as the clock tree path of
  ``clk_core``.
- Management CPU. ``clk_cfg`` is a divide-by-two of ``clk_core`` made by a
  clock gate, and leaves the block as ``s_axi_aclk``. The AXI master must
  clock its side from ``s_axi_aclk`` as it arrives, and the 980 ps input and
  output budgets count from that pin, so the wire across the die and the
  master's tree fall inside them. In the models the AXI arcs relate to
  ``clk_core``, because ``clk_cfg`` has no pin of its own. The top defines
  ``s_axi_aclk`` at the block's pin as a clock generated from ``clk_core``
  (edges 1, 2 and 5) and gives the AXI paths between it and ``clk_core`` a
  setup multicycle of 2 and a hold multicycle of 1, with ``-end`` on the
  paths into the block and with ``-start`` on the paths out of it, because
  ``clk_cfg`` captures and launches only on every other ``clk_core`` edge.
- ``s_axi_aclk`` runs through every reset and stops only if ``clk_core``
  stops. In the first cycle of a core reset one of its periods can stretch
  to three ``clk_core`` cycles, and a period is never shorter than two.
- In shift, ``scan_clk`` drives every scan flop, and ``clk_cfg`` and
  ``s_axi_aclk`` are ``scan_clk`` at the gate (10 ns). Every port is then
  timed against ``scan_clk`` at 30% of its period.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's port
registers. With ideal clocks, as before the clock tree, the sign-off
command's ``at_mean_arrival`` gives only the clock (``-clock pclk``). With
propagated clocks it adds the clock pin of one register whose arrival lies
at that mean, and the hand-off SDC names that pin with ``-reference_pin``.
Each ``-max`` budget then counts from the pin's late arrival and each
``-min`` budget from its early arrival, with the SDC's 5% derates. The AXI
budgets count from the ``s_axi_aclk`` pin and need no reference pin.

In the release run the SDC names ``rx_fifo_wr_data[71]`` for pclk,
``u_rx_parse.a_data[54]`` for ``clk_core``, ``s_axi_rdata[5]`` for
``clk_cfg`` and ``dtx_data[50]`` for ``scan_clk``. The
offsets at TT and FF in the table below were measured for the registers of
run ``clean_622645d``.

The mean moves with the corner, and ``at_mean_arrival`` picks its register
afresh at each one. We write one SDC per mode with the registers found at
SS, for two reasons:

- A chip team reads one constraint file per mode into every corner, and the
  parasitics and Liberty carry the corner.
- SS is where the port setup budgets are signed off, and the PIPE budget
  leaves the block only 320 ps.

The named register's arrival follows the corner by itself, so all that moves
is its distance from that corner's mean. We measured it on run
``clean_622645d`` (mean of the late and early arrival at the pin, less the
mean that ``mean_clock_arrival`` gives at that corner):

==============  ==============  =================================================  =========  =========
mode            clock           reference pin                                      TT         FF
==============  ==============  =================================================  =========  =========
gen5, gen4      pclk            ``u_pipe_tx.read_data[14]$_DFF_P_/CLK``            +0.9 ps    +2.1 ps
gen5, gen4      ``clk_core``    ``u_rx_check.u_lcrc.s1_sum_carry[9]$_DFF_P_/CLK``  +2.0 ps    +2.8 ps
gen5, gen4      ``clk_cfg``     ``s_axi_rdata[20]$_SDFFE_PN0P_/CLK``               +0.3 ps    +0.3 ps
shift           ``scan_clk``    ``u_replay.pp[2]$_SDFFE_PP0P_/CLK``                -1.4 ps    -1.8 ps
shift           ``clk_cfg``     ``s_axi_rdata[20]$_SDFFE_PN0P_/CLK``               +0.3 ps    +0.3 ps
==============  ==============  =================================================  =========  =========

A positive figure means that the reference is later than the mean. We
timed the same six ports of gen5 at FF under the hand-off SDC and under the
project's constraints, which take the reference found at FF. The hand-off
SDC gave the inputs up to 3.1 ps less setup slack and up to 2.4 ps more hold
slack, and the outputs the reverse.

In shift the SDC holds ``scan_en`` at 1, which stops the edges of every
clock gate in OpenSTA, so the mean counts the ungated registers alone.
With ``scan_en`` free, as the shift models are written, ``at_mean_arrival``
picks a later reference. The slacks of the same ports and of three more
scan pins then differ from those under the hand-off SDC by up to
3.2 ps at SS and 4.4 ps at FF.

The top should therefore keep 3 ps of hold margin at the block's ports in
gen5 and gen4, and 3.5 ps in shift. A reference pin is a register of the
routed netlist and can change with every run, so each SDC belongs with the
netlist of its own run.

Rate change
~~~~~~~~~~~

``pipe_rate`` selects the branch (1 for Gen5). Its request is synchronized
in both PHY clocks, and the mux hands pclk from one branch to the other in
up to 10.5 ns, with no pclk edge in that time. A rate change happens in
Recovery:

#. The PHY sets ``pipe_l0`` low. The replay and Ack timers and the InitFC
   schedule hold, and no replay or InitFC group starts.
#. With both PHY clocks running it changes ``pipe_rate`` and holds it steady
   for at least 20 ns, since a second change inside the hand-over could open
   both branches.
#. It sets ``pipe_l0`` high once the new rate is in use and the 20 ns have
   passed. ``STATUS`` bits 4 and 5 show the enabled branch.

TLPs in the TX FIFO wait through Recovery, because the PHY holds
``pipe_tx_os_req`` high, and none is lost, duplicated or misnumbered.

Link control
~~~~~~~~~~~~

- ``pipe_link_up`` is high once the LTSSM has reached L0 since the link last
  went down, and ``pipe_l0`` is high only while the LTSSM is in L0.
- ``pipe_dl_down`` rises when the DLL enters Inactive. While it is high the
  link training logic must take the link down (``pipe_link_up`` low). It
  falls once the block has seen ``pipe_link_up`` low and its own
  ``pipe_dl_down`` high, and the link may train again from then on. The partner's DLL then restarts at sequence number 0.
- ``pipe_retrain`` asks for Recovery after a receive framing error, a
  REPLAY_NUM rollover or a write of ``CONTROL.RETRAIN``. It stays high until
  the block has seen ``pipe_l0`` low.
- For ordered-set slots the PHY raises ``pipe_tx_os_req``. The block ends the
  data stream at the next packet boundary and raises ``pipe_tx_os_gnt`` on
  the beat after the EDS beat. A 4 KB TLP in flight delays the grant by up to
  about 140 pclk cycles, which the PHY must allow for when it schedules SKP
  ordered sets.
- The block drops ``pipe_tx_data_valid`` for one beat after every 16 transmit
  blocks for the PHY's gearbox, and accepts any pattern of receive gaps.

Resets
------

Every reset is active low and asynchronous at the port in both assertion and
release, so the top needs no timing relation to any clock, and they may come
in any order. The block synchronizes each one into every domain that it
clears, and each acts two to three cycles of its clock after the port falls.

===================  ===================================  ============================================
reset                minimum length                       clocks that must run while it is low
===================  ===================================  ============================================
``rst_core_n``       32 ``clk_core`` cycles (28.4 ns)     ``clk_core`` and pclk, because it also
                                                          clears the pclk sides of the FIFOs
``pipe_rst_n``       16 ``pclk_g4`` cycles (32 ns)        ``clk_core``, ``pclk_g5`` and ``pclk_g4``
``s_axi_aresetn``    16 ``s_axi_aclk`` cycles (28.4 ns)   ``clk_core``, from which ``s_axi_aclk`` is
                                                          made
===================  ===================================  ============================================

``rst_core_n`` and ``pipe_rst_n`` are combined, so either alone has the
effect of both. Either takes the DLL to Inactive and raises ``pipe_dl_down``,
and no fabric or PIPE port takes a transfer while it acts. The registers
and counters keep their values, and only ``s_axi_aresetn`` clears them. After
any reset ends, each port may be used from the first cycle after the
release. The Chert-DLL plan derives the lengths, which cover a rate switch
that falls inside a reset.

Crossbar duties
---------------

The block is built with ``SLOTS`` = 2, so up to two TLPs start in a fabric
beat both ways.

- Ingress can't stall. The crossbar takes every valid beat and drops every
  TLP that ends with ``fab_rx_end_bad``, the forced end included (an end in
  DW 7 with ``bad`` and no start).
- The block advertises to the link partner the cumulative credits that the
  crossbar allocates on ``fab_rx_fc_*``. They are read as static while the
  DLL is Inactive, and each change in Active is sent within 64 cycles.
- The block reports the partner's limits on ``fab_tx_fc_*`` (valid while
  ``fab_tx_fc_valid`` is high) and does not check them. The crossbar must
  count the credits that it spends and offer no TLP beyond them. A limit of 0
  from an InitFC means infinite credits.
- The crossbar cuts through to this port only from a port at the same rate,
  and stores a TLP from any other port whole before it offers it. A TLP that
  runs the TX FIFO dry is nullified, counted in ``TX_UNDERRUN`` and replayed.
- The crossbar holds a beat and its fields while ``fab_tx_ready`` is low,
  and sets ``fab_tx_end_bad`` on the tail of a TLP that must be nullified.
- Only the length is read from the STP DW of an egress TLP. Its sequence
  number, FCRC, FP and LCRC DW are replaced.

Power
-----

The block has one supply, VDD and VSS, at 0.70 V nominal and 0.63 V at SS.
Its supply pins are the vertical M9 straps, 1.6 um wide at a pitch of
10.8 um for each net (20 VDD and 21 VSS shapes), and the top connects to
every one of them. M8 and M9 carry power only, and signals route on M1 to
M7.

The macros have no characterized power. The specification's estimates are
2.0 mW for each ``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_32x46``,
28 mW for the 20 macros. Sign-off's power run on the workload gives
177.9 mW for the whole block at TT (release run).

The static drops of the block and of the chip above it add, so the 2.5% per
rail is shared between the levels. Sign-off's static analysis, with the M9
pins as ideal sources and the workload's power, gives the block's share:

======  ===============  =================================  ==================
rail    block's drop     worst point                        left for the top
======  ===============  =================================  ==================
VDD     1.45% (10.1 mV)  inside ``u_tx_fifo.g_rf[0]``       1.05% (7.4 mV)
VSS     1.06% (7.4 mV)   inside ``u_tx_fifo.g_rf[5]``       1.44% (10.1 mV)
======  ===============  =================================  ==================

These are the release run's figures. The plan gave each level 1.25%, so the
block takes 0.20 points more on VDD and 0.19 less on VSS, and the top must
bring VDD to the M9 pins within 1.05% and VSS within 1.44%. Release 1.3 read
2.09% and 1.26% with M5 straps every 5.4 um, where some row ends beside the
register files met a VDD strap at one end only (record M5 straps every
2.7 um). These figures rest on the macros' estimated power and are
estimates.

Scan
----

Sixteen chains run between ``scan_in[15:0]`` and ``scan_out[15:0]`` at the
south-west corner. They shift at 100 MHz on ``scan_clk`` with ``scan_mode``
and ``scan_en`` at 1. ``scan_mode`` must be static, and 0 in functional use,
and ``scan_out`` is low while it is 0. Each chain stays inside one clock tree.
The macros and the four flops of the pclk mux are not in the chains.

==========  ===========================  ======  ==================
chain       clock tree                   count   flops a chain
==========  ===========================  ======  ==================
0           pclk                         1       951
1 to 15     ``clk_core`` with            15      739 (733 in 15)
            ``clk_cfg``
==========  ===========================  ======  ==================

Estimates
---------

The macros have typical views only, derated by 10% at every corner, so every
timing figure with a macro path, and every timing model, is an estimate.
The power and IR-drop figures rest on the macros' estimated power.

Open items
----------

Each item gives its figure from the release run ``clean_c6c07db``.
``signoff/pending`` holds the open rows.

- Sign-off is open on the mutants check alone: the testbench catches 25 of
  the 30 mutants drawn over all modules, against 26, and 20 of 20 in
  control logic. Each of the five survivors changes no output, which a
  proof shows (testbench plan, mutant survivors), but the command's own
  search does not decide them.
- With SDF at SS on the routed netlist the shortest pclk phase at the mux
  output is 0.4965 ns against 500 ps. The RTL and the netlist without delays
  read 0.500 ns.
- The same-rate sweep puts no beat over the egress latency bound, but 24 and
  21 long TLPs run the TX FIFO dry at Gen5 and 11 and 17 at Gen4 (seeds 1
  and 2; run ``own_9235ad6``, on the same RTL), and each is nullified with
  EDB and replayed.
- The start utilization is 54.2% against 53%, from the repairs after
  release 1.7 in a core that is fixed.
- Release 1.7 and earlier carry a fault of the egress path: a TLP that
  starts at fabric DW 1 or 2 on a quiet link keeps its offset, and if the
  crossbar then nullifies it, a later TLP can be dropped from every replay
  (design review, Three packet starts in a replay buffer row). With a
  release 1.7 netlist the crossbar should not nullify a TLP whose STP lies
  at fabric DW 1 or 2. Release 1.7 also carries the faults P1 to P7 (design
  review, Faults found at the ports after release 1.7). Release 1.8 fixes
  all of them.
- Release 1.1 has two faults that release 1.2 fixes in its RTL. A
  ``pipe_link_up`` flap of one pclk cycle during a rate change can end the
  TX FIFO's flush handshake early and hide ``pipe_dl_down`` from the PHY
  (design review, TX FIFO flush after a short Inactive dip); with the release
  1.1 netlist the PHY should either hold ``pipe_link_up`` high for at least
  16 pclk cycles once it rises, or change ``pipe_rate`` only while
  ``pipe_link_up`` is steady. An urgent Ack or Nak during a replay can put a
  seventh word into the TX FIFO after the last cycle with ``fifo_room`` high,
  and a word is overwritten if the reader stands still meanwhile; the partner
  then Naks or times out and the replay recovers (design review, TX FIFO
  overflow by an urgent DLLP during a replay).
- In release 1.4 and earlier a Nak whose replay request reaches the replay
  unit in the last cycle of a replay is lost, and the unacknowledged TLPs go
  out again only when the replay timer expires, so the partner sees the
  replay late. Release 1.5 fixes it.
- Setup at SS has +9.4 ps, after the last ECO stage swapped nine cells to
  SLVT, and hold at FF has +8.0 ps in every mode.
  Flat timing at a top level has read hold inside a block 4 to 6 ps worse
  than the block alone, so the top should still time the block flat.
- The block's static drop on VDD is 1.45% of the 2.5% per rail, 0.20 points
  over the plan's 1.25% share, which leaves the top 1.05% (Power).
- The models keep only the longest path to each output, up to 52.8 ps at SS
  and 18.8 ps at FF later than the shortest (run ``clean_ac17751``), and in
  shift have no AXI arcs.
- The hand-off SDC names its reference pins at SS. At TT and FF they lie a
  few ps from that corner's mean (up to 2.8 ps in run ``clean_622645d``),
  and in shift the reference is found with ``scan_en`` held at 1.
- Every timing view rests on the macros' typical-only models with a 10%
  derate, so the Liberty views and the SPEF-based timing are estimates.
