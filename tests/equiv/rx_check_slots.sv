// Two facts of rx_check that hide the LCRC slot and parsed-beat mutants.
module rx_check_slots #(
  parameter int INACTIVE_HOLD = 4,  // cycles that dllp stays in Inactive, at least
  parameter bit ANY_UPPER     = 0   // check every LCRC DW in DW 7, whatever its upper flag
) (
  input logic         rst_n,
  input logic [1:0]   dl_state,
  input logic         rxp_valid,
  input logic [255:0] rxp_data,
  input logic [7:0]   rxp_first,
  input logic [7:0]   rxp_last,
  input logic [7:0]   rxp_end,
  input logic [7:0]   rxp_edb,
  input logic         rxp_cut
);

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The first cycle is in reset, and the checks start after it.
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
  end

  // DL STATE
  // dllp leaves Inactive only after pipe_dl_down falls, which it holds for
  // REQUEST_HOLD = 8 cycles. Four are assumed here and proved on dllp by
  // dllp_inactive_hold.
  logic [2:0] inactive_cycles = 3'd4;  // samples in Inactive up to the last one

  always @(posedge clk) begin
    if (inactive_cycles != 3'd0 && inactive_cycles < 3'(INACTIVE_HOLD)) assume (dl_state == 2'd0);
    if (dl_state != 2'd0) inactive_cycles <= 3'd0;
    else if (inactive_cycles < 3'd4) inactive_cycles <= inactive_cycles + 3'd1;
  end

  logic [1:0]       rxc_end;
  logic [1:0]       rxc_ok;
  logic [1:0]       rxc_dup;
  logic [1:0]       rxc_ahead;
  logic [1:0]       rxc_lcrc_err;
  logic [1:0]       rxc_null;
  logic [11:0]      rxc_next_rcv_seq;
  logic             fab_rx_valid;
  logic [255:0]     fab_rx_data;
  logic [1:0]       fab_rx_start;
  logic [5:0]       fab_rx_start_dw;
  logic [1:0]       fab_rx_end;
  logic [5:0]       fab_rx_end_dw;
  logic [1:0]       fab_rx_end_bad;
  logic [1:0]       d2_check;
  logic [1:0][2:0]  d2_pos;
  logic [1:0]       d2_upper;
  logic [63:0]      crc_value;
  logic             q_valid;
  logic             q_parsed;
  logic             pend_valid;

  rx_check u_rx_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .dl_state         (dl_state),
    .rxp_valid        (rxp_valid),
    .rxp_data         (rxp_data),
    .rxp_first        (rxp_first),
    .rxp_last         (rxp_last),
    .rxp_end          (rxp_end),
    .rxp_edb          (rxp_edb),
    .rxp_cut          (rxp_cut),
    .rxc_end          (rxc_end),
    .rxc_ok           (rxc_ok),
    .rxc_dup          (rxc_dup),
    .rxc_ahead        (rxc_ahead),
    .rxc_lcrc_err     (rxc_lcrc_err),
    .rxc_null         (rxc_null),
    .rxc_next_rcv_seq (rxc_next_rcv_seq),
    .fab_rx_valid     (fab_rx_valid),
    .fab_rx_data      (fab_rx_data),
    .fab_rx_start     (fab_rx_start),
    .fab_rx_start_dw  (fab_rx_start_dw),
    .fab_rx_end       (fab_rx_end),
    .fab_rx_end_dw    (fab_rx_end_dw),
    .fab_rx_end_bad   (fab_rx_end_bad),
    .d2_check         (d2_check),
    .d2_pos           (d2_pos),
    .d2_upper         (d2_upper),
    .crc_value        (crc_value),
    .q_valid          (q_valid),
    .q_parsed         (q_parsed),
    .pend_valid       (pend_valid)
  );

  // LCRC SLOT
  // An LCRC DW in DW 7 with no other coverage end below it has both engine
  // slots equal, so the upper flag of that check does not matter.
  always @* begin
    for (int j = 0; j < 2; j++) begin
      if (armed && d2_check[j] && d2_pos[j] == 3'd7 && (ANY_UPPER || !d2_upper[j])) assert (crc_value[31:0] == crc_value[63:32]);
    end
  end

  // PARSED BEAT
  // A beat that is only a kill reaches the report stage while no deferred
  // report waits, so q_parsed never decides pend_resolve.
  always @* if (armed && q_valid && !q_parsed) assert (!pend_valid);

endmodule
