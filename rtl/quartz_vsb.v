// Video speed bridge between a live link, DRAM frame buffers and an emulator.
module quartz_vsb #(
  parameter STAGE_BANKS = 10
) (
  // CLOCKS AND RESETS
  input  wire         core_clk,
  input  wire         fab_clk,
  input  wire         vid_clk,
  input  wire         emu_clk,
  input  wire         scan_clk,
  input  wire         sys_rst_n,
  input  wire         vid_rst_n,
  input  wire         emu_rst_n,

  // TEST
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // AXI4 WRITE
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
  output wire         axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  // AXI4 READ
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
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  // LIVE VIDEO
  input  wire         vid_valid,
  input  wire         vid_sof,
  input  wire         vid_sol,
  input  wire         vid_eol,
  input  wire [239:0] vid_data,

  // EMULATOR
  output wire [29:0]  emu_pix_data,
  output wire         emu_pix_de,
  output wire         emu_pix_hsync,
  output wire         emu_pix_vsync,
  output wire         emu_rb_valid,
  input  wire         emu_cmd_valid,
  input  wire [15:0]  emu_cmd_data
);

endmodule
