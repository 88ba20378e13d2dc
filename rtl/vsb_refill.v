// Refill of the replay region from the frame buffer chosen for replay.
module vsb_refill #(
  parameter STAGE_BANKS = 10
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // FRAME MANAGER
  input  wire         fm_play,
  input  wire         fm_play_fill,
  input  wire [1:0]   fm_play_buf,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] fm_play_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          fm_play_done,

  // REPLAY FIFO
  input  wire         wr_open,

  // AXI MANAGER
  output reg          ar_valid,
  input  wire         ar_ready,
  output reg  [39:9]  ar_addr,
  output reg  [3:0]   ar_len,
  input  wire         r_valid,
  output wire         r_ready,
  input  wire [255:0] r_data,
  input  wire         r_last,

  // CROSSBAR
  output reg  [STAGE_BANKS-1:0] rf_req,
  output reg  [7:0]   rf_row,
  output reg  [127:0] rf_wdata,
  input  wire         rf_gnt,

  // REPLAY REGION COUNTS
  output reg          replay_put,
  input  wire         replay_free
);

  localparam [5:0] REGION_WORDS = 4 * STAGE_BANKS;

  // FRAME
  reg         active;
  reg  [9:0]  width_words;
  reg  [12:0] height;
  reg  [12:0] lines_issued;
  reg  [9:0]  line_left;
  reg  [1:0]  outstanding;
  reg  [1:0]  discard;       // bursts in flight whose beats are dropped
  reg  [5:0]  reserved;      // replay region words promised to bursts

  // A frame is abandoned when a new one is chosen before it is read, or when
  // the replay FIFO closes. Bursts already issued cannot be recalled, so
  // their beats are counted out and dropped.
  wire abandon = active & (fm_play | ~wr_open);
  wire flush   = fm_play | abandon;

  reg [27:0] play_base;

  always @* begin
    case (fm_play_buf)
      2'd0:    play_base = fm_play_hdr[123:96];
      2'd1:    play_base = fm_play_hdr[151:124];
      default: play_base = fm_play_hdr[179:152];
    endcase
  end

  wire [39:9] line_addr;
  wire        addr_ready;
  wire        issue;
  wire        line_done = issue & (line_left <= 10'd16);

  vsb_burst_addr u_addr (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (fm_play),
    .base       (play_base),
    .stride     (fm_play_hdr[66:55]),
    .step_burst (issue & ~line_done),
    .step_line  (line_done),
    .addr       (line_addr),
    .ready      (addr_ready)
  );

  // READ BURSTS
  wire [4:0] burst_beats = (line_left >= 10'd16) ? 5'd16 : line_left[4:0];
  wire [5:0] burst_words = {burst_beats, 1'b0};
  wire [6:0] promised    = {1'b0, reserved} + {1'b0, burst_words};
  wire       room        = (promised <= {1'b0, REGION_WORDS});

  // The region count takes the request before the flush term, which only
  // selects its clear, to keep the wide wr_open fanout off the adder.
  wire issue_ready = active & ~ar_valid & (lines_issued != height) &
                     (outstanding != 2'd2) & addr_ready & room;

  assign issue = issue_ready & ~flush;

  wire pop       = r_valid & r_ready;
  wire pop_last  = pop & r_last;
  wire accepted  = ar_valid & ar_ready;
  wire complete  = active & (lines_issued == height) & ~ar_valid & (outstanding == 2'd0);

  wire [1:0] outstanding_next = outstanding + {1'b0, accepted} - {1'b0, pop_last};

  always @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      ar_valid     <= 1'b0;
      width_words  <= 10'd0;
      height       <= 13'd0;
      lines_issued <= 13'd0;
      line_left    <= 10'd0;
      outstanding  <= 2'd0;
      discard      <= 2'd0;
      reserved     <= 6'd0;
      fm_play_done <= 1'b0;
    end else begin
      fm_play_done <= complete | abandon;
      outstanding  <= outstanding_next;

      if (abandon)
        discard <= outstanding_next;
      else if (pop_last & (discard != 2'd0))
        discard <= discard - 2'd1;

      if (accepted | flush)
        ar_valid <= 1'b0;
      if (issue)
        ar_valid <= 1'b1;

      if (flush)
        reserved <= 6'd0;
      else
        reserved <= reserved + (issue_ready ? burst_words : 6'd0) - {5'd0, replay_free};

      if (fm_play) begin
        active       <= 1'b1;
        width_words  <= fm_play_hdr[41:32];
        height       <= (fm_play_fill | (fm_play_hdr[41:32] == 10'd0)) ? 13'd0 : fm_play_hdr[54:42];
        lines_issued <= 13'd0;
        line_left    <= fm_play_hdr[41:32];
      end else if (complete | abandon) begin
        active <= 1'b0;
      end else if (issue) begin
        if (line_done) begin
          lines_issued <= lines_issued + 13'd1;
          line_left    <= width_words;
        end else begin
          line_left    <= line_left - 10'd16;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      ar_addr <= line_addr;
      ar_len  <= burst_beats[3:0] - 4'd1;
    end
  end

  // REPLAY REGION WRITES
  // Each beat is written as two words in consecutive grants and popped with
  // its second word.
  reg upper_half;

  wire discarding = (discard != 2'd0);
  wire advance    = ~(|rf_req) | rf_gnt;
  wire load_low   = ~flush & advance & ~upper_half & r_valid & ~discarding;
  wire load_high  = ~flush & advance & upper_half;
  wire write_now  = rf_gnt;

  reg  [STAGE_BANKS-1:0] bank_at;

  wire [STAGE_BANKS-1:0] first_bank = {{(STAGE_BANKS-1){1'b0}}, 1'b1};
  wire [STAGE_BANKS-1:0] bank_next  = write_now ? {bank_at[STAGE_BANKS-2:0], bank_at[STAGE_BANKS-1]} : bank_at;

  assign r_ready = load_high | (~flush & discarding & ~upper_half);

  always @(posedge clk) begin
    if (!rst_n) begin
      rf_req     <= {STAGE_BANKS{1'b0}};
      bank_at    <= first_bank;
      rf_row     <= 8'd252;
      upper_half <= 1'b0;
      replay_put <= 1'b0;
    end else begin
      replay_put <= write_now & ~flush;

      if (flush) begin
        rf_req     <= {STAGE_BANKS{1'b0}};
        upper_half <= 1'b0;
      end else begin
        if (advance)
          rf_req <= (load_low | load_high) ? bank_next : {STAGE_BANKS{1'b0}};
        if (load_low)
          upper_half <= 1'b1;
        else if (load_high)
          upper_half <= 1'b0;
      end

      if (fm_play) begin
        bank_at <= first_bank;
        rf_row  <= 8'd252;
      end else begin
        bank_at <= bank_next;
        if (write_now & bank_at[STAGE_BANKS-1])
          rf_row <= (rf_row == 8'd255) ? 8'd252 : rf_row + 8'd1;
      end
    end
  end

  wire data_clk;

  vsb_clk_gate u_data_gate (
    .clk     (clk),
    .en      (load_low | load_high),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    rf_wdata <= upper_half ? r_data[255:128] : r_data[127:0];
  end

endmodule
