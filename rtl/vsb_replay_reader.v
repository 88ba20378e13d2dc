// Replay reader from the replay region into the replay FIFO.
module vsb_replay_reader #(
  parameter STAGE_BANKS = 10
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // FRAME MANAGER
  input  wire         fm_play,
  input  wire         fm_play_fill,
  input  wire [3:0]   fm_play_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] fm_play_hdr,
  /* verilator lint_on UNUSEDSIGNAL */

  // EMULATED SIDE
  input  wire         emu_boundary,
  input  wire [12:0]  emu_lines,     // Gray count of active line starts

  // REPLAY FIFO
  output reg          wr_en,
  output reg  [127:0] wr_data,
  input  wire [6:0]   wr_free,
  input  wire         wr_open,

  // CROSSBAR
  output reg  [STAGE_BANKS-1:0] rr_req,
  output reg  [7:0]   rr_row,
  input  wire         rr_gnt,
  input  wire         rr_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] rr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // REPLAY REGION COUNTS
  input  wire         replay_put,
  output reg          replay_free
);

  localparam [1:0] TYPE_LINE_START = 2'b01;
  localparam [1:0] TYPE_LINE_MORE  = 2'b00;
  localparam [1:0] TYPE_HEADER     = 2'b10;

  // Words that may still be on their way into the FIFO when a read is
  // issued: the read itself, the output register and the FIFO's count lag.
  localparam [6:0] FIFO_MARGIN = 7'd4;

  // FRAME
  reg         active;
  reg         header_pending;
  reg  [10:0] send_last;    // last stream word of a line, ceil(width_px / 4) - 1
  reg  [10:0] ring_last;    // last region word of a line, two a DRAM beat
  reg         word_sent;    // word_index still within the stream words
  reg  [12:0] height;
  reg  [12:0] line_count;
  reg  [10:0] word_index;
  reg  [5:0]  avail;
  reg         read_live;
  reg         read_first;
  reg  [5:0]  read_number;
  reg         stale;        // a boundary has passed since the frame was chosen
  reg         line_head;    // word_index is 0
  reg         line_skip;    // the words of this line are skipped
  reg         late_q;       // the emulated frame has started this line
  reg         late_ready;   // late_q was formed on this line's number

  // A line whose start word is not yet written when the emulated frame has
  // started it will be sent as fill, so its words are skipped here at one a
  // core cycle. Once its start word is written a line is sent whole.
  wire flush       = fm_play | ~wr_open;
  wire space       = (wr_free > FIFO_MARGIN);
  wire streaming   = active & ~header_pending & (line_count != height) & (avail != 6'd0);
  wire requesting  = |rr_req;
  wire skip_word   = stale | ~word_sent | (line_head ? late_q : line_skip);
  wire may_consume = ~flush & streaming & ~requesting & ~(line_head & ~late_ready);
  wire can_read    = may_consume & ~skip_word & space;
  wire skip_now    = may_consume & skip_word;
  wire read_now    = rr_gnt;
  wire consume     = read_now | skip_now;
  wire line_end    = (word_index == ring_last);
  wire send_end    = (word_index == send_last);
  wire send_header = ~flush & active & header_pending & ~stale & space;
  wire drop_header = ~flush & active & header_pending & stale;

  reg  [STAGE_BANKS-1:0] bank_at;

  wire [STAGE_BANKS-1:0] first_bank = {{(STAGE_BANKS-1){1'b0}}, 1'b1};

  wire [12:0] play_width = fm_play_hdr[21:9];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] play_quads = play_width + 13'd3;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      header_pending <= 1'b0;
      send_last      <= 11'd0;
      ring_last      <= 11'd0;
      word_sent      <= 1'b0;
      height         <= 13'd0;
      line_count     <= 13'd0;
      word_index     <= 11'd0;
      avail          <= 6'd0;
      rr_req         <= {STAGE_BANKS{1'b0}};
      bank_at        <= first_bank;
      rr_row         <= 8'd252;
      read_live      <= 1'b0;
      read_first     <= 1'b0;
      read_number    <= 6'd0;
      line_head      <= 1'b0;
      line_skip      <= 1'b0;
      replay_free    <= 1'b0;
    end else begin
      read_live   <= read_now & ~flush;
      read_first  <= (word_index == 11'd0);
      read_number <= line_count[5:0];
      replay_free <= consume & ~flush;

      if (flush) begin
        avail  <= 6'd0;
        rr_req <= {STAGE_BANKS{1'b0}};
      end else begin
        avail <= avail + {5'd0, replay_put} - {5'd0, consume};
        if (read_now)
          rr_req <= {STAGE_BANKS{1'b0}};
        else if (can_read)
          rr_req <= bank_at;
      end

      if (fm_play) begin
        active         <= wr_open;
        header_pending <= 1'b1;
        send_last      <= play_quads[12:2] - 11'd1;
        ring_last      <= {fm_play_hdr[41:32], 1'b1} - 11'd2;
        word_sent      <= (play_quads[12:2] != 11'd0);
        height         <= (fm_play_fill | (fm_play_hdr[41:32] == 10'd0)) ? 13'd0 : fm_play_hdr[54:42];
        line_count     <= 13'd0;
        word_index     <= 11'd0;
        line_head      <= 1'b1;
        bank_at        <= first_bank;
        rr_row         <= 8'd252;
      end else if (!wr_open) begin
        active <= 1'b0;
      end else begin
        if (send_header | drop_header)
          header_pending <= 1'b0;
        if (active & ~header_pending & (line_count == height))
          active <= 1'b0;
        if (consume) begin
          line_head <= line_end;
          if (line_head)
            line_skip <= skip_now;
          if (line_end) begin
            word_index <= 11'd0;
            word_sent  <= (send_last != 11'h7ff);
            line_count <= line_count + 13'd1;
          end else begin
            word_index <= word_index + 11'd1;
            if (send_end)
              word_sent <= 1'b0;
          end
          bank_at <= {bank_at[STAGE_BANKS-2:0], bank_at[STAGE_BANKS-1]};
          if (bank_at[STAGE_BANKS-1])
            rr_row <= (rr_row == 8'd255) ? 8'd252 : rr_row + 8'd1;
        end
      end
    end
  end

  // EMULATED LINE POSITION
  // Lines of the frame after the newest boundary that the pixel output has
  // started. The count lags the emu side, so a line counted here has surely
  // started there. It is held at zero in the cycle after a boundary, while
  // the base is loaded.
  wire [12:0] emu_lines_binary;
  reg  [12:0] emu_lines_now;
  reg  [12:0] line_base;
  reg  [12:0] lines_started;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : g_gray
      assign emu_lines_binary[bit_index] = ^emu_lines[12:bit_index];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      emu_lines_now <= 13'd0;
      line_base     <= 13'd0;
      lines_started <= 13'd0;
      stale         <= 1'b0;
      late_q        <= 1'b0;
      late_ready    <= 1'b0;
    end else begin
      emu_lines_now <= emu_lines_binary;
      if (emu_boundary) begin
        line_base     <= emu_lines_now;
        lines_started <= 13'd0;
      end else begin
        lines_started <= emu_lines_now - line_base;
      end

      if (fm_play)
        stale <= emu_boundary;
      else if (emu_boundary)
        stale <= 1'b1;

      late_q     <= (lines_started > line_count);
      late_ready <= ~fm_play & ~(consume & line_end);
    end
  end

  // STREAM HEADER
  // Built when the frame is chosen, in the layout the pixel output reads.
  reg [108:0] header_word;
  wire        header_clk;

  vsb_clk_gate u_header_gate (
    .clk     (clk),
    .en      (fm_play),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always @(posedge header_clk) begin
    header_word <= {fm_play_tag,
                    fm_play_hdr[251:240],
                    fm_play_hdr[239:228],
                    fm_play_hdr[227:216],
                    fm_play_hdr[215:204],
                    fm_play_hdr[203:192],
                    fm_play_hdr[54:42],
                    TYPE_HEADER,
                    fm_play_hdr[191:180],
                    play_width,
                    fm_play_fill,
                    fm_play_hdr[3:0]};
  end

  // FIFO WRITE
  wire write_data = read_live & rr_rvalid;
  wire out_clk;

  always @(posedge clk) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= send_header | write_data;
  end

  vsb_clk_gate u_out_gate (
    .clk     (clk),
    .en      (send_header | write_data),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    if (write_data & read_first)
      wr_data <= {read_number[5:4], rr_rdata[125:96], read_number[3:2], rr_rdata[93:64],
                  read_number[1:0], rr_rdata[61:32], TYPE_LINE_START, rr_rdata[29:0]};
    else if (write_data)
      wr_data <= {rr_rdata[127:32], TYPE_LINE_MORE, rr_rdata[29:0]};
    else
      wr_data <= {19'd0, header_word};
  end

endmodule
