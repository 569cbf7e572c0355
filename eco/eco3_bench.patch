--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=workload",
       "+test=cfo_minus100,bad_run",
       "+test=cfo_plus100,core_reset_sweep,core_reset_command,core_reset_ready",
-      "+test=phases",
+      "+test=phases,tracking_start,single_chip",
       "+test=drift,bad_slot_end,bad_abort",
       "+test=late_preamble,bad_core_reset,bad_fabric_reset,scan_capture",
       "+test=noise_only,command_snapshot,bad_then_good,bad_release",
--- a/tb/bbrx_tb_tracking_check.sv
+++ b/tb/bbrx_tb_tracking_check.sv
@@ -0,0 +1,157 @@
+// ----------------------------------------------------------------
+// bbrx_tb_tracking_check.sv  -  chip words at each tracking start
+// ----------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module bbrx_tb_tracking_check (
+  input logic        core_clock,
+  input logic        reset_n,
+  input logic        chip_valid,
+  input logic [63:0] chip_word,
+  input logic [4:0]  chip_index,
+  input logic        start,
+  input logic        stop,
+  input logic [4:0]  start_offset,
+  input logic [2:0]  start_phase,
+  input logic [63:0] current_word,
+  input logic [15:0] previous_phases,
+  input logic [2:0]  prompt_phase,
+  input logic [7:0]  early_sample
+);
+
+  localparam int REPORTED = 20;
+
+  typedef enum int {
+    IDLE,
+    FIND,
+    STEP
+  } watch_t;
+
+  watch_t      watch       = IDLE;
+  logic [63:0] last_chip   = '0;
+  logic [63:0] found_chip  = '0;
+  logic [63:0] before_chip = '0;
+  logic [15:0] held        = '0;
+  logic [4:0]  offset      = '0;
+  logic [2:0]  phase       = '0;
+  int          chips_after = 0;
+  bit          first_after = 1'b0;
+  real         start_ns    = 0.0;
+
+  int starts     = 0;
+  int checked    = 0;
+  int first      = 0;
+  int first_low  [2] = '{0, 0};
+  int held_zero  = 0;
+  int abandoned  = 0;
+  int violations = 0;
+  string where;
+
+  initial where = $sformatf("%m");
+
+  function automatic void violation(input string text);
+    violations++;
+    if (violations <= REPORTED) begin
+      $display("TRACKING CHECK FAIL early sample in %s: %s", where, text);
+    end
+  endfunction
+
+  function automatic logic [7:0] expected_early(input logic [2:0] p);
+    return (p < 3'd2) ? before_chip[8 * (6 + int'(p)) +: 8] : found_chip[8 * (int'(p) - 2) +: 8];
+  endfunction
+
+  // Sampled on the ungated core clock, so that chips that pass while the
+  // tracking clock is stopped are seen too
+  always @(posedge core_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      watch     = IDLE;
+      last_chip = '0;
+    end else begin
+
+      // Found chip after a start, then the step that despreads it
+      if (watch == FIND && chip_valid && !start && !stop) begin
+        chips_after++;
+        if (chip_index == offset) begin
+          found_chip  = chip_word;
+          before_chip = last_chip;
+          first_after = (chips_after == 1);
+          watch       = STEP;
+        end
+      end else if (watch == STEP && chip_valid && !start && !stop) begin
+        checked++;
+        if (first_after) begin
+          first++;
+          if (phase < 3'd2) begin
+            first_low[phase]++;
+            if (held == 16'h0) begin
+              held_zero++;
+            end
+            $display("TRACKING CHECK NOTE start at %0.3f ns: offset %0d phase %0d, found chip first after the start, chip before 0x%016h, held previous phases 0x%04h",
+                     start_ns, offset, phase, before_chip, held);
+          end
+        end
+        if (current_word !== found_chip || previous_phases !== before_chip[63:48] || early_sample !== expected_early(phase) ||
+            prompt_phase !== phase) begin
+          violation($sformatf("start at %0.3f ns, offset %0d phase %0d, %0d chips after the start: early 0x%02h, expected 0x%02h; current word 0x%016h, expected 0x%016h; previous phases 0x%04h, expected 0x%04h; prompt phase %0d, expected %0d",
+                              start_ns, offset, phase, chips_after, early_sample, expected_early(phase), current_word, found_chip,
+                              previous_phases, before_chip[63:48], prompt_phase, phase));
+        end
+        watch = IDLE;
+      end
+
+      if (stop && watch != IDLE) begin
+        abandoned++;
+        watch = IDLE;
+      end
+
+      // A start, also in mid-slot
+      if (start) begin
+        starts++;
+        watch       = FIND;
+        offset      = start_offset;
+        phase       = start_phase;
+        held        = current_word[63:48];
+        chips_after = 0;
+        start_ns    = $realtime;
+      end
+
+      if (chip_valid) begin
+        last_chip = chip_word;
+      end
+    end
+  end
+
+  final begin
+    if (checked == 0) begin
+      $display("TRACKING CHECK FAIL early sample in %s: no start reached its found chip's step, so nothing was checked", where);
+    end else if (violations > 0) begin
+      $display("TRACKING CHECK FAIL early sample in %s: %0d violations in %0d starts checked", where, violations, checked);
+    end else if (first_low[0] + first_low[1] == 0) begin
+      $display("TRACKING CHECK FAIL early sample in %s: %0d starts checked, none with the found chip first after the start at phase 0 or 1",
+               where, checked);
+    end else begin
+      $display("TRACKING CHECK PASS early sample in %s: %0d of %0d starts checked, %0d with the found chip first after the start (phase 0: %0d, phase 1: %0d, held previous phases 0 in %0d of these), %0d cut by a stop",
+               where, checked, starts, first, first_low[0], first_low[1], held_zero, abandoned);
+    end
+  end
+
+endmodule
+
+// Ungated core clock from the top, since the unit's own clock stops
+// between slots
+bind bbrx_tracking bbrx_tb_tracking_check u_tracking_check (
+  .core_clock      (bbrx.core_clk),
+  .reset_n         (reset_n),
+  .chip_valid      (chip_valid),
+  .chip_word       (chip_word),
+  .chip_index      (chip_index),
+  .start           (start),
+  .stop            (stop),
+  .start_offset    (start_offset),
+  .start_phase     (start_phase),
+  .current_word    (current_word),
+  .previous_phases (previous_phases),
+  .prompt_phase    (prompt_phase),
+  .early_sample    (early_sample)
+);
--- a/tb/bbrx_tb_tracking_runs.svh
+++ b/tb/bbrx_tb_tracking_runs.svh
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------
 
   function automatic string tracking_case_of(input string run);
-    return (run == "tracking") ? "tracking" : "";
+    return (run == "tracking" || run == "tracking_start" || run == "single_chip") ? run : "";
   endfunction
 
   always @(posedge run_go) begin
@@ -13,6 +13,20 @@
     end
   end
 
+  always @(posedge run_go) begin
+    if (test_name == "tracking_start") begin
+      run_tracking_start();
+      run_done = 1'b1;
+    end
+  end
+
+  always @(posedge run_go) begin
+    if (test_name == "single_chip") begin
+      run_single_chip();
+      run_done = 1'b1;
+    end
+  end
+
   // ----------------------------------------------------------------
   // Repeated slot timing
   // ----------------------------------------------------------------
@@ -146,3 +160,174 @@
       check_byte_spacing(first_beat, frame_length[slot_frame(late_slot)], what);
     end
   endtask
+
+  // ----------------------------------------------------------------
+  // Start on the chip after the result
+  // ----------------------------------------------------------------
+
+  // Window 1's result reaches tracking just before the chip with index 7,
+  // so the case's offset of 7 makes the found chip the first one after the
+  // start, and its early sample at found phase 0 or 1 lies in the chip
+  // before the start.
+  localparam int START_OFFSET = 7;
+
+  // One-symbol DLL blocks and the narrowest dead band, so that the first
+  // decision rests on one symbol's sums. An earlier step at phase 0 crosses
+  // into the chip before and moves every later beat by one chip. The loop
+  // then also steps across the chip boundary and back within a frame, so
+  // the byte spacing is not checked in these slots.
+  localparam logic [31:0] START_LOOP_CONFIG = 32'h0020_72A1;
+  localparam logic [31:0] LOOP_CONFIG_RESET = 32'h0023_32A1;
+
+  // Slot lengths that end a repeat of the slot 40 cycles before this
+  // byte's beat, and before the one ahead of it
+  localparam int START_CUT_BYTE = 3;
+  localparam int START_CUTS     = 2;
+
+  longint start_beat_ps [64];
+
+  // A start on the case's offset and phase, as the model gives them
+  task automatic check_start(input int slot, input int offset, input string what);
+    check(slot_int(slot, "model_tracking_start_chip", -1) % CODE_LENGTH == START_OFFSET,
+          $sformatf("%s: the model starts tracking at a chip with index %0d", what, START_OFFSET));
+    check(peak_offset == offset, $sformatf("%s: found offset %0d, expected %0d", what, peak_offset, offset));
+    check(peak_phase == slot_int(slot, "expect_phase", -1),
+          $sformatf("%s: found phase %0d, case gives %0d", what, peak_phase, slot_int(slot, "expect_phase", -1)));
+  endtask
+
+  // Beats of a slot's frame against the first slot's, from each slot
+  // start, shifted by lowest to highest core cycles. The simulator keeps
+  // beat times to the nanosecond, so a shift may be 1 ns off.
+  task automatic check_start_beats(input int first_beat, input int bytes, input int lowest, input int highest, input string what);
+    longint shift_ps;
+    int     moved;
+    moved = 0;
+    for (int i = 0; i < bytes && first_beat + i < u_mac.beats; i++) begin
+      shift_ps = u_mac.beat_time[first_beat + i] - longint'(slot_start_ns * 1000.0) - start_beat_ps[i];
+      if (shift_ps < longint'(lowest * core_period * 1000.0) - 1000 || shift_ps > longint'(highest * core_period * 1000.0) + 1000) begin
+        moved++;
+        note($sformatf("%s: byte %0d reaches the MAC %0.3f ns after the slot start, %0.3f ns in the first slot", what, i,
+                       real'(shift_ps + start_beat_ps[i]) / 1000.0, real'(start_beat_ps[i]) / 1000.0));
+      end
+    end
+    if (highest == 0) begin
+      check(first_beat + bytes <= u_mac.beats && moved == 0,
+            $sformatf("%s: every byte reaches the MAC in the same cycle from the slot start as in the first slot after the core reset (%0d do not)",
+                      what, moved));
+    end else begin
+      check(first_beat + bytes <= u_mac.beats && moved == 0,
+            $sformatf("%s: every byte reaches the MAC %0d to %0d cycles later from the slot start than in the first slot after the core reset (%0d do not)",
+                      what, lowest, highest, moved));
+    end
+  endtask
+
+  task automatic start_core_reset(input string what);
+    @(posedge fab_clk);
+    #3.3;
+    core_rst_n = 1'b0;
+    fab_cycles(8);
+    forget_core();
+    #140.7;
+    core_rst_n = 1'b1;
+    wait_core_ready(2000.0);
+    clear_core_flag(what);
+  endtask
+
+  // The slot after a core reset, then repeats of it, each after the same
+  // slot cut by its slot length in mid-frame
+  task automatic start_slots(input int slot);
+    int    frame;
+    int    first_beat;
+    int    cut_cycles;
+    int    chip0;
+    real   reference_arm_ns;
+    real   arm_ns;
+    string what;
+
+    frame = slot_frame(slot);
+    what  = $sformatf("tracking start, slot %0d after a core reset", slot);
+    first_beat = mac_cursor;
+    receive_slot(slot, slot_delay(slot), 1, what);
+    check_start(slot, START_OFFSET, what);
+    reference_arm_ns = arm_time_ns;
+    for (int i = 0; i < frame_length[frame]; i++) begin
+      start_beat_ps[i] = u_mac.beat_time[first_beat + i] - longint'(slot_start_ns * 1000.0);
+    end
+
+    // The same words one chip later, so that the found chip is the second
+    // after the start and its early sample never comes from a held word.
+    // Every beat then follows one chip, 5 or 6 cycles, later.
+    what            = $sformatf("tracking start, slot %0d one chip later", slot);
+    chip0           = slot_int(slot, "chip0_first", 0) - 1;
+    chip0_target    = chip0;
+    reference_chip0 = chip0;
+    reference_words = '{chip0};
+    row_check       = 1'b0;
+    first_beat      = mac_cursor;
+    arm_ns          = next_repeat(reference_arm_ns);
+    arm_slot_at(slot, slot_delay(slot), arm_ns, what);
+    finish_slot(slot, 1, what);
+    check_start(slot, START_OFFSET + 1, what);
+    check_start_beats(first_beat, frame_length[frame], 5, 6, what);
+    row_check       = 1'b1;
+    chip0_target    = -1;
+    reference_chip0 = -1;
+    reference_words.delete();
+
+    for (int cut = 0; cut < START_CUTS; cut++) begin
+      cut_cycles = int'(real'(start_beat_ps[START_CUT_BYTE - cut]) / 1000.0 / core_period) - 40;
+      what       = $sformatf("tracking start, slot %0d cut %0d cycles from its start", slot, cut_cycles);
+      reg_write(SLOT_LENGTH, 32'(cut_cycles));
+      arm_ns = next_repeat(reference_arm_ns);
+      arm_slot_at(slot, slot_delay(slot), arm_ns, what);
+      check_slot_ended(RESULT_TIMEOUT_CODE, slot_limit(frame), what);
+      check_search(slot, 1, 1, what);
+      check_mac_closed(frame, -1, 5000.0, what);
+      check_buffer_flags(what);
+      check_counters(what);
+      clear_slot_end(what);
+      check_irq_settles(what);
+      reg_write(SLOT_LENGTH, 32'h00FF_FFFF);
+
+      what       = $sformatf("tracking start, slot %0d after the cut of %0d cycles", slot, cut_cycles);
+      first_beat = mac_cursor;
+      arm_ns     = next_repeat(reference_arm_ns);
+      arm_slot_at(slot, slot_delay(slot), arm_ns, what);
+      finish_slot(slot, 1, what);
+      check_start(slot, START_OFFSET, what);
+      check_start_beats(first_beat, frame_length[frame], 0, 0, what);
+    end
+  endtask
+
+  task automatic run_tracking_start();
+    watchdog_ns    = $realtime + 2.5e6;
+    stream_literal = 1'b0;
+    repeat_ns      = REPEAT_CYCLES * core_period;
+    check(CORRELATORS == 32, $sformatf("tracking_start: the case's offset is the first chip after the start at 32 correlators, not %0d", CORRELATORS));
+
+    reg_write(LOOP_CFG, START_LOOP_CONFIG);
+    for (int slot = slot_base; slot < slot_base + slot_count; slot++) begin
+      if (slot != slot_base) begin
+        start_core_reset($sformatf("tracking start, core reset before slot %0d", slot));
+      end
+      start_slots(slot);
+    end
+    reg_write(LOOP_CFG, LOOP_CONFIG_RESET);
+  endtask
+
+  // ----------------------------------------------------------------
+  // One code chip a symbol
+  // ----------------------------------------------------------------
+
+  // From four symbols before the delimiter, each symbol carries one code
+  // chip and the others are silent. The chip's code index steps through 0
+  // to 30 within the delimiter and the frame, so a code chip of the wrong
+  // sign in tracking inverts one decision and the delimiter is missed or a
+  // byte is wrong. LOOP_CFG keeps its reset value.
+  task automatic run_single_chip();
+    watchdog_ns = $realtime + case_words * ADC_PERIOD * 1.2 + 300000.0;
+    start_literal_stream();
+    for (int slot = slot_base; slot < slot_base + slot_count; slot++) begin
+      receive_slot(slot, slot_delay(slot), 1, $sformatf("single chip slot %0d", slot));
+    end
+  endtask
