`timescale 1ns/1ps

module chert_dll_tb #(
  parameter int SLOTS = 2                   // as rtl/chert_dll.sv is built
);
  import chert_ref_pkg::*;
  import chert_bench_pkg::*;

  // ==================================================================
  // PORTS
  // ==================================================================

  logic clk_core = 1'b0;
  logic pclk_g5 = 1'b0;
  logic pclk_g4 = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic pipe_rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire s_axi_aclk;

  wire [255:0] pipe_rx_data;
  wire pipe_rx_data_valid;
  wire pipe_rx_start_block;
  wire [1:0] pipe_rx_sync_header;
  wire [255:0] pipe_tx_data;
  wire pipe_tx_data_valid;
  wire pipe_tx_start_block;
  wire [1:0] pipe_tx_sync_header;
  wire pipe_tx_os_req;
  wire pipe_tx_os_gnt;
  wire pipe_rate;
  wire pipe_link_up;
  wire pipe_l0;
  wire pipe_dl_down;
  wire pipe_retrain;

  wire fab_rx_valid;
  wire [255:0] fab_rx_data;
  wire [1:0] fab_rx_start;
  wire [5:0] fab_rx_start_dw;
  wire [1:0] fab_rx_end;
  wire [5:0] fab_rx_end_dw;
  wire [1:0] fab_rx_end_bad;
  wire [7:0] fab_rx_fc_ph;
  wire [11:0] fab_rx_fc_pd;
  wire [7:0] fab_rx_fc_nph;
  wire [11:0] fab_rx_fc_npd;
  wire [7:0] fab_rx_fc_cplh;
  wire [11:0] fab_rx_fc_cpld;
  wire fab_tx_valid;
  wire fab_tx_ready;
  wire [255:0] fab_tx_data;
  wire [1:0] fab_tx_start;
  wire [5:0] fab_tx_start_dw;
  wire [1:0] fab_tx_end;
  wire [5:0] fab_tx_end_dw;
  wire [1:0] fab_tx_end_bad;
  wire fab_tx_fc_valid;
  wire [7:0] fab_tx_fc_ph;
  wire [11:0] fab_tx_fc_pd;
  wire [7:0] fab_tx_fc_nph;
  wire [11:0] fab_tx_fc_npd;
  wire [7:0] fab_tx_fc_cplh;
  wire [11:0] fab_tx_fc_cpld;

  wire s_axi_awvalid;
  wire s_axi_awready;
  wire [11:0] s_axi_awaddr;
  wire s_axi_wvalid;
  wire s_axi_wready;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  wire s_axi_bready;
  wire [1:0] s_axi_bresp;
  wire s_axi_arvalid;
  wire s_axi_arready;
  wire [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  wire s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  chert_dll dut (.*);
  chert_link_partner #(.SLOTS(SLOTS)) u_partner (.*);
  chert_crossbar #(.SLOTS(SLOTS)) u_crossbar (.*);
  chert_axi_master u_axi (.*);

  // ==================================================================
  // CLOCKS
  // ==================================================================

  real core_period = 0.8889;
  real pclk_phase = 0.0;
  string test = "workload";
  int seed = 1;
  real watchdog_ns = 60000.0;

  // Edges are placed at absolute times, so that rounding to the 1 ps step does not drift.
  initial begin : core_clock
    longint edges;
    edges = 0;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    core_ns = core_period;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // pclk_g4 rises with every other pclk_g5 rising edge
  initial begin : phy_clocks
    longint edges;
    edges = 0;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    pclk_phase = 0.001 * $urandom_range(1, 1999);
    #(pclk_phase);
    forever begin
      pclk_g5 = ~pclk_g5;
      if (edges % 2 == 0) pclk_g4 = ~pclk_g4;
      edges++;
      #(pclk_phase + edges * 0.5 - $realtime);
    end
  end

  // ==================================================================
  // WATCHDOG AND OTHER ALWAYS-ON CHECKS
  // ==================================================================

  initial begin : watchdog
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) ;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge clk_core) begin
    if (checks_on && scan_out !== 16'h0000) fail("scan_out not low while scan_mode is 0");
  end

  // s_axi_aclk must run through every reset at half the core clock. A core reset may restart its
  // divider, so one period of three core cycles is allowed around it.
  real last_aclk_rise = 0.0;
  int aclk_rises = 0;
  real core_reset_at = -1.0e9;
  always @(negedge rst_core_n or negedge pipe_rst_n) core_reset_at = $realtime;
  always @(posedge s_axi_aclk) begin
    if (checks_on && aclk_rises > 0) begin
      real gap;
      bit restart;
      gap = $realtime - last_aclk_rise;
      restart = $realtime - core_reset_at < (RST_CORE_MIN_CYCLES + 12) * core_period &&
                gap > 3.0 * core_period - 0.01 && gap < 3.0 * core_period + 0.01;
      if ((gap > 2.0 * core_period + 0.01 || gap < 2.0 * core_period - 0.01) && !restart)
        fail($sformatf("s_axi_aclk period %0.3f ns, not two core cycles", gap));
    end
    if (checks_on) aclk_rises++;
    last_aclk_rise = $realtime;
  end

  // A link reset sets the phase of s_axi_aclk. Counted in clk_core cycles from
  // the first edge that samples the reset low, its rises after the reset must
  // have the same parity after every reset of the run.
  real link_reset_edge = -1.0;
  bit  link_reset_seen = 1'b0;
  int  aclk_parity = -1;
  always @(posedge clk_core) begin
    if (!(rst_core_n && pipe_rst_n)) begin
      // The power-up reset sets no known phase: the divider starts in reset.
      if (!link_reset_seen) link_reset_edge = checks_on ? $realtime : -1.0;
      link_reset_seen = 1'b1;
    end else begin
      link_reset_seen = 1'b0;
    end
  end
  always @(posedge s_axi_aclk) begin
    real since;
    int  cycles;
    since = $realtime - link_reset_edge;
    if (checks_on && link_reset_edge >= 0.0 && since > 8.0 * core_period &&
        since < (RST_CORE_MIN_CYCLES + 8) * core_period) begin
      cycles = $rtoi(since / core_period + 0.5);
      if (aclk_parity < 0) aclk_parity = cycles % 2;
      else if (cycles % 2 != aclk_parity)
        fail($sformatf("s_axi_aclk rises %0d core cycles after a link reset, against parity %0d before", cycles, aclk_parity));
    end
  end

  // The partner judges the DUT's DLLPs against the credits that the crossbar
  // allocates, the entry to Active that the fabric port shows and ACK_LIMIT.
  logic [7:0] credit_header [3] = '{default: 0};
  logic [11:0] credit_data [3] = '{default: 0};
  bit dut_active_before = 0;
  always @(posedge clk_core) begin
    logic [7:0] header [3];
    logic [11:0] data [3];
    bit active;
    header = '{fab_rx_fc_ph, fab_rx_fc_nph, fab_rx_fc_cplh};
    data = '{fab_rx_fc_pd, fab_rx_fc_npd, fab_rx_fc_cpld};
    active = checks_on && fab_tx_fc_valid === 1'b1;
    if (active && !dut_active_before) u_partner.dut_entered_active();
    else if (active)
      for (int k = 0; k < 3; k++)
        if (header[k] != credit_header[k] || data[k] != credit_data[k]) u_partner.credits_changed(k, header[k], data[k]);
    dut_active_before = active;
    credit_header = header;
    credit_data = data;
  end

  // a write is taken at the edge after a sample point with valid and ready high
  always @(posedge s_axi_aclk) begin
    int limit;
    #(0.2);
    limit = u_partner.dut_ack_limit;
    if (!s_axi_aresetn) limit = int'(ACK_LIMIT_RESET);
    else if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && s_axi_awaddr == REG_ACK_LIMIT)
      for (int b = 0; b < 2; b++)
        if (s_axi_wstrb[b]) limit[8*b +: 8] = s_axi_wdata[8*b +: 8];
    if (limit != u_partner.dut_ack_limit) u_partner.set_ack_limit(limit);
  end

  // ==================================================================
  // HELPERS
  // ==================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  // the DUT in Active as the partner and the fabric see it
  task automatic wait_active(input real timeout_ns = 6000.0);
    real start;
    start = $realtime;
    while (!(u_partner.state == DL_ACTIVE && fab_tx_fc_valid === 1'b1 && u_partner.phy_state == PHY_L0)) begin
      core_cycles(1);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("link not Active after %0.0f ns (partner state %0d, fab_tx_fc_valid %b)", timeout_ns,
                       u_partner.state, fab_tx_fc_valid));
        return;
      end
    end
    core_cycles(20);
  endtask

  function automatic int ingress_outstanding();
    int count;
    count = 0;
    foreach (ingress_expect[i])
      if (ingress_expect[i].kind == IN_DELIVER || ingress_expect[i].kind == IN_CUT) count++;
    return count;
  endfunction

  function automatic int egress_outstanding();
    int count;
    count = 0;
    foreach (egress_expect[i]) if (!egress_may_drop.exists(egress_expect[i].tag)) count++;
    return count;
  endfunction

  function automatic bit settled();
    return u_crossbar.backlog() == 0 && egress_outstanding() == 0 && u_partner.replay_buffer.size() == 0 &&
           u_partner.pending_requests() == 0 && ingress_outstanding() == 0 &&
           u_partner.expected_naks.size() == 0 && !u_partner.recovery_busy && u_partner.phy_state == PHY_L0 &&
           !u_partner.ack_due && !u_partner.nak_due;
  endfunction

  task automatic drain(input real timeout_ns = 20000.0);
    real start;
    int quiet;
    u_partner.auto_on = 0;
    u_crossbar.auto_on = 0;
    start = $realtime;
    quiet = 0;
    while (quiet < 120) begin
      core_cycles(1);
      quiet = settled() ? quiet + 1 : 0;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("traffic did not drain in %0.0f ns: fabric backlog %0d, egress outstanding %0d, partner unacknowledged %0d, partner pending %0d, ingress outstanding %0d, Naks due %0d",
                       timeout_ns, u_crossbar.backlog(), egress_outstanding(), u_partner.replay_buffer.size(),
                       u_partner.pending_requests(), ingress_outstanding(), u_partner.expected_naks.size()));
        return;
      end
    end
  endtask

  task automatic check_counters(input string where);
    logic [31:0] data;
    for (int i = 0; i < CNT_NUMBER; i++) begin
      int expected;
      u_axi.read(counter_offset(i), data);
      expected = expected_count[i] > 16'hFFFF ? 16'hFFFF : expected_count[i];
      if (counter_exact[i] && data !== 32'(expected))
        fail($sformatf("%s: %s reads %0d, expected %0d", where, COUNTER_NAME[i], data, expected));
    end
  endtask


  task automatic recover(input bit rate);
    int done;
    real start;
    done = u_partner.recovery_done;
    u_partner.recovery_rate = rate;
    u_partner.recovery_request = 1;
    start = $realtime;
    while (u_partner.recovery_done == done) begin
      core_cycles(4);
      if ($realtime - start > 8000.0) begin
        fail("Recovery did not complete");
        return;
      end
    end
    core_cycles(20);
  endtask

  task automatic write_limits(input int ack_limit, input int replay_limit);
    u_axi.write(REG_ACK_LIMIT, 32'(ack_limit));
    u_axi.write(REG_REPLAY_LIMIT, 32'(replay_limit));
  endtask


  // ==================================================================
  // RESETS
  // ==================================================================

  // Checks of outputs under reset start once the reset has passed its synchronizers.
  function automatic void note_link_reset(input real release_at);
    reset_in_progress = 1;
    reset_check_from = $realtime + 8.0 * 2.0;
    reset_check_to = release_at;
    forced_end_armed = 1;
    forced_end_cause = $realtime;
    forced_end_deadline = $realtime + 16.0 * core_ns;
    u_crossbar.abort_request = 1;
    egress_uncertain = 1;
    foreach (ingress_expect[i])
      if (ingress_expect[i].kind == IN_DELIVER || ingress_expect[i].kind == IN_CUT)
        ingress_expect[i].kind = IN_MAY_DROP;
    foreach (egress_expect[i]) egress_may_drop[egress_expect[i].tag] = 1;
  endfunction

  // Beats already past the reset synchronizer and the output register may still leave.
  task automatic quiet_ingress_later();
    fork
      begin
        #(6.0 * core_ns);
        ingress_quiet = 1;
      end
    join_none
  endtask

  // registers back to their reset values
  function automatic void note_register_reset();
    for (int i = 0; i < CNT_NUMBER; i++) expected_count[i] = 0;
  endfunction

  task automatic power_on(input bit minimum);
    real core_release;
    real axi_release;
    real pipe_release;
    core_release = minimum ? RST_CORE_MIN_CYCLES * core_period : 40.0;
    axi_release = minimum ? 2.0 * AXI_RST_MIN_CYCLES * core_period : 40.0;
    pipe_release = minimum ? PIPE_RST_MIN_NS : 40.0;
    reset_in_progress = 1;
    reset_check_from = 20.0;
    reset_check_to = core_release > pipe_release ? core_release : pipe_release;
    rx_fc_header = '{8'd0, 8'd0, 8'd0};
    rx_fc_data = '{12'd0, 12'd0, 12'd0};
    tx_fc_header = '{8'd0, 8'd0, 8'd0};
    tx_fc_data = '{12'd0, 12'd0, 12'd0};
    foreach (counter_exact[i]) counter_exact[i] = 1;
    fork
      begin
        #(core_release);
        rst_core_n = 1'b1;
      end
      begin
        #(axi_release);
        s_axi_aresetn = 1'b1;
      end
      begin
        #(pipe_release);
        pipe_rst_n = 1'b1;
      end
      begin
        #20.0;
        checks_on = 1;
      end
    join
  endtask

  task automatic core_reset();
    real release_at;
    release_at = $realtime + RST_CORE_MIN_CYCLES * core_period;
    note("rst_core_n asserted");
    note_link_reset(release_at);
    rst_core_n = 1'b0;
    quiet_ingress_later();
    #(RST_CORE_MIN_CYCLES * core_period);
    rst_core_n = 1'b1;
    note("rst_core_n released");
  endtask

  task automatic pipe_reset();
    real release_at;
    release_at = $realtime + PIPE_RST_MIN_NS;
    note("pipe_rst_n asserted");
    note_link_reset(release_at);
    pipe_rst_n = 1'b0;
    quiet_ingress_later();
    #(PIPE_RST_MIN_NS);
    pipe_rst_n = 1'b1;
    note("pipe_rst_n released");
  endtask

  // released in the middle of an s_axi_aclk cycle
  task automatic axi_reset();
    int rises;
    @(posedge s_axi_aclk);
    #(0.3);
    note("s_axi_aresetn asserted");
    s_axi_aresetn = 1'b0;
    rises = aclk_rises;
    #(2.0 * AXI_RST_MIN_CYCLES * core_period);
    s_axi_aresetn = 1'b1;
    note_register_reset();
    if (aclk_rises - rises < AXI_RST_MIN_CYCLES - 1) fail("s_axi_aclk stopped under s_axi_aresetn");
    note("s_axi_aresetn released");
  endtask

  // first-cycle accesses after a link-side reset ends
  task automatic access_after_link_reset(input logic [31:0] scratch);
    logic [31:0] data;
    u_crossbar.push_tlp(12);
    u_axi.read(REG_SCRATCH, data);
    if (data !== scratch) fail($sformatf("SCRATCH reads %08h after a link-side reset, expected %08h", data, scratch));
  endtask

  // ==================================================================
  // TESTS
  // ==================================================================

  task automatic test_workload();
    real window_start;
    real window_end;
    real capacity;
    real rx_pct;
    real tx_pct;
    real line_rate;
    u_partner.ack_interval = 128;
    u_partner.auto_min = 5;
    u_partner.auto_max = 5;
    u_partner.auto_on = 1;
    u_crossbar.auto_min = 5;
    u_crossbar.auto_max = 5;
    u_crossbar.pace = PACE_FULL;
    u_crossbar.auto_on = 1;
    wait_ns(800.0);
    window_start = $realtime;
    window_rx_tlp_dws = 0;
    window_tx_tlp_dws = 0;
    window_tx_dllp_dws = 0;
    window_tx_idle_dws = 0;
    window_on = 1;
    wait_ns(3000.0);
    window_on = 0;
    window_end = $realtime;
    drain();
    check_counters("workload");

    capacity = (window_end - window_start) / 1.0 * 8.0 * 64.0 / 65.0;
    rx_pct = 100.0 * window_rx_tlp_dws / capacity;
    tx_pct = 100.0 * window_tx_tlp_dws / (capacity - window_tx_dllp_dws);
    line_rate = rx_pct < tx_pct ? rx_pct : tx_pct;
    note($sformatf("ingress %0d TLP DWs, egress %0d TLP DWs, %0d DLLP DWs and %0d IDL DWs, link capacity %0.0f DWs",
                   window_rx_tlp_dws, window_tx_tlp_dws, window_tx_dllp_dws, window_tx_idle_dws, capacity));
    note($sformatf("ingress %0.2f%%, egress %0.2f%% of line rate", rx_pct, tx_pct));
    $display("FIGURE line_rate_pct %0.2f", line_rate);
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
    if (line_rate < 99.0) note("line rate below 99% of the link");
  endtask

  task automatic traffic(input real ns, input int partner_max, input int fabric_max);
    u_partner.auto_min = 5;
    u_partner.auto_max = partner_max;
    u_partner.auto_on = 1;
    u_crossbar.auto_min = 5;
    u_crossbar.auto_max = fabric_max;
    u_crossbar.auto_on = 1;
    wait_ns(ns);
    u_partner.auto_on = 0;
    u_crossbar.auto_on = 0;
  endtask

  task automatic test_rate_change();
    traffic(800.0, 40, 40);
    u_partner.auto_on = 1;
    u_crossbar.auto_on = 1;
    recover(0);
    u_axi.read_expect(REG_STATUS, 32'h0000_002F, 32'h0000_003F);
    traffic(1000.0, 40, 40);
    u_partner.auto_on = 1;
    u_crossbar.auto_on = 1;
    recover(1);
    u_axi.read_expect(REG_STATUS, 32'h0000_003F, 32'h0000_003F);
    traffic(800.0, 40, 40);
    drain();
    if (u_partner.recovery_done != 2) fail("rate change did not pass through Recovery twice");
    check_counters("rate change");
  endtask

  task automatic test_errors();
    int acks;
    real sent;
    u_partner.auto_on = 0;
    u_crossbar.auto_min = 5;
    u_crossbar.auto_max = 30;

    note("errors: bad LCRC in each segment position: carried, whole, last DW of a beat, DW 0 of the next beat");
    u_partner.queue_tlp(11, 4, INJECT_BAD_LCRC);
    repeat (3) u_partner.queue_tlp(5);
    drain();
    u_partner.queue_tlp(5, 1, INJECT_BAD_LCRC);
    repeat (3) u_partner.queue_tlp(6);
    drain();
    u_partner.queue_tlp(5, 3, INJECT_BAD_LCRC);
    repeat (3) u_partner.queue_tlp(5);
    drain();
    u_partner.queue_tlp(5, 4, INJECT_BAD_LCRC);
    repeat (3) u_partner.queue_tlp(7);
    drain();

    note("errors: two bad TLPs that end in one beat");
    u_partner.queue_tlp(5, 5, INJECT_BAD_LCRC);
    u_partner.queue_tlp(5, -1, INJECT_BAD_LCRC);
    repeat (4) u_partner.queue_tlp(5);
    drain();

    note("errors: duplicate: the Ack is due at once although ACK_LIMIT is long");
    u_partner.queue_tlp(8);
    drain();
    write_limits(3000, 6000);
    core_cycles(20);
    acks = u_partner.acks_received;
    u_partner.queue_tlp(8, -1, INJECT_DUPLICATE);
    sent = $realtime;
    while (u_partner.acks_received == acks && $realtime - sent < 300.0) core_cycles(1);
    if (u_partner.acks_received == acks) fail("no Ack soon after a duplicate TLP");
    write_limits(64, 384);
    drain();

    note("errors: sequence ahead and nullified TLPs");
    u_partner.queue_tlp(6, -1, INJECT_AHEAD);
    repeat (3) u_partner.queue_tlp(5);
    drain();
    for (int align = 0; align < 8; align += 3) begin
      u_partner.queue_tlp(7, align, INJECT_NULLIFY);
      u_partner.queue_tlp(5);
    end
    drain();

    note("errors: bad DLLPs and an Ack out of range");
    repeat (3) u_partner.queue_bad_dllp();
    u_partner.queue_raw_dllp(ack_nak(0, 12'h800), CNT_RX_BAD_DLLP);
    core_cycles(200);
    drain();

    note("errors: background egress traffic and PIPE gaps for the rest");
    u_crossbar.auto_on = 1;
    u_partner.extra_gap_percent = 5;

    note("errors: framing error on an STP, then Recovery");
    u_partner.queue_tlp(9, -1, INJECT_BAD_FCRC);
    repeat (6) u_partner.queue_tlp(5);
    core_cycles(50);
    u_crossbar.auto_on = 1;
    drain();
    u_partner.extra_gap_percent = 5;
    if (u_partner.recovery_done < 1) fail("no Recovery after a framing error");

    note("errors: a bad STP at each DW of the low half, right behind a TLP");
    u_crossbar.auto_on = 0;
    u_partner.extra_gap_percent = 0;
    u_partner.hold_acks = 1;
    for (int entry = 0; entry < 4; entry++) begin
      int done;
      done = u_partner.recovery_done;
      u_partner.queue_tlp(5, (entry + 3) % 8);
      u_partner.queue_tlp(9, entry, INJECT_BAD_FCRC);
      u_partner.queue_tlp(5);
      core_cycles(50);
      drain();
      if (u_partner.recovery_done == done) fail($sformatf("no Recovery after a bad STP in DW %0d", entry));
    end

    note("errors: an EDB that follows no TLP, in DW 0 and behind a DLLP in DW 4");
    for (int entry = 0; entry <= 4; entry += 4) begin
      int done;
      done = u_partner.recovery_done;
      u_partner.queue_tlp(5, 3);
      u_partner.queue_tlp(5, entry, INJECT_STRAY_EDB);
      u_partner.queue_tlp(5);
      core_cycles(50);
      drain();
      if (u_partner.recovery_done == done) fail($sformatf("no Recovery after an EDB in DW %0d that follows no TLP", entry));
    end
    u_partner.hold_acks = 0;
    u_partner.extra_gap_percent = 5;

    note("errors: Recovery inside a TLP, by an ordered set and by pipe_l0");
    u_crossbar.auto_on = 1;
    u_partner.queue_tlp(200, -1, INJECT_CUT_OS);
    repeat (4) u_partner.queue_tlp(5);
    core_cycles(100);
    drain();
    u_crossbar.auto_on = 1;
    u_partner.queue_tlp(200, -1, INJECT_CUT_L0);
    repeat (4) u_partner.queue_tlp(5);
    core_cycles(100);
    drain();
    u_partner.extra_gap_percent = 0;

    note("errors: one Nak lost on the link");
    lost_nak();

    note("errors: partner credits: InitFC values were finite, now an UpdateFC");
    u_partner.send_update_fc(0, 8'h28, 12'h180);
    traffic(600.0, 20, 20);
    drain();
    check_counters("errors");
  endtask

  // The Nak for the bad TLP is lost and the TLPs ahead of it are not acknowledged
  // yet, so the partner's timeout replay opens with duplicates. The first Ack
  // after a duplicate must purge them and end the error without a second Nak.
  // The partner retrains if its own REPLAY_NUM rolls over, as a PCIe
  // transmitter must.
  task automatic lost_nak();
    int recoveries;
    int rollovers;
    int replays;
    int strays;
    int duplicates;
    int acks;
    int submitted;
    int delivered;
    int first_ack;
    logic [11:0] bad_seq;
    logic [11:0] covered_seq;
    bit watching;
    bit left_active;
    real left_at;
    real first_duplicate;

    recoveries = u_partner.recovery_done;
    rollovers = u_partner.partner_rollovers;
    replays = u_partner.partner_replays;
    strays = u_partner.stray_naks;
    duplicates = u_partner.duplicates_sent;
    acks = u_partner.ack_seqs.size();
    submitted = ingress_submitted.size();
    delivered = ingress_delivered.size();
    bad_seq = seq_add(u_partner.next_transmit_seq, 24);
    covered_seq = seq_add(bad_seq, -1);
    u_partner.retrain_on_rollover = 1;
    u_partner.count_stray_naks = 1;
    u_partner.drop_naks = 1;

    // watch the link state and the first duplicate
    watching = 1;
    left_active = 0;
    left_at = 0.0;
    first_duplicate = -1.0;
    fork
      while (watching) begin
        core_cycles(1);
        if (!left_active && (u_partner.state != DL_ACTIVE || u_partner.phy_state != PHY_L0 || pipe_retrain)) begin
          left_active = 1;
          left_at = $realtime;
        end
        if (first_duplicate < 0.0 && u_partner.duplicates_sent != duplicates) first_duplicate = $realtime;
      end
    join_none

    repeat (24) u_partner.queue_tlp(5);
    u_partner.queue_tlp(5, -1, INJECT_BAD_LCRC);
    repeat (4) u_partner.queue_tlp(5);
    drain();
    watching = 0;
    core_cycles(2);
    u_partner.retrain_on_rollover = 0;
    u_partner.count_stray_naks = 0;

    // the first Ack after the first duplicate
    first_ack = -1;
    for (int i = acks; i < u_partner.ack_seqs.size() && first_duplicate >= 0.0; i++)
      if (u_partner.ack_times[i] >= first_duplicate) begin
        first_ack = i;
        break;
      end
    note($sformatf("lost Nak: %0d partner replays, %0d duplicates, %0d Naks after the lost one, %0d partner REPLAY_NUM rollovers",
                   u_partner.partner_replays - replays, u_partner.duplicates_sent - duplicates,
                   u_partner.stray_naks - strays, u_partner.partner_rollovers - rollovers));
    if (first_ack >= 0)
      note($sformatf("lost Nak: first Ack %03h (%03h or later expected), %0.1f ns after the first duplicate",
                     u_partner.ack_seqs[first_ack], covered_seq, u_partner.ack_times[first_ack] - first_duplicate));

    if (u_partner.drop_naks != 0) fail("lost Nak: the DUT sent no Nak to lose");
    if (first_duplicate < 0.0) fail("lost Nak: the partner's replay carried no duplicate");
    if (u_partner.stray_naks != strays)
      fail($sformatf("lost Nak: the DUT sent %0d more Naks for the same error", u_partner.stray_naks - strays));
    if (first_duplicate >= 0.0 && first_ack < 0) fail("lost Nak: no Ack after the duplicates");
    if (first_ack >= 0 && u_partner.ack_times[first_ack] - first_duplicate > 300.0)
      fail($sformatf("lost Nak: the first Ack came %0.1f ns after the first duplicate",
                     u_partner.ack_times[first_ack] - first_duplicate));
    if (first_ack >= 0 && seq_distance(covered_seq, u_partner.ack_seqs[first_ack]) >= 2048)
      fail($sformatf("lost Nak: the first Ack after the duplicates carries %03h, expected %03h or later",
                     u_partner.ack_seqs[first_ack], covered_seq));
    if (u_partner.partner_replays - replays != 1)
      fail($sformatf("lost Nak: the partner replayed %0d times, expected only its timeout replay",
                     u_partner.partner_replays - replays));
    if (u_partner.partner_rollovers != rollovers || left_active || u_partner.recovery_done != recoveries)
      fail($sformatf("lost Nak: the link left Active or L0 at %0.1f ns, after %0d rollovers of the partner's REPLAY_NUM",
                     left_at, u_partner.partner_rollovers - rollovers));

    // every TLP of the step reaches the fabric once and in order
    if (ingress_delivered.size() - delivered != ingress_submitted.size() - submitted)
      fail($sformatf("lost Nak: %0d TLPs reached the fabric, %0d were sent",
                     ingress_delivered.size() - delivered, ingress_submitted.size() - submitted));
    else
      for (int i = 0; i < ingress_submitted.size() - submitted; i++)
        if (ingress_delivered[delivered + i] != ingress_submitted[submitted + i]) begin
          fail($sformatf("lost Nak: fabric TLP %0d of the step is %08h, expected %08h", i,
                         ingress_delivered[delivered + i], ingress_submitted[submitted + i]));
          break;
        end
  endtask

  task automatic measure_timers(input string rate);
    int acks;
    int gaps;
    real sent;
    real latency;
    real low;
    real high;
    int ack_limit;
    int replay_limit;
    ack_limit = 150;
    replay_limit = 300;
    write_limits(ack_limit, replay_limit);
    drain();

    // Ack latency: one TLP, measured from the sample of its last DW
    acks = u_partner.acks_received;
    u_partner.queue_tlp(5);
    while (u_partner.acks_received == acks) core_cycles(1);
    latency = u_partner.ack_times[$] - u_partner.last_tlp_sample;
    low = (ack_limit - 1) * pclk_ns;
    high = ack_limit * pclk_ns + ingress_bound_ns(pclk_ns, core_ns) + egress_bound_ns(pclk_ns, core_ns) + 4.0 * pclk_ns;
    note($sformatf("%s: Ack %0.1f ns after the TLP, limit %0d pclk", rate, latency, ack_limit));
    if (latency < low || latency > high)
      fail($sformatf("%s: Ack latency %0.1f ns outside %0.1f to %0.1f ns for ACK_LIMIT %0d", rate, latency, low,
                     high, ack_limit));

    // replay timer: the partner holds its Acks
    u_partner.hold_acknak = 1;
    gaps = u_partner.replay_gaps.size();
    u_crossbar.push_tlp(6);
    sent = $realtime;
    while (u_partner.replay_gaps.size() == gaps && $realtime - sent < 4000.0) core_cycles(1);
    u_partner.hold_acknak = 0;
    if (u_partner.replay_gaps.size() == gaps) fail($sformatf("%s: no replay after the replay timer", rate));
    else begin
      latency = u_partner.replay_gaps[gaps];
      low = (replay_limit - 2) * pclk_ns - egress_bound_ns(pclk_ns, core_ns);
      high = (replay_limit + 2) * pclk_ns + 2.0 * egress_bound_ns(pclk_ns, core_ns);
      note($sformatf("%s: replay %0.1f ns after the first copy, limit %0d pclk", rate, latency, replay_limit));
      if (latency < low || latency > high)
        fail($sformatf("%s: replay after %0.1f ns, outside %0.1f to %0.1f ns for REPLAY_LIMIT %0d", rate,
                       latency, low, high, replay_limit));
    end
    drain();

    // the Ack after the replay made forward progress, so REPLAY_NUM is 0 again
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h0000_0300);
  endtask

  task automatic test_replay();
    logic [11:0] acked;
    real start;
    int unacked;
    int replays;
    int recoveries;
    int target;

    // timer limits at Gen5 and Gen4
    measure_timers("Gen5");
    recover(0);
    measure_timers("Gen4");
    recover(1);

    // an Ack with forward progress clears REPLAY_NUM from each DLLP slot of a beat
    write_limits(64, 120);
    drain();
    for (int slot = 0; slot < 4; slot++) begin
      replays = u_partner.replays_seen;
      u_partner.hold_acknak = 1;
      u_crossbar.push_tlp(6);
      start = $realtime;
      while (u_partner.replays_seen == replays && $realtime - start < 2000.0) core_cycles(4);
      u_partner.ack_slot_seq = 12'(u_partner.rx.next_rcv_seq - 1);
      u_partner.ack_slot = slot;
      core_cycles(60);
      u_partner.hold_acknak = 0;
      u_axi.read_expect(REG_STATUS, 32'h0, 32'h0000_0300);
      drain();
    end

    // REPLAY_NUM rollover: four timeouts without an Ack
    // The PHY is slow to enter Recovery here, so that a replay started before Recovery would show.
    u_partner.retrain_delay = 150;
    write_limits(64, 120);
    drain();
    replays = u_partner.replays_seen;
    recoveries = u_partner.recovery_done;
    u_partner.hold_acknak = 1;
    u_crossbar.push_tlp(5);
    start = $realtime;
    while (u_partner.replays_seen - replays < 4 && $realtime - start < 5000.0) core_cycles(4);
    u_partner.hold_acknak = 0;
    if (u_partner.recovery_done == recoveries) fail("no Recovery after REPLAY_NUM rolled over");
    if (expected_count[CNT_REPLAY_ROLLOVER] != 1) fail("REPLAY_NUM did not roll over on the fourth replay");
    drain();

    // REPLAY_NUM rollover: four Naks that repeat ACKD_SEQ, so none makes forward progress
    write_limits(64, 16'hFFFF);
    drain();
    acked = 12'(u_partner.rx.next_rcv_seq - 1);
    recoveries = u_partner.recovery_done;
    u_partner.hold_acknak = 1;
    u_crossbar.push_tlp(7);
    core_cycles(60);
    for (int i = 0; i < 4; i++) begin
      replays = u_partner.replays_seen;
      u_partner.queue_raw_dllp(ack_nak(1, acked), CNT_RX_NAK);
      start = $realtime;
      while (u_partner.replays_seen == replays && $realtime - start < 3000.0) core_cycles(4);
      if (u_partner.replays_seen == replays) fail($sformatf("no replay after Nak %0d for ACKD_SEQ", i + 1));
      if (i < 3 && u_partner.recovery_done != recoveries) fail("Recovery before REPLAY_NUM rolled over");
      core_cycles(30);
    end
    if (u_partner.recovery_done == recoveries) fail("replay before the Recovery that the rollover asked for");
    if (expected_count[CNT_REPLAY_ROLLOVER] != 2) fail("four Naks without progress did not roll REPLAY_NUM over");
    u_partner.retrain_delay = 0;
    u_partner.hold_acknak = 0;
    drain();

    // a Nak in the middle of a group once the buffer is full of minimum-size TLPs
    write_limits(64, 16'hFFFF);
    u_partner.hold_acknak = 1;
    target = int'(seq_add(u_partner.rx.next_rcv_seq, 400));
    target = (target & ~7) | 3;
    u_partner.pretend_bad_seq = target;
    u_crossbar.auto_min = 5;
    u_crossbar.auto_max = 5;
    u_crossbar.auto_on = 1;
    start = $realtime;
    while ($realtime - start < 4000.0) begin
      int low_cycles;
      low_cycles = 0;
      while (fab_tx_ready !== 1'b1 && low_cycles < 300) begin
        core_cycles(1);
        low_cycles++;
      end
      if (low_cycles >= 300) break;
      core_cycles(1);
    end
    u_crossbar.auto_on = 0;
    if ($realtime - start >= 4000.0) fail("fab_tx_ready never stayed low with the replay buffer full");
    unacked = u_crossbar.tlps_taken;
    note($sformatf("replay buffer full after %0d fabric TLPs", unacked));
    u_partner.hold_acknak = 0;
    drain();

    // 2 KB and 4 KB writes that fill the buffer while Acks are held
    write_limits(64, 3000);
    u_partner.hold_acknak = 1;
    repeat (3) begin
      u_crossbar.push_tlp(1029);
      u_crossbar.push_tlp(517);
    end
    core_cycles(800);
    u_partner.hold_acknak = 0;
    drain();

    // a Nak that purges nothing replays long TLPs while Acks and UpdateFCs fall due
    u_partner.hold_acknak = 1;
    u_crossbar.push_tlp(1029);
    u_crossbar.push_tlp(517);
    u_crossbar.push_tlp(1029);
    core_cycles(400);
    replays = u_partner.replays_seen;
    u_partner.queue_raw_dllp(ack_nak(1, u_partner.last_ack_sent), CNT_RX_NAK);
    u_partner.auto_max = 12;
    u_partner.auto_on = 1;
    for (int kind = 0; kind < 3; kind++) begin
      core_cycles(150);
      rx_fc_header[kind] = 8'h40 + 8'(kind);
      rx_fc_data[kind] = 12'h400 + 12'(kind);
    end
    core_cycles(300);
    u_partner.auto_on = 0;
    u_partner.hold_acknak = 0;
    if (u_partner.replays_seen == replays) fail("no replay of long TLPs after a Nak");
    drain();

    // The replay buffer is full and the next TLP waits for room, which only an Ack can make. A Nak,
    // or else the replay timer, must still replay the buffer, because the partner Acks nothing before.
    u_partner.hold_acknak = 1;
    repeat (3) begin
      u_crossbar.push_tlp(1029);
      u_crossbar.push_tlp(517);
    end
    core_cycles(800);
    replays = u_partner.replays_seen;
    u_partner.queue_raw_dllp(ack_nak(1, u_partner.last_ack_sent), CNT_RX_NAK);
    start = $realtime;
    while (u_partner.replays_seen == replays && $realtime - start < 5000.0) core_cycles(4);
    u_partner.hold_acknak = 0;
    if (u_partner.replays_seen == replays)
      fail("no replay within 5 us of a Nak while the replay buffer is full and a new TLP waits for room");
    drain();

    // a Nak in every beat around the end of a replay
    nak_at_replay_end();
    check_counters("replay");
  endtask

  // Each try starts a fresh replay of 24 TLPs with a Nak that purges nothing,
  // and sends a second such Nak a number of beats later. The sweep of that
  // distance places the second Nak before, in and after the cycle in which
  // the replay ends, and each must resend every TLP from the first one. The
  // first Nak leaves on a pclk edge near the start or the middle of a
  // clk_core cycle, because a grid of whole beats skips one core cycle in nine.
  task automatic nak_at_replay_end();
    int tags [$];
    int submitted;
    int accepted;
    int replays;
    int first_replay;
    int tries;
    logic [11:0] acked;
    real first_nak;
    real second_nak;
    real restart;
    real last_copy;
    real first_end;
    real start;
    real worst;
    bit complete;

    write_limits(64, 384);
    worst = 0.0;
    tries = 0;
    for (int half = 0; half < 2; half++)
    for (int beats = 42; beats <= 54; beats++) begin
      drain();
      acked = u_partner.last_ack_sent;
      u_partner.hold_acknak = 1;
      submitted = egress_submitted.size();
      accepted = egress_accepted.size();
      repeat (24) u_crossbar.push_tlp(16);
      start = $realtime;
      core_cycles(4);
      while ((u_crossbar.backlog() > 0 || egress_outstanding() > 0) && $realtime - start < 1000.0) core_cycles(1);
      if ($realtime - start >= 1000.0) fail("Nak at replay end: the 24 TLPs did not reach the partner within 1000 ns");
      tags = egress_submitted[submitted:$];

      // two Naks for ACKD_SEQ, the given number of beats apart
      do @(posedge pclk_g5);
      while (core_phase() < 0.5 * half || core_phase() >= 0.5 * half + 0.125);
      replays = u_partner.replays_seen;
      first_replay = u_partner.replay_times.size();
      u_partner.queue_raw_dllp(ack_nak(1, acked), CNT_RX_NAK);
      repeat (beats) @(posedge pclk_g5);
      if (u_partner.replays_seen == replays)
        fail($sformatf("Nak at replay end: the replay had not reached the link %0d beats after the first Nak", beats));
      first_nak = u_partner.injected_time;
      u_partner.queue_raw_dllp(ack_nak(1, acked), CNT_RX_NAK);
      while (u_partner.injected_dllps.size() > 0) @(posedge pclk_g5);
      second_nak = u_partner.injected_time;
      tries++;

      // wait for the copy of the newest TLP that follows the second replay
      first_end = -1.0;
      complete = 0;
      while (!complete && $realtime - second_nak < 2000.0) begin
        core_cycles(1);
        if (u_partner.replays_seen - replays == 1 &&
            u_partner.copy_time[tags[$]] >= u_partner.replay_times[first_replay])
          first_end = u_partner.copy_time[tags[$]];
        if (u_partner.replays_seen - replays >= 2)
          complete = u_partner.copy_time[tags[$]] >= u_partner.replay_times[first_replay + 1];
      end
      u_partner.hold_acknak = 0;
      if (!complete) begin
        fail($sformatf("Nak at replay end: no second replay within 2000 ns of a Nak %0.0f ns behind the first",
                       second_nak - first_nak));
        drain();
        continue;
      end
      restart = u_partner.replay_times[first_replay + 1];
      last_copy = u_partner.copy_time[tags[$]];
      note($sformatf("Nak at replay end: Naks %0.0f ns apart, first replay %s, restart %0.1f ns and last copy %0.1f ns after the second Nak",
                     second_nak - first_nak,
                     first_end < 0.0 ? "cut short" :
                                       $sformatf("ended on the link %0.1f ns after the second Nak", first_end - second_nak),
                     restart - second_nak, last_copy - second_nak));
      if (last_copy - second_nak > worst) worst = last_copy - second_nak;

      // every TLP once more, in order, and soon
      if (restart < second_nak || u_partner.copy_time[tags[0]] != restart)
        fail($sformatf("Nak at replay end: the second replay did not start with the first unacknowledged TLP after a Nak %0.0f ns behind the first",
                       second_nak - first_nak));
      for (int i = 0; i < tags.size(); i++) begin
        real copy;
        copy = u_partner.copy_time[tags[i]];
        if (copy < restart || (i > 0 && copy <= u_partner.copy_time[tags[i - 1]])) begin
          fail($sformatf("Nak at replay end: TLP %0d of %0d not resent in order after a Nak %0.0f ns behind the first",
                         i, tags.size(), second_nak - first_nak));
          break;
        end
      end
      if (last_copy - second_nak > 200.0)
        fail($sformatf("Nak at replay end: the TLPs were resent %0.1f ns after a Nak %0.0f ns behind the first, the bound is 200 ns",
                       last_copy - second_nak, second_nak - first_nak));
      drain();
      if (u_partner.replays_seen - replays != 2)
        fail($sformatf("Nak at replay end: %0d replays for two Naks %0.0f ns apart", u_partner.replays_seen - replays,
                       second_nak - first_nak));
      if (egress_accepted.size() - accepted != tags.size() || egress_accepted[accepted:$] != tags)
        fail($sformatf("Nak at replay end: %0d TLPs accepted by the partner, %0d sent",
                       egress_accepted.size() - accepted, tags.size()));
    end
    note($sformatf("Nak at replay end: %0d Naks, TLPs resent at most %0.1f ns after the second Nak", tries, worst));
  endtask

  // position of now in the clk_core cycle, 0 at a rising edge
  function automatic real core_phase();
    real since;
    since = $realtime - core_period / 2.0;
    return (since - core_period * $floor(since / core_period)) / core_period;
  endfunction

  // ==================================================================
  // DLLP ORDER AND DL INITIALIZATION
  // ==================================================================

  task automatic test_dllp_order();
    ack_after_ack();
    update_fc_under_load();
    update_fc_every_cycle();
    check_counters("DLLP order");
  endtask

  // ACK AFTER ACK
  // Two 5-DW TLPs from the partner, the second 50 to 90 beats after the first,
  // with no egress traffic. Across the sweep the second TLP is accepted in
  // and around the cycle in which the Ack of the first is taken.
  task automatic ack_after_ack();
    int acks;
    real queued;
    real offset;
    real earliest;
    real latest;
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int gap = 50; gap <= 90; gap++) begin
      drain();
      acks = u_partner.acks_received;
      u_partner.queue_tlp(5, gap % 8);
      repeat (gap) @(posedge pclk_g5);
      queued = $realtime;
      u_partner.queue_tlp(5);
      while (u_partner.last_tlp_sample < queued || u_partner.acks_received == acks) core_cycles(1);
      offset = u_partner.last_tlp_sample - u_partner.ack_times[acks];
      if (offset < earliest) earliest = offset;
      if (offset > latest) latest = offset;
    end
    drain();
    note($sformatf("Ack after Ack: the second TLP sampled %0.1f to %0.1f ns after the first Ack arrived", earliest,
                   latest));
  endtask

  // UPDATEFC UNDER LOAD
  // TLPs of 300 to 520 DWs back to back from the crossbar while P credits rise
  // every 30 to 60 ns, so that a P change waits at nearly every packet
  // boundary. Cpl and NP credits rise once each in turn, at first with no
  // TLPs from the partner, then with them, so that Acks fall due too.
  task automatic update_fc_under_load();
    bit running;
    real worst [3] = '{0.0, 0.0, 0.0};
    u_crossbar.pace = PACE_FULL;
    u_crossbar.auto_min = 300;
    u_crossbar.auto_max = 520;
    u_crossbar.auto_on = 1;
    running = 1;
    fork
      while (running) begin
        core_cycles($urandom_range(34, 68));
        if (running) begin
          rx_fc_header[0] += 8'd1;
          rx_fc_data[0] += 12'd16;
        end
      end
    join_none
    core_cycles(200);

    for (int i = 0; i < 12; i++) begin
      int kind;
      int count;
      real changed;
      if (i == 8) begin
        u_partner.auto_min = 5;
        u_partner.auto_max = 20;
        u_partner.auto_on = 1;
      end
      kind = i % 2 == 0 ? 2 : 1;
      count = u_partner.update_fc_count[kind];
      rx_fc_header[kind] += 8'd1;
      rx_fc_data[kind] += 12'd8;
      changed = $realtime;
      core_cycles($urandom_range(300, 500));
      if (u_partner.update_fc_count[kind] != count && u_partner.update_fc_time[kind] - changed > worst[kind])
        worst[kind] = u_partner.update_fc_time[kind] - changed;
    end
    running = 0;
    u_partner.auto_on = 0;
    u_crossbar.auto_on = 0;
    drain();
    note($sformatf("UpdateFC under load: NP at most %0.1f ns and Cpl at most %0.1f ns after a change", worst[1],
                   worst[2]));
  endtask

  // UPDATEFC EVERY CYCLE
  // Credits of one to three types change at every edge, so an UpdateFC is due
  // at every packet boundary, while the crossbar keeps TLPs of 5 to 1029 DWs
  // backlogged and the partner's TLPs keep Acks due. The partner's order rule
  // judges each new TLP against the oldest change of each type still owed.
  localparam real FC_EVERY_CYCLE_NS = 5000.0;

  task automatic update_fc_every_cycle();
    int changes [3] = '{0, 0, 0};
    int tlps;
    int updates;
    int acks;
    real start;
    drain();
    tlps = egress_accepted.size();
    updates = u_partner.update_fc_count[0] + u_partner.update_fc_count[1] + u_partner.update_fc_count[2];
    acks = u_partner.acks_received;
    u_crossbar.pace = PACE_FULL;
    u_crossbar.auto_min = 5;
    u_crossbar.auto_max = 1029;
    u_crossbar.auto_on = 1;
    u_partner.auto_min = 5;
    u_partner.auto_max = 25;
    u_partner.auto_on = 1;
    start = $realtime;
    while ($realtime - start < FC_EVERY_CYCLE_NS) begin
      bit [2:0] types;
      types = 3'($urandom_range(1, 7));
      for (int k = 0; k < 3; k++)
        if (types[k]) begin
          rx_fc_header[k] += 8'd1;
          rx_fc_data[k] += 12'd4;
          changes[k]++;
        end
      core_cycles(1);
    end
    u_partner.auto_on = 0;
    u_crossbar.auto_on = 0;
    drain();
    note($sformatf("UpdateFC every cycle: %0d/%0d/%0d changes of P/NP/Cpl in %0.0f ns with SLOTS = %0d, %0d egress TLPs, %0d UpdateFCs, %0d Acks",
                   changes[0], changes[1], changes[2], FC_EVERY_CYCLE_NS, SLOTS, egress_accepted.size() - tlps,
                   u_partner.update_fc_count[0] + u_partner.update_fc_count[1] + u_partner.update_fc_count[2] - updates,
                   u_partner.acks_received - acks));
  endtask

  // a flow-control DLLP of the partner with its own credits, behind idle DWs
  function automatic void push_partner_fc(input logic [7:0] fc_type, input int kind, input int idle_dws = 0);
    logic [31:0] idle [$];
    if (idle_dws > 0) u_partner.push_packet(idle, null, idle_dws);
    u_partner.push_dllp(dllp_dws(flow_control(fc_type, kind, tx_fc_header[kind], tx_fc_data[kind])));
  endfunction

  // A link reset, with the partner's flow-control DLLPs held back until the
  // DUT is in Init1 and its InitFC1 groups reach the partner.
  task automatic restart_held(input int round);
    real start;
    drain();
    u_partner.fc_hold = 1;
    if (round % 2 == 0) core_reset();
    else pipe_reset();
    core_cycles(10);
    start = $realtime;
    while (!(u_partner.state != DL_INACTIVE && u_partner.dut_initfc1_seen) &&
           !waited_too_long(start, "no InitFC1 from the DUT within 3 us of a link reset"))
      core_cycles(1);
  endtask

  function automatic bit waited_too_long(input real start, input string failure);
    if ($realtime - start <= 3000.0) return 0;
    fail(failure);
    return 1;
  endfunction

  task automatic test_dl_init();
    for (int round = 0; round < 6; round++) recovery_in_init(round);
    for (int gap = 0; gap <= 20; gap++) initfc2_behind_initfc1(gap);
    traffic(400.0, 20, 20);
    drain();
    check_counters("DL initialization");
  endtask

  // RECOVERY IN INIT1 AND INIT2
  // The DUT waits in Init1, or in Init2 once the partner's InitFC1 group has
  // come, while the PHY holds pipe_l0 low for 300 to 550 beats. The
  // partner's InitFC1 group, or its InitFC2 group in Init2, goes out in the
  // first data block after the Recovery, and then the partner lets its own
  // flow-control DLLPs go.
  task automatic recovery_in_init(input int round);
    bit init2;
    int beats;
    int done;
    real start;
    init2 = round >= 3;
    beats = 300 + 125 * (round % 3);
    restart_held(round);
    if (init2) begin
      for (int k = 0; k < 3; k++) push_partner_fc(DLLP_INITFC1, k);
      start = $realtime;
      while (!u_partner.dut_initfc2_seen && !waited_too_long(start, "no InitFC2 from the DUT after the partner's InitFC1 group"))
        core_cycles(1);
    end
    wait_ns(200.0 + 200.0 * (round % 3));
    note($sformatf("Recovery in Init%0d for %0d beats", init2 ? 2 : 1, beats));
    u_partner.recovery_beats = beats;
    done = u_partner.recovery_done;
    u_partner.recovery_rate = 1'b1;
    u_partner.recovery_request = 1;
    start = $realtime;
    while (u_partner.phy_state != PHY_REC && $realtime - start < 2000.0) core_cycles(1);
    for (int k = 0; k < 3; k++) push_partner_fc(init2 ? DLLP_INITFC2 : DLLP_INITFC1, k);
    while (u_partner.recovery_done == done && $realtime - start < 4000.0) core_cycles(4);
    if (u_partner.recovery_done == done) fail("Recovery in Init did not complete");
    u_partner.recovery_beats = 48;
    u_partner.fc_hold = 0;
    wait_active();
    u_crossbar.push_tlp(12);
    u_partner.queue_tlp(12);
    drain();
  endtask

  // INITFC2 BEHIND INITFC1
  // The partner's InitFC2-P follows its InitFC1 group by 0 to 20 beats, so the
  // DUT enters Active while its own InitFC2 group goes out. The link then
  // stays up long enough for the partner to find an UpdateFC on entry missing.
  task automatic initfc2_behind_initfc1(input int gap);
    real start;
    restart_held(gap);
    start = $realtime;
    while (u_partner.state != DL_INIT2 && !waited_too_long(start, "the partner did not reach Init2 on the DUT's InitFC1 group"))
      core_cycles(1);
    @(posedge pclk_g5);
    #(0.3);
    note($sformatf("partner InitFC2-P %0d beats behind its InitFC1 group", gap));
    for (int k = 0; k < 3; k++) push_partner_fc(DLLP_INITFC1, k);
    push_partner_fc(DLLP_INITFC2, 0, 8 * gap);
    u_partner.fc_hold = 0;
    wait_active();
    wait_ns(64.0 * core_ns + u_partner.FC_ENTRY_LATE_NS + 20.0);
  endtask

  task automatic test_cut_through();
    int asserted;
    int skipped;
    int naks;
    int replays;
    int tag;
    int delivered;
    asserted = egress_asserted;
    skipped = egress_skipped;
    u_crossbar.pace = PACE_SAME_RATE;
    u_crossbar.push_tlp(1029);
    drain();
    // beats that a burst of the same-rate pattern queues behind their own TLP are contended
    if (egress_asserted - asserted < 15)
      fail($sformatf("4 KB TLP at the link rate: only %0d beats asserted, %0d contended", egress_asserted - asserted,
                     egress_skipped - skipped));
    check_counters("cut-through at the link rate");

    u_crossbar.pace = PACE_SLOW;
    u_crossbar.slow_divider = 2;
    u_crossbar.push_tlp(1029);
    u_crossbar.push_tlp(5);
    drain();
    u_crossbar.pace = PACE_FULL;
    if (expected_count[CNT_TX_UNDERRUN] != 1) fail("the slow 4 KB TLP did not underrun");

    // longest TLPs at a third of the pace run dry at other points of their length
    u_crossbar.pace = PACE_SLOW;
    u_crossbar.slow_divider = 3;
    u_crossbar.push_tlp(1031);
    u_crossbar.push_tlp(5);
    u_crossbar.push_tlp(1030);
    u_crossbar.push_tlp(5);
    drain();
    u_crossbar.pace = PACE_FULL;
    if (expected_count[CNT_TX_UNDERRUN] != 3) fail("the slow 1031 and 1030 DW TLPs did not both underrun");

    // source stop after the first beat
    // The 5-DW TLP in front is offered at fabric DW 3, so it ends its beat and
    // the 1029-DW TLP starts a beat of its own. Packed behind the steps
    // above, the short TLP leaves the row at DW 3, and the first beat of the
    // long one fills DWs 3 to 7 of a link word with 1024 DWs behind it. The
    // source stops for 40 cycles after each first beat, far longer than the
    // hold waits, and then goes on at half pace.
    naks = u_partner.naks_sent;
    replays = u_partner.replays_seen;
    u_crossbar.pace = PACE_SLOW;
    u_crossbar.slow_divider = 2;
    u_crossbar.start_pause = 40;
    u_crossbar.push_tlp_at(5, 3);
    tag = u_crossbar.next_tag;
    u_crossbar.push_tlp(1029);
    u_crossbar.push_tlp(5);
    drain();
    u_crossbar.start_pause = 0;
    u_crossbar.pace = PACE_FULL;
    if (expected_count[CNT_TX_UNDERRUN] != 4) fail("the TLP stopped after its first beat did not underrun once");
    if (u_partner.naks_sent - naks != 1)
      fail($sformatf("the TLP stopped after its first beat drew %0d Naks, expected 1", u_partner.naks_sent - naks));
    if (u_partner.replays_seen - replays != 1)
      fail($sformatf("the TLP stopped after its first beat was replayed %0d times, expected once",
                     u_partner.replays_seen - replays));
    delivered = 0;
    foreach (egress_accepted[i]) if (egress_accepted[i] == tag) delivered++;
    if (delivered != 1) fail($sformatf("the TLP stopped after its first beat was delivered %0d times", delivered));
    check_counters("cut-through stop after the first beat");

    traffic(400.0, 20, 20);
    drain();
    check_counters("cut-through underrun");
  endtask

  // EGRESS PACKING
  // A backlog of egress TLPs with short fabric gaps between them. The row that
  // ends a TLP goes out at once only when no beat waits in the input
  // registers, which here leaves about 7% of the link DWs idle after the
  // ready dips. A row that went out early while the next beat waits would
  // raise that share to about 12%, so the limit is 10%.
  task automatic egress_packing();
    longint idle;
    longint sent;
    int ready_cycles;
    u_partner.auto_on = 0;
    drain();
    u_crossbar.pace = PACE_FULL;
    u_crossbar.filler_max = 3;
    u_crossbar.auto_min = 30;
    u_crossbar.auto_max = 60;
    u_crossbar.auto_on = 1;
    wait_ns(600.0);

    window_tx_tlp_dws = 0;
    window_tx_dllp_dws = 0;
    window_tx_idle_dws = 0;
    window_on = 1;
    ready_cycles = 0;
    repeat (1600) begin
      core_cycles(1);
      if (fab_tx_ready === 1'b1) ready_cycles++;
    end
    window_on = 0;
    idle = window_tx_idle_dws;
    sent = window_tx_tlp_dws;
    u_crossbar.auto_on = 0;
    u_crossbar.filler_max = 0;
    drain();

    note($sformatf("egress packing: %0d TLP DWs, %0d IDL DWs, fab_tx_ready high in %0d of 1600 cycles",
                   sent, idle, ready_cycles));
    if (ready_cycles > 1500) fail("egress packing: no backlog, fab_tx_ready stayed high");
    if (10 * idle > sent + idle)
      fail($sformatf("egress packing: %0d of %0d link DWs idle behind backlogged TLPs", idle, sent + idle));
    check_counters("egress packing");
  endtask

  // WHOLE TLPS
  // The crossbar stores a TLP from a port at another rate whole, so it offers
  // every beat of it on consecutive cycles, and such a TLP must never run the
  // TX FIFO dry. The next TLP often starts in the beat that ends the one
  // before. The partner's TLPs keep Acks due, and the crossbar returns a
  // posted header credit as each of them arrives, so UpdateFCs are due too.
  task automatic whole_offers(input real ns);
    fabric_tlp offered [$];
    int underruns;
    int dry;
    int long_tlps;
    int delivered;
    real start;
    drain();
    underruns = expected_count[CNT_TX_UNDERRUN];
    delivered = ingress_delivered.size();
    long_tlps = 0;
    u_partner.auto_min = 5;
    u_partner.auto_max = 40;
    u_partner.auto_on = 1;
    u_crossbar.pace = PACE_FULL;
    u_crossbar.auto_on = 0;
    u_crossbar.filler_max = 7;
    start = $realtime;
    while ($realtime - start < ns) begin
      if (u_crossbar.pending.size() < 2) begin
        int length;
        length = $urandom_range(99) < 10 ? $urandom_range(46, 305) : $urandom_range(5, 45);
        if (length > 45) long_tlps++;
        u_crossbar.push_tlp(length);
        offered.push_back(u_crossbar.pending[$]);
      end
      rx_fc_header[0] = 8'(rx_fc_header[0] + ingress_delivered.size() - delivered);
      delivered = ingress_delivered.size();
      core_cycles(1);
    end
    u_partner.auto_on = 0;
    drain();
    u_crossbar.filler_max = 0;

    dry = 0;
    foreach (offered[i]) if (offered[i].link_edb) dry++;
    note($sformatf("whole TLPs: %0d offered (%0d over 45 DWs) in %0.0f ns with SLOTS = %0d, %0d ran dry, TX_UNDERRUN stepped by %0d",
                   offered.size(), long_tlps, ns, SLOTS, dry, expected_count[CNT_TX_UNDERRUN] - underruns));
    if (dry > 0 || expected_count[CNT_TX_UNDERRUN] != underruns)
      fail($sformatf("whole TLPs: %0d of %0d TLPs offered whole ran the TX FIFO dry with SLOTS = %0d", dry,
                     offered.size(), SLOTS));
    check_counters("whole TLPs");
  endtask

  // ONE-SLOT FILL
  // With one slot a beat takes one TLP start, so minimum-size TLPs can fill
  // 1.125 x 5 DWs per ns of the 7.88 that the link carries, about 71%. The
  // crossbar offers one 5-DW TLP in DWs 0 to 4 of every beat, and the partner
  // sends 5-DW TLPs back to back within the NP header credits, which the
  // crossbar returns as each TLP arrives. The credit changes and the Acks
  // keep DLLPs due all the time.
  localparam int FILL_CREDITS = 12;          // NP headers advertised at link-up
  localparam real FILL_PASS_PCT = 68.0;

  task automatic one_slot_fill();
    int consumed;
    int delivered;
    int ready_low;
    int cycles;
    real window_start;
    real capacity;
    real fill;
    if (SLOTS != 1) begin
      fail($sformatf("one-slot fill: the bench is built with SLOTS = %0d", SLOTS));
      return;
    end
    write_limits(256, 384);
    consumed = 0;
    delivered = ingress_delivered.size();
    u_crossbar.pace = PACE_FULL;
    u_crossbar.auto_min = 5;
    u_crossbar.auto_max = 5;
    u_crossbar.auto_on = 1;

    // partner within its credits, crossbar returning them
    fork
      while (u_crossbar.auto_on) begin
        while (u_partner.request_length.size() < 2 && 8'(u_partner.dut_fc_header[1] - 8'(consumed)) inside {[1:128]}) begin
          u_partner.queue_tlp(5);
          consumed++;
        end
        rx_fc_header[1] = 8'(FILL_CREDITS + ingress_delivered.size() - delivered);
        core_cycles(1);
      end
    join_none

    wait_ns(1000.0);
    window_tx_tlp_dws = 0;
    window_tx_dllp_dws = 0;
    window_tx_idle_dws = 0;
    window_rx_tlp_dws = 0;
    window_start = $realtime;
    window_on = 1;
    ready_low = 0;
    cycles = 0;
    while ($realtime - window_start < 10000.0) begin
      core_cycles(1);
      cycles++;
      if (fab_tx_ready !== 1'b1) ready_low++;
    end
    window_on = 0;
    capacity = ($realtime - window_start) / pclk_ns * 8.0 * 64.0 / 65.0;
    u_crossbar.auto_on = 0;
    drain();

    fill = 100.0 * window_tx_tlp_dws / capacity;
    note($sformatf("one-slot fill: egress %0d TLP DWs, %0d DLLP DWs, %0d IDL DWs of %0.0f link DW slots, fab_tx_ready low in %0d of %0d cycles; ingress %0d TLP DWs",
                   window_tx_tlp_dws, window_tx_dllp_dws, window_tx_idle_dws, capacity, ready_low, cycles,
                   window_rx_tlp_dws));
    $display("FIGURE one_slot_fill_pct %0.2f", fill);
    if (fill < FILL_PASS_PCT)
      fail($sformatf("one-slot fill: egress TLP DWs fill %0.2f%% of the link, under %0.1f%%", fill, FILL_PASS_PCT));
    write_limits(64, 384);
    check_counters("one-slot fill");
  endtask

  task automatic test_os_slots();
    int granted;
    u_crossbar.auto_min = 64;
    u_crossbar.auto_max = 520;
    u_crossbar.auto_on = 1;
    u_partner.auto_max = 12;
    u_partner.auto_on = 1;
    granted = u_partner.slots_granted;
    for (int i = 0; i < 12; i++) begin
      wait_ns(100.0 + $urandom_range(0, 300));
      u_partner.slot_hold_beats = $urandom_range(1, 8);
      u_partner.slot_request = 1;
      while (u_partner.slot_request || u_partner.slot_phase != 0) core_cycles(1);
    end
    drain();
    u_partner.slot_request = 1;
    while (u_partner.slot_request || u_partner.slot_phase != 0) core_cycles(1);
    if (u_partner.slots_granted - granted != 13) fail("not every ordered-set slot was granted");
    if (u_partner.skp_sent == 0) fail("no receive SKP ordered set was sent");
    traffic(300.0, 20, 20);
    drain();
    check_counters("ordered-set slots");
  endtask

  task automatic test_nullify();
    int nullified_lengths [3] = '{200, 40, 6};
    int offset_tails [3] = '{1, 7, 16};
    u_crossbar.filler_max = 0;

    // tails at every DW position, a nullified TLP sharing its tail beat with the next start
    for (int length = 5; length < 14; length++) begin
      u_crossbar.push_tlp(length, 1);
      u_crossbar.push_tlp(5);
      u_crossbar.push_tlp(length + 1, 1);
      u_crossbar.push_tlp(length, 1);
      u_crossbar.push_tlp(length + 2);
    end
    u_crossbar.push_tlp(300, 1);
    u_crossbar.push_tlp(6);
    drain();

    // a Nak for the TLP right after a nullified one, which shares its sequence number
    foreach (nullified_lengths[i]) begin
      u_partner.pretend_bad_seq = int'(u_partner.rx.next_rcv_seq);
      u_crossbar.push_tlp(nullified_lengths[i], 1);
      u_crossbar.push_tlp(5);
      u_crossbar.push_tlp(7);
      drain();
    end

    // the same Nak behind a nullified TLP that kept its fabric offset
    for (int offset = 1; offset <= 2; offset++)
      foreach (offset_tails[i]) offset_rollback(offset, 8 - offset + offset_tails[i]);

    // Naks while nullified tails arrive in almost every cycle
    counter_exact[CNT_REPLAY_COUNT] = 0;
    counter_exact[CNT_REPLAY_TIMEOUT] = 0;
    counter_exact[CNT_REPLAY_ROLLOVER] = 0;
    u_crossbar.auto_nullify_percent = 50;
    u_crossbar.auto_on = 1;
    for (int i = 0; i < 40; i++) begin
      u_crossbar.auto_min = i < 24 ? 5 : 20;
      u_crossbar.auto_max = i < 24 ? 9 : 90;
      core_cycles($urandom_range(20, 60));
      if (u_partner.state == DL_ACTIVE) u_partner.nak_due = 1;
    end
    u_crossbar.auto_on = 0;
    u_crossbar.auto_nullify_percent = 0;
    drain();
    // random gaps inside and between TLPs; an underrun is allowed then
    u_crossbar.filler_max = 3;
    u_crossbar.pace = PACE_RANDOM;
    u_crossbar.auto_nullify_percent = 20;
    traffic(600.0, 20, 30);
    u_crossbar.auto_nullify_percent = 0;
    drain();
    u_crossbar.pace = PACE_FULL;
    check_counters("nullify");
  endtask

  // OFFSET ROLLBACK
  // A TLP that starts at fabric DW 1 or 2 on a quiet link keeps that offset,
  // and the replay buffer holds a skip marker in front of it. When it is
  // nullified, packing rolls back to its STP, where a 5-DW TLP and the STP of
  // a 12-DW TLP would follow in the same buffer row. The partner rejects the
  // 5-DW TLP, so its Nak, which purges nothing, replays both through that row.
  // The tail of the nullified TLP ends in DW 0 or DW 6 of its second beat or
  // in DW 7 of its third, which covers each way that packing rolls back.
  task automatic offset_rollback(input int offset, input int length);
    int lead;
    int nullified;
    int short_tag;
    int long_tag;
    int accepted;
    int replays;
    real start;

    // Two 9-DW TLPs from fabric DW 7 leave packing at DW 0 of a row with no STP.
    repeat (2) begin
      lead = u_crossbar.next_tag;
      u_crossbar.push_tlp_at(9, 7);
      drain();
    end
    accepted = egress_accepted.size();
    replays = u_partner.replays_seen;
    u_partner.pretend_bad_seq = int'(u_partner.rx.next_rcv_seq);
    nullified = u_crossbar.next_tag;
    u_crossbar.push_tlp_at(length, offset, 1);
    short_tag = u_crossbar.next_tag;
    u_crossbar.push_tlp(5);
    long_tag = u_crossbar.next_tag;
    u_crossbar.push_tlp(12);

    start = $realtime;
    while (egress_accepted.size() - accepted < 2 && $realtime - start < 2000.0) core_cycles(4);
    if (fabric_by_tag[lead].link_stp_dw != 7 || fabric_by_tag[nullified].link_stp_dw != offset)
      fail($sformatf("offset rollback: the lead TLP started at link DW %0d and the nullified one at %0d, not at their fabric offsets 7 and %0d",
                     fabric_by_tag[lead].link_stp_dw, fabric_by_tag[nullified].link_stp_dw, offset));
    if (egress_accepted.size() - accepted == 1 && egress_accepted[accepted] == short_tag)
      fail($sformatf("offset rollback: the 12-DW TLP was not delivered within 2 us, only the 5-DW TLP ahead of it, behind a nullified TLP of %0d DWs at DW %0d",
                     length, offset));
    else if (egress_accepted.size() - accepted != 2 || egress_accepted[accepted] != short_tag ||
             egress_accepted[accepted + 1] != long_tag)
      fail($sformatf("offset rollback: %0d TLPs accepted within 2 us behind a nullified TLP of %0d DWs at DW %0d, not the 5-DW and 12-DW TLPs once each and in order",
                     egress_accepted.size() - accepted, length, offset));
    else if (u_partner.replays_seen - replays != 1)
      fail($sformatf("offset rollback: %0d replays for one Nak", u_partner.replays_seen - replays));
    drain();
  endtask

  // Nine core cycles take 8.0001 ns, so the core cycle count modulo 9 sets the phase against pclk.
  task automatic wait_phase(input int phase);
    core_cycles(120);
    while (u_crossbar.cycle % 9 != phase) core_cycles(1);
  endtask

  task automatic test_idle_latency(input string rate);
    int previous;
    for (int length = 5; length <= 40; length += 35) begin
      u_crossbar.pace = PACE_SAME_RATE;
      for (int step = 0; step < (length == 5 ? 18 : 3); step++) begin
        int align;
        align = length == 5 ? step % 8 : 3 * step;
        previous = egress_asserted;
        wait_phase(step % 9);
        u_crossbar.filler_left = align;
        u_crossbar.push_tlp(length);
        drain();
        if (egress_asserted == previous) fail($sformatf("%s: idle egress TLP had no beat asserted", rate));
        previous = ingress_asserted;
        wait_phase((step + 4) % 9);
        u_partner.queue_tlp(length, align);
        drain();
        if (ingress_asserted == previous) fail($sformatf("%s: idle ingress TLP had no DW asserted", rate));
        core_cycles(40);
      end
    end

    // two starts in one beat after idle, both ways
    core_cycles(150);
    u_crossbar.push_tlp(5);
    u_crossbar.push_tlp(5);
    u_partner.queue_tlp(5, 0);
    u_partner.queue_tlp(5);
    drain();
    u_crossbar.pace = PACE_FULL;
  endtask

  // GAP AFTER THE SECOND BEAT
  // Isolated TLPs on a quiet link, with the STP at fabric DW 1 to 7, whose
  // source stops for 12 cycles after the second beat and then offers the rest
  // on consecutive cycles. Only a gap after the first beat may add to a beat's
  // latency, so both beats ahead of the gap are asserted, except a second beat
  // with 7 DWs ahead of it. The rest may run the TX FIFO dry. A 5-DW TLP then
  // follows once the discarded rest has been read out, and the partner's Nak
  // for it brings the replay.
  localparam int SECOND_GAP_CYCLES = 12;
  int second_gap_lengths [$] = '{30, 175, 212, 1029};

  task automatic second_beat_gap(input string rate);
    int step;
    int dry;
    int asserted;
    int asserted_at_push;
    fabric_tlp offered [$];
    fabric_tlp tlp;
    step = 0;
    asserted = egress_asserted;
    u_crossbar.pace = PACE_FULL;
    foreach (second_gap_lengths[i])
      for (int offset = 1; offset < 8; offset++) begin
        while (u_crossbar.cycle % 9 != step % 9) core_cycles(1);
        u_crossbar.second_pause = SECOND_GAP_CYCLES;
        u_crossbar.push_tlp_at(second_gap_lengths[i], offset);
        u_crossbar.second_pause = 0;
        tlp = u_crossbar.pending[$];
        offered.push_back(tlp);
        note($sformatf("%s: TLP %08h of %0d DWs at fabric DW %0d, phase %0d, gap of %0d cycles after its second beat",
                       rate, tlp.tag, second_gap_lengths[i], offset, step % 9, SECOND_GAP_CYCLES));
        step++;

        asserted_at_push = egress_asserted;
        while (!tlp.seen_on_link) core_cycles(1);
        if (egress_asserted - asserted_at_push < (offset == 1 ? 1 : 2))
          fail($sformatf("%s: %0d beats of TLP %08h asserted ahead of its source gap, expected %0d", rate,
                         egress_asserted - asserted_at_push, tlp.tag, offset == 1 ? 1 : 2));

        while (u_crossbar.backlog() > 0) core_cycles(1);
        wait_ns(48.0 * pclk_ns);
        u_crossbar.push_tlp(5);
        drain();
      end

    dry = 0;
    foreach (offered[t]) if (offered[t].link_edb) dry++;
    note($sformatf("%s: %0d TLPs with a gap after the second beat, %0d ran dry, %0d beats asserted", rate,
                   offered.size(), dry, egress_asserted - asserted));
  endtask

  // SHORT TLP THEN A LATE STP
  // A 5-DW TLP at fabric DW 1 goes out alone on a quiet link. A given number
  // of cycles after its beat, a 177-DW TLP follows with its STP alone at fabric
  // DW 7 and the rest in consecutive cycles. The STP that the short TLP left in
  // the open row must not hold the long one back, so the long TLP's first beat
  // must be asserted and within the egress bound at each of the nine phases.
  // At Gen4 the short TLP can still be on the link 18 cycles after its beat,
  // so the 12-cycle case is contended there and only its latency is checked,
  // and a 20-cycle case is judged in full.
  localparam int LATE_STP_LENGTH = 177;

  task automatic short_then_late_stp(input string rate, input int gap, input bit judged);
    fabric_tlp short_tlp;
    fabric_tlp long_tlp;
    longint start;
    int asserted;
    int beats;
    real latency;
    real spacing;
    real bound;
    real worst;
    start = u_crossbar.cycle;
    bound = egress_bound_ns(pclk_ns, core_ns);
    beats = 1 + (LATE_STP_LENGTH - 1) / 8;
    worst = 0.0;
    u_crossbar.pace = PACE_FULL;
    for (int phase = 0; phase < 9; phase++) begin
      while (u_crossbar.cycle % 9 != phase) core_cycles(1);
      u_crossbar.start_pause = gap - 1;
      u_crossbar.push_tlp_at(5, 1);
      short_tlp = u_crossbar.pending[$];
      while (short_tlp.beat_take.size() == 0) core_cycles(1);

      // The pause was loaded when the short TLP's beat was taken, so the long
      // TLP gets no pause of its own.
      u_crossbar.start_pause = 0;
      u_crossbar.push_tlp_at(LATE_STP_LENGTH, 7);
      long_tlp = u_crossbar.pending[$];

      while (!short_tlp.seen_on_link) core_cycles(1);
      asserted = egress_asserted;
      while (!long_tlp.seen_on_link) core_cycles(1);

      spacing = long_tlp.beat_take[0] - short_tlp.beat_take[0];
      if (long_tlp.beat_take.size() != beats || spacing < gap * core_ns - 0.01 || spacing > gap * core_ns + 0.01 ||
          long_tlp.beat_take[beats - 1] - long_tlp.beat_take[0] > (beats - 1) * core_ns + 0.01)
        fail($sformatf("%s: phase %0d, TLP %08h was taken in %0d beats, %0.3f ns after the 5-DW TLP, not in %0d consecutive beats %0d cycles after it",
                       rate, phase, long_tlp.tag, long_tlp.beat_take.size(), spacing, beats, gap));

      // Contention in the partner's judgement holds from the first contended
      // beat to the end of the TLP, and a first beat is never queued, so no
      // beat asserted means that the STP beat was excused.
      latency = long_tlp.link_times[0] - long_tlp.beat_take[0];
      if (latency > worst) worst = latency;
      note($sformatf("%s: phase %0d, STP of TLP %08h at fabric DW 7, %0d cycles after a 5-DW TLP, on the link %0.3f ns after its beat (bound %0.3f ns)",
                     rate, phase, long_tlp.tag, gap, latency, bound));
      if (judged && egress_asserted == asserted)
        fail($sformatf("%s: phase %0d, first beat of TLP %08h not asserted, the link was busy until %0.3f ns and the beat was taken at %0.3f ns",
                       rate, phase, long_tlp.tag, long_tlp.link_foreign, long_tlp.beat_take[0]));
      if (latency > bound + 0.002)
        fail($sformatf("%s: phase %0d, STP of TLP %08h on the link %0.3f ns after its beat, over the bound %0.3f ns",
                       rate, phase, long_tlp.tag, latency, bound));
      drain();
    end
    note($sformatf("%s: 9 phases of a late STP %0d cycles after a 5-DW TLP, worst %0.3f ns", rate, gap, worst));

    // The case lasts a whole number of 144 cycles, one period of the same-rate
    // pattern against pclk, to leave the phases of the Gen4 steps after it as
    // they are. At some other phases the testbench's own queue rule, which is
    // stricter than the interface's, asserts a beat of a 40-DW TLP there that
    // the interface counts as queued.
    while ((u_crossbar.cycle - start) % 144 != 0) core_cycles(1);
  endtask

  // SAME-RATE SWEEP
  // Beats are judged by the interface's contention rule rather than the
  // bench's, and the figures are printed for scripts/same_rate_sweep.sh.
  int sweep_lengths [$] = '{5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 22, 24, 26, 28, 30, 33, 36,
                            40, 44, 48, 56, 64, 80, 100, 130, 200, 300, 520, 1029};

  typedef struct {
    int tlps;
    int beats;
    int over;
    int bench_only;
    int dry;
    int missing;
    real worst;
  } sweep_count_t;

  // The rest of a TLP that ran dry is still discarded while the next one
  // arrives, so the next one is contended.
  function automatic void judge_sweep_tlp(input fabric_tlp tlp, input bit after_dry, input real bound,
                                          inout sweep_count_t count);
    bit contended;
    real link_rate;
    link_rate = 8.0 * 64.0 / 65.0 / pclk_ns;
    count.tlps++;
    if (tlp.link_times.size() == 0) begin
      count.missing++;
      return;
    end
    if (tlp.link_edb) begin
      string throttled;
      count.dry++;
      throttled = "";
      if (tlp.throttled) throttled = ", fab_tx_ready fell inside it";
      note($sformatf("sweep: TLP %08h of %0d DWs ran dry, its STP on the link at %0.3f ns%s", tlp.tag, tlp.dws.size(),
                     tlp.link_times[0], throttled));
    end

    contended = after_dry;
    foreach (tlp.beat_take[j]) begin
      int k;
      real latency;
      real ahead;
      k = tlp.beat_dw[j];
      if (k >= tlp.link_valid) break;
      if (tlp.beat_contended[j] || tlp.link_foreign >= tlp.beat_take[j] || tlp.aborted) contended = 1;
      if (contended) continue;
      latency = tlp.link_times[k] - tlp.beat_take[j];
      ahead = k - (tlp.beat_take[j] > tlp.link_times[0] ? link_rate * (tlp.beat_take[j] - tlp.link_times[0]) : 0.0);
      if (ahead <= 6.5) begin
        count.beats++;
        if (latency > count.worst) count.worst = latency;
        if (latency > bound + 0.002) begin
          count.over++;
          note($sformatf("sweep: TLP %08h of %0d DWs, DW %0d at %0.3f ns over the bound", tlp.tag, tlp.dws.size(), k,
                         latency));
        end
      end else if (!tlp.beat_queued[j] && latency > bound + 0.002) begin
        count.bench_only++;
      end
    end
  endfunction

  function automatic void print_sweep_count(input string rate, input int length, input sweep_count_t count);
    $display("SWEEP %s length %0d tlps %0d beats %0d over %0d worst %0.3f bench_only %0d dry %0d missing %0d",
             rate, length, count.tlps, count.beats, count.over, count.worst, count.bench_only, count.dry,
             count.missing);
  endfunction

  function automatic real sweep_bound();
    real bound_scale;
    if (!$value$plusargs("sweep_bound_scale=%f", bound_scale)) bound_scale = 1.0;
    return bound_scale * egress_bound_ns(pclk_ns, core_ns);
  endfunction

  // the most whole clk_core cycles that fit in two pclk cycles
  function automatic void start_lateness();
    u_crossbar.late_max = $rtoi(2.0 * pclk_ns / core_ns);
    u_crossbar.late_count.delete();
  endfunction

  function automatic void print_lateness(input string rate);
    string lateness;
    lateness = "";
    foreach (u_crossbar.late_count[cycles])
      lateness = {lateness, $sformatf(" %0d %0d", cycles, u_crossbar.late_count[cycles])};
    $display("SWEEP %s lateness%s", rate, lateness);
    u_crossbar.late_max = 0;
  endfunction

  task automatic test_same_rate_sweep(input string rate);
    int modulus;
    int first;
    int count;
    int phase_step;
    real bound;
    int total;
    bit pair;     // each TLP 112 cycles after a 5-DW TLP, whose STP stays in the open row

    modulus = pclk_ns < 1.5 ? 72 : 144;
    if (!$value$plusargs("sweep_first=%d", first)) first = 0;
    if (!$value$plusargs("sweep_count=%d", count)) count = sweep_lengths.size();
    if (!$value$plusargs("sweep_phase_step=%d", phase_step)) phase_step = 1;
    bound = sweep_bound();
    total = 0;
    if ($test$plusargs("sweep_late")) start_lateness();
    pair = $test$plusargs("sweep_pair");
    $display("SWEEP %s seed %0d lengths %0d offsets 8 phases %0d bound %0.3f lateness %0d%s", rate, seed, count,
             (modulus + phase_step - 1) / phase_step, bound, u_crossbar.late_max, pair ? " pair" : "");
    u_crossbar.pace = PACE_SAME_RATE;

    for (int i = first; i < first + count && i < sweep_lengths.size(); i++) begin
      fabric_tlp offered [$];
      sweep_count_t tally;
      int length;

      length = sweep_lengths[i];
      for (int align = 0; align < 8; align++) begin
        for (int phase = 0; phase < modulus; phase += phase_step) begin
          core_cycles($rtoi(length * pclk_ns / 7.0) + 60);
          if (pair) begin
            u_crossbar.filler_left = 0;
            u_crossbar.push_tlp(5);
            core_cycles(112);
          end
          while (u_crossbar.cycle % modulus != phase) core_cycles(1);
          u_crossbar.filler_left = align;
          u_crossbar.push_tlp(length);
          offered.push_back(u_crossbar.pending[$]);
        end
      end
      drain();

      tally = '{default: 0};
      foreach (offered[t]) judge_sweep_tlp(offered[t], t > 0 && offered[t - 1].link_edb, bound, tally);
      total += offered.size();
      print_sweep_count(rate, length, tally);
    end

    if (u_crossbar.late_max > 0) print_lateness(rate);
    $display("SWEEP %s done tlps %0d", rate, total);
    u_crossbar.pace = PACE_FULL;

    // one ingress TLP for the end-of-run checks
    u_partner.queue_tlp(5);
    drain();
  endtask

  // BACK-TO-BACK SWEEP
  // Long TLPs of the sweep's lengths follow each other with no DW between
  // them at the same-rate pace, and each beat trails its slot by up to the
  // whole clk_core cycles that fit in two pclk cycles, as the crossings
  // between the source link and this block can make it. With +sweep_dllp the
  // partner keeps Acks due, and the crossbar returns a posted header credit as
  // each partner TLP arrives, so UpdateFCs are due as well.
  localparam int SWEEP_LONG_DWS = 100;

  task automatic test_back_to_back(input string rate);
    int lengths [$];
    fabric_tlp offered [$];
    sweep_count_t tally [int];
    bit dllp_traffic;
    int count;
    int delivered;
    real bound;

    if (!$value$plusargs("sweep_tlps=%d", count)) count = pclk_ns < 1.5 ? 4000 : 2000;
    dllp_traffic = $test$plusargs("sweep_dllp");
    foreach (sweep_lengths[i])
      if (sweep_lengths[i] >= SWEEP_LONG_DWS) begin
        lengths.push_back(sweep_lengths[i]);
        tally[sweep_lengths[i]] = '{default: 0};
      end
    bound = sweep_bound();
    start_lateness();
    $display("SWEEP %s seed %0d back_to_back tlps %0d lengths %0d traffic %s lateness %0d bound %0.3f", rate, seed,
             count, lengths.size(), dllp_traffic ? "dllp" : "quiet", u_crossbar.late_max, bound);
    u_crossbar.pace = PACE_SAME_RATE;
    if (dllp_traffic) begin
      u_partner.auto_min = 5;
      u_partner.auto_max = 40;
      u_partner.auto_on = 1;
    end

    delivered = ingress_delivered.size();
    while (offered.size() < count || u_crossbar.backlog() > 0) begin
      if (offered.size() < count && u_crossbar.pending.size() < 2) begin
        u_crossbar.push_tlp(lengths[$urandom_range(0, lengths.size() - 1)]);
        offered.push_back(u_crossbar.pending[$]);
      end
      rx_fc_header[0] = 8'(rx_fc_header[0] + ingress_delivered.size() - delivered);
      delivered = ingress_delivered.size();
      core_cycles(1);
    end
    drain();

    foreach (offered[t]) judge_sweep_tlp(offered[t], t > 0 && offered[t - 1].link_edb, bound,
                                         tally[offered[t].dws.size()]);
    if (offered.size() > 0 && offered[0].link_edb) note("sweep: the first TLP of the run, which started on a quiet link, ran dry");
    foreach (lengths[i]) print_sweep_count(rate, lengths[i], tally[lengths[i]]);
    print_lateness(rate);
    $display("SWEEP %s done tlps %0d", rate, offered.size());
    u_crossbar.pace = PACE_FULL;

    u_partner.queue_tlp(5);
    drain();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    u_axi.write(REG_SCRATCH, 32'h5A5A_1234);
    for (int round = 0; round < 2; round++) begin
      u_partner.auto_max = 40;
      u_partner.auto_on = 1;
      u_crossbar.auto_max = 40;
      u_crossbar.auto_on = 1;
      wait_ns(500.0 + 37.0 * round);
      // In the second round the PHY takes the link down only well after the reset has ended.
      u_partner.dl_down_delay = round == 1 ? 60 : 0;
      fork
        core_reset();
        begin
          #(10.0);
          u_axi.read_expect(REG_STATUS, 32'h0000_0400, 32'h0000_0403);
        end
      join
      access_after_link_reset(32'h5A5A_1234);
      wait_active();
      u_partner.dl_down_delay = 0;
      traffic(500.0, 40, 40);
      drain();
    end

    // the link fails without a reset: pipe_link_up low also takes the DLL to Inactive
    u_partner.auto_on = 1;
    u_crossbar.auto_on = 1;
    wait_ns(400.0);
    u_partner.allow_dl_down = 1;
    u_crossbar.abort_request = 1;
    egress_uncertain = 1;
    forced_end_armed = 1;
    forced_end_cause = $realtime + pclk_ns;
    forced_end_deadline = forced_end_cause + pclk_ns + 16.0 * core_ns;
    u_partner.drop_link_request = 1;
    core_cycles(40);
    u_crossbar.push_tlp(12);
    wait_active();
    u_partner.allow_dl_down = 0;
    traffic(400.0, 40, 40);
    drain();

    // pipe_l0 falls with pipe_link_up, so a TLP open at that moment may also count as a framing error,
    // at the link failure and when the slow PHY takes the link down after the second reset.
    u_axi.read(counter_offset(CNT_RX_FRAMING_ERR), data);
    if (data > 32'(expected_count[CNT_RX_FRAMING_ERR] + 2))
      fail($sformatf("RX_FRAMING_ERR reads %0d after a link failure", data));
    counter_exact[CNT_RX_FRAMING_ERR] = 0;
    check_counters("core reset");
  endtask

  // COUNTER EVENT AT A LINK RESET
  // Each try sends one 5-DW TLP with a bad LCRC on a quiet link and asserts a
  // link reset 0.4 ns, or one or two cycles more, after the edge of its verdict
  // beat on the fabric, so that the reset acts in the cycles where RX_LCRC_ERR
  // counts it. s_axi_aclk rises with the first or with the second clk_core
  // edge that samples the reset. Whether the event counts must not depend on
  // that phase, and with the reset a cycle later it must count. The tries
  // cover both link resets, each delay and each phase.
  // The LCRC sits in DW 4, because the verdict of an LCRC in DW 7 waits for
  // the next beat, whose arrival against the reset varies with pclk.
  task automatic counter_at_link_reset();
    int outcome [2][3][2];         // reset, delay, phase: -1 unseen, 0 lost, 1 counted, 2 both
    string reset_name [2] = '{"rst_core_n", "pipe_rst_n"};
    string edge_name [2] = '{"first", "second"};
    logic [31:0] count_before;
    logic [31:0] count_after;
    int missing;
    int tries;

    foreach (outcome[r, d, a]) outcome[r][d][a] = -1;
    u_partner.auto_on = 0;
    u_crossbar.auto_on = 0;
    tries = 0;
    missing = 12;
    while (missing > 0 && tries < 40) begin
      int reset;
      int delay;
      int phase;
      int change;
      bit rose;
      real verdict;
      real start;

      drain();
      u_axi.read(counter_offset(CNT_RX_LCRC_ERR), count_before);
      u_partner.queue_tlp(5, 0, INJECT_BAD_LCRC);

      // the verdict beat and the s_axi_aclk phase at its edge
      start = $realtime;
      verdict = -1.0;
      while (verdict < 0.0 && $realtime - start < 300.0) begin
        core_cycles(1);
        if (fab_rx_valid === 1'b1 && fab_rx_end[0] === 1'b1 && fab_rx_end_bad[0] === 1'b1) verdict = $realtime - 0.1;
      end
      if (verdict < 0.0) begin
        fail("link reset sweep: no verdict beat for the TLP with a bad LCRC");
        return;
      end
      rose = last_aclk_rise > verdict - 0.01;

      // the first reset and delay that this phase still lacks
      reset = tries % 2;
      delay = tries % 3;
      for (int r = 1; r >= 0; r--)
        for (int d = 2; d >= 0; d--)
          if (outcome[r][d][rose ^ (d % 2)] < 0) begin
            reset = r;
            delay = d;
          end
      phase = rose ^ (delay % 2);

      #(0.3 + delay * core_period);
      if (reset == 0) core_reset();
      else pipe_reset();
      wait_active();
      u_axi.read(counter_offset(CNT_RX_LCRC_ERR), count_after);
      change = int'(count_after) - int'(count_before);
      note($sformatf("link reset sweep: %s %0d cycles after the verdict beat, s_axi_aclk rising with the %s edge that samples it, RX_LCRC_ERR steps by %0d",
                     reset_name[reset], delay, edge_name[phase], change));
      if (change < 0 || change > 1) fail($sformatf("link reset sweep: RX_LCRC_ERR stepped by %0d for one TLP", change));
      else if (outcome[reset][delay][phase] < 0) begin
        outcome[reset][delay][phase] = change;
        missing--;
      end else if (outcome[reset][delay][phase] != change) begin
        outcome[reset][delay][phase] = 2;
      end
      tries++;
    end
    note($sformatf("link reset sweep: %0d tries", tries));

    // the same count at both phases, and always from one cycle after the verdict
    foreach (outcome[r, d]) begin
      if (outcome[r][d][0] < 0 || outcome[r][d][1] < 0)
        fail($sformatf("link reset sweep: %0d tries did not reach %s %0d cycles after a verdict beat at both s_axi_aclk phases",
                       tries, reset_name[r], d));
      else if (outcome[r][d][0] != outcome[r][d][1] || outcome[r][d][0] == 2)
        fail($sformatf("link reset sweep: RX_LCRC_ERR %s with s_axi_aclk rising with the second edge that samples the reset and %s with the first (%s %0d cycles after the verdict beat)",
                       outcome_text(outcome[r][d][1]), outcome_text(outcome[r][d][0]), reset_name[r], d));
      else if (d > 0 && outcome[r][d][0] != 1)
        fail($sformatf("link reset sweep: RX_LCRC_ERR lost the event with %s asserted %0d cycles after the verdict beat",
                       reset_name[r], d));
    end

    // The Nak and the event of a TLP that a reset met are counted or not as the reset fell.
    u_axi.write(counter_offset(CNT_RX_LCRC_ERR), 32'h0);
    u_axi.write(counter_offset(CNT_TX_NAK), 32'h0);
    expected_count[CNT_RX_LCRC_ERR] = 0;
    expected_count[CNT_TX_NAK] = 0;
    check_counters("link reset sweep");
  endtask

  function automatic string outcome_text(input int outcome);
    return outcome == 1 ? "counts the event" : outcome == 0 ? "loses the event" : "counts it in some tries only";
  endfunction

  task automatic test_reset_pipe();
    logic [31:0] data;
    u_axi.write(REG_SCRATCH, 32'hC3C3_0001);
    u_partner.auto_max = 40;
    u_partner.auto_on = 1;
    u_crossbar.auto_max = 40;
    u_crossbar.auto_on = 1;
    wait_ns(500.0);
    pipe_reset();
    access_after_link_reset(32'hC3C3_0001);
    wait_active();
    traffic(500.0, 40, 40);
    drain();
    check_counters("PIPE reset");

    // s_axi_aresetn alone, in mid-traffic
    write_limits(16'h0123, 16'h0456);
    u_axi.write(REG_SCRATCH, 32'h1234_5678);
    u_partner.queue_tlp(5, -1, INJECT_BAD_LCRC);
    u_partner.auto_on = 1;
    u_crossbar.auto_on = 1;
    wait_ns(300.0);
    axi_reset();
    u_axi.read_expect(REG_ACK_LIMIT, ACK_LIMIT_RESET);
    u_axi.read_expect(REG_REPLAY_LIMIT, REPLAY_LIMIT_RESET);
    u_axi.read_expect(REG_SCRATCH, 32'h0);
    u_axi.read_expect(REG_ID, ID_VALUE);
    wait_ns(300.0);
    drain();
    check_counters("register reset");
  endtask

  task automatic test_reset_all();
    real base;
    for (int round = 0; round < 8; round++) begin
      u_partner.auto_max = 30;
      u_partner.auto_on = 1;
      u_crossbar.auto_max = 30;
      u_crossbar.auto_on = 1;
      wait_ns(300.0);
      @(posedge clk_core);
      #(0.45 * round);
      note($sformatf("all resets, round %0d", round));
      note_link_reset($realtime + PIPE_RST_MIN_NS);
      rst_core_n = 1'b0;
      pipe_rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      quiet_ingress_later();
      fork
        begin
          #(RST_CORE_MIN_CYCLES * core_period);
          rst_core_n = 1'b1;
        end
        begin
          #(2.0 * AXI_RST_MIN_CYCLES * core_period);
          s_axi_aresetn = 1'b1;
        end
        begin
          #(PIPE_RST_MIN_NS);
          pipe_rst_n = 1'b1;
        end
      join
      note_register_reset();
      u_crossbar.push_tlp(9);
      u_axi.read_expect(REG_ID, ID_VALUE);
      u_axi.read_expect(REG_ACK_LIMIT, ACK_LIMIT_RESET);
      wait_active();
      traffic(300.0, 30, 30);
    end
    drain();
    check_counters("all resets");
  endtask

  task automatic test_regs();
    logic [31:0] data;
    bit same_edge;
    logic [11:0] unmapped [5] = '{12'h054, 12'h058, 12'h100, 12'h7FC, 12'hFFC};

    // reset values with the link Active at Gen5
    u_axi.read_expect(REG_ID, ID_VALUE);
    u_axi.read_expect(REG_CONTROL, 32'h0);
    u_axi.read_expect(REG_STATUS, 32'h0000_003F);
    u_axi.read_expect(REG_ACK_LIMIT, ACK_LIMIT_RESET);
    u_axi.read_expect(REG_REPLAY_LIMIT, REPLAY_LIMIT_RESET);
    u_axi.read_expect(REG_TX_SEQ, TX_SEQ_RESET);
    u_axi.read_expect(REG_RX_SEQ, 32'h0);
    u_axi.read_expect(REG_SCRATCH, 32'h0);
    for (int i = 0; i < CNT_NUMBER; i++) u_axi.read_expect(counter_offset(i), 32'h0);

    // read-write fields and byte strobes
    u_axi.write(REG_SCRATCH, 32'hFFFF_FFFF);
    u_axi.read_expect(REG_SCRATCH, 32'hFFFF_FFFF);
    u_axi.write(REG_SCRATCH, 32'h0);
    for (int b = 0; b < 4; b++) begin
      u_axi.write(REG_SCRATCH, 32'hA5C3_9611, 4'(1 << b));
      data = 0;
      for (int k = 0; k <= b; k++) data |= 32'hA5C3_9611 & ({24'h0, 8'hFF} << (8 * k));
      u_axi.read_expect(REG_SCRATCH, data);
    end
    u_axi.write(REG_SCRATCH, 32'h0F0F_0F0F, 4'b0000);
    u_axi.read_expect(REG_SCRATCH, 32'hA5C3_9611);
    u_axi.write(REG_ACK_LIMIT, 32'hFFFF_FFFF);
    u_axi.read_expect(REG_ACK_LIMIT, 32'h0000_FFFF);
    u_axi.write(REG_ACK_LIMIT, 32'h0000_1234, 4'b0001);
    u_axi.read_expect(REG_ACK_LIMIT, 32'h0000_FF34);
    u_axi.write(REG_ACK_LIMIT, 32'h0000_0040);
    u_axi.write(REG_REPLAY_LIMIT, 32'hFFFF_FFFF);
    u_axi.read_expect(REG_REPLAY_LIMIT, 32'h0000_FFFF);
    u_axi.write(REG_REPLAY_LIMIT, 32'h0000_2200, 4'b0010);
    u_axi.read_expect(REG_REPLAY_LIMIT, 32'h0000_22FF);
    u_axi.write(REG_REPLAY_LIMIT, 32'h0000_0180);

    // read-only registers ignore writes
    u_axi.write(REG_ID, 32'h0);
    u_axi.read_expect(REG_ID, ID_VALUE);
    u_axi.write(REG_STATUS, 32'hFFFF_FFFF);
    u_axi.read_expect(REG_STATUS, 32'h0000_003F);
    u_axi.write(REG_TX_SEQ, 32'hFFFF_FFFF);
    u_axi.write(REG_RX_SEQ, 32'hFFFF_FFFF);
    u_axi.read_expect(REG_TX_SEQ, TX_SEQ_RESET);
    u_axi.read_expect(REG_RX_SEQ, 32'h0);

    // unmapped offsets
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      u_axi.read(address, data, RESP_SLVERR);
      u_axi.write(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    u_axi.read_expect(REG_SCRATCH, 32'hA5C3_9611);
    u_axi.read_expect(REG_ACK_LIMIT, ACK_LIMIT_RESET);
    u_axi.read_expect(REG_CONTROL, 32'h0);

    // responses held by the master
    for (int stall = 1; stall <= 4; stall += 3) begin
      u_axi.response_stall = stall;
      u_axi.write(REG_SCRATCH, 32'h0BAD_F00D ^ 32'(stall));
      u_axi.read_expect(REG_SCRATCH, 32'h0BAD_F00D ^ 32'(stall));
      u_axi.read(12'h100, data, RESP_SLVERR);
      u_axi.write(12'h100, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    u_axi.response_stall = 0;

    // a read and a write of one register in one cycle
    same_edge = 0;
    for (int delay = 0; delay < 3 && !same_edge; delay++) begin
      u_axi.write(REG_SCRATCH, 32'h1111_2222);
      u_axi.read_and_write(REG_SCRATCH, REG_SCRATCH, 32'h3333_4444, delay, data, same_edge);
      if (same_edge && data !== 32'h1111_2222)
        fail($sformatf("read in the cycle of a write returns %08h, not the old value", data));
      u_axi.read_expect(REG_SCRATCH, 32'h3333_4444);
    end
    if (!same_edge) fail("could not take a read and a write in one cycle");

    // TX_SEQ and RX_SEQ after five TLPs each way
    repeat (5) begin
      u_partner.queue_tlp(5);
      u_crossbar.push_tlp(5);
    end
    drain();
    core_cycles(200);
    u_axi.read_expect(REG_TX_SEQ, 32'h0004_0005);
    u_axi.read_expect(REG_RX_SEQ, 32'h0000_0005);

    // two events in one beat count two; reads do not clear; any write clears
    u_partner.queue_tlp(5, 5, INJECT_BAD_LCRC);
    u_partner.queue_tlp(5, -1, INJECT_BAD_LCRC);
    repeat (3) u_partner.queue_tlp(5);
    drain();
    u_axi.read_expect(counter_offset(CNT_RX_LCRC_ERR), 32'd2);
    u_axi.read_expect(counter_offset(CNT_RX_LCRC_ERR), 32'd2);
    u_axi.write(counter_offset(CNT_RX_LCRC_ERR), 32'h0, 4'b0000);
    expected_count[CNT_RX_LCRC_ERR] = 0;
    u_axi.read_expect(counter_offset(CNT_RX_LCRC_ERR), 32'd0);
    check_counters("registers");

    // an event in the cycle of a clear counts after it
    u_partner.skp_enable = 0;
    u_partner.no_gearbox_gap = 1;
    core_cycles(40);
    repeat (400) u_partner.queue_bad_dllp();
    core_cycles(60);
    clear_against_events();
    while (u_partner.injected_dllps.size() > 0) core_cycles(10);
    core_cycles(40);
    u_partner.skp_enable = 1;
    u_partner.no_gearbox_gap = 0;
    u_axi.write(counter_offset(CNT_RX_BAD_DLLP), 32'h0);
    expected_count[CNT_RX_BAD_DLLP] = 0;

    // a counter holds at 16'hFFFF
    u_partner.skp_enable = 0;
    u_partner.no_gearbox_gap = 1;
    repeat (65540) u_partner.queue_bad_dllp();
    while (u_partner.injected_dllps.size() > 0) core_cycles(50);
    core_cycles(40);
    u_partner.skp_enable = 1;
    u_partner.no_gearbox_gap = 0;
    u_axi.read_expect(counter_offset(CNT_RX_BAD_DLLP), 32'h0000_FFFF);
    u_axi.write(counter_offset(CNT_RX_BAD_DLLP), 32'h0);
    expected_count[CNT_RX_BAD_DLLP] = 0;

    // UpdateFC when the allocated credits change
    for (int kind = 0; kind < 3; kind++) begin
      int count;
      real changed;
      count = u_partner.update_fc_count[kind];
      rx_fc_header[kind] = 8'h10 + 8'(kind);
      rx_fc_data[kind] = 12'h200 + 12'(kind);
      @(posedge clk_core);
      changed = $realtime;
      while (u_partner.update_fc_count[kind] == count && $realtime - changed < 400.0) core_cycles(1);
      if (u_partner.update_fc_count[kind] == count) fail($sformatf("no UpdateFC of type %0d", kind));
      else if (u_partner.update_fc_time[kind] - changed > 64.0 * core_ns)
        fail($sformatf("UpdateFC of type %0d after %0.1f ns, more than 64 cycles", kind,
                       u_partner.update_fc_time[kind] - changed));
      if (u_partner.dut_fc_header[kind] != rx_fc_header[kind] || u_partner.dut_fc_data[kind] != rx_fc_data[kind])
        fail($sformatf("UpdateFC of type %0d carries the wrong credits", kind));
    end

    // UpdateFC between long egress TLPs: it may wait for the TLP being sent, but not for a new one
    u_crossbar.auto_min = 200;
    u_crossbar.auto_max = 200;
    u_crossbar.auto_on = 1;
    core_cycles(100);
    for (int kind = 0; kind < 3; kind++) begin
      int count;
      real changed;
      real bound;
      count = u_partner.update_fc_count[kind];
      rx_fc_header[kind] = 8'h30 + 8'(kind);
      rx_fc_data[kind] = 12'h300 + 12'(kind);
      @(posedge clk_core);
      changed = $realtime;
      bound = 64.0 * core_ns + 2.0 * 26.0 * pclk_ns;
      while (u_partner.update_fc_count[kind] == count && $realtime - changed < 1000.0) core_cycles(1);
      if (u_partner.update_fc_count[kind] == count || u_partner.update_fc_time[kind] - changed > bound)
        fail($sformatf("UpdateFC of type %0d not within %0.1f ns while long TLPs leave", kind, bound));
      core_cycles(30);
    end
    u_crossbar.auto_on = 0;
    drain();

    // CONTROL.RETRAIN
    u_axi.write(REG_CONTROL, 32'h1);
    u_axi.read_expect(REG_CONTROL, 32'h0);
    core_cycles(400);
    if (u_partner.recovery_done < 1) fail("CONTROL.RETRAIN did not lead to Recovery");
    traffic(300.0, 20, 20);
    drain();
    check_counters("registers, end");
  endtask

  // Tries read offsets until the read is taken in the cycle right after the clearing write.
  task automatic clear_against_events();
    logic [31:0] data;
    for (int offset = 1; offset <= 3; offset++) begin
      u_axi.clear_then_read(counter_offset(CNT_RX_BAD_DLLP), offset, data);
      if (u_axi.read_taken_edge == u_axi.write_taken_edge + 1) begin
        note($sformatf("counter reads %0d in the cycle after a clear during events", data));
        if (data < 1 || data > 8) fail($sformatf("counter reads %0d right after a clear that met events", data));
        return;
      end
    end
    fail("could not take a read in the cycle right after a write");
  endtask

  // ==================================================================
  // RUN
  // ==================================================================

  initial begin : run
    if ($value$plusargs("test=%s", test)) ;
    if (self_test() != 0) fail("reference model self-test against the worked examples");
    note($sformatf("test %s, seed %0d, core period %0.4f ns, pclk phase %0.3f ns", test, seed, core_period,
                   pclk_phase));
    power_on(test == "reset_all");
    if (test == "regs" || test == "errors") begin
      tx_fc_header = '{8'h20, 8'h10, 8'h00};
      tx_fc_data = '{12'h100, 12'h020, 12'h000};
      tx_fc_time = $realtime;
    end
    if (test == "one_slot_fill") rx_fc_header[1] = 8'(FILL_CREDITS);
    wait_active();
    case (test)
      "workload": test_workload();
      "rate_change": test_rate_change();
      "errors": test_errors();
      "replay": begin
        test_replay();
        test_dllp_order();
      end
      "dllp_order": test_dllp_order();
      "dl_init": test_dl_init();
      "cut_through": begin
        test_cut_through();
        egress_packing();
        whole_offers(8000.0);
      end
      "os_slots": test_os_slots();
      "nullify": test_nullify();
      "idle_latency": begin
        test_idle_latency("Gen5");
        second_beat_gap("Gen5");
        short_then_late_stp("Gen5", 12, 1);
        recover(0);
        test_idle_latency("Gen4");
        second_beat_gap("Gen4");
        short_then_late_stp("Gen4", 12, 0);
        short_then_late_stp("Gen4", 20, 1);
        check_counters("idle latency");
      end
      "reset_core": begin
        test_reset_core();
        counter_at_link_reset();
      end
      "reset_pipe": begin
        test_reset_pipe();
        test_dl_init();
      end
      "reset_all": test_reset_all();
      "regs": test_regs();
      "same_rate_sweep": begin
        if ($test$plusargs("sweep_gen4")) recover(0);
        if ($test$plusargs("sweep_back_to_back")) test_back_to_back(pclk_ns < 1.5 ? "Gen5" : "Gen4");
        else test_same_rate_sweep(pclk_ns < 1.5 ? "Gen5" : "Gen4");
      end
      "whole_offers": begin
        // one TLP on a quiet link, whose beats have their latency asserted
        u_crossbar.push_tlp(12);
        whole_offers(8000.0);
      end
      "one_slot_fill": one_slot_fill();
      "update_fc_every_cycle": begin
        // one TLP on a quiet link, whose beats have their latency asserted
        u_crossbar.push_tlp(12);
        update_fc_every_cycle();
        check_counters("UpdateFC every cycle");
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    compare_streams("ingress", ingress_submitted, ingress_delivered, ingress_may_lose);
    compare_streams("egress", egress_submitted, egress_accepted, egress_may_drop);
    if (u_partner.expected_naks.size() != 0) fail($sformatf("%0d expected Naks never came", u_partner.expected_naks.size()));
    if (ingress_asserted == 0) fail("no ingress beat had its latency asserted");
    if (egress_asserted == 0) fail("no egress beat had its latency asserted");
    note($sformatf("latency asserted on %0d ingress DWs (worst %0.0f%% of the bound) and %0d egress beats (worst %0.0f%%), %0d egress beats contended",
                   ingress_asserted, 100.0 * ingress_worst, egress_asserted, 100.0 * egress_worst, egress_skipped));
    note($sformatf("partner: %0d Naks sent, %0d received, %0d replays seen, %0d own replays, %0d SKP sets; %0d forced ends; %0d slots granted",
                   u_partner.naks_sent, u_partner.naks_received, u_partner.replays_seen, u_partner.partner_replays,
                   u_partner.skp_sent, u_crossbar.forced_ends, u_partner.slots_granted));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

endmodule
