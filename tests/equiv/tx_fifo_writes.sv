// At most WRITES words go to the TX FIFO from the cycle before the last fifo_room high on.
module tx_fifo_writes #(
  parameter int WRITES       = 7,  // the ROOM of tx_fifo
  parameter bit QUIET_REPLAY = 0   // no DLLP while a replay is pending or running, for a failing case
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
  logic [7:0] low_history  = '1;  // fifo_low one to eight cycles ago
  logic       was_held     = 1'b0;
  logic       quiet_last   = 1'b0;

  always @(posedge clk) begin
    room_history <= {room_history[1:0], fifo_room};
    busy_history <= {busy_history[0], gen_busy};
    low_history  <= {low_history[6:0], fifo_low};
    was_held     <= replay_busy && !gen_busy;
    quiet_last   <= rst_n && !dl_inactive;
  end

  // FACTS OF THE OTHER UNITS
  // Free inputs are sampled in the step before a rising edge, so the
  // assumptions and checks are made in the steps with clk low.
  // tx_gen_room proves the first, tx_gen_replay_hold the second with the
  // fabric keeping to its framing, and tx_fifo_never_full the last. DLLPs
  // are free, urgent ones during a replay included.
  always @* if (armed && !clk) begin
    if (gen_valid) assume (room_history[2] && gen_busy && busy_history == 2'b11);
    assume (!was_held || !gen_busy);
    if (QUIET_REPLAY) assume (!(dtx_valid && replay_busy));
    if (room_history[0] && !fifo_room && quiet_last) assume (low_history == 8'd0);
  end

  // WRITE WINDOW
  // The window opens again in every cycle with fifo_room high and then
  // holds the writes of that cycle and the one before, which the used
  // count of tx_fifo does not yet hold. Writes under reset are dropped by
  // tx_fifo.
  logic       write_now;
  logic       write_last = 1'b0;
  logic [3:0] window     = '0;
  logic [3:0] window_now;

  assign write_now  = mx_valid && rst_n;
  assign window_now = fifo_room ? 4'(write_last) + 4'(write_now) : ((window == 4'd15) ? 4'd15 : window + 4'(write_now));

  always @(posedge clk) begin
    write_last <= write_now;
    window     <= window_now;
  end

  always @* if (armed && !clk) assert (window_now <= 4'(WRITES));

endmodule
