// Replay FIFO of 64 stream words from the replay reader on core_clk to the pixel output on emu_clk.
module vsb_replay_fifo (
  input  wire         scan_en,

  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire         wr_xrst,
  input  wire         wr_en,
  input  wire [127:0] wr_data,
  output wire [6:0]   wr_free,
  output wire         wr_open,

  input  wire         rd_clk,
  input  wire         rd_rst_n,
  input  wire         rd_xrst,
  output wire         rd_valid,
  output wire [127:0] rd_data,
  input  wire         rd_ready,
  output wire         rd_open
);

  // CROSSING GATES
  wire wr_clear;
  wire wr_request;
  wire wr_answer;
  wire rd_clear;
  wire rd_request;
  wire rd_answer;

  vsb_crossing_gate u_wr_gate (
    .clk          (wr_clk),
    .own_reset    (~wr_rst_n),
    .far_reset    (wr_xrst),
    .peer_request (rd_request),
    .peer_answer  (rd_answer),
    .clear        (wr_clear),
    .request      (wr_request),
    .answer       (wr_answer),
    .open         (wr_open)
  );

  vsb_crossing_gate u_rd_gate (
    .clk          (rd_clk),
    .own_reset    (~rd_rst_n),
    .far_reset    (rd_xrst),
    .peer_request (wr_request),
    .peer_answer  (wr_answer),
    .clear        (rd_clear),
    .request      (rd_request),
    .answer       (rd_answer),
    .open         (rd_open)
  );

  // WRITE SIDE
  reg  [6:0] wr_ptr;
  reg  [6:0] wr_ptr_gray;
  reg  [6:0] rd_ptr_gray;
  reg  [6:0] rd_ptr_seen;
  reg  [6:0] free_q;
  wire [6:0] rd_ptr_gray_sync;
  wire [6:0] wr_ptr_next = wr_ptr + 7'd1;

  vsb_sync #(.WIDTH(7)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_ptr_gray),
    .q   (rd_ptr_gray_sync)
  );

  // Gray to binary
  wire [6:0] rd_ptr_sync_bin;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_gray
      assign rd_ptr_sync_bin[bit_index] = ^rd_ptr_gray_sync[6:bit_index];
    end
  endgenerate

  always @(posedge wr_clk) begin
    rd_ptr_seen <= rd_ptr_sync_bin;
  end

  wire wr_push = wr_en & wr_open & (free_q != 7'd0);

  // Free entries after this cycle's push, against a read pointer that lags,
  // so the count is never above the truth.
  wire [6:0] free_hold = rd_ptr_seen + 7'd64 - wr_ptr;
  wire [6:0] free_push = rd_ptr_seen + 7'd63 - wr_ptr;

  always @(posedge wr_clk) begin
    if (wr_clear | ~wr_open)
      free_q <= 7'd0;
    else
      free_q <= wr_push ? free_push : free_hold;
  end

  assign wr_free = free_q;

  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr      <= 7'd0;
      wr_ptr_gray <= 7'd0;
    end else if (wr_push) begin
      wr_ptr      <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[6:1]};
    end
  end

  // READ SIDE
  reg  [6:0] rd_ptr;
  wire [6:0] wr_ptr_gray_sync;
  wire [6:0] rd_ptr_next = rd_ptr + 7'd1;

  vsb_sync #(.WIDTH(7)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_ptr_gray),
    .q   (wr_ptr_gray_sync)
  );

  wire ram_empty = (rd_ptr_gray == wr_ptr_gray_sync);

  // Two output registers in front of the pixel output, which takes at most
  // one word every four cycles. A read is issued only while both would
  // still have room without a pop.
  reg  head_valid;
  reg  next_valid;
  reg  arriving;
  wire pop   = head_valid & rd_ready;
  wire issue = rd_open & ~ram_empty & ~next_valid & ~(head_valid & arriving);

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr      <= 7'd0;
      rd_ptr_gray <= 7'd0;
    end else if (issue) begin
      rd_ptr      <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[6:1]};
    end
  end

  always @(posedge rd_clk) begin
    if (rd_clear)
      arriving <= 1'b0;
    else
      arriving <= issue;
  end

  // MACRO LANES
  wire [127:0] ram_data;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      vsb_sram_rf64x64 u_sram (
        .wr_clk  (wr_clk),
        .wr_en   (wr_push),
        .wr_addr (wr_ptr[5:0]),
        .wr_data (wr_data[64*lane +: 64]),
        .rd_clk  (rd_clk),
        .rd_en   (issue),
        .rd_addr (rd_ptr[5:0]),
        .rd_data (ram_data[64*lane +: 64])
      );
    end
  endgenerate

  // OUTPUT REGISTERS
  wire [1:0] count_next = {1'b0, head_valid} + {1'b0, next_valid} + {1'b0, arriving} - {1'b0, pop};
  wire load_head = (arriving & ~head_valid) | (pop & (next_valid | arriving));
  wire load_next = arriving & ((~pop & head_valid & ~next_valid) | (pop & next_valid));

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
      next_valid <= (count_next == 2'd2);
    end
  end

  wire         head_clk;
  wire         next_clk;
  reg  [127:0] head_data;
  reg  [127:0] next_data;

  vsb_clk_gate u_head_gate (
    .clk     (rd_clk),
    .en      (load_head),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  vsb_clk_gate u_next_gate (
    .clk     (rd_clk),
    .en      (load_next),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always @(posedge head_clk) begin
    head_data <= (pop & next_valid) ? next_data : ram_data;
  end

  always @(posedge next_clk) begin
    next_data <= ram_data;
  end

  assign rd_valid = head_valid;
  assign rd_data  = head_data;

endmodule
