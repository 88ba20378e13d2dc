`timescale 1ns/1ps

module quartz_vsb_tb;
  import vsb_tb_pkg::*;

  localparam real SKEW = 0.1;
  localparam int  KIND_SYS = 0;
  localparam int  KIND_VID = 1;
  localparam int  KIND_EMU = 2;

  // CLOCKS
  real  core_period = 1.0;
  real  vid_period = 5.0;
  real  emu_period = 20.0;
  real  emu_fill_period = 0.05;       // fill frames at the reset geometry carry no data, so they are run fast
  real  emu_blank_period = 1.0;       // their blanking leaves the refill a few microseconds for the next header
  bit   fast_fills = 1'b1;              // fill frames at the reset geometry run fast, the other clocks held
  real  fill_lead_ns = 0.0;           // the other clocks restart this long before the fill's boundary
  real  fill_header_ns = 0.0;         // and, if set, stop again this long into its blanking
  bit   holding = 1'b0;               // core, fab and vid clocks held through a fill frame
  wire  hold_request;
  real  hold_from = 0.0;
  real  held_ns = 0.0;
  real  emu_shift_ns = 0.0;           // added once to the next emu_clk half period
  bit   emu_stop = 1'b0;
  bit   vid_stop = 1'b0;
  logic emu_stop_level = 1'b0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic scan_clk = 1'b0;

  // RESETS
  logic sys_rst_n = 1'b0;
  logic vid_rst_n = 1'b0;
  logic emu_rst_n = 1'b0;
  int   reset_kind [$];
  real  reset_from [$];
  real  reset_to [$];                 // 0 while the reset is held
  int   emu_since_release = 0;        // emu_clk edges since sys_rst_n or emu_rst_n rose
  int   last_release = KIND_SYS;      // the one of the two that rose last
  longint emu_edges = 0;
  real  emu_edge_ns [0:15];           // last emu_clk rising edges
  int   stale_errors [0:1];           // error counts when sys_rst_n last fell
  longint stale_edge = -100;
  real  emu_reset_words_ns = 0.0;     // fourth emu edge before emu_rst_n last fell

  // DUT PORTS
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  wire  [3:0]   axi_awid, axi_awcache, axi_bid, axi_arid, axi_arcache, axi_rid;
  wire  [39:0]  axi_awaddr, axi_araddr;
  wire  [7:0]   axi_awlen, axi_arlen;
  wire  [2:0]   axi_awsize, axi_awprot, axi_arsize, axi_arprot;
  wire  [1:0]   axi_awburst, axi_bresp, axi_arburst, axi_rresp;
  wire  [255:0] axi_wdata, axi_rdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  wire          vid_valid, vid_sof, vid_sol, vid_eol;
  wire  [239:0] vid_data;
  wire  [29:0]  emu_pix_data;
  wire          emu_pix_de, emu_pix_hsync, emu_pix_vsync, emu_rb_valid;
  wire          emu_cmd_valid;
  wire  [15:0]  emu_cmd_data;

  quartz_vsb dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .vid_clk       (vid_clk),
    .emu_clk       (emu_clk),
    .scan_clk      (scan_clk),
    .sys_rst_n     (sys_rst_n),
    .vid_rst_n     (vid_rst_n),
    .emu_rst_n     (emu_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .vid_valid     (vid_valid),
    .vid_sof       (vid_sof),
    .vid_sol       (vid_sol),
    .vid_eol       (vid_eol),
    .vid_data      (vid_data),
    .emu_pix_data  (emu_pix_data),
    .emu_pix_de    (emu_pix_de),
    .emu_pix_hsync (emu_pix_hsync),
    .emu_pix_vsync (emu_pix_vsync),
    .emu_rb_valid  (emu_rb_valid),
    .emu_cmd_valid (emu_cmd_valid),
    .emu_cmd_data  (emu_cmd_data)
  );

  vsb_tb_axi u_axi (
    .core_clk  (core_clk),
    .fab_clk   (fab_clk),
    .sys_rst_n (sys_rst_n),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awid      (axi_awid),
    .awaddr    (axi_awaddr),
    .awlen     (axi_awlen),
    .awsize    (axi_awsize),
    .awburst   (axi_awburst),
    .awcache   (axi_awcache),
    .awprot    (axi_awprot),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .wlast     (axi_wlast),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bid       (axi_bid),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .arid      (axi_arid),
    .araddr    (axi_araddr),
    .arlen     (axi_arlen),
    .arsize    (axi_arsize),
    .arburst   (axi_arburst),
    .arcache   (axi_arcache),
    .arprot    (axi_arprot),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rid       (axi_rid),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .rlast     (axi_rlast)
  );

  vsb_tb_live u_live (
    .vid_clk   (vid_clk),
    .vid_valid (vid_valid),
    .vid_sof   (vid_sof),
    .vid_sol   (vid_sol),
    .vid_eol   (vid_eol),
    .vid_data  (vid_data)
  );

  vsb_tb_emu u_emu (
    .emu_clk       (emu_clk),
    .emu_rst_n     (emu_rst_n),
    .emu_pix_data  (emu_pix_data),
    .emu_pix_de    (emu_pix_de),
    .emu_pix_hsync (emu_pix_hsync),
    .emu_pix_vsync (emu_pix_vsync),
    .emu_rb_valid  (emu_rb_valid)
  );

  vsb_tb_cmd u_cmd (
    .emu_clk       (emu_clk),
    .emu_rst_n     (emu_rst_n),
    .emu_cmd_valid (emu_cmd_valid),
    .emu_cmd_data  (emu_cmd_data)
  );

  // CONFIGURATIONS
  // Every committed configuration is kept, so that any stored or shown frame can be matched to one.
  vsb_config_t configs [0:MAX_CONFIGS-1];
  int          config_count = 0;
  logic [15:0] staged [0:63];
  int          config_addresses [$] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09,
                                        'h10, 'h11, 'h12, 'h13, 'h14, 'h15};

  // RUN STATE
  string test_name = "workload";
  int    seed = 1;
  string step = "start";
  bit    failed = 1'b0;
  real   watchdog_us = 1000.0;
  real   limit_us = 0.0;                // +limit_us stops a run early, to look at its first part

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns in %s, %s: %s", $realtime, test_name, step, message);
    $display("state: live frame %0d, newest stored %0d, emulated frame %0d line %0d pixel %0d showing %0d, %0d AW %0d AR, resets %0d%0d%0d",
             u_live.frame, u_axi.newest_complete, u_emu.shown, u_emu.line, u_emu.column, u_emu.current_tag,
             u_axi.aw_count, u_axi.ar_count, sys_rst_n, vid_rst_n, emu_rst_n);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%10.3f us  %s", $realtime / 1000.0, message);
  endfunction

  // CLOCK GENERATORS
  // Through the active lines of a fill frame at the reset geometry the other clocks pause, since
  // nothing but the pixel output has work then and every clock edge costs simulation time. Time
  // spent so is left out of the watchdog and of every wait's time-out.
  assign hold_request = u_emu.quiet & sys_rst_n & vid_rst_n & emu_rst_n;

  task automatic run_core_clocks();
    forever begin
      if (hold_request) begin
        holding = 1'b1;
        hold_from = $realtime;
        @(negedge hold_request);
        held_ns += $realtime - hold_from;
        holding = 1'b0;
      end
      #(core_period / 2.0);
      core_clk = 1'b1;
      fab_clk = ~fab_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_vid_clock(real phase);
    #(phase);
    forever begin
      #(vid_period / 2.0);
      vid_clk = ~vid_clk;
      while (vid_stop && !vid_clk)
        @(posedge fab_clk);
      if (!vid_clk && hold_request)
        @(negedge hold_request);
    end
  endtask

  // emu_clk stops at the level asked for and restarts with a full half period
  task automatic run_emu_clock(real phase);
    real half;
    #(phase);
    forever begin
      half = (!fast_fills ? emu_period : u_emu.fast_fill ? emu_fill_period
              : u_emu.fill_blanking && emu_period > emu_blank_period ? emu_blank_period : emu_period) / 2.0;
      half += emu_shift_ns;
      emu_shift_ns = 0.0;
      #(half);
      emu_clk = ~emu_clk;
      while (emu_stop && emu_clk == emu_stop_level)
        @(posedge fab_clk);
    end
  endtask

  // Time with the core clock running
  function automatic real run_ns();
    return $realtime - held_ns - (holding ? $realtime - hold_from : 0.0);
  endfunction

  task automatic poll(real step_ns);
    if (holding)
      @(posedge fab_clk);
    else
      #(step_ns);
  endtask

  // RESETS
  function automatic real slowest_period();
    real slowest;
    slowest = 2.0 * core_period;
    if (vid_period > slowest)
      slowest = vid_period;
    if (emu_period > slowest)
      slowest = emu_period;
    return slowest;
  endfunction

  // Minimum reset length
  function automatic real min_reset_ns();
    real length;
    length = 4.0 * slowest_period();
    if (length < 16.0 * core_period)
      length = 16.0 * core_period;
    return length;
  endfunction

  task automatic assert_reset(int kind);
    if (kind == KIND_SYS) begin
      stale_errors[0] = error_count(0, $realtime);
      stale_errors[1] = error_count(1, $realtime);
      stale_edge = emu_edges;
      sys_rst_n = 1'b0;
    end else if (kind == KIND_VID)
      vid_rst_n = 1'b0;
    else begin
      emu_reset_words_ns = emu_edges >= 4 ? emu_edge_ns[(emu_edges - 4) % 16] : 0.0;
      emu_rst_n = 1'b0;
      reset_registers();
    end
    reset_kind.push_back(kind);
    reset_from.push_back($realtime);
    reset_to.push_back(0.0);
  endtask

  task automatic release_reset(int kind);
    if (kind == KIND_SYS)
      sys_rst_n = 1'b1;
    else if (kind == KIND_VID)
      vid_rst_n = 1'b1;
    else
      emu_rst_n = 1'b1;
    if (kind != KIND_VID) begin
      emu_since_release = 0;
      last_release = kind;
    end
    for (int index = 0; index < reset_kind.size(); index++)
      if (reset_kind[index] == kind && reset_to[index] == 0.0)
        reset_to[index] = $realtime;
  endtask

  task automatic pulse_reset(int kind, real length_ns);
    assert_reset(kind);
    #(length_ns);
    release_reset(kind);
  endtask

  function automatic bit reset_during(real from_ns, real to_ns, bit with_vid);
    for (int index = 0; index < reset_kind.size(); index++)
      if ((reset_kind[index] != KIND_VID || with_vid) && reset_from[index] <= to_ns
          && (reset_to[index] == 0.0 || reset_to[index] >= from_ns))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic real last_sys_release(real before_ns);
    real last;
    last = 0.0;
    for (int index = 0; index < reset_kind.size(); index++)
      if (reset_kind[index] == KIND_SYS && reset_to[index] != 0.0 && reset_to[index] <= before_ns && reset_to[index] > last)
        last = reset_to[index];
    return last;
  endfunction

  // A frame shown across a reset of the core or emu side may stop early and end in fill.
  function automatic bit excused(int shown_index);
    if (shown_index == 0 || u_emu.cut[shown_index - 1])
      return 1'b1;
    return reset_during(u_emu.start_ns[shown_index - 1], u_emu.now_ns, 1'b0);
  endfunction

  // REGISTER MODEL
  task automatic reset_registers();
    vsb_config_t reset_value;
    reset_value = reset_config();
    foreach (staged[address])
      staged[address] = '0;
    foreach (config_addresses[index])
      staged[config_addresses[index]] = register_value(reset_value, config_addresses[index]);
  endtask

  function automatic int add_config(vsb_config_t config_value);
    for (int index = 0; index < config_count; index++)
      if (configs[index] == config_value)
        return index;
    if (config_count == MAX_CONFIGS)
      fail("too many configurations for the record");
    configs[config_count] = config_value;
    config_count++;
    return config_count - 1;
  endfunction

  task automatic write_register(int address, int value);
    u_cmd.send({OPCODE_WRITE, 4'h0, address[7:0]});
    u_cmd.send(value[15:0]);
    staged[address] = value[15:0];
  endtask

  // Staged configuration
  function automatic vsb_config_t staged_config();
    vsb_config_t config_value;
    config_value = '0;
    config_value.enable = staged[REG_CTRL][0];
    config_value.hsub = 3'(subsample_factor(staged[REG_CTRL][2:1]));
    config_value.vsub = 3'(subsample_factor(staged[REG_CTRL][4:3]));
    config_value.live_width = staged[REG_LIVE_WIDTH];
    config_value.live_height = staged[REG_LIVE_HEIGHT];
    config_value.stride = staged[REG_STRIDE];
    config_value.base0 = {staged['h05][11:0], staged['h04], 12'h000};
    config_value.base1 = {staged['h07][11:0], staged['h06], 12'h000};
    config_value.base2 = {staged['h09][11:0], staged['h08], 12'h000};
    config_value.h_front = staged[REG_H_FRONT][11:0];
    config_value.h_sync = staged[REG_H_SYNC][11:0];
    config_value.h_back = staged[REG_H_BACK][11:0];
    config_value.v_front = staged[REG_V_FRONT][11:0];
    config_value.v_sync = staged[REG_V_SYNC][11:0];
    config_value.v_back = staged[REG_V_BACK][11:0];
    return config_value;
  endfunction

  task automatic commit();
    int index;
    u_cmd.send({OPCODE_COMMIT, 12'h000});
    index = add_config(staged_config());
  endtask

  task automatic stage(vsb_config_t config_value);
    foreach (config_addresses[index])
      write_register(config_addresses[index], register_value(config_value, config_addresses[index]));
  endtask

  task automatic apply_config(vsb_config_t config_value);
    stage(config_value);
    commit();
  endtask

  // Expected readback
  task automatic read_register(int address);
    if (address == REG_INFO)
      u_cmd.send_read(address, INFO_VERSION << 8, 'hFF00);
    else if (is_config_register(address))
      u_cmd.send_read(address, staged[address], 'hFFFF);
    else if (address >= REG_GEN && address <= REG_READ_ERRORS)
      u_cmd.send_read(address, 0, 0);
    else
      u_cmd.send_read(address, 0, 'hFFFF);
  endtask

  // WAITS
  // Conditions are polled at clock edges rather than waited for, since Verilator evaluates every
  // wait expression at every time step of the run.
  task automatic wait_commands(real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!u_cmd.idle()) begin
      if ($realtime > deadline)
        fail("watchdog: command words not sent");
      #(50.0);
    end
  endtask

  task automatic wait_new_frames(int count, real timeout_us);
    int target;
    real deadline;
    target = u_emu.new_frames + count;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.new_frames < target) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: %0d newer frames not replayed within %0.0f us", count, timeout_us));
      poll(100.0);
    end
  endtask

  // Frame after a given one replayed
  task automatic wait_replayed_after(int frame, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.latest_tag <= frame) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: no frame after frame %0d replayed within %0.0f us", frame, timeout_us));
      poll(100.0);
    end
  endtask

  task automatic wait_stored_after(int frame, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_axi.newest_complete <= frame) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: no frame after frame %0d stored within %0.0f us", frame, timeout_us));
      poll(100.0);
    end
  endtask

  task automatic wait_showing_after(int frame, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.current_tag <= frame) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: no frame after frame %0d shown within %0.0f us", frame, timeout_us));
      poll(100.0);
    end
  endtask

  // Emulated frame in its vertical blanking or later
  task automatic wait_blanking(int index, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (!(u_emu.shown > index || u_emu.shown == index && u_emu.resolved && u_emu.line >= u_emu.lines)) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: emulated frame %0d not in its blanking within %0.0f us", index, timeout_us));
      poll(100.0);
    end
  endtask

  task automatic wait_shown(int count, real timeout_us);
    int target;
    real deadline;
    target = u_emu.shown + count;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.shown < target) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: %0d emulated frames not shown within %0.0f us", count, timeout_us));
      poll(100.0);
    end
  endtask

  // Command words are taken from the fourth emu_clk edge after emu_rst_n rises, so the first words
  // after a reset wait for it.
  task automatic wait_command_port();
    repeat (4)
      @(posedge emu_clk);
  endtask

  task automatic wait_live_frame_end();
    while (u_live.in_frame)
      @(posedge vid_clk);
  endtask

  task automatic wait_emu_position(int target_line, int target_column);
    while (!(u_emu.synced && (u_emu.resolved || target_line == 0) && u_emu.line == target_line && u_emu.column == target_column))
      @(posedge emu_clk);
  endtask

  // Cycle near the end of the last active line
  task automatic wait_emu_boundary(int offset);
    while (!(u_emu.synced && u_emu.resolved && u_emu.line == u_emu.lines - 1 && u_emu.column == u_emu.width - 1 + offset))
      @(posedge emu_clk);
  endtask

  task automatic set_live(vsb_config_t config_value, int line_gap, int frame_gap);
    u_live.words_per_line = (int'(config_value.live_width) + 7) / 8;
    u_live.lines_per_frame = config_value.live_height;
    u_live.line_gap = line_gap;
    u_live.frame_gap = frame_gap;
  endtask

  // The source stops at a frame end and restarts once the ingest has the new set, so that no
  // frame is sent with one geometry and stored with another.
  task automatic switch_config(vsb_config_t config_value, int line_gap, int frame_gap);
    u_live.running = 1'b0;
    wait_live_frame_end();
    apply_config(config_value);
    wait_commands(20000.0);
    #(2000.0);
    set_live(config_value, line_gap, frame_gap);
    u_live.running = 1'b1;
  endtask

  // BOOT
  task automatic boot(vsb_config_t config_value, int line_gap, int frame_gap);
    release_resets();
    start_traffic(config_value, line_gap, frame_gap);
  endtask

  task automatic release_resets();
    reset_registers();
    config_count = 0;
    if (add_config(reset_config()) != 0)
      fail("the reset configuration is not the first");
    reset_kind.push_back(KIND_SYS);
    reset_from.push_back(0.0);
    reset_to.push_back(0.0);
    reset_kind.push_back(KIND_VID);
    reset_from.push_back(0.0);
    reset_to.push_back(0.0);
    reset_kind.push_back(KIND_EMU);
    reset_from.push_back(0.0);
    reset_to.push_back(0.0);
    #(min_reset_ns() + 10.0 + ($urandom % 100));
    release_reset(KIND_SYS);
    #($urandom % 30);
    release_reset(KIND_VID);
    #($urandom % 30);
    release_reset(KIND_EMU);
    wait_command_port();
  endtask

  task automatic start_traffic(vsb_config_t config_value, int line_gap, int frame_gap);
    step = "programming";
    apply_config(config_value);
    wait_commands(20000.0);
    #(1000.0);
    set_live(config_value, line_gap, frame_gap);
    u_live.running = 1'b1;
    step = "running";
  endtask

  // STORED FRAME AGAINST THE MODEL
  // The vector gives every word of one stored frame with frame number 0, and the frame's own
  // number is added to the slots that hold pixels.
  logic [295:0] vector [0:4095];

  task automatic compare_stored(string name, int frame);
    vsb_config_t config_value;
    logic [255:0] expected;
    logic [255:0] actual;
    longint base;
    int words;
    if (u_axi.frame_config[frame] < 0 || u_axi.complete_ns[frame] == 0.0) begin
      fail($sformatf("frame %0d is not stored, so it can't be compared with %s", frame, name));
      return;
    end
    for (int index = 0; index < 4096; index++)
      vector[index] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, vector);
    config_value = configs[u_axi.frame_config[frame]];
    words = int'(vector[0][223:208]) * int'(vector[0][31:0]);
    if (vector[0][295:280] != config_value.live_width || vector[0][279:264] != config_value.live_height
        || vector[0][263:260] != 4'(config_value.hsub) || vector[0][259:256] != 4'(config_value.vsub)
        || vector[0][255:240] != config_value.stride || int'(vector[0][239:224]) != width_px(config_value)
        || words != height(config_value) * width_words(config_value)) begin
      fail($sformatf("%s describes another configuration than frame %0d was stored with", name, frame));
      return;
    end
    base = buffer_base(config_value, u_axi.frame_buffer[frame]);
    for (int index = 1; index <= words; index++) begin
      expected = vector[index][255:0];
      for (int slot = 0; slot < 8; slot++)
        if (vector[index][288 + slot])
          expected[32 * slot + 18 +: 12] = frame[11:0];
      actual = pixel_bits(u_axi.read_word(40'(base + longint'(vector[index][287:256]))));
      if (actual != expected) begin
        fail($sformatf("frame %0d word at offset %0h differs from %s", frame, vector[index][287:256], name));
        return;
      end
    end
    note($sformatf("frame %0d in buffer %0d matches %s (%0d words)", frame, u_axi.frame_buffer[frame], name, words));
  endtask

  // END OF RUN CHECKS
  function automatic int newest_available(real early_ns, real late_ns);
    int newest;
    real released;
    newest = 0;
    released = last_sys_release(early_ns);
    for (int frame = 1; frame <= u_live.frame; frame++)
      if (u_axi.complete_ns[frame] > 0.0 && u_axi.complete_ns[frame] <= early_ns
          && (u_axi.invalid_ns[frame] == 0.0 || u_axi.invalid_ns[frame] > late_ns) && u_live.sof_ns[frame] > released)
        newest = frame;
    return newest;
  endfunction

  // Replay choice at each emulated boundary: the newest complete frame, else the last one again,
  // else fill. A frame completed within the boundary's uncertainty may go either way.
  task automatic check_choices();
    real early_ns;
    real late_ns;
    int choice;
    int previous;
    int newest;
    int repeats;
    int fills;
    int checked;
    repeats = 0;
    fills = 0;
    checked = 0;
    // The frame in progress counts once its first pixel names its frame.
    for (int index = 1; index <= u_emu.shown; index++) begin
      if (index == u_emu.shown && !(u_emu.synced && u_emu.current_tag != 0))
        continue;
      if (index < u_emu.shown && u_emu.cut[index] || u_emu.cut[index - 1] || u_emu.blank_ns[index - 1] == 0.0
          || reset_during(u_emu.start_ns[index - 1] - 2000.0, index < u_emu.shown ? u_emu.end_ns[index] : $realtime, 1'b0)
          || after_held(u_emu.start_ns[index]))
        continue;
      early_ns = u_emu.last_pixel_ns[index - 1] - 50.0;
      late_ns = u_emu.blank_ns[index - 1] + 60.0;
      choice = index < u_emu.shown ? u_emu.tag[index] : u_emu.current_tag;
      previous = u_emu.tag[index - 1];
      newest = newest_available(early_ns, late_ns);
      checked++;
      if (choice == 0) begin
        fills++;
        if (newest != 0)
          fail($sformatf("emulated frame %0d is fill although frame %0d was complete at its boundary", index, newest));
        if (previous != 0)
          fail($sformatf("emulated frame %0d is fill instead of a repeat of frame %0d", index, previous));
      end else begin
        if (choice == previous)
          repeats++;
        if (u_axi.complete_ns[choice] == 0.0 || u_axi.complete_ns[choice] > late_ns)
          fail($sformatf("emulated frame %0d replays frame %0d, which was not complete at the boundary", index, choice));
        if (choice < previous)
          fail($sformatf("emulated frame %0d replays frame %0d after frame %0d", index, choice, previous));
        if (newest > choice)
          fail($sformatf("emulated frame %0d replays frame %0d although frame %0d was complete", index, choice, newest));
        if (choice != previous && u_axi.invalid_ns[choice] != 0.0 && u_axi.invalid_ns[choice] < early_ns - 200.0)
          fail($sformatf("emulated frame %0d replays frame %0d after its buffer was given to a newer frame", index, choice));
      end
    end
    note($sformatf("%0d replay choices checked: %0d new, %0d repeats, %0d fill", checked, checked - repeats - fills, repeats, fills));
  endtask

  // Complete frames
  task automatic check_stored();
    vsb_config_t config_value;
    int complete;
    complete = 0;
    for (int frame = 1; frame <= u_live.frame; frame++) begin
      if (u_axi.complete_ns[frame] == 0.0)
        continue;
      complete++;
      config_value = configs[u_axi.frame_config[frame]];
      if (u_live.lines_sent[frame] < (height(config_value) - 1) * config_value.vsub + 1)
        fail($sformatf("frame %0d is complete in DRAM but only %0d of its live lines were sent", frame, u_live.lines_sent[frame]));
      // Live lines past the stored height may still be arriving when the frame completes.
      if (reset_during_kind(KIND_SYS, u_live.sof_ns[frame], u_axi.complete_ns[frame])
          || reset_during_kind(KIND_VID, u_live.sof_ns[frame], u_axi.complete_ns[frame]))
        fail($sformatf("frame %0d, sent from %0.1f ns and stored by %0.1f ns, is complete in DRAM although %s", frame,
                       u_live.sof_ns[frame], u_axi.complete_ns[frame], reset_text(u_live.sof_ns[frame], u_axi.complete_ns[frame])));
    end
    note($sformatf("%0d live frames sent, %0d stored whole, %0d emulated frames shown, %0d readback words",
                   u_live.frame, complete, u_emu.shown, u_emu.readback_words));
  endtask

  function automatic string reset_text(real from_ns, real to_ns);
    string names [0:2];
    names[0] = "sys_rst_n";
    names[1] = "vid_rst_n";
    names[2] = "emu_rst_n";
    for (int index = 0; index < reset_kind.size(); index++)
      if (reset_from[index] <= to_ns && (reset_to[index] == 0.0 || reset_to[index] >= from_ns))
        return $sformatf("%s was low from %0.1f to %0.1f ns", names[reset_kind[index]], reset_from[index], reset_to[index]);
    return "no reset was low";
  endfunction

  function automatic bit reset_during_kind(int kind, real from_ns, real to_ns);
    for (int index = 0; index < reset_kind.size(); index++)
      if (reset_kind[index] == kind && reset_from[index] <= to_ns && (reset_to[index] == 0.0 || reset_to[index] >= from_ns))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic finish_run();
    step = "final checks";
    check_stored();
    check_choices();
    if (!u_axi.hold_armed)
      fail("the AXI payload hold check never started");
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // CONFIGURATIONS OF THE RUNS
  // Those with a stored frame vector equal the model's configuration of the same name.
  function automatic vsb_config_t workload_config();
    return make_config(64, 16, 1, 1, 1, 40'h100000, 40'h180000, 40'h200000, 4, 4, 4, 1, 1, 1);
  endfunction

  // Lines of one 8-beat burst in frames of four lines, so that emulated frames are short
  function automatic vsb_config_t burst_config();
    return make_config(64, 4, 1, 1, 1, 40'h1200000, 40'h1240000, 40'h1280000, 4, 4, 4, 1, 1, 1);
  endfunction

  function automatic vsb_config_t compact_config();
    return make_config(128, 32, 4, 4, 1, 40'h700000, 40'h740000, 40'h780000, 2, 2, 2, 1, 1, 1);
  endfunction

  // RUN HELPERS
  task automatic start_clocks(real vid_ns, real emu_ns);
    real value;
    vid_period = vid_ns;
    emu_period = emu_ns;
    if ($value$plusargs("vid_ns=%f", value))
      vid_period = value;
    if ($value$plusargs("emu_ns=%f", value))
      emu_period = value;
    note($sformatf("vid_clk %0.3f ns, emu_clk %0.3f ns", vid_period, emu_period));
    fork
      run_vid_clock(0.2 + real'($urandom % 1000) / 1000.0 * vid_period);
      run_emu_clock(0.3 + real'($urandom % 1000) / 1000.0 * emu_period);
    join_none
  endtask

  function automatic real random_ns(real low, real high);
    return low + real'($urandom % 10000) / 10000.0 * (high - low);
  endfunction

  // While the other clocks are held, a gap counts emu_clk cycles at the emulator's own period.
  task automatic spacing(real length_ns);
    if (holding)
      repeat (int'(length_ns / emu_period))
        @(posedge emu_clk);
    else
      #(length_ns);
  endtask

  task automatic stop_emulator(real length_ns);
    emu_stop_level = $urandom % 2;
    emu_stop = 1'b1;
    #(length_ns);
    emu_stop = 1'b0;
  endtask

  task automatic wait_complete(int frame, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_axi.complete_ns[frame] == 0.0) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: frame %0d not stored within %0.0f us", frame, timeout_us));
      poll(100.0);
    end
  endtask

  // Frame of a configuration shown
  task automatic wait_showing(vsb_config_t config_value, real timeout_us);
    real deadline;
    int index;
    index = add_config(config_value);
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.current_tag == 0 || u_axi.frame_config[u_emu.current_tag] != index) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: no frame of configuration %0d shown within %0.0f us", index, timeout_us));
      poll(100.0);
    end
  endtask

  // The frame being shown is the one held for replay, so its buffer can't change under it.
  task automatic wait_shown_frame(output int frame, input real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.current_tag == 0) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: no stored frame shown within %0.0f us", timeout_us));
      poll(100.0);
    end
    frame = u_emu.current_tag;
  endtask

  task automatic wait_readback(int words, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_emu.readback_words < words) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: readback word %0d not received within %0.0f us", words, timeout_us));
      poll(100.0);
    end
  endtask

  // Reads go four at a time, the depth of the readback queue.
  task automatic read_status(int first, int last);
    int target;
    for (int group = first; group <= last; group += 4) begin
      target = u_emu.readback_words;
      for (int address = group; address <= last && address < group + 4; address++) begin
        read_register(address);
        target++;
      end
      wait_readback(target, 200.0);
    end
  endtask

  task automatic expect_status(int address, int value, string name);
    if (u_emu.readback_value[address] != value[15:0])
      fail($sformatf("%s reads %0d, expected %0d", name, u_emu.readback_value[address], value));
  endtask

  // Release just after a clock edge, so that traffic driven in that cycle meets the first edge
  task automatic release_at_edge(int kind);
    if (kind == KIND_EMU) begin
      @(posedge emu_clk);
      #(SKEW / 2.0);
    end else begin
      @(posedge vid_clk);
      #(SKEW / 2.0);
    end
    release_reset(kind);
  endtask

  // Boundaries the emulator has passed
  function automatic int boundaries_passed();
    return u_emu.shown + (u_emu.synced && !u_emu.before_boundary() ? 1 : 0);
  endfunction

  // Status counters against the bench's own count since an earlier read. The snapshots that a
  // READ returns are a few cycles old, so a frame or a boundary may fall either side.
  task automatic check_counts(int stored, int boundaries, logic [63:0] earlier);
    int choices;
    choices = 0;
    for (int index = 1; index < 4; index++)
      choices += int'(u_emu.readback_value['h21 + index]) - int'(earlier[16 * index +: 16]);
    note($sformatf("FRAMES_STORED rose by %0d against %0d frames stored, choices by %0d against %0d boundaries",
                   int'(u_emu.readback_value['h21]) - int'(earlier[15:0]), stored, choices, boundaries));
    if (int'(u_emu.readback_value['h21]) - int'(earlier[15:0]) > stored + 3 || int'(u_emu.readback_value['h21]) - int'(earlier[15:0]) < stored - 3)
      fail("FRAMES_STORED does not follow the frames stored");
    if (choices > boundaries + 1 || choices < boundaries - 1)
      fail("FRAMES_REPLAYED, REPEATS and FILL_FRAMES do not follow the emulated boundaries");
  endtask

  // First live word lost after a stall start
  function automatic real first_missing(real start_ns);
    real line_ns;
    real word_ns;
    for (int frame = (u_live.frame > 6 ? u_live.frame - 6 : 1); frame <= u_live.frame; frame++)
      for (int line = 0; line < u_live.frame_lines[frame]; line++) begin
        line_ns = u_live.line_start_ns[(frame % 8) * 256 + line];
        if (line_ns < u_live.sof_ns[frame])
          break;
        for (int word = 0; word < u_live.frame_words[frame]; word++) begin
          word_ns = line_ns + word * u_live.period_ns;
          if (word_ns >= start_ns && (u_axi.reached_tag[frame % 8] != frame || !u_axi.reached_mask[(frame % 8) * 256 + line][word]))
            return word_ns;
        end
      end
    return 0.0;
  endfunction

  // TESTS
  // Sustained workload
  task automatic test_workload();
    int frame;
    int live_first;
    int live_last;
    int shown_first;
    longint sent;
    longint reached;
    longint active_cycles;
    longint pattern_pixels;
    int stored_before;
    int boundaries_before;
    int stored_count;
    int boundary_count;
    logic [63:0] counts_before;
    real stopped_ns;
    watchdog_us = 400.0;

    // No clock runs faster than its design period here, since this run is the power workload. The
    // fill frame after reset runs with the other clocks held, which restart shortly before its
    // boundary so that a stored frame is chosen there, and stop again once its header is fetched.
    emu_fill_period = 20.0;
    emu_blank_period = 20.0;
    fill_lead_ns = 5000.0;
    fill_header_ns = 4000.0;
    start_clocks(3.333, 20.0);
    boot(workload_config(), 2, 4);
    step = "first replay";
    wait_shown_frame(frame, 150.0);
    compare_stored("stored_workload", frame);

    // The counters are read in the blanking of the first replayed frame, and the three frames
    // after it are measured.
    step = "measurement";
    stored_before = u_axi.frames_completed;
    boundaries_before = boundaries_passed();
    read_status('h21, 'h24);
    for (int index = 0; index < 4; index++)
      counts_before[16 * index +: 16] = u_emu.readback_value['h21 + index];
    live_first = u_live.frame + 1;
    shown_first = u_emu.shown + 1;
    wait_blanking(shown_first + 2, 200.0);
    live_last = u_live.frame - 1;
    u_live.running = 1'b0;
    stopped_ns = $realtime;

    // Status is read in the blanking of the last measured frame, while the staged words drain.
    step = "status";
    stored_count = u_axi.frames_completed - stored_before;
    boundary_count = boundaries_passed() - boundaries_before;
    read_status(REG_GEN, REG_READ_ERRORS);
    read_status(REG_INFO, REG_INFO);
    if ($realtime < stopped_ns + 3000.0)
      #(stopped_ns + 3000.0 - $realtime);
    sent = 0;
    reached = 0;
    for (int number = live_first; number <= live_last; number++) begin
      sent += u_live.frame_words[number] * u_live.frame_lines[number];
      reached += u_axi.words_written[number];
    end
    active_cycles = 0;
    pattern_pixels = 0;
    for (int index = shown_first; index < shown_first + 3; index++) begin
      active_cycles += u_emu.active[index];
      pattern_pixels += u_emu.pixels[index];
    end
    note($sformatf("%0d live words sent in frames %0d to %0d, %0d reached DRAM", sent, live_first, live_last, reached));
    note($sformatf("%0d active emulated cycles in frames %0d to %0d, %0d with frame pixels",
                   active_cycles, shown_first, shown_first + 2, pattern_pixels));
    if (sent == 0 || active_cycles == 0)
      fail("the measurement window holds no traffic");
    for (int address = REG_GEN; address <= REG_READ_ERRORS; address++)
      note($sformatf("register %02h reads %04h", address, u_emu.readback_value[address]));
    expect_status('h25, 0, "BROKEN_FRAMES");
    expect_status('h26, 0, "DROPPED_WORDS");
    expect_status('h27, 0, "UNDERRUNS");
    expect_status('h28, 0, "BAD_PACKETS");
    expect_status('h29, 0, "CONFLICTS_0");
    expect_status('h2F, 'hFFFF, "PROJECTION");
    expect_status(REG_WRITE_ERRORS, 0, "WRITE_ERRORS with every B OKAY");
    expect_status(REG_READ_ERRORS, 0, "READ_ERRORS with every R beat OKAY");
    check_counts(stored_count, boundary_count, counts_before);
    if (u_emu.readback_value['h2A] > u_axi.w_beats / 5 || u_emu.readback_value['h2B] > u_axi.r_beats
        || u_emu.readback_value['h2C] > u_axi.r_beats)
      fail($sformatf("bank conflicts %0d, %0d and %0d are out of proportion to %0d W and %0d R beats",
                     u_emu.readback_value['h2A], u_emu.readback_value['h2B], u_emu.readback_value['h2C], u_axi.w_beats, u_axi.r_beats));
    $display("FIGURE live_words_per_cycle %0.4f", real'(reached) / real'(sent));
    $display("FIGURE emu_pixels_per_cycle %0.4f", real'(pattern_pixels) / real'(active_cycles));

    // The window of the measured frames, for an activity window that leaves out the held fill frame
    $display("FIGURE workload_from_ns %0.1f", u_emu.start_ns[shown_first]);
    $display("FIGURE workload_to_ns %0.1f", stopped_ns);
  endtask

  // Fabric stall
  task automatic test_stall();
    vsb_config_t compact;
    vsb_config_t tall;
    vsb_config_t wide;
    int first_tall;
    int broken;
    int banks;
    int frame;
    int bursts;
    int recovered;
    real absorbed;
    real best;
    watchdog_us = 600.0;
    compact = compact_config();
    tall = make_config(128, 64, 1, 1, 1, 40'h800000, 40'h880000, 40'h900000, 2, 2, 2, 1, 1, 1);
    wide = make_config(1024, 16, 1, 1, 8, 40'hA00000, 40'hA10000, 40'hA20000, 2, 2, 2, 1, 1, 1);
    start_clocks(3.333, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);

    // Two frames of 1,024 words stand behind a 10 us write stall while compact frames are still
    // shown, so boundaries fall while the broken frame is being written.
    step = "overflow";
    switch_config(tall, 0, 2);
    first_tall = u_live.frame + 1;
    while (u_live.frame != first_tall)
      @(posedge vid_clk);
    repeat (60)
      @(posedge vid_clk);
    u_axi.write_stall = 1'b1;
    #(8000.0);
    read_register('h26);
    read_register(REG_INFO);
    #(2000.0);
    u_axi.write_stall = 1'b0;
    wait_complete(first_tall + 4, 60.0);
    broken = 0;
    for (frame = first_tall; frame < first_tall + 4; frame++)
      if (u_live.whole[frame] && u_axi.complete_ns[frame] == 0.0)
        broken++;
    note($sformatf("%0d of the frames sent during the stall were not stored whole", broken));
    if (broken == 0)
      fail("the stall did not overflow the staging banks");
    while (u_emu.current_tag < first_tall) begin
      if ($realtime > u_axi.complete_ns[first_tall + 4] + 60000.0)
        fail("watchdog: no frame stored after the stall is shown");
      poll(100.0);
    end
    if (!u_emu.readback_seen['h26] || !u_emu.readback_seen[REG_INFO])
      fail("reads made during the stall were not answered");
    note($sformatf("DROPPED_WORDS read %0d late in the stall", u_emu.readback_value['h26]));
    if (u_emu.readback_value['h26] == 0)
      fail("the overflow was not counted in DROPPED_WORDS");
    banks = u_emu.readback_value[REG_INFO][3:0];

    // Absorbed stall at four burst phases. Each stall starts 400 cycles into a frame, and the staged
    // words have drained two frames later, when the next stall's frame starts. The second frame
    // after each stall must be stored whole.
    step = "absorbed stall";
    u_live.running = 1'b0;
    wait_live_frame_end();
    apply_config(wide);
    wait_commands(20000.0);
    #(1000.0);
    emu_stop_level = 1'b0;
    emu_stop = 1'b1;
    #(1000.0);
    set_live(wide, 0, 2);
    u_axi.track_words = 1'b1;
    u_live.running = 1'b1;
    best = 1.0e9;
    recovered = 0;
    frame = u_live.frame;
    while (u_live.frame != frame + 1)
      @(posedge vid_clk);
    for (int phase = 0; phase < 4; phase++) begin
      repeat (400)
        @(posedge vid_clk);
      bursts = u_axi.aw_count;
      while (u_axi.aw_count == bursts)
        @(posedge fab_clk);
      repeat (4 * phase)
        @(posedge fab_clk);
      u_axi.write_stall = 1'b1;
      #(6000.0);
      u_axi.write_stall = 1'b0;
      if (recovered > 0)
        wait_complete(recovered, 40.0);
      frame = u_live.frame;
      recovered = frame + 1;
      while (u_live.frame != frame + 2)
        @(posedge vid_clk);
      absorbed = first_missing(u_axi.stall_start_ns) - u_axi.stall_start_ns;
      if (absorbed <= 0.0)
        fail("a 6 us stall lost no live word");
      note($sformatf("stall %0d fab cycles after a burst start absorbed %0.1f ns", 4 * phase, absorbed));
      if (absorbed < best)
        best = absorbed;
    end
    wait_complete(recovered, 40.0);
    u_live.running = 1'b0;
    emu_stop = 1'b0;
    $display("FIGURE absorbed_stall_ns %0.1f", best);
    $display("FIGURE staging_banks %0d", banks);
    break_behind_header();
  endtask

  // A gapless stream behind a frame that applies a new set. A line start in the padding of a later
  // frame queues the break word behind the frame's last word. The frame must end at the break,
  // with its open burst closed and no pixel word written in place of the padding.
  task automatic break_behind_header();
    vsb_config_t gapless;
    vsb_config_t moved;
    int index;
    int cut;
    real deadline;
    gapless = make_config(64, 32, 1, 1, 1, 40'h1900000, 40'h1940000, 40'h1980000, 2, 2, 2, 1, 1, 1);
    moved = gapless;
    moved.base0 = 40'h19C0000;
    moved.base1 = 40'h1A00000;
    moved.base2 = 40'h1A40000;

    // B responses at once keep a buffer free for every gapless frame
    step = "gapless frames";
    u_axi.b_latency_min = 0;
    u_axi.b_latency_max = 0;
    switch_config(gapless, 0, 0);
    wait_stored_after(u_live.frame, 40.0);

    step = "new set in a gapless stream";
    apply_config(moved);
    index = add_config(moved);
    deadline = $realtime + 40000.0;
    while (u_axi.frame_config[u_live.frame] != index && $realtime < deadline)
      @(posedge vid_clk);
    if (u_axi.frame_config[u_live.frame] != index)
      fail("no frame of the new set was written within 40 us of its commit");

    // Line 1 of the next frame ends after three of its eight words, and line 2 follows at once.
    step = "line start in the padding";
    u_live.short_line = 1;
    u_live.short_words = 3;
    u_live.short_idle = 1'b0;
    cut = u_live.frame + 1;
    while (u_live.frame != cut)
      @(posedge vid_clk);
    u_live.short_line = -1;
    u_live.short_words = 0;
    while (u_live.in_frame && u_live.line < 3)
      @(posedge vid_clk);
    u_live.short_idle = 1'b1;
    u_live.running = 1'b0;
    wait_sent(cut, 10.0);
    #(3000.0);
    if (u_axi.aw_address.size() > 0 || u_axi.burst_open)
      fail($sformatf("a write burst of frame %0d is still open 3 us after its last live word", cut));
    if (u_axi.complete_ns[cut] != 0.0)
      fail($sformatf("frame %0d was stored whole although a line start cut its padding", cut));

    step = "after the broken frame";
    u_axi.b_latency_min = 6;
    u_axi.b_latency_max = 6;
    u_live.running = 1'b1;
    expect_stored(cut + 1, 30.0, "after the broken frame");
  endtask

  // Subsampling, ready inputs at random
  task automatic test_subsample();
    vsb_config_t steps [0:3];
    vsb_config_t long_lines;
    string names [0:3];
    int writes;
    int reads;
    int underruns;
    int beats;
    int frame;
    watchdog_us = 700.0;
    steps[0] = make_config(80, 16, 2, 1, 1, 40'h300000, 40'h340000, 40'h380000, 3, 2, 3, 1, 1, 1);
    steps[1] = make_config(128, 32, 4, 2, 1, 40'h400000, 40'h440000, 40'h480000, 2, 2, 2, 1, 2, 1);
    steps[2] = make_config(24, 64, 1, 4, 1, 40'h500000, 40'h540000, 40'h580000, 4, 3, 2, 2, 1, 1);
    steps[3] = make_config(120, 32, 4, 4, 1, 40'h600000, 40'h640000, 40'h680000, 2, 2, 2, 1, 1, 1);
    names[0] = "stored_h2v1";
    names[1] = "stored_h4v2";
    names[2] = "stored_h1v4";
    names[3] = "stored_h4v4";
    u_axi.aw_mode = 1;
    u_axi.w_mode = 1;
    u_axi.ar_mode = 1;
    u_axi.r_mode = 1;
    u_axi.ready_percent = 60;
    u_axi.b_latency_min = 2;
    u_axi.b_latency_max = 40;
    u_axi.r_latency_min = 4;
    u_axi.r_latency_max = 40;

    // A fifth of all responses are errors, which must change no stored or replayed pixel.
    u_axi.b_error_percent = 20;
    u_axi.r_error_percent = 20;
    u_axi.response_noise = 1'b1;
    fill_lead_ns = 5000.0;
    start_clocks(6.667, 20.0);
    boot(steps[0], 2, 4);
    for (int index = 0; index < 4; index++) begin
      step = names[index];
      if (index > 0)
        switch_config(steps[index], 2, 4);
      if (index == 2)
        u_axi.w_mode = 2;
      wait_showing(steps[index], 150.0);
      compare_stored(names[index], u_emu.current_tag);
      wait_shown(1, 100.0);
    end
    step = "error counts";
    u_axi.b_error_percent = 0;
    u_axi.r_error_percent = 0;
    check_error_counts("after frames of four geometries with random errors");
    if (u_axi.b_error_ns.size() == 0 || u_axi.r_error_ns.size() == 0)
      fail("no B or no R error was answered");

    // Stored lines of 17 words with 4 pixels in the last, each written and read as a burst of 16
    // beats and one of a single beat. Line 0 of every frame ends after 5 words and is padded.
    step = "long lines";
    long_lines = make_config(132, 2, 1, 1, 2, 40'h6C0000, 40'h6D0000, 40'h6E0000, 2, 2, 2, 1, 1, 1);
    u_live.running = 1'b0;
    wait_live_frame_end();
    u_live.short_line = 0;
    u_live.short_words = 5;
    switch_config(long_lines, 2, 4);
    wait_showing(long_lines, 150.0);

    // The last B of every line, a burst of a single beat, is an error until a frame started after
    // that is replayed, and the first, middle and last beats of three read bursts of 16 are errors.
    step = "errors at line ends and within read bursts";
    writes = u_axi.b_error_ns.size();
    reads = u_axi.r_error_ns.size();
    u_axi.b_error_line_end = 1'b1;
    u_axi.r_error_plan = '{0, 1, 2};
    frame = u_live.frame;
    wait_replayed_after(frame, 100.0);
    u_axi.b_error_line_end = 1'b0;
    wait_read_errors(reads + 3, 100.0);
    check_error_counts("after errors at line ends and within read bursts");
    for (int index = 0; index < 3; index++)
      if (u_axi.r_error_beats[reads + index] != {16'(index == 0 ? 0 : index == 1 ? 8 : 15), 16'd16})
        fail($sformatf("read error %0d fell on beat %0d of a %0d-beat burst", index, u_axi.r_error_beats[reads + index] >> 16,
                       u_axi.r_error_beats[reads + index] & 'hFFFF));
    note($sformatf("%0d line ends answered with errors before frame %0d was replayed", u_axi.b_error_ns.size() - writes, frame + 1));
    if (u_axi.b_error_ns.size() - writes < 2 * height(long_lines))
      fail("fewer line ends than two frames' lines were answered with errors");

    // Read data is held from the end of line 0 of the next frame to late in line 1, so line 1 has
    // no data and ends in fill, with one underrun counted for each line cut so. The hold ends 40
    // cycles before the boundary, because a boundary that finds reads of the frame before it still
    // owed is not specified, and the block then makes its choice only once they have returned.
    step = "replay underrun";
    wait_emu_boundary(0);
    frame = u_emu.shown + 1;
    beats = u_axi.r_beats;
    while (u_axi.r_beats < beats + width_words(long_lines))
      @(posedge fab_clk);
    u_axi.read_stall = 1'b1;
    u_emu.underruns_allowed = 1'b1;
    read_status('h27, 'h27);
    underruns = u_emu.readback_value['h27];
    wait_emu_boundary(-40);
    u_axi.read_stall = 1'b0;
    wait_blanking(frame, 100.0);
    u_emu.underruns_allowed = 1'b0;
    read_status('h27, 'h27);
    note($sformatf("%0d lines of emulated frame %0d ended in fill, UNDERRUNS rose by %0d", u_emu.cut_lines[frame], frame,
                   int'(u_emu.readback_value['h27]) - underruns));
    if (u_emu.cut_lines[frame] == 0)
      fail("the read stall left no replayed line without data");
    expect_status('h27, underruns + u_emu.cut_lines[frame], "UNDERRUNS after lines ended in fill");
    wait_blanking(frame + 1, 100.0);
  endtask

  // emu_clk stops and rate changes
  task automatic test_emu_stop();
    vsb_config_t compact;
    int kind;
    int words;
    int full_rate;
    real lengths [0:4];
    watchdog_us = 600.0;
    compact = compact_config();
    lengths[0] = 30.0;
    lengths[1] = 250.0;
    lengths[2] = 1500.0;
    lengths[3] = 4000.0;
    lengths[4] = 12000.0;
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);

    for (int index = 0; index < 16; index++) begin
      #(random_ns(300.0, 2000.0));
      kind = $urandom % 6;
      step = $sformatf("stop %0d of kind %0d", index, kind);
      if (kind == 0)
        wait_emu_position(height(compact) - 1, width_px(compact) - 2);
      else if (kind == 1)
        wait_emu_position(0, 0);
      else if (kind == 2)
        while (!emu_pix_vsync)
          @(posedge emu_clk);
      else if (kind == 3) begin
        read_register(REG_INFO);
        while (!emu_rb_valid)
          @(posedge emu_clk);
      end
      stop_emulator(lengths[$urandom % (kind == 0 ? 5 : 4)]);
    end

    step = "rates";
    emu_period = 1000.0;
    repeat (12)
      @(posedge emu_clk);
    emu_period = 100.0;
    repeat (50)
      @(posedge emu_clk);
    emu_period = 20.0;
    wait_new_frames(1, 100.0);

    // Lines 1 to 3 run at half rate, so line 0 is still the shortest of the last four when
    // EMU_PERIOD is read in line 4.
    step = "half rate for three lines";
    wait_emu_position(1, 3);
    emu_period = 40.0;
    wait_emu_position(4, 20);
    words = u_emu.readback_words;
    read_register('h2E);
    wait_commands(2000.0);
    @(posedge emu_clk);
    emu_period = 20.0;
    wait_readback(words + 1, 100.0);
    full_rate = int'(real'(line_cycles(compact)) * 20.0 / core_period) / 16;
    note($sformatf("EMU_PERIOD %0d after three lines at half rate, %0d for a line at full rate",
                   u_emu.readback_value['h2E], full_rate));
    if (int'(u_emu.readback_value['h2E]) > full_rate + 1 || int'(u_emu.readback_value['h2E]) < full_rate - 1)
      fail("EMU_PERIOD is not the shortest of the last four emulated lines");

    // At 300 MHz a restarted vid side is busy for less than an emu_clk period, so the four
    // restarts, a quarter period apart, include some that no emu_clk edge can see.
    vid_period = 3.333;
    resets_with_vid_stopped(4, 1'b1);
    expect_status(REG_GEN, 'h0011, "GEN after vid_rst_n pulses with vid_clk stopped");

    // Run start to here holds no other emu_rst_n, so boundaries count from index 0.
    reset_emu_at_boundary(compact);
  endtask

  // Configuration commits
  task automatic test_config();
    vsb_config_t first;
    vsb_config_t second;
    vsb_config_t third;
    vsb_config_t narrow;
    vsb_config_t moved;
    vsb_config_t choice;
    int frame;
    real frame_ns;
    watchdog_us = 900.0;
    first = make_config(96, 16, 4, 4, 1, 40'hC00000, 40'hC40000, 40'hC80000, 2, 2, 2, 1, 1, 1);
    second = make_config(96, 16, 2, 4, 1, 40'hD00000, 40'hD40000, 40'hD80000, 3, 2, 3, 1, 2, 1);
    third = make_config(96, 16, 1, 4, 1, 40'hE00000, 40'hE40000, 40'hE80000, 2, 3, 2, 2, 1, 1);
    start_clocks(5.0, 20.0);
    boot(first, 1, 4);
    wait_showing_after(0, 100.0);
    frame_ns = real'((96 / 8 + 1) * 16 + 4) * vid_period;

    step = "commit against live frame start";
    for (int index = 0; index < 8; index++) begin
      choice = index % 2 == 0 ? second : first;
      stage(choice);
      wait_commands(20000.0);
      frame = u_live.frame;
      while (u_live.frame == frame)
        @(posedge vid_clk);
      #(index * frame_ns / 8.0 + random_ns(0.0, 20.0));
      commit();
      #(random_ns(500.0, 1500.0));
    end
    wait_showing(choice, 100.0);

    step = "commit against emulated boundary";
    for (int index = 0; index < 6; index++) begin
      choice = index % 3 == 0 ? third : index % 3 == 1 ? second : first;
      stage(choice);
      wait_commands(20000.0);
      wait_emu_boundary(index - 3);
      commit();
      wait_shown(1, 100.0);
    end
    wait_showing(choice, 150.0);

    // The H_FRONT write after the second commit must reach no set.
    step = "commits while pending";
    narrow = first;
    narrow.hsub = 3'd2;
    stage(first);
    wait_commands(20000.0);
    commit();
    write_register(REG_CTRL, register_value(narrow, REG_CTRL));
    commit();
    write_register(REG_H_FRONT, 7);
    u_cmd.send_read(REG_GEN, 0, 0);
    wait_commands(20000.0);
    wait_showing(narrow, 150.0);
    note($sformatf("GEN read %04h just after the second commit", u_emu.readback_value[REG_GEN]));

    step = "base across boundaries";
    moved = narrow;
    moved.base1 = 40'h84_5600_0000;
    write_register('h06, register_value(moved, 'h06));
    frame = u_live.frame;
    while (u_live.frame == frame)
      @(posedge vid_clk);
    wait_shown(1, 100.0);
    write_register('h07, register_value(moved, 'h07));
    write_register(REG_H_FRONT, register_value(moved, REG_H_FRONT));
    commit();
    wait_commands(20000.0);
    frame = u_live.frame;
    wait_replayed_after(frame + 3, 200.0);
    read_status(REG_GEN, REG_GEN);
    note($sformatf("GEN reads %04h at the end", u_emu.readback_value[REG_GEN]));
    if (u_emu.readback_value[REG_GEN][8] || u_emu.readback_value[REG_GEN][3:0] != u_emu.readback_value[REG_GEN][7:4])
      fail("the last commit is not held and applied long after it");
  endtask

  // Readback and packets
  task automatic test_readback();
    vsb_config_t compact;
    int words;
    int skipped;
    watchdog_us = 500.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);

    u_cmd.gap_percent = 40;
    step = "generation";
    read_status(REG_GEN, REG_GEN);
    expect_status(REG_GEN, 'h0011, "GEN after one commit and a stored frame");

    step = "reads in active lines";
    wait_emu_position(2, 3);
    read_status(REG_LIVE_WIDTH, REG_V_BACK);
    read_status(REG_INFO, REG_INFO);

    step = "reads in vertical blanking";
    wait_emu_position(height(compact) + 1, 0);
    read_register(REG_STRIDE);
    read_register('h3A);
    wait_readback(u_emu.readback_words + 2, 100.0);
    expect_status('h3A, 0, "an address without a register");

    // Six reads before one blanking period leave the newest four.
    step = "readback queue";
    wait_emu_position(1, 0);
    words = u_emu.readback_words;
    skipped = u_emu.readback_skipped;
    for (int address = REG_LIVE_WIDTH; address <= REG_LIVE_WIDTH + 5; address++)
      read_register(address);
    wait_shown(1, 100.0);
    if (u_emu.readback_words - words != 4 || u_emu.readback_skipped - skipped != 2)
      fail($sformatf("six reads in one frame gave %0d words with %0d dropped; expected the newest four",
                     u_emu.readback_words - words, u_emu.readback_skipped - skipped));
    read_status('h30, 'h30);
    expect_status('h30, 2, "RB_DROPPED");

    // A WRITE takes the next word as its data whatever it holds, and values are adjusted as stored.
    step = "packets";
    u_cmd.send({OPCODE_WRITE, 4'h0, 8'(REG_H_BACK)});
    u_cmd.send({OPCODE_COMMIT, 12'h005});
    staged[REG_H_BACK] = 16'h0005;
    u_cmd.send({OPCODE_WRITE, 4'h0, 8'(REG_CTRL)});
    u_cmd.send(16'h0007);
    staged[REG_CTRL] = 16'h0005;
    u_cmd.send({OPCODE_WRITE, 4'h0, 8'(REG_LIVE_WIDTH)});
    u_cmd.send(16'd9000);
    staged[REG_LIVE_WIDTH] = 16'd7680;
    read_status(REG_H_BACK, REG_H_BACK);
    read_status(REG_CTRL, REG_LIVE_WIDTH);
    u_cmd.send(16'h0000);
    u_cmd.send(16'h5A5A);
    u_cmd.send(16'hF001);
    u_cmd.send({OPCODE_WRITE, 4'h0, 8'h3F});
    u_cmd.send(16'h1234);
    u_cmd.send({OPCODE_WRITE, 4'h0, 8'h16});
    u_cmd.send(16'h1234);
    read_status('h28, 'h28);
    expect_status('h28, 5, "BAD_PACKETS");
    read_status(REG_GEN, REG_GEN);
    expect_status(REG_GEN, 'h0011, "GEN after packets that commit nothing");

    step = "restore";
    stage(compact);
    read_status(REG_H_BACK, REG_H_BACK);
    wait_new_frames(1, 100.0);
    check_error_instant();
  endtask

  // Each reset alone
  task automatic test_reset_alone();
    vsb_config_t compact;
    vsb_config_t moved;
    int frame;
    int words;
    int replayed;
    int newest;
    bit ahead;
    bit found;
    real deadline;
    watchdog_us = 1200.0;
    compact = compact_config();
    moved = compact;
    moved.base0 = 40'h740_0000;
    moved.base1 = 40'h744_0000;
    moved.base2 = 40'h748_0000;
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);

    step = "vid_rst_n alone";
    while (!(u_live.in_frame && u_live.line == 10))
      @(posedge vid_clk);
    assert_reset(KIND_VID);
    #(2.0 * min_reset_ns());
    release_at_edge(KIND_VID);
    u_live.restart_request = 1'b1;
    frame = u_live.frame;
    wait_stored_after(frame, 100.0);

    step = "vid_rst_n with emu_clk stopped";
    emu_stop_level = 1'b1;
    emu_stop = 1'b1;
    #(500.0);
    pulse_reset(KIND_VID, min_reset_ns());
    frame = u_live.frame;
    #(8000.0);
    for (int index = frame + 1; index <= u_live.frame; index++)
      if (u_axi.frame_config[index] >= 0)
        fail($sformatf("frame %0d was stored after vid_rst_n while emu_clk was stopped", index));
    emu_stop = 1'b0;
    wait_stored_after(u_live.frame, 100.0);

    step = "sys_rst_n alone in a burst";
    while (!(u_axi.burst_open && u_axi.burst_beat >= 1))
      @(posedge fab_clk);
    @(posedge fab_clk);
    #(0.3);
    assert_reset(KIND_SYS);
    #(2.0 * min_reset_ns());
    release_at_edge(KIND_SYS);
    u_live.restart_request = 1'b1;
    frame = u_live.frame;
    wait_showing_after(frame, 150.0);

    step = "sys_rst_n with emu_clk stopped";
    wait_emu_position(4, 6);
    emu_stop_level = 1'b0;
    emu_stop = 1'b1;
    #(300.0);
    pulse_reset(KIND_SYS, min_reset_ns());
    #(3000.0);
    emu_stop = 1'b0;
    wait_stored_after(u_live.frame, 100.0);

    // Errors counted from here on must survive the vid_rst_n and the two emu_rst_n that follow.
    step = "vid_rst_n between a commit and a frame start";
    u_axi.b_errors_due = 3;
    u_axi.r_errors_due = 2;
    u_live.running = 1'b0;
    wait_live_frame_end();
    apply_config(moved);
    wait_commands(20000.0);
    pulse_reset(KIND_VID, min_reset_ns());
    #(1000.0);
    u_live.running = 1'b1;
    wait_showing(moved, 200.0);

    // In mid-frame of both sides, with vid_clk stopped through the reset. Words at the first and
    // second edges after it are ignored, and those at the fourth and fifth are taken.
    step = "emu_rst_n with vid_clk stopped";
    wait_emu_position(3, 10);
    vid_stop = 1'b1;
    assert_reset(KIND_EMU);
    #(2.0 * min_reset_ns());
    release_at_edge(KIND_EMU);
    words = u_emu.readback_words;
    u_emu.readback_seen[REG_H_FRONT] = 1'b0;
    u_emu.readback_seen[REG_INFO] = 1'b0;
    u_cmd.send_read(REG_LIVE_WIDTH, 640, 'hFFFF);
    u_cmd.send_read(REG_LIVE_HEIGHT, 480, 'hFFFF);
    u_cmd.send_read(REG_STRIDE, 5, 'hFFFF);
    u_cmd.send_read(REG_H_FRONT, 16, 'hFFFF);
    u_cmd.send_read(REG_INFO, INFO_VERSION << 8, 'hFF00);
    apply_config(compact);
    #(2000.0);
    vid_stop = 1'b0;
    wait_readback(words + 2, 800.0);
    note($sformatf("%0d of five reads at the first edges after emu_rst_n were answered", u_emu.readback_words - words));
    if (u_emu.readback_words - words > 3 || !u_emu.readback_seen[REG_H_FRONT] || !u_emu.readback_seen[REG_INFO])
      fail("reads in the first cycles after emu_rst_n were not dropped and taken as specified");
    wait_replayed_after(u_live.frame, 800.0);

    // emu_rst_n releases the replayed buffer, so the frame after the one filling must take it
    // rather than overwrite the newest complete frame. Write responses are held back to keep the
    // filling frame incomplete at that grant, and the fill frame's lead lets the grant come
    // before the next boundary.
    step = "emu_rst_n at a live frame start";

    // Replayed, newest and filling buffers
    replayed = 0;
    newest = 0;
    for (int tries = 0; tries < 10 && replayed == 0; tries++) begin
      frame = u_live.frame;
      while (u_live.frame == frame)
        @(posedge vid_clk);
      frame = u_live.frame;
      if (u_emu.before_boundary() && u_emu.line < u_emu.lines - 2 && u_emu.current_tag != 0
          && u_axi.newest_complete > u_emu.current_tag
          && u_axi.frame_buffer[u_axi.newest_complete] != u_axi.frame_buffer[u_emu.current_tag]) begin
        replayed = u_emu.current_tag;
        newest = u_axi.newest_complete;
      end
    end
    if (replayed == 0)
      fail("no live frame started while one frame was replayed and a newer one was complete");
    fill_lead_ns = 4000.0;
    u_axi.b_latency_min = 300;
    u_axi.b_latency_max = 300;

    // vid_clk runs at 25 MHz until the fill frame pauses it, so that the vid side of each pair
    // leaves its clear after the emu side has finished its own exchange.
    vid_period = 40.0;
    assert_reset(KIND_EMU);
    #(min_reset_ns());
    release_reset(KIND_EMU);
    while (!holding)
      @(posedge emu_clk);
    vid_period = 5.0;
    wait_command_port();
    apply_config(compact);

    // Grant within 200 core cycles of the vid_sof
    while (u_live.frame == frame)
      poll(1.0);
    repeat (200)
      @(posedge core_clk);
    ahead = u_emu.before_boundary();
    if (!ahead || u_axi.complete_ns[frame] != 0.0 || u_axi.newest_complete != newest)
      fail($sformatf("frame %0d did not start before the boundary with frame %0d filling and frame %0d newest",
                     frame + 1, frame, newest));
    wait_complete(frame, 40.0);
    wait_complete(frame + 1, 40.0);
    u_axi.b_latency_min = 6;
    u_axi.b_latency_max = 6;
    note($sformatf("frame %0d went into buffer %0d, with frame %0d released from buffer %0d and frame %0d newest in buffer %0d",
                   frame + 1, u_axi.frame_buffer[frame + 1], replayed, u_axi.frame_buffer[replayed], newest,
                   u_axi.frame_buffer[newest]));
    if (u_axi.frame_buffer[frame + 1] != u_axi.frame_buffer[replayed])
      fail($sformatf("frame %0d was not given buffer %0d, which emu_rst_n released from frame %0d", frame + 1,
                     u_axi.frame_buffer[replayed], replayed));

    // GEN through the reopened vid status pair
    #(300.0);
    read_status(REG_GEN, REG_GEN);
    expect_status(REG_GEN, 'h0011, "GEN after emu_rst_n, a commit and a live frame start");
    check_error_counts("after vid_rst_n and two emu_rst_n");
    if (u_axi.b_error_ns.size() != 3 || u_axi.r_error_ns.size() != 2)
      fail("the errors answered since the last sys_rst_n are not the three B and two R errors asked for");

    // Every response is an error up to the reset. A write stall holds a burst open, with the B
    // errors of earlier bursts owed, until the refill reads the next frame early in a vertical
    // blanking. The reset falls just after a fab edge that takes an R error, so that both counts
    // can be read in every emu cycle after it while the blanking lasts.
    step = "sys_rst_n in a burst with errors in flight";
    u_axi.b_error_percent = 100;
    u_axi.r_error_percent = 100;
    u_axi.response_noise = 1'b1;
    u_axi.b_latency_min = 300;
    u_axi.b_latency_max = 300;
    u_axi.r_latency_min = 30;
    u_axi.r_latency_max = 30;
    wait_shown(1, 100.0);
    read_status(REG_WRITE_ERRORS, REG_READ_ERRORS);
    if (u_emu.readback_value[REG_WRITE_ERRORS] == 0 || u_emu.readback_value[REG_READ_ERRORS] == 0)
      fail("no error was counted before sys_rst_n, so the reset would clear nothing");
    wait_emu_position(1, 0);
    while (!(u_axi.burst_open && u_axi.burst_beat >= 1 && u_axi.b_address.size() > 0))
      @(posedge fab_clk);
    u_axi.write_stall = 1'b1;
    wait_emu_position(height(compact), 0);
    deadline = $realtime + 40.0 * emu_period;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      @(posedge fab_clk);
      found = axi_rvalid && u_axi.seen_rready && is_error(axi_rresp);
    end
    if (!found)
      fail("no R error was taken early in the blanking");
    #(0.3);
    note($sformatf("sys_rst_n falls with %0d B and %0d R errors taken, %0d B owed, beat %0d of an open write burst",
                   u_axi.b_error_ns.size(), u_axi.r_error_ns.size() + 1, u_axi.b_address.size(), u_axi.burst_beat));
    assert_reset(KIND_SYS);
    u_axi.b_error_percent = 0;
    u_axi.r_error_percent = 0;
    u_axi.write_stall = 1'b0;
    #(2.0 * min_reset_ns());
    release_at_edge(KIND_SYS);

    // The first B and the first R beat after the reset are errors, each taken in the first fab
    // cycle that the protocol allows.
    u_axi.b_errors_due = 1;
    u_axi.r_errors_due = 1;
    u_axi.b_latency_min = 0;
    u_axi.b_latency_max = 0;
    u_axi.r_latency_min = 0;
    u_axi.r_latency_max = 0;
    u_live.restart_request = 1'b1;
    frame = u_live.frame;
    check_cleared_errors(24);
    wait_showing_after(frame, 150.0);
    step = "errors in the first responses after sys_rst_n";
    note($sformatf("first B after sys_rst_n %0d, taken %0.1f ns after its burst, first R beat %0d, taken %0.1f ns after its AR",
                   u_axi.first_bresp, u_axi.first_b_wait_ns, u_axi.first_rresp, u_axi.first_r_wait_ns));
    if (!is_error(u_axi.first_bresp) || !is_error(u_axi.first_rresp) || u_axi.first_b_wait_ns > 2.0 * core_period + 0.01
        || u_axi.first_r_wait_ns > 2.0 * core_period + 0.01)
      fail("the first B and R beat after sys_rst_n were not errors taken in the first fab cycle allowed");
    u_axi.b_latency_min = 6;
    u_axi.b_latency_max = 6;
    u_axi.r_latency_min = 8;
    u_axi.r_latency_max = 8;
    u_axi.response_noise = 1'b0;
    check_error_counts("after the first B and R beat after sys_rst_n");
    if (u_axi.b_error_ns.size() != 1 || u_axi.r_error_ns.size() != 1)
      fail("more errors were answered after sys_rst_n than its first B and R beat");

    // The core status pair reopens some ten emu cycles after the release, so FRAMES_STORED is
    // read in every emu cycle from the release on. The reset starts a blanking period, which
    // leaves room for all the words and keeps the readback queue from dropping any.
    step = "FRAMES_STORED after sys_rst_n";
    read_status('h21, 'h21);
    note($sformatf("FRAMES_STORED reads %0d before sys_rst_n", u_emu.readback_value['h21]));
    if (u_emu.readback_value['h21] == 0)
      fail("FRAMES_STORED reads 0 with frames stored, so the reset would clear nothing");
    wait_emu_position(height(compact), 0);
    pulse_reset(KIND_SYS, min_reset_ns());
    check_cleared_status(48);
    wait_replayed_after(u_live.frame, 200.0);
    check_status_instant(compact);
  endtask

  // Status word timing alone
  task automatic test_status_instant();
    vsb_config_t compact;
    watchdog_us = 600.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);
    check_status_instant(compact);
  endtask

  // STATUS WORD TIMING
  // The first core status word reaches the emu domain at the eighth emu_clk edge after sys_rst_n
  // rises, or at the seventh after emu_rst_n rises, and later words at every third edge. The emu
  // side's far reset ends one edge later than its own, so its side of the pair opens one edge later
  // after sys_rst_n. A word is taken at the third core_clk edge after the arrival of the word before
  // it, so it holds the count changes made up to the second of those edges. FRAMES_STORED counts a
  // frame at the fifth core_clk edge after the fab_clk edge that accepts the B of its last burst.
  localparam int STATUS_FIRST_SYS = 8;
  localparam int STATUS_FIRST_EMU = 7;
  localparam int STATUS_EVERY = 3;
  localparam int STATUS_TAKEN = 2;
  localparam int STORED_DELAY = 5;

  real fab_rise_ns = 0.0;

  always @(posedge emu_clk) begin
    emu_since_release++;
    emu_edges++;
    emu_edge_ns[emu_edges % 16] = $realtime;
    if (u_cmd.bounds_due) begin
      u_cmd.bounds_due = 1'b0;
      bound_error_read();
    end
  end

  always @(posedge fab_clk)
    fab_rise_ns = $realtime;

  // Core edges are counted from the last fab_clk rising edge, which is also a core_clk rising edge.
  function automatic real core_edge_after(real time_ns, int count);
    return fab_rise_ns + ($floor((time_ns - fab_rise_ns) / core_period) + real'(count)) * core_period;
  endfunction

  function automatic bit on_fab_edge(real time_ns);
    return $rtoi($floor((time_ns - fab_rise_ns) / core_period + 0.5)) % 2 == 0;
  endfunction

  function automatic int status_first();
    return last_release == KIND_SYS ? STATUS_FIRST_SYS : STATUS_FIRST_EMU;
  endfunction

  function automatic int next_arrival(int edges);
    int arrival;
    arrival = status_first();
    while (arrival < edges)
      arrival += STATUS_EVERY;
    return arrival;
  endfunction

  // Emu edge count since the release, read just after an edge
  task automatic wait_emu_count(int edges);
    do begin
      @(posedge emu_clk);
      #(SKEW);
    end while (emu_since_release < edges);
  endtask

  task automatic wait_completion_held(real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (!u_axi.completion_held) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: the last B of frame %0d not due within %0.0f us", u_live.frame, timeout_us));
      @(posedge fab_clk);
    end
  endtask

  // Shift that puts an emu_clk edge 0.3 ns after a core_clk edge
  function automatic real grid_shift(real edge_ns);
    real shift;
    shift = 0.3 - (edge_ns - core_edge_after(edge_ns, 0));
    return shift < 0.0 ? shift + core_period : shift;
  endfunction

  // Resets start 0.7 ns after a core_clk edge, away from every clock edge and from the AXI model's
  // sample once emu_clk is on the grid.
  task automatic status_reset(int kind);
    @(posedge emu_clk);
    repeat (1 + $urandom % 16)
      @(posedge core_clk);
    #(0.7);
    pulse_reset(kind, min_reset_ns());
  endtask

  // Releases the held B so that FRAMES_STORED changes offset core cycles from the instant of the
  // word taken after the given arrival. emu_clk is moved first, by less than two core cycles, so
  // that its edges stay on the grid and the B lands on a fab_clk edge. Called just after an emu_clk
  // edge, at least three edges before the arrival.
  task automatic plan_change(int arrival, int offset, output real instant_ns, output real accept_ns);
    real edge_ns;
    real shift;
    edge_ns = $realtime - SKEW + real'(arrival - emu_since_release) * emu_period;
    shift = grid_shift(edge_ns);
    instant_ns = core_edge_after(edge_ns + shift, STATUS_TAKEN);
    accept_ns = instant_ns + real'(offset - STORED_DELAY) * core_period;
    if (!on_fab_edge(accept_ns)) begin
      shift += core_period;
      instant_ns += core_period;
      accept_ns += core_period;
    end
    emu_shift_ns = shift;
    u_axi.completion_release_ns = accept_ns - 2.0 * core_period;
  endtask

  task automatic check_stored_reads(int first, logic [15:0] expected [0:3], int offset, string what);
    string values;
    bit bad;
    values = "";
    bad = 1'b0;
    for (int index = 0; index < 4; index++) begin
      values = $sformatf("%s %0d", values, u_emu.readback_log[first + index][15:0]);
      if (u_emu.readback_log[first + index][15:0] != expected[index])
        bad = 1'b1;
    end
    note($sformatf("FRAMES_STORED changed %0d core cycles from the instant of %s, reads%s", offset, what, values));
    if (bad)
      fail($sformatf("FRAMES_STORED read%s at four emu edges with the count changed %0d core cycles from the instant of %s, expected %0d %0d %0d %0d",
                     values, offset, what, expected[0], expected[1], expected[2], expected[3]));
  endtask

  task automatic check_accepted(int frame, real accept_ns);
    if (u_axi.complete_ns[frame] - 0.5 * core_period < accept_ns - 0.01 || u_axi.complete_ns[frame] - 0.5 * core_period > accept_ns + 0.01)
      fail($sformatf("the last B of frame %0d was accepted at %0.3f ns instead of %0.3f ns", frame,
                     u_axi.complete_ns[frame] - 0.5 * core_period, accept_ns));
  endtask

  // One live frame, stored up to its last B
  task automatic send_held_frame(output int frame);
    u_axi.completion_release_ns = 1.0e18;
    frame = u_live.frame + 1;
    u_live.running = 1'b1;
    while (u_live.frame < frame)
      @(posedge vid_clk);
    u_live.running = 1'b0;
    wait_completion_held(40.0);
  endtask

  // The count change is swept over the core cycles around the instant of a word in the steady
  // loop after sys_rst_n, and around the instant of the last word taken before emu_rst_n, which is
  // the first word sent after that reset.
  task automatic check_status_instant(vsb_config_t config_value);
    int frame;
    int arrival;
    int first;
    real instant_ns;
    real accept_ns;
    logic [15:0] expected [0:3];

    // Fill frames are not run fast here, because each holds core_clk through its first line and so
    // moves the arrivals.
    fast_fills = 1'b0;
    u_live.running = 1'b0;
    wait_live_frame_end();
    @(posedge emu_clk);
    #(SKEW);
    emu_shift_ns = grid_shift($realtime - SKEW + emu_period);
    for (int offset = -5; offset <= 5; offset++) begin
      step = $sformatf("FRAMES_STORED %0d core cycles from a status instant", offset);
      status_reset(KIND_SYS);
      #(2000.0);
      send_held_frame(frame);
      @(posedge emu_clk);
      #(SKEW);
      arrival = next_arrival(emu_since_release + 3);
      plan_change(arrival, offset, instant_ns, accept_ns);
      wait_emu_count(arrival + STATUS_EVERY - 1);
      first = u_emu.readback_log.size();
      repeat (4)
        u_cmd.send_read('h21, 0, 0);
      wait_readback(u_emu.readback_words + 4, 100.0);
      for (int index = 0; index < 3; index++)
        expected[index] = offset <= 0 ? 16'd1 : 16'd0;
      expected[3] = 16'd1;
      check_accepted(frame, accept_ns);
      check_stored_reads(first, expected, offset, $sformatf("the word arriving at emu edge %0d", arrival + STATUS_EVERY));
    end

    // emu_rst_n falls 35 ns after an arrival. The first word after its release arrives at the seventh
    // edge, is read from the eighth and is the one taken after that arrival. The next word arrives at
    // the tenth edge. The fill frame of the reset geometry that follows is run fast once the reads are
    // taken, so each step starts with sys_rst_n to set the arrivals again, and one frame is stored
    // before the held one.
    for (int offset = 0; offset <= 1; offset++) begin
      step = $sformatf("FRAMES_STORED %0d core cycles from the last status instant before emu_rst_n", offset);
      while (u_emu.fast_fill || u_emu.fill_blanking || holding)
        poll(100.0);
      fast_fills = 1'b0;
      @(posedge emu_clk);
      #(SKEW);
      emu_shift_ns = grid_shift($realtime - SKEW + emu_period);
      status_reset(KIND_SYS);
      #(2000.0);
      frame = u_live.frame + 1;
      u_live.running = 1'b1;
      while (u_live.frame < frame)
        @(posedge vid_clk);
      u_live.running = 1'b0;
      wait_complete(frame, 40.0);
      send_held_frame(frame);
      @(posedge emu_clk);
      #(SKEW);
      arrival = next_arrival(emu_since_release + 3);
      plan_change(arrival, offset, instant_ns, accept_ns);
      wait_emu_count(arrival);
      #(35.0 - SKEW);
      pulse_reset(KIND_EMU, min_reset_ns());
      wait_emu_count(STATUS_FIRST_EMU - 1);
      first = u_emu.readback_log.size();
      repeat (4)
        u_cmd.send_read('h21, 0, 0);
      wait_emu_count(STATUS_FIRST_EMU + 4);
      fast_fills = 1'b1;
      wait_readback(u_emu.readback_words + 4, 200.0);
      expected[0] = 16'd0;
      expected[1] = offset <= 0 ? 16'd2 : 16'd1;
      expected[2] = expected[1];
      expected[3] = 16'd2;
      check_accepted(frame, accept_ns);
      check_stored_reads(first, expected, offset, "the first word after emu_rst_n");
      wait_command_port();
      apply_config(config_value);
      wait_commands(20000.0);
      #(2000.0);
    end
    u_axi.completion_release_ns = 0.0;
    u_live.running = 1'b1;
    wait_replayed_after(u_live.frame, 200.0);
  endtask

  // Reads after a sys_rst_n that has just ended may show only frames stored since it.
  task automatic check_cleared_status(int reads);
    int first;
    int completed;
    string values;
    completed = u_axi.frames_completed;
    first = u_emu.readback_log.size();
    repeat (reads)
      u_cmd.send_read('h21, 0, 0);
    wait_readback(u_emu.readback_words + reads, 100.0);
    values = "";
    for (int index = first; index < first + reads; index++)
      values = $sformatf("%s %0d", values, u_emu.readback_log[index][15:0]);
    note($sformatf("FRAMES_STORED in the emu cycles after sys_rst_n:%s", values));
    for (int index = first; index < first + reads; index++)
      if (int'(u_emu.readback_log[index][15:0]) > u_axi.frames_completed - completed)
        fail($sformatf("read %0d of FRAMES_STORED after sys_rst_n returned %0d, with %0d frames stored since the reset",
                       index - first + 1, u_emu.readback_log[index][15:0], u_axi.frames_completed - completed));
  endtask

  // ERROR COUNTS
  // WRITE_ERRORS and READ_ERRORS rise at the third core_clk edge after the fab_clk edge that takes
  // the error. A READ returns a word taken between the edge that takes it and six emu edges before,
  // so every READ of the two is held to the counts at those two instants.
  localparam int ERROR_DELAY = 3;

  function automatic int error_count(int kind, real time_ns);
    int count;
    if (kind == 0) begin
      count = u_axi.b_error_ns.size();
      while (count > 0 && u_axi.b_error_ns[count - 1] + real'(ERROR_DELAY) * core_period > time_ns + 0.01)
        count--;
    end else begin
      count = u_axi.r_error_ns.size();
      while (count > 0 && u_axi.r_error_ns[count - 1] + real'(ERROR_DELAY) * core_period > time_ns + 0.01)
        count--;
    end
    return saturated(count);
  endfunction

  // Called at the emu edge that takes a READ of an error count. Just after sys_rst_n falls a READ
  // may still return the last word from before it. After a release the first word is the cleared
  // one for sys_rst_n, or for emu_rst_n the one taken after the last arrival before the reset.
  function automatic void bound_error_read();
    int last;
    int kind;
    int low;
    int high;
    int second;
    last = u_cmd.expect_address.size() - 1;
    if (last < 0)
      return;
    kind = u_cmd.expect_address[last] == REG_READ_ERRORS ? 1 : 0;
    high = error_count(kind, $realtime);
    if (emu_edges <= stale_edge + 4 && stale_errors[kind] > high)
      high = stale_errors[kind];
    second = status_first() + STATUS_EVERY;
    if (emu_since_release < second && (last_release == KIND_SYS || emu_since_release <= status_first()))
      low = 0;
    else if (emu_since_release < second)
      low = error_count(kind, emu_reset_words_ns);
    else
      low = error_count(kind, emu_edges >= 6 ? emu_edge_ns[(emu_edges - 6) % 16] : 0.0);
    u_cmd.expect_low[last] = low;
    u_cmd.expect_high[last] = high;
  endfunction

  function automatic void check_error_read(int address, logic [15:0] value, int low, int high);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d from the errors answered",
                     address == REG_WRITE_ERRORS ? "WRITE_ERRORS" : "READ_ERRORS", value, low, high));
  endfunction

  task automatic wait_read_errors(int count, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_axi.r_error_ns.size() < count) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: %0d R errors not answered within %0.0f us", count, timeout_us));
      poll(100.0);
    end
  endtask

  // Exact counts, read once no error has been answered for ten emu cycles
  task automatic check_error_counts(string what);
    int writes;
    int reads;
    repeat (10)
      @(posedge emu_clk);
    writes = saturated(u_axi.b_error_ns.size());
    reads = saturated(u_axi.r_error_ns.size());
    read_status(REG_WRITE_ERRORS, REG_READ_ERRORS);
    note($sformatf("WRITE_ERRORS %0d and READ_ERRORS %0d %s, with %0d B and %0d R errors answered", u_emu.readback_value[REG_WRITE_ERRORS],
                   u_emu.readback_value[REG_READ_ERRORS], what, u_axi.b_error_ns.size(), u_axi.r_error_ns.size()));
    expect_status(REG_WRITE_ERRORS, writes, $sformatf("WRITE_ERRORS %s", what));
    expect_status(REG_READ_ERRORS, reads, $sformatf("READ_ERRORS %s", what));
  endtask

  // Both counts in every emu cycle after a sys_rst_n that has just ended, in vertical blanking.
  // Each read is also held to the errors answered by the edge that took it.
  task automatic check_cleared_errors(int reads);
    int first;
    int since;
    string values;
    first = u_emu.readback_log.size();
    for (int index = 0; index < reads; index++)
      read_register(index % 2 == 0 ? REG_WRITE_ERRORS : REG_READ_ERRORS);
    wait_readback(u_emu.readback_words + reads, 100.0);
    values = "";
    for (int index = first; index < first + reads; index++)
      values = $sformatf("%s %0d", values, u_emu.readback_log[index][15:0]);
    note($sformatf("WRITE_ERRORS and READ_ERRORS in turn in the emu cycles after sys_rst_n:%s", values));
    for (int index = first; index < first + reads; index++) begin
      since = (index - first) % 2 == 0 ? u_axi.b_error_ns.size() : u_axi.r_error_ns.size();
      if (int'(u_emu.readback_log[index][15:0]) > since)
        fail($sformatf("read %0d of the error counts after sys_rst_n returned %0d, with %0d errors answered since the reset",
                       index - first + 1, u_emu.readback_log[index][15:0], since));
    end
  endtask

  // A B and an R error are taken at one fab_clk edge, offset core cycles from the instant of a
  // status word, and the two counts are read in turn at the four emu edges from its arrival. Both
  // responses are held from the end of the last active line, when the refill is about to read the
  // frame again, and released so that they are taken at that edge.
  task automatic check_error_instant();
    int frame;
    int arrival;
    int first;
    int writes;
    int reads;
    real instant_ns;
    real accept_ns;
    real deadline;
    int expected [0:3];
    string values;
    bit bad;
    fast_fills = 1'b0;
    u_cmd.gap_percent = 0;
    step = "sys_rst_n ahead of the error count sweep";
    frame = u_live.frame;
    status_reset(KIND_SYS);
    wait_showing_after(frame, 100.0);
    for (int offset = -2; offset <= 2; offset++) begin
      step = $sformatf("B and R errors %0d core cycles from a status instant", offset);
      wait_emu_boundary(-4);
      u_axi.b_hold_ns = 1.0e18;
      u_axi.r_hold_ns = 1.0e18;
      deadline = $realtime + 2000.0;
      while (!(u_axi.r_address.size() > 0 && u_axi.r_due[0] <= u_axi.cycle && u_axi.b_address.size() > 0
               && u_axi.b_due[0] <= u_axi.cycle)) begin
        if ($realtime > deadline)
          fail("watchdog: no B and R response due together after the boundary");
        @(posedge fab_clk);
      end
      @(posedge emu_clk);
      #(SKEW);
      arrival = next_arrival(emu_since_release + 3);
      writes = error_count(0, $realtime);
      reads = error_count(1, $realtime);
      plan_errors(arrival, offset, instant_ns, accept_ns);
      wait_emu_count(arrival + STATUS_EVERY - 1);
      first = u_emu.readback_log.size();
      for (int index = 0; index < 4; index++)
        read_register(index % 2 == 0 ? REG_WRITE_ERRORS : REG_READ_ERRORS);
      wait_readback(u_emu.readback_words + 4, 100.0);
      if (u_axi.b_hold_accept_ns < accept_ns - 0.01 || u_axi.b_hold_accept_ns > accept_ns + 0.01
          || u_axi.r_hold_accept_ns < accept_ns - 0.01 || u_axi.r_hold_accept_ns > accept_ns + 0.01)
        fail($sformatf("the B and R errors were taken at %0.3f and %0.3f ns instead of %0.3f ns", u_axi.b_hold_accept_ns,
                       u_axi.r_hold_accept_ns, accept_ns));

      // The first three reads return the word arriving at the first of the four edges.
      expected[0] = writes + (offset <= 0 ? 1 : 0);
      expected[1] = reads + (offset <= 0 ? 1 : 0);
      expected[2] = expected[0];
      expected[3] = reads + 1;
      values = "";
      bad = 1'b0;
      for (int index = 0; index < 4; index++) begin
        values = $sformatf("%s %0d", values, u_emu.readback_log[first + index][15:0]);
        if (u_emu.readback_log[first + index][15:0] != 16'(expected[index]))
          bad = 1'b1;
      end
      note($sformatf("errors taken %0d core cycles from the instant of the word arriving at emu edge %0d, WRITE_ERRORS and READ_ERRORS read%s",
                     offset, arrival + STATUS_EVERY, values));
      if (bad)
        fail($sformatf("error counts read%s with the errors taken %0d core cycles from a status instant, expected %0d %0d %0d %0d",
                       values, offset, expected[0], expected[1], expected[2], expected[3]));
    end
    u_axi.b_hold_ns = 0.0;
    u_axi.r_hold_ns = 0.0;
    fast_fills = 1'b1;
  endtask

  // Holds the next B and R until the fab edge at which they must be taken, so that both counts
  // change offset core cycles from the instant of the word taken after the given arrival. emu_clk
  // is moved first, as plan_change does.
  task automatic plan_errors(int arrival, int offset, output real instant_ns, output real accept_ns);
    real edge_ns;
    real shift;
    edge_ns = $realtime - SKEW + real'(arrival - emu_since_release) * emu_period;
    shift = grid_shift(edge_ns);
    instant_ns = core_edge_after(edge_ns + shift, STATUS_TAKEN);
    accept_ns = instant_ns + real'(offset - ERROR_DELAY) * core_period;
    if (!on_fab_edge(accept_ns)) begin
      shift += core_period;
      instant_ns += core_period;
      accept_ns += core_period;
    end
    emu_shift_ns = shift;
    u_axi.b_hold_error = 1'b1;
    u_axi.r_hold_error = 1'b1;
    u_axi.b_hold_ns = accept_ns - 2.0 * core_period;
    u_axi.r_hold_ns = accept_ns - 2.0 * core_period;
  endtask

  // Reset sets at minimum length
  task automatic test_reset_min();
    vsb_config_t compact;
    int sets [0:6];
    int other;
    int keep;
    bit emu_hit;
    real length;
    watchdog_us = 1200.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);
    #(random_ns(0.0, 8000.0));

    sets[0] = 1;
    sets[1] = 2;
    sets[2] = 4;
    sets[3] = 3;
    sets[4] = 6;
    sets[5] = 5;
    sets[6] = 7;
    for (int index = 6; index > 0; index--) begin
      other = $urandom % (index + 1);
      keep = sets[index];
      sets[index] = sets[other];
      sets[other] = keep;
    end
    emu_hit = 1'b0;
    length = min_reset_ns();
    for (int index = 0; index < 7; index++) begin
      step = $sformatf("reset set %0d (sys %0d vid %0d emu %0d)", index, sets[index] & 1, sets[index] >> 1 & 1, sets[index] >> 2 & 1);
      spacing(random_ns(300.0, 1500.0));
      for (int kind = 0; kind < 3; kind++)
        if (sets[index] >> kind & 1)
          assert_reset(kind);
      #(length);
      for (int kind = 0; kind < 3; kind++)
        if (sets[index] >> kind & 1)
          release_reset(kind);
      if (sets[index] >> 2 & 1)
        emu_hit = 1'b1;
    end
    step = "recovery";
    if (emu_hit) begin
      wait_command_port();
      apply_config(compact);
    end
    wait_replayed_after(u_live.frame, 800.0);
  endtask

  // Minimum-length resets in each cycle of the transfers between clocks. A crossing is reset as a
  // unit by either side, so the replay FIFO is swept with sys_rst_n, which leaves the emulated timing
  // running, and emu_rst_n opens the sweep of the held-set handshake.
  task automatic test_reset_transfer();
    vsb_config_t compact;
    real length;
    watchdog_us = 1200.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    release_resets();
    length = min_reset_ns();

    // Held set, emu to vid, at its first transfers: emu_rst_n in each emu cycle after a commit. The
    // fill frames that these resets start run with every clock at its own rate, so that each
    // transfer proceeds on both sides as it does in traffic.
    fast_fills = 1'b0;
    for (int index = 0; index < 4; index++) begin
      step = $sformatf("emu_rst_n %0d emu cycles after a commit", index);
      if (index > 0)
        wait_command_port();
      apply_config(compact);
      wait_commands(20000.0);
      repeat (index)
        @(posedge emu_clk);
      pulse_reset(KIND_EMU, length);
    end
    fast_fills = 1'b1;
    wait_command_port();
    start_traffic(compact, 1, 2);
    wait_showing_after(0, 100.0);

    // Held set, emu to vid: vid_rst_n in each emu cycle after a commit
    for (int index = 0; index < 6; index++) begin
      step = $sformatf("vid_rst_n %0d emu cycles after a commit", index);
      commit();
      wait_commands(20000.0);
      repeat (index)
        @(posedge emu_clk);
      #(random_ns(0.0, emu_period));
      pulse_reset(KIND_VID, length);
      #(2000.0);
    end

    // Line FIFO, vid to core: vid_rst_n in each core cycle of a vid cycle
    for (int index = 0; index < 5; index++) begin
      step = $sformatf("vid_rst_n %0d core cycles into a vid cycle", index);
      while (!u_live.in_frame)
        @(posedge vid_clk);
      @(posedge vid_clk);
      #(index * core_period + 0.3);
      pulse_reset(KIND_VID, length);
      #(1500.0);
    end
    wait_replayed_after(u_live.frame, 200.0);

    // Replay FIFO, core to emu: sys_rst_n at core steps across an emu cycle, during active pixels
    for (int index = 0; index < 4; index++) begin
      step = $sformatf("sys_rst_n %0d core cycles into an emu cycle", 5 * index);
      wait_emu_position(0, 5);
      @(posedge emu_clk);
      #(5 * index * core_period + 0.3);
      pulse_reset(KIND_SYS, length);
      wait_showing_after(u_live.frame, 200.0);
    end
  endtask

  // sys_rst_n in each AXI channel state
  task automatic test_axi_reset();
    vsb_config_t config_value;
    int frame;
    watchdog_us = 900.0;
    config_value = burst_config();
    start_clocks(3.333, 20.0);
    boot(config_value, 2, 4);
    wait_showing_after(0, 150.0);
    for (int index = 0; index < 6; index++) begin
      step = $sformatf("sys_rst_n in AXI state %0d", index);
      if (index == 0 || index == 3)
        while (!(u_axi.burst_open && u_axi.burst_beat >= 1 + index))
          @(posedge fab_clk);
      else if (index == 1) begin
        u_axi.aw_mode = 1;
        u_axi.ready_percent = 10;
        while (!axi_awvalid)
          @(posedge fab_clk);
      end else if (index == 2 || index == 5)
        while (!axi_rvalid)
          @(posedge fab_clk);
      else begin
        u_axi.b_latency_min = 30;
        u_axi.b_latency_max = 30;
        while (!(u_axi.b_address.size() > 0 && !u_axi.burst_open))
          @(posedge fab_clk);
      end
      @(posedge fab_clk);
      #(0.3 + 0.25 * index);
      pulse_reset(KIND_SYS, min_reset_ns() * (index == 5 ? 1.0 : 2.0));
      u_axi.aw_mode = 0;
      u_axi.b_latency_min = 6;
      u_axi.b_latency_max = 6;
      frame = u_live.frame;
      if (index % 2 == 1)
        wait_stored_after(frame, 100.0);
      else
        #(random_ns(2000.0, 6000.0));
    end

    // Minimum-length sys_rst_n in every core cycle of a write burst, from its AW through its B.
    // Each reset is followed by a whole frame stored, so the writes after it are all checked.
    for (int offset = 0; offset < 32; offset++) begin
      step = $sformatf("sys_rst_n %0d core cycles after an AW", offset);
      wait_request(1'b0);
      repeat (offset)
        @(posedge core_clk);
      #(0.3);
      frame = u_live.frame;
      pulse_reset(KIND_SYS, min_reset_ns());
      wait_stored_after(frame, 100.0);
    end

    // With the write channels stalled, the W skid holds two beats behind the one on the pins, which
    // the fab side must drop at the first fab edge of a reset. sys_rst_n falls in each core cycle of a
    // fab cycle.
    for (int offset = 0; offset < 4; offset++) begin
      step = $sformatf("sys_rst_n %0d core cycles into a write stall", offset);
      while (!(u_axi.burst_open && u_axi.burst_beat >= 1))
        @(posedge fab_clk);
      u_axi.write_stall = 1'b1;
      repeat (16)
        @(posedge fab_clk);
      repeat (offset)
        @(posedge core_clk);
      #(0.3);
      frame = u_live.frame;
      pulse_reset(KIND_SYS, min_reset_ns());
      u_axi.write_stall = 1'b0;
      wait_stored_after(frame, 100.0);
    end

    // The same across a read burst, from its AR through its last R beat. Reads start again only
    // at the next emulated boundary, and the AR made there is the first read after the reset.
    for (int offset = 0; offset < 36; offset++) begin
      step = $sformatf("sys_rst_n %0d core cycles after an AR", offset);
      wait_request(1'b1);
      repeat (offset)
        @(posedge core_clk);
      #(0.3);
      pulse_reset(KIND_SYS, min_reset_ns());
    end
    wait_replayed_after(u_live.frame, 200.0);
  endtask

  // Fab edge at which AWVALID or ARVALID rises, seen at the falling core_clk edge after it
  task automatic wait_request(bit read);
    bit level;
    bit previous;
    previous = 1'b1;
    forever begin
      @(negedge core_clk);
      if (fab_clk) begin
        level = read ? axi_arvalid : axi_awvalid;
        if (level && !previous)
          return;
        previous = level;
      end
    end
  endtask

  // Unfinished frames at the boundary
  task automatic test_dropout();
    vsb_config_t tall;
    vsb_config_t short_lines;
    int frame;
    int words;
    int committed;
    int live_units;
    int emu_units;
    longint dividend;
    longint divisor;
    real boundary_ns;
    logic [47:0] conflicts;
    watchdog_us = 900.0;
    tall = make_config(64, 32, 1, 4, 1, 40'hF00000, 40'hF40000, 40'hF80000, 2, 2, 2, 1, 1, 1);
    short_lines = make_config(8, 256, 1, 1, 1, 40'h1100000, 40'h1140000, 40'h1180000, 2, 2, 2, 1, 1, 1);

    // The first frame is stored at 200 MHz to shorten the start, and vid_clk then runs at 25 MHz.
    start_clocks(40.0, 20.0);
    vid_period = 5.0;
    boot(tall, 8, 16);
    wait_showing_after(0, 200.0);
    step = "slow writer";
    vid_period = 40.0;
    wait_shown(2, 100.0);

    step = "stop before boundary";
    wait_emu_position(height(tall) - 1, width_px(tall) - 3);
    stop_emulator(15000.0);
    wait_shown(1, 100.0);

    step = "live dropout";
    u_live.dropout_ns = 30000.0;
    u_live.dropout_line = 13;
    while (u_live.dropout_line != -1)
      @(posedge vid_clk);
    wait_shown(2, 150.0);

    step = "1 MHz across the boundary, then 50 MHz";
    wait_emu_position(height(tall) - 1, width_px(tall) - 5);
    emu_period = 1000.0;
    wait_emu_position(height(tall), 6);
    emu_period = 20.0;
    wait_shown(1, 100.0);
    read_status('h2D, 'h2F);
    note($sformatf("LIVE_PERIOD %0d, EMU_PERIOD %0d, PROJECTION %0d (units of 16 core cycles, lines)",
                   u_emu.readback_value['h2D], u_emu.readback_value['h2E], u_emu.readback_value['h2F]));
    if (u_emu.readback_value['h2E] < 85 || u_emu.readback_value['h2E] > 90)
      fail("EMU_PERIOD does not read the 1,400-cycle emulated line");
    if (u_emu.readback_value['h2D] < 160 || u_emu.readback_value['h2D] > 260)
      fail("LIVE_PERIOD does not read the 2,560-cycle stored line and the drain latency");

    // A frame of one-word lines is cut after line 250, so c - 1 = 250 at the next boundary. Its last
    // line follows an 11,785 ns pause, which sets P_l, and the emulated lines from line 3 to the
    // boundary are stretched to 12,792 ns, one unit below P_l. The quotient then needs more than
    // 16 bits.
    step = "projection overflow";
    u_live.running = 1'b0;
    wait_live_frame_end();
    apply_config(short_lines);
    wait_commands(20000.0);
    #(2000.0);
    vid_period = 5.0;
    set_live(short_lines, 3, 4);
    wait_emu_position(2, line_cycles(tall) - 5);
    emu_period = 12792.0 / line_cycles(tall);
    boundary_ns = $realtime + (height(tall) - 3) * 12792.0;

    // Line 250 starts 6.4 us ahead of the boundary, well inside the pause that follows it.
    #(boundary_ns - 6400.0 - 11785.0 - 249 * 20.0 - $realtime);
    frame = u_live.frame + 1;
    u_live.dropout_line = 251;
    u_live.dropout_ns = 100000.0;
    u_live.running = 1'b1;
    while (u_live.frame != frame)
      @(posedge vid_clk);
    u_live.running = 1'b0;
    while (u_live.line != 200)
      @(posedge vid_clk);
    u_axi.write_stall = 1'b1;
    while (u_live.line != 249)
      @(posedge vid_clk);
    u_live.line_gap = 2356;
    while (u_live.line != 251)
      @(posedge vid_clk);

    // No live word arrives from here on, so the drain and the refill are never refused. The last
    // 51 lines wait behind a write stall and drain only after the counters are read.
    #(1500.0);
    words = u_emu.readback_words;
    for (int address = 'h2A; address <= 'h2C; address++)
      read_register(address);
    #(1000.0);
    u_axi.write_stall = 1'b0;
    wait_emu_position(height(tall), 5);
    emu_period = 20.0;
    wait_readback(words + 3, 100.0);
    for (int index = 0; index < 3; index++)
      conflicts[16 * index +: 16] = u_emu.readback_value['h2A + index];
    #(200.0);
    read_status('h2A, 'h2F);
    expect_status('h2A, conflicts[15:0], "CONFLICTS_1 across a drain with no live traffic");
    conflicts[31:16] = u_emu.readback_value['h2B];
    committed = u_axi.words_acked[frame];
    live_units = u_emu.readback_value['h2D];
    emu_units = u_emu.readback_value['h2E];
    note($sformatf("%0d lines committed, LIVE_PERIOD %0d, EMU_PERIOD %0d, PROJECTION %0d", committed, live_units,
                   emu_units, u_emu.readback_value['h2F]));
    if (committed != 251)
      fail($sformatf("%0d lines of the cut frame were committed, expected 251", committed));
    if (emu_units != 799)
      fail("EMU_PERIOD does not read the 12,792-cycle emulated line");
    if (live_units <= emu_units)
      fail("LIVE_PERIOD does not exceed EMU_PERIOD, so the projection never reaches the division");

    // Smallest dividend against the largest divisor that the two readings allow
    dividend = longint'(committed - 1) * 16 * live_units + 3 * 16 * emu_units;
    divisor = 16 * (live_units - emu_units) + 15;
    if (dividend >> 16 < divisor)
      fail("the measured periods do not put the quotient beyond 16 bits");
    expect_status('h2F, 'hFFFF, "PROJECTION with a quotient beyond 16 bits");

    // The next repeat is read again with no live traffic at all.
    wait_emu_position(4, 0);
    read_status('h2A, 'h2C);
    note($sformatf("CONFLICTS_1 and 2 read %0d and %0d, then %0d and %0d after a repeat with no live traffic",
                   conflicts[15:0], conflicts[31:16], u_emu.readback_value['h2A], u_emu.readback_value['h2B]));
    expect_status('h2A, conflicts[15:0], "CONFLICTS_1 with no live traffic");
    expect_status('h2B, conflicts[31:16], "CONFLICTS_2 with no live traffic");
  endtask

  // Slowest clocks
  task automatic test_slow_clocks();
    vsb_config_t tiny;
    int frame;
    watchdog_us = 900.0;
    tiny = make_config(32, 8, 4, 4, 1, 40'h1000000, 40'h1040000, 40'h1080000, 1, 1, 1, 1, 1, 1);

    // The other clocks restart 8 us before the boundary of the fill frame after reset, so that a
    // stored frame is chosen there rather than a fill frame of 55 us at 1 MHz.
    fill_lead_ns = 8000.0;
    start_clocks(40.0, 1000.0);
    boot(tiny, 2, 4);
    step = "slow clocks";
    wait_showing_after(0, 400.0);

    // Status is cleared by sys_rst_n and measured again within a few emulated lines. The wait above
    // can end on a fab_clk edge while the clocks are held, and a reset released on that edge races
    // the reset synchronizer, so the pulse starts 0.3 ns later.
    step = "sys_rst_n at 4 us";
    frame = u_live.frame;
    #(0.3);
    pulse_reset(KIND_SYS, min_reset_ns());
    #(40000.0);
    read_status('h2D, 'h2F);
    note($sformatf("LIVE_PERIOD %0d, EMU_PERIOD %0d, PROJECTION %0d", u_emu.readback_value['h2D],
                   u_emu.readback_value['h2E], u_emu.readback_value['h2F]));
    if (u_emu.readback_value['h2E] < 686 || u_emu.readback_value['h2E] > 689)
      fail("EMU_PERIOD does not read the 11,000-cycle emulated line");
    expect_status('h2F, 'hFFFF, "PROJECTION with a slower emulator");
    wait_replayed_after(frame, 400.0);
  endtask

  // Error counts to saturation. Each count needs 65,535 responses, here one B for every line of two
  // words and one R beat for every replayed word, with emu_clk at 1 GHz while they are answered.
  // That is about 700 us of traffic, far beyond the time of the twelve runs, so it runs only when
  // asked for.
  task automatic test_error_saturation();
    vsb_config_t narrow;
    int target;
    real deadline;
    watchdog_us = 20000.0;
    narrow = make_config(16, 64, 1, 1, 1, 40'h1100000, 40'h1140000, 40'h1180000, 1, 1, 1, 1, 1, 1);
    u_axi.b_latency_min = 2;
    u_axi.b_latency_max = 2;
    u_axi.r_latency_min = 2;
    u_axi.r_latency_max = 2;
    u_emu.underruns_allowed = 1'b1;
    start_clocks(3.333, 20.0);
    boot(narrow, 1, 2);
    wait_showing_after(0, 200.0);
    for (int level = 0; level < 3; level++) begin
      target = level == 0 ? 'hFFFE : level == 1 ? 'hFFFF : 'hFFFF + 100;
      step = $sformatf("%0d errors of each kind", target);
      u_axi.b_errors_due = target - u_axi.b_error_ns.size();
      u_axi.r_errors_due = target - u_axi.r_error_ns.size();
      emu_period = 1.0;
      deadline = run_ns() + 10.0e6;
      while (u_axi.b_error_ns.size() < target || u_axi.r_error_ns.size() < target) begin
        if (run_ns() > deadline)
          fail($sformatf("watchdog: %0d errors of each kind not answered", target));
        poll(1000.0);
      end
      emu_period = 20.0;
      check_error_counts($sformatf("after %0d errors of each kind", target));
    end
  endtask

  // LIVE INGEST, BACK-TO-BACK FRAMES, PADDING AFTER AN OVERFLOW, FILLED LINES WITHOUT VID_EOL AND A SHORT LINE 0
  task automatic wait_run(real length_ns);
    real deadline;
    deadline = run_ns() + length_ns;
    while (run_ns() < deadline)
      poll(100.0);
  endtask

  // Live frame sent to its last word, or cut
  task automatic wait_sent(int frame, real timeout_us);
    real deadline;
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_live.frame < frame || u_live.frame == frame && u_live.in_frame) begin
      if (run_ns() > deadline)
        fail($sformatf("watchdog: live frame %0d not sent within %0.0f us", frame, timeout_us));
      poll(10.0);
    end
  endtask

  // Stored frame complete within a time limit, else a miss that names what reached DRAM
  task automatic stored_in_time(int frame, real timeout_us, string what, output string miss);
    vsb_config_t config_value;
    real deadline;
    miss = "";
    deadline = run_ns() + 1000.0 * timeout_us;
    while (u_axi.complete_ns[frame] == 0.0 && run_ns() < deadline)
      poll(100.0);
    if (u_axi.complete_ns[frame] != 0.0) begin
      note($sformatf("frame %0d (%s) stored whole, %0d words, %0.1f ns after its vid_sof", frame, what,
                     u_axi.words_acked[frame], u_axi.complete_ns[frame] - u_live.sof_ns[frame]));
      return;
    end
    if (u_axi.frame_config[frame] < 0) begin
      miss = $sformatf("frame %0d (%s) was not stored: no word of it reached DRAM within %0.0f us", frame, what, timeout_us);
      return;
    end
    config_value = configs[u_axi.frame_config[frame]];
    miss = $sformatf("frame %0d (%s) was not stored within %0.0f us: %0d of its %0d words written, %0d acknowledged",
                     frame, what, timeout_us, u_axi.words_written[frame], height(config_value) * width_words(config_value),
                     u_axi.words_acked[frame]);
  endtask

  task automatic expect_stored(int frame, real timeout_us, string what);
    string miss;
    stored_in_time(frame, timeout_us, what, miss);
    if (miss != "")
      fail(miss);
  endtask

  // Stored word in DRAM against the live pattern
  task automatic expect_word(int frame, int line, int word);
    vsb_config_t config_value;
    logic [39:0] address;
    logic [255:0] expected;
    logic [255:0] actual;
    if (failed || u_axi.frame_config[frame] < 0)
      return;
    config_value = configs[u_axi.frame_config[frame]];
    address = 40'(buffer_base(config_value, u_axi.frame_buffer[frame]) + line * line_bytes(config_value) + WORD_BYTES * word);
    expected = stored_word(config_value, frame, line, word, u_live.line_pixels(frame, line * config_value.vsub));
    actual = pixel_bits(u_axi.read_word(address));
    if (actual != expected)
      fail($sformatf("frame %0d line %0d word %0d at %s holds slot 0 %08h, expected %08h", frame, line, word,
                     u_axi.hex40(address), actual[31:0], expected[31:0]));
  endtask

  // Status counter change since an earlier read
  task automatic expect_rise(int address, logic [15:0] earlier, int rise, string name);
    read_status(address, address);
    note($sformatf("%s rose from %0d to %0d", name, earlier, u_emu.readback_value[address]));
    if (int'(u_emu.readback_value[address]) - int'(earlier) != rise)
      fail($sformatf("%s rose by %0d, expected %0d", name, int'(u_emu.readback_value[address]) - int'(earlier), rise));
  endtask

  // Eight frames with vid_valid high in every cycle, each vid_sof in the cycle after the last word
  // of the frame before. The first of them follows the idle cycles of the run so far.
  // B responses come at once, so that a frame is complete about 100 ns after its vid_sof, before
  // the header two frames on asks for a buffer. One of the two buffers that are not replayed is
  // then always free. With B responses 16 fab cycles later that no longer holds.
  task automatic test_ingest_back_to_back();
    vsb_config_t gapless;
    int first;
    int last;
    int misses;
    string miss;
    logic [15:0] broken;
    logic [15:0] dropped;
    watchdog_us = 200.0;
    gapless = make_config(64, 2, 1, 1, 1, 40'h1300000, 40'h1340000, 40'h1380000, 2, 2, 2, 1, 1, 1);
    u_axi.b_latency_min = 0;
    u_axi.b_latency_max = 0;
    misses = 0;
    start_clocks(3.333, 20.0);
    boot(gapless, 2, 4);
    wait_showing_after(0, 100.0);

    step = "counts before";
    u_live.running = 1'b0;
    wait_live_frame_end();
    read_status('h25, 'h26);
    broken = u_emu.readback_value['h25];
    dropped = u_emu.readback_value['h26];

    step = "back-to-back frames";
    u_live.line_gap = 0;
    u_live.frame_gap = 0;
    first = u_live.frame + 1;
    last = first + 7;
    u_live.running = 1'b1;
    while (u_live.frame != last)
      @(posedge vid_clk);
    u_live.running = 1'b0;
    wait_sent(last, 10.0);
    for (int frame = first; frame <= last; frame++) begin
      stored_in_time(frame, 5.0, $sformatf("%0d of 8 back to back", frame - first + 1), miss);
      if (miss != "") begin
        note(miss);
        misses++;
      end
    end
    if (misses > 0)
      fail($sformatf("%0d of 8 frames sent back to back were not stored", misses));

    step = "counts after";
    wait_run(2000.0);
    expect_rise('h25, broken, 0, "BROKEN_FRAMES");
    expect_rise('h26, dropped, 0, "DROPPED_WORDS");
  endtask

  // After a staging overflow the burst already announced on AW is closed with pad beats, although
  // the live source sends nothing after the broken frame. The staging holds at most the ring (252
  // rows of at most 11 banks of half words), the line FIFO with its two output registers and the
  // ingest's queue, about 1,520 words, which the drain sends in 3.0 us at one beat per fab cycle.
  // Every burst must be closed 20 us after the stall ends. Where the overflow cuts the input
  // depends on the stall's start, so up to three starts, five live words apart, are tried until
  // one cuts a 16-beat burst after its AW. The cuts then lie five words apart, and any eight
  // consecutive words of a segment hold one of them.
  task automatic test_ingest_overflow_padding();
    vsb_config_t full_hd;
    int frame;
    int open;
    longint pads;
    real released_ns;
    real closed_ns;
    bit cut_seen;
    watchdog_us = 250.0;
    full_hd = make_config(1920, 12, 1, 1, 15, 40'h2000000, 40'h2040000, 40'h2080000, 2, 2, 2, 1, 1, 1);
    start_clocks(3.333, 20.0);
    boot(full_hd, 2, 4);
    wait_stored_after(0, 100.0);
    cut_seen = 1'b0;
    for (int attempt = 0; attempt < 3 && !cut_seen; attempt++) begin
      step = $sformatf("overflow %0d", attempt + 1);
      frame = u_live.frame + 1;
      u_live.running = 1'b1;
      while (u_live.frame != frame)
        @(posedge vid_clk);
      u_live.running = 1'b0;
      pads = u_axi.pad_beats;
      #(2000.0 + 5 * attempt * vid_period - ($realtime - u_live.sof_ns[frame]));
      u_axi.write_stall = 1'b1;
      #(8000.0);
      u_axi.write_stall = 1'b0;
      released_ns = $realtime;
      if (!u_live.whole[frame])
        fail($sformatf("live frame %0d was not sent to its end during the stall", frame));

      // An AW taken with no W beat yet and a burst with some of its beats are both open
      closed_ns = 0.0;
      while ($realtime < released_ns + 20000.0) begin
        open = u_axi.aw_address.size() + (u_axi.burst_open ? 1 : 0);
        if (open == 0 && closed_ns == 0.0)
          closed_ns = $realtime;
        else if (open != 0)
          closed_ns = 0.0;
        #(100.0);
      end
      open = u_axi.aw_address.size() + (u_axi.burst_open ? 1 : 0);
      if (open != 0) begin
        if (u_axi.burst_open)
          fail($sformatf("an announced write burst is still open 20 us after the stall ended, at %s with %0d of %0d beats (frame %0d wrote %0d words)",
                         u_axi.hex40(u_axi.burst_address), u_axi.burst_beat, u_axi.burst_len + 1, frame, u_axi.words_written[frame]));
        else
          fail($sformatf("an announced write burst is still open 20 us after the stall ended, at %s with none of its %0d beats (frame %0d wrote %0d words)",
                         u_axi.hex40(u_axi.aw_address[0]), u_axi.aw_length[0] + 1, frame, u_axi.words_written[frame]));
        return;
      end
      if (u_axi.complete_ns[frame] != 0.0)
        fail($sformatf("frame %0d was stored whole although the stall overflowed the staging", frame));
      note($sformatf("overflow %0d: %0d pad beats, every burst closed %0.1f ns after the stall ended, frame %0d wrote %0d words",
                     attempt + 1, u_axi.pad_beats - pads, closed_ns - released_ns, frame, u_axi.words_written[frame]));
      cut_seen = u_axi.pad_beats > pads;
    end
    if (!cut_seen)
      fail("no overflow cut a burst after its AW, so the padding was never needed");

    // The next frame is stored normally.
    step = "after the overflows";
    frame = u_live.frame + 1;
    u_live.running = 1'b1;
    while (u_live.frame != frame)
      @(posedge vid_clk);
    u_live.running = 1'b0;
    expect_stored(frame, 30.0, "after the overflows");
  endtask

  // Line 1 of every frame is sent whole but without vid_eol, and line 2 starts with vid_sol. Its
  // last stored pixel lies in a live word that the horizontal factor does not end on.
  task automatic test_ingest_filled_line();
    vsb_config_t steps [0:3];
    logic [15:0] broken;
    int frame;
    int misses;
    string miss;
    watchdog_us = 200.0;
    steps[0] = make_config(34, 3, 2, 1, 1, 40'h1400000, 40'h1440000, 40'h1480000, 2, 2, 2, 1, 1, 1);
    steps[1] = make_config(19, 3, 4, 1, 1, 40'h1500000, 40'h1540000, 40'h1580000, 2, 2, 2, 1, 1, 1);
    steps[2] = make_config(20, 3, 4, 1, 1, 40'h1600000, 40'h1640000, 40'h1680000, 2, 2, 2, 1, 1, 1);
    steps[3] = make_config(43, 3, 4, 1, 1, 40'h1700000, 40'h1740000, 40'h1780000, 2, 2, 2, 1, 1, 1);
    misses = 0;
    u_live.open_line = 1;
    start_clocks(3.333, 20.0);
    boot(steps[0], 2, 4);
    step = "counts before";
    wait_run(2000.0);
    read_status('h25, 'h25);
    broken = u_emu.readback_value['h25];
    for (int index = 0; index < 4; index++) begin
      step = $sformatf("LIVE_WIDTH %0d by %0d", steps[index].live_width, steps[index].hsub);
      if (index > 0)
        switch_config(steps[index], 2, 4);
      frame = u_live.frame + 1;
      wait_sent(frame, 20.0);
      stored_in_time(frame, 5.0, $sformatf("LIVE_WIDTH %0d by %0d, line 1 of %0d live words without vid_eol",
                                           steps[index].live_width, steps[index].hsub, u_live.frame_words[frame]), miss);
      if (miss != "") begin
        note(miss);
        misses++;
      end else
        expect_word(frame, 1, width_words(steps[index]) - 1);
    end
    if (misses > 0)
      fail($sformatf("%0d of 4 widths broke the frame at a filled line without vid_eol", misses));
    step = "counts after";
    expect_rise('h25, broken, 0, "BROKEN_FRAMES");
  endtask

  // Line 0 is one word with vid_sof and vid_eol, then 20 idle cycles, then lines 1 and 2 of four
  // words. The padding of line 0 must not take line 1's words.
  task automatic test_ingest_short_first_line();
    vsb_config_t narrow;
    int frame;
    watchdog_us = 200.0;
    narrow = make_config(32, 3, 1, 1, 1, 40'h1800000, 40'h1840000, 40'h1880000, 2, 2, 2, 1, 1, 1);
    u_live.short_line = 0;
    u_live.short_words = 1;
    start_clocks(3.333, 20.0);
    boot(narrow, 17, 20);
    step = "short line 0";
    wait_run(2000.0);
    frame = u_live.frame + 1;
    wait_sent(frame + 1, 20.0);
    expect_stored(frame, 5.0, "line 0 of one word");
    for (int word = 0; word < 4; word++)
      expect_word(frame, 0, word);
    expect_word(frame, 1, 0);
    expect_stored(frame + 1, 5.0, "the next one");
  endtask

  // A frame is cut where a burst has just ended, once after the first half of a 32-word line and
  // twice at the start of a line of one word, with 2 and 17 idle cycles after each line. No burst
  // is open at the cut and the segment after it is never staged, so the cut frame writes exactly
  // the words sent, with no pad beat. The cut frame's record reaches the drain 2 us after the
  // drain has sent the last of them.
  task automatic test_ingest_cut_segment();
    vsb_config_t steps [0:2];
    int line_gap [0:2];
    int cut_line [0:2];
    int kept_words [0:2];
    int frame;
    longint pads;
    watchdog_us = 200.0;
    steps[0] = make_config(256, 6, 1, 1, 2, 40'h1A00000, 40'h1A40000, 40'h1A80000, 2, 2, 2, 1, 1, 1);
    steps[1] = make_config(8, 12, 1, 1, 1, 40'h1B00000, 40'h1B40000, 40'h1B80000, 2, 2, 2, 1, 1, 1);
    steps[2] = steps[1];
    line_gap = '{2, 2, 17};
    cut_line = '{3, 5, 9};
    kept_words = '{3 * 32 + 16, 5, 9};
    start_clocks(3.333, 20.0);
    boot(steps[0], 2, 4);
    wait_stored_after(0, 100.0);

    for (int index = 0; index < 3; index++) begin
      step = $sformatf("LIVE_WIDTH %0d cut at line %0d", steps[index].live_width, cut_line[index]);
      if (index == 1)
        switch_config(steps[index], 2, 4);
      u_live.running = 1'b0;
      wait_live_frame_end();
      u_live.line_gap = line_gap[index];
      wait_run(2000.0);

      pads = u_axi.pad_beats;
      frame = u_live.frame + 1;
      u_live.dropout_line = cut_line[index];
      u_live.dropout_ns = 2000.0;
      u_live.running = 1'b1;
      while (u_live.frame != frame + 1)
        @(posedge vid_clk);
      u_live.running = 1'b0;
      if (u_live.whole[frame] || u_live.lines_sent[frame] != cut_line[index])
        fail($sformatf("live frame %0d was not cut at line %0d", frame, cut_line[index]));
      expect_stored(frame + 1, 20.0, "the frame after the cut");

      if (u_axi.complete_ns[frame] != 0.0)
        fail($sformatf("frame %0d was stored whole although it was cut", frame));
      if (u_axi.words_written[frame] != kept_words[index])
        fail($sformatf("frame %0d cut after %0d stored words wrote %0d", frame, kept_words[index],
                       u_axi.words_written[frame]));
      if (u_axi.pad_beats != pads)
        fail($sformatf("a cut where a burst ends took %0d pad beats", u_axi.pad_beats - pads));
      note($sformatf("frame %0d cut after %0d stored words wrote all of them with no pad beat", frame,
                     kept_words[index]));
    end
  endtask

  // 240 frames of two lines of eight words with vid_valid high in every cycle for 13 us, each
  // vid_sof in the cycle after the last word of the frame before. COMMITs without a WRITE arrive
  // from 0.5 us into the stream, five 2 us apart and then, in a second stream, ten 1 us apart, so
  // that frames applying a new set with its header keep coming. Every frame must be stored, and
  // GEN[7:4] read every 2 us must never go back. Which frame start gets a new set is left open.
  task automatic test_ingest_gapless_sets();
    vsb_config_t gapless;
    logic [15:0] broken;
    logic [15:0] dropped;
    int misses;
    watchdog_us = 300.0;
    gapless = make_config(64, 2, 1, 1, 1, 40'h1900000, 40'h1940000, 40'h1980000, 2, 2, 2, 1, 1, 1);
    u_axi.b_latency_min = 0;
    u_axi.b_latency_max = 0;
    start_clocks(3.333, 20.0);
    boot(gapless, 2, 4);
    wait_showing_after(0, 100.0);

    step = "counts before";
    u_live.running = 1'b0;
    wait_live_frame_end();
    read_status('h25, 'h26);
    broken = u_emu.readback_value['h25];
    dropped = u_emu.readback_value['h26];

    misses = 0;
    stream_with_commits(5, 2000.0, misses);
    stream_with_commits(10, 1000.0, misses);
    if (misses > 0)
      fail($sformatf("%0d frames of two gapless streams with commits were not stored", misses));

    step = "counts after";
    expect_rise('h25, broken, 0, "BROKEN_FRAMES");
    expect_rise('h26, dropped, 0, "DROPPED_WORDS");
  endtask

  task automatic stream_with_commits(int commits, real spacing_ns, inout int misses);
    int first;
    int last;
    int generation;
    int applied;
    int previous;
    int reads;
    int log_start;
    int lost;
    int sent;
    int words_before;
    int aw_before;
    real start_ns;
    real read_ns;
    real commit_ns;
    string frames;
    step = $sformatf("gapless stream with %0d commits %0.0f ns apart", commits, spacing_ns);

    // Generation in force before the stream
    wait_run(2000.0);
    read_status(REG_GEN, REG_GEN);
    generation = int'(u_emu.readback_value[REG_GEN][3:0]);
    if (u_emu.readback_value[REG_GEN][7:4] != u_emu.readback_value[REG_GEN][3:0] || u_emu.readback_value[REG_GEN][8])
      fail($sformatf("GEN reads %04h before the stream, with a set not yet applied", u_emu.readback_value[REG_GEN]));
    log_start = u_emu.readback_log.size();
    words_before = u_emu.readback_words;
    aw_before = u_axi.aw_count;

    u_live.line_gap = 0;
    u_live.frame_gap = 0;
    first = u_live.frame + 1;
    last = first + 239;
    u_live.running = 1'b1;
    fork
      begin
        while (u_live.frame != last)
          @(posedge vid_clk);
        u_live.running = 1'b0;
      end
    join_none
    while (u_live.frame != first)
      @(posedge vid_clk);
    start_ns = $realtime;

    // Commits from 0.5 us, GEN reads from 1.0 us every 2 us
    reads = 0;
    sent = 0;
    commit_ns = start_ns + 500.0;
    read_ns = start_ns + 1000.0;
    while (sent < commits || read_ns < start_ns + 13000.0) begin
      if (sent < commits && commit_ns <= read_ns) begin
        #(commit_ns - $realtime);
        commit();
        sent++;
        commit_ns += spacing_ns;
      end else begin
        #(read_ns - $realtime);
        read_register(REG_GEN);
        reads++;
        read_ns += 2000.0;
      end
    end
    wait_sent(last, 20.0);
    wait_run(3000.0);
    read_register(REG_GEN);
    reads++;
    wait_readback(words_before + reads, 100.0);

    // Generations as read, counted on from the one before the stream
    previous = 0;
    for (int index = log_start; index < u_emu.readback_log.size(); index++) begin
      if (u_emu.readback_log[index][23:16] != REG_GEN)
        continue;
      applied = (int'(u_emu.readback_log[index][7:4]) - generation + 16) % 16;
      if (applied < previous || applied > commits)
        fail($sformatf("GEN reads %04h in the stream, after generation %0d was applied", u_emu.readback_log[index][15:0],
                       (generation + previous) % 16));
      previous = applied;
    end
    note($sformatf("%0d commits %0.0f ns apart: GEN went from generation %0d to %04h in %0d reads", commits, spacing_ns,
                   generation, u_emu.readback_value[REG_GEN], reads));
    if (u_emu.readback_value[REG_GEN] != 16'((generation + commits) % 16 * 17))
      fail($sformatf("GEN reads %04h after the stream, expected generation %0d held and applied", u_emu.readback_value[REG_GEN],
                     (generation + commits) % 16));

    // Every frame, every burst
    lost = 0;
    frames = "";
    for (int frame = first; frame <= last; frame++)
      if (u_axi.complete_ns[frame] == 0.0) begin
        lost++;
        frames = {frames, $sformatf(" %0d (%0d ns after the stream start, %0d of 16 words written, %0d acknowledged)", frame,
                                    int'(u_live.sof_ns[frame] - start_ns), u_axi.words_written[frame], u_axi.words_acked[frame])};
      end
    note($sformatf("%0d of 240 frames stored, %0d AW against 480 for two lines each", 240 - lost, u_axi.aw_count - aw_before));
    if (lost > 0)
      note($sformatf("frames not stored:%s", frames));
    misses += lost;
    u_live.line_gap = 2;
    u_live.frame_gap = 4;
  endtask

  // LATE REPLAY LINES, HELD BOUNDARIES AND READBACK DROPS
  // Fill frames may follow a boundary held by a read stall. The run that holds them checks the frames
  // from the stall to the recovery itself.
  real held_from [$];
  real held_to [$];

  function automatic bit after_held(real time_ns);
    foreach (held_from[index])
      if (time_ns >= held_from[index] && time_ns < held_to[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // R is held from line 3 of a replayed frame for 15 lines, well past the data buffered ahead of
  // the pixel output. Lines whose first pixel found no data must never show up later, and the
  // lines after the hold show their own pixels again.
  task automatic test_replay_late_line();
    vsb_config_t tall;
    int index;
    int cuts;
    watchdog_us = 400.0;
    tall = make_config(64, 40, 1, 1, 1, 40'h1300000, 40'h1340000, 40'h1380000, 4, 4, 4, 2, 2, 2);
    u_emu.underruns_allowed = 1'b1;
    start_clocks(5.0, 20.0);
    boot(tall, 1, 2);
    wait_showing_after(0, 100.0);
    u_live.running = 1'b0;
    wait_shown(1, 100.0);

    step = "R held from line 3 for 15 lines";
    wait_emu_position(3, 0);
    index = u_emu.shown;
    u_axi.r_hold_ns = $realtime + 15.0 * real'(line_cycles(tall)) * emu_period;
    wait_emu_position(25, 10);
    cuts = u_emu.cut_lines[index];
    wait_shown(1, 100.0);
    note($sformatf("emulated frame %0d replays frame %0d with %0d lines cut, %0d of them from line 26 on",
                   index, u_emu.tag[index], u_emu.cut_lines[index], u_emu.cut_lines[index] - cuts));
    if (u_emu.tag[index] == 0 || u_emu.cut_lines[index] == 0)
      fail("holding R for 15 lines cut no line of the replayed frame");
    if (u_emu.cut_lines[index] != cuts)
      fail("lines well after the hold still end in fill");

    step = "frame after the hold";
    wait_shown(1, 100.0);
    if (u_emu.tag[index + 1] == 0 || u_emu.cut_lines[index + 1] != 0)
      fail($sformatf("emulated frame %0d after the hold is not replayed whole", index + 1));
  endtask

  // Reads of 1,720-pixel lines return after 3 us. At most one burst then fits the replay region
  // ahead of the pixel output, so lines start without their data.
  task automatic test_replay_slow_reads();
    vsb_config_t wide;
    int index;
    watchdog_us = 700.0;
    wide = make_config(1720, 4, 1, 1, 14, 40'h1400000, 40'h1410000, 40'h1420000, 4, 4, 4, 1, 1, 1);
    u_emu.underruns_allowed = 1'b1;
    u_axi.r_latency_min = 1500;
    u_axi.r_latency_max = 1500;
    start_clocks(3.333, 20.0);
    boot(wide, 1, 2);
    wait_showing_after(0, 300.0);
    u_live.running = 1'b0;
    index = u_emu.shown;
    step = "replay with 3 us reads";
    wait_shown(1, 300.0);
    note($sformatf("emulated frame %0d replays frame %0d with %0d of %0d lines cut", index, u_emu.tag[index],
                   u_emu.cut_lines[index], height(wide)));
    if (u_emu.cut_lines[index] == 0)
      fail("3 us reads cut no line of the replayed frame");
  endtask

  // A third into a replayed frame R is held for 1.05 to 2.5 frame times while a new frame is stored.
  // Every R beat carries its refill's number, so each emulated frame shows the refill it came from.
  // Boundaries that end while one is held are merged with it, so a frame may show only the first
  // refill started after the boundary before it, or fill. In the first hold the choice is made
  // just ahead of a boundary.
  task automatic test_held_boundary();
    vsb_config_t short_frames;
    real frame_ns;
    real holds [0:2];
    int first;
    int frame;
    int stored;
    int recovered;
    int refills;
    int choices;
    int count;
    int started;
    watchdog_us = 900.0;
    short_frames = make_config(64, 12, 1, 1, 1, 40'h1500000, 40'h1540000, 40'h1580000, 4, 4, 4, 1, 1, 1);
    frame_ns = real'(line_cycles(short_frames) * frame_lines(short_frames)) * 20.0;
    holds = '{1.05, 1.05, 2.5};
    u_emu.underruns_allowed = 1'b1;
    start_clocks(5.0, 20.0);
    boot(short_frames, 1, 2);
    wait_showing_after(0, 100.0);
    u_live.running = 1'b0;

    // Marks from the frame after the next boundary on
    u_axi.mark_refills = 1'b1;
    wait_blanking(u_emu.shown, 100.0);
    u_emu.refill_marks = 1'b1;

    for (int trial = 0; trial <= 3; trial++) begin
      // Choices against refills, read in a replayed frame
      step = "choices counted";
      wait_emu_position(2, 0);
      started = u_axi.refills;
      read_status('h22, 'h23);
      count = int'(u_emu.readback_value['h22]) + int'(u_emu.readback_value['h23]);
      if (trial > 0) begin
        note($sformatf("FRAMES_REPLAYED and REPEATS rose by %0d over %0d refills", count - choices, started - refills));
        if (count - choices != started - refills)
          fail("boundaries held together are not counted once with the choice made for them");
      end
      choices = count;
      refills = started;
      if (trial == 3)
        break;

      step = trial == 0 ? "choice just ahead of a boundary" : $sformatf("R held for %0.2f frame times", holds[trial]);
      wait_emu_position(4, 0);
      first = u_emu.shown;
      frame = u_emu.current_tag;
      u_axi.r_hold_ns = trial == 0 ? 1.0e18 : $realtime + holds[trial] * frame_ns;
      held_from.push_back($realtime);
      held_to.push_back(1.0e18);
      stored = u_live.frame + 1;
      u_live.running = 1'b1;
      while (u_live.frame != stored)
        @(posedge vid_clk);
      u_live.running = 1'b0;
      wait_complete(stored, 50.0);
      if (trial == 0)
        choose_before_boundary(frame, held_from[0] + holds[0] * frame_ns);
      while ($realtime < u_axi.r_hold_ns)
        poll(100.0);

      recovered = 0;
      for (int attempt = 0; attempt < 6 && recovered == 0; attempt++) begin
        wait_shown(1, 100.0);
        if (u_emu.tag[u_emu.shown - 1] == stored && u_emu.cut_lines[u_emu.shown - 1] == 0)
          recovered = u_emu.shown - 1;
      end
      if (recovered > 0)
        note($sformatf("R held from emulated frame %0d, frame %0d shown whole from emulated frame %0d", first, stored, recovered));
      check_refills(first, u_emu.shown, stored);
      if (recovered == 0)
        fail($sformatf("frame %0d is not shown whole within six frames after the hold", stored));
      held_to[held_to.size() - 1] = u_emu.start_ns[recovered];
    end
  endtask

  // The held frame's last burst is held again until emu_clk stops one cycle ahead of a boundary.
  // The choice for the held boundaries is then made before that boundary, and its stream can reach
  // the pixel output only after it.
  task automatic choose_before_boundary(int frame, real release_ns);
    vsb_config_t config_value;
    logic [39:0] last_segment;
    int target;
    int refills;
    bit requested;
    real deadline;
    config_value = configs[u_axi.frame_config[frame]];
    last_segment = 40'(buffer_base(config_value, u_axi.frame_buffer[frame]) + longint'(height(config_value) - 1) * line_bytes(config_value));
    while ($realtime < release_ns)
      poll(100.0);
    wait_emu_position(1, 0);
    target = u_emu.shown;
    if (u_emu.current_tag != 0)
      fail($sformatf("emulated frame %0d is not fill while R is held", target));
    refills = u_axi.refills;
    u_axi.r_hold_ns = 0.0;
    requested = 1'b0;
    while (!requested) begin
      @(posedge fab_clk);
      foreach (u_axi.r_address[index])
        if (u_axi.r_address[index] == last_segment)
          requested = 1'b1;
      if (u_axi.refills != refills || u_emu.shown != target)
        fail($sformatf("the last burst of frame %0d was not requested in emulated frame %0d, so the check can't run", frame, target));
    end
    u_axi.r_hold_ns = 1.0e18;
    wait_emu_position(height(config_value) - 1, line_cycles(config_value) - 3);
    if (u_emu.shown != target)
      fail("the last burst was held past the boundary");
    emu_stop_level = 1'b0;
    emu_stop = 1'b1;
    u_axi.r_hold_ns = 0.0;
    deadline = $realtime + 5000.0;
    while (u_axi.refills == refills) begin
      if ($realtime > deadline)
        fail("watchdog: no refill started after the held frame's last burst");
      @(posedge fab_clk);
    end
    note($sformatf("refill %0d of frame %0d started at %0.1f ns with emu_clk stopped one cycle ahead of a boundary",
                   refills, u_axi.refill_frame[refills], u_axi.refill_ns[refills]));
    #(500.0);
    emu_stop = 1'b0;
  endtask

  // Shown refill against the refills started around the boundary before each frame
  task automatic check_refills(int first, int last, int stored);
    real early_ns;
    real late_ns;
    int expected;
    string shown;
    for (int index = first; index < last; index++) begin
      shown = "";
      for (int refill = 0; refill < u_axi.refills; refill++)
        if (refill % 16 == u_emu.mark[index])
          shown = {shown, $sformatf(" %0d (frame %0d from %0.1f ns)", refill, u_axi.refill_frame[refill], u_axi.refill_ns[refill])};
      note($sformatf("emulated frame %0d from %0.1f ns shows frame %0d with %0d lines cut, refill%s", index,
                     u_emu.start_ns[index], u_emu.tag[index], u_emu.cut_lines[index], u_emu.tag[index] == 0 ? " none" : shown));
    end
    for (int index = first; index < last; index++) begin
      if (u_emu.tag[index] == 0)
        continue;
      early_ns = u_emu.boundary_edge_ns[index - 1];
      late_ns = early_ns + emu_period + 6.0 * core_period;
      expected = -1;
      for (int refill = 0; refill < u_axi.refills; refill++)
        if (u_axi.refill_ns[refill] > early_ns && (refill == 0 || u_axi.refill_ns[refill - 1] <= late_ns)
            && (expected < 0 || u_emu.mark[index] == refill % 16))
          expected = refill;
      if (expected < 0 || u_emu.mark[index] != expected % 16) begin
        fail($sformatf("emulated frame %0d shows a refill other than the first one started after its boundary at %0.1f ns%s",
                       index, early_ns, expected < 0 ? ", and none started" : $sformatf(" (refill %0d from %0.1f ns)",
                       expected, u_axi.refill_ns[expected])));
        return;
      end
      if (index > first && u_emu.tag[index] != stored)
        fail($sformatf("emulated frame %0d after the hold shows frame %0d, not the newest frame %0d", index, u_emu.tag[index], stored));
    end
  endtask

  // Seven READs in consecutive emu_clk cycles of an active line. The fifth and sixth find the
  // readback queue full, and the seventh reads RB_DROPPED after both drops.
  task automatic test_drop_count_read();
    vsb_config_t compact;
    watchdog_us = 300.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);

    step = "reads in consecutive cycles";
    wait_emu_position(1, 0);
    if (u_cmd.expect_address.size() != 0)
      fail("the readback queue is not empty before the reads");
    for (int address = REG_H_FRONT; address <= REG_V_BACK; address++)
      read_register(address);
    u_cmd.send_read('h30, 2, 'hFFFF);
    while (!u_cmd.idle())
      @(posedge emu_clk);
    if (u_emu.line != 1 || u_emu.column > 12)
      fail($sformatf("the reads ended at line %0d pixel %0d, outside the active line", u_emu.line, u_emu.column));
    wait_shown(1, 100.0);
    if (!u_emu.readback_seen['h30])
      fail("RB_DROPPED read after the drops was not answered");

    step = "later read";
    u_cmd.send_read('h30, 3, 'hFFFF);
    wait_readback(u_emu.readback_words + 1, 100.0);
    note($sformatf("RB_DROPPED reads %0d after three drops", u_emu.readback_value['h30]));
  endtask

  // RESETS WITH A STOPPED CLOCK: LIVE STORING, FILL FRAME, REPLAY COUNTS, LINE PERIODS
  // Boundaries on the pins since an emulated frame began, read just after an emu_clk edge
  function automatic int boundaries_from(int first);
    int count;
    count = 0;
    for (int index = first; index <= u_emu.shown && index < 4096; index++)
      if ((index < u_emu.shown || u_emu.synced) && u_emu.last_pixel_ns[index] != 0.0)
        count++;
    return count;
  endfunction

  // Replay choices counted so far
  task automatic read_choices(output int total);
    read_status('h22, 'h24);
    total = int'(u_emu.readback_value['h22]) + int'(u_emu.readback_value['h23]) + int'(u_emu.readback_value['h24]);
    note($sformatf("FRAMES_REPLAYED %0d, REPEATS %0d, FILL_FRAMES %0d", u_emu.readback_value['h22],
                   u_emu.readback_value['h23], u_emu.readback_value['h24]));
  endtask

  // vid_rst_n with vid_clk stopped, restarts spread over an emu_clk period
  task automatic test_vid_reset_stopped();
    vsb_config_t compact;
    watchdog_us = 600.0;
    compact = compact_config();
    start_clocks(3.333, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);
    resets_with_vid_stopped(16, 1'b0);
    expect_status(REG_GEN, 'h0011, "GEN after the last live frame start");
  endtask

  // Each pulse falls in an active line, and a live frame must be stored within 20 us of each
  // restart. GEN is read at the end, and after every pulse when asked, because a later pulse can
  // reopen a vid status pair that an earlier one left closed.
  task automatic resets_with_vid_stopped(int pulses, bit gen_each);
    int closed;
    int frame;
    int line;
    real length;
    real deadline;
    closed = 0;
    for (int index = 0; index < pulses; index++) begin
      line = 2 + $urandom % 24;
      length = random_ns(min_reset_ns(), 140.0);
      step = $sformatf("vid_rst_n %0d of %0.1f ns with vid_clk stopped", index, length);
      while (!(u_live.in_frame && u_live.line == line))
        @(posedge vid_clk);
      vid_stop = 1'b1;
      #(random_ns(100.0, 400.0));
      pulse_reset(KIND_VID, length);
      #(random_ns(100.0, 600.0));

      // vid_clk rises half a period after the next fab_clk edge
      @(posedge emu_clk);
      #(0.3 + emu_period * index / pulses);
      vid_stop = 1'b0;
      frame = u_live.frame;
      deadline = $realtime + 20000.0;
      while (u_axi.newest_complete <= frame && $realtime < deadline)
        #(100.0);
      if (u_axi.newest_complete > frame) begin
        if (gen_each) begin
          read_status(REG_GEN, REG_GEN);
          if (u_emu.readback_value[REG_GEN][7:4] != u_emu.readback_value[REG_GEN][3:0])
            fail($sformatf("GEN reads %04h after a live frame stored, so the vid status pair stayed closed",
                           u_emu.readback_value[REG_GEN]));
        end
        continue;
      end

      closed++;
      read_status(REG_GEN, REG_GEN);
      read_status('h26, 'h26);
      note($sformatf("no live frame stored in 20 us after restart %0d, GEN %04h, DROPPED_WORDS %0d", index,
                     u_emu.readback_value[REG_GEN], u_emu.readback_value['h26]));

      // The ingest is reopened with vid_clk running, so that the sweep can go on.
      pulse_reset(KIND_VID, min_reset_ns());
      wait_stored_after(u_live.frame, 40.0);
    end

    step = "GEN after the pulses";
    wait_stored_after(u_live.frame, 40.0);
    read_status(REG_GEN, REG_GEN);
    if (closed > 0)
      fail($sformatf("%0d of %0d vid_rst_n pulses with vid_clk stopped left live video unstored after the restart",
                     closed, pulses));
  endtask

  // emu_rst_n with emu_clk stopped, narrow frames replayed
  task automatic test_emu_reset_stopped();
    vsb_config_t narrow;
    vsb_config_t shown_timing;
    int fill;
    watchdog_us = 400.0;
    narrow = make_config(40, 16, 1, 1, 1, 40'h900000, 40'h940000, 40'h980000, 6, 4, 6, 1, 2, 1);
    start_clocks(5.0, 20.0);
    boot(narrow, 1, 2);
    wait_showing(narrow, 100.0);

    step = "emu_rst_n with emu_clk stopped";
    wait_emu_position(3, 10);
    fill = u_emu.shown + 1;
    emu_stop_level = $urandom % 2;
    emu_stop = 1'b1;
    #(1000.0);
    pulse_reset(KIND_EMU, 1000.0);
    #(18000.0);
    emu_stop = 1'b0;

    step = "fill frame after the restart";
    while (!(u_emu.shown > fill || u_emu.shown == fill && u_emu.synced && u_emu.resolved))
      poll(50.0);
    shown_timing = configs[u_emu.config_index[fill]];
    note($sformatf("fill frame %0d after the restart is %0dx%0d, blanking %0d %0d %0d pixels and %0d %0d %0d lines", fill,
                   width_px(shown_timing), height(shown_timing), shown_timing.h_front, shown_timing.h_sync,
                   shown_timing.h_back, shown_timing.v_front, shown_timing.v_sync, shown_timing.v_back));
    if (u_emu.shown > fill ? u_emu.tag[fill] != 0 : u_emu.current_tag != 0)
      fail("the first frame after emu_rst_n is not a fill frame");
    if (!same_timing(shown_timing, reset_config()))
      fail("the fill frame after emu_rst_n with emu_clk stopped does not have the reset geometry and blanking");

    step = "registers after the restart";
    read_status(REG_CTRL, 'h09);
    read_status(REG_H_FRONT, REG_V_BACK);
    u_cmd.send_read(REG_GEN, 0, 'h010F);
    wait_readback(u_emu.readback_words + 1, 200.0);
    wait_shown(2, 200.0);
  endtask

  // emu_rst_n with emu_clk stopped at a frame start, boundary toggle at 1
  task automatic test_emu_reset_boundary();
    vsb_config_t compact;
    watchdog_us = 400.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);
    reset_emu_at_boundary(compact);
  endtask

  // Boundaries are counted from the emu_rst_n release at the start of the run.
  task automatic reset_emu_at_boundary(vsb_config_t config_value);
    int first;
    int counted_before;
    int counted_after;
    int boundaries;

    // The boundary toggle stands at 1 once this frame ends.
    step = "counts before the stop";
    do begin
      first = u_emu.shown;
      wait_emu_position(height(config_value) / 2, 0);
    end while (boundaries_from(0) % 2 != 0 || u_emu.shown != first);
    read_choices(counted_before);

    step = "emu_rst_n with emu_clk stopped at a frame start";
    while (u_emu.shown == first)
      @(posedge emu_clk);
    wait_emu_position(0, 2);
    note($sformatf("%0d boundaries since emu_rst_n rose", boundaries_from(0)));
    emu_stop_level = 1'b1;
    emu_stop = 1'b1;
    #(500.0);
    pulse_reset(KIND_EMU, min_reset_ns());
    #(7500.0 - min_reset_ns());
    emu_stop = 1'b0;

    step = "counts after the fill frame and two more";
    while (!(u_emu.shown == first + 4 && u_emu.synced && u_emu.resolved && u_emu.line == u_emu.lines / 2))
      poll(20.0);
    boundaries = boundaries_from(first);
    read_choices(counted_after);
    note($sformatf("replay counts rose by %0d for %0d boundaries on the pins", counted_after - counted_before, boundaries));
    if (counted_after - counted_before != boundaries)
      fail("FRAMES_REPLAYED, REPEATS and FILL_FRAMES do not count one choice for every emulated boundary");
  endtask

  // Emulated line ends since an emulated frame began, read just after an emu_clk edge
  function automatic int lines_from(int first);
    int count;
    count = u_emu.synced ? u_emu.line : 0;
    for (int index = first; index < u_emu.shown; index++)
      count += frame_lines(configs[u_emu.config_index[index]]);
    return count;
  endfunction

  // emu_rst_n with emu_clk stopped just after a line end, line toggle at 1. The fill frame runs
  // at 50 MHz until EMU_PERIOD has been read, because a fast fill holds core_clk and the status
  // words with it.
  task automatic test_emu_reset_period();
    vsb_config_t compact;
    int full_rate;
    int words;
    int measured;
    int gaps [0:3];
    logic [15:0] value;
    watchdog_us = 400.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);
    wait_shown(2, 100.0);
    full_rate = int'(real'(line_cycles(compact)) * emu_period / core_period) / 16;

    step = "emu_rst_n with emu_clk stopped after a line end";
    wait_emu_position(2, 0);
    if (lines_from(0) % 2 == 0)
      wait_emu_position(3, 0);
    note($sformatf("%0d emulated lines since emu_rst_n rose", lines_from(0)));
    emu_stop_level = 1'b0;
    emu_stop = 1'b1;
    #(100.0);
    pulse_reset(KIND_EMU, min_reset_ns());
    #(100.0);
    fast_fills = 1'b0;
    emu_stop = 1'b0;

    step = "EMU_PERIOD early in the fill frame";
    gaps[0] = 12;
    gaps[1] = 40;
    gaps[2] = 100;
    gaps[3] = 250;
    wait_command_port();
    words = u_emu.readback_words;
    for (int index = 0; index < 4; index++) begin
      repeat (gaps[index])
        @(posedge emu_clk);
      read_register('h2E);
    end
    wait_commands(2000.0);
    @(posedge emu_clk);
    fast_fills = 1'b1;
    wait_readback(words + 4, 200.0);
    measured = 0;
    for (int index = 0; index < 4; index++) begin
      value = u_emu.readback_log[u_emu.readback_log.size() - 4 + index][15:0];
      note($sformatf("EMU_PERIOD %0d after the restart, %0d for a line at full rate", value, full_rate));
      if (value == 0)
        continue;
      measured++;
      if (int'(value) > full_rate + 1 || int'(value) < full_rate - 1)
        fail("EMU_PERIOD after emu_rst_n with emu_clk stopped is not the shortest of the last four emulated lines");
    end
    if (measured == 0)
      fail("EMU_PERIOD read only its cleared value in the first line after emu_rst_n");
    wait_shown(2, 200.0);
  endtask

  // vid_rst_n with vid_clk stopped after the first stored line of a frame, live line toggle at 1.
  // Write responses are held back, so that the line commits long after its start. Up to the next
  // stored line LIVE_PERIOD then follows the time since that commit, and two reads 21 emu_clk
  // edges apart must differ by 420 ns.
  task automatic test_vid_reset_period();
    vsb_config_t compact;
    int first;
    int growth;
    watchdog_us = 400.0;
    compact = compact_config();
    start_clocks(5.0, 20.0);
    boot(compact, 1, 2);
    wait_showing_after(0, 100.0);
    u_axi.b_latency_min = 300;
    u_axi.b_latency_max = 300;
    wait_stored_after(u_live.frame, 100.0);

    step = "vid_rst_n with vid_clk stopped after a stored line";
    while (!(u_live.in_frame && u_live.line == 1 && u_live.word == 2))
      @(posedge vid_clk);
    vid_stop = 1'b1;
    #(1500.0);
    pulse_reset(KIND_VID, min_reset_ns());
    #(1000.0 - min_reset_ns());
    vid_stop = 1'b0;

    step = "LIVE_PERIOD after the restart";
    repeat (6)
      @(posedge emu_clk);
    first = u_emu.readback_log.size();
    u_cmd.send_read('h2D, 0, 0);
    repeat (21)
      @(posedge emu_clk);
    u_cmd.send_read('h2D, 0, 0);
    wait_readback(u_emu.readback_words + 2 - (u_emu.readback_log.size() - first), 200.0);
    growth = int'(u_emu.readback_log[first + 1][15:0]) - int'(u_emu.readback_log[first][15:0]);
    note($sformatf("LIVE_PERIOD %0d and %0d in reads 21 emu_clk edges apart after the restart", u_emu.readback_log[first][15:0],
                   u_emu.readback_log[first + 1][15:0]));
    if (growth < 25 || growth > 28)
      fail("LIVE_PERIOD after vid_rst_n with vid_clk stopped does not follow the time since the last committed line");
    u_axi.b_latency_min = 6;
    u_axi.b_latency_max = 6;
    wait_stored_after(u_live.frame, 100.0);
  endtask

  // emu_rst_n at its minimum length, two emu_clk edges after the release and then emu_clk held
  // high. sys_rst_n or vid_rst_n is pulsed at its minimum length inside the stop, and the set is
  // committed again after the restart. A frame must then be stored and replayed. A sequence that
  // misses is noted and the pairs are reopened by resets of all three domains, so that the sweep
  // goes on.
  task automatic test_emu_stop_after_reset();
    vsb_config_t short_frames;
    real vid_periods [0:2];
    real stop_ns;
    real offset_ns;
    int kind;
    int misses;
    string miss;
    watchdog_us = 2000.0;
    short_frames = burst_config();
    vid_periods[0] = 40.0;
    vid_periods[1] = 6.667;
    vid_periods[2] = 3.333;
    misses = 0;
    start_clocks(3.333, 20.0);
    boot(short_frames, 2, 4);
    wait_showing_after(0, 100.0);

    // Stops of 0.6 to 2.1 us, resets 0.1 to 0.4 us into them
    for (int index = 0; index < 12; index++) begin
      kind = index % 2 == 0 ? KIND_SYS : KIND_VID;
      vid_period = vid_periods[(index / 2) % 3];
      stop_ns = 600.0 + 500.0 * (index % 4);
      offset_ns = 100.0 + 100.0 * ((index / 4 + index) % 4);
      stop_after_emu_reset(short_frames, kind, stop_ns, offset_ns, miss);
      if (miss != "") begin
        note(miss);
        misses++;
        reopen_pairs(short_frames);
      end
    end
    if (misses > 0)
      fail($sformatf("%0d of 12 stops two emu_clk edges after emu_rst_n, with another reset in the stop, left frames unstored or unreplayed",
                     misses));
  endtask

  task automatic stop_after_emu_reset(vsb_config_t config_value, int kind, real stop_ns, real offset_ns, output string miss);
    string name;
    string what;
    int frame;
    int stored;
    int refills;
    int words;
    real stopped_ns;
    real restart_ns;
    real deadline;
    miss = "";
    name = kind == KIND_SYS ? "sys_rst_n" : "vid_rst_n";
    what = $sformatf("%s %0.0f ns into a %0.0f ns stop at vid_clk %0.0f MHz", name, offset_ns, stop_ns, 1000.0 / vid_period);
    step = $sformatf("emu_rst_n, then %s", what);
    wait_shown_frame(frame, 100.0);
    wait_commands(20000.0);
    #(random_ns(0.0, 3000.0));

    // Fill frames run at 50 MHz with the other clocks running up to the check of the store.
    fast_fills = 1'b0;
    @(posedge emu_clk);
    #(SKEW / 2.0);
    pulse_reset(KIND_EMU, min_reset_ns());
    @(posedge emu_clk);
    emu_stop_level = 1'b1;
    emu_stop = 1'b1;
    @(posedge emu_clk);
    stopped_ns = $realtime;
    #(offset_ns);
    pulse_reset(kind, min_reset_ns());
    #(stopped_ns + stop_ns - $realtime);
    emu_shift_ns = random_ns(0.0, emu_period);
    emu_stop = 1'b0;
    restart_ns = $realtime;

    step = $sformatf("commit after emu_rst_n and %s", what);
    wait_command_port();
    apply_config(config_value);
    wait_commands(20000.0);
    frame = u_live.frame;
    deadline = run_ns() + 30000.0;
    while (u_axi.newest_complete <= frame && run_ns() < deadline)
      poll(100.0);
    if (u_axi.newest_complete <= frame) begin
      miss = $sformatf("after emu_rst_n and %s no live frame after frame %0d was stored within 30 us of the commit (%0d AW so far)",
                       what, frame, u_axi.aw_count);
      fast_fills = 1'b1;
      return;
    end
    stored = u_axi.newest_complete;

    // The rest of the fill frame runs fast, and the stored frame must be chosen at its boundary.
    step = $sformatf("replay after emu_rst_n and %s", what);
    refills = u_axi.refills;
    fast_fills = 1'b1;
    deadline = run_ns() + 60000.0;
    while (u_emu.current_tag < stored && run_ns() < deadline)
      poll(100.0);
    if (u_emu.current_tag < stored) begin
      miss = $sformatf("after emu_rst_n and %s frame %0d was stored but no frame from it on was replayed within 60 us (%0d refills since, emulated frame %0d showing %0d)",
                       what, stored, u_axi.refills - refills, u_emu.shown, u_emu.current_tag);
      return;
    end

    // Both status pairs have reopened once GEN and FRAMES_STORED follow the frames stored.
    words = u_emu.readback_words;
    read_register(REG_GEN);
    read_register('h21);
    deadline = run_ns() + 40000.0;
    while (u_emu.readback_words < words + 2 && run_ns() < deadline)
      poll(100.0);
    if (u_emu.readback_words < words + 2) begin
      miss = $sformatf("after emu_rst_n and %s GEN and FRAMES_STORED were not read back within 40 us", what);
      return;
    end
    if (u_emu.readback_value[REG_GEN] != 'h0011 || u_emu.readback_value['h21] == 0) begin
      miss = $sformatf("after emu_rst_n and %s frame %0d was replayed but GEN reads %04h and FRAMES_STORED %0d",
                       what, u_emu.current_tag, u_emu.readback_value[REG_GEN], u_emu.readback_value['h21]);
      return;
    end
    note($sformatf("emu_rst_n, then %s: frame %0d stored %0.1f ns after the restart and replayed from %0.1f ns after %0d refills",
                   what, stored, u_axi.complete_ns[stored] - restart_ns, u_emu.start_ns[u_emu.shown], u_axi.refills - refills));
  endtask

  // Resets of all three domains with every clock running, then the set committed again
  task automatic reopen_pairs(vsb_config_t config_value);
    step = "reopening after a miss";
    assert_reset(KIND_SYS);
    assert_reset(KIND_VID);
    assert_reset(KIND_EMU);
    #(min_reset_ns());
    release_reset(KIND_SYS);
    release_reset(KIND_VID);
    release_reset(KIND_EMU);
    wait_command_port();
    apply_config(config_value);
    wait_commands(20000.0);
    wait_showing_after(u_live.frame, 200.0);
  endtask

  // MAIN
  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("limit_us=%f", value))
      limit_us = value;
    void'($urandom(seed));
    reset_registers();
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period));

    fork
      run_core_clocks();
      begin
        while (run_ns() < watchdog_us * 1000.0 && !(limit_us > 0.0 && run_ns() >= limit_us * 1000.0))
          poll(1000.0);
        fail($sformatf("watchdog: the run took more than %0.0f us", run_ns() / 1000.0));
      end
    join_none

    if (test_name == "workload")
      test_workload();
    else if (test_name == "stall")
      test_stall();
    else if (test_name == "subsample")
      test_subsample();
    else if (test_name == "emu_stop")
      test_emu_stop();
    else if (test_name == "config")
      test_config();
    else if (test_name == "readback")
      test_readback();
    else if (test_name == "reset_alone")
      test_reset_alone();
    else if (test_name == "reset_min")
      test_reset_min();
    else if (test_name == "reset_transfer")
      test_reset_transfer();
    else if (test_name == "axi_reset")
      test_axi_reset();
    else if (test_name == "dropout")
      test_dropout();
    else if (test_name == "slow_clocks")
      test_slow_clocks();
    else if (test_name == "status_instant")
      test_status_instant();
    else if (test_name == "error_saturation")
      test_error_saturation();
    else if (test_name == "ingest_back_to_back")
      test_ingest_back_to_back();
    else if (test_name == "ingest_overflow_padding")
      test_ingest_overflow_padding();
    else if (test_name == "ingest_filled_line")
      test_ingest_filled_line();
    else if (test_name == "ingest_short_first_line")
      test_ingest_short_first_line();
    else if (test_name == "ingest_cut_segment")
      test_ingest_cut_segment();
    else if (test_name == "ingest_gapless_sets")
      test_ingest_gapless_sets();
    else if (test_name == "replay_late_line")
      test_replay_late_line();
    else if (test_name == "replay_slow_reads")
      test_replay_slow_reads();
    else if (test_name == "drop_count_read")
      test_drop_count_read();
    else if (test_name == "held_boundary")
      test_held_boundary();
    else if (test_name == "vid_reset_stopped")
      test_vid_reset_stopped();
    else if (test_name == "emu_reset_stopped")
      test_emu_reset_stopped();
    else if (test_name == "emu_reset_boundary")
      test_emu_reset_boundary();
    else if (test_name == "emu_reset_period")
      test_emu_reset_period();
    else if (test_name == "vid_reset_period")
      test_vid_reset_period();
    else if (test_name == "emu_stop_after_reset")
      test_emu_stop_after_reset();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
