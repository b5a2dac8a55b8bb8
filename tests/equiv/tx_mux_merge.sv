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
  input logic [7:0]   gen_lcov,
  input logic [7:0]   gen_crc,
  input logic [7:0]   gen_bad,
  input logic [8:0]   gen_row,
  input logic [7:0]   gen_skip,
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
  logic         mx_valid;
  logic [255:0] mx_data;
  logic [19:0]  mx_mark;

  tx_mux u_tx_mux (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_inactive   (dl_inactive),
    .gen_valid     (gen_valid),
    .gen_data      (gen_data),
    .gen_kind      (gen_kind),
    .gen_lcov      (gen_lcov),
    .gen_crc       (gen_crc),
    .gen_bad       (gen_bad),
    .gen_row       (gen_row),
    .gen_skip      (gen_skip),
    .gen_crc_end   (gen_crc_end),
    .gen_crc_value (gen_crc_value),
    .gen_slot_req  (),
    .replay_active (replay_active),
    .rp_valid      (rp_valid),
    .rp_data       (rp_data),
    .rp_kind       (rp_kind),
    .rp_slot_req   (),
    .dtx_valid     (dtx_valid),
    .dtx_data      (dtx_data),
    .dtx_urgent    (dtx_urgent),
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

  // TX_GEN AND REPLAY FACTS
  // tx_gen_replay_hold proves the first three on tx_gen, with the fabric
  // keeping to its framing, and replay_start_idle the rest on replay with
  // every input free.
  always @* if (armed) begin
    assume (!gen_valid || gen_busy);
    assume (!was_held || !gen_busy);
    if (IDLE_CLOSED) assume (gen_busy || !gen_open_seen);

    assume (!rp_valid || replay_active);
    assume (!replay_active || replay_busy);
    assume (!was_clear || !replay_active);
    if (IDLE_START) assume (!replay_active || was_active || was_held);
  end

  // WORD CHECKS
  // A source DW that is not free is written with its kind and, but for an
  // inserted LCRC, its data. A free DW is written free and zero, or holds
  // one half of the DLLP that dtx_ready takes, in an even pair whose two
  // DWs the source left free.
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

  logic [3:0] dllp_pair;  // pairs that the DLLP took

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dllp_pair[p] = mx_mark[4*p +: 4] == {KIND_LAST, KIND_START} && src_kind[4*p +: 4] == 4'd0;
    end
    one_dllp = dtx_ready ? $onehot(dllp_pair) : dllp_pair == 4'd0;
  end

  // OPEN MARKS
  // The form that pipe_tx_stream and pipe_tx_open_rem take for bits 19:16,
  // the last start DW of a word that does not end its last packet.
  logic       word_open_new;
  logic [2:0] word_open_dw;

  always_comb begin
    word_open_new = 1'b0;
    word_open_dw  = '0;
    for (int q = 0; q < 8; q++) begin
      if (mx_mark[2*q +: 2] == KIND_START) begin
        word_open_new = 1'b1;
        word_open_dw  = 3'(q);
      end
      if (mx_mark[2*q +: 2] == KIND_LAST) word_open_new = 1'b0;
    end
  end

  always @* if (armed) begin
    assert (!(gen_valid && rp_valid));
    assert (!dtx_ready || dtx_valid);
    assert (one_dllp);
    assert (mx_valid == (src_kind != 16'd0 || dtx_ready));
    assert (mx_mark[19] == word_open_new);
    if (word_open_new) assert (mx_mark[18:16] == word_open_dw);

    // Inside an open tx_gen packet only tx_gen rows are written, and a
    // DLLP beat of its own needs the replay stream closed as well.
    if (mx_valid && !gen_valid) assert (!gen_open_seen);
    if (mx_valid && !src_valid) assert (!(replay_active && rp_open_seen));
  end

  always @* begin
    for (int q = 0; q < 8; q++) begin
      if (armed && src_kind[2*q +: 2] != KIND_FREE) begin
        assert (mx_mark[2*q +: 2] == src_kind[2*q +: 2]);
        if (!src_crc[q]) assert (out_data[q] == src_data[q]);
      end else if (armed && mx_mark[2*q +: 2] == KIND_FREE) begin
        assert (out_data[q] == 32'd0);
      end else if (armed) begin
        assert (dtx_ready);
        assert (src_kind[4*(q/2) +: 4] == 4'd0);
        assert (mx_mark[4*(q/2) +: 4] == {KIND_LAST, KIND_START});
        assert (out_data[q] == dllp_dw[q]);
      end
    end
  end

endmodule
