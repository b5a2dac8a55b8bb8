// The RX FIFO behind its two reset synchronizers, with its pointers and their copies brought out.
module rx_fifo_probe (
  input  logic       pclk,
  input  logic       clk_core,
  input  logic       link_rst_n,
  input  logic       wr_en,
  output logic       wr_full,
  output logic       pclk_rst_first,
  output logic       pclk_rst_n,
  output logic       core_rst_first,
  output logic       core_rst_n,
  output logic [5:0] write_ptr,
  output logic [5:0] write_gray,
  output logic [5:0] read_ptr,
  output logic [5:0] read_gray,
  output logic [5:0] write_copy_first,  // clk_core side
  output logic [5:0] write_copy,
  output logic [5:0] read_copy_first,   // pclk side
  output logic [5:0] read_copy,
  output logic       read_en
);

  sync_rst u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (link_rst_n),
    .rst_n_out (core_rst_n)
  );

  sync_rst u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (link_rst_n),
    .rst_n_out (pclk_rst_n)
  );

  // rx_parse holds rd_stall at 0 with SLOTS = 2 (rx_parse_no_stall).
  rx_fifo u_rx_fifo (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .wr_en      (wr_en),
    .wr_data    ('0),
    .wr_full    (wr_full),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .rd_stall   (1'b0),
    .rd_valid   (),
    .rd_data    ()
  );

  assign pclk_rst_first   = u_rst_pclk.stage[0];
  assign core_rst_first   = u_rst_core.stage[0];
  assign write_ptr        = u_rx_fifo.write_ptr;
  assign write_gray       = u_rx_fifo.write_gray;
  assign read_ptr         = u_rx_fifo.read_ptr;
  assign read_gray        = u_rx_fifo.read_gray;
  assign write_copy_first = u_rx_fifo.u_sync_write.stage[0];
  assign write_copy       = u_rx_fifo.write_gray_r;
  assign read_copy_first  = u_rx_fifo.u_sync_read.stage[0];
  assign read_copy        = u_rx_fifo.read_gray_w;
  assign read_en          = u_rx_fifo.read_en;

endmodule
