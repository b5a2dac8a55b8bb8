// tx_mux writes each tx_gen row to the TX FIFO as it is, DLLPs aside, and nothing inside an open packet.
module tx_mux_merge #(
  parameter bit IDLE_START = 1,  // replay starts only while gen_busy is low
  parameter bit IDLE_CLOSED = 1  // tx_gen is idle only with no packet open
) (
  input logic         clk,
  input logic         rst_n,
  input logic         dl_inactive,
  input logic         gen_busy,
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
  input logic         gen_slot_take,
  input logic [1:0]   gen_crc_end,
  input logic [63:0]  gen_crc_value,
  input logic         replay_busy,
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

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  // The first cycle is in reset, and the checks start after it.
  logic armed = 1'b0;

  always @(posedge clk) armed <= 1'b1;

  always @* if (!armed) assume (!rst_n);

  // TX_MUX
  logic         dtx_ready;
  logic         gen_slot_room;
  logic         mx_valid;
  logic [255:0] mx_data;
  logic [19:0]  mx_mark;
  logic [15:0]  norm_kind;     // mark kinds read as pipe_tx reads them (OPEN MARKS)

  tx_mux u_tx_mux (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_inactive   (dl_inactive),
    .gen_valid     (gen_valid),
    .gen_data      (gen_data),
    .gen_kind      (gen_kind),
    .gen_age       (gen_age),
    .gen_lcov      (gen_lcov),
    .gen_crc       (gen_crc),
    .gen_bad       (gen_bad),
    .gen_row       (gen_row),
    .gen_skip      (gen_skip),
    .gen_dllp      (gen_dllp),
    .gen_crc_end   (gen_crc_end),
    .gen_crc_value (gen_crc_value),
    .gen_slot_req  (),
    .gen_slot_room (gen_slot_room),
    .gen_slot_strict (),
    .gen_slot_take (gen_slot_take),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_slot_req   (),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
    .dtx_fc_due    (dtx_fc_due),
    .dtx_ready     (dtx_ready),
    .fifo_room     (fifo_room),
    .fifo_low      (fifo_low),
    .mx_valid      (mx_valid),
    .mx_data       (mx_data),
    .mx_mark       (mx_mark),
    .rw_valid      (),
    .rw_data       (),
    .rw_kind       (),
    .rw_bad        (),
    .rw_skip       (),
    .rw_row        ()
  );

  // STREAM STATE
  // A packet stays open after a row whose DW 7 is a start or middle DW,
  // since a packet boundary lies in front of every free DW. A reset or
  // Inactive flushes the FIFO and starts a new stream.
  logic gen_open_seen = 1'b0;
  logic rp_open_seen  = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      gen_open_seen <= 1'b0;
      rp_open_seen  <= 1'b0;
    end else begin
      if (gen_valid) gen_open_seen <= gen_kind[15:14] == KIND_START || gen_kind[15:14] == KIND_MIDDLE;
      if (rp_valid) rp_open_seen <= rp_kind[15:14] == KIND_START || rp_kind[15:14] == KIND_MIDDLE;
    end
  end

  // HISTORY
  logic was_clear  = 1'b0;  // reset or Inactive in the last cycle
  logic was_active = 1'b0;  // replay_active in the last cycle
  logic was_held   = 1'b0;  // replay_busy high and gen_busy low in the last cycle

  always @(posedge clk) begin
    was_clear  <= !rst_n || dl_inactive;
    was_active <= replay_active;
    was_held   <= replay_busy && !gen_busy;
  end

  // HELD DLLPS
  // The DLLPs that tx_gen takes into its holes, in the order taken, as
  // {full, data}: a DLLP that tx_mux places itself in the cycle of the take
  // leaves the entry empty. A row pops one entry for each pair that gen_dllp
  // marks, in DW order.
  localparam int HELD = 4;

  logic [64:0] model [HELD];
  logic [2:0]  model_count = '0;
  logic [2:0]  model_pops;
  logic [2:0]  model_kept;   // entries left after the pops
  logic        placed_now;   // a DLLP from dtx goes into this word

  initial for (int i = 0; i < HELD; i++) model[i] = '0;

  always_comb begin
    model_pops = '0;
    for (int p = 0; p < 4; p++) begin
      if (gen_valid && gen_dllp[p]) model_pops = model_pops + 3'd1;
    end
    model_kept = model_count - model_pops;
  end

  always @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      model_count <= '0;
    end else begin
      for (int i = 0; i < HELD; i++) begin
        if (gen_slot_take && 3'(i) == model_kept) begin
          model[i] <= {!placed_now, dtx_data};
        end else if (i + int'(model_pops) < HELD) begin
          model[i] <= model[i + int'(model_pops)];
        end else begin
          model[i] <= '0;
        end
      end
      model_count <= model_kept + {2'b00, gen_slot_take};
    end
  end

  // TX_GEN AND REPLAY FACTS
  // tx_gen_replay_hold proves the first three on tx_gen, with the fabric
  // keeping to its framing, and replay_start_idle the rest on replay with
  // every input free. tx_gen_dllp_holes proves the rest on tx_gen: a DLLP
  // is taken only for a waiting DLLP with room in tx_mux and no replay, and
  // each one taken is marked once, on a pair of two free DWs of a row that
  // reaches tx_mux after the take.
  always @* if (armed) begin
    assume (!gen_valid || gen_busy);
    assume (!was_held || !gen_busy);
    if (IDLE_CLOSED) assume (gen_busy || !gen_open_seen);
    if (gen_slot_take) assume (dtx_valid && gen_slot_room && !replay_busy);
    if (gen_valid) assume (model_pops <= model_count);
    for (int p = 0; p < 4; p++) begin
      if (gen_valid && gen_dllp[p]) assume (gen_kind[4*p +: 4] == 4'd0);
    end

    assume (!rp_valid || replay_active);
    assume (!replay_active || replay_busy);
    assume (!was_clear || !replay_active);
    if (IDLE_START) assume (!replay_active || was_active || was_held);
  end

  // WORD CHECKS
  // A source DW that is not free is written with its kind and, but for an
  // inserted LCRC, its data. A free DW is written free and zero, or holds
  // one half of a DLLP in an even pair whose two DWs the source left free:
  // the DLLP that dtx_ready takes, or a held one in a pair that gen_dllp
  // marks.
  logic             src_valid;
  logic [7:0][31:0] src_data;
  logic [15:0]      src_kind;
  logic [7:0]       src_crc;
  logic [7:0][31:0] out_data;
  logic [7:0][31:0] dllp_dw;
  logic             one_dllp;

  assign src_valid = gen_valid || rp_valid;
  assign src_data  = gen_valid ? gen_data : rp_data;
  assign src_kind  = !src_valid ? '0 : gen_valid ? gen_kind : rp_kind;
  assign src_crc   = gen_valid ? gen_crc : '0;
  assign out_data  = mx_data;
  assign dllp_dw   = {4{dtx_data}};

  logic [3:0]       dllp_pair;  // pairs that the DLLP from dtx took
  logic [3:0]       held_pair;  // pairs of held DLLPs
  logic [64:0]      held_dw [4];  // the entry that each held pair takes

  always_comb begin
    logic [2:0] k;

    k = '0;
    for (int p = 0; p < 4; p++) begin
      held_pair[p] = gen_valid && gen_dllp[p];
      held_dw[p]   = model[k[1:0]];
      if (held_pair[p]) k = k + 3'd1;
      dllp_pair[p] = norm_kind[4*p +: 4] == {KIND_LAST, KIND_START} && src_kind[4*p +: 4] == 4'd0 && !held_pair[p];
    end
    placed_now = dllp_pair != 4'd0;
    one_dllp   = $onehot0(dllp_pair) && (dtx_ready || !placed_now);
  end

  // OPEN MARKS
  // The form that pipe_tx_stream and pipe_tx_open_rem take for bits 19:16,
  // the last start DW of a word that does not end its last packet. The open
  // STP that the DW field names carries the wait of its tx_gen row as its
  // kind (start for none, free for one, middle for two or more), so the
  // kinds are read here as pipe_tx reads them, and that kind is checked on
  // its own.
  logic        word_open_new;
  logic [2:0]  word_open_dw;

  always_comb begin
    norm_kind = mx_mark[15:0];
    for (int q = 0; q < 8; q++) begin
      if (mx_mark[19] && mx_mark[18:16] == 3'(q) && mx_mark[2*q +: 2] != KIND_LAST) norm_kind[2*q +: 2] = KIND_START;
    end
  end

  always_comb begin
    word_open_new = 1'b0;
    word_open_dw  = '0;
    for (int q = 0; q < 8; q++) begin
      if (norm_kind[2*q +: 2] == KIND_START) begin
        word_open_new = 1'b1;
        word_open_dw  = 3'(q);
      end
      if (norm_kind[2*q +: 2] == KIND_LAST) word_open_new = 1'b0;
    end
  end

  always @* if (armed) begin
    assert (!(gen_valid && rp_valid));
    assert (!dtx_ready || dtx_valid);
    assert (one_dllp);
    assert (dtx_ready == (placed_now || gen_slot_take));
    assert (model_count <= 3'(HELD));
    assert (mx_valid == (src_kind != 16'd0 || placed_now || (held_pair & {held_dw[3][64], held_dw[2][64],
                                                                          held_dw[1][64], held_dw[0][64]}) != 4'd0));
    assert (mx_mark[19] == word_open_new);
    if (word_open_new) assert (mx_mark[18:16] == word_open_dw);
    for (int q = 0; q < 8; q++) begin
      if (mx_mark[19] && mx_mark[18:16] == 3'(q))
        assert (mx_mark[2*q +: 2] == ((gen_valid && gen_age == 2'd1) ? KIND_FREE :
                                      (gen_valid && gen_age >= 2'd2) ? KIND_MIDDLE : KIND_START));
    end

    // Inside an open tx_gen packet only tx_gen rows are written, and a
    // DLLP beat of its own needs the replay stream closed as well.
    if (mx_valid && !gen_valid) assert (!gen_open_seen);
    if (mx_valid && !src_valid) assert (!(replay_active && rp_open_seen));
  end

  always @* begin
    for (int q = 0; q < 8; q++) begin
      if (armed && src_kind[2*q +: 2] != KIND_FREE) begin
        assert (norm_kind[2*q +: 2] == src_kind[2*q +: 2]);
        if (!src_crc[q]) assert (out_data[q] == src_data[q]);
      end else if (armed && norm_kind[2*q +: 2] == KIND_FREE) begin
        assert (out_data[q] == 32'd0);
        if (held_pair[q/2]) assert (!held_dw[q/2][64]);
      end else if (armed) begin
        assert (src_kind[4*(q/2) +: 4] == 4'd0);
        assert (norm_kind[4*(q/2) +: 4] == {KIND_LAST, KIND_START});
        if (held_pair[q/2]) begin
          assert (held_dw[q/2][64]);
          assert (out_data[q] == held_dw[q/2][32*(q%2) +: 32]);
        end else begin
          assert (dtx_ready);
          assert (out_data[q] == dllp_dw[q]);
        end
      end
    end
  end

endmodule
