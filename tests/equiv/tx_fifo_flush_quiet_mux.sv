// tx_mux writes nothing to the TX FIFO after Inactive while fifo_room has stayed low since the cycle after Inactive began.
module tx_fifo_flush_quiet_mux #(
  parameter int HOLD           = 4,  // cycles in Inactive, at least
  parameter int RESET          = 4,  // cycles with rst_n low, at least
  parameter bit RESET_INACTIVE = 1   // Inactive follows every cycle of the reset
) (
  input logic         rst_n,
  input logic         dl_inactive,
  input logic         gen_busy,
  input logic         gen_valid,
  input logic [255:0] gen_data,
  input logic [15:0]  gen_kind,
  input logic [1:0]   gen_age,         // wait of a first row in tx_gen, any value
  input logic [7:0]   gen_lcov,
  input logic [7:0]   gen_crc,
  input logic [7:0]   gen_bad,
  input logic [8:0]   gen_row,
  input logic [7:0]   gen_skip,
  input logic [3:0]   gen_dllp,
  input logic         gen_slot_take,
  input logic [1:0]   gen_crc_end,
  input logic [63:0]  gen_crc_value,
  input logic         ack_valid,
  input logic [11:0]  ack_seq,
  input logic         replay_start,
  input logic         dtx_valid,
  input logic [63:0]  dtx_data,
  input logic         dtx_urgent,
  input logic         dtx_fc_due,
  input logic         fifo_room,
  input logic         fifo_low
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

  // TX_MUX AND REPLAY, AS CHERT_DLL CONNECTS THEM
  logic         replay_busy;
  logic         replay_active;
  logic         rp_valid;
  logic [255:0] rp_data;
  logic [15:0]  rp_kind;
  logic         rp_slot_req;
  logic         mx_valid;
  logic         rw_valid;
  logic [255:0] rw_data;
  logic [15:0]  rw_kind;
  logic [7:0]   rw_bad;
  logic [7:0]   rw_skip;
  logic [8:0]   rw_row;

  tx_mux u_tx_mux (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_inactive   (dl_inactive),
    .gen_valid     (gen_valid),
    .gen_data      (gen_data),
    .gen_kind      (gen_kind),
    .gen_age       (gen_age),
    .gen_lcov      (gen_lcov),
    .gen_crc       (gen_crc),
    .gen_bad       (gen_bad),
    .gen_row       (gen_row),
    .gen_skip      (gen_skip),
    .gen_dllp      (gen_dllp),
    .gen_crc_end   (gen_crc_end),
    .gen_crc_value (gen_crc_value),
    .gen_slot_req  (),
    .gen_slot_room (),
    .gen_slot_strict (),
    .gen_slot_take (gen_slot_take),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_slot_req   (rp_slot_req),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
    .dtx_fc_due    (dtx_fc_due),
    .dtx_ready     (),
    .fifo_room     (fifo_room),
    .fifo_low      (fifo_low),
    .mx_valid      (mx_valid),
    .mx_data       (),
    .mx_mark       (),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row)
  );

  replay u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .dl_inactive   (dl_inactive),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row),
    .gen_busy      (gen_busy),
    .rb_room       (),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .replay_start  (replay_start),
    .ack_progress  (),
    .ack_bad       (),
    .unacked       (),
    .replay_busy   (replay_busy),
    .st_ackd_seq   (),
    .fifo_room     (fifo_room),
    .rp_slot_req   (rp_slot_req),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind)
  );

  // HISTORY
  logic [2:0] room_history = '0;  // fifo_room one to three cycles ago
  logic [1:0] busy_history = '0;  // gen_busy one and two cycles ago

  always @(posedge clk) begin
    room_history <= {room_history[1:0], fifo_room};
    busy_history <= {busy_history[0], gen_busy};
  end

  // INACTIVE SPANS
  // The same definition as in tx_fifo_flush_quiet, which proves that quiet
  // holds whenever tx_fifo is flushing out of Inactive.
  logic inactive_last = 1'b0;
  logic span_start;
  logic quiet_last    = 1'b0;  // fifo_room low from the cycle after the start up to the last cycle
  logic quiet;

  assign span_start = dl_inactive && !inactive_last;
  assign quiet      = quiet_last && !fifo_room;

  always @(posedge clk) begin
    inactive_last <= dl_inactive;
    quiet_last    <= span_start || quiet;
  end

  // SPAN LENGTHS
  // Counted as in dllp_inactive_hold, up to the last cycle. The reset count
  // starts at zero, so the first reset is held as well.
  logic [2:0] inactive_cycles = 3'(HOLD);
  logic [2:0] reset_cycles    = '0;
  logic       reset_last      = 1'b0;

  always @(posedge clk) begin
    if (!dl_inactive) inactive_cycles <= '0;
    else if (inactive_cycles < 3'(HOLD)) inactive_cycles <= inactive_cycles + 3'd1;
    if (rst_n) reset_cycles <= '0;
    else if (reset_cycles < 3'(RESET)) reset_cycles <= reset_cycles + 3'd1;
    reset_last <= !rst_n;
  end

  // FACTS OF THE OTHER UNITS
  // Free inputs are sampled in the step before a rising edge, so the
  // assumptions and checks are made in the steps with clk low.
  // tx_gen_room proves the first, dllp_inactive_hold the second,
  // tx_fifo_flush_quiet the third and dllp_reset_inactive the last. DLLPs,
  // Acks, Naks and gen_busy are otherwise free.
  always @* if (armed && !clk) begin
    if (gen_valid) assume (room_history[2] && gen_busy && busy_history == 2'b11);
    if (inactive_cycles != 3'd0 && inactive_cycles < 3'(HOLD)) assume (dl_inactive);
    if (reset_cycles != 3'd0 && reset_cycles < 3'(RESET)) assume (!rst_n);
    if (RESET_INACTIVE && reset_last) assume (dl_inactive);
  end

  // NOTHING WRITTEN
  always @* if (armed && !clk && !dl_inactive && quiet) assert (!mx_valid);

endmodule
