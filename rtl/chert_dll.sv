// Data link layer of one PCIe Gen5 x8 switch port, cut-through both ways.
module chert_dll #(
  parameter int SLOTS = 2
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         pclk_g5,
  input  logic         pclk_g4,
  input  logic         rst_core_n,
  input  logic         pipe_rst_n,
  input  logic         s_axi_aresetn,
  output logic         s_axi_aclk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // PIPE
  input  logic [255:0] pipe_rx_data,
  input  logic         pipe_rx_data_valid,
  input  logic         pipe_rx_start_block,
  input  logic [1:0]   pipe_rx_sync_header,
  output logic [255:0] pipe_tx_data,
  output logic         pipe_tx_data_valid,
  output logic         pipe_tx_start_block,
  output logic [1:0]   pipe_tx_sync_header,
  input  logic         pipe_tx_os_req,
  output logic         pipe_tx_os_gnt,
  input  logic         pipe_rate,
  input  logic         pipe_link_up,
  input  logic         pipe_l0,
  output logic         pipe_dl_down,
  output logic         pipe_retrain,

  // FABRIC INGRESS
  output logic         fab_rx_valid,
  output logic [255:0] fab_rx_data,
  output logic [1:0]   fab_rx_start,
  output logic [5:0]   fab_rx_start_dw,
  output logic [1:0]   fab_rx_end,
  output logic [5:0]   fab_rx_end_dw,
  output logic [1:0]   fab_rx_end_bad,
  input  logic [7:0]   fab_rx_fc_ph,
  input  logic [11:0]  fab_rx_fc_pd,
  input  logic [7:0]   fab_rx_fc_nph,
  input  logic [11:0]  fab_rx_fc_npd,
  input  logic [7:0]   fab_rx_fc_cplh,
  input  logic [11:0]  fab_rx_fc_cpld,

  // FABRIC EGRESS
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_start,
  input  logic [5:0]   fab_tx_start_dw,
  input  logic [1:0]   fab_tx_end,
  input  logic [5:0]   fab_tx_end_dw,
  input  logic [1:0]   fab_tx_end_bad,
  output logic         fab_tx_fc_valid,
  output logic [7:0]   fab_tx_fc_ph,
  output logic [11:0]  fab_tx_fc_pd,
  output logic [7:0]   fab_tx_fc_nph,
  output logic [11:0]  fab_tx_fc_npd,
  output logic [7:0]   fab_tx_fc_cplh,
  output logic [11:0]  fab_tx_fc_cpld,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // CLOCKS
  logic clk_core_tree;
  logic pclk_muxed;
  logic pclk;
  logic clk_cfg;
  logic cfg_enable;
  logic g5_enabled;                     // pclk_g5 domain
  logic g4_enabled;                     // pclk_g4 domain
  logic core_rst_n;
  logic pclk_rst_n;
  logic cfg_rst_n;

  clk_mux_scan u_clk_core_scan (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_tree)
  );

  clk_pclk_mux u_clk_pclk_mux (
    .pclk_g5    (pclk_g5),
    .pclk_g4    (pclk_g4),
    .pipe_rate  (pipe_rate),
    .pclk       (pclk_muxed),
    .g5_enabled (g5_enabled),
    .g4_enabled (g4_enabled)
  );

  clk_mux_scan u_clk_pclk_scan (
    .clk       (pclk_muxed),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk)
  );

  clk_cfg_gate u_clk_cfg_gate (
    .clk        (clk_core_tree),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .cfg_enable (cfg_enable),
    .clk_cfg    (clk_cfg)
  );

  assign s_axi_aclk = clk_cfg;

  // RESETS
  logic link_rst_n;

  assign link_rst_n = rst_core_n & pipe_rst_n;

  sync_rst u_rst_core (
    .clk       (clk_core_tree),
    .rst_n_in  (link_rst_n),
    .rst_n_out (core_rst_n)
  );

  sync_rst u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (link_rst_n),
    .rst_n_out (pclk_rst_n)
  );

  sync_rst u_rst_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (s_axi_aresetn),
    .rst_n_out (cfg_rst_n)
  );

  // LINK STATE INTO CLK_CORE
  logic link_up_pclk;
  logic l0_pclk;
  logic link_up_core;
  logic l0_core;

  always_ff @(posedge pclk) begin
    link_up_pclk <= pipe_link_up;
    l0_pclk      <= pipe_l0;
  end

  sync_bit #(.WIDTH(2)) u_sync_link_state (
    .clk (clk_core_tree),
    .d   ({link_up_pclk, l0_pclk}),
    .q   ({link_up_core, l0_core})
  );

  // PCLK TICKS
  // A two-bit Gray count of pclk cycles crosses into clk_core, and the core
  // side takes the difference. The count stops with pclk, so the timers hold
  // while the mux has no branch enabled.
  logic [1:0] tick_gray;
  logic [1:0] tick_gray_core;
  logic [1:0] tick_binary;
  logic [1:0] tick_previous;
  logic [1:0] pclk_ticks;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      tick_gray <= 2'b00;
    end else begin
      tick_gray <= {tick_gray[0], ~tick_gray[1]};
    end
  end

  sync_bit #(.WIDTH(2)) u_sync_ticks (
    .clk (clk_core_tree),
    .d   (tick_gray),
    .q   (tick_gray_core)
  );

  assign tick_binary = {tick_gray_core[1], tick_gray_core[1] ^ tick_gray_core[0]};

  always_ff @(posedge clk_core_tree) begin
    tick_previous <= tick_binary;
    pclk_ticks    <= tick_binary - tick_previous;
  end

  // MUX BRANCH STATUS
  logic branch_g5;
  logic branch_g4;
  logic branch_enabled;

  sync_bit u_sync_branch_g5 (
    .clk (clk_core_tree),
    .d   (g5_enabled),
    .q   (branch_g5)
  );

  sync_bit u_sync_branch_g4 (
    .clk (clk_core_tree),
    .d   (g4_enabled),
    .q   (branch_g4)
  );

  assign branch_enabled = branch_g5 | branch_g4;

  // LINK REQUESTS INTO PCLK
  logic dl_down;
  logic retrain;

  sync_bit #(.WIDTH(2)) u_sync_link_requests (
    .clk (pclk),
    .d   ({dl_down, retrain}),
    .q   ({pipe_dl_down, pipe_retrain})
  );

  logic dl_down_seen;

  sync_bit #(.WIDTH(1)) u_sync_down_echo (
    .clk (clk_core_tree),
    .d   (pipe_dl_down),
    .q   (dl_down_seen)
  );

  // SCAN
  // Chains are stitched after synthesis, and until then the outputs stay low.
  assign scan_out = '0;

  // UNIT SIGNALS
  logic         rx_fifo_wr_en;
  logic [275:0] rx_fifo_wr_data;
  logic         rx_fifo_full;
  logic         rx_fifo_rd_stall;
  logic         rx_fifo_rd_valid;
  logic [275:0] rx_fifo_rd_data;
  logic         rxp_valid;
  logic [255:0] rxp_data;
  logic [7:0]   rxp_first;
  logic [7:0]   rxp_last;
  logic [7:0]   rxp_end;
  logic [7:0]   rxp_edb;
  logic         rxp_cut;
  logic [3:0]   rxp_dllp_valid;
  logic [127:0] rxp_dllp_data;
  logic [2:0]   rxp_bad_dllp;
  logic         rxp_framing_err;
  logic [1:0]   rxc_end;
  logic [1:0]   rxc_ok;
  logic [1:0]   rxc_dup;
  logic [1:0]   rxc_ahead;
  logic [1:0]   rxc_lcrc_err;
  logic [1:0]   rxc_null;
  logic [11:0]  rxc_next_rcv_seq;
  logic [1:0]   dl_state;
  logic         dl_inactive;
  logic         replay_busy;
  logic         replay_active;
  logic         rb_room;
  logic         tx_fifo_room;
  logic         tx_fifo_low;
  logic         tx_fifo_short;
  logic         gen_slot_req;
  logic         gen_slot_room;
  logic         gen_slot_strict;
  logic         gen_slot_take;
  logic         gen_busy;
  logic         gen_valid;
  logic [255:0] gen_data;
  logic [15:0]  gen_kind;
  logic [1:0]   gen_age;
  logic [7:0]   gen_lcov;
  logic [7:0]   gen_crc;
  logic [7:0]   gen_bad;
  logic [8:0]   gen_row;
  logic [7:0]   gen_skip;
  logic [3:0]   gen_dllp;
  logic [1:0]   gen_crc_end;
  logic [63:0]  gen_crc_value;
  logic [11:0]  st_next_tx_seq;
  logic [1:0]   ev_tx_nullified;
  logic         rp_valid;
  logic [255:0] rp_data;
  logic [15:0]  rp_kind;
  logic         rp_slot_req;
  logic         dtx_valid;
  logic [63:0]  dtx_data;
  logic         dtx_urgent;
  logic         dtx_fc_due;
  logic         dtx_ready;
  logic         mx_valid;
  logic [255:0] mx_data;
  logic [19:0]  mx_mark;
  logic         rw_valid;
  logic [255:0] rw_data;
  logic [15:0]  rw_kind;
  logic [7:0]   rw_bad;
  logic [7:0]   rw_skip;
  logic [8:0]   rw_row;
  logic         ev_tx_underrun;
  logic         tx_fifo_rd_en;
  logic [1:0]   tx_fifo_rd_avail;
  logic [255:0] tx_fifo_rd_data;
  logic [19:0]  tx_fifo_rd_mark;
  logic         tx_fifo_rd_underrun;
  logic         tx_fifo_rd_flush;
  logic [11:0]  st_ackd_seq;
  logic         ack_valid;
  logic [11:0]  ack_seq;
  logic         replay_start;
  logic         nak_scheduled;
  logic [1:0]   replay_num;
  logic [15:0]  cfg_ack_limit;
  logic [15:0]  cfg_replay_limit;
  logic         cfg_retrain;
  logic [2:0]   ev_rx_bad_dllp;
  logic [2:0]   ev_rx_nak;
  logic         ev_tx_nak;
  logic         ev_replay;
  logic         ev_replay_timeout;
  logic         ev_replay_rollover;

  // INGRESS

  pipe_rx u_pipe_rx (
    .clk                 (pclk),
    .rst_n               (pclk_rst_n),
    .scan_en             (scan_en),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_l0             (pipe_l0),
    .fifo_wr_en          (rx_fifo_wr_en),
    .fifo_wr_data        (rx_fifo_wr_data),
    .fifo_full           (rx_fifo_full)
  );

  rx_fifo u_rx_fifo (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .wr_en      (rx_fifo_wr_en),
    .wr_data    (rx_fifo_wr_data),
    .wr_full    (rx_fifo_full),
    .clk_core   (clk_core_tree),
    .core_rst_n (core_rst_n),
    .rd_stall   (rx_fifo_rd_stall),
    .rd_valid   (rx_fifo_rd_valid),
    .rd_data    (rx_fifo_rd_data)
  );

  rx_parse #(.SLOTS(SLOTS)) u_rx_parse (
    .clk             (clk_core_tree),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_valid        (rx_fifo_rd_valid),
    .rd_data         (rx_fifo_rd_data),
    .rd_stall        (rx_fifo_rd_stall),
    .rxp_valid       (rxp_valid),
    .rxp_data        (rxp_data),
    .rxp_first       (rxp_first),
    .rxp_last        (rxp_last),
    .rxp_end         (rxp_end),
    .rxp_edb         (rxp_edb),
    .rxp_cut         (rxp_cut),
    .rxp_dllp_valid  (rxp_dllp_valid),
    .rxp_dllp_data   (rxp_dllp_data),
    .rxp_bad_dllp    (rxp_bad_dllp),
    .rxp_framing_err (rxp_framing_err)
  );

  rx_check #(.SLOTS(SLOTS)) u_rx_check (
    .clk              (clk_core_tree),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dl_state         (dl_state),
    .rxp_valid        (rxp_valid),
    .rxp_data         (rxp_data),
    .rxp_first        (rxp_first),
    .rxp_last         (rxp_last),
    .rxp_end          (rxp_end),
    .rxp_edb          (rxp_edb),
    .rxp_cut          (rxp_cut),
    .rxc_end          (rxc_end),
    .rxc_ok           (rxc_ok),
    .rxc_dup          (rxc_dup),
    .rxc_ahead        (rxc_ahead),
    .rxc_lcrc_err     (rxc_lcrc_err),
    .rxc_null         (rxc_null),
    .rxc_next_rcv_seq (rxc_next_rcv_seq),
    .fab_rx_valid     (fab_rx_valid),
    .fab_rx_data      (fab_rx_data),
    .fab_rx_start     (fab_rx_start),
    .fab_rx_start_dw  (fab_rx_start_dw),
    .fab_rx_end       (fab_rx_end),
    .fab_rx_end_dw    (fab_rx_end_dw),
    .fab_rx_end_bad   (fab_rx_end_bad)
  );

  // EGRESS

  tx_gen #(.SLOTS(SLOTS)) u_tx_gen (
    .clk             (clk_core_tree),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_start    (fab_tx_start),
    .fab_tx_start_dw (fab_tx_start_dw),
    .fab_tx_end      (fab_tx_end),
    .fab_tx_end_dw   (fab_tx_end_dw),
    .fab_tx_end_bad  (fab_tx_end_bad),
    .dl_state        (dl_state),
    .dl_inactive     (dl_inactive),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room),
    .fifo_room       (tx_fifo_room),
    .fifo_low        (tx_fifo_low),
    .fifo_short      (tx_fifo_short),
    .slot_req        (gen_slot_req),
    .slot_room       (gen_slot_room),
    .slot_strict     (gen_slot_strict),
    .slot_take       (gen_slot_take),
    .gen_busy        (gen_busy),
    .gen_valid       (gen_valid),
    .gen_data        (gen_data),
    .gen_kind        (gen_kind),
    .gen_age         (gen_age),
    .gen_lcov        (gen_lcov),
    .gen_crc         (gen_crc),
    .gen_bad         (gen_bad),
    .gen_row         (gen_row),
    .gen_skip        (gen_skip),
    .gen_dllp        (gen_dllp),
    .gen_crc_end     (gen_crc_end),
    .gen_crc_value   (gen_crc_value),
    .st_next_tx_seq  (st_next_tx_seq),
    .ev_tx_nullified (ev_tx_nullified)
  );

  tx_mux u_tx_mux (
    .clk           (clk_core_tree),
    .rst_n         (core_rst_n),
    .dl_inactive   (dl_inactive),
    .gen_valid     (gen_valid),
    .gen_data      (gen_data),
    .gen_kind      (gen_kind),
    .gen_age       (gen_age),
    .gen_lcov      (gen_lcov),
    .gen_crc       (gen_crc),
    .gen_bad       (gen_bad),
    .gen_row       (gen_row),
    .gen_skip      (gen_skip),
    .gen_dllp      (gen_dllp),
    .gen_crc_end   (gen_crc_end),
    .gen_crc_value (gen_crc_value),
    .gen_slot_req  (gen_slot_req),
    .gen_slot_room (gen_slot_room),
    .gen_slot_strict (gen_slot_strict),
    .gen_slot_take (gen_slot_take),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_slot_req   (rp_slot_req),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
    .dtx_fc_due    (dtx_fc_due),
    .dtx_ready     (dtx_ready),
    .fifo_room     (tx_fifo_room),
    .fifo_low      (tx_fifo_low),
    .mx_valid      (mx_valid),
    .mx_data       (mx_data),
    .mx_mark       (mx_mark),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row)
  );

  tx_fifo u_tx_fifo (
    .clk_core       (clk_core_tree),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .scan_en        (scan_en),
    .dl_inactive    (dl_inactive),
    .mx_valid       (mx_valid),
    .mx_data        (mx_data),
    .mx_mark        (mx_mark),
    .fifo_room      (tx_fifo_room),
    .fifo_low       (tx_fifo_low),
    .fifo_short     (tx_fifo_short),
    .ev_tx_underrun (ev_tx_underrun),
    .rd_en          (tx_fifo_rd_en),
    .rd_avail       (tx_fifo_rd_avail),
    .rd_data        (tx_fifo_rd_data),
    .rd_mark        (tx_fifo_rd_mark),
    .rd_underrun    (tx_fifo_rd_underrun),
    .rd_flush       (tx_fifo_rd_flush)
  );

  pipe_tx u_pipe_tx (
    .pclk                (pclk),
    .rst_n               (pclk_rst_n),
    .scan_en             (scan_en),
    .flush               (tx_fifo_rd_flush),
    .rd_en               (tx_fifo_rd_en),
    .rd_avail            (tx_fifo_rd_avail),
    .rd_data             (tx_fifo_rd_data),
    .rd_mark             (tx_fifo_rd_mark),
    .rd_underrun         (tx_fifo_rd_underrun),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_os_req      (pipe_tx_os_req),
    .pipe_tx_os_gnt      (pipe_tx_os_gnt)
  );

  // DATA LINK CONTROL

  dllp u_dllp (
    .clk                (clk_core_tree),
    .rst_n              (core_rst_n),
    .link_up_core       (link_up_core),
    .l0_core            (l0_core),
    .pclk_ticks         (pclk_ticks),
    .dl_state           (dl_state),
    .dl_inactive        (dl_inactive),
    .dl_down            (dl_down),
    .dl_down_seen       (dl_down_seen),
    .retrain            (retrain),
    .rxp_dllp_valid     (rxp_dllp_valid),
    .rxp_dllp_data      (rxp_dllp_data),
    .rxp_bad_dllp       (rxp_bad_dllp),
    .rxp_framing_err    (rxp_framing_err),
    .rxc_end            (rxc_end),
    .rxc_ok             (rxc_ok),
    .rxc_dup            (rxc_dup),
    .rxc_ahead          (rxc_ahead),
    .rxc_lcrc_err       (rxc_lcrc_err),
    .rxc_null           (rxc_null),
    .rxc_next_rcv_seq   (rxc_next_rcv_seq),
    .dtx_valid          (dtx_valid),
    .dtx_data           (dtx_data),
    .dtx_urgent         (dtx_urgent),
    .dtx_fc_due         (dtx_fc_due),
    .dtx_ready          (dtx_ready),
    .st_next_tx_seq     (st_next_tx_seq),
    .replay_busy        (replay_busy),
    .ack_valid          (ack_valid),
    .ack_seq            (ack_seq),
    .replay_start       (replay_start),
    .nak_scheduled      (nak_scheduled),
    .replay_num         (replay_num),
    .cfg_ack_limit      (cfg_ack_limit),
    .cfg_replay_limit   (cfg_replay_limit),
    .cfg_retrain        (cfg_retrain),
    .fab_rx_fc_ph       (fab_rx_fc_ph),
    .fab_rx_fc_pd       (fab_rx_fc_pd),
    .fab_rx_fc_nph      (fab_rx_fc_nph),
    .fab_rx_fc_npd      (fab_rx_fc_npd),
    .fab_rx_fc_cplh     (fab_rx_fc_cplh),
    .fab_rx_fc_cpld     (fab_rx_fc_cpld),
    .fab_tx_fc_valid    (fab_tx_fc_valid),
    .fab_tx_fc_ph       (fab_tx_fc_ph),
    .fab_tx_fc_pd       (fab_tx_fc_pd),
    .fab_tx_fc_nph      (fab_tx_fc_nph),
    .fab_tx_fc_npd      (fab_tx_fc_npd),
    .fab_tx_fc_cplh     (fab_tx_fc_cplh),
    .fab_tx_fc_cpld     (fab_tx_fc_cpld),
    .ev_rx_bad_dllp     (ev_rx_bad_dllp),
    .ev_rx_nak          (ev_rx_nak),
    .ev_tx_nak          (ev_tx_nak),
    .ev_replay          (ev_replay),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_replay_rollover (ev_replay_rollover)
  );

  // REPLAY BUFFER
  // dllp checks the range and progress of every Ack and Nak itself, because
  // it counts each one out of range in a beat and decides the replay in the
  // same cycle, so the replay unit's own flags are left open.
  replay u_replay (
    .clk           (clk_core_tree),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dl_inactive   (dl_inactive),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row),
    .gen_busy      (gen_busy),
    .rb_room       (rb_room),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .replay_start  (replay_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .ack_progress  (),
    .ack_bad       (),
    .unacked       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .replay_busy   (replay_busy),
    .st_ackd_seq   (st_ackd_seq),
    .fifo_room     (tx_fifo_room),
    .rp_slot_req   (rp_slot_req),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind)
  );

  // REGISTERS
  regs u_regs (
    .clk_cfg            (clk_cfg),
    .rst_n              (cfg_rst_n),
    .clk_core           (clk_core_tree),
    .cfg_enable         (cfg_enable),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_ack_limit      (cfg_ack_limit),
    .cfg_replay_limit   (cfg_replay_limit),
    .cfg_retrain        (cfg_retrain),
    .dl_state           (dl_state),
    .link_up_core       (link_up_core),
    .l0_core            (l0_core),
    .branch_g5          (branch_g5),
    .branch_enabled     (branch_enabled),
    .nak_scheduled      (nak_scheduled),
    .replay_busy        (replay_busy),
    .replay_num         (replay_num),
    .dl_down            (dl_down),
    .st_next_tx_seq     (st_next_tx_seq),
    .st_ackd_seq        (st_ackd_seq),
    .rxc_next_rcv_seq   (rxc_next_rcv_seq),
    .ev_rx_lcrc_err     (rxc_lcrc_err),
    .ev_rx_seq_err      (rxc_ahead),
    .ev_rx_dup          (rxc_dup),
    .ev_rx_nullified    (rxc_null),
    .ev_rx_bad_dllp     (ev_rx_bad_dllp),
    .ev_rx_framing_err  (rxp_framing_err),
    .ev_rx_nak          (ev_rx_nak),
    .ev_tx_nak          (ev_tx_nak),
    .ev_replay          (ev_replay),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_replay_rollover (ev_replay_rollover),
    .ev_tx_underrun     (ev_tx_underrun),
    .ev_tx_nullified    (ev_tx_nullified)
  );

endmodule
