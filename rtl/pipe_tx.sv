// PIPE transmit: data blocks, logical idle, ordered-set slots and underrun padding.
module pipe_tx (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TX FIFO READ
  input  logic         flush,          // DLL Inactive, clears the stream as a reset does
  output logic         rd_en,
  input  logic [1:0]   rd_avail,       // at least one word, at least two words
  input  logic [255:0] rd_data,
  input  logic [19:0]  rd_mark,
  output logic         rd_underrun,

  // PIPE TRANSMIT
  output logic [255:0] pipe_tx_data,
  output logic         pipe_tx_data_valid,
  output logic         pipe_tx_start_block,
  output logic [1:0]   pipe_tx_sync_header,
  input  logic         pipe_tx_os_req,
  output logic         pipe_tx_os_gnt
);

  localparam logic [1:0]  KIND_FREE   = 2'd0;
  localparam logic [1:0]  KIND_START  = 2'd1;
  localparam logic [1:0]  KIND_MIDDLE = 2'd2;
  localparam logic [1:0]  KIND_LAST   = 2'd3;
  localparam logic [31:0] EDB_DW      = 32'hC0C0C0C0;
  localparam logic [31:0] EDS_DW      = 32'h0090801F;
  localparam logic [6:0]  GAP_SLOT    = 7'd64;     // one idle beat after 16 blocks
  localparam int          HOLD        = 4;         // words behind a new TLP's first word, at most

  typedef enum logic [1:0] {
    ST_DATA,
    ST_PAD,
    ST_CLOSE,
    ST_GRANT
  } state_t;

  // MACRO OUTPUT AND READ REGISTER
  logic             macro_valid;
  logic             read_valid;
  logic [7:0][31:0] read_data;
  logic             read_open_new;  // a TLP starts in the word and stays open
  logic [1:0]       read_tail_kind; // kind of DW 7
  logic [10:0]      read_rem;      // DWs of the open TLP after this word
  logic [HOLD-1:0]  read_wait;     // its new TLP waits for the macro output, one, two, three more words
  logic [7:0]       read_from;     // DWs at or after the resume point
  logic [7:0]       read_edge;     // free DW or STP
  logic [7:0]       read_last;
  logic [7:0]       read_used;
  logic [7:0]       read_stp_below;
  logic             read_take;
  logic             read_load;
  logic             read_gclk;
  logic [10:0]      load_rem;
  logic [HOLD-1:0]  load_wait;
  logic [7:0]       load_edge;
  logic [7:0]       load_last;
  logic [7:0]       load_used;
  logic [7:0]       load_stp_below;
  logic [7:0]       load_stp_open;  // DW of the open STP
  logic [1:0]       load_tail_kind;
  logic [1:0]       load_age;      // cycles that the row of its open STP waited in tx_gen, 2 for two or more

  // The STP length of a TLP that stays open is read here, on the macro side
  // of the read register, to keep the port register path short.
  always_comb begin
    logic [10:0] length;

    length   = rd_data[32*rd_mark[18:16] + 4 +: 11];
    load_rem = length - 11'd8 + {8'd0, rd_mark[18:16]};
    for (int k = 0; k < HOLD; k++) begin
      load_wait[k] = rd_mark[19] && (load_rem > 11'(8 * k));
    end

    // The DW kinds are decoded here too, ahead of the read register. The
    // kind of an open STP carries the cycles that its row waited in tx_gen:
    // start for none, free for one, middle for two or more.
    load_age = '0;
    for (int q = 0; q < 8; q++) begin
      load_stp_open[q]  = rd_mark[19] && rd_mark[18:16] == 3'(q);
      load_edge[q]      = rd_mark[2*q +: 2] == KIND_FREE || rd_mark[2*q +: 2] == KIND_START || load_stp_open[q];
      load_last[q]      = rd_mark[2*q +: 2] == KIND_LAST && !load_stp_open[q];
      load_used[q]      = rd_mark[2*q +: 2] != KIND_FREE || load_stp_open[q];
      load_stp_below[q] = 3'(q) < rd_mark[18:16];
      if (load_stp_open[q] && rd_mark[2*q +: 2] == KIND_FREE) begin
        load_age = 2'd1;
      end else if (load_stp_open[q] && rd_mark[2*q +: 2] == KIND_MIDDLE) begin
        load_age = 2'd2;
      end
    end
    load_tail_kind = load_stp_open[7] ? KIND_START : rd_mark[15:14];
  end

  assign read_load = macro_valid && (!read_valid || read_take);
  assign rd_en     = rst_n && !flush && rd_avail[0] && (!macro_valid || read_load);

  clk_gate u_read_gate (
    .clk     (pclk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data      <= rd_data;
    read_open_new  <= rd_mark[19];
    read_tail_kind <= load_tail_kind;
    read_rem       <= load_rem;
    read_wait      <= load_wait;
    read_edge      <= load_edge;
    read_last      <= load_last;
    read_used      <= load_used;
    read_stp_below <= load_stp_below;
  end

  // OUTPUT STATE
  state_t      state;
  logic [6:0]  slot;
  logic        macro_pair;     // the FIFO counted the next word by the read of this one
  logic        macro_queued;   // this word stood in a queue before its read
  logic        read_queued;    // ... and the data-valid gap was 32 or fewer beats off at its load
  logic        next_gap_far;   // the next beat is 33 or more slots ahead of the gap
  logic [1:0]  avail_last;     // rd_avail in the last cycle
  logic        read_last_en;   // rd_en in the last cycle
  logic [1:0]  head_age;       // cycles since the FIFO counted its first and second unread
  logic [1:0]  second_age;     // words after the last cycle's read, 3 for three or more
  logic [1:0]  head_age_now;
  logic [1:0]  second_age_now;
  logic [1:0]  read_slack;     // more cycles that the word in the read register may wait
  logic        gap_soon;       // the data-valid gap is one of the next two beats
  logic        may_wait;
  logic        open;
  logic        discard;
  logic [10:0] open_rem;
  logic [10:0] pad_rem;
  logic        os_req;

  // NEXT BEAT
  logic             beat_valid;
  logic [7:0][31:0] beat_data;
  state_t           state_next;
  logic             open_next;
  logic             discard_next;
  logic [10:0]      open_rem_next;
  logic [10:0]      pad_rem_next;
  logic [7:0]       from_next;
  logic             underrun;
  // The hold is kept as its own net, so that synthesis leaves the FIFO fill
  // flags behind it out of the DW select and applies the hold last.
  (* keep *)
  logic             hold;
  (* keep *)
  logic             held;           // the word goes out only up to the new STP

  always_comb begin
    logic       last_beat;
    logic [7:0] keep;
    logic [7:0] edge_seen;
    logic       closing;
    logic       short_two;    // the next two words of the TLP are not both in
    logic       short_three;
    logic       remainder;
    logic [1:0] kind;
    logic [7:0] edge_at;
    logic [7:0] last_at;
    logic [7:0] used_at;
    logic [7:0][7:0] below;

    beat_valid    = (state != ST_GRANT) && (slot != GAP_SLOT);
    beat_data     = '0;
    state_next    = state;
    open_next     = open;
    discard_next  = discard;
    open_rem_next = open_rem;
    pad_rem_next  = pad_rem;
    from_next     = read_from;
    read_take     = 1'b0;
    underrun      = 1'b0;
    last_beat     = slot[1:0] == 2'd3;
    keep          = 8'hFF;
    edge_seen     = '0;
    closing       = 1'b0;
    held          = 1'b0;
    remainder     = 1'b0;
    kind          = KIND_FREE;
    edge_at       = '0;
    last_at       = '0;
    used_at       = '0;
    for (int q = 0; q < 8; q++) begin
      below[q] = 8'((16'd1 << q) - 16'd1);
    end
    // The word after the first must already sit in the macro output, since a
    // word only in the FIFO reaches the read register one beat too late.
    short_two     = read_wait[1] && !rd_avail[0];
    short_three   = short_two || (read_wait[2] && !rd_avail[1]);
    hold          = read_open_new && read_wait[0] &&
                    (!macro_valid || (may_wait && (short_three || (!read_queued && read_wait[3]))));

    case (state)
      ST_DATA: begin
        if (!beat_valid) begin
          state_next = ST_DATA;
        end else if (!open && os_req) begin
          // IDLE CLOSE
          if (last_beat) begin
            beat_data[7] = EDS_DW;
            state_next   = ST_GRANT;
          end else begin
            state_next = ST_CLOSE;
          end
        end else if (read_valid) begin
          // WORD MASKS
          // Packets in a word are contiguous, so a packet boundary lies in
          // front of every free DW and every STP. The part of the word that
          // goes out is kept as a mask of the DWs below its end.
          edge_at = read_edge & read_from;
          last_at = read_last & read_from;
          used_at = read_used;
          for (int q = 0; q < 8; q++) begin
            edge_seen[q] = (edge_at & (below[q] | 8'(9'd1 << q))) != 8'd0;
          end
          kind = read_tail_kind;
          if (os_req && edge_at != 8'd0) begin
            keep    = ~edge_seen;
            closing = 1'b1;
          end else if (os_req && (kind == KIND_FREE || kind == KIND_LAST)) begin
            keep    = 8'hFF;
            closing = 1'b1;
          end

          // WORD DWS
          for (int q = 0; q < 8; q++) begin
            if (read_from[q] && keep[q] && !(discard && ((last_at & below[q]) == 8'd0))) begin
              beat_data[q] = read_data[q];
            end
          end

          // A new TLP that would stay open waits at its STP until the FIFO
          // holds enough of it, even when packets ahead of it share the word.
          // The DWs from the STP up are cleared after the case, because the
          // hold reads the FIFO fill flags, which come from the write-pointer
          // synchronizer in the same cycle and must not steer the DW select.
          held = hold && !closing;
          if (held) begin
            keep = read_stp_below;
          end

          remainder    = (used_at & ~keep) != 8'd0;
          discard_next = discard && ((last_at & keep) == 8'd0);
          open_next    = (keep == 8'hFF) && !closing && !discard_next &&
                         (kind == KIND_START || kind == KIND_MIDDLE);

          if (remainder) begin
            from_next = ~keep;
          end else begin
            read_take = 1'b1;
            from_next = 8'hFF;
            if (read_open_new) begin
              open_rem_next = read_rem;
            end else if (open_next) begin
              open_rem_next = open_rem - 11'd8;
            end
          end

          if (closing) begin
            if (last_beat && keep != 8'hFF) begin
              beat_data[7] = EDS_DW;
              state_next   = ST_GRANT;
            end else begin
              state_next = ST_CLOSE;
            end
          end
        end else if (open) begin
          // UNDERRUN
          underrun     = open_rem != 11'd0;
          pad_rem_next = open_rem;
          for (int q = 0; q < 8; q++) begin
            if (11'(q) + 11'd1 == open_rem) begin
              beat_data[q] = '1;
            end else if (11'(q) == open_rem) begin
              beat_data[q] = EDB_DW;
            end
          end
          open_next    = 1'b0;
          discard_next = 1'b1;
          if (open_rem >= 11'd8) begin
            pad_rem_next = open_rem - 11'd8;
            state_next   = ST_PAD;
          end
        end
      end

      ST_PAD: begin
        if (beat_valid) begin
          for (int q = 0; q < 8; q++) begin
            if (11'(q) + 11'd1 == pad_rem) begin
              beat_data[q] = '1;
            end else if (11'(q) == pad_rem) begin
              beat_data[q] = EDB_DW;
            end
          end
          if (pad_rem >= 11'd8) begin
            pad_rem_next = pad_rem - 11'd8;
          end else begin
            state_next = ST_DATA;
          end
        end
      end

      ST_CLOSE: begin
        if (beat_valid && last_beat) begin
          beat_data[7] = EDS_DW;
          state_next   = ST_GRANT;
        end
      end

      default: begin
        if (!os_req) begin
          state_next = ST_DATA;
        end
      end
    endcase

    // HELD WORD
    for (int q = 0; q < 8; q++) begin
      if (held && !read_stp_below[q]) begin
        beat_data[q] = '0;
      end
    end
  end

  // HOLD LENGTH
  // Once the next word is in the macro output, the first word waits for more
  // of its TLP only while its first two words stay within the egress latency
  // bound. On a quiet link the FIFO reads a word in the cycle that counts it,
  // and the word reaches the port registers two cycles later unheld. With E5
  // to P a whole pclk the bound allows two cycles more, so the first word may
  // wait two cycles in the read register, or one when the FIFO had counted
  // the second word by the read of the first, since the second word leaves a
  // cycle after the first and has the same allowance. The data-valid gap
  // within the next two beats costs one cycle.
  // A first word that the FIFO counted three or more cycles before its read,
  // or that may have stood third in it, had words ahead of it on the link,
  // which is contention. It waits at most one cycle, and only for words that
  // the fill flags show unless the data-valid gap is 33 or more beats off,
  // so that a backlog of TLPs does not leave a cycle idle at each STP. The
  // ages of the two oldest unread words follow from the fill flags.
  assign gap_soon     = slot == GAP_SLOT - 7'd1 || slot == GAP_SLOT - 7'd2;
  assign next_gap_far = (state == ST_GRANT) ? slot < 7'd32 : (slot == GAP_SLOT || slot < 7'd31);
  assign may_wait     = read_slack > {1'b0, gap_soon};

  always_comb begin
    logic kept_one;   // a word counted before this cycle is still unread
    logic kept_two;   // two are, as far as the flags show

    kept_one       = read_last_en ? avail_last[1] : avail_last[0];
    kept_two       = !read_last_en && avail_last[1];
    head_age_now   = !kept_one ? 2'd0 : (head_age == 2'd3) ? 2'd3 : head_age + 2'd1;
    second_age_now = kept_two ? ((second_age == 2'd3) ? 2'd3 : second_age + 2'd1) :
                     (read_last_en && avail_last[1]) ? 2'd3 : 2'd0;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n || flush) begin
      macro_pair   <= 1'b0;
      macro_queued <= 1'b0;
      read_queued  <= 1'b0;
      read_slack   <= '0;
      avail_last   <= '0;
      read_last_en <= 1'b0;
      head_age     <= '0;
      second_age   <= '0;
    end else begin
      avail_last   <= rd_avail;
      read_last_en <= rd_en;
      head_age     <= rd_en ? second_age_now : head_age_now;
      second_age   <= rd_en ? 2'd3 : second_age_now;
      if (rd_en) begin
        macro_pair   <= rd_avail[1];
        macro_queued <= head_age_now == 2'd3;
      end
      if (read_load) begin
        read_slack  <= (load_age == 2'd2) ? 2'd0 :
                       (macro_pair || macro_queued) ? ((load_age == 2'd1) ? 2'd0 : 2'd1) :
                       ((load_age == 2'd1) ? 2'd1 : 2'd2);
        read_queued <= macro_queued && !next_gap_far;
      end else if (read_slack != 2'd0) begin
        read_slack <= read_slack - 2'd1;
      end
    end
  end

  // BLOCK COUNTER AND STATE
  // A flush inside an ordered-set grant keeps the grant, because the PHY
  // still owns the slots until it drops pipe_tx_os_req.
  always_ff @(posedge pclk) begin
    if (!rst_n || flush) begin
      state       <= state_t'((rst_n && state == ST_GRANT && os_req) ? ST_GRANT : ST_DATA);
      slot        <= '0;
      open        <= 1'b0;
      discard     <= 1'b0;
      open_rem    <= '0;
      pad_rem     <= '0;
      os_req      <= rst_n && pipe_tx_os_req;
      macro_valid <= 1'b0;
      read_valid  <= 1'b0;
      read_from   <= 8'hFF;
      rd_underrun <= 1'b0;
    end else begin
      state       <= state_next;
      open        <= open_next;
      discard     <= discard_next;
      open_rem    <= open_rem_next;
      pad_rem     <= pad_rem_next;
      os_req      <= pipe_tx_os_req;
      read_from   <= from_next;
      rd_underrun <= underrun;
      if (state != ST_GRANT) begin
        slot <= (slot == GAP_SLOT) ? 7'd0 : slot + 7'd1;
      end
      if (rd_en) begin
        macro_valid <= 1'b1;
      end else if (read_load) begin
        macro_valid <= 1'b0;
      end
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_take) begin
        read_valid <= 1'b0;
      end
    end
  end

  // PIPE PORT REGISTERS
  // Stream byte b of the beat goes to lane b % 8, symbol b / 8.
  logic [255:0] lane_data;
  logic         port_gclk;

  always_comb begin
    logic [31:0] word;

    for (int b = 0; b < 32; b++) begin
      word                                   = beat_data[b / 4];
      lane_data[32*(b % 8) + 8*(b / 8) +: 8] = word[8*(b % 4) +: 8];
    end
  end

  clk_gate u_port_gate (
    .clk     (pclk),
    .en      (beat_valid),
    .test_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    pipe_tx_data <= lane_data;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n || flush) begin
      pipe_tx_data_valid  <= 1'b0;
      pipe_tx_start_block <= 1'b0;
      pipe_tx_sync_header <= 2'b00;
      pipe_tx_os_gnt      <= rst_n && state == ST_GRANT && os_req;
    end else begin
      pipe_tx_data_valid  <= beat_valid;
      pipe_tx_start_block <= beat_valid && (slot[1:0] == 2'd0);
      pipe_tx_sync_header <= (beat_valid && (slot[1:0] == 2'd0)) ? 2'b10 : 2'b00;
      pipe_tx_os_gnt      <= state_next == ST_GRANT && state == ST_GRANT;
    end
  end

endmodule
