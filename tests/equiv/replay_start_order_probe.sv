// replay with its write register, pointers, end summary and start table brought out.
module replay_start_order_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_inactive,
  input  logic         rw_valid,
  input  logic [255:0] rw_data,
  input  logic [15:0]  rw_kind,
  input  logic [7:0]   rw_bad,
  input  logic [7:0]   rw_skip,
  input  logic [8:0]   rw_row,
  input  logic         gen_busy,
  input  logic         ack_valid,
  input  logic [11:0]  ack_seq,
  input  logic         replay_start,
  input  logic         fifo_room,
  input  logic         rp_slot_req,
  input  logic [6:0]   entry,
  input  logic [6:0]   earlier,
  output logic         clear,
  output logic         w_valid,
  output logic [255:0] w_data,
  output logic [15:0]  w_kind,
  output logic [7:0]   w_bad,
  output logic [7:0]   w_skip,
  output logic [7:0]   w_good,
  output logic [8:0]   w_row,
  output logic         null_pend,
  output logic [12:0]  wp,
  output logic [12:0]  wp_next,
  output logic [12:0]  pp,
  output logic         e_valid,
  output logic [1:0]   e_count,
  output logic [11:0]  e_first,
  output logic [11:0]  e_last,
  output logic         tab_push,
  output logic [11:0]  push_pos,
  output logic [6:0]   head,
  output logic [6:0]   tail,
  output logic [7:0]   used,
  output logic [11:0]  tail_pos,
  output logic [3:0]   tail_count,
  output logic [11:0]  entry_pos,
  output logic [11:0]  earlier_pos,
  output logic [11:0]  next_pos,
  output logic         next_valid_q,
  output logic [11:0]  next_pos_q,
  output logic         purge_ok,
  output logic         tab_pop,
  output logic [1:0]   pop_prev,
  output logic [1:0]   push_prev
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
    .replay_busy   (),
    .st_ackd_seq   (),
    .fifo_room     (fifo_room),
    .rp_slot_req   (rp_slot_req),
    .replay_active (),
    .rp_valid      (),
    .rp_data       (),
    .rp_kind       ()
  );

  assign clear        = u_replay.clear;
  assign w_valid      = u_replay.w_valid;
  assign w_data       = u_replay.w_data;
  assign w_kind       = u_replay.w_kind;
  assign w_bad        = u_replay.w_bad;
  assign w_skip       = u_replay.w_skip;
  assign w_good       = u_replay.w_good;
  assign w_row        = u_replay.w_row;
  assign null_pend    = u_replay.null_pend;
  assign wp           = u_replay.wp;
  assign wp_next      = u_replay.wp_next;
  assign pp           = u_replay.pp;
  assign e_valid      = u_replay.e_valid;
  assign e_count      = u_replay.e_count;
  assign e_first      = u_replay.e_first;
  assign e_last       = u_replay.e_last;
  assign tab_push     = u_replay.tab_push;
  assign push_pos     = u_replay.tab_push_pos;
  assign head         = u_replay.u_table.head;
  assign tail         = u_replay.u_table.tail;
  assign used         = u_replay.u_table.used;
  assign tail_pos     = u_replay.u_table.tail_pos;
  assign tail_count   = u_replay.u_table.tail_count;
  assign entry_pos    = u_replay.u_table.pos_q[entry];
  assign earlier_pos  = u_replay.u_table.pos_q[earlier];
  assign next_pos     = u_replay.u_table.next_pos;
  assign next_valid_q = u_replay.next_valid_q;
  assign next_pos_q   = u_replay.next_pos_q;
  assign purge_ok     = u_replay.purge_ok;
  assign tab_pop      = u_replay.tab_pop;
  assign pop_prev     = u_replay.pop_prev;
  assign push_prev    = u_replay.push_prev;

endmodule
