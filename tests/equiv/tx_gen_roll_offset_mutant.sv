// The roll_offset mutant of tx_gen drives every output as tx_gen does, in every cycle from a start of zeros.
module tx_gen_roll_offset_mutant #(
  parameter bit RUN_RULE = 1,  // every run loaded keeps the rule that tx_gen_stream_runs asserts
  parameter bit LEMMAS   = 1   // assert the invariants that make the proof inductive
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
  localparam int         MUTANT_DW   = 1;  // run DW whose STP test the mutant changes

  // CLOCK
  // The script starts every register at zero, as the mutant check does, and
  // the reset is free from the first cycle on.
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // BOTH COPIES
  // The run stage outputs, the LCRC results, the data of the input entries
  // and the emitted row are cut in both copies and tied here. None of them
  // depends on roll_offset, so the tie only widens the check.
  logic        dl_inactive;
  logic        same_cuts;
  logic        same_state;
  logic        same_outputs;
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
  logic [15:0] run_kind;
  logic [7:0]  run_mask;
  logic        run_null;
  logic        roll_pend;
  logic        roll_offset;
  logic        roll_offset_mutant;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_roll_offset_probe u_probe (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_start       (fab_tx_start),
    .fab_tx_start_dw    (fab_tx_start_dw),
    .fab_tx_end         (fab_tx_end),
    .fab_tx_end_dw      (fab_tx_end_dw),
    .fab_tx_end_bad     (fab_tx_end_bad),
    .dl_state           (dl_state),
    .replay_busy        (replay_busy),
    .rb_room            (rb_room),
    .fifo_room          (fifo_room),
    .fifo_low           (fifo_low),
    .fifo_short         (fifo_short),
    .slot_req           (slot_req),
    .slot_room          (slot_room),
    .slot_strict        (slot_strict),
    .same_cuts          (same_cuts),
    .same_state         (same_state),
    .same_outputs       (same_outputs),
    .run_load           (run_load),
    .a_length           (a_length),
    .a_kind             (a_kind),
    .a_crc              (a_crc),
    .a_mask             (a_mask),
    .a_first            (a_first),
    .a_count            (a_count),
    .a_null             (a_null),
    .a_cut              (a_cut),
    .a_single           (a_single),
    .a_ends_row         (a_ends_row),
    .a_open             (a_open),
    .run_valid          (run_valid),
    .run_ready          (run_ready),
    .run_kind           (run_kind),
    .run_mask           (run_mask),
    .run_null           (run_null),
    .roll_pend          (roll_pend),
    .roll_offset        (roll_offset),
    .roll_offset_mutant (roll_offset_mutant)
  );

  always @* assume (same_cuts);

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

  // RUN RULE
  // The rule that tx_gen_stream_runs asserts at every run loaded, as
  // tx_gen_stream_rows takes it: a run DW never meets a due EDB, and a
  // nullified end is followed by its EDB.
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

  logic [12:0] run_state;  // after every run loaded so far
  logic [13:0] run_walk;
  logic [7:0]  run_starts;
  logic [7:0]  run_free;
  logic        run_ok;

  always @* begin
    run_walk = {1'b0, run_state};
    for (int q = 0; q < 8; q++) begin
      if (a_mask[q]) run_walk = step_run_lcrc(run_walk, a_kind[2*q +: 2], a_length[11*q +: 11], a_crc[q]);
      run_starts[q] = a_kind[2*q +: 2] == KIND_START;
      run_free[q]   = a_mask[q] && a_kind[2*q +: 2] == KIND_FREE;
    end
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

  always @* if (RUN_RULE && !clear && run_load) assume (run_ok);

  // CLAIM
  always @* assert (same_outputs);

  // INVARIANTS
  // The copies differ only in roll_offset, which is read only at a
  // rollback. A rollback follows a run that ends a nullified TLP, and after
  // a good end that run also carries the TLP's STP, which sets roll_offset
  // to the same value in both.
  function automatic [7:0] run_starts_of(input [15:0] kind);
    for (int q = 0; q < 8; q++) begin
      run_starts_of[q] = kind[2*q +: 2] == KIND_START;
    end
  endfunction

  logic closed;      // no TLP open after the runs loaded
  logic run_stp;     // the run record holds an STP
  logic run_ends_at; // the run record ends a TLP at the mutant's DW and holds no STP

  assign closed      = run_state[12:11] == 2'b00;
  assign run_stp     = (run_mask & run_starts_of(run_kind)) != 8'd0;
  assign run_ends_at = run_mask[MUTANT_DW] && run_kind[2*MUTANT_DW +: 2] == KIND_LAST && !run_stp;

  always @* if (LEMMAS) begin
    assert (same_state);
    assert (run_ready == (run_valid && !roll_pend));
    assert (!(run_valid && run_ends_at) || (closed && !run_null));
    if (roll_offset != roll_offset_mutant) begin
      assert (!roll_pend);
      assert (run_valid || closed);
      assert (!run_valid || run_stp || (closed && !run_null));
    end
  end

endmodule
