module chert_link_partner
  import chert_ref_pkg::*;
  import chert_bench_pkg::*;
#(
  parameter int SLOTS = 2                   // as the DUT is built
) (
  input  logic         pclk_g5,
  input  logic         pclk_g4,
  output logic [255:0] pipe_rx_data,
  output logic         pipe_rx_data_valid,
  output logic         pipe_rx_start_block,
  output logic [1:0]   pipe_rx_sync_header,
  input  logic [255:0] pipe_tx_data,
  input  logic         pipe_tx_data_valid,
  input  logic         pipe_tx_start_block,
  input  logic [1:0]   pipe_tx_sync_header,
  output logic         pipe_tx_os_req,
  input  logic         pipe_tx_os_gnt,
  output logic         pipe_rate,
  output logic         pipe_link_up,
  output logic         pipe_l0,
  input  logic         pipe_dl_down,
  input  logic         pipe_retrain
);

  localparam real SAMPLE_DELAY = 0.1;   // after the pclk edge, well inside the shortest period
  localparam int OS_REQ_SLACK = 6;      // beats already past the DUT's packet decision when os_req arrives

  // PHY STATE
  phy_state_e phy_state = PHY_DOWN;
  int phy_count = 0;
  bit recovery_request = 0;                 // set by the test, with recovery_rate
  bit recovery_rate = 1'b1;
  bit recovery_busy = 0;
  int recovery_done = 0;
  bit follow_retrain = 1'b1;
  int retrain_delay = 0;                    // beats before the PHY acts on pipe_retrain
  int retrain_wait = 0;
  int recovery_beats = 48;                  // beats in Recovery with pipe_l0 low, before its exit
  bit allow_dl_down = 0;                    // the DUT may take the link down without a reset
  int dl_down_delay = 0;                    // beats before the PHY acts on pipe_dl_down
  int dl_down_wait = 0;
  bit drop_link_request = 0;
  bit retrain_was_high = 0;
  bit l0_low_since_retrain = 0;

  // transmit slot requests made by the PHY outside Recovery
  bit slot_request = 0;
  int slot_hold_beats = 4;
  int slot_phase = 0;                       // 0 idle, 1 waiting for gnt, 2 holding
  int slot_count = 0;
  int slots_granted = 0;
  int os_req_beats = 0;
  int gnt_fall_wait = 0;

  real t_edge = 0.0;
  real beat_time = 0.0;
  longint link_beat = 0;

  // PARTNER DLL
  dl_state_e state = DL_INACTIVE;
  logic [11:0] next_transmit_seq = '0;
  logic [11:0] ackd_seq = 12'hFFF;
  link_tlp replay_buffer [$];
  link_tlp replay_list [$];
  receiver rx = new();
  receiver dut_rx = new();
  bit fc_received [3] = '{default: 0};
  int initfc_timer = 0;
  bit fc_hold = 0;                          // the partner's own flow-control DLLPs wait
  logic [7:0] dut_fc_header [3] = '{default: 0};
  logic [11:0] dut_fc_data [3] = '{default: 0};
  real update_fc_time [3] = '{default: 0.0};
  int update_fc_count [3] = '{default: 0};

  logic [63:0] fc_queue [$];
  logic [63:0] injected_dllps [$];
  int injected_counter [$];
  bit ack_due = 0;
  bit ack_now = 0;
  int ack_timer = 0;
  int ack_interval = 100;
  bit nak_due = 0;
  bit hold_acknak = 0;
  bit hold_acks = 0;
  int replay_timer = 0;
  int partner_replay_limit = 800;
  int partner_replays = 0;
  int partner_replay_num = 0;               // the partner's own REPLAY_NUM
  int partner_rollovers = 0;
  bit retrain_on_rollover = 0;
  int drop_naks = 0;                        // Naks from the DUT that the link loses
  bit count_stray_naks = 0;                 // count a Nak that nothing called for instead of failing
  int stray_naks = 0;
  int duplicates_sent = 0;
  int naks_sent = 0;
  int naks_received = 0;
  int acks_received = 0;
  logic [11:0] expected_naks [$];
  int ack_slot = -1;                        // DLLP slot of a placed Ack, -1 for none
  logic [11:0] ack_slot_seq = '0;
  int pretend_bad_seq = -1;
  real injected_time = 0.0;                 // beat of the last raw DLLP sent
  bit gap_explained = 0;
  logic [31:0] accepted_lcrc [int];
  int accepted_tag [int];

  // replays seen on the link, and the Acks and Naks that caused them
  int tlps_since_up = 0;
  logic [11:0] dut_expected_seq = '0;
  logic [11:0] dut_next_new_seq = '0;
  int replays_seen = 0;
  int replay_num_model = 0;
  bit nak_before_replay = 0;
  real ack_sent_time [$];
  logic [11:0] ack_sent_seq [$];
  logic [11:0] last_ack_sent = 12'hFFF;
  int settled_ack_seq = -1;
  real copy_time [int];
  real replay_gaps [$];
  real replay_times [$];                    // first STP of each replay
  real ack_times [$];
  logic [11:0] ack_seqs [$];
  real last_tlp_sample = 0.0;

  // TLP SOURCE
  int request_length [$];
  int request_align [$];
  inject_e request_inject [$];
  bit auto_on = 0;
  int auto_min = 5;
  int auto_max = 5;
  int auto_long_percent = 0;
  int next_tag = 32'h2000_0000;
  int fake_tag = 32'h3000_0000;
  bit tx_enable = 1'b1;
  link_tlp last_sent = null;

  // TRANSMIT FRAMER
  int block_beat = 0;
  bit block_is_os = 0;
  int blocks_since_gap = 0;
  int blocks_since_skp = 0;
  int skp_interval = 372;
  bit skp_enable = 1'b1;
  bit stream_open = 0;
  bit eds_pending = 0;
  int os_blocks_left = 0;
  bit force_os_block = 0;
  bit dut_discarding = 0;
  int extra_gap_percent = 0;
  bit no_gearbox_gap = 0;
  logic [31:0] out_dw [$];
  link_tlp out_rec [$];
  link_tlp cut_record = null;
  int cut_mode = 0;                         // 1 at the next block end, 2 with pipe_l0
  int l0_cut_quiet = 0;
  int skp_sent = 0;
  real reader_free = 0.0;                   // the DUT's RX FIFO reader has caught up with the link from here
  real split_wait = 0.0;
  int beat_starts = 0;
  int beats_since_wait = 100;
  link_tlp lcrc_in_dw7 = null;              // waits for the next data beat

  // RECEIVE DEFRAMER
  typedef enum int {RXM_CLOSED, RXM_BOUNDARY, RXM_TLP, RXM_DLLP} rx_mode_e;

  rx_mode_e rx_mode = RXM_CLOSED;
  bit rx_live = 0;
  int rx_block_beat = 0;
  int rx_blocks_since_gap = 0;
  bit rx_gap_relaxed = 0;
  bit rx_prev_valid = 0;
  logic [31:0] rx_dws [$];
  real rx_times [$];
  int rx_length = 0;
  real rx_foreign = 0.0;
  int rx_stp_dw = 0;
  bit rx_pending = 0;
  logic [31:0] pend_dws [$];
  real pend_times [$];
  real pend_foreign = 0.0;
  int pend_stp_dw = 0;
  logic [31:0] rx_dllp_first = '0;
  real last_activity = -1.0e9;
  bit eds_check_gnt = 0;
  int dut_tlps_accepted = 0;

  function automatic real period();
    return pipe_rate ? 1.0 : 2.0;
  endfunction

  // OUTPUTS FROM TIME 0
  initial begin
    pipe_rx_data = '0;
    pipe_rx_data_valid = 1'b0;
    pipe_rx_start_block = 1'b0;
    pipe_rx_sync_header = 2'b00;
    pipe_tx_os_req = 1'b0;
    pipe_rate = 1'b1;
    pipe_link_up = 1'b0;
    pipe_l0 = 1'b0;
  end

  // BEAT LOOP
  initial begin
    forever begin
      if (pipe_rate) @(posedge pclk_g5);
      else @(posedge pclk_g4);
      #(SAMPLE_DELAY);
      t_edge = $realtime - SAMPLE_DELAY;
      beat_time = t_edge + period();
      pclk_ns = period();
      if (checks_on) begin
        receive_beat();
        phy_step();
        dll_step();
        dllp_rules_step();
      end
      transmit_beat();
    end
  end

  // ==================================================================
  // PHY AND LINK TRAINING
  // ==================================================================

  function automatic void take_link_down();
    phy_state = PHY_DOWN;
    phy_count = 0;
    pipe_link_up = 1'b0;
    pipe_l0 = 1'b0;
    pipe_tx_os_req = 1'b0;
    slot_phase = 0;
    recovery_busy = 0;
    link_down();
  endfunction

  function automatic void phy_step();
    bit dl_down;
    dl_down = pipe_dl_down;
    dl_down_wait = dl_down && phy_state != PHY_DOWN ? dl_down_wait + 1 : 0;
    if (phy_state != PHY_DOWN && dl_down && dl_down_wait > dl_down_delay) begin
      if (!reset_in_progress && !allow_dl_down)
        fail("pipe_dl_down rose with no reset and no link failure");
      note("PHY: pipe_dl_down seen, link goes down");
      take_link_down();
    end
    if (drop_link_request && phy_state != PHY_DOWN) begin
      drop_link_request = 0;
      note("PHY: link failure, pipe_link_up falls");
      take_link_down();
    end
    retrain_check();
    case (phy_state)
      PHY_DOWN: begin
        phy_count++;
        if (phy_count > 400 && dl_down && $realtime > reset_check_to + 200.0)
          fail("pipe_dl_down stays high although pipe_link_up is low");
        if (phy_count >= 64 && !dl_down && $realtime > reset_check_to + 20.0) begin
          reset_in_progress = 0;
          phy_state = PHY_TRAIN;
          phy_count = 0;
        end
      end
      PHY_TRAIN: begin
        phy_count++;
        if (phy_count >= 24 && block_beat == 0) begin
          phy_state = PHY_L0;
          pipe_link_up = 1'b1;
          pipe_l0 = 1'b1;
          link_up();
        end
      end
      PHY_L0: begin
        retrain_wait = pipe_retrain ? retrain_wait + 1 : 0;
        if (pipe_retrain && follow_retrain && !recovery_request && retrain_wait > retrain_delay) begin
          recovery_request = 1;
          recovery_rate = pipe_rate;
        end
        if (recovery_request) begin
          recovery_request = 0;
          recovery_busy = 1;
          phy_state = PHY_REC_GNT;
          phy_count = 0;
          pipe_tx_os_req = 1'b1;
          slot_phase = 0;
          eds_pending = stream_open;
        end
        slot_step();
      end
      PHY_REC_GNT: begin
        phy_count++;
        if (phy_count > 3000) fail("pipe_tx_os_gnt never came for Recovery");
        if (pipe_tx_os_gnt && !stream_open && !eds_pending && cut_mode == 0) begin
          phy_state = PHY_REC;
          phy_count = 0;
          pipe_l0 = 1'b0;
        end
      end
      PHY_REC: begin
        phy_count++;
        if (phy_count == 12 && recovery_rate != pipe_rate) begin
          note($sformatf("PHY: rate change to Gen%0d", recovery_rate ? 5 : 4));
          pipe_rate = recovery_rate;
        end
        if (phy_count >= recovery_beats && block_beat == 0) begin
          phy_state = PHY_REC_EXIT;
          phy_count = 0;
        end
      end
      // The first data block arrives while pipe_l0 is still low, as it does in Recovery.Idle.
      PHY_REC_EXIT: begin
        phy_count++;
        if (phy_count == 5) pipe_l0 = 1'b1;
        if (phy_count == 6) pipe_tx_os_req = 1'b0;
        if (phy_count >= 6) begin
          phy_state = PHY_L0;
          recovery_busy = 0;
          recovery_done++;
          gnt_fall_wait = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // pipe_retrain stays up until pipe_l0 has been sampled low, then falls
  function automatic void retrain_check();
    if (pipe_retrain && phy_state != PHY_DOWN) begin
      if (!retrain_was_high) l0_low_since_retrain = 0;
      retrain_was_high = 1;
    end
    if (!pipe_l0) l0_low_since_retrain = 1;
    if (retrain_was_high && !pipe_retrain) begin
      if ((!l0_low_since_retrain || pipe_l0 && phy_state == PHY_L0) && phy_state != PHY_DOWN &&
          !reset_in_progress)
        fail("pipe_retrain fell before pipe_l0 was low");
      retrain_was_high = 0;
    end
    if (phy_state == PHY_REC && phy_count == 40 && pipe_retrain)
      fail("pipe_retrain still high well after pipe_l0 fell");
  endfunction

  // ordered-set slots in L0
  function automatic void slot_step();
    case (slot_phase)
      0: if (slot_request) begin
        slot_request = 0;
        slot_phase = 1;
        slot_count = 0;
        pipe_tx_os_req = 1'b1;
      end
      1: begin
        slot_count++;
        if (slot_count > 3000) fail("pipe_tx_os_gnt never came for an ordered-set slot");
        if (pipe_tx_os_gnt) begin
          slot_phase = 2;
          slot_count = 0;
        end
      end
      2: begin
        slot_count++;
        if (slot_count >= slot_hold_beats) begin
          pipe_tx_os_req = 1'b0;
          slot_phase = 0;
          slots_granted++;
          gnt_fall_wait = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // ==================================================================
  // PARTNER DLL
  // ==================================================================

  function automatic void link_down();
    foreach (replay_buffer[i]) ingress_may_lose[replay_buffer[i].tag] = 1;
    foreach (ingress_expect[i])
      if (ingress_expect[i].kind == IN_DELIVER || ingress_expect[i].kind == IN_CUT)
        ingress_expect[i].kind = IN_MAY_DROP;
    foreach (egress_expect[i]) egress_may_drop[egress_expect[i].tag] = 1;
    replay_buffer.delete();
    replay_list.delete();
    out_dw.delete();
    out_rec.delete();
    fc_queue.delete();
    injected_dllps.delete();
    injected_counter.delete();
    expected_naks.delete();
    partner_replay_num = 0;
    state = DL_INACTIVE;
    next_transmit_seq = 0;
    ackd_seq = 12'hFFF;
    rx.reset();
    dut_rx.reset();
    ack_due = 0;
    ack_now = 0;
    nak_due = 0;
    replay_timer = 0;
    gap_explained = 0;
    accepted_lcrc.delete();
    accepted_tag.delete();
    tlps_since_up = 0;
    replay_num_model = 0;
    nak_before_replay = 0;
    ack_sent_time.delete();
    ack_sent_seq.delete();
    last_ack_sent = 12'hFFF;
    settled_ack_seq = -1;
    cut_mode = 0;
    eds_pending = 0;
    stream_open = 0;
    dut_discarding = 0;
    lcrc_in_dw7 = null;
    rx_reset();
  endfunction

  function automatic void link_up();
    state = DL_INIT1;
    fc_received = '{0, 0, 0};
    initfc_timer = 0;
    rx_reset();
    note("PHY: link up, partner in Init1");
  endfunction

  // In Init1 an UpdateFC of each type with other credits goes before the last InitFC1, and the DUT
  // must ignore it.
  function automatic void queue_initfc(input logic [7:0] fc_type);
    for (int k = 0; k < 3; k++) begin
      if (fc_type == DLLP_INITFC1 && k == 2)
        for (int j = 0; j < 3; j++)
          fc_queue.push_back(dllp_dws(flow_control(DLLP_UPDATEFC, j, tx_fc_header[j] ^ 8'h5A,
                                                   tx_fc_data[j] ^ 12'h3C6)));
      fc_queue.push_back(dllp_dws(flow_control(fc_type, k, tx_fc_header[k], tx_fc_data[k])));
    end
  endfunction

  function automatic void dll_step();
    if (phy_state == PHY_DOWN || phy_state == PHY_TRAIN) return;
    case (state)
      DL_INIT1, DL_INIT2: begin
        if (initfc_timer == 0 && !fc_hold) queue_initfc(state == DL_INIT1 ? DLLP_INITFC1 : DLLP_INITFC2);
        initfc_timer = (initfc_timer + 1) % 64;
      end
      DL_ACTIVE: begin
        if (dut_tlps_accepted > 0 && !ack_due) begin
          ack_timer++;
          if (ack_timer >= ack_interval && !hold_acks) ack_due = 1;
        end
        if (replay_buffer.size() > 0 && replay_list.size() == 0 && pipe_l0) begin
          replay_timer++;
          if (replay_timer >= partner_replay_limit) begin
            note("partner: replay timer expired");
            start_replay();
          end
        end
      end
      default: ;
    endcase
  endfunction

  // an Ack or Nak that moves forward resets the model of the DUT's REPLAY_NUM
  function automatic void note_ack_sent(input logic [11:0] seq);
    if (!dut_listening()) return;
    if (seq != last_ack_sent && seq_distance(last_ack_sent, seq) < 2048) replay_num_model = 0;
    last_ack_sent = seq;
    ack_sent_time.push_back(beat_time);
    ack_sent_seq.push_back(seq);
  endfunction

  // One UpdateFC of each type follows, so that a DUT still in Init2 sees it even when no TLP is due.
  function automatic void enter_active();
    state = DL_ACTIVE;
    ingress_quiet = 0;
    egress_uncertain = 0;
    for (int k = 0; k < 3; k++)
      fc_queue.push_back(dllp_dws(flow_control(DLLP_UPDATEFC, k, tx_fc_header[k], tx_fc_data[k])));
    note("partner: DL Active");
  endfunction

  // A replay that would step REPLAY_NUM from 3 to 0 retrains the link first.
  function automatic void start_replay();
    replay_list = replay_buffer;
    replay_timer = 0;
    partner_replays++;
    if (partner_replay_num == 3) begin
      partner_replay_num = 0;
      partner_rollovers++;
      note("partner: own REPLAY_NUM rolls over");
      if (retrain_on_rollover && phy_state == PHY_L0 && !recovery_busy) begin
        recovery_request = 1;
        recovery_rate = pipe_rate;
      end
    end else partner_replay_num++;
  endfunction

  function automatic void purge(input logic [11:0] seq);
    while (replay_buffer.size() > 0 &&
           seq_distance(stp_seq(replay_buffer[0].dws[0]), seq) < 2048)
      void'(replay_buffer.pop_front());
    while (replay_list.size() > 0 &&
           seq_distance(stp_seq(replay_list[0].dws[0]), seq) < 2048)
      void'(replay_list.pop_front());
  endfunction

  // ==================================================================
  // TRANSMIT
  // ==================================================================

  function automatic void queue_tlp(input int length, input int align = -1, input inject_e inject = INJECT_NONE);
    request_length.push_back(length);
    request_align.push_back(align);
    request_inject.push_back(inject);
  endfunction

  function automatic int pending_requests();
    return request_length.size() + replay_list.size() + out_dw.size();
  endfunction

  function automatic void queue_bad_dllp();
    logic [63:0] dws;
    dws = dllp_dws(ack_nak(0, 12'(rx.next_rcv_seq - 1)));
    dws[48] = ~dws[48];
    injected_dllps.push_back(dws);
    injected_counter.push_back(CNT_RX_BAD_DLLP);
  endfunction

  // counter is the DUT counter that the DLLP must step, or -1
  function automatic void queue_raw_dllp(input logic [31:0] body, input int counter = -1);
    injected_dllps.push_back(dllp_dws(body));
    injected_counter.push_back(counter);
  endfunction

  function automatic bit dut_listening();
    return !dut_discarding && !reset_in_progress;
  endfunction

  function automatic void send_update_fc(input int kind, input logic [7:0] header, input logic [11:0] data);
    tx_fc_header[kind] = header;
    tx_fc_data[kind] = data;
    tx_fc_time = $realtime;
    fc_queue.push_back(dllp_dws(flow_control(DLLP_UPDATEFC, kind, header, data)));
  endfunction

  function automatic link_tlp new_record(input logic [31:0] dws [$], input int tag);
    link_tlp record;
    record = new();
    record.dws = dws;
    record.tag = tag;
    record.kind = IN_DELIVER;
    return record;
  endfunction

  // predicted handling at the DUT, in link order
  function automatic void predict(input link_tlp record, input bit lcrc_ok, input bit edb);
    verdict_e verdict;
    bit send_nak;
    logic [11:0] nak_seq;
    if (dut_discarding) begin
      record.kind = IN_DISCARD;
      return;
    end
    if (reset_in_progress) begin
      record.kind = IN_MAY_DROP;
      return;
    end
    verdict = dut_rx.classify(stp_seq(record.dws[0]), lcrc_ok, edb, send_nak, nak_seq);
    note_verdict(record, verdict, send_nak);
    if (verdict == RX_DUPLICATE) duplicates_sent++;
    record.expect_bad = verdict != RX_GOOD;
    count_event(verdict_counter(verdict));
    if (send_nak) begin
      expected_naks.push_back(nak_seq);
      count_event(CNT_TX_NAK);
    end
  endfunction

  function automatic void push_packet(input logic [31:0] dws [$], input link_tlp record, input int padding);
    for (int i = 0; i < padding; i++) begin
      out_dw.push_back(IDL_DW);
      out_rec.push_back(null);
    end
    foreach (dws[i]) begin
      out_dw.push_back(dws[i]);
      out_rec.push_back(record);
    end
    if (record != null) ingress_expect.push_back(record);
  endfunction

  function automatic void push_dllp(input logic [63:0] dws);
    logic [31:0] pair [$];
    pair = '{dws[31:0], dws[63:32]};
    push_packet(pair, null, 0);
  endfunction

  function automatic bit unacked_room();
    return seq_distance(ackd_seq, next_transmit_seq) < 2000;
  endfunction

  function automatic void send_new_tlp(input int length, input int align, input inject_e inject, input int position);
    logic [31:0] dws [$];
    link_tlp record;
    link_tlp stored;
    int padding;
    int tag;
    padding = align < 0 ? 0 : (align - position + 8) % 8;
    case (inject)
      INJECT_DUPLICATE: begin
        if (last_sent == null) return;
        record = new_record(last_sent.dws, last_sent.tag);
        predict(record, 1, 0);
        push_packet(record.dws, record, padding);
        return;
      end
      INJECT_AHEAD: begin
        build_tlp(length, fake_tag++, seq_add(next_transmit_seq, 5), $urandom, dws);
        record = new_record(dws, dws[2]);
        predict(record, 1, 0);
        push_packet(dws, record, padding);
        return;
      end
      // An EDB lands in DW align with no TLP in front of it: behind a beat of
      // IDL at DW 0, else right behind an UpdateFC that repeats the credits.
      INJECT_STRAY_EDB: begin
        padding = (align - position + (align == 0 ? 0 : 6) + 8) % 8;
        if (align == 0 && padding == 0) padding = 8;
        for (int i = 0; i < padding; i++) begin
          out_dw.push_back(IDL_DW);
          out_rec.push_back(null);
        end
        if (align != 0) push_dllp(dllp_dws(flow_control(DLLP_UPDATEFC, 0, tx_fc_header[0], tx_fc_data[0])));
        out_dw.push_back(EDB_DW);
        out_rec.push_back(null);
        if (!dut_discarding && !reset_in_progress) count_event(CNT_RX_FRAMING_ERR);
        dut_discarding = 1;
        return;
      end
      INJECT_NULLIFY: begin
        build_tlp(length, fake_tag++, next_transmit_seq, $urandom, dws);
        dws[length - 1] = ~dws[length - 1];
        record = new_record(dws, dws[2]);
        predict(record, 0, 1);
        push_packet(dws, record, padding);
        out_dw.push_back(EDB_DW);
        out_rec.push_back(null);
        return;
      end
      default: ;
    endcase
    tag = next_tag++;
    build_tlp(length, tag, next_transmit_seq, $urandom, dws);
    next_transmit_seq = seq_add(next_transmit_seq, 1);
    stored = new_record(dws, tag);
    replay_buffer.push_back(stored);
    last_sent = stored;
    ingress_submitted.push_back(tag);
    record = new_record(dws, tag);
    case (inject)
      INJECT_BAD_LCRC: begin
        record.dws[length - 1] = record.dws[length - 1] ^ 32'h0000_0100;
        predict(record, 0, 0);
      end
      INJECT_BAD_FCRC: begin
        record.dws[0] = record.dws[0] ^ 32'h0001_0000;
        record.kind = IN_DISCARD;
        if (!dut_discarding && !reset_in_progress) count_event(CNT_RX_FRAMING_ERR);
        dut_discarding = 1;
      end
      INJECT_CUT_OS, INJECT_CUT_L0: begin
        if (dut_discarding || reset_in_progress) record.kind = IN_DISCARD;
        else begin
          record.kind = IN_CUT;
          count_event(CNT_RX_FRAMING_ERR);
        end
        cut_record = record;
        cut_mode = inject == INJECT_CUT_OS ? 1 : 2;
      end
      default: predict(record, 1, 0);
    endcase
    push_packet(record.dws, record, padding);
  endfunction

  function automatic void choose_packet(input int position);
    logic [63:0] dws;
    link_tlp record;
    int length;
    int align;
    inject_e inject;
    if (!hold_acknak && state == DL_ACTIVE && nak_due) begin
      nak_due = 0;
      naks_sent++;
      if (dut_listening()) begin
        count_event(CNT_RX_NAK);
        nak_before_replay = 1;
      end
      note_ack_sent(12'(rx.next_rcv_seq - 1));
      push_dllp(dllp_dws(ack_nak(1, 12'(rx.next_rcv_seq - 1))));
      return;
    end
    if (!hold_acknak && state == DL_ACTIVE && (ack_due || ack_now)) begin
      ack_due = 0;
      ack_now = 0;
      ack_timer = 0;
      dut_tlps_accepted = 0;
      note_ack_sent(12'(rx.next_rcv_seq - 1));
      push_dllp(dllp_dws(ack_nak(0, 12'(rx.next_rcv_seq - 1))));
      return;
    end
    // an Ack as the last of slot + 1 DLLPs from DW 0 of a beat
    if (ack_slot >= 0 && state == DL_ACTIVE) begin
      for (int i = 0; i < (8 - position) % 8; i++) begin
        out_dw.push_back(IDL_DW);
        out_rec.push_back(null);
      end
      repeat (ack_slot) push_dllp(dllp_dws(flow_control(DLLP_UPDATEFC, 0, tx_fc_header[0], tx_fc_data[0])));
      note_ack_sent(ack_slot_seq);
      push_dllp(dllp_dws(ack_nak(0, ack_slot_seq)));
      ack_slot = -1;
      return;
    end
    if (injected_dllps.size() > 0 && state == DL_ACTIVE) begin
      if (dut_listening()) count_event(injected_counter[0]);
      if (dut_listening() && injected_counter[0] == CNT_RX_NAK) nak_before_replay = 1;
      void'(injected_counter.pop_front());
      injected_time = beat_time;
      push_dllp(injected_dllps.pop_front());
      return;
    end
    if (fc_queue.size() > 0 && !fc_hold) begin
      push_dllp(fc_queue.pop_front());
      return;
    end
    if (state != DL_ACTIVE || !tx_enable) return;
    if (replay_list.size() > 0) begin
      record = new_record(replay_list[0].dws, replay_list[0].tag);
      void'(replay_list.pop_front());
      predict(record, 1, 0);
      push_packet(record.dws, record, 0);
      return;
    end
    if (!unacked_room()) return;
    if (request_length.size() > 0) begin
      length = request_length.pop_front();
      align = request_align.pop_front();
      inject = request_inject.pop_front();
      send_new_tlp(length, align, inject, position);
      return;
    end
    if (auto_on) begin
      if (auto_long_percent > 0 && $urandom_range(99) < auto_long_percent) length = $urandom_range(64, 300);
      else length = $urandom_range(auto_min, auto_max);
      send_new_tlp(length, -1, INJECT_NONE, position);
    end
  endfunction

  function automatic logic [31:0] next_dw(input int position);
    logic [31:0] dw;
    link_tlp record;
    if (out_dw.size() == 0) begin
      if (eds_pending) begin
        if (block_beat == 3 && position == 7) begin
          eds_pending = 0;
          stream_open = 0;
          os_blocks_left = os_blocks_left > 0 ? os_blocks_left : 1;
          return EDS_DW;
        end
        return IDL_DW;
      end
      choose_packet(position);
      if (out_dw.size() == 0) return IDL_DW;
    end
    dw = out_dw.pop_front();
    record = out_rec.pop_front();
    if (record != null) begin
      record.t_sample.push_back(beat_time);
      record.bound.push_back(ingress_bound_ns(period(), core_ns) + split_wait);
      record.link_beat.push_back(link_beat);
      record.sent_dws++;
      if (record.sent_dws == 1) beat_starts++;
      if (record.sent_dws == record.dws.size()) last_tlp_sample = beat_time;
      if (record.sent_dws == record.dws.size() && position == 7) begin
        record.lcrc_in_dw7 = 1;
        lcrc_in_dw7 = record;
      end
    end
    return dw;
  endfunction

  function automatic beat_t ordered_set_beat(input bit training);
    beat_t stream;
    for (int i = 0; i < 8; i++) stream[i] = training ? 32'h4A4A_4A1E : 32'hAAAA_AAAA;
    if (!training && block_beat == 3) stream[7] = 32'hE1AA_AAAA;
    return stream;
  endfunction

  function automatic int cut_sent();
    if (cut_record == null) return 0;
    return cut_record.sent_dws;
  endfunction

  // the cut TLP's rest is dropped; its stored copy stays in the replay buffer
  function automatic void drop_rest_of_cut();
    while (out_rec.size() > 0 && out_rec[0] == cut_record) begin
      void'(out_dw.pop_front());
      void'(out_rec.pop_front());
    end
    if (cut_record.kind == IN_CUT) begin
      forced_end_armed = 1;
      forced_end_cause = beat_time;
      forced_end_deadline = beat_time + 16.0 * core_ns;
    end
    cut_record = null;
    cut_mode = 0;
    dut_discarding = 1;
  endfunction

  function automatic void transmit_beat();
    beat_t stream;
    bit valid;
    bit start;
    bit os_block_now;
    logic [1:0] sync;
    valid = 0;
    start = 0;
    sync = 2'b00;
    stream = '0;

    // cut inside a TLP by pipe_l0
    // The link stays quiet for longer than the forced-end window, so that the forced end must come
    // from pipe_l0 falling and not from the ordered set behind it.
    if (cut_mode == 2 && phy_state == PHY_L0 && block_beat == 0 && cut_sent() >= 8) begin
      drop_rest_of_cut();
      stream_open = 0;
      pipe_l0 = 1'b0;
      pipe_tx_os_req = 1'b1;
      phy_state = PHY_REC_GNT;
      phy_count = 0;
      recovery_busy = 1;
      recovery_rate = pipe_rate;
      l0_cut_quiet = 24;
    end

    if (l0_cut_quiet > 0) l0_cut_quiet--;
    if (phy_state == PHY_DOWN || l0_cut_quiet > 0 ||
        (phy_state == PHY_REC && phy_count >= 8 && phy_count < 40 && block_beat == 0)) begin
      valid = 0;
      block_beat = 0;
    end else if (block_beat == 0 && blocks_since_gap >= 16 && !no_gearbox_gap) begin
      blocks_since_gap = 0;
    end else if (extra_gap_percent > 0 && $urandom_range(99) < extra_gap_percent) begin
      valid = 0;
    end else begin
      valid = 1;
      if (block_beat == 0) begin
        start = 1;
        if (cut_mode == 1 && cut_sent() >= 8) begin
          drop_rest_of_cut();
          stream_open = 0;
          force_os_block = 1;
        end
        if (skp_enable && phy_state == PHY_L0 && blocks_since_skp >= skp_interval && stream_open && !eds_pending)
          eds_pending = 1;
        os_block_now = phy_state == PHY_TRAIN || (phy_state != PHY_L0 && !stream_open && !eds_pending) ||
                       force_os_block || (!stream_open && os_blocks_left > 0);
        if (phy_state == PHY_REC_EXIT || (phy_state == PHY_L0 && !force_os_block && os_blocks_left == 0))
          os_block_now = 0;
        if (stream_open && !force_os_block) os_block_now = 0;
        block_is_os = os_block_now;
        sync = block_is_os ? SYNC_OS : SYNC_DATA;
        if (block_is_os) begin
          force_os_block = 0;
          if (os_blocks_left > 0) os_blocks_left--;
          dut_discarding = 0;
          if (phy_state == PHY_L0) begin
            blocks_since_skp = 0;
            skp_sent++;
          end
        end else if (!stream_open) begin
          stream_open = 1;
        end
      end

      if (lcrc_in_dw7 != null && !block_is_os) begin
        lcrc_in_dw7.t_next_beat = beat_time;
        lcrc_in_dw7 = null;
      end

      // With one slot the DUT reads a beat with two TLP starts in two cycles,
      // so the beats behind it can wait in its RX FIFO. Their ingress bound
      // grows by the whole cycles of that wait, and by one more until nine
      // beats after a split or the end of a wait, because the reader makes up
      // a cycle only at its spare cycle, one in nine at Gen5.
      split_wait = 0.0;
      if (SLOTS == 1) begin
        if (reader_free > beat_time) split_wait = core_ns * $ceil((reader_free - beat_time) / core_ns - 0.001);
        beats_since_wait = split_wait > 0.0 ? 0 : beats_since_wait + 1;
        if (beats_since_wait < 9) split_wait += core_ns;
      end
      beat_starts = 0;
      if (block_is_os) stream = ordered_set_beat(phy_state != PHY_L0);
      else for (int i = 0; i < 8; i++) stream[i] = next_dw(i);
      if (SLOTS == 1 && (!block_is_os || start)) begin
        reader_free = (reader_free > beat_time ? reader_free : beat_time) + (beat_starts > 1 ? 2.0 : 1.0) * core_ns;
        if (beat_starts > 1) beats_since_wait = 0;
      end
      block_beat = (block_beat + 1) % 4;
      if (block_beat == 0) begin
        blocks_since_gap++;
        blocks_since_skp++;
      end
      link_beat++;
    end

    pipe_rx_data = lanes_from_stream(stream);
    pipe_rx_data_valid = valid;
    pipe_rx_start_block = start;
    pipe_rx_sync_header = start ? sync : 2'b00;
  endfunction

  // ==================================================================
  // DUT DLLP RULES
  // ==================================================================

  localparam real FC_LATE_NS = 2000.0;      // an UpdateFC still owed this long after it fell due is lost
  localparam real FC_ENTRY_LATE_NS = 500.0; // for the ones on entry to Active, with no replay ahead
  localparam real DUPLICATE_EXCUSE_NS = 300.0;
  localparam real ACK_CYCLES = 2.0;         // core cycles that an Ack adds to ACK_LIMIT
  localparam real NAK_CYCLES = 1.0;         // and a Nak to the outcome report
  localparam real REPORT_CYCLES = 2.0;      // from the verdict to the outcome report
  localparam real ORDER_ALLOWANCE = 3.0;    // core cycles for a due DLLP to hold back the fabric input

  int dut_ack_limit = 64;                   // ACK_LIMIT as the register port last set it
  int rate_epoch = 0;
  bit rate_seen = 1'b1;
  real l0_low_ns = 0.0;
  real l0_high_ns = 0.0;
  int pause_count = 0;                      // beats with pipe_l0 low or pipe_tx_os_gnt high
  int pause_starts = 0;
  bit paused = 0;

  // Acks and Naks, by the TLPs that the DUT accepts
  logic [11:0] dut_acked = 12'hFFF;         // AckNak_Seq of the DUT's last Ack or Nak
  link_tlp accept_record [int];
  int accept_limit_low [int];
  int accept_limit_high [int];
  int accept_epoch [int];
  real accept_l0_low [int];
  link_tlp duplicate_record [$];
  link_tlp nak_record [$];                  // one for each Nak still expected
  int ack_order_failed = -1;
  bit nak_order_failed = 0;

  // UpdateFCs owed, oldest first
  // A function's push_back onto an element of an array of queues keeps only
  // the newest element under Verilator 5.046, so the three types share one queue.
  typedef struct {
    int kind;
    logic [7:0] header;
    logic [11:0] data;
    real due;
    real l0;
    bit entry;                              // the one on entry to Active, met by any UpdateFC
  } owed_update_t;
  owed_update_t owed_updates [$];
  bit fc_order_failed [3] = '{default: 0};
  bit fc_late_failed [3] = '{default: 0};

  // InitFC groups
  int init_group_size = 0;                  // -1 while the stream was joined inside a group
  logic [1:0] init_group_class = 2'b00;
  real init_group_time = 0.0;
  real init_group_l0 = 0.0;
  int init_group_pause = 0;
  real init_last_time = 0.0;
  int init_last_pause = 0;
  bit dut_initfc1_seen = 0;
  bit dut_initfc2_seen = 0;
  bit dut_left_init = 0;                    // an UpdateFC, Ack, Nak or TLP came from the DUT
  bit [2:0] init_types_sent = '0;
  bit partner_tlp_sent = 0;
  real init2_by = -1.0;                     // latest time at which the DUT can have entered Init2
  int init2_pause = 0;                      // pause_starts then
  real active_by = -1.0;                    // and Active
  int active_pause = 0;

  function automatic string fc_name(input int kind);
    return kind == 0 ? "P" : (kind == 1 ? "NP" : "Cpl");
  endfunction

  function automatic bit sampled(input link_tlp record);
    return record.sent_dws == record.dws.size() && record.t_sample.size() == record.dws.size();
  endfunction

  function automatic real last_sample(input link_tlp record);
    return record.t_sample[record.dws.size() - 1];
  endfunction

  function automatic void trace_dllp(input string what);
    if ($test$plusargs("trace_dllp")) note($sformatf("DUT DLLP %s", what));
  endfunction

  function automatic void forget_dllp_rules();
    accept_record.delete();
    accept_limit_low.delete();
    accept_limit_high.delete();
    accept_epoch.delete();
    accept_l0_low.delete();
    duplicate_record.delete();
    nak_record.delete();
    dut_acked = 12'hFFF;
    ack_order_failed = -1;
    nak_order_failed = 0;
    owed_updates.delete();
    for (int k = 0; k < 3; k++) begin
      fc_order_failed[k] = 0;
      fc_late_failed[k] = 0;
    end
    init_group_size = 0;
    dut_initfc1_seen = 0;
    dut_initfc2_seen = 0;
    dut_left_init = 0;
    init_types_sent = '0;
    partner_tlp_sent = 0;
    init2_by = -1.0;
    active_by = -1.0;
  endfunction

  function automatic void dllp_rules_step();
    if (pipe_rate != rate_seen) rate_epoch++;
    rate_seen = pipe_rate;
    if (pipe_l0) l0_high_ns += period();
    else l0_low_ns += period();
    if (!pipe_l0 || pipe_tx_os_gnt) pause_count++;
    if ((!pipe_l0 || pipe_tx_os_gnt) && !paused) pause_starts++;
    paused = !pipe_l0 || pipe_tx_os_gnt;
    if (state == DL_INACTIVE) begin
      forget_dllp_rules();
      return;
    end
    if (!partner_tlp_sent && dut_listening() && pipe_rx_data_valid && !block_is_os)
      note_partner_initfc(stream_from_lanes(pipe_rx_data));
    for (int k = 0; k < 3; k++) begin
      int i;
      i = oldest_owed(k);
      if (i >= 0 && !fc_late_failed[k] &&
          l0_high_ns - owed_updates[i].l0 > 64.0 * core_ns + (owed_updates[i].entry ? FC_ENTRY_LATE_NS : FC_LATE_NS)) begin
        fc_late_failed[k] = 1;
        fail($sformatf("no UpdateFC-%s %0.0f ns after it fell due%s", fc_name(k),
                       owed_updates[i].entry ? FC_ENTRY_LATE_NS : FC_LATE_NS,
                       owed_updates[i].entry ? " on entry to Active" : ""));
      end
    end
  endfunction

  // ACK LATENCY
  function automatic void set_ack_limit(input int limit);
    dut_ack_limit = limit;
    foreach (accept_record[s]) begin
      if (limit < accept_limit_low[s]) accept_limit_low[s] = limit;
      if (limit > accept_limit_high[s]) accept_limit_high[s] = limit;
    end
  endfunction

  function automatic void note_verdict(input link_tlp record, input verdict_e verdict, input bit send_nak);
    int seq;
    seq = int'(stp_seq(record.dws[0]));
    partner_tlp_sent = 1;
    if (verdict == RX_GOOD) begin
      accept_record[seq] = record;
      accept_limit_low[seq] = dut_ack_limit;
      accept_limit_high[seq] = dut_ack_limit;
      accept_epoch[seq] = rate_epoch;
      accept_l0_low[seq] = l0_low_ns;
    end
    if (verdict == RX_DUPLICATE) duplicate_record.push_back(record);
    if (send_nak) nak_record.push_back(record);
  endfunction

  // An Ack must wait ACK_LIMIT pclk cycles from the first TLP that it newly
  // covers, unless a duplicate asked for it. A duplicate excuses every Ack up
  // to the first one that arrives 300 ns after it, which leaves room for its
  // own Ack to wait behind the longest TLP.
  function automatic void check_dut_acknak(input bit nak, input logic [11:0] seq);
    int span;
    int first;
    bit excused;
    real latency;
    real low;
    trace_dllp($sformatf("%s %03h", nak ? "Nak" : "Ack", seq));
    dut_left_init = 1;
    if (nak && nak_record.size() > 0) begin
      void'(nak_record.pop_front());
      nak_order_failed = 0;
    end
    excused = duplicate_record.size() > 0 && sampled(duplicate_record[0]) &&
              last_sample(duplicate_record[0]) < beat_time;
    while (duplicate_record.size() > 0 && sampled(duplicate_record[0]) &&
           last_sample(duplicate_record[0]) + DUPLICATE_EXCUSE_NS <= beat_time)
      void'(duplicate_record.pop_front());
    span = seq_distance(dut_acked, seq);
    if (span == 0 || span >= 2048) return;
    first = int'(seq_add(dut_acked, 1));
    if (!nak && !excused && accept_record.exists(first) && sampled(accept_record[first])) begin
      latency = beat_time - last_sample(accept_record[first]);
      low = (accept_limit_low[first] - 1) * (accept_epoch[first] == rate_epoch ? pclk_ns : 1.0);
      if (latency < low)
        fail($sformatf("Ack %03h came %0.1f ns after TLP %03h, the first that it covers, ACK_LIMIT %0d allows %0.1f ns at least",
                       seq, latency, first, accept_limit_low[first], low));
    end
    for (int i = 1; i <= span; i++) begin
      int s;
      s = int'(seq_add(dut_acked, i));
      accept_record.delete(s);
      accept_limit_low.delete(s);
      accept_limit_high.delete(s);
      accept_epoch.delete(s);
      accept_l0_low.delete(s);
    end
    dut_acked = seq;
    ack_order_failed = -1;
  endfunction

  // DLLP ORDER
  // The DUT accepts a TLP, or finds it bad, at the edge that launches its
  // verdict beat, one cycle before the crossbar takes that beat.
  function automatic real verdict_time(input link_tlp record);
    return record.t_verdict - core_ns;
  endfunction

  function automatic real whole_cycles(input real ns);
    return $ceil(ns / core_ns - 0.001) * core_ns;
  endfunction

  // latest time at which the DUT can have found an Ack for TLP s due; the Ack
  // timer counts pclk cycles in clk_core and holds while pipe_l0 is low
  function automatic real ack_due_time(input int s);
    real period_high;
    real paused;
    period_high = accept_epoch[s] == rate_epoch ? pclk_ns : 2.0;
    paused = l0_low_ns - accept_l0_low[s];
    return verdict_time(accept_record[s]) + whole_cycles(accept_limit_high[s] * period_high) +
           (ACK_CYCLES + ORDER_ALLOWANCE) * core_ns + (paused > 0.0 ? whole_cycles(paused) + core_ns : 0.0);
  endfunction

  // The report of a TLP whose LCRC DW sits in DW 7 waits for the next beat,
  // where an EDB may follow.
  function automatic bit nak_timed(input link_tlp record);
    return record.t_verdict >= 0.0 && (!record.lcrc_in_dw7 || record.t_next_beat >= 0.0);
  endfunction

  function automatic real nak_due_time(input link_tlp record);
    real edb_wait;
    edb_wait = record.lcrc_in_dw7 ? whole_cycles(record.t_next_beat - last_sample(record)) : 0.0;
    return verdict_time(record) + edb_wait + (REPORT_CYCLES + NAK_CYCLES + ORDER_ALLOWANCE) * core_ns;
  endfunction

  // A TLP taken from the fabric after an Ack, a Nak or an UpdateFC fell due
  // must not reach the link ahead of it.
  function automatic void check_new_tlp_order(input fabric_tlp source);
    real taken;
    int first;
    real due;
    dut_left_init = 1;
    if (source.beat_take.size() == 0) return;
    taken = source.beat_take[0];
    if (nak_record.size() > 0) begin
      if (nak_timed(nak_record[0]) && !nak_order_failed) begin
        due = nak_due_time(nak_record[0]);
        if (taken > due + 0.002) begin
          nak_order_failed = 1;
          fail($sformatf("TLP %08h taken %0.1f ns after a Nak fell due went out ahead of it", source.tag, taken - due));
        end
      end
    end else if (!dut_rx.nak_scheduled) begin
      first = int'(seq_add(dut_acked, 1));
      if (accept_record.exists(first) && accept_record[first].t_verdict >= 0.0 && ack_order_failed != first) begin
        due = ack_due_time(first);
        if (taken > due + 0.002) begin
          ack_order_failed = first;
          fail($sformatf("TLP %08h taken %0.1f ns after the Ack of %03h fell due went out ahead of it", source.tag,
                         taken - due, first));
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      int i;
      i = oldest_owed(k);
      if (i >= 0 && taken > owed_updates[i].due + 0.002 && !fc_order_failed[k]) begin
        fc_order_failed[k] = 1;
        fail($sformatf("TLP %08h taken %0.1f ns after an UpdateFC-%s fell due went out ahead of it", source.tag,
                       taken - owed_updates[i].due, fc_name(k)));
      end
    end
  endfunction

  // UPDATEFC
  // The tb calls these from the fabric credits and fab_tx_fc_valid.
  function automatic void credits_changed(input int kind, input logic [7:0] header, input logic [11:0] data);
    owed_updates.push_back('{kind, header, data, $realtime + 65.0 * core_ns, l0_high_ns, 1'b0});
  endfunction

  function automatic void dut_entered_active();
    owed_updates.delete();
    for (int k = 0; k < 3; k++) begin
      fc_order_failed[k] = 0;
      fc_late_failed[k] = 0;
      owed_updates.push_back('{k, rx_fc_header[k], rx_fc_data[k], $realtime + 64.0 * core_ns, l0_high_ns, 1'b1});
    end
  endfunction

  function automatic int oldest_owed(input int kind);
    foreach (owed_updates[i])
      if (owed_updates[i].kind == kind) return i;
    return -1;
  endfunction

  // An UpdateFC meets every change up to the newest one whose credits it
  // carries, counted as cumulative values.
  function automatic void note_dut_update_fc(input int kind, input logic [31:0] body);
    logic [7:0] header;
    logic [11:0] data;
    int met;
    owed_update_t kept [$];
    header = fc_header(body);
    data = fc_data(body);
    trace_dllp($sformatf("UpdateFC-%s %02h/%03h", fc_name(kind), header, data));
    dut_left_init = 1;
    met = -1;
    foreach (owed_updates[i])
      if (owed_updates[i].kind == kind &&
          (owed_updates[i].entry || (8'(header - owed_updates[i].header) < 8'd128 &&
                                     12'(data - owed_updates[i].data) < 12'd2048)))
        met = i;
    kept = {};
    foreach (owed_updates[i])
      if (i > met || owed_updates[i].kind != kind) kept.push_back(owed_updates[i]);
    owed_updates = kept;
    if (met >= 0) begin
      fc_order_failed[kind] = 0;
      fc_late_failed[kind] = 0;
    end
  endfunction

  function automatic bit [2:0] entry_updates_missing();
    bit [2:0] missing;
    missing = '0;
    for (int k = 0; k < 3; k++) missing[k] = oldest_owed(k) >= 0 && owed_updates[oldest_owed(k)].entry;
    return missing;
  endfunction

  // INITFC
  // Groups of P, NP and Cpl, one group every 64 cycles of pipe_l0 high, of
  // the class of the DUT's state. A DLLP of a group may wait up to 16 cycles
  // for a slot while the TX FIFO is busy, as at the switch from Init1 to
  // Init2. A state change may cut a group short, and a Recovery or an
  // ordered-set slot may split one. The spacing allows the egress latency to
  // vary by its bound, and around a Recovery 16 cycles more, because a group
  // taken before pipe_l0 fell leaves after it.
  function automatic void check_dut_initfc(input logic [7:0] d0);
    logic [1:0] fc_class;
    int kind;
    string name;
    real spacing;
    real slack;
    fc_class = d0[7:6];
    kind = int'(d0[5:4]);
    name = $sformatf("InitFC%0d-%s", fc_class == 2'b01 ? 1 : 2, fc_name(kind));
    trace_dllp(name);
    if (dut_left_init) fail($sformatf("%s after the DUT had sent an UpdateFC, Ack, Nak or TLP", name));
    if (fc_class == 2'b01 && dut_initfc2_seen) fail($sformatf("%s after an InitFC2", name));
    if (fc_class == 2'b01 && init2_by >= 0.0 && pause_starts == init2_pause &&
        beat_time > init2_by + egress_bound_ns(period(), core_ns) + 2.0 * period())
      fail($sformatf("%s %0.1f ns after the DUT must have entered Init2", name, beat_time - init2_by));
    if (active_by >= 0.0 && pause_starts == active_pause &&
        beat_time > active_by + egress_bound_ns(period(), core_ns) + 2.0 * period())
      fail($sformatf("%s %0.1f ns after the DUT must have entered Active", name, beat_time - active_by));
    if (fc_class == 2'b01) dut_initfc1_seen = 1;
    else dut_initfc2_seen = 1;

    if (kind == 0) begin
      if (init_group_size > 0 && fc_class == init_group_class) begin
        if (init_group_size < 3)
          fail($sformatf("InitFC%0d group of %0d DLLPs", fc_class == 2'b01 ? 1 : 2, init_group_size));
        spacing = l0_high_ns - init_group_l0;
        slack = egress_bound_ns(period(), core_ns) + 3.0 * period() +
                (pause_count != init_group_pause ? 16.0 * core_ns : 0.0);
        if (spacing < 64.0 * core_ns - slack)
          fail($sformatf("InitFC%0d groups %0.1f ns apart, not 64 cycles", fc_class == 2'b01 ? 1 : 2, spacing));
        else if (pause_count == init_group_pause && beat_time - init_group_time > 64.0 * core_ns + slack)
          fail($sformatf("InitFC%0d groups %0.1f ns apart, not 64 cycles", fc_class == 2'b01 ? 1 : 2,
                         beat_time - init_group_time));
      end
      init_group_size = 1;
      init_group_class = fc_class;
      init_group_time = beat_time;
      init_group_l0 = l0_high_ns;
      init_group_pause = pause_count;
    end else if (init_group_size == 0 || init_group_size == -1) begin
      init_group_size = -1;
    end else begin
      if (kind != init_group_size || fc_class != init_group_class)
        fail($sformatf("%s out of its group's order", name));
      else if (beat_time - init_last_time > 16.0 * core_ns + 2.0 * period() && pause_count == init_last_pause)
        fail($sformatf("%s %0.1f ns behind the DLLP before it in its group", name, beat_time - init_last_time));
      init_group_size = kind + 1;
    end
    init_last_time = beat_time;
    init_last_pause = pause_count;
  endfunction

  // The partner's InitFCs of all three types, sampled once the DUT has shown
  // an InitFC1, put the DUT in Init2, and an InitFC2 or UpdateFC sampled once
  // it has shown an InitFC2 puts it in Active. Before the partner's first TLP
  // the stream carries only DLLPs and IDL, so an SDP token marks a DLLP.
  function automatic void note_partner_initfc(input beat_t stream);
    logic [7:0] d0;
    for (int i = 0; i < 8; i++)
      if (is_sdp(stream[i])) begin
        d0 = stream[i][23:16];
        i++;
        if (d0[7:6] == 2'b00 || d0[3:0] != 4'h0 || d0[5:4] == 2'b11) continue;
        if (dut_initfc2_seen && d0[7:6] != 2'b01 && active_by < 0.0) begin
          active_by = t_edge + ingress_bound_ns(period(), core_ns) + 4.0 * core_ns;
          active_pause = pause_starts;
        end
        if (dut_initfc1_seen && d0[7:6] != 2'b10) init_types_sent[d0[5:4]] = 1'b1;
      end
    if (&init_types_sent && init2_by < 0.0) begin
      init2_by = t_edge + ingress_bound_ns(period(), core_ns) + 4.0 * core_ns;
      init2_pause = pause_starts;
    end
  endfunction

  // ==================================================================
  // RECEIVE
  // ==================================================================

  function automatic void rx_reset();
    rx_mode = RXM_CLOSED;
    rx_live = 0;
    rx_block_beat = 0;
    rx_blocks_since_gap = 0;
    rx_gap_relaxed = 1;
    rx_pending = 0;
    rx_dws.delete();
    rx_times.delete();
    eds_check_gnt = 0;
  endfunction

  function automatic void receive_beat();
    beat_t stream;
    bit valid;
    bit under_reset;
    under_reset = reset_check_from >= 0.0 && t_edge >= reset_check_from && t_edge <= reset_check_to;
    valid = pipe_tx_data_valid;

    if (under_reset) begin
      if (valid) fail("pipe_tx_data_valid high under reset");
      if (pipe_tx_os_gnt) fail("pipe_tx_os_gnt high under reset");
      if (!pipe_dl_down) fail("pipe_dl_down low under reset");
    end
    if (reset_in_progress || phy_state == PHY_DOWN || phy_state == PHY_TRAIN) begin
      rx_reset();
      return;
    end

    // ordered-set slot handshake
    if (pipe_tx_os_req) os_req_beats++;
    else os_req_beats = 0;
    if (eds_check_gnt) begin
      eds_check_gnt = 0;
      if (!pipe_tx_os_gnt) fail("pipe_tx_os_gnt not raised on the beat after EDS");
    end
    if (pipe_tx_os_gnt) begin
      last_activity = beat_time;
      if (valid) fail("pipe_tx_data_valid high while pipe_tx_os_gnt is high");
      if (!pipe_tx_os_req && gnt_fall_wait > 2) fail("pipe_tx_os_gnt still high two cycles after pipe_tx_os_req fell");
      if (!pipe_tx_os_req) gnt_fall_wait++;
      rx_live = 0;
      rx_block_beat = 0;
      rx_gap_relaxed = 1;
      rx_blocks_since_gap = 0;
      return;
    end
    gnt_fall_wait = 0;

    if (!valid) begin
      if (rx_live && pipe_l0 && !pipe_tx_os_req) begin
        if (!rx_prev_valid) fail("pipe_tx_data_valid low for more than one beat in L0");
        if (rx_block_beat != 0) fail("pipe_tx_data_valid low inside a transmit block");
        if (rx_blocks_since_gap < 16 && !rx_gap_relaxed)
          fail($sformatf("transmit gap after %0d blocks instead of 16", rx_blocks_since_gap));
      end
      if (rx_live) begin
        if ($test$plusargs("trace_fabric")) note("transmit data-valid gap");
        rx_blocks_since_gap = 0;
        rx_gap_relaxed = 0;
      end
      rx_prev_valid = 0;
      return;
    end
    rx_prev_valid = 1;

    // the stream is joined at the next block start
    if (!rx_live && !pipe_tx_start_block) return;
    if (pipe_tx_start_block != (rx_block_beat == 0))
      fail($sformatf("pipe_tx_start_block %0d on beat %0d of a block", pipe_tx_start_block, rx_block_beat));
    if (pipe_tx_start_block) begin
      if (pipe_tx_sync_header != SYNC_DATA)
        fail($sformatf("transmit sync header %02b, not a data block", pipe_tx_sync_header));
      if (rx_blocks_since_gap >= 16 && rx_live)
        fail("more than 16 transmit blocks without a data-valid gap");
      if (rx_mode == RXM_CLOSED) rx_mode = RXM_BOUNDARY;
      rx_live = 1;
    end
    stream = stream_from_lanes(pipe_tx_data);
    for (int i = 0; i < 8; i++) receive_dw(stream[i], i, rx_block_beat == 3 && i == 7);
    rx_block_beat = (rx_block_beat + 1) % 4;
    if (rx_block_beat == 0) rx_blocks_since_gap++;
  endfunction

  function automatic void receive_dw(input logic [31:0] dw, input int position, input bit last_of_block);
    case (rx_mode)
      RXM_CLOSED: ;
      RXM_BOUNDARY: begin
        if (rx_pending) begin
          rx_pending = 0;
          if (dw == EDB_DW) begin
            finish_tlp(pend_dws, pend_times, pend_foreign, pend_stp_dw, 1);
            last_activity = beat_time;
            return;
          end
          finish_tlp(pend_dws, pend_times, pend_foreign, pend_stp_dw, 0);
        end
        if (dw == IDL_DW) begin
          if (window_on) window_tx_idle_dws++;
          return;
        end
        if (os_req_beats > OS_REQ_SLACK && ((is_stp(dw) && dw != EDS_DW) || is_sdp(dw)))
          fail("a packet started on transmit after pipe_tx_os_req had been high for several beats");
        if (is_sdp(dw)) begin
          rx_dllp_first = dw;
          rx_mode = RXM_DLLP;
          last_activity = beat_time;
        end else if (is_stp(dw) && dw != EDS_DW) begin
          if (!stp_valid(dw)) fail($sformatf("transmit STP %08h has a bad FCRC, FP or length", dw));
          rx_length = stp_length(dw);
          rx_foreign = last_activity;
          rx_stp_dw = position;
          if ($test$plusargs("trace_fabric")) note($sformatf("transmit STP %08h", dw));
          rx_dws = '{dw};
          rx_times = '{beat_time};
          rx_mode = RXM_TLP;
          last_activity = beat_time;
        end else if (dw == EDS_DW) begin
          if (!last_of_block) fail("transmit EDS not in DW 7 of the last beat of a block");
          if (!pipe_tx_os_req) fail("transmit EDS with no pipe_tx_os_req");
          rx_mode = RXM_CLOSED;
          eds_check_gnt = 1;
          last_activity = beat_time;
        end else if (dw == EDB_DW) begin
          fail("transmit EDB that does not follow a TLP");
        end else begin
          fail($sformatf("transmit DW %08h at a packet boundary is no token", dw));
          rx_mode = RXM_CLOSED;
        end
      end
      RXM_TLP: begin
        rx_dws.push_back(dw);
        rx_times.push_back(beat_time);
        last_activity = beat_time;
        if (rx_dws.size() == rx_length) begin
          pend_dws = rx_dws;
          pend_times = rx_times;
          pend_foreign = rx_foreign;
          pend_stp_dw = rx_stp_dw;
          rx_pending = 1;
          rx_mode = RXM_BOUNDARY;
        end
      end
      RXM_DLLP: begin
        receive_dllp(rx_dllp_first, dw);
        rx_mode = RXM_BOUNDARY;
      end
      default: ;
    endcase
  endfunction

  function automatic void receive_dllp(input logic [31:0] dw0, input logic [31:0] dw1);
    logic [31:0] body;
    logic [7:0] d0;
    logic [11:0] seq;
    int kind;
    if (window_on) window_tx_dllp_dws += 2;
    if (!dllp_crc_ok(dw0, dw1)) begin
      fail($sformatf("transmit DLLP %08h %08h has a bad CRC-16", dw0, dw1));
      return;
    end
    body = dllp_body(dw0, dw1);
    d0 = body[7:0];
    if (d0 == DLLP_ACK || d0 == DLLP_NAK) begin
      seq = ack_nak_seq(body);
      if (state != DL_ACTIVE) return;
      if (seq_distance(seq, 12'(dut_rx.next_rcv_seq - 1)) >= 2048)
        fail($sformatf("DUT acknowledges %03h beyond what it can have received (%03h)", seq,
                       12'(dut_rx.next_rcv_seq - 1)));
      if (d0 == DLLP_NAK) begin
        naks_received++;
        // The Nak may also cover TLPs that the DUT accepted while it was on its way out.
        if (expected_naks.size() == 0) begin
          stray_naks++;
          if (!count_stray_naks) fail($sformatf("unexpected Nak %03h from the DUT", seq));
        end else begin
          if (seq_distance(expected_naks[0], seq) > seq_distance(expected_naks[0], 12'(dut_rx.next_rcv_seq - 1)))
            fail($sformatf("Nak carries %03h, expected %03h to %03h", seq, expected_naks[0],
                           12'(dut_rx.next_rcv_seq - 1)));
          void'(expected_naks.pop_front());
        end
      end else begin
        acks_received++;
        ack_times.push_back(beat_time);
        ack_seqs.push_back(seq);
      end
      check_dut_acknak(d0 == DLLP_NAK, seq);
      if (d0 == DLLP_NAK && drop_naks > 0) begin
        drop_naks--;
        note($sformatf("partner: Nak %03h lost on the link", seq));
        return;
      end
      case (acknak_range(ackd_seq, next_transmit_seq, seq))
        ACKNAK_PURGE: begin
          purge(seq);
          ackd_seq = seq;
          replay_timer = 0;
          partner_replay_num = 0;
        end
        ACKNAK_SAME: ;
        default: fail($sformatf("DUT Ack or Nak %03h out of range (ACKD %03h, next %03h)", seq, ackd_seq,
                                next_transmit_seq));
      endcase
      if (d0 == DLLP_NAK && replay_buffer.size() > 0) start_replay();
      return;
    end
    if (d0[2:0] != 0) fail($sformatf("transmit DLLP %02h is not for VC0", d0));
    kind = int'(d0[5:4]);
    if (d0[7:6] == 2'b01 || d0[7:6] == 2'b11) begin
      if (kind > 2) begin
        fail($sformatf("transmit DLLP type %02h unknown", d0));
        return;
      end
      if (fc_header(body) != rx_fc_header[kind] || fc_data(body) != rx_fc_data[kind])
        fail($sformatf("InitFC type %0d carries %02h/%03h, the fabric allocates %02h/%03h", kind,
                       fc_header(body), fc_data(body), rx_fc_header[kind], rx_fc_data[kind]));
      check_dut_initfc(d0);
      dut_fc_header[kind] = fc_header(body);
      dut_fc_data[kind] = fc_data(body);
      if (state == DL_INIT1) begin
        fc_received[kind] = 1;
        if (fc_received[0] && fc_received[1] && fc_received[2]) begin
          state = DL_INIT2;
          initfc_timer = 0;
        end
      end else if (state == DL_INIT2 && d0[7:6] == 2'b11) begin
        enter_active();
      end
    end else if (d0[7:6] == 2'b10) begin
      if (kind > 2) begin
        fail($sformatf("transmit DLLP type %02h unknown", d0));
        return;
      end
      dut_fc_header[kind] = fc_header(body);
      dut_fc_data[kind] = fc_data(body);
      update_fc_time[kind] = beat_time;
      update_fc_count[kind]++;
      note_dut_update_fc(kind, body);
      if (state == DL_INIT2) enter_active();
    end else fail($sformatf("transmit DLLP type %02h unknown", d0));
  endfunction

  // a TLP whose sequence number steps back behind the newest one starts a replay
  function automatic void track_replays(input logic [11:0] seq, input bit edb, input real t_stp, input int tag);
    if (copy_time.exists(tag)) replay_gaps.push_back(t_stp - copy_time[tag]);
    copy_time[tag] = t_stp;
    while (ack_sent_time.size() > 0 && ack_sent_time[0] < t_stp - 40.0) begin
      settled_ack_seq = ack_sent_seq[0];
      void'(ack_sent_time.pop_front());
      void'(ack_sent_seq.pop_front());
    end
    if (tlps_since_up == 0) begin
      if (seq != 0) fail($sformatf("first TLP after link-up has sequence %03h, not 000", seq));
      dut_next_new_seq = seq;
      dut_expected_seq = seq;
    end
    tlps_since_up++;
    if (seq != dut_expected_seq && seq_distance(seq, dut_next_new_seq) >= 1 && seq_distance(seq, dut_next_new_seq) <= 2048) begin
      replays_seen++;
      replay_times.push_back(t_stp);
      count_event(CNT_REPLAY_COUNT);
      if (!nak_before_replay) count_event(CNT_REPLAY_TIMEOUT);
      nak_before_replay = 0;
      if (replay_num_model == 3) begin
        count_event(CNT_REPLAY_ROLLOVER);
        replay_num_model = 0;
      end else replay_num_model++;
      if (settled_ack_seq >= 0 && seq_distance(seq, 12'(settled_ack_seq)) < 2048)
        fail($sformatf("replay resends %03h, which was acknowledged", seq));
      note($sformatf("partner: replay from %03h", seq));
    end else if (seq != dut_expected_seq && seq != dut_next_new_seq) begin
      fail($sformatf("transmit sequence jumps from %03h to %03h", dut_expected_seq, seq));
    end
    dut_expected_seq = (edb && fabric_by_tag[tag].nullify) ? seq : seq_add(seq, 1);
    if (seq == dut_next_new_seq) dut_next_new_seq = dut_expected_seq;
  endfunction

  function automatic void finish_tlp(input logic [31:0] dws [$], input real times [$], input real foreign,
                                     input int stp_dw, input bit edb);
    logic [11:0] seq;
    logic [31:0] expected_lcrc;
    fabric_tlp source;
    int tag;
    int length;
    int valid_prefix;
    bit first;
    bit lcrc_ok;
    bit contended;
    verdict_e verdict;
    bit send_nak;
    logic [11:0] nak_seq;

    length = dws.size();
    seq = stp_seq(dws[0]);
    tag = dws[2];
    if (!fabric_by_tag.exists(tag)) begin
      fail($sformatf("transmit TLP with tag %08h that the fabric never offered", tag));
      return;
    end
    source = fabric_by_tag[tag];
    if (source.dws.size() != length)
      fail($sformatf("transmit TLP %08h has length %0d, the fabric offered %0d", tag, length, source.dws.size()));
    first = !source.seen_on_link;
    source.seen_on_link = 1;
    track_replays(seq, edb, times[0], tag);
    if (first) check_new_tlp_order(source);
    expected_lcrc = lcrc(seq, dws);
    lcrc_ok = dws[length - 1] == expected_lcrc;
    valid_prefix = length;
    for (int i = 1; i < length - 1 && i < source.dws.size(); i++)
      if (dws[i] != source.dws[i]) begin
        valid_prefix = i;
        break;
      end

    if (edb) begin
      if (source.nullify) begin
        if (!first) fail($sformatf("nullified TLP %08h sent a second time", tag));
        if (dws[length - 1] == ~expected_lcrc) begin
          if (valid_prefix != length) fail($sformatf("nullified TLP %08h content differs at DW %0d", tag, valid_prefix));
        end else if (dws[length - 1] == 32'hffff_ffff && (source.may_underrun || source.throttled)) begin
          count_event(CNT_TX_UNDERRUN);
          gap_explained = 1;
          note($sformatf("partner: nullified TLP %08h also underran", tag));
        end else
          fail($sformatf("nullified TLP %08h lacks the inverted LCRC", tag));

        // A nullified TLP takes no sequence number, so it carries the one
        // that the next new TLP gets, whatever the partner expects after an
        // underrun.
        if (seq != dut_next_new_seq)
          fail($sformatf("nullified TLP %08h carries sequence %03h, expected %03h", tag, seq, dut_next_new_seq));
      end else begin
        if (!first) fail($sformatf("replayed TLP %08h ended with EDB", tag));
        if (!source.may_underrun && !source.throttled)
          fail($sformatf("TLP %08h ran dry although it was offered at the link rate", tag));
        count_event(CNT_TX_UNDERRUN);
        gap_explained = 1;
        note($sformatf("partner: TLP %08h underran and was nullified", tag));
      end
      void'(rx.classify(seq, lcrc_ok, 1, send_nak, nak_seq));
    end else begin
      if (source.nullify) fail($sformatf("TLP %08h was nullified on the fabric but sent without EDB", tag));
      if (!lcrc_ok) fail($sformatf("transmit TLP %08h sequence %03h has a wrong LCRC", tag, seq));
      if (valid_prefix != length) fail($sformatf("transmit TLP %08h content differs at DW %0d", tag, valid_prefix));
      if (pretend_bad_seq == int'(seq)) begin
        pretend_bad_seq = -1;
        lcrc_ok = 0;
        note($sformatf("partner: treats sequence %03h as corrupted", seq));
      end
      verdict = rx.classify(seq, lcrc_ok, 0, send_nak, nak_seq);
      case (verdict)
        RX_GOOD: begin
          while (egress_expect.size() > 0 && egress_expect[0].tag != tag && egress_may_drop.exists(egress_expect[0].tag))
            void'(egress_expect.pop_front());
          if (egress_expect.size() == 0 || egress_expect[0].tag != tag)
            fail($sformatf("transmit TLP %08h accepted out of fabric order", tag));
          else void'(egress_expect.pop_front());
          egress_accepted.push_back(tag);
          accepted_lcrc[int'(seq)] = dws[length - 1];
          accepted_tag[int'(seq)] = tag;
          dut_tlps_accepted++;
          gap_explained = 0;
          if (window_on) window_tx_tlp_dws += length;
        end
        RX_DUPLICATE: begin
          if (!accepted_tag.exists(int'(seq)) || accepted_tag[int'(seq)] != tag ||
              accepted_lcrc[int'(seq)] != dws[length - 1])
            fail($sformatf("replayed TLP %08h with sequence %03h differs from the first copy", tag, seq));
          ack_now = 1;
        end
        RX_AHEAD: begin
          if (!gap_explained)
            fail($sformatf("transmit TLP %08h sequence %03h is ahead of %03h with no cause", tag, seq,
                           rx.next_rcv_seq));
        end
        default: gap_explained = 1;
      endcase
      if (send_nak) nak_due = 1;
    end

    // egress latency on the first copy
    if (!first) return;
    source.link_times = times;
    source.link_valid = valid_prefix;
    source.link_foreign = foreign;
    source.link_edb = edb;
    source.link_stp_dw = stp_dw;
    // A source that stops after the second beat of a TLP leaves the first two
    // beats at the link rate. Those are judged by the interface's queue rule
    // (6.5 DWs ahead, drained from the STP on the link), because the bench's
    // own rule, which drains from the take times, counts the second beat as
    // queued whenever the first beat carries more than the link drains in
    // one core cycle.
    contended = 0;
    foreach (source.beat_take[j]) begin
      int k;
      bit paced;
      bit queued;
      real ahead;
      k = source.beat_dw[j];
      if (k >= valid_prefix && valid_prefix != length) break;
      paced = source.source_gap > 0 && j < 2;
      if (source.beat_contended[j] || foreign >= source.beat_take[j] || source.aborted ||
          (source.may_underrun && !paced))
        contended = 1;
      ahead = k;
      if (source.beat_take[j] > times[0]) ahead -= 8.0 * 64.0 / 65.0 / period() * (source.beat_take[j] - times[0]);
      queued = paced ? ahead > 6.5 : source.beat_queued[j];
      if (contended || queued) egress_skipped++;
      else check_egress_latency(times[k] - source.beat_take[j], egress_bound_ns(period(), core_ns),
                                $sformatf("TLP %08h DW %0d", tag, k));
    end
  endfunction

endmodule
