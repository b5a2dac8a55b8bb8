// Transmit FIFO from clk_core to pclk, 32 words of 276 bits in six register files.
module tx_fifo (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         scan_en,
  input  logic         dl_inactive,

  // WRITE SIDE, CLK_CORE
  input  logic         mx_valid,
  input  logic [255:0] mx_data,
  input  logic [19:0]  mx_mark,
  output logic         fifo_room,
  output logic         fifo_low,
  output logic         fifo_short,     // at most eight words
  output logic         ev_tx_underrun,

  // READ SIDE, PCLK
  input  logic         rd_en,
  output logic [1:0]   rd_avail,       // at least one word, at least two words
  output logic [255:0] rd_data,
  output logic [19:0]  rd_mark,
  input  logic         rd_underrun,
  output logic         rd_flush
);

  localparam int ROOM = 7;  // words in flight behind fifo_room, one of them a replay split

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // FLUSH HANDSHAKE
  // Inactive blocks writes and raises the flush request, and the read side
  // empties the FIFO while its copy of the request is high. The request
  // falls once Inactive has ended and the acknowledge is high, and writes
  // open when the acknowledge has fallen again. The request rises only with
  // the acknowledge low, so that an Inactive that starts while an earlier
  // acknowledge is still high gets a round of its own. A short dip out of
  // Inactive during a pclk stop ended the older level handshake early.
  logic flush_req;
  logic flush_ack;
  logic flush_seen;  // acknowledged since the last Inactive cycle
  logic flushing;
  logic flush_end;

  assign flush_end = flush_seen && !flush_ack && !dl_inactive;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_req  <= 1'b1;
      flush_seen <= 1'b0;
      flushing   <= 1'b1;
    end else begin
      if (flush_req) begin
        flush_req <= dl_inactive || !flush_ack;
      end else begin
        flush_req <= (dl_inactive || (flushing && !flush_seen)) && !flush_ack;
      end
      flush_seen <= flushing && !flush_end && !dl_inactive && (flush_seen || (flush_req && flush_ack));
      flushing   <= dl_inactive || (flushing && !flush_end);
    end
  end

  sync_bit #(.WIDTH(1)) u_flush_sync (
    .clk (pclk),
    .d   (flush_req),
    .q   (rd_flush)
  );

  sync_bit #(.WIDTH(1)) u_flush_ack_sync (
    .clk (clk_core),
    .d   (rd_flush),
    .q   (flush_ack)
  );

  // WRITE REGISTER
  // The write pointer moves when a word enters this register, one cycle
  // before the macro write. The pointer needs two pclk edges to reach the
  // reader, so the word is in the macro well before it can be read.
  logic [275:0] wr_word;
  logic [4:0]   wr_addr;
  logic         wr_valid;
  logic [5:0]   wr_count;
  logic [5:0]   wr_gray;
  logic         wr_gclk;
  logic [5:0]   rd_gray_sync;
  logic [5:0]   used;
  logic [5:0]   rd_count;
  logic [5:0]   rd_gray;
  logic [5:0]   rd_gray_next;  // Gray code of rd_count + 1
  logic [5:0]   wr_gray_sync;
  logic         wr_take;

  assign wr_take = mx_valid && !flushing;

  clk_gate u_wr_gate (
    .clk     (clk_core),
    .en      (wr_take),
    .test_en (scan_en),
    .gclk    (wr_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    wr_word <= {mx_mark, mx_data};
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wr_valid  <= 1'b0;
      wr_addr   <= '0;
      wr_count  <= '0;
      wr_gray   <= '0;
      fifo_room <= 1'b0;
      fifo_low  <= 1'b1;
      fifo_short <= 1'b1;
    end else begin
      wr_valid <= wr_take;
      if (wr_take) begin
        wr_addr  <= wr_count[4:0];
        wr_count <= wr_count + 6'd1;
        wr_gray  <= to_gray(wr_count + 6'd1);
      end
      fifo_room <= (used <= 6'(32 - ROOM)) && !flushing && !dl_inactive;
      fifo_low  <= (used <= 6'd1);
      fifo_short <= (used <= 6'd8);
    end
  end

  sync_bit #(.WIDTH(6)) u_rd_ptr_sync (
    .clk (clk_core),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign used = wr_count - from_gray(rd_gray_sync);

  // REGISTER FILES
  logic [4:0]   rd_addr;
  logic [275:0] rf_out;

  for (genvar m = 0; m < 6; m++) begin : g_rf
    rf_32x46 u_rf (
      .wclk  (clk_core),
      .wen   (wr_valid),
      .waddr (wr_addr),
      .wdata (wr_word[46*m +: 46]),
      .rclk  (pclk),
      .ren   (rd_en),
      .raddr (rd_addr),
      .rdata (rf_out[46*m +: 46])
    );
  end

  assign rd_data = rf_out[255:0];
  assign rd_mark = rf_out[275:256];

  // READ SIDE
  sync_bit #(.WIDTH(6)) u_wr_ptr_sync (
    .clk (pclk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_addr = rd_count[4:0];

  // FILL FLAGS
  // The reader only asks for one and for two words, so the synchronized
  // pointer is compared in Gray code against rd_count and rd_count + 1. This
  // keeps the Gray decode and the subtraction out of the paths to the PIPE
  // port registers.
  assign rd_avail[0] = wr_gray_sync != rd_gray;
  assign rd_avail[1] = rd_avail[0] && (wr_gray_sync != rd_gray_next);

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      rd_count     <= '0;
      rd_gray      <= '0;
      rd_gray_next <= to_gray(6'd1);
    end else if (rd_flush) begin
      rd_count     <= from_gray(wr_gray_sync);
      rd_gray      <= wr_gray_sync;
      rd_gray_next <= to_gray(from_gray(wr_gray_sync) + 6'd1);
    end else if (rd_en) begin
      rd_count     <= rd_count + 6'd1;
      rd_gray      <= rd_gray_next;
      rd_gray_next <= to_gray(rd_count + 6'd2);
    end
  end

  // UNDERRUN EVENT TO CLK_CORE
  logic underrun_toggle;
  logic underrun_sync;
  logic underrun_seen;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      underrun_toggle <= 1'b0;
    end else if (rd_underrun) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

  sync_bit #(.WIDTH(1)) u_underrun_sync (
    .clk (clk_core),
    .d   (underrun_toggle),
    .q   (underrun_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      underrun_seen  <= underrun_sync;
      ev_tx_underrun <= 1'b0;
    end else begin
      underrun_seen  <= underrun_sync;
      ev_tx_underrun <= underrun_sync != underrun_seen;
    end
  end

endmodule
