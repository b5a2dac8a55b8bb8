// The row stage of tx_gen puts at most two packet starts into any row that it emits, counted over every emission into that row.
module tx_gen_row_starts #(
  parameter bit NULLS   = 1,  // runs may end a nullified TLP
  parameter bit OFFSET  = 1,  // a lone STP on a quiet link may keep its fabric DW offset
  parameter int STP_MIN = 5,  // shortest STP of a run loaded, as tx_gen_stp_length asserts
  parameter bit LEMMAS  = 1   // take the facts of tx_gen_stream_rows and tx_gen_write_rule_rows, and assert the invariants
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
  input logic         slot_req,
  input logic         slot_room,
  input logic         slot_strict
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

  // TX_GEN
  // The run stage is cut at its outputs, so every run that it offers is free
  // but for the run rule, the run flags and the STP lengths below.
  logic        dl_inactive;
  logic        fab_tx_ready;
  logic        run_load;
  logic [87:0] a_length;
  logic [15:0] a_kind;
  logic [7:0]  a_crc;
  logic [7:0]  a_bad;
  logic [7:0]  a_mask;
  logic [2:0]  a_first;
  logic [3:0]  a_count;
  logic        a_null;
  logic        a_cut;
  logic        a_single;
  logic        a_ends_row;
  logic        a_open;
  logic        run_valid;
  logic        run_ready;
  logic        run_take;
  logic [87:0] run_length;
  logic [15:0] run_kind;
  logic [7:0]  run_crc;
  logic [7:0]  run_bad;
  logic [7:0]  run_mask;
  logic [2:0]  run_first;
  logic [3:0]  run_count;
  logic        run_null;
  logic        run_cut;
  logic        run_single;
  logic        run_ends_row;
  logic        run_open;
  logic [87:0] row_length;
  logic [15:0] row_kind;
  logic [7:0]  row_crc;
  logic [7:0]  row_bad;
  logic [7:0]  row_skip;
  logic [31:0] row_low;
  logic [8:0]  row;
  logic [11:0] roll_pos;
  logic [3:0]  pos;
  logic [2:0]  sent;
  logic        open;
  logic        row_start;
  logic        roll_pend;
  logic        roll_offset;
  logic        emit;
  logic [87:0] emit_length;
  logic [15:0] emit_kind;
  logic [7:0]  emit_crc;
  logic [7:0]  emit_bad;
  logic [7:0]  emit_skip;
  logic [31:0] emit_low;
  logic [8:0]  emit_row;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_write_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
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
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .run_load        (run_load),
    .a_length        (a_length),
    .a_kind          (a_kind),
    .a_crc           (a_crc),
    .a_bad           (a_bad),
    .a_mask          (a_mask),
    .a_first         (a_first),
    .a_count         (a_count),
    .a_null          (a_null),
    .a_cut           (a_cut),
    .a_single        (a_single),
    .a_ends_row      (a_ends_row),
    .a_open          (a_open),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_take        (run_take),
    .run_length      (run_length),
    .run_kind        (run_kind),
    .run_crc         (run_crc),
    .run_bad         (run_bad),
    .run_mask        (run_mask),
    .run_first       (run_first),
    .run_count       (run_count),
    .run_null        (run_null),
    .run_cut         (run_cut),
    .run_single      (run_single),
    .run_ends_row    (run_ends_row),
    .run_open        (run_open),
    .row_length      (row_length),
    .row_kind        (row_kind),
    .row_crc         (row_crc),
    .row_bad         (row_bad),
    .row_skip        (row_skip),
    .row_low         (row_low),
    .row             (row),
    .roll_pos        (roll_pos),
    .pos             (pos),
    .sent            (sent),
    .open            (open),
    .row_start       (row_start),
    .roll_pend       (roll_pend),
    .roll_offset     (roll_offset),
    .emit            (emit),
    .emit_length     (emit_length),
    .emit_kind       (emit_kind),
    .emit_crc        (emit_crc),
    .emit_bad        (emit_bad),
    .emit_skip       (emit_skip),
    .emit_low        (emit_low),
    .emit_row        (emit_row)
  );

  logic clear;

  assign clear = !rst_n || dl_inactive;

  // STREAM STEP
  // One DW of the rules of pipe_tx_stream, with the state {bad, edb, open,
  // rem} and the STP length from the data.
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

  function automatic stream_state_ok(input [12:0] state);
    stream_state_ok = (state[11] || !state[12]) &&
                      (state[11] && !state[12] ? state[10:0] != 11'd0 && state[10:0] < 11'(TLP_MAX) :
                                                 state[10:0] == 11'd0);
  endfunction

  // RUN RULE
  // The rule that tx_gen_stream_runs asserts at every run loaded, in its own
  // form: a run DW never meets a due EDB, and a nullified end is followed by
  // its EDB. The walk also keeps the state in front of each run DW, for the
  // record below.
  function automatic [13:0] step_run_lcrc(input [13:0] state, input [1:0] kind, input [10:0] length, input lcrc);
    step_run_lcrc = step(state, kind, length);
    if (state[12] || lcrc != (state[11] && state[10:0] == 11'd1)) step_run_lcrc[13] = 1'b1;
  endfunction

  function automatic [13:0] step_edb(input [13:0] state, input edb);
    step_edb = state;
    if (edb) begin
      step_edb = step(state, KIND_LAST, 11'd0);
      if (!state[12]) step_edb[13] = 1'b1;
    end
  endfunction

  logic [12:0]      run_state;  // after every run loaded so far
  logic [13:0]      run_walk;
  logic [7:0]       run_starts;
  logic [7:0]       run_free;
  logic             run_ok;
  logic [7:0][12:0] load_at;    // in front of each DW of the run
  logic [12:0]      load_end;   // behind its last DW, in front of its EDB

  always @* begin
    run_walk = {1'b0, run_state};
    for (int q = 0; q < 8; q++) begin
      load_at[q] = run_walk[12:0];
      if (a_mask[q]) run_walk = step_run_lcrc(run_walk, a_kind[2*q +: 2], a_length[11*q +: 11], a_crc[q]);
      run_starts[q] = a_kind[2*q +: 2] == KIND_START;
      run_free[q]   = a_mask[q] && a_kind[2*q +: 2] == KIND_FREE;
    end
    load_end = run_walk[12:0];
    run_walk = step_edb(run_walk, a_null);
  end

  assign run_ok = !run_walk[13] && !run_walk[12] && run_free == 8'd0 &&
                  {1'b0, a_first} + a_count <= 5'd8 &&
                  a_mask == 8'(((16'd1 << a_count) - 16'd1) << a_first) &&
                  (a_mask != 8'd0 || a_cut) &&
                  a_ends_row == (a_mask != 8'd0 || a_null) &&
                  (!a_ends_row || a_open == run_walk[11]) &&
                  a_single == (a_mask[7] && (run_starts & a_mask) == 8'(9'd1 << a_first) && (a_crc & a_mask) == 8'd0);

  always @(posedge clk) begin
    if (clear) begin
      run_state <= '0;
    end else if (run_load) begin
      run_state <= run_walk[12:0];
    end
  end

  always @* if (armed && !clear && run_load) assume (run_ok);

  // ROW RULE, ONE DW AT A TIME
  // The stream state in front of each DW of an emitted row, as
  // tx_gen_stream_rows names it, and the step of each DW from its state to
  // the next.
  function automatic [13:0] step_lcrc(input [13:0] state, input [1:0] kind, input [10:0] length, input lcrc);
    step_lcrc = step(state, kind, length);
    if (lcrc != (state[11] && !state[12] && state[10:0] == 11'd1)) step_lcrc[13] = 1'b1;
  endfunction

  // STREAM STATES
  // The run record keeps the state in front of each of its DWs, taken from
  // the walk of the run rule when the run is loaded. The row keeps the state
  // in front of each DW from sent to pos, and the state at pos.
  logic [12:0]      row_state;   // after every row emitted so far, as the DW steps name it
  logic [7:0][12:0] record_at;
  logic [12:0]      record_end;  // behind the last run DW, in front of its EDB
  logic [7:0][12:0] row_at;
  logic [12:0]      row_end;     // in front of DW pos

  always @(posedge clk) begin
    if (!clear && run_load) begin
      record_at  <= load_at;
      record_end <= load_end;
    end
  end

  // Placement of the run, as the row stage forms it: from the next free DW,
  // or from the run's own DW offset for a lone STP on a quiet link. DW 8 and
  // up lie in the next row. A run that waits beside the pad row (pos 8), or
  // that the row stage holds behind a DLLP hole or behind the end of a TLP,
  // is not placed and stays in the run register (run_take low).
  logic       placed;
  logic       align;
  logic [3:0] base;

  assign placed = run_take;
  assign align  = placed && run_single && fifo_low && !open && !row_start && (run_first > pos[2:0]);
  assign base   = align ? {1'b0, run_first} : pos;

  // Without OFFSET no TLP keeps its fabric DW offset.
  always @* if (armed && !clear && !OFFSET) assume (!align);

  function automatic [12:0] place_at(input [4:0] q);
    logic [4:0] offset;

    offset = q - {1'b0, base};
    if (q < {1'b0, pos}) begin
      place_at = row_at[q[2:0]];
    end else if (!placed || q < {1'b0, base}) begin
      place_at = row_end;
    end else if (offset < {1'b0, run_count}) begin
      place_at = record_at[3'(run_first + offset[2:0])];
    end else if (offset == {1'b0, run_count}) begin
      place_at = record_end;
    end else begin
      place_at = run_state;
    end
  endfunction

  // DWs below sent went out already and are emitted free, so the state up
  // to sent is the one after the last row. Before a rollback the row from
  // sent to pos is emitted as it stands.
  function automatic [12:0] emitted_at(input [4:0] q);
    if (q <= {2'b00, sent}) begin
      emitted_at = row_state;
    end else if (roll_pend) begin
      emitted_at = q < {1'b0, pos} ? row_at[q[2:0]] : row_end;
    end else begin
      emitted_at = place_at(q);
    end
  endfunction

  logic [12:0] emit_end;   // behind the emitted row
  logic [7:0]  emit_steps_ok;

  assign emit_end = emitted_at(5'd8);

  always @* begin
    for (int q = 0; q < 8; q++) begin
      emit_steps_ok[q] = step_lcrc({1'b0, emitted_at(5'(q))}, emit_kind[2*q +: 2], emit_length[11*q +: 11], emit_crc[q]) ==
                         {1'b0, emitted_at(5'(q + 1))};
    end
  end

  // After an emission the row holds the DWs placed past DW 7, or nothing
  // when sent meets pos, and then the states of the row are not read.
  always @(posedge clk) begin
    if (clear) begin
      row_state <= '0;
      row_end   <= '0;
      row_at    <= '0;
    end else if (fifo_room) begin
      if (emit) begin
        row_state <= emit_end;
      end
      if (!roll_pend && placed) begin
        row_end <= run_state;
      end
      for (int q = 0; q < 8; q++) begin
        row_at[q] <= place_at(emit ? 5'(q + 8) : 5'(q));
      end
    end
  end

  // ROW RULE OF TX_GEN_STREAM
  // Each row that the row stage emits continues the stream of the rows
  // emitted before it, walked as tx_gen_stream walks it, and a reset or
  // Inactive starts a new stream.
  function automatic [13:0] walk_row(input [13:0] state, input [15:0] kind, input [87:0] length, input [7:0] lcrc);
    walk_row = state;
    for (integer q = 0; q < 8; q = q + 1) begin
      walk_row = step_lcrc(walk_row, kind[2*q +: 2], length[11*q +: 11], lcrc[q]);
    end
  endfunction

  logic [12:0] emit_state;  // after every row emitted so far
  logic [13:0] emit_walk;

  assign emit_walk = walk_row({1'b0, emit_state}, emit_kind, emit_length, emit_crc);

  always @(posedge clk) begin
    if (clear) begin
      emit_state <= '0;
    end else if (emit) begin
      emit_state <= emit_walk[12:0];
    end
  end

  // RUN FLAGS
  // A run DW other than an STP carries the nullified flag exactly when it is
  // a middle DW with the LCRC flag, and an STP only with the LCRC flag,
  // which the run rule then forbids. A run that ends a nullified TLP closes
  // the row behind its EDB.
  logic run_flags_ok;

  always @* begin
    run_flags_ok = !a_null || a_cut;
    for (int q = 0; q < 8; q++) begin
      if (a_kind[2*q +: 2] != KIND_START) begin
        if (a_bad[q] != (a_crc[q] && a_kind[2*q +: 2] == KIND_MIDDLE)) run_flags_ok = 1'b0;
      end else if (a_bad[q] && !a_crc[q]) begin
        run_flags_ok = 1'b0;
      end
    end
  end

  always @* if (armed && !clear && run_load) assume (run_flags_ok);

  // STP LENGTHS
  // Every STP of a run loaded is at least STP_MIN DWs long, which
  // tx_gen_stp_length proves from the egress framing. Without NULLS no run
  // ends a nullified TLP, as when the crossbar nullifies none.
  logic run_lengths_ok;

  always @* begin
    run_lengths_ok = 1'b1;
    for (int q = 0; q < 8; q++) begin
      if (a_mask[q] && a_kind[2*q +: 2] == KIND_START && a_length[11*q +: 11] < 11'(STP_MIN)) run_lengths_ok = 1'b0;
    end
  end

  always @* if (armed && !clear && run_load) begin
    assume (run_lengths_ok);
    if (!NULLS) assume (!a_null);
  end

  // FACTS OF TX_GEN_STREAM_ROWS
  // tx_gen_stream_rows proves these on the same model with the run rule
  // alone, its DW facts at a free index and so at every DW.
  logic [7:0][13:0] row_step;
  logic [7:0][12:0] row_behind;
  logic [7:0][13:0] record_step;
  logic [7:0][12:0] record_next;
  logic [7:0]       record_starts;
  logic [12:0]      record_start;

  assign record_start = run_mask != 8'd0 ? record_at[run_first] : record_end;

  always @* begin
    for (int q = 0; q < 8; q++) begin
      row_step[q]      = step_lcrc({1'b0, row_at[q]}, row_kind[2*q +: 2], row_length[11*q +: 11], row_crc[q]);
      row_behind[q]    = 4'(q + 1) < pos ? row_at[(q + 1) % 8] : row_end;
      record_step[q]   = step_run_lcrc({1'b0, record_at[q]}, run_kind[2*q +: 2], run_length[11*q +: 11], run_crc[q]);
      record_starts[q] = run_kind[2*q +: 2] == KIND_START;
      record_next[q]   = q == 7 || !run_mask[(q + 1) % 8] ? record_end : record_at[(q + 1) % 8];
    end
  end

`define KNOWN(property) if (LEMMAS) assume (property);

  always @* if (armed) begin
    `KNOWN(pos <= 4'd8 && {1'b0, sent} <= pos)
    `KNOWN(pos != 4'd8 || roll_pend || roll_offset && !open && row_start && roll_pos == {row, sent})
    `KNOWN(!roll_offset || roll_pos[2:0] != 3'd0)
    `KNOWN(!roll_pend || !open && sent == 3'd0 && pos != 4'd0)
    `KNOWN(run_ready == (run_valid && !roll_pend))
    `KNOWN(stream_state_ok(run_state) && !run_state[12])
    if (run_valid) begin
      `KNOWN({1'b0, run_first} + run_count <= 5'd8)
      `KNOWN(run_mask == 8'(((16'd1 << run_count) - 16'd1) << run_first))
      `KNOWN(run_mask != 8'd0 || run_cut)
      `KNOWN(run_ends_row == (run_mask != 8'd0 || run_null))
      `KNOWN(run_single == (run_mask[7] && (record_starts & run_mask) == 8'(9'd1 << run_first) &&
                            (run_crc & run_mask) == 8'd0))
      if (run_null) begin
        `KNOWN(record_end[12] && step({1'b0, record_end}, KIND_LAST, 11'd0) == {1'b0, run_state})
      end else begin
        `KNOWN(record_end == run_state)
      end
      `KNOWN(!run_ends_row || run_open == run_state[11])
    end

    `KNOWN(stream_state_ok(row_state) && (sent == 3'd0 || !row_state[11]))
    `KNOWN(stream_state_ok(row_end) && open == row_end[11])
    `KNOWN(pos != {1'b0, sent} || row_end == row_state)
    `KNOWN(pos != 4'd8 || roll_pend || row_state == 13'd0 && row_end == 13'd0)
    `KNOWN((run_valid ? record_start : run_state) == row_end)

    for (int q = 0; q < 8; q++) begin
      if (3'(q) >= sent && 4'(q) < pos) begin
        `KNOWN(3'(q) != sent || row_at[q] == row_state)
        `KNOWN(row_step[q] == {1'b0, row_behind[q]})
      end
      if (run_valid && run_mask[q]) begin
        `KNOWN(run_kind[2*q +: 2] != KIND_FREE && record_step[q] == {1'b0, record_next[q]})
      end
    end

    `KNOWN(emit_state == row_state)
  end

  always @* if (armed && !clear && emit) begin
    `KNOWN(emit_steps_ok == 8'hFF)
    `KNOWN(!emit_walk[13])
  end

`undef KNOWN

  // WRITE ORDER
  // The write rule of replay_buffer, walked over each emitted row as that
  // harness walks the row in the write register of replay.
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
  logic [3:0]  c_front = '0;     // starts in the row of the front, below it
  logic [3:0]  c_start = '0;     // starts in the row of s_start, below it

  logic        wr_any;
  logic        wr_ok;
  logic [12:0] wr_front;
  logic        wr_open;
  logic        wr_edb;
  logic [10:0] wr_rem;
  logic [12:0] wr_start;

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

    wr_any   = 1'b0;
    wr_ok    = 1'b1;
    wr_start = s_start;
    mode     = s_edb ? AT_EDB : (s_open ? AT_PACKET : AT_BOUNDARY);
    rem      = s_rem;
    stop     = '0;
    for (int q = 0; q < 8; q++) begin
      kind   = emit_kind[2*q +: 2];
      skip   = emit_skip[q];
      bad    = emit_bad[q];
      put    = kind != KIND_FREE || skip;
      length = emit_length[11*q +: 11];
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
              if (length < 11'd1 || {1'b0, length} + 12'(q) > 12'd8 || emit_low[4*q +: 4] == 4'hF) wr_ok = 1'b0;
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
    if (wr_any && emit_row != front[11:3]) wr_ok = 1'b0;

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

  // STARTS IN A ROW
  // A row write never takes the starts of its row past two, counting the
  // starts that earlier writes put below the front, or below the STP that
  // a rollback returns to.
  logic [168:0] emit_fields;
  logic [8:0]   emit_count;

  always @* begin
    emit_fields = {emit_row, emit_low, emit_length, emit_bad, emit_skip, emit_crc, emit_kind};
  end

  assign emit_count = count({s_start, s_rem, s_edb, s_open, front}, {wr_start, wr_rem, wr_edb, wr_open, wr_front},
                            {c_start, c_front}, emit_fields);

  always @* if (armed && !clear && emit) assert (emit_count[8]);

  always @(posedge clk) begin
    if (clear) begin
      front   <= '0;
      s_open  <= 1'b0;
      s_edb   <= 1'b0;
      s_rem   <= '0;
      s_start <= '0;
      c_front <= '0;
      c_start <= '0;
    end else if (emit && wr_any) begin
      front   <= wr_front;
      s_open  <= wr_open;
      s_edb   <= wr_edb;
      s_rem   <= wr_rem;
      s_start <= wr_start;
      c_front <= emit_count[3:0];
      c_start <= emit_count[7:4];
    end
  end

  // The LCRC flag marks only a middle or last DW, which tx_gen_write_rule
  // takes so that the LCRC insert of tx_mux leaves the data that the walk
  // reads.
  logic emit_lcrc_ok;

  always @* begin
    emit_lcrc_ok = 1'b1;
    for (int q = 0; q < 8; q++) begin
      if (emit_crc[q] && emit_kind[2*q +: 2] != KIND_MIDDLE && emit_kind[2*q +: 2] != KIND_LAST) emit_lcrc_ok = 1'b0;
    end
  end

  always @* if (LEMMAS && armed && !clear && emit) begin
    assume (wr_ok);
    assume (emit_lcrc_ok);
  end


  // FACTS OF TX_GEN_WRITE_RULE_ROWS
  // Its invariants, proved on the same model with fewer assumptions. The
  // front is the next free DW of the row stage and its stream state is the
  // one after the rows emitted. The row from sent to pos holds no gap: each
  // DW is put or lies in the run of a skip marker of the row, a nullified
  // LCRC DW is followed only by its EDB, and roll_pos is the last STP placed
  // while a packet is open or a rollback is pending. After a rollback to an
  // offset STP the row holds a marker from sent to its end (pad).
  logic [7:0]  row_live;
  logic [7:0]  row_put;
  logic [7:0]  row_stp;
  logic [7:0]  row_run;    // in the run of a skip marker of the row
  logic [11:0] row_roll;
  logic [2:0]  pos_last;   // the EDB of a pending rollback
  logic        pad;        // the rest of the row after a rollback to an offset STP

  assign pos_last = pos[2:0] - 3'd1;
  assign pad      = pos == 4'd8 && !roll_pend && sent != 3'd0;

  always @* begin
    row_run  = '0;
    row_roll = s_start[11:0];
    for (int q = 0; q < 8; q++) begin
      row_live[q] = 3'(q) >= sent && 4'(q) < pos;
      row_put[q]  = row_kind[2*q +: 2] != KIND_FREE || row_skip[q];
      row_stp[q]  = row_live[q] && row_kind[2*q +: 2] == KIND_START;
      if (row_stp[q]) row_roll = {row, 3'(q)};
    end
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        if (row_live[p] && row_skip[p] && 12'(q) < 12'(p) + {1'b0, row_length[11*p +: 11]}) row_run[q] = 1'b1;
      end
    end
  end

  always @* if (LEMMAS && armed) begin
    assume (front[11:0] == {row, sent});
    assume ({s_edb, s_open || s_edb, s_rem} == row_state && !(s_open && s_edb));
    if (s_edb) assume (roll_pend && pos == 4'd1);
    if (roll_pend) assume (row_at[pos_last][12] && row_skip == 8'd0);
    if (open || roll_pend) assume (roll_pos == row_roll && (row_stp != 8'd0 || s_open || s_edb));
    for (int q = 0; q < 8; q++) begin
      if (row_live[q]) begin
        assume (row_bad[q] == (row_crc[q] && row_kind[2*q +: 2] == KIND_MIDDLE));
        if (row_bad[q]) assume (roll_pend && 4'(q) + 4'd2 == pos);
        if (row_skip[q]) begin
          assume (row_kind[2*q +: 2] == KIND_FREE && row_low[4*q +: 4] == 4'h0);
          assume (row_length[11*q +: 11] != 11'd0 && 12'(q) + {1'b0, row_length[11*q +: 11]} <= {8'd0, pos});
        end
        if (row_run[q]) assume (row_kind[2*q +: 2] == KIND_FREE && !row_skip[q]);
        assume (row_put[q] || row_run[q]);
      end
      if (pad && 3'(q) == sent) assume (row_skip[q] && row_length[11*q +: 11] == 11'(4'd8 - {1'b0, sent}));
      if (run_valid && run_mask[q]) begin
        assume (run_bad[q] == (run_crc[q] && run_kind[2*q +: 2] == KIND_MIDDLE));
      end
    end
    if (run_valid && run_null) assume (run_cut);
  end

  // INVARIANTS
  // The starts of the row of the front are those below sent, which c_front
  // counts, and the live ones from sent to pos. Two of them leave an open
  // packet that runs to the row end, and one leaves the next start at DW 3
  // or later, because an STP is at least five DWs long and a hole with no
  // STP below it ends at DW 3 or later. row_start is set whenever the row
  // holds one, so no hole or offset start adds another. A rollback returns
  // to roll_pos with the starts below it, at most one, and sets row_start.
  // One start below a roll_pos that is not an offset STP puts roll_pos at
  // DW 3 or later. An offset STP has exactly its own marker below it and can
  // lie at DW 1, so a rollback to it writes the rest of the row as a second
  // marker, which makes the second start of the row and ends it.
  logic [7:0]  row_starts;
  logic [3:0]  starts;
  logic [11:0] next_start;   // earliest DW at which a new start can go
  logic [3:0]  roll_starts;  // starts in the row of roll_pos, below it

  always @* begin
    starts      = c_front;
    roll_starts = c_front;
    for (int q = 0; q < 8; q++) begin
      row_starts[q] = row_live[q] && (row_kind[2*q +: 2] == KIND_START || row_skip[q]);
      if (row_starts[q]) starts = starts + 4'd1;
      if (row_starts[q] && 3'(q) < roll_pos[2:0]) roll_starts = roll_starts + 4'd1;
    end
    if (!(roll_pos[11:3] == row && roll_pos[2:0] >= sent && 4'(roll_pos[2:0]) < pos)) roll_starts = c_start;
    next_start = open ? {8'd0, pos} + {1'b0, row_end[10:0]} : {8'd0, pos};
  end

  always @* if (LEMMAS && armed) begin
    assert (c_front <= 4'd2 && c_start <= 4'd1);
    if (!NULLS) assert (!roll_pend && !(run_valid && run_null) && !s_edb);
    assert (c_front <= {1'b0, front[2:0]} && c_start <= {1'b0, s_start[2:0]});
    if (s_open || s_edb) begin
      assert (front[2:0] == 3'd0 && s_start[11:3] != front[11:3]);
      assert ({1'b0, front[11:0] - s_start[11:0]} + {2'b00, s_rem} <= 13'(TLP_MAX));
    end
    if (roll_pend) begin
      assert (c_front == 4'd0 && (row_starts & ~(8'd1 << roll_pos[2:0])) == 8'd0);
      assert (row_starts == 8'd0 || roll_pos[11:3] == row);
    end
    if (open || roll_pend) begin
      assert (roll_starts <= 4'd1);
      if (roll_offset) assert (roll_starts == 4'd1);
      else if (roll_starts == 4'd1) assert (roll_pos[2:0] >= 3'd3);
    end
    if (pad) assert (c_front == 4'd1);
    if (!roll_pend) begin
      assert (starts <= 4'd2);
      if (starts != 4'd0) assert (row_start);
      if (starts == 4'd2) assert (next_start >= 12'd8);
      if (starts == 4'd1) assert (next_start >= 12'd3);
    end
    for (int q = 0; q < 8; q++) begin
      if (row_stp[q]) assert (row_length[11*q +: 11] >= 11'(STP_MIN));
      if (run_valid && run_mask[q] && run_kind[2*q +: 2] == KIND_START) assert (run_length[11*q +: 11] >= 11'(STP_MIN));
    end
  end

endmodule
