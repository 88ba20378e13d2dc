// Event toggle from another domain, turned into a one-cycle pulse.
module vsb_toggle_sync (
  input  wire clk,
  input  wire clear,
  input  wire toggle,
  output reg  event_out
);

  wire toggle_sync;

  vsb_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // The last value follows the synchronized toggle even while the crossing
  // is cleared, so a source reset that returns the toggle to zero never
  // shows as an event.
  reg toggle_last;

  always @(posedge clk) begin
    toggle_last <= toggle_sync;
  end

  always @(posedge clk) begin
    if (clear)
      event_out <= 1'b0;
    else
      event_out <= toggle_sync ^ toggle_last;
  end

endmodule
