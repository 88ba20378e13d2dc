// Domain reset synchronizer, asserted asynchronously and released on the local clock.
module vsb_rst_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  // Held inactive in test mode so that scan controls both flops
  wire clear_n = rst_n | test_mode;

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = test_mode ? rst_n : stage2;

endmodule
