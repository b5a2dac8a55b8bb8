// Every row that tx_gen writes holds a DW, and one with an STP or a skip marker lies at most START_ROWS rows past the row taken when rb_room was last high.
module tx_gen_start_room #(
  parameter int START_ROWS  = 8,  // rows past the row taken with rb_room
  parameter bit BLIND       = 0,  // tx_gen does not see rb_room
  parameter bit FRAMING     = 1,  // the crossbar keeps to the egress framing
  parameter bit NULLS       = 0,  // the crossbar may nullify a TLP
  parameter bit STAGE_FACTS = 1   // assert the stage facts behind the claim, which hold without nullified TLPs
) (
  input logic         rst_n,
  input logic         fab_tx_valid,
  input logic [255:0] fab_tx_data,
  input logic [1:0]   fab_tx_start,
  input logic [5:0]   fab_tx_start_dw,
  input logic [1:0]   fab_tx_end,
  input logic [5:0]   fab_tx_end_dw,
  input logic [1:0]   fab_tx_end_bad,
  input logic [1:0]   dl_state,
  input logic         dl_inactive,
  input logic         replay_busy,
  input logic         rb_room,
  input logic         fifo_room,
  input logic         fifo_low,
  input logic         fifo_short,
  input logic         slot_req,
  input logic         slot_room,
  input logic         slot_strict,
  input logic [10:0]  fab_rem_start
);

  localparam logic [1:0] KIND_START = 2'd1;
  localparam int         TLP_MIN    = 5;
  localparam int         TLP_MAX    = 1031;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The first cycle is in reset, and the checks start after it.
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
  end

  // TX_GEN
  logic        fab_tx_ready;
  logic        gen_valid;
  logic [15:0] gen_kind;
  logic [7:0]  gen_skip;
  logic [8:0]  gen_row;
  logic        run_starts;
  logic [8:0]  row;
  logic        row_starts;
  logic        emit;
  logic [8:0]  emit_row;
  logic        em_valid;
  logic [8:0]  em_row;
  logic        em_starts;
  logic        d1_valid;
  logic [8:0]  d1_row;
  logic        d1_starts;
  logic        d2_valid;
  logic [8:0]  d2_row;
  logic        d2_starts;
  logic        crc_valid;
  logic        starts_agree;
  logic [3:0]  puts;
  logic        crc_agree;
  logic        row_held;
  logic        no_nulls;
  logic [3:0]  pos;

  tx_gen_room_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_start    (fab_tx_start),
    .fab_tx_start_dw (fab_tx_start_dw),
    .fab_tx_end      (fab_tx_end),
    .fab_tx_end_dw   (fab_tx_end_dw),
    .fab_tx_end_bad  (fab_tx_end_bad & {2{NULLS}}),
    .dl_state        (dl_state),
    .dl_inactive     (dl_inactive),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room || BLIND),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .gen_valid       (gen_valid),
    .gen_kind        (gen_kind),
    .gen_skip        (gen_skip),
    .gen_row         (gen_row),
    .run_starts        (run_starts),
    .row             (row),
    .row_starts        (row_starts),
    .emit            (emit),
    .emit_row        (emit_row),
    .em_valid        (em_valid),
    .em_row          (em_row),
    .em_starts         (em_starts),
    .d1_valid        (d1_valid),
    .d1_row          (d1_row),
    .d1_starts         (d1_starts),
    .d2_valid        (d2_valid),
    .d2_row          (d2_row),
    .d2_starts         (d2_starts),
    .crc_valid       (crc_valid),
    .puts            (puts),
    .crc_agree       (crc_agree),
    .row_held        (row_held),
    .no_nulls        (no_nulls),
    .starts_agree    (starts_agree),
    .pos             (pos)
  );

  // FABRIC FRAMING
  // As in tx_gen_replay_hold: inside a TLP no start is marked and the end
  // lies on the DW that its STP length gives, between TLPs no end is marked,
  // and a start opens a TLP of 5 to 1031 DWs.
  logic [10:0]      fab_rem;
  logic [8:0][10:0] walk_rem;
  logic [7:0]       walk_start;
  logic [7:0]       walk_end;
  logic             walk_legal;

  always @* begin
    walk_start = '0;
    walk_end   = '0;
    for (int k = 0; k < 2; k++) begin
      if (fab_tx_start[k]) walk_start[fab_tx_start_dw[3*k +: 3]] = 1'b1;
      if (fab_tx_end[k]) walk_end[fab_tx_end_dw[3*k +: 3]] = 1'b1;
    end
    walk_legal = (!fab_tx_start[1] || fab_tx_start[0] && fab_tx_start_dw[2:0] < fab_tx_start_dw[5:3]) &&
                 (!fab_tx_end[1] || fab_tx_end[0] && fab_tx_end_dw[2:0] < fab_tx_end_dw[5:3]);
    walk_rem[0] = fab_rem;
    for (int i = 0; i < 8; i++) begin
      walk_rem[i+1] = walk_rem[i];
      if (walk_rem[i] != 11'd0) begin
        if (walk_start[i] || walk_end[i] != (walk_rem[i] == 11'd1)) walk_legal = 1'b0;
        walk_rem[i+1] = walk_rem[i] - 11'd1;
      end else begin
        if (walk_end[i]) walk_legal = 1'b0;
        if (walk_start[i]) begin
          if (fab_tx_data[32*i+4 +: 11] < 11'(TLP_MIN) || fab_tx_data[32*i+4 +: 11] > 11'(TLP_MAX)) walk_legal = 1'b0;
          walk_rem[i+1] = fab_tx_data[32*i+4 +: 11] - 11'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!armed) begin
      fab_rem <= fab_rem_start;
    end else if (fab_tx_valid && fab_tx_ready) begin
      fab_rem <= walk_rem[8];
    end
  end

  always @* if (!armed) assume (fab_rem_start < 11'(TLP_MAX));

  always @* if (FRAMING && armed && fab_tx_valid && fab_tx_ready) assume (walk_legal);

  // REPLAY WRITE SIDE
  // replay's write register and last_row, as replay keeps them from the rows
  // that tx_mux passes on unchanged, and the row taken with rb_room: the
  // last_row that rb_room was formed from, in each cycle with rb_room high.
  logic       clear;
  logic       w_valid = 1'b0;
  logic [8:0] w_row;
  logic [15:0] w_kind;
  logic [7:0] w_skip;
  logic [8:0] last_row;
  logic [8:0] last_row_q;
  logic [8:0] room_row;

  assign clear = !rst_n || dl_inactive;

  always @(posedge clk) begin
    if (gen_valid) begin
      w_row  <= gen_row;
      w_kind <= gen_kind;
      w_skip <= gen_skip;
    end
    if (clear) begin
      w_valid  <= 1'b0;
      last_row <= 9'h1FF;
    end else begin
      w_valid <= gen_valid;
      if (w_valid) last_row <= w_row;
    end
    last_row_q <= clear ? 9'h1FF : last_row;
    if (clear) begin
      room_row <= 9'h1FF;
    end else if (rb_room) begin
      room_row <= last_row_q;
    end
  end

  logic       starts;   // the row write holds an STP or a skip marker
  logic [8:0] past_room;

  always @* begin
    starts = w_skip != 8'd0;
    for (int q = 0; q < 8; q++) begin
      if (w_kind[2*q +: 2] == KIND_START) starts = 1'b1;
    end
  end

  assign past_room = w_row - room_row;

  logic cleared = 1'b0;

  always @(posedge clk) if (clear) cleared <= 1'b1;

  // EMISSION HISTORY
  // The row of the last emission, and the same one to five cycles later.
  logic [8:0]      emitted;
  logic [4:0][8:0] history;

  always @(posedge clk) begin
    if (clear) begin
      emitted <= 9'h1FF;
      history <= {5{9'h1FF}};
    end else begin
      if (emit) emitted <= emit_row;
      history <= {history[3:0], emitted};
    end
  end

  function automatic logic ahead(input logic [8:0] a, input logic [8:0] b, input logic [3:0] c);
    logic [8:0] d;
    d = a - b;
    ahead = d[8] || d <= {5'd0, c};
  endfunction

  always @* if (armed && cleared) begin
    if (STAGE_FACTS) begin
      // stages of the last emission
      assert (em_valid ? em_row == emitted : emitted == history[0]);
      assert (d1_valid ? d1_row == history[0] : history[0] == history[1]);
      assert (d2_valid ? d2_row == history[1] : history[1] == history[2]);
      assert (w_valid ? w_row == history[2] : history[2] == history[3]);
      assert (last_row == history[3] && last_row_q == history[4]);
      assert (crc_agree);
      assert (starts_agree);
      if (!NULLS) assert (no_nulls);

      // Only a rollback fills a row to pos 8, so without nullified TLPs
      // there is no pad row.
      if (!NULLS) assert (!pos[3]);

      // every row emitted holds a DW
      assert (row_held);
      if (emit && !clear) assert (puts[0]);
      if (em_valid) assert (puts[1]);
      if (d1_valid) assert (puts[2]);
      if (d2_valid) assert (puts[3]);

      // Without a rollback the row only moves on, by one row per emission.
      assert (row - emitted <= 9'd1);
      for (int k = 0; k < 5; k++) assert (row - history[k] <= 9'(k + 2));

      // STPs and markers in each stage
      if (run_starts) assert (ahead(row, room_row, 4'(START_ROWS - 1)));
      if (row_starts) assert (ahead(row, room_row, 4'(START_ROWS)));
      if (em_valid && em_starts) assert (ahead(em_row, room_row, 4'(START_ROWS)));
      if (d1_valid && d1_starts) assert (ahead(d1_row, room_row, 4'(START_ROWS)));
      if (d2_valid && d2_starts) assert (ahead(d2_row, room_row, 4'(START_ROWS)));
    end
    if (!clear && w_valid) begin
      assert (w_kind != 16'd0 || w_skip != 8'd0);
      if (starts) assert (past_room <= 9'(START_ROWS) || past_room[8]);
    end
  end

endmodule
