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
