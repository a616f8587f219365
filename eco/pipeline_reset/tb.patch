--- a/tb/mandrel_tb.sv
+++ b/tb/mandrel_tb.sv
@@ -136,6 +136,8 @@
   real pix_phase;
   real ring_phase;
   bit pix_clock_enable = 1'b1;
+  bit pix_hold_high = 1'b0;
+  real pix_period = PIX_PERIOD;
   bit clocks_on_core = 1'b0;
   real ring_stretch = 0.0;
   real ring_last_rise = 0.0;
@@ -169,9 +171,15 @@
         pix_grid = $realtime;
       end
       pix_clk = 1'b1;
-      #(PIX_PERIOD / 2.0);
+      #(pix_period / 2.0);
+
+      // A clock held high resumes with its falling edge, half a period before the grid's next rising one.
+      if (pix_hold_high) begin
+        wait (!pix_hold_high);
+        pix_grid = $realtime - pix_period / 2.0;
+      end
       pix_clk = 1'b0;
-      #(PIX_PERIOD / 2.0);
+      #(pix_period / 2.0);
     end
   endtask
 
@@ -679,8 +687,8 @@
   // The first sample after ready leaves on the third rising pix_clk edge after ready rose, the earliest
   // edge from which every sample is accepted.
   function automatic real third_edge_after(real rise_time);
-    int edges = int'($floor((rise_time - pix_grid) / PIX_PERIOD)) + 1;
-    return pix_grid + real'(edges + 2) * PIX_PERIOD - 0.001;
+    int edges = int'($floor((rise_time - pix_grid) / pix_period)) + 1;
+    return pix_grid + real'(edges + 2) * pix_period - 0.001;
   endfunction
 
   always @(posedge ready) begin
@@ -1083,9 +1091,9 @@
       stop_traffic();
     wait_ready(5000.0);
     rise_time = ready_rise_time;
-    if (rise_time - fall_time > 24.0 * core_period + 6.0 * PIX_PERIOD + 0.01)
+    if (rise_time - fall_time > 24.0 * core_period + 6.0 * pix_period + 0.01)
       fail($sformatf("pipeline reset held ready low for %0.3f ns, at most %0.3f ns allowed", rise_time - fall_time,
-                     24.0 * core_period + 6.0 * PIX_PERIOD));
+                     24.0 * core_period + 6.0 * pix_period));
   endtask
 
   // Aimed pipeline reset
@@ -2595,6 +2603,178 @@
     ring_flush();
   endtask
 
+  // pipeline_reset_stop and pipeline_reset_slow: a pipeline reset right after short lines (release 1.6)
+  // Six short lines with 40 periods of blanking each leave line starts in the last 16 pairs written to the
+  // input FIFO. Whatever the FIFO held, the first line after the reset must be line 0. pix_clk is either
+  // stopped inside the reset's handshake, or slow enough that one period outlasts the core's side of it.
+  localparam int SHORT_LINES_SENT = 6;
+  localparam int SHORT_BLANKING_SAMPLES = 80;
+  localparam int STOP_EDGES_MOST = 16;
+
+  // The write side clears one period after it takes the request. Release 1.5 releases the read side 85 to
+  // 94 ns after that, so a period of 120 ns leaves the clear late at any phase, with four cycles to spare.
+  localparam real SLOW_PIX_PERIOD = 120.0;
+
+  // valid_pairs_sent counts the pairs written since the last reset.
+  task automatic send_short_lines();
+    int lengths [SHORT_LINES_SENT];
+    int pairs = valid_pairs_sent;
+    expect_events(EVENTS_NONE);
+    foreach (lengths[i]) begin
+      lengths[i] = 4 + random_below(21);
+      pairs += (lengths[i] + 1) / 2;
+    end
+
+    // The FIFO pointers count pairs modulo 32. A count that came back to 0 would leave the stale pointers
+    // equal and hide the pairs behind them, so the last line then takes one pair more or less.
+    if (pairs % 32 == 0)
+      lengths[SHORT_LINES_SENT - 1] += (lengths[SHORT_LINES_SENT - 1] > 22) ? -2 : 2;
+    foreach (lengths[i]) begin
+      queue_junk_line(lengths[i]);
+      queue_even();
+      queue_idle(SHORT_BLANKING_SAMPLES);
+    end
+    start_at_ready();
+    wait_traffic_sent();
+  endtask
+
+  task automatic send_scene_after_reset();
+    expect_events(EVENTS_EXACT);
+    queue_case();
+
+    // The bound on queued events holds only at the full pixel rate.
+    if (pix_period != PIX_PERIOD)
+      regular_traffic = 1'b0;
+    start_at_ready();
+    check_all_events();
+    check_case_counters(0);
+  endtask
+
+  // The period changes with the clock stopped, so the grid starts again on the new one.
+  task automatic set_pix_period(real period);
+    pix_clock_enable = 1'b0;
+    #(pix_period);
+    pix_period = period;
+    pix_clock_enable = 1'b1;
+  endtask
+
+  // Pipeline reset with pix_clk stopped after the given rising edge from the fall of ready
+  // The request reaches the pixel side through a two-stage synchroniser, so a stop after edge 2 finds it
+  // taken and the write side not yet cleared. A stop after the reset has ended leaves it ended.
+  task automatic stop_in_pipeline_reset(input int edges, input bit high, output bit ended);
+    real load_time;
+    real fall_time;
+    real stop_edge;
+    real restart_time;
+    real recovery_limit = 24.0 * core_period + 6.0 * pix_period;
+    string level;
+    write_register(ADDR_CONTROL, control | PIPELINE_RESET);
+    load_time = ring_last_load;
+    last_reset_time = load_time;
+    wait_ready_fall(load_time, fall_time);
+    stop_edge = pix_grid + ($floor((fall_time - pix_grid) / pix_period) + real'(edges)) * pix_period;
+    wait_until(stop_edge + pix_period / 4.0);
+    if (high)
+      pix_hold_high = 1'b1;
+    else
+      pix_clock_enable = 1'b0;
+
+    // Status while stopped
+    #(3000.0);
+    ended = (ready === 1'b1);
+    check_register(ADDR_STATUS, ended ? STATUS_READY : STATUS_PIPELINE_RESET_BUSY);
+    ring_flush();
+    if ((ready === 1'b1) != ended)
+      fail("ready changed with pix_clk stopped");
+
+    // pix_clk again
+    restart_time = $realtime;
+    pix_hold_high = 1'b0;
+    pix_clock_enable = 1'b1;
+    while (ready !== 1'b1 && $realtime < restart_time + recovery_limit)
+      @(posedge core_clk);
+    if (ready !== 1'b1)
+      fail($sformatf("ready did not rise within %0.3f ns of pix_clk starting again", recovery_limit));
+    wait_ready();
+    valid_pairs_sent = 0;
+    level = high ? "high" : "low";
+    if (ended)
+      note($sformatf("pix_clk stopped %s after edge %0d, when the pipeline reset had ended", level, edges));
+    else
+      note($sformatf("pix_clk stopped %s after edge %0d, pipeline reset ended %0.3f ns after it started again, at most %0.3f ns",
+                     level, edges, ready_rise_time - restart_time, recovery_limit));
+  endtask
+
+  task automatic run_pipeline_reset_stop();
+    real fall_time;
+    real rise_time;
+    bit ended = 1'b0;
+    int stops = 0;
+
+    load_case("reset_after");
+    power_up();
+    overflow_allowed = 1'b0;
+    configure_case(1'b0);
+    wait_ready();
+    valid_pairs_sent = 0;
+
+    // Short lines and a plain pipeline reset
+    send_short_lines();
+    pipeline_reset(fall_time, rise_time);
+    note($sformatf("pipeline reset at pix_clk %0.1f ns: ready low %0.3f ns, at most %0.3f ns", pix_period,
+                   rise_time - fall_time, 24.0 * core_period + 6.0 * pix_period));
+    valid_pairs_sent = 0;
+    queue_check_lines(2);
+    start_at_ready();
+    wait_traffic_sent();
+    #(500.0);
+    check_lines_after_reset(2);
+
+    // A stop after every edge of the handshake, at either level
+    for (int edges = 1; edges <= STOP_EDGES_MOST && !ended; edges++) begin
+      send_short_lines();
+      stop_in_pipeline_reset(edges, edges % 2 == 0, ended);
+      stops++;
+      queue_check_lines(2);
+      start_at_ready();
+      wait_traffic_sent();
+      #(500.0);
+      check_lines_after_reset(2);
+    end
+    if (!ended)
+      fail($sformatf("pipeline reset still running at a stop %0d pix_clk edges after ready fell", STOP_EDGES_MOST));
+    note($sformatf("%0d stops in the pipeline reset, each followed by two lines", stops));
+
+    // Short lines, stop at the acknowledge, then the scene
+    // The scene comes last, because short lines after its full lines would decide some of its centre lines.
+    send_short_lines();
+    stop_in_pipeline_reset(2, 1'b1, ended);
+    if (ended)
+      fail("pipeline reset ended with pix_clk stopped after the second edge");
+    send_scene_after_reset();
+  endtask
+
+  task automatic run_pipeline_reset_slow();
+    real fall_time;
+    real rise_time;
+
+    load_case("reset_after");
+    set_pix_period(SLOW_PIX_PERIOD);
+    power_up();
+    overflow_allowed = 1'b0;
+    configure_case(1'b0);
+    wait_ready();
+    valid_pairs_sent = 0;
+
+    send_short_lines();
+    pipeline_reset(fall_time, rise_time);
+    note($sformatf("pipeline reset at pix_clk %0.1f ns: ready low %0.3f ns, at most %0.3f ns", pix_period,
+                   rise_time - fall_time, 24.0 * core_period + 6.0 * pix_period));
+    valid_pairs_sent = 0;
+    send_scene_after_reset();
+    set_pix_period(PIX_PERIOD);
+  endtask
+
   // A run may chain tests, as in +test=ready,ring_busy. Each one starts with its own chip reset.
   string tests [$];
 
@@ -2668,6 +2848,8 @@
         "test_mode": run_test_mode();
         "scale_enable": run_scale_enable();
         "saturating_counters": run_saturating_counters();
+        "pipeline_reset_stop": run_pipeline_reset_stop();
+        "pipeline_reset_slow": run_pipeline_reset_slow();
         default: fail({"unknown test ", test_name});
       endcase
 
