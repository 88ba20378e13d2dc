// AXI4 manager on fab_clk with its core_clk crossing registers.
module vsb_axi_mgr (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         sys_rst_n,
  input  wire         scan_en,

  // WRITE REQUESTS (core_clk)
  input  wire         aw_valid,
  output wire         aw_ready,
  input  wire [39:9]  aw_addr,
  input  wire [3:0]   aw_len,
  input  wire         w_valid,
  output wire         w_ready,
  input  wire [255:0] w_data,
  input  wire         w_pad,
  input  wire         w_last,
  output reg          b_done,
  output reg          b_error,

  // READ REQUESTS (core_clk)
  input  wire         ar_valid,
  output wire         ar_ready,
  input  wire [39:9]  ar_addr,
  input  wire [3:0]   ar_len,
  output wire         r_valid,
  input  wire         r_ready,
  output wire [255:0] r_data,
  output wire         r_last,
  output reg          r_error,

  // AXI4 WRITE (fab_clk)
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [1:0]   axi_bresp,

  // AXI4 READ (fab_clk)
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output wire [3:0]   axi_arcache,
  output wire [2:0]   axi_arprot,
  input  wire         axi_rvalid,
  output reg          axi_rready,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast
);

  // FAB PHASE
  // fab_toggle changes on every fab edge. Seen in core_clk, a change between
  // two samples marks the core cycle that ends on the next fab edge. The
  // warm flop ignores the first sample after reset, whose predecessor is
  // the reset value and not a real sample.
  reg fab_toggle;
  reg phase_sample;
  reg phase_warm;
  reg fab_edge_next;

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_toggle <= 1'b0;
    else
      fab_toggle <= ~fab_toggle;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_sample  <= 1'b0;
      phase_warm    <= 1'b0;
      fab_edge_next <= 1'b0;
    end else begin
      phase_sample  <= fab_toggle;
      phase_warm    <= 1'b1;
      fab_edge_next <= phase_warm & (fab_toggle ^ phase_sample);
    end
  end

  // WRITE ADDRESS
  wire [34:0] aw_out;

  vsb_axi_skid #(.WIDTH(35)) u_aw_skid (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .fab_edge_next (fab_edge_next),
    .in_valid      (aw_valid),
    .in_ready      (aw_ready),
    .in_data       ({aw_addr, aw_len}),
    .out_valid     (axi_awvalid),
    .out_ready     (axi_awready),
    .out_data      (aw_out)
  );

  assign axi_awid    = 4'd0;
  assign axi_awaddr  = {aw_out[34:4], 9'd0};
  assign axi_awlen   = {4'd0, aw_out[3:0]};
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b000;

  // WRITE DATA
  wire [257:0] w_out;

  vsb_axi_skid #(.WIDTH(258)) u_w_skid (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .fab_edge_next (fab_edge_next),
    .in_valid      (w_valid),
    .in_ready      (w_ready),
    .in_data       ({w_last, w_pad, w_data}),
    .out_valid     (axi_wvalid),
    .out_ready     (axi_wready),
    .out_data      (w_out)
  );

  // The skid's payload register has no reset, so strobes and last are held low while no beat is
  // offered, to keep them known from reset on.
  assign axi_wdata = w_out[255:0];
  assign axi_wstrb = {32{axi_wvalid & ~w_out[256]}};
  assign axi_wlast = axi_wvalid & w_out[257];

  // WRITE RESPONSE
  // Every burst has its commit tag queued before its last beat leaves the
  // core, so bready stays high.
  reg b_seen;

  always @(posedge fab_clk or negedge sys_rst_n) begin
    if (!sys_rst_n)
      axi_bready <= 1'b0;
    else
      axi_bready <= fab_rst_n;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      b_seen <= 1'b0;
    else
      b_seen <= axi_bvalid & axi_bready;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      b_done <= 1'b0;
    else
      b_done <= fab_edge_next & b_seen;
  end

  // Responses with BRESP[1] set (SLVERR, DECERR), one core pulse each
  reg b_error_seen;

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      b_error_seen <= 1'b0;
    else
      b_error_seen <= axi_bvalid & axi_bready & axi_bresp[1];
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      b_error <= 1'b0;
    else
      b_error <= fab_edge_next & b_error_seen;
  end

  // READ ADDRESS
  wire [34:0] ar_out;

  vsb_axi_skid #(.WIDTH(35)) u_ar_skid (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .fab_edge_next (fab_edge_next),
    .in_valid      (ar_valid),
    .in_ready      (ar_ready),
    .in_data       ({ar_addr, ar_len}),
    .out_valid     (axi_arvalid),
    .out_ready     (axi_arready),
    .out_data      (ar_out)
  );

  assign axi_arid    = 4'd0;
  assign axi_araddr  = {ar_out[34:4], 9'd0};
  assign axi_arlen   = {4'd0, ar_out[3:0]};
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // READ DATA PIN REGISTERS
  reg         r_seen;
  reg [255:0] r_data_pin;
  reg         r_last_pin;

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      r_seen <= 1'b0;
    else
      r_seen <= axi_rvalid & axi_rready;
  end

  always @(posedge fab_clk) begin
    r_data_pin <= axi_rdata;
    r_last_pin <= axi_rlast;
  end

  // Beats with RRESP[1] set, one core pulse each
  reg r_error_seen;

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      r_error_seen <= 1'b0;
    else
      r_error_seen <= axi_rvalid & axi_rready & axi_rresp[1];
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      r_error <= 1'b0;
    else
      r_error <= fab_edge_next & r_error_seen;
  end

  // READ DATA BUFFER
  // Four beats in core_clk. rready is a pin register, so it counts a beat
  // that may arrive in the current cycle as taken. A freed entry reaches the
  // fab side through the read pointer four fab cycles after its beat was
  // accepted, which four entries cover at one beat per fab cycle.
  reg  [2:0]   r_wr_ptr;
  reg  [2:0]   r_rd_ptr;
  reg  [2:0]   r_arrived;
  wire [1027:0] r_entries;

  wire r_push = fab_edge_next & r_seen;
  wire r_pop  = r_valid & r_ready;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      r_wr_ptr <= 3'd0;
      r_rd_ptr <= 3'd0;
    end else begin
      if (r_push)
        r_wr_ptr <= r_wr_ptr + 3'd1;
      if (r_pop)
        r_rd_ptr <= r_rd_ptr + 3'd1;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_r_entry
      wire        entry_clk;
      reg [256:0] entry;

      vsb_clk_gate u_gate (
        .clk     (core_clk),
        .en      (r_push & (r_wr_ptr[1:0] == e)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {r_last_pin, r_data_pin};
      end

      assign r_entries[257*e +: 257] = entry;
    end
  endgenerate

  wire [256:0] r_head = r_entries[257*r_rd_ptr[1:0] +: 257];

  assign r_valid = (r_wr_ptr != r_rd_ptr);
  assign r_data  = r_head[255:0];
  assign r_last  = r_head[256];

  // Beats that the core buffer holds or may yet receive, seen from fab_clk.
  // r_rd_ptr is read directly, since every core edge is timed to the next
  // fab edge and the count only moves forward.
  wire [2:0] r_held = r_arrived - r_rd_ptr + {2'd0, r_seen} + {2'd0, axi_rready};

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      r_arrived <= 3'd0;
    else
      r_arrived <= r_arrived + {2'd0, r_seen};
  end

  always @(posedge fab_clk or negedge sys_rst_n) begin
    if (!sys_rst_n)
      axi_rready <= 1'b0;
    else if (!fab_rst_n)
      axi_rready <= 1'b0;
    else
      axi_rready <= (r_held <= 3'd3);
  end

endmodule
