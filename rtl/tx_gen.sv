// Egress TLP generator: fabric input, sequence stamp, DW packing and LCRC.
module tx_gen #(
  parameter int SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FABRIC EGRESS
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_start,
  input  logic [5:0]   fab_tx_start_dw,
  input  logic [1:0]   fab_tx_end,
  input  logic [5:0]   fab_tx_end_dw,
  input  logic [1:0]   fab_tx_end_bad,

  // CONTROL
  input  logic [1:0]   dl_state,
  input  logic         dl_inactive,
  input  logic         replay_busy,    // no new TLP may start
  input  logic         rb_room,        // replay buffer holds a whole TLP more
  input  logic         fifo_room,      // TX FIFO takes every word in flight
  input  logic         fifo_low,       // TX FIFO holds at most one word
  input  logic         fifo_short,     // TX FIFO holds at most eight words
  input  logic         slot_req,       // a DLLP waits on dtx
  input  logic         slot_room,      // tx_mux can hold one more DLLP
  input  logic         slot_strict,    // no new TLP may pass the waiting DLLP
  output logic         slot_take,      // a hole for the waiting DLLP is placed
  output logic         gen_busy,

  // PACKED BEATS TO TX_MUX, ALIGNED WITH THE LCRC
  output logic         gen_valid,
  output logic [255:0] gen_data,
  output logic [15:0]  gen_kind,       // per DW: 0 free, 1 start, 2 middle, 3 last
  output logic [1:0]   gen_age,        // cycles that an STP of the row waited in the row stage, 2 for two or more
  output logic [7:0]   gen_lcov,       // last DW covered by an LCRC
  output logic [7:0]   gen_crc,        // LCRC DW
  output logic [7:0]   gen_bad,        // LCRC DW of a nullified TLP
  output logic [8:0]   gen_row,
  output logic [7:0]   gen_skip,       // skip marker, written to the replay buffer only
  output logic [3:0]   gen_dllp,       // DW pairs that carry a DLLP taken into a hole
  output logic [1:0]   gen_crc_end,
  output logic [63:0]  gen_crc_value,

  output logic [11:0]  st_next_tx_seq,
  output logic [1:0]   ev_tx_nullified
);

  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;
  localparam logic [31:0] EDB_DW     = 32'hC0C0C0C0;

  logic active;
  logic accept;

  assign active = (dl_state == 2'd3) && !dl_inactive;
  assign accept = fab_tx_valid && fab_tx_ready;

  // FABRIC INPUT REGISTERS
  // Three entries, so that fab_tx_ready can be computed from the entries in
  // use rather than from the packer's progress, which keeps the decode out
  // of its path. One entry is packed, one takes the next beat and one stays
  // free.
  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0][255:0] ent_data;
  logic [ENTRIES-1:0][1:0]   ent_start;
  logic [ENTRIES-1:0][5:0]   ent_start_dw;
  logic [ENTRIES-1:0][1:0]   ent_end;
  logic [ENTRIES-1:0][5:0]   ent_end_dw;
  logic [ENTRIES-1:0][1:0]   ent_bad;
  logic [ENTRIES-1:0][7:0]   ent_smask;
  logic [ENTRIES-1:0][7:0]   ent_emask;
  logic [ENTRIES-1:0][7:0]   ent_bmask;
  logic [ENTRIES-1:0][7:0]   ent_tlp;
  logic [7:0]                fab_smask;
  logic [7:0]                fab_emask;
  logic [7:0]                fab_bmask;
  logic [7:0]                fab_tlp;
  logic [ENTRIES-1:0]        ent_valid;
  logic [ENTRIES-1:0]        ent_valid_next;
  logic [ENTRIES-1:0]        ent_load;
  logic [ENTRIES-1:0]        ent_gclk;
  logic [1:0]                wr_sel;
  logic [1:0]                rd_sel;
  logic [1:0]                wr_sel_next;
  logic [1:0]                rd_sel_next;
  logic [1:0]                used;
  logic                      in_empty;       // no beat waits for the run stage
  logic                      in_done;
  logic [3:0]                cons;
  logic [3:0]                cons_next;
  logic                      fab_open;
  logic                      fab_open_next;

  assign wr_sel_next = (wr_sel == 2'(ENTRIES - 1)) ? 2'd0 : wr_sel + 2'd1;
  assign rd_sel_next = (rd_sel == 2'(ENTRIES - 1)) ? 2'd0 : rd_sel + 2'd1;
  assign used        = 2'(ent_valid[0]) + 2'(ent_valid[1]) + 2'(ent_valid[2]);
  assign in_empty    = ent_valid == '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [255:0] data_q;
    logic [1:0]   start_q;
    logic [5:0]   start_dw_q;
    logic [1:0]   end_q;
    logic [5:0]   end_dw_q;
    logic [1:0]   bad_q;
    logic [7:0]   smask_q;
    logic [7:0]   emask_q;
    logic [7:0]   bmask_q;
    logic [7:0]   tlp_q;

    assign ent_load[e] = accept && (wr_sel == 2'(e));

    clk_gate u_gate (
      .clk     (clk),
      .en      (ent_load[e]),
      .test_en (scan_en),
      .gclk    (ent_gclk[e])
    );

    always_ff @(posedge ent_gclk[e]) begin
      data_q     <= fab_tx_data;
      start_q    <= fab_tx_start;
      start_dw_q <= fab_tx_start_dw;
      end_q      <= fab_tx_end;
      end_dw_q   <= fab_tx_end_dw;
      bad_q      <= fab_tx_end_bad;
      smask_q    <= fab_smask;
      emask_q    <= fab_emask;
      bmask_q    <= fab_bmask;
      tlp_q      <= fab_tlp;
    end

    assign ent_data[e]     = data_q;
    assign ent_start[e]    = start_q;
    assign ent_start_dw[e] = start_dw_q;
    assign ent_end[e]      = end_q;
    assign ent_end_dw[e]   = end_dw_q;
    assign ent_bad[e]      = bad_q;
    assign ent_smask[e]    = smask_q;
    assign ent_emask[e]    = emask_q;
    assign ent_bmask[e]    = bmask_q;
    assign ent_tlp[e]      = tlp_q;
  end

  // BEAT MASKS
  // The DW masks are formed on the way into the entries, about six gates
  // behind the port, so that the packer's loop does not decode them. The open
  // state after the previous accepted beat is the one the packer carries into
  // this beat.
  always_comb begin
    fab_smask = '0;
    fab_emask = '0;
    fab_bmask = '0;
    for (int k = 0; k < 2; k++) begin
      if (fab_tx_start[k] && k < SLOTS) begin
        fab_smask[fab_tx_start_dw[3*k +: 3]] = 1'b1;
      end
      if (fab_tx_end[k]) begin
        fab_emask[fab_tx_end_dw[3*k +: 3]] = 1'b1;
        fab_bmask[fab_tx_end_dw[3*k +: 3]] = fab_tx_end_bad[k];
      end
    end
    for (int i = 0; i < 8; i++) begin
      fab_tlp[i] = fab_smask[i] || (fab_open && ((fab_emask & 8'((16'd1 << i) - 16'd1)) == 8'd0));
      for (int j = 0; j < i; j++) begin
        fab_tlp[i] = fab_tlp[i] ||
                     (fab_smask[j] && ((fab_emask & 8'((16'd1 << i) - 16'd1) & ~8'((16'd1 << j) - 16'd1)) == 8'd0));
      end
    end
  end

  // A TLP is open on the fabric when its last start comes after its last end.
  always_comb begin
    logic [3:0] last_start;
    logic [3:0] last_end;
    last_start = 4'd0;
    last_end   = 4'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (fab_tx_start[k]) begin
        last_start = {1'b0, fab_tx_start_dw[3*k +: 3]} + 4'd1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (fab_tx_end[k]) begin
        last_end = {1'b0, fab_tx_end_dw[3*k +: 3]} + 4'd1;
      end
    end
    if (last_start > last_end) begin
      fab_open_next = 1'b1;
    end else if (last_end > last_start) begin
      fab_open_next = 1'b0;
    end else begin
      fab_open_next = fab_open;
    end
  end

  always_comb begin
    ent_valid_next = ent_valid;
    if (in_done) begin
      ent_valid_next[rd_sel] = 1'b0;
    end
    if (accept) begin
      ent_valid_next[wr_sel] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      ent_valid    <= '0;
      wr_sel       <= '0;
      rd_sel       <= '0;
      cons         <= '0;
      fab_open     <= 1'b0;
      fab_tx_ready <= 1'b0;
    end else begin
      ent_valid <= ent_valid_next;
      if (accept) begin
        wr_sel   <= wr_sel_next;
        fab_open <= fab_open_next;
      end
      if (in_done) begin
        rd_sel <= rd_sel_next;
        cons   <= '0;
      end else begin
        cons <= cons_next;
      end
      // A TLP already started on the fabric is taken to its end during a
      // replay request, because the replay waits for it.
      fab_tx_ready <= active && !(used == 2'd3 || (used == 2'd2 && accept)) &&
                      (!replay_busy || (accept ? fab_open_next : fab_open));
    end
  end

  // RUN STAGE STATE
  logic [11:0]      nts;
  logic [1:0]       nts_lag;      // good ends of the last run, not yet in nts
  logic [1:0]       nts_lag_next;
  logic             carry_open;   // a TLP runs on from the last beat
  logic [10:0]      carry_rem;    // its DWs still to come
  logic [7:0]       carry_lcov;   // its last covered DW in the next beat

  // RUN RECORD
  logic             run_valid;
  logic [7:0][31:0] run_data;     // stamped, at the fabric DW positions
  logic [7:0][4:0]  run_flags;    // bad, LCRC DW, last covered, kind
  logic [7:0]       run_mask;
  logic [2:0]       run_first;
  logic [3:0]       run_count;
  logic             run_null;     // ends with a nullified TLP, EDB follows
  logic             run_cut;      // the row must close after this run
  logic             run_alone;    // nothing waits behind this run
  logic             run_single;   // one TLP from its STP to DW 7, still open
  logic             run_starts;   // an STP lies in the run
  logic             run_ends_row; // the run decides whether a TLP stays open
  logic             run_open;     // a TLP stays open after the run
  logic             run_late;     // a DLLP waited while the run was formed

  // RUN STAGE
  // One contiguous run of TLP DWs leaves the input register per cycle. It
  // stops at a gap between packets, before a start that must wait, and after
  // a nullified end. Nothing here depends on the row position.
  logic             run_take;
  logic             run_fire;
  logic             a_valid;
  logic [7:0][31:0] a_data;
  logic [7:0][4:0]  a_flags;
  logic [7:0]       a_mask;
  logic [2:0]       a_first;
  logic [3:0]       a_count;
  logic             a_null;
  logic             a_cut;
  logic             a_alone;
  logic             a_single;
  logic             a_starts;
  logic             a_ends_row;
  logic             a_open;
  logic             a_late;
  logic [11:0]      nts_next;
  logic             carry_open_next;
  logic [10:0]      carry_rem_next;
  logic [7:0]       carry_lcov_next;
  logic [1:0]       nullified;
  logic             stop_new;     // no new TLP may start

  function automatic logic [3:0] fcrc_of(input logic [10:0] length);
    logic [3:0] value;
    value[0] = length[10] ^ length[7] ^ length[6] ^ length[4] ^ length[2] ^ length[1] ^ length[0];
    value[1] = length[10] ^ length[9] ^ length[7] ^ length[5] ^ length[4] ^ length[3] ^ length[2];
    value[2] = length[9] ^ length[8] ^ length[6] ^ length[4] ^ length[3] ^ length[2] ^ length[1];
    value[3] = length[8] ^ length[7] ^ length[5] ^ length[3] ^ length[2] ^ length[1] ^ length[0];
    return value;
  endfunction

  assign run_fire = !run_valid || run_take;
  assign stop_new = replay_busy || !rb_room;

  always_comb begin
    logic [7:0][31:0] data;
    logic             valid;
    logic [1:0]       s_valid;
    logic [1:0][2:0]  s_dw;
    logic [1:0]       e_valid;
    logic [1:0][2:0]  e_dw;
    logic [1:0]       e_bad;
    logic [1:0][10:0] length;
    logic [7:0][10:0] dw_length;
    logic [7:0][3:0]  dw_fcrc;
    logic [1:0][11:0] seq;
    logic [7:0]       smask;
    logic [7:0]       emask;
    logic [7:0]       bmask;
    logic [7:0]       tlp;
    logic [7:0]       lcov;
    logic [7:0]       avail;
    logic [7:0]       blocked;
    logic [7:0]       stop_at;
    logic [7:0]       seen;
    logic [7:0]       first_hot;
    logic [7:0]       stop_hot;
    logic [7:0][7:0]  below;
    logic             more;
    logic [1:0]       good;
    logic [1:0]       ends;
    logic [1:0]       nulls;
    logic [3:0]       next;
    logic [4:0][11:0] nts_inc;
    logic [1:0]       beat_start;
    logic [5:0]       beat_start_dw;
    logic [1:0]       beat_end;
    logic [5:0]       beat_end_dw;
    logic [1:0]       beat_bad;
    logic [31:0]      word;
    logic [4:0]       flags;
    logic [10:0]      word_length;
    logic [11:0]      word_seq;

    nts_lag_next    = 2'd0;
    carry_open_next = carry_open;
    carry_rem_next  = carry_rem;
    carry_lcov_next = carry_lcov;
    nullified       = 2'd0;
    cons_next       = cons;
    in_done         = 1'b0;

    for (int i = 0; i < 8; i++) begin
      below[i] = 8'((16'd1 << i) - 16'd1);
    end

    // BEAT DECODE
    // Icarus takes a variable index only as the last select of a packed
    // array, so rows and words are copied to locals before their fields.
    data          = ent_data[rd_sel];
    valid         = ent_valid[rd_sel];
    beat_start    = ent_start[rd_sel];
    beat_start_dw = ent_start_dw[rd_sel];
    beat_end      = ent_end[rd_sel];
    beat_end_dw   = ent_end_dw[rd_sel];
    beat_bad      = ent_bad[rd_sel];
    for (int k = 0; k < 2; k++) begin
      s_valid[k] = beat_start[k] && (k < SLOTS);
      s_dw[k]    = beat_start_dw[3*k +: 3];
      e_valid[k] = beat_end[k];
      e_dw[k]    = beat_end_dw[3*k +: 3];
      e_bad[k]   = beat_bad[k];
      word       = data[s_dw[k]];
      length[k]  = word[14:4];
    end

    // Every DW is stamped as if it held an STP, so that the FCRC does not
    // wait for the start DW select.
    for (int i = 0; i < 8; i++) begin
      word         = data[i];
      dw_length[i] = word[14:4];
      dw_fcrc[i]   = fcrc_of(dw_length[i]);
    end
    smask = ent_smask[rd_sel];
    emask = ent_emask[rd_sel];
    bmask = ent_bmask[rd_sel];
    tlp   = ent_tlp[rd_sel];

    // The last covered DW comes from the STP length, so it is known even
    // when the LCRC DW only arrives with the next beat.
    lcov = carry_open ? carry_lcov : 8'd0;
    for (int k = 0; k < 2; k++) begin
      word_length = length[k];
      if (s_valid[k] && ({1'b0, length[k]} + {9'd0, s_dw[k]} <= 12'd9)) begin
        lcov[3'(word_length[2:0] + s_dw[k] - 3'd2)] = 1'b1;
      end
    end

    // STAMP
    // A start takes NEXT_TRANSMIT_SEQ plus the good ends taken before it. The
    // good ends of a run reach nts one cycle late, and the sums are formed
    // from the registers and then selected, which keeps the run mask out of
    // the counter. An end outside a TLP is the tail of one cut off by
    // Inactive and counts nothing.
    for (int k = 0; k < 5; k++) begin
      nts_inc[k] = nts + 12'(k);
    end
    nts_next = nts_inc[nts_lag];
    for (int k = 0; k < 2; k++) begin
      good = '0;
      for (int m = 0; m < 2; m++) begin
        if (e_valid[m] && !e_bad[m] && tlp[e_dw[m]] && (e_dw[m] < s_dw[k]) && ({1'b0, e_dw[m]} >= cons)) begin
          good = good + 2'd1;
        end
      end
      seq[k] = nts_inc[3'(good) + 3'(nts_lag)];
    end
    for (int i = 0; i < 8; i++) begin
      word        = data[i];
      flags       = {emask[i] && bmask[i], emask[i], lcov[i], KIND_MIDDLE};
      word_length = dw_length[i];
      if (emask[i] && !bmask[i]) begin
        flags[1:0] = KIND_LAST;
      end
      for (int k = 0; k < 2; k++) begin
        word_seq = seq[k];
        if (s_valid[k] && s_dw[k] == 3'(i)) begin
          word[7:0]   = {word_length[3:0], 4'hF};
          word[15:8]  = {^{word_length, dw_fcrc[i]}, word_length[10:4]};
          word[19:16] = dw_fcrc[i];
          word[23:20] = word_seq[11:8];
          word[31:24] = word_seq[7:0];
          flags[1:0]  = KIND_START;
        end
      end
      a_data[i]  = word;
      a_flags[i] = flags;
    end

    // RUN
    for (int i = 0; i < 8; i++) begin
      avail[i]   = valid && tlp[i] && (4'(i) >= cons);
      blocked[i] = avail[i] && smask[i] && stop_new;
    end
    // RUN LIMITS
    // While a DLLP waits, a run also stops in front of an STP that follows
    // the end of another TLP, so that the hole can go between them.
    for (int i = 0; i < 8; i++) begin
      seen[i]    = (avail & below[i]) != 8'd0;
      stop_at[i] = blocked[i] || (seen[i] && (!avail[i] || (i > 0 && emask[i-1] && bmask[i-1]) ||
                                              (slot_req && (slot_room || slot_strict) && smask[i])));
    end
    a_first = 3'd0;
    next    = 4'd0;
    for (int i = 0; i < 8; i++) begin
      first_hot[i] = avail[i] && !seen[i];
      stop_hot[i]  = stop_at[i] && ((stop_at & below[i]) == 8'd0);
      a_mask[i]    = avail[i] && ((stop_at & (below[i] | (8'd1 << i))) == 8'd0);
      if (first_hot[i]) begin
        a_first = a_first | 3'(i);
      end
      if (stop_hot[i]) begin
        next = next | 4'(i);
      end
    end
    if (stop_at == 8'd0) begin
      next = 4'd8;
    end
    more   = 1'b0;
    a_null = 1'b0;
    for (int i = 0; i < 8; i++) begin
      more = more || (avail[i] && !a_mask[i]);
      if (a_mask[i] && emask[i] && bmask[i]) begin
        a_null = 1'b1;
      end
    end
    ends  = '0;
    nulls = '0;
    for (int k = 0; k < 2; k++) begin
      if (e_valid[k] && !e_bad[k] && a_mask[e_dw[k]]) begin
        ends = ends + 2'd1;
      end
      if (e_valid[k] && e_bad[k] && a_mask[e_dw[k]]) begin
        nulls = nulls + 2'd1;
      end
    end
    a_count = next - {1'b0, a_first};
    a_cut   = a_null || (|blocked);
    a_alone = !more && (used == 2'd1);
    a_single = a_mask[7] && ((smask & a_mask) == 8'(9'd1 << a_first)) && ((emask & a_mask) == 8'd0);
    a_starts = (smask & a_mask) != 8'd0;

    // The open state after the run comes from its last DW, and is kept
    // here so that the row stage need not search the run for it.
    a_ends_row = (a_mask != 8'd0) || a_null;
    a_open     = 1'b0;
    for (int i = 0; i < 8; i++) begin
      flags = a_flags[i];
      if (a_mask[i] && (i == 7 || !a_mask[(i + 1) % 8])) begin
        a_open = flags[1:0] != KIND_LAST && !flags[4];
      end
    end
    if (a_null) begin
      a_open = 1'b0;
    end
    a_valid = (|a_mask) || a_cut;
    a_late  = slot_req;

    // INPUT PROGRESS
    if (run_fire) begin
      nts_lag_next = ends;
      nullified = nulls;
      if (valid) begin
        if (more) begin
          cons_next = next;
        end else begin
          in_done         = 1'b1;
          carry_open_next = tlp[7] && !emask[7];
          if (carry_open_next && s_valid[1]) begin
            carry_rem_next = length[1] - 11'd8 + {8'd0, s_dw[1]};
          end else if (carry_open_next && s_valid[0]) begin
            carry_rem_next = length[0] - 11'd8 + {8'd0, s_dw[0]};
          end else begin
            carry_rem_next = carry_rem - 11'd8;
          end
          carry_lcov_next = '0;
          if (carry_rem_next >= 11'd2 && carry_rem_next <= 11'd9) begin
            carry_lcov_next[3'(carry_rem_next[2:0] - 3'd2)] = 1'b1;
          end
        end
      end
    end
  end

  logic run_gclk;
  logic run_load;

  assign run_load = run_fire && a_valid;

  clk_gate u_run_gate (
    .clk     (clk),
    .en      (run_load),
    .test_en (scan_en),
    .gclk    (run_gclk)
  );

  always_ff @(posedge run_gclk) begin
    run_data     <= a_data;
    run_flags    <= a_flags;
    run_mask     <= a_mask;
    run_first    <= a_first;
    run_null     <= a_null;
    run_cut      <= a_cut;
    run_alone    <= a_alone;
    run_single   <= a_single;
    run_ends_row <= a_ends_row;
  end

  // The fields that decide whether the row stage holds the run load without
  // the clock gate, because the gate's own enable reads them through
  // run_take, and a clock model that samples the gated clock would see a
  // loop.
  always_ff @(posedge clk) begin
    if (run_load) begin
      run_count  <= a_count;
      run_starts <= a_starts;
      run_open   <= a_open;
      run_late   <= a_late;
    end
  end

  // ROW STAGE STATE
  logic [7:0][31:0] row_data;
  logic [15:0]      row_kind;
  logic [7:0]       row_lcov;
  logic [7:0]       row_crc;
  logic [7:0]       row_bad;
  logic [7:0]       row_skip;
  logic [3:0]       pos;          // next free DW of the row, 8 = row complete
  logic [2:0]       sent;         // DWs below it went out already
  logic [8:0]       row;
  logic             open;
  logic             row_start;    // an STP lies in the row below pos
  logic [3:0]       row_dllp;     // DW pairs of the row that carry a DLLP, not yet emitted
  logic             row_tail;     // the row holds the end of a TLP that has two words out, not sent
  logic [1:0]       carry_words;  // words out of the TLP open at the row start, up to 2
  logic             slot_seen;    // a DLLP waited in the last cycle
  logic [11:0]      roll_pos;
  logic             roll_pend;
  logic             roll_offset;  // roll_pos is an offset STP behind its own skip marker
  logic             run_ready;    // run_valid and no roll_pend, as a flop of its own
  logic [1:0]       row_age;      // cycles since a TLP on a quiet link started in the row, up to 2

  // ROW STAGE
  logic             emit;
  logic [7:0][31:0] emit_data;
  logic [15:0]      emit_kind;
  logic [7:0]       emit_lcov;
  logic [7:0]       emit_crc;
  logic [7:0]       emit_bad;
  logic [7:0]       emit_skip;
  logic [3:0]       emit_dllp;
  logic [8:0]       emit_row;
  logic [1:0]       emit_age;

  logic [7:0][31:0] row_fresh;    // new data for each DW of the row
  logic [7:0]       row_dw_load;
  logic [15:0]      row_kind_next;
  logic [7:0]       row_lcov_next;
  logic [7:0]       row_crc_next;
  logic [7:0]       row_bad_next;
  logic [7:0]       row_skip_next;
  logic [3:0]       pos_next;
  logic [2:0]       sent_next;
  logic [8:0]       row_next;
  logic             open_next;
  logic             row_start_next;
  logic [3:0]       row_dllp_next;
  logic             row_tail_next;
  logic [1:0]       carry_words_next;
  logic [11:0]      roll_pos_next;
  logic             roll_pend_next;
  logic             roll_offset_next;
  logic             row_load;
  logic [1:0]       row_age_next;

  // A skip marker stands in the replay buffer at the start of a run of IDL
  // DWs and carries its length, so that the replay walk steps over the run
  // as over an acknowledged TLP. Its low nibble is 0, never an STP's.
  function automatic logic [31:0] skip_marker(input logic [3:0] length);
    return {17'd0, 7'd0, length, 4'h0};
  endfunction

  always_comb begin
    logic [3:0]        count;
    logic [3:0]        count_all;
    logic [3:0]        at;
    logic [4:0]        total;
    logic [4:0]        run_total;
    logic [4:0]        fill;
    logic [3:0]        hole_end;     // in the row that holds the hole
    logic [2:0]        hole_dw;
    logic              hole_split;   // a one-DW marker at DW 7, the pair in the next row
    logic              hole_high;    // the hole lies in the next row
    logic              hole_next;    // a hole is left and its DLLP pair lies in the next row
    logic [3:0]        hole_pair;
    logic [2:0]        rot;
    logic              flush;
    logic              has_run;
    logic              hold;
    logic              front;        // a hole goes in front of a held run
    logic              align;
    logic              hole;
    logic              hole_fits;
    logic              starts_low;
    logic              starts_high;
    logic              ends_low;
    logic              ends_high;
    logic [7:0][31:0]  rot_data;
    logic [7:0][4:0]   rot_flags;
    logic [7:0]        rot_mask;
    logic [7:0]        rot_low;      // a run DW here stays in this row
    logic [15:0][31:0] place_data;
    logic [15:0][5:0]  place_flags;
    logic [5:0]        flags;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]        run_dw_flags;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]        stp_hot;
    logic [7:0]        stp_low;
    logic [2:0]        stp_at;
    logic [2:0]        stp_rel;
    logic [4:0]        stp_offset;
    logic              stp_any;
    logic              row_full;
    logic              open_after;
    logic              roll_now;

    emit      = 1'b0;
    flush     = 1'b0;
    row_full  = 1'b0;
    row_fresh = '0;
    row_dw_load = '0;
    hole      = 1'b0;
    hole_fits = 1'b0;
    hole_end  = '0;
    hole_dw   = '0;
    hole_split = 1'b0;
    hole_high = 1'b0;
    hole_next = 1'b0;
    hole_pair = '0;
    fill      = '0;
    emit_data = row_data;
    emit_kind = '0;
    emit_lcov = '0;
    emit_crc  = '0;
    emit_bad  = '0;
    emit_skip = '0;
    emit_dllp = '0;
    emit_row  = row;
    run_take  = 1'b0;
    slot_take = 1'b0;

    row_kind_next   = row_kind;
    row_lcov_next   = row_lcov;
    row_crc_next    = row_crc;
    row_bad_next    = row_bad;
    row_skip_next   = row_skip;
    row_dllp_next   = row_dllp;
    row_tail_next   = row_tail;
    carry_words_next = carry_words;
    pos_next        = pos;
    sent_next       = sent;
    row_next        = row;
    open_next       = open;
    row_start_next  = row_start;
    roll_pos_next   = roll_pos;
    roll_pend_next  = roll_pend;
    roll_offset_next = roll_offset;
    roll_now        = 1'b0;
    row_load        = 1'b0;

    // HELD START
    // A TLP whose STP may have been taken after a strict DLLP fell due
    // waits behind the hole. That is so only when the DLLP waited in the
    // last cycle and already waited when the run was formed; otherwise every
    // DLLP still due fell due no earlier than the STP was taken. Any other
    // DLLP that found no boundary behind the last run takes the one in front
    // of a run that leaves its TLP open, because that TLP may run for many
    // cycles.
    hold = slot_req && slot_seen && (slot_strict ? run_late : slot_room && run_open) && run_valid && run_starts &&
           !open && !pos[3] && !stop_new;

    // A held run gets its hole at pos, unless tx_mux has no room for the
    // DLLP. This is the hole condition below for a row with no run placed.
    front = slot_req && slot_room && active && !open && !stop_new;

    // While the TX FIFO is short, the end of a TLP that has two words out
    // waits in the row for at most one cycle, because pipe_tx may already be
    // sending that TLP with only its next word in hand. A shorter TLP is not
    // sent before its end is in the FIFO. A TLP that would then start in the
    // row and keep it open without filling it waits a cycle, and the row
    // goes out without it.
    if (row_tail && fifo_short && run_valid && run_starts && run_open && !open && !pos[3] &&
        {1'b0, pos} + {1'b0, run_count} < 5'd8) begin
      hold = 1'b1;
    end

    // PLACEMENT
    // The run is rotated so that its first DW lands on the next free DW of
    // the row. DWs that pass DW 7 go to the next row. A TLP that starts on a
    // quiet link and stays open keeps its own fabric DW offset instead, so
    // that its first row is complete at once and need not wait for the next
    // beat. The DWs in front of it are IDL.
    has_run   = run_ready && !pos[3] && !hold;  // no run beside a pad row
    count     = has_run ? run_count : 4'd0;
    count_all = count + {3'd0, has_run && run_null};
    align     = has_run && run_single && fifo_low && !open && !row_start && !pos[3] && (run_first > pos[2:0]);
    at        = align ? {1'b0, run_first} : pos;
    run_total = {1'b0, pos} + {1'b0, run_count} + {4'd0, run_null};
    total     = has_run ? run_total : {1'b0, pos};
    rot       = pos[2:0] - run_first;
    open_after = (has_run && run_ends_row) ? run_open : open;

    // STPS OF THE RUN
    // Where each STP lands is worked out from the registers, beside the
    // rotation, for the rollback position and the row start flags.
    stp_hot  = '0;
    stp_low  = '0;
    stp_at   = '0;
    ends_low  = 1'b0;
    ends_high = 1'b0;
    for (int i = 0; i < 8; i++) begin
      run_dw_flags = run_flags[i];
      stp_hot[i]   = has_run && run_mask[i] && run_dw_flags[1:0] == KIND_START;
      stp_low[i] = align || ({1'b0, pos} + {2'b00, 3'(3'(i) - run_first)} < 5'd8);
      if (stp_hot[i]) begin
        stp_at = 3'(i);
      end
      if (has_run && run_mask[i] && run_dw_flags[1:0] == KIND_LAST) begin
        ends_low  = ends_low || stp_low[i];
        ends_high = ends_high || !stp_low[i];
      end
    end
    stp_any    = stp_hot != 8'd0;
    stp_rel    = stp_at - run_first;
    stp_offset = align ? {2'b00, stp_at} : {1'b0, pos} + {2'b00, stp_rel};

    // ROTATION
    // The rotation is formed for the packed case and picked against the
    // unrotated run only at its end, to keep the offset decision out of the
    // rotation select.
    for (int q = 0; q < 8; q++) begin
      rot_data[q]  = align ? run_data[q] : run_data[3'(q) - rot];
      rot_flags[q] = align ? run_flags[q] : run_flags[3'(q) - rot];
      rot_mask[q]  = has_run && (align ? run_mask[q] : run_mask[3'(q) - rot]);
      rot_low[q]   = align ? (3'(q) >= run_first) : (4'(q) >= pos);
    end
    place_data  = '0;
    place_flags = '0;
    flags       = '0;
    for (int q = 0; q < 16; q++) begin
      if (q < 8 && 4'(q) < pos) begin
        place_data[q] = row_data[q];
        if (3'(q) >= sent) begin
          place_flags[q] = {row_skip[q], row_bad[q], row_crc[q], row_lcov[q], row_kind[2*q +: 2]};
        end
      end else if (rot_mask[q % 8] && ((q < 8) == rot_low[q % 8])) begin
        place_data[q]  = rot_data[q % 8];
        place_flags[q] = {1'b0, rot_flags[q % 8]};
      end else if (has_run && run_null && 5'(q) == run_total - 5'd1) begin
        place_data[q]  = EDB_DW;
        place_flags[q] = {4'b0000, KIND_LAST};
      end else if (align && 4'(q) == pos) begin
        place_data[q]  = skip_marker(at - pos);
        place_flags[q] = {1'b1, 3'b000, 2'b00};
      end
    end
    starts_low  = (stp_hot & stp_low) != 8'd0;
    starts_high = (stp_hot & ~stp_low) != 8'd0;
    for (int q = 0; q < 8; q++) begin
      if (4'(q) < pos && 3'(q) >= sent && row_kind[2*q +: 2] == KIND_START) begin
        starts_low = 1'b1;
      end
    end

    if (!fifo_room) begin
      // STALL
      emit = 1'b0;
    end else if (roll_pend) begin
      // FLUSH BEFORE ROLLBACK
      emit = 1'b1;
      for (int q = 0; q < 8; q++) begin
        if (q >= sent && q < pos) begin
          emit_kind[2*q +: 2] = row_kind[2*q +: 2];
          emit_lcov[q]        = row_lcov[q];
          emit_crc[q]         = row_crc[q];
          emit_bad[q]         = row_bad[q];
          emit_skip[q]        = row_skip[q];
        end
      end
      emit_dllp      = row_dllp;
      row_dllp_next  = '0;
      row_tail_next  = 1'b0;
      carry_words_next = '0;
      pos_next       = {1'b0, roll_pos[2:0]};
      sent_next      = roll_pos[2:0];
      row_next       = roll_pos[11:3];
      row_start_next = 1'b1;
      roll_pend_next = 1'b0;
      roll_now       = 1'b1;
    end else begin
      run_take = run_valid && !pos[3] && !hold;
      row_load = count_all != 4'd0 || align;
      open_next = open_after;
      if (stp_any) begin
        roll_pos_next    = {row, 3'd0} + 12'(stp_offset);
        roll_offset_next = align;
      end

      // DLLP HOLE
      // A waiting DLLP gets a free even DW pair at the first packet boundary
      // that the row stage reaches: behind the run when the run leaves no TLP
      // open, or at the write position when no run is placed. The DLLP is
      // taken into the hole at once, so that a second DLLP due with it is
      // offered in the next cycle, while the boundary is still open. A skip
      // marker stands in front of the hole in the replay buffer. The replay
      // walk follows at most three packet boundaries in a row, so a hole
      // behind an STP of its row runs to the row end, and a hole at DW 0
      // takes three DWs so that no second TLP can start in the row behind
      // it. A boundary at DW 7 gets a one-DW marker and the hole goes on at
      // DW 0 of the next row. A hole in the next row that would run to its
      // end is not left. No hole is left while new TLPs are held back,
      // because the replay may then be reading the buffer, and none in an
      // empty row with no run, where tx_mux gives the DLLP a beat of its own.
      hole_dw    = total[2:0];
      hole_high  = total[3];
      hole_split = total[3:0] == 4'd7;
      if (hole_split) begin
        hole_end = 4'd3;
      end else if (hole_dw == 3'd0) begin
        hole_end = 4'd3;
      end else if (hole_high ? starts_high : (row_start || (has_run && run_starts))) begin
        hole_end = 4'd8;
      end else begin
        hole_end = 4'({hole_dw[2:1], 1'b0} + (hole_dw[0] ? 4'd4 : 4'd2));
      end
      hole_fits = !total[4] && !(hole_high && (hole_end == 4'd8 || hole_dw == 3'd7));
      if (slot_req && slot_room && active && hole_fits && !open_next && !align && !(has_run && run_null) &&
          !pos[3] && !stop_new && (has_run || run_valid || pos != {1'b0, sent})) begin
        hole      = 1'b1;
        slot_take = 1'b1;
        row_load  = 1'b1;
        if (hole_split) begin
          place_data[7]  = skip_marker(4'd1);
          place_flags[7] = {1'b1, 3'b000, 2'b00};
          place_data[8]  = skip_marker(4'd3);
          place_flags[8] = {1'b1, 3'b000, 2'b00};
          hole_pair      = 4'b0001;
        end else begin
          place_data[total[3:0]]  = skip_marker(hole_end - {1'b0, hole_dw});
          place_flags[total[3:0]] = {1'b1, 3'b000, 2'b00};
          hole_pair               = 4'(1 << ((hole_dw + {2'b00, hole_dw[0]}) >> 1));
        end
      end
      hole_next = hole && (hole_split || hole_high);
      if (!hole) begin
        fill = total;
      end else if (hole_next) begin
        fill = 5'd8 + {1'b0, hole_end};
      end else begin
        fill = {1'b0, hole_end};
      end

      // ROW DATA
      // Each DW of the row loads through its own clock gate, so that the row
      // full decision reaches 8 gate enables and not a mux on every bit. A DW
      // takes the same value whichever half of the placement it came from,
      // and DWs above the new position are never read.
      for (int q = 0; q < 8; q++) begin
        if (hole && hole_split && q == 0) begin
          row_fresh[q] = skip_marker(4'd3);
        end else if (hole && !hole_split && 3'(q) == hole_dw) begin
          row_fresh[q] = skip_marker(hole_end - {1'b0, hole_dw});
        end else if (has_run && run_null && 3'(q) == 3'(run_total - 5'd1)) begin
          row_fresh[q] = EDB_DW;
        end else if (rot_mask[q]) begin
          row_fresh[q] = rot_data[q];
        end
      end

      // EMISSION
      // A row that ends a TLP normally waits one cycle for the next beat to
      // fill it. It goes at once while the link is close to idle, and when no
      // beat waits in the input registers, because then the next cycle has
      // no run to add. The wait would otherwise fall on the tail of a TLP
      // that pipe_tx may already be sending, and a same-rate source with one
      // valid gap would then run it dry. A row with a hole in front of a
      // held TLP waits for it too.
      flush = ((has_run ? run_cut || count == 4'd0 || ((fifo_low || in_empty) && run_alone) : !(hold && front)) ||
               (row_tail && fifo_short)) &&
              !open_next && (pos != {1'b0, sent} || count_all != 0);
      for (int q = 0; q < 8; q++) begin
        flags               = place_flags[q];
        emit_data[q]        = place_data[q];
        emit_kind[2*q +: 2] = flags[1:0];
        emit_lcov[q]        = flags[2];
        emit_crc[q]         = flags[3];
        emit_bad[q]         = flags[4];
        emit_skip[q]        = flags[5];
      end
      // An offset TLP fills its row by itself. It is kept out of the total so
      // that the offset decision meets the fill only at the row full test.
      row_full = align || fill >= 5'd8;
      for (int q = 0; q < 8; q++) begin
        row_dw_load[q] = row_load && (row_full || 4'(q) >= pos);
      end
      if (row_full) begin
        emit           = 1'b1;
        emit_dllp      = row_dllp | (hole_next ? 4'd0 : hole_pair);
        row_dllp_next  = hole_next ? hole_pair : 4'd0;
        // The TLP open at DW 7 goes on in the next row, and its words out
        // are counted. It is the TLP carried into this row when no end lies
        // in the row, else it started here.
        if (place_flags[7][1:0] == KIND_START || place_flags[7][1:0] == KIND_MIDDLE) begin
          carry_words_next = (carry_words != 2'd0 && !ends_low) ? 2'd2 : 2'd1;
        end else begin
          carry_words_next = '0;
        end
        row_tail_next = ends_high && carry_words_next == 2'd2;
        if (ends_high) begin
          carry_words_next = '0;
        end
        row_next       = row + 9'd1;
        sent_next      = 3'd0;
        pos_next       = align ? 4'd0 : 4'(fill - 5'd8);
        row_start_next = starts_high || hole_next;
        for (int q = 0; q < 8; q++) begin
          flags                   = place_flags[q + 8];
          row_kind_next[2*q +: 2] = flags[1:0];
          row_lcov_next[q]        = flags[2];
          row_crc_next[q]         = flags[3];
          row_bad_next[q]         = flags[4];
          row_skip_next[q]        = flags[5];
        end
        if (has_run && run_null) begin
          row_start_next = 1'b1;
          if (total > 5'd8) begin
            roll_pend_next = 1'b1;
          end else begin
            pos_next  = {1'b0, roll_pos_next[2:0]};
            sent_next = roll_pos_next[2:0];
            row_next  = roll_pos_next[11:3];
            roll_now  = 1'b1;
          end
        end
      end else begin
        for (int q = 0; q < 8; q++) begin
          flags                   = place_flags[q];
          row_kind_next[2*q +: 2] = flags[1:0];
          row_lcov_next[q]        = flags[2];
          row_crc_next[q]         = flags[3];
          row_bad_next[q]         = flags[4];
          row_skip_next[q]        = flags[5];
        end
        pos_next       = fill[3:0];
        row_start_next = row_start || starts_low || hole;
        row_dllp_next  = row_dllp | hole_pair;
        row_tail_next  = row_tail || (ends_low && carry_words == 2'd2);
        if (ends_low) begin
          carry_words_next = '0;
        end
        if (flush) begin
          emit          = 1'b1;
          emit_dllp     = row_dllp | hole_pair;
          row_dllp_next = '0;
          row_tail_next = 1'b0;
          carry_words_next = '0;
          sent_next     = fill[2:0];
          if (has_run && run_null) begin
            pos_next       = {1'b0, roll_pos_next[2:0]};
            sent_next      = roll_pos_next[2:0];
            row_next       = roll_pos_next[11:3];
            row_start_next = 1'b1;
            roll_now       = 1'b1;
          end else if (fifo_low && in_empty && (!run_valid || run_take) && (row_start || starts_low)) begin
            // ROW CLOSE
            // On a quiet link a row that holds an STP is closed with a skip
            // marker once it has gone out, so that the next TLP starts in a
            // new row, where it may keep its fabric DW offset and its first
            // row need not wait for a later beat. The marker is the row's
            // second packet start at most: behind a hole or an offset marker
            // an STP lies at DW 3 or later, and a TLP of at least 5 DWs from
            // there fills the row (tx_gen_row_starts). No run may wait, since
            // its STPs were let in against the replay buffer room of the
            // present row, not of the next (tx_gen_start_room).
            for (int q = 0; q < 8; q++) begin
              if (3'(q) == fill[2:0]) begin
                emit_data[q] = skip_marker(4'(8 - q));
                emit_skip[q] = 1'b1;
              end
            end
            row_next       = row + 9'd1;
            pos_next       = 4'd0;
            sent_next      = 3'd0;
            row_start_next = 1'b0;
            row_kind_next  = '0;
            row_lcov_next  = '0;
            row_crc_next   = '0;
            row_bad_next   = '0;
            row_skip_next  = '0;
          end
        end
      end
    end

    // FIRST ROW AGE
    // A TLP that starts on a quiet link and leaves its row open, where an
    // STP in front of it keeps it from the offset start, reaches the TX FIFO
    // only with a later beat. The cycles that its row waited go out with the
    // row, and pipe_tx takes them off the wait that it allows the TLP's
    // first word.
    emit_age = row_age;
    if (emit) begin
      row_age_next = 2'd0;
    end else if (row_age != 2'd0) begin
      row_age_next = 2'd2;
    end else if (run_take && (stp_hot & stp_low) != 8'd0 && fifo_low && !open) begin
      row_age_next = 2'd1;
    end else begin
      row_age_next = 2'd0;
    end

    // ROLLBACK TO AN OFFSET STP
    // The skip marker in front of an offset STP stays in the buffer, so a
    // 5-DW TLP and the next STP behind it would make three packet starts in
    // that row, more than the replay walk follows. The rest of the row is
    // therefore written as a second skip marker, and the next TLP starts in
    // the next row. No run is taken while that row waits (pos 8), because a
    // full run that ends a nullified TLP would put its EDB past the two rows
    // of the placement.
    if (roll_now && roll_offset_next) begin
      for (int q = 0; q < 8; q++) begin
        if (3'(q) >= roll_pos_next[2:0]) begin
          row_fresh[q]            = (3'(q) == roll_pos_next[2:0]) ? skip_marker(4'd8 - {1'b0, roll_pos_next[2:0]}) : '0;
          row_dw_load[q]          = 1'b1;
          row_kind_next[2*q +: 2] = 2'b00;
          row_lcov_next[q]        = 1'b0;
          row_crc_next[q]         = 1'b0;
          row_bad_next[q]         = 1'b0;
          row_skip_next[q]        = 3'(q) == roll_pos_next[2:0];
        end
      end
      pos_next = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      nts        <= '0;
      nts_lag    <= '0;
      carry_open <= 1'b0;
      carry_rem  <= '0;
      carry_lcov <= '0;
      run_valid  <= 1'b0;
      run_ready  <= 1'b0;
      row_kind   <= '0;
      row_lcov   <= '0;
      row_crc    <= '0;
      row_bad    <= '0;
      row_skip   <= '0;
      pos        <= '0;
      sent       <= '0;
      row        <= '0;
      open       <= 1'b0;
      row_start  <= 1'b0;
      row_age    <= 2'd0;
      row_dllp   <= '0;
      row_tail   <= 1'b0;
      carry_words <= '0;
      slot_seen  <= 1'b0;
      roll_pos   <= '0;
      roll_pend  <= 1'b0;
      roll_offset <= 1'b0;
    end else begin
      nts        <= nts_next;
      nts_lag    <= nts_lag_next;
      carry_open <= carry_open_next;
      carry_rem  <= carry_rem_next;
      carry_lcov <= carry_lcov_next;
      if (run_fire) begin
        run_valid <= a_valid;
      end
      run_ready  <= (run_fire ? a_valid : run_valid) && !roll_pend_next;
      row_kind   <= row_kind_next;
      row_lcov   <= row_lcov_next;
      row_crc    <= row_crc_next;
      row_bad    <= row_bad_next;
      row_skip   <= row_skip_next;
      pos        <= pos_next;
      sent       <= sent_next;
      row        <= row_next;
      open       <= open_next;
      row_start  <= row_start_next;
      row_age    <= row_age_next;
      row_dllp   <= row_dllp_next;
      row_tail   <= row_tail_next;
      carry_words <= carry_words_next;
      slot_seen  <= slot_req;
      roll_pos   <= roll_pos_next;
      roll_pend  <= roll_pend_next;
      roll_offset <= roll_offset_next;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_row_dw
    logic        gclk;
    logic [31:0] data_q;

    clk_gate u_gate (
      .clk     (clk),
      .en      (row_dw_load[q]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= row_fresh[q];
    end

    assign row_data[q] = data_q;
  end

  assign st_next_tx_seq = nts;

  // EMISSION REGISTER
  logic             em_valid;
  logic [7:0][31:0] em_data;
  logic [15:0]      em_kind;
  logic [7:0]       em_lcov;
  logic [7:0]       em_crc;
  logic [7:0]       em_bad;
  logic [7:0]       em_skip;
  logic [3:0]       em_dllp;
  logic [8:0]       em_row;
  logic [1:0]       em_age;
  logic             em_gclk;
  logic [7:0]       em_first;     // STP DWs, decoded for the LCRC
  logic [7:0]       emit_first;

  clk_gate u_em_gate (
    .clk     (clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (em_gclk)
  );

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      emit_first[q] = emit_kind[2*q +: 2] == KIND_START;
    end
  end

  // The gate is the only load enable of the wide stage registers, so that
  // no hold mux sits on their inputs.
  always_ff @(posedge em_gclk) begin
    em_data  <= emit_data;
    em_first <= emit_first;
    em_kind  <= emit_kind;
    em_lcov  <= emit_lcov;
    em_crc   <= emit_crc;
    em_bad   <= emit_bad;
    em_skip  <= emit_skip;
    em_dllp  <= emit_dllp;
    em_row   <= emit_row;
    em_age   <= emit_age;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      em_valid        <= 1'b0;
      ev_tx_nullified <= 2'd0;
    end else begin
      em_valid        <= emit;
      ev_tx_nullified <= nullified;
    end
  end


  // LCRC
  logic lcrc_valid;

  lcrc u_lcrc (
    .clk       (clk),
    .rst_n     (rst_n && !dl_inactive),
    .scan_en   (scan_en),
    .in_valid  (em_valid),
    .in_data   (em_data),
    .in_first  (em_first),
    .in_last   (em_lcov),
    .out_valid (lcrc_valid),
    .out_end   (gen_crc_end),
    .out_crc   (gen_crc_value)
  );

  // DELAY TO THE LCRC RESULT
  logic             d1_valid;
  logic [7:0][31:0] d1_data;
  logic [15:0]      d1_kind;
  logic [7:0]       d1_lcov;
  logic [7:0]       d1_crc;
  logic [7:0]       d1_bad;
  logic [7:0]       d1_skip;
  logic [3:0]       d1_dllp;
  logic [8:0]       d1_row;
  logic [1:0]       d1_age;
  logic             d1_gclk;
  logic             d2_valid;
  logic [7:0][31:0] d2_data;
  logic [15:0]      d2_kind;
  logic [7:0]       d2_lcov;
  logic [7:0]       d2_crc;
  logic [7:0]       d2_bad;
  logic [7:0]       d2_skip;
  logic [3:0]       d2_dllp;
  logic [8:0]       d2_row;
  logic [1:0]       d2_age;
  logic             d2_gclk;

  clk_gate u_d1_gate (
    .clk     (clk),
    .en      (em_valid),
    .test_en (scan_en),
    .gclk    (d1_gclk)
  );

  clk_gate u_d2_gate (
    .clk     (clk),
    .en      (d1_valid),
    .test_en (scan_en),
    .gclk    (d2_gclk)
  );

  always_ff @(posedge d1_gclk) begin
    d1_data <= em_data;
    d1_kind <= em_kind;
    d1_lcov <= em_lcov;
    d1_crc  <= em_crc;
    d1_bad  <= em_bad;
    d1_skip <= em_skip;
    d1_dllp <= em_dllp;
    d1_row  <= em_row;
    d1_age  <= em_age;
  end

  always_ff @(posedge d2_gclk) begin
    d2_data <= d1_data;
    d2_kind <= d1_kind;
    d2_lcov <= d1_lcov;
    d2_crc  <= d1_crc;
    d2_bad  <= d1_bad;
    d2_skip <= d1_skip;
    d2_dllp <= d1_dllp;
    d2_row  <= d1_row;
    d2_age  <= d1_age;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= em_valid;
      d2_valid <= d1_valid;
    end
  end

  assign gen_valid = d2_valid && lcrc_valid;
  assign gen_data  = d2_data;
  assign gen_kind  = d2_kind;
  assign gen_age   = d2_age;
  assign gen_lcov  = d2_lcov;
  assign gen_crc   = d2_crc;
  assign gen_bad   = d2_bad;
  assign gen_skip  = d2_skip;
  assign gen_dllp  = d2_dllp;
  assign gen_row   = d2_row;
  assign gen_busy  = open || (pos != {1'b0, sent}) || roll_pend || (run_valid && run_count != 4'd0) ||
                     em_valid || d1_valid || d2_valid;

endmodule
