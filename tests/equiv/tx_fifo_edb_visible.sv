// The TX FIFO shows the word after a nullified LCRC in DW 7 one pclk after that word is read.
module tx_fifo_edb_visible #(
  parameter bit CORE_BETWEEN = 1,  // a clk_core edge in a step of its own between every two pclk edges
  parameter bit LEMMAS       = 1,  // assert the invariants that make the proof inductive
  parameter bit STALE_ACK    = 0   // start with writes open while the acknowledge of an earlier flush is still high
) (
  input logic pclk,
  input logic clk_core,
  input logic dl_inactive,
  input logic mx_valid,
  input logic null_in,      // the word written now ends with a nullified LCRC in DW 7
  input logic pick_in,      // follow this word
  input logic rd_en
);

  // CLOCK EDGES
  // Clocks rise only in odd steps. Edges of both clocks in one step are
  // allowed, and then each side samples the other's old value.
  logic phase     = 1'b0;
  logic pclk_last = 1'b0;
  logic core_last = 1'b0;
  logic core_seen = 1'b1;  // a clk_core edge since the last pclk edge, in a step without one
  logic pclk_rise;
  logic core_rise;

  assign pclk_rise = pclk && !pclk_last;
  assign core_rise = clk_core && !core_last;

  always @($global_clock) begin
    phase     <= !phase;
    pclk_last <= pclk;
    core_last <= clk_core;
    core_seen <= !pclk_rise && (core_seen || core_rise);
  end

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
  end

  // clk_core runs at 1.125 GHz and pclk at 1.0 GHz or 500 MHz, or stops
  // during a rate change. At Gen5 the two periods differ by 111 ps, far more
  // than the capture window of a synchronizer flop, so a clk_core edge that
  // the earlier pclk edge did not sample and the later one does falls
  // between every two pclk edges. An edge in the same step as the later
  // pclk edge does not count here.
  always @* if (pclk_rise) assume (CORE_BETWEEN ? core_seen : (core_seen || core_rise));

  // START STATE
  // The run starts as a link reset ends, with both pointers and all copies
  // cleared and the flush request of the reset still up. A link reset later
  // on is not covered. STALE_ACK gives a start that the handshake never
  // reaches, with writes open and the read side still flushing.
  logic rst_n;

  assign rst_n = 1'b1;

  initial begin
    assume (wr_count == 6'd0 && wr_gray == 6'd0 && rd_count == 6'd0 && rd_gray == 6'd0 && rd_gray_next == 6'd1);
    assume (wr_copy_first == 6'd0 && wr_copy == 6'd0 && rd_copy_first == 6'd0 && rd_copy == 6'd0);
    if (STALE_ACK) begin
      assume (!flush_req && !flushing && !flush_seen && !fifo_room);
      assume (!flush_first && rd_flush && ack_first && flush_ack);
    end else begin
      assume (flush_req && flushing && !flush_seen && !fifo_room);
      assume (flush_first && rd_flush && ack_first && flush_ack);
    end
  end

  // INACTIVE
  // dllp holds Inactive for at least four clk_core cycles
  // (dllp_inactive_hold). Inactive may come back at any cycle once left,
  // and pclk may stop at any point of the flush handshake.
  logic       inactive_last  = !STALE_ACK;             // the reset leaves the DLL in Inactive
  logic [2:0] inactive_edges = STALE_ACK ? 3'd0 : 3'd1;  // clk_core edges that sampled Inactive, in a row, up to 4
  logic [2:0] inactive_edges_now;
  logic       flush_req;
  logic       flushing;

  assign inactive_edges_now = core_rise ? (inactive_last ? ((inactive_edges == 3'd4) ? 3'd4 : inactive_edges + 3'd1) : 3'd0) : inactive_edges;

  always @($global_clock) begin
    inactive_last  <= dl_inactive;
    inactive_edges <= inactive_edges_now;
  end

  always @* if (inactive_edges_now != 3'd0 && inactive_edges_now < 3'd4) assume (dl_inactive);

  logic       fifo_room;
  logic [1:0] rd_avail;
  logic       rd_flush;
  logic       wr_take;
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

  tx_fifo_probe u_probe (
    .clk_core      (clk_core),
    .core_rst_n    (rst_n),
    .pclk          (pclk),
    .pclk_rst_n    (rst_n),
    .dl_inactive   (dl_inactive),
    .mx_valid      (mx_valid),
    .rd_en         (rd_en),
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

  // READER
  // pipe_tx reads only a visible word, and never under a flush.
  always @* if (rd_en) assume (rst_n && !rd_flush && rd_avail[0]);

  // CALM CYCLES
  // A cycle is calm with no flush handshake and Inactive off.
  logic       calm;
  logic       calm_last_core = 1'b0;  // calm in the cycle before the last clk_core edge
  logic [2:0] calm_run       = '0;    // calm cycles in a row, up to 7

  assign calm = !flushing && !dl_inactive;

  always @(posedge clk_core) begin
    calm_last_core <= calm;
    calm_run       <= calm ? ((calm_run == 3'd7) ? 3'd7 : calm_run + 3'd1) : 3'd0;
  end

  // WRITER
  // No word is written into a full FIFO. tx_gen emits a row only while
  // fifo_room is high, and the row reaches the FIFO three clk_core cycles
  // later unless Inactive clears the pipeline in between, so the four
  // cycles before it are calm. A word that ends with a nullified LCRC in DW
  // 7 is followed by its EDB word in the next cycle, unless fifo_room was
  // low when that word was to be emitted. It then follows in the first
  // cycle whose emission cycle had room. Inactive drops it, and no other
  // word comes in between. tx_gen_room, tx_gen_inactive_drop, tx_fifo_calm,
  // tx_gen_edb_order and tx_mux_merge prove these facts of tx_gen, tx_mux
  // and tx_fifo for tx_gen rows.
  logic [2:0] room_history     = '0;  // fifo_room in the last three clk_core cycles
  logic [2:0] inactive_history = '1;  // dl_inactive likewise

  always @(posedge clk_core) begin
    room_history     <= {room_history[1:0], fifo_room};
    inactive_history <= {inactive_history[1:0], dl_inactive};
  end

  // One such word is followed, chosen when it is written, until the reader
  // has passed it.
  logic       tracked = 1'b0;
  logic       passed  = 1'b0;
  logic [5:0] tracked_at;        // its FIFO position
  logic       edb_due   = 1'b0;
  logic       edb_sent  = 1'b0;  // the EDB word is in the FIFO
  logic       edb_lost  = 1'b0;  // Inactive dropped it
  logic       lost_late = 1'b0;  // after fifo_room had held it back
  logic [1:0] edb_age   = '0;    // clk_core edges since the followed word, up to 2
  logic       picked;

  assign picked = rst_n && wr_take && null_in && pick_in && !tracked;

  always @(posedge clk_core) begin
    if (picked) begin
      tracked    <= 1'b1;
      tracked_at <= wr_count;
    end
    edb_due   <= (picked || edb_due && !wr_take) && !dl_inactive;
    edb_sent  <= edb_sent || (edb_due && wr_take);
    edb_lost  <= edb_lost || ((picked || edb_due && !wr_take) && dl_inactive);
    lost_late <= lost_late || (edb_due && !wr_take && dl_inactive);
    edb_age   <= picked ? 2'd0 : ((edb_age == 2'd2) ? 2'd2 : edb_age + 2'd1);
  end

  always @* begin
    if (wr_take) assume (6'(wr_count - rd_count) < 6'd32);
    if (mx_valid && null_in) assume (room_history[2] && inactive_history == 3'd0 && calm_run >= 3'd4);
    if (edb_due && room_history[2]) assume (mx_valid);
  end

  // READ SIDE FACTS
  // Both hold while pipe_tx is out of reset and not flushed in this and the
  // last pclk cycle.
  logic avail_last   = 1'b0;
  logic read_last    = 1'b0;
  logic tracked_read = 1'b0;  // the last read took the followed word
  logic quiet_last   = 1'b0;
  logic quiet;

  assign quiet = rst_n && !rd_flush;

  always @(posedge pclk) begin
    avail_last   <= rd_avail[0];
    read_last    <= rd_en;
    tracked_read <= rd_en && tracked && !passed && rd_count == tracked_at;
    passed       <= passed || (tracked && 6'(rd_count - tracked_at - 6'd1) < 6'd32);
    quiet_last   <= quiet;
  end

  // A visible word stays visible until it is read.
  always @* if (quiet_last && quiet && avail_last && !read_last) assert (rd_avail[0]);

  // The word after a nullified LCRC is visible one pclk after that word is read.
  always @* if (quiet_last && quiet && tracked_read) assert (rd_avail[0]);

  // POINTER ORDER
  function automatic [5:0] to_binary(input [5:0] gray);
    to_binary = {^gray[5:5], ^gray[5:4], ^gray[5:3], ^gray[5:2], ^gray[5:1], ^gray[5:0]};
  endfunction

  logic [5:0] copy_first;   // pclk copies of the write pointer, binary
  logic [5:0] copy;
  logic [5:0] lag_first;    // wr_count ahead of its first pclk copy
  logic [5:0] lag_second;
  logic [5:0] unread;       // visible and not yet read
  logic [5:0] tracked_next; // position after the followed word
  logic       unread_word;  // the followed word is written and not yet read

  assign copy_first   = to_binary(wr_copy_first);
  assign copy         = to_binary(wr_copy);
  assign lag_first    = wr_count - copy_first;
  assign lag_second   = copy_first - copy;
  assign unread       = copy - rd_count;
  assign tracked_next = tracked_at + 6'd1;
  assign unread_word  = tracked && !passed && 6'(tracked_at - rd_count) < 6'(wr_count - rd_count);

  always @* if (LEMMAS) begin
    assert (wr_gray == (wr_count ^ (wr_count >> 1)));
    assert (rd_gray == (rd_count ^ (rd_count >> 1)));
    assert (rd_gray_next == (6'(rd_count + 6'd1) ^ (6'(rd_count + 6'd1) >> 1)));
    assert (8'(lag_first) + 8'(lag_second) + 8'(unread) <= 8'd32);
    if (tracked && !passed) assert (unread_word || 6'(rd_count - tracked_at - 6'd1) < 6'd32);
    if (!tracked) assert (!edb_due && !edb_sent && !edb_lost && !lost_late && !passed);
    if (lost_late) assert (edb_lost);
    assert (inactive_edges <= 3'd4 && edb_age != 2'd3);
  end

  // READ POINTER COPIES
  // The flush handshake keeps writes blocked until the read pointer copies
  // have caught up with the jump that the flush made. Outside it each copy
  // lags by at most one word, because at most one pclk edge falls between
  // two clk_core edges.
  logic [5:0] read_first;   // clk_core copies of the read pointer, binary
  logic [5:0] read_copy;
  logic       core_seen_now;

  assign read_first    = to_binary(rd_copy_first);
  assign read_copy     = to_binary(rd_copy);
  assign core_seen_now = !pclk_rise && (core_seen || core_rise);

  // The request rises only with the acknowledge low and falls only with it
  // high, so the chain holds at most one change of level, on its way from
  // the request to the acknowledge.
  logic [4:0] flush_chain;  // the flush request and its copies, in order

  assign flush_chain = {flush_ack, ack_first, rd_flush, flush_first, flush_req};

  always @* if (LEMMAS) begin
    assert (rd_copy_first == (read_first ^ (read_first >> 1)));
    assert (8'(6'(wr_count - rd_count)) + 8'(6'(rd_count - read_first)) + 8'(6'(read_first - read_copy)) <= 8'd34);
    if (!flushing) assert (!flush_req && !flush_first && !rd_flush && !ack_first && !flush_ack);
    if (flush_req) assert (flushing);
    if (flush_seen) assert (flushing && !flush_req);
    if (inactive_edges_now != 3'd0) assert (flushing && !flush_seen);
    for (int i = 0; i < 5; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        for (int k = j + 1; k < 5; k++) begin
          assert (!(flush_chain[i] != flush_chain[j] && flush_chain[j] != flush_chain[k]));
        end
      end
    end
    if (!rd_flush && !ack_first) assert (6'(rd_count - read_first) <= 6'd1);
    if (!rd_flush && !ack_first && !flush_ack) assert (6'(read_first - read_copy) <= 6'd1);
  end

  // ROOM HISTORY
  // fifo_room low after a calm cycle means that more than 23 words were
  // unread in that cycle.
  logic            room_expect = 1'b0;
  logic [3:0]      room_past   = '0;  // fifo_room one to four cycles ago
  logic [3:0]      calm_past   = '0;  // calm in the cycle before each of them
  logic [4:0][5:0] write_past  = '0;  // wr_count one to five cycles ago
  logic [4:0][5:0] read_past   = '0;  // rd_count likewise
  always @(posedge clk_core) begin
    room_expect <= 6'(wr_count - read_copy) <= 6'd25 && calm;
    room_past   <= {room_past[2:0], fifo_room};
    calm_past   <= {calm_past[2:0], calm_last_core};
    write_past  <= {write_past[3:0], wr_count};
    read_past   <= {read_past[3:0], rd_count};
  end

  always @* if (LEMMAS) begin
    assert (fifo_room == room_expect);
    assert (room_history == room_past[2:0]);
    if (calm_run != 3'd0) assert (calm_last_core);
    if (fifo_room) assert (calm_last_core);
    for (int i = 0; i < 4; i++) begin
      if (calm_run > 3'(i + 1)) assert (calm_past[i]);
    end
    for (int i = 0; i < 5; i++) begin
      assert (6'(write_past[i] - read_past[i]) <= 6'd32);
    end
    for (int i = 0; i < 4; i++) begin
      if (room_past[i]) assert (calm_past[i]);
    end
    if (!fifo_room && calm_last_core) assert (6'(write_past[0] - read_past[0]) > 6'd23);
    for (int i = 0; i < 4; i++) begin
      if (!room_past[i] && calm_past[i]) assert (6'(write_past[i+1] - read_past[i+1]) > 6'd23);
    end
    for (int i = 0; i < 5; i++) begin
      assert (6'(wr_count - write_past[i]) <= 6'(i + 1));
      if (calm_run > 3'(i)) assert (6'(rd_count - read_past[i]) <= 6'(i + 2));
    end
  end

  // FOLLOWED WORD
  // Until its EDB word is written the followed word is the newest one. When
  // the EDB word is due in the next cycle, the first pclk copy of the
  // pointer cannot hold the followed word across a clk_core edge, so the
  // second copy only ever takes it together with the EDB word in the first.
  // When fifo_room held the EDB word back, more than 16 words lie ahead of
  // the followed word. If Inactive drops the EDB word, the flush request
  // starts no later than the pointer of the followed word and crosses in
  // the same two stages. The chain is low while writes are open, so that
  // request rises at once and stays up until the read side has taken it.
  function automatic logic holds(input logic [5:0] copy_value, input logic [5:0] position, input logic [5:0] newest);
    holds = 6'(position - copy_value) >= 6'(newest - copy_value);
  endfunction

  always @* if (LEMMAS && tracked && !passed) begin
    assert (!(edb_due && edb_sent) && !(edb_due && edb_lost) && !(edb_sent && edb_lost));
    assert (edb_due || edb_sent || edb_lost);
    if (edb_due) assert (wr_count == tracked_next && !flushing && calm_run >= 3'(5 + edb_age));
    if (edb_sent && unread_word) assert (6'(tracked_next - rd_count) < 6'(wr_count - rd_count));
    if (unread_word) begin
      if (edb_due && edb_age == 2'd0 && !room_history[2]) assert (6'(tracked_at - rd_count) >= 6'd16);
      if (edb_due && edb_age != 2'd0) assert (!room_past[3] && calm_past[3] && 6'(tracked_at - rd_count) >= 6'd16);
      if (edb_due && 6'(tracked_at - rd_count) < 6'd16) begin
        assert (edb_age == 2'd0 && room_history[2]);
        assert (!(holds(copy_first, tracked_at, wr_count) && core_seen_now));
        assert (!holds(copy, tracked_at, wr_count));
      end
      if (edb_sent && holds(copy, tracked_at, wr_count) && !holds(copy, tracked_next, wr_count)) assert (holds(copy_first, tracked_next, wr_count) || 6'(tracked_at - rd_count) >= 6'd8);
      if (edb_lost && !lost_late) begin
        if (!holds(copy_first, tracked_at, wr_count)) assert (flush_req && !flush_first);
        if (holds(copy_first, tracked_at, wr_count) && !holds(copy, tracked_at, wr_count)) assert (flush_first && !rd_flush);
        if (holds(copy, tracked_at, wr_count)) assert (rd_flush);
      end
      if (lost_late) begin
        if (!flush_first && !rd_flush) assert (flush_req);
        if (!flush_first && !rd_flush) assert (6'(tracked_at - rd_count) >= 6'd15);
        if (flush_first && !rd_flush) assert (6'(tracked_at - rd_count) >= 6'd14);
        if (flush_first) assert (holds(copy_first, tracked_at, wr_count));
        if (rd_flush) assert (6'(tracked_at - rd_count) >= 6'd13 && holds(copy, tracked_at, wr_count));
      end
    end
  end

endmodule
