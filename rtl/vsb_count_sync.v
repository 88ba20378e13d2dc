// Gray count from another domain, with a one-cycle pulse at each step.
module vsb_count_sync #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             clear,
  input  wire             far_reset,
  input  wire             open,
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

  // A reset of the source domain returns the count to zero, at the first
  // edge after the restart when its clock was stopped. The value is held at
  // zero from the far reset until the crossing reopens, which is after the
  // source has cleared, so that step never shows as an event and a step taken
  // after it is passed once the crossing opens. After a reset of this domain
  // alone the value follows the count.
  reg rebase;

  always @(posedge clk) begin
    rebase <= far_reset | (rebase & ~open);
  end

  always @(posedge clk) begin
    value <= count_sync & {WIDTH{~rebase}};
  end

  always @(posedge clk) begin
    if (clear | rebase)
      event_out <= 1'b0;
    else
      event_out <= (count_sync != value);
  end

endmodule
