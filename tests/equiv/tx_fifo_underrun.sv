// TX_UNDERRUN counts only underruns of pipe_tx, never the clear of the toggle by a link reset, and loses none while clk_core is out of reset.
module tx_fifo_underrun #(
  parameter bit CORE_FASTER = 1,  // a clk_core edge between every two pclk edges
  parameter int RESET_EDGES = 8   // edges of each clock while the joint reset is low, at least
) (
  input logic pclk,
  input logic clk_core,
  input logic link_rst_n,
  input logic underrun
);

  // CLOCK EDGES
  // The model of rx_fifo_never_full. Clocks rise only in odd steps, at least
  // one of them does, and edges of both in one step sample each other's old
  // values.
  logic phase      = 1'b0;
  logic pclk_last  = 1'b0;
  logic core_last  = 1'b0;
  logic core_seen  = 1'b1;  // a clk_core edge since the last pclk edge
  logic pclk_rise;
  logic core_rise;

  assign pclk_rise = pclk && !pclk_last;
  assign core_rise = clk_core && !core_last;

  always @($global_clock) begin
    phase     <= !phase;
    pclk_last <= pclk;
    core_last <= clk_core;
    core_seen <= !pclk_rise && (core_seen || core_rise);
  end

  always @* begin
    if (!phase) assume (!pclk && !clk_core);
    else assume (pclk || clk_core);
  end

  always @* if (CORE_FASTER && pclk_rise) assume (core_seen || core_rise);

  // JOINT RESET
  // Either link reset lasts at least 28 ns with both clocks running, far
  // more than RESET_EDGES edges of each clock. The run starts in reset.
  logic       reset_last = 1'b0;
  logic       ended      = 1'b0;  // the first reset has ended
  logic       armed;
  logic [3:0] pclk_edges = '0;    // since the reset level last changed
  logic [3:0] core_edges = '0;

  assign armed = ended || reset_last;

  always @($global_clock) begin
    reset_last <= link_rst_n;
    if (link_rst_n != reset_last) begin
      pclk_edges <= '0;
      core_edges <= '0;
    end else begin
      if (pclk_rise && pclk_edges != 4'd15) pclk_edges <= pclk_edges + 4'd1;
      if (core_rise && core_edges != 4'd15) core_edges <= core_edges + 4'd1;
    end
    if (reset_last) ended <= 1'b1;
  end

  always @* begin
    if (!reset_last && (pclk_edges < 4'(RESET_EDGES) || core_edges < 4'(RESET_EDGES))) assume (!link_rst_n);
  end

  // TX_FIFO BEHIND THE RESET SYNCHRONIZERS
  logic rd_underrun = 1'b0;
  logic pclk_rst_n;
  logic core_rst_n;
  logic toggle;
  logic toggle_first;
  logic ev_tx_underrun;

  // rd_underrun is a register of pipe_tx, cleared under its reset.
  always @(posedge pclk) rd_underrun <= underrun && pclk_rst_n;

  tx_fifo_underrun_probe u_probe (
    .pclk           (pclk),
    .clk_core       (clk_core),
    .link_rst_n     (link_rst_n),
    .rd_underrun    (rd_underrun),
    .pclk_rst_n     (pclk_rst_n),
    .core_rst_n     (core_rst_n),
    .toggle         (toggle),
    .toggle_first   (toggle_first),
    .ev_tx_underrun (ev_tx_underrun)
  );

  // ORIGIN OF EACH LEVEL
  // Each flop of the crossing carries a flag that its last change came from
  // an underrun of pipe_tx rather than from the reset of the toggle. The
  // toggle never changes again before the first clk_core stage has taken
  // its last change, so no change is lost in the crossing, and every event
  // reports a change made by an underrun.
  logic toggle_real = 1'b0;
  logic first_real  = 1'b0;
  logic sync_real   = 1'b0;
  logic event_real  = 1'b0;

  always @(posedge pclk) toggle_real <= pclk_rst_n && (rd_underrun || toggle_real);

  always @(posedge clk_core) begin
    first_real <= toggle_real;
    sync_real  <= first_real;
    event_real <= sync_real;
  end

  // A flop takes its new value in the step of its clock edge.
  logic toggle_last = 1'b0;
  logic first_last  = 1'b0;

  always @($global_clock) begin
    toggle_last <= toggle;
    first_last  <= toggle_first;
  end

  always @* if (armed) begin
    if (toggle != toggle_last) assert (first_last == toggle_last || core_rise);
    if (ev_tx_underrun) assert (event_real);
  end

endmodule
