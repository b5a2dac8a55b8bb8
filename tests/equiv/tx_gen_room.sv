// tx_gen sends a row to tx_mux only three cycles after fifo_room let it go, and is busy all the while.
module tx_gen_room #(
  parameter int DELAY = 3  // cycles from the emission to gen_valid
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
  logic gen_busy;
  logic gen_valid;

  tx_gen u_tx_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (),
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
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .gen_busy        (gen_busy),
    .gen_valid       (gen_valid),
    .gen_data        (),
    .gen_kind        (),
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

  // HISTORY
  logic [3:0] room_history = '0;  // fifo_room one to four cycles ago
  logic [1:0] busy_history = '0;  // gen_busy one and two cycles ago

  always @(posedge clk) begin
    room_history <= {room_history[2:0], fifo_room};
    busy_history <= {busy_history[0], gen_busy};
  end

  always @* if (armed && gen_valid) begin
    assert (room_history[DELAY-1]);
    assert (gen_busy && busy_history == 2'b11);
  end

endmodule
