--- a/rtl/bbrx.sv
+++ b/rtl/bbrx.sv
@@ -449,7 +449,6 @@
   logic        commit_valid;
   logic        commit_buffer;
   logic [8:0]  commit_bytes;
-  logic        commit_crc_good;
   logic [1:0]  buffer_free;
   logic        byte_valid;
   logic [7:0]  byte_data;
@@ -479,7 +478,6 @@
     .commit_valid    (commit_valid),
     .commit_buffer   (commit_buffer),
     .commit_bytes    (commit_bytes),
-    .commit_crc_good (commit_crc_good),
     .buffer_overrun  (buffer_overrun),
     .byte_valid      (byte_valid),
     .byte_data       (byte_data),
@@ -512,7 +510,6 @@
   logic [1:0]  core_buffer_release;
   logic [8:0]  core_buffer0_bytes;
   logic [8:0]  core_buffer1_bytes;
-  logic [1:0]  core_buffer_crc_good;
   logic [3:0]  core_buffer0_sequence;
   logic [3:0]  core_buffer1_sequence;
 
@@ -523,14 +520,13 @@
     .commit_valid     (commit_valid),
     .commit_buffer    (commit_buffer),
     .commit_bytes     (commit_bytes),
-    .commit_crc_good  (commit_crc_good),
+    .frame_crc_good   (frame_crc_good),
     .buffer_overrun   (buffer_overrun),
     .release_level    (core_buffer_release),
     .buffer_free      (buffer_free),
     .full_level       (core_buffer_full),
     .buffer0_bytes    (core_buffer0_bytes),
     .buffer1_bytes    (core_buffer1_bytes),
-    .buffer_crc_good  (core_buffer_crc_good),
     .buffer0_sequence (core_buffer0_sequence),
     .buffer1_sequence (core_buffer1_sequence),
     .overruns         (core_buffer_overruns)
@@ -677,7 +673,6 @@
     .buffer_owned          (fab_buffer_owned),
     .core_buffer0_bytes    (core_buffer0_bytes),
     .core_buffer1_bytes    (core_buffer1_bytes),
-    .core_buffer_crc_good  (core_buffer_crc_good),
     .core_buffer0_sequence (core_buffer0_sequence),
     .core_buffer1_sequence (core_buffer1_sequence),
     .irq                   (irq)
--- a/rtl/bbrx_buffer_owner.sv
+++ b/rtl/bbrx_buffer_owner.sv
@@ -9,14 +9,13 @@
   input  logic       commit_valid,
   input  logic       commit_buffer,
   input  logic [8:0] commit_bytes,
-  input  logic       commit_crc_good,
+  input  logic       frame_crc_good,
   input  logic       buffer_overrun,
   input  logic [1:0] release_level,
   output logic [1:0] buffer_free,
   output logic [1:0] full_level,
   output logic [8:0] buffer0_bytes,
   output logic [8:0] buffer1_bytes,
-  output logic [1:0] buffer_crc_good,
   output logic [3:0] buffer0_sequence,
   output logic [3:0] buffer1_sequence,
   output logic [7:0] overruns
@@ -26,16 +25,20 @@
   // Completed frames
   // ----------------------------------------------------------------
 
-  // Frames without a buffer count too, so a gap shows a lost frame
+  // A frame takes a number when it is committed or when it found both
+  // buffers full, so a gap shows a lost frame. A bad frame in a buffer is
+  // not committed and takes none.
   logic [3:0] frames_completed;
   logic [3:0] sequence_next;
+  logic       sequence_step;
 
   assign sequence_next = frames_completed + 4'd1;
+  assign sequence_step = commit_valid ? frame_crc_good : frame_done;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       frames_completed <= 4'd0;
-    end else if (frame_done) begin
+    end else if (sequence_step) begin
       frames_completed <= sequence_next;
     end
   end
@@ -44,10 +47,13 @@
   // Full flags and descriptors
   // ----------------------------------------------------------------
 
+  // Only a frame with a good CRC is committed
+  logic       commit_good;
   logic [1:0] commit_to;
 
-  assign commit_to[0] = commit_valid & ~commit_buffer & ~full_level[0];
-  assign commit_to[1] = commit_valid &  commit_buffer & ~full_level[1];
+  assign commit_good  = commit_valid & frame_crc_good;
+  assign commit_to[0] = commit_good & ~commit_buffer & ~full_level[0];
+  assign commit_to[1] = commit_good &  commit_buffer & ~full_level[1];
 
   // Set by a commit, cleared once the fabric's release is seen
   always_ff @(posedge clock or negedge reset_n) begin
@@ -69,19 +75,16 @@
     if (!reset_n) begin
       buffer0_bytes    <= 9'd0;
       buffer1_bytes    <= 9'd0;
-      buffer_crc_good  <= 2'b00;
       buffer0_sequence <= 4'd0;
       buffer1_sequence <= 4'd0;
     end else begin
       if (commit_to[0]) begin
-        buffer0_bytes      <= commit_bytes;
-        buffer_crc_good[0] <= commit_crc_good;
-        buffer0_sequence   <= sequence_next;
+        buffer0_bytes    <= commit_bytes;
+        buffer0_sequence <= sequence_next;
       end
       if (commit_to[1]) begin
-        buffer1_bytes      <= commit_bytes;
-        buffer_crc_good[1] <= commit_crc_good;
-        buffer1_sequence   <= sequence_next;
+        buffer1_bytes    <= commit_bytes;
+        buffer1_sequence <= sequence_next;
       end
     end
   end
--- a/rtl/bbrx_deframer.sv
+++ b/rtl/bbrx_deframer.sv
@@ -25,7 +25,6 @@
   output logic        commit_valid,
   output logic        commit_buffer,
   output logic [8:0]  commit_bytes,
-  output logic        commit_crc_good,
   output logic        buffer_overrun,
   output logic        byte_valid,
   output logic [7:0]  byte_data,
@@ -205,7 +204,6 @@
       commit_valid    <= 1'b0;
       commit_buffer   <= 1'b0;
       commit_bytes    <= 9'd0;
-      commit_crc_good <= 1'b0;
       stream_abort    <= 1'b0;
     end else begin
       buffer_write <= byte_leaves & buffer_owned;
@@ -227,7 +225,6 @@
         frame_crc_good  <= crc_next_zero;
         commit_buffer   <= buffer_select;
         commit_bytes    <= byte_number + 9'd1;
-        commit_crc_good <= crc_next_zero;
       end
     end
   end
--- a/rtl/bbrx_register_file.sv
+++ b/rtl/bbrx_register_file.sv
@@ -56,7 +56,6 @@
   // Buffer descriptors, core_clk
   input  logic [8:0]  core_buffer0_bytes,
   input  logic [8:0]  core_buffer1_bytes,
-  input  logic [1:0]  core_buffer_crc_good,
   input  logic [3:0]  core_buffer0_sequence,
   input  logic [3:0]  core_buffer1_sequence,
 
@@ -85,6 +84,7 @@
   localparam logic [5:0] INDEX_ID            = 6'h0F;
 
   localparam logic [15:0] DESIGN_ID = 16'hBB01;
+  localparam logic [7:0]  REVISION  = 8'h01;
 
   logic write_ctrl;
   logic write_irq_status;
@@ -210,7 +210,6 @@
   // one period after its first stage took the flag, then held while high.
   logic [8:0] descriptor0_bytes;
   logic [8:0] descriptor1_bytes;
-  logic [1:0] descriptor_crc_good;
   logic [3:0] descriptor0_sequence;
   logic [3:0] descriptor1_sequence;
 
@@ -218,19 +217,16 @@
     if (!reset_n) begin
       descriptor0_bytes    <= 9'd0;
       descriptor1_bytes    <= 9'd0;
-      descriptor_crc_good  <= 2'b00;
       descriptor0_sequence <= 4'd0;
       descriptor1_sequence <= 4'd0;
     end else begin
       if (!buffer_full[0]) begin
-        descriptor0_bytes      <= core_buffer0_bytes;
-        descriptor_crc_good[0] <= core_buffer_crc_good[0];
-        descriptor0_sequence   <= core_buffer0_sequence;
+        descriptor0_bytes    <= core_buffer0_bytes;
+        descriptor0_sequence <= core_buffer0_sequence;
       end
       if (!buffer_full[1]) begin
-        descriptor1_bytes      <= core_buffer1_bytes;
-        descriptor_crc_good[1] <= core_buffer_crc_good[1];
-        descriptor1_sequence   <= core_buffer1_sequence;
+        descriptor1_bytes    <= core_buffer1_bytes;
+        descriptor1_sequence <= core_buffer1_sequence;
       end
     end
   end
@@ -268,9 +264,10 @@
   logic [31:0] buffer0_status;
   logic [31:0] buffer1_status;
 
-  // The copies are settled only while full is seen, so they read 0 else
-  assign buffer0_status = full_shown[0] ? {7'd0, descriptor0_bytes, 8'd0, descriptor0_sequence, 2'd0, descriptor_crc_good[0], 1'b1} : 32'd0;
-  assign buffer1_status = full_shown[1] ? {7'd0, descriptor1_bytes, 8'd0, descriptor1_sequence, 2'd0, descriptor_crc_good[1], 1'b1} : 32'd0;
+  // The copies are settled only while full is seen, so they read 0 else.
+  // Only a frame with a good CRC is committed, so CRC good reads 1.
+  assign buffer0_status = full_shown[0] ? {7'd0, descriptor0_bytes, 8'd0, descriptor0_sequence, 2'd0, 1'b1, 1'b1} : 32'd0;
+  assign buffer1_status = full_shown[1] ? {7'd0, descriptor1_bytes, 8'd0, descriptor1_sequence, 2'd0, 1'b1, 1'b1} : 32'd0;
 
   always_comb begin
     read_data = 32'd0;
@@ -290,7 +287,7 @@
       INDEX_PEAK_ENERGY:   read_data = {12'd0, peak_energy};
       INDEX_SEARCH_TIME:   read_data = {8'd0, search_passes, search_cycles};
       INDEX_STREAM_STATUS: read_data = {8'd0, converter_losses, buffer_overruns, stream_overflows};
-      INDEX_ID:            read_data = {DESIGN_ID, 8'd0, 8'(CORRELATORS)};
+      INDEX_ID:            read_data = {DESIGN_ID, REVISION, 8'(CORRELATORS)};
       default:             read_data = 32'd0;
     endcase
   end
