// DLLP receive and transmit, data link state, Ack and Nak scheduling, replay timer.
module dllp (
  input  logic         clk,
  input  logic         rst_n,

  // LINK STATE
  input  logic         link_up_core,
  input  logic         l0_core,
  input  logic [1:0]   pclk_ticks,
  output logic [1:0]   dl_state,
  output logic         dl_inactive,
  output logic         dl_down,
  input  logic         dl_down_seen,   // pipe_dl_down back in clk_core
  output logic         retrain,

  // RECEIVED DLLPS
  input  logic [3:0]   rxp_dllp_valid,
  input  logic [127:0] rxp_dllp_data,
  input  logic [2:0]   rxp_bad_dllp,
  input  logic         rxp_framing_err,

  // RECEIVED TLPS
  input  logic [1:0]   rxc_end,
  input  logic [1:0]   rxc_ok,
  input  logic [1:0]   rxc_dup,
  input  logic [1:0]   rxc_ahead,
  input  logic [1:0]   rxc_lcrc_err,
  input  logic [1:0]   rxc_null,
  input  logic [11:0]  rxc_next_rcv_seq,

  // DLLP TRANSMIT
  output logic         dtx_valid,
  output logic [63:0]  dtx_data,
  output logic         dtx_urgent,
  output logic         dtx_fc_due,         // an UpdateFC type is past its 64 cycles
  input  logic         dtx_ready,

  // REPLAY CONTROL
  input  logic [11:0]  st_next_tx_seq,
  input  logic         replay_busy,
  output logic         ack_valid,
  output logic [11:0]  ack_seq,
  output logic         replay_start,
  output logic         nak_scheduled,
  output logic [1:0]   replay_num,

  // CONFIGURATION
  input  logic [15:0]  cfg_ack_limit,
  input  logic [15:0]  cfg_replay_limit,
  input  logic         cfg_retrain,

  // FLOW CONTROL
  input  logic [7:0]   fab_rx_fc_ph,
  input  logic [11:0]  fab_rx_fc_pd,
  input  logic [7:0]   fab_rx_fc_nph,
  input  logic [11:0]  fab_rx_fc_npd,
  input  logic [7:0]   fab_rx_fc_cplh,
  input  logic [11:0]  fab_rx_fc_cpld,
  output logic         fab_tx_fc_valid,
  output logic [7:0]   fab_tx_fc_ph,
  output logic [11:0]  fab_tx_fc_pd,
  output logic [7:0]   fab_tx_fc_nph,
  output logic [11:0]  fab_tx_fc_npd,
  output logic [7:0]   fab_tx_fc_cplh,
  output logic [11:0]  fab_tx_fc_cpld,

  // EVENTS
  output logic [2:0]   ev_rx_bad_dllp,
  output logic [2:0]   ev_rx_nak,
  output logic         ev_tx_nak,
  output logic         ev_replay,
  output logic         ev_replay_timeout,
  output logic         ev_replay_rollover
);

  localparam logic [1:0] DL_INACTIVE = 2'd0;
  localparam logic [1:0] DL_INIT1    = 2'd1;
  localparam logic [1:0] DL_INIT2    = 2'd2;
  localparam logic [1:0] DL_ACTIVE   = 2'd3;

  // DLLP type codes in D0
  localparam logic [7:0] TYPE_ACK = 8'h00;
  localparam logic [7:0] TYPE_NAK = 8'h10;
  localparam logic [1:0] CLASS_INITFC1  = 2'b01;
  localparam logic [1:0] CLASS_UPDATEFC = 2'b10;
  localparam logic [1:0] CLASS_INITFC2  = 2'b11;

  // Kind of the DLLP on dtx
  localparam logic [1:0] SEND_NAK = 2'd0;
  localparam logic [1:0] SEND_ACK = 2'd1;
  localparam logic [1:0] SEND_FC  = 2'd2;

  // dl_down and retrain stay high at least this long, so that the pclk
  // synchronizer sees them at Gen4 too.
  localparam int REQUEST_HOLD = 8;

  logic active;
  logic init;

  assign active      = dl_state == DL_ACTIVE;
  assign init        = dl_state == DL_INIT1 || dl_state == DL_INIT2;
  assign dl_inactive = dl_state == DL_INACTIVE;

  // FLOW CONTROL INPUT REGISTERS
  logic [7:0]  alloc_hdr  [3];
  logic [11:0] alloc_data [3];

  always_ff @(posedge clk) begin
    alloc_hdr[0]  <= fab_rx_fc_ph;
    alloc_data[0] <= fab_rx_fc_pd;
    alloc_hdr[1]  <= fab_rx_fc_nph;
    alloc_data[1] <= fab_rx_fc_npd;
    alloc_hdr[2]  <= fab_rx_fc_cplh;
    alloc_data[2] <= fab_rx_fc_cpld;
  end

  // RECEIVED DLLP DECODE
  logic [3:0]  rx_ack;
  logic [3:0]  rx_nak;
  logic [3:0]  rx_fc;
  logic [1:0]  rx_class [4];
  logic [1:0]  rx_type  [4];
  logic [11:0] rx_seq   [4];
  logic [7:0]  rx_hdr   [4];
  logic [11:0] rx_data  [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rx_ack[k]   = rxp_dllp_valid[k] && rxp_dllp_data[32*k +: 8] == TYPE_ACK;
      rx_nak[k]   = rxp_dllp_valid[k] && rxp_dllp_data[32*k +: 8] == TYPE_NAK;
      rx_fc[k]    = rxp_dllp_valid[k] && rxp_dllp_data[32*k+6 +: 2] != 2'b00
                    && rxp_dllp_data[32*k+4 +: 2] != 2'b11 && rxp_dllp_data[32*k +: 4] == 4'h0;
      rx_class[k] = rxp_dllp_data[32*k+6 +: 2];
      rx_type[k]  = rxp_dllp_data[32*k+4 +: 2];
      rx_seq[k]   = {rxp_dllp_data[32*k+16 +: 4], rxp_dllp_data[32*k+24 +: 8]};
      rx_hdr[k]   = {rxp_dllp_data[32*k+8 +: 6], rxp_dllp_data[32*k+22 +: 2]};
      rx_data[k]  = {rxp_dllp_data[32*k+16 +: 4], rxp_dllp_data[32*k+24 +: 8]};
    end
  end

  // PARTNER FLOW CONTROL
  // InitFC1 and InitFC2 set the partner's limits in Init1, and UpdateFC
  // moves them in Init2 and Active.
  logic [2:0] init_seen;
  logic [2:0] init_seen_next;
  logic       init2_exit;
  logic [7:0] limit_hdr  [3];
  logic [11:0] limit_data [3];

  always_comb begin
    init_seen_next = init_seen;
    init2_exit     = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (rx_fc[k] && rx_class[k] != CLASS_UPDATEFC) begin
        init_seen_next[rx_type[k]] = 1'b1;
      end
      if (rx_fc[k] && rx_class[k] != CLASS_INITFC1) begin
        init2_exit = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (rxc_end[k] && (rxc_ok[k] || rxc_dup[k] || rxc_ahead[k])) begin
        init2_exit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      for (int t = 0; t < 3; t++) begin
        limit_hdr[t]  <= '0;
        limit_data[t] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (rx_fc[k] && ((dl_state == DL_INIT1 && rx_class[k] != CLASS_UPDATEFC) ||
                         (dl_state != DL_INIT1 && rx_class[k] == CLASS_UPDATEFC))) begin
          limit_hdr[rx_type[k]]  <= rx_hdr[k];
          limit_data[rx_type[k]] <= rx_data[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_fc_valid <= 1'b0;
    end else begin
      fab_tx_fc_valid <= active && link_up_core;
    end
  end

  assign fab_tx_fc_ph   = limit_hdr[0];
  assign fab_tx_fc_pd   = limit_data[0];
  assign fab_tx_fc_nph  = limit_hdr[1];
  assign fab_tx_fc_npd  = limit_data[1];
  assign fab_tx_fc_cplh = limit_hdr[2];
  assign fab_tx_fc_cpld = limit_data[2];

  // DATA LINK STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up_core) begin
      dl_state  <= DL_INACTIVE;
      init_seen <= '0;
    end else begin
      case (dl_state)
        DL_INACTIVE: begin
          init_seen <= '0;
          if (!dl_down) begin
            dl_state <= DL_INIT1;
          end
        end
        DL_INIT1: begin
          init_seen <= init_seen_next;
          if (&init_seen_next) begin
            dl_state <= DL_INIT2;
          end
        end
        DL_INIT2: begin
          if (init2_exit) begin
            dl_state <= DL_ACTIVE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // LINK DOWN REQUEST
  // pipe_dl_down rises on entry to Inactive and falls only after
  // pipe_link_up has been seen low, so the partner's DLL restarts too. It
  // also waits for its own pclk copy to come back, because pclk can stop
  // for longer than REQUEST_HOLD during a rate change.
  logic       leaving_link;
  logic [2:0] down_hold;
  logic       link_low_seen;

  assign leaving_link = !link_up_core && !dl_inactive;

  always_ff @(posedge clk) begin
    if (!rst_n || leaving_link) begin
      dl_down       <= 1'b1;
      down_hold     <= '0;
      link_low_seen <= 1'b0;
    end else if (dl_down) begin
      if (down_hold != 3'(REQUEST_HOLD - 1)) begin
        down_hold <= down_hold + 3'd1;
      end
      if (!link_up_core) begin
        link_low_seen <= 1'b1;
      end
      if (down_hold == 3'(REQUEST_HOLD - 1) && (link_low_seen || !link_up_core) && dl_down_seen) begin
        dl_down <= 1'b0;
      end
    end
  end

  // RECEIVED ACK AND NAK
  // Acks and Naks are registered once before the merge. The range from
  // ACKD_SEQ to NEXT_TRANSMIT_SEQ - 1 is tested as three plain compares that
  // run side by side, and the one against NEXT_TRANSMIT_SEQ - 1 is made in the
  // input register already.
  logic [3:0]  acknak_in;
  logic [3:0]  acknak_in_nak;
  logic [3:0]  acknak_in_below;                  // AckNak_Seq <= NEXT_TRANSMIT_SEQ - 1
  logic [11:0] acknak_in_seq [4];
  logic [11:0] acknak_in_top;                    // NEXT_TRANSMIT_SEQ - 1
  logic [11:0] transmit_top;
  logic [2:0]  bad_dllp_in;
  logic [2:0]  naks_received;

  assign transmit_top = st_next_tx_seq - 12'd1;

  always_comb begin
    naks_received = '0;
    for (int k = 0; k < 4; k++) begin
      if (active && rx_nak[k]) begin
        naks_received = naks_received + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      acknak_in <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        acknak_in[k] <= active && (rx_ack[k] || rx_nak[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      acknak_in_nak[k]   <= rx_nak[k];
      acknak_in_seq[k]   <= rx_seq[k];
      acknak_in_below[k] <= rx_seq[k] <= transmit_top;
    end
    acknak_in_top <= transmit_top;
    bad_dllp_in   <= rxp_bad_dllp;
  end

  // ACK AND NAK MERGE
  // The last Ack or Nak in range of a beat is passed on. The range wraps
  // when ACKD_SEQ is above NEXT_TRANSMIT_SEQ - 1.
  logic [11:0] ackd_seq;
  logic        range_wraps;
  logic [3:0]  in_range;
  logic        acknak_take;
  logic        acknak_nak;
  logic        acknak_ahead;
  logic [11:0] acknak_seq;
  logic [2:0]  out_of_range;

  assign range_wraps = ackd_seq > acknak_in_top;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (range_wraps) begin
        in_range[k] = acknak_in_seq[k] >= ackd_seq || acknak_in_below[k];
      end else begin
        in_range[k] = acknak_in_seq[k] >= ackd_seq && acknak_in_below[k];
      end
    end
  end

  always_comb begin
    acknak_take  = 1'b0;
    acknak_nak   = 1'b0;
    acknak_ahead = 1'b0;
    acknak_seq   = ackd_seq;
    out_of_range = '0;
    for (int k = 0; k < 4; k++) begin
      if (acknak_in[k]) begin
        if (in_range[k]) begin
          acknak_take  = 1'b1;
          acknak_ahead = acknak_in_seq[k] != ackd_seq;
          acknak_seq   = acknak_in_seq[k];
          if (acknak_in_nak[k]) begin
            acknak_nak = 1'b1;
          end
        end else begin
          out_of_range = out_of_range + 3'd1;
        end
      end
    end
  end

  // MERGE RESULT
  logic       progress;
  logic       nak_taken;
  logic [2:0] out_of_range_count;
  logic [2:0] bad_dllp_count;

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      ackd_seq           <= 12'hFFF;
      ack_valid          <= 1'b0;
      ack_seq            <= 12'hFFF;
      progress           <= 1'b0;
      nak_taken          <= 1'b0;
      out_of_range_count <= '0;
    end else begin
      if (acknak_take) begin
        ackd_seq <= acknak_seq;
      end
      ack_valid          <= acknak_take;
      ack_seq            <= acknak_seq;
      progress           <= acknak_ahead;
      nak_taken          <= acknak_nak;
      out_of_range_count <= out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    bad_dllp_count <= bad_dllp_in;
  end

  // REPLAY TIMER
  // The replay decisions act a cycle after the merge, on the registered
  // ACKD_SEQ, so an Ack is still taken before a timeout of the same cycle.
  logic        unacked;
  logic [15:0] replay_timer;
  logic [16:0] replay_timer_sum;
  logic        replay_request;
  logic        request_from_timer;
  logic        rollover_pending;
  logic        timer_expired;

  assign unacked          = ackd_seq + 12'd1 != st_next_tx_seq;
  assign replay_timer_sum = 17'(replay_timer) + 17'(pclk_ticks);
  assign timer_expired    = active && l0_core && unacked && !progress && !replay_request
                            && !replay_busy && replay_timer >= cfg_replay_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !active || !unacked || progress || replay_request || replay_busy || timer_expired) begin
      replay_timer <= '0;
    end else if (l0_core) begin
      replay_timer <= replay_timer_sum[16] ? 16'hFFFF : replay_timer_sum[15:0];
    end
  end

  // REPLAY START AND REPLAY_NUM
  // A request waits for pipe_l0 and for a retrain request to fall. When
  // REPLAY_NUM would roll over, the replay is deferred past the Recovery that
  // the rollover asks for and then starts without stepping REPLAY_NUM.
  logic       start_ready;
  logic [1:0] replay_num_base;
  logic       rollover;

  assign start_ready     = replay_request && active && l0_core && !retrain;
  assign replay_num_base = progress ? 2'd0 : replay_num;
  assign rollover        = start_ready && unacked && !rollover_pending && replay_num_base == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      replay_request     <= 1'b0;
      request_from_timer <= 1'b0;
      rollover_pending   <= 1'b0;
      replay_num         <= '0;
      replay_start       <= 1'b0;
      ev_replay_timeout  <= 1'b0;
    end else begin
      replay_start      <= 1'b0;
      ev_replay_timeout <= 1'b0;
      replay_num        <= replay_num_base;
      if (start_ready) begin
        if (!unacked) begin
          replay_request     <= 1'b0;
          request_from_timer <= 1'b0;
          rollover_pending   <= 1'b0;
        end else if (rollover_pending) begin
          rollover_pending   <= 1'b0;
          replay_request     <= 1'b0;
          request_from_timer <= 1'b0;
          replay_start       <= 1'b1;
          ev_replay_timeout  <= request_from_timer;
        end else if (rollover) begin
          replay_num       <= 2'd0;
          rollover_pending <= 1'b1;
        end else begin
          replay_num         <= replay_num_base + 2'd1;
          replay_request     <= 1'b0;
          request_from_timer <= 1'b0;
          replay_start       <= 1'b1;
          ev_replay_timeout  <= request_from_timer;
        end
      end
      if (nak_taken && unacked) begin
        replay_request <= 1'b1;
      end
      if (timer_expired) begin
        replay_request     <= 1'b1;
        request_from_timer <= 1'b1;
      end
    end
  end

  assign ev_replay = replay_start;

  // RETRAIN REQUEST
  logic       retrain_set;
  logic [2:0] retrain_hold;
  logic       l0_low_seen;

  assign retrain_set = rxp_framing_err || cfg_retrain || rollover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain      <= 1'b0;
      retrain_hold <= '0;
      l0_low_seen  <= 1'b0;
    end else if (retrain_set) begin
      retrain      <= 1'b1;
      retrain_hold <= '0;
      l0_low_seen  <= 1'b0;
    end else if (retrain) begin
      if (retrain_hold != 3'(REQUEST_HOLD - 1)) begin
        retrain_hold <= retrain_hold + 3'd1;
      end
      if (!l0_core) begin
        l0_low_seen <= 1'b1;
      end
      if (retrain_hold == 3'(REQUEST_HOLD - 1) && (l0_low_seen || !l0_core)) begin
        retrain <= 1'b0;
      end
    end
  end

  // RECEIVED TLP OUTCOMES
  // The outcomes and NEXT_RCV_SEQ are registered first, so that the Ack and
  // Nak contents and their CRC-16 are ready in the cycle that chooses them.
  logic [1:0]  tlp_end;
  logic [1:0]  tlp_ok;
  logic [1:0]  tlp_dup;
  logic [1:0]  tlp_nak;
  logic [11:0] ack_value;                        // NEXT_RCV_SEQ - 1
  logic [11:0] ack_value_in;
  logic        ack_value_moved;                  // ack_value differs from sent_seq
  logic [31:0] ack_bytes_in;
  logic [31:0] nak_bytes_in;
  logic [15:0] ack_crc_in;
  logic [15:0] nak_crc_in;
  logic [15:0] ack_crc;
  logic [15:0] nak_crc;

  assign ack_value_in = rxc_next_rcv_seq - 12'd1;
  assign ack_bytes_in = {ack_value_in[7:0], 4'h0, ack_value_in[11:8], 8'h00, TYPE_ACK};
  assign nak_bytes_in = {ack_value_in[7:0], 4'h0, ack_value_in[11:8], 8'h00, TYPE_NAK};

  dllp_crc16 u_crc_ack (
    .data (ack_bytes_in),
    .crc  (ack_crc_in)
  );

  dllp_crc16 u_crc_nak (
    .data (nak_bytes_in),
    .crc  (nak_crc_in)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      tlp_end <= '0;
    end else begin
      tlp_end <= rxc_end & ~rxc_null;
    end
  end

  always_ff @(posedge clk) begin
    tlp_ok    <= rxc_ok;
    tlp_dup   <= rxc_dup;
    tlp_nak   <= rxc_lcrc_err | rxc_ahead;
    ack_value       <= ack_value_in;
    ack_value_moved <= ack_value_in != ack_value;
    ack_crc   <= ack_crc_in;
    nak_crc   <= nak_crc_in;
  end

  // NAK AND ACK SCHEDULING
  // Slots are taken in DW order. A duplicate asks for an Ack at once, and that
  // Ack leaves even while NAK_SCHEDULED is set. It moves the partner's ACKD_SEQ
  // up to NEXT_RCV_SEQ - 1 after a lost Nak without restarting its replay.
  logic        taken;
  logic [1:0]  sent_kind;
  logic [1:0]  sent_fc_type;
  logic [11:0] sent_seq;
  logic        nak_due;
  logic        ack_now;
  logic        nak_scheduled_next;
  logic        nak_due_next;
  logic        ack_now_next;

  assign taken = dtx_valid && dtx_ready;

  always_comb begin
    nak_scheduled_next = nak_scheduled;
    nak_due_next       = nak_due;
    ack_now_next       = ack_now;
    if (taken && sent_kind == SEND_NAK) begin
      nak_due_next = 1'b0;
    end
    if (taken && sent_kind == SEND_ACK) begin
      ack_now_next = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      if (tlp_end[k]) begin
        if (tlp_nak[k]) begin
          if (!nak_scheduled_next) begin
            nak_scheduled_next = 1'b1;
            nak_due_next       = 1'b1;
          end
        end else if (tlp_ok[k]) begin
          nak_scheduled_next = 1'b0;
          nak_due_next       = 1'b0;
        end else if (tlp_dup[k]) begin
          ack_now_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      nak_scheduled <= 1'b0;
      nak_due       <= 1'b0;
      ack_now       <= 1'b0;
    end else begin
      nak_scheduled <= nak_scheduled_next;
      nak_due       <= nak_due_next;
      ack_now       <= ack_now_next;
    end
  end

  // ACK LATENCY TIMER
  // acked_seq is the sequence number that the last Ack or Nak sent carried.
  // The timer runs from the first TLP accepted after it. Its limit compare is
  // registered, which makes every Ack one cycle later. sent_seq is always the
  // ack_value of the cycle before, so their compare is made a cycle early.
  // ack_late still belongs to the Ack taken in the cycle of ack_sent, so it is
  // ignored there. ack_value can move in that cycle, beyond the value that
  // the taken Ack carries, and the wait for it then counts from that cycle, as
  // it would without the take.
  logic [11:0] acked_seq;
  logic [11:0] acked_seq_next;
  logic        ack_sent;
  logic        ack_owed;
  logic        ack_late;
  logic [15:0] ack_timer;
  logic [16:0] ack_timer_sum;
  logic        ack_due_next;
  logic        ack_allowed;                      // a latency Ack waits while NAK_SCHEDULED is set

  assign ack_sent       = taken && sent_kind != SEND_FC;
  assign acked_seq_next = ack_sent ? sent_seq : acked_seq;
  assign ack_owed       = ack_sent ? ack_value_moved : ack_value != acked_seq;
  assign ack_timer_sum  = 17'(ack_timer) + 17'(pclk_ticks);
  assign ack_due_next   = (ack_owed && ack_late && !ack_sent) || ack_now_next;
  assign ack_allowed    = ack_now_next || !nak_scheduled_next;

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      acked_seq <= 12'hFFF;
      ack_timer <= '0;
      ack_late  <= 1'b0;
    end else begin
      acked_seq <= acked_seq_next;
      ack_late  <= ack_owed && !ack_sent && ack_timer >= cfg_ack_limit;
      if (!ack_owed) begin
        ack_timer <= '0;
      end else if (ack_sent) begin
        ack_timer <= l0_core ? 16'(pclk_ticks) : '0;
      end else if (l0_core) begin
        ack_timer <= ack_timer_sum[16] ? 16'hFFFF : ack_timer_sum[15:0];
      end
    end
  end

  // INITFC SCHEDULE
  // In Init1 and Init2 the three InitFCs go back to back, and the group
  // repeats every 64 cycles. A new group starts one cycle after a state
  // change, once the flow-control DLLPs carry the new class.
  // While l0_core is low the timer holds and no InitFC is offered, because
  // DLLPs taken then wait in the TX FIFO and leave in a burst after Recovery.
  // A group whose state changed meanwhile is dropped, and the new state's
  // group starts once l0_core is high.
  logic [5:0] init_timer;
  logic [1:0] init_index;
  logic [1:0] init_index_next;
  logic       init_restart;
  logic [1:0] state_seen;
  logic [1:0] group_state;                       // state of the group being sent

  assign init_restart = !init || (l0_core && (state_seen != group_state || init_timer == 6'd63));

  always_comb begin
    init_index_next = init_index;
    if (taken && sent_kind == SEND_FC && init_index != 2'd3) begin
      init_index_next = init_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_timer  <= '0;
      init_index  <= '0;
      state_seen  <= DL_INACTIVE;
      group_state <= DL_INACTIVE;
    end else begin
      state_seen <= dl_state;
      if (init_restart) begin
        init_timer  <= '0;
        init_index  <= '0;
        group_state <= state_seen;
      end else begin
        if (l0_core) begin
          init_timer <= init_timer + 6'd1;
        end
        init_index <= init_index_next;
      end
    end
  end

  // FLOW CONTROL DLLPS
  // Each type keeps its DLLP and CRC-16 ready, built from the credits and the
  // state of the cycle before. A flow-control DLLP is offered only while the
  // state equals that copy, so its class is never stale.
  logic [1:0]  fc_class_in;
  logic [31:0] fc_bytes_in [3];
  logic [15:0] fc_crc_in   [3];
  logic [31:0] fc_bytes    [3];
  logic [15:0] fc_crc      [3];
  logic        fc_current;

  assign fc_class_in = active ? CLASS_UPDATEFC : (dl_state == DL_INIT1 ? CLASS_INITFC1 : CLASS_INITFC2);
  assign fc_current  = dl_state == state_seen;

  for (genvar t = 0; t < 3; t++) begin : g_fc
    assign fc_bytes_in[t] = {alloc_data[t][7:0], alloc_hdr[t][1:0], 2'b00, alloc_data[t][11:8],
                             2'b00, alloc_hdr[t][7:2], fc_class_in, 2'(t), 4'h0};

    dllp_crc16 u_crc_fc (
      .data (fc_bytes_in[t]),
      .crc  (fc_crc_in[t])
    );

    always_ff @(posedge clk) begin
      fc_bytes[t] <= fc_bytes_in[t];
      fc_crc[t]   <= fc_crc_in[t];
    end
  end

  // UPDATEFC SCHEDULE
  // One UpdateFC of each type follows the entry to Active, so a partner
  // still in Init2 gets there without waiting for a TLP. An InitFC2 still on
  // dtx in the first Active cycle can be taken there, and it must neither
  // clear update_force nor count as the values sent, so only a take of class
  // UpdateFC does.
  logic [7:0]  ready_hdr  [3];
  logic [11:0] ready_data [3];
  logic [7:0]  sent_hdr   [3];
  logic [11:0] sent_data  [3];
  logic [2:0]  update_force;
  logic [2:0]  update_due;
  logic        update_taken;

  assign update_taken = taken && sent_kind == SEND_FC && dtx_data[23:22] == CLASS_UPDATEFC;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      ready_hdr[t]  = {fc_bytes[t][13:8], fc_bytes[t][23:22]};
      ready_data[t] = {fc_bytes[t][19:16], fc_bytes[t][31:24]};
      update_due[t] = update_force[t] || ready_hdr[t] != sent_hdr[t] || ready_data[t] != sent_data[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      update_force <= 3'b111;
      for (int t = 0; t < 3; t++) begin
        sent_hdr[t]  <= ready_hdr[t];
        sent_data[t] <= ready_data[t];
      end
    end else if (update_taken) begin
      update_force[sent_fc_type] <= 1'b0;
      sent_hdr[sent_fc_type]     <= {dtx_data[29:24], dtx_data[39:38]};
      sent_data[sent_fc_type]    <= {dtx_data[35:32], dtx_data[47:40]};
    end
  end

  // UPDATEFC DEADLINE
  // A type falls due 64 cycles after its values first differ from the ones
  // sent, and from then on no new TLP may pass the UpdateFCs on dtx. A credit
  // change reaches the compare two cycles after the port, and the flag reaches
  // tx_mux one cycle after the compare, so the limit is 61. A change that
  // arrives while its type is taken restarts the age one cycle late, and the
  // flag is then on time.
  localparam logic [5:0] UPDATE_LIMIT = 6'd61;

  logic [5:0] update_age [3];
  logic [2:0] update_late;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      for (int t = 0; t < 3; t++) begin
        update_age[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 3; t++) begin
        if (!update_due[t] || (update_taken && sent_fc_type == 2'(t))) begin
          update_age[t] <= '0;
        end else if (update_age[t] != UPDATE_LIMIT) begin
          update_age[t] <= update_age[t] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      update_late[t] = update_due[t] && update_age[t] == UPDATE_LIMIT;
    end
  end

  // UPDATEFC TURNS
  // Due types take turns in the order P, NP, Cpl, starting after the type of
  // the last UpdateFC taken, so a due UpdateFC waits for at most two others
  // however often another type's credits change. The turn after a take in
  // this cycle is found beside the turn without one, and update_taken only
  // picks between them, which keeps dtx_ready off the priority logic.
  function automatic logic [1:0] next_type(input logic [1:0] fc_type);
    return fc_type == 2'd2 ? 2'd0 : fc_type + 2'd1;
  endfunction

  logic [1:0] update_last;                       // type of the last UpdateFC taken
  logic [1:0] kept_first;
  logic [1:0] kept_second;
  logic       kept_valid;
  logic [1:0] kept_type;
  logic [1:0] taken_first;
  logic [1:0] taken_second;
  logic       taken_valid;
  logic [1:0] taken_type;
  logic       turn_valid;
  logic [1:0] turn_type;
  logic       late_other;                        // a due type other than the one taken now

  assign kept_first   = next_type(update_last);
  assign kept_second  = next_type(kept_first);
  assign taken_first  = next_type(sent_fc_type);
  assign taken_second = next_type(taken_first);

  always_comb begin
    kept_valid = 1'b1;
    if (update_due[kept_first]) begin
      kept_type = kept_first;
    end else if (update_due[kept_second]) begin
      kept_type = kept_second;
    end else begin
      kept_valid = update_due[update_last];
      kept_type  = update_last;
    end
  end

  // The type being taken still looks due in this cycle, because sent_hdr and
  // sent_data load at the edge, so the turn after a take leaves it out.
  assign taken_valid = update_due[taken_first] || update_due[taken_second];
  assign taken_type  = update_due[taken_first] ? taken_first : taken_second;
  assign turn_valid  = update_taken ? taken_valid : kept_valid;
  assign late_other  = update_taken ? (update_late & ~(3'b001 << sent_fc_type)) != 3'd0 : update_late != 3'd0;
  assign turn_type   = update_taken ? taken_type : kept_type;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      update_last <= 2'd2;                       // P goes first on entry
    end else if (update_taken) begin
      update_last <= sent_fc_type;
    end
  end

  // TRANSMIT SELECTION
  // The choice is made again every cycle from the state after this cycle's
  // take, so a Nak can displace an Ack or an UpdateFC that waits on dtx.
  logic        select_valid;
  logic [1:0]  select_kind;
  logic [1:0]  select_fc_type;
  logic [1:0]  init_select;
  logic [31:0] select_bytes;
  logic [15:0] select_crc;

  assign init_select = init_restart ? 2'd0 : init_index_next;

  always_comb begin
    select_valid   = 1'b0;
    select_kind    = SEND_FC;
    select_fc_type = 2'd0;
    if (active && !leaving_link) begin
      if (nak_due_next) begin
        select_valid = 1'b1;
        select_kind  = SEND_NAK;
      end else if (ack_due_next && ack_allowed) begin
        select_valid = 1'b1;
        select_kind  = SEND_ACK;
      end else if (turn_valid) begin
        select_valid   = fc_current;
        select_fc_type = turn_type;
      end
    end else if (init && l0_core && !leaving_link && init_select != 2'd3) begin
      select_valid   = fc_current;
      select_fc_type = init_select;
    end
  end

  always_comb begin
    case (select_kind)
      SEND_NAK: begin
        select_bytes = {ack_value[7:0], 4'h0, ack_value[11:8], 8'h00, TYPE_NAK};
        select_crc   = nak_crc;
      end
      SEND_ACK: begin
        select_bytes = {ack_value[7:0], 4'h0, ack_value[11:8], 8'h00, TYPE_ACK};
        select_crc   = ack_crc;
      end
      default: begin
        select_bytes = fc_bytes[select_fc_type];
        select_crc   = fc_crc[select_fc_type];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dtx_valid    <= 1'b0;
      dtx_urgent   <= 1'b0;
      dtx_fc_due   <= 1'b0;
      dtx_data     <= '0;
      sent_kind    <= SEND_FC;
      sent_fc_type <= '0;
      sent_seq     <= '0;
    end else begin
      dtx_valid    <= select_valid;
      dtx_urgent   <= select_kind != SEND_FC;
      dtx_fc_due   <= select_kind == SEND_FC && active && late_other;
      dtx_data     <= {select_crc[15:8], select_crc[7:0], select_bytes, 8'hAC, 8'hF0};
      sent_kind    <= select_kind;
      sent_fc_type <= select_fc_type;
      sent_seq     <= ack_value;
    end
  end

  // EVENTS
  // At most four DLLPs fit in a beat, so the bad and out-of-range counts of
  // one beat add up to no more than four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_bad_dllp     <= '0;
      ev_rx_nak          <= '0;
      ev_tx_nak          <= 1'b0;
      ev_replay_rollover <= 1'b0;
    end else begin
      ev_rx_bad_dllp     <= bad_dllp_count + out_of_range_count;
      ev_rx_nak          <= naks_received;
      ev_tx_nak          <= taken && sent_kind == SEND_NAK;
      ev_replay_rollover <= rollover;
    end
  end

endmodule
