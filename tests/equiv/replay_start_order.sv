// The start table holds its groups in transmit order between the purge pointer and wp, never overflows, and the purge pointer lies on a packet start.
module replay_start_order #(
  parameter int CLEAR_MIN = 2,   // cycles that a reset or Inactive lasts at least
  parameter int MARGIN    = 8,   // DWs that a row write leaves free in front of the purge pointer
  parameter int PART      = 1,   // 1: order and size of the table, 2: packet start at the purge pointer
  parameter bit LEMMAS    = 1,   // assume the facts of replay_buffer and, in PART 2, those of PART 1
  parameter int TLP_MIN   = 5,   // shortest TLP, in DWs from the STP to the LCRC
  parameter int STP_MIN   = TLP_MIN,   // shortest STP length that the write rule allows
  parameter bit ROW_RULE  = 1,   // a row write lies in the row of the front
  parameter logic [6:0] ORDER_SET = '1,  // facts of PART 1 asserted, one bit each
  parameter bit WALK      = 1    // take the write rule, for the facts that need the rows written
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
  localparam int         GROUP_MIN   = (8 * TLP_MIN < 256) ? 8 * TLP_MIN : 256;   // DWs of a closed group at least
  localparam int         USED_MAX    = 2 + (4095 - MARGIN) / GROUP_MIN;             // 104 with TLP_MIN = 5

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // RESET AND INACTIVE
  // The checks start after the first reset or Inactive. Once begun, a reset
  // or Inactive lasts at least CLEAR_MIN cycles.
  logic       started = 1'b0;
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
  // Two table entries are free and constant.
  (* anyconst *) logic [6:0] entry;
  (* anyconst *) logic [6:0] earlier;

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
  logic [1:0]   e_count;
  logic [11:0]  e_first;
  logic [11:0]  e_last;
  logic         tab_push;
  logic [11:0]  push_pos;
  logic [6:0]   head;
  logic [6:0]   tail;
  logic [7:0]   used;
  logic [11:0]  tail_pos;
  logic [3:0]   tail_count;
  logic [11:0]  entry_pos;
  logic [11:0]  earlier_pos;
  logic [11:0]  next_pos;
  logic         next_valid_q;
  logic [11:0]  next_pos_q;
  logic         purge_ok;
  logic         tab_pop;
  logic [1:0]   pop_prev;
  logic [1:0]   push_prev;

  replay_start_order_probe u_probe (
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
    .earlier      (earlier),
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
    .e_count      (e_count),
    .e_first      (e_first),
    .e_last       (e_last),
    .tab_push     (tab_push),
    .push_pos     (push_pos),
    .head         (head),
    .tail         (tail),
    .used         (used),
    .tail_pos     (tail_pos),
    .tail_count   (tail_count),
    .entry_pos    (entry_pos),
    .earlier_pos  (earlier_pos),
    .next_pos     (next_pos),
    .next_valid_q (next_valid_q),
    .next_pos_q   (next_pos_q),
    .purge_ok     (purge_ok),
    .tab_pop      (tab_pop),
    .pop_prev     (pop_prev),
    .push_prev    (push_prev)
  );

  // WRITE ORDER
  // The walk of replay_buffer and replay_buffer_content, with the same write
  // rule and roles, and with STPs of at least STP_MIN DWs.
  localparam logic [2:0] AT_BOUNDARY = 3'd0;
  localparam logic [2:0] AT_PACKET   = 3'd1;
  localparam logic [2:0] AT_EDB      = 3'd2;
  localparam logic [2:0] AT_RUN      = 3'd3;
  localparam logic [2:0] AT_STOP     = 3'd4;
  localparam logic [2:0] AT_ROLLED   = 3'd5;

  localparam logic [1:0] ROLE_NONE  = 2'd0;
  localparam logic [1:0] ROLE_START = 2'd1;   // STP or skip marker
  localparam logic [1:0] ROLE_INNER = 2'd2;   // later DW of a packet, EDB included
  localparam logic [1:0] ROLE_RUN   = 2'd3;   // IDL DW behind a skip marker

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
  logic [15:0] wr_role;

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
    wr_role    = '0;
    mode       = s_edb ? AT_EDB : (s_open ? AT_PACKET : AT_BOUNDARY);
    rem        = s_rem;
    stop       = '0;
    for (int q = 0; q < 8; q++) begin
      kind   = w_kind[2*q +: 2];
      skip   = w_skip[q];
      bad    = w_bad[q];
      put    = kind != KIND_FREE || skip;
      length = w_data[32*q + 4 +: 11];
      at     = {front[12:3], 3'(q % 8)};
      if (put) wr_any = 1'b1;
      if (q < front[2:0]) begin
        if (put || bad) wr_ok = 1'b0;
      end else begin
        case (mode)
          AT_BOUNDARY: begin
            if (kind == KIND_START && !skip && !bad) begin
              if (length < 11'(STP_MIN) || length > 11'(TLP_MAX)) wr_ok = 1'b0;
              wr_role[2*q +: 2] = ROLE_START;
              wr_start          = at;
              rem               = length - 11'd1;
              mode              = AT_PACKET;
            end else if (kind == KIND_FREE && skip && !bad) begin
              if (length < 11'd1 || {1'b0, length} + 12'(q) > 12'd8 || w_data[32*q +: 4] == 4'hF) wr_ok = 1'b0;
              wr_role[2*q +: 2] = ROLE_START;
              rem               = length - 11'd1;
              mode              = (length == 11'd1) ? AT_BOUNDARY : AT_RUN;
            end else if (!put && !bad) begin
              stop = 3'(q % 8);
              mode = AT_STOP;
            end else begin
              wr_ok = 1'b0;
            end
          end

          AT_PACKET: begin
            wr_role[2*q +: 2] = ROLE_INNER;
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
            wr_role[2*q +: 2] = ROLE_INNER;
            if (kind != KIND_LAST || skip || bad) wr_ok = 1'b0;
            mode = AT_ROLLED;
          end

          AT_RUN: begin
            wr_role[2*q +: 2] = ROLE_RUN;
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

    wr_open   = 1'b0;
    wr_edb    = 1'b0;
    wr_rem    = '0;
    wr_end    = 4'd8;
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

  assign writing = w_valid && !clear;

  always @* if (WALK && started && writing) assume (wr_ok);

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

  // OFFSETS
  logic [12:0] span_w;
  logic [12:0] span_n;
  logic [12:0] span_f;
  logic [12:0] span_s;

  assign span_w = {1'b0, wp[11:0] - pp[11:0]};
  assign span_n = {1'b0, wp_next[11:0] - pp[11:0]};
  assign span_f = {1'b0, front[11:0] - pp[11:0]};
  assign span_s = {1'b0, s_start[11:0] - pp[11:0]};

  // FACTS OF REPLAY_BUFFER
  // The stream state at the front, the spans, the pending ends and the room
  // rule, proved by replay_buffer on the same walk. Those runs take the
  // table facts of this proof in the same step, so they are taken here one
  // step earlier.
  logic buffer_facts;
  logic buffer_before = 1'b1;

  always @* begin
    buffer_facts = 1'b1;
    if (clear_age != 2'd0) begin
      buffer_facts = wp == 13'd0 && !e_valid && !w_valid && !null_pend &&
                     front == 13'd0 && !s_open && !s_edb && s_rem == 11'd0;
    end else begin
      if (s_open && s_edb) buffer_facts = 1'b0;
      if ((s_open || s_edb) && front[2:0] != 3'd0) buffer_facts = 1'b0;
      if (s_open ? (s_rem == 11'd0 || s_rem >= 11'(TLP_MAX)) : s_rem != 11'd0) buffer_facts = 1'b0;
      if (null_pend != s_edb) buffer_facts = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (WALK && writing && wr_good[q]) begin
          if (q < front[2:0] || q >= wr_end) buffer_facts = 1'b0;
          if ((wr_open || wr_edb) && !(wr_start[12:3] == front[12:3] && q < wr_start[2:0])) buffer_facts = 1'b0;
        end
      end
      if (WALK && writing) begin
        if (w_good != wr_good || !wr_room) buffer_facts = 1'b0;
        if (wr_open || wr_edb) begin
          if (!(wr_start[12:3] == front[12:3] ? wr_start[2:0] >= front[2:0] : wr_good == 8'd0)) buffer_facts = 1'b0;
          if (!(wr_start[12:3] != front[12:3] || wr_end == 4'd8)) buffer_facts = 1'b0;
        end
      end
      if (!(span_w <= span_n && span_n <= span_f && span_f <= 13'(4096 - MARGIN))) buffer_facts = 1'b0;
      if (!(e_valid ? {1'b0, e_first - pp[11:0]} > span_w && {1'b0, e_first - pp[11:0]} <= span_n : wp_next == wp)) buffer_facts = 1'b0;
      if ((s_open || s_edb) && !(span_n <= span_s && span_s < span_f)) buffer_facts = 1'b0;
    end
  end

  always @($global_clock) buffer_before <= !started || buffer_facts;

  always @* if (LEMMAS && started) assume (buffer_before);

  always @* if (LEMMAS && started && PART == 2) assume (buffer_facts);

  // TABLE
  // An entry is live from the push that writes its start until the pop
  // that moves the purge pointer onto it. Ranks count from the head, whose
  // start is the purge pointer.
  function automatic live_at(input [6:0] rank, input [7:0] count, input popping);
    live_at = rank != 7'd0 && {1'b0, rank} < count && !(popping && rank == 7'd1);
  endfunction

  // A start lies after the purge pointer and at or before wp.
  function automatic placed(input [11:0] pos, input [11:0] purge, input [11:0] write);
    placed = pos != purge && pos - purge <= write - purge;
  endfunction

  // A later group starts at least GROUP_MIN DWs per rank after an earlier
  // one, and at or before wp. Distances are measured from the earlier start,
  // so neither the purge pointer nor a lap enters the statement.
  function automatic ordered(input [6:0] rank_old, input [11:0] pos_old, input [6:0] rank_new, input [11:0] pos_new,
                             input [11:0] write);
    logic [12:0] least;

    least   = 13'(GROUP_MIN) * {6'd0, rank_new - rank_old};
    ordered = {1'b0, pos_new - pos_old} >= least && pos_new - pos_old <= write - pos_old;
  endfunction

  logic [6:0] rank_e;
  logic [6:0] rank_a;
  logic [6:0] rank_t;
  logic       live_e;
  logic       live_a;
  logic       live_n;    // the entry after the head, read at next_pos
  logic       live_t;

  assign rank_e = entry - head;
  assign rank_a = earlier - head;
  assign rank_t = tail - head;
  assign live_e = live_at(rank_e, used, tab_pop);
  assign live_a = live_at(rank_a, used, tab_pop);
  assign live_n = live_at(7'd1, used, tab_pop);
  assign live_t = live_at(rank_t, used, tab_pop);

  logic placed_e;
  logic placed_a;
  logic placed_n;
  logic placed_t;
  logic order_ae;    // earlier before entry
  logic order_ne;    // next before entry
  logic order_at;    // earlier before the tail
  logic order_nt;    // next before the tail

  assign placed_e = !live_e || placed(entry_pos, pp[11:0], wp[11:0]);
  assign placed_a = !live_a || placed(earlier_pos, pp[11:0], wp[11:0]);
  assign placed_n = !live_n || placed(next_pos, pp[11:0], wp[11:0]);
  assign placed_t = !live_t || placed(tail_pos, pp[11:0], wp[11:0]);
  assign order_ae = !(live_a && live_e && rank_a < rank_e) || ordered(rank_a, earlier_pos, rank_e, entry_pos, wp[11:0]);
  assign order_ne = !(live_n && live_e && rank_e > 7'd1) || ordered(7'd1, next_pos, rank_e, entry_pos, wp[11:0]);
  assign order_at = !(live_a && live_t && rank_a < rank_t) || ordered(rank_a, earlier_pos, rank_t, tail_pos, wp[11:0]);
  assign order_nt = !(live_n && live_t && rank_t > 7'd1) || ordered(7'd1, next_pos, rank_t, tail_pos, wp[11:0]);

  // The facts at the free entries hold at every entry. The ones at the
  // earlier entry, at the entry after the head (next_pos) and at the tail
  // (tail_pos, which the table keeps beside pos_q) are taken one step
  // earlier.
  logic others;
  logic others_before = 1'b1;

  assign others = placed_a && placed_n && placed_t && order_ne && order_at && order_nt &&
                  (rank_t != 7'd1 || next_pos == tail_pos);

  always @($global_clock) others_before <= !started || clear_age != 2'd0 || others;

  // OPEN GROUP AND PENDING ENDS
  // The open group starts at tail_pos, which is the purge pointer while it
  // is the only group, and holds tail_count TLPs of at least TLP_MIN DWs up
  // to wp. The ends of the last row write follow wp by at least a TLP each.
  logic open_group;
  logic pending_ends;
  logic open_length;

  assign open_group = tail_count <= 4'd7 &&
                      ((rank_t == 7'd0 || rank_t == 7'd1 && tab_pop) ? tail_pos == pp[11:0] : placed(tail_pos, pp[11:0], wp[11:0])) &&
                      {1'b0, wp[11:0] - tail_pos} >= 13'(TLP_MIN) * {9'd0, tail_count};
  assign pending_ends = e_valid ? (e_count == 2'd1 || e_count == 2'd2) &&
                                  {1'b0, e_first - wp[11:0]} >= 13'(TLP_MIN) &&
                                  (e_count == 2'd1 ? e_last == e_first : {1'b0, e_last - e_first} >= 13'(TLP_MIN)) :
                                  e_count == 2'd0;
  assign open_length  = !s_open || {1'b0, front[11:0] - s_start[11:0]} + {2'b00, s_rem} >= 13'(TLP_MIN);

  // REGISTERED COPIES
  // The purge decides from copies of the table outputs a cycle old, which
  // have settled whenever it may pop.
  logic       copies;
  logic [7:0] used_less;

  assign used_less = used - 8'd1;

  always @* begin
    copies = used != 8'd0 && rank_t == used_less[6:0];
    if (tab_pop && !(used >= 8'd2 && pop_prev == 2'd0)) copies = 1'b0;
    if (next_valid_q && !pop_prev[0] && used < 8'd2) copies = 1'b0;
    if (!push_prev[0] && !pop_prev[0] && next_pos_q != next_pos) copies = 1'b0;
  end

  // CLOSED GROUPS
  // A push closes a group of at least GROUP_MIN DWs, at a start that lies
  // after wp and at or before wp_next.
  logic closing;

  assign closing = !tab_push || {1'b0, push_pos - tail_pos} >= 13'(GROUP_MIN) &&
                                {1'b0, push_pos - pp[11:0]} > span_w && {1'b0, push_pos - pp[11:0]} <= span_n;

  // MOVES
  // The purge pointer, next_pos and the two free entries one global step
  // earlier. Taking the moves from these registers keeps the solver from
  // tracing the table reads through each step.
  logic        last_clk = 1'b0;
  logic        last_purge = 1'b0;
  logic        last_push = 1'b0;
  logic [6:0]  last_tail = '0;
  logic [11:0] last_next_pos = '0;
  logic [11:0] last_entry_pos = '0;
  logic [11:0] last_earlier_pos = '0;
  logic [12:0] last_pp = '0;
  logic [12:0] last_wp = '0;
  logic        rising;
  logic        moves;

  always @($global_clock) begin
    last_clk         <= clk;
    last_purge       <= purge_ok;
    last_push        <= tab_push;
    last_tail        <= tail;
    last_next_pos    <= next_pos;
    last_entry_pos   <= entry_pos;
    last_earlier_pos <= earlier_pos;
    last_pp          <= pp;
    last_wp          <= wp;
  end

  assign rising = clk && !last_clk;

  // The purge pointer moves only at a clock edge, forward, and never past
  // the wp of the step before, as replay_buffer takes it.
  assign moves  = (rising ? pp[11:0] - last_pp[11:0] <= last_wp[11:0] - last_pp[11:0] : pp == last_pp) &&
                  (!rising || !last_purge || pp[11:0] == last_next_pos) &&
                  (rising && last_push && last_tail + 7'd1 == entry || entry_pos == last_entry_pos) &&
                  (rising && last_push && last_tail + 7'd1 == earlier || earlier_pos == last_earlier_pos);

  // PACKET STARTS
  // One DW position is free and constant, and keeps the role that the walk
  // gave it when the front last passed it, as in replay_buffer_content. A
  // start is a packet start of the stream, or the front at a packet
  // boundary.
  (* anyconst *) logic [11:0] index;

  logic [1:0] x_role = ROLE_NONE;

  function automatic walked(input [11:0] at, input [12:0] front_pos);
    walked = at[11:3] == front_pos[11:3] && at[2:0] >= front_pos[2:0];
  endfunction

  always @(posedge clk) begin
    if (clear) begin
      x_role <= ROLE_NONE;
    end else if (w_valid && wr_any && walked(index, front)) begin
      x_role <= wr_role[2*index[2:0] +: 2];
    end
  end

  logic x_start;

  assign x_start = x_role == ROLE_START && {1'b0, index - pp[11:0]} < span_f ||
                   index == front[11:0] && !s_open && !s_edb;

  // The DWs after the pending ends, the start of the open group, the start
  // of a live entry and the purge pointer are starts. The fact at the entry
  // after the head is taken one step earlier, as the table facts are.
  logic starts;
  logic starts_next;
  logic starts_before = 1'b1;

  assign starts = (!(e_valid && e_first == index) || x_start) &&
                  (!(e_valid && e_last == index) || x_start) &&
                  (!(tail_pos == index) || x_start) &&
                  (!(live_e && entry_pos == index) || x_start) &&
                  (!(pp[11:0] == index) || x_start);
  assign starts_next = !(live_n && next_pos == index) || x_start;

  always @($global_clock) starts_before <= !started || clear_age != 2'd0 || starts_next;

  // CHECKS
  // A reset or Inactive empties the table and clears the end summary and
  // the role.
  logic checking;

  assign checking = started && clear_age == 2'd0;

  always @* if (started && clear_age != 2'd0) begin
    if (PART == 1) begin
      assert (head == 7'd0 && tail == 7'd0 && used == 8'd1 && !tab_pop && tail_pos == 12'd0 && tail_count == 4'd0 &&
              pp == 13'd0 && e_count == 2'd0);
      if (clear_age != 2'd1) assert (!pop_prev[0] && !next_valid_q);
    end else if (LEMMAS) begin
      assume (head == 7'd0 && tail == 7'd0 && used == 8'd1 && !tab_pop && tail_pos == 12'd0 && tail_count == 4'd0 &&
              pp == 13'd0 && e_count == 2'd0);
      if (clear_age != 2'd1) assume (!pop_prev[0] && !next_valid_q);
    end
    if (PART == 2) assert (x_role == ROLE_NONE);
  end

  // PART 1 asserts the facts picked by ORDER_SET. Each is proved with all of
  // them, and with the facts at the other entries, taken one step earlier,
  // and with the ones before it in the list taken in the same step. PART 2
  // takes all of them in the same step and asserts the packet starts.
  localparam int ORDER_FACTS = 7;

  logic [ORDER_FACTS-1:0] order_fact;
  logic [ORDER_FACTS-1:0] order_before = '1;
  logic [ORDER_FACTS-1:0] order_lower;

  assign order_fact[0] = copies && used <= 8'(USED_MAX);
  assign order_fact[1] = (entry != tail || used < 8'd2 || entry_pos == tail_pos) &&
                         (earlier != tail || used < 8'd2 || earlier_pos == tail_pos);
  assign order_fact[2] = open_group && pending_ends && open_length;
  assign order_fact[3] = closing;
  assign order_fact[4] = moves;
  assign order_fact[5] = placed_e;
  assign order_fact[6] = order_ae;

  always @* begin
    logic reached;

    reached = 1'b0;
    for (int k = 0; k < ORDER_FACTS; k++) begin
      if (ORDER_SET[k]) reached = 1'b1;
      order_lower[k] = !reached;
    end
  end

  always @($global_clock) order_before <= checking ? order_fact : '1;

  always @* if (checking) begin
    if (PART == 1) begin
      if (LEMMAS) assume (others_before && &order_before && &(order_fact | ~order_lower));
      assert (&(order_fact | ~ORDER_SET));
    end else if (LEMMAS) begin
      assume (&order_fact && others);
    end
    if (PART == 2) begin
      if (LEMMAS) assume (starts_before);
      assert (starts);
    end
  end

endmodule
