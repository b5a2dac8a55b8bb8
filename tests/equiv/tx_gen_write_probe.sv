// tx_gen with the run record, the row stage state and the emitted row brought out, with their flags, markers and row positions.
module tx_gen_write_probe (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    fab_tx_valid,
  output logic                    fab_tx_ready,
  input  logic [255:0]            fab_tx_data,
  input  logic [1:0]              fab_tx_start,
  input  logic [5:0]              fab_tx_start_dw,
  input  logic [1:0]              fab_tx_end,
  input  logic [5:0]              fab_tx_end_dw,
  input  logic [1:0]              fab_tx_end_bad,
  input  logic [1:0]              dl_state,
  input  logic                    replay_busy,
  input  logic                    rb_room,
  input  logic                    fifo_room,
  input  logic                    fifo_low,
  input  logic                    fifo_short,
  input  logic                    slot_req,
  input  logic                    slot_room,
  input  logic                    slot_strict,

  // RUN STAGE OUTPUT
  output logic                    run_load,
  output logic [87:0]             a_length,
  output logic [15:0]             a_kind,
  output logic [7:0]              a_crc,
  output logic [7:0]              a_bad,
  output logic [7:0]              a_mask,
  output logic [2:0]              a_first,
  output logic [3:0]              a_count,
  output logic                    a_null,
  output logic                    a_cut,
  output logic                    a_single,
  output logic                    a_ends_row,
  output logic                    a_open,

  // RUN RECORD
  output logic                    run_valid,
  output logic                    run_ready,
  output logic                    run_take,
  output logic [87:0]             run_length,
  output logic [15:0]             run_kind,
  output logic [7:0]              run_crc,
  output logic [7:0]              run_bad,
  output logic [7:0]              run_mask,
  output logic [2:0]              run_first,
  output logic [3:0]              run_count,
  output logic                    run_null,
  output logic                    run_cut,
  output logic                    run_single,
  output logic                    run_ends_row,
  output logic                    run_open,

  // ROW STAGE
  output logic [87:0]             row_length,
  output logic [15:0]             row_kind,
  output logic [7:0]              row_crc,
  output logic [7:0]              row_bad,
  output logic [7:0]              row_skip,
  output logic [31:0]             row_low,
  output logic [8:0]              row,
  output logic [11:0]             roll_pos,
  output logic [3:0]              pos,
  output logic [2:0]              sent,
  output logic                    open,
  output logic                    row_start,
  output logic                    roll_pend,
  output logic                    roll_offset,
  output logic                    emit,
  output logic [87:0]             emit_length,
  output logic [15:0]             emit_kind,
  output logic [7:0]              emit_crc,
  output logic [7:0]              emit_bad,
  output logic [7:0]              emit_skip,
  output logic [31:0]             emit_low,
  output logic [8:0]              emit_row,

  // DLLP HOLES
  output logic                    slot_take,
  output logic [3:0]              row_dllp,
  output logic [3:0]              emit_dllp
);

  logic dl_inactive;

  assign dl_inactive = dl_state == 2'd0;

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
    .gen_valid       (),
    .gen_data        (),
    .gen_kind        (),
    .gen_lcov        (),
    .gen_crc         (),
    .gen_bad         (),
    .gen_row         (),
    .gen_skip        (),
    .gen_crc_end     (),
    .gen_crc_value   (),
    .st_next_tx_seq  (),
    .ev_tx_nullified ()
  );

  // LENGTH FIELDS
  // Only bits 14:4 of a DW are read as an STP length, so only they are brought out.
  function automatic logic [87:0] lengths(input logic [7:0][31:0] data);
    logic [87:0] result;
    for (int q = 0; q < 8; q++) begin
      result[11*q +: 11] = data[q][14:4];
    end
    return result;
  endfunction

  // Bits 3:0 tell a skip marker from an STP.
  function automatic logic [31:0] nibbles(input logic [7:0][31:0] data);
    logic [31:0] result;
    for (int q = 0; q < 8; q++) begin
      result[4*q +: 4] = data[q][3:0];
    end
    return result;
  endfunction

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      a_kind[2*q +: 2] = u_tx_gen.a_flags[q][1:0];
      a_crc[q]         = u_tx_gen.a_flags[q][3];
      a_bad[q]         = u_tx_gen.a_flags[q][4];
    end
  end

  assign run_load   = u_tx_gen.run_load;
  assign a_length   = lengths(u_tx_gen.a_data);
  assign a_mask     = u_tx_gen.a_mask;
  assign a_first    = u_tx_gen.a_first;
  assign a_count    = u_tx_gen.a_count;
  assign a_null     = u_tx_gen.a_null;
  assign a_cut      = u_tx_gen.a_cut;
  assign a_single   = u_tx_gen.a_single;
  assign a_ends_row = u_tx_gen.a_ends_row;
  assign a_open     = u_tx_gen.a_open;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      run_kind[2*q +: 2] = u_tx_gen.run_flags[q][1:0];
      run_crc[q]         = u_tx_gen.run_flags[q][3];
      run_bad[q]         = u_tx_gen.run_flags[q][4];
    end
  end

  assign run_valid    = u_tx_gen.run_valid;
  assign run_ready    = u_tx_gen.run_ready;
  assign run_take     = u_tx_gen.run_take;
  assign run_length   = lengths(u_tx_gen.run_data);
  assign run_mask     = u_tx_gen.run_mask;
  assign run_first    = u_tx_gen.run_first;
  assign run_count    = u_tx_gen.run_count;
  assign run_null     = u_tx_gen.run_null;
  assign run_cut      = u_tx_gen.run_cut;
  assign run_single   = u_tx_gen.run_single;
  assign run_ends_row = u_tx_gen.run_ends_row;
  assign run_open     = u_tx_gen.run_open;

  assign row_length  = lengths(u_tx_gen.row_data);
  assign row_kind    = u_tx_gen.row_kind;
  assign row_crc     = u_tx_gen.row_crc;
  assign row_bad     = u_tx_gen.row_bad;
  assign row_skip    = u_tx_gen.row_skip;
  assign row_low     = nibbles(u_tx_gen.row_data);
  assign row         = u_tx_gen.row;
  assign roll_pos    = u_tx_gen.roll_pos;
  assign pos         = u_tx_gen.pos;
  assign sent        = u_tx_gen.sent;
  assign open        = u_tx_gen.open;
  assign row_start   = u_tx_gen.row_start;
  assign roll_pend   = u_tx_gen.roll_pend;
  assign roll_offset = u_tx_gen.roll_offset;
  assign emit        = u_tx_gen.emit;
  assign emit_length = lengths(u_tx_gen.emit_data);
  assign emit_kind   = u_tx_gen.emit_kind;
  assign emit_crc    = u_tx_gen.emit_crc;
  assign emit_bad    = u_tx_gen.emit_bad;
  assign emit_skip   = u_tx_gen.emit_skip;
  assign emit_low    = nibbles(u_tx_gen.emit_data);
  assign emit_row    = u_tx_gen.emit_row;
  assign slot_take   = u_tx_gen.slot_take;
  assign row_dllp    = u_tx_gen.row_dllp;
  assign emit_dllp   = u_tx_gen.emit_dllp;

endmodule
