// Divide-by-2 of clk_core as a clock gate open on every other cycle.
module clk_cfg_gate (
  input  logic clk,             // clk_core tree
  input  logic rst_n,           // synchronized core reset
  input  logic scan_mode,
  output logic cfg_enable,      // clk_cfg rises at the next clk edge
  output logic clk_cfg
);

  // PHASE
  // The enable is cleared on the first cycle of a core reset and then runs on,
  // so clk_cfg keeps running through every reset with a known phase. The
  // clear sits in the else arm so that a four-state simulation from an unknown
  // start settles too.
  logic rst_n_previous;
  logic reset_first;

  assign reset_first = rst_n_previous & ~rst_n;

  always_ff @(posedge clk) begin
    rst_n_previous <= rst_n;
    if (!reset_first) begin
      cfg_enable <= ~cfg_enable;
    end else begin
      cfg_enable <= 1'b0;
    end
  end

  // GATE
  clk_gate u_gate (
    .clk     (clk),
    .en      (cfg_enable),
    .test_en (scan_mode),
    .gclk    (clk_cfg)
  );

endmodule
