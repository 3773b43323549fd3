# ============================================================================
# capture_error_formal.patch : frame error inputs in the writer proof
# ============================================================================

--- a/tests/formal/capture_writer/capture_writer_formal.sv
+++ b/tests/formal/capture_writer/capture_writer_formal.sv
@@ -14,7 +14,11 @@
   input  logic           cfg_trigger_window_in,
   input  logic [2:0]     cfg_trigger_bus_in,
   input  logic [8:0]     cfg_capture_post_in,
-  input  logic           clear_pointers_in
+  input  logic           clear_pointers_in,
+  input  logic           cfg_trigger_error_in,
+  input  logic           frame_write_req_in,
+  input  logic [2:0]     frame_write_bus_in,
+  input  logic [2:0]     frame_status_in
 );
 
   // --------------------------------------------------------------------------
@@ -45,6 +49,10 @@
   logic [2:0] cfg_trigger_bus;
   logic [8:0] cfg_capture_post;
   logic       clear_pointers;
+  logic       cfg_trigger_error;
+  logic       frame_write_req;
+  logic [2:0] frame_write_bus;
+  logic [2:0] frame_status;
 
   always_ff @(posedge formal_clock) begin
     if (!clk) begin
@@ -59,9 +67,16 @@
       cfg_trigger_bus    <= cfg_trigger_bus_in;
       cfg_capture_post   <= cfg_capture_post_in;
       clear_pointers     <= clear_pointers_in;
+      cfg_trigger_error  <= cfg_trigger_error_in;
+      frame_write_req    <= frame_write_req_in;
+      frame_write_bus    <= frame_write_bus_in;
+      frame_status       <= frame_status_in;
     end
   end
 
+  // The frame word is left free in every cycle, wider than the frame
+  // assembler's, which never gives two in a row
+
   // The scheduler's window pulse is the sample's bus in a window's first
   // sample and zero without a sample
   logic [7:0] window_open_pulse;
@@ -98,8 +113,12 @@
     .capture_arm           (capture_arm),
     .capture_trigger       (capture_trigger),
     .cfg_trigger_window    (cfg_trigger_window),
+    .cfg_trigger_error     (cfg_trigger_error),
     .cfg_trigger_bus       (cfg_trigger_bus),
     .cfg_capture_post      (cfg_capture_post),
+    .frame_write_req       (frame_write_req),
+    .frame_write_bus       (frame_write_bus),
+    .frame_status          (frame_status),
     .clear_pointers        (clear_pointers),
     .capture_clock_request (gated_request),
     .capture_write_req     (gated_write_req),
@@ -126,8 +145,12 @@
     .capture_arm           (capture_arm),
     .capture_trigger       (capture_trigger),
     .cfg_trigger_window    (cfg_trigger_window),
+    .cfg_trigger_error     (cfg_trigger_error),
     .cfg_trigger_bus       (cfg_trigger_bus),
     .cfg_capture_post      (cfg_capture_post),
+    .frame_write_req       (frame_write_req),
+    .frame_write_bus       (frame_write_bus),
+    .frame_status          (frame_status),
     .clear_pointers        (clear_pointers),
     .capture_clock_request (open_request),
     .capture_write_req     (open_write_req),
