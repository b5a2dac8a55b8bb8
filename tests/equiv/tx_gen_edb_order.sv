// tx_gen follows a word whose DW 7 is a nullified LCRC with its EDB word as soon as fifo_room lets it.
module tx_gen_edb_order #(
  parameter bit ROOM_STALL = 1  // the EDB row waits while fifo_room is low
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

  localparam logic [1:0] KIND_LAST = 2'd3;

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
  logic        gen_valid;
  logic [15:0] gen_kind;
  logic [7:0]  gen_crc;
  logic [7:0]  gen_bad;

  assign dl_inactive = dl_state == 2'd0;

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
    .gen_busy        (),
    .gen_valid       (gen_valid),
    .gen_data        (),
    .gen_kind        (gen_kind),
    .gen_lcov        (),
    .gen_crc         (gen_crc),
    .gen_bad         (gen_bad),
    .gen_row         (),
    .gen_skip        (),
    .gen_crc_end     (),
    .gen_crc_value   (),
    .st_next_tx_seq  (),
    .ev_tx_nullified ()
  );

  // HISTORY
  logic [2:0] room_history  = '0;  // fifo_room in the last three cycles
  logic [2:0] quiet_history = '0;  // out of reset and Inactive off, likewise

  always @(posedge clk) begin
    room_history  <= {room_history[1:0], fifo_room};
    quiet_history <= {quiet_history[1:0], rst_n && !dl_inactive};
  end

  // WRITE ORDER
  // These are the facts that tx_fifo_edb_visible takes for the writer. A
  // word whose DW 7 is a nullified LCRC was emitted with fifo_room high
  // three cycles earlier and has seen no reset and no Inactive since. Its
  // EDB word, with the EDB in DW 0, is the next word, and comes in the first
  // cycle whose emission cycle had room, unless a reset or Inactive drops
  // it first.
  logic null_word;
  logic edb_due = 1'b0;

  assign null_word = gen_valid && gen_crc[7] && gen_bad[7];

  always @(posedge clk) edb_due <= (null_word || edb_due && !gen_valid) && rst_n && !dl_inactive;

  always @* if (armed) begin
    if (null_word) assert (room_history[2] && quiet_history == 3'b111);
    if (edb_due && (room_history[2] || !ROOM_STALL)) assert (gen_valid && gen_kind[1:0] == KIND_LAST);
  end

endmodule
