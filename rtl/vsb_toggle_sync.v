// Event toggle from another domain, turned into a one-cycle pulse.
module vsb_toggle_sync (
  input  wire clk,
  input  wire clear,
  input  wire far_reset,
  input  wire open,
  input  wire toggle,
  output reg  event_out
);

  wire toggle_sync;

  vsb_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // A reset of the source domain returns the toggle to zero, at the first
  // edge after the restart when its clock was stopped. The last value is
  // held at zero from the far reset until the crossing reopens, which is
  // after the source has cleared, so that step never shows as an event and a
  // toggle taken after it is passed once the crossing opens. After a reset
  // of this domain alone the last value follows the toggle.
  reg rebase;
  reg toggle_last;

  always @(posedge clk) begin
    rebase <= far_reset | (rebase & ~open);
  end

  always @(posedge clk) begin
    toggle_last <= toggle_sync & ~rebase;
  end

  always @(posedge clk) begin
    if (clear | rebase)
      event_out <= 1'b0;
    else
      event_out <= toggle_sync ^ toggle_last;
  end

endmodule
