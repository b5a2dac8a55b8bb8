// tx_gen and tx_mux as chert_dll connects them, with the emitted row and the stages behind it brought out.
module tx_gen_stream_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_tx_valid,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_start,
  input  logic [5:0]   fab_tx_start_dw,
  input  logic [1:0]   fab_tx_end,
  input  logic [5:0]   fab_tx_end_dw,
  input  logic [1:0]   fab_tx_end_bad,
  input  logic [1:0]   dl_state,
  input  logic         replay_busy,
  input  logic         rb_room,
  input  logic         fifo_room,
  input  logic         fifo_low,
  input  logic         fifo_short,
  input  logic         dtx_valid,
  input  logic [63:0]  dtx_data,
  input  logic         dtx_urgent,
  input  logic         dtx_fc_due,
  output logic         mx_valid,
  output logic [255:0] mx_data,
  output logic [19:0]  mx_mark,

  // ROW STAGE OUTPUT
  output logic         emit,
  output logic [87:0]  emit_length,
  output logic [15:0]  emit_kind,
  output logic [7:0]   emit_crc,
  output logic [3:0]   emit_dllp,

  // EMISSION REGISTER AND LCRC DELAY
  output logic         em_valid,
  output logic [87:0]  em_length,
  output logic [15:0]  em_kind,
  output logic [7:0]   em_crc,
  output logic [3:0]   em_dllp,
  output logic         d1_valid,
  output logic [87:0]  d1_length,
  output logic [15:0]  d1_kind,
  output logic [7:0]   d1_crc,
  output logic [3:0]   d1_dllp,
  output logic         d2_valid,
  output logic [87:0]  d2_length,
  output logic [15:0]  d2_kind,
  output logic [7:0]   d2_crc,
  output logic [3:0]   d2_dllp,
  output logic         lcrc_first,
  output logic         lcrc_valid,
  output logic         gen_open
);

  logic         dl_inactive;
  logic         gen_slot_req;
  logic         gen_slot_room;
  logic         gen_slot_strict;
  logic         gen_slot_take;
  logic [3:0]   gen_dllp;
  logic         gen_valid;
  logic [255:0] gen_data;
  logic [15:0]  gen_kind;
  logic [1:0]   gen_age;
  logic [7:0]   gen_lcov;
  logic [7:0]   gen_crc;
  logic [7:0]   gen_bad;
  logic [8:0]   gen_row;
  logic [7:0]   gen_skip;
  logic [1:0]   gen_crc_end;
  logic [63:0]  gen_crc_value;

  assign dl_inactive = dl_state == 2'd0;

  tx_gen u_tx_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (),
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
    .slot_req        (gen_slot_req),
    .slot_room       (gen_slot_room),
    .slot_strict     (gen_slot_strict),
    .slot_take       (gen_slot_take),
    .gen_busy        (),
    .gen_valid       (gen_valid),
    .gen_data        (gen_data),
    .gen_kind        (gen_kind),
    .gen_age         (gen_age),
    .gen_lcov        (gen_lcov),
    .gen_crc         (gen_crc),
    .gen_bad         (gen_bad),
    .gen_row         (gen_row),
    .gen_skip        (gen_skip),
    .gen_dllp        (gen_dllp),
    .gen_crc_end     (gen_crc_end),
    .gen_crc_value   (gen_crc_value),
    .st_next_tx_seq  (),
    .ev_tx_nullified ()
  );

  // The replay side is idle, so every word written carries tx_gen rows or DLLPs.
  tx_mux u_tx_mux (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_inactive   (dl_inactive),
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
    .gen_crc_end   (gen_crc_end),
    .gen_crc_value (gen_crc_value),
    .gen_slot_req  (gen_slot_req),
    .gen_slot_room (gen_slot_room),
    .gen_slot_strict (gen_slot_strict),
    .gen_slot_take (gen_slot_take),
    .replay_active (1'b0),
    .rp_valid      (1'b0),
    .rp_data       ('0),
    .rp_kind       ('0),
    .rp_slot_req   (),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
    .dtx_fc_due    (dtx_fc_due),
    .dtx_ready     (),
    .fifo_room     (fifo_room),
    .fifo_low      (fifo_low),
    .mx_valid      (mx_valid),
    .mx_data       (mx_data),
    .mx_mark       (mx_mark),
    .rw_valid      (),
    .rw_data       (),
    .rw_kind       (),
    .rw_bad        (),
    .rw_skip       (),
    .rw_row        ()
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

  assign emit        = u_tx_gen.emit;
  assign emit_length = lengths(u_tx_gen.emit_data);
  assign emit_kind   = u_tx_gen.emit_kind;
  assign emit_crc    = u_tx_gen.emit_crc;
  assign emit_dllp   = u_tx_gen.emit_dllp;

  assign em_valid   = u_tx_gen.em_valid;
  assign em_length  = lengths(u_tx_gen.em_data);
  assign em_kind    = u_tx_gen.em_kind;
  assign em_crc     = u_tx_gen.em_crc;
  assign em_dllp    = u_tx_gen.em_dllp;
  assign d1_valid   = u_tx_gen.d1_valid;
  assign d1_length  = lengths(u_tx_gen.d1_data);
  assign d1_kind    = u_tx_gen.d1_kind;
  assign d1_crc     = u_tx_gen.d1_crc;
  assign d1_dllp    = u_tx_gen.d1_dllp;
  assign d2_valid   = u_tx_gen.d2_valid;
  assign d2_length  = lengths(u_tx_gen.d2_data);
  assign d2_kind    = u_tx_gen.d2_kind;
  assign d2_crc     = u_tx_gen.d2_crc;
  assign d2_dllp    = u_tx_gen.d2_dllp;
  assign lcrc_first = u_tx_gen.u_lcrc.s1_valid;
  assign lcrc_valid = u_tx_gen.u_lcrc.out_valid;
  assign gen_open   = u_tx_mux.gen_open;

endmodule
