// pipe_tx follows the packet stream of the TX FIFO: its open, open_rem and discard state is the stream's at every word load.
module pipe_tx_stream #(
  parameter bit NULL_EDB = 1  // an EDB DW of kind LAST follows every nullified LCRC
) (
  input logic         rst_n,
  input logic         flush,
  input logic [1:0]   rd_avail,
  input logic [255:0] data_in,
  input logic [15:0]  kind_in,     // DW kinds of the next word
  input logic [87:0]  length_in,   // STP length of a packet starting in each DW
  input logic [2:0]   pos_in,      // STP DW field of a word with no open start
  input logic [1:0]   age_in,      // cycles that the row of an open start waited in tx_gen, 2 for two or more
  input logic         pipe_tx_os_req
);

  localparam logic [1:0] KIND_FREE   = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  // CLOCK
  logic pclk = 1'b0;

  always @($global_clock) pclk <= !pclk;

  // The first cycle is in reset, and the checks start after it.
  logic armed = 1'b0;

  always @(posedge pclk) begin
    if (!armed) assume (!rst_n);
    armed <= 1'b1;
  end

  // MACRO OUTPUT
  // The word read last stays on rd_data and rd_mark until the next read.
  // Only the length field of its open STP is kept, because no other data
  // bit reaches the control logic of pipe_tx.
  logic [19:0]  word_mark;
  logic [10:0]  word_length;
  logic [255:0] rd_data;
  logic         rd_en;
  logic         rd_underrun;

  always @* begin
    rd_data = data_in;
    for (int q = 0; q < 8; q++) begin
      if (word_mark[18:16] == 3'(q)) rd_data[32*q + 4 +: 11] = word_length;
    end
  end

  // PACKET STREAM
  // The writer sends whole packets. A packet of L DWs (STP up to the LCRC)
  // starts at a free DW and takes L - 1 DWs of kind MIDDLE after its STP,
  // the last of them LAST. A nullified TLP keeps MIDDLE on its LCRC and ends
  // with an EDB DW of kind LAST. Each word read is drawn here, checked
  // against the stream state, and given its mark as tx_mux forms it. A flush
  // or a reset of pipe_tx starts a new stream.
  logic        stream_open;    // a packet is open after the last word read
  logic [10:0] stream_rem;     // its DWs still to come, EDB not counted
  logic        stream_edb;     // its LCRC was nullified in DW 7, the EDB comes next
  logic        next_ok;
  logic        next_open;
  logic [10:0] next_rem;
  logic        next_edb;
  logic        next_open_new;
  logic [2:0]  next_pos;
  logic [10:0] next_length;

  always @* begin
    logic [1:0]  kind;
    logic [10:0] length;

    next_ok       = 1'b1;
    next_open     = stream_open;
    next_rem      = stream_rem;
    next_edb      = stream_edb;
    next_open_new = 1'b0;
    next_pos      = pos_in;
    next_length   = length_in[10:0];
    for (int q = 0; q < 8; q++) begin
      kind   = kind_in[2*q +: 2];
      length = length_in[11*q +: 11];
      if (next_edb) begin
        if (kind != KIND_LAST) next_ok = 1'b0;
        next_open = 1'b0;
        next_edb  = 1'b0;
      end else if (next_open && next_rem > 11'd1) begin
        if (kind != KIND_MIDDLE) next_ok = 1'b0;
        next_rem = next_rem - 11'd1;
      end else if (next_open) begin
        if (kind == KIND_LAST) begin
          next_open = 1'b0;
        end else if (kind == KIND_MIDDLE) begin
          next_open = NULL_EDB;
          next_edb  = NULL_EDB;
        end else begin
          next_ok = 1'b0;
        end
        next_rem = '0;
      end else if (kind == KIND_START) begin
        if (length < 11'd2 || length > 11'd1031) next_ok = 1'b0;
        next_open     = 1'b1;
        next_rem      = length - 11'd1;
        next_open_new = 1'b1;
        next_pos      = 3'(q);
        next_length   = length;
      end else if (kind != KIND_FREE) begin
        next_ok = 1'b0;
      end
      if (kind == KIND_LAST) next_open_new = 1'b0;
    end
  end

  always @* if (rd_en) assume (next_ok);

  // tx_mux gives an open STP whose row waited in tx_gen the kind free (one
  // cycle) or middle (two or more) in the mark, since the DW field names it.
  logic [15:0] mark_kind;

  always @* begin
    mark_kind = kind_in;
    for (int q = 0; q < 8; q++) begin
      if (next_open_new && next_pos == 3'(q) && age_in != 2'd0) begin
        mark_kind[2*q +: 2] = (age_in == 2'd1) ? KIND_FREE : KIND_MIDDLE;
      end
    end
  end

  // The stream state in front of the word in the macro output.
  logic        front_open;
  logic [10:0] front_rem;
  logic        front_edb;

  always @(posedge pclk) begin
    if (!rst_n || flush) begin
      stream_open <= 1'b0;
      stream_rem  <= '0;
      stream_edb  <= 1'b0;
    end else if (rd_en) begin
      word_mark   <= {next_open_new, next_pos, mark_kind};
      word_length <= next_length;
      stream_open <= next_open;
      stream_rem  <= next_rem;
      stream_edb  <= next_edb;
      front_open  <= stream_open;
      front_rem   <= stream_rem;
      front_edb   <= stream_edb;
    end
  end

  // PIPE_TX
  logic [1:0]  state;
  logic        open;
  logic        discard;
  logic [10:0] open_rem;
  logic        macro_valid;
  logic        read_valid;
  logic        beat_valid;
  logic        read_load;
  logic        open_next;
  logic        discard_next;
  logic [10:0] open_rem_next;

  pipe_tx u_pipe_tx (
    .pclk                (pclk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .flush               (flush),
    .rd_en               (rd_en),
    .rd_avail            (rd_avail),
    .rd_data             (rd_data),
    .rd_mark             (word_mark),
    .rd_underrun         (rd_underrun),
    .pipe_tx_data        (),
    .pipe_tx_data_valid  (),
    .pipe_tx_start_block (),
    .pipe_tx_sync_header (),
    .pipe_tx_os_req      (pipe_tx_os_req),
    .pipe_tx_os_gnt      (),
    .state               (state),
    .open                (open),
    .discard             (discard),
    .open_rem            (open_rem),
    .macro_valid         (macro_valid),
    .read_valid          (read_valid),
    .beat_valid          (beat_valid),
    .read_load           (read_load),
    .open_next           (open_next),
    .discard_next        (discard_next),
    .open_rem_next       (open_rem_next)
  );

  // STATE AT A LOAD
  // When a word moves into the read register, the word ahead of it has
  // gone, and pipe_tx then holds the stream state in front of the new word.
  // open_rem is the count of DWs still to come, 0 while an EDB is due. A
  // discarded TLP is open in the stream and closed in pipe_tx.
  logic        held_open;
  logic [10:0] held_rem;
  logic        held_discard;

  assign held_open    = read_valid ? open_next : open;
  assign held_rem     = read_valid ? open_rem_next : open_rem;
  assign held_discard = read_valid ? discard_next : discard;

  always @* begin
    if (armed && rst_n && !flush && read_load) begin
      assert (!(held_open && held_discard));
      if (held_discard) assert (front_open);
      if (held_open) assert (front_open && front_rem == held_rem && front_edb == (held_rem == 11'd0));
      if (!held_open && !held_discard) assert (!front_open);
    end
  end

endmodule
