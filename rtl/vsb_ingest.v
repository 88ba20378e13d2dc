// Live video ingest: subsample, pack into 256-bit words and write the line FIFO.
module vsb_ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         vid_valid,
  input  wire         vid_sof,
  input  wire         vid_sol,
  input  wire         vid_eol,
  input  wire [239:0] vid_data,

  output wire         fifo_wr_en,
  output wire [255:0] fifo_wr_data,
  input  wire         fifo_wr_full,
  input  wire         fifo_wr_open,

  input  wire         cfg_valid,
  input  wire [202:0] cfg_data,
  output reg  [3:0]   cfg_gen_taken,

  output reg  [212:0] header_hold,
  input  wire         header_taken,

  output reg          st_drop_word,
  output reg          live_line
);

  // PIN REGISTERS
  reg         pin_valid;
  reg         pin_sof;
  reg         pin_sol;
  reg         pin_eol;
  reg [239:0] pin_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sof   <= 1'b0;
      pin_sol   <= 1'b0;
      pin_eol   <= 1'b0;
    end else begin
      pin_valid <= vid_valid;
      pin_sof   <= vid_sof;
      pin_sol   <= vid_sol;
      pin_eol   <= vid_eol;
    end
  end

  always @(posedge clk) begin
    pin_data <= vid_data;
  end

  wire frame_start = pin_valid & pin_sof;
  wire line_start  = pin_valid & (pin_sol | pin_sof);
  wire line_end    = pin_valid & pin_eol;

  // CONFIGURATION FIELDS
  wire        cfg_enable      = cfg_data[0];
  wire [1:0]  cfg_hsub        = cfg_data[2:1];
  wire [1:0]  cfg_vsub        = cfg_data[4:3];
  wire [12:0] cfg_live_width  = cfg_data[17:5];
  wire [12:0] cfg_live_height = cfg_data[30:18];
  wire [11:0] cfg_stride      = cfg_data[42:31];
  wire [27:0] cfg_base0       = cfg_data[70:43];
  wire [27:0] cfg_base1       = cfg_data[98:71];
  wire [27:0] cfg_base2       = cfg_data[126:99];
  wire [71:0] cfg_blanking    = cfg_data[198:127];
  wire [3:0]  cfg_gen         = cfg_data[202:199];

  wire [12:0] new_width_px    = cfg_live_width >> cfg_hsub;
  wire [12:0] new_height      = cfg_live_height >> cfg_vsub;
  wire [9:0]  new_width_words = new_width_px[12:3] + {9'd0, new_width_px[2:0] != 3'd0};

  // FRAME HEADER
  // The fields of the stage writer's header, without the word type
  wire [212:0] header_fields = {
    cfg_blanking,
    cfg_base2,
    cfg_base1,
    cfg_base0,
    cfg_stride,
    new_height,
    new_width_words,
    new_width_px,
    cfg_vsub,
    cfg_hsub,
    1'b0,
    cfg_gen
  };

  wire [3:0]  hold_gen         = header_hold[3:0];
  wire [1:0]  hold_hsub        = header_hold[6:5];
  wire [1:0]  hold_vsub        = header_hold[8:7];
  wire [2:0]  hold_width_tail  = header_hold[11:9];
  wire [9:0]  hold_width_words = header_hold[31:22];
  wire [12:0] hold_height      = header_hold[44:32];

  // HEADER TRACKING
  // The header reaches the stage writer through header_hold, and the first
  // word of every stored frame is tagged. Every new set carries the next
  // generation, so a change of cfg_gen marks each one.
  reg  [3:0] gen_seen;
  reg        header_current; // header_hold holds the set in cfg_data
  reg        header_sent;    // the stage writer holds header_hold or will take it
  reg        header_busy;    // a tagged word for header_hold is not yet acknowledged
  reg        emit_new;
  wire       word_in;

  // A tagged word entering the queue in this cycle already counts, so a
  // frame start behind a one-word frame sees it.
  wire tag_in        = word_in & emit_new;
  wire sent_now      = header_sent | tag_in;
  wire busy_now      = header_busy | tag_in;
  wire set_current   = header_current & (cfg_gen == gen_seen);

  // A new set that stores frames is applied only once the register is free.
  // Until then a frame start applies the held set again.
  wire set_waits     = busy_now & ~set_current & cfg_enable;
  wire header_repeat = (sent_now & set_current) | set_waits;

  // FRAME AND LINE CONTROL
  reg        storing;
  reg        dropping;
  reg        frame_first;
  reg        line_on;
  reg  [9:0] pad_left;
  reg [1:0]  hsub;
  reg [1:0]  vsub;
  reg [9:0]  width_words;
  reg [12:0] height;
  reg [7:0]  last_mask;
  reg [1:0]  last_phase;
  reg [1:0]  vphase;
  reg [12:0] stored_lines;
  reg [1:0]  hphase;
  reg [9:0]  words_done;

  wire frame_ok    = fifo_wr_open & cfg_valid & cfg_enable;
  wire start_new   = frame_start & frame_ok;
  wire header_load = start_new & ~header_repeat;

  // Set applied at a frame start
  wire [1:0]  set_hsub        = set_waits ? hold_hsub : cfg_hsub;
  wire [1:0]  set_vsub        = set_waits ? hold_vsub : cfg_vsub;
  wire [2:0]  set_width_tail  = set_waits ? hold_width_tail : new_width_px[2:0];
  wire [9:0]  set_width_words = set_waits ? hold_width_words : new_width_words;
  wire [12:0] set_height      = set_waits ? hold_height : new_height;

  // Geometry in force for the line that starts in this cycle
  wire [1:0]  line_vsub    = frame_start ? set_vsub : vsub;
  wire [12:0] line_height  = frame_start ? set_height : height;
  wire [1:0]  line_vphase  = frame_start ? 2'd0 : vphase;
  wire [12:0] line_count   = frame_start ? 13'd0 : stored_lines;
  wire        line_storing = frame_start ? start_new : storing;
  wire        line_select  = line_start & line_storing & (line_vphase == 2'd0) & (line_count < line_height);

  wire [1:0]  vphase_last  = {line_vsub[1], line_vsub[1] | line_vsub[0]};
  wire [1:0]  vphase_next  = (line_vphase == vphase_last) ? 2'd0 : line_vphase + 2'd1;

  wire [1:0]  line_hsub    = frame_start ? set_hsub : hsub;
  wire [9:0]  line_words   = frame_start ? set_width_words : width_words;
  wire [1:0]  hphase_last  = {line_hsub[1], line_hsub[1] | line_hsub[0]};

  // Phase of the last stored pixel of a line
  wire [2:0]  set_last_slot   = set_width_tail - 3'd1;
  wire [1:0]  set_last_phase  = set_hsub[1] ? set_last_slot[2:1] : {1'b0, set_hsub[0] & set_last_slot[2]};
  wire [7:0]  set_last_mask   = (set_width_tail == 3'd0) ? 8'hFF : ~(8'hFF << set_width_tail);
  wire [1:0]  line_last_phase = frame_start ? set_last_phase : last_phase;

  // Pixel cycle of a stored line
  wire        take         = pin_valid & (line_select ? (line_words != 10'd0) : (line_on & ~line_start));
  wire [1:0]  take_phase   = line_select ? 2'd0 : hphase;
  wire [9:0]  take_done    = line_select ? 10'd0 : words_done;
  wire [9:0]  done_next    = take_done + 10'd1;
  wire        last_word    = (done_next == line_words);
  wire        word_full    = take & ((take_phase == hphase_last) | (last_word & (take_phase == line_last_phase)));
  wire        word_forced  = take & line_end & ~word_full;
  wire        word_out     = word_full | word_forced;
  wire        line_filled  = word_out & last_word;
  wire [9:0]  pad_next     = line_words - done_next;

  // A line shorter than its stored width is padded with zero words
  wire        pad_start    = word_out & line_end & ~line_filled;
  wire        padding      = (pad_left != 10'd0);
  wire        pad_clash    = padding & line_start;
  wire        line_cut     = line_on & line_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      storing      <= 1'b0;
      hsub         <= 2'd0;
      vsub         <= 2'd0;
      width_words  <= 10'd0;
      height       <= 13'd0;
      last_mask    <= 8'hFF;
      last_phase   <= 2'd0;
      vphase       <= 2'd0;
      stored_lines <= 13'd0;
      line_on      <= 1'b0;
      hphase       <= 2'd0;
      words_done   <= 10'd0;
    end else begin
      if (frame_start) begin
        storing <= start_new;
      end else if (~fifo_wr_open) begin
        storing <= 1'b0;
      end

      if (frame_start) begin
        hsub        <= set_hsub;
        vsub        <= set_vsub;
        width_words <= set_width_words;
        height      <= set_height;
        last_mask   <= set_last_mask;
        last_phase  <= set_last_phase;
      end

      if (line_start) begin
        vphase <= vphase_next;
      end

      if (line_select) begin
        stored_lines <= line_count + 13'd1;
      end else if (frame_start) begin
        stored_lines <= 13'd0;
      end

      if (line_select) begin
        line_on <= ~line_filled & ~line_end & (line_words != 10'd0);
      end else if (line_start | line_end | line_filled) begin
        line_on <= 1'b0;
      end

      if (word_out) begin
        hphase <= 2'd0;
      end else if (take) begin
        hphase <= take_phase + 2'd1;
      end else if (line_select) begin
        hphase <= 2'd0;
      end

      if (word_out) begin
        words_done <= done_next;
      end else if (line_select) begin
        words_done <= 10'd0;
      end
    end
  end

  // A line 0 that ends on its vid_sof word starts padding in that cycle
  always @(posedge clk) begin
    if (!rst_n)
      pad_left <= 10'd0;
    else if (pad_start)
      pad_left <= pad_next;
    else if (frame_start | pad_clash)
      pad_left <= 10'd0;
    else if (padding)
      pad_left <= pad_left - 10'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      live_line <= 1'b0;
    else if (line_select)
      live_line <= ~live_line;
  end

  always @(posedge clk) begin
    if (!rst_n)
      cfg_gen_taken <= 4'd0;
    else if (frame_start & cfg_valid)
      cfg_gen_taken <= set_waits ? hold_gen : cfg_gen;
  end

  // PACKING REGISTER
  // Slot pair k takes pixels in input cycle k of a word at subsample 4,
  // in cycle k/2 at subsample 2 and in every cycle at subsample 1.
  wire [239:0] pack_data;
  wire [239:0] pack_q;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      wire [29:0] pixel_by1 = pin_data[30*slot +: 30];
      wire [29:0] pixel_by2 = pin_data[60*(slot % 4) +: 30];
      wire [29:0] pixel_by4 = pin_data[120*(slot % 2) +: 30];
      assign pack_data[30*slot +: 30] = line_hsub[1] ? pixel_by4 : (line_hsub[0] ? pixel_by2 : pixel_by1);
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin : g_pair
      wire pair_by2 = line_hsub[0] & ~line_hsub[1] & (take_phase[0] == slot[1]);
      wire pair_by4 = line_hsub[1] & (take_phase == slot[1:0]);
      wire pair_en  = take & ((line_hsub == 2'd0) | pair_by2 | pair_by4);
      wire pair_clk;
      reg  [59:0] pair_q;

      vsb_clk_gate u_pack_gate (
        .clk     (clk),
        .en      (pair_en),
        .scan_en (scan_en),
        .gclk    (pair_clk)
      );

      always @(posedge pair_clk) begin
        pair_q <= pack_data[60*slot +: 60];
      end

      assign pack_q[60*slot +: 60] = pair_q;
    end
  endgenerate

  // WORD EMISSION
  // Slots filled so far in a word that eol closes early
  wire [7:0] fill_by2  = take_phase[0] ? 8'hFF : 8'h0F;
  wire [7:0] fill_by4  = ~(8'hFC << {take_phase, 1'b0});
  wire [7:0] fill_mask = line_hsub[1] ? fill_by4 : (line_hsub[0] ? fill_by2 : 8'hFF);
  wire [7:0] line_last_mask = frame_start ? set_last_mask : last_mask;

  // First word of a frame, and whether it brings a new header
  reg       frame_new;
  wire      frame_tag = frame_start ? start_new : frame_first;
  wire      new_tag   = frame_start ? header_load : frame_new;

  reg       emit;
  reg       emit_first;
  reg       emit_frame;
  reg [7:0] emit_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      emit       <= 1'b0;
      emit_first <= 1'b0;
      emit_frame <= 1'b0;
      emit_new   <= 1'b0;
      emit_mask  <= 8'h00;
    end else if (word_out) begin
      emit       <= 1'b1;
      emit_first <= (take_done == 10'd0);
      emit_frame <= frame_tag;
      emit_new   <= new_tag;
      emit_mask  <= fill_mask & (line_filled ? line_last_mask : 8'hFF);
    end else if (padding & ~pad_clash & ~frame_start) begin
      emit       <= 1'b1;
      emit_first <= 1'b0;
      emit_frame <= 1'b0;
      emit_new   <= 1'b0;
      emit_mask  <= 8'h00;
    end else begin
      emit       <= 1'b0;
      emit_first <= 1'b0;
      emit_frame <= 1'b0;
      emit_new   <= 1'b0;
      emit_mask  <= 8'h00;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_first <= 1'b0;
      frame_new   <= 1'b0;
    end else if (word_out) begin
      frame_first <= 1'b0;
      frame_new   <= 1'b0;
    end else if (frame_start) begin
      frame_first <= start_new;
      frame_new   <= header_load;
    end
  end

  wire [255:0] emit_word;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_emit
      wire [1:0] slot_type = (slot == 0) ? {1'b0, emit_first} : ((slot == 1) ? {emit_new, emit_frame} : 2'b00);
      assign emit_word[32*slot +: 32] = {slot_type, pack_q[30*slot +: 30] & {30{emit_mask[slot]}}};
    end
  endgenerate

  // OUTPUT QUEUE
  // One word enters per cycle. A live word and the break word never meet,
  // because the break is queued only while the lost frame's words are
  // dropped, or after a frame start that stores nothing.
  reg  [1:0]   queue_count;
  wire [767:0] queue_data;
  reg          break_pending;

  wire [255:0] break_word = {224'd0, 2'b11, 30'd0};
  wire         break_push = break_pending & ~start_new;

  wire         queue_pop  = (queue_count != 2'd0) & fifo_wr_open & ~fifo_wr_full;
  wire [1:0]   queue_base = queue_count - {1'b0, queue_pop};
  wire         queue_fits = (queue_base != 2'd3);
  wire         word_push  = emit & ~dropping & fifo_wr_open;
  wire         break_in   = break_push & queue_fits;
  wire         overflow   = word_push & ~queue_fits;
  wire         queue_push = word_in | break_in;
  wire [255:0] queue_word = word_in ? emit_word : break_word;

  assign word_in = word_push & queue_fits;

  always @(posedge clk) begin
    if (!rst_n | ~fifo_wr_open)
      queue_count <= 2'd0;
    else
      queue_count <= queue_base + {1'b0, queue_push};
  end

  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_queue
      wire from_next = queue_pop & (slot < queue_base);
      wire from_push = queue_push & (slot == queue_base);
      wire entry_clk;
      reg  [255:0] entry_q;

      vsb_clk_gate u_queue_gate (
        .clk     (clk),
        .en      (from_next | from_push),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      if (slot < 2) begin : g_shift
        always @(posedge entry_clk) begin
          entry_q <= from_next ? queue_data[256*(slot+1) +: 256] : queue_word;
        end
      end else begin : g_tail
        always @(posedge entry_clk) begin
          entry_q <= queue_word;
        end
      end

      assign queue_data[256*slot +: 256] = entry_q;
    end
  endgenerate

  assign fifo_wr_en   = (queue_count != 2'd0);
  assign fifo_wr_data = queue_data[255:0];

  // HEADER REGISTER
  // Loaded at a frame start that applies a new set, and held until the
  // stage writer has taken it from behind the frame's tagged first word.
  wire hold_clk;

  vsb_clk_gate u_hold_gate (
    .clk     (clk),
    .en      (header_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    header_hold <= header_fields;
  end

  // The stage writer toggles header_taken as it takes the register. A toggle
  // made before a crossing reset arrives while the port is still closed.
  wire taken_sync;
  reg  taken_seen;

  vsb_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (header_taken),
    .q   (taken_sync)
  );

  always @(posedge clk) begin
    taken_seen <= taken_sync;
  end

  wire header_ack = taken_sync ^ taken_seen;

  always @(posedge clk) begin
    if (!rst_n)
      gen_seen <= 4'd0;
    else
      gen_seen <= cfg_gen;
  end

  always @(posedge clk) begin
    if (!rst_n | ~cfg_valid)
      header_current <= 1'b0;
    else if (header_load)
      header_current <= 1'b1;
    else if (cfg_gen != gen_seen)
      header_current <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n | ~fifo_wr_open)
      header_sent <= 1'b0;
    else if (tag_in)
      header_sent <= 1'b1;
    else if (header_load)
      header_sent <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n | ~fifo_wr_open)
      header_busy <= 1'b0;
    else if (tag_in)
      header_busy <= 1'b1;
    else if (header_ack)
      header_busy <= 1'b0;
  end

  // DROP TO THE NEXT FRAME
  // A break word follows the last word kept of a lost frame, so the stage
  // writer ends that frame without waiting for the next frame start.
  wire frame_lost = storing & ~dropping & (overflow | pad_clash | line_cut | ~fifo_wr_open);

  always @(posedge clk) begin
    if (!rst_n)
      dropping <= 1'b0;
    else if (frame_start)
      dropping <= 1'b0;
    else if (frame_lost)
      dropping <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n | ~fifo_wr_open)
      break_pending <= 1'b0;
    else if (start_new)
      break_pending <= 1'b0;
    else if (frame_lost)
      break_pending <= 1'b1;
    else if (break_in)
      break_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      st_drop_word <= 1'b0;
    else
      st_drop_word <= emit & (dropping | overflow | ~fifo_wr_open);
  end

endmodule
