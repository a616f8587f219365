--- a/tb/mandrel_tb.sv
+++ b/tb/mandrel_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [14:0] ADDR_BIST_FAIL = 15'h000B;
   localparam logic [14:0] ADDR_EVENTS = 15'h000C;
   localparam logic [14:0] ADDR_CUT_LINES = 15'h000D;
+  localparam logic [14:0] ADDR_SCALE_ENABLE = 15'h000E;
   localparam logic [14:0] ADDR_TABLE = 15'h1000;
   localparam logic [15:0] CHIP_ID = 16'h4D46;
 
@@ -403,6 +404,7 @@
       ADDR_BIST_FAIL: return "BIST_FAIL";
       ADDR_EVENTS: return "EVENTS";
       ADDR_CUT_LINES: return "CUT_LINES";
+      ADDR_SCALE_ENABLE: return "SCALE_ENABLE";
       default: return (address >= ADDR_TABLE && address < ADDR_TABLE + 512) ?
                       $sformatf("TABLE[%0d]", address - ADDR_TABLE) : $sformatf("address %04h", address);
     endcase
@@ -2237,6 +2239,245 @@
     ring_flush();
   endtask
 
+  // scale_enable: the register, then masks written between the lines of a scene
+  // The case's scale_enable.hex holds the value before the traffic, the number of writes, the number of
+  // events in events_new.hex, and for each write the centre line during which it must complete, the
+  // value, and the column of line centre + 4 at whose launch the frame starts. events_new.hex lists the
+  // events of those lines when they are decided with the new value.
+  localparam logic [15:0] ALL_SCALES = 16'h000F;
+  localparam int MAX_SCALE_WRITES = 8;
+
+  int scale_write_count = 0;
+  logic [15:0] scale_start = ALL_SCALES;
+  int scale_write_line [0:MAX_SCALE_WRITES-1];
+  logic [15:0] scale_write_value [0:MAX_SCALE_WRITES-1];
+  int scale_write_column [0:MAX_SCALE_WRITES-1];
+  real scale_write_load [0:MAX_SCALE_WRITES-1];
+  logic [31:0] scale_new_events [$];
+  logic [14:0] scale_aliases [5] = '{15'h000F, 15'h001E, 15'h010E, 15'h200E, 15'h400E};
+
+  function automatic void read_words(string path, ref logic [31:0] words [$]);
+    int handle;
+    logic [31:0] word;
+    words.delete();
+    handle = $fopen(path, "r");
+    if (handle == 0)
+      return;
+    while ($fscanf(handle, "%h", word) == 1)
+      words.push_back(word);
+    $fclose(handle);
+  endfunction
+
+  task automatic load_scale_schedule();
+    string folder = {case_root, "/", case_name, "/"};
+    logic [31:0] words [$];
+    logic [31:0] new_words [$];
+    read_words({folder, "scale_enable.hex"}, words);
+    read_words({folder, "events_new.hex"}, new_words);
+    if (words.size() < 3 || int'(words[1]) > MAX_SCALE_WRITES || words.size() != 3 + 3 * int'(words[1])
+        || new_words.size() != ((words[2] == 0) ? 1 : int'(words[2]))) begin
+      fail($sformatf("case %s: scale_enable.hex (%0d words) and events_new.hex (%0d words) do not make a schedule",
+                     case_name, words.size(), new_words.size()));
+      finish_run();
+    end
+    scale_start = words[0][15:0];
+    scale_write_count = int'(words[1]);
+    scale_new_events.delete();
+    for (int i = 0; i < int'(words[2]); i++)
+      scale_new_events.push_back(new_words[i]);
+    for (int k = 0; k < scale_write_count; k++) begin
+      scale_write_line[k] = int'(words[3 + 3 * k]);
+      scale_write_value[k] = words[4 + 3 * k][15:0];
+      scale_write_column[k] = int'(words[5 + 3 * k]);
+      if (scale_write_line[k] < 4 || scale_write_line[k] + 5 >= case_line_count
+          || (k > 0 && scale_write_line[k] <= scale_write_line[k - 1]))
+        fail($sformatf("case %s: write %0d completes during line %0d, which the bench cannot place", case_name, k,
+                       scale_write_line[k]));
+    end
+  endtask
+
+  // SCALE_ENABLE that decides a centre line, and the value written while it is decided
+  function automatic logic [15:0] scale_mask_of(int centre, output int write_index);
+    logic [15:0] mask = scale_start;
+    write_index = -1;
+    for (int k = 0; k < scale_write_count; k++)
+      if (scale_write_line[k] < centre)
+        mask = scale_write_value[k];
+      else if (scale_write_line[k] == centre)
+        write_index = k;
+    return mask & ALL_SCALES;
+  endfunction
+
+  task automatic run_scale_enable();
+    real fall_time;
+    real rise_time;
+    logic [15:0] values [7] = '{16'h0000, 16'h0005, 16'hFFFA, 16'h0003, 16'h800C, 16'h7FF0, 16'h0009};
+    logic [15:0] value;
+    int lines_with_events = 0;
+    int masked_lines = 0;
+    load_case("scale_enable");
+    load_scale_schedule();
+    power_up();
+
+    // Reset value, then every bit both ways with the upper bits set
+    check_register(ADDR_SCALE_ENABLE, ALL_SCALES);
+    foreach (values[i]) begin
+      write_register(ADDR_SCALE_ENABLE, values[i]);
+      check_register(ADDR_SCALE_ENABLE, values[i] & ALL_SCALES);
+    end
+
+    // Unlisted addresses that match it in their low bits
+    foreach (scale_aliases[i]) begin
+      write_register(scale_aliases[i], 16'h0006);
+      check_register(scale_aliases[i], 16'h0000);
+    end
+    check_register(ADDR_SCALE_ENABLE, 16'h0009);
+    ring_flush();
+
+    // Pipeline reset keeps the value
+    configure_case(1'b0);
+    wait_ready();
+    pipeline_reset(fall_time, rise_time);
+    check_register(ADDR_SCALE_ENABLE, 16'h0009);
+    check_configuration();
+    ring_flush();
+
+    // Chip reset restores every scale
+    chip_reset();
+    check_register(ADDR_SCALE_ENABLE, ALL_SCALES);
+    ring_flush();
+
+    // Scene with the writes in traffic
+    value = scale_start;
+    write_configuration();
+    write_register(ADDR_SCALE_ENABLE, value);
+    check_register(ADDR_SCALE_ENABLE, value & ALL_SCALES);
+    check_configuration();
+    set_table_loaded();
+    expect_events(EVENTS_RECORD);
+    queue_case();
+    start_at_ready();
+    for (int k = 0; k < scale_write_count; k++) begin
+      int newest = scale_write_line[k] + 4;
+      wait_lines_started(newest + 1);
+      wait_until(line_start_time[newest] + real'(scale_write_column[k]) * PIX_PERIOD / 2.0);
+      value = scale_write_value[k];
+      write_register(ADDR_SCALE_ENABLE, value);
+      scale_write_load[k] = ring_last_load;
+      check_register(ADDR_SCALE_ENABLE, value & ALL_SCALES);
+    end
+    wait_traffic_sent();
+    #(20000.0);
+    check_case_counters(0, 1'b1);
+    check_register(ADDR_EVENTS, 16'(received_words.size()));
+    check_register(ADDR_EVENTS_LOST, 16'h0000);
+    check_register(ADDR_STATUS, STATUS_READY);
+    check_register(ADDR_SCALE_ENABLE, value & ALL_SCALES);
+    ring_flush();
+
+    // Each write completes while its own line is decided
+    // Line W copies the register by the time its column 0 scores are registered, which is before its
+    // decision reaches the encoder, and line W + 1 cannot copy it before line W + 5 starts.
+    for (int k = 0; k < scale_write_count; k++) begin
+      int newest = scale_write_line[k] + 4;
+      real earliest = line_start_time[newest] + launch_latest + real'(DECISION_CYCLES) * core_period;
+      real latest = line_start_time[newest + 1] - real'(COMMAND_CYCLES) * core_period;
+      note($sformatf("SCALE_ENABLE %04h loaded at %0.0f ns, line %0d decided from %0.0f ns, line %0d from %0.0f ns",
+                     scale_write_value[k], scale_write_load[k], scale_write_line[k], earliest,
+                     scale_write_line[k] + 1, line_start_time[newest + 1]));
+      if (scale_write_load[k] < earliest || scale_write_load[k] > latest)
+        fail($sformatf("bench: the write of SCALE_ENABLE %04h at %0.3f ns may not complete while line %0d is decided",
+                       scale_write_value[k], scale_write_load[k], scale_write_line[k]));
+    end
+
+    // Events line by line against the mask that decided each line
+    // A line during which a write completes must match the case's events with one of the two values,
+    // never a mix of them.
+    foreach (received_words[i])
+      if (i > 0 && received_words[i][31:10] <= received_words[i - 1][31:10])
+        fail($sformatf("events out of raster order: %s after %s", event_text(received_words[i]),
+                       event_text(received_words[i - 1])));
+    for (int centre = 4; centre + 4 < case_line_count; centre++) begin
+      int write_index;
+      logic [15:0] mask;
+      bit matched = 1'b1;
+      string taken = "";
+      logic [31:0] expected [$];
+      logic [31:0] alternative [$];
+      logic [31:0] got [$];
+      mask = scale_mask_of(centre, write_index);
+      for (int i = 0; i < case_event_count; i++)
+        if (int'(case_events[i][31:21]) == centre)
+          expected.push_back(case_events[i]);
+      foreach (scale_new_events[i])
+        if (int'(scale_new_events[i][31:21]) == centre)
+          alternative.push_back(scale_new_events[i]);
+      foreach (received_words[i])
+        if (int'(received_words[i][31:21]) == centre)
+          got.push_back(received_words[i]);
+      lines_with_events += (got.size() > 0);
+      if (write_index < 0) begin
+        if (!same_words(got, expected))
+          fail($sformatf("centre line %0d, SCALE_ENABLE %04h: %0d events, expected %0d, or they differ", centre,
+                         mask, got.size(), expected.size()));
+        if (mask != ALL_SCALES)
+          masked_lines++;
+      end else if (same_words(got, expected)) begin
+        taken = $sformatf(", kept while %04h was written", scale_write_value[write_index]);
+      end else if (same_words(got, alternative)) begin
+        mask = scale_write_value[write_index] & ALL_SCALES;
+        taken = ", written during the line";
+      end else begin
+        matched = 1'b0;
+        fail($sformatf("centre line %0d, SCALE_ENABLE %04h written during it: %0d events, which match neither the %0d events with %04h nor the %0d with %04h",
+                       centre, scale_write_value[write_index], got.size(), expected.size(), mask, alternative.size(),
+                       scale_write_value[write_index] & ALL_SCALES));
+      end
+      foreach (got[i])
+        if (matched && !mask[got[i][9:8]])
+          fail($sformatf("centre line %0d, SCALE_ENABLE %04h: event %s at a disabled scale", centre, mask,
+                         event_text(got[i])));
+      note($sformatf("centre line %0d: SCALE_ENABLE %04h%s, %0d events, %0d expected", centre, mask, taken,
+                     got.size(), expected.size()));
+    end
+    foreach (received_words[i])
+      if (int'(received_words[i][31:21]) < 4 || int'(received_words[i][31:21]) + 4 >= case_line_count)
+        fail($sformatf("event %s on a line that is never decided", event_text(received_words[i])));
+    if (masked_lines == 0 || lines_with_events == 0)
+      fail("bench: the scale_enable case decides no line with a scale disabled");
+
+    // No scale enabled, no floor and no CFAR margin
+    // Every score[c] is then 0 and never passes, so a disabled scale that left even 1 behind would
+    // make an event on every decided line.
+    value = 16'h0000;
+    score_floor = 16'h0000;
+    cfar_scale = 16'h0000;
+    write_register(ADDR_SCALE_ENABLE, value);
+    write_register(ADDR_SCORE_FLOOR, score_floor);
+    write_register(ADDR_CFAR_SCALE, cfar_scale);
+    ring_flush();
+    pipeline_reset(fall_time, rise_time);
+    check_register(ADDR_SCALE_ENABLE, value);
+    expect_events(EVENTS_NONE);
+    lines_started = 0;
+    lines_finished = 0;
+    for (int line = 0; line < 13; line++) begin
+      if (line > 0) begin
+        queue_even();
+        queue_idle(BLANKING_SAMPLES);
+      end
+      queue_line(line);
+    end
+    queue_even();
+    start_at_ready();
+    wait_traffic_sent();
+    #(20000.0);
+    check_register(ADDR_LINES, 16'd13);
+    check_register(ADDR_EVENTS, 16'h0000);
+    check_configuration();
+    ring_flush();
+  endtask
+
   // A run may chain tests, as in +test=ready,ring_busy. Each one starts with its own chip reset.
   string tests [$];
 
@@ -2308,6 +2549,7 @@
         "ready": run_ready();
         "ring_busy": run_ring_busy();
         "test_mode": run_test_mode();
+        "scale_enable": run_scale_enable();
         default: fail({"unknown test ", test_name});
       endcase
 
