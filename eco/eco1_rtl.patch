--- a/rtl/bbrx_status_sync.sv
+++ b/rtl/bbrx_status_sync.sv
@@ -65,6 +65,7 @@
     logic [7:0]  converter_losses;
   } status_t;
 
+  logic [3:0] core_hold_count;
   logic core_alive;
   logic core_request;
   logic core_seen_ack;
@@ -109,17 +110,23 @@
     .data_out (core_seen_ack)
   );
 
-  // A new snapshot leaves as soon as the previous handshake is over. None
-  // leaves in the cycle after reset, so a reset in mid-capture never changes
-  // the snapshot that the fabric is taking.
+  // A new snapshot leaves as soon as the previous handshake is over
   assign core_launch = core_alive & ~core_request & ~core_seen_ack;
 
+  // Alive and the first launch wait 16 cycles after a core reset, so that a
+  // request or acknowledge level left from before the reset has cleared both
+  // synchronisers before the snapshot changes, and the fabric always sees
+  // alive low
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      core_alive   <= 1'b0;
-      core_request <= 1'b0;
+      core_hold_count <= 4'd0;
+      core_alive      <= 1'b0;
+      core_request    <= 1'b0;
     end else begin
-      core_alive <= 1'b1;
+      if (!core_alive) begin
+        core_hold_count <= core_hold_count + 4'd1;
+      end
+      core_alive <= core_alive | (core_hold_count == 4'd15);
       if (core_launch) begin
         core_request <= 1'b1;
       end else if (core_seen_ack) begin
