// Every row that tx_gen writes holds a DW, and one with an STP or a skip marker lies at most START_ROWS rows past the room row or behind it, with nullified TLPs rolled back.
module tx_gen_start_room_rollback #(
  parameter int START_ROWS = 8,  // rows past the row taken with rb_room
  parameter bit BEHIND     = 1,  // a row write may lie behind the room row
  parameter bit RUN_RULE   = 1,  // every run loaded keeps the run rule, and the invariants are asserted
  parameter int GROUP      = 0   // facts asserted: 0 the claim, 1 stages, 2 stream, 3 rows, 4 history, 5 rollback, 6 STPs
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
  input logic         dl_inactive,
  input logic         replay_busy,
  input logic         rb_room,
  input logic         fifo_room,
  input logic         fifo_low,
  input logic         fifo_short,
  input logic         slot_req,
  input logic         slot_room,
  input logic         slot_strict,
  input logic [10:0]  fab_rem_start
);

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;
  localparam int         TLP_MIN     = 5;
  localparam int         TLP_MAX     = 1031;
  localparam int         ROLL_ROWS   = (TLP_MAX + 1 + 7) / 8 + 2;   // rows from the STP of a nullified TLP to the row after the furthest one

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
  logic        fab_tx_ready;
  logic        gen_valid;
  logic [15:0] gen_kind;
  logic [7:0]  gen_skip;
  logic [8:0]  gen_row;
  logic        run_starts;
  logic [8:0]  row;
  logic        row_starts;
  logic        emit;
  logic [8:0]  emit_row;
  logic        em_valid;
  logic [8:0]  em_row;
  logic        em_starts;
  logic        d1_valid;
  logic [8:0]  d1_row;
  logic        d1_starts;
  logic        d2_valid;
  logic [8:0]  d2_row;
  logic        d2_starts;
  logic        crc_valid;
  logic        starts_agree;
  logic [3:0]  puts;
  logic        crc_agree;
  logic        row_held;
  logic        run_load;
  logic [87:0] a_length;
  logic [15:0] a_kind;
  logic [7:0]  a_crc;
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
  logic [87:0] run_length;
  logic [15:0] run_kind;
  logic [7:0]  run_crc;
  logic [7:0]  run_mask;
  logic [2:0]  run_first;
  logic [3:0]  run_count;
  logic        run_null;
  logic        run_cut;
  logic        run_single;
  logic        run_ends_row;
  logic        run_open;
  logic [3:0]  pos;
  logic [2:0]  sent;
  logic        open;
  logic [11:0] roll_pos;
  logic        roll_pend;
  logic        roll_offset;
  logic        row_start;

  tx_gen_room_probe u_probe (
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
    .dl_inactive     (dl_inactive),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .gen_valid       (gen_valid),
    .gen_kind        (gen_kind),
    .gen_skip        (gen_skip),
    .gen_row         (gen_row),
    .run_starts      (run_starts),
    .row             (row),
    .row_starts      (row_starts),
    .emit            (emit),
    .emit_row        (emit_row),
    .em_valid        (em_valid),
    .em_row          (em_row),
    .em_starts       (em_starts),
    .d1_valid        (d1_valid),
    .d1_row          (d1_row),
    .d1_starts       (d1_starts),
    .d2_valid        (d2_valid),
    .d2_row          (d2_row),
    .d2_starts       (d2_starts),
    .crc_valid       (crc_valid),
    .puts            (puts),
    .crc_agree       (crc_agree),
    .row_held        (row_held),
    .no_nulls        (),
    .starts_agree    (starts_agree),
    .run_load        (run_load),
    .a_length        (a_length),
    .a_kind          (a_kind),
    .a_crc           (a_crc),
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
    .run_length      (run_length),
    .run_kind        (run_kind),
    .run_crc         (run_crc),
    .run_mask        (run_mask),
    .run_first       (run_first),
    .run_count       (run_count),
    .run_null        (run_null),
    .run_cut         (run_cut),
    .run_single      (run_single),
    .run_ends_row    (run_ends_row),
    .run_open        (run_open),
    .pos             (pos),
    .sent            (sent),
    .open            (open),
    .roll_pos        (roll_pos),
    .roll_pend       (roll_pend),
    .roll_offset     (roll_offset),
    .row_start       (row_start)
  );

  // FABRIC FRAMING
  // As in tx_gen_replay_hold: inside a TLP no start is marked and the end
  // lies on the DW that its STP length gives, between TLPs no end is marked,
  // and a start opens a TLP of 5 to TLP_MAX DWs. Ends may be nullified.
  logic [10:0]      fab_rem;
  logic [8:0][10:0] walk_rem;
  logic [7:0]       walk_start;
  logic [7:0]       walk_end;
  logic             walk_legal;

  always @* begin
    walk_start = '0;
    walk_end   = '0;
    for (int k = 0; k < 2; k++) begin
      if (fab_tx_start[k]) walk_start[fab_tx_start_dw[3*k +: 3]] = 1'b1;
      if (fab_tx_end[k]) walk_end[fab_tx_end_dw[3*k +: 3]] = 1'b1;
    end
    walk_legal = (!fab_tx_start[1] || fab_tx_start[0] && fab_tx_start_dw[2:0] < fab_tx_start_dw[5:3]) &&
                 (!fab_tx_end[1] || fab_tx_end[0] && fab_tx_end_dw[2:0] < fab_tx_end_dw[5:3]);
    walk_rem[0] = fab_rem;
    for (int i = 0; i < 8; i++) begin
      walk_rem[i+1] = walk_rem[i];
      if (walk_rem[i] != 11'd0) begin
        if (walk_start[i] || walk_end[i] != (walk_rem[i] == 11'd1)) walk_legal = 1'b0;
        walk_rem[i+1] = walk_rem[i] - 11'd1;
      end else begin
        if (walk_end[i]) walk_legal = 1'b0;
        if (walk_start[i]) begin
          if (fab_tx_data[32*i+4 +: 11] < 11'(TLP_MIN) || fab_tx_data[32*i+4 +: 11] > 11'(TLP_MAX)) walk_legal = 1'b0;
          walk_rem[i+1] = fab_tx_data[32*i+4 +: 11] - 11'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!armed) begin
      fab_rem <= fab_rem_start;
    end else if (fab_tx_valid && fab_tx_ready) begin
      fab_rem <= walk_rem[8];
    end
  end

  always @* if (!armed) assume (fab_rem_start < 11'(TLP_MAX));

  always @* if (armed && fab_tx_valid && fab_tx_ready) assume (walk_legal);

  logic clear;

  assign clear = !rst_n || dl_inactive;

  logic cleared = 1'b0;

  always @(posedge clk) if (clear) cleared <= 1'b1;

  // RUN RULE
  // The rule that tx_gen_stream_runs asserts at every run loaded, in the
  // form of tx_gen_write_rule_rows: one DW of the rules of pipe_tx_stream at
  // a time, with the state {bad, edb, open, rem}, the STP length from the
  // data and the LCRC flag on the DW where the length ends.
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
      if (length < 11'd2 || length > 11'(TLP_MAX)) bad = 1'b1;
      is_open = 1'b1;
      rem     = length - 11'd1;
    end else if (kind != KIND_FREE) begin
      bad = 1'b1;
    end
    step = {bad, edb, is_open, rem};
  endfunction

  function automatic [13:0] step_run(input [13:0] state, input [1:0] kind, input [10:0] length, input lcrc);
    step_run = step(state, kind, length);
    if (state[12] || lcrc != (state[11] && state[10:0] == 11'd1)) step_run[13] = 1'b1;
  endfunction

  function automatic [13:0] step_edb(input [13:0] state, input edb);
    step_edb = state;
    if (edb) begin
      step_edb = step(state, KIND_LAST, 11'd0);
      if (!state[12]) step_edb[13] = 1'b1;
    end
  endfunction

  // The run as the row stage reads it: one run of TLP DWs from its first
  // DW, with its flags, continuing the stream from the state in front of it.
  function automatic [13:0] walk_run(input [12:0] state, input [15:0] kind, input [87:0] length, input [7:0] lcrc,
                                     input [7:0] mask, input [2:0] first, input [3:0] count, input null_end,
                                     input cut, input single, input ends_row, input open_after);
    logic [13:0] walk;
    logic [7:0]  stp;
    logic        free;

    walk = {1'b0, state};
    stp  = '0;
    free = 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (mask[q]) walk = step_run(walk, kind[2*q +: 2], length[11*q +: 11], lcrc[q]);
      stp[q] = kind[2*q +: 2] == KIND_START;
      if (mask[q] && kind[2*q +: 2] == KIND_FREE) free = 1'b1;
    end
    walk = step_edb(walk, null_end);
    if (walk[12] || free || {1'b0, first} + count > 5'd8 || mask != 8'(((16'd1 << count) - 16'd1) << first) ||
        (mask == 8'd0 && !cut) || ends_row != (mask != 8'd0 || null_end) || (ends_row && open_after != walk[11]) ||
        single != (mask[7] && (stp & mask) == 8'(9'd1 << first) && (lcrc & mask) == 8'd0)) begin
      walk[13] = 1'b1;
    end
    walk_run = walk;
  endfunction

  function automatic logic stream_state_ok(input [12:0] state);
    stream_state_ok = !state[12] && (state[11] ? state[10:0] != 11'd0 && state[10:0] < 11'(TLP_MAX) :
                                                  state[10:0] == 11'd0);
  endfunction

  logic [12:0] run_state;    // after every run loaded so far
  logic [12:0] run_before;   // in front of the run in the run record
  logic [13:0] load_walk;
  logic [13:0] record_walk;

  assign load_walk   = walk_run(run_state, a_kind, a_length, a_crc, a_mask, a_first, a_count, a_null, a_cut,
                                a_single, a_ends_row, a_open);
  assign record_walk = walk_run(run_before, run_kind, run_length, run_crc, run_mask, run_first, run_count, run_null,
                                run_cut, run_single, run_ends_row, run_open);

  always @(posedge clk) begin
    if (clear) begin
      run_state  <= '0;
      run_before <= '0;
    end else if (run_load) begin
      run_state  <= load_walk[12:0];
      run_before <= run_state;
    end
  end

  always @* if (RUN_RULE && armed && !clear && run_load) assume (!load_walk[13]);

  // REPLAY WRITE SIDE
  // replay's write register and last_row, as replay keeps them from the rows
  // that tx_mux passes on unchanged, and the row taken with rb_room: the
  // last_row that rb_room was formed from, in each cycle with rb_room high.
  logic        w_valid = 1'b0;
  logic [8:0]  w_row;
  logic [15:0] w_kind;
  logic [7:0]  w_skip;
  logic [8:0]  last_row;
  logic [8:0]  last_row_q;
  logic [8:0]  room_row;

  always @(posedge clk) begin
    if (gen_valid) begin
      w_row  <= gen_row;
      w_kind <= gen_kind;
      w_skip <= gen_skip;
    end
    if (clear) begin
      w_valid  <= 1'b0;
      last_row <= 9'h1FF;
    end else begin
      w_valid <= gen_valid;
      if (w_valid) last_row <= w_row;
    end
    last_row_q <= clear ? 9'h1FF : last_row;
    if (clear) begin
      room_row <= 9'h1FF;
    end else if (rb_room) begin
      room_row <= last_row_q;
    end
  end

  logic       starts;   // the row write holds an STP or a skip marker
  logic [8:0] past_room;

  always @* begin
    starts = w_skip != 8'd0;
    for (int q = 0; q < 8; q++) begin
      if (w_kind[2*q +: 2] == KIND_START) starts = 1'b1;
    end
  end

  assign past_room = w_row - room_row;

  // EMISSION HISTORY
  // The row of the last emission, and the same one to five cycles later.
  logic [8:0]      emitted;
  logic [4:0][8:0] history;

  always @(posedge clk) begin
    if (clear) begin
      emitted <= 9'h1FF;
      history <= {5{9'h1FF}};
    end else begin
      if (emit) emitted <= emit_row;
      history <= {history[3:0], emitted};
    end
  end

  // FURTHEST ROW
  // A rollback moves the row stage back, so rows are compared as their
  // distance behind the row after the furthest one that the row stage has
  // reached, which it may reach next. The rows in flight lie less than 256
  // rows behind it, and so does the room row while an STP or a skip marker
  // is in flight, so there the distances compare as the rows would without
  // the wrap.
  logic [8:0] reached;
  logic [8:0] top;

  assign top = reached + 9'd1;

  always @(posedge clk) begin
    if (clear) begin
      reached <= 9'h1FF;
    end else if (row == top) begin
      reached <= row;
    end
  end

  logic [9:0]      back_row;
  logic [9:0]      back_emitted;
  logic [4:0][9:0] back_history;
  logic [9:0]      back_room;
  logic [9:0]      back_roll;
  logic [9:0]      back_em;
  logic [9:0]      back_d1;
  logic [9:0]      back_d2;
  logic [9:0]      back_w;

  assign back_row     = {1'b0, top - row};
  assign back_emitted = {1'b0, top - emitted};
  assign back_room    = {1'b0, top - room_row};
  assign back_roll    = {1'b0, top - roll_pos[11:3]};
  assign back_em      = {1'b0, top - em_row};
  assign back_d1      = {1'b0, top - d1_row};
  assign back_d2      = {1'b0, top - d2_row};
  assign back_w       = {1'b0, top - w_row};

  always @* begin
    for (int k = 0; k < 5; k++) back_history[k] = {1'b0, top - history[k]};
  end

  // A row lies at most c rows past the room row.
  function automatic logic near(input logic [9:0] back, input logic [9:0] room, input int c);
    near = room <= back + 10'(c);
  endfunction

  // ROW STAGE STREAM
  // The state in front of the next DW of the row stage, the run record
  // still to be placed or else the runs loaded so far. While a TLP is open
  // there, the DWs placed since its STP and those still to come add up to
  // its length, which is at most TLP_MAX.
  logic [12:0] at_pos;
  logic [11:0] since_roll;
  logic        pad;          // the rest of the row behind a rolled-back offset STP

  assign at_pos     = run_valid ? run_before : run_state;
  assign since_roll = {row, 3'd0} + {8'd0, pos} - roll_pos;
  assign pad        = pos == 4'd8 && !roll_pend;

  // FACTS
  // Each run asserts one group of facts and takes all of them one step
  // earlier, so the runs together show that the facts hold in every step.
  // The claim also takes the facts that it follows from in the same step.
  localparam int FACTS = 38;

  function automatic logic [FACTS-1:0] facts(input int low, input int high);
    facts = '0;
    for (int i = low; i <= high; i++) facts[i] = 1'b1;
  endfunction

  localparam logic [FACTS-1:0] CHECK = (GROUP == 1) ? facts(0, 9) :
                                       (GROUP == 2) ? facts(10, 17) :
                                       (GROUP == 3) ? facts(18, 19) :
                                       (GROUP == 4) ? facts(20, 25) | facts(37, 37) :
                                       (GROUP == 5) ? facts(26, 28) :
                                       (GROUP == 6) ? facts(29, 34) : facts(35, 36);
  localparam logic [FACTS-1:0] SAME  = (GROUP == 0) ? facts(3, 3) | facts(18, 25) | facts(34, 34) : '0;

  logic [FACTS-1:0] fact;
  logic [FACTS-1:0] facts_before = '1;
  logic             checked;

  assign checked = armed && cleared;

  always @* begin
    fact = '1;

    // stages of the last emission
    fact[0] = em_valid ? em_row == emitted : emitted == history[0];
    fact[1] = d1_valid ? d1_row == history[0] : history[0] == history[1];
    fact[2] = d2_valid ? d2_row == history[1] : history[1] == history[2];
    fact[3] = w_valid ? w_row == history[2] : history[2] == history[3];
    fact[4] = last_row == history[3] && last_row_q == history[4];
    fact[5] = crc_agree;
    fact[6] = starts_agree;

    // every row emitted holds a DW
    fact[7] = row_held;
    fact[8] = !emit || clear || puts[0];
    fact[9] = (!em_valid || puts[1]) && (!d1_valid || puts[2]) && (!d2_valid || puts[3]);

    // row stage and run record
    fact[10] = {1'b0, sent} <= pos && (!roll_offset || roll_pos[2:0] != 3'd0) &&
               (!pad || roll_offset && sent != 3'd0 && !open && row_start && roll_pos == {row, sent});
    fact[11] = !roll_pend || !open && sent == 3'd0 && pos != 4'd0;
    fact[12] = run_ready == (run_valid && !roll_pend);
    fact[13] = stream_state_ok(run_state) && stream_state_ok(run_before);
    fact[14] = !run_valid || !record_walk[13] && record_walk[12:0] == run_state;
    fact[15] = open == at_pos[11];

    // length since the STP of the open or rolled-back TLP
    fact[16] = !open || {1'b0, since_roll} + {2'b00, at_pos[10:0]} <= 13'(TLP_MAX);
    fact[17] = !roll_pend || since_roll <= 12'(TLP_MAX + 1);

    // The row stage moves on by one row per emission and back only to the
    // STP of a nullified TLP, which lies behind it and less than ROLL_ROWS
    // rows behind the row after the furthest one.
    fact[18] = back_row <= 10'(ROLL_ROWS);
    fact[19] = back_emitted <= back_row + 10'd1;
    fact[20] = back_history[0] <= back_emitted + 10'd1;
    for (int k = 0; k < 4; k++) fact[21 + k] = back_history[k + 1] <= back_history[k] + 10'd1;
    fact[25] = back_emitted <= 10'(ROLL_ROWS + 1);
    for (int k = 0; k < 5; k++) begin
      if (back_history[k] > 10'(ROLL_ROWS + k + 2)) fact[25] = 1'b0;
    end

    // The pad row is rolled back to from a later row, so the last emission
    // lies past it, and history[k] at most k rows behind it.
    fact[37] = !pad || back_emitted < back_row;
    for (int k = 0; k < 5; k++) begin
      if (pad && back_history[k] > back_row + 10'(k)) fact[37] = 1'b0;
    end

    // An offset STP fills its own row, so while its TLP is open the row
    // stage lies past that row, and a pending rollback one row further.
    fact[26] = !(open || roll_pend) || back_roll >= back_row + 10'(roll_offset) + 10'(roll_offset && roll_pend);
    fact[27] = !(open || roll_pend) || back_roll <= 10'(ROLL_ROWS);
    fact[28] = !(open || roll_pend) || near(back_roll, back_room, START_ROWS);

    // STPs and markers in each stage
    fact[29] = !run_starts || near(back_row, back_room, pad ? START_ROWS - 3 : START_ROWS - 1);
    fact[30] = !row_starts || near(back_row, back_room, START_ROWS);
    fact[31] = !(em_valid && em_starts) || near(back_em, back_room, START_ROWS);
    fact[32] = !(d1_valid && d1_starts) || near(back_d1, back_room, START_ROWS);
    fact[33] = !(d2_valid && d2_starts) || near(back_d2, back_room, START_ROWS);
    fact[34] = !(w_valid && starts) || near(back_w, back_room, START_ROWS);

    // the claim
    fact[35] = clear || !w_valid || w_kind != 16'd0 || w_skip != 8'd0;
    fact[36] = clear || !w_valid || !starts || past_room <= 9'(START_ROWS) || BEHIND && past_room[8];

    if (!RUN_RULE) begin
      fact[34:0] = '1;
      fact[37]   = 1'b1;
    end
  end

  always @($global_clock) facts_before <= checked ? fact : '1;

  always @* if (checked) begin
    assume (&facts_before);
    for (int i = 0; i < FACTS; i++) begin
      if (CHECK[i]) assert (fact[i]);
      if (SAME[i]) assume (fact[i]);
    end
  end

endmodule
