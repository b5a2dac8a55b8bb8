`timescale 1ns/1ps

module rate_change_pulse;

  // CLOCKS
  real core_period = 0.8889;
  real pclk_phase = 0.613;
  int toggles = 48;
  real settle_ns = 60.0;
  real switch_ns = 20.0;          // the PHY holds pipe_rate for this long

  logic clk_core = 1'b0;
  logic pclk_g5 = 1'b0;
  logic pclk_g4 = 1'b0;

  initial begin : core_clock
    longint edges;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // pclk_g4 rises with every other pclk_g5 rising edge
  initial begin : phy_clocks
    longint edges;
    #(pclk_phase);
    forever begin
      pclk_g5 = ~pclk_g5;
      if (edges % 2 == 0) pclk_g4 = ~pclk_g4;
      edges++;
      #(pclk_phase + edges * 0.5 - $realtime);
    end
  end

  // INPUTS
  logic rst_core_n = 1'b0;
  logic pipe_rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic pipe_rate = 1'b1;

  chert_dll dut (
    .clk_core(clk_core),
    .pclk_g5(pclk_g5),
    .pclk_g4(pclk_g4),
    .rst_core_n(rst_core_n),
    .pipe_rst_n(pipe_rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_aclk(),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(),
    .pipe_rx_data(256'h0),
    .pipe_rx_data_valid(1'b0),
    .pipe_rx_start_block(1'b0),
    .pipe_rx_sync_header(2'b00),
    .pipe_tx_data(),
    .pipe_tx_data_valid(),
    .pipe_tx_start_block(),
    .pipe_tx_sync_header(),
    .pipe_tx_os_req(1'b0),
    .pipe_tx_os_gnt(),
    .pipe_rate(pipe_rate),
    .pipe_link_up(1'b0),
    .pipe_l0(1'b0),
    .pipe_dl_down(),
    .pipe_retrain(),
    .fab_rx_valid(),
    .fab_rx_data(),
    .fab_rx_start(),
    .fab_rx_start_dw(),
    .fab_rx_end(),
    .fab_rx_end_dw(),
    .fab_rx_end_bad(),
    .fab_rx_fc_ph(8'h0),
    .fab_rx_fc_pd(12'h0),
    .fab_rx_fc_nph(8'h0),
    .fab_rx_fc_npd(12'h0),
    .fab_rx_fc_cplh(8'h0),
    .fab_rx_fc_cpld(12'h0),
    .fab_tx_valid(1'b0),
    .fab_tx_ready(),
    .fab_tx_data(256'h0),
    .fab_tx_start(2'b00),
    .fab_tx_start_dw(6'h0),
    .fab_tx_end(2'b00),
    .fab_tx_end_dw(6'h0),
    .fab_tx_end_bad(2'b00),
    .fab_tx_fc_valid(),
    .fab_tx_fc_ph(),
    .fab_tx_fc_pd(),
    .fab_tx_fc_nph(),
    .fab_tx_fc_npd(),
    .fab_tx_fc_cplh(),
    .fab_tx_fc_cpld(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp()
  );

`ifdef SDF
  initial $sdf_annotate(`SDF, dut);
`endif

  // PROBE AT THE MUX OUTPUT GATE
`ifdef PROBE
  wire probe = `PROBE;
`else
  wire probe = dut.u_clk_pclk_mux.u_or.Y;
`endif

  // PHASE MEASUREMENT
  bit measuring;
  bit seen_edge;
  realtime last_edge;
  realtime shortest = 1.0e9;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_switch = 1.0e9;
  int phases;
  int short_phases;
  int switch_short_phases;         // within switch_ns of a pipe_rate change
  realtime last_switch = -1.0e9;
  int unknown_edges;
  int gen4_phases;
  int gen5_phases;

  always @(probe) begin
    if (measuring) begin
      if (probe !== 1'b0 && probe !== 1'b1) unknown_edges++;
      if (seen_edge) begin
        realtime width;
        width = $realtime - last_edge;
        phases++;
        if (width < shortest) shortest = width;
        // Cell delays move the edges by a few tens of ps, so the clocks are
        // told apart by a 5% band and the limit alone is exact.
        if (width > 0.95 && width < 1.05) gen4_phases++;
        if (width > 0.475 && width < 0.525) gen5_phases++;
        if (probe && width < shortest_low) shortest_low = width;
        if (!probe && width < shortest_high) shortest_high = width;
        if (width < 0.4995) begin
          short_phases++;
          if ($realtime - last_switch < switch_ns) begin
            switch_short_phases++;
            if (width < shortest_switch) shortest_switch = width;
          end
          if (short_phases <= 20) begin
            if (probe) $display("SHORT low phase of %0.4f ns ending at %0.3f ns", width, $realtime);
            else $display("SHORT high phase of %0.4f ns ending at %0.3f ns", width, $realtime);
          end
        end
      end
      seen_edge = 1;
    end
    last_edge = $realtime;
  end

  // SWITCHES at phases spread over one pclk_g4 period
  initial begin
    if ($value$plusargs("toggles=%d", toggles)) ;
    if ($value$plusargs("pclk_phase=%f", pclk_phase)) ;
    #40.0;
    rst_core_n = 1'b1;
    pipe_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #(settle_ns * 2.0);
    measuring = 1;
    for (int i = 0; i < toggles; i++) begin
      @(posedge pclk_g4);
      #(0.001 * ((i * 173) % 2000));
      pipe_rate = ~pipe_rate;
      last_switch = $realtime;
      #(settle_ns);
    end
    if (pipe_rate !== 1'b1) begin
      pipe_rate = 1'b1;
      #(settle_ns);
    end
    measuring = 0;

    $display("%0d switches, %0d phases, shortest %0.4f ns (high %0.4f ns, low %0.4f ns), %0d Gen4 and %0d Gen5 phases",
             toggles, phases, shortest, shortest_high, shortest_low, gen4_phases, gen5_phases);
    if (phases == 0 || gen4_phases == 0 || gen5_phases == 0 || unknown_edges != 0) begin
      $display("RATE CHANGE PULSE FAIL: the probe does not show both clocks (%0d unknown edges)", unknown_edges);
      $fatal(1);
    end
    if (short_phases != 0) begin
      $display("RATE CHANGE PULSE FAIL: %0d phases shorter than 500 ps, %0d of them within %0.0f ns of a switch (shortest there %0.4f ns)",
               short_phases, switch_short_phases, switch_ns, shortest_switch);
      $fatal(1);
    end
    $display("RATE CHANGE PULSE PASS");
    $finish;
  end

endmodule
