package chert_bench_pkg;
  import chert_ref_pkg::*;

  // RUN STATE
  int failures = 0;
  real core_ns = 0.8889;
  real pclk_ns = 1.0;                 // period of the rate in use
  bit checks_on = 0;                      // set once the first reset has acted
  bit link_checks_on = 0;                 // cleared around resets and link-downs
  bit window_on = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // EXPECTED COUNTERS
  int expected_count [CNT_NUMBER] = '{default: 0};
  bit counter_exact [CNT_NUMBER] = '{default: 0};     // cleared where the exact value depends on timing

  function automatic void count_event(input int index);
    if (index >= 0) expected_count[index]++;
  endfunction

  // LINK-SIDE INJECTIONS
  typedef enum int {
    INJECT_NONE, INJECT_BAD_LCRC, INJECT_DUPLICATE, INJECT_AHEAD, INJECT_NULLIFY, INJECT_BAD_FCRC,
    INJECT_CUT_OS, INJECT_CUT_L0, INJECT_STRAY_EDB
  } inject_e;

  // link training as the PHY model runs it
  typedef enum int {PHY_DOWN, PHY_TRAIN, PHY_L0, PHY_REC_GNT, PHY_REC, PHY_REC_EXIT} phy_state_e;

  // how the crossbar model spaces the beats of a TLP
  typedef enum int {PACE_FULL, PACE_SAME_RATE, PACE_SLOW, PACE_RANDOM} pace_e;

  // credits that the crossbar allocates for ingress (fab_rx_fc_*), per type P, NP, Cpl
  logic [7:0] rx_fc_header [3] = '{default: 0};
  logic [11:0] rx_fc_data [3] = '{default: 0};

  // credits that the partner advertises, as fab_tx_fc_* must show them
  logic [7:0] tx_fc_header [3] = '{default: 0};
  logic [11:0] tx_fc_data [3] = '{default: 0};
  real tx_fc_time = 0.0;

  // after a reset only the forced end may appear on ingress until the link is Active again
  bit ingress_quiet = 0;

  // reset in progress: output checks from .._from to .._to, link checks relaxed until the link is up
  real reset_check_from = -1.0;
  real reset_check_to = -1.0;
  bit reset_in_progress = 0;

  // INGRESS RECORDS
  typedef enum int {IN_DELIVER, IN_MAY_DROP, IN_DISCARD, IN_CUT} ingress_kind_e;

  class link_tlp;
    int tag = 0;
    logic [31:0] dws [$];
    bit expect_bad = 0;
    ingress_kind_e kind;
    int sent_dws;                     // DWs actually placed on the link (less than all when cut)
    real t_sample [$];
    real bound [$];
    longint link_beat [$];
    real t_verdict = -1.0;            // fabric edge that takes its verdict beat, -1 until then
    bit lcrc_in_dw7 = 0;              // its LCRC DW sits in DW 7 of a link beat
    real t_next_beat = -1.0;          // and the next data beat was sampled here
  endclass

  link_tlp ingress_expect [$];
  int ingress_delivered [$];
  int ingress_submitted [$];
  bit ingress_may_lose [int];

  // EGRESS RECORDS
  class fabric_tlp;
    int tag = 0;
    logic [31:0] dws [$];
    bit nullify = 0;
    bit may_underrun = 0;
    int source_gap = 0;               // cycles without a beat after its second beat
    bit throttled = 0;                // fab_tx_ready fell while the TLP was half taken
    bit aborted = 0;
    bit contended = 0;
    real queue_dws = 0.0;                   // DWs ahead of the next beat, drained at the link rate
    real queue_time = 0.0;
    real beat_take [$];
    int beat_dw [$];
    bit beat_contended [$];           // and every later beat of the TLP
    bit beat_queued [$];              // behind its own TLP only
    bit seen_on_link = 0;
    real link_times [$];              // first copy on the link, for the same-rate sweep
    int link_valid = 0;               // DWs before the first that differs
    real link_foreign = 0.0;
    bit link_edb = 0;
    int link_stp_dw = -1;             // DW of the link beat that carried its STP
  endclass

  fabric_tlp fabric_by_tag [int];
  fabric_tlp egress_expect [$];
  bit egress_may_drop [int];
  bit egress_uncertain = 0;           // a TLP taken now may be lost with the link
  int egress_submitted [$];
  int egress_accepted [$];

  // FORCED END
  bit forced_end_armed = 0;
  real forced_end_deadline = 0.0;
  real forced_end_cause = 0.0;

  // LATENCY AND RATE STATISTICS
  int ingress_asserted = 0;
  int egress_asserted = 0;
  int egress_skipped = 0;
  real ingress_worst = 0.0;
  real egress_worst = 0.0;
  longint window_rx_tlp_dws = 0;
  longint window_tx_tlp_dws = 0;
  longint window_tx_dllp_dws = 0;
  longint window_tx_idle_dws = 0;

  function automatic void check_ingress_latency(input real latency, input real bound, input string what);
    ingress_asserted++;
    if ($test$plusargs("trace_latency")) note($sformatf("ingress latency %0.3f ns, %s", latency, what));
    if (latency / bound > ingress_worst) ingress_worst = latency / bound;
    if (latency > bound + 0.002)
      fail($sformatf("ingress latency %0.3f ns over the bound %0.3f ns (%s)", latency, bound, what));
  endfunction

  function automatic void check_egress_latency(input real latency, input real bound, input string what);
    egress_asserted++;
    if ($test$plusargs("trace_latency")) note($sformatf("egress latency %0.3f ns, %s", latency, what));
    if (latency / bound > egress_worst) egress_worst = latency / bound;
    if (latency > bound + 0.002)
      fail($sformatf("egress latency %0.3f ns over the bound %0.3f ns (%s)", latency, bound, what));
  endfunction

  // SCOREBOARD
  // Each list must be the other in order; tags in may_lose may be missing from the delivered side.
  function automatic void compare_streams(input string direction, input int submitted [$],
                                          input int delivered [$], input bit may_lose [int]);
    int position;
    bit seen [int];
    position = 0;
    foreach (delivered[i]) begin
      if (seen.exists(delivered[i])) begin
        fail($sformatf("%s: TLP %08h delivered twice", direction, delivered[i]));
        return;
      end
      seen[delivered[i]] = 1;
      while (position < submitted.size() && submitted[position] != delivered[i]) begin
        if (!may_lose.exists(submitted[position])) begin
          fail($sformatf("%s: TLP %08h lost or out of order (next delivered %08h)", direction,
                         submitted[position], delivered[i]));
          return;
        end
        position++;
      end
      if (position == submitted.size()) begin
        fail($sformatf("%s: TLP %08h delivered but never submitted, or out of order", direction, delivered[i]));
        return;
      end
      position++;
    end
    for (int i = position; i < submitted.size(); i++)
      if (!may_lose.exists(submitted[i])) begin
        fail($sformatf("%s: TLP %08h never delivered (%0d delivered of %0d submitted)", direction,
                       submitted[i], delivered.size(), submitted.size()));
        return;
      end
    note($sformatf("%s: %0d TLPs submitted, %0d delivered once and in order", direction,
                   submitted.size(), delivered.size()));
  endfunction

endpackage
