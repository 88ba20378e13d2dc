// Far-side reset seen in the local domain, latched and then synchronized.
module vsb_xreset (
  input  wire clk,
  input  wire far_rst_n,
  input  wire test_mode,
  output wire xrst
);

  wire set_n = far_rst_n | test_mode;

  // The latch flop keeps a short pulse while the local clock is stopped.
  // Its release is asynchronous, so it feeds a two-flop synchronizer and
  // nothing else.
  reg held;

  always @(posedge clk or negedge set_n) begin
    if (!set_n)
      held <= 1'b1;
    else
      held <= 1'b0;
  end

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= held;
    stage2 <= stage1;
  end

  assign xrst = test_mode ? ~far_rst_n : stage2;

endmodule
