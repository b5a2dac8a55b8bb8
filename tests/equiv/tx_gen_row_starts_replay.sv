// replay registers the rows of tx_mux in its write register with the count of packet starts that replay_buffer_starts assumes there, if tx_mux hands them on with it.
module tx_gen_row_starts_replay #(
  parameter bit COUNT_RULE = 1,  // every row that tx_mux hands on keeps the count of starts
  parameter bit LEMMAS     = 1   // take the facts of tx_gen_write_rule_replay and assert the invariant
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

  // The first cycle is in reset, and the checks start after it.
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
  end

  // REPLAY
  logic         clear;
  logic         w_valid;
  logic [255:0] w_data;
  logic [15:0]  w_kind;
  logic [7:0]   w_bad;
  logic [7:0]   w_skip;
  logic [8:0]   w_row;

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
    .w_good       (),
    .w_row        (w_row),
    .null_pend    (),
    .wp           (),
    .wp_next      (),
    .pp           (),
    .e_valid      (),
    .e_first      (),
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
  // The write rule of replay_buffer, as a walk over one row from the write
  // state {start, rem, edb, open, front}. It gives {ok, any} and the state
  // after the row, which is the state before it when the row puts nothing.
  // The row is {row, nibbles, lengths, bad, skip, LCRC, kind}, where the
  // LCRC flags are not read.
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

  function automatic [168:0] fields(input [255:0] data, input [15:0] kind, input [7:0] bad, input [7:0] skip,
                                    input [8:0] row);
    fields = {row, 32'd0, 88'd0, bad, skip, 8'd0, kind};
    for (int q = 0; q < 8; q++) begin
      fields[40 + 11*q +: 11] = data[32*q + 4 +: 11];
      fields[128 + 4*q +: 4]  = data[32*q +: 4];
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

  // ROWS OF TX_MUX
  // The assertions of tx_gen_write_rule and tx_gen_row_starts_mux: each row
  // that tx_mux hands on keeps the write order and the count of starts from
  // the state after the rows before it, and a reset or Inactive starts again
  // at 0.
  logic [168:0] write_fields;
  logic [38:0]  write_state;   // after every row handed on so far
  logic [7:0]   write_counts;
  logic [40:0]  write_walk;
  logic [8:0]   write_count;

  assign write_fields = fields(rw_data, rw_kind, rw_bad, rw_skip, rw_row);
  assign write_walk   = walk(write_state, write_fields);
  assign write_count  = count(write_state, write_walk[38:0], write_counts, write_fields);

  always @(posedge clk) begin
    if (clear) begin
      write_state  <= '0;
      write_counts <= '0;
    end else if (rw_valid) begin
      write_state  <= write_walk[38:0];
      write_counts <= write_count[7:0];
    end
  end

  always @* if (armed && !clear && rw_valid) begin
    assume (write_walk[40]);
    if (COUNT_RULE) assume (write_count[8]);
  end

  // WRITE REGISTER
  // replay_buffer_starts walks the write register from its own front, which
  // moves over each row written and is cleared by the same reset or
  // Inactive, and counts the starts as it goes. Its assumption of the count
  // is asserted here.
  logic [168:0] front_fields;
  logic [38:0]  front_state;   // front, stream state and STP of replay_buffer
  logic [7:0]   front_counts;
  logic [40:0]  front_walk;
  logic [8:0]   front_count;

  assign front_fields = fields(w_data, w_kind, w_bad, w_skip, w_row);
  assign front_walk   = walk(front_state, front_fields);
  assign front_count  = count(front_state, front_walk[38:0], front_counts, front_fields);

  always @(posedge clk) begin
    if (clear) begin
      front_state  <= '0;
      front_counts <= '0;
    end else if (w_valid) begin
      front_state  <= front_walk[38:0];
      front_counts <= front_count[7:0];
    end
  end

  always @* if (armed && !clear && w_valid) assert (front_count[8]);

  // The row in the write register leads from the front to the state after
  // the rows that tx_mux has handed on, as tx_gen_write_rule_replay proves,
  // and from the counts at the front to the counts after those rows.
  always @* if (LEMMAS && armed) begin
    if (w_valid) begin
      assume (front_walk[40] && front_walk[38:0] == write_state);
      assert (front_count[8] && front_count[7:0] == write_counts);
    end else begin
      assume (front_state == write_state);
      assert (front_counts == write_counts);
    end
  end

endmodule
