// Egress link beat merge of new TLPs, replayed TLPs and DLLPs, with LCRC insert.
module tx_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_inactive,

  // NEW TLPS FROM TX_GEN
  input  logic         gen_valid,
  input  logic [255:0] gen_data,
  input  logic [15:0]  gen_kind,
  input  logic [7:0]   gen_lcov,
  input  logic [7:0]   gen_crc,
  input  logic [7:0]   gen_bad,
  input  logic [8:0]   gen_row,
  input  logic [7:0]   gen_skip,
  input  logic [1:0]   gen_crc_end,
  input  logic [63:0]  gen_crc_value,
  output logic         gen_slot_req,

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

  // DLLP SLOT
  // DLLPs take an even DW pair that no packet uses, or a beat of their own
  // in a cycle where neither stream has a packet open. While the TX FIFO is
  // busy a beat of its own would cost six IDL DWs on the link, so the DLLP
  // asks for a hole between packets instead. After 16 cycles it asks
  // again and may take a beat of its own. A replay is asked to split a row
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
    if (dtx_valid) begin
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
    ask = dtx_valid && !place && !slot_wait && (replay_active ? dtx_urgent && fifo_room : 1'b1);
  end

  assign dtx_ready    = place;
  assign gen_slot_req = ask && !replay_active;
  assign rp_slot_req  = ask && replay_active;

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
    mx_mark[18:16] = open_dw;
    mx_mark[19]    = open_new;
    mx_valid       = mx_mark[15:0] != 16'd0;
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (!rst_n || dl_inactive) begin
      gen_open  <= 1'b0;
      rp_open   <= 1'b0;
      slot_wait <= 1'b0;
      slot_age  <= '0;
      slot_late <= 1'b0;
    end else begin
      if (gen_valid) begin
        gen_open <= gen_kind[15:14] == KIND_START || gen_kind[15:14] == KIND_MIDDLE;
      end
      if (rp_valid) begin
        rp_open <= rp_kind[15:14] == KIND_START || rp_kind[15:14] == KIND_MIDDLE;
      end
      if (!dtx_valid || place || own_beat || slot_age == 4'd15) begin
        slot_wait <= 1'b0;
      end else if (ask) begin
        slot_wait <= 1'b1;
      end
      if (!dtx_valid || place || ask) begin
        slot_age <= '0;
      end else if (slot_age != 4'd15) begin
        slot_age <= slot_age + 4'd1;
      end
      if (!dtx_valid || place) begin
        slot_late <= 1'b0;
      end else if (slot_age == 4'd15) begin
        slot_late <= 1'b1;
      end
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
