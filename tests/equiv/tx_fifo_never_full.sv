// No word enters the TX FIFO while it holds 32 words, given the writes that fifo_room allows.
module tx_fifo_never_full #(
  parameter int WRITES = 7,  // words written from the cycle before the last fifo_room high on
  parameter bit LEMMAS = 1,  // assert the invariants that make the proof inductive
  parameter bit READS  = 1   // pclk may run, which only the failing case turns off
) (
  input logic pclk,
  input logic clk_core,
  input logic dl_inactive,
  input logic mx_valid,
  input logic rd_en
);

  // CLOCK EDGES
  // Clocks rise only in odd steps, and at least one of them does. Edges of
  // both clocks in one step are allowed. No rate is assumed, and pclk may
  // stop, because a late copy of a pointer that only moves forward can only
  // understate the room.
  logic phase     = 1'b0;
  logic pclk_last = 1'b0;
  logic core_last = 1'b0;

  always @($global_clock) begin
    phase     <= !phase;
    pclk_last <= pclk;
    core_last <= clk_core;
  end

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
    if (!READS) assume (!pclk);
  end

  logic       fifo_room;
  logic       fifo_low;
  logic [1:0] rd_avail;
  logic       rd_flush;
  logic       wr_take;
  logic       flushing;
  logic [5:0] wr_count;
  logic [5:0] rd_count;
  logic [5:0] wr_gray;
  logic [5:0] wr_copy_first;
  logic [5:0] wr_copy;
  logic [5:0] rd_gray;
  logic [5:0] rd_gray_next;
  logic [5:0] rd_copy_first;
  logic [5:0] rd_copy;
  logic       flush_req;
  logic       flush_first;
  logic       ack_first;
  logic       flush_ack;
  logic       flush_seen;

  tx_fifo_room_probe u_probe (
    .clk_core      (clk_core),
    .core_rst_n    (1'b1),
    .pclk          (pclk),
    .pclk_rst_n    (1'b1),
    .dl_inactive   (dl_inactive),
    .mx_valid      (mx_valid),
    .rd_en         (rd_en),
    .fifo_room     (fifo_room),
    .fifo_low      (fifo_low),
    .rd_avail      (rd_avail),
    .rd_flush      (rd_flush),
    .wr_take       (wr_take),
    .flushing      (flushing),
    .wr_count      (wr_count),
    .rd_count      (rd_count),
    .wr_gray       (wr_gray),
    .wr_copy_first (wr_copy_first),
    .wr_copy       (wr_copy),
    .rd_gray       (rd_gray),
    .rd_gray_next  (rd_gray_next),
    .rd_copy_first (rd_copy_first),
    .rd_copy       (rd_copy),
    .flush_req     (flush_req),
    .flush_first   (flush_first),
    .ack_first     (ack_first),
    .flush_ack     (flush_ack),
    .flush_seen    (flush_seen)
  );

  // START STATE
  // The run starts as a link reset ends, with both pointers and all copies
  // cleared and the flush request of the reset still up. The flush flags
  // are free, because no flush state can move a pointer backwards.
  initial begin
    assume (wr_count == 6'd0 && wr_gray == 6'd0 && rd_count == 6'd0 && rd_gray == 6'd0 && rd_gray_next == 6'd1);
    assume (wr_copy_first == 6'd0 && wr_copy == 6'd0 && rd_copy_first == 6'd0 && rd_copy == 6'd0);
    assume (!fifo_room && fifo_low);
  end

  // READER
  // pipe_tx reads only a visible word, and never under a flush.
  always @* if (rd_en) assume (!rd_flush && rd_avail[0]);

  // WRITER
  // tx_fifo_writes proves this window on tx_mux and replay.
  logic       write_last = 1'b0;
  logic [3:0] window     = '0;
  logic [3:0] window_now;

  assign window_now = fifo_room ? 4'(write_last) + 4'(mx_valid) : ((window == 4'd15) ? 4'd15 : window + 4'(mx_valid));

  always @(posedge clk_core) begin
    write_last <= mx_valid;
    window     <= window_now;
  end

  always @* assume (window_now <= 4'(WRITES));

  // NEVER FULL
  always @* if (wr_take) assert (6'(wr_count - rd_count) < 6'd32);

  // ROOM FALLS ONLY WHEN FULL
  // Out of Inactive, fifo_room falls only above 25 words, which the FIFO
  // reaches at one word a cycle, so fifo_low has been low for at least
  // eight cycles. tx_fifo_writes assumes this.
  logic       room_last   = 1'b0;
  logic       quiet_last  = 1'b0;
  logic [7:0] low_history = '1;

  always @(posedge clk_core) begin
    room_last   <= fifo_room;
    quiet_last  <= !dl_inactive;
    low_history <= {low_history[6:0], fifo_low};
  end

  always @* if (room_last && !fifo_room && quiet_last) assert (low_history == 8'd0);

  // POINTER ORDER
  // Each copy lags the pointer that it copies, and the write pointer leads
  // the last clk_core copy of the read pointer by at most 25 words plus the
  // writes of the window so far.
  function automatic [5:0] to_binary(input [5:0] gray);
    to_binary = {^gray[5:5], ^gray[5:4], ^gray[5:3], ^gray[5:2], ^gray[5:1], ^gray[5:0]};
  endfunction

  logic [5:0] copy_first;
  logic [5:0] copy;
  logic [5:0] read_first;
  logic [5:0] read_copy;
  logic [5:0] used;
  logic [7:0] chain;

  assign copy_first = to_binary(wr_copy_first);
  assign copy       = to_binary(wr_copy);
  assign read_first = to_binary(rd_copy_first);
  assign read_copy  = to_binary(rd_copy);
  assign used       = wr_count - read_copy;
  assign chain      = 8'(6'(wr_count - copy_first)) + 8'(6'(copy_first - copy)) + 8'(6'(copy - rd_count)) +
                      8'(6'(rd_count - read_first)) + 8'(6'(read_first - read_copy));

  // USED HISTORY
  logic [8:0][5:0] used_past = '0;  // used one to nine clk_core cycles ago
  logic [1:0]      calm_past = '0;  // Inactive and flushing both low, one and two cycles ago
  logic            room_expect = 1'b0;

  always @(posedge clk_core) begin
    used_past   <= {used_past[7:0], used};
    calm_past   <= {calm_past[0], !dl_inactive && !flushing};
    room_expect <= used <= 6'd25 && !flushing && !dl_inactive;
  end

  always @* if (LEMMAS) begin
    assert (wr_gray == (wr_count ^ (wr_count >> 1)));
    assert (rd_gray == (rd_count ^ (rd_count >> 1)));
    assert (rd_gray_next == (6'(rd_count + 6'd1) ^ (6'(rd_count + 6'd1) >> 1)));
    assert (chain <= 8'd32);
    assert (window <= 4'(WRITES));
    assert (8'(used) <= 8'd25 + 8'(window));
    if (fifo_room) assert (8'(used) <= 8'd25 + 8'(write_last));
    assert (fifo_room == room_expect);
    assert (fifo_low == (used_past[0] <= 6'd1));
    if (fifo_room) assert (calm_past[0] && quiet_last && !flushing);
    if (room_last) assert (calm_past[1]);
    if (room_last && quiet_last) assert (calm_past[0]);
    if (calm_past[0]) assert (flushing == !quiet_last);
    assert (used <= used_past[0] + 6'd1);
    for (int i = 0; i < 8; i++) begin
      assert (used_past[i] <= used_past[i+1] + 6'd1);
      assert (low_history[i] == (used_past[i+1] <= 6'd1));
    end
  end

endmodule
