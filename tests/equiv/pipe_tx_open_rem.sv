// pipe_tx never pads an open TLP with 0 or 1024 DWs left, for any TX FIFO word stream of whole packets.
module pipe_tx_open_rem #(
  parameter bit EDB_VISIBLE = 1  // the word after a nullified LCRC in DW 7 is seen one pclk after that word is read
) (
  input logic         rst_n,
  input logic         flush,
  input logic [1:0]   rd_avail,
  input logic [255:0] rd_data,
  input logic [19:0]  rd_mark,
  input logic [87:0]  length_in,   // STP length of a packet starting in each DW
  input logic         null_in,     // the word read now ends with a nullified LCRC in DW 7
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

  // PIPE_TX
  logic        rd_en;
  logic        rd_underrun;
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
    .rd_mark             (rd_mark),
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

  // PACKET STREAM
  // The stream rules are those of pipe_tx_stream. rd_data and rd_mark reach
  // the read register only in a cycle with read_load, so the word is drawn
  // there, against the stream state that pipe_tx holds once the word ahead
  // of it has gone. pipe_tx_stream proves that this is the stream's own
  // state. While pipe_tx discards the rest of a padded TLP, that TLP may end
  // anywhere.
  logic        before_open;
  logic [10:0] before_rem;
  logic        before_any;   // open, with the end unknown
  logic        word_ok;
  logic        word_open_new;
  logic [2:0]  word_pos;
  logic [10:0] word_length;
  logic        word_null;
  logic        word_null_known;

  always @* begin
    logic        walk_open;
    logic [10:0] walk_rem;
    logic        walk_edb;
    logic        walk_any;
    logic [1:0]  kind;
    logic [10:0] length;

    before_open = read_valid ? open_next : open;
    before_rem  = read_valid ? open_rem_next : open_rem;
    before_any  = read_valid ? discard_next : discard;

    walk_open       = before_open || before_any;
    walk_rem        = before_rem;
    walk_edb        = before_open && before_rem == 11'd0;
    walk_any        = before_any;
    word_ok         = !(before_open && before_any);
    word_open_new   = 1'b0;
    word_pos        = '0;
    word_length     = '0;
    for (int q = 0; q < 8; q++) begin
      kind   = rd_mark[2*q +: 2];
      // An open STP may carry the kind free or middle, the cycles that its
      // row waited in tx_gen, since the DW field names it.
      if (rd_mark[19] && rd_mark[18:16] == 3'(q) && kind != KIND_LAST) kind = KIND_START;
      length = length_in[11*q +: 11];
      if (walk_any) begin
        if (kind == KIND_LAST) begin
          walk_open = 1'b0;
          walk_any  = 1'b0;
        end else if (kind != KIND_MIDDLE) begin
          word_ok = 1'b0;
        end
      end else if (walk_edb) begin
        if (kind != KIND_LAST) word_ok = 1'b0;
        walk_open = 1'b0;
        walk_edb  = 1'b0;
      end else if (walk_open && walk_rem > 11'd1) begin
        if (kind != KIND_MIDDLE) word_ok = 1'b0;
        walk_rem = walk_rem - 11'd1;
      end else if (walk_open) begin
        if (kind == KIND_LAST) begin
          walk_open = 1'b0;
        end else if (kind == KIND_MIDDLE) begin
          walk_edb = 1'b1;
        end else begin
          word_ok = 1'b0;
        end
        walk_rem = '0;
      end else if (kind == KIND_START) begin
        if (length < 11'd2 || length > 11'd1031) word_ok = 1'b0;
        walk_open     = 1'b1;
        walk_rem      = length - 11'd1;
        word_open_new = 1'b1;
        word_pos      = 3'(q);
        word_length   = length;
      end else if (kind != KIND_FREE) begin
        word_ok = 1'b0;
      end
      if (kind == KIND_LAST) word_open_new = 1'b0;
    end
    word_null       = walk_edb;
    word_null_known = !walk_any;
  end

  // NULLIFIED LCRC IN DW 7
  // The kind of the word is fixed when it is read, and checked against the
  // stream when it is loaded.
  logic macro_null;
  logic read_null = 1'b0;   // the last read took such a word

  always @(posedge pclk) begin
    read_null <= 1'b0;
    if (rd_en) begin
      macro_null <= null_in;
      read_null  <= null_in;
    end
  end

  // WORD AT LOAD
  // A word with an open STP carries its length in the STP DW.
  always @* begin
    if (armed && rst_n && !flush && read_load) begin
      assume (word_ok);
      assume (rd_mark[19] == word_open_new);
      if (word_open_new) begin
        assume (rd_mark[18:16] == word_pos);
        for (int q = 0; q < 8; q++) begin
          if (word_pos == 3'(q)) assume (rd_data[32*q + 4 +: 11] == word_length);
        end
      end
      if (word_null_known) assume (word_null == macro_null);
    end
  end

  // FIFO FILL FLAGS
  // A word stays visible until it is read. This and the visibility of the
  // word after a nullified LCRC are proved on tx_fifo by tx_fifo_edb_visible.
  logic avail_last = 1'b0;
  logic read_last  = 1'b0;
  logic quiet_last = 1'b0;  // no reset or flush in the last cycle

  always @(posedge pclk) begin
    avail_last <= rd_avail[0];
    read_last  <= rd_en;
    quiet_last <= rst_n && !flush;
  end

  always @* begin
    if (rd_avail[1]) assume (rd_avail[0]);
    if (quiet_last && rst_n && !flush && avail_last && !read_last) assume (rd_avail[0]);
    if (EDB_VISIBLE && quiet_last && rst_n && !flush && read_null) assume (rd_avail[0]);
  end

  // UNDERRUN BRANCH
  // The mutant differs from the design only here with open_rem at 0 or 1024.
  always @* if (armed && state == 2'd0 && beat_valid && open && !read_valid) assert (!open_rem[10] && open_rem != 11'd0);

endmodule
