// A row write never changes a DW from the purge pointer up to wp other than the one in front of the write position, if tx_gen writes its rows in stream order.
module replay_buffer #(
  parameter int CLEAR_MIN = 2,   // cycles that a reset or Inactive lasts at least
  parameter int MARGIN    = 8,   // DWs that a row write leaves free in front of the purge pointer
  parameter int PART      = 5,   // group of facts asserted, the groups before it are assumed
  parameter bit TABLE     = 1,   // the purge pointer comes from the start table, not cut
  parameter bit LEMMAS    = 1,   // assume the groups before PART
  parameter bit ROW_RULE  = 1,   // a row write lies in the row of the front
  parameter bit BAD_RULE  = 1,   // gen_bad marks only nullified LCRC DWs
  parameter bit LOW_RULE  = 1,   // a row write puts nothing below the front
  parameter int START_ROWS = 8,  // rows past the room row that an STP or a skip marker may lie
  parameter bit ROOM_FLAG = 1,   // the room row is taken only while rb_room is high
  parameter logic [9:0] ROOM_SET = 10'd1,   // room facts asserted in PART 6, one bit each
  parameter bit FREE_START = 0   // start anywhere with the room facts holding, for the room case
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

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;
  localparam int         TLP_MAX     = 1031;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // RESET AND INACTIVE
  // The checks start after the first reset or Inactive. Once begun, a reset
  // or Inactive lasts at least CLEAR_MIN cycles.
  logic       started = FREE_START;
  logic [1:0] clear_age = 2'd0;   // cycles that clear has been high, saturating at 3
  logic       clear;

  always @(posedge clk) begin
    if (clear) started <= 1'b1;
    if (!clear) begin
      clear_age <= 2'd0;
    end else if (!started) begin
      clear_age <= 2'd1;
    end else if (clear_age != 2'd3) begin
      clear_age <= clear_age + 2'd1;
    end
  end

  always @* if (!started) assume (!rst_n);

  always @* if (started && clear_age != 2'd0 && clear_age < CLEAR_MIN) assume (clear);

  // REPLAY
  // One table entry is free and constant, and the proof follows only it.
  (* anyconst *) logic [6:0] entry;

  logic         w_valid;
  logic [255:0] w_data;
  logic [15:0]  w_kind;
  logic [7:0]   w_bad;
  logic [7:0]   w_skip;
  logic [7:0]   w_good;
  logic [8:0]   w_row;
  logic         null_pend;
  logic [12:0]  wp;
  logic [12:0]  wp_next;
  logic [12:0]  pp;
  logic         e_valid;
  logic [11:0]  e_first;
  logic [6:0]   head;
  logic [6:0]   tail;
  logic [7:0]   used;
  logic [11:0]  entry_pos;
  logic [11:0]  next_pos;
  logic         next_valid_q;
  logic [11:0]  next_pos_q;
  logic         wrap_q;
  logic         purge_ok;
  logic         tab_pop;
  logic [1:0]   pop_prev;
  logic [1:0]   push_prev;

  replay_buffer_probe u_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .dl_inactive  (dl_inactive),
    .rw_valid     (rw_valid),
    .rw_data      (rw_data),
    .rw_kind      (rw_kind),
    .rw_bad       (rw_bad),
    .rw_skip      (rw_skip),
    .rw_row       (rw_row),
    .gen_busy     (gen_busy),
    .ack_valid    (ack_valid),
    .ack_seq      (ack_seq),
    .replay_start (replay_start),
    .fifo_room    (fifo_room),
    .rp_slot_req  (rp_slot_req),
    .entry        (entry),
    .clear        (clear),
    .w_valid      (w_valid),
    .w_data       (w_data),
    .w_kind       (w_kind),
    .w_bad        (w_bad),
    .w_skip       (w_skip),
    .w_good       (w_good),
    .w_row        (w_row),
    .null_pend    (null_pend),
    .wp           (wp),
    .wp_next      (wp_next),
    .pp           (pp),
    .e_valid      (e_valid),
    .e_first      (e_first),
    .head         (head),
    .tail         (tail),
    .used         (used),
    .entry_pos    (entry_pos),
    .next_pos     (next_pos),
    .next_valid_q (next_valid_q),
    .next_pos_q   (next_pos_q),
    .wrap_q       (wrap_q),
    .purge_ok     (purge_ok),
    .tab_pop      (tab_pop),
    .pop_prev     (pop_prev),
    .push_prev    (push_prev)
  );

  // WRITE ORDER
  // tx_gen writes its packets in address order from a front that starts at
  // 0 after a reset or Inactive. A row write lies in the row of the front
  // and puts nothing below it. From the front on, each packet boundary holds
  // an STP of 2 to 1031 DWs or a skip marker of 1 to 8 DWs within the row,
  // and the DWs of a marker's run are not put. A nullified LCRC DW is
  // followed by its EDB, and the front then returns to that TLP's STP. A
  // free DW at a boundary ends the write there. gen_bad marks only
  // nullified LCRC DWs. The row written ends at least MARGIN DWs in front
  // of the purge pointer, which the room group proves.
  localparam logic [2:0] AT_BOUNDARY = 3'd0;
  localparam logic [2:0] AT_PACKET   = 3'd1;
  localparam logic [2:0] AT_EDB      = 3'd2;
  localparam logic [2:0] AT_RUN      = 3'd3;
  localparam logic [2:0] AT_STOP     = 3'd4;
  localparam logic [2:0] AT_ROLLED   = 3'd5;

  logic [12:0] front = '0;       // next DW of the stream
  logic        s_open = 1'b0;    // a packet is open at the front
  logic        s_edb = 1'b0;     // the EDB of a nullified TLP is due at the front
  logic [10:0] s_rem = '0;       // DWs of the open packet still to come
  logic [12:0] s_start = '0;     // STP of the open packet

  logic        wr_any;
  logic        wr_ok;
  logic        wr_room;
  logic [12:0] wr_front;
  logic        wr_open;
  logic        wr_edb;
  logic [10:0] wr_rem;
  logic [12:0] wr_start;
  logic [7:0]  wr_good;     // good TLP ends, at their LCRC DW
  logic [3:0]  wr_end;      // the row's DWs from wr_end on lie at or after the front it leaves

  always @* begin
    logic [2:0]  mode;
    logic [10:0] rem;
    logic [10:0] length;
    logic [1:0]  kind;
    logic        put;
    logic        skip;
    logic        bad;
    logic [12:0] at;
    logic [2:0]  stop;

    wr_any     = 1'b0;
    wr_ok      = 1'b1;
    wr_room    = 1'b1;
    wr_start   = s_start;
    wr_good    = '0;
    mode       = s_edb ? AT_EDB : (s_open ? AT_PACKET : AT_BOUNDARY);
    rem        = s_rem;
    stop       = '0;
    for (int q = 0; q < 8; q++) begin
      kind   = w_kind[2*q +: 2];
      skip   = w_skip[q];
      bad    = w_bad[q] && BAD_RULE;
      put    = kind != KIND_FREE || skip;
      length = w_data[32*q + 4 +: 11];
      at     = {front[12:3], 3'(q % 8)};
      if (put) wr_any = 1'b1;
      if (q < front[2:0]) begin
        if ((put && LOW_RULE) || bad) wr_ok = 1'b0;
      end else begin
        case (mode)
          AT_BOUNDARY: begin
            if (kind == KIND_START && !skip && !bad) begin
              if (length < 11'd2 || length > 11'(TLP_MAX)) wr_ok = 1'b0;
              wr_start = at;
              rem      = length - 11'd1;
              mode     = AT_PACKET;
            end else if (kind == KIND_FREE && skip && !bad) begin
              if (length < 11'd1 || {1'b0, length} + 12'(q) > 12'd8 || w_data[32*q +: 4] == 4'hF) wr_ok = 1'b0;
              rem  = length - 11'd1;
              mode = (length == 11'd1) ? AT_BOUNDARY : AT_RUN;
            end else if (!put && !bad) begin
              stop = 3'(q % 8);
              mode = AT_STOP;
            end else begin
              wr_ok = 1'b0;
            end
          end

          AT_PACKET: begin
            if (rem > 11'd1) begin
              if (kind != KIND_MIDDLE || skip || bad) wr_ok = 1'b0;
              rem = rem - 11'd1;
            end else if (kind == KIND_LAST && !skip && !bad) begin
              wr_good[q] = 1'b1;
              rem        = '0;
              mode       = AT_BOUNDARY;
            end else if (kind == KIND_MIDDLE && !skip && bad) begin
              rem  = '0;
              mode = AT_EDB;
            end else begin
              wr_ok = 1'b0;
            end
          end

          AT_EDB: begin
            if (kind != KIND_LAST || skip || bad) wr_ok = 1'b0;
            mode = AT_ROLLED;
          end

          AT_RUN: begin
            if (put || bad) wr_ok = 1'b0;
            rem = rem - 11'd1;
            if (rem == 11'd0) mode = AT_BOUNDARY;
          end

          default: begin
            if (put || bad) wr_ok = 1'b0;
          end
        endcase
      end
    end
    if (ROW_RULE && wr_any && w_row != front[11:3]) wr_ok = 1'b0;
    if (wr_any && {1'b0, front[11:0] - pp[11:0]} + {9'd0, 4'd8 - {1'b0, front[2:0]}} > 13'(4096 - MARGIN)) wr_room = 1'b0;

    wr_open  = 1'b0;
    wr_edb   = 1'b0;
    wr_rem   = '0;
    wr_end   = 4'd8;
    if (mode == AT_ROLLED) begin
      wr_front = wr_start;
      wr_end   = (wr_start[12:3] == front[12:3]) ? {1'b0, wr_start[2:0]} : 4'd0;
    end else if (mode == AT_STOP) begin
      wr_front = {front[12:3], stop};
      wr_end   = {1'b0, stop};
    end else begin
      wr_front = {front[12:3] + 10'd1, 3'd0};
      wr_open  = mode == AT_PACKET;
      wr_edb   = mode == AT_EDB;
      wr_rem   = (mode == AT_PACKET) ? rem : 11'd0;
    end
  end

  logic writing;
  logic rule_before = 1'b1;   // the row write one step earlier kept to the room rule

  assign writing = w_valid && !clear;

  always @($global_clock) rule_before <= !started || !writing || wr_room;

  // The room group takes the groups up to the pending ends in the same step,
  // so they take the room rule only one step earlier.
  always @* if (started && writing) assume (wr_ok);

  always @* if (started && PART <= 4) assume (rule_before);

  always @* if (started && writing && PART == 5) assume (wr_room);

  always @(posedge clk) begin
    if (clear) begin
      front   <= '0;
      s_open  <= 1'b0;
      s_edb   <= 1'b0;
      s_rem   <= '0;
      s_start <= '0;
    end else if (w_valid && wr_any) begin
      front   <= wr_front;
      s_open  <= wr_open;
      s_edb   <= wr_edb;
      s_rem   <= wr_rem;
      s_start <= wr_start;
    end
  end

  // TABLE
  // The table never holds more than its 128 entries, as the plan derives
  // from the group sizes. Its live entries lie between the purge and write
  // pointers, so a purge never moves the purge pointer back or past wp.
  logic [6:0]  entry_offset;
  logic        entry_live;
  logic [12:0] span_w;

  logic [6:0]  table_span;
  logic [6:0]  used_span;

  assign table_span   = tail - head;
  assign used_span    = used - 8'd1;
  assign entry_offset = entry - head;
  assign entry_live   = entry_offset != 7'd0 && {1'b0, entry_offset} < used;
  assign span_w       = {1'b0, wp[11:0] - pp[11:0]};

  always @* if (started && TABLE) begin
    assume (used <= 8'd128);
    if (!clear && entry_live) assume (entry_pos != pp[11:0] && {1'b0, entry_pos - pp[11:0]} <= span_w);
    if (!clear && used >= 8'd2) assume (next_pos != pp[11:0] && {1'b0, next_pos - pp[11:0]} <= span_w);
  end

  // PURGE POINTER
  // The pointers one global step earlier, for the moves of the purge pointer.
  logic        last_clk = 1'b0;
  logic [12:0] step_pp = '0;
  logic [12:0] step_wp = '0;
  logic        rising;

  always @($global_clock) begin
    last_clk <= clk;
    step_pp  <= pp;
    step_wp  <= wp;
  end

  logic [11:0] pp_moved;
  logic [11:0] pp_room;

  assign rising   = clk && !last_clk;
  assign pp_moved = pp[11:0] - step_pp[11:0];
  assign pp_room  = step_wp[11:0] - step_pp[11:0];

  // As in replay_purge, a purge is followed from the chosen entry only, and
  // every purge is one from some entry.
  logic [6:0]  next_entry = '0;
  logic        pp_taken = 1'b0;
  logic [6:0]  pp_entry = '0;
  logic [11:0] last_next_pos = '0;
  logic [12:0] last_pp = '0;

  always @(posedge clk) begin
    next_entry    <= head + 7'd1;
    last_next_pos <= next_pos_q;
    last_pp       <= pp;
    if (clear) begin
      pp_taken <= 1'b0;
    end else if (purge_ok) begin
      pp_taken <= 1'b1;
      pp_entry <= next_entry;
    end
  end

  // OFFSETS
  // Positions are taken as offsets from the purge pointer, in the 4096 DWs
  // of the buffer.
  logic [12:0] span_n;
  logic [12:0] span_f;
  logic [12:0] span_s;

  assign span_n = {1'b0, wp_next[11:0] - pp[11:0]};
  assign span_f = {1'b0, front[11:0] - pp[11:0]};
  assign span_s = {1'b0, s_start[11:0] - pp[11:0]};

  // The spans of wp and the front need the pending ends one step earlier,
  // and the pending ends need the spans. The spans are proved with the ends
  // assumed one step earlier, so the two close by induction over the steps.
  logic spans_hold;
  logic ends_hold;
  logic ends_before = 1'b1;

  assign spans_hold = span_w <= span_n && span_n <= span_f && span_f <= 13'(4096 - MARGIN);
  assign ends_hold  = (e_valid ? {1'b0, e_first - pp[11:0]} > span_w && {1'b0, e_first - pp[11:0]} <= span_n :
                                 wp_next == wp) &&
                      (!(s_open || s_edb) || span_n <= span_s && span_s < span_f);

  always @($global_clock) ends_before <= !started || clear_age != 2'd0 || ends_hold;

  always @* if (LEMMAS && PART == 3) assume (ends_before);

  // ROOM
  // rb_room and last_row of replay, connected by the script. The room row is
  // the last_row that rb_room was formed from, taken in every cycle with
  // rb_room high. tx_gen_start_room follows the same row.
  localparam int RESERVE   = 140;                        // rows that rb_room keeps free
  localparam int ROOM_ROWS = (4096 - 8 * RESERVE) / 8;   // span of rows that rb_room allows
  localparam int TLP_ROWS  = (7 + TLP_MAX) / 8;          // rows from an STP to the DW after its TLP

  (* anyseq, keep *) logic       rb_room;
  (* anyseq, keep *) logic [8:0] last_row;

  logic [8:0] last_row_q;
  logic [8:0] room_row;

  always @(posedge clk) begin
    last_row_q <= clear ? 9'h1FF : last_row;
    if (clear) begin
      room_row <= 9'h1FF;
    end else if (rb_room || !ROOM_FLAG) begin
      room_row <= last_row_q;
    end
  end

  // tx_gen_start_room: every row write puts a DW, and one with an STP or a
  // skip marker lies at most START_ROWS rows past the room row.
  logic       starts;
  logic [8:0] past_room;

  always @* begin
    starts = w_skip != 8'd0;
    for (int q = 0; q < 8; q++) begin
      if (w_kind[2*q +: 2] == KIND_START) starts = 1'b1;
    end
  end

  assign past_room = w_row - room_row;

  always @* if (started && writing && PART == 6) begin
    assume (wr_any);
    if (starts) assume (past_room <= 9'(START_ROWS) || past_room[8]);
  end

  // Positions are taken as DW offsets from the purge pointer, as the spans
  // are: the end of the last row written (span_last), of the one a cycle
  // earlier (span_last_q), and the end of the last row that the room row
  // lets a write reach (span_room). The front may lie behind the last row
  // written after a rollback, by less than a TLP.
  logic [8:0]  pp_row;
  logic [12:0] span_last;
  logic [12:0] span_last_q;
  logic [12:0] span_room;
  logic [8:0]  past_last;
  logic [8:0]  past_last_q;

  assign pp_row      = pp[11:3];
  assign span_last   = {1'b0, {last_row + 9'd1, 3'b000} - pp[11:0]};
  assign span_last_q = {1'b0, {last_row_q + 9'd1, 3'b000} - pp[11:0]};
  assign span_room   = {1'b0, {room_row + 9'(START_ROWS + TLP_ROWS + 1), 3'b000} - pp[11:0]};
  assign past_last   = front[11:3] - last_row;
  assign past_last_q = front[11:3] - last_row_q;

  // The room facts, each proved with the others taken one step earlier.
  localparam int ROOM_FACTS = 10;

  logic [ROOM_FACTS-1:0] room_fact;

  assign room_fact[0] = !rb_room || last_row_q + 9'd1 - pp_row <= 9'(ROOM_ROWS);
  assign room_fact[1] = span_f <= span_last;
  assign room_fact[2] = span_last <= 13'(4096 - MARGIN) && (past_last <= 9'd1 || past_last >= 9'd370);
  assign room_fact[3] = span_f <= span_last_q + 13'd8;
  assign room_fact[4] = span_last_q <= 13'(4096 - MARGIN) && (past_last_q <= 9'd2 || past_last_q >= 9'd370);
  assign room_fact[5] = span_f < span_room;
  assign room_fact[6] = span_room <= 13'(8 * (ROOM_ROWS + START_ROWS + TLP_ROWS));
  assign room_fact[7] = !(s_open || s_edb) || past_last == 9'd1 && span_s < span_last && span_s < span_last_q + 13'd8;
  assign room_fact[8] = !(s_open || s_edb) || span_s + 13'(8 * TLP_ROWS) < span_room;
  assign room_fact[9] = (!s_open || {1'b0, front[11:0] - s_start[11:0]} + {2'b00, s_rem} <= 13'(TLP_MAX)) &&
                        (!s_edb || front[11:0] - s_start[11:0] <= 12'(TLP_MAX));

  logic                  room_hold;
  logic [ROOM_FACTS-1:0] facts_before = '1;

  assign room_hold = &(room_fact | ~ROOM_SET);

  always @($global_clock) facts_before <= (!started || clear_age != 2'd0) ? '1 : room_fact;

  always @* if (started && PART == 6 && !FREE_START) assume (&facts_before);

  logic first = 1'b1;

  always @($global_clock) first <= 1'b0;

  always @* if (FREE_START && first) assume (&room_fact);

  // The facts fall in six groups, each proved with the groups before it
  // assumed: the start table and the purge pointer, the stream state at
  // the front, the spans of wp and the front, the pending ends, the room
  // rule (PART 6), and the row writes against wp. Only the first group runs
  // on the start table. The others cut the purge pointer and take its moves
  // from the first.
  localparam int ORDER = (PART == 6) ? 9 : 2 * PART;

`define FACT(group, property) \
  if (PART == group) assert (property); \
  else if (LEMMAS && ORDER > 2 * group) assume (property);
`define TABLE(group, property) \
  if (PART == group) assert (property); \
  else if (LEMMAS && ORDER > 2 * group && TABLE) assume (property);
`define ROOM(property) \
  if (PART == 6) assert (property); \
  else if (LEMMAS && ORDER > 9) assume (property);

  // A reset or Inactive clears the pointers, the table and the stream, and
  // after two cycles the registered copies of the table outputs too.
  always @* if (started && clear_age != 2'd0) begin
    `TABLE(1, head == 7'd0 && tail == 7'd0 && used == 8'd1 && !tab_pop && !pp_taken)
    `FACT(1, wp == 13'd0 && !e_valid && !w_valid && !null_pend)
    `FACT(1, front == 13'd0 && !s_open && !s_edb && s_rem == 11'd0)
    if (clear_age != 2'd1) begin
      `TABLE(1, next_entry == 7'd1 && !pop_prev[0] && !next_valid_q)
    end
    `ROOM(last_row == 9'h1FF && last_row_q == 9'h1FF && room_row == 9'h1FF && !rb_room)
  end

  // The purge pointer moves only at a clock edge, forward, and never past
  // the wp of the cycle before.
  always @* if (started) begin
    if (!rising) begin
      `FACT(1, pp == step_pp)
    end
    if (clear_age != 2'd0) begin
      `FACT(1, pp == 13'd0)
    end else if (rising) begin
      `FACT(1, pp_moved <= pp_room)
    end
  end

  logic [7:0] put;

  always @* begin
    for (int q = 0; q < 8; q++) put[q] = w_kind[2*q +: 2] != KIND_FREE || w_skip[q];
  end

  always @* if (started && clear_age == 2'd0) begin
    // table and purge
    if (pp_taken && pp_entry == entry) begin
      `TABLE(1, pp[11:0] == entry_pos)
    end
    if (pp_taken) begin
      `TABLE(1, pp_entry == head + {6'd0, tab_pop})
    end else begin
      `TABLE(1, pp == 13'd0)
    end
    if (tab_pop) begin
      `TABLE(1, pp_taken && pop_prev == 2'd0 && used >= 8'd2)
    end
    if (next_valid_q && !pop_prev[0]) begin
      `TABLE(1, used >= 8'd2)
    end
    `TABLE(1, next_entry == head + 7'd1 - {6'd0, pop_prev[0]})
    `TABLE(1, used != 8'd0 && table_span == used_span)
    if (next_valid_q && next_entry == entry) begin
      `TABLE(1, next_pos_q == entry_pos)
    end
    if (purge_ok && next_entry == entry) begin
      `TABLE(1, entry_offset == 7'd1 && used >= 8'd2)
    end
    `TABLE(1, wrap_q == (last_next_pos <= last_pp[11:0]))
    if (!push_prev[0] && !pop_prev[0]) begin
      `TABLE(1, next_pos_q == next_pos)
    end
    if (!tab_pop) begin
      `TABLE(1, last_pp == pp)
    end
    if (purge_ok) begin
      `TABLE(1, last_next_pos == next_pos_q)
    end

    // stream state at the front
    `FACT(2, !(s_open && s_edb))
    if (s_open || s_edb) begin
      `FACT(2, front[2:0] == 3'd0)
    end
    if (s_open) begin
      `FACT(2, s_rem != 11'd0 && s_rem < 11'(TLP_MAX))
    end else begin
      `FACT(2, s_rem == 11'd0)
    end
    `FACT(2, null_pend == s_edb)
    if (writing) begin
      `FACT(2, w_good == wr_good)
      for (int q = 0; q < 8; q++) begin
        if (wr_good[q]) begin
          `FACT(2, q >= front[2:0] && q < wr_end)
          if (wr_open || wr_edb) begin
            `FACT(2, wr_start[12:3] == front[12:3] && q < wr_start[2:0])
          end
        end
      end
      if (wr_open || wr_edb) begin
        `FACT(2, wr_start[12:3] == front[12:3] ? wr_start[2:0] >= front[2:0] : wr_good == 8'd0)
        `FACT(2, wr_start[12:3] != front[12:3] || wr_end == 4'd8)
      end
    end

    // spans and pending ends
    `FACT(3, spans_hold)
    `FACT(4, ends_hold)

    // room
    if (PART == 6) begin
      assert (room_hold);
    end else if (LEMMAS && ORDER > 9) begin
      assume (&room_fact);
    end
    if (writing) begin
      `ROOM(wr_room)
    end

    // A row write changes no DW from the purge pointer up to wp but the one
    // in front of the front, which it writes with commit_dw when the front
    // is odd.
    if (writing) begin
      for (int q = 0; q < 8; q++) begin
        if (put[q] || put[q ^ 1]) begin
          `FACT(5, {1'b0, {w_row, 3'(q % 8)} - pp[11:0]} >= span_w ||
                   (front[0] && q + 1 == front[2:0] && !put[q] && put[q + 1]))
        end
      end
    end
  end

`undef FACT
`undef TABLE
`undef ROOM

endmodule
