`timescale 1ns/10ps
module scan_shift_tb;

  parameter CHAINS = 16;
  parameter LIMIT = 800;          // longest chain searched for
  parameter FLOPS = 9916;         // scan flops in the netlist
  localparam EXPECTED_CHAINS = 16;
  localparam RUN = 128;
  localparam MARGIN = 16;
  localparam TOTAL = 4 * RUN + LIMIT + MARGIN;

  reg                scan_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  // SHIFT MODE
  quartz_vsb dut (
    .core_clk  (1'b0),
    .fab_clk   (1'b0),
    .vid_clk   (1'b0),
    .emu_clk   (1'b0),
    .scan_clk  (scan_clk),
    .sys_rst_n (1'b1),
    .vid_rst_n (1'b1),
    .emu_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [CHAINS-1:0] sent [0:TOTAL-1];
  reg [CHAINS-1:0] seen [0:TOTAL-1];
  reg [31:0]       state [0:CHAINS-1];
  integer          length [0:CHAINS-1];
  reg              inverted [0:CHAINS-1];
  integer          wrong [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer delay;
  integer polarity;
  integer first;
  integer passed;
  integer failures;
  integer shortest;
  integer longest;
  integer held;
  real    mean;
  real    offset;

  // Counts the bits that a chain of the given delay and polarity would have returned wrong, up to
  // a bound, and keeps the delay if it does better than the best so far.
  task compare(input integer chain, input integer delay, input integer polarity, input integer bound);
    integer cycle;
    integer count;
    begin
      count = 0;
      for (cycle = delay; cycle < TOTAL && count < bound; cycle = cycle + 1)
        if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity))
          count = count + 1;
      if (count < wrong[chain]) begin
        wrong[chain] = count;
        length[chain] = delay;
        inverted[chain] = polarity;
      end
    end
  endtask

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));

    // SHIFT
    // Each chain gets runs of zeros, ones and alternating bits and its own xorshift sequence,
    // then zeros until the longest chain searched for has drained. scan_out is sampled just
    // before the rising edge, so a chain of N flops returns the bit sent N cycles earlier.
    for (cycle = 0; cycle < TOTAL; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        case (cycle / RUN)
          0:       scan_in[chain] = 1'b0;
          1:       scan_in[chain] = 1'b1;
          2:       scan_in[chain] = (cycle + chain) % 2;
          3:       scan_in[chain] = state[chain][0];
          default: scan_in[chain] = 1'b0;
        endcase
      end
      #4;
      sent[cycle] = scan_in;
      seen[cycle] = scan_out;
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // LENGTH
    // The length is the delay, up to LIMIT, at which scan_out returns every bit sent, inverted
    // or not. Where none does, the delay with the fewest wrong bits is kept for the report.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong[chain] = 1;
      for (delay = 0; delay <= LIMIT && wrong[chain] > 0; delay = delay + 1)
        for (polarity = 0; polarity < 2 && wrong[chain] > 0; polarity = polarity + 1)
          compare(chain, delay, polarity, 1);
      if (wrong[chain] > 0) begin
        wrong[chain] = TOTAL + 1;
        for (delay = 0; delay <= LIMIT; delay = delay + 1)
          for (polarity = 0; polarity < 2; polarity = polarity + 1)
            compare(chain, delay, polarity, wrong[chain]);
      end
    end

    // BALANCE
    passed = 0;
    held = 0;
    shortest = LIMIT;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong[chain] == 0) begin
        passed = passed + 1;
        held = held + length[chain];
        if (length[chain] < shortest)
          shortest = length[chain];
        if (length[chain] > longest)
          longest = length[chain];
      end
    end
    mean = passed > 0 ? 1.0 * held / passed : 1.0;

    // REPORT
    // Each flop inverts and a lockup latch adds no cycle, so a chain inverts exactly when its
    // length is odd.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      offset = 100.0 * (length[chain] - mean) / mean;
      if (wrong[chain] > 0) begin
        first = -1;
        for (cycle = length[chain]; cycle < TOTAL && first < 0; cycle = cycle + 1)
          if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain]))
            first = cycle;
        $display("SCAN SHIFT: chain %0d fail: no delay up to %0d cycles returns the bits sent", chain, LIMIT,
                 " (nearest %0d: %0d of %0d bits wrong,", length[chain], wrong[chain], TOTAL - length[chain],
                 " first sent in cycle %0d, expected %b, got %b)", first - length[chain],
                 sent[first - length[chain]][chain] ^ inverted[chain], seen[first][chain]);
        failures = failures + 1;
      end else if (inverted[chain] != length[chain] % 2) begin
        $display("SCAN SHIFT: chain %0d length %0d fail: the chain %s, but %0d flops %s",
                 chain, length[chain], inverted[chain] ? "inverts" : "does not invert",
                 length[chain], length[chain] % 2 ? "invert" : "do not invert");
        failures = failures + 1;
      end else if (offset > 10.0 || offset < -10.0) begin
        $display("SCAN SHIFT: chain %0d length %0d fail: %.1f%% off the mean length of %.1f",
                 chain, length[chain], offset, mean);
        failures = failures + 1;
      end else begin
        $display("SCAN SHIFT: chain %0d length %0d pass (%0d bits)", chain, length[chain], TOTAL - length[chain]);
      end
    end

    // RESULT
    if (CHAINS != EXPECTED_CHAINS)
      $display("SCAN SHIFT FAIL: %0d chains, %0d expected", CHAINS, EXPECTED_CHAINS);
    else if (failures > 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else if (held != FLOPS)
      $display("SCAN SHIFT FAIL: the chains hold %0d flops, the netlist has %0d scan flops", held, FLOPS);
    else
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d flops in all", CHAINS, shortest, longest, held);
    $finish;
  end

endmodule
