// Request and acknowledge transfer of a held word between two clock domains.
module vsb_req_ack #(
  parameter WIDTH = 16
) (
  input  wire             scan_en,

  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire             src_xrst,
  input  wire             src_send,
  input  wire [WIDTH-1:0] src_data,
  output wire             src_idle,
  output wire             src_open,

  input  wire             dst_clk,
  input  wire             dst_rst_n,
  input  wire             dst_xrst,
  output wire [WIDTH-1:0] dst_data,
  output reg              dst_load
);

  // CROSSING GATES
  wire src_clear;
  wire src_request;
  wire src_answer;
  wire dst_clear;
  wire dst_request;
  wire dst_answer;
  wire dst_open;

  vsb_crossing_gate u_src_gate (
    .clk          (src_clk),
    .own_reset    (~src_rst_n),
    .far_reset    (src_xrst),
    .peer_request (dst_request),
    .peer_answer  (dst_answer),
    .clear        (src_clear),
    .request      (src_request),
    .answer       (src_answer),
    .open         (src_open)
  );

  vsb_crossing_gate u_dst_gate (
    .clk          (dst_clk),
    .own_reset    (~dst_rst_n),
    .far_reset    (dst_xrst),
    .peer_request (src_request),
    .peer_answer  (src_answer),
    .clear        (dst_clear),
    .request      (dst_request),
    .answer       (dst_answer),
    .open         (dst_open)
  );

  // SOURCE SIDE
  reg  acknowledge;
  reg  request;
  reg  send_pending;
  wire acknowledge_sync;
  wire in_flight = request ^ acknowledge_sync;
  wire issue     = send_pending & src_open & ~in_flight;

  vsb_sync #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A cleared pair always sends its word again once it reopens.
  always @(posedge src_clk) begin
    if (src_clear)
      send_pending <= 1'b1;
    else if (src_send)
      send_pending <= 1'b1;
    else if (issue)
      send_pending <= 1'b0;
  end

  always @(posedge src_clk) begin
    if (src_clear)
      request <= 1'b0;
    else if (issue)
      request <= ~request;
  end

  assign src_idle = src_open & ~send_pending & ~in_flight;

  // DESTINATION SIDE
  wire request_sync;
  wire load = dst_open & (request_sync ^ acknowledge);

  vsb_sync #(.WIDTH(1)) u_req_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  always @(posedge dst_clk) begin
    if (dst_clear)
      acknowledge <= 1'b0;
    else if (load)
      acknowledge <= ~acknowledge;
  end

  always @(posedge dst_clk) begin
    if (dst_clear)
      dst_load <= 1'b0;
    else
      dst_load <= load;
  end

  // Held word, taken while the source keeps src_data stable
  wire       data_clk;
  reg  [WIDTH-1:0] data_q;

  vsb_clk_gate u_data_gate (
    .clk     (dst_clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= src_data;
  end

  assign dst_data = data_q;

endmodule
