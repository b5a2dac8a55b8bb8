// The RX FIFO never reports full to pipe_rx while clk_core keeps up with pclk.
module rx_fifo_never_full #(
  parameter bit CORE_FASTER = 1,   // a clk_core edge between every two pclk edges
  parameter int RESET_EDGES = 8,   // edges of each clock while the joint reset is low, at least
  parameter bit LEMMAS      = 1    // assert the invariants that make the proof inductive
) (
  input logic pclk,
  input logic clk_core,
  input logic link_rst_n,
  input logic wr_en
);

  function automatic [5:0] to_binary(input [5:0] gray);
    to_binary = {^gray[5:5], ^gray[5:4], ^gray[5:3], ^gray[5:2], ^gray[5:1], ^gray[5:0]};
  endfunction

  // CLOCK EDGES
  // Clocks rise only in odd steps, and at least one of them does, because a
  // step in which nothing rises changes no register. Edges of both clocks in
  // one step are allowed, and then each side samples the other's old value.
  logic phase      = 1'b0;
  logic pclk_last  = 1'b0;
  logic core_last  = 1'b0;
  logic core_seen  = 1'b1;  // a clk_core edge since the last pclk edge
  logic pclk_rise;
  logic core_rise;
  logic core_seen_now;

  assign pclk_rise     = pclk && !pclk_last;
  assign core_rise     = clk_core && !core_last;
  assign core_seen_now = !pclk_rise && (core_seen || core_rise);

  always @($global_clock) begin
    phase     <= !phase;
    pclk_last <= pclk;
    core_last <= clk_core;
    core_seen <= core_seen_now;
  end

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
  end

  // clk_core runs at 1.125 GHz and pclk at 1.0 GHz or 500 MHz, or stops
  // during a rate change, so a clk_core edge falls between every two pclk
  // edges.
  always @* if (CORE_FASTER && pclk_rise) assume (core_seen || core_rise);

  // JOINT RESET
  // rst_core_n and pipe_rst_n are combined ahead of the two synchronizers.
  // Either one lasts at least 28 ns with both clocks running, which is far
  // more than RESET_EDGES edges of each clock. The edges are counted from
  // the first one that samples the new level.
  logic       reset_last = 1'b0;  // the run starts in reset
  logic       ended      = 1'b0;  // the first reset has ended
  logic       armed;
  logic [3:0] pclk_edges = '0;    // since the reset level last changed
  logic [3:0] core_edges = '0;
  logic [3:0] pclk_edges_now;
  logic [3:0] core_edges_now;
  logic       reset_low;

  assign reset_low      = !reset_last;
  assign armed          = ended || reset_last;
  assign pclk_edges_now = (pclk_rise && pclk_edges != 4'd15) ? pclk_edges + 4'd1 : pclk_edges;
  assign core_edges_now = (core_rise && core_edges != 4'd15) ? core_edges + 4'd1 : core_edges;

  always @($global_clock) begin
    reset_last <= link_rst_n;
    if (link_rst_n != reset_last) begin
      pclk_edges <= '0;
      core_edges <= '0;
    end else begin
      pclk_edges <= pclk_edges_now;
      core_edges <= core_edges_now;
    end
    if (reset_last) ended <= 1'b1;
  end

  always @* if (reset_low && (pclk_edges < 4'(RESET_EDGES) || core_edges < 4'(RESET_EDGES))) assume (!link_rst_n);

  logic       wr_full;
  logic       pclk_rst_first;
  logic       pclk_rst_n;
  logic       core_rst_first;
  logic       core_rst_n;
  logic [5:0] write_ptr;
  logic [5:0] write_gray;
  logic [5:0] read_ptr;
  logic [5:0] read_gray;
  logic [5:0] write_copy_first;
  logic [5:0] write_copy;
  logic [5:0] read_copy_first;
  logic [5:0] read_copy;
  logic       read_en;

  rx_fifo_probe u_probe (
    .pclk             (pclk),
    .clk_core         (clk_core),
    .link_rst_n       (link_rst_n),
    .wr_en            (wr_en),
    .wr_full          (wr_full),
    .pclk_rst_first   (pclk_rst_first),
    .pclk_rst_n       (pclk_rst_n),
    .core_rst_first   (core_rst_first),
    .core_rst_n       (core_rst_n),
    .write_ptr        (write_ptr),
    .write_gray       (write_gray),
    .read_ptr         (read_ptr),
    .read_gray        (read_gray),
    .write_copy_first (write_copy_first),
    .write_copy       (write_copy),
    .read_copy_first  (read_copy_first),
    .read_copy        (read_copy),
    .read_en          (read_en)
  );

  // NEVER FULL
  always @* if (armed && pclk_rst_n) assert (!wr_full);

  // WRITES UNDER RESET
  // While pclk_rst_n is low the full flag no longer gates wr_en in pipe_rx,
  // so a word can then be written that pipe_rx would have held back. No such
  // word is ever read.
  logic [31:0] reset_word = '0;  // the address was last written under the pclk reset

  always @(posedge pclk) begin
    if (wr_en) reset_word[write_ptr[4:0]] <= !pclk_rst_n;
  end

  always @* if (armed && read_en) assert (!reset_word[read_ptr[4:0]]);

  // POINTER DISTANCES
  // The pointers and their copies on the far side lag each other by these
  // amounts, in words. The full test compares write_ptr with read_copy,
  // which lags it by at most 8 of 32.
  logic [5:0] write_lag_first;   // write_ptr ahead of its first clk_core copy
  logic [5:0] write_lag_second;
  logic [5:0] unread;            // visible to the reader and not yet read
  logic [5:0] read_lag_first;    // read_ptr ahead of its first pclk copy
  logic [5:0] read_lag_second;
  logic [7:0] ahead;             // write_ptr ahead of the first read copy
  logic       steady;

  assign write_lag_first  = write_ptr - to_binary(write_copy_first);
  assign write_lag_second = to_binary(write_copy_first) - to_binary(write_copy);
  assign unread           = to_binary(write_copy) - read_ptr;
  assign read_lag_first   = read_ptr - to_binary(read_copy_first);
  assign read_lag_second  = to_binary(read_copy_first) - to_binary(read_copy);
  assign ahead            = 8'(write_lag_first) + 8'(write_lag_second) + 8'(unread) + 8'(read_lag_first);

  // Until the core side enters the reset, both pointers move as in traffic.
  assign steady = armed && (!reset_low || core_rst_n);

  always @* if (LEMMAS) begin
    if (armed) begin
      assert (write_gray == (write_ptr ^ (write_ptr >> 1)));
      assert (read_gray == (read_ptr ^ (read_ptr >> 1)));
    end
    if (steady) begin
      assert (write_lag_first <= 6'd1);
      assert (write_lag_second <= 6'd1);
      assert (unread <= 6'd1);
      assert (ahead <= 8'd4);
      assert (read_lag_second <= 6'd4);
      if (core_seen_now) assert (write_lag_first == 6'd0);
      for (int i = 0; i < 32; i++) begin
        if (5'(i) - read_ptr[4:0] < 5'(write_ptr - read_ptr) && write_ptr - read_ptr < 6'd32) assert (!reset_word[i]);
      end
    end
  end

  // RESET ENTRY
  // The pclk side still runs for one edge after the reset is seen, with
  // read_copy older than any read pointer that the reset has cleared.
  always @* if (LEMMAS) begin
    if (armed && reset_low && pclk_edges_now == 4'd0) begin
      assert (6'(write_ptr - to_binary(read_copy_first)) <= 6'd5);
      assert (read_lag_second <= 6'd4);
    end
    if (armed && reset_low && pclk_edges_now == 4'd1) assert (6'(write_ptr - to_binary(read_copy)) <= 6'd6);
  end

  // RESET LADDER
  // Each side clears in turn, and every copy on the far side follows.
  always @* if (LEMMAS) begin
    assert (5'(core_edges_now) + 5'd1 >= 5'(pclk_edges_now) || core_edges_now == 4'd15);
    if (core_seen_now && pclk_edges_now != 4'd0 && pclk_edges_now != 4'd15) assert (core_edges_now >= pclk_edges_now);
    if (reset_low) begin
      if (armed && pclk_edges_now == 4'd0 && pclk_rst_n) assert (pclk_rst_first);
      if (armed && core_edges_now == 4'd0 && core_rst_n) assert (core_rst_first);
      if (pclk_edges_now >= 4'd1) assert (!pclk_rst_first);
      if (pclk_edges_now >= 4'd2) assert (!pclk_rst_n);
      if (pclk_edges_now >= 4'd3) assert (write_ptr == 6'd0 && write_gray == 6'd0);
      if (core_edges_now >= 4'd1) assert (!core_rst_first);
      if (core_edges_now >= 4'd2) assert (!core_rst_n);
      if (core_edges_now >= 4'd3) assert (read_ptr == 6'd0 && read_gray == 6'd0);
      if (pclk_edges_now >= 4'd4 || (pclk_edges_now == 4'd3 && core_seen_now)) assert (write_copy_first == 6'd0);
      if (pclk_edges_now >= 4'd5 || (pclk_edges_now == 4'd4 && core_seen_now)) assert (write_copy == 6'd0);
      if (pclk_edges_now >= 4'd5) assert (read_copy_first == 6'd0);
      if (pclk_edges_now >= 4'd6) assert (read_copy == 6'd0);
    end else if (armed) begin
      assert (pclk_rst_first == (pclk_edges_now >= 4'd1));
      assert (pclk_rst_n == (pclk_edges_now >= 4'd2));
      assert (core_rst_first == (core_edges_now >= 4'd1));
      assert (core_rst_n == (core_edges_now >= 4'd2));
    end
    if (armed && (!pclk_rst_n || (!core_rst_n && !reset_low)) && (!reset_low || pclk_edges_now <= 4'd1)) begin
      assert (write_ptr == 6'd0 && read_ptr == 6'd0);
      assert (write_copy_first == 6'd0 && write_copy == 6'd0);
      assert (read_copy_first == 6'd0 && read_copy == 6'd0);
    end
  end

endmodule
