`timescale 1ns/1ps

module crossing_gate_tb;

  // CLOCKS
  // Each clock can be held at its level and restarted after a chosen delay.
  real first_period = 20.0;
  real second_period = 3.333;
  real first_restart = 0.0;
  real second_restart = 0.0;
  bit  first_run = 1'b1;
  bit  second_run = 1'b1;
  reg  first_clk = 1'b0;
  reg  second_clk = 1'b0;

  initial begin
    #0.1;
    forever begin
      #(first_period / 2.0);
      if (!first_run) begin
        wait (first_run);
        #(first_restart);
      end
      first_clk = ~first_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(second_period / 2.0);
      if (!second_run) begin
        wait (second_run);
        #(second_restart);
      end
      second_clk = ~second_clk;
    end
  end

  // PAIR UNDER TEST
  // Both sides are wired as the top level wires every crossing pair.
  reg first_rst_n = 1'b0;
  reg second_rst_n = 1'b0;

  wire first_domain_rst_n;
  wire second_domain_rst_n;
  wire first_x_second;
  wire second_x_first;
  wire first_clear;
  wire first_request;
  wire first_open;
  wire second_clear;
  wire second_request;
  wire second_open;
  wire first_answer;
  wire second_answer;

  vsb_rst_sync u_first_rst_sync (
    .clk       (first_clk),
    .rst_n     (first_rst_n),
    .test_mode (1'b0),
    .rst_n_out (first_domain_rst_n)
  );

  vsb_rst_sync u_second_rst_sync (
    .clk       (second_clk),
    .rst_n     (second_rst_n),
    .test_mode (1'b0),
    .rst_n_out (second_domain_rst_n)
  );

  vsb_xreset u_first_x_second (
    .clk       (first_clk),
    .far_rst_n (second_rst_n),
    .test_mode (1'b0),
    .xrst      (first_x_second)
  );

  vsb_xreset u_second_x_first (
    .clk       (second_clk),
    .far_rst_n (first_rst_n),
    .test_mode (1'b0),
    .xrst      (second_x_first)
  );

  vsb_crossing_gate u_first_gate (
    .clk          (first_clk),
    .own_reset    (~first_domain_rst_n),
    .far_reset    (first_x_second),
    .peer_request (second_request),
    .peer_answer  (second_answer),
    .clear        (first_clear),
    .request      (first_request),
    .answer       (first_answer),
    .open         (first_open)
  );

  vsb_crossing_gate u_second_gate (
    .clk          (second_clk),
    .own_reset    (~second_domain_rst_n),
    .far_reset    (second_x_first),
    .peer_request (first_request),
    .peer_answer  (first_answer),
    .clear        (second_clear),
    .request      (second_request),
    .answer       (second_answer),
    .open         (second_open)
  );

  // RESET EVENTS
  // covered counts the events that a side has taken a clear for since they happened.
  int events = 0;
  int first_covered = 0;
  int second_covered = 0;

  always @(negedge first_rst_n) events = events + 1;
  always @(negedge second_rst_n) events = events + 1;

  always @(posedge first_clk) begin
    if (first_clear)
      first_covered = events;
  end

  always @(posedge second_clk) begin
    if (second_clear)
      second_covered = events;
  end

  // OPENING ORDER
  // A side may open only when the other side has cleared for every reset that this side has
  // cleared for, and is not clearing for one of them now. A side that has not yet seen the latest
  // reset is still open from before it and will close at its own clear.
  // Trial kinds, counted apart
  localparam int KINDS = 8;
  string kind_name [KINDS] = '{"start-up", "reset, clocks running", "stopped side's reset in the stop",
                               "running side's reset in the stop", "both resets in the stop",
                               "overlapping resets, clocks running", "overlapping resets and stops",
                               "stop two edges after own release, running side's reset in it"};
  int  kind = 0;
  int  kind_trials [KINDS];
  int  kind_closed [KINDS];
  int  kind_early [KINDS];

  int  errors = 0;
  int  opening_errors = 0;
  bit  checking = 1'b0;
  string scenario = "";

  always @(posedge first_open) begin
    if (checking && ((second_covered < first_covered) || (second_clear && first_covered == events))) begin
      opening_errors = opening_errors + 1;
      kind_early[kind]++;
      if (errors++ < 20)
        $display("%t %s: first side opened while the second side had not cleared (events %0d, first side %0d, second side %0d, second side clear %0d)",
                 $realtime, scenario, events, first_covered, second_covered, second_clear);
    end
  end

  always @(posedge second_open) begin
    if (checking && ((first_covered < second_covered) || (first_clear && second_covered == events))) begin
      opening_errors = opening_errors + 1;
      kind_early[kind]++;
      if (errors++ < 20)
        $display("%t %s: second side opened while the first side had not cleared (events %0d, first side %0d, second side %0d, first side clear %0d)",
                 $realtime, scenario, events, first_covered, second_covered, first_clear);
    end
  end

  // TRACE
  // +trace_from_ns and +trace_to_ns list every change of the pair inside that window.
  real trace_from = -1.0;
  real trace_to = -1.0;

  initial begin
    void'($value$plusargs("trace_from_ns=%f", trace_from));
    void'($value$plusargs("trace_to_ns=%f", trace_to));
  end

  always @(first_rst_n or second_rst_n or first_run or second_run or first_clear or second_clear or first_request
           or second_request or first_open or second_open or u_first_gate.peer_answer_sync or u_second_gate.peer_answer_sync) begin
    if ($realtime >= trace_from && $realtime <= trace_to)
      $display("%0.3f rst %b%b run %b%b clear %b%b request %b%b answer %b%b open %b%b", $realtime, first_rst_n,
               second_rst_n, first_run, second_run, first_clear, second_clear, first_request, second_request,
               u_first_gate.peer_answer_sync, u_second_gate.peer_answer_sync, first_open, second_open);
  end

  // HELPERS
  function automatic real slowest();
    return (first_period > second_period) ? first_period : second_period;
  endfunction

  // Minimum reset length, the larger of four periods of either clock and 16 ns
  function automatic real reset_length();
    real length;
    length = 4.0 * slowest();
    return (length > 16.0) ? length : 16.0;
  endfunction

  function automatic real random_fraction();
    return $urandom_range(0, 9999) / 10000.0;
  endfunction

  int closed_pairs = 0;
  int trials = 0;

  // Both sides must be open within 100 periods of the slower clock and stay open for 10 more.
  task automatic expect_open(input string label);
    real limit;
    bit  stayed;
    limit = 100.0 * slowest();
    fork
      begin
        wait (first_open && second_open);
      end
      begin
        #(limit);
      end
    join_any
    disable fork;
    trials = trials + 1;
    kind_trials[kind]++;
    if (!(first_open && second_open)) begin
      closed_pairs = closed_pairs + 1;
      kind_closed[kind]++;
      if (errors++ < 20)
        $display("%t %s: %s, first side open %0d, second side open %0d after %0.0f ns",
                 $realtime, scenario, label, first_open, second_open, limit);
      recover();
      return;
    end
    stayed = 1'b1;
    repeat (10) begin
      #(slowest());
      stayed = stayed & first_open & second_open;
    end
    if (!stayed) begin
      closed_pairs = closed_pairs + 1;
      kind_closed[kind]++;
      if (errors++ < 20)
        $display("%t %s: %s, the pair closed again without a reset", $realtime, scenario, label);
    end
  endtask

  // A closed pair is reset on both sides with both clocks running, so that the next trial
  // starts from an open pair.
  task automatic recover();
    bit was_checking;
    was_checking = checking;
    first_run = 1'b1;
    second_run = 1'b1;
    checking = 1'b0;
    first_rst_n = 1'b0;
    second_rst_n = 1'b0;
    #(reset_length() + slowest());
    first_rst_n = 1'b1;
    second_rst_n = 1'b1;
    #(60.0 * slowest());
    checking = was_checking;
  endtask

  task automatic pulse_reset(input bit first_side, input real length);
    if (first_side)
      first_rst_n = 1'b0;
    else
      second_rst_n = 1'b0;
    #(length);
    if (first_side)
      first_rst_n = 1'b1;
    else
      second_rst_n = 1'b1;
  endtask

  // One side's clock is held for a while, a reset of stopped_reset, running_reset or both is
  // pulsed inside the stop, and the clock restarts after restart ns.
  task automatic stopped_trial(input bit stop_first, input bit stopped_reset, input bit running_reset,
                               input real restart);
    real stop_length;
    real stopped_period;
    stopped_period = stop_first ? first_period : second_period;
    stop_length = reset_length() + 3.0 * slowest() + 40.0 * stopped_period * random_fraction();
    #(slowest() * 3.0 * random_fraction());
    if (stop_first) begin
      first_restart = restart;
      first_run = 1'b0;
    end else begin
      second_restart = restart;
      second_run = 1'b0;
    end
    #(2.0 * stopped_period + slowest() * random_fraction());
    fork
      if (stopped_reset)
        pulse_reset(stop_first, reset_length());
      if (running_reset)
        pulse_reset(!stop_first, reset_length() + slowest() * random_fraction());
    join
    #(stop_length);
    if (stop_first)
      first_run = 1'b1;
    else
      second_run = 1'b1;
    expect_open("after the stopped clock restarted");
  endtask

  // A side's own reset at its minimum length, two rising edges of its clock after the release and
  // then a stop with the clock high. The running side's reset is pulsed inside the stop, after
  // offset ns, and the stopped clock restarts after restart ns. The running side finishes its own
  // exchange during the stop, against the busy and echo that the stopped side left behind.
  task automatic release_stop_trial(input bit stop_first, input real offset, input real restart);
    real stopped_period;
    real running_period;
    stopped_period = stop_first ? first_period : second_period;
    running_period = stop_first ? second_period : first_period;

    // The release falls a quarter period after a rising edge of the clock that stops.
    if (stop_first) begin
      first_rst_n = 1'b0;
      #(reset_length());
      @(posedge first_clk);
      #(stopped_period / 4.0);
      first_rst_n = 1'b1;
      repeat (2) @(posedge first_clk);
      first_restart = restart;
      first_run = 1'b0;
    end else begin
      second_rst_n = 1'b0;
      #(reset_length());
      @(posedge second_clk);
      #(stopped_period / 4.0);
      second_rst_n = 1'b1;
      repeat (2) @(posedge second_clk);
      second_restart = restart;
      second_run = 1'b0;
    end

    #(stopped_period / 2.0 + offset);
    pulse_reset(!stop_first, reset_length());
    #(20.0 * running_period);
    if (stop_first)
      first_run = 1'b1;
    else
      second_run = 1'b1;
    expect_open("after a stop two edges after the release, with the running side reset in it");
  endtask

  // Resets of both sides at random times and lengths, with stops of the clocks that may stop.
  // A stop can then fall inside the exchange that follows a reset.
  task automatic overlap_trial(input bit first_stops, input bit second_stops);
    real span;
    span = 12.0 * slowest();
    fork
      begin
        #(span * random_fraction());
        pulse_reset(1'b1, reset_length() + span * random_fraction());
      end
      begin
        #(span * random_fraction());
        pulse_reset(1'b0, reset_length() + span * random_fraction());
      end
      begin
        if ($urandom_range(0, 2) == 0) begin
          #(span * random_fraction());
          pulse_reset($urandom_range(0, 1), reset_length());
        end
      end
      begin
        if (first_stops && $urandom_range(0, 1)) begin
          #(span * random_fraction());
          first_restart = first_period * random_fraction();
          first_run = 1'b0;
          #(span * random_fraction());
          first_run = 1'b1;
        end
      end
      begin
        if (second_stops && $urandom_range(0, 1)) begin
          #(span * random_fraction());
          second_restart = second_period * random_fraction();
          second_run = 1'b0;
          #(span * random_fraction());
          second_run = 1'b1;
        end
      end
    join
    expect_open("after overlapping resets");
  endtask

  // CLOCK PAIRS
  // First and second side frequencies in MHz. A clock of 1 GHz is core_clk, which never stops.
  localparam int PAIRS = 13;
  real first_mhz   [PAIRS] = '{300.0, 50.0, 25.0, 1.0, 300.0, 1.0, 1000.0, 1.0, 300.0, 1000.0, 25.0, 1000.0, 50.0};
  real second_mhz [PAIRS] = '{50.0, 300.0, 1.0, 25.0, 1.0, 300.0, 1.0, 1000.0, 1000.0, 300.0, 1000.0, 25.0, 49.7};

  int phases = 40;
  int overlaps = 40;
  int stop_overlaps = 0;
  int pair_closed;
  int pair_opening;
  int pair_trials;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("overlaps=%d", overlaps));
    void'($value$plusargs("stop_overlaps=%d", stop_overlaps));

    for (int pair = 0; pair < PAIRS; pair++) begin
      first_period = 1000.0 / first_mhz[pair];
      second_period = 1000.0 / second_mhz[pair];
      $sformat(scenario, "first side %0.0f MHz, second side %0.1f MHz", first_mhz[pair], second_mhz[pair]);
      pair_closed = closed_pairs;
      pair_opening = opening_errors;
      pair_trials = trials;

      // Start up with both resets asserted
      kind = 0;
      checking = 1'b0;
      first_rst_n = 1'b0;
      second_rst_n = 1'b0;
      #(reset_length() + slowest());
      first_rst_n = 1'b1;
      #(slowest() * random_fraction());
      second_rst_n = 1'b1;
      expect_open("after the start-up reset");
      checking = 1'b1;

      // Resets with both clocks running
      kind = 1;
      for (int step = 0; step < 8; step++) begin
        #(slowest() * random_fraction());
        pulse_reset(step[0], reset_length());
        expect_open("after a reset with both clocks running");
      end

      // A stopped clock restarted at spread phases
      for (int stopped = 0; stopped < 2; stopped++) begin
        if ((stopped == 1 && first_mhz[pair] > 500.0) || (stopped == 0 && second_mhz[pair] > 500.0))
          continue;
        for (int resets = 0; resets < 3; resets++) begin
          kind = 2 + resets;
          for (int phase = 0; phase < phases; phase++) begin
            real period;
            period = (stopped == 1) ? first_period : second_period;
            stopped_trial(stopped == 1, resets != 1, resets != 0, period * phase / phases);
          end
        end

        // Offsets of 2 to 10 periods of the running clock
        kind = 7;
        for (int phase = 0; phase < phases; phase++) begin
          real period;
          real running;
          period = (stopped == 1) ? first_period : second_period;
          running = (stopped == 1) ? second_period : first_period;
          release_stop_trial(stopped == 1, running * (2 + 2 * (phase % 5)), period * phase / phases);
        end
      end

      // Overlapping resets, then overlapping resets and stops
      kind = 5;
      for (int trial = 0; trial < overlaps; trial++)
        overlap_trial(1'b0, 1'b0);
      kind = 6;
      for (int trial = 0; trial < stop_overlaps; trial++)
        overlap_trial(first_mhz[pair] < 500.0, second_mhz[pair] < 500.0);

      $display("%s: %0d trials, %0d left closed, %0d early openings", scenario,
               trials - pair_trials, closed_pairs - pair_closed, opening_errors - pair_opening);
    end

    for (int index = 0; index < KINDS; index++)
      if (kind_trials[index] > 0)
        $display("%s: %0d trials, %0d left closed, %0d early openings", kind_name[index], kind_trials[index],
                 kind_closed[index], kind_early[index]);
    if (errors == 0)
      $display("CROSSING GATE PASS: %0d trials", trials);
    else
      $display("CROSSING GATE FAIL: %0d trials, %0d left closed, %0d early openings", trials, closed_pairs,
               opening_errors);
    $finish;
  end

endmodule
