// Every word that tx_mux writes from tx_gen rows and DLLPs continues a stream of whole packets as pipe_tx_stream draws it, if the rows that tx_gen emits do.
module tx_gen_stream #(
  parameter bit LCRC_RULE = 1,  // LCRC flags of the emitted rows sit where the STP lengths end
  parameter bit LEMMAS    = 1   // assert the invariants that make the proof inductive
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
  // emission register is free but for the stream rules below.
  logic         dl_inactive;
  logic         mx_valid;
  logic [255:0] mx_data;
  logic [19:0]  mx_mark;
  logic         emit;
  logic [87:0]  emit_length;
  logic [15:0]  emit_kind;
  logic [7:0]   emit_crc;
  logic         em_valid;
  logic [87:0]  em_length;
  logic [15:0]  em_kind;
  logic [7:0]   em_crc;
  logic         d1_valid;
  logic [87:0]  d1_length;
  logic [15:0]  d1_kind;
  logic [7:0]   d1_crc;
  logic         d2_valid;
  logic [87:0]  d2_length;
  logic [15:0]  d2_kind;
  logic [7:0]   d2_crc;
  logic [3:0]   emit_dllp;
  logic [3:0]   em_dllp;
  logic [3:0]   d1_dllp;
  logic [3:0]   d2_dllp;
  logic         lcrc_first;
  logic         lcrc_valid;
  logic         gen_open;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_stream_probe u_probe (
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
    .dtx_valid       (dtx_valid),
    .dtx_data        (dtx_data),
    .dtx_urgent      (dtx_urgent),
    .dtx_fc_due      (dtx_fc_due),
    .mx_valid        (mx_valid),
    .mx_data         (mx_data),
    .mx_mark         (mx_mark),
    .emit            (emit),
    .emit_length     (emit_length),
    .emit_kind       (emit_kind),
    .emit_crc        (emit_crc),
    .emit_dllp       (emit_dllp),
    .em_valid        (em_valid),
    .em_length       (em_length),
    .em_kind         (em_kind),
    .em_crc          (em_crc),
    .em_dllp         (em_dllp),
    .d1_valid        (d1_valid),
    .d1_length       (d1_length),
    .d1_kind         (d1_kind),
    .d1_crc          (d1_crc),
    .d1_dllp         (d1_dllp),
    .d2_valid        (d2_valid),
    .d2_length       (d2_length),
    .d2_kind         (d2_kind),
    .d2_crc          (d2_crc),
    .d2_dllp         (d2_dllp),
    .lcrc_first      (lcrc_first),
    .lcrc_valid      (lcrc_valid),
    .gen_open        (gen_open)
  );

  // WRITTEN STREAM
  // The rules of pipe_tx_stream, applied to each word that tx_mux writes.
  // The draw is the word itself: its kinds, its open_dw as the position,
  // the STP length of the packet left open from the data, and for a packet
  // that ends in the word the length up to its next last DW. A reset or
  // Inactive starts a new stream, as the flush does at the read side. A word
  // written in their first cycle is checked against the old one, because
  // tx_fifo still takes it in the first cycle of Inactive.
  logic        stream_open;
  logic [10:0] stream_rem;
  logic        stream_edb;
  logic [87:0] length_in;
  logic        next_ok;
  logic        next_open;
  logic [10:0] next_rem;
  logic        next_edb;
  logic        next_open_new;
  logic [2:0]  next_pos;
  logic [10:0] next_length;

  always @* begin
    logic [10:0] span;

    for (int q = 0; q < 8; q++) begin
      span = mx_data[32*q + 4 +: 11];
      for (int j = 7; j > q; j--) begin
        if (mx_mark[2*j +: 2] == KIND_LAST) span = 11'(j - q + 1);
      end
      if (mx_mark[19] && mx_mark[18:16] == 3'(q)) span = mx_data[32*q + 4 +: 11];
      length_in[11*q +: 11] = span;
    end
  end

  always @* begin
    logic [1:0]  kind;
    logic [10:0] length;

    next_ok       = 1'b1;
    next_open     = stream_open;
    next_rem      = stream_rem;
    next_edb      = stream_edb;
    next_open_new = 1'b0;
    next_pos      = mx_mark[18:16];
    next_length   = length_in[10:0];
    for (int q = 0; q < 8; q++) begin
      kind   = mx_mark[2*q +: 2];
      // The open STP named by the DW field may carry the wait of its row in
      // tx_gen as the kind free or middle, and is read as pipe_tx reads it.
      if (mx_mark[19] && mx_mark[18:16] == 3'(q) && kind != KIND_LAST) kind = KIND_START;
      length = length_in[11*q +: 11];
      if (next_edb) begin
        if (kind != KIND_LAST) next_ok = 1'b0;
        next_open = 1'b0;
        next_edb  = 1'b0;
      end else if (next_open && next_rem > 11'd1) begin
        if (kind != KIND_MIDDLE) next_ok = 1'b0;
        next_rem = next_rem - 11'd1;
      end else if (next_open) begin
        if (kind == KIND_LAST) begin
          next_open = 1'b0;
        end else if (kind == KIND_MIDDLE) begin
          next_open = 1'b1;
          next_edb  = 1'b1;
        end else begin
          next_ok = 1'b0;
        end
        next_rem = '0;
      end else if (kind == KIND_START) begin
        if (length < 11'd2 || length > 11'd1031) next_ok = 1'b0;
        next_open     = 1'b1;
        next_rem      = length - 11'd1;
        next_open_new = 1'b1;
        next_pos      = 3'(q);
        next_length   = length;
      end else if (kind != KIND_FREE) begin
        next_ok = 1'b0;
      end
      if (kind == KIND_LAST) next_open_new = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      stream_open <= 1'b0;
      stream_rem  <= '0;
      stream_edb  <= 1'b0;
    end else if (mx_valid) begin
      stream_open <= next_open;
      stream_rem  <= next_rem;
      stream_edb  <= next_edb;
    end
  end

  always @* if (armed && mx_valid) begin
    assert (next_ok);
    assert (mx_mark[19] == next_open_new && mx_mark[18:16] == next_pos);
  end

  // STREAM RULES OF A ROW
  // The same rules as above, walked one DW at a time. The state is
  // {bad, edb, open, rem}, and every STP length comes from the data. A row of
  // tx_gen also marks its LCRC DWs, and such a flag must sit exactly on the
  // DW that the STP length ends on, nullified or not.
  function automatic [13:0] step(input [13:0] state, input [1:0] kind, input [10:0] length);
    logic        bad;
    logic        edb;
    logic        is_open;
    logic [10:0] rem;

    {bad, edb, is_open, rem} = state;
    if (edb) begin
      if (kind != KIND_LAST) bad = 1'b1;
      is_open = 1'b0;
      edb     = 1'b0;
    end else if (is_open && rem > 11'd1) begin
      if (kind != KIND_MIDDLE) bad = 1'b1;
      rem = rem - 11'd1;
    end else if (is_open) begin
      if (kind == KIND_LAST) begin
        is_open = 1'b0;
      end else if (kind == KIND_MIDDLE) begin
        edb = 1'b1;
      end else begin
        bad = 1'b1;
      end
      rem = '0;
    end else if (kind == KIND_START) begin
      if (length < 11'd2 || length > 11'd1031) bad = 1'b1;
      is_open = 1'b1;
      rem     = length - 11'd1;
    end else if (kind != KIND_FREE) begin
      bad = 1'b1;
    end
    step = {bad, edb, is_open, rem};
  endfunction

  // The LCRC flag marks exactly the last DW that an STP length counts.
  function automatic [13:0] step_lcrc(input [13:0] state, input [1:0] kind, input [10:0] length, input lcrc);
    step_lcrc = step(state, kind, length);
    if (LCRC_RULE && lcrc != (state[11] && !state[12] && state[10:0] == 11'd1)) step_lcrc[13] = 1'b1;
  endfunction

  function automatic [13:0] walk_row(input [13:0] state, input [15:0] kind, input [87:0] length, input [7:0] lcrc);
    walk_row = state;
    for (integer q = 0; q < 8; q = q + 1) begin
      walk_row = step_lcrc(walk_row, kind[2*q +: 2], length[11*q +: 11], lcrc[q]);
    end
  endfunction

  function automatic stream_state_ok(input [12:0] state);
    stream_state_ok = (state[11] || !state[12]) &&
                      (state[11] && !state[12] ? state[10:0] != 11'd0 && state[10:0] < 11'(TLP_MAX) :
                                                 state[10:0] == 11'd0);
  endfunction

  // EMITTED ROWS
  // Each row that the row stage emits continues the stream of the rows
  // emitted before it, and a reset or Inactive starts a new stream.
  logic        clear;
  logic [12:0] emit_state;  // after every row emitted so far
  logic [13:0] emit_walk;

  assign clear     = !rst_n || dl_inactive;
  assign emit_walk = walk_row({1'b0, emit_state}, emit_kind, emit_length, emit_crc);

  always @(posedge clk) begin
    if (clear) begin
      emit_state <= '0;
    end else if (emit) begin
      emit_state <= emit_walk[12:0];
    end
  end

  always @* if (armed && !clear && emit) assume (!emit_walk[13]);

  // A DW pair that takes a held DLLP is free in the row emitted, as
  // tx_gen_dllp_holes proves.
  always @* if (armed && !clear && emit) begin
    for (int p = 0; p < 4; p++) begin
      if (emit_dllp[p]) assume (emit_kind[4*p +: 4] == 4'd0);
    end
  end

  // ROWS IN FLIGHT
  // The rows in the emission register and the two LCRC delay registers,
  // walked in stream order from the state after the last word written, end
  // in the state after the last row emitted. These are the invariants that
  // make the check inductive.
  logic [13:0] at_output;
  logic [13:0] after_d2;
  logic [13:0] after_d1;
  logic [13:0] after_em;
  logic [13:0] walk_d2;
  logic [13:0] walk_d1;
  logic [13:0] walk_em;

  assign at_output = {1'b0, stream_edb, stream_open, stream_rem};
  assign walk_d2   = walk_row(at_output, d2_kind, d2_length, d2_crc);
  assign after_d2  = d2_valid ? walk_d2 : at_output;
  assign walk_d1   = walk_row(after_d2, d1_kind, d1_length, d1_crc);
  assign after_d1  = d1_valid ? walk_d1 : after_d2;
  assign walk_em   = walk_row(after_d1, em_kind, em_length, em_crc);
  assign after_em  = em_valid ? walk_em : after_d1;

  always @* if (LEMMAS && armed) begin
    assert (lcrc_first == d1_valid && lcrc_valid == d2_valid);
    assert (stream_state_ok(at_output[12:0]) && stream_state_ok(emit_state));
    assert (gen_open == stream_open);
    assert (!after_d2[13] && !after_d1[13] && !after_em[13]);
    assert (after_em[12:0] == emit_state);
    for (int p = 0; p < 4; p++) begin
      if (em_valid && em_dllp[p]) assert (em_kind[4*p +: 4] == 4'd0);
      if (d1_valid && d1_dllp[p]) assert (d1_kind[4*p +: 4] == 4'd0);
      if (d2_valid && d2_dllp[p]) assert (d2_kind[4*p +: 4] == 4'd0);
    end
  end

endmodule
