// Each packet that starts between the purge pointer and wp ends by wp and is followed by the next, and commit_dw rewrites a DW there only with its own value.
module replay_buffer_content #(
  parameter int CLEAR_MIN = 2,   // cycles that a reset or Inactive lasts at least
  parameter int MARGIN    = 8,   // DWs that a row write leaves free in front of the purge pointer
  parameter int PART      = 1,   // group of facts asserted, the groups before it are assumed
  parameter bit LEMMAS    = 1,   // assume the facts of replay_buffer and the groups before PART
  parameter bit BAD_RULE  = 1,   // gen_bad marks only nullified LCRC DWs
  parameter bit LOW_RULE  = 1,   // a row write puts nothing below the front
  parameter int STP_MIN   = 2,   // shortest STP length that the write rule allows
  parameter bit MARKER_ROW = 1,  // a skip marker ends within its row
  parameter bit RUN_FREE  = 1,   // the value claim leaves out the run DWs of skip markers
  parameter logic [11:0] KEEP_SET  = '1,   // facts of the kept DW asserted in PART 2, one bit each
  parameter logic [10:0] CHAIN_SET = '1    // chain facts asserted in PART 3, one bit each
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
  // commit_dw and e_last are connected by the script.
  (* anyseq, keep *) logic [31:0] commit_dw;
  (* anyseq, keep *) logic [11:0] e_last;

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
  // The walk of replay_buffer, with the same write rule, and with the role
  // that it gives each DW it passes.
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
  logic        keep_valid = 1'b0;
  logic [12:0] keep_pos = '0;    // last good LCRC DW or skip marker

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
  logic [7:0]  wr_keep;     // good ends and skip markers
  logic        wr_kept;
  logic [2:0]  wr_keep_at;  // the last of them
  logic        wr_rolled;   // the write ends in an EDB, and the front returns to its STP
  logic [3:0]  wr_last;     // the DW after the last good end, 0 without one
  logic [11:0] end_after;   // the DW after the last good end of the last row write that had one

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
    wr_keep    = '0;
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
              if (length < 11'(STP_MIN) || length > 11'(TLP_MAX)) wr_ok = 1'b0;
              wr_role[2*q +: 2] = ROLE_START;
              wr_start          = at;
              rem               = length - 11'd1;
              mode              = AT_PACKET;
            end else if (kind == KIND_FREE && skip && !bad) begin
              if (length < 11'd1 || ({1'b0, length} + 12'(q) > 12'd8 && MARKER_ROW) || w_data[32*q +: 4] == 4'hF) wr_ok = 1'b0;
              wr_role[2*q +: 2] = ROLE_START;
              wr_keep[q]        = 1'b1;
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
              wr_keep[q] = 1'b1;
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

    wr_open   = 1'b0;
    wr_edb    = 1'b0;
    wr_rem    = '0;
    wr_end    = 4'd8;
    wr_rolled = mode == AT_ROLLED;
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

    wr_kept    = 1'b0;
    wr_keep_at = '0;
    wr_last    = '0;
    for (int q = 0; q < 8; q++) begin
      if (wr_keep[q]) begin
        wr_kept    = 1'b1;
        wr_keep_at = 3'(q % 8);
      end
      if (wr_good[q]) wr_last = 4'(q + 1);
    end
  end

  logic writing;

  assign writing = w_valid && !clear;

  always @* if (started && writing) assume (wr_ok);

  always @(posedge clk) begin
    if (writing && wr_good != 8'd0) end_after <= {front[11:3], 3'd0} + {8'd0, wr_last};
    if (clear) begin
      front      <= '0;
      s_open     <= 1'b0;
      s_edb      <= 1'b0;
      s_rem      <= '0;
      s_start    <= '0;
      keep_valid <= 1'b0;
    end else if (w_valid && wr_any) begin
      front   <= wr_front;
      s_open  <= wr_open;
      s_edb   <= wr_edb;
      s_rem   <= wr_rem;
      s_start <= wr_start;
      if (wr_kept) begin
        keep_valid <= 1'b1;
        keep_pos   <= {front[12:3], wr_keep_at};
      end
    end
  end

  // BUFFER DWS
  // Two DW positions are free and constant. Both keep the role that the
  // walk gave them when the front last passed them, and index also keeps the
  // value that the last row write put there, as replay_read shows the RAM
  // returns it. A slice that holds a new DW is written whole, and its even
  // DW takes commit_dw when only the odd one is new.
  (* anyconst *) logic [11:0] index;
  (* anyconst *) logic [11:0] other;

  logic [7:0] put;

  always @* begin
    for (int q = 0; q < 8; q++) put[q] = w_kind[2*q +: 2] != KIND_FREE || w_skip[q];
  end

  function automatic [32:0] slice_put(input [11:0] at, input [8:0] row, input [7:0] put_dw, input [255:0] data,
                                      input [31:0] commit);
    logic [2:0] q;
    logic [2:0] mate;

    q         = at[2:0];
    mate      = {q[2:1], !q[0]};
    slice_put = '0;
    if (at[11:3] == row && (put_dw[q] || put_dw[mate])) begin
      slice_put[32]   = 1'b1;
      slice_put[31:0] = (!q[0] && put_dw[mate] && !put_dw[q]) ? commit : data[32*q +: 32];
    end
  endfunction

  function automatic walked(input [11:0] at, input [12:0] front_pos);
    walked = at[11:3] == front_pos[11:3] && at[2:0] >= front_pos[2:0];
  endfunction

  logic [32:0] x_put;
  logic [31:0] x_value;
  logic [1:0]  x_role = ROLE_NONE;
  logic        x_keep = 1'b0;      // a good end or a skip marker
  logic        x_end = 1'b0;       // a good end
  logic [1:0]  y_role = ROLE_NONE;

  assign x_put = slice_put(index, w_row, put, w_data, commit_dw);

  always @(posedge clk) begin
    if (w_valid && x_put[32]) x_value <= x_put[31:0];
    if (clear) begin
      x_role <= ROLE_NONE;
      x_keep <= 1'b0;
      x_end  <= 1'b0;
      y_role <= ROLE_NONE;
    end else if (w_valid && wr_any) begin
      if (walked(index, front)) begin
        x_role <= wr_role[2*index[2:0] +: 2];
        x_keep <= wr_keep[index[2:0]];
        x_end  <= wr_good[index[2:0]];
      end
      if (walked(other, front)) y_role <= wr_role[2*other[2:0] +: 2];
    end
  end

  // OFFSETS
  // A DW lies in the stream when its offset from the purge pointer is below
  // that of the front. The facts measure distances back from the front
  // instead, which keeps the moving purge pointer out of them and lets the
  // solver finish in seconds rather than minutes.
  logic [12:0] span_w;
  logic [12:0] span_n;
  logic [12:0] span_f;
  logic [12:0] span_s;
  logic [12:0] keep_gap;    // DWs from the kept DW to the front
  logic [12:0] n_gap;       // from wp_next to the front
  logic [12:0] w_gap;       // from wp to the front
  logic [12:0] s_gap;       // from the STP of the open packet to the front
  logic [12:0] x_gap;       // from index to the front
  logic [12:0] x_offset;
  logic [10:0] x_length;
  logic        x_in;
  logic        x_start;
  logic        x_open;      // index holds the STP of the open packet
  logic        y_start;
  logic        x_length_ok;

  assign span_w   = {1'b0, wp[11:0] - pp[11:0]};
  assign span_n   = {1'b0, wp_next[11:0] - pp[11:0]};
  assign span_f   = {1'b0, front[11:0] - pp[11:0]};
  assign span_s   = {1'b0, s_start[11:0] - pp[11:0]};
  assign keep_gap = {1'b0, front[11:0] - keep_pos[11:0]};
  assign x_gap    = {1'b0, front[11:0] - index};
  assign n_gap    = {1'b0, front[11:0] - wp_next[11:0]};
  assign w_gap    = {1'b0, front[11:0] - wp[11:0]};
  assign s_gap    = {1'b0, front[11:0] - s_start[11:0]};
  assign x_offset = {1'b0, index - pp[11:0]};
  assign x_length = x_value[14:4];
  assign x_in     = x_offset < span_f;
  assign x_start  = x_role == ROLE_START;
  assign x_open   = (s_open || s_edb) && index == s_start[11:0];
  assign y_start  = y_role == ROLE_START;

  assign x_length_ok = x_length >= ((x_value[3:0] == 4'hF) ? 11'd2 : 11'd1) && x_length <= 11'(TLP_MAX);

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

  localparam int WALK_FACTS  = 4;
  localparam int KEEP_FACTS  = 12;
  localparam int CHAIN_FACTS = 11;

  logic [WALK_FACTS-1:0]  walk_fact;
  logic [KEEP_FACTS-1:0]  keep_fact;
  logic [CHAIN_FACTS-1:0] chain_fact;

  // ROW WRITTEN
  // In the row written, a packet that starts there and stays in the stream
  // ends before the DWs that the write leaves at or after the new front, and
  // by the DW after the last good end when one follows it. So does the packet
  // open at the front, unless the write rolls it back, and so does the last
  // good end or marker. The end summary of replay takes the last good end
  // of the walk.
  always @* begin
    walk_fact = '1;
    walk_fact[3] = !e_valid || e_last == end_after;
    if (writing && wr_any) begin
      for (int q = 0; q < 8; q++) begin
        if (wr_role[2*q +: 2] == ROLE_START && q < wr_end &&
            !(wr_open && wr_start[12:3] == front[12:3] && wr_start[2:0] == 3'(q % 8))) begin
          if ({1'b0, w_data[32*q + 4 +: 11]} + 12'(q) > {8'd0, wr_end}) walk_fact[0] = 1'b0;
          if (q < wr_last && {1'b0, w_data[32*q + 4 +: 11]} + 12'(q) > {8'd0, wr_last}) walk_fact[0] = 1'b0;
        end
      end
      if (s_open && s_rem <= 11'd8 && !(wr_rolled && wr_start == s_start)) begin
        walk_fact[1] = s_rem <= {7'd0, wr_end} && (wr_good == 8'd0 || s_rem <= {7'd0, wr_last});
      end
      walk_fact[2] = !wr_kept || {1'b0, wr_keep_at} < wr_end;
    end
  end

  // KEPT DW
  // commit_dw holds the value of the kept DW, the last good end or skip
  // marker written. It lies before the front and before the STP of an open
  // packet, and at or after the DW in front of wp_next. The DW in front of
  // the front, or of the STP of an open packet, is a good end, a marker or a
  // run DW, and the kept DW when it is one of the first two. So the DW in
  // front of an odd front is the kept DW or a run DW.
  always @* begin
    keep_fact = '1;
    if (keep_valid) begin
      keep_fact[0]  = keep_gap != 13'd0;
      keep_fact[1]  = !(s_open || s_edb) || keep_gap > s_gap;
      keep_fact[2]  = index != keep_pos[11:0] || x_value == commit_dw;
      keep_fact[10] = keep_gap <= n_gap + 13'd1;
    end else begin
      keep_fact[3] = wp[11:0] == 12'd0 && pp[11:0] == 12'd0 && !e_valid;
    end
    if (x_in) begin
      keep_fact[4]  = !(x_keep && x_gap == 13'd1) || keep_valid && keep_gap == 13'd1;
      keep_fact[11] = !(x_keep && (s_open || s_edb) && index == s_start[11:0] - 12'd1) ||
                      keep_valid && keep_gap == s_gap + 13'd1;
      keep_fact[5]  = !(x_gap == 13'd1 && !s_open && !s_edb) || x_keep || x_role == ROLE_RUN;
      keep_fact[6]  = !((s_open || s_edb) && index == s_start[11:0] - 12'd1) || x_keep || x_role == ROLE_RUN;
      keep_fact[7]  = x_role != ROLE_NONE;
      keep_fact[8]  = x_end == (x_keep && x_role == ROLE_INNER);
    end

    // A row write leaves the value of every DW of the stream but those in
    // the run of a skip marker, the DW that takes commit_dw included.
    if (writing && x_put[32] && x_in && (x_role != ROLE_RUN || !RUN_FREE)) keep_fact[9] = x_put[31:0] == x_value;
  end

  // CHAIN
  // A packet start of the stream has a legal length and ends at or before
  // the front, unless it is the STP of the open packet. One that starts
  // before wp_next or wp ends at or before it. The DW after a packet, like
  // the DW after a good end, is a packet start or the front, and the front
  // is then at a packet boundary.
  always @* begin
    chain_fact = '1;
    if (x_in && x_start) begin
      chain_fact[0] = x_length_ok;
      chain_fact[1] = x_open || {2'b00, x_length} <= x_gap;
      chain_fact[2] = !(s_open || s_edb) || x_open || {2'b00, x_length} + s_gap <= x_gap;
      chain_fact[3] = x_gap <= n_gap || {2'b00, x_length} + n_gap <= x_gap;
      chain_fact[4] = x_gap <= w_gap || {2'b00, x_length} + w_gap <= x_gap;
      chain_fact[5] = !(other == index + {1'b0, x_length} && {2'b00, x_length} < x_gap) || y_start;
      chain_fact[6] = !({2'b00, x_length} == x_gap && !x_open) || !s_open && !s_edb;
      chain_fact[10] = !x_open || {2'b00, x_length} == x_gap + {2'b00, s_rem};
    end
    chain_fact[7] = !(s_open || s_edb) || index != s_start[11:0] || x_start;
    if (x_in && x_end) begin
      chain_fact[8] = !(other == index + 12'd1 && x_gap != 13'd1) || y_start;
      chain_fact[9] = x_gap != 13'd1 || !s_open && !s_edb;
    end
  end

  // The facts fall in three groups, each proved with the groups before it
  // assumed: the row written, the kept DW and the chain. Each fact of the
  // last two is proved with the others of its group taken one step earlier,
  // and KEEP_SET or CHAIN_SET picks the facts that a run asserts. A run with
  // all facts of a group did not finish within five minutes.
  logic [KEEP_FACTS-1:0]  keep_before = '1;
  logic [CHAIN_FACTS-1:0] chain_before = '1;
  logic                   checking;

  assign checking = started && clear_age == 2'd0;

  always @($global_clock) begin
    keep_before  <= checking ? keep_fact : '1;
    chain_before <= checking ? chain_fact : '1;
  end

  always @* if (started && clear_age != 2'd0) begin
    if (PART == 2) assert (!keep_valid);
    else if (LEMMAS && PART > 2) assume (!keep_valid);
  end

  always @* if (checking) begin
    if (PART == 1) assert (&walk_fact);
    else if (LEMMAS) assume (&walk_fact);
    if (PART == 2) begin
      assert (&(keep_fact | ~KEEP_SET));
      if (LEMMAS) assume (&keep_before);
    end else if (LEMMAS && PART > 2) begin
      assume (&keep_fact);
    end
    if (PART == 3) begin
      assert (&(chain_fact | ~CHAIN_SET));
      if (LEMMAS) assume (&chain_before);
    end
  end

endmodule
