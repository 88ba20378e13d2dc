// Emulator pixel output: one pixel per emu_clk with regenerated blanking and readback.
module vsb_pixel_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         fifo_rd_valid,
  input  wire [127:0] fifo_rd_data,
  output wire         fifo_rd_ready,
  input  wire         fifo_rd_open,

  input  wire [1:0]   held_hsub,
  input  wire [1:0]   held_vsub,
  input  wire [12:0]  held_live_width,
  input  wire [12:0]  held_live_height,
  input  wire [71:0]  held_blanking,

  input  wire         rb_valid,
  input  wire [7:0]   rb_addr,
  input  wire [15:0]  rb_data,
  output wire         rb_pop,

  output reg  [29:0]  emu_pix_data,
  output reg          emu_pix_de,
  output reg          emu_pix_hsync,
  output reg          emu_pix_vsync,
  output reg          emu_rb_valid,

  output reg  [3:0]   emu_boundary,     // Gray count of frame boundaries
  output reg          emu_line,
  output reg  [12:0]  emu_lines,        // Gray count of active line starts
  output reg  [15:0]  underruns
);

  // FILL TIMING FROM THE HELD SET
  wire [12:0] held_width  = held_live_width >> held_hsub;
  wire [12:0] held_height = held_live_height >> held_vsub;
  wire [97:0] held_timing = {held_blanking, held_height, held_width};

  // STREAM HEAD
  wire [1:0]  head_type   = fifo_rd_data[31:30];
  wire        head_header = fifo_rd_valid & (head_type == 2'b10);
  wire        head_line   = fifo_rd_valid & (head_type == 2'b01);
  wire        head_more   = fifo_rd_valid & (head_type == 2'b00);
  wire [3:0]  head_tag    = fifo_rd_data[108:105];
  wire [5:0]  head_number = {fifo_rd_data[127:126], fifo_rd_data[95:94], fifo_rd_data[63:62]};
  wire [97:0] head_timing = {
    fifo_rd_data[104:93],
    fifo_rd_data[92:81],
    fifo_rd_data[80:69],
    fifo_rd_data[68:57],
    fifo_rd_data[56:45],
    fifo_rd_data[29:18],
    fifo_rd_data[44:32],
    fifo_rd_data[17:5]
  };

  // FRAME TIMING
  wire [97:0] timing;
  wire [12:0] width   = timing[12:0];
  wire [12:0] height  = timing[25:13];
  wire [11:0] h_front = timing[37:26];
  wire [11:0] h_sync  = timing[49:38];
  wire [11:0] h_back  = timing[61:50];
  wire [11:0] v_front = timing[73:62];
  wire [11:0] v_sync  = timing[85:74];
  wire [11:0] v_back  = timing[97:86];

  wire [14:0] h_sync_start = {2'd0, width} + {3'd0, h_front};
  wire [14:0] h_sync_end   = h_sync_start + {3'd0, h_sync};
  wire [14:0] h_total      = h_sync_end + {3'd0, h_back};
  wire [14:0] v_sync_start = {2'd0, height} + {3'd0, v_front};
  wire [14:0] v_sync_end   = v_sync_start + {3'd0, v_sync};
  wire [14:0] v_total      = v_sync_end + {3'd0, v_back};

  reg  [14:0] h_count;
  reg  [14:0] v_count;

  wire [14:0] h_count_next = h_count + 15'd1;
  wire [14:0] v_count_next = v_count + 15'd1;
  wire        line_end     = (h_count_next >= h_total);
  wire        frame_end    = line_end & (v_count_next >= v_total);
  wire        active_line  = (v_count < {2'd0, height});
  wire        active       = active_line & (h_count < {2'd0, width});
  wire        last_active  = line_end & (v_count_next == {2'd0, height});

  always @(posedge clk) begin
    if (!rst_n) begin
      h_count <= 15'd0;
      v_count <= 15'd0;
    end else if (line_end) begin
      h_count <= 15'd0;
      v_count <= frame_end ? 15'd0 : v_count_next;
    end else begin
      h_count <= h_count_next;
    end
  end

  // EVENTS FOR THE CORE
  reg  [3:0]  boundary_count;
  reg  [12:0] line_count;
  wire [3:0]  boundary_next = boundary_count + 4'd1;
  wire [12:0] line_count_next = line_count + 13'd1;
  wire        line_start = line_end & (frame_end | (v_count_next < {2'd0, height}));

  always @(posedge clk) begin
    if (!rst_n) begin
      emu_line       <= 1'b0;
      emu_boundary   <= 4'd0;
      emu_lines      <= 13'd0;
      boundary_count <= 4'd0;
      line_count     <= 13'd0;
    end else begin
      emu_line <= emu_line ^ line_end;
      if (last_active) begin
        boundary_count <= boundary_next;
        emu_boundary   <= boundary_next ^ {1'b0, boundary_next[3:1]};
      end
      if (line_start) begin
        line_count <= line_count_next;
        emu_lines  <= line_count_next ^ {1'b0, line_count_next[12:1]};
      end
    end
  end

  // NEXT FRAME HEADER
  // Taken in vertical blanking if it carries the boundary that ended the
  // last frame. Older headers and any words left over from an abandoned
  // frame are dropped.
  reg         next_valid;
  reg         next_fill;
  reg  [97:0] next_timing;
  wire        next_clk;
  wire        head_now    = head_header & (head_tag == emu_boundary);
  wire        take_header = ~active_line & ~next_valid & head_now & fifo_rd_open;

  vsb_clk_gate u_next_gate (
    .clk     (clk),
    .en      (take_header),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always @(posedge next_clk) begin
    next_timing <= head_timing;
  end

  always @(posedge clk) begin
    if (!rst_n | ~fifo_rd_open) begin
      next_valid <= 1'b0;
      next_fill  <= 1'b0;
    end else if (frame_end) begin
      next_valid <= 1'b0;
      next_fill  <= 1'b0;
    end else if (take_header) begin
      next_valid <= 1'b1;
      next_fill  <= fifo_rd_data[4];
    end
  end

  // Timing of the frame in progress, from its header or the held set
  reg         playing;
  reg         discard;
  wire        play_next   = next_valid & ~next_fill & fifo_rd_open;
  wire        frame_miss  = frame_end & ~next_valid;
  wire        timing_clk;
  reg  [97:0] timing_q;

  vsb_clk_gate u_timing_gate (
    .clk     (clk),
    .en      (frame_end | ~rst_n),
    .scan_en (scan_en),
    .gclk    (timing_clk)
  );

  // The reset timing is loaded directly, because a clock that restarts after
  // a reset gets only two edges in reset.
  localparam [97:0] RESET_TIMING = {12'd2, 12'd2, 12'd2, 12'd16, 12'd8, 12'd16, 13'd480, 13'd640};

  always @(posedge timing_clk) begin
    if (!rst_n)
      timing_q <= RESET_TIMING;
    else
      timing_q <= play_next ? next_timing : held_timing;
  end

  assign timing = timing_q;

  // The frame after a reset is a fill frame that drops stray words.
  always @(posedge clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      discard <= 1'b1;
    end else if (frame_end) begin
      playing <= play_next;
      discard <= ~next_valid;
    end else if (~fifo_rd_open) begin
      playing <= 1'b0;
    end
  end

  // LINE DATA
  // A line-start word carries the low six bits of its line number. Until
  // the first pixel of line v it may still be shown, after that only line
  // v + 1 may, so an older start word and its line are dropped.
  reg          line_ok;
  reg          line_drop;                 // words up to the next line start are dropped
  reg  [5:0]   line_after;                // number of the line after this one
  reg  [89:0]  word_q;
  wire [1:0]   slot       = h_count[1:0];
  wire [5:0]   line_due   = (h_count == 15'd0) ? v_count[5:0] : line_after;
  wire         head_due   = head_line & (head_number == line_due);
  wire         want_word  = active & playing & line_ok & (slot == 2'd0);
  wire         word_hit   = want_word & ((h_count == 15'd0) ? head_due : head_more);
  wire         word_miss  = want_word & ~word_hit;
  wire         drop_late  = active_line & playing & head_line & ~head_due;
  wire         drop_more  = line_drop & head_more;
  wire         drop_stray = ~active_line & ~next_valid & fifo_rd_valid & ~head_now;
  wire         drop_all   = active_line & discard & fifo_rd_valid;
  wire         word_clk;

  always @(posedge clk) begin
    if (!rst_n | ~fifo_rd_open) begin
      line_ok   <= 1'b1;
      line_drop <= 1'b0;
    end else begin
      if (line_end)
        line_ok <= 1'b1;
      else if (word_miss)
        line_ok <= 1'b0;

      if (take_header | word_hit)
        line_drop <= 1'b0;
      else if (word_miss | drop_late)
        line_drop <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      line_after <= 6'd1;
    else if (line_end)
      line_after <= (frame_end ? 6'd0 : v_count_next[5:0]) + 6'd1;
  end

  vsb_clk_gate u_word_gate (
    .clk     (clk),
    .en      (word_hit),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk) begin
    word_q <= {fifo_rd_data[125:96], fifo_rd_data[93:64], fifo_rd_data[61:32]};
  end

  assign fifo_rd_ready = fifo_rd_open & (word_hit | drop_late | drop_more | drop_stray | drop_all | take_header);

  reg [29:0] pixel;

  always @(*) begin
    if (word_hit)
      pixel = fifo_rd_data[29:0];
    else if (active & playing & line_ok & (slot == 2'd1))
      pixel = word_q[29:0];
    else if (active & playing & line_ok & (slot == 2'd2))
      pixel = word_q[59:30];
    else if (active & playing & line_ok & (slot == 2'd3))
      pixel = word_q[89:60];
    else
      pixel = 30'd0;
  end

  // UNDERRUNS
  always @(posedge clk) begin
    if (!rst_n)
      underruns <= 16'd0;
    else if ((word_miss | (frame_miss & fifo_rd_open)) & (underruns != 16'hFFFF))
      underruns <= underruns + 16'd1;
  end

  // OUTPUT REGISTERS
  wire readback = ~active_line & rb_valid;

  assign rb_pop = readback;

  always @(posedge clk) begin
    if (!rst_n) begin
      emu_pix_data  <= 30'd0;
      emu_pix_de    <= 1'b0;
      emu_pix_hsync <= 1'b0;
      emu_pix_vsync <= 1'b0;
      emu_rb_valid  <= 1'b0;
    end else begin
      emu_pix_data  <= readback ? {6'd0, rb_addr, rb_data} : pixel;
      emu_pix_de    <= active;
      emu_pix_hsync <= (h_count >= h_sync_start) & (h_count < h_sync_end);
      emu_pix_vsync <= (v_count >= v_sync_start) & (v_count < v_sync_end);
      emu_rb_valid  <= readback;
    end
  end

endmodule
