// Staging banks behind a four-requester crossbar with fixed priority.
module vsb_bank_xbar #(
  parameter STAGE_BANKS = 10
) (
  input  wire         clk,
  input  wire         rst_n,

  // STAGE WRITER
  input  wire [STAGE_BANKS-1:0] sw_req,
  input  wire [7:0]   sw_row,
  input  wire [127:0] sw_wdata,
  output wire         sw_gnt,

  // DRAIN
  input  wire [STAGE_BANKS-1:0] dr_req,
  input  wire [7:0]   dr_row,
  output wire         dr_gnt,
  output reg          dr_rvalid,
  output wire [127:0] dr_rdata,

  // REFILL
  input  wire [STAGE_BANKS-1:0] rf_req,
  input  wire [7:0]   rf_row,
  input  wire [127:0] rf_wdata,
  output wire         rf_gnt,

  // REPLAY READER
  input  wire [STAGE_BANKS-1:0] rr_req,
  input  wire [7:0]   rr_row,
  output wire         rr_gnt,
  output reg          rr_rvalid,
  output wire [127:0] rr_rdata,

  // STATUS
  output reg          dr_conflict,
  output reg          rf_conflict,
  output reg          rr_conflict
);

  // GRANTS
  // Each request is a one-hot bank vector from requester flops, all zero
  // when idle. The stage writer has the top priority and is never refused.
  wire dr_meets_sw = |(dr_req & sw_req);
  wire rf_meets_sw = |(rf_req & sw_req);
  wire rf_meets_dr = |(rf_req & dr_req);
  wire rr_meets_sw = |(rr_req & sw_req);
  wire rr_meets_dr = |(rr_req & dr_req);
  wire rr_meets_rf = |(rr_req & rf_req);

  assign sw_gnt = |sw_req;
  assign dr_gnt = |dr_req & ~dr_meets_sw;
  assign rf_gnt = |rf_req & ~rf_meets_sw & ~rf_meets_dr;
  assign rr_gnt = |rr_req & ~rr_meets_sw & ~rr_meets_dr & ~rr_meets_rf;

  always @(posedge clk) begin
    if (!rst_n) begin
      dr_rvalid   <= 1'b0;
      rr_rvalid   <= 1'b0;
      dr_conflict <= 1'b0;
      rf_conflict <= 1'b0;
      rr_conflict <= 1'b0;
    end else begin
      dr_rvalid   <= dr_gnt;
      rr_rvalid   <= rr_gnt;
      dr_conflict <= |dr_req & ~dr_gnt;
      rf_conflict <= |rf_req & ~rf_gnt;
      rr_conflict <= |rr_req & ~rr_gnt;
    end
  end

  // BANKS
  wire [128*STAGE_BANKS-1:0] dr_part;
  wire [128*STAGE_BANKS-1:0] rr_part;

  genvar k;
  generate
    for (k = 0; k < STAGE_BANKS; k = k + 1) begin : g_bank
      wire         ram_ce;
      wire         ram_we;
      wire [7:0]   ram_addr;
      wire [127:0] ram_wdata;
      wire [127:0] ram_rdata;

      vsb_bank_slice u_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .sw_req    (sw_req[k]),
        .sw_row    (sw_row),
        .sw_wdata  (sw_wdata),
        .dr_req    (dr_req[k]),
        .dr_row    (dr_row),
        .rf_req    (rf_req[k]),
        .rf_row    (rf_row),
        .rf_wdata  (rf_wdata),
        .rr_req    (rr_req[k]),
        .rr_row    (rr_row),
        .ram_ce    (ram_ce),
        .ram_we    (ram_we),
        .ram_addr  (ram_addr),
        .ram_wdata (ram_wdata),
        .ram_rdata (ram_rdata),
        .dr_rdata  (dr_part[128*k +: 128]),
        .rr_rdata  (rr_part[128*k +: 128])
      );

      vsb_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
      );
    end
  endgenerate

  // READ DATA RETURN
  // Only the bank that served a read has its select set, so the parts are ORed.
  reg [127:0] dr_merge;
  reg [127:0] rr_merge;
  integer b;

  always @* begin
    dr_merge = 128'd0;
    rr_merge = 128'd0;
    for (b = 0; b < STAGE_BANKS; b = b + 1) begin
      dr_merge = dr_merge | dr_part[128*b +: 128];
      rr_merge = rr_merge | rr_part[128*b +: 128];
    end
  end

  assign dr_rdata = dr_merge;
  assign rr_rdata = rr_merge;

endmodule
