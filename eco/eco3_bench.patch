--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -194,6 +194,27 @@
   int sync_long_periods [SYNC_LIMIT];
   bit sync_measuring = 0;
 
+  // close sync sequences. bit k of a pattern is the level of sync at core edge M + k,
+  // where M is the clk_div4 edge that ends the marked cycle in which the pattern starts.
+  bit pattern_request = 0;
+  bit pattern_on = 0;
+  logic [63:0] pattern_bits;
+  int pattern_length = 0;
+  int pattern_start = 0;
+  bit close_measuring = 0;
+  int close_last_rise = 0;
+  int close_edges = 0;
+  int close_extra = 0;
+  int close_count = 0;
+  int close_extra_max = 0;
+
+  // recording of a stream's own outputs as the expected values of its replay
+  bit recording = 0;
+
+  // tester clocks in test mode
+  bit core_clock_on = 1;
+  bit hclk_from_scan = 0;
+
   // throughput window
   int figure_first = FOREVER_CYCLE;
   int figure_last = FOREVER_CYCLE;
@@ -265,8 +286,10 @@
     core_period_actual = real'(high_ps + low_ps) / 1000.0;
     forever begin
       #(high_ps * 1ps);
-      clk_core = 1'b1;
-      core_rise_time = $realtime;
+      if (core_clock_on) begin
+        clk_core = 1'b1;
+        core_rise_time = $realtime;
+      end
       #(low_ps * 1ps);
       clk_core = 1'b0;
     end
@@ -277,8 +300,13 @@
     #0.01;
     #(hclk_offset_ns);
     forever begin
-      #2.0;
-      hclk = ~hclk;
+      if (hclk_from_scan) begin
+        @(scan_clk);
+        hclk = scan_clk;
+      end else begin
+        #2.0;
+        hclk = ~hclk;
+      end
     end
   end
 
@@ -375,7 +403,10 @@
     if (slot_kind[slot] == KIND_STIM) begin
       for (int branch = 0; branch < 4; branch++) begin
         word = stim[period * 4 + branch];
-        if (word[80]) begin
+        if (recording) begin
+          stim[period * 4 + branch][80] = 1'b1;
+          stim[period * 4 + branch][47:15] = {rx_out[branch], rx_out_valid[branch]};
+        end else if (word[80]) begin
           compared++;
           if (rx_out_valid[branch] !== word[15] || rx_out[branch] !== word[47:16]) begin
             fail($sformatf("%s period %0d branch %0d: rx_out expected %08h valid %0b, seen %08h valid %0b",
@@ -414,7 +445,13 @@
       return;
     end
     in_sync_window = sync_measuring && core_cycle <= sync_rise_cycle + 24;
-    if (in_sync_window) begin
+    if (close_measuring) begin
+      if (spacing < 4) begin
+        fail($sformatf("sample_phase period of %0d core cycles in close sync sequence %0d", spacing, close_count));
+      end else begin
+        close_extra += spacing - 4;
+      end
+    end else if (in_sync_window) begin
       if (spacing < 4 || spacing > 7) begin
         fail($sformatf("sample_phase period of %0d core cycles after sync %0d", spacing, sync_count));
       end else if (spacing != 4) begin
@@ -432,6 +469,23 @@
       sync_measuring = 0;
       sync_count++;
     end
+
+    // after a close sequence the edges follow its last rising edge, as after a single sync
+    if (close_measuring && core_cycle >= close_last_rise + 24) begin
+      if ((core_cycle - close_last_rise) % 4 != 3) begin
+        fail($sformatf("after close sync sequence %0d the clk_div4 edges sit at its last rise + %0d mod 4, + 3 expected",
+                       close_count, (core_cycle - close_last_rise) % 4));
+      end
+      if (close_extra > 3 * close_edges) begin
+        fail($sformatf("close sync sequence %0d of %0d edges lengthened its periods by %0d core cycles in all",
+                       close_count, close_edges, close_extra));
+      end
+      if (close_extra > close_extra_max) begin
+        close_extra_max = close_extra;
+      end
+      close_measuring = 0;
+      close_count++;
+    end
   endtask
 
   task automatic core_tick();
@@ -479,6 +533,14 @@
         sync_rise_cycle = core_cycle + 1 + sync_request_offset;
         sync_fall_cycle = sync_rise_cycle + sync_request_width;
       end
+      if (pattern_request) begin
+        pattern_request = 0;
+        pattern_on = 1;
+        pattern_start = core_cycle;
+        close_last_rise += core_cycle;
+        close_extra = 0;
+        close_measuring = 1;
+      end
     end else if (last_marked) begin
       // in strobe mode the ports carry the inverse of the sample except in the cycle before
       // the edge, so an input taken at any other edge than the one marked is caught
@@ -500,6 +562,14 @@
     if (core_cycle == sync_fall_cycle) begin
       sync = 1'b0;
     end
+    if (pattern_on) begin
+      if (core_cycle < pattern_start + pattern_length) begin
+        sync = pattern_bits[core_cycle - pattern_start];
+      end else begin
+        sync = 1'b0;
+        pattern_on = 0;
+      end
+    end
   endtask
 
   initial begin
@@ -535,6 +605,24 @@
     bus_align();
   endtask
 
+  // sync at the core edges that a pattern gives, from the next clk_div4 edge on
+  task automatic request_close_sync(input logic [63:0] bits, input int length);
+    close_edges = 0;
+    close_last_rise = 0;
+    for (int index = 0; index < length; index++) begin
+      if (bits[index] && (index == 0 || !bits[index - 1])) begin
+        close_edges++;
+        close_last_rise = index;
+      end
+    end
+    pattern_bits = bits;
+    pattern_length = length;
+    pattern_request = 1;
+    while (pattern_request || pattern_on || close_measuring) begin
+      @(posedge clk_core);
+    end
+  endtask
+
   // core reset
 
   task automatic core_reset_assert();
@@ -943,7 +1031,7 @@
     rst_core_n = 1'b0;
     hresetn = 1'b0;
     sync = 1'b0;
-    test_mode = test_name == "capture";
+    test_mode = test_name inside {"capture", "capture_stream"};
     scan_en = 1'b0;
     scan_in = 20'h0;
     for (int branch = 0; branch < 4; branch++) begin
@@ -1901,6 +1989,225 @@
     run_after_ops();
   endtask
 
+  // random samples on every branch, every valid high
+  task automatic random_stream(input int length);
+    logic [127:0] word;
+    vector_name = "random";
+    vector_length = length;
+    op_count = 0;
+    for (int period = 0; period < length; period++) begin
+      for (int branch = 0; branch < 4; branch++) begin
+        word = {random_word(), random_word(), random_word(), random_word()};
+        word[83:80] = 4'b1110;
+        word[47:0] = '0;
+        stim[period * 4 + branch] = word;
+      end
+    end
+  endtask
+
+  function automatic string pattern_text(input logic [63:0] bits, input int length);
+    string text;
+    text = "";
+    for (int index = 0; index < length; index++) begin
+      text = {text, bits[index] ? "1" : "0"};
+    end
+    return text;
+  endfunction
+
+  // a burst of sync edges from a random phase, each high for 1 to 3 core cycles
+  // and low for 1 to 4 after it
+  task automatic random_close_pattern(output logic [63:0] bits, output int length);
+    int position;
+    int edges;
+    bits = '0;
+    position = 1 + random_below(4);
+    edges = 1 + random_below(4);
+    for (int edge_number = 0; edge_number < edges; edge_number++) begin
+      int width;
+      width = 1 + random_below(3);
+      for (int index = 0; index < width; index++) begin
+        bits[position + index] = 1'b1;
+      end
+      position += width + 1 + random_below(4);
+    end
+    length = position;
+  endtask
+
+  // The stream runs once without sync and records its own outputs, then again
+  // with close sync sequences, and every output of the replay must match.
+  task automatic test_sync_close();
+    localparam int LENGTH = 1100;
+    localparam int RANDOM_SEQUENCES = 40;
+    // pairs of edges two and three core cycles apart, pulses of two cycles, bursts of
+    // three and four edges and edges four apart, from each phase, then single edges
+    logic [63:0] patterns [] = '{
+      64'b1010, 64'b10100, 64'b101000, 64'b1010000,
+      64'b10010, 64'b100100, 64'b1001000, 64'b10010000,
+      64'b10110, 64'b101100, 64'b1011000, 64'b10110000,
+      64'b101010, 64'b1010100, 64'b10101000, 64'b101010000,
+      64'b10101010, 64'b101010100, 64'b1010101000, 64'b10101010000,
+      64'b100010, 64'b1000100, 64'b110110, 64'b11011000,
+      64'b10, 64'b100, 64'b1000, 64'b10000
+    };
+    logic [31:0] tap;
+    logic [63:0] bits;
+    int length;
+    int estimated;
+    int sequences;
+    int first_period;
+    strobe = 1;
+    random_stream(LENGTH);
+
+    // random taps up to 2^25, adaptation off and both delays 0
+    for (int branch = 0; branch < 4; branch++) begin
+      for (int index = 0; index < 2 * tap_count; index++) begin
+        tap = 32'(random_below(1 << 26)) - 32'(1 << 25);
+        write_register(branch_address(branch, tap_offset(index / 2, index % 2 == 1)), tap & 32'h0FFF_FFFF);
+      end
+    end
+
+    // a single sync sets the phase, and its edges must follow it by three core cycles
+    request_sync(random_below(4), 1);
+    if (sync_relation[sync_count - 1] != 3) begin
+      fail($sformatf("after a single sync the clk_div4 edges sit at rise + %0d mod 4, + 3 expected",
+                     sync_relation[sync_count - 1]));
+    end
+    wait_periods(16);
+
+    // reference run
+    recording = 1;
+    start_stream();
+    finish_stream();
+    recording = 0;
+    estimated = 0;
+    for (int index = 0; index < LENGTH * 4; index++) begin
+      estimated += int'(stim[index][47:16] !== stim[index][79:48]);
+    end
+    $display("sync_close: %0d of %0d reference outputs differ from their receive sample", estimated, LENGTH * 4);
+    if (estimated < LENGTH * 2) begin
+      fail($sformatf("only %0d of %0d reference outputs carry an estimate", estimated, LENGTH * 4));
+    end
+
+    // replay with close sync sequences, the listed ones first
+    start_stream();
+    wait_periods(12);
+    sequences = 0;
+    while (sequences < patterns.size() + RANDOM_SEQUENCES) begin
+      if (sequences < patterns.size()) begin
+        bits = patterns[sequences];
+        length = $clog2(bits + 1) + 1;
+      end else begin
+        random_close_pattern(bits, length);
+      end
+      if (stream_next + 24 > LENGTH) begin
+        fail($sformatf("the stream ended after %0d close sync sequences", sequences));
+        break;
+      end
+      first_period = stream_next;
+      request_close_sync(bits, length);
+      $display("close sync %0d, periods %0d to %0d: sync %s at core edges M to M + %0d, lengthened by %0d core cycles",
+               sequences, first_period, stream_next - 1, pattern_text(bits, length), length - 1, close_extra);
+      sequences++;
+      wait_periods(random_below(4));
+    end
+    finish_stream();
+    $display("sync_close: %0d sequences, at most %0d core cycles added by one", close_count, close_extra_max);
+  endtask
+
+  // Test mode as on the tester, with clk_core stopped, scan_clk on hclk too and
+  // a new receive sample at every scan_clk edge. The taps are at their reset
+  // value, so each sample that sample_phase marks comes out three marks later.
+  task automatic test_capture_stream();
+    localparam int CHECKED_MARKS = 120;
+    localparam int FIRST_CHECKED = 8;
+    localparam int CYCLE_LIMIT = 4 * (CHECKED_MARKS + FIRST_CHECKED) + 64;
+    logic [3:0][31:0] taken [4];
+    logic [3:0] taken_valid [4];
+    logic [3:0][31:0] pending;
+    logic [3:0] pending_valid;
+    logic [3:0][32:0] output_now;
+    logic [3:0][32:0] output_before;
+    logic [127:0] word;
+    bit marked;
+    bit released;
+    int marks;
+    int last_mark;
+    int checked;
+    core_clock_on = 0;
+    hclk_from_scan = 1;
+    released = 0;
+    marked = 0;
+    marks = 0;
+    last_mark = 0;
+    checked = 0;
+    output_before = '0;
+    for (int cycle = 0; checked < CHECKED_MARKS && cycle < CYCLE_LIMIT; cycle++) begin
+      @(posedge scan_clk);
+      #(SCAN_DRIVE);
+
+      // core reset for four scan_clk cycles, then one hresetn cycle
+      if (cycle == 4) begin
+        core_reset_busy = 1;
+        core_reset_assert();
+      end
+      if (cycle == 8) begin
+        core_reset_release();
+        core_reset_busy = 0;
+        released = 1;
+      end
+      if (cycle == 10) begin
+        hresetn = 1'b0;
+      end
+      if (cycle == 11) begin
+        hresetn = 1'b1;
+      end
+
+      // outputs of the edge just passed
+      for (int branch = 0; branch < 4; branch++) begin
+        output_now[branch] = {rx_out_valid[branch], rx_out[branch]};
+      end
+      if (marked && released) begin
+        if (marks > 0 && cycle - last_mark != 4) begin
+          fail($sformatf("test mode: sample_phase marks scan_clk edges %0d apart", cycle - last_mark));
+        end
+        last_mark = cycle;
+        taken[marks % 4] = pending;
+        taken_valid[marks % 4] = pending_valid;
+        if (marks >= FIRST_CHECKED) begin
+          for (int branch = 0; branch < 4; branch++) begin
+            compared++;
+            if (rx_out[branch] !== taken[(marks - 3) % 4][branch]
+                || rx_out_valid[branch] !== taken_valid[(marks - 3) % 4][branch]) begin
+              fail($sformatf("test mode, branch %0d, mark %0d: rx_out %08h valid %0b, rx_in three marks before %08h valid %0b",
+                             branch, marks, rx_out[branch], rx_out_valid[branch],
+                             taken[(marks - 3) % 4][branch], taken_valid[(marks - 3) % 4][branch]));
+            end
+          end
+          checked++;
+        end
+        marks++;
+      end else if (marks > FIRST_CHECKED && output_now !== output_before) begin
+        fail("test mode: rx_out changed at a scan_clk edge that sample_phase did not mark");
+      end
+      output_before = output_now;
+
+      // new inputs, taken at the next edge if sample_phase marks it
+      marked = sample_phase === 1'b1;
+      for (int branch = 0; branch < 4; branch++) begin
+        word = {random_word(), random_word(), random_word(), random_word()};
+        word[81] = random_below(10) < 7;
+        drive_inputs(branch, word);
+        pending[branch] = rx_in[branch];
+        pending_valid[branch] = rx_in_valid[branch];
+      end
+    end
+    $display("capture_stream: %0d marks after the core reset, %0d checked", marks, checked);
+    if (checked < CHECKED_MARKS) begin
+      fail($sformatf("test mode: %0d marked edges checked in %0d scan_clk cycles, %0d expected",
+                     checked, CYCLE_LIMIT, CHECKED_MARKS));
+    end
+  endtask
+
   // both resets, then the state that power_on leaves, in the next test's mode
   task automatic restart_for_next();
     core_reset_busy = 1;
@@ -1911,12 +2218,14 @@
     strobe = 0;
     random_traffic = 0;
     monitor_on = 0;
+    core_clock_on = 1;
+    hclk_from_scan = 0;
 
     // The core reset is held for 16 scan_clk cycles before test_mode may fall,
     // so that it clears rx_out_valid on the clock it was asserted with.
     repeat (16) @(posedge scan_clk);
     bus_align();
-    test_mode = next_name == "capture";
+    test_mode = next_name inside {"capture", "capture_stream"};
     scan_en = 1'b0;
     for (int branch = 0; branch < 4; branch++) begin
       drive_inputs(branch, 128'h0);
@@ -1940,13 +2249,15 @@
       "reset_cross": return 100000.0;
       "reset_both": return 40000.0;
       "clip": return 40000.0;
+      "sync_close": return 40000.0;
       default: return 16000.0;
     endcase
   endfunction
 
   function automatic bit known_test(input string name);
     return name inside {"workload", "gaps", "saturation", "delay", "rounding", "taps", "sync", "reset_core",
-                        "reset_ahb", "reset_both", "reset_cross", "capture", "clip"};
+                        "reset_ahb", "reset_both", "reset_cross", "capture", "clip", "sync_close",
+                        "capture_stream"};
   endfunction
 
   // main
@@ -2130,6 +2441,24 @@
       test_done = 1;
     end
     wait (!test_started);
+  end
+
+  always begin
+    wait (test_started);
+    if (test_name == "sync_close") begin
+      test_sync_close();
+      test_done = 1;
+    end
+    wait (!test_started);
+  end
+
+  always begin
+    wait (test_started);
+    if (test_name == "capture_stream") begin
+      test_capture_stream();
+      test_done = 1;
+    end
+    wait (!test_started);
   end
 
 endmodule
