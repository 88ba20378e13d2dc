// Gray count from another domain, with a one-cycle pulse at each step.
module vsb_count_sync #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             clear,
  input  wire [WIDTH-1:0] count,
  output reg              event_out,
  output reg  [WIDTH-1:0] value
);

  wire [WIDTH-1:0] count_sync;

  vsb_sync #(.WIDTH(WIDTH)) u_sync (
    .clk (clk),
    .d   (count),
    .q   (count_sync)
  );

  // The value follows the synchronized count even while the crossing is
  // cleared, so a source reset that returns the count to zero never shows
  // as an event.
  always @(posedge clk) begin
    value <= count_sync;
  end

  always @(posedge clk) begin
    if (clear)
      event_out <= 1'b0;
    else
      event_out <= (count_sync != value);
  end

endmodule
