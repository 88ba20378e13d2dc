// Live and emulated line periods and the replay overtake projection at each emulated boundary.
module vsb_rate_tracker #(
  parameter DRAIN_LATENCY = 1024      // core cycles from a staged line to its commit
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        live_line,
  input  wire        emu_line,
  input  wire        emu_boundary,
  input  wire        line_commit,
  input  wire [12:0] fill_lines,
  input  wire [12:0] fill_height,
  output reg  [15:0] st_live_period,
  output reg  [15:0] st_emu_period,
  output reg  [15:0] st_projection
);

  // Periods are counted in core cycles and reported in units of 16 cycles.
  localparam [19:0] COUNT_MAX = 20'hFFFFF;
  localparam integer LATENCY_TOTAL = (DRAIN_LATENCY + 15) / 16;
  localparam [15:0] LATENCY_UNITS = LATENCY_TOTAL[15:0];

  // LIVE LINE PERIOD
  reg  [19:0] live_count;
  reg  [19:2] live_period;
  reg  [15:0] live_scaled;
  reg  [19:0] commit_age;
  reg  [15:0] live_longer;
  wire [16:0] live_sum;

  always @(posedge clk) begin
    if (!rst_n) begin
      live_count <= 20'd0;
      live_period <= 18'd0;
      commit_age <= 20'd0;
    end else begin
      if (live_line) begin
        live_count <= 20'd1;
        live_period <= live_count[19:2];
      end else if (live_count != COUNT_MAX) begin
        live_count <= live_count + 20'd1;
      end

      if (line_commit)
        commit_age <= 20'd0;
      else if (commit_age != COUNT_MAX)
        commit_age <= commit_age + 20'd1;
    end
  end

  // The ingest marks each stored line, so the period is already per stored line.
  always @(posedge clk) begin
    if (!rst_n) begin
      live_scaled <= 16'd0;
      live_longer <= 16'd0;
    end else begin
      live_scaled <= live_period[19:4];

      live_longer <= (commit_age[19:4] > live_scaled) ? commit_age[19:4] : live_scaled;
    end
  end

  assign live_sum = {1'b0, live_longer} + {1'b0, LATENCY_UNITS};

  always @(posedge clk) begin
    if (!rst_n)
      st_live_period <= 16'hFFFF;
    else
      st_live_period <= live_sum[16] ? 16'hFFFF : live_sum[15:0];
  end

  // EMULATED LINE PERIOD
  // A period that reaches the counter limit holds an emu_clk stop and is discarded.
  reg  [19:0] emu_count;
  reg         emu_started;
  reg         emu_stopped;                // count at its limit
  reg  [15:0] history_0;
  reg  [15:0] history_1;
  reg  [15:0] history_2;
  reg  [15:0] history_3;
  reg  [15:0] shortest_01;
  reg  [15:0] shortest_23;
  wire        emu_accept;

  assign emu_accept = emu_line & emu_started & ~emu_stopped;

  always @(posedge clk) begin
    if (!rst_n) begin
      emu_count <= 20'd0;
      emu_started <= 1'b0;
      emu_stopped <= 1'b0;
      history_0 <= 16'hFFFF;
      history_1 <= 16'hFFFF;
      history_2 <= 16'hFFFF;
      history_3 <= 16'hFFFF;
    end else begin
      if (emu_line)
        emu_count <= 20'd1;
      else if (emu_count != COUNT_MAX)
        emu_count <= emu_count + 20'd1;

      if (emu_line)
        emu_started <= 1'b1;

      if (emu_line)
        emu_stopped <= 1'b0;
      else if (emu_count == COUNT_MAX - 20'd1)
        emu_stopped <= 1'b1;

      if (emu_accept) begin
        history_0 <= emu_count[19:4];
        history_1 <= history_0;
        history_2 <= history_1;
        history_3 <= history_2;
      end
    end
  end

  // shortest of the last four, over two cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      shortest_01 <= 16'hFFFF;
      shortest_23 <= 16'hFFFF;
      st_emu_period <= 16'hFFFF;
    end else begin
      shortest_01 <= (history_1 < history_0) ? history_1 : history_0;
      shortest_23 <= (history_3 < history_2) ? history_3 : history_2;
      st_emu_period <= (shortest_23 < shortest_01) ? shortest_23 : shortest_01;
    end
  end

  // PROJECTION
  // Replay line k is due k emulated periods after the boundary, and the writer, c lines ahead,
  // commits line k at (k - c + 1) live periods. The first line the replay would wait for is
  // floor((c - 1) * live / (live - emu)) + 1.
  localparam [2:0] PHASE_IDLE = 3'd0;
  localparam [2:0] PHASE_PREPARE = 3'd1;
  localparam [2:0] PHASE_MULTIPLY = 3'd2;
  localparam [2:0] PHASE_START = 3'd3;
  localparam [2:0] PHASE_DIVIDE = 3'd4;

  reg  [2:0]  phase;
  reg  [12:0] lines_held;
  reg  [12:0] height_held;
  reg  [15:0] live_held;
  reg  [15:0] emu_held;
  reg  [16:0] gap;
  reg         finished;
  reg         no_lines;
  reg  [15:0] product_high;
  reg  [12:0] product_low;
  reg  [3:0]  multiply_steps;
  wire [16:0] product_sum;
  wire        never;
  wire        divide_start;
  wire        divide_busy;
  wire        divide_done;
  wire [15:0] divide_quotient;
  wire [15:0] divide_remainder;
  wire        divide_overflow;
  wire        unused_divide;

  // shift-and-add multiply of (c - 1) by the live period, one multiplier bit per cycle
  assign product_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, live_held} : 17'd0);

  assign never = finished | gap[16] | ~(|gap[15:0]);
  assign divide_start = (phase == PHASE_START) & ~never & ~no_lines;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      st_projection <= 16'hFFFF;
      multiply_steps <= 4'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (emu_boundary)
            phase <= PHASE_PREPARE;
        end
        PHASE_PREPARE: begin
          multiply_steps <= 4'd13;
          phase <= PHASE_MULTIPLY;
        end
        PHASE_MULTIPLY: begin
          multiply_steps <= multiply_steps - 4'd1;
          if (multiply_steps == 4'd1)
            phase <= PHASE_START;
        end
        PHASE_START: begin
          if (never) begin
            st_projection <= 16'hFFFF;
            phase <= PHASE_IDLE;
          end else if (no_lines) begin
            st_projection <= 16'd0;
            phase <= PHASE_IDLE;
          end else begin
            phase <= PHASE_DIVIDE;
          end
        end
        PHASE_DIVIDE: begin
          if (divide_done) begin
            if (divide_overflow | (&divide_quotient))
              st_projection <= 16'hFFFF;
            else
              st_projection <= divide_quotient + 16'd1;
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // operands, held for the whole projection
  always @(posedge clk) begin
    if (phase == PHASE_IDLE && emu_boundary) begin
      lines_held <= fill_lines;
      height_held <= fill_height;
      live_held <= st_live_period;
      emu_held <= st_emu_period;
    end

    if (phase == PHASE_PREPARE) begin
      gap <= {1'b0, live_held} - {1'b0, emu_held};
      finished <= (lines_held == height_held);
      no_lines <= (lines_held == 13'd0);
      product_high <= 16'd0;
      product_low <= lines_held - 13'd1;
    end else if (phase == PHASE_MULTIPLY) begin
      product_high <= product_sum[16:1];
      product_low <= {product_sum[0], product_low[12:1]};
    end
  end

  vsb_divider #(
    .WIDTH (16)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  ({3'b000, product_high, product_low}),
    .divisor   (gap[15:0]),
    .busy      (divide_busy),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder (divide_remainder),
    .overflow  (divide_overflow)
  );

  assign unused_divide = &{divide_busy, divide_remainder};

endmodule
