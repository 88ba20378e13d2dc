diff -ru a/tb/quartz_vsb_tb.sv b/tb/quartz_vsb_tb.sv
--- a/tb/quartz_vsb_tb.sv
+++ b/tb/quartz_vsb_tb.sv
@@ -39,6 +39,12 @@
   real  reset_from [$];
   real  reset_to [$];                 // 0 while the reset is held
   int   emu_since_release = 0;        // emu_clk edges since sys_rst_n or emu_rst_n rose
+  int   last_release = KIND_SYS;      // the one of the two that rose last
+  longint emu_edges = 0;
+  real  emu_edge_ns [0:15];           // last emu_clk rising edges
+  int   stale_errors [0:1];           // error counts when sys_rst_n last fell
+  longint stale_edge = -100;
+  real  emu_reset_words_ns = 0.0;     // fourth emu edge before emu_rst_n last fell
 
   // DUT PORTS
   logic         test_mode = 1'b0;
@@ -302,11 +308,15 @@
   endfunction
 
   task automatic assert_reset(int kind);
-    if (kind == KIND_SYS)
+    if (kind == KIND_SYS) begin
+      stale_errors[0] = error_count(0, $realtime);
+      stale_errors[1] = error_count(1, $realtime);
+      stale_edge = emu_edges;
       sys_rst_n = 1'b0;
-    else if (kind == KIND_VID)
+    end else if (kind == KIND_VID)
       vid_rst_n = 1'b0;
     else begin
+      emu_reset_words_ns = emu_edges >= 4 ? emu_edge_ns[(emu_edges - 4) % 16] : 0.0;
       emu_rst_n = 1'b0;
       reset_registers();
     end
@@ -322,8 +332,10 @@
       vid_rst_n = 1'b1;
     else
       emu_rst_n = 1'b1;
-    if (kind != KIND_VID)
+    if (kind != KIND_VID) begin
       emu_since_release = 0;
+      last_release = kind;
+    end
     for (int index = 0; index < reset_kind.size(); index++)
       if (reset_kind[index] == kind && reset_to[index] == 0.0)
         reset_to[index] = $realtime;
@@ -427,10 +439,10 @@
   // Expected readback
   task automatic read_register(int address);
     if (address == REG_INFO)
-      u_cmd.send_read(address, 'h0100, 'hFF00);
+      u_cmd.send_read(address, INFO_VERSION << 8, 'hFF00);
     else if (is_config_register(address))
       u_cmd.send_read(address, staged[address], 'hFFFF);
-    else if (address >= REG_GEN && address <= 'h30)
+    else if (address >= REG_GEN && address <= REG_READ_ERRORS)
       u_cmd.send_read(address, 0, 0);
     else
       u_cmd.send_read(address, 0, 'hFFFF);
@@ -967,7 +979,7 @@
     step = "status";
     stored_count = u_axi.frames_completed - stored_before;
     boundary_count = boundaries_passed() - boundaries_before;
-    read_status(REG_GEN, 'h30);
+    read_status(REG_GEN, REG_READ_ERRORS);
     read_status(REG_INFO, REG_INFO);
     if ($realtime < stopped_ns + 3000.0)
       #(stopped_ns + 3000.0 - $realtime);
@@ -988,7 +1000,7 @@
                    active_cycles, shown_first, shown_first + 2, pattern_pixels));
     if (sent == 0 || active_cycles == 0)
       fail("the measurement window holds no traffic");
-    for (int address = REG_GEN; address <= 'h30; address++)
+    for (int address = REG_GEN; address <= REG_READ_ERRORS; address++)
       note($sformatf("register %02h reads %04h", address, u_emu.readback_value[address]));
     expect_status('h25, 0, "BROKEN_FRAMES");
     expect_status('h26, 0, "DROPPED_WORDS");
@@ -996,6 +1008,8 @@
     expect_status('h28, 0, "BAD_PACKETS");
     expect_status('h29, 0, "CONFLICTS_0");
     expect_status('h2F, 'hFFFF, "PROJECTION");
+    expect_status(REG_WRITE_ERRORS, 0, "WRITE_ERRORS with every B OKAY");
+    expect_status(REG_READ_ERRORS, 0, "READ_ERRORS with every R beat OKAY");
     check_counts(stored_count, boundary_count, counts_before);
     if (u_emu.readback_value['h2A] > u_axi.w_beats / 5 || u_emu.readback_value['h2B] > u_axi.r_beats
         || u_emu.readback_value['h2C] > u_axi.r_beats)
@@ -1121,6 +1135,8 @@
     vsb_config_t steps [0:3];
     vsb_config_t long_lines;
     string names [0:3];
+    int writes;
+    int reads;
     int underruns;
     int beats;
     int frame;
@@ -1142,6 +1158,11 @@
     u_axi.b_latency_max = 40;
     u_axi.r_latency_min = 4;
     u_axi.r_latency_max = 40;
+
+    // A fifth of all responses are errors, which must change no stored or replayed pixel.
+    u_axi.b_error_percent = 20;
+    u_axi.r_error_percent = 20;
+    u_axi.response_noise = 1'b1;
     fill_lead_ns = 5000.0;
     start_clocks(6.667, 20.0);
     boot(steps[0], 2, 4);
@@ -1155,6 +1176,12 @@
       compare_stored(names[index], u_emu.current_tag);
       wait_shown(1, 100.0);
     end
+    step = "error counts";
+    u_axi.b_error_percent = 0;
+    u_axi.r_error_percent = 0;
+    check_error_counts("after frames of four geometries with random errors");
+    if (u_axi.b_error_ns.size() == 0 || u_axi.r_error_ns.size() == 0)
+      fail("no B or no R error was answered");
 
     // Stored lines of 17 words with 4 pixels in the last, each written and read as a burst of 16
     // beats and one of a single beat. Line 0 of every frame ends after 5 words and is padded.
@@ -1167,8 +1194,30 @@
     switch_config(long_lines, 2, 4);
     wait_showing(long_lines, 150.0);
 
-    // Read data is held from the end of line 0 of the next frame to its blanking, so line 1 has no
-    // data and ends in fill, with one underrun counted for each line cut so.
+    // The last B of every line, a burst of a single beat, is an error until a frame started after
+    // that is replayed, and the first, middle and last beats of three read bursts of 16 are errors.
+    step = "errors at line ends and within read bursts";
+    writes = u_axi.b_error_ns.size();
+    reads = u_axi.r_error_ns.size();
+    u_axi.b_error_line_end = 1'b1;
+    u_axi.r_error_plan = '{0, 1, 2};
+    frame = u_live.frame;
+    wait_replayed_after(frame, 100.0);
+    u_axi.b_error_line_end = 1'b0;
+    wait_read_errors(reads + 3, 100.0);
+    check_error_counts("after errors at line ends and within read bursts");
+    for (int index = 0; index < 3; index++)
+      if (u_axi.r_error_beats[reads + index] != {16'(index == 0 ? 0 : index == 1 ? 8 : 15), 16'd16})
+        fail($sformatf("read error %0d fell on beat %0d of a %0d-beat burst", index, u_axi.r_error_beats[reads + index] >> 16,
+                       u_axi.r_error_beats[reads + index] & 'hFFFF));
+    note($sformatf("%0d line ends answered with errors before frame %0d was replayed", u_axi.b_error_ns.size() - writes, frame + 1));
+    if (u_axi.b_error_ns.size() - writes < 2 * height(long_lines))
+      fail("fewer line ends than two frames' lines were answered with errors");
+
+    // Read data is held from the end of line 0 of the next frame to late in line 1, so line 1 has
+    // no data and ends in fill, with one underrun counted for each line cut so. The hold ends 40
+    // cycles before the boundary, because a boundary that finds reads of the frame before it still
+    // owed is not specified, and the block then makes its choice only once they have returned.
     step = "replay underrun";
     wait_emu_boundary(0);
     frame = u_emu.shown + 1;
@@ -1179,8 +1228,9 @@
     u_emu.underruns_allowed = 1'b1;
     read_status('h27, 'h27);
     underruns = u_emu.readback_value['h27];
-    wait_blanking(frame, 100.0);
+    wait_emu_boundary(-40);
     u_axi.read_stall = 1'b0;
+    wait_blanking(frame, 100.0);
     u_emu.underruns_allowed = 1'b0;
     read_status('h27, 'h27);
     note($sformatf("%0d lines of emulated frame %0d ended in fill, UNDERRUNS rose by %0d", u_emu.cut_lines[frame], frame,
@@ -1407,6 +1457,7 @@
     stage(compact);
     read_status(REG_H_BACK, REG_H_BACK);
     wait_new_frames(1, 100.0);
+    check_error_instant();
   endtask
 
   // Each reset alone
@@ -1418,6 +1469,8 @@
     int replayed;
     int newest;
     bit ahead;
+    bit found;
+    real deadline;
     watchdog_us = 1200.0;
     compact = compact_config();
     moved = compact;
@@ -1473,7 +1526,10 @@
     emu_stop = 1'b0;
     wait_stored_after(u_live.frame, 100.0);
 
+    // Errors counted from here on must survive the vid_rst_n and the two emu_rst_n that follow.
     step = "vid_rst_n between a commit and a frame start";
+    u_axi.b_errors_due = 3;
+    u_axi.r_errors_due = 2;
     u_live.running = 1'b0;
     wait_live_frame_end();
     apply_config(moved);
@@ -1498,7 +1554,7 @@
     u_cmd.send_read(REG_LIVE_HEIGHT, 480, 'hFFFF);
     u_cmd.send_read(REG_STRIDE, 5, 'hFFFF);
     u_cmd.send_read(REG_H_FRONT, 16, 'hFFFF);
-    u_cmd.send_read(REG_INFO, 'h0100, 'hFF00);
+    u_cmd.send_read(REG_INFO, INFO_VERSION << 8, 'hFF00);
     apply_config(compact);
     #(2000.0);
     vid_stop = 1'b0;
@@ -1571,6 +1627,75 @@
     #(300.0);
     read_status(REG_GEN, REG_GEN);
     expect_status(REG_GEN, 'h0011, "GEN after emu_rst_n, a commit and a live frame start");
+    check_error_counts("after vid_rst_n and two emu_rst_n");
+    if (u_axi.b_error_ns.size() != 3 || u_axi.r_error_ns.size() != 2)
+      fail("the errors answered since the last sys_rst_n are not the three B and two R errors asked for");
+
+    // Every response is an error up to the reset. A write stall holds a burst open, with the B
+    // errors of earlier bursts owed, until the refill reads the next frame early in a vertical
+    // blanking. The reset falls just after a fab edge that takes an R error, so that both counts
+    // can be read in every emu cycle after it while the blanking lasts.
+    step = "sys_rst_n in a burst with errors in flight";
+    u_axi.b_error_percent = 100;
+    u_axi.r_error_percent = 100;
+    u_axi.response_noise = 1'b1;
+    u_axi.b_latency_min = 300;
+    u_axi.b_latency_max = 300;
+    u_axi.r_latency_min = 30;
+    u_axi.r_latency_max = 30;
+    wait_shown(1, 100.0);
+    read_status(REG_WRITE_ERRORS, REG_READ_ERRORS);
+    if (u_emu.readback_value[REG_WRITE_ERRORS] == 0 || u_emu.readback_value[REG_READ_ERRORS] == 0)
+      fail("no error was counted before sys_rst_n, so the reset would clear nothing");
+    wait_emu_position(1, 0);
+    while (!(u_axi.burst_open && u_axi.burst_beat >= 1 && u_axi.b_address.size() > 0))
+      @(posedge fab_clk);
+    u_axi.write_stall = 1'b1;
+    wait_emu_position(height(compact), 0);
+    deadline = $realtime + 40.0 * emu_period;
+    found = 1'b0;
+    while (!found && $realtime < deadline) begin
+      @(posedge fab_clk);
+      found = axi_rvalid && u_axi.seen_rready && is_error(axi_rresp);
+    end
+    if (!found)
+      fail("no R error was taken early in the blanking");
+    #(0.3);
+    note($sformatf("sys_rst_n falls with %0d B and %0d R errors taken, %0d B owed, beat %0d of an open write burst",
+                   u_axi.b_error_ns.size(), u_axi.r_error_ns.size() + 1, u_axi.b_address.size(), u_axi.burst_beat));
+    assert_reset(KIND_SYS);
+    u_axi.b_error_percent = 0;
+    u_axi.r_error_percent = 0;
+    u_axi.write_stall = 1'b0;
+    #(2.0 * min_reset_ns());
+    release_at_edge(KIND_SYS);
+
+    // The first B and the first R beat after the reset are errors, each taken in the first fab
+    // cycle that the protocol allows.
+    u_axi.b_errors_due = 1;
+    u_axi.r_errors_due = 1;
+    u_axi.b_latency_min = 0;
+    u_axi.b_latency_max = 0;
+    u_axi.r_latency_min = 0;
+    u_axi.r_latency_max = 0;
+    u_live.restart_request = 1'b1;
+    frame = u_live.frame;
+    check_cleared_errors(24);
+    wait_showing_after(frame, 150.0);
+    step = "errors in the first responses after sys_rst_n";
+    note($sformatf("first B after sys_rst_n %0d, taken %0.1f ns after its burst, first R beat %0d, taken %0.1f ns after its AR",
+                   u_axi.first_bresp, u_axi.first_b_wait_ns, u_axi.first_rresp, u_axi.first_r_wait_ns));
+    if (!is_error(u_axi.first_bresp) || !is_error(u_axi.first_rresp) || u_axi.first_b_wait_ns > 2.0 * core_period + 0.01
+        || u_axi.first_r_wait_ns > 2.0 * core_period + 0.01)
+      fail("the first B and R beat after sys_rst_n were not errors taken in the first fab cycle allowed");
+    u_axi.b_latency_min = 6;
+    u_axi.b_latency_max = 6;
+    u_axi.r_latency_min = 8;
+    u_axi.r_latency_max = 8;
+    u_axi.response_noise = 1'b0;
+    check_error_counts("after the first B and R beat after sys_rst_n");
+    if (u_axi.b_error_ns.size() != 1 || u_axi.r_error_ns.size() != 1)
+      fail("more errors were answered after sys_rst_n than its first B and R beat");
 
     // The core status pair reopens some ten emu cycles after the release, so FRAMES_STORED is
     // read in every emu cycle from the release on. The reset starts a blanking period, which
@@ -1611,8 +1736,15 @@
 
   real fab_rise_ns = 0.0;
 
-  always @(posedge emu_clk)
+  always @(posedge emu_clk) begin
     emu_since_release++;
+    emu_edges++;
+    emu_edge_ns[emu_edges % 16] = $realtime;
+    if (u_cmd.bounds_due) begin
+      u_cmd.bounds_due = 1'b0;
+      bound_error_read();
+    end
+  end
 
   always @(posedge fab_clk)
     fab_rise_ns = $realtime;
@@ -1834,6 +1966,199 @@
                        index - first + 1, u_emu.readback_log[index][15:0], u_axi.frames_completed - completed));
   endtask
 
+  // ERROR COUNTS
+  // WRITE_ERRORS and READ_ERRORS rise at the third core_clk edge after the fab_clk edge that takes
+  // the error. A READ returns a word taken between the edge that takes it and six emu edges before,
+  // so every READ of the two is held to the counts at those two instants.
+  localparam int ERROR_DELAY = 3;
+
+  function automatic int error_count(int kind, real time_ns);
+    int count;
+    if (kind == 0) begin
+      count = u_axi.b_error_ns.size();
+      while (count > 0 && u_axi.b_error_ns[count - 1] + real'(ERROR_DELAY) * core_period > time_ns + 0.01)
+        count--;
+    end else begin
+      count = u_axi.r_error_ns.size();
+      while (count > 0 && u_axi.r_error_ns[count - 1] + real'(ERROR_DELAY) * core_period > time_ns + 0.01)
+        count--;
+    end
+    return saturated(count);
+  endfunction
+
+  // Called at the emu edge that takes a READ of an error count. Just after sys_rst_n falls a READ
+  // may still return the last word from before it. After a release the first word is the cleared
+  // one for sys_rst_n, or for emu_rst_n the one taken after the last arrival before the reset.
+  function automatic void bound_error_read();
+    int last;
+    int kind;
+    int low;
+    int high;
+    last = u_cmd.expect_address.size() - 1;
+    if (last < 0)
+      return;
+    kind = u_cmd.expect_address[last] == REG_READ_ERRORS ? 1 : 0;
+    high = error_count(kind, $realtime);
+    if (emu_edges <= stale_edge + 4 && stale_errors[kind] > high)
+      high = stale_errors[kind];
+    if (emu_since_release < 10 && (last_release == KIND_SYS || emu_since_release < 8))
+      low = 0;
+    else if (emu_since_release < 10)
+      low = error_count(kind, emu_reset_words_ns);
+    else
+      low = error_count(kind, emu_edges >= 6 ? emu_edge_ns[(emu_edges - 6) % 16] : 0.0);
+    u_cmd.expect_low[last] = low;
+    u_cmd.expect_high[last] = high;
+  endfunction
+
+  function automatic void check_error_read(int address, logic [15:0] value, int low, int high);
+    if (int'(value) < low || int'(value) > high)
+      fail($sformatf("%s reads %0d, expected %0d to %0d from the errors answered",
+                     address == REG_WRITE_ERRORS ? "WRITE_ERRORS" : "READ_ERRORS", value, low, high));
+  endfunction
+
+  task automatic wait_read_errors(int count, real timeout_us);
+    real deadline;
+    deadline = run_ns() + 1000.0 * timeout_us;
+    while (u_axi.r_error_ns.size() < count) begin
+      if (run_ns() > deadline)
+        fail($sformatf("watchdog: %0d R errors not answered within %0.0f us", count, timeout_us));
+      poll(100.0);
+    end
+  endtask
+
+  // Exact counts, read once no error has been answered for ten emu cycles
+  task automatic check_error_counts(string what);
+    int writes;
+    int reads;
+    repeat (10)
+      @(posedge emu_clk);
+    writes = saturated(u_axi.b_error_ns.size());
+    reads = saturated(u_axi.r_error_ns.size());
+    read_status(REG_WRITE_ERRORS, REG_READ_ERRORS);
+    note($sformatf("WRITE_ERRORS %0d and READ_ERRORS %0d %s, with %0d B and %0d R errors answered", u_emu.readback_value[REG_WRITE_ERRORS],
+                   u_emu.readback_value[REG_READ_ERRORS], what, u_axi.b_error_ns.size(), u_axi.r_error_ns.size()));
+    expect_status(REG_WRITE_ERRORS, writes, $sformatf("WRITE_ERRORS %s", what));
+    expect_status(REG_READ_ERRORS, reads, $sformatf("READ_ERRORS %s", what));
+  endtask
+
+  // Both counts in every emu cycle after a sys_rst_n that has just ended, in vertical blanking.
+  // Each read is also held to the errors answered by the edge that took it.
+  task automatic check_cleared_errors(int reads);
+    int first;
+    int since;
+    string values;
+    first = u_emu.readback_log.size();
+    for (int index = 0; index < reads; index++)
+      read_register(index % 2 == 0 ? REG_WRITE_ERRORS : REG_READ_ERRORS);
+    wait_readback(u_emu.readback_words + reads, 100.0);
+    values = "";
+    for (int index = first; index < first + reads; index++)
+      values = $sformatf("%s %0d", values, u_emu.readback_log[index][15:0]);
+    note($sformatf("WRITE_ERRORS and READ_ERRORS in turn in the emu cycles after sys_rst_n:%s", values));
+    for (int index = first; index < first + reads; index++) begin
+      since = (index - first) % 2 == 0 ? u_axi.b_error_ns.size() : u_axi.r_error_ns.size();
+      if (int'(u_emu.readback_log[index][15:0]) > since)
+        fail($sformatf("read %0d of the error counts after sys_rst_n returned %0d, with %0d errors answered since the reset",
+                       index - first + 1, u_emu.readback_log[index][15:0], since));
+    end
+  endtask
+
+  // A B and an R error are taken at one fab_clk edge, offset core cycles from the instant of a
+  // status word, and the two counts are read in turn at the four emu edges from its arrival. Both
+  // responses are held from the end of the last active line, when the refill is about to read the
+  // frame again, and released so that they are taken at that edge.
+  task automatic check_error_instant();
+    int frame;
+    int arrival;
+    int first;
+    int writes;
+    int reads;
+    real instant_ns;
+    real accept_ns;
+    real deadline;
+    int expected [0:3];
+    string values;
+    bit bad;
+    fast_fills = 1'b0;
+    u_cmd.gap_percent = 0;
+    step = "sys_rst_n ahead of the error count sweep";
+    frame = u_live.frame;
+    status_reset(KIND_SYS);
+    wait_showing_after(frame, 100.0);
+    for (int offset = -2; offset <= 2; offset++) begin
+      step = $sformatf("B and R errors %0d core cycles from a status instant", offset);
+      wait_emu_boundary(-4);
+      u_axi.b_hold_ns = 1.0e18;
+      u_axi.r_hold_ns = 1.0e18;
+      deadline = $realtime + 2000.0;
+      while (!(u_axi.r_address.size() > 0 && u_axi.r_due[0] <= u_axi.cycle && u_axi.b_address.size() > 0
+               && u_axi.b_due[0] <= u_axi.cycle)) begin
+        if ($realtime > deadline)
+          fail("watchdog: no B and R response due together after the boundary");
+        @(posedge fab_clk);
+      end
+      @(posedge emu_clk);
+      #(SKEW);
+      arrival = next_arrival(emu_since_release + 3);
+      writes = error_count(0, $realtime);
+      reads = error_count(1, $realtime);
+      plan_errors(arrival, offset, instant_ns, accept_ns);
+      wait_emu_count(arrival + STATUS_EVERY - 1);
+      first = u_emu.readback_log.size();
+      for (int index = 0; index < 4; index++)
+        read_register(index % 2 == 0 ? REG_WRITE_ERRORS : REG_READ_ERRORS);
+      wait_readback(u_emu.readback_words + 4, 100.0);
+      if (u_axi.b_hold_accept_ns < accept_ns - 0.01 || u_axi.b_hold_accept_ns > accept_ns + 0.01
+          || u_axi.r_hold_accept_ns < accept_ns - 0.01 || u_axi.r_hold_accept_ns > accept_ns + 0.01)
+        fail($sformatf("the B and R errors were taken at %0.3f and %0.3f ns instead of %0.3f ns", u_axi.b_hold_accept_ns,
+                       u_axi.r_hold_accept_ns, accept_ns));
+
+      // The first three reads return the word arriving at the first of the four edges.
+      expected[0] = writes + (offset <= 0 ? 1 : 0);
+      expected[1] = reads + (offset <= 0 ? 1 : 0);
+      expected[2] = expected[0];
+      expected[3] = reads + 1;
+      values = "";
+      bad = 1'b0;
+      for (int index = 0; index < 4; index++) begin
+        values = $sformatf("%s %0d", values, u_emu.readback_log[first + index][15:0]);
+        if (u_emu.readback_log[first + index][15:0] != 16'(expected[index]))
+          bad = 1'b1;
+      end
+      note($sformatf("errors taken %0d core cycles from the instant of the word arriving at emu edge %0d, WRITE_ERRORS and READ_ERRORS read%s",
+                     offset, arrival + STATUS_EVERY, values));
+      if (bad)
+        fail($sformatf("error counts read%s with the errors taken %0d core cycles from a status instant, expected %0d %0d %0d %0d",
+                       values, offset, expected[0], expected[1], expected[2], expected[3]));
+    end
+    u_axi.b_hold_ns = 0.0;
+    u_axi.r_hold_ns = 0.0;
+    fast_fills = 1'b1;
+  endtask
+
+  // Holds the next B and R until the fab edge at which they must be taken, so that both counts
+  // change offset core cycles from the instant of the word taken after the given arrival. emu_clk
+  // is moved first, as plan_change does.
+  task automatic plan_errors(int arrival, int offset, output real instant_ns, output real accept_ns);
+    real edge_ns;
+    real shift;
+    edge_ns = $realtime - SKEW + real'(arrival - emu_since_release) * emu_period;
+    shift = grid_shift(edge_ns);
+    instant_ns = core_edge_after(edge_ns + shift, STATUS_TAKEN);
+    accept_ns = instant_ns + real'(offset - ERROR_DELAY) * core_period;
+    if (!on_fab_edge(accept_ns)) begin
+      shift += core_period;
+      instant_ns += core_period;
+      accept_ns += core_period;
+    end
+    emu_shift_ns = shift;
+    u_axi.b_hold_error = 1'b1;
+    u_axi.r_hold_error = 1'b1;
+    u_axi.b_hold_ns = accept_ns - 2.0 * core_period;
+    u_axi.r_hold_ns = accept_ns - 2.0 * core_period;
+  endtask
+
   // Reset sets at minimum length
   task automatic test_reset_min();
     vsb_config_t compact;
@@ -2216,6 +2541,41 @@
     wait_replayed_after(frame, 400.0);
   endtask
 
+  // Error counts to saturation. Each count needs 65,535 responses, here one B for every line of two
+  // words and one R beat for every replayed word, with emu_clk at 1 GHz while they are answered.
+  // That is about 700 us of traffic, far beyond the time of the twelve runs, so it runs only when
+  // asked for.
+  task automatic test_error_saturation();
+    vsb_config_t narrow;
+    int target;
+    real deadline;
+    watchdog_us = 20000.0;
+    narrow = make_config(16, 64, 1, 1, 1, 40'h1100000, 40'h1140000, 40'h1180000, 1, 1, 1, 1, 1, 1);
+    u_axi.b_latency_min = 2;
+    u_axi.b_latency_max = 2;
+    u_axi.r_latency_min = 2;
+    u_axi.r_latency_max = 2;
+    u_emu.underruns_allowed = 1'b1;
+    start_clocks(3.333, 20.0);
+    boot(narrow, 1, 2);
+    wait_showing_after(0, 200.0);
+    for (int level = 0; level < 3; level++) begin
+      target = level == 0 ? 'hFFFE : level == 1 ? 'hFFFF : 'hFFFF + 100;
+      step = $sformatf("%0d errors of each kind", target);
+      u_axi.b_errors_due = target - u_axi.b_error_ns.size();
+      u_axi.r_errors_due = target - u_axi.r_error_ns.size();
+      emu_period = 1.0;
+      deadline = run_ns() + 10.0e6;
+      while (u_axi.b_error_ns.size() < target || u_axi.r_error_ns.size() < target) begin
+        if (run_ns() > deadline)
+          fail($sformatf("watchdog: %0d errors of each kind not answered", target));
+        poll(1000.0);
+      end
+      emu_period = 20.0;
+      check_error_counts($sformatf("after %0d errors of each kind", target));
+    end
+  endtask
+
   // MAIN
   initial begin
     real value;
@@ -2266,6 +2626,8 @@
       test_slow_clocks();
     else if (test_name == "status_instant")
       test_status_instant();
+    else if (test_name == "error_saturation")
+      test_error_saturation();
     else
       fail($sformatf("no test named %s", test_name));
     finish_run();
diff -ru a/tb/vsb_tb_axi.sv b/tb/vsb_tb_axi.sv
--- a/tb/vsb_tb_axi.sv
+++ b/tb/vsb_tb_axi.sv
@@ -64,6 +64,20 @@
   bit  track_words = 1'b0;            // per-word record for the stall measurement
   real completion_release_ns = 0.0;   // a B that completes a frame is held until this time
 
+  // ERROR RESPONSES
+  int  b_error_percent = 0;           // B responses answered SLVERR or DECERR at random
+  int  r_error_percent = 0;
+  int  b_errors_due = 0;              // the next B responses answered with an error
+  int  r_errors_due = 0;
+  bit  b_error_line_end = 1'b0;       // every burst that ends a line answered with an error
+  int  r_error_plan [$];              // beat to answer with an error in each coming read burst of three or more beats
+  real b_hold_ns = 0.0;               // B held until this time, and the first one after it answered with an error
+  real r_hold_ns = 0.0;               // the same for R beats
+  bit  b_hold_error = 1'b0;
+  bit  r_hold_error = 1'b0;
+  bit  response_noise = 1'b0;         // BRESP and RRESP random while their valid is low
+  int unsigned error_random = 32'h2545F491; // own generator, so that errors leave the run's other draws as they were
+
   // OBSERVED ACTIVITY
   longint cycle = 0;
   int     aw_count = 0;
@@ -78,6 +92,22 @@
   real    stall_start_ns = 0.0;
   bit     completion_held = 1'b0;     // the B that completes a frame is due and held
 
+  // Fab edges that accepted an error, since sys_rst_n last fell
+  real    b_error_ns [$];
+  real    r_error_ns [$];
+  int     r_error_beats [$];          // {beat, beats} of each R error accepted
+  real    b_hold_accept_ns = 0.0;     // fab edge that accepted the error released after a hold
+  real    r_hold_accept_ns = 0.0;
+  bit     first_b_open = 1'b0;        // no B or R accepted since sys_rst_n
+  bit     first_r_open = 1'b0;
+  logic [1:0] first_bresp, first_rresp;
+  real    first_b_wait_ns = 0.0;      // from the edge that completed the burst to the edge that took its B
+  real    first_r_wait_ns = 0.0;      // from the edge that took the AR to the edge that took its first beat
+  bit     b_hold_sent = 1'b0;
+  bit     r_hold_sent = 1'b0;
+  int     r_planned_beat = -1;
+  bit     error_code = 1'b0;
+
   // DRAM
   logic [27:0]  page_tag [0:PAGES-1];
   bit           page_used [0:PAGES-1];
@@ -106,13 +136,16 @@
   logic [39:0] b_address [$];
   logic [7:0]  b_length [$];
   longint      b_due [$];
+  real         b_ready_ns [$];
   logic [39:0] r_address [$];
   logic [7:0]  r_length [$];
   longint      r_due [$];
+  real         r_ready_ns [$];
   int          r_beat = 0;
   logic [39:0] burst_address;
   bit          reset_seen = 1'b0;
   int          release_edges = 3;     // fab edges since sys_rst_n rose, up to 3
+  real         rise_ns = -1.0;        // last fab edge
   int          write_frame = 0;        // frame of the last word written
   bit          toggle_phase = 1'b0;
   bit          stall_before = 1'b0;
@@ -391,6 +424,84 @@
                                    frame, length + 1, beats));
   endtask
 
+  // ERROR RESPONSES
+  function automatic int unsigned next_random();
+    error_random ^= error_random << 13;
+    error_random ^= error_random >> 17;
+    error_random ^= error_random << 5;
+    return error_random;
+  endfunction
+
+  // Errors alternate between SLVERR and DECERR.
+  function automatic logic [1:0] error_response();
+    error_code = ~error_code;
+    return error_code ? RESP_SLVERR : RESP_DECERR;
+  endfunction
+
+  function automatic logic [1:0] noise();
+    return response_noise ? 2'(next_random()) : RESP_OKAY;
+  endfunction
+
+  // A burst that ends its line
+  function automatic bit ends_line(logic [39:0] address, logic [7:0] length);
+    int slot;
+    int frame;
+    longint offset;
+    vsb_config_t config_value;
+    slot = word_slot(address, 1'b0);
+    if (slot < 0)
+      return 1'b0;
+    frame = word_frame[slot];
+    if (frame == 0 || frame_config[frame] < 0)
+      return 1'b0;
+    config_value = quartz_vsb_tb.configs[frame_config[frame]];
+    offset = longint'(address) - buffer_base(config_value, frame_buffer[frame]);
+    return int'((offset % line_bytes(config_value)) / WORD_BYTES) + int'(length) + 1 == width_words(config_value);
+  endfunction
+
+  function automatic logic [1:0] write_response(logic [39:0] address, logic [7:0] length);
+    if (b_hold_error) begin
+      b_hold_error = 1'b0;
+      b_hold_sent = 1'b1;
+      return error_response();
+    end
+    if (b_errors_due > 0) begin
+      b_errors_due--;
+      return error_response();
+    end
+    if (b_error_line_end && ends_line(address, length))
+      return error_response();
+    if (b_error_percent > 0 && next_random() % 100 < b_error_percent)
+      return error_response();
+    return RESP_OKAY;
+  endfunction
+
+  // The plan names the first (0), middle (1) or last (2) beat of a burst.
+  function automatic logic [1:0] read_response(int beat, int length);
+    if (beat == 0) begin
+      r_planned_beat = -1;
+      if (length >= 2 && r_error_plan.size() > 0) begin
+        r_planned_beat = r_error_plan[0];
+        r_planned_beat = r_planned_beat == 0 ? 0 : r_planned_beat == 1 ? (length + 1) / 2 : length;
+        void'(r_error_plan.pop_front());
+      end
+    end
+    if (r_hold_error) begin
+      r_hold_error = 1'b0;
+      r_hold_sent = 1'b1;
+      return error_response();
+    end
+    if (r_errors_due > 0) begin
+      r_errors_due--;
+      return error_response();
+    end
+    if (beat == r_planned_beat)
+      return error_response();
+    if (r_error_percent > 0 && next_random() % 100 < r_error_percent)
+      return error_response();
+    return RESP_OKAY;
+  endfunction
+
   // CHANNEL CHECKS
   task automatic check_request(string channel, logic [39:0] address, logic [7:0] length, logic [3:0] id,
                                logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] protection);
@@ -420,6 +531,11 @@
   // The fabric is reset with sys_rst_n, and its valid and ready outputs drop at once.
   always @(negedge sys_rst_n) begin
     reset_seen = 1'b1;
+    b_error_ns.delete();
+    r_error_ns.delete();
+    r_error_beats.delete();
+    first_b_open = 1'b1;
+    first_r_open = 1'b1;
     fall_ns = $realtime;
     edges_since_fall = 0;
     drive_idle();
@@ -433,13 +549,16 @@
   end
 
   // The fab logic leaves reset two fab edges after sys_rst_n rises at the earliest, and offers
-  // nothing before that.
+  // nothing before that. A fab edge at the very instant of the release is always counted, whatever
+  // order the simulator runs the two events in, because the reset synchronizer may take it.
   always @(posedge sys_rst_n)
-    release_edges = 0;
+    release_edges = rise_ns == $realtime ? 1 : 0;
 
-  always @(posedge fab_clk)
+  always @(posedge fab_clk) begin
+    rise_ns = $realtime;
     if (sys_rst_n && release_edges < 3)
       release_edges++;
+  end
 
   // PAYLOAD HOLD
   // A payload output moves only at a fab edge that leaves its valid high, and at the first fab edge
@@ -501,9 +620,12 @@
     b_address.delete();
     b_length.delete();
     b_due.delete();
+    b_ready_ns.delete();
     r_address.delete();
     r_length.delete();
     r_due.delete();
+    r_ready_ns.delete();
+    r_planned_beat = -1;
     r_beat = 0;
     burst_open = 1'b0;
     burst_beat = 0;
@@ -575,22 +697,49 @@
       r_address.push_back(seen_araddr);
       r_length.push_back(seen_arlen);
       r_due.push_back(cycle + latency(r_latency_min, r_latency_max));
+      r_ready_ns.push_back(fab_edge_ns);
       ar_count++;
     end
     if (hs_b) begin
       take_response(b_address[0], b_length[0]);
+      if (is_error(bresp))
+        b_error_ns.push_back(fab_edge_ns);
+      if (b_hold_sent) begin
+        b_hold_sent = 1'b0;
+        b_hold_accept_ns = fab_edge_ns;
+      end
+      if (first_b_open) begin
+        first_b_open = 1'b0;
+        first_bresp = bresp;
+        first_b_wait_ns = fab_edge_ns - b_ready_ns[0];
+      end
       void'(b_address.pop_front());
       void'(b_length.pop_front());
       void'(b_due.pop_front());
+      void'(b_ready_ns.pop_front());
     end
     if (hs_r) begin
       r_beats++;
+      if (is_error(rresp)) begin
+        r_error_ns.push_back(fab_edge_ns);
+        r_error_beats.push_back({16'(r_beat), 16'(int'(r_length[0]) + 1)});
+      end
+      if (r_hold_sent) begin
+        r_hold_sent = 1'b0;
+        r_hold_accept_ns = fab_edge_ns;
+      end
+      if (first_r_open) begin
+        first_r_open = 1'b0;
+        first_rresp = rresp;
+        first_r_wait_ns = fab_edge_ns - r_ready_ns[0];
+      end
       r_beat++;
       if (r_beat > int'(r_length[0])) begin
         r_beat = 0;
         void'(r_address.pop_front());
         void'(r_length.pop_front());
         void'(r_due.pop_front());
+        void'(r_ready_ns.pop_front());
       end
     end
 
@@ -616,6 +765,7 @@
         b_address.push_back(burst_address);
         b_length.push_back(8'(burst_len));
         b_due.push_back(cycle + latency(b_latency_min, b_latency_max));
+        b_ready_ns.push_back(fab_edge_ns);
         burst_open = 1'b0;
         burst_beat = 0;
       end
@@ -657,19 +807,22 @@
     wready = !write_stall && ready_policy(w_mode);
     arready = !read_stall && ready_policy(ar_mode);
     if (!bvalid || hs_b) begin
-      bvalid = b_address.size() > 0 && b_due[0] <= cycle && !write_stall;
+      bvalid = b_address.size() > 0 && b_due[0] <= cycle && !write_stall && $realtime >= b_hold_ns;
       completion_held = bvalid && $realtime < completion_release_ns && completes_frame(b_address[0], b_length[0]);
       if (completion_held)
         bvalid = 1'b0;
+      bresp = bvalid ? write_response(b_address[0], b_length[0]) : noise();
     end
     if (!rvalid || hs_r) begin
-      rvalid = r_address.size() > 0 && r_due[0] <= cycle && !read_stall && ready_policy(r_mode);
+      rvalid = r_address.size() > 0 && r_due[0] <= cycle && !read_stall && $realtime >= r_hold_ns && ready_policy(r_mode);
       if (rvalid) begin
         rdata = read_word(r_address[0] + 40'(32 * r_beat));
         rlast = r_beat == int'(r_length[0]);
+        rresp = read_response(r_beat, int'(r_length[0]));
       end else begin
         rdata = '0;
         rlast = 1'b0;
+        rresp = noise();
       end
     end
   endtask
diff -ru a/tb/vsb_tb_cmd.sv b/tb/vsb_tb_cmd.sv
--- a/tb/vsb_tb_cmd.sv
+++ b/tb/vsb_tb_cmd.sv
@@ -19,6 +19,9 @@
   logic [7:0]  expect_address [$];
   logic [15:0] expect_value [$];
   logic [15:0] expect_mask [$];
+  int          expect_low [$];         // range of an error count, set at the edge that takes the READ
+  int          expect_high [$];
+  bit          bounds_due = 1'b0;
 
   initial begin
     emu_cmd_valid = 1'b0;
@@ -41,6 +44,9 @@
     expect_address.delete();
     expect_value.delete();
     expect_mask.delete();
+    expect_low.delete();
+    expect_high.delete();
+    bounds_due = 1'b0;
   end
 
   function automatic bit idle();
@@ -57,6 +63,9 @@
         expect_address.push_back(emu_cmd_data[7:0]);
         expect_value.push_back(read[31:16]);
         expect_mask.push_back(read[15:0]);
+        expect_low.push_back(0);
+        expect_high.push_back('hFFFF);
+        bounds_due = is_error_register(emu_cmd_data[7:0]);
       end
       sent++;
     end else begin
diff -ru a/tb/vsb_tb_emu.sv b/tb/vsb_tb_emu.sv
--- a/tb/vsb_tb_emu.sv
+++ b/tb/vsb_tb_emu.sv
@@ -173,11 +173,15 @@
         if ((value & quartz_vsb_tb.u_cmd.expect_mask[0]) != (quartz_vsb_tb.u_cmd.expect_value[0] & quartz_vsb_tb.u_cmd.expect_mask[0]))
           quartz_vsb_tb.fail($sformatf("readback of register %02h gave %04h, expected %04h under mask %04h", address, value,
                                        quartz_vsb_tb.u_cmd.expect_value[0], quartz_vsb_tb.u_cmd.expect_mask[0]));
+        if (is_error_register(address))
+          quartz_vsb_tb.check_error_read(address, value, quartz_vsb_tb.u_cmd.expect_low[0], quartz_vsb_tb.u_cmd.expect_high[0]);
       end else
         readback_skipped++;
       void'(quartz_vsb_tb.u_cmd.expect_address.pop_front());
       void'(quartz_vsb_tb.u_cmd.expect_value.pop_front());
       void'(quartz_vsb_tb.u_cmd.expect_mask.pop_front());
+      void'(quartz_vsb_tb.u_cmd.expect_low.pop_front());
+      void'(quartz_vsb_tb.u_cmd.expect_high.pop_front());
     end
     if (!matched)
       quartz_vsb_tb.fail($sformatf("readback word for register %02h (%04h) was never asked for", address, value));
diff -ru a/tb/vsb_tb_pkg.sv b/tb/vsb_tb_pkg.sv
--- a/tb/vsb_tb_pkg.sv
+++ b/tb/vsb_tb_pkg.sv
@@ -14,12 +14,19 @@
   localparam int REG_V_SYNC      = 'h14;
   localparam int REG_V_BACK      = 'h15;
   localparam int REG_GEN         = 'h20;
+  localparam int REG_WRITE_ERRORS = 'h31;
+  localparam int REG_READ_ERRORS = 'h32;
   localparam int REG_INFO        = 'h3F;
+  localparam int INFO_VERSION    = 2;
 
   localparam logic [3:0] OPCODE_WRITE  = 4'd1;
   localparam logic [3:0] OPCODE_COMMIT = 4'd2;
   localparam logic [3:0] OPCODE_READ   = 4'd3;
 
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+  localparam logic [1:0] RESP_DECERR = 2'b11;
+
   // SIZES
   localparam int STRIDE_UNIT   = 512;
   localparam int WORD_BYTES    = 32;
@@ -150,6 +157,21 @@
     return address <= 'h09 || (address >= REG_H_FRONT && address <= REG_V_BACK);
   endfunction
 
+  function automatic bit is_error_register(int address);
+    return address == REG_WRITE_ERRORS || address == REG_READ_ERRORS;
+  endfunction
+
+  // ERROR COUNTS
+  // A response counts when bit 1 of BRESP or RRESP is set, and a count holds at 0xFFFF, as in the
+  // reference model.
+  function automatic bit is_error(logic [1:0] response);
+    return response[1];
+  endfunction
+
+  function automatic int saturated(int count);
+    return count > 'hFFFF ? 'hFFFF : count;
+  endfunction
+
   // PIXEL PATTERN
   // A live pixel is {frame[11:0], live line[7:0], live pixel[9:0]}. Frames are numbered from 1, so a
   // pattern pixel is never zero and a zero pixel is always fill or pad.
