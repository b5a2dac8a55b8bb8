// tx_gen stays idle while a replay holds it back, and is idle only with no packet open at its output.
module tx_gen_replay_hold #(
  parameter bit BLIND   = 0,  // tx_gen does not see replay_busy
  parameter bit FRAMING = 1   // the crossbar keeps to the egress framing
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

  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam int         TLP_MIN     = 5;
  localparam int         TLP_MAX     = 1031;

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
  logic        dl_inactive;
  logic        fab_tx_ready;
  logic        gen_busy;
  logic        gen_valid;
  logic [15:0] gen_kind;

  tx_gen u_tx_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .replay_busy     (replay_busy && !BLIND),
    .rb_room         (rb_room),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .gen_busy        (gen_busy),
    .gen_valid       (gen_valid),
    .gen_data        (),
    .gen_kind        (gen_kind),
    .gen_lcov        (),
    .gen_crc         (),
    .gen_bad         (),
    .gen_row         (),
    .gen_skip        (),
    .gen_crc_end     (),
    .gen_crc_value   (),
    .st_next_tx_seq  (),
    .ev_tx_nullified ()
  );

  assign dl_inactive = dl_state == 2'd0;

  // FABRIC FRAMING
  // Each accepted beat follows the egress format of the interface. Inside a
  // TLP no start is marked and the end is marked on the DW that its STP
  // length gives. Between TLPs no end is marked, and a start opens a TLP of
  // 5 to 1031 DWs. Slot 0 holds the lower DW and slot 1 is used only with
  // slot 0. The crossbar knows nothing of resets and Inactive, so the
  // framing state starts anywhere in a TLP and runs on through them, and
  // the crossbar may offer the rest of a TLP that the block has dropped.
  logic [10:0]      fab_rem;  // DWs of the open fabric TLP still to come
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

  // STREAM STATE
  // The same open flag as in tx_mux_merge, from the rows that leave tx_gen.
  logic gen_open_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      gen_open_seen <= 1'b0;
    end else if (gen_valid) begin
      gen_open_seen <= gen_kind[15:14] == KIND_START || gen_kind[15:14] == KIND_MIDDLE;
    end
  end

  // HISTORY
  logic was_held = 1'b0;  // replay_busy high and gen_busy low in the last cycle

  always @(posedge clk) was_held <= replay_busy && !gen_busy;

  always @* if (armed) begin
    assert (!gen_valid || gen_busy);
    assert (!was_held || !gen_busy);
    assert (gen_busy || !gen_open_seen);
  end

endmodule
