// The TX FIFO flush handshake after a short dip in Inactive, with dllp and the link state crossings.
module tx_fifo_flush_dip #(
  parameter int STOP_EDGES = 0,  // clk_core edges in the one long pclk cycle of a rate change, 0 for none
  parameter int CHECKS     = 15, // 1 handshake closed, 2 no word lost, 4 no stale word, 8 pipe_dl_down seen
  parameter int BAD_START  = 0   // 1 old words unread with writes open, 2 new words under a flush, for the word checks
) (
  input logic pclk,
  input logic clk_core,
  input logic pipe_link_up,
  input logic pipe_l0,
  input logic mx_valid,
  input logic rd_en,
  input logic gen5_next
);

  // CLOCK EDGES
  logic phase     = 1'b0;
  logic pclk_last = 1'b0;
  logic core_last = 1'b0;
  logic pclk_rise;
  logic core_rise;

  assign pclk_rise = pclk && !pclk_last;
  assign core_rise = clk_core && !core_last;

  always @($global_clock) begin
    phase     <= !phase;
    pclk_last <= pclk;
    core_last <= clk_core;
  end

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
  end

  // CLOCK RATES
  // clk_core runs at 1.125 GHz. At Gen5 a pclk cycle (1.0 ns) holds one
  // clk_core edge, and two in every eighth cycle. At Gen4 (2.0 ns) it
  // holds two, and three in every fourth cycle. The edge in the step
  // of the closing pclk edge counts. One longer pclk cycle of 4 to
  // STOP_EDGES clk_core edges stands for the mux handover of a rate change
  // (up to 10.5 ns).
  logic       gen5;
  logic [3:0] core_alone = '0;  // clk_core edges since the last pclk edge, in steps without one
  logic [2:0] since_extra;       // pclk cycles since the last one with an extra clk_core edge, up to 7
  logic       stop_used  = 1'b0;
  logic [4:0] cycle_edges;      // clk_core edges in this pclk cycle so far
  logic       stop_now;
  logic [4:0] short_edges;
  logic [4:0] edge_limit;

  assign cycle_edges = 5'(core_alone) + 5'(core_rise);
  assign short_edges = gen5 ? 5'd1 : 5'd2;
  assign stop_now    = cycle_edges > short_edges + 5'd1;
  assign edge_limit  = (STOP_EDGES > 3 && !stop_used) ? 5'(STOP_EDGES) : short_edges + 5'd1;

  always @($global_clock) begin
    core_alone <= pclk_rise ? 4'd0 : ((core_rise && core_alone != 4'd15) ? core_alone + 4'd1 : core_alone);
    if (pclk_rise) begin
      stop_used  <= stop_used || stop_now;
      since_extra <= (cycle_edges == short_edges) ? ((since_extra == 3'd7) ? 3'd7 : since_extra + 3'd1) : 3'd0;
    end
  end

  always @* begin
    assume (cycle_edges <= edge_limit);
    if (pclk_rise && !stop_now) begin
      assume (cycle_edges >= short_edges);
      assume ((cycle_edges == short_edges + 5'd1) == (since_extra >= (gen5 ? 3'd7 : 3'd3)));
    end
    if (pclk_rise && stop_now) assume (cycle_edges >= 5'd4);
  end

  // The rate changes with the long cycle and at no other time.
  always @($global_clock) begin
    gen5 <= gen5_next;
  end

  always @* assume ((gen5_next != gen5) == (pclk_rise && stop_now));

  // DESIGN
  logic       dl_inactive;
  logic       dl_down;
  logic       pipe_dl_down;
  logic       link_up_pclk;
  logic [1:0] dl_state;
  logic [2:0] down_hold;
  logic       link_low_seen;
  logic [1:0] link_stage;
  logic       down_first;
  logic [1:0] echo_stage;
  logic       fifo_room;
  logic [1:0] rd_avail;
  logic       rd_flush;
  logic       flush_req;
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
  logic       flush_first;
  logic       ack_first;
  logic       flush_ack;
  logic       flush_seen;

  tx_fifo_flush_dip_probe u_probe (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .pipe_link_up  (pipe_link_up),
    .pipe_l0       (pipe_l0),
    .mx_valid      (mx_valid),
    .rd_en         (rd_en),
    .dl_inactive   (dl_inactive),
    .dl_down       (dl_down),
    .pipe_dl_down  (pipe_dl_down),
    .link_up_pclk  (link_up_pclk),
    .dl_state      (dl_state),
    .down_hold     (down_hold),
    .link_low_seen (link_low_seen),
    .link_stage    (link_stage),
    .down_first    (down_first),
    .echo_stage    (echo_stage),
    .fifo_room     (fifo_room),
    .rd_avail      (rd_avail),
    .rd_flush      (rd_flush),
    .flush_req     (flush_req),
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
    .flush_first   (flush_first),
    .ack_first     (ack_first),
    .flush_ack     (flush_ack),
    .flush_seen    (flush_seen)
  );

  // WORDS OF THE LAST INACTIVE
  // A word written before or in the cycle that Inactive starts is old, and
  // every later one is new. The unread new words are the newest ones.
  logic [5:0] new_words;       // written since the last Inactive, up to 33
  logic [5:0] unread;
  logic [5:0] old_unread;
  logic [5:0] flush_to;

  always @(posedge clk_core) begin
    if (dl_inactive || flushing) new_words <= 6'd0;
    else if (wr_take && new_words < 6'd33) new_words <= new_words + 6'd1;
  end

  assign unread     = wr_count - rd_count;
  assign old_unread = (new_words < unread) ? unread - new_words : 6'd0;

  function automatic [5:0] to_binary(input [5:0] gray);
    to_binary = {^gray[5:5], ^gray[5:4], ^gray[5:3], ^gray[5:2], ^gray[5:1], ^gray[5:0]};
  endfunction

  assign flush_to = to_binary(wr_copy);

  // START STATE
  // Inactive after a link reset, with pipe_dl_down already low again and the
  // link still down. The FIFO is empty and its flush request has crossed.
  // The two bad starts open writes in Init1 with three words in the FIFO,
  // which the word checks must reject.
  initial begin
    assume (!link_up_pclk == (BAD_START == 0) && link_stage == {2{BAD_START != 0}} && !down_first && !pipe_dl_down && echo_stage == 2'b00);
    assume (wr_gray == (wr_count ^ (wr_count >> 1)) && rd_count == 6'd0 && rd_gray == 6'd0 && rd_gray_next == 6'd1);
    assume (wr_copy_first == wr_gray && wr_copy == wr_gray && rd_copy_first == 6'd0 && rd_copy == 6'd0);
    if (BAD_START == 0) begin
      assume (dl_state == 2'd0 && !dl_down && down_hold == 3'd7 && link_low_seen);
      assume (wr_count == 6'd0);
      assume (flush_req && flushing && flush_seen && !fifo_room);
      assume (flush_first && rd_flush && ack_first && flush_ack);
    end else begin
      assume (dl_state == 2'd1 && !dl_down && wr_count == 6'd3);
      assume (!flush_req && !flushing && !flush_seen && !ack_first && !flush_ack);
      assume (!flush_first && rd_flush == (BAD_START == 2));
      assume (new_words == ((BAD_START == 2) ? 6'd3 : 6'd0));
    end
  end

  // PHY
  // The link training logic holds pipe_link_up low in every pclk cycle in
  // which pipe_dl_down is high, and is otherwise free. This is the
  // strictest reading of the interface, with no time to react. A flop takes
  // its input from the step before its clock edge, so the rule must hold in
  // every step.
  always @* if (pipe_dl_down) assume (!pipe_link_up);

  // WRITER AND READER
  // A word is written only with fifo_room high and never into a full FIFO.
  // pipe_tx reads only a visible word, and never under a flush.
  always @* begin
    if (mx_valid) assume (fifo_room && 6'(wr_count - rd_count) < 6'd32);
    if (rd_en) assume (!rd_flush && rd_avail[0]);
  end

  // CHECKS
  // Writes are open only with the whole flush chain low.
  always @* if (CHECKS[0] && !flushing) assert (!flush_req && !flush_first && !rd_flush && !ack_first && !flush_ack);

  // The word checks judge a pclk edge by the step before it, which holds
  // the values that the edge samples.
  logic       flush_last = 1'b0;
  logic       read_last  = 1'b0;
  logic       open_last  = 1'b0;  // writes open
  logic [5:0] skip_last  = '0;    // words that a flush would skip
  logic [5:0] old_last   = '0;

  always @($global_clock) begin
    flush_last <= rd_flush;
    read_last  <= rd_en;
    open_last  <= !flushing && !dl_inactive;
    skip_last  <= flush_to - rd_count;
    old_last   <= old_unread;
  end

  // A read-side flush never skips a new word.
  always @* if (CHECKS[1] && pclk_rise && flush_last) assert (skip_last <= old_last);

  // Once writes are open again, no old word is read.
  always @* if (CHECKS[2] && pclk_rise && read_last && open_last) assert (old_last == 6'd0);

  // Every rise of dl_down reaches the pclk side before Inactive is left.
  logic down_global = 1'b0;
  logic down_caught = 1'b1;

  always @($global_clock) begin
    down_global <= dl_down;
    down_caught <= (dl_down && !down_global) ? down_first : (down_caught || down_first);
  end

  always @* if (CHECKS[3] && !dl_inactive) assert (down_caught);

endmodule
