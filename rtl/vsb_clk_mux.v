// Test clock mux at the root of a functional clock tree.
module vsb_clk_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  output wire clk_out
);

  assign clk_out = test_mode ? scan_clk : clk;

endmodule
