// rx_parse never stalls the RX FIFO with two TLP slots.
module rx_parse_no_stall (
  input logic         rst_n,
  input logic         rd_valid,
  input logic [275:0] rd_data
);

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The first cycle is in reset, and the check starts after it.
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
  end

  logic rd_stall;

  rx_parse u_rx_parse (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_stall        (rd_stall),
    .rxp_valid       (),
    .rxp_data        (),
    .rxp_first       (),
    .rxp_last        (),
    .rxp_end         (),
    .rxp_edb         (),
    .rxp_cut         (),
    .rxp_dllp_valid  (),
    .rxp_dllp_data   (),
    .rxp_bad_dllp    (),
    .rxp_framing_err ()
  );

  always @* if (armed) assert (!rd_stall);

endmodule
