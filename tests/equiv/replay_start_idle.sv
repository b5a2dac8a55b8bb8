// replay sends replayed rows only in RP_RUN, which it enters only while gen_busy is low.
module replay_start_idle #(
  parameter bit BLIND = 0  // replay does not see gen_busy
) (
  input logic         rst_n,
  input logic         dl_inactive,
  input logic         rw_valid,
  input logic [255:0] rw_data,
  input logic [15:0]  rw_kind,
  input logic [7:0]   rw_bad,
  input logic [7:0]   rw_skip,
  input logic [8:0]   rw_row,
  input logic         gen_busy,
  input logic         ack_valid,
  input logic [11:0]  ack_seq,
  input logic         replay_start,
  input logic         fifo_room,
  input logic         rp_slot_req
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

  // REPLAY
  logic replay_busy;
  logic replay_active;
  logic rp_valid;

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
    .gen_busy      (gen_busy && !BLIND),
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
    .rp_data       (),
    .rp_kind       ()
  );

  // HISTORY
  logic was_clear  = 1'b0;  // reset or Inactive in the last cycle
  logic was_active = 1'b0;  // replay_active in the last cycle
  logic was_held   = 1'b0;  // replay_busy high and gen_busy low in the last cycle

  always @(posedge clk) begin
    was_clear  <= !rst_n || dl_inactive;
    was_active <= replay_active;
    was_held   <= replay_busy && !gen_busy;
  end

  // These are the replay facts that tx_mux_merge assumes.
  always @* if (armed) begin
    assert (!rp_valid || replay_active);
    assert (!replay_active || replay_busy);
    assert (!was_clear || !replay_active);
    assert (!replay_active || was_active || was_held);
  end

endmodule
