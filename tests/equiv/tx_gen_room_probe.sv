// tx_gen with its row positions and the STPs and skip markers in each stage brought out.
module tx_gen_room_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_start,
  input  logic [5:0]   fab_tx_start_dw,
  input  logic [1:0]   fab_tx_end,
  input  logic [5:0]   fab_tx_end_dw,
  input  logic [1:0]   fab_tx_end_bad,
  input  logic [1:0]   dl_state,
  input  logic         dl_inactive,
  input  logic         replay_busy,
  input  logic         rb_room,
  input  logic         fifo_room,
  input  logic         fifo_low,
  input  logic         fifo_short,
  input  logic         slot_req,
  input  logic         slot_room,
  input  logic         slot_strict,

  // ROWS TO TX_MUX
  output logic         gen_valid,
  output logic [15:0]  gen_kind,
  output logic [7:0]   gen_skip,
  output logic [8:0]   gen_row,

  // STAGES
  output logic         run_starts,     // the run record holds an STP
  output logic [8:0]   row,
  output logic         row_starts,     // an STP or a skip marker lies below pos, or an STP went out from the row (row_start)
  output logic         emit,
  output logic [8:0]   emit_row,
  output logic         em_valid,
  output logic [8:0]   em_row,
  output logic         em_starts,
  output logic         d1_valid,
  output logic [8:0]   d1_row,
  output logic         d1_starts,
  output logic         d2_valid,
  output logic [8:0]   d2_row,
  output logic         d2_starts,
  output logic         crc_valid,
  output logic [3:0]   puts,         // the emitted row and the rows at em, d1 and d2 hold a DW
  output logic         crc_agree,    // the LCRC stages hold the rows of d1 and d2
  output logic         no_nulls,     // no nullified end in the entries, the run record or a rollback
  output logic         row_held,     // the first unsent DW of the row, if any, is put, and pos is below 8 but with a rollback pending or in the pad row
  output logic         starts_agree, // each valid input entry has the start mask of its start fields, the entry pointers are in range, and the run record is one run of TLP DWs

  // RUNS AND ROLLBACK
  output logic         run_load,
  output logic [87:0]  a_length,
  output logic [15:0]  a_kind,
  output logic [7:0]   a_crc,
  output logic [7:0]   a_mask,
  output logic [2:0]   a_first,
  output logic [3:0]   a_count,
  output logic         a_null,
  output logic         a_cut,
  output logic         a_single,
  output logic         a_ends_row,
  output logic         a_open,
  output logic         run_valid,
  output logic         run_ready,
  output logic [87:0]  run_length,
  output logic [15:0]  run_kind,
  output logic [7:0]   run_crc,
  output logic [7:0]   run_mask,
  output logic [2:0]   run_first,
  output logic [3:0]   run_count,
  output logic         run_null,
  output logic         run_cut,
  output logic         run_single,
  output logic         run_ends_row,
  output logic         run_open,
  output logic [3:0]   pos,
  output logic [2:0]   sent,
  output logic         open,
  output logic [11:0]  roll_pos,
  output logic         roll_pend,
  output logic         roll_offset,
  output logic         row_start
);

  localparam logic [1:0] KIND_START = 2'd1;

  tx_gen u_tx_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .gen_busy        (),
    .gen_valid       (gen_valid),
    .gen_data        (),
    .gen_kind        (gen_kind),
    .gen_lcov        (),
    .gen_crc         (),
    .gen_bad         (),
    .gen_row         (gen_row),
    .gen_skip        (gen_skip),
    .gen_crc_end     (),
    .gen_crc_value   (),
    .st_next_tx_seq  (),
    .ev_tx_nullified ()
  );

  function automatic logic has_start(input logic [15:0] kind, input logic [7:0] skip);
    logic found;
    found = skip != 8'd0;
    for (int q = 0; q < 8; q++) begin
      if (kind[2*q +: 2] == KIND_START) found = 1'b1;
    end
    return found;
  endfunction

  always_comb begin
    run_starts = 1'b0;
    // An STP that went out from the row keeps row_start set, and the row
    // close may then still write a skip marker into that row. With a
    // rollback pending, row_start belongs to the row of the rollback.
    row_starts = u_tx_gen.row_start && !u_tx_gen.roll_pend;
    for (int q = 0; q < 8; q++) begin
      if (u_tx_gen.run_valid && u_tx_gen.run_mask[q] && u_tx_gen.run_flags[q][1:0] == KIND_START) begin
        run_starts = 1'b1;
      end
      if (4'(q) < u_tx_gen.pos && (u_tx_gen.row_kind[2*q +: 2] == KIND_START || u_tx_gen.row_skip[q])) begin
        row_starts = 1'b1;
      end
    end
  end

  always_comb begin
    logic [7:0] mask;

    starts_agree = u_tx_gen.rd_sel != 2'd3 && u_tx_gen.wr_sel != 2'd3 && (!u_tx_gen.run_ready || u_tx_gen.run_valid);
    if (u_tx_gen.run_valid) begin
      if (u_tx_gen.run_mask != 8'((16'd1 << (u_tx_gen.run_first + u_tx_gen.run_count)) - (16'd1 << u_tx_gen.run_first))) begin
        starts_agree = 1'b0;
      end
      if ({1'b0, u_tx_gen.run_first} + {1'b0, u_tx_gen.run_count} > 5'd8) starts_agree = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (u_tx_gen.run_flags[q][1:0] == 2'd0) starts_agree = 1'b0;
        if (u_tx_gen.run_single && u_tx_gen.run_first == 3'(q) && u_tx_gen.run_flags[q][1:0] != KIND_START) starts_agree = 1'b0;
      end
      if (u_tx_gen.run_single && !u_tx_gen.run_mask[7]) starts_agree = 1'b0;
    end
    for (int e = 0; e < 3; e++) begin
      mask = '0;
      for (int k = 0; k < 2; k++) begin
        if (u_tx_gen.ent_start[e][k]) mask[u_tx_gen.ent_start_dw[e][3*k +: 3]] = 1'b1;
      end
      if (u_tx_gen.ent_valid[e] && mask != u_tx_gen.ent_smask[e]) starts_agree = 1'b0;
    end
  end

  assign puts[0] = u_tx_gen.emit_kind != 16'd0 || u_tx_gen.emit_skip != 8'd0;
  assign puts[1] = u_tx_gen.em_kind != 16'd0 || u_tx_gen.em_skip != 8'd0;
  assign puts[2] = u_tx_gen.d1_kind != 16'd0 || u_tx_gen.d1_skip != 8'd0;
  assign puts[3] = u_tx_gen.d2_kind != 16'd0 || u_tx_gen.d2_skip != 8'd0;

  assign crc_agree = u_tx_gen.u_lcrc.s1_valid == u_tx_gen.d1_valid && u_tx_gen.lcrc_valid == u_tx_gen.d2_valid;

  always_comb begin
    no_nulls = !(u_tx_gen.run_valid && u_tx_gen.run_null) && !u_tx_gen.roll_pend;
    for (int e = 0; e < 3; e++) begin
      if (u_tx_gen.ent_valid[e] && u_tx_gen.ent_bmask[e] != 8'd0) no_nulls = 1'b0;
    end
  end

  // A rollback to an offset STP leaves the rest of its row to go out as a
  // marker, with pos at 8 and sent at the STP.
  logic roll_to_offset;

  assign roll_to_offset = u_tx_gen.roll_offset && u_tx_gen.sent != 3'd0 && !u_tx_gen.open && u_tx_gen.row_start &&
                          u_tx_gen.roll_pos == {u_tx_gen.row, u_tx_gen.sent};

  always_comb begin
    logic [2:0] first;

    first    = u_tx_gen.sent;
    row_held = (!u_tx_gen.pos[3] || u_tx_gen.pos == 4'd8 && (u_tx_gen.roll_pend || roll_to_offset)) &&
               {1'b0, u_tx_gen.sent} <= u_tx_gen.pos;
    if ({1'b0, u_tx_gen.sent} != u_tx_gen.pos && u_tx_gen.row_kind[2*first +: 2] == 2'd0 && !u_tx_gen.row_skip[first]) begin
      row_held = 1'b0;
    end
  end

  assign row       = u_tx_gen.row;
  assign emit      = u_tx_gen.emit;
  assign emit_row  = u_tx_gen.emit_row;
  assign em_valid  = u_tx_gen.em_valid;
  assign em_row    = u_tx_gen.em_row;
  assign em_starts   = has_start(u_tx_gen.em_kind, u_tx_gen.em_skip);
  assign d1_valid  = u_tx_gen.d1_valid;
  assign d1_row    = u_tx_gen.d1_row;
  assign d1_starts   = has_start(u_tx_gen.d1_kind, u_tx_gen.d1_skip);
  assign d2_valid  = u_tx_gen.d2_valid;
  assign d2_row    = u_tx_gen.d2_row;
  assign d2_starts   = has_start(u_tx_gen.d2_kind, u_tx_gen.d2_skip);
  assign crc_valid = u_tx_gen.lcrc_valid;

  // Only bits 14:4 of a DW are read as an STP length.
  function automatic logic [87:0] lengths(input logic [7:0][31:0] data);
    logic [87:0] result;
    for (int q = 0; q < 8; q++) begin
      result[11*q +: 11] = data[q][14:4];
    end
    return result;
  endfunction

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      a_kind[2*q +: 2]   = u_tx_gen.a_flags[q][1:0];
      a_crc[q]           = u_tx_gen.a_flags[q][3];
      run_kind[2*q +: 2] = u_tx_gen.run_flags[q][1:0];
      run_crc[q]         = u_tx_gen.run_flags[q][3];
    end
  end

  assign run_load     = u_tx_gen.run_load;
  assign a_length     = lengths(u_tx_gen.a_data);
  assign a_mask       = u_tx_gen.a_mask;
  assign a_first      = u_tx_gen.a_first;
  assign a_count      = u_tx_gen.a_count;
  assign a_null       = u_tx_gen.a_null;
  assign a_cut        = u_tx_gen.a_cut;
  assign a_single     = u_tx_gen.a_single;
  assign a_ends_row   = u_tx_gen.a_ends_row;
  assign a_open       = u_tx_gen.a_open;
  assign run_valid    = u_tx_gen.run_valid;
  assign run_ready    = u_tx_gen.run_ready;
  assign run_length   = lengths(u_tx_gen.run_data);
  assign run_mask     = u_tx_gen.run_mask;
  assign run_first    = u_tx_gen.run_first;
  assign run_count    = u_tx_gen.run_count;
  assign run_null     = u_tx_gen.run_null;
  assign run_cut      = u_tx_gen.run_cut;
  assign run_single   = u_tx_gen.run_single;
  assign run_ends_row = u_tx_gen.run_ends_row;
  assign run_open     = u_tx_gen.run_open;
  assign pos          = u_tx_gen.pos;
  assign sent         = u_tx_gen.sent;
  assign open         = u_tx_gen.open;
  assign roll_pos     = u_tx_gen.roll_pos;
  assign roll_pend    = u_tx_gen.roll_pend;
  assign roll_offset  = u_tx_gen.roll_offset;
  assign row_start    = u_tx_gen.row_start;

endmodule
