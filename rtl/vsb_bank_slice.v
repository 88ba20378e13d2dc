// Fixed-priority arbiter slice in front of one staging bank.
module vsb_bank_slice (
  input  wire         clk,
  input  wire         rst_n,

  // REQUESTERS
  input  wire         sw_req,
  input  wire [7:0]   sw_row,
  input  wire [127:0] sw_wdata,
  input  wire         dr_req,
  input  wire [7:0]   dr_row,
  input  wire         rf_req,
  input  wire [7:0]   rf_row,
  input  wire [127:0] rf_wdata,
  input  wire         rr_req,
  input  wire [7:0]   rr_row,

  // MACRO PINS
  output wire         ram_ce,
  output wire         ram_we,
  output wire [7:0]   ram_addr,
  output wire [127:0] ram_wdata,
  input  wire [127:0] ram_rdata,

  // READ RETURN
  output wire [127:0] dr_rdata,
  output wire [127:0] rr_rdata
);

  // MACRO DRIVE
  // Every request bit comes straight from a requester flop, so the slice is
  // one priority mux deep ahead of the macro pins.
  wire rf_win = rf_req & ~sw_req & ~dr_req;
  wire rr_win = rr_req & ~sw_req & ~dr_req & ~rf_req;

  assign ram_ce    = sw_req | dr_req | rf_req | rr_req;
  assign ram_we    = sw_req | rf_win;
  assign ram_addr  = sw_req ? sw_row : (dr_req ? dr_row : (rf_req ? rf_row : rr_row));
  assign ram_wdata = sw_req ? sw_wdata : rf_wdata;

  // READ RETURN SELECT
  // Each select is held in two equal flops, one per half word, so that a copy
  // drives only the 64 gates of its half and placement needs no deep buffer
  // tree behind it. The copies are separate kept registers, because synthesis
  // merges equal flops and equal bits of one vector.
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      (* keep *) reg dr_select;
      (* keep *) reg rr_select;

      always @(posedge clk) begin
        if (!rst_n) begin
          dr_select <= 1'b0;
          rr_select <= 1'b0;
        end else begin
          dr_select <= dr_req & ~sw_req;
          rr_select <= rr_win;
        end
      end

      assign dr_rdata[64*half +: 64] = ram_rdata[64*half +: 64] & {64{dr_select}};
      assign rr_rdata[64*half +: 64] = ram_rdata[64*half +: 64] & {64{rr_select}};
    end
  endgenerate

endmodule
