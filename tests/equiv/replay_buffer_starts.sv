// At most two packets start in any row of the stream between the purge pointer and the front, if every row write keeps the count of starts in its row.
module replay_buffer_starts #(
  parameter int CLEAR_MIN  = 2,   // cycles that a reset or Inactive lasts at least
  parameter int MARGIN     = 8,   // DWs that a row write leaves free in front of the purge pointer
  parameter bit LEMMAS     = 1,   // assume the facts of replay_buffer and assert the invariants
  parameter bit ROLL_COUNT = 1    // a rollback returns to the count in front of the STP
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
    .entry        (7'd0),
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
    .head         (),
    .tail         (),
    .used         (),
    .entry_pos    (),
    .next_pos     (),
    .next_valid_q (),
    .next_pos_q   (),
    .wrap_q       (),
    .purge_ok     (),
    .tab_pop      (),
    .pop_prev     (),
    .push_prev    ()
  );


  // WRITE ORDER
  // The walk of replay_buffer, with the same write rule and the roles of
  // replay_buffer_content.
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
  logic [3:0]  c_front = '0;     // starts in the row of the front, below it
  logic [3:0]  c_start = '0;     // starts in the row of s_start, below it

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
              if (length < 11'd2 || length > 11'(TLP_MAX)) wr_ok = 1'b0;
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
    if (wr_any && w_row != front[11:3]) wr_ok = 1'b0;
    if (wr_any && {1'b0, front[11:0] - pp[11:0]} + {9'd0, 4'd8 - {1'b0, front[2:0]}} > 13'(4096 - MARGIN)) wr_room = 1'b0;

    wr_open = 1'b0;
    wr_edb  = 1'b0;
    wr_rem  = '0;
    wr_end  = 4'd8;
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

  // STARTS
  // The count of packet starts over one row that keeps the write order, from
  // the walk states before and after it, as {start, rem, edb, open, front},
  // and the counts {c_start, c_front} before it: the starts in the row of the
  // front below the front, and in the row of the STP of the open packet below
  // that STP. In such a row every STP and skip marker lies at a boundary at
  // or after the front, and the write returns the front to the STP exactly
  // when it puts the EDB of a nullified LCRC, which is due at the front or
  // follows a flagged DW below DW 7. It gives {ok, c_start, c_front}.
  function automatic [8:0] count(input [38:0] before, input [38:0] after, input [7:0] counts, input [168:0] fields);
    logic [12:0] front;
    logic [3:0]  c_start;
    logic [3:0]  c_front;
    logic [3:0]  starts;
    logic [1:0]  kind;
    logic        skip;
    logic        any;

    front = before[12:0];
    {c_start, c_front} = counts;
    starts = c_front;
    any    = 1'b0;
    for (int q = 0; q < 8; q++) begin
      kind = fields[2*q +: 2];
      skip = fields[24 + q];
      if (kind != KIND_FREE || skip) any = 1'b1;
      if (q >= front[2:0] && kind == KIND_START) c_start = starts;
      if (q >= front[2:0] && (kind == KIND_START || skip)) starts = starts + 4'd1;
    end
    if (!any) begin
      count = {1'b1, counts};
    end else if (before[14] || fields[38:32] != 7'd0) begin
      count = {starts <= 4'd2, c_start, c_start};
    end else if (after[12:3] == front[12:3]) begin
      count = {starts <= 4'd2, c_start, starts};
    end else begin
      count = {starts <= 4'd2, c_start, 4'd0};
    end
  endfunction

  // COUNT RULE
  // The assertion of tx_gen_row_starts_replay: every row write keeps the
  // starts of its row at two, counting the starts that earlier writes put
  // below the front, or below the STP that a rollback returns to. Without
  // ROLL_COUNT the count starts afresh after a rollback.
  logic [168:0] w_fields;
  logic [8:0]   w_count;
  logic [3:0]   wr_c_front;
  logic [3:0]   wr_c_start;

  always @* begin
    w_fields = {w_row, 32'd0, 88'd0, w_bad, w_skip, 8'd0, w_kind};
    for (int q = 0; q < 8; q++) begin
      w_fields[40 + 11*q +: 11] = w_data[32*q + 4 +: 11];
      w_fields[128 + 4*q +: 4]  = w_data[32*q +: 4];
    end
  end

  assign w_count = count({s_start, s_rem, s_edb, s_open, front}, {wr_start, wr_rem, wr_edb, wr_open, wr_front},
                         {c_start, c_front}, w_fields);

  assign wr_c_start = w_count[7:4];
  assign wr_c_front = (ROLL_COUNT || !(s_edb || w_bad[6:0] != 7'd0)) ? w_count[3:0] : 4'd0;

  logic writing;

  assign writing = w_valid && !clear;

  always @* if (started && writing) assume (wr_ok && w_count[8]);

  always @(posedge clk) begin
    if (clear) begin
      front   <= '0;
      s_open  <= 1'b0;
      s_edb   <= 1'b0;
      s_rem   <= '0;
      s_start <= '0;
      c_front <= '0;
      c_start <= '0;
    end else if (w_valid && wr_any) begin
      front   <= wr_front;
      s_open  <= wr_open;
      s_edb   <= wr_edb;
      s_rem   <= wr_rem;
      s_start <= wr_start;
      c_front <= wr_c_front;
      c_start <= wr_c_start;
    end
  end

  // THREE DWS OF ONE ROW
  // Three DW positions of one row are free and constant, in order. Each
  // keeps the role that the walk gave it when the front last passed it.
  (* anyconst *) logic [8:0] row;
  (* anyconst *) logic [2:0] dw_a;
  (* anyconst *) logic [2:0] dw_b;
  (* anyconst *) logic [2:0] dw_c;

  always @* assume (dw_a < dw_b && dw_b < dw_c);

  logic [2:0][2:0] dw;
  logic [2:0][1:0] role = '0;

  assign dw = {dw_c, dw_b, dw_a};

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (clear) begin
        role[i] <= ROLE_NONE;
      end else if (w_valid && wr_any && row == front[11:3] && dw[i] >= front[2:0]) begin
        role[i] <= wr_role[2*dw[i] +: 2];
      end
    end
  end

  // OFFSETS
  // A DW lies in the stream when its offset from the purge pointer is below
  // that of the front.
  logic [12:0] span_w;
  logic [12:0] span_n;
  logic [12:0] span_f;
  logic [12:0] span_s;
  logic [2:0]  in_stream;
  logic [2:0]  start_in;      // a packet start in the stream
  logic [2:0]  start_below;   // also below the STP of the open packet, in its row

  assign span_w = {1'b0, wp[11:0] - pp[11:0]};
  assign span_n = {1'b0, wp_next[11:0] - pp[11:0]};
  assign span_f = {1'b0, front[11:0] - pp[11:0]};
  assign span_s = {1'b0, s_start[11:0] - pp[11:0]};

  always @* begin
    for (int i = 0; i < 3; i++) begin
      in_stream[i]   = {1'b0, {row, dw[i]} - pp[11:0]} < span_f;
      start_in[i]    = in_stream[i] && role[i] == ROLE_START;
      start_below[i] = start_in[i] && row == s_start[11:3] && dw[i] < s_start[2:0];
    end
  end

  // PURGE POINTER
  // The pointers one global step earlier, for the moves of the purge pointer.
  logic        last_clk = 1'b0;
  logic [12:0] step_pp = '0;
  logic [12:0] step_wp = '0;
  logic        rising;
  logic [11:0] pp_moved;
  logic [11:0] pp_room;

  always @($global_clock) begin
    last_clk <= clk;
    step_pp  <= pp;
    step_wp  <= wp;
  end

  assign rising   = clk && !last_clk;
  assign pp_moved = pp[11:0] - step_pp[11:0];
  assign pp_room  = step_wp[11:0] - step_pp[11:0];

  // FACTS OF REPLAY_BUFFER
  // The groups of replay_buffer, proved there on the same model with the
  // same walk, taken here in every step: the moves of the purge pointer,
  // the stream state at the front, the spans of wp and the front, the
  // pending ends and the room rule.
  always @* if (LEMMAS && started) begin
    if (clear_age != 2'd0) begin
      assume (wp == 13'd0 && !e_valid && !w_valid && !null_pend);
      assume (front == 13'd0 && !s_open && !s_edb && s_rem == 11'd0);
      assume (pp == 13'd0);
    end else begin
      if (!rising) assume (pp == step_pp);
      if (rising) assume (pp_moved <= pp_room);

      assume (!(s_open && s_edb));
      if (s_open || s_edb) assume (front[2:0] == 3'd0);
      if (s_open) assume (s_rem != 11'd0 && s_rem < 11'(TLP_MAX));
      else assume (s_rem == 11'd0);
      assume (null_pend == s_edb);
      if (writing) begin
        assume (w_good == wr_good);
        for (int q = 0; q < 8; q++) begin
          if (wr_good[q]) begin
            assume (q >= front[2:0] && q < wr_end);
            if (wr_open || wr_edb) assume (wr_start[12:3] == front[12:3] && q < wr_start[2:0]);
          end
        end
        if (wr_open || wr_edb) begin
          assume (wr_start[12:3] == front[12:3] ? wr_start[2:0] >= front[2:0] : wr_good == 8'd0);
          assume (wr_start[12:3] != front[12:3] || wr_end == 4'd8);
        end
        assume (wr_room);
      end

      assume (span_w <= span_n && span_n <= span_f && span_f <= 13'(4096 - MARGIN));
      assume (e_valid ? {1'b0, e_first - pp[11:0]} > span_w && {1'b0, e_first - pp[11:0]} <= span_n : wp_next == wp);
      if (s_open || s_edb) assume (span_n <= span_s && span_s < span_f);
    end
  end

  // STARTS IN A ROW
  // No row of the stream holds three packet starts. In the row of the front
  // the starts of the stream are at most c_front, and in the row of the STP
  // of an open packet those below it are at most c_start, which is at most
  // one, because the STP counts too.
  function automatic [1:0] ones(input [2:0] bits);
    ones = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
  endfunction

  always @* if (LEMMAS && started && clear_age != 2'd0) assert (c_front == 4'd0 && c_start == 4'd0 && role == '0);

  always @* if (started && clear_age == 2'd0) begin
    assert (start_in != 3'b111);
    if (LEMMAS) begin
      assert (c_front <= 4'd2 && c_start <= 4'd1);
      if (row == front[11:3]) assert ({2'b00, ones(start_in)} <= c_front);
      if (s_open || s_edb) assert ({2'b00, ones(start_below)} <= c_start);
    end
  end

endmodule
