// Line and burst start addresses of a frame buffer in 512 B units.
module vsb_burst_addr (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         load,
  input  wire [27:0]  base,
  input  wire [11:0]  stride,
  input  wire         step_burst,
  input  wire         step_line,
  output wire [39:9]  addr,
  output wire         ready
);

  // Both sums are split at bit 25, and the upper part takes its carry in the
  // following cycle. ready is low in that cycle, and no step is taken then.
  reg [15:0] line_low;
  reg [14:0] line_high;
  reg [15:0] addr_low;
  reg [14:0] addr_high;
  reg [11:0] stride_q;
  reg        carry;
  reg        settle;
  reg        settle_line;

  wire [16:0] line_sum  = {1'b0, line_low} + {5'd0, stride_q};
  wire [16:0] burst_sum = {1'b0, addr_low} + 17'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle      <= 1'b0;
      settle_line <= 1'b0;
    end else begin
      settle      <= ~load & (step_line | step_burst);
      settle_line <= ~load & step_line;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      line_low  <= {base[12:0], 3'd0};
      line_high <= base[27:13];
      addr_low  <= {base[12:0], 3'd0};
      addr_high <= base[27:13];
      stride_q  <= stride;
    end else if (step_line) begin
      line_low  <= line_sum[15:0];
      addr_low  <= line_sum[15:0];
      addr_high <= line_high;
      carry     <= line_sum[16];
    end else if (step_burst) begin
      addr_low  <= burst_sum[15:0];
      carry     <= burst_sum[16];
    end else if (settle) begin
      addr_high <= addr_high + {14'd0, carry};
      if (settle_line)
        line_high <= line_high + {14'd0, carry};
    end
  end

  assign addr  = {addr_high, addr_low};
  assign ready = ~settle;

endmodule
