// Drain from the staging ring into AXI write bursts.
module vsb_drain #(
  parameter STAGE_BANKS = 10
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // CROSSBAR
  output reg  [STAGE_BANKS-1:0] dr_req,
  output reg  [7:0]   dr_row,
  input  wire         dr_gnt,
  input  wire         dr_rvalid,
  input  wire [127:0] dr_rdata,

  // RING COUNTS
  input  wire         ring_put,
  input  wire         ring_record,
  output reg          ring_free,

  // AXI MANAGER
  output reg          aw_valid,
  input  wire         aw_ready,
  output reg  [39:9]  aw_addr,
  output reg  [3:0]   aw_len,
  output wire         w_valid,
  input  wire         w_ready,
  output wire [255:0] w_data,
  output wire         w_pad,
  output wire         w_last,
  input  wire         b_done,

  // FRAME MANAGER
  output reg          fm_commit,
  output reg  [1:0]   fm_commit_buf,
  output reg          fm_frame_end,
  output reg  [1:0]   fm_end_buf
);

  localparam [1:0] ST_IDLE  = 2'd0;
  localparam [1:0] ST_GAP   = 2'd1;
  localparam [1:0] ST_BURST = 2'd2;
  localparam [1:0] ST_END   = 2'd3;

  localparam [1:0] TYPE_START = 2'b10;

  localparam [3:0] MAX_BURSTS = 4'd8;

  reg  [1:0] state;

  // ENTRY BUFFER
  // Two entries of two ring words each. A slot is claimed when its first
  // word is granted and freed when its entry is popped.
  reg  [1:0]   slot_busy;
  reg  [1:0]   low_ok;
  reg  [1:0]   high_ok;
  reg          head_slot;
  reg  [127:0] low0;
  reg  [127:0] high0;
  reg  [127:0] low1;
  reg  [127:0] high1;

  wire [127:0] head_low   = head_slot ? low1 : low0;
  wire [127:0] head_high  = head_slot ? high1 : high0;
  wire         head_known = low_ok[head_slot];
  wire         head_ready = head_known & high_ok[head_slot];
  wire         head_record = head_low[31];
  wire         head_start  = (head_low[31:30] == TYPE_START);

  wire pop;

  // READ ENGINE
  reg        fetch_slot;
  reg        fetch_upper;
  reg        return_slot;
  reg        return_upper;
  reg [11:0] unread;
  reg        unread_one;
  reg        unread_two;

  reg  [STAGE_BANKS-1:0] bank_at;

  wire grant_now   = dr_gnt;
  wire advance     = ~(|dr_req) | dr_gnt;
  wire [STAGE_BANKS-1:0] bank_next = grant_now ? {bank_at[STAGE_BANKS-2:0], bank_at[STAGE_BANKS-1]} : bank_at;
  wire next_slot   = (grant_now & fetch_upper) ? ~fetch_slot : fetch_slot;
  wire next_upper  = grant_now ? ~fetch_upper : fetch_upper;
  wire word_ahead  = unread_two | ring_put | (unread_one & ~grant_now);
  wire slot_open   = ~slot_busy[next_slot] | (pop & (head_slot == next_slot));
  wire fetch_next  = word_ahead & (next_upper | slot_open);

  wire [11:0] unread_next = unread + {11'd0, ring_put} - {11'd0, grant_now};

  always @(posedge clk) begin
    if (!rst_n) begin
      dr_req       <= {STAGE_BANKS{1'b0}};
      bank_at      <= {{(STAGE_BANKS-1){1'b0}}, 1'b1};
      dr_row       <= 8'd0;
      fetch_slot   <= 1'b0;
      fetch_upper  <= 1'b0;
      return_slot  <= 1'b0;
      return_upper <= 1'b0;
      unread       <= 12'd0;
      unread_one   <= 1'b0;
      unread_two   <= 1'b0;
      ring_free    <= 1'b0;
    end else begin
      unread     <= unread_next;
      unread_one <= (unread_next != 12'd0);
      unread_two <= (unread_next[11:1] != 11'd0);
      ring_free  <= grant_now;

      if (advance)
        dr_req <= fetch_next ? bank_next : {STAGE_BANKS{1'b0}};
      bank_at <= bank_next;

      if (grant_now) begin
        fetch_slot   <= next_slot;
        fetch_upper  <= next_upper;
        return_slot  <= fetch_slot;
        return_upper <= fetch_upper;
        if (bank_at[STAGE_BANKS-1])
          dr_row <= (dr_row == 8'd251) ? 8'd0 : dr_row + 8'd1;
      end
    end
  end

  // Slot state
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      low_ok    <= 2'b00;
      high_ok   <= 2'b00;
      head_slot <= 1'b0;
    end else begin
      if (pop) begin
        slot_busy[head_slot] <= 1'b0;
        low_ok[head_slot]    <= 1'b0;
        high_ok[head_slot]   <= 1'b0;
        head_slot            <= ~head_slot;
      end
      if (grant_now & ~fetch_upper)
        slot_busy[fetch_slot] <= 1'b1;
      if (dr_rvalid & ~return_upper)
        low_ok[return_slot] <= 1'b1;
      if (dr_rvalid & return_upper)
        high_ok[return_slot] <= 1'b1;
    end
  end

  // Entry registers
  wire low0_clk;
  wire high0_clk;
  wire low1_clk;
  wire high1_clk;

  vsb_clk_gate u_low0_gate (
    .clk     (clk),
    .en      (dr_rvalid & ~return_upper & ~return_slot),
    .scan_en (scan_en),
    .gclk    (low0_clk)
  );

  vsb_clk_gate u_high0_gate (
    .clk     (clk),
    .en      (dr_rvalid & return_upper & ~return_slot),
    .scan_en (scan_en),
    .gclk    (high0_clk)
  );

  vsb_clk_gate u_low1_gate (
    .clk     (clk),
    .en      (dr_rvalid & ~return_upper & return_slot),
    .scan_en (scan_en),
    .gclk    (low1_clk)
  );

  vsb_clk_gate u_high1_gate (
    .clk     (clk),
    .en      (dr_rvalid & return_upper & return_slot),
    .scan_en (scan_en),
    .gclk    (high1_clk)
  );

  always @(posedge low0_clk) begin
    low0 <= dr_rdata;
  end

  always @(posedge high0_clk) begin
    high0 <= dr_rdata;
  end

  always @(posedge low1_clk) begin
    low1 <= dr_rdata;
  end

  always @(posedge high1_clk) begin
    high1 <= dr_rdata;
  end

  // FRAME
  reg  [1:0]  frame_buf;
  reg  [9:0]  width_words;
  reg  [12:0] height;
  reg  [12:0] line_count;
  reg  [9:0]  line_left;    // words of the current line not yet in a burst

  wire [39:9] line_addr;
  wire        addr_ready;

  wire load_frame;
  wire issue;
  wire line_done = issue & (line_left <= 10'd16);

  vsb_burst_addr u_addr (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load_frame),
    .base       (head_low[29:2]),
    .stride     (head_low[43:32]),
    .step_burst (issue & ~line_done),
    .step_line  (line_done),
    .addr       (line_addr),
    .ready      (addr_ready)
  );

  // BURST START
  // A burst runs to the next 512 B boundary or the line end. It starts once
  // half of it, or the rest of the line, is staged, and its remaining beats
  // follow as the stage writer delivers them. A record behind the head means
  // that the line has stopped short, so what is staged is all there will be.
  reg  [11:0] staged;
  reg  [10:0] records;
  reg  [3:0]  outstanding;

  wire [4:0]  burst_beats = (line_left >= 10'd16) ? 5'd16 : line_left[4:0];
  wire [4:0]  need_words  = (line_left >= 10'd8) ? 5'd16 : {line_left[3:0], 1'b0};
  wire        enough      = (staged >= {7'd0, need_words}) | (records != 11'd0);
  wire        frame_full  = (line_count == height);

  always @(posedge clk) begin
    if (!rst_n) begin
      staged  <= 12'd0;
      records <= 11'd0;
    end else begin
      staged  <= staged + {11'd0, ring_put} - {10'd0, pop, 1'b0};
      records <= records + {10'd0, ring_record} - {10'd0, pop & head_record};
    end
  end

  // The burst may start on the first word of the head entry, which carries
  // the type. Waiting for both words would cost a fab cycle per burst.
  assign issue = (state == ST_GAP) & head_known & ~head_record & ~frame_full &
                 enough & (outstanding != MAX_BURSTS) & addr_ready & ~aw_valid;

  // WRITE DATA
  reg       pad_mode;
  reg       burst_commit;
  reg [4:0] beats_left;

  wire pad_now  = pad_mode | (head_ready & head_record);
  wire transfer = w_valid & w_ready;
  wire last_beat = (beats_left == 5'd1);

  assign w_valid = (state == ST_BURST) & (pad_mode | head_ready);
  assign w_data  = {head_high, head_low};
  assign w_pad   = pad_now;
  assign w_last  = last_beat;

  // HEAD HANDLING
  wire end_go   = (state == ST_END) & (outstanding == 4'd0);
  wire discard  = head_ready & (((state == ST_IDLE) & ~head_start) |
                                ((state == ST_GAP) & ~head_record & frame_full));

  assign load_frame = head_ready & head_start & ((state == ST_IDLE) | end_go);
  assign pop = load_frame | discard | (end_go & ~head_start) | (transfer & ~pad_now);

  always @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      aw_valid     <= 1'b0;
      pad_mode     <= 1'b0;
      burst_commit <= 1'b0;
      beats_left   <= 5'd0;
      frame_buf    <= 2'd0;
      width_words  <= 10'd0;
      height       <= 13'd0;
      line_count   <= 13'd0;
      line_left    <= 10'd0;
      fm_frame_end <= 1'b0;
      fm_end_buf   <= 2'd0;
    end else begin
      fm_frame_end <= end_go;
      if (end_go)
        fm_end_buf <= frame_buf;

      if (aw_valid & aw_ready)
        aw_valid <= 1'b0;

      if (load_frame) begin
        frame_buf   <= head_low[1:0];
        width_words <= head_low[53:44];
        height      <= (head_low[53:44] == 10'd0) ? 13'd0 : head_low[66:54];
        line_count  <= 13'd0;
        line_left   <= head_low[53:44];
      end

      case (state)
        ST_IDLE: begin
          if (load_frame)
            state <= ST_GAP;
        end
        ST_GAP: begin
          if (head_ready & head_record) begin
            state <= ST_END;
          end else if (issue) begin
            state        <= ST_BURST;
            aw_valid     <= 1'b1;
            pad_mode     <= 1'b0;
            burst_commit <= line_done;
            beats_left   <= burst_beats;
            if (line_done) begin
              line_count <= line_count + 13'd1;
              line_left  <= width_words;
            end else begin
              line_left  <= line_left - 10'd16;
            end
          end
        end
        ST_BURST: begin
          if (transfer) begin
            beats_left <= beats_left - 5'd1;
            if (pad_now)
              pad_mode <= 1'b1;
            if (last_beat)
              state <= ST_GAP;
          end
        end
        default: begin
          if (end_go)
            state <= head_start ? ST_GAP : ST_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      aw_addr <= line_addr;
      aw_len  <= burst_beats[3:0] - 4'd1;
    end
  end

  // COMMIT TAGS
  // One tag a burst, queued with its last beat. B responses return in order
  // on the single ID, and a padded burst never commits its line.
  reg [7:0] tag_commit;
  reg [2:0] tag_wr;
  reg [2:0] tag_rd;

  wire tag_push = transfer & last_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_commit    <= 8'd0;
      tag_wr        <= 3'd0;
      tag_rd        <= 3'd0;
      outstanding   <= 4'd0;
      fm_commit     <= 1'b0;
      fm_commit_buf <= 2'd0;
    end else begin
      if (tag_push) begin
        tag_commit[tag_wr] <= burst_commit & ~pad_now;
        tag_wr             <= tag_wr + 3'd1;
      end
      if (b_done)
        tag_rd <= tag_rd + 3'd1;
      outstanding   <= outstanding + {3'd0, issue} - {3'd0, b_done};
      fm_commit     <= b_done & tag_commit[tag_rd];
      fm_commit_buf <= frame_buf;
    end
  end

endmodule
