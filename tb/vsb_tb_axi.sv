`timescale 1ns/1ps

module vsb_tb_axi
  import vsb_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         sys_rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam real SKEW = 0.1;
  localparam int PAGES = 1024;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  // BACKPRESSURE CONTROLS
  int  aw_mode = READY_ALWAYS;
  int  w_mode = READY_ALWAYS;
  int  ar_mode = READY_ALWAYS;
  int  r_mode = READY_ALWAYS;
  int  ready_percent = 50;
  int  b_latency_min = 6;
  int  b_latency_max = 6;
  int  r_latency_min = 8;
  int  r_latency_max = 8;
  bit  write_stall = 1'b0;            // AW and W not ready, B held
  bit  read_stall = 1'b0;             // AR not ready, R held
  bit  track_words = 1'b0;            // per-word record for the stall measurement
  real completion_release_ns = 0.0;   // a B that completes a frame is held until this time

  // ERROR RESPONSES
  int  b_error_percent = 0;           // B responses answered SLVERR or DECERR at random
  int  r_error_percent = 0;
  int  b_errors_due = 0;              // the next B responses answered with an error
  int  r_errors_due = 0;
  bit  b_error_line_end = 1'b0;       // every burst that ends a line answered with an error
  int  r_error_plan [$];              // beat to answer with an error in each coming read burst of three or more beats
  real b_hold_ns = 0.0;               // B held until this time, and the first one after it answered with an error
  real r_hold_ns = 0.0;               // the same for R beats
  bit  b_hold_error = 1'b0;
  bit  r_hold_error = 1'b0;
  bit  response_noise = 1'b0;         // BRESP and RRESP random while their valid is low
  int unsigned error_random = 32'h2545F491; // own generator, so that errors leave the run's other draws as they were
  bit  mark_refills = 1'b0;           // R beats answered SLVERR, with the refill count mod 16 in pixel bits 9:6

  // OBSERVED ACTIVITY
  longint cycle = 0;
  int     aw_count = 0;
  int     ar_count = 0;
  longint w_beats = 0;
  longint pad_beats = 0;              // W beats with WSTRB 0
  longint r_beats = 0;
  int     frames_completed = 0;
  int     newest_complete = 0;
  bit     burst_open = 1'b0;
  int     burst_beat = 0;
  int     burst_len = 0;
  bit     burst_padded = 1'b0;        // a pad beat seen in the open burst
  real    stall_start_ns = 0.0;
  bit     completion_held = 1'b0;     // the B that completes a frame is due and held

  // Fab edges that accepted an error, since sys_rst_n last fell
  real    b_error_ns [$];
  real    r_error_ns [$];
  int     r_error_beats [$];          // {beat, beats} of each R error accepted
  real    b_hold_accept_ns = 0.0;     // fab edge that accepted the error released after a hold
  real    r_hold_accept_ns = 0.0;
  bit     first_b_open = 1'b0;        // no B or R accepted since sys_rst_n
  bit     first_r_open = 1'b0;
  logic [1:0] first_bresp, first_rresp;
  real    first_b_wait_ns = 0.0;      // from the edge that completed the burst to the edge that took its B
  real    first_r_wait_ns = 0.0;      // from the edge that took the AR to the edge that took its first beat
  bit     b_hold_sent = 1'b0;
  bit     r_hold_sent = 1'b0;
  int     r_planned_beat = -1;
  bit     error_code = 1'b0;

  // Refills, each counted at the AR of its frame's first segment
  int     refills = 0;
  real    refill_ns [$];
  int     refill_frame [$];

  // DRAM
  logic [27:0]  page_tag [0:PAGES-1];
  bit           page_used [0:PAGES-1];
  bit [255:0]   dram [0:PAGES*128-1];
  bit [11:0]    word_frame [0:PAGES*128-1];
  bit           word_in_flight [0:PAGES*128-1];
  int           pages_in_use = 0;

  // FRAME RECORD
  real complete_ns [0:MAX_FRAMES-1];
  real invalid_ns [0:MAX_FRAMES-1];
  int  words_written [0:MAX_FRAMES-1];
  int  words_acked [0:MAX_FRAMES-1];
  int  frame_config [0:MAX_FRAMES-1];
  int  frame_buffer [0:MAX_FRAMES-1];
  int  occupant [0:2];
  bit [127:0] reached_mask [0:2047];
  int  reached_tag [0:7];

  // CHANNEL STATE
  logic [39:0] aw_address [$];
  logic [7:0]  aw_length [$];
  logic [255:0] w_data_queue [$];
  logic [31:0]  w_strobe_queue [$];
  logic         w_last_queue [$];
  logic [39:0] b_address [$];
  logic [7:0]  b_length [$];
  longint      b_due [$];
  real         b_ready_ns [$];
  logic [39:0] r_address [$];
  logic [7:0]  r_length [$];
  longint      r_due [$];
  real         r_ready_ns [$];
  int          r_refill [$];
  int          r_beat = 0;
  logic [39:0] burst_address;
  bit          reset_seen = 1'b0;
  int          release_edges = 3;     // fab edges since sys_rst_n rose, up to 3
  real         rise_ns = -1.0;        // last fab edge
  int          write_frame = 0;        // frame of the last word written
  bit          toggle_phase = 1'b0;
  bit          stall_before = 1'b0;

  // Previous cycle
  logic        seen_awvalid, seen_wvalid, seen_arvalid, seen_bready, seen_rready;
  logic [39:0] seen_awaddr, seen_araddr;
  logic [7:0]  seen_awlen, seen_arlen;
  logic [255:0] seen_wdata;
  logic [31:0] seen_wstrb;
  logic        seen_wlast;

  // Payloads at the last fab edge, for the hold check
  logic [63:0]  held_aw, held_ar;     // {addr, len, id, size, burst, cache, prot}
  logic [255:0] held_wdata;
  real          fab_edge_ns = 0.0;
  real          fall_ns = -1.0;
  int           edges_since_fall = 2;
  bit           hold_armed = 1'b0;

  initial begin
    for (int index = 0; index < MAX_FRAMES; index++) begin
      complete_ns[index] = 0.0;
      invalid_ns[index] = 0.0;
      words_written[index] = 0;
      words_acked[index] = 0;
      frame_config[index] = -1;
      frame_buffer[index] = -1;
    end
    for (int index = 0; index < PAGES; index++)
      page_used[index] = 1'b0;
    for (int index = 0; index < 3; index++)
      occupant[index] = 0;
    for (int index = 0; index < 8; index++)
      reached_tag[index] = 0;
    drive_idle();
    clear_seen();
  end

  task automatic drive_idle();
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = 4'd0;
    bresp = 2'd0;
    rvalid = 1'b0;
    rid = 4'd0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
  endtask

  task automatic clear_seen();
    seen_awvalid = 1'b0;
    seen_wvalid = 1'b0;
    seen_arvalid = 1'b0;
    seen_bready = 1'b0;
    seen_rready = 1'b0;
  endtask

  function automatic string hex40(logic [39:0] value);
    return $sformatf("0x%010h", value);
  endfunction

  // DRAM PAGES
  function automatic int page_slot(logic [39:0] address, bit create);
    logic [27:0] page;
    int start;
    int slot;
    page = address[39:12];
    start = int'((page ^ (page >> 9) ^ (page >> 19)) % PAGES);
    for (int probe = 0; probe < PAGES; probe++) begin
      slot = (start + probe) % PAGES;
      if (page_used[slot] && page_tag[slot] == page)
        return slot;
      if (!page_used[slot]) begin
        if (!create)
          return -1;
        page_used[slot] = 1'b1;
        page_tag[slot] = page;
        pages_in_use++;
        for (int word = 0; word < 128; word++) begin
          dram[slot * 128 + word] = '0;
          word_frame[slot * 128 + word] = '0;
          word_in_flight[slot * 128 + word] = 1'b0;
        end
        return slot;
      end
    end
    quartz_vsb_tb.fail("the DRAM model is full");
    return -1;
  endfunction

  function automatic int word_slot(logic [39:0] address, bit create);
    int slot;
    slot = page_slot(address, create);
    return slot < 0 ? -1 : slot * 128 + int'(address[11:5]);
  endfunction

  function automatic logic [255:0] read_word(logic [39:0] address);
    int slot;
    slot = word_slot(address, 1'b0);
    return slot < 0 ? '0 : dram[slot];
  endfunction

  // STORED FRAME DECODE
  // A written word fits a configuration and buffer when its address lies in that buffer and its
  // pixels are exactly the stored pixels of that line and word of the frame named in its first slot.
  function automatic bit word_fits(int config_index, int buffer, logic [39:0] address, logic [255:0] data, int frame);
    vsb_config_t config_value;
    longint offset;
    longint line;
    longint word;
    config_value = quartz_vsb_tb.configs[config_index];
    offset = longint'(address) - buffer_base(config_value, buffer);
    if (offset < 0 || offset >= longint'(height(config_value)) * line_bytes(config_value))
      return 1'b0;
    line = offset / line_bytes(config_value);
    word = (offset % line_bytes(config_value)) / WORD_BYTES;
    if (word >= width_words(config_value))
      return 1'b0;
    return pixel_bits(data) == stored_word(config_value, frame, int'(line), int'(word),
                                           quartz_vsb_tb.u_live.line_pixels(frame, int'(line) * config_value.vsub));
  endfunction

  task automatic take_write(logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
    int frame;
    int slot;
    int found;
    int shown;
    int line;
    int word;
    longint offset;
    vsb_config_t config_value;
    if (strobe == '0)
      return;
    if (strobe != '1) begin
      quartz_vsb_tb.fail($sformatf("partial WSTRB %08h at %s", strobe, hex40(address)));
      return;
    end
    slot = word_slot(address, 1'b1);
    dram[slot] = data;

    // The padding after a live line that ended early has no pixel to name its frame. It is taken as
    // part of the frame written last, where that frame must store zero pixels.
    frame = data[29:0] == '0 ? write_frame : pixel_frame(data[29:0]);
    if (frame == 0 || data[29:0] == '0 && frame_config[frame] < 0) begin
      quartz_vsb_tb.fail($sformatf("write of a word with no pixel in slot 0 at %s", hex40(address)));
      return;
    end
    write_frame = frame;

    if (frame_config[frame] < 0) begin
      found = 0;
      for (int index = quartz_vsb_tb.config_count - 1; index >= 0 && !found; index--) begin
        config_value = quartz_vsb_tb.configs[index];
        for (int buffer = 0; buffer < 3 && !found; buffer++)
          if (config_value.enable && word_fits(index, buffer, address, data, frame)) begin
            frame_config[frame] = index;
            frame_buffer[frame] = buffer;
            found = 1;
          end
      end
      if (!found) begin
        quartz_vsb_tb.fail($sformatf("stray write at %s: frame %0d line %0d pixel %0d fits no committed configuration",
                                     hex40(address), frame, pixel_line(data[29:0]), pixel_column(data[29:0])));
        return;
      end
      shown = quartz_vsb_tb.u_emu.current_tag;
      if (shown != 0 && shown != frame && frame_buffer[shown] == frame_buffer[frame] && quartz_vsb_tb.u_emu.before_boundary()
          && !quartz_vsb_tb.reset_during_kind(0, quartz_vsb_tb.u_emu.start_ns[quartz_vsb_tb.u_emu.shown] - 100000.0, $realtime))
        quartz_vsb_tb.fail($sformatf("frame %0d is written into buffer %0d while frame %0d is replayed from it",
                                     frame, frame_buffer[frame], shown));
      if (occupant[frame_buffer[frame]] != 0 && invalid_ns[occupant[frame_buffer[frame]]] == 0.0)
        invalid_ns[occupant[frame_buffer[frame]]] = quartz_vsb_tb.u_live.sof_ns[frame];
      occupant[frame_buffer[frame]] = frame;
    end else if (!word_fits(frame_config[frame], frame_buffer[frame], address, data, frame)) begin
      quartz_vsb_tb.fail($sformatf("frame %0d wrote %s outside its buffer %0d or with wrong pixels (line %0d pixel %0d)",
                                   frame, hex40(address), frame_buffer[frame], pixel_line(data[29:0]), pixel_column(data[29:0])));
      return;
    end

    if (word_frame[slot] == frame[11:0]) begin
      quartz_vsb_tb.fail($sformatf("frame %0d wrote %s twice", frame, hex40(address)));
      return;
    end
    word_frame[slot] = frame[11:0];
    word_in_flight[slot] = 1'b1;
    words_written[frame]++;

    if (track_words) begin
      config_value = quartz_vsb_tb.configs[frame_config[frame]];
      offset = longint'(address) - buffer_base(config_value, frame_buffer[frame]);
      line = int'(offset / line_bytes(config_value));
      word = int'((offset % line_bytes(config_value)) / WORD_BYTES);
      if (reached_tag[frame % 8] != frame) begin
        reached_tag[frame % 8] = frame;
        for (int index = 0; index < 256; index++)
          reached_mask[(frame % 8) * 256 + index] = '0;
      end
      reached_mask[(frame % 8) * 256 + line][word] = 1'b1;
    end
  endtask

  task automatic take_response(logic [39:0] address, logic [7:0] length);
    int slot;
    int frame;
    int expected;
    vsb_config_t config_value;
    for (int beat = 0; beat <= int'(length); beat++) begin
      slot = word_slot(address + 40'(32 * beat), 1'b0);
      if (slot < 0 || !word_in_flight[slot])
        continue;
      word_in_flight[slot] = 1'b0;
      frame = word_frame[slot];
      words_acked[frame]++;
      config_value = quartz_vsb_tb.configs[frame_config[frame]];
      expected = height(config_value) * width_words(config_value);
      if (words_acked[frame] == expected) begin
        complete_ns[frame] = $realtime;
        frames_completed++;
        if (frame > newest_complete)
          newest_complete = frame;
      end
      else if (words_acked[frame] > expected)
        quartz_vsb_tb.fail($sformatf("frame %0d has more words acknowledged than it stores", frame));
    end
  endtask

  // Responses still owed are dropped by a fabric reset, so their words stay uncommitted.
  task automatic drop_in_flight(logic [39:0] address, logic [7:0] length);
    int slot;
    for (int beat = 0; beat <= int'(length); beat++) begin
      slot = word_slot(address + 40'(32 * beat), 1'b0);
      if (slot >= 0)
        word_in_flight[slot] = 1'b0;
    end
  endtask

  // A burst whose response leaves no word of its frame unacknowledged
  function automatic bit completes_frame(logic [39:0] address, logic [7:0] length);
    int slot;
    int frame;
    int words;
    vsb_config_t config_value;
    frame = 0;
    words = 0;
    for (int beat = 0; beat <= int'(length); beat++) begin
      slot = word_slot(address + 40'(32 * beat), 1'b0);
      if (slot >= 0 && word_in_flight[slot]) begin
        frame = word_frame[slot];
        words++;
      end
    end
    if (frame == 0 || frame_config[frame] < 0)
      return 1'b0;
    config_value = quartz_vsb_tb.configs[frame_config[frame]];
    return words_acked[frame] + words == height(config_value) * width_words(config_value);
  endfunction

  // Segment length of a burst
  task automatic check_segment(string channel, logic [39:0] address, int length, int frame);
    vsb_config_t config_value;
    longint offset;
    int word;
    int beats;
    if (frame <= 0 || frame_config[frame] < 0)
      return;
    config_value = quartz_vsb_tb.configs[frame_config[frame]];
    offset = longint'(address) - buffer_base(config_value, frame_buffer[frame]);
    word = int'((offset % line_bytes(config_value)) / WORD_BYTES);
    beats = width_words(config_value) - word < 16 ? width_words(config_value) - word : 16;
    if (length + 1 != beats)
      quartz_vsb_tb.fail($sformatf("%s burst at %s of frame %0d has %0d beats, its segment %0d", channel, hex40(address),
                                   frame, length + 1, beats));
  endtask

  // First segment of a frame's line 0
  function automatic bit starts_frame(logic [39:0] address, int frame);
    if (frame <= 0 || frame_config[frame] < 0)
      return 1'b0;
    return longint'(address) == buffer_base(quartz_vsb_tb.configs[frame_config[frame]], frame_buffer[frame]);
  endfunction

  // ERROR RESPONSES
  function automatic int unsigned next_random();
    error_random ^= error_random << 13;
    error_random ^= error_random >> 17;
    error_random ^= error_random << 5;
    return error_random;
  endfunction

  // Errors alternate between SLVERR and DECERR.
  function automatic logic [1:0] error_response();
    error_code = ~error_code;
    return error_code ? RESP_SLVERR : RESP_DECERR;
  endfunction

  function automatic logic [1:0] noise();
    return response_noise ? 2'(next_random()) : RESP_OKAY;
  endfunction

  // A burst that ends its line
  function automatic bit ends_line(logic [39:0] address, logic [7:0] length);
    int slot;
    int frame;
    longint offset;
    vsb_config_t config_value;
    slot = word_slot(address, 1'b0);
    if (slot < 0)
      return 1'b0;
    frame = word_frame[slot];
    if (frame == 0 || frame_config[frame] < 0)
      return 1'b0;
    config_value = quartz_vsb_tb.configs[frame_config[frame]];
    offset = longint'(address) - buffer_base(config_value, frame_buffer[frame]);
    return int'((offset % line_bytes(config_value)) / WORD_BYTES) + int'(length) + 1 == width_words(config_value);
  endfunction

  function automatic logic [1:0] write_response(logic [39:0] address, logic [7:0] length);
    if (b_hold_error) begin
      b_hold_error = 1'b0;
      b_hold_sent = 1'b1;
      return error_response();
    end
    if (b_errors_due > 0) begin
      b_errors_due--;
      return error_response();
    end
    if (b_error_line_end && ends_line(address, length))
      return error_response();
    if (b_error_percent > 0 && next_random() % 100 < b_error_percent)
      return error_response();
    return RESP_OKAY;
  endfunction

  // The plan names the first (0), middle (1) or last (2) beat of a burst.
  function automatic logic [1:0] read_response(int beat, int length);
    if (beat == 0) begin
      r_planned_beat = -1;
      if (length >= 2 && r_error_plan.size() > 0) begin
        r_planned_beat = r_error_plan[0];
        r_planned_beat = r_planned_beat == 0 ? 0 : r_planned_beat == 1 ? (length + 1) / 2 : length;
        void'(r_error_plan.pop_front());
      end
    end
    if (r_hold_error) begin
      r_hold_error = 1'b0;
      r_hold_sent = 1'b1;
      return error_response();
    end
    if (r_errors_due > 0) begin
      r_errors_due--;
      return error_response();
    end
    if (beat == r_planned_beat)
      return error_response();
    if (r_error_percent > 0 && next_random() % 100 < r_error_percent)
      return error_response();
    return RESP_OKAY;
  endfunction

  // CHANNEL CHECKS
  task automatic check_request(string channel, logic [39:0] address, logic [7:0] length, logic [3:0] id,
                               logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] protection);
    if (id != 4'd0 || size != 3'd5 || burst != 2'b01 || cache != 4'b0011 || protection != 3'b000)
      quartz_vsb_tb.fail($sformatf("%s fields id %0d size %0d burst %0d cache %0h prot %0h", channel, id, size, burst, cache, protection));
    if (address[8:0] != 9'd0)
      quartz_vsb_tb.fail($sformatf("%s address %s does not start a 512 B segment", channel, hex40(address)));
    if (length > 8'd15)
      quartz_vsb_tb.fail($sformatf("%s burst of %0d beats", channel, length + 1));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096)
      quartz_vsb_tb.fail($sformatf("%s burst at %s of %0d beats crosses 4 KiB", channel, hex40(address), length + 1));
  endtask

  function automatic bit ready_policy(int mode);
    if (mode == READY_RANDOM)
      return ($urandom % 100) < ready_percent;
    if (mode == READY_TOGGLE)
      return toggle_phase;
    return 1'b1;
  endfunction

  function automatic longint latency(int low, int high);
    return longint'(low + (high > low ? $urandom % (high - low + 1) : 0));
  endfunction

  // RESET
  // The fabric is reset with sys_rst_n, and its valid and ready outputs drop at once.
  always @(negedge sys_rst_n) begin
    reset_seen = 1'b1;
    b_error_ns.delete();
    r_error_ns.delete();
    r_error_beats.delete();
    first_b_open = 1'b1;
    first_r_open = 1'b1;
    fall_ns = $realtime;
    edges_since_fall = 0;
    drive_idle();
    fork
      begin
        #(SKEW / 2.0);
        if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 || bready !== 1'b0 || rready !== 1'b0)
          quartz_vsb_tb.fail("AXI valid or ready outputs were not cleared at once by sys_rst_n");
      end
    join_none
  end

  // The fab logic leaves reset two fab edges after sys_rst_n rises at the earliest, and offers
  // nothing before that. A fab edge at the very instant of the release is always counted, whatever
  // order the simulator runs the two events in, because the reset synchronizer may take it.
  always @(posedge sys_rst_n)
    release_edges = rise_ns == $realtime ? 1 : 0;

  always @(posedge fab_clk) begin
    rise_ns = $realtime;
    if (sys_rst_n && release_edges < 3)
      release_edges++;
  end

  // PAYLOAD HOLD
  // A payload output moves only at a fab edge that leaves its valid high, and at the first fab edge
  // after sys_rst_n falls, which can still load a request queued behind the one on the pins. WSTRB
  // and WLAST are low whenever WVALID is. The outputs are judged from the first release of
  // sys_rst_n on, and a sample taken just after sys_rst_n fell is skipped, because the valids it
  // shows were cleared after the edge that set the payloads.
  always @(posedge fab_clk) begin
    fab_edge_ns = $realtime;
    if (edges_since_fall < 2)
      edges_since_fall++;
  end

  always @(negedge core_clk)
    if (fab_clk) begin
      if (hold_armed && fall_ns < fab_edge_ns) begin
        if (edges_since_fall != 1)
          check_hold();
        if (!wvalid && (wstrb !== '0 || wlast !== 1'b0))
          quartz_vsb_tb.fail($sformatf("WSTRB %08h and WLAST %b with WVALID low", wstrb, wlast));
      end
      held_aw = {awaddr, awlen, awid, awsize, awburst, awcache, awprot};
      held_ar = {araddr, arlen, arid, arsize, arburst, arcache, arprot};
      held_wdata = wdata;
      if (sys_rst_n && release_edges == 3)
        hold_armed = 1'b1;
    end

  task automatic check_hold();
    if (!awvalid && {awaddr, awlen, awid, awsize, awburst, awcache, awprot} !== held_aw)
      quartz_vsb_tb.fail($sformatf("AW payload moved from %s length %0d to %s length %0d with AWVALID low%s",
                                   hex40(held_aw[63:24]), held_aw[23:16], hex40(awaddr), awlen, reset_text()));
    if (!arvalid && {araddr, arlen, arid, arsize, arburst, arcache, arprot} !== held_ar)
      quartz_vsb_tb.fail($sformatf("AR payload moved from %s length %0d to %s length %0d with ARVALID low%s",
                                   hex40(held_ar[63:24]), held_ar[23:16], hex40(araddr), arlen, reset_text()));
    if (!wvalid && wdata !== held_wdata)
      quartz_vsb_tb.fail($sformatf("WDATA moved from slot 0 %08h to %08h with WVALID low%s",
                                   held_wdata[31:0], wdata[31:0], reset_text()));
  endtask

  function automatic string reset_text();
    if (sys_rst_n && release_edges < 3)
      return $sformatf(", %0d fab edges after sys_rst_n rose", release_edges);
    if (!sys_rst_n || edges_since_fall < 2)
      return $sformatf(", %0d fab edges after sys_rst_n fell", edges_since_fall);
    return "";
  endfunction

  task automatic reset_channels();
    for (int index = 0; index < b_address.size(); index++)
      drop_in_flight(b_address[index], b_length[index]);
    if (burst_open)
      drop_in_flight(burst_address, 8'(burst_beat));
    aw_address.delete();
    aw_length.delete();
    w_data_queue.delete();
    w_strobe_queue.delete();
    w_last_queue.delete();
    b_address.delete();
    b_length.delete();
    b_due.delete();
    b_ready_ns.delete();
    r_address.delete();
    r_length.delete();
    r_due.delete();
    r_ready_ns.delete();
    r_refill.delete();
    r_planned_beat = -1;
    r_beat = 0;
    burst_open = 1'b0;
    burst_beat = 0;
    write_frame = 0;
    drive_idle();
    clear_seen();
  endtask

  // CHANNEL PROCESS
  // Everything happens on the core_clk falling edge after each fab_clk rising edge. The handshakes
  // of the edge use the values of the cycle before it, then the outputs are sampled and the next
  // inputs driven.
  always @(negedge core_clk)
    if (fab_clk) begin
      cycle++;
      toggle_phase = ~toggle_phase;

      if (reset_seen || !sys_rst_n) begin
        reset_seen = 1'b0;
        reset_channels();
      end
      if (!sys_rst_n) begin
        if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 || bready !== 1'b0 || rready !== 1'b0)
          quartz_vsb_tb.fail("an AXI valid or ready output is high while sys_rst_n is low");
      end else begin
        if (release_edges <= 2 && (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 || bready !== 1'b0 || rready !== 1'b0))
          quartz_vsb_tb.fail($sformatf("an AXI valid or ready output is high with %0d of two fab edges passed since sys_rst_n rose", release_edges));
        channel_cycle();
      end
    end

  task automatic channel_cycle();
    bit hs_aw, hs_w, hs_ar, hs_b, hs_r;
    logic [255:0] beat_data;
    logic [31:0] beat_strobe;
    logic beat_last;

    // Handshakes at this edge
    hs_aw = seen_awvalid && awready;
    hs_w = seen_wvalid && wready;
    hs_ar = seen_arvalid && arready;
    hs_b = bvalid && seen_bready;
    hs_r = rvalid && seen_rready;

    if (hs_aw) begin
      aw_address.push_back(seen_awaddr);
      aw_length.push_back(seen_awlen);
      aw_count++;
    end
    if (hs_w) begin
      w_data_queue.push_back(seen_wdata);
      w_strobe_queue.push_back(seen_wstrb);
      w_last_queue.push_back(seen_wlast);
      w_beats++;
      if (seen_wstrb == '0)
        pad_beats++;
    end
    if (hs_ar) begin
      for (int beat = 0; beat <= int'(seen_arlen); beat++) begin
        int slot;
        slot = word_slot(seen_araddr + 40'(32 * beat), 1'b0);
        if (slot >= 0 && word_in_flight[slot])
          quartz_vsb_tb.fail($sformatf("read of %s before its write was acknowledged", hex40(seen_araddr + 40'(32 * beat))));
      end
      begin
        int slot;
        slot = word_slot(seen_araddr, 1'b0);
        if (slot >= 0) begin
          check_segment("AR", seen_araddr, int'(seen_arlen), word_frame[slot]);
          if (starts_frame(seen_araddr, word_frame[slot])) begin
            refills++;
            refill_ns.push_back(fab_edge_ns);
            refill_frame.push_back(word_frame[slot]);
          end
        end
      end
      r_address.push_back(seen_araddr);
      r_length.push_back(seen_arlen);
      r_due.push_back(cycle + latency(r_latency_min, r_latency_max));
      r_ready_ns.push_back(fab_edge_ns);
      r_refill.push_back(refills - 1);
      ar_count++;
    end
    if (hs_b) begin
      take_response(b_address[0], b_length[0]);
      if (is_error(bresp))
        b_error_ns.push_back(fab_edge_ns);
      if (b_hold_sent) begin
        b_hold_sent = 1'b0;
        b_hold_accept_ns = fab_edge_ns;
      end
      if (first_b_open) begin
        first_b_open = 1'b0;
        first_bresp = bresp;
        first_b_wait_ns = fab_edge_ns - b_ready_ns[0];
      end
      void'(b_address.pop_front());
      void'(b_length.pop_front());
      void'(b_due.pop_front());
      void'(b_ready_ns.pop_front());
    end
    if (hs_r) begin
      r_beats++;
      if (is_error(rresp)) begin
        r_error_ns.push_back(fab_edge_ns);
        r_error_beats.push_back({16'(r_beat), 16'(int'(r_length[0]) + 1)});
      end
      if (r_hold_sent) begin
        r_hold_sent = 1'b0;
        r_hold_accept_ns = fab_edge_ns;
      end
      if (first_r_open) begin
        first_r_open = 1'b0;
        first_rresp = rresp;
        first_r_wait_ns = fab_edge_ns - r_ready_ns[0];
      end
      r_beat++;
      if (r_beat > int'(r_length[0])) begin
        r_beat = 0;
        void'(r_address.pop_front());
        void'(r_length.pop_front());
        void'(r_due.pop_front());
        void'(r_ready_ns.pop_front());
        void'(r_refill.pop_front());
      end
    end

    // W beats to bursts, in order, W ahead of AW allowed
    while (w_data_queue.size() > 0 && (burst_open || aw_address.size() > 0)) begin
      if (!burst_open) begin
        burst_open = 1'b1;
        burst_address = aw_address.pop_front();
        burst_len = int'(aw_length.pop_front());
        burst_beat = 0;
      end
      beat_data = w_data_queue.pop_front();
      beat_strobe = w_strobe_queue.pop_front();
      beat_last = w_last_queue.pop_front();
      if (beat_last != (burst_beat == burst_len))
        quartz_vsb_tb.fail($sformatf("WLAST is %0d on beat %0d of a %0d-beat burst at %s",
                                     beat_last, burst_beat + 1, burst_len + 1, hex40(burst_address)));
      if (burst_beat == 0)
        burst_padded = 1'b0;
      if (beat_strobe == '0 && burst_beat == 0)
        quartz_vsb_tb.fail($sformatf("the %0d-beat burst at %s starts with a pad beat", burst_len + 1, hex40(burst_address)));
      else if (beat_strobe != '0 && burst_padded)
        quartz_vsb_tb.fail($sformatf("beat %0d of the %0d-beat burst at %s carries data after a pad beat",
                                     burst_beat + 1, burst_len + 1, hex40(burst_address)));
      if (beat_strobe == '0)
        burst_padded = 1'b1;
      take_write(burst_address + 40'(32 * burst_beat), beat_data, beat_strobe);
      if (burst_beat == 0 && beat_strobe != '0)
        check_segment("AW", burst_address, burst_len, write_frame);
      burst_beat++;
      if (burst_beat > burst_len) begin
        b_address.push_back(burst_address);
        b_length.push_back(8'(burst_len));
        b_due.push_back(cycle + latency(b_latency_min, b_latency_max));
        b_ready_ns.push_back(fab_edge_ns);
        burst_open = 1'b0;
        burst_beat = 0;
      end
    end

    // Valid held until ready, payload stable while waiting
    if (seen_awvalid && !hs_aw && (!awvalid || awaddr != seen_awaddr || awlen != seen_awlen))
      quartz_vsb_tb.fail("AW changed or dropped before AWREADY");
    if (seen_wvalid && !hs_w && (!wvalid || wdata != seen_wdata || wstrb != seen_wstrb || wlast != seen_wlast))
      quartz_vsb_tb.fail("W changed or dropped before WREADY");
    if (seen_arvalid && !hs_ar && (!arvalid || araddr != seen_araddr || arlen != seen_arlen))
      quartz_vsb_tb.fail("AR changed or dropped before ARREADY");
    if (awvalid && (!seen_awvalid || hs_aw))
      check_request("AW", awaddr, awlen, awid, awsize, awburst, awcache, awprot);
    if (arvalid && (!seen_arvalid || hs_ar))
      check_request("AR", araddr, arlen, arid, arsize, arburst, arcache, arprot);
    if ((^{awvalid, wvalid, arvalid, bready, rready}) === 1'bx)
      quartz_vsb_tb.fail($sformatf("AXI valid and ready outputs are unknown after reset (awvalid %b wvalid %b arvalid %b bready %b rready %b)",
                                   awvalid, wvalid, arvalid, bready, rready));

    seen_awvalid = awvalid;
    seen_wvalid = wvalid;
    seen_arvalid = arvalid;
    seen_bready = bready;
    seen_rready = rready;
    seen_awaddr = awaddr;
    seen_awlen = awlen;
    seen_araddr = araddr;
    seen_arlen = arlen;
    seen_wdata = wdata;
    seen_wstrb = wstrb;
    seen_wlast = wlast;

    // Next cycle
    if (write_stall && !stall_before)
      stall_start_ns = $realtime;
    stall_before = write_stall;
    awready = !write_stall && ready_policy(aw_mode);
    wready = !write_stall && ready_policy(w_mode);
    arready = !read_stall && ready_policy(ar_mode);
    if (!bvalid || hs_b) begin
      bvalid = b_address.size() > 0 && b_due[0] <= cycle && !write_stall && $realtime >= b_hold_ns;
      completion_held = bvalid && $realtime < completion_release_ns && completes_frame(b_address[0], b_length[0]);
      if (completion_held)
        bvalid = 1'b0;
      bresp = bvalid ? write_response(b_address[0], b_length[0]) : noise();
    end
    if (!rvalid || hs_r) begin
      rvalid = r_address.size() > 0 && r_due[0] <= cycle && !read_stall && $realtime >= r_hold_ns && ready_policy(r_mode);
      if (rvalid) begin
        rdata = read_word(r_address[0] + 40'(32 * r_beat));
        rlast = r_beat == int'(r_length[0]);
        rresp = read_response(r_beat, int'(r_length[0]));
        if (mark_refills) begin
          for (int slot = 0; slot < 8; slot++)
            rdata[32 * slot + 6 +: 4] = 4'(r_refill[0]);
          rresp = RESP_SLVERR;
        end
      end else begin
        rdata = '0;
        rlast = 1'b0;
        rresp = noise();
      end
    end
  endtask

endmodule
