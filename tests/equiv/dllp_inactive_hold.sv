// dllp stays in Inactive for at least four cycles, as the rx_check proof assumes.
module dllp_inactive_hold #(
  parameter int HOLD = 4  // cycles in Inactive, at least
) (
  input logic clk,
  input logic rst_n,
  input logic link_up_core
);

  logic [1:0] dl_state;

  dllp u_dllp (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_up_core (link_up_core),
    .dl_state     (dl_state)
  );

  // The first cycle is in reset, and the check starts after it.
  logic       armed = 1'b0;
  logic [4:0] inactive_cycles = 5'(HOLD);  // cycles in Inactive up to the last one

  always @(posedge clk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
    if (armed && inactive_cycles != 5'd0 && inactive_cycles < 5'(HOLD)) assert (dl_state == 2'd0);
    if (dl_state != 2'd0) inactive_cycles <= 5'd0;
    else if (inactive_cycles < 5'(HOLD)) inactive_cycles <= inactive_cycles + 5'd1;
  end

endmodule
