Chert-DLL integration
=====================

Chert-DLL is hardened as one flat block, ``chert_dll``, with the PHY abutting
its south edge and the crossbar its north edge. The AXI4-Lite register port is
on the west edge, and the management CPU is across the die. The east edge
has no pins. The first synthesis gives a die of 219.24 x 138.24 um (core
217.08 x 136.08 um), about 76,500 placed instances and 20 macros. The outline
moves with the RTL until RTL freeze, and is fixed then. The ports and
registers are specified in the Chert-DLL interface, and the floorplan, clocks
and budgets in the Chert-DLL plan.

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the block's
repository, from the final database, and writes them to
``build/chert_dll/handoff/``. The views are generated and not kept in the
repository. The runs table in ``runs/`` goes to the top with them and
records the run that made them.

===============================  ==================================================================
file                             content
===============================  ==================================================================
``chert_dll.gds``                the routed layout, M1 to M9
``chert_dll.lef``                abstract with the outline, the signal pins, the supply pins on M9,
                                 and every layer that the block uses blocked over the outline
                                 except at the pins
``chert_dll_MODE_CORNER.lib``    timing model for each mode (``gen5``, ``gen4``, ``shift``) at
                                 each corner (SS, TT, FF)
``chert_dll.v``                  the routed netlist, flat, scan chains included, without supply
                                 pins
``chert_dll_power.v``            the same netlist with VDD and VSS on every cell, taps, fill
                                 and decap included
``chert_dll_CORNER.spef``        parasitics of the routed block, one file a corner
``chert_dll_MODE.sdc``           the constraints of each mode as one file
``chert_dll_pins.txt``           every pin with its direction, edge, layer and position
===============================  ==================================================================

- Each timing model is written in an OpenROAD session of its own, with only
  its corner's Liberty loaded. With several corners in one session a
  generated clock's latency mixes them, and the FF model then takes the slow
  clock-to-output times, which hides hold misses at the top.
- The models are written without the SDC's driving cell on the inputs,
  because the timing model counts the clock port's driver into every arc
  and the top adds its own. Port delays and loads are not part of a model.
  The clock ports carry clock tree path arcs, which give the block's
  insertion delay at that corner.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics and only the cells' Liberty differs between corners.
- The netlist without supply pins leaves out taps, fill and decap, which
  have no function. The one with supply pins keeps every cell, as a
  layout-versus-schematic run needs.
- Each SDC holds the mode's file with the common constraints that it
  sources put in place. The port budgets are set by ``at_mean_arrival`` of
  the sign-off command's SDC helper, which is still sourced, so that they
  count from the mean clock arrival at the port registers.
- The pin file lists the pins along each edge, west to east on the north and
  south edges and south to north on the west edge, with positions in um from
  the lower left corner of the die. The supply pins follow as area pins.

The macros have typical views only, derated by 10% at every corner, so every
timing abstract that contains a macro path is an estimate on that account.

Clocks
------

==================  ========  ============  ====================================================
clock               dir       frequency     what the top must provide
==================  ========  ============  ====================================================
``clk_core``        in        1.125 GHz     the switch core clock, at the north centre, shared
                                            with the crossbar
``pclk_g5``         in        1.0 GHz       from the PHY PLL, at the south centre
``pclk_g4``         in        500 MHz       from the same PLL, beside ``pclk_g5``
``scan_clk``        in        100 MHz       test clock, used in shift only
``s_axi_aclk``      out       562.5 MHz     the block's ``clk_cfg``, forwarded
==================  ========  ============  ====================================================

- ``pclk_g5`` and ``pclk_g4`` are asynchronous to ``clk_core`` and to each
  other, and the block makes no assumption about their phase. Both must run
  while ``pipe_rst_n`` is low, during a rate change, and whenever the link is
  in use.
- The fabric budgets (400 ps in and out) hold at the block's pins against
  ``clk_core`` at its port plus the block's mean insertion delay at the port
  registers, which the timing abstracts carry. The top balances the
  crossbar's port registers to the same arrival.
- ``s_axi_aclk`` is a divide-by-two of ``clk_core`` made by a clock gate. It
  runs through every reset and stops only if ``clk_core`` stops. In the first
  cycle of a core reset one of its periods can stretch to three ``clk_core``
  cycles, and a period is never shorter than two.
- The AXI master must clock its side of the interface from ``s_axi_aclk`` as
  it arrives. The 980 ps input and output budgets count from the
  ``s_axi_aclk`` pin, so the wire across the die and the master's own tree
  fall inside them. Each AXI pin is specified for a 10 fF load.
- In shift, ``scan_clk`` drives every scan flop, and ``clk_cfg`` and
  ``s_axi_aclk`` are ``scan_clk`` at the gate, with a 10 ns period. The AXI
  budgets in shift are 30% of that period. The specification bounds
  ``clk_cfg`` at 10 ns in shift, with 300 ps of setup uncertainty.

Resets
------

Every reset is active low and asynchronous at the port, in both assertion and
release, so the top needs no timing relation to any clock. The block
synchronizes each one into every domain that it clears.

===================  ===================================  ===========================================
reset                minimum length                       clocks that must run while it is low
===================  ===================================  ===========================================
``rst_core_n``       32 ``clk_core`` cycles (28.4 ns)     ``clk_core``, and pclk, because it also
                                                          clears the pclk sides of the FIFOs
``pipe_rst_n``       16 ``pclk_g4`` cycles (32 ns)        ``clk_core``, ``pclk_g5`` and ``pclk_g4``
``s_axi_aresetn``    16 ``s_axi_aclk`` cycles (28.4 ns)   ``clk_core``, from which ``s_axi_aclk`` is
                                                          made
===================  ===================================  ===========================================

Each reset acts two to three cycles of its clock after the port falls,
because the synchronizers assert on their own clock, and the ports stop
taking transfers from then on. ``rst_core_n`` and ``pipe_rst_n`` have the
same effect, because the block combines them. Either takes the DLL to Inactive and raises ``pipe_dl_down``,
so the link goes down and both ends restart at sequence number 0. The
counters and registers keep their values, and only ``s_axi_aresetn`` clears
them. The Chert-DLL plan derives the lengths, which cover a rate switch
falling inside a reset.

PHY handshakes
--------------

The PIPE inputs and outputs are timed against the selected pclk at 65% of its
period (650 ps at Gen5, 1.3 ns at Gen4), with 4 fF loads.

- On entry to Inactive the block flushes its transmit path. A TLP half sent
  on the PIPE is cut off with ``pipe_tx_data_valid`` low, and the stream
  restarts with a new data block, as after a reset.
- ``pipe_dl_down`` rises when the DLL enters Inactive. While it is high the
  link training logic must take the link down (``pipe_link_up`` low). It falls
  once the block has seen ``pipe_link_up`` low, and the link may train again
  from then on.
- ``pipe_link_up`` is high once the LTSSM has reached L0 since the link last
  went down, and ``pipe_l0`` is high only while the LTSSM is in L0. While
  ``pipe_l0`` is low the replay and Ack timers hold and no replay starts.
- ``pipe_retrain`` asks for Recovery after a receive framing error, a
  REPLAY_NUM rollover or a write of CONTROL.RETRAIN. It stays high until the
  block has seen ``pipe_l0`` low.
- For ordered-set slots the PHY raises ``pipe_tx_os_req``. The block ends the
  data stream at the next packet boundary with IDL padding and EDS, and raises
  ``pipe_tx_os_gnt`` on the beat after the EDS beat. A 4 KB TLP in flight
  delays the grant by up to about 140 pclk cycles (129 beats of TLP, the rest
  of its block and two gearbox gaps), which the PHY must allow for when it
  schedules SKP ordered sets. The PHY holds ``pipe_tx_os_req`` high through
  Recovery.
- The block drops ``pipe_tx_data_valid`` for one beat after every 16 transmit
  blocks for the PHY's gearbox, and accepts any pattern of receive gaps.

Rate change
~~~~~~~~~~~

A rate change happens in Recovery:

#. The PHY sets ``pipe_l0`` low.
#. With both PHY clocks running, it changes ``pipe_rate`` (1 for Gen5) and
   holds it steady for at least 20 ns. The glitch-free mux takes up to
   10.5 ns to switch, and pclk has no edges in that time.
#. It sets ``pipe_l0`` high once the new rate is in use and the 20 ns have
   passed. ``STATUS`` bits 4 and 5 show the enabled branch.

TLPs in the TX FIFO wait through Recovery, and none is lost, duplicated or
misnumbered.

Crossbar duties
---------------

The fabric ports are timed against ``clk_core`` at 400 ps in and out, with
4 fF loads. The block is built with ``SLOTS`` = 2, so up to two TLPs start in
a fabric beat both ways.

- Ingress can't stall. The crossbar takes every valid beat and drops every TLP
  that ends with ``fab_rx_end_bad``, the forced end included (an end in DW 7
  with ``bad`` and no start).
- The block advertises to the link partner the cumulative credits that the
  crossbar allocates on ``fab_rx_fc_*``. They are read as static while the
  DLL is Inactive, and each change in Active is sent within 64 cycles.
- The block reports the partner's limits on ``fab_tx_fc_*`` (valid while
  ``fab_tx_fc_valid`` is high) and does not check them. The crossbar must
  count the credits that it spends and offer no TLP beyond them. A limit of 0
  from an InitFC means infinite credits.
- The crossbar cuts through to this port only from a port at the same rate,
  and a TLP from any other port is stored whole before it is offered.
  Valid gaps inside a TLP up to the pattern of a same-rate source (0.875
  beats per cycle at Gen5) are ridden out. A TLP that runs the TX FIFO dry is
  nullified, counted in ``TX_UNDERRUN`` and replayed, which costs a round
  trip to the partner. In the unit benches 0.5 to 2% of long TLPs from a
  same-rate source still run dry at Gen5, and none at Gen4.
- The crossbar holds a beat and its fields while ``fab_tx_ready`` is low,
  which can happen in any cycle. It sets ``fab_tx_end_bad`` on the tail of a
  TLP that must be nullified, such as one that was cut through from a port
  whose ingress ended it with ``bad``.
- Only the length is read from the STP DW of an egress TLP. Its sequence
  number, FCRC, FP and LCRC DW are replaced.

If the block is ever built with ``SLOTS`` = 1, the crossbar must also keep
the header credits that it has allocated but not yet received (P, NP and Cpl
together) under 150, or a burst of minimum-size TLPs overflows the RX FIFO.

Power
-----

The block has one supply, VDD and VSS, at 0.70 V nominal and 0.63 V at SS.
Its power pins are the vertical M9 straps (0.64 um wide, a VDD and VSS pair
every 10.8 um, planned), and the top connects to every one of them. M8 and M9
carry power only, and signals route on M1 to M7.

The static drop of the block and that of the chip above it add, so the 2.5%
per rail is shared between the levels. The block takes 1.25% (8.75 mV at
0.70 V), measured with its M9 pins as ideal sources, and the top must bring
the supply to those pins within the other 1.25%. Our estimate of the block's
power is about 64 mW (92 mA) at full load with the cell counts of the first
synthesis, 28 mW of it in the macros at their estimated 2.0 and 1.0 mW each.

Scan
----

Sixteen chains run between ``scan_in[15:0]`` and ``scan_out[15:0]`` at the
south-west corner. They shift at 100 MHz on ``scan_clk`` with ``scan_mode`` and
``scan_en`` at 1. ``scan_mode`` must be static, 0 in functional use, and
``scan_out`` is low while it is 0 (an AND with ``scan_mode`` at each output).
The macros are not in the chains.

==========  ======================  ======  ==================
chains      clock tree              count   flops a chain
==========  ======================  ======  ==================
0 to 14     ``clk_core``, with      15      697 to 703
            ``clk_cfg``
15          pclk                    1       946
==========  ======================  ======  ==================

The figures are from the placement run, 11,485 flops in all. The four flops
of the pclk mux stay out of the chains, because they are clocked by
``pclk_g5`` and ``pclk_g4`` directly.

Not signed off yet
------------------

The block has not been through a sign-off run. The design has been placed
once at SS with ideal clocks, and nothing after placement has run. Every
figure above that is marked planned or estimated stands until the sign-off
run replaces it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - check
     - status
     - figure or cause
   * - testbench on the RTL, twelve runs
     - passes
     - 12 of 12 at the default seeds, line rate 99.28%
   * - ``idle_latency`` at other seeds
     - fails, open
     - fails at 7 of seeds 1 to 12 (2, 3, 5, 6, 7, 8 and 11), each on a TLP
       from a same-rate source that runs dry at Gen5
   * - Murphi models
     - pass
     - ``make -C model``, skip markers not yet covered
   * - rate-change pulse check
     - passes on RTL
     - shortest pclk phase 500 ps, routed netlist not run
   * - setup, ``gen5`` and ``gen4``
     - placement only
     - WNS +0.2 and +0.4 ps, TNS 0, ideal clocks, macros estimated
   * - setup, ``shift``
     - open
     - ``clk_cfg`` is ``scan_clk`` (10 ns) at its gate, and the locked bound
       of 1.7778 ns can't hold, also in the early run
   * - hold, every mode
     - not run
     - ideal clocks only so far
   * - clock tree: insertion, skew, slew
     - not run
     -
   * - port budgets and port-register arrival
     - not run
     -
   * - routing and antennas
     - not run
     -
   * - DRC and LVS
     - not run
     - the grid's via pitch has not been checked either
   * - static IR drop, VDD and VSS
     - not run
     - estimate 1.04% at the register-file row
   * - power
     - not run
     - estimate about 64 mW
   * - gate-level simulation of the testbench
     - not run
     - no routed netlist
   * - equivalence
     - not run
     -
   * - coverage
     - not run
     -
   * - mutants
     - no result
     - the run without mutants fails ``replay`` on the RTL as Yosys reads it
   * - scan shift simulation through every chain
     - not run
     -
   * - four-state simulation after reset
     - not run
     -
