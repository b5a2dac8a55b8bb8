// tx_fifo holds fifo_room low through every flush handshake, from the cycle after Inactive begins.
module tx_fifo_flush_quiet #(
  parameter int RESET_EDGES    = 8,  // edges of each clock while the joint reset is low, at least
  parameter bit RESET_INACTIVE = 1,  // Inactive follows every cycle of the core reset
  parameter bit FIRST_CYCLE    = 0   // claim fifo_room low from the first cycle as well, for a failing case
) (
  input logic pclk,
  input logic clk_core,
  input logic link_rst_n,
  input logic dl_inactive,
  input logic mx_valid,
  input logic rd_en
);

  // CLOCK EDGES
  // The model of tx_fifo_flush_order. Clocks rise only in odd steps, at
  // least one of them does, and edges of both in one step sample each
  // other's old values. No rate is assumed.
  logic phase     = 1'b0;
  logic pclk_last = 1'b0;
  logic core_last = 1'b0;
  logic pclk_rise;
  logic core_rise;

  assign pclk_rise = pclk && !pclk_last;
  assign core_rise = clk_core && !core_last;

  always @($global_clock) begin
    phase     <= !phase;
    pclk_last <= pclk;
    core_last <= clk_core;
  end

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
  end

  // JOINT RESET
  // As in tx_fifo_flush_order: the run starts in reset from any state, and
  // every link reset lasts at least RESET_EDGES edges of each clock. Only
  // the length of the core reset below depends on it.
  logic       link_last = 1'b0;
  logic [3:0] pclk_edges = '0;  // since the reset level last changed
  logic [3:0] core_edges = '0;
  logic [3:0] pclk_edges_now;
  logic [3:0] core_edges_now;

  assign pclk_edges_now = (pclk_rise && pclk_edges != 4'd15) ? pclk_edges + 4'd1 : pclk_edges;
  assign core_edges_now = (core_rise && core_edges != 4'd15) ? core_edges + 4'd1 : core_edges;

  always @($global_clock) begin
    link_last <= link_rst_n;
    if (link_rst_n != link_last) begin
      pclk_edges <= '0;
      core_edges <= '0;
    end else begin
      pclk_edges <= pclk_edges_now;
      core_edges <= core_edges_now;
    end
  end

  always @* if (!link_last && (pclk_edges_now < 4'(RESET_EDGES) || core_edges_now < 4'(RESET_EDGES))) assume (!link_rst_n);

  // TX_FIFO BEHIND ITS RESET SYNCHRONIZERS
  // The read side is free, pipe_tx included.
  logic       core_rst_n;
  logic       pclk_rst_n;
  logic       fifo_room;
  logic       flushing;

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

  // INACTIVE SPANS
  // quiet says that fifo_room has been low in every cycle since the one
  // after the newest span of Inactive began. tx_fifo_flush_quiet_mux takes
  // it with the same definition.
  logic inactive_last = 1'b0;
  logic span_start;
  logic quiet_last    = 1'b0;  // fifo_room low from the cycle after the start up to the last cycle
  logic quiet;
  logic core_armed    = 1'b0;  // a clk_core edge has taken the core reset
  logic reset_last    = 1'b0;  // the last clk_core edge took the core reset

  assign span_start = dl_inactive && !inactive_last;
  assign quiet      = quiet_last && !fifo_room;

  always @(posedge clk_core) begin
    inactive_last <= dl_inactive;
    quiet_last    <= span_start ? !(FIRST_CYCLE && core_armed && fifo_room) : quiet;
    reset_last    <= !core_rst_n;
    if (!core_rst_n) core_armed <= 1'b1;
  end

  // dllp_reset_inactive proves this on dllp.
  always @* if (RESET_INACTIVE && reset_last) assume (dl_inactive);

  // CORE RESET LENGTH
  // Every core reset stays low for at least four cycles, which
  // tx_fifo_flush_quiet_mux assumes. The start state of the synchronizer
  // may give a single low cycle before the first reset.
  logic [2:0] reset_cycles = '0;    // cycles with core_rst_n low up to the last one
  logic       reset_held   = 1'b0;  // two cycles in a row have had it low

  always @(posedge clk_core) begin
    if (core_rst_n) reset_cycles <= '0;
    else if (reset_cycles < 3'd4) reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles != 3'd0 && !core_rst_n) reset_held <= 1'b1;
  end

  always @* if ((reset_cycles == 3'd1 && reset_held) || reset_cycles == 3'd2 || reset_cycles == 3'd3) assert (!core_rst_n);

  // FLUSH QUIET
  // The edge of every cycle with the core reset or Inactive sets flushing
  // and clears fifo_room, and fifo_room stays low while flushing is high.
  // A reset cycle is followed by Inactive, so out of Inactive flushing has
  // been high since the last Inactive cycle.
  always @* if (core_armed) begin
    assert (!(flushing && fifo_room));
    if (flushing && !dl_inactive) assert (quiet);
  end

endmodule
