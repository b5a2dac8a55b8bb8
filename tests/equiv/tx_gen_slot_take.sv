// tx_gen takes a DLLP into a hole only while one waits on dtx, in every cycle from a start of zeros with every input free.
module tx_gen_slot_take #(
  parameter bit NEVER = 0  // claim that no DLLP is ever taken, for a failing case
) (
  input logic         rst_n,
  input logic         scan_en,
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

  // TX_GEN
  logic slot_take;

  tx_gen u_tx_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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
    .slot_take       (slot_take),
    .gen_busy        (),
    .gen_valid       (),
    .gen_data        (),
    .gen_kind        (),
    .gen_lcov        (),
    .gen_crc         (),
    .gen_bad         (),
    .gen_row         (),
    .gen_skip        (),
    .gen_dllp        (),
    .gen_crc_end     (),
    .gen_crc_value   (),
    .st_next_tx_seq  (),
    .ev_tx_nullified ()
  );

  always @* begin
    if (slot_take) assert (slot_req);
    if (NEVER) assert (!slot_take);
  end

endmodule
