// replay and tx_mux as chert_dll connects them, with the read pipeline and the walk brought out.
module replay_stream_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_inactive,
  input  logic         gen_busy,
  input  logic         gen_valid,
  input  logic [255:0] gen_data,
  input  logic [15:0]  gen_kind,
  input  logic [1:0]   gen_age,         // wait of a first row in tx_gen, any value
  input  logic [7:0]   gen_lcov,
  input  logic [7:0]   gen_crc,
  input  logic [7:0]   gen_bad,
  input  logic [8:0]   gen_row,
  input  logic [7:0]   gen_skip,
  input  logic [3:0]   gen_dllp,
  input  logic         gen_slot_take,
  input  logic [1:0]   gen_crc_end,
  input  logic [63:0]  gen_crc_value,
  input  logic         ack_valid,
  input  logic [11:0]  ack_seq,
  input  logic         replay_start,
  input  logic         dtx_valid,
  input  logic [63:0]  dtx_data,
  input logic         dtx_urgent,
  input logic         dtx_fc_due,
  input  logic         fifo_room,
  input  logic         fifo_low,
  output logic         mx_valid,
  output logic [255:0] mx_data,
  output logic [19:0]  mx_mark,

  // REPLAY STATE
  output logic         replay_busy,
  output logic         replay_active,
  output logic [1:0]   state,
  output logic         clear,
  output logic         flush,
  output logic         restart_pend,
  output logic         gap,
  output logic [12:0]  wp,
  output logic [12:0]  pp,
  output logic         w_valid,
  output logic         e_valid,

  // READ PIPELINE
  output logic [8:0]   rd_row,
  output logic [2:0]   rd_from,
  output logic         rd_done,
  output logic         rd_en,
  output logic         m_valid,
  output logic [8:0]   m_row,
  output logic [2:0]   m_from,
  output logic [255:0] m_data,
  output logic         r_load,
  output logic         r_valid,
  output logic [255:0] r_data,
  output logic [31:0]  r_next,
  output logic [7:0]   r_acked,
  output logic [3:0]   r_lim,
  output logic [2:0]   r_from,
  output logic [10:0]  c_rem,
  output logic         c_drop,

  // WALK AND OUTPUT REGISTERS
  output logic         k_valid,
  output logic [255:0] k_data,
  output logic [15:0]  k_kind,
  output logic         rp_valid,
  output logic [255:0] rp_data,
  output logic [15:0]  rp_kind,
  output logic         rp_open
);

  logic         rw_valid;
  logic [255:0] rw_data;
  logic [15:0]  rw_kind;
  logic [7:0]   rw_bad;
  logic [7:0]   rw_skip;
  logic [8:0]   rw_row;
  logic         rp_slot_req;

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
    .gen_slot_req  (),
    .gen_slot_room (),
    .gen_slot_strict (),
    .gen_slot_take (gen_slot_take),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_slot_req   (rp_slot_req),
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
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row)
  );

  replay u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .dl_inactive   (dl_inactive),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_kind       (rw_kind),
    .rw_bad        (rw_bad),
    .rw_skip       (rw_skip),
    .rw_row        (rw_row),
    .gen_busy      (gen_busy),
    .rb_room       (),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .replay_start  (replay_start),
    .ack_progress  (),
    .ack_bad       (),
    .unacked       (),
    .replay_busy   (replay_busy),
    .st_ackd_seq   (),
    .fifo_room     (fifo_room),
    .rp_slot_req   (rp_slot_req),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind)
  );

  assign state        = u_replay.state;
  assign clear        = u_replay.clear;
  assign flush        = u_replay.flush;
  assign restart_pend = u_replay.restart_pend;
  assign gap          = u_replay.gap;
  assign wp           = u_replay.wp;
  assign pp           = u_replay.pp;
  assign w_valid      = u_replay.w_valid;
  assign e_valid      = u_replay.e_valid;

  assign rd_row  = u_replay.rd_row;
  assign rd_from = u_replay.rd_from;
  assign rd_done = u_replay.rd_done;
  assign rd_en   = u_replay.rd_en;
  assign m_valid = u_replay.m_valid;
  assign m_row   = u_replay.m_row;
  assign m_from  = u_replay.m_from;
  assign m_data  = u_replay.m_data;
  assign r_load  = u_replay.r_load;
  assign r_valid = u_replay.r_valid;
  assign r_data  = u_replay.r_data;
  assign r_next  = u_replay.r_next;
  assign r_acked = u_replay.r_acked;
  assign r_lim   = u_replay.r_lim;
  assign r_from  = u_replay.r_from;
  assign c_rem   = u_replay.c_rem;
  assign c_drop  = u_replay.c_drop;

  assign k_valid = u_replay.k_valid;
  assign k_data  = u_replay.k_data;
  assign k_kind  = u_replay.walk_kind;
  assign rp_open = u_tx_mux.rp_open;

endmodule
