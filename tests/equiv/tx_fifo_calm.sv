// tx_fifo is calm in the four cycles before a word that fifo_room let go three cycles earlier, with Inactive off since.
module tx_fifo_calm #(
  parameter int CALM           = 4,  // calm cycles claimed before the write
  parameter bit RESET_INACTIVE = 1   // Inactive follows every cycle of the core reset
) (
  input logic pclk,
  input logic clk_core,
  input logic link_rst_n,
  input logic dl_inactive,
  input logic mx_valid,
  input logic rd_en
);

  // CLOCK EDGES
  // The model of tx_fifo_flush_quiet. Clocks rise only in odd steps, at
  // least one of them does, and edges of both in one step sample each
  // other's old values. No rate is assumed.
  logic phase = 1'b0;

  always @($global_clock) phase <= !phase;

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
  end

  // TX_FIFO BEHIND ITS RESET SYNCHRONIZERS
  // The link reset, the read side and the writer are free.
  logic core_rst_n;
  logic pclk_rst_n;
  logic fifo_room;
  logic flushing;

  sync_rst u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (link_rst_n),
    .rst_n_out (core_rst_n)
  );

  sync_rst u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (link_rst_n),
    .rst_n_out (pclk_rst_n)
  );

  tx_fifo_room_probe u_probe (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .dl_inactive   (dl_inactive),
    .mx_valid      (mx_valid),
    .rd_en         (rd_en),
    .fifo_room     (fifo_room),
    .fifo_low      (),
    .rd_avail      (),
    .rd_flush      (),
    .wr_take       (),
    .flushing      (flushing),
    .wr_count      (),
    .rd_count      (),
    .wr_gray       (),
    .wr_copy_first (),
    .wr_copy       (),
    .rd_gray       (),
    .rd_gray_next  (),
    .rd_copy_first (),
    .rd_copy       (),
    .flush_req     (),
    .flush_first   (),
    .ack_first     (),
    .flush_ack     (),
    .flush_seen    ()
  );

  // CORE RESET
  // The check starts three cycles after a clk_core edge has taken the core
  // reset, so that the fifo_room it reads is not the start state.
  logic       core_armed    = 1'b0;  // a clk_core edge has taken the core reset
  logic [2:0] armed_history = '0;    // core_armed in the last three clk_core cycles
  logic       reset_last    = 1'b0;  // the last clk_core edge took the core reset

  always @(posedge clk_core) begin
    reset_last    <= !core_rst_n;
    armed_history <= {armed_history[1:0], core_armed};
    if (!core_rst_n) core_armed <= 1'b1;
  end

  // dllp_reset_inactive proves this on dllp.
  always @* if (RESET_INACTIVE && reset_last) assume (dl_inactive);

  // CALM CYCLES
  // calm, calm_run, room_history and inactive_history as
  // tx_fifo_edb_visible defines them. fifo_room three cycles back was set
  // from a calm cycle, and flushing can rise after it only with Inactive or
  // a reset, which Inactive follows.
  logic       calm;
  logic [2:0] calm_run         = '0;  // calm cycles in a row, up to 7
  logic [2:0] room_history     = '0;  // fifo_room in the last three clk_core cycles
  logic [2:0] inactive_history = '1;  // dl_inactive likewise

  assign calm = !flushing && !dl_inactive;

  always @(posedge clk_core) begin
    calm_run         <= calm ? ((calm_run == 3'd7) ? 3'd7 : calm_run + 3'd1) : 3'd0;
    room_history     <= {room_history[1:0], fifo_room};
    inactive_history <= {inactive_history[1:0], dl_inactive};
  end

  always @* if (armed_history[2] && room_history[2] && inactive_history == 3'd0) assert (calm_run >= 3'(CALM));

endmodule
