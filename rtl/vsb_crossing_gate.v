// Open and close one side of a two-clock crossing around resets of either side.
module vsb_crossing_gate (
  input  wire clk,
  input  wire own_reset,
  input  wire far_reset,
  input  wire peer_busy,
  input  wire peer_echo,
  output wire clear,
  output reg  busy,
  output wire echo,
  output reg  open
);

  assign clear = own_reset | far_reset;

  wire peer_busy_sync;
  wire peer_echo_sync;

  vsb_sync #(.WIDTH(1)) u_peer_sync (
    .clk (clk),
    .d   (peer_busy),
    .q   (peer_busy_sync)
  );

  vsb_sync #(.WIDTH(1)) u_echo_sync (
    .clk (clk),
    .d   (peer_echo),
    .q   (peer_echo_sync)
  );

  // The far busy as this side sees it, sent back
  assign echo = peer_busy_sync;

  // HANDSHAKE STATE
  reg clear_q;
  reg own_episode;
  reg peer_seen;

  always @(posedge clk) begin
    clear_q <= clear;
  end

  always @(posedge clk) begin
    if (own_reset)
      own_episode <= 1'b1;
    else if (open)
      own_episode <= 1'b0;
  end

  always @(posedge clk) begin
    peer_seen <= (peer_seen & ~(clear & ~clear_q)) | peer_busy_sync;
  end

  // Busy is a level that the other side cannot miss, whatever its clock.
  // The side whose own reset began the exchange holds busy until it has
  // seen the far side busy and sees its own busy echoed back. The far side,
  // which only answers, holds busy until it has seen that busy fall. A side
  // whose clock was stopped through its reset is busy for only three edges
  // after the restart, so the echo, not the far busy, shows that the far
  // side has seen it. A side whose clock was stopped shows stale pointers,
  // so neither side opens before this exchange is over.
  wire hold = own_episode ? ~(peer_seen & peer_echo_sync) : ~(peer_seen & ~peer_busy_sync);

  always @(posedge clk) begin
    busy <= clear | (busy & hold);
  end

  always @(posedge clk) begin
    if (clear)
      open <= 1'b0;
    else
      open <= ~busy & peer_seen & ~peer_busy_sync;
  end

endmodule
