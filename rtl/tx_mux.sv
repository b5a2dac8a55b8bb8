// Egress link beat merge of new TLPs, replayed TLPs and DLLPs, with LCRC insert.
module tx_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_inactive,

  // NEW TLPS FROM TX_GEN
  input  logic         gen_valid,
  input  logic [255:0] gen_data,
  input  logic [15:0]  gen_kind,
  input  logic [1:0]   gen_age,        // cycles that an STP of the row waited in tx_gen, 2 for two or more
  input  logic [7:0]   gen_lcov,
  input  logic [7:0]   gen_crc,
  input  logic [7:0]   gen_bad,
  input  logic [8:0]   gen_row,
  input  logic [7:0]   gen_skip,
  input  logic [3:0]   gen_dllp,
  input  logic [1:0]   gen_crc_end,
  input  logic [63:0]  gen_crc_value,
  output logic         gen_slot_req,
  output logic         gen_slot_room,
  output logic         gen_slot_strict,
  input  logic         gen_slot_take,

  // REPLAYED TLPS
  input  logic         replay_active,
  input  logic         rp_valid,
  input  logic [255:0] rp_data,
  input  logic [15:0]  rp_kind,
  output logic         rp_slot_req,

  // DLLPS
  input  logic         dtx_valid,
  input  logic [63:0]  dtx_data,
  input  logic         dtx_urgent,
  input  logic         dtx_fc_due,
  output logic         dtx_ready,

  // TX FIFO WRITE
  input  logic         fifo_room,
  input  logic         fifo_low,
  output logic         mx_valid,
  output logic [255:0] mx_data,
  output logic [19:0]  mx_mark,

  // REPLAY BUFFER WRITE
  output logic         rw_valid,
  output logic [255:0] rw_data,
  output logic [15:0]  rw_kind,
  output logic [7:0]   rw_bad,
  output logic [7:0]   rw_skip,
  output logic [8:0]   rw_row
);

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  logic [31:0] held_crc;
  logic        gen_open;
  logic        rp_open;
  logic        slot_wait;
  logic [3:0]  slot_age;     // cycles since the last slot request
  logic        slot_late;    // the DLLP may take a beat of its own

  // LCRC INSERT
  // An LCRC whose covered DWs end in DW 7 lands in DW 0 of the next beat, so
  // its value is held until then.
  logic [7:0][31:0] crc_data;

  always_comb begin
    logic [1:0]  slot;
    logic [31:0] value;

    crc_data = gen_data;
    for (int q = 0; q < 8; q++) begin
      slot = '0;
      for (int j = 0; j + 1 < q; j++) begin
        if (gen_lcov[j]) begin
          slot = slot + 2'd1;
        end
      end
      if (q == 0) begin
        value = held_crc;
      end else if (slot == 2'd0) begin
        value = gen_crc_value[31:0];
      end else begin
        value = gen_crc_value[63:32];
      end
      if (gen_crc[q]) begin
        crc_data[q] = gen_bad[q] ? ~value : value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gen_valid && gen_lcov[7] && gen_crc_end[0]) begin
      held_crc <= gen_crc_end[1] ? gen_crc_value[63:32] : gen_crc_value[31:0];
    end
  end

  // SOURCE
  logic             base_valid;
  logic [7:0][31:0] base_data;
  logic [15:0]      base_kind;
  logic             base_open;

  assign base_valid = rp_valid || gen_valid;
  assign base_data  = rp_valid ? rp_data : crc_data;
  assign base_kind  = rp_valid ? rp_kind : gen_kind;
  assign base_open  = replay_active ? rp_open : gen_open;

  // HELD DLLPS
  // tx_gen takes a waiting DLLP when it leaves a hole for it, and the DLLP
  // is held here until that row is written. A DLLP that this unit places in
  // the same cycle leaves the entry empty, and its hole goes out as IDL.
  localparam int HELD = 4;

  logic [HELD-1:0][63:0] held_data;
  logic [HELD-1:0]       held_full;    // the entry holds a DLLP
  logic [2:0]            held_count;
  logic [1:0]            held_pop;
  logic [2:0]            held_count_next;
  logic [3:0][1:0]       held_index;   // entry for each pair of the row

  always_comb begin
    logic [1:0] k;

    k = '0;
    for (int p = 0; p < 4; p++) begin
      held_index[p] = k;
      if (gen_dllp[p]) begin
        k = k + 2'd1;
      end
    end
    held_pop        = gen_valid ? k : 2'd0;
    held_count_next = held_count - {1'b0, held_pop} + {2'b00, gen_slot_take};
  end

  // DLLP GROUP
  // The dllp unit offers its DLLPs one at a time, the next one in the
  // cycle after a take. A DLLP offered that way was due together with the
  // ones taken before it, so no new TLP may pass it either, and tx_gen keeps
  // the packet boundary for it. A group ends after five DLLPs, the most
  // that can be due at once (Nak, Ack and one UpdateFC of each type). Any
  // other UpdateFC is taken only while no DLLP is held, which paces the
  // UpdateFCs of credits that change in every cycle, until a type's 64
  // cycles are up (dtx_fc_due). The flags are registered, so that tx_gen
  // reads them a gate or two behind flops.
  logic [2:0] group_size;    // DLLPs taken since dtx_valid last fell, up to 5
  logic [2:0] group_size_next;
  logic       group_open;    // the DLLP on dtx follows a take in its group
  logic       room_any;      // an entry is free
  logic       room_empty;    // no DLLP is held

  always_comb begin
    group_size_next = group_size;
    if (!dtx_valid) begin
      group_size_next = '0;
    end else if (dtx_ready && group_size != 3'd5) begin
      group_size_next = group_size + 3'd1;
    end
  end

  assign gen_slot_strict = dtx_urgent || dtx_fc_due || group_open;
  assign gen_slot_room   = gen_slot_strict ? room_any : room_empty;

  // DLLP SLOT
  // DLLPs take a hole that tx_gen leaves for them, an even DW pair that no
  // packet uses, or a beat of their own in a cycle where neither stream has
  // a packet open. While the TX FIFO is busy a beat of its own would cost
  // six IDL DWs on the link, so a beat of its own waits for the FIFO to run
  // low, or for 16 cycles. No DLLP is placed here while held ones wait, so
  // that DLLPs leave in the order taken. A replay is asked to split a row
  // only with fifo_room high, because every split adds a word to the FIFO.
  logic       place;
  logic [1:0] pair;
  logic       gap;
  logic       own_beat;
  logic       ask;

  always_comb begin
    place    = 1'b0;
    pair     = '0;
    gap      = !base_valid && !base_open;
    own_beat = gap && (fifo_low || slot_late);
    if (dtx_valid && room_empty) begin
      if (own_beat) begin
        place = fifo_room;
      end else if (base_valid) begin
        for (int j = 3; j >= 0; j--) begin
          if (base_kind[4*j +: 4] == 4'd0) begin
            place = 1'b1;
            pair  = 2'(j);
          end
        end
      end
    end
    ask = dtx_valid && !place && !slot_wait && replay_active && dtx_urgent && fifo_room;
  end

  assign dtx_ready    = place || gen_slot_take;
  assign gen_slot_req = dtx_valid;
  assign rp_slot_req  = ask;

  // LINK BEAT
  always_comb begin
    logic [2:0] open_dw;
    logic       open_new;

    mx_data = '0;
    mx_mark = '0;
    for (int q = 0; q < 8; q++) begin
      if (base_valid && base_kind[2*q +: 2] != KIND_FREE) begin
        mx_data[32*q +: 32] = base_data[q];
        mx_mark[2*q +: 2]   = base_kind[2*q +: 2];
      end
    end
    // Select the pair by compare rather than by a variable part-select,
    // which Yosys writes as a negative shift that Verilator then misreads.
    for (int p = 0; p < 4; p++) begin
      if (place && pair == 2'(p)) begin
        mx_data[64*p +: 64] = dtx_data;
        mx_mark[4*p +: 4]   = {KIND_LAST, KIND_START};
      end
      if (gen_valid && gen_dllp[p] && held_full[held_index[p]]) begin
        mx_data[64*p +: 64] = held_data[held_index[p]];
        mx_mark[4*p +: 4]   = {KIND_LAST, KIND_START};
      end
    end

    open_dw  = '0;
    open_new = 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (mx_mark[2*q +: 2] == KIND_START) begin
        open_dw  = 3'(q);
        open_new = 1'b1;
      end else if (mx_mark[2*q +: 2] == KIND_LAST) begin
        open_new = 1'b0;
      end
    end
    mx_valid       = mx_mark[15:0] != 16'd0;
    mx_mark[18:16] = open_dw;
    mx_mark[19]    = open_new;

    // The STP of a TLP that stays open is named by the DW field, so its kind
    // carries instead how many cycles its row waited in tx_gen: free for
    // one, middle for two or more. Only a tx_gen row can hold such an STP.
    for (int q = 0; q < 8; q++) begin
      if (open_new && open_dw == 3'(q) && gen_valid && !rp_valid && gen_age != 2'd0) begin
        mx_mark[2*q +: 2] = (gen_age == 2'd1) ? KIND_FREE : KIND_MIDDLE;
      end
    end
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      gen_open  <= 1'b0;
      rp_open   <= 1'b0;
      slot_wait <= 1'b0;
      slot_age  <= '0;
      slot_late <= 1'b0;
      group_size <= '0;
      group_open <= 1'b0;
    end else begin
      if (gen_valid) begin
        gen_open <= gen_kind[15:14] == KIND_START || gen_kind[15:14] == KIND_MIDDLE;
      end
      if (rp_valid) begin
        rp_open <= rp_kind[15:14] == KIND_START || rp_kind[15:14] == KIND_MIDDLE;
      end
      if (!dtx_valid || dtx_ready || own_beat || slot_age == 4'd15) begin
        slot_wait <= 1'b0;
      end else if (ask) begin
        slot_wait <= 1'b1;
      end
      if (!dtx_valid || dtx_ready || ask) begin
        slot_age <= '0;
      end else if (slot_age != 4'd15) begin
        slot_age <= slot_age + 4'd1;
      end
      if (!dtx_valid || dtx_ready) begin
        slot_late <= 1'b0;
      end else if (slot_age == 4'd15) begin
        slot_late <= 1'b1;
      end
      group_size <= group_size_next;
      group_open <= group_size_next != 3'd0 && group_size_next != 3'd5;
    end
  end

  // HELD QUEUE
  // Entries move up as rows take them, so entry 0 is always the oldest.
  always_ff @(posedge clk) begin
    logic [HELD-1:0][63:0] data_next;
    logic [HELD-1:0]       full_next;

    if (!rst_n || dl_inactive) begin
      held_count <= '0;
      held_full  <= '0;
      room_any   <= 1'b1;
      room_empty <= 1'b1;
    end else begin
      data_next = held_data;
      full_next = held_full;
      if (held_pop != 2'd0) begin
        for (int i = 0; i < HELD; i++) begin
          if (i + int'(held_pop) < HELD) begin
            data_next[i] = held_data[i + int'(held_pop)];
            full_next[i] = held_full[i + int'(held_pop)];
          end
        end
      end
      if (gen_slot_take) begin
        for (int i = 0; i < HELD; i++) begin
          if (3'(i) == held_count - {1'b0, held_pop}) begin
            data_next[i] = dtx_data;
            full_next[i] = !place;
          end
        end
      end
      held_data  <= data_next;
      held_full  <= full_next;
      held_count <= held_count_next;
      room_any   <= held_count_next < 3'(HELD);
      room_empty <= held_count_next == 3'd0;
    end
  end

  // REPLAY BUFFER WRITE
  assign rw_valid = gen_valid;
  assign rw_data  = crc_data;
  assign rw_kind  = gen_kind;
  assign rw_bad   = gen_bad;
  assign rw_skip  = gen_skip;
  assign rw_row   = gen_row;

endmodule
