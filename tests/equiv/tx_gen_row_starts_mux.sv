// tx_mux hands the replay buffer rows that keep the count of packet starts in a row, if the row stage of tx_gen emits them so.
module tx_gen_row_starts_mux #(
  parameter bit COUNT_RULE = 1,  // every emitted row keeps the count of starts
  parameter bit LEMMAS     = 1   // take the facts of tx_gen_write_rule and assert the invariants
) (
  input logic         rst_n,
  input logic         fab_tx_valid,
  input logic [255:0] fab_tx_data,
  input logic [1:0]   fab_tx_start,
  input logic [5:0]   fab_tx_start_dw,
  input logic [1:0]   fab_tx_end,
  input logic [5:0]   fab_tx_end_dw,
  input logic [1:0]   fab_tx_end_bad,
  input logic [1:0]   dl_state,
  input logic         replay_busy,
  input logic         rb_room,
  input logic         fifo_room,
  input logic         fifo_low,
  input logic         fifo_short,
  input logic         replay_active,
  input logic         rp_valid,
  input logic [255:0] rp_data,
  input logic [15:0]  rp_kind,
  input logic         dtx_valid,
  input logic [63:0]  dtx_data,
  input logic         dtx_urgent,
  input logic         dtx_fc_due
);

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;
  localparam int         TLP_MAX     = 1031;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The first cycle is in reset, and the checks start after it.
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
  end

  // TX_GEN AND TX_MUX
  // The row stage is cut at its emission, so every row that it hands to the
  // emission register is free but for the write order below.
  logic         dl_inactive;
  logic         rw_valid;
  logic [255:0] rw_data;
  logic [15:0]  rw_kind;
  logic [7:0]   rw_bad;
  logic [7:0]   rw_skip;
  logic [8:0]   rw_row;
  logic         emit;
  logic [168:0] emit_fields;
  logic         em_valid;
  logic [168:0] em_fields;
  logic         d1_valid;
  logic [168:0] d1_fields;
  logic         d2_valid;
  logic [168:0] d2_fields;
  logic         lcrc_first;
  logic         lcrc_valid;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_write_mux_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_start    (fab_tx_start),
    .fab_tx_start_dw (fab_tx_start_dw),
    .fab_tx_end      (fab_tx_end),
    .fab_tx_end_dw   (fab_tx_end_dw),
    .fab_tx_end_bad  (fab_tx_end_bad),
    .dl_state        (dl_state),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .replay_active   (replay_active),
    .rp_valid        (rp_valid),
    .rp_data         (rp_data),
    .rp_kind         (rp_kind),
    .dtx_valid       (dtx_valid),
    .dtx_data        (dtx_data),
    .dtx_urgent      (dtx_urgent),
    .dtx_fc_due      (dtx_fc_due),
    .rw_valid        (rw_valid),
    .rw_data         (rw_data),
    .rw_kind         (rw_kind),
    .rw_bad          (rw_bad),
    .rw_skip         (rw_skip),
    .rw_row          (rw_row),
    .emit            (emit),
    .emit_fields     (emit_fields),
    .em_valid        (em_valid),
    .em_fields       (em_fields),
    .d1_valid        (d1_valid),
    .d1_fields       (d1_fields),
    .d2_valid        (d2_valid),
    .d2_fields       (d2_fields),
    .lcrc_first      (lcrc_first),
    .lcrc_valid      (lcrc_valid)
  );

  logic clear;

  assign clear = !rst_n || dl_inactive;

  // WRITE ORDER
  // The write rule of replay_buffer, as a walk over one row from the write
  // state {start, rem, edb, open, front}. It gives {ok, any} and the state
  // after the row, which is the state before it when the row puts nothing.
  // The row is {row, nibbles, lengths, bad, skip, LCRC, kind}, as the probe
  // packs it.
  localparam logic [2:0] AT_BOUNDARY = 3'd0;
  localparam logic [2:0] AT_PACKET   = 3'd1;
  localparam logic [2:0] AT_EDB      = 3'd2;
  localparam logic [2:0] AT_RUN      = 3'd3;
  localparam logic [2:0] AT_STOP     = 3'd4;
  localparam logic [2:0] AT_ROLLED   = 3'd5;

  function automatic [40:0] walk(input [38:0] state, input [168:0] fields);
    logic [12:0]  front;
    logic         s_open;
    logic         s_edb;
    logic [10:0]  s_rem;
    logic [12:0]  s_start;
    logic [15:0]  w_kind;
    logic [7:0]   w_skip;
    logic [7:0]   w_bad;
    logic [87:0]  w_length;
    logic [31:0]  w_nibble;
    logic [8:0]   w_row;
    logic         wr_any;
    logic         wr_ok;
    logic [12:0]  wr_front;
    logic         wr_open;
    logic         wr_edb;
    logic [10:0]  wr_rem;
    logic [12:0]  wr_start;
    logic [2:0]   mode;
    logic [10:0]  rem;
    logic [10:0]  length;
    logic [1:0]   kind;
    logic         put;
    logic         skip;
    logic         bad;
    logic [12:0]  at;
    logic [2:0]   stop;

    {s_start, s_rem, s_edb, s_open, front} = state;
    w_kind   = fields[15:0];
    w_skip   = fields[31:24];
    w_bad    = fields[39:32];
    w_length = fields[127:40];
    w_nibble = fields[159:128];
    w_row    = fields[168:160];

    wr_any   = 1'b0;
    wr_ok    = 1'b1;
    wr_start = s_start;
    mode     = s_edb ? AT_EDB : (s_open ? AT_PACKET : AT_BOUNDARY);
    rem      = s_rem;
    stop     = '0;
    for (int q = 0; q < 8; q++) begin
      kind   = w_kind[2*q +: 2];
      skip   = w_skip[q];
      bad    = w_bad[q];
      put    = kind != KIND_FREE || skip;
      length = w_length[11*q +: 11];
      at     = {front[12:3], 3'(q % 8)};
      if (put) wr_any = 1'b1;
      if (q < front[2:0]) begin
        if (put || bad) wr_ok = 1'b0;
      end else begin
        case (mode)
          AT_BOUNDARY: begin
            if (kind == KIND_START && !skip && !bad) begin
              if (length < 11'd2 || length > 11'(TLP_MAX)) wr_ok = 1'b0;
              wr_start = at;
              rem      = length - 11'd1;
              mode     = AT_PACKET;
            end else if (kind == KIND_FREE && skip && !bad) begin
              if (length < 11'd1 || {1'b0, length} + 12'(q) > 12'd8 || w_nibble[4*q +: 4] == 4'hF) wr_ok = 1'b0;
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
              rem  = '0;
              mode = AT_BOUNDARY;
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
    if (wr_any && w_row != front[11:3]) wr_ok = 1'b0;

    wr_open = 1'b0;
    wr_edb  = 1'b0;
    wr_rem  = '0;
    if (mode == AT_ROLLED) begin
      wr_front = wr_start;
    end else if (mode == AT_STOP) begin
      wr_front = {front[12:3], stop};
    end else begin
      wr_front = {front[12:3] + 10'd1, 3'd0};
      wr_open  = mode == AT_PACKET;
      wr_edb   = mode == AT_EDB;
      wr_rem   = (mode == AT_PACKET) ? rem : 11'd0;
    end

    if (wr_any) begin
      walk = {wr_ok, wr_any, wr_start, wr_rem, wr_edb, wr_open, wr_front};
    end else begin
      walk = {wr_ok, wr_any, state};
    end
  endfunction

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

  // EMITTED ROWS
  // Each row that the row stage emits keeps the write order and the count
  // of starts from the state after the rows emitted before it, and a reset
  // or Inactive starts again at 0. The LCRC flag marks only a middle or last
  // DW, as the row rule of tx_gen_stream_rows implies, so the LCRC insert of
  // tx_mux never changes the data that the walk reads.
  function automatic crc_kinds(input [168:0] fields);
    crc_kinds = 1'b1;
    for (int q = 0; q < 8; q++) begin
      if (fields[16 + q] && fields[2*q +: 2] != KIND_MIDDLE && fields[2*q +: 2] != KIND_LAST) crc_kinds = 1'b0;
    end
  endfunction

  logic [38:0] emit_state;   // after every row emitted so far
  logic [7:0]  emit_counts;
  logic [40:0] emit_walk;
  logic [8:0]  emit_count;
  logic        emit_lcrc_ok;

  assign emit_walk  = walk(emit_state, emit_fields);
  assign emit_count = count(emit_state, emit_walk[38:0], emit_counts, emit_fields);

  assign emit_lcrc_ok = crc_kinds(emit_fields);

  always @(posedge clk) begin
    if (clear) begin
      emit_state  <= '0;
      emit_counts <= '0;
    end else if (emit) begin
      emit_state  <= emit_walk[38:0];
      emit_counts <= emit_count[7:0];
    end
  end

  always @* if (armed && !clear && emit) begin
    assume (emit_walk[40] && emit_lcrc_ok);
    if (COUNT_RULE) assume (emit_count[8]);
  end

  // WRITTEN ROWS
  // The same walk over each row that tx_mux hands to the replay buffer, from
  // the state after the rows written before it. replay registers the row in
  // w_* one cycle later, unless that cycle clears, and replay_buffer_starts
  // walks it there from a state that the same clears reset.
  logic [168:0] rw_fields;
  logic [38:0]  write_state;   // after every row written so far
  logic [7:0]   write_counts;
  logic [40:0]  write_walk;
  logic [8:0]   write_count;

  always @* begin
    rw_fields = {rw_row, 32'd0, 88'd0, rw_bad, rw_skip, 8'd0, rw_kind};
    for (int q = 0; q < 8; q++) begin
      rw_fields[40 + 11*q +: 11] = rw_data[32*q + 4 +: 11];
      rw_fields[128 + 4*q +: 4]  = rw_data[32*q +: 4];
    end
  end

  assign write_walk  = walk(write_state, rw_fields);
  assign write_count = count(write_state, write_walk[38:0], write_counts, rw_fields);

  always @(posedge clk) begin
    if (clear) begin
      write_state  <= '0;
      write_counts <= '0;
    end else if (rw_valid) begin
      write_state  <= write_walk[38:0];
      write_counts <= write_count[7:0];
    end
  end

  always @* if (armed && !clear && rw_valid) assert (write_count[8]);

  // ROWS IN FLIGHT
  // Each row in the emission register and the two LCRC delay registers
  // keeps the state and the counts in front of it, taken at its emission and
  // moved with it. The states are chained as tx_gen_write_rule proves, and
  // the counts are chained the same way here: the oldest row starts from the
  // counts after the last row written, each row keeps the count and leads to
  // the counts in front of the next, and the newest to the counts after the
  // last row emitted.
  logic [38:0] before_em;
  logic [38:0] before_d1;
  logic [38:0] before_d2;
  logic [7:0]  counts_em;
  logic [7:0]  counts_d1;
  logic [7:0]  counts_d2;
  logic [38:0] next_em;
  logic [38:0] next_d1;
  logic [7:0]  next_counts_em;
  logic [7:0]  next_counts_d1;
  logic [40:0] walk_em;
  logic [40:0] walk_d1;
  logic [8:0]  count_em;
  logic [8:0]  count_d1;

  always @(posedge clk) begin
    if (emit) begin
      before_em <= emit_state;
      counts_em <= emit_counts;
    end
    if (em_valid) begin
      before_d1 <= before_em;
      counts_d1 <= counts_em;
    end
    if (d1_valid) begin
      before_d2 <= before_d1;
      counts_d2 <= counts_d1;
    end
  end

  assign next_em        = em_valid ? before_em : emit_state;
  assign next_d1        = d1_valid ? before_d1 : next_em;
  assign next_counts_em = em_valid ? counts_em : emit_counts;
  assign next_counts_d1 = d1_valid ? counts_d1 : next_counts_em;
  assign walk_em        = walk(before_em, em_fields);
  assign walk_d1        = walk(before_d1, d1_fields);
  assign count_em       = count(before_em, walk_em[38:0], counts_em, em_fields);
  assign count_d1       = count(before_d1, walk_d1[38:0], counts_d1, d1_fields);

  // The invariants of tx_gen_write_rule, proved there on the same model.
  always @* if (LEMMAS && armed) begin
    assume (lcrc_first == d1_valid && lcrc_valid == d2_valid);
    if (d2_valid) begin
      assume (before_d2 == write_state && write_walk[40] && write_walk[38:0] == next_d1 && crc_kinds(d2_fields));
    end else begin
      assume (write_state == next_d1);
    end
    if (d1_valid) assume (walk_d1[40] && walk_d1[38:0] == next_em && crc_kinds(d1_fields));
    if (em_valid) assume (walk_em[40] && walk_em[38:0] == emit_state && crc_kinds(em_fields));
  end

  always @* if (LEMMAS && armed) begin
    if (d2_valid) begin
      assert (counts_d2 == write_counts && write_count[8] && write_count[7:0] == next_counts_d1);
    end else begin
      assert (write_counts == next_counts_d1);
    end
    if (d1_valid) assert (count_d1[8] && count_d1[7:0] == next_counts_em);
    if (em_valid) assert (count_em[8] && count_em[7:0] == emit_counts);
  end

endmodule
