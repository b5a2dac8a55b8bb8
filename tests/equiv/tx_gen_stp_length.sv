// Every STP of a run that tx_gen loads is at least five DWs long, if the crossbar keeps to the egress framing.
module tx_gen_stp_length #(
  parameter int FAB_MIN = 5   // shortest STP length that the crossbar marks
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
  // The input entries are connected by the script.
  (* anyseq, keep *) logic [2:0]        ent_valid;
  (* anyseq, keep *) logic [2:0][1:0]   ent_start;
  (* anyseq, keep *) logic [2:0][5:0]   ent_start_dw;
  (* anyseq, keep *) logic [2:0][255:0] ent_data;
  (* anyseq, keep *) logic [1:0]        rd_sel;
  (* anyseq, keep *) logic [1:0]        wr_sel;

  logic        dl_inactive;
  logic        fab_tx_ready;
  logic        run_load;
  logic [87:0] a_length;
  logic [15:0] a_kind;
  logic [7:0]  a_mask;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_write_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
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
    .run_load        (run_load),
    .a_length        (a_length),
    .a_kind          (a_kind),
    .a_crc           (),
    .a_bad           (),
    .a_mask          (a_mask),
    .a_first         (),
    .a_count         (),
    .a_null          (),
    .a_cut           (),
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

  // FABRIC STARTS
  // The egress framing gives every TLP 5 to 1031 DWs, so every start marked
  // in an accepted beat carries such a length in its STP DW.
  function automatic starts_ok(input [1:0] start, input [5:0] start_dw, input [255:0] data, input int shortest);
    logic [2:0]  at;
    logic [10:0] length;

    starts_ok = 1'b1;
    for (int k = 0; k < 2; k++) begin
      at     = start_dw[3*k +: 3];
      length = data[32*at + 4 +: 11];
      if (start[k] && (length < 11'(shortest) || length > 11'(TLP_MAX))) starts_ok = 1'b0;
    end
  endfunction

  always @* if (armed && fab_tx_valid && fab_tx_ready) assume (starts_ok(fab_tx_start, fab_tx_start_dw, fab_tx_data, FAB_MIN));

  // RUN STPS
  logic run_ok;

  always @* begin
    run_ok = 1'b1;
    for (int q = 0; q < 8; q++) begin
      if (a_mask[q] && a_kind[2*q +: 2] == KIND_START && a_length[11*q +: 11] < 11'(TLP_MIN)) run_ok = 1'b0;
    end
  end

  always @* if (armed && run_load) assert (run_ok);

  // INPUT ENTRIES
  // A valid entry holds a beat that was accepted with its starts.
  always @* if (armed) begin
    assert (rd_sel != 2'd3 && wr_sel != 2'd3);
    for (int e = 0; e < 3; e++) begin
      if (ent_valid[e]) assert (starts_ok(ent_start[e], ent_start_dw[e], ent_data[e], TLP_MIN));
    end
  end

endmodule
