--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -135,6 +135,7 @@
 
   // run options
   string test_name = "workload";
+  string next_name = "";
   int seed = 1;
   real period_ns = 0.8889;
   real hclk_offset_ns = 1.001;
@@ -1833,6 +1834,121 @@
     end
   endtask
 
+  // The core reset cuts the first stream ahead of its first mid-stream write,
+  // while branch 0 skips clipped samples and branch 3 holds CLIP_SKIP from a
+  // write of its own. In the replay branch 3 keeps BCTRL at its reset value,
+  // so its clipped samples must move the update schedule as in release 1.1.
+  task automatic test_clip();
+    logic [31:0] data;
+    bit error;
+    int waits;
+    int errors;
+    int first_write;
+    int reset_period;
+    strobe = 1;
+    load_vectors("clip");
+
+    // BCTRL fields
+    for (int branch = 0; branch < 4; branch++) begin
+      write_register(branch_address(branch, OFFSET_BCTRL), 32'hFFFF_FFFE);
+      expect_register(branch_address(branch, OFFSET_BCTRL), 32'h0000_0F02, "BCTRL with CLIP_SKIP set");
+      write_register(branch_address(branch, OFFSET_BCTRL), 32'h5A5A_A4FD);
+      expect_register(branch_address(branch, OFFSET_BCTRL), 32'h0000_0401, "BCTRL with CLIP_SKIP clear");
+      write_register(branch_address(branch, OFFSET_BCTRL), 32'h0000_0400);
+    end
+
+    // first mid-stream write of the case
+    first_write = vector_length;
+    for (int index = 0; index < op_count; index++) begin
+      if (control[index][47:44] == 4'd1 && control[index][63:48] < 16'hFFFE && int'(control[index][63:48]) < first_write) begin
+        first_write = int'(control[index][63:48]);
+      end
+    end
+    if (first_write < 64) begin
+      fail($sformatf("clip vectors write at period %0d, too early for the core reset", first_write));
+      return;
+    end
+
+    // core reset alone while streaming
+    run_setup();
+    write_register(branch_address(3, OFFSET_BCTRL), 32'hA5A5_54F6);
+    expect_register(branch_address(3, OFFSET_BCTRL), 32'h0000_0402, "BCTRL of branch 3 before the core reset");
+    start_stream();
+    reset_period = first_write / 2 + random_below(first_write / 2 - 16);
+    wait_stream_period(reset_period);
+    core_reset_pulse(2.0 * period_ns);
+    bus_align();
+    errors = 0;
+    do begin
+      bus_access(0, branch_address(3, OFFSET_BCTRL), 32'h0, data, error, waits);
+      errors += error;
+    end while (error && errors < 40);
+    if (error) begin
+      fail("BCTRL reads still end with ERROR long after the core reset");
+    end else if (data !== 32'h400) begin
+      fail($sformatf("first read after the core reset gives BCTRL %08h, expected 00000400", data));
+    end
+    $display("clip: core reset at period %0d, %0d reads ended with ERROR before the first OKAY", reset_period, errors);
+    for (int branch = 0; branch < 4; branch++) begin
+      expect_register(branch_address(branch, OFFSET_BCTRL), 32'h400, "BCTRL after a core reset in mid-stream");
+    end
+
+    // replay from the reset values
+    run_setup();
+    start_stream();
+    run_stream_ops();
+    finish_stream();
+    run_after_ops();
+  endtask
+
+  // both resets, then the state that power_on leaves, in the next test's mode
+  task automatic restart_for_next();
+    core_reset_busy = 1;
+    core_reset_assert();
+    bus_idle();
+    bus_in_data_phase = 0;
+    hresetn = 1'b0;
+    strobe = 0;
+    random_traffic = 0;
+    monitor_on = 0;
+
+    // The core reset is held for 16 scan_clk cycles before test_mode may fall,
+    // so that it clears rx_out_valid on the clock it was asserted with.
+    repeat (16) @(posedge scan_clk);
+    bus_align();
+    test_mode = next_name == "capture";
+    scan_en = 1'b0;
+    for (int branch = 0; branch < 4; branch++) begin
+      drive_inputs(branch, 128'h0);
+    end
+    repeat (8) bus_align();
+    hresetn = 1'b1;
+    core_reset_release();
+    core_reset_busy = 0;
+    garbage = 0;
+    bus_align();
+    wait_core_ready();
+    monitor_on = !test_mode;
+    quiet_until = core_cycle + 8;
+    check_identity();
+  endtask
+
+  function automatic real watchdog_limit(input string name);
+    case (name)
+      "workload": return 24000.0;
+      "taps": return 40000.0;
+      "reset_cross": return 100000.0;
+      "reset_both": return 40000.0;
+      "clip": return 40000.0;
+      default: return 16000.0;
+    endcase
+  endfunction
+
+  function automatic bit known_test(input string name);
+    return name inside {"workload", "gaps", "saturation", "delay", "rounding", "taps", "sync", "reset_core",
+                        "reset_ahb", "reset_both", "reset_cross", "capture", "clip"};
+  endfunction
+
   // main
 
   initial begin
@@ -1841,6 +1957,9 @@
     if ($value$plusargs("test=%s", test_name) == 0) begin
       test_name = "workload";
     end
+    if ($value$plusargs("next=%s", next_name) == 0) begin
+      next_name = "";
+    end
     if ($value$plusargs("seed=%d", seed) == 0) begin
       seed = 1;
     end
@@ -1859,13 +1978,10 @@
       random_state = 32'h1;
     end
     hclk_offset_ns = real'(1001 + 2 * random_below(1400)) / 1000.0;
-    case (test_name)
-      "workload": watchdog_ns = 24000.0;
-      "taps": watchdog_ns = 40000.0;
-      "reset_cross": watchdog_ns = 100000.0;
-      "reset_both": watchdog_ns = 40000.0;
-      default: watchdog_ns = 16000.0;
-    endcase
+    watchdog_ns = watchdog_limit(test_name);
+    if (next_name != "") begin
+      watchdog_ns += watchdog_limit(next_name);
+    end
     $display("test %s, seed %0d, clk_core %0.4f ns, hclk offset %0.3f ns", test_name, seed, period_ns, hclk_offset_ns);
     for (int branch = 0; branch < 4; branch++) begin
       figure_valid[branch] = 0;
@@ -1879,13 +1995,26 @@
 
     #0.03;
     power_on();
-    if (!(test_name inside {"workload", "gaps", "saturation", "delay", "rounding", "taps", "sync", "reset_core",
-                            "reset_ahb", "reset_both", "reset_cross", "capture"})) begin
+    if (!known_test(test_name)) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1;
+    end else if (next_name != "" && !known_test(next_name)) begin
+      fail($sformatf("unknown test %s", next_name));
+      next_name = "";
     end
     test_started = 1;
     wait (test_done);
+
+    // the second test starts only after the first has passed
+    if (next_name != "" && failures == 0) begin
+      $display("test %s passed, %0d outputs compared; both resets, then test %s", test_name, compared, next_name);
+      test_started = 0;
+      restart_for_next();
+      test_name = next_name;
+      test_done = 0;
+      test_started = 1;
+      wait (test_done);
+    end
     if (test_mode === 1'b1) begin
       repeat (8) @(posedge scan_clk);
     end else begin
@@ -1912,77 +2041,95 @@
 
   // each test in a process of its own keeps the generated code in pieces of a sensible size
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "workload") begin
       test_workload();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name inside {"gaps", "saturation", "delay", "rounding"}) begin
       strobe = 1;
       run_vectors(test_name);
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "taps") begin
       test_taps();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "sync") begin
       test_sync();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "reset_core") begin
       test_reset_core();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "reset_ahb") begin
       test_reset_ahb();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "reset_both") begin
       test_reset_both();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "reset_cross") begin
       test_reset_cross();
       test_done = 1;
     end
+    wait (!test_started);
   end
 
-  initial begin
+  always begin
     wait (test_started);
     if (test_name == "capture") begin
       test_capture();
       test_done = 1;
     end
+    wait (!test_started);
+  end
+
+  always begin
+    wait (test_started);
+    if (test_name == "clip") begin
+      test_clip();
+      test_done = 1;
+    end
+    wait (!test_started);
   end
 
 endmodule
