// Core-to-fab crossing register and two-entry output skid for one AXI request channel.
module vsb_axi_skid #(
  parameter WIDTH = 8
) (
  input  wire             core_clk,
  input  wire             core_rst_n,
  input  wire             fab_clk,
  input  wire             fab_rst_n,
  input  wire             sys_rst_n,
  input  wire             scan_en,
  input  wire             fab_edge_next,

  // CORE SIDE
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  // FAB SIDE
  output reg              out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  // CORE SIDE CROSSING REGISTER
  // The output register and both skid entries give three credits. A credit
  // comes back three fab cycles after it is spent, which is the least that
  // keeps one transfer in every fab cycle.
  reg  [1:0]       sent;
  reg              credit_ok;
  reg              cross_valid;
  reg  [WIDTH-1:0] cross_data;
  reg  [1:0]       taken;
  reg              take_seen;

  wire       load      = in_valid & in_ready;
  wire [1:0] sent_next = sent + {1'b0, load};
  wire [1:0] in_flight = sent_next - taken - {1'b0, take_seen};

  assign in_ready = fab_edge_next & credit_ok;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent        <= 2'd0;
      credit_ok   <= 1'b0;
      cross_valid <= 1'b0;
    end else begin
      sent      <= sent_next;
      credit_ok <= (in_flight != 2'd3);
      if (fab_edge_next)
        cross_valid <= load;
    end
  end

  wire cross_clk;

  vsb_clk_gate u_cross_gate (
    .clk     (core_clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (cross_clk)
  );

  always @(posedge cross_clk) begin
    cross_data <= in_data;
  end

  // FAB SIDE OUTPUT SKID
  // out_ready reaches only the load enables, never a data select.
  reg              skid0_valid;
  reg              skid1_valid;
  reg  [WIDTH-1:0] out_reg;
  reg  [WIDTH-1:0] skid0;
  reg  [WIDTH-1:0] skid1;

  wire shift    = ~out_valid | out_ready;
  wire out_en   = shift & (skid0_valid | cross_valid);
  wire skid0_en = (shift | ~skid0_valid) & (skid1_valid | cross_valid);
  wire skid1_en = (shift | (skid0_valid & ~skid1_valid)) & cross_valid;

  always @(posedge fab_clk or negedge sys_rst_n) begin
    if (!sys_rst_n)
      out_valid <= 1'b0;
    else if (!fab_rst_n)
      out_valid <= 1'b0;
    else if (shift)
      out_valid <= skid0_valid | cross_valid;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
      take_seen   <= 1'b0;
      taken       <= 2'd0;
    end else begin
      if (shift) begin
        skid0_valid <= skid1_valid | (skid0_valid & cross_valid);
        skid1_valid <= skid1_valid & cross_valid;
      end else begin
        skid0_valid <= skid0_valid | cross_valid;
        skid1_valid <= skid1_valid | (skid0_valid & cross_valid);
      end
      take_seen <= out_valid & out_ready;
      taken     <= taken + {1'b0, take_seen};
    end
  end

  wire out_clk;
  wire skid0_clk;
  wire skid1_clk;

  vsb_clk_gate u_out_gate (
    .clk     (fab_clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  vsb_clk_gate u_skid0_gate (
    .clk     (fab_clk),
    .en      (skid0_en),
    .scan_en (scan_en),
    .gclk    (skid0_clk)
  );

  vsb_clk_gate u_skid1_gate (
    .clk     (fab_clk),
    .en      (skid1_en),
    .scan_en (scan_en),
    .gclk    (skid1_clk)
  );

  always @(posedge out_clk) begin
    out_reg <= skid0_valid ? skid0 : cross_data;
  end

  always @(posedge skid0_clk) begin
    skid0 <= skid1_valid ? skid1 : cross_data;
  end

  always @(posedge skid1_clk) begin
    skid1 <= cross_data;
  end

  assign out_data = out_reg;

endmodule
