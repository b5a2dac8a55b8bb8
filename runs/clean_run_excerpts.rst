Clean run report excerpts
=========================

Excerpts from the clean run of record (stages by 42375dc, 2236903 and
ab0438c; see the Second pass record), copied from its reports.

Sign-off verdict
----------------

::

    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  crossings    15 of 15 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 414 s
    FAIL  electrical   0 of 19 items passed, 414 s
    FAIL  slack        39 of 54 items passed, 416 s
    PASS  corners      14 of 14 items passed, 416 s
    PASS  coverage     7 of 7 items passed, 423 s
    PASS  grid         7 of 7 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 647 s
    PASS  macros       11 of 11 items passed, 668 s
    PASS  power        5 of 5 items passed, 732 s
    PASS  bench        18 of 18 items passed, 737 s
    PASS  ir           2 of 2 items passed, 934 s
    FAIL  routing      5 of 6 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  exceptions   3 of 3 items passed, 1478 s
    PASS  constrained  26 of 26 items passed, 1478 s
    FAIL  clocks       15 of 30 items passed, 1478 s
    OPEN  sdc          34 of 35 items passed, 1480 s
    PASS  goals        2 of 2 items passed, 0 s

    SIGNOFF FAIL chert_dll (not signed off): 22 passed; failed: routing, slack, clocks, electrical; open: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst endpoints, gen5 at SS (flow report on the extracted layout)
-----------------------------------------------------------------

::

    wns -302.8 ps
    tns -41818.9 ps
    hold -122.0 ps
    wns clk_core -302.8 ps
    wns pclk_g5 609.6 ps
    wns pclk_g4 1681.5 ps
    wns pclk -250.4 ps
    wns clk_cfg 34.8 ps
    wns s_axi_aclk 486.7 ps
    slack      start_unit     end_unit       levels  endpoint
    -302.8     u_replay       u_replay           13  u_replay.r_next[16]$_SDFF_PN1_/D
    -283.4     u_replay       u_replay           14  u_replay.r_next[18]$_SDFF_PN1_/D
    -271.8     u_replay       u_replay           14  u_replay.r_next[17]$_SDFF_PN1_/D
    -258.8     u_replay       u_replay           16  u_replay.r_acked[2]$_DFF_P_/D
    -250.4     u_tx_fifo      u_pipe_tx          18  u_pipe_tx.read_wait[3]$_DFF_P_/D
    -247.2     u_tx_fifo      u_pipe_tx          18  u_pipe_tx.read_wait[2]$_DFF_P_/D
    -245.9     u_tx_fifo      u_pipe_tx          17  u_pipe_tx.read_wait[0]$_DFF_P_/D
    -244.4     u_tx_fifo      u_pipe_tx          17  u_pipe_tx.read_wait[1]$_DFF_P_/D
    -230.8     u_replay       u_replay           20  u_replay.r_acked[6]$_DFF_P_/D
    -225.6     u_replay       u_replay           15  u_replay.r_next[15]$_SDFF_PN1_/D
    -218.1     u_replay       u_replay           21  u_replay.r_acked[7]$_DFF_P_/D
    -192.2     u_replay       u_replay           15  u_replay.r_next[19]$_SDFF_PN1_/D

Worst endpoints, gen4 at SS (flow report on the extracted layout)
-----------------------------------------------------------------

::

    wns -302.8 ps
    tns -36030.0 ps
    hold -122.0 ps
    wns clk_core -302.8 ps
    wns pclk_g5 716.5 ps
    wns pclk_g4 1580.6 ps
    wns pclk 155.8 ps
    wns clk_cfg 34.8 ps
    wns s_axi_aclk 486.7 ps
    slack      start_unit     end_unit       levels  endpoint
    -302.8     u_replay       u_replay           13  u_replay.r_next[16]$_SDFF_PN1_/D
    -283.4     u_replay       u_replay           14  u_replay.r_next[18]$_SDFF_PN1_/D
    -271.8     u_replay       u_replay           14  u_replay.r_next[17]$_SDFF_PN1_/D
    -258.8     u_replay       u_replay           16  u_replay.r_acked[2]$_DFF_P_/D
    -230.8     u_replay       u_replay           20  u_replay.r_acked[6]$_DFF_P_/D
    -225.6     u_replay       u_replay           15  u_replay.r_next[15]$_SDFF_PN1_/D
    -218.1     u_replay       u_replay           21  u_replay.r_acked[7]$_DFF_P_/D
    -192.2     u_replay       u_replay           15  u_replay.r_next[19]$_SDFF_PN1_/D
    -178.5     u_replay       u_replay           14  u_replay.r_next[26]$_SDFF_PN1_/D
    -176.8     u_replay       u_replay           11  u_replay.r_next[31]$_SDFF_PN1_/D
    -176.1     u_replay       u_replay           11  u_replay.r_next[13]$_SDFF_PN1_/D
    -172.4     u_replay       u_replay           14  u_replay.r_next[27]$_SDFF_PN1_/D

Worst endpoints, shift at SS (flow report on the extracted layout)
------------------------------------------------------------------

::

    wns 84.9 ps
    tns 0.0 ps
    hold -285.0 ps
    wns pclk_g5 609.6 ps
    wns pclk_g4 1580.6 ps
    wns scan_clk 6281.6 ps
    wns clk_cfg 5990.4 ps
    wns s_axi_aclk 6442.3 ps
    slack      start_unit     end_unit       levels  endpoint
    84.9       top            u_clk_pclk_mux      5  u_clk_pclk_mux.g4_request$_DFF_P_/D
    183.2      top            u_sync_branch_g5      2  u_sync_branch_g5.stage[0]$_DFF_P_/D
    227.9      top            u_clk_pclk_mux      1  u_clk_pclk_mux.g5_request$_DFF_P_/D
    249.2      top            u_sync_branch_g4      1  u_sync_branch_g4.stage[0]$_DFF_P_/D
    257.3      top            u_rst_core          2  u_rst_core.stage[0]$_DFF_P_/D
    264.1      top            u_rst_pclk          2  u_rst_pclk.stage[0]$_DFF_P_/D
    429.3      top            u_rst_cfg           0  u_rst_cfg.stage[0]$_DFF_P_/D
    609.6      top            u_clk_pclk_mux      2  u_clk_pclk_mux.u_gate_g5.u_icg/ENA
    716.5      u_clk_pclk_mux top                 3  g5_enabled$_DFF_P_/D
    1580.6     top            u_clk_pclk_mux      2  u_clk_pclk_mux.u_gate_g4.u_icg/ENA
    1681.5     u_clk_pclk_mux top                 3  g4_enabled$_DFF_P_/D
    5990.4     top            top                12  s_axi_rdata[2]$_SDFFE_PN0P_/D
    5997.6     top            top                11  s_axi_rdata[3]$_SDFFE_PN0P_/D

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              588965        299545           50.86%             1 /  0 /  1
    M3              816482        432097           52.92%             0 /  0 /  0
    M4              630642        222216           35.24%             1 /  0 / 10
    M5              638585        170351           26.68%             0 /  0 /  0
    M6              495985        139626           28.15%             1 /  0 /  6
    M7              496168         59424           11.98%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3666827       1323259           36.09%             3 /  0 / 17
    [INFO GRT-0303] Global routing runtime = 00:04:35

Own clock check at SS
---------------------

::

    clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
    clk_core  clk_core  10391     37.1     77.0      287.0      552.3      265.4  350, 80
      earliest u_rx_parse.b_data[209]$_DFF_P_/CLK, latest u_tx_fifo.g_rf[1].u_rf.wdata[45]$_DFF_P_/CLK
    pclk      pclk_g5     956     41.4    124.3      233.9      519.1      285.2  350, 80
      earliest u_tx_fifo.g_rf[0].u_rf.u_macro/rclk, latest u_tx_fifo.g_rf[5].u_rf.u_macro/rclk
    clk_cfg   clk_core    349     37.1    311.0      406.5      411.1        4.6  420, 80
      earliest u_regs.counter[11][0]$_DFF_P_/CLK, latest u_regs.counter[4][15]$_DFF_P_/CLK
    FAIL insertion: clk_core reaches u_tx_fifo.g_rf[1].u_rf.wdata[45]$_DFF_P_/CLK at 552.3 ps, over 350 ps
    FAIL skew: clk_core arrivals spread over 265.4 ps, over 80 ps
    FAIL insertion: pclk reaches u_tx_fifo.g_rf[5].u_rf.u_macro/rclk at 519.1 ps, over 350 ps
    FAIL skew: pclk arrivals spread over 285.2 ps, over 80 ps


Clean run of ac17751
====================

Excerpts from ``clean_ac17751`` (record Uninterrupted clean run), copied
from its reports.

Sign-off verdict
----------------

::

    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  grid         7 of 7 items passed, 302 s
    PASS  crossings    15 of 15 items passed, 503 s
    FAIL  electrical   9 of 20 items passed, 552 s
    PASS  parasitics   3 of 3 items passed, 552 s
    PASS  corners      14 of 14 items passed, 554 s
    OPEN  slack        42 of 54 items passed, 556 s
    PASS  power        5 of 5 items passed, 621 s
    PASS  bench        18 of 18 items passed, 646 s
    PASS  macros       11 of 11 items passed, 646 s
    PASS  coverage     7 of 7 items passed, 701 s
    PASS  ir           2 of 2 items passed, 830 s
    PASS  rtl          6 of 6 items passed, 964 s
    OPEN  routing      5 of 6 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1210 s
    PASS  exceptions   3 of 3 items passed, 1427 s
    FAIL  clocks       27 of 32 items passed, 1428 s
    PASS  constrained  26 of 26 items passed, 1428 s
    OPEN  sdc          34 of 35 items passed, 1430 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL chert_dll (not signed off): 22 passed; failed: clocks, electrical; open: routing, slack, sdc; not applicable: lock, frozen, antenna, rebu

Worst endpoints, gen5 at SS (flow report on the extracted layout)
-----------------------------------------------------------------

::

    wns -46.3 ps
    tns -310.1 ps
    hold -21.4 ps
    wns clk_core -10.1 ps
    wns pclk_g5 614.9 ps
    wns pclk_g4 1598.4 ps
    wns pclk -46.3 ps
    wns clk_cfg 27.5 ps
    wns s_axi_aclk 483.3 ps
    slack      start_unit     end_unit       levels  endpoint
    -46.3      u_tx_fifo      top                21  pipe_tx_data[90]$_SDFF_PN0_/D
    -31.6      top            top                 1  pipe_tx_data[155]
    -30.4      top            top                 1  pipe_tx_data[168]
    -29.3      top            top                 1  pipe_tx_data[204]
    -21.9      top            top                 1  pipe_tx_data[147]
    -18.4      top            top                 1  pipe_tx_data[161]
    -16.1      top            top                 1  pipe_tx_data[146]
    -15.1      top            top                 1  pipe_tx_data[162]
    -14.9      top            top                 1  pipe_tx_data[187]
    -13.8      top            top                 1  pipe_tx_data[219]
    -10.1      u_tx_gen       u_tx_gen           12  u_tx_gen.u_lcrc.s1_sum_carry[9]$_DFF_P_/D
    -9.6       top            top                 1  pipe_tx_data[75]

Worst endpoints, gen4 at SS (flow report on the extracted layout)
-----------------------------------------------------------------

::

    wns -10.1 ps
    tns -34.5 ps
    hold -21.4 ps
    wns clk_core -10.1 ps
    wns pclk_g5 643.6 ps
    wns pclk_g4 1546.6 ps
    wns pclk 288.4 ps
    wns clk_cfg 27.5 ps
    wns s_axi_aclk 483.3 ps
    slack      start_unit     end_unit       levels  endpoint
    -10.1      u_tx_gen       u_tx_gen           12  u_tx_gen.u_lcrc.s1_sum_carry[9]$_DFF_P_/D
    -7.7       u_tx_gen       u_tx_gen           12  u_tx_gen.u_lcrc.s1_sum_high[27]$_DFF_P_/D
    -7.0       top            u_tx_gen           12  u_tx_gen.em_data[41]$_DFF_P_/D
    -3.8       u_tx_gen       u_tx_gen           12  u_tx_gen.u_lcrc.s1_sum_carry[17]$_DFF_P_/D
    -2.3       u_replay       u_replay           23  u_replay.c_rem[9]$_SDFFE_PP0P_/D
    -1.7       u_tx_gen       u_tx_gen           11  u_tx_gen.u_lcrc.s1_sum_carry[15]$_DFF_P_/D
    -1.6       u_replay       u_replay           15  u_replay.r_acked[2]$_DFF_P_/D
    -0.4       top            u_rx_check         12  u_rx_check.u_lcrc.s1_sum_high[1]$_DFF_P_/D
    -0.0       u_tx_gen       u_tx_gen           17  u_tx_gen.em_kind[11]$_DFF_P_/D
    1.4        u_tx_gen       top                13  gen_crc_value[21]$_DFF_P_/D
    1.6        top            u_rx_check         12  u_rx_check.u_lcrc.s1_sum_high[20]$_DFF_P_/D
    1.9        top            u_rx_check         12  u_rx_check.u_lcrc.s1_sum_carry[3]$_DFF_P_/D

Worst endpoints, shift at SS (flow report on the extracted layout)
------------------------------------------------------------------

The flow's shift report reads hold -237.9 ps where sign-off reads -48.6 ps
on the same layout; the cause of that difference was not traced.

::

    wns 41.3 ps
    tns 0.0 ps
    hold -237.9 ps
    wns pclk_g5 614.9 ps
    wns pclk_g4 1546.6 ps
    wns scan_clk 6219.3 ps
    wns clk_cfg 5983.1 ps
    wns s_axi_aclk 6438.9 ps
    slack      start_unit     end_unit       levels  endpoint
    41.3       top            u_clk_pclk_mux      6  u_clk_pclk_mux.g4_request$_DFF_P_/D
    131.7      top            u_clk_pclk_mux      2  u_clk_pclk_mux.g5_request$_DFF_P_/D
    134.5      top            u_sync_branch_g5      3  u_sync_branch_g5.stage[0]$_DFF_P_/D
    163.8      top            u_sync_branch_g4      3  u_sync_branch_g4.stage[0]$_DFF_P_/D
    284.3      top            u_rst_core          2  u_rst_core.stage[0]$_DFF_P_/D
    286.7      top            u_rst_pclk          2  u_rst_pclk.stage[0]$_DFF_P_/D
    439.7      top            u_rst_cfg           0  u_rst_cfg.stage[0]$_DFF_P_/D
    614.9      top            u_clk_pclk_mux      3  u_clk_pclk_mux.u_gate_g5.u_icg/ENA
    643.6      u_clk_pclk_mux top                 3  g5_enabled$_DFF_P_/D
    1546.6     top            u_clk_pclk_mux      4  u_clk_pclk_mux.u_gate_g4.u_icg/ENA
    1598.4     u_clk_pclk_mux top                 3  g4_enabled$_DFF_P_/D
    5983.1     top            top                14  s_axi_rdata[1]$_SDFFE_PN0P_/D
    5991.0     top            top                13  s_axi_rdata[3]$_SDFFE_PN0P_/D

Own clock check at SS
---------------------

::

    clock     from      sinks  port_ps  root_ps   earliest     latest    skew_ps  limits
    clk_core  clk_core  10391     21.8     56.8      231.6      365.0      133.4  350, 80
      earliest u_replay.g_ram[4].u_ram.u_macro/clk, latest u_rx_fifo.g_bank[3].u_rf.u_macro/rclk
    pclk      pclk_g5     956     14.3     93.1      202.1      355.8      153.7  350, 80
      earliest u_tx_fifo.g_rf[0].u_rf.u_macro/rclk, latest u_tx_fifo.g_rf[5].u_rf.u_macro/rclk
    clk_cfg   clk_core    349     21.8    289.3      382.7      393.5       10.7  420, 80
      earliest u_regs.counter[0][4]$_DFF_P_/CLK, latest cfg_ack_limit[6]$_SDFFE_PN1P_/CLK
    FAIL insertion: clk_core reaches u_rx_fifo.g_bank[3].u_rf.u_macro/rclk at 365.0 ps, over 350 ps
    FAIL skew: clk_core arrivals spread over 133.4 ps, over 80 ps
    FAIL insertion: pclk reaches u_tx_fifo.g_rf[5].u_rf.u_macro/rclk at 355.8 ps, over 350 ps
    FAIL skew: pclk arrivals spread over 153.7 ps, over 80 ps
