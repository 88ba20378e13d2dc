// Open and close one side of a two-clock crossing around resets of either side.
module vsb_crossing_gate (
  input  wire clk,
  input  wire own_reset,
  input  wire far_reset,
  input  wire peer_request,
  input  wire peer_answer,
  output wire clear,
  output reg  request,
  output reg  answer,
  output reg  open
);

  assign clear = own_reset | far_reset;

  wire peer_request_sync;
  wire peer_answer_sync;

  vsb_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (peer_request),
    .q   (peer_request_sync)
  );

  vsb_sync #(.WIDTH(1)) u_answer_sync (
    .clk (clk),
    .d   (peer_answer),
    .q   (peer_answer_sync)
  );

  // ANSWER
  // The far request is answered only outside a clear. The far reset reaches
  // this side through a latch and two flops, as long as the far request takes
  // through its synchronizer, so a request made after a reset is answered
  // only once this side has taken that reset.
  always @(posedge clk) begin
    if (!clear)
      answer <= peer_request_sync;
  end

  // REQUEST
  // Every clear owes a new request toggle, made once the clear has ended and
  // the previous toggle is answered. Only an answer to a toggle made after the
  // last clear opens the side, so no sample that a stopped clock left in
  // either synchronizer can stand in for it. The toggle has no reset, since
  // a reset of it would be a toggle that nobody answered.
  reg  owed;
  wire answered = (peer_answer_sync == request);

  always @(posedge clk) begin
    if (clear)
      owed <= 1'b1;
    else if (answered)
      owed <= 1'b0;
  end

  always @(posedge clk) begin
    if (!clear & owed & answered)
      request <= ~request;
  end

  always @(posedge clk) begin
    open <= ~clear & ~owed & answered;
  end

endmodule
