// tx_gen beside its roll_offset mutant on the same inputs, with the run stage outputs, the state and the outputs of both compared.
module tx_gen_roll_offset_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_tx_valid,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_start,
  input  logic [5:0]   fab_tx_start_dw,
  input  logic [1:0]   fab_tx_end,
  input  logic [5:0]   fab_tx_end_dw,
  input  logic [1:0]   fab_tx_end_bad,
  input  logic [1:0]   dl_state,
  input  logic         replay_busy,
  input  logic         rb_room,
  input  logic         fifo_room,
  input  logic         fifo_low,
  input  logic         fifo_short,
  input  logic         slot_req,
  input  logic         slot_room,
  input  logic         slot_strict,

  // COMPARISON
  output logic         same_cuts,     // run stage outputs and LCRC results, cut in both
  output logic         same_state,    // every register and latch but roll_offset
  output logic         same_outputs,

  // RUN STAGE OUTPUT
  output logic         run_load,
  output logic [87:0]  a_length,
  output logic [15:0]  a_kind,
  output logic [7:0]   a_crc,
  output logic [7:0]   a_mask,
  output logic [2:0]   a_first,
  output logic [3:0]   a_count,
  output logic         a_null,
  output logic         a_cut,
  output logic         a_single,
  output logic         a_ends_row,
  output logic         a_open,

  // RUN RECORD AND ROW STAGE
  output logic         run_valid,
  output logic         run_ready,
  output logic [15:0]  run_kind,
  output logic [7:0]   run_mask,
  output logic         run_null,
  output logic         roll_pend,
  output logic         roll_offset,
  output logic         roll_offset_mutant
);

  logic dl_inactive;

  assign dl_inactive = dl_state == 2'd0;

  // TX_GEN AND MUTANT
  logic         gold_fab_tx_ready;
  logic         gold_gen_busy;
  logic         gold_gen_valid;
  logic [255:0] gold_gen_data;
  logic [15:0]  gold_gen_kind;
  logic [7:0]   gold_gen_lcov;
  logic [7:0]   gold_gen_crc;
  logic [7:0]   gold_gen_bad;
  logic [8:0]   gold_gen_row;
  logic [7:0]   gold_gen_skip;
  logic [3:0]   gold_gen_dllp;
  logic         gold_slot_take;
  logic [1:0]   gold_gen_crc_end;
  logic [63:0]  gold_gen_crc_value;
  logic [11:0]  gold_st_next_tx_seq;
  logic [1:0]   gold_ev_tx_nullified;
  logic         mutant_fab_tx_ready;
  logic         mutant_gen_busy;
  logic         mutant_gen_valid;
  logic [255:0] mutant_gen_data;
  logic [15:0]  mutant_gen_kind;
  logic [7:0]   mutant_gen_lcov;
  logic [7:0]   mutant_gen_crc;
  logic [7:0]   mutant_gen_bad;
  logic [8:0]   mutant_gen_row;
  logic [7:0]   mutant_gen_skip;
  logic [3:0]   mutant_gen_dllp;
  logic         mutant_slot_take;
  logic [1:0]   mutant_gen_crc_end;
  logic [63:0]  mutant_gen_crc_value;
  logic [11:0]  mutant_st_next_tx_seq;
  logic [1:0]   mutant_ev_tx_nullified;

  tx_gen u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (gold_fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_start    (fab_tx_start),
    .fab_tx_start_dw (fab_tx_start_dw),
    .fab_tx_end      (fab_tx_end),
    .fab_tx_end_dw   (fab_tx_end_dw),
    .fab_tx_end_bad  (fab_tx_end_bad),
    .dl_state        (dl_state),
    .dl_inactive     (dl_inactive),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .slot_take       (gold_slot_take),
    .gen_busy        (gold_gen_busy),
    .gen_valid       (gold_gen_valid),
    .gen_data        (gold_gen_data),
    .gen_kind        (gold_gen_kind),
    .gen_lcov        (gold_gen_lcov),
    .gen_crc         (gold_gen_crc),
    .gen_bad         (gold_gen_bad),
    .gen_row         (gold_gen_row),
    .gen_skip        (gold_gen_skip),
    .gen_dllp        (gold_gen_dllp),
    .gen_crc_end     (gold_gen_crc_end),
    .gen_crc_value   (gold_gen_crc_value),
    .st_next_tx_seq  (gold_st_next_tx_seq),
    .ev_tx_nullified (gold_ev_tx_nullified)
  );

  tx_gen_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (mutant_fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_start    (fab_tx_start),
    .fab_tx_start_dw (fab_tx_start_dw),
    .fab_tx_end      (fab_tx_end),
    .fab_tx_end_dw   (fab_tx_end_dw),
    .fab_tx_end_bad  (fab_tx_end_bad),
    .dl_state        (dl_state),
    .dl_inactive     (dl_inactive),
    .replay_busy     (replay_busy),
    .rb_room         (rb_room),
    .fifo_room       (fifo_room),
    .fifo_low        (fifo_low),
    .fifo_short      (fifo_short),
    .slot_req        (slot_req),
    .slot_room       (slot_room),
    .slot_strict     (slot_strict),
    .slot_take       (mutant_slot_take),
    .gen_busy        (mutant_gen_busy),
    .gen_valid       (mutant_gen_valid),
    .gen_data        (mutant_gen_data),
    .gen_kind        (mutant_gen_kind),
    .gen_lcov        (mutant_gen_lcov),
    .gen_crc         (mutant_gen_crc),
    .gen_bad         (mutant_gen_bad),
    .gen_row         (mutant_gen_row),
    .gen_skip        (mutant_gen_skip),
    .gen_dllp        (mutant_gen_dllp),
    .gen_crc_end     (mutant_gen_crc_end),
    .gen_crc_value   (mutant_gen_crc_value),
    .st_next_tx_seq  (mutant_st_next_tx_seq),
    .ev_tx_nullified (mutant_ev_tx_nullified)
  );

  `define SAME(name) (u_gold.name == u_mutant.name)

  // OUTPUTS
  assign same_outputs = gold_fab_tx_ready == mutant_fab_tx_ready &&
                        gold_gen_busy == mutant_gen_busy &&
                        gold_gen_valid == mutant_gen_valid &&
                        gold_gen_data == mutant_gen_data &&
                        gold_gen_kind == mutant_gen_kind &&
                        gold_gen_lcov == mutant_gen_lcov &&
                        gold_gen_crc == mutant_gen_crc &&
                        gold_gen_bad == mutant_gen_bad &&
                        gold_gen_row == mutant_gen_row &&
                        gold_gen_skip == mutant_gen_skip &&
                        gold_gen_dllp == mutant_gen_dllp &&
                        gold_slot_take == mutant_slot_take &&
                        gold_gen_crc_end == mutant_gen_crc_end &&
                        gold_gen_crc_value == mutant_gen_crc_value &&
                        gold_st_next_tx_seq == mutant_st_next_tx_seq &&
                        gold_ev_tx_nullified == mutant_ev_tx_nullified;

  // CUTS
  // The script cuts these wires in both copies, and the harness ties them.
  // None of them depends on roll_offset.
  assign same_cuts = `SAME(a_valid) && `SAME(a_data) && `SAME(a_flags) && `SAME(a_mask) &&
                     `SAME(a_first) && `SAME(a_count) && `SAME(a_null) && `SAME(a_cut) &&
                     `SAME(a_alone) && `SAME(a_single) && `SAME(a_starts) && `SAME(a_ends_row) &&
                     `SAME(a_open) && `SAME(u_lcrc.crc_low) && `SAME(u_lcrc.crc_high) &&
                     `SAME(ent_data) && `SAME(emit_data) && `SAME(emit_kind) && `SAME(emit_lcov) &&
                     `SAME(emit_crc) && `SAME(emit_bad) && `SAME(emit_skip) && `SAME(emit_row);

  // STATE
  logic same_input;
  logic same_run;
  logic same_row;
  logic same_stages;
  logic same_gates;

  assign same_input = `SAME(ent_valid) && `SAME(wr_sel) && `SAME(rd_sel) && `SAME(cons) &&
                      `SAME(fab_open) && `SAME(fab_tx_ready) && `SAME(ent_data) && `SAME(ent_start) &&
                      `SAME(ent_start_dw) && `SAME(ent_end) && `SAME(ent_end_dw) && `SAME(ent_bad) &&
                      `SAME(ent_smask) && `SAME(ent_emask) && `SAME(ent_bmask) && `SAME(ent_tlp);

  assign same_run = `SAME(nts) && `SAME(nts_lag) && `SAME(carry_open) &&
                    `SAME(carry_rem) && `SAME(carry_lcov) && `SAME(run_valid) && `SAME(run_data) &&
                    `SAME(run_flags) && `SAME(run_mask) && `SAME(run_first) && `SAME(run_count) &&
                    `SAME(run_null) && `SAME(run_cut) && `SAME(run_alone) && `SAME(run_single) &&
                    `SAME(run_starts) && `SAME(run_ends_row) && `SAME(run_open) && `SAME(run_late);

  assign same_row = `SAME(row_data) && `SAME(row_kind) && `SAME(row_lcov) && `SAME(row_crc) &&
                    `SAME(row_bad) && `SAME(row_skip) && `SAME(pos) && `SAME(sent) && `SAME(row) &&
                    `SAME(open) && `SAME(row_start) && `SAME(row_dllp) && `SAME(row_tail) && `SAME(carry_words) &&
                    `SAME(slot_seen) && `SAME(roll_pos) && `SAME(roll_pend) && `SAME(run_ready);

  assign same_stages = `SAME(em_valid) && `SAME(em_data) && `SAME(em_kind) && `SAME(em_lcov) &&
                       `SAME(em_crc) && `SAME(em_bad) && `SAME(em_skip) && `SAME(em_row) &&
                       `SAME(em_dllp) && `SAME(em_first) && `SAME(ev_tx_nullified) &&
                       `SAME(d1_valid) && `SAME(d1_data) && `SAME(d1_kind) && `SAME(d1_lcov) &&
                       `SAME(d1_crc) && `SAME(d1_bad) && `SAME(d1_skip) && `SAME(d1_row) &&
                       `SAME(d1_dllp) &&
                       `SAME(d2_valid) && `SAME(d2_data) && `SAME(d2_kind) && `SAME(d2_lcov) &&
                       `SAME(d2_crc) && `SAME(d2_bad) && `SAME(d2_skip) && `SAME(d2_row) &&
                       `SAME(d2_dllp) &&
                       `SAME(lcrc_valid) && `SAME(gen_crc_end) && `SAME(gen_crc_value) &&
                       `SAME(u_lcrc.carry_open) && `SAME(u_lcrc.s1_valid) &&
                       `SAME(u_lcrc.s1_end_low) && `SAME(u_lcrc.s1_end_high);

  // clock gate latches
  assign same_gates = `SAME(g_entry[0].u_gate.u_icg.enable) && `SAME(g_entry[1].u_gate.u_icg.enable) &&
                      `SAME(g_entry[2].u_gate.u_icg.enable) &&
                      `SAME(g_row_dw[0].u_gate.u_icg.enable) && `SAME(g_row_dw[1].u_gate.u_icg.enable) &&
                      `SAME(g_row_dw[2].u_gate.u_icg.enable) && `SAME(g_row_dw[3].u_gate.u_icg.enable) &&
                      `SAME(g_row_dw[4].u_gate.u_icg.enable) && `SAME(g_row_dw[5].u_gate.u_icg.enable) &&
                      `SAME(g_row_dw[6].u_gate.u_icg.enable) && `SAME(g_row_dw[7].u_gate.u_icg.enable) &&
                      `SAME(u_run_gate.u_icg.enable) && `SAME(u_em_gate.u_icg.enable) &&
                      `SAME(u_d1_gate.u_icg.enable) && `SAME(u_d2_gate.u_icg.enable) &&
                      `SAME(u_lcrc.u_gate_s1.u_icg.enable) && `SAME(u_lcrc.u_gate_s2.u_icg.enable);

  assign same_state = same_input && same_run && same_row && same_stages && same_gates;

  `undef SAME

  // TX_GEN SIGNALS FOR THE RULES
  // Only bits 14:4 of a DW are read as an STP length, so only they are brought out.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      a_length[11*q +: 11] = u_gold.a_data[q][14:4];
      a_kind[2*q +: 2]     = u_gold.a_flags[q][1:0];
      a_crc[q]             = u_gold.a_flags[q][3];
      run_kind[2*q +: 2]   = u_gold.run_flags[q][1:0];
    end
  end

  assign run_load           = u_gold.run_load;
  assign a_mask             = u_gold.a_mask;
  assign a_first            = u_gold.a_first;
  assign a_count            = u_gold.a_count;
  assign a_null             = u_gold.a_null;
  assign a_cut              = u_gold.a_cut;
  assign a_single           = u_gold.a_single;
  assign a_ends_row         = u_gold.a_ends_row;
  assign a_open             = u_gold.a_open;
  assign run_valid          = u_gold.run_valid;
  assign run_ready          = u_gold.run_ready;
  assign run_mask           = u_gold.run_mask;
  assign run_null           = u_gold.run_null;
  assign roll_pend          = u_gold.roll_pend;
  assign roll_offset        = u_gold.roll_offset;
  assign roll_offset_mutant = u_mutant.roll_offset;

endmodule
