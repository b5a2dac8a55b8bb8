module chert_crossbar
  import chert_ref_pkg::*;
  import chert_bench_pkg::*;
#(
  parameter int SLOTS = 2                   // TLP starts per egress beat, as the DUT is built
) (
  input  logic         clk_core,
  input  logic         fab_rx_valid,
  input  logic [255:0] fab_rx_data,
  input  logic [1:0]   fab_rx_start,
  input  logic [5:0]   fab_rx_start_dw,
  input  logic [1:0]   fab_rx_end,
  input  logic [5:0]   fab_rx_end_dw,
  input  logic [1:0]   fab_rx_end_bad,
  output logic [7:0]   fab_rx_fc_ph,
  output logic [11:0]  fab_rx_fc_pd,
  output logic [7:0]   fab_rx_fc_nph,
  output logic [11:0]  fab_rx_fc_npd,
  output logic [7:0]   fab_rx_fc_cplh,
  output logic [11:0]  fab_rx_fc_cpld,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [255:0] fab_tx_data,
  output logic [1:0]   fab_tx_start,
  output logic [5:0]   fab_tx_start_dw,
  output logic [1:0]   fab_tx_end,
  output logic [5:0]   fab_tx_end_dw,
  output logic [1:0]   fab_tx_end_bad,
  input  logic         fab_tx_fc_valid,
  input  logic [7:0]   fab_tx_fc_ph,
  input  logic [11:0]  fab_tx_fc_pd,
  input  logic [7:0]   fab_tx_fc_nph,
  input  logic [11:0]  fab_tx_fc_npd,
  input  logic [7:0]   fab_tx_fc_cplh,
  input  logic [11:0]  fab_tx_fc_cpld
);

  localparam real SAMPLE_DELAY = 0.1;
  localparam real PACE_QUEUE_LIMIT = 0.5;   // DWs of the same TLP still queued ahead of a beat

  real t_edge = 0.0;
  longint cycle = 0;

  // EGRESS SOURCE
  fabric_tlp pending [$];
  fabric_tlp current = null;
  int current_position = 0;
  int filler_left = 0;
  pace_e pace = PACE_FULL;
  int slow_divider = 3;
  int start_pause = 0;     // cycles without a beat after each beat that starts a TLP
  int second_pause = 0;    // and after the second beat of each TLP made meanwhile
  int pause_left = 0;
  int random_gap_percent = 20;
  int late_max = 0;        // clk_core cycles that a same-rate beat may trail its slot
  longint late_slot [$];
  longint late_release [$];
  longint late_count [longint];      // beats by the cycles that they trailed their slot
  int filler_max = 0;
  bit auto_on = 0;
  int auto_min = 5;
  int auto_max = 5;
  int auto_nullify_percent = 0;
  int next_tag = 32'h1000_0000;
  bit holding = 0;
  logic [255:0] beat_data = '0;
  logic [1:0] beat_start = '0;
  logic [5:0] beat_start_dw = '0;
  logic [1:0] beat_end = '0;
  logic [5:0] beat_end_dw = '0;
  logic [1:0] beat_end_bad = '0;
  fabric_tlp beat_owner [8] = '{default: null};
  int beat_index [8] = '{default: 0};
  bit ready_history [8] = '{default: 0};
  int tlps_taken = 0;
  bit abort_request = 0;
  bit fc_valid_before = 0;

  // INGRESS SINK
  bit open = 0;
  logic [31:0] in_dws [$];
  real in_times [$];
  longint in_fabric_beat [$];
  longint fabric_beats = 0;
  longint first_fabric_beat [longint];
  int forced_ends = 0;
  bit late_forced_end = 0;

  // CREDITS ALLOCATED
  assign fab_rx_fc_ph = rx_fc_header[0];
  assign fab_rx_fc_pd = rx_fc_data[0];
  assign fab_rx_fc_nph = rx_fc_header[1];
  assign fab_rx_fc_npd = rx_fc_data[1];
  assign fab_rx_fc_cplh = rx_fc_header[2];
  assign fab_rx_fc_cpld = rx_fc_data[2];

  initial begin
    fab_tx_valid = 1'b0;
    fab_tx_data = '0;
    fab_tx_start = '0;
    fab_tx_start_dw = '0;
    fab_tx_end = '0;
    fab_tx_end_dw = '0;
    fab_tx_end_bad = '0;
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #(SAMPLE_DELAY);
      t_edge = $realtime - SAMPLE_DELAY;
      cycle++;
      if (checks_on) begin
        sink_beat();
        check_credits();
      end
      source_beat();
    end
  end

  // ==================================================================
  // EGRESS SOURCE
  // ==================================================================

  function automatic fabric_tlp make_tlp(input int length, input bit nullify);
    fabric_tlp tlp;
    logic [31:0] dws [$];
    tlp = new();
    tlp.tag = next_tag++;
    build_tlp(length, tlp.tag, 12'h000, $urandom, dws);
    dws[length - 1] = $urandom;
    tlp.dws = dws;
    tlp.nullify = nullify;
    tlp.source_gap = second_pause;
    tlp.may_underrun = pace == PACE_SLOW || pace == PACE_RANDOM || second_pause > 0;
    fabric_by_tag[tlp.tag] = tlp;
    return tlp;
  endfunction

  function automatic void push_tlp(input int length, input bit nullify = 0);
    pending.push_back(make_tlp(length, nullify));
  endfunction

  // The filler is set in the same step as the push, so that an idle beat
  // cannot use it up. It goes in front of the next TLP to start, so the
  // source must be idle.
  function automatic void push_tlp_at(input int length, input int offset, input bit nullify = 0);
    filler_left = offset;
    push_tlp(length, nullify);
  endfunction

  function automatic int backlog();
    return pending.size() + (current != null ? 1 : 0) + (holding ? 1 : 0);
  endfunction

  function automatic bit pace_allows();
    case (pace)
      PACE_FULL: return 1;
      PACE_SAME_RATE: return pclk_ns < 1.5 ? (cycle % 8) != 7 : (cycle * 7) % 16 < 7;   // Gen4 beats 2 or 3 cycles apart
      PACE_SLOW: return (cycle % slow_divider) == 0;
      default: return $urandom_range(99) >= random_gap_percent;
    endcase
  endfunction

  // Each slot of the pace that finds work is released a random 0 to late_max
  // cycles later, but never in or before the cycle of the slot ahead of it.
  // The beats keep their order, and only fab_tx_ready low can make one trail
  // its slot by more than late_max.
  function automatic bit late_beat();
    longint due;
    longint lateness;
    if (pace_allows() && backlog() > 0) begin
      due = cycle + $urandom_range(0, late_max);
      if (late_release.size() > 0 && due <= late_release[$]) due = late_release[$] + 1;
      late_slot.push_back(cycle);
      late_release.push_back(due);
    end
    if (late_release.size() == 0 || late_release[0] > cycle) return 0;
    void'(late_release.pop_front());
    lateness = cycle - late_slot.pop_front();
    if (!build_beat()) return 0;
    late_count[lateness] = late_count.exists(lateness) ? late_count[lateness] + 1 : 1;
    return 1;
  endfunction

  // fills one beat from the queue; returns 0 when the beat would carry no TLP DW
  function automatic bit build_beat();
    int starts;
    int ends;
    bit any;
    beat_data = '0;
    beat_start = '0;
    beat_start_dw = '0;
    beat_end = '0;
    beat_end_dw = '0;
    beat_end_bad = '0;
    starts = 0;
    ends = 0;
    any = 0;
    for (int p = 0; p < 8; p++) begin
      beat_owner[p] = null;
      beat_data[32*p +: 32] = $urandom;
    end
    for (int p = 0; p < 8; p++) begin
      if (current == null) begin
        if (filler_left > 0) begin
          filler_left--;
          continue;
        end
        if (pending.size() == 0 && auto_on)
          pending.push_back(make_tlp($urandom_range(auto_min, auto_max),
                                     $urandom_range(99) < auto_nullify_percent));
        if (pending.size() == 0 || starts == SLOTS) break;
        current = pending.pop_front();
        current_position = 0;
        beat_start[starts] = 1'b1;
        beat_start_dw[3*starts +: 3] = 3'(p);
        starts++;
        filler_left = filler_max > 0 ? $urandom_range(0, filler_max) : 0;
      end
      beat_data[32*p +: 32] = current.dws[current_position];
      beat_owner[p] = current;
      beat_index[p] = current_position;
      any = 1;
      current_position++;
      if (current_position == current.dws.size()) begin
        beat_end[ends] = 1'b1;
        beat_end_dw[3*ends +: 3] = 3'(p);
        beat_end_bad[ends] = current.nullify;
        ends++;
        current = null;
      end
    end
    return any;
  endfunction

  function automatic void take_beat(input real t_take);
    fabric_tlp previous;
    bit ready_dip;
    real drain;
    if ($test$plusargs("trace_fabric"))
      note($sformatf("egress beat taken: start %b %h end %b %h bad %b, first DW of %08h", beat_start, beat_start_dw,
                     beat_end, beat_end_dw, beat_end_bad, beat_owner[0] == null ? 0 : beat_owner[0].tag));
    previous = null;
    ready_dip = 0;
    foreach (ready_history[i]) if (!ready_history[i]) ready_dip = 1;
    drain = 8.0 * 64.0 / 65.0 / pclk_ns;
    for (int p = 0; p < 8; p++) begin
      fabric_tlp tlp;
      tlp = beat_owner[p];
      if (tlp == null) continue;
      if (tlp != previous) begin
        if (beat_index[p] == 0) begin
          tlp.queue_dws = 0.0;
          tlps_taken++;
          pause_left = start_pause;
          if (tlp.nullify) begin
            count_event(CNT_TX_NULLIFIED);
          end else begin
            egress_expect.push_back(tlp);
            egress_submitted.push_back(tlp.tag);
          end
          if (egress_uncertain) egress_may_drop[tlp.tag] = 1;
        end else begin
          tlp.queue_dws -= drain * (t_take - tlp.queue_time);
          if (tlp.queue_dws < 0.0) tlp.queue_dws = 0.0;
          if (tlp.source_gap > 0 && tlp.beat_take.size() == 1 && tlp == current) pause_left = tlp.source_gap;
        end
        tlp.queue_time = t_take;
        if (previous == null) begin
          if (ready_dip) tlp.contended = 1;
          tlp.beat_take.push_back(t_take);
          tlp.beat_dw.push_back(beat_index[p]);
          tlp.beat_contended.push_back(tlp.contended);
          tlp.beat_queued.push_back(tlp.queue_dws > PACE_QUEUE_LIMIT);
        end
        previous = tlp;
      end
      tlp.queue_dws += 1.0;
    end
  endfunction

  // a TLP that is half taken when a reset hits is dropped with the held beat
  function automatic void abort_source();
    if (current != null) begin
      current.aborted = 1;
      egress_may_drop[current.tag] = 1;
      current = null;
    end
    for (int p = 0; p < 8; p++)
      if (beat_owner[p] != null) begin
        beat_owner[p].aborted = 1;
        egress_may_drop[beat_owner[p].tag] = 1;
      end
    holding = 0;
    filler_left = 0;
  endfunction

  function automatic void source_beat();
    bit ready;
    bit present;
    bit under_reset;
    ready = fab_tx_ready;
    under_reset = reset_check_from >= 0.0 && t_edge >= reset_check_from && t_edge <= reset_check_to;
    if (checks_on && under_reset && ready) fail("fab_tx_ready high under reset");
    for (int i = 7; i > 0; i--) ready_history[i] = ready_history[i - 1];
    ready_history[0] = ready;
    // a TLP half taken when the DUT leaves Active is lost with the link, so the rest is not offered
    if (abort_request || (fc_valid_before && !fab_tx_fc_valid)) begin
      abort_request = 0;
      abort_source();
    end
    fc_valid_before = fab_tx_fc_valid;
    if (!ready && holding)
      for (int p = 0; p < 8; p++)
        if (beat_owner[p] != null && beat_index[p] > 0) beat_owner[p].throttled = 1;
    present = holding;
    if (pause_left > 0) pause_left--;
    else if (!holding && late_max > 0) present = late_beat();
    else if (!holding && pace_allows()) present = build_beat();
    fab_tx_valid = present;
    fab_tx_data = beat_data;
    fab_tx_start = present ? beat_start : 2'b00;
    fab_tx_start_dw = beat_start_dw;
    fab_tx_end = present ? beat_end : 2'b00;
    fab_tx_end_dw = beat_end_dw;
    fab_tx_end_bad = beat_end_bad;
    if (present && ready && checks_on) begin
      take_beat(t_edge + core_ns);
      holding = 0;
    end else holding = present;
  endfunction

  // ==================================================================
  // INGRESS SINK
  // ==================================================================

  function automatic void sink_beat();
    bit under_reset;
    bit forced_pattern;
    bit any;
    real t_receive;
    int start_k;
    int end_k;
    under_reset = reset_check_from >= 0.0 && t_edge >= reset_check_from && t_edge <= reset_check_to;
    t_receive = t_edge + core_ns;

    // only a TLP whose STP came in before the cause must be cut
    if (forced_end_armed && t_edge > forced_end_deadline) begin
      forced_end_armed = 0;
      if (open && in_times[0] <= forced_end_cause + ingress_bound_ns(pclk_ns, core_ns)) begin
        fail($sformatf("no forced end on ingress within 16 cycles of the cause at %0.3f ns", forced_end_cause));
        late_forced_end = 1;
      end
    end
    if (!fab_rx_valid) return;

    fabric_beats++;
    if ($test$plusargs("trace_fabric"))
      note($sformatf("ingress beat: start %b %h end %b %h bad %b, DW 0 %08h", fab_rx_start, fab_rx_start_dw,
                     fab_rx_end, fab_rx_end_dw, fab_rx_end_bad, fab_rx_data[31:0]));
    forced_pattern = fab_rx_end[0] && fab_rx_end_dw[2:0] == 3'd7 && fab_rx_end_bad[0] && fab_rx_start == 2'b00;
    if (fab_rx_start[1] && !fab_rx_start[0]) fail("fab_rx_start slot 1 used without slot 0");
    if (fab_rx_end[1] && !fab_rx_end[0]) fail("fab_rx_end slot 1 used without slot 0");
    if (fab_rx_start == 2'b11 && fab_rx_start_dw[2:0] >= fab_rx_start_dw[5:3]) fail("fab_rx_start slots out of DW order");
    if (fab_rx_end == 2'b11 && fab_rx_end_dw[2:0] >= fab_rx_end_dw[5:3]) fail("fab_rx_end slots out of DW order");

    // forced end
    if (forced_pattern && (!open || in_dws.size() + 8 != stp_length(in_dws[0]))) begin
      if (!open) fail("forced end on ingress with no TLP open");
      else begin
        if (late_forced_end) note($sformatf("late forced end, %0.1f cycles after the cause",
                                            (t_receive - forced_end_cause) / core_ns));
        late_forced_end = 0;
        forced_end_armed = 0;
        forced_ends++;
        complete(1, 1);
      end
      return;
    end
    if (under_reset) fail("fab_rx_valid high under reset");
    if (ingress_quiet) fail("ingress beat after a reset before the link is Active again");

    start_k = 0;
    end_k = 0;
    any = 0;
    for (int p = 0; p < 8; p++) begin
      if (start_k < 2 && fab_rx_start[start_k] && int'(fab_rx_start_dw[3*start_k +: 3]) == p) begin
        if (open) fail($sformatf("ingress start at DW %0d while a TLP is open", p));
        open = 1;
        in_dws.delete();
        in_times.delete();
        in_fabric_beat.delete();
        start_k++;
      end
      if (open) begin
        any = 1;
        in_dws.push_back(fab_rx_data[32*p +: 32]);
        in_times.push_back(t_receive);
        in_fabric_beat.push_back(fabric_beats);
      end
      if (end_k < 2 && fab_rx_end[end_k] && int'(fab_rx_end_dw[3*end_k +: 3]) == p) begin
        if (!open) fail($sformatf("ingress end at DW %0d with no TLP open", p));
        else complete(0, fab_rx_end_bad[end_k], forced_pattern && end_k == 0);
        end_k++;
      end
    end
    if (start_k != (fab_rx_start[0] + fab_rx_start[1]) || end_k != (fab_rx_end[0] + fab_rx_end[1]))
      fail("ingress start or end marks that the DW walk could not place");
    if (!any) fail("valid ingress beat that carries no TLP DW");
    if (open && in_dws.size() > MAX_LENGTH) begin
      fail("ingress TLP runs past the longest legal length");
      open = 0;
    end
  endfunction

  // A forced end where the TLP would have ended anyway is told apart by its content.
  function automatic void complete(input bit forced, input bit bad, input bit maybe_forced = 0);
    link_tlp record;
    bit match;
    int count;
    open = 0;
    if (!forced && in_dws.size() != stp_length(in_dws[0]))
      fail($sformatf("ingress TLP ends after %0d DWs, its STP says %0d", in_dws.size(), stp_length(in_dws[0])));

    // the next TLP that the link carried
    record = null;
    while (ingress_expect.size() > 0) begin
      record = ingress_expect[0];
      if (record.kind == IN_DISCARD) begin
        void'(ingress_expect.pop_front());
        record = null;
        continue;
      end
      match = record.dws[0] == in_dws[0] && (in_dws.size() < 3 || record.dws[2] == in_dws[2]);
      if (match) begin
        void'(ingress_expect.pop_front());
        break;
      end
      if (record.kind == IN_MAY_DROP) begin
        void'(ingress_expect.pop_front());
        record = null;
        continue;
      end
      fail($sformatf("ingress TLP %08h %08h is not the next TLP on the link (tag %08h)", in_dws[0],
                     in_dws.size() > 2 ? in_dws[2] : 32'h0, record.tag));
      void'(ingress_expect.pop_front());
      return;
    end
    if (record == null) begin
      fail($sformatf("ingress TLP %08h that the link never carried", in_dws[0]));
      return;
    end

    if (maybe_forced && record.kind != IN_DELIVER)
      for (int i = in_dws.size() - 8; i < in_dws.size(); i++)
        if (i >= record.sent_dws || in_dws[i] != record.dws[i]) begin
          forced = 1;
          forced_ends++;
          forced_end_armed = 0;
          repeat (8) begin
            void'(in_dws.pop_back());
            void'(in_times.pop_back());
            void'(in_fabric_beat.pop_back());
          end
          break;
        end
    count = in_dws.size();
    if (count > record.sent_dws) begin
      fail($sformatf("ingress TLP %08h has %0d DWs, the link carried %0d", record.tag, count, record.sent_dws));
      count = record.sent_dws;
    end
    for (int i = 0; i < count; i++)
      if (in_dws[i] != record.dws[i]) begin
        fail($sformatf("ingress TLP %08h DW %0d is %08h, the link carried %08h", record.tag, i, in_dws[i],
                       record.dws[i]));
        break;
      end
    if (forced) begin
      if (record.kind == IN_DELIVER) fail($sformatf("ingress TLP %08h cut off by a forced end", record.tag));
    end else begin
      record.t_verdict = t_edge + core_ns;
      if (record.kind == IN_CUT) fail($sformatf("ingress TLP %08h was cut on the link but ended normally", record.tag));
      if (record.kind == IN_DELIVER && bad != record.expect_bad)
        fail($sformatf("ingress TLP %08h verdict bad=%0d, expected %0d", record.tag, bad, record.expect_bad));
      if (!bad) begin
        ingress_delivered.push_back(record.tag);
        if (window_on) window_rx_tlp_dws += in_dws.size();
      end
    end

    // latency; the second beat of a split pair is contended
    for (int i = 0; i < count && i < record.t_sample.size(); i++) begin
      longint link_beat;
      link_beat = record.link_beat[i];
      if (!first_fabric_beat.exists(link_beat)) first_fabric_beat[link_beat] = in_fabric_beat[i];
      if (first_fabric_beat[link_beat] != in_fabric_beat[i]) continue;
      check_ingress_latency(in_times[i] - record.t_sample[i], record.bound[i],
                            $sformatf("TLP %08h DW %0d", record.tag, i));
    end
    if (first_fabric_beat.size() > 4096) first_fabric_beat.delete();
  endfunction

  // ==================================================================
  // PARTNER CREDITS
  // ==================================================================

  function automatic void check_credits();
    if (!fab_tx_fc_valid || $realtime - tx_fc_time < 200.0) return;
    if (fab_tx_fc_ph != tx_fc_header[0] || fab_tx_fc_pd != tx_fc_data[0] ||
        fab_tx_fc_nph != tx_fc_header[1] || fab_tx_fc_npd != tx_fc_data[1] ||
        fab_tx_fc_cplh != tx_fc_header[2] || fab_tx_fc_cpld != tx_fc_data[2]) begin
      fail($sformatf("fab_tx_fc_* %02h/%03h %02h/%03h %02h/%03h differ from the partner's credits",
                     fab_tx_fc_ph, fab_tx_fc_pd, fab_tx_fc_nph, fab_tx_fc_npd, fab_tx_fc_cplh, fab_tx_fc_cpld));
      tx_fc_time = $realtime;
    end
  endfunction

endmodule
