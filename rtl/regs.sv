// AXI4-Lite register block with configuration, status and error counters.
module regs (
  input  logic        clk_cfg,
  input  logic        rst_n,                 // s_axi_aresetn in clk_cfg
  input  logic        clk_core,
  input  logic        cfg_enable,            // clk_core, clk_cfg rises at the next edge

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CONFIGURATION
  output logic [15:0] cfg_ack_limit,
  output logic [15:0] cfg_replay_limit,
  output logic        cfg_retrain,           // clk_core pulse

  // STATUS, clk_core
  input  logic [1:0]  dl_state,
  input  logic        link_up_core,
  input  logic        l0_core,
  input  logic        branch_g5,
  input  logic        branch_enabled,
  input  logic        nak_scheduled,
  input  logic        replay_busy,
  input  logic [1:0]  replay_num,
  input  logic        dl_down,
  input  logic [11:0] st_next_tx_seq,
  input  logic [11:0] st_ackd_seq,
  input  logic [11:0] rxc_next_rcv_seq,

  // EVENTS, clk_core
  input  logic [1:0]  ev_rx_lcrc_err,        // one bit per slot
  input  logic [1:0]  ev_rx_seq_err,
  input  logic [1:0]  ev_rx_dup,
  input  logic [1:0]  ev_rx_nullified,
  input  logic [2:0]  ev_rx_bad_dllp,        // count
  input  logic        ev_rx_framing_err,
  input  logic [2:0]  ev_rx_nak,             // count
  input  logic        ev_tx_nak,
  input  logic        ev_replay,
  input  logic        ev_replay_timeout,
  input  logic        ev_replay_rollover,
  input  logic        ev_tx_underrun,
  input  logic [1:0]  ev_tx_nullified        // count
);

  localparam int COUNTERS = 13;

  localparam logic [31:0] ID_VALUE = 32'h43444C01;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // OFFSETS
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_ACK_LIMIT    = 12'h00C;
  localparam logic [11:0] ADDR_REPLAY_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_TX_SEQ       = 12'h014;
  localparam logic [11:0] ADDR_RX_SEQ       = 12'h018;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h01C;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h020;

  // EVENT CAPTURE
  // clk_cfg edges fall on every other clk_core edge, but the first cycle of a
  // link reset can stretch one clk_cfg period to three core cycles. The core
  // side therefore sums the events since the last clk_cfg edge, and each
  // clk_cfg edge registers that sum with the events of the cycle before it.
  // The counters add the result one clk_cfg cycle later, so the add has a
  // whole clk_cfg period.
  logic [2:0] event_now [COUNTERS];
  logic [3:0] event_held [COUNTERS];          // at most two core cycles
  logic [4:0] increment [COUNTERS];           // clk_cfg

  assign event_now[0]  = 3'(ev_rx_lcrc_err[0]) + 3'(ev_rx_lcrc_err[1]);
  assign event_now[1]  = 3'(ev_rx_seq_err[0]) + 3'(ev_rx_seq_err[1]);
  assign event_now[2]  = 3'(ev_rx_dup[0]) + 3'(ev_rx_dup[1]);
  assign event_now[3]  = 3'(ev_rx_nullified[0]) + 3'(ev_rx_nullified[1]);
  assign event_now[4]  = ev_rx_bad_dllp;
  assign event_now[5]  = 3'(ev_rx_framing_err);
  assign event_now[6]  = ev_rx_nak;
  assign event_now[7]  = 3'(ev_tx_nak);
  assign event_now[8]  = 3'(ev_replay);
  assign event_now[9]  = 3'(ev_replay_timeout);
  assign event_now[10] = 3'(ev_replay_rollover);
  assign event_now[11] = 3'(ev_tx_underrun);
  assign event_now[12] = 3'(ev_tx_nullified);

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (cfg_enable) begin
        event_held[i] <= '0;
      end else begin
        event_held[i] <= event_held[i] + 4'(event_now[i]);
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    for (int i = 0; i < COUNTERS; i++) begin
      increment[i] <= 5'(event_now[i]) + 5'(event_held[i]);
    end
  end

  // ADDRESS DECODE
  logic        write_take;
  logic        read_take;
  logic        write_valid_address;
  logic        read_valid_address;
  logic [31:0] write_mask;

  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_take  = s_axi_arready & s_axi_arvalid;

  function automatic logic listed(input logic [11:0] address);
    return (address[1:0] == 2'b00) && (address <= ADDR_COUNTER_BASE + 12'(4 * (COUNTERS - 1)));
  endfunction

  assign write_valid_address = listed(s_axi_awaddr);
  assign read_valid_address  = listed(s_axi_araddr);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};
    end
  end

  function automatic logic write_hits(input logic [11:0] address);
    return write_take && (s_axi_awaddr == address);
  endfunction

  // CONFIGURATION REGISTERS
  logic [31:0] scratch;
  logic        retrain_request;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      cfg_ack_limit    <= 16'h0040;
      cfg_replay_limit <= 16'h0180;
      scratch          <= '0;
      retrain_request  <= 1'b0;
    end else begin
      retrain_request <= write_hits(ADDR_CONTROL) && s_axi_wstrb[0] && s_axi_wdata[0];
      if (write_hits(ADDR_ACK_LIMIT)) begin
        cfg_ack_limit <= (cfg_ack_limit & ~write_mask[15:0]) | (s_axi_wdata[15:0] & write_mask[15:0]);
      end
      if (write_hits(ADDR_REPLAY_LIMIT)) begin
        cfg_replay_limit <= (cfg_replay_limit & ~write_mask[15:0]) | (s_axi_wdata[15:0] & write_mask[15:0]);
      end
      if (write_hits(ADDR_SCRATCH)) begin
        scratch <= (scratch & ~write_mask) | (s_axi_wdata & write_mask);
      end
    end
  end

  // RETRAIN PULSE
  // retrain_request is high for one cfg cycle, which is two or three core
  // cycles, so the core side keeps only its first cycle.
  logic retrain_seen;

  always_ff @(posedge clk_core) begin
    retrain_seen <= retrain_request;
    cfg_retrain  <= retrain_request & ~retrain_seen;
  end

  // COUNTERS
  // A write clears first and the events of the same cycle then count.
  logic [15:0] counter [COUNTERS];
  logic [16:0] counter_sum [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_sum[i] = 17'(counter[i]) + 17'(increment[i]);
    end
  end

  always_ff @(posedge clk_cfg) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (write_hits(ADDR_COUNTER_BASE + 12'(4 * i))) begin
        counter[i] <= 16'(increment[i]);
      end else if (counter_sum[i][16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= counter_sum[i][15:0];
      end
    end
  end

  // READ MUX
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {21'b0, dl_down, replay_num, replay_busy, nak_scheduled,
                   branch_enabled, branch_g5, l0_core, link_up_core, dl_state};

  always_comb begin
    read_value = '0;
    case (s_axi_araddr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = status;
      ADDR_ACK_LIMIT:    read_value = {16'b0, cfg_ack_limit};
      ADDR_REPLAY_LIMIT: read_value = {16'b0, cfg_replay_limit};
      ADDR_TX_SEQ:       read_value = {4'b0, st_ackd_seq, 4'b0, st_next_tx_seq};
      ADDR_RX_SEQ:       read_value = {20'b0, rxc_next_rcv_seq};
      ADDR_SCRATCH:      read_value = scratch;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (s_axi_araddr == ADDR_COUNTER_BASE + 12'(4 * i)) begin
            read_value = {16'b0, counter[i]};
          end
        end
      end
    endcase
  end

  // AXI HANDSHAKE
  // The readies are one-cycle pulses raised only when nothing is waiting, and
  // each response follows on the cycle after its transfer.
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~s_axi_awready;
      s_axi_wready  <= s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~s_axi_awready;
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_valid_address ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      s_axi_arready <= s_axi_arvalid & ~s_axi_rvalid & ~s_axi_arready;
      if (read_take) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_valid_address ? RESP_OKAY : RESP_SLVERR;
        s_axi_rdata  <= read_valid_address ? read_value : '0;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
