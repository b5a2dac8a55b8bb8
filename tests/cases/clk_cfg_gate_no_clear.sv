// clk_cfg gate whose enable flop is never cleared, so its phase stays unknown from power-up.
module clk_cfg_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_mode,
  output logic cfg_enable,
  output logic clk_cfg
);

  always_ff @(posedge clk) begin
    cfg_enable <= ~cfg_enable;
  end

  clk_gate u_gate (
    .clk     (clk),
    .en      (cfg_enable),
    .test_en (scan_mode),
    .gclk    (clk_cfg)
  );

endmodule
