--- a/rtl/bbrx_tracking.sv
+++ b/rtl/bbrx_tracking.sv
@@ -76,6 +76,9 @@
 
   // The stream FIFO holds chip_word until its next pop, so it serves as the
   // next word. Only phases 6 and 7 of the previous word can be selected.
+  // A start also loads the held word, the last chip before the start,
+  // because the gated clock stops between slots and the found chip can be
+  // the first chip after the start.
   logic [63:0] current_word;
   logic [15:0] previous_phases;
 
@@ -83,7 +86,7 @@
     if (!reset_n) begin
       current_word    <= '0;
       previous_phases <= '0;
-    end else if (chip_valid) begin
+    end else if (chip_valid || start) begin
       current_word    <= chip_word;
       previous_phases <= current_word[63:48];
     end
