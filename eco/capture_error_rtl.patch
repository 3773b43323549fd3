# ============================================================================
# capture_error_rtl.patch : frame error trigger of release 1.2, RTL
# ============================================================================

--- a/rtl/capture_writer.sv
+++ b/rtl/capture_writer.sv
@@ -15,8 +15,12 @@
   input  logic           capture_arm,
   input  logic           capture_trigger,
   input  logic           cfg_trigger_window,
+  input  logic           cfg_trigger_error,
   input  logic [2:0]     cfg_trigger_bus,
   input  logic [8:0]     cfg_capture_post,
+  input  logic           frame_write_req,
+  input  logic [2:0]     frame_write_bus,
+  input  logic [2:0]     frame_status,
   input  logic           clear_pointers,
   output logic           capture_clock_request,
   output logic           capture_write_req,
@@ -34,9 +38,11 @@
   localparam logic [8:0] POST_MAX = 9'd256;
 
   logic        writer_clk;
+  logic        writer_enable;
 
   logic        flushing;
   logic        window_trigger;
+  logic        error_trigger;
   logic [8:0]  post_remaining;
   logic [8:0]  post_limit;
   logic        arm;
@@ -72,6 +78,14 @@
   // Writer clock gate
   // --------------------------------------------------------------------------
 
+  // A completed frame opens the writer for its error check, and the error
+  // flag opens it again for the trigger. The core gate is open in both
+  // cycles for the frame assembler's own request, so neither term is part
+  // of the request that the core gate reads.
+  assign writer_enable = capture_clock_request
+                       | error_trigger
+                       | (capture_armed & cfg_trigger_error & frame_write_req);
+
   // While armed the writer is clocked only for a sample, a trigger, the
   // flush and the edge after a write request or a window trigger, which
   // are the only cycles in which one of its registers changes. The window
@@ -87,7 +101,7 @@
 
   clock_gate u_writer_gate (
     .clk         (gate_clk),
-    .enable      (capture_clock_request),
+    .enable      (writer_enable),
     .test_enable (scan_en),
     .gated_clk   (writer_clk)
   );
@@ -98,7 +112,7 @@
 
   assign capturing          = capture_armed & ~flushing;
   assign arm                = capture_arm & ~capture_armed;
-  assign trigger            = capturing & ~capture_triggered & (capture_trigger | window_trigger);
+  assign trigger            = capturing & ~capture_triggered & (capture_trigger | window_trigger | error_trigger);
   assign trigger_bus_sample = f0_valid & (f0_channel == cfg_trigger_bus);
   assign stop               = capturing & capture_triggered & trigger_bus_sample & (post_remaining == 9'd1);
   assign finish             = flushing & ~(|half_valid);
@@ -125,6 +139,16 @@
     end
   end
 
+  // A frame of the trigger bus that completes with an error status
+  always_ff @(posedge writer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_trigger <= 1'b0;
+    end else begin
+      error_trigger <= capturing & cfg_trigger_error & frame_write_req & (frame_write_bus == cfg_trigger_bus)
+                     & (frame_status != 3'd0);
+    end
+  end
+
   always_ff @(posedge writer_clk or negedge rst_n) begin
     if (!rst_n) begin
       capture_armed      <= 1'b0;
@@ -275,12 +299,14 @@
   // gate holds back
   logic writer_idle;
 
-  assign writer_idle = ~capture_clock_request;
+  assign writer_idle = ~writer_enable;
 
   assert property (@(posedge clk) disable iff (in_reset)
                    writer_idle |-> !(arm || trigger || stop || finish || write || (|sample_bus) ||
-                                     capture_write_req || capture_done_event || window_trigger ||
-                                     (capturing && cfg_trigger_window && window_open_pulse[cfg_trigger_bus])))
+                                     capture_write_req || capture_done_event || window_trigger || error_trigger ||
+                                     (capturing && cfg_trigger_window && window_open_pulse[cfg_trigger_bus]) ||
+                                     (capturing && cfg_trigger_error && frame_write_req &&
+                                      frame_write_bus == cfg_trigger_bus && frame_status != 3'd0)))
     else $error("capture_writer: a register change in a cycle without a writer clock");
 
   assert property (@(posedge writer_clk) disable iff (in_reset) !(clear_pointers && capture_armed))
--- a/rtl/clampa_core.sv
+++ b/rtl/clampa_core.sv
@@ -274,6 +274,7 @@
   logic           capture_arm;
   logic           capture_trigger;
   logic           cfg_trigger_window;
+  logic           cfg_trigger_error;
   logic [2:0]     cfg_trigger_bus;
   logic [8:0]     cfg_capture_post;
   logic           clear_pointers;
@@ -287,6 +288,9 @@
   logic           capture_done;
   logic           capture_done_event;
   logic [8*7-1:0] capture_ptr;
+  logic           frame_write_req;
+  logic [2:0]     frame_write_bus;
+  logic [63:0]    frame_write_data;
 
   // The sample word reaches the writer only while capture is armed, so that
   // its data inputs are still at other times
@@ -311,8 +315,12 @@
     .capture_arm           (capture_arm),
     .capture_trigger       (capture_trigger),
     .cfg_trigger_window    (cfg_trigger_window),
+    .cfg_trigger_error     (cfg_trigger_error),
     .cfg_trigger_bus       (cfg_trigger_bus),
     .cfg_capture_post      (cfg_capture_post),
+    .frame_write_req       (frame_write_req),
+    .frame_write_bus       (frame_write_bus),
+    .frame_status          (frame_write_data[34:32]),
     .clear_pointers        (clear_pointers),
     .capture_clock_request (capture_clock_request),
     .capture_write_req     (capture_write_req),
@@ -367,7 +375,7 @@
   // ==========================================================================
 
   // The window region takes each word one cycle after F0, from a register
-  // of its own, so that its level-1 request can be registered too.
+  // of its own, so that its level-2 request can be registered too.
   logic        f1_valid;
   logic [2:0]  f1_channel;
   logic [9:0]  f1_sample;
@@ -435,9 +443,6 @@
   logic [2:0]                  symbol_bus;
   logic [3:0]                  symbol_value;
   logic                        symbol_invalid;
-  logic                        frame_write_req;
-  logic [2:0]                  frame_write_bus;
-  logic [63:0]                 frame_write_data;
   logic                        delay_clock_request;
   logic                        filter_clock_request;
   logic                        timing_clock_request;
@@ -625,6 +630,7 @@
     .capture_arm           (capture_arm),
     .capture_trigger       (capture_trigger),
     .cfg_trigger_window    (cfg_trigger_window),
+    .cfg_trigger_error     (cfg_trigger_error),
     .cfg_trigger_bus       (cfg_trigger_bus),
     .cfg_capture_post      (cfg_capture_post),
     .frame_read_ptr        (frame_read_ptr),
@@ -740,7 +746,7 @@
   );
 
   // ==========================================================================
-  // Level-1 enable
+  // Level-2 window enable
   // ==========================================================================
 
   // Every term is a flop or a few gates from flops, so that the enable
@@ -763,7 +769,7 @@
   assign core_in_reset = ~core_rst_n;
 
   assert property (@(posedge clk) disable iff (core_in_reset) !window_enable_needed || window_enable)
-    else $error("clampa_core: level-1 window gate closed in a cycle that needs it");
+    else $error("clampa_core: level-2 window gate closed in a cycle that needs it");
 
   // ==========================================================================
   // Core gate enable
--- a/rtl/memory_access.sv
+++ b/rtl/memory_access.sv
@@ -322,7 +322,7 @@
     end
   end
 
-  // The level-1 gate sits near the clock root, so its term is taken from
+  // The window gate sits near the clock root, so its term is taken from
   // the registered requests alone. A dropped frame or a host access answered
   // without the macro costs one spare window clock edge and no macro access.
   assign macro_clock_request = slot_read_req | capture_write_req | frame_write_req | host_pending
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -38,6 +38,7 @@
   output logic                     capture_arm,
   output logic                     capture_trigger,
   output logic                     cfg_trigger_window,
+  output logic                     cfg_trigger_error,
   output logic [2:0]               cfg_trigger_bus,
   output logic [8:0]               cfg_capture_post,
   output logic [8*7-1:0]           frame_read_ptr,
@@ -168,6 +169,7 @@
   logic [7:0]  crc_poly;
   logic [7:0]  crc_seed;
   logic        trigger_window;
+  logic        trigger_error;
   logic [2:0]  trigger_bus;
   logic [8:0]  capture_post;
 
@@ -251,9 +253,11 @@
   always_ff @(posedge register_clk or negedge rst_n) begin
     if (!rst_n) begin
       trigger_window <= 1'b0;
+      trigger_error  <= 1'b0;
       trigger_bus    <= '0;
     end else if (write_capture_control) begin
       trigger_window <= host_write_data[2];
+      trigger_error  <= host_write_data[3];
       trigger_bus    <= host_write_data[6:4];
     end
   end
@@ -408,7 +412,7 @@
       end
       5'h01 : begin
         case (index[2:0])
-          3'd0    : register_data = {25'd0, trigger_bus, 1'b0, trigger_window, 2'd0};
+          3'd0    : register_data = {25'd0, trigger_bus, trigger_error, trigger_window, 2'd0};
           3'd1    : register_data = {23'd0, capture_post};
           3'd2    : register_data = {29'd0, capture_done, capture_triggered, capture_armed};
           3'd3    : register_data = 32'd0;
@@ -453,6 +457,7 @@
   assign cfg_crc_poly         = crc_poly;
   assign cfg_crc_seed         = crc_seed;
   assign cfg_trigger_window   = trigger_window;
+  assign cfg_trigger_error    = trigger_error;
   assign cfg_trigger_bus      = trigger_bus;
   assign cfg_capture_post     = capture_post;
 
--- a/rtl/window_stage.sv
+++ b/rtl/window_stage.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// window_stage.sv : F1 word register and level-1 window request
+// window_stage.sv : F1 word register and level-2 window request
 // ============================================================================
 
 module window_stage (
@@ -81,12 +81,12 @@
   end
 
   // --------------------------------------------------------------------------
-  // Level-1 request for the next cycle
+  // Level-2 request for the next cycle
   // --------------------------------------------------------------------------
 
   // A register of the window region changes only on an edge of its own
   // gate, so the region needs the next edge only for a word taken now or an
-  // enable of the region that is high now. The level-1 gate sits near the
+  // enable of the region that is high now. The window gate sits near the
   // clock root, which leaves no time for logic behind its enable.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
