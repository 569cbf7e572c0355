--- a/rtl/bbrx_status_sync.sv
+++ b/rtl/bbrx_status_sync.sv
@@ -65,6 +65,7 @@
     logic [7:0]  converter_losses;
   } status_t;
 
+  logic [2:0] core_hold_count;
   logic core_alive;
   logic core_request;
   logic core_seen_ack;
@@ -109,17 +110,26 @@
     .data_out (core_seen_ack)
   );
 
-  // A new snapshot leaves as soon as the previous handshake is over. None
-  // leaves in the cycle after reset, so a reset in mid-capture never changes
-  // the snapshot that the fabric is taking.
+  // A new snapshot leaves as soon as the previous handshake is over
   assign core_launch = core_alive & ~core_request & ~core_seen_ack;
 
+  // Alive and the first launch wait eight cycles after a core reset. A
+  // request level from before the reset can still be in the fabric's
+  // synchroniser and be captured up to two fab_clk periods after core_rst_n
+  // falls. The first launch comes at the 11th core_clk edge after core_rst_n
+  // rises, at least 75 ns after it fell, so the snapshot never changes ahead
+  // of that capture. Alive is low for at least 67 ns, so the fabric sees
+  // every core reset.
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      core_alive   <= 1'b0;
-      core_request <= 1'b0;
+      core_hold_count <= 3'd0;
+      core_alive      <= 1'b0;
+      core_request    <= 1'b0;
     end else begin
-      core_alive <= 1'b1;
+      if (!core_alive) begin
+        core_hold_count <= core_hold_count + 3'd1;
+      end
+      core_alive <= core_alive | (core_hold_count == 3'd7);
       if (core_launch) begin
         core_request <= 1'b1;
       end else if (core_seen_ack) begin
