// Every DLLP that dllp offers on dtx starts with the SDP token, from a start of zeros with the reset and every input free.
module dllp_sdp_token #(
  parameter logic [15:0] TOKEN = 16'hACF0  // F0 in dtx_data[7:0], AC in dtx_data[15:8]
) (
  input logic clk,
  input logic rst_n
);

  logic        dtx_valid;
  logic [63:0] dtx_data;

  dllp u_dllp (
    .clk       (clk),
    .rst_n     (rst_n),
    .dtx_valid (dtx_valid),
    .dtx_data  (dtx_data)
  );

  always @* if (dtx_valid) assert (dtx_data[15:0] == TOKEN);

endmodule
