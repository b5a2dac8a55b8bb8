// Every word that tx_mux writes during a replay continues a stream of whole packets from a boundary, if the buffer rows read form one.
module replay_stream #(
  parameter int STARTS = 2,  // packets that may start in one row read, from its entry point to its limit
  parameter bit LEMMAS = 1   // assert the invariants that make the proof inductive
) (
  input logic         rst_n,
  input logic         dl_inactive,
  input logic         gen_busy,
  input logic         gen_valid,
  input logic [255:0] gen_data,
  input logic [15:0]  gen_kind,
  input logic [1:0]   gen_age,         // wait of a first row in tx_gen, any value
  input logic [7:0]   gen_lcov,
  input logic [7:0]   gen_crc,
  input logic [7:0]   gen_bad,
  input logic [8:0]   gen_row,
  input logic [7:0]   gen_skip,
  input logic [3:0]   gen_dllp,
  input logic         gen_slot_take,
  input logic [1:0]   gen_crc_end,
  input logic [63:0]  gen_crc_value,
  input logic         ack_valid,
  input logic [11:0]  ack_seq,
  input logic         replay_start,
  input logic         dtx_valid,
  input logic [63:0]  dtx_data,
  input logic         dtx_urgent,
  input logic         dtx_fc_due,
  input logic         fifo_room,
  input logic         fifo_low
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

  // REPLAY AND TX_MUX
  // The RAM outputs and the purge pointer are cut, so every row read and
  // every restart position is free but for the buffer model below.
  logic         mx_valid;
  logic [255:0] mx_data;
  logic [19:0]  mx_mark;
  logic         replay_busy;
  logic         replay_active;
  logic [1:0]   state;
  logic         clear;
  logic         flush;
  logic         restart_pend;
  logic         gap;
  logic [12:0]  wp;
  logic [12:0]  pp;
  logic         w_valid;
  logic         e_valid;
  logic [8:0]   rd_row;
  logic [2:0]   rd_from;
  logic         rd_done;
  logic         rd_en;
  logic         m_valid;
  logic [8:0]   m_row;
  logic [2:0]   m_from;
  logic [255:0] m_data;
  logic         r_load;
  logic         r_valid;
  logic [255:0] r_data;
  logic [31:0]  r_next;
  logic [7:0]   r_acked;
  logic [3:0]   r_lim;
  logic [2:0]   r_from;
  logic [10:0]  c_rem;
  logic         c_drop;
  logic         k_valid;
  logic [255:0] k_data;
  logic [15:0]  k_kind;
  logic         rp_valid;
  logic [255:0] rp_data;
  logic [15:0]  rp_kind;
  logic         rp_open;

  replay_stream_probe u_probe (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_inactive   (dl_inactive),
    .gen_busy      (gen_busy),
    .gen_valid     (gen_valid),
    .gen_data      (gen_data),
    .gen_kind      (gen_kind),
    .gen_age       (gen_age),
    .gen_lcov      (gen_lcov),
    .gen_crc       (gen_crc),
    .gen_bad       (gen_bad),
    .gen_row       (gen_row),
    .gen_skip      (gen_skip),
    .gen_dllp      (gen_dllp),
    .gen_slot_take (gen_slot_take),
    .gen_crc_end   (gen_crc_end),
    .gen_crc_value (gen_crc_value),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .replay_start  (replay_start),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
    .dtx_fc_due    (dtx_fc_due),
    .fifo_room     (fifo_room),
    .fifo_low      (fifo_low),
    .mx_valid      (mx_valid),
    .mx_data       (mx_data),
    .mx_mark       (mx_mark),
    .replay_busy   (replay_busy),
    .replay_active (replay_active),
    .state         (state),
    .clear         (clear),
    .flush         (flush),
    .restart_pend  (restart_pend),
    .gap           (gap),
    .wp            (wp),
    .pp            (pp),
    .w_valid       (w_valid),
    .e_valid       (e_valid),
    .rd_row        (rd_row),
    .rd_from       (rd_from),
    .rd_done       (rd_done),
    .rd_en         (rd_en),
    .m_valid       (m_valid),
    .m_row         (m_row),
    .m_from        (m_from),
    .m_data        (m_data),
    .r_load        (r_load),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_next        (r_next),
    .r_acked       (r_acked),
    .r_lim         (r_lim),
    .r_from        (r_from),
    .c_rem         (c_rem),
    .c_drop        (c_drop),
    .k_valid       (k_valid),
    .k_data        (k_data),
    .k_kind        (k_kind),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_open       (rp_open)
  );

  // TX_GEN FACTS
  // tx_gen_replay_hold proves both on tx_gen: a row comes only with
  // gen_busy, and gen_busy stays low after a cycle with replay_busy high
  // and gen_busy low.
  logic was_held = 1'b0;

  always @(posedge clk) was_held <= replay_busy && !gen_busy;

  always @* if (armed) begin
    assume (!gen_valid || gen_busy);
    assume (!was_held || !gen_busy);
  end

  // BUFFER MODEL
  // The rows that a replay reads, from the purge pointer on, hold a chain
  // of packets that ends exactly at the write pointer. A packet is an STP
  // (1111 in bits 3:0) of 2 to 1031 DWs or a skip marker of 1 to 1031 DWs,
  // and the next packet starts where its length ends. A row read continues
  // the chain of the row read before it, and the first row after a start
  // or a restart enters it at the DW of the purge pointer. At most STARTS
  // packets start in a row between its entry point and its limit, which
  // is wp in the row of wp and the row end elsewhere.
  function automatic [3:0] row_limit(input [8:0] row, input [12:0] write_pos);
    row_limit = (row == write_pos[11:3]) ? {1'b0, write_pos[2:0]} : 4'd8;
  endfunction

  // DWs from the start of the row after this one to wp
  function automatic [11:0] row_distance(input [8:0] row, input [12:0] write_pos);
    row_distance = write_pos[11:0] - {row + 9'd1, 3'd0};
  endfunction

  // {ok, DWs of the packet that runs into the next row}
  function automatic [11:0] row_walk(input fresh, input [10:0] rem_in, input [2:0] from, input [3:0] lim,
                                     input [11:0] distance, input [255:0] data);
    logic        ok;
    logic [11:0] pos;
    logic [3:0]  starts;
    logic [10:0] length;
    logic [10:0] rem_out;
    logic        stp;
    integer      q;

    ok      = 1'b1;
    starts  = 4'd0;
    rem_out = '0;
    if (!fresh && rem_in > 11'd8) begin
      rem_out = rem_in - 11'd8;
      if (lim != 4'd8 || {1'b0, rem_out} > distance) ok = 1'b0;
    end else begin
      pos = fresh ? {9'd0, from} : {1'b0, rem_in};
      for (q = 0; q < 8; q = q + 1) begin
        if (pos == q && q < lim) begin
          length = data[32*q + 4 +: 11];
          stp    = data[32*q +: 4] == 4'hF;
          if (length < (stp ? 11'd2 : 11'd1) || length > 11'(TLP_MAX)) ok = 1'b0;
          starts = starts + 4'd1;
          pos    = q + length;
        end
      end
      if (starts > STARTS) ok = 1'b0;
      if (lim != 4'd8) begin
        if (pos != {8'd0, lim} && !(fresh && {1'b0, from} > lim)) ok = 1'b0;
      end else begin
        if (pos > 12'd8) rem_out = 11'(pos - 12'd8);
        if ({1'b0, rem_out} > distance) ok = 1'b0;
      end
    end
    row_walk = {ok, rem_out};
  endfunction

  // The row that the RAM outputs hold is taken into the read register only
  // at r_load, so the model constrains it there. The walk state of the model
  // is kept in ghost registers: the next row of the chain and the packet
  // that runs into it, or a fresh entry after a start or restart.
  logic        g_fresh = 1'b1;
  logic [8:0]  g_start_row = '0;
  logic [2:0]  g_start_from = '0;
  logic [8:0]  g_row = '0;
  logic [10:0] g_rem = '0;
  logic        g_final = 1'b0;    // the last row loaded is the last one up to wp
  logic        gr_fresh = 1'b0;   // entry of the row in the read register
  logic [10:0] gr_rem = '0;
  logic [2:0]  gr_from = '0;
  logic [8:0]  gr_row = '0;

  logic [8:0]  load_row;
  logic [11:0] load_walk;
  logic        load_final;

  assign load_row   = g_fresh ? g_start_row : g_row;
  assign load_walk  = row_walk(g_fresh, g_rem, g_start_from, row_limit(load_row, wp), row_distance(load_row, wp), m_data);
  assign load_final = load_row == wp[11:3] || (load_row + 9'd1 == wp[11:3] && wp[2:0] == 3'd0);

  always @* if (armed && replay_active && r_load) assume (load_walk[11]);

  always @(posedge clk) begin
    if (!replay_active || clear || flush) begin
      g_fresh      <= 1'b1;
      g_start_row  <= pp[11:3];
      g_start_from <= pp[2:0];
      g_rem        <= '0;
      g_final      <= 1'b0;
    end else if (r_load) begin
      g_fresh  <= 1'b0;
      g_row    <= load_row + 9'd1;
      g_rem    <= load_walk[10:0];
      g_final  <= load_final;
      gr_fresh <= g_fresh;
      gr_rem   <= g_rem;
      gr_from  <= g_start_from;
      gr_row   <= load_row;
    end
  end

  // WRITTEN STREAM
  // The rule check of tx_gen_stream, with the word as the draw, on every
  // word written while a replay runs. The stream starts at a packet boundary
  // when the replay starts, because tx_mux_merge shows that no tx_gen packet
  // is open then.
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
      end else if (kind != KIND_FREE) begin
        next_ok = 1'b0;
      end
      if (kind == KIND_LAST) next_open_new = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!replay_active || clear) begin
      stream_open <= 1'b0;
      stream_rem  <= '0;
      stream_edb  <= 1'b0;
    end else if (mx_valid) begin
      stream_open <= next_open;
      stream_rem  <= next_rem;
      stream_edb  <= next_edb;
    end
  end

  // A replay that ends without a reset or Inactive leaves the stream closed,
  // so the tx_gen rows behind it start at a packet boundary.
  logic end_now;

  assign end_now = replay_active && !clear && !flush && rd_done && !m_valid && !r_valid && !k_valid &&
                   !rd_en && !restart_pend;

  always @* if (armed && replay_active) begin
    if (mx_valid) begin
      assert (next_ok);
      assert (mx_mark[19] == next_open_new && mx_mark[18:16] == next_pos);
    end
    if (end_now) assert (mx_valid ? !next_open && !next_edb : !stream_open && !stream_edb);
  end

  // The rows are read in order, from the row of the purge pointer on.
  always @* if (armed && replay_active && r_load) begin
    assert (m_row == load_row);
    assert (m_from == (g_fresh ? g_start_from : 3'd0));
  end

  // ROWS IN FLIGHT
  // The output row and the walk row, walked in stream order from the state
  // after the last word written, end in the state that c_rem and c_drop
  // give for the entry of the read register. The walk uses the STP lengths
  // from the data, as tx_gen_stream does for its rows. A replay never sends
  // a nullified TLP, so a middle DW where the last one is due is an error.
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

  function automatic [13:0] walk_row(input [13:0] state, input [15:0] kind, input [255:0] data);
    integer q;

    walk_row = state;
    for (q = 0; q < 8; q = q + 1) begin
      walk_row = step(walk_row, kind[2*q +: 2], data[32*q + 4 +: 11]);
    end
  endfunction

  logic [13:0] at_output;
  logic [13:0] after_rp;
  logic [13:0] after_k;
  logic [13:0] at_entry;

  assign at_output = {1'b0, stream_edb, stream_open, stream_rem};
  assign after_rp  = rp_valid ? walk_row(at_output, rp_kind, rp_data) : at_output;
  assign after_k   = k_valid ? walk_row(after_rp, k_kind, k_data) : after_rp;
  assign at_entry  = (c_rem != 11'd0 && !c_drop) ? {3'b001, c_rem} : 14'd0;

  // READ REGISTER
  // The row in the read register keeps the model from the entry it was
  // loaded with, and the walk enters it there, or at its first boundary
  // after a split.
  logic [11:0] r_walk;
  logic [3:0]  r_entry;
  logic        r_entry_ok;
  logic        r_fields_ok;

  assign r_walk  = row_walk(gr_fresh, gr_rem, gr_from, r_lim, row_distance(gr_row, wp), r_data);
  assign r_entry = gr_fresh ? {1'b0, gr_from} : gr_rem[3:0];

  always @* begin
    r_fields_ok = 1'b1;
    for (int q = 0; q < 8; q++) begin
      if (r_next[4*q +: 4] != (({1'b0, r_data[32*q + 4 +: 11]} + 12'(q) <= 12'd8) ?
                               4'(r_data[32*q + 4 +: 11] + 11'(q)) : 4'd15)) r_fields_ok = 1'b0;
      if (r_data[32*q +: 4] != 4'hF && !r_acked[q]) r_fields_ok = 1'b0;
    end
    if (gr_fresh || gr_rem <= 11'd7) begin
      r_entry_ok = (c_rem == 11'd0 && !c_drop && {1'b0, r_from} == r_entry) ||
                   (!gr_fresh && c_rem == gr_rem && r_from == 3'd0);
    end else begin
      r_entry_ok = c_rem == gr_rem && r_from == 3'd0;
    end
  end

  always @* if (LEMMAS && armed) begin
    // neighbours and idle state
    assert (state != 2'd3);
    if (replay_active) assert (was_held && !w_valid && !e_valid);
    if (!replay_active) assert (!m_valid && !r_valid && !k_valid && !rp_valid && !rp_open && !gap);
    if (gap) assert (r_valid);
    assert (rp_open == stream_open && !stream_edb);
    assert (stream_open ? stream_rem != 11'd0 && stream_rem < 11'(TLP_MAX) : stream_rem == 11'd0);

    // stream in flight
    if (replay_active) assert (after_k == at_entry);

    // ghost walk
    if (replay_active && g_fresh) assert (!r_valid && c_rem == 11'd0 && !c_drop);
    if (replay_active && !g_fresh && !r_valid) assert (c_rem == g_rem);
    if (g_final) assert (g_rem == 11'd0);
    if (replay_active && r_valid) begin
      assert (r_walk[11] && r_walk[10:0] == g_rem);
      assert (r_fields_ok && r_entry_ok);
      assert (r_lim == row_limit(gr_row, wp));
      assert (g_final == (gr_row == wp[11:3] || (gr_row + 9'd1 == wp[11:3] && wp[2:0] == 3'd0)));
    end

    // read order
    if (replay_active && m_valid) begin
      assert (m_row == load_row && m_from == (g_fresh ? g_start_from : 3'd0));
      if (rd_done) assert (load_final);
      else assert (rd_row == load_row + 9'd1 && rd_from == 3'd0);
    end
    if (replay_active && !m_valid) begin
      if (rd_done) assert (g_fresh || g_final);
      else assert (rd_row == load_row && rd_from == (g_fresh ? g_start_from : 3'd0));
    end
  end

endmodule
