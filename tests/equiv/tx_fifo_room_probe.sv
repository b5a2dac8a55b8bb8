// The TX FIFO with its pointers, their copies and the flush state brought out.
module tx_fifo_room_probe (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       pclk,
  input  logic       pclk_rst_n,
  input  logic       dl_inactive,
  input  logic       mx_valid,
  input  logic       rd_en,
  output logic       fifo_room,
  output logic       fifo_low,
  output logic [1:0] rd_avail,
  output logic       rd_flush,
  output logic       wr_take,
  output logic       flushing,
  output logic [5:0] wr_count,
  output logic [5:0] rd_count,
  output logic [5:0] wr_gray,
  output logic [5:0] wr_copy_first,   // pclk side
  output logic [5:0] wr_copy,
  output logic [5:0] rd_gray,
  output logic [5:0] rd_gray_next,
  output logic [5:0] rd_copy_first,   // clk_core side
  output logic [5:0] rd_copy,
  output logic       flush_req,
  output logic       flush_first,     // pclk side
  output logic       ack_first,       // clk_core side
  output logic       flush_ack,
  output logic       flush_seen
);

  // The words themselves are left out, and the register files go with them.
  tx_fifo u_tx_fifo (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .scan_en        (1'b0),
    .dl_inactive    (dl_inactive),
    .mx_valid       (mx_valid),
    .mx_data        ('0),
    .mx_mark        ('0),
    .fifo_room      (fifo_room),
    .fifo_low       (fifo_low),
    .ev_tx_underrun (),
    .rd_en          (rd_en),
    .rd_avail       (rd_avail),
    .rd_data        (),
    .rd_mark        (),
    .rd_underrun    (1'b0),
    .rd_flush       (rd_flush)
  );

  assign wr_take       = u_tx_fifo.wr_take;
  assign flushing      = u_tx_fifo.flushing;
  assign wr_count      = u_tx_fifo.wr_count;
  assign rd_count      = u_tx_fifo.rd_count;
  assign wr_gray       = u_tx_fifo.wr_gray;
  assign wr_copy_first = u_tx_fifo.u_wr_ptr_sync.stage[0];
  assign wr_copy       = u_tx_fifo.wr_gray_sync;
  assign rd_gray       = u_tx_fifo.rd_gray;
  assign rd_gray_next  = u_tx_fifo.rd_gray_next;
  assign rd_copy_first = u_tx_fifo.u_rd_ptr_sync.stage[0];
  assign rd_copy       = u_tx_fifo.rd_gray_sync;
  assign flush_req     = u_tx_fifo.flush_req;
  assign flush_first   = u_tx_fifo.u_flush_sync.stage[0];
  assign ack_first     = u_tx_fifo.u_flush_ack_sync.stage[0];
  assign flush_ack     = u_tx_fifo.flush_ack;
  assign flush_seen    = u_tx_fifo.flush_seen;

endmodule
