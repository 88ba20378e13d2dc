`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 1.0;
  localparam real VID_PERIOD = 3.333;
  localparam real EMU_PERIOD = 20.0;

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg vid_clk = 1'b0;
  reg emu_clk = 1'b0;

  // fab_clk rises with every second core_clk edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      fab_clk = ~fab_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // vid_clk and emu_clk start at their own phases, away from the core edges
  initial begin
    #0.3;
    forever #(VID_PERIOD / 2) vid_clk = ~vid_clk;
  end

  initial begin
    #7.1;
    forever #(EMU_PERIOD / 2) emu_clk = ~emu_clk;
  end

  // RESETS
  // The resets stay released for a while after power-up, so that every flop runs from X before
  // the assertion. All three are then held for the minimum length at 50 MHz emu_clk and 300 MHz
  // vid_clk, 4 * 20 ns.
  real reset_at_ns = 23.7;
  real reset_ns = 80.0;
  real window_us = 20.0;

  // The emu domain leaves reset at the second emu_clk edge after release and its output registers
  // load at the third, so four periods cover any phase of the release.
  real settle_ns = 4 * EMU_PERIOD;

  reg sys_rst_n = 1'b1;
  reg vid_rst_n = 1'b1;
  reg emu_rst_n = 1'b1;

  // INPUTS HELD KNOWN
  wire         scan_clk = 1'b0;
  wire         test_mode = 1'b0;
  wire         scan_en = 1'b0;
  wire [15:0]  scan_in = 16'h0000;
  wire         axi_awready = 1'b1;
  wire         axi_wready = 1'b1;
  wire         axi_bvalid = 1'b0;
  wire [3:0]   axi_bid = 4'd0;
  wire [1:0]   axi_bresp = 2'd0;
  wire         axi_arready = 1'b1;
  wire         axi_rvalid = 1'b0;
  wire [3:0]   axi_rid = 4'd0;
  wire [255:0] axi_rdata = 256'd0;
  wire [1:0]   axi_rresp = 2'd0;
  wire         axi_rlast = 1'b0;
  wire         vid_valid = 1'b0;
  wire         vid_sof = 1'b0;
  wire         vid_sol = 1'b0;
  wire         vid_eol = 1'b0;
  wire [239:0] vid_data = 240'd0;
  wire         emu_cmd_valid = 1'b0;
  wire [15:0]  emu_cmd_data = 16'h0000;

  // GATE TOGGLES AT POWER-UP
  // The crossing gates' request and answer toggles have no reset and come up at 0 or 1 in
  // silicon. Left at X here they would stay X, so each takes a random start value.
  initial begin
    dut.u_line_fifo.u_wr_gate.request = $random;
    dut.u_line_fifo.u_wr_gate.answer = $random;
    dut.u_line_fifo.u_rd_gate.request = $random;
    dut.u_line_fifo.u_rd_gate.answer = $random;
    dut.u_replay_fifo.u_wr_gate.request = $random;
    dut.u_replay_fifo.u_wr_gate.answer = $random;
    dut.u_replay_fifo.u_rd_gate.request = $random;
    dut.u_replay_fifo.u_rd_gate.answer = $random;
    dut.u_cfg_sync.u_held.u_src_gate.request = $random;
    dut.u_cfg_sync.u_held.u_src_gate.answer = $random;
    dut.u_cfg_sync.u_held.u_dst_gate.request = $random;
    dut.u_cfg_sync.u_held.u_dst_gate.answer = $random;
    dut.u_cfg_sync.u_vid_status.u_src_gate.request = $random;
    dut.u_cfg_sync.u_vid_status.u_src_gate.answer = $random;
    dut.u_cfg_sync.u_vid_status.u_dst_gate.request = $random;
    dut.u_cfg_sync.u_vid_status.u_dst_gate.answer = $random;
    dut.u_cfg_sync.u_core_status.u_src_gate.request = $random;
    dut.u_cfg_sync.u_core_status.u_src_gate.answer = $random;
    dut.u_cfg_sync.u_core_status.u_dst_gate.request = $random;
    dut.u_cfg_sync.u_core_status.u_dst_gate.answer = $random;
  end

  // OUTPUTS
  wire [15:0]  scan_out;
  wire         axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready;
  wire [3:0]   axi_awid, axi_awcache, axi_arid, axi_arcache;
  wire [39:0]  axi_awaddr, axi_araddr;
  wire [7:0]   axi_awlen, axi_arlen;
  wire [2:0]   axi_awsize, axi_awprot, axi_arsize, axi_arprot;
  wire [1:0]   axi_awburst, axi_arburst;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire [29:0]  emu_pix_data;
  wire         emu_pix_de, emu_pix_hsync, emu_pix_vsync, emu_rb_valid;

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

  // CHECKS
  reg  in_reset_window = 1'b0;
  reg  in_release_window = 1'b0;
  reg  failed = 1'b0;
  reg  [10:0] reported = 11'd0;
  integer checks = 0;

  // Each signal is reported once, at the first time it is seen unknown
  task probe(input integer index, input string name, input value);
    begin
      if (value === 1'bx && !reported[index]) begin
        $display("FOUR STATE FAIL: %0s unknown at %0.3f ns", name, $realtime);
        reported[index] = 1'b1;
        failed = 1'b1;
      end
    end
  endtask

  // The AXI handshake outputs clear asynchronously with sys_rst_n, so they are checked from the
  // assertion on. The other control outputs are checked once the resets have passed their
  // synchronizers.
  task check_outputs;
    begin
      checks = checks + 1;
      if (in_reset_window || in_release_window) begin
        probe(0, "axi_awvalid", ^axi_awvalid);
        probe(1, "axi_wvalid", ^axi_wvalid);
        probe(2, "axi_bready", ^axi_bready);
        probe(3, "axi_arvalid", ^axi_arvalid);
        probe(4, "axi_rready", ^axi_rready);
      end
      if (in_release_window) begin
        probe(5, "axi_wlast", ^axi_wlast);
        probe(6, "emu_pix_de", ^emu_pix_de);
        probe(7, "emu_pix_hsync", ^emu_pix_hsync);
        probe(8, "emu_pix_vsync", ^emu_pix_vsync);
        probe(9, "emu_rb_valid", ^emu_rb_valid);
        probe(10, "scan_out", ^scan_out);
      end
    end
  endtask

  // Every edge of every clock, a little after the edge so that the flops have settled
  always @(core_clk) #0.05 check_outputs;
  always @(fab_clk) #0.05 check_outputs;
  always @(vid_clk) #0.05 check_outputs;
  always @(emu_clk) #0.05 check_outputs;

  // Changes between edges, such as an asynchronous clear, are checked as they happen
  always @(axi_awvalid or axi_wvalid or axi_bready or axi_arvalid or axi_rready) #0 check_outputs;

  // SEQUENCE
  integer toggles_de = 0;
  integer toggles_hsync = 0;

  always @(emu_pix_de) if (in_release_window) toggles_de = toggles_de + 1;
  always @(emu_pix_hsync) if (in_release_window) toggles_hsync = toggles_hsync + 1;

  initial begin
    if ($value$plusargs("window_us=%f", window_us))
      $display("window %0.1f us", window_us);

    #(reset_at_ns);
    sys_rst_n = 1'b0;
    vid_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    #0.001;
    in_reset_window = 1'b1;
    check_outputs;

    #(reset_ns - 0.001);
    sys_rst_n = 1'b1;
    vid_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    #(settle_ns);
    in_release_window = 1'b1;
    check_outputs;

    #(window_us * 1000.0);
    in_release_window = 1'b0;
    in_reset_window = 1'b0;
    $display("%0d checks, emu_pix_de %0d and emu_pix_hsync %0d transitions in the window", checks, toggles_de, toggles_hsync);
    if (failed)
      $fatal(1, "four-state check failed");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
