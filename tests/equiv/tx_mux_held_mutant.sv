// The held_data[132] mutant of tx_mux drives every output as tx_mux does, in every cycle from a start of zeros.
module tx_mux_held_mutant #(
  parameter bit TOKEN    = 1,  // every DLLP on dtx starts with the SDP token, as dllp_sdp_token proves
  parameter bit TAKE_REQ = 1   // tx_gen takes a DLLP only while one waits on dtx, as tx_gen_slot_take proves
) (
  input logic         clk,
  input logic         rst_n,
  input logic         dl_inactive,
  input logic         gen_valid,
  input logic [255:0] gen_data,
  input logic [15:0]  gen_kind,
  input logic [1:0]   gen_age,         // wait of a first row in tx_gen, any value
  input logic [7:0]   gen_lcov,
  input logic [7:0]   gen_crc,
  input logic [7:0]   gen_bad,
  input logic [8:0]   gen_row,
  input logic [7:0]   gen_skip,
  input logic [3:0]   gen_dllp,
  input logic [1:0]   gen_crc_end,
  input logic [63:0]  gen_crc_value,
  input logic         gen_slot_take,
  input logic         replay_active,
  input logic         rp_valid,
  input logic [255:0] rp_data,
  input logic [15:0]  rp_kind,
  input logic         dtx_valid,
  input logic [63:0]  dtx_data,
  input logic         dtx_urgent,
  input logic         dtx_fc_due,
  input logic         fifo_room,
  input logic         fifo_low
);

  // The mutated copy is tests/cases/tx_mux_held_mutant.sv. It is rtl/tx_mux.sv
  // renamed, with the held_data flop renamed held_data_q and every read of
  // held_data taking held_data_q with bit 132 forced to 1, as the mutant
  // check forces pin Q of that $dff bit. The script starts every register at
  // zero, as the mutant check does, and the reset is free from the first
  // cycle on.

  // BOTH COPIES
  logic         gold_gen_slot_req;
  logic         gold_gen_slot_room;
  logic         gold_gen_slot_strict;
  logic         gold_rp_slot_req;
  logic         gold_dtx_ready;
  logic         gold_mx_valid;
  logic [255:0] gold_mx_data;
  logic [19:0]  gold_mx_mark;
  logic         gold_rw_valid;
  logic [255:0] gold_rw_data;
  logic [15:0]  gold_rw_kind;
  logic [7:0]   gold_rw_bad;
  logic [7:0]   gold_rw_skip;
  logic [8:0]   gold_rw_row;
  logic         mutant_gen_slot_req;
  logic         mutant_gen_slot_room;
  logic         mutant_gen_slot_strict;
  logic         mutant_rp_slot_req;
  logic         mutant_dtx_ready;
  logic         mutant_mx_valid;
  logic [255:0] mutant_mx_data;
  logic [19:0]  mutant_mx_mark;
  logic         mutant_rw_valid;
  logic [255:0] mutant_rw_data;
  logic [15:0]  mutant_rw_kind;
  logic [7:0]   mutant_rw_bad;
  logic [7:0]   mutant_rw_skip;
  logic [8:0]   mutant_rw_row;

  tx_mux u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .dl_inactive     (dl_inactive),
    .gen_valid       (gen_valid),
    .gen_data        (gen_data),
    .gen_kind        (gen_kind),
    .gen_age         (gen_age),
    .gen_lcov        (gen_lcov),
    .gen_crc         (gen_crc),
    .gen_bad         (gen_bad),
    .gen_row         (gen_row),
    .gen_skip        (gen_skip),
    .gen_dllp        (gen_dllp),
    .gen_crc_end     (gen_crc_end),
    .gen_crc_value   (gen_crc_value),
    .gen_slot_req    (gold_gen_slot_req),
    .gen_slot_room   (gold_gen_slot_room),
    .gen_slot_strict (gold_gen_slot_strict),
    .gen_slot_take   (gen_slot_take),
    .replay_active   (replay_active),
    .rp_valid        (rp_valid),
    .rp_data         (rp_data),
    .rp_kind         (rp_kind),
    .rp_slot_req     (gold_rp_slot_req),
    .dtx_valid       (dtx_valid),
    .dtx_data        (dtx_data),
    .dtx_urgent      (dtx_urgent),
    .dtx_fc_due      (dtx_fc_due),
    .dtx_ready       (gold_dtx_ready),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .mx_valid        (gold_mx_valid),
    .mx_data         (gold_mx_data),
    .mx_mark         (gold_mx_mark),
    .rw_valid        (gold_rw_valid),
    .rw_data         (gold_rw_data),
    .rw_kind         (gold_rw_kind),
    .rw_bad          (gold_rw_bad),
    .rw_skip         (gold_rw_skip),
    .rw_row          (gold_rw_row)
  );

  tx_mux_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .dl_inactive     (dl_inactive),
    .gen_valid       (gen_valid),
    .gen_data        (gen_data),
    .gen_kind        (gen_kind),
    .gen_age         (gen_age),
    .gen_lcov        (gen_lcov),
    .gen_crc         (gen_crc),
    .gen_bad         (gen_bad),
    .gen_row         (gen_row),
    .gen_skip        (gen_skip),
    .gen_dllp        (gen_dllp),
    .gen_crc_end     (gen_crc_end),
    .gen_crc_value   (gen_crc_value),
    .gen_slot_req    (mutant_gen_slot_req),
    .gen_slot_room   (mutant_gen_slot_room),
    .gen_slot_strict (mutant_gen_slot_strict),
    .gen_slot_take   (gen_slot_take),
    .replay_active   (replay_active),
    .rp_valid        (rp_valid),
    .rp_data         (rp_data),
    .rp_kind         (rp_kind),
    .rp_slot_req     (mutant_rp_slot_req),
    .dtx_valid       (dtx_valid),
    .dtx_data        (dtx_data),
    .dtx_urgent      (dtx_urgent),
    .dtx_fc_due      (dtx_fc_due),
    .dtx_ready       (mutant_dtx_ready),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .mx_valid        (mutant_mx_valid),
    .mx_data         (mutant_mx_data),
    .mx_mark         (mutant_mx_mark),
    .rw_valid        (mutant_rw_valid),
    .rw_data         (mutant_rw_data),
    .rw_kind         (mutant_rw_kind),
    .rw_bad          (mutant_rw_bad),
    .rw_skip         (mutant_rw_skip),
    .rw_row          (mutant_rw_row)
  );

  // DLLP AND TX_GEN FACTS
  always @* begin
    if (TOKEN && dtx_valid) assume (dtx_data[15:0] == 16'hACF0);
    if (TAKE_REQ && gen_slot_take) assume (dtx_valid);
  end

  // CLAIM
  always @* begin
    assert (gold_gen_slot_req == mutant_gen_slot_req);
    assert (gold_gen_slot_room == mutant_gen_slot_room);
    assert (gold_gen_slot_strict == mutant_gen_slot_strict);
    assert (gold_rp_slot_req == mutant_rp_slot_req);
    assert (gold_dtx_ready == mutant_dtx_ready);
    assert (gold_mx_valid == mutant_mx_valid);
    assert (gold_mx_data == mutant_mx_data);
    assert (gold_mx_mark == mutant_mx_mark);
    assert (gold_rw_valid == mutant_rw_valid);
    assert (gold_rw_data == mutant_rw_data);
    assert (gold_rw_kind == mutant_rw_kind);
    assert (gold_rw_bad == mutant_rw_bad);
    assert (gold_rw_skip == mutant_rw_skip);
    assert (gold_rw_row == mutant_rw_row);
  end

endmodule
