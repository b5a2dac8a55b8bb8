// Each DLLP that tx_gen takes into a hole is marked on exactly one DW pair of an emitted row, and both DWs of that pair are free.
module tx_gen_dllp_holes #(
  parameter bit RUN_SHAPE = 1  // the run record is one contiguous run, as tx_gen_stream_rows proves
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
  input logic         slot_strict
);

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
  // The run stage is cut at its outputs, so every run that it offers is free
  // but for the shape of the run record below.
  logic        dl_inactive;
  logic        run_valid;
  logic        run_ready;
  logic [7:0]  run_mask;
  logic [2:0]  run_first;
  logic [3:0]  run_count;
  logic        run_null;
  logic        run_cut;
  logic        run_ends_row;
  logic        roll_pend;
  logic [15:0] row_kind;
  logic [3:0]  pos;
  logic [2:0]  sent;
  logic        emit;
  logic [15:0] emit_kind;
  logic        slot_take;
  logic [3:0]  row_dllp;
  logic [3:0]  emit_dllp;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_write_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_start    (fab_tx_start),
    .fab_tx_start_dw (fab_tx_start_dw),
    .fab_tx_end      (fab_tx_end),
    .fab_tx_end_dw   (fab_tx_end_dw),
    .fab_tx_end_bad  (fab_tx_end_bad),
    .dl_state        (dl_state),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_mask        (run_mask),
    .run_first       (run_first),
    .run_count       (run_count),
    .run_null        (run_null),
    .run_cut         (run_cut),
    .run_ends_row    (run_ends_row),
    .roll_pend       (roll_pend),
    .row_kind        (row_kind),
    .pos             (pos),
    .sent            (sent),
    .emit            (emit),
    .emit_kind       (emit_kind),
    .slot_take       (slot_take),
    .row_dllp        (row_dllp),
    .emit_dllp       (emit_dllp)
  );

  logic clear;

  assign clear = !rst_n || dl_inactive;

  // TAKES NOT YET EMITTED
  logic [3:0] owed = '0;
  logic [3:0] row_pairs;
  logic [3:0] emit_pairs;

  assign row_pairs  = 4'(row_dllp[0]) + 4'(row_dllp[1]) + 4'(row_dllp[2]) + 4'(row_dllp[3]);
  assign emit_pairs = emit ? 4'(emit_dllp[0]) + 4'(emit_dllp[1]) + 4'(emit_dllp[2]) + 4'(emit_dllp[3]) : 4'd0;

  always @(posedge clk) begin
    if (clear) begin
      owed <= '0;
    end else begin
      owed <= owed + 4'(slot_take) - emit_pairs;
    end
  end

  // RUN RECORD AND ROW CONTROL
  // Facts of tx_gen_stream_rows: the run record is one contiguous run, and
  // the row positions stay in range.
  always @* if (armed) begin
    assume (pos <= 4'd8 && {1'b0, sent} <= pos);
    assume (run_ready == (run_valid && !roll_pend));
    if (RUN_SHAPE && run_valid) begin
      assume ({1'b0, run_first} + run_count <= 5'd8);
      assume (run_mask == 8'(((16'd1 << run_count) - 16'd1) << run_first));
      assume (run_mask != 8'd0 || run_cut);
      assume (run_ends_row == (run_mask != 8'd0 || run_null));
    end
  end

  // FACTS
  // A DLLP is taken only for a waiting DLLP with room in tx_mux, every take
  // is marked once on an emitted pair, and a marked pair is free in its row
  // up to the emission that carries it.
  always @* if (armed) begin
    if (slot_take) assert (slot_req && slot_room && !replay_busy);
    assert (owed == row_pairs);
    for (int p = 0; p < 4; p++) begin
      if (row_dllp[p]) begin
        assert (row_kind[4*p +: 4] == 4'd0);
        assert (4'(2 * p) >= {1'b0, sent} && 4'(2 * p + 2) <= pos);
      end
      if (!clear && emit && emit_dllp[p]) assert (emit_kind[4*p +: 4] == 4'd0);
    end
  end

endmodule
