// The underrun crossing of the TX FIFO behind its two reset synchronizers, with the flops of the crossing brought out.
module tx_fifo_underrun_probe (
  input  logic pclk,
  input  logic clk_core,
  input  logic link_rst_n,
  input  logic rd_underrun,
  output logic pclk_rst_n,
  output logic core_rst_n,
  output logic toggle,
  output logic toggle_first,  // clk_core side
  output logic ev_tx_underrun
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

  // No words move, so the FIFO itself stays empty.
  tx_fifo u_tx_fifo (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .scan_en        (1'b0),
    .dl_inactive    (1'b0),
    .mx_valid       (1'b0),
    .mx_data        ('0),
    .mx_mark        ('0),
    .fifo_room      (),
    .fifo_low       (),
    .ev_tx_underrun (ev_tx_underrun),
    .rd_en          (1'b0),
    .rd_avail       (),
    .rd_data        (),
    .rd_mark        (),
    .rd_underrun    (rd_underrun),
    .rd_flush       ()
  );

  assign toggle       = u_tx_fifo.underrun_toggle;
  assign toggle_first = u_tx_fifo.u_underrun_sync.stage[0];

endmodule
