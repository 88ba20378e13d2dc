`timescale 1ns/1ps

module vsb_tb_emu
  import vsb_tb_pkg::*;
(
  input  logic        emu_clk,
  input  logic        emu_rst_n,
  input  logic [29:0] emu_pix_data,
  input  logic        emu_pix_de,
  input  logic        emu_pix_hsync,
  input  logic        emu_pix_vsync,
  input  logic        emu_rb_valid
);

  localparam int MAX_SHOWN = 4096;

  // EMULATED FRAME RECORD
  // A frame runs from its first active pixel to the first active pixel of the next one.
  int  shown = 0;                     // frames finished
  real start_ns [0:MAX_SHOWN-1];
  real last_pixel_ns [0:MAX_SHOWN-1]; // edge before the last active pixel
  real blank_ns [0:MAX_SHOWN-1];      // two cycles after the horizontal blanking of the last active line
  real boundary_edge_ns [0:MAX_SHOWN-1]; // rising edge that ends the last active line
  real end_ns [0:MAX_SHOWN-1];
  int  tag [0:MAX_SHOWN-1];           // stored frame shown, 0 for fill
  int  config_index [0:MAX_SHOWN-1];
  bit  cut [0:MAX_SHOWN-1];           // ended by a reset of the emu side
  bit  mixed [0:MAX_SHOWN-1];
  int  active [0:MAX_SHOWN-1];
  int  pixels [0:MAX_SHOWN-1];
  int  cut_lines [0:MAX_SHOWN-1];     // lines that an underrun ended in fill
  int  new_frames = 0;                // frames newer than every one shown before
  int  latest_tag = 0;
  bit  fast_fill = 1'b0;              // active lines of a fill frame that may have the reset geometry
  bit  fill_blanking = 1'b0;          // vertical blanking after a fill frame of the reset geometry
  bit  quiet = 1'b0;                  // the other clocks may stop
  bit  underruns_allowed = 1'b0;      // a replayed line may end in fill
  bit  refill_marks = 1'b0;           // pixel bits 9:6 name the refill that read them, in lines under 64 pixels
  int  mark [0:MAX_SHOWN-1];          // refill shown, -1 for none

  // READBACK RECORD
  int          readback_words = 0;
  int          readback_skipped = 0;
  logic [15:0] readback_value [0:255];
  bit          readback_seen [0:255];
  logic [23:0] readback_log [$];      // {address, value} of every word, in order

  // POSITION IN THE FRAME
  bit  synced = 1'b0;
  bit  resolved = 1'b0;
  int  cycle = 0;
  int  line = 0;
  int  column = 0;
  int  width = 0;
  int  lines = 0;
  int  line_length = 0;
  int  frame_length = 0;
  vsb_config_t timing;
  vsb_config_t stored;
  int  current_tag = 0;
  int  current_mark = -1;
  bit  fill_seen = 1'b0;
  int  cut_line = -1;
  int  reset_edges = 0;
  int  unsynced_cycles = 0;
  real now_ns = 0.0;
  real before_ns = 0.0;
  real rise_ns = 0.0;
  bit  reset_taken = 1'b0;            // emu_rst_n fell since the last emu_clk edge

  initial begin
    for (int index = 0; index < 256; index++) begin
      readback_value[index] = '0;
      readback_seen[index] = 1'b0;
    end
  end

  function automatic string where();
    return $sformatf("emulated frame %0d line %0d pixel %0d", shown, line, column);
  endfunction

  // The frame shown is held for replay until its last active pixel.
  function automatic bit before_boundary();
    return synced && (!resolved || line < lines - 1 || (line == lines - 1 && column < width - 1));
  endfunction

  // A fill frame at the reset geometry lets the other clocks stop, except within the lead before
  // its boundary and, with a header time set, for that time into its blanking.
  function automatic bit fill_quiet();
    if (!quartz_vsb_tb.fast_fills)
      return 1'b0;
    if (fast_fill)
      return !(resolved && real'((lines - 1) * line_length + width - 1 - cycle) * quartz_vsb_tb.emu_fill_period
                           < quartz_vsb_tb.fill_lead_ns);
    return fill_blanking && quartz_vsb_tb.fill_header_ns > 0.0
        && real'(cycle - lines * line_length) * quartz_vsb_tb.emu_period >= quartz_vsb_tb.fill_header_ns;
  endfunction

  task automatic begin_frame();
    start_ns[shown] = now_ns;
    last_pixel_ns[shown] = 0.0;
    blank_ns[shown] = 0.0;
    boundary_edge_ns[shown] = 0.0;
    end_ns[shown] = 0.0;
    tag[shown] = 0;
    config_index[shown] = -1;
    cut[shown] = 1'b0;
    mixed[shown] = 1'b0;
    active[shown] = 0;
    pixels[shown] = 0;
    cut_lines[shown] = 0;
    cut_line = -1;
    cycle = 0;
    line = 0;
    column = 0;
    resolved = 1'b0;
    current_tag = 0;
    current_mark = -1;
    fill_seen = 1'b0;
    fast_fill = 1'b0;
    fill_blanking = 1'b0;
  endtask

  task automatic finish_frame(bit reset_cut);
    end_ns[shown] = now_ns;
    tag[shown] = current_tag;
    mark[shown] = current_mark;
    cut[shown] = reset_cut;
    mixed[shown] = fill_seen && current_tag != 0;
    if (mixed[shown] && !reset_cut && !quartz_vsb_tb.excused(shown))
      quartz_vsb_tb.fail($sformatf("emulated frame %0d shows frame %0d with fill pixels in it", shown, current_tag));
    if (current_tag > latest_tag) begin
      latest_tag = current_tag;
      if (!mixed[shown])
        new_frames++;
    end
    shown++;
    if (shown == MAX_SHOWN)
      quartz_vsb_tb.fail("too many emulated frames for the record");
  endtask

  // The frame's timing comes from the stored frame it shows, else from the newest committed
  // configuration of that width.
  task automatic resolve(int active_width);
    int found;
    found = -1;
    if (current_tag != 0)
      found = quartz_vsb_tb.u_axi.frame_config[current_tag];
    else
      for (int index = quartz_vsb_tb.config_count - 1; index >= 0 && found < 0; index--)
        if (width_px(quartz_vsb_tb.configs[index]) == active_width)
          found = index;
    if (found < 0) begin
      quartz_vsb_tb.fail($sformatf("%s: %0d active pixels a line fits no committed configuration", where(), active_width));
      return;
    end
    timing = quartz_vsb_tb.configs[found];
    if (width_px(timing) != active_width)
      quartz_vsb_tb.fail($sformatf("%s: %0d active pixels a line, but frame %0d was stored %0d wide",
                                   where(), active_width, current_tag, width_px(timing)));
    config_index[shown] = found;
    resolved = 1'b1;
    width = width_px(timing);
    lines = height(timing);
    line_length = line_cycles(timing);
    frame_length = line_length * frame_lines(timing);
    fast_fill = fast_fill && width == RESET_WIDTH && current_tag == 0;
  endtask

  task automatic take_readback();
    logic [7:0] address;
    logic [15:0] value;
    bit matched;
    address = emu_pix_data[23:16];
    value = emu_pix_data[15:0];
    if (emu_pix_data[29:24] != 6'd0)
      quartz_vsb_tb.fail($sformatf("readback word %08h has its top bits set", emu_pix_data));
    matched = 1'b0;
    while (!matched && quartz_vsb_tb.u_cmd.expect_address.size() > 0) begin
      if (quartz_vsb_tb.u_cmd.expect_address[0] == address) begin
        matched = 1'b1;
        if ((value & quartz_vsb_tb.u_cmd.expect_mask[0]) != (quartz_vsb_tb.u_cmd.expect_value[0] & quartz_vsb_tb.u_cmd.expect_mask[0]))
          quartz_vsb_tb.fail($sformatf("readback of register %02h gave %04h, expected %04h under mask %04h", address, value,
                                       quartz_vsb_tb.u_cmd.expect_value[0], quartz_vsb_tb.u_cmd.expect_mask[0]));
        if (is_error_register(address))
          quartz_vsb_tb.check_error_read(address, value, quartz_vsb_tb.u_cmd.expect_low[0], quartz_vsb_tb.u_cmd.expect_high[0]);
      end else
        readback_skipped++;
      void'(quartz_vsb_tb.u_cmd.expect_address.pop_front());
      void'(quartz_vsb_tb.u_cmd.expect_value.pop_front());
      void'(quartz_vsb_tb.u_cmd.expect_mask.pop_front());
      void'(quartz_vsb_tb.u_cmd.expect_low.pop_front());
      void'(quartz_vsb_tb.u_cmd.expect_high.pop_front());
    end
    if (!matched)
      quartz_vsb_tb.fail($sformatf("readback word for register %02h (%04h) was never asked for", address, value));
    readback_words++;
    readback_log.push_back({address, value});
    readback_value[address] = value;
    readback_seen[address] = 1'b1;
  endtask

  // Pixel of the stored frame, zero past the end of a live line that ended early
  function automatic logic [29:0] stored_pixel();
    if (column * stored.hsub >= quartz_vsb_tb.u_live.line_pixels(current_tag, line * stored.vsub))
      return '0;
    return pattern_pixel(current_tag, line * stored.vsub, column * stored.hsub);
  endfunction

  // Once an underrun has sent fill in a replayed line, the rest of that line is fill too.
  task automatic take_pixel();
    logic [29:0] expected;
    logic [29:0] value;
    active[shown]++;
    value = emu_pix_data;
    if (refill_marks && value != '0) begin
      if (current_mark >= 0 && current_mark != int'(value[9:6]))
        quartz_vsb_tb.fail($sformatf("%s shows refill %0d after refill %0d", where(), value[9:6], current_mark));
      current_mark = int'(value[9:6]);
      value[9:6] = 4'd0;
    end
    if (value == '0) begin
      if (current_tag != 0 && stored_pixel() == '0)
        pixels[shown]++;
      else if (current_tag != 0 && underruns_allowed) begin
        if (cut_line != line)
          cut_lines[shown]++;
        cut_line = line;
      end else
        fill_seen = 1'b1;
      return;
    end
    if (cut_line == line) begin
      quartz_vsb_tb.fail($sformatf("%s has a pixel after fill in a line that an underrun ended", where()));
      return;
    end
    if (current_tag == 0) begin
      current_tag = pixel_frame(value);
      if (current_tag == 0 || quartz_vsb_tb.u_axi.frame_config[current_tag] < 0) begin
        quartz_vsb_tb.fail($sformatf("%s shows pixel %08h of a frame that was never stored", where(), value));
        return;
      end
      stored = quartz_vsb_tb.configs[quartz_vsb_tb.u_axi.frame_config[current_tag]];
      if (resolved && !same_timing(stored, timing))
        quartz_vsb_tb.fail($sformatf("%s: frame %0d was stored %0dx%0d but is shown with other timing",
                                     where(), current_tag, width_px(stored), height(stored)));
    end
    expected = stored_pixel();
    if (value != expected) begin
      quartz_vsb_tb.fail($sformatf("%s is %08h (frame %0d line %0d pixel %0d), expected %08h", where(), value,
                                   pixel_frame(value), pixel_line(value), pixel_column(value), expected));
      return;
    end
    pixels[shown]++;
  endtask

  task automatic take_cycle();
    bit de_expected;
    bit hsync_expected;
    bit vsync_expected;

    // The first line gives the width where its active pixels end.
    if (!resolved) begin
      if (emu_pix_hsync || emu_pix_vsync || emu_rb_valid)
        quartz_vsb_tb.fail($sformatf("%s: sync or readback during the first active line", where()));
      if (emu_pix_de && column == 0 && emu_pix_data == '0)
        fast_fill = 1'b1;
      if (emu_pix_de) begin
        take_pixel();
        return;
      end
      resolve(column);
      if (!resolved)
        return;
    end

    de_expected = line < lines && column < width;
    vsync_expected = line >= lines + int'(timing.v_front) && line < lines + int'(timing.v_front) + int'(timing.v_sync);
    hsync_expected = column >= width + int'(timing.h_front) && column < width + int'(timing.h_front) + int'(timing.h_sync);
    if (emu_pix_de != de_expected)
      quartz_vsb_tb.fail($sformatf("%s: DE is %0d, expected %0d for a %0dx%0d frame", where(), emu_pix_de, de_expected, width, lines));
    if (emu_pix_hsync != hsync_expected)
      quartz_vsb_tb.fail($sformatf("%s: HSYNC is %0d, expected %0d", where(), emu_pix_hsync, hsync_expected));

    if (emu_pix_vsync != vsync_expected)
      quartz_vsb_tb.fail($sformatf("%s: VSYNC is %0d, expected %0d", where(), emu_pix_vsync, vsync_expected));

    if (emu_rb_valid) begin
      if (emu_pix_de || cycle < lines * line_length)
        quartz_vsb_tb.fail($sformatf("%s: readback word outside vertical blanking", where()));
      take_readback();
    end
    if (emu_pix_de)
      take_pixel();
    if (line == lines - 1 && column == width - 1)
      last_pixel_ns[shown] = before_ns;
    if (line == lines - 1 && column == line_length - 1)
      boundary_edge_ns[shown] = rise_ns;
    if (line == lines && column == 0 && fast_fill) begin
      fast_fill = 1'b0;
      fill_blanking = 1'b1;
    end
    if (cycle == lines * line_length + 2)
      blank_ns[shown] = now_ns;
  endtask

  task automatic advance();
    cycle++;
    column++;
    if (resolved && column == line_length) begin
      column = 0;
      line++;
    end
  endtask

  always @(posedge emu_clk)
    rise_ns = $realtime;

  // A reset that begins and ends while emu_clk is stopped is taken at the restart.
  always @(negedge emu_rst_n)
    reset_taken = 1'b1;

  always @(negedge emu_clk) begin
    before_ns = now_ns;
    now_ns = $realtime;

    if (!emu_rst_n || reset_taken) begin
      reset_taken = 1'b0;
      reset_edges++;
      if (reset_edges >= 2 && {emu_pix_data, emu_pix_de, emu_pix_hsync, emu_pix_vsync, emu_rb_valid} !== '0)
        quartz_vsb_tb.fail("emulator outputs are not zero during emu_rst_n");
      if (synced)
        finish_frame(1'b1);
      synced = 1'b0;
      fast_fill = 1'b0;
      fill_blanking = 1'b0;
      unsynced_cycles = 0;
    end else begin
      reset_edges = 0;
      if ((^{emu_pix_de, emu_pix_hsync, emu_pix_vsync, emu_rb_valid}) === 1'bx)
        quartz_vsb_tb.fail("an emulator control output is unknown after reset");
      if (!synced) begin
        unsynced_cycles++;
        fast_fill = unsynced_cycles < 64;
        if (emu_pix_de) begin
          synced = 1'b1;
          begin_frame();
          take_cycle();
        end else if (emu_rb_valid)
          take_readback();
      end else begin
        advance();
        if (resolved && cycle == frame_length) begin
          finish_frame(1'b0);
          begin_frame();
          if (!emu_pix_de)
            quartz_vsb_tb.fail($sformatf("%s: no active pixel where the frame should start", where()));
        end
        take_cycle();
      end
    end
    quiet = fill_quiet();
  end

endmodule
