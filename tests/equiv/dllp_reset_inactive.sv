// dllp is in Inactive in every cycle after one with its reset low.
module dllp_reset_inactive #(
  parameter bit SAME_CYCLE = 0  // claim Inactive in the reset cycle itself, for a failing case
) (
  input logic clk,
  input logic rst_n,
  input logic link_up_core
);

  logic dl_inactive;

  dllp u_dllp (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_up_core (link_up_core),
    .dl_inactive  (dl_inactive)
  );

  // The start state is free, and so is every input.
  logic armed      = 1'b0;
  logic reset_last = 1'b0;

  always @(posedge clk) begin
    armed      <= 1'b1;
    reset_last <= !rst_n;
    if (reset_last || (SAME_CYCLE && armed && !rst_n)) assert (dl_inactive);
  end

endmodule
