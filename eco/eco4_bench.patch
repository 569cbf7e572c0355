--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=workload",
       "+test=cfo_minus100,bad_run",
       "+test=cfo_plus100,core_reset_sweep,core_reset_command,core_reset_ready",
-      "+test=phases,tracking_start,single_chip",
+      "+test=phases,tracking_start,single_chip,slow_clock",
       "+test=drift,bad_slot_end,bad_abort",
       "+test=late_preamble,bad_core_reset,bad_fabric_reset,scan_capture",
       "+test=noise_only,command_snapshot,bad_then_good,bad_release",
--- a/tb/bbrx_tb_tracking_runs.svh
+++ b/tb/bbrx_tb_tracking_runs.svh
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------
 
   function automatic string tracking_case_of(input string run);
-    return (run == "tracking" || run == "tracking_start" || run == "single_chip") ? run : "";
+    return (run == "tracking" || run == "tracking_start" || run == "single_chip" || run == "slow_clock") ? run : "";
   endfunction
 
   always @(posedge run_go) begin
@@ -27,6 +27,13 @@
     end
   end
 
+  always @(posedge run_go) begin
+    if (test_name == "slow_clock") begin
+      run_slow_clock();
+      run_done = 1'b1;
+    end
+  end
+
   // ----------------------------------------------------------------
   // Repeated slot timing
   // ----------------------------------------------------------------
@@ -331,3 +338,42 @@
       receive_slot(slot, slot_delay(slot), 1, $sformatf("single chip slot %0d", slot));
     end
   endtask
+
+  // ----------------------------------------------------------------
+  // Slow transmitter clock
+  // ----------------------------------------------------------------
+
+  // Clean rectangular chips from a transmitter clock 50 ppm slow. Each
+  // burst starts just ahead of a converter sample, and window 1 peaks on
+  // that sample's even phase. At 32 correlators every chip edge passes the
+  // sample between window 1 and the tracking start, so tracking starts
+  // with that phase in the chip before the found chip. The last five
+  // slots start 12 symbols into their preamble, so tracking has about
+  // eight preamble symbols left. Registers keep their reset values apart
+  // from SLOT_DELAY, and the bench places chip 0 at the case's word.
+  task automatic run_slow_clock();
+    int    failed;
+    string what;
+
+    // Room for every slot's own limit, so that a lost frame fails its
+    // checks and never the watchdog
+    watchdog_ns = $realtime + 100000.0;
+    for (int slot = slot_base; slot < slot_base + slot_count; slot++) begin
+      watchdog_ns += slot_limit(slot_frame(slot)) + 100000.0;
+    end
+
+    stream_literal = 1'b0;
+    for (int slot = slot_base; slot < slot_base + slot_count; slot++) begin
+      what   = $sformatf("slow clock slot %0d", slot);
+      failed = checks_failed;
+      receive_slot(slot, slot_delay(slot), 1, what);
+      check(peak_phase == slot_int(slot, "expect_phase", -1),
+            $sformatf("%s: found phase %0d, case gives %0d", what, peak_phase, slot_int(slot, "expect_phase", -1)));
+
+      // A lost frame leaves the bench's sequence count one ahead, so the
+      // next slot reads it afresh
+      if (checks_failed != failed) begin
+        sequence_known = 1'b0;
+      end
+    end
+  endtask
