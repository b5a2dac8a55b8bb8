// tx_gen with its input registers and the run that its run stage forms brought out.
module tx_gen_runs_probe (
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

  // INPUT REGISTERS
  output logic [2:0]              ent_valid,
  output logic [2:0][87:0]        ent_length,
  output logic [2:0][1:0]         ent_start,
  output logic [2:0][5:0]         ent_start_dw,
  output logic [2:0][1:0]         ent_end,
  output logic [2:0][5:0]         ent_end_dw,
  output logic [2:0][1:0]         ent_bad,
  output logic [2:0][7:0]         ent_smask,
  output logic [2:0][7:0]         ent_emask,
  output logic [2:0][7:0]         ent_bmask,
  output logic [2:0][7:0]         ent_tlp,
  output logic [1:0]              rd_sel,
  output logic [1:0]              wr_sel,
  output logic [3:0]              cons,
  output logic                    fab_open,
  output logic                    fab_open_next,

  // RUN STAGE OUTPUT
  output logic                    run_load,
  output logic [87:0]             a_length,
  output logic [15:0]             a_kind,
  output logic [7:0]              a_crc,
  output logic [7:0]              a_mask,
  output logic [2:0]              a_first,
  output logic [3:0]              a_count,
  output logic                    a_null,
  output logic                    a_cut,
  output logic                    a_single,
  output logic                    a_ends_row,
  output logic                    a_open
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

  for (genvar e = 0; e < 3; e++) begin : g_entry
    assign ent_length[e] = lengths(u_tx_gen.ent_data[e]);
  end

  assign ent_valid     = u_tx_gen.ent_valid;
  assign ent_start     = u_tx_gen.ent_start;
  assign ent_start_dw  = u_tx_gen.ent_start_dw;
  assign ent_end       = u_tx_gen.ent_end;
  assign ent_end_dw    = u_tx_gen.ent_end_dw;
  assign ent_bad       = u_tx_gen.ent_bad;
  assign ent_smask     = u_tx_gen.ent_smask;
  assign ent_emask     = u_tx_gen.ent_emask;
  assign ent_bmask     = u_tx_gen.ent_bmask;
  assign ent_tlp       = u_tx_gen.ent_tlp;
  assign rd_sel        = u_tx_gen.rd_sel;
  assign wr_sel        = u_tx_gen.wr_sel;
  assign cons          = u_tx_gen.cons;
  assign fab_open      = u_tx_gen.fab_open;
  assign fab_open_next = u_tx_gen.fab_open_next;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      a_kind[2*q +: 2] = u_tx_gen.a_flags[q][1:0];
      a_crc[q]         = u_tx_gen.a_flags[q][3];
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

endmodule
