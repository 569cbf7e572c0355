--- a/rtl/bbrx_tracking.sv
+++ b/rtl/bbrx_tracking.sv
@@ -256,6 +256,8 @@
   // Carrier loop
   // ----------------------------------------------------------------
 
+  logic off_chip;
+
   bbrx_tracking_phase_loop u_phase_loop (
     .clock           (clock),
     .reset_n         (reset_n),
@@ -266,6 +268,7 @@
     .prompt_valid    (prompt_valid && !restart),
     .prompt_i        (sum_i),
     .prompt_q        (sum_q),
+    .off_chip        (off_chip),
     .frame_started   (frame_started),
     .phase_shift     (phase_shift),
     .frequency_shift (frequency_shift),
@@ -301,7 +304,8 @@
     .decided         (decided),
     .decided_phase   (decided_phase),
     .move_later      (move_later),
-    .move_earlier    (move_earlier)
+    .move_earlier    (move_earlier),
+    .off_chip        (off_chip)
   );
 
   // ----------------------------------------------------------------
--- a/rtl/bbrx_tracking_dll.sv
+++ b/rtl/bbrx_tracking_dll.sv
@@ -20,7 +20,8 @@
   output logic               decided,
   output logic [2:0]         decided_phase,
   output logic               move_later,
-  output logic               move_earlier
+  output logic               move_earlier,
+  output logic               off_chip
 );
 
   localparam logic [1:0] TAP_EARLY  = 2'd0;
@@ -66,8 +67,13 @@
   logic [2:0]         block_count;
   logic [2:0]         block_last;
   logic               block_end;
+  logic               acquiring;
 
-  assign block_last = 3'((4'd1 << block_shift) - 4'd1);
+  // After a start every symbol is a block until a decision leaves the
+  // prompt where it is. A prompt that starts next to a chip edge, or a
+  // sample early once a clock offset has moved the edge, then reaches the
+  // middle of the chip within a few symbols.
+  assign block_last = acquiring ? 3'd0 : 3'((4'd1 << block_shift) - 4'd1);
 
   // Late minus early over the block, against the prompt sum scaled down
   always_ff @(posedge clock or negedge reset_n) begin
@@ -110,8 +116,11 @@
   // Decision
   // ----------------------------------------------------------------
 
-  logic later;
-  logic earlier;
+  logic               later;
+  logic               earlier;
+  logic signed [17:0] difference_wide;
+  logic signed [17:0] reach;
+  logic               far;
 
   assign later         = block_end && (difference > $signed({1'b0, threshold}));
   assign earlier       = block_end && (difference < -$signed({1'b0, threshold}));
@@ -120,6 +129,35 @@
   assign move_later    = later && (prompt_phase == 3'd7);
   assign move_earlier  = earlier && (prompt_phase == 3'd0);
 
+  // Acquisition
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      acquiring <= 1'b0;
+    end else if (load) begin
+      acquiring <= 1'b1;
+    end else if (block_end && !decided) begin
+      acquiring <= 1'b0;
+    end
+  end
+
+  // On the found chip the prompt keeps at least half of the chip's sum,
+  // even on the phase that straddles the chip edge, so late and early
+  // differ by at most four times the prompt. A larger difference while
+  // acquiring puts the prompt on a neighbouring chip.
+  assign difference_wide = 18'(difference);
+  assign reach           = $signed({1'b0, strength, 2'b00});
+  assign far             = (difference_wide > reach) || (difference_wide < -reach);
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      off_chip <= 1'b0;
+    end else if (load) begin
+      off_chip <= 1'b0;
+    end else if (block_end) begin
+      off_chip <= acquiring && far;
+    end
+  end
+
   // The prompt phase register is the decision register and drives the
   // selects directly.
   always_ff @(posedge clock or negedge reset_n) begin
--- a/rtl/bbrx_tracking_phase_loop.sv
+++ b/rtl/bbrx_tracking_phase_loop.sv
@@ -12,6 +12,7 @@
   input  logic               prompt_valid,
   input  logic signed [10:0] prompt_i,
   input  logic signed [10:0] prompt_q,
+  input  logic               off_chip,
   input  logic               frame_started,
   input  logic [3:0]         phase_shift,
   input  logic [3:0]         frequency_shift,
@@ -86,10 +87,12 @@
   assign rotation      = carrier_phase - carrier_previous;
 
   // Decision-directed, the error is taken modulo 90 degrees around the
-  // nearest symbol
+  // nearest symbol. The DLL marks a symbol off the chip five cycles before
+  // its angle is done, and such a symbol corrects nothing.
   assign offset       = angle - reference;
   assign error_locked = (step == STEP_IDLE) ? locked : symbol_locked;
-  assign error        = error_locked ? {{2{offset[13]}}, offset[13:0]} : offset;
+  assign error        = off_chip ? 16'd0 :
+                        error_locked ? {{2{offset[13]}}, offset[13:0]} : offset;
   assign close        = (offset[15:12] == 4'b0000) || (offset[15:12] == 4'b1111);
 
   always_ff @(posedge clock or negedge reset_n) begin
@@ -108,7 +111,7 @@
       carrier_valid <= 1'b0;
     end else if ((step == STEP_IDLE) && angle_done) begin
       carrier_previous <= carrier_phase;
-      carrier_valid    <= 1'b1;
+      carrier_valid    <= !off_chip;
     end
   end
 
@@ -137,7 +140,7 @@
   logic        boundary;
   logic        apply;
 
-  assign start_aid      = (step == STEP_IDLE) && angle_done && !locked && carrier_valid;
+  assign start_aid      = (step == STEP_IDLE) && angle_done && !locked && carrier_valid && !off_chip;
   assign start_integral = (step == STEP_IDLE) && angle_done && locked;
   assign aid_scale      = (4'(aid_count) < aid_shift) ? 4'(aid_count) : aid_shift;
   assign shift_done     = (shift_count == 4'd0);
@@ -332,7 +335,8 @@
   // or at the start-of-frame, whichever comes first (0: start-of-frame only).
   // Only symbols measured after the first frequency aid reached the NCO
   // count, so a small first rotation cannot lock the loop at the wrong
-  // frequency.
+  // frequency. A symbol off the chip gives steady but wrong angles on a
+  // clean signal, so it breaks the run.
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       locked   <= 1'b0;
@@ -343,7 +347,7 @@
     end else if (frame_started) begin
       locked <= 1'b1;
     end else if ((step == STEP_IDLE) && angle_done && !locked) begin
-      if (!close || (aid_count < 2'd2)) begin
+      if (!close || (aid_count < 2'd2) || off_chip) begin
         lock_run <= '0;
       end else begin
         if (lock_run != 3'd7) begin
