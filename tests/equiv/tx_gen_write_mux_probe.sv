// tx_gen and tx_mux as chert_dll connects them, with the emitted row and the rows in flight to the replay buffer write brought out.
module tx_gen_write_mux_probe (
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
  input  logic         replay_active,
  input  logic         rp_valid,
  input  logic [255:0] rp_data,
  input  logic [15:0]  rp_kind,
  input  logic         dtx_valid,
  input  logic [63:0]  dtx_data,
  input  logic         dtx_urgent,
  input  logic         dtx_fc_due,

  // REPLAY BUFFER WRITE
  output logic         rw_valid,
  output logic [255:0] rw_data,
  output logic [15:0]  rw_kind,
  output logic [7:0]   rw_bad,
  output logic [7:0]   rw_skip,
  output logic [8:0]   rw_row,

  // ROWS, EACH AS {ROW, NIBBLES, LENGTHS, BAD, SKIP, LCRC, KIND}
  output logic         emit,
  output logic [168:0] emit_fields,
  output logic         em_valid,
  output logic [168:0] em_fields,
  output logic         d1_valid,
  output logic [168:0] d1_fields,
  output logic         d2_valid,
  output logic [168:0] d2_fields,
  output logic         lcrc_first,
  output logic         lcrc_valid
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
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_slot_req   (),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
    .dtx_fc_due    (dtx_fc_due),
    .dtx_ready     (),
    .fifo_room     (fifo_room),
    .fifo_low      (fifo_low),
    .mx_valid      (),
    .mx_data       (),
    .mx_mark       (),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row)
  );

  // ROW FIELDS
  // Of the data only bits 14:4, an STP or marker length, and bits 3:0 are read.
  function automatic logic [168:0] fields(input logic [7:0][31:0] data, input logic [15:0] kind, input logic [7:0] crc,
                                          input logic [7:0] bad, input logic [7:0] skip, input logic [8:0] row);
    logic [87:0] lengths;
    logic [31:0] nibbles;
    for (int q = 0; q < 8; q++) begin
      lengths[11*q +: 11] = data[q][14:4];
      nibbles[4*q +: 4]   = data[q][3:0];
    end
    return {row, nibbles, lengths, bad, skip, crc, kind};
  endfunction

  assign emit        = u_tx_gen.emit;
  assign emit_fields = fields(u_tx_gen.emit_data, u_tx_gen.emit_kind, u_tx_gen.emit_crc, u_tx_gen.emit_bad,
                              u_tx_gen.emit_skip, u_tx_gen.emit_row);
  assign em_valid    = u_tx_gen.em_valid;
  assign em_fields   = fields(u_tx_gen.em_data, u_tx_gen.em_kind, u_tx_gen.em_crc, u_tx_gen.em_bad,
                              u_tx_gen.em_skip, u_tx_gen.em_row);
  assign d1_valid    = u_tx_gen.d1_valid;
  assign d1_fields   = fields(u_tx_gen.d1_data, u_tx_gen.d1_kind, u_tx_gen.d1_crc, u_tx_gen.d1_bad,
                              u_tx_gen.d1_skip, u_tx_gen.d1_row);
  assign d2_valid    = u_tx_gen.d2_valid;
  assign d2_fields   = fields(u_tx_gen.d2_data, u_tx_gen.d2_kind, u_tx_gen.d2_crc, u_tx_gen.d2_bad,
                              u_tx_gen.d2_skip, u_tx_gen.d2_row);
  assign lcrc_first  = u_tx_gen.u_lcrc.s1_valid;
  assign lcrc_valid  = u_tx_gen.u_lcrc.out_valid;

endmodule
