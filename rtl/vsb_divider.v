// Iterative restoring divider of a 2N-bit dividend by an N-bit divisor, one quotient bit per cycle.
module vsb_divider #(
  parameter WIDTH = 16
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               start,
  input  wire [2*WIDTH-1:0] dividend,
  input  wire [WIDTH-1:0]   divisor,
  output reg                busy,
  output reg                done,
  output wire [WIDTH-1:0]   quotient,
  output wire [WIDTH-1:0]   remainder,
  output reg                overflow
);

  localparam COUNT_W = (WIDTH < 7) ? 3 : (WIDTH < 15) ? 4 : (WIDTH < 31) ? 5 : 6;
  localparam integer STEPS_TOTAL = WIDTH + 1;
  localparam [COUNT_W-1:0] STEPS = STEPS_TOTAL[COUNT_W-1:0];
  localparam [COUNT_W-1:0] LAST = 1;

  // DATAPATH
  reg  [WIDTH-1:0]   partial;            // partial remainder
  reg  [WIDTH:0]     shifter;            // dividend bits in, quotient bits out
  reg  [WIDTH-1:0]   divisor_held;
  reg  [COUNT_W-1:0] steps_left;

  // The shifted remainder needs N+1 bits, because a divisor of 2^(N-1) or more leaves a remainder
  // whose double no longer fits in N bits.
  wire [WIDTH:0]     shifted;
  wire [WIDTH+1:0]   difference;
  wire               fits;

  assign shifted = {partial, shifter[WIDTH]};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};
  assign fits = ~difference[WIDTH+1];

  assign quotient = shifter[WIDTH-1:0];
  assign remainder = partial;

  // The first step divides the upper half of the dividend and yields quotient bit N, which
  // is set exactly when the quotient does not fit in N bits.
  always @(posedge clk) begin
    if (start & ~busy) begin
      partial <= {1'b0, dividend[2*WIDTH-1:WIDTH+1]};
      shifter <= {dividend[WIDTH], dividend[WIDTH-1:0]};
      divisor_held <= divisor;
    end else if (busy) begin
      if (fits)
        partial <= difference[WIDTH-1:0];
      else
        partial <= shifted[WIDTH-1:0];
      shifter <= {shifter[WIDTH-1:0], fits};
    end
  end

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      steps_left <= {COUNT_W{1'b0}};
    end else if (start & ~busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      overflow <= 1'b0;
      steps_left <= STEPS;
    end else if (busy) begin
      if (steps_left == STEPS && fits) begin
        busy <= 1'b0;
        done <= 1'b1;
        overflow <= 1'b1;
      end else if (steps_left == LAST) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      steps_left <= steps_left - 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
