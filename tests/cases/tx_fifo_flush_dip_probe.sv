// The TX FIFO flush state with dllp and the link state crossings of chert_dll.
module tx_fifo_flush_dip_probe (
  input  logic       clk_core,
  input  logic       pclk,
  input  logic       pipe_link_up,
  input  logic       pipe_l0,
  input  logic       mx_valid,
  input  logic       rd_en,
  output logic       dl_inactive,
  output logic       dl_down,
  output logic       pipe_dl_down,
  output logic       link_up_pclk,
  output logic [1:0] dl_state,
  output logic [2:0] down_hold,
  output logic       link_low_seen,
  output logic [1:0] link_stage,      // clk_core copies of link_up_pclk
  output logic       down_first,      // pclk copy of dl_down
  output logic [1:0] echo_stage,      // clk_core copies of pipe_dl_down
  output logic       fifo_room,
  output logic [1:0] rd_avail,
  output logic       rd_flush,
  output logic       flush_req,
  output logic       wr_take,
  output logic       flushing,
  output logic [5:0] wr_count,
  output logic [5:0] rd_count,
  output logic [5:0] wr_gray,
  output logic [5:0] wr_copy_first,
  output logic [5:0] wr_copy,
  output logic [5:0] rd_gray,
  output logic [5:0] rd_gray_next,
  output logic [5:0] rd_copy_first,
  output logic [5:0] rd_copy,
  output logic       flush_first,
  output logic       ack_first,
  output logic       flush_ack,
  output logic       flush_seen
);

  // LINK STATE CROSSINGS
  logic l0_pclk;
  logic link_up_core;
  logic l0_core;
  logic retrain;
  logic pipe_retrain;

  always_ff @(posedge pclk) begin
    link_up_pclk <= pipe_link_up;
    l0_pclk      <= pipe_l0;
  end

  sync_bit #(.WIDTH(2)) u_sync_link_state (
    .clk (clk_core),
    .d   ({link_up_pclk, l0_pclk}),
    .q   ({link_up_core, l0_core})
  );

  sync_bit #(.WIDTH(2)) u_sync_link_requests (
    .clk (pclk),
    .d   ({dl_down, retrain}),
    .q   ({pipe_dl_down, pipe_retrain})
  );

  logic dl_down_seen;

  sync_bit #(.WIDTH(1)) u_sync_down_echo (
    .clk (clk_core),
    .d   (pipe_dl_down),
    .q   (dl_down_seen)
  );

  // DLLP WITH NO TRAFFIC
  // Only the link state reaches Inactive, so every DLLP and TLP input is tied off.
  dllp u_dllp (
    .clk                (clk_core),
    .rst_n              (1'b1),
    .link_up_core       (link_up_core),
    .l0_core            (l0_core),
    .pclk_ticks         (2'd0),
    .dl_state           (dl_state),
    .dl_inactive        (dl_inactive),
    .dl_down            (dl_down),
    .dl_down_seen       (dl_down_seen),
    .retrain            (retrain),
    .rxp_dllp_valid     ('0),
    .rxp_dllp_data      ('0),
    .rxp_bad_dllp       ('0),
    .rxp_framing_err    (1'b0),
    .rxc_end            ('0),
    .rxc_ok             ('0),
    .rxc_dup            ('0),
    .rxc_ahead          ('0),
    .rxc_lcrc_err       ('0),
    .rxc_null           ('0),
    .rxc_next_rcv_seq   ('0),
    .dtx_valid          (),
    .dtx_data           (),
    .dtx_urgent         (),
    .dtx_ready          (1'b0),
    .st_next_tx_seq     ('0),
    .replay_busy        (1'b0),
    .ack_valid          (),
    .ack_seq            (),
    .replay_start       (),
    .nak_scheduled      (),
    .replay_num         (),
    .cfg_ack_limit      (16'd64),
    .cfg_replay_limit   (16'd384),
    .cfg_retrain        (1'b0),
    .fab_rx_fc_ph       ('0),
    .fab_rx_fc_pd       ('0),
    .fab_rx_fc_nph      ('0),
    .fab_rx_fc_npd      ('0),
    .fab_rx_fc_cplh     ('0),
    .fab_rx_fc_cpld     ('0),
    .fab_tx_fc_valid    (),
    .fab_tx_fc_ph       (),
    .fab_tx_fc_pd       (),
    .fab_tx_fc_nph      (),
    .fab_tx_fc_npd      (),
    .fab_tx_fc_cplh     (),
    .fab_tx_fc_cpld     (),
    .ev_rx_bad_dllp     (),
    .ev_rx_nak          (),
    .ev_tx_nak          (),
    .ev_replay          (),
    .ev_replay_timeout  (),
    .ev_replay_rollover ()
  );

  assign down_hold     = u_dllp.down_hold;
  assign link_low_seen = u_dllp.link_low_seen;
  assign link_stage    = {u_sync_link_state.stage[1][1], u_sync_link_state.stage[0][1]};
  assign down_first    = u_sync_link_requests.stage[0][1];
  assign echo_stage    = {u_sync_down_echo.stage[1], u_sync_down_echo.stage[0]};

  // TX FIFO
  tx_fifo_probe u_fifo (
    .clk_core      (clk_core),
    .core_rst_n    (1'b1),
    .pclk          (pclk),
    .pclk_rst_n    (1'b1),
    .dl_inactive   (dl_inactive),
    .mx_valid      (mx_valid),
    .rd_en         (rd_en),
    .fifo_room     (fifo_room),
    .rd_avail      (rd_avail),
    .rd_flush      (rd_flush),
    .flush_req     (flush_req),
    .wr_take       (wr_take),
    .flushing      (flushing),
    .wr_count      (wr_count),
    .rd_count      (rd_count),
    .wr_gray       (wr_gray),
    .wr_copy_first (wr_copy_first),
    .wr_copy       (wr_copy),
    .rd_gray       (rd_gray),
    .rd_gray_next  (rd_gray_next),
    .rd_copy_first (rd_copy_first),
    .rd_copy       (rd_copy),
    .flush_first   (flush_first),
    .ack_first     (ack_first),
    .flush_ack     (flush_ack),
    .flush_seen    (flush_seen)
  );

endmodule
