// tx_gen loads its run record only with runs that continue a stream of whole packets, given the egress framing of the fabric.
module tx_gen_stream_runs #(
  parameter bit FRAMING = 1,  // the crossbar keeps to the egress framing
  parameter bit LEMMAS  = 1   // assert the invariants that make the proof inductive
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
  input logic         slot_strict,
  input logic [10:0]  fab_rem_start
);

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;
  localparam int         TLP_MIN     = 5;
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
  logic             dl_inactive;
  logic             fab_tx_ready;
  logic [2:0]       ent_valid;
  logic [2:0][87:0] ent_length;
  logic [2:0][1:0]  ent_start;
  logic [2:0][5:0]  ent_start_dw;
  logic [2:0][1:0]  ent_end;
  logic [2:0][5:0]  ent_end_dw;
  logic [2:0][1:0]  ent_bad;
  logic [2:0][7:0]  ent_smask;
  logic [2:0][7:0]  ent_emask;
  logic [2:0][7:0]  ent_bmask;
  logic [2:0][7:0]  ent_tlp;
  logic [1:0]       rd_sel;
  logic [1:0]       wr_sel;
  logic [3:0]       cons;
  logic             fab_open;
  logic             fab_open_next;
  logic             run_load;
  logic [87:0]      a_length;
  logic [15:0]      a_kind;
  logic [7:0]       a_crc;
  logic [7:0]       a_mask;
  logic [2:0]       a_first;
  logic [3:0]       a_count;
  logic             a_null;
  logic             a_cut;
  logic             a_single;
  logic             a_ends_row;
  logic             a_open;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen_runs_probe u_probe (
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
    .ent_valid       (ent_valid),
    .ent_length      (ent_length),
    .ent_start       (ent_start),
    .ent_start_dw    (ent_start_dw),
    .ent_end         (ent_end),
    .ent_end_dw      (ent_end_dw),
    .ent_bad         (ent_bad),
    .ent_smask       (ent_smask),
    .ent_emask       (ent_emask),
    .ent_bmask       (ent_bmask),
    .ent_tlp         (ent_tlp),
    .rd_sel          (rd_sel),
    .wr_sel          (wr_sel),
    .cons            (cons),
    .fab_open        (fab_open),
    .fab_open_next   (fab_open_next),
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
    .a_open          (a_open)
  );

  // FABRIC FRAMING
  // The egress format of the interface on every accepted beat, as in
  // tx_gen_replay_hold. The crossbar knows nothing of resets and Inactive,
  // so its framing state starts anywhere in a TLP and runs on through them.
  logic [10:0]      fab_rem;  // DWs of the open fabric TLP still to come
  logic [8:0][10:0] walk_rem;
  logic [7:0]       walk_start;
  logic [7:0]       walk_end;
  logic             walk_legal;
  logic             accept;

  assign accept = fab_tx_valid && fab_tx_ready;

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
    end else if (accept) begin
      fab_rem <= walk_rem[8];
    end
  end

  always @* if (!armed) assume (fab_rem_start < 11'(TLP_MAX));

  always @* if (FRAMING && armed && accept) assume (walk_legal);

  // STREAM RULES
  // The rules of pipe_tx_stream walked one DW at a time, with the state
  // {bad, edb, open, rem} and every STP length from the data. A DW that
  // tx_gen marks as an LCRC DW must be the one that its STP length ends on,
  // and the EDB after a nullified LCRC DW must follow at once.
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

  function automatic [13:0] step_lcrc(input [13:0] state, input [1:0] kind, input [10:0] length, input lcrc);
    step_lcrc = step(state, kind, length);
    if (state[12] || lcrc != (state[11] && state[10:0] == 11'd1)) step_lcrc[13] = 1'b1;
  endfunction

  function automatic [13:0] step_edb(input [13:0] state, input edb);
    step_edb = state;
    if (edb) begin
      step_edb = step(state, KIND_LAST, 11'd0);
      if (!state[12]) step_edb[13] = 1'b1;
    end
  endfunction

  // RUNS LOADED
  // A run is one contiguous stretch of fabric DWs, ended by an EDB when its
  // last DW is a nullified LCRC, and its flags describe it as the row stage
  // reads them.
  logic        clear;
  logic [12:0] run_state;  // after every run loaded so far
  logic [13:0] run_walk;
  logic [7:0]  run_starts;
  logic [7:0]  run_free;
  logic        run_ok;

  assign clear = !rst_n || dl_inactive;

  always @* begin
    run_walk = {1'b0, run_state};
    for (int q = 0; q < 8; q++) begin
      if (a_mask[q]) run_walk = step_lcrc(run_walk, a_kind[2*q +: 2], a_length[11*q +: 11], a_crc[q]);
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

  always @* if (armed && !clear && run_load) assert (run_ok);

  // INPUT REGISTERS
  // Each entry keeps the fabric's DWs still to come at each of its DW
  // boundaries, as the framing walk gave them when the beat was taken, and
  // the open state after its last DW. The stream state at a boundary is open
  // with that count in front of a TLP DW that is not an STP, and closed
  // elsewhere. Each TLP DW steps from the state at its boundary to the
  // state at the next one, so that no chain of counts has to be followed.
  logic [2:0][8:0][10:0] ent_rem;
  logic [2:0]            ent_open_end;

  always @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (accept && wr_sel == 2'(e)) begin
        ent_rem[e]      <= walk_rem;
        ent_open_end[e] <= fab_open_next;
      end
    end
  end

  logic [2:0][8:0][12:0] at;      // stream state at each boundary
  logic [2:0][7:0][13:0] stepped; // after each TLP DW and its EDB
  logic [2:0][7:0]       kind_ok;

  always @* begin
    logic [1:0] kind;
    logic       is_open;

    for (int e = 0; e < 3; e++) begin
      for (int i = 0; i < 9; i++) begin
        is_open  = i == 8 ? ent_open_end[e] : ent_tlp[e][i] && !ent_smask[e][i];
        at[e][i] = {1'b0, is_open, is_open ? ent_rem[e][i] : 11'd0};
      end
      for (int i = 0; i < 8; i++) begin
        kind = ent_emask[e][i] && !ent_bmask[e][i] ? KIND_LAST : KIND_MIDDLE;
        if (ent_start[e][0] && ent_start_dw[e][2:0] == 3'(i) || ent_start[e][1] && ent_start_dw[e][5:3] == 3'(i)) begin
          kind = KIND_START;
        end
        stepped[e][i] = step_lcrc({1'b0, at[e][i]}, kind, ent_length[e][11*i +: 11], ent_emask[e][i]);
        stepped[e][i] = step_edb(stepped[e][i], ent_emask[e][i] && ent_bmask[e][i]);
        kind_ok[e][i] = ent_tlp[e][i] ? !stepped[e][i][13] && stepped[e][i][12:0] == at[e][i+1] :
                                       !at[e][i][11] && !at[e][i+1][11];
      end
    end
  end

  // ENTRY ORDER
  logic [1:0]      used;
  logic [2:0][1:0] after;   // the entry taken after each one
  logic [2:0]      last;    // the entry taken last
  logic [2:0]      valid_want;
  logic [12:0]     tail_state;

  assign used       = 2'(ent_valid[0]) + 2'(ent_valid[1]) + 2'(ent_valid[2]);
  assign tail_state = {1'b0, fab_open, fab_open ? fab_rem : 11'd0};

  for (genvar e = 0; e < 3; e++) begin : g_order
    assign after[e]      = e == 2 ? 2'd0 : 2'(e + 1);
    assign last[e]       = ent_valid[e] && after[e] == wr_sel;
    assign valid_want[e] = used == 2'd3 || (wr_sel >= rd_sel ? (2'(e) >= rd_sel && 2'(e) < wr_sel) :
                                                              (2'(e) >= rd_sel || 2'(e) < wr_sel));
  end

  always @* if (LEMMAS && armed) begin
    assert (rd_sel <= 2'd2 && wr_sel <= 2'd2);
    assert (!fab_tx_ready || used != 2'd3);
    assert (ent_valid == valid_want);
    assert ((used == 2'd0 || used == 2'd3) == (wr_sel == rd_sel));
    assert (cons <= 4'd7);
    if (used == 2'd0) assert (cons == 4'd0 && run_state == tail_state);
    assert (!run_state[12] && (run_state[11] ? run_state[10:0] != 11'd0 && run_state[10:0] < 11'(TLP_MAX) :
                                               run_state[10:0] == 11'd0));
    assert (fab_rem < 11'(TLP_MAX));
    assert (!fab_open || fab_rem != 11'd0);
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    localparam int NEXT = e == 2 ? 0 : e + 1;

    always @* if (LEMMAS && armed && ent_valid[e]) begin
      assert (ent_smask[e] == 8'((ent_start[e][0] ? 9'd1 << ent_start_dw[e][2:0] : 9'd0) |
                                 (ent_start[e][1] ? 9'd1 << ent_start_dw[e][5:3] : 9'd0)));
      assert (ent_emask[e] == 8'((ent_end[e][0] ? 9'd1 << ent_end_dw[e][2:0] : 9'd0) |
                                 (ent_end[e][1] ? 9'd1 << ent_end_dw[e][5:3] : 9'd0)));
      assert (ent_bmask[e] == 8'((ent_end[e][0] && ent_bad[e][0] ? 9'd1 << ent_end_dw[e][2:0] : 9'd0) |
                                 (ent_end[e][1] && ent_bad[e][1] ? 9'd1 << ent_end_dw[e][5:3] : 9'd0)));
      assert (!ent_start[e][1] || ent_start[e][0] && ent_start_dw[e][2:0] < ent_start_dw[e][5:3]);
      assert (!ent_end[e][1] || ent_end[e][0] && ent_end_dw[e][2:0] < ent_end_dw[e][5:3]);
      assert ((ent_smask[e] & ent_emask[e]) == 8'd0);
      for (int i = 0; i < 9; i++) begin
        assert (ent_rem[e][i] < 11'(TLP_MAX));
      end
      for (int i = 0; i < 8; i++) begin
        if (rd_sel != 2'(e) || 4'(i) >= cons) assert (kind_ok[e][i]);
      end
      if (rd_sel == 2'(e)) begin
        for (int i = 0; i < 8; i++) begin
          if (4'(i) == cons) assert (at[e][i] == run_state);
        end
      end
      if (last[e]) assert (at[e][8] == tail_state && ent_rem[e][8] == fab_rem);
      else assert (at[e][8] == at[NEXT][0] && ent_rem[e][8] == ent_rem[NEXT][0]);
    end
  end

endmodule
