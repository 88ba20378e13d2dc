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
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] fm_play_hdr,
  /* verilator lint_on UNUSEDSIGNAL */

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
  reg  [10:0] send_words;   // stream words of a line, ceil(width_px / 4)
  reg  [10:0] ring_words;   // region words of a line, two a DRAM beat
  reg  [12:0] height;
  reg  [12:0] line_count;
  reg  [10:0] word_index;
  reg  [5:0]  avail;
  reg         read_live;
  reg         read_first;

  wire flush      = fm_play | ~wr_open;
  wire space      = (wr_free > FIFO_MARGIN);
  wire streaming  = active & ~header_pending & (line_count != height) & (avail != 6'd0);
  wire word_sent  = (word_index < send_words);
  wire requesting = |rr_req;
  wire can_read   = ~flush & streaming & ~requesting & word_sent & space;
  wire skip_now   = ~flush & streaming & ~requesting & ~word_sent;
  wire read_now   = rr_gnt;
  wire consume    = read_now | skip_now;
  wire line_end   = (word_index == ring_words - 11'd1);
  wire send_header = ~flush & active & header_pending & space;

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
      send_words     <= 11'd0;
      ring_words     <= 11'd0;
      height         <= 13'd0;
      line_count     <= 13'd0;
      word_index     <= 11'd0;
      avail          <= 6'd0;
      rr_req         <= {STAGE_BANKS{1'b0}};
      bank_at        <= first_bank;
      rr_row         <= 8'd252;
      read_live      <= 1'b0;
      read_first     <= 1'b0;
      replay_free    <= 1'b0;
    end else begin
      read_live   <= read_now & ~flush;
      read_first  <= (word_index == 11'd0);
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
        send_words     <= play_quads[12:2];
        ring_words     <= {fm_play_hdr[41:32], 1'b0};
        height         <= (fm_play_fill | (fm_play_hdr[41:32] == 10'd0)) ? 13'd0 : fm_play_hdr[54:42];
        line_count     <= 13'd0;
        word_index     <= 11'd0;
        bank_at        <= first_bank;
        rr_row         <= 8'd252;
      end else if (!wr_open) begin
        active <= 1'b0;
      end else begin
        if (send_header)
          header_pending <= 1'b0;
        if (active & ~header_pending & (line_count == height))
          active <= 1'b0;
        if (consume) begin
          if (line_end) begin
            word_index <= 11'd0;
            line_count <= line_count + 13'd1;
          end else begin
            word_index <= word_index + 11'd1;
          end
          bank_at <= {bank_at[STAGE_BANKS-2:0], bank_at[STAGE_BANKS-1]};
          if (bank_at[STAGE_BANKS-1])
            rr_row <= (rr_row == 8'd255) ? 8'd252 : rr_row + 8'd1;
        end
      end
    end
  end

  // STREAM HEADER
  // Built when the frame is chosen, in the layout the pixel output reads.
  reg [104:0] header_word;
  wire        header_clk;

  vsb_clk_gate u_header_gate (
    .clk     (clk),
    .en      (fm_play),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always @(posedge header_clk) begin
    header_word <= {fm_play_hdr[251:240],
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
    if (write_data)
      wr_data <= {rr_rdata[127:32], (read_first ? TYPE_LINE_START : TYPE_LINE_MORE), rr_rdata[29:0]};
    else
      wr_data <= {23'd0, header_word};
  end

endmodule
