// The run stage of tx_gen flags as nullified only the LCRC DW of a nullified TLP, and closes the row behind its EDB.
module tx_gen_write_rule_runs #(
  parameter bit START_RULE = 1  // an STP DW is told apart from a middle DW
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

  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // TX_GEN
  // Every register of tx_gen is free, so the facts hold in every state.
  logic [15:0] a_kind;
  logic [7:0]  a_crc;
  logic [7:0]  a_bad;
  logic        a_null;
  logic        a_cut;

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
    .run_load        (),
    .a_length        (),
    .a_kind          (a_kind),
    .a_crc           (a_crc),
    .a_bad           (a_bad),
    .a_mask          (),
    .a_first         (),
    .a_count         (),
    .a_null          (a_null),
    .a_cut           (a_cut),
    .a_single        (),
    .a_ends_row      (),
    .a_open          (),
    .run_valid       (),
    .run_ready       (),
    .run_length      (),
    .run_kind        (),
    .run_crc         (),
    .run_bad         (),
    .run_mask        (),
    .run_first       (),
    .run_count       (),
    .run_null        (),
    .run_cut         (),
    .run_single      (),
    .run_ends_row    (),
    .run_open        (),
    .row_length      (),
    .row_kind        (),
    .row_crc         (),
    .row_bad         (),
    .row_skip        (),
    .row_low         (),
    .row             (),
    .roll_pos        (),
    .pos             (),
    .sent            (),
    .open            (),
    .row_start       (),
    .roll_pend       (),
    .roll_offset     (),
    .emit            (),
    .emit_length     (),
    .emit_kind       (),
    .emit_crc        (),
    .emit_bad        (),
    .emit_skip       (),
    .emit_low        (),
    .emit_row        ()
  );

  // RUN FLAGS
  // A DW other than an STP is flagged nullified exactly when it is a middle
  // DW with the LCRC flag, and an STP only with the LCRC flag. A run that
  // ends a nullified TLP is cut, so the row closes behind its EDB.
  always @* begin
    for (int q = 0; q < 8; q++) begin
      if (a_kind[2*q +: 2] != KIND_START || !START_RULE) begin
        assert (a_bad[q] == (a_crc[q] && a_kind[2*q +: 2] == KIND_MIDDLE));
      end else begin
        assert (!a_bad[q] || a_crc[q]);
      end
    end
    assert (!a_null || a_cut);
  end

endmodule
