--- a/rtl/lce_regs.sv
+++ b/rtl/lce_regs.sv
@@ -410,16 +410,20 @@
   end
 
   // Events: each is held as a request until clk_cfg answers. One that comes
-  // while the answer is still high waits in core_event_more.
+  // while the answer is still high waits in core_event_more. A core reset
+  // leaves the requests to clk_cfg, so that an event raised at the reset's
+  // first edge is still reported. Power-on holds both resets together, and
+  // eight core edges with both domains in reset drop every request.
   logic [2:0] core_event;
   logic [2:0] core_event_more;
+  logic [7:0] core_both_reset;
 
   assign core_event[EVENT_FRAME_DONE] = frame_done;
   assign core_event[EVENT_SCENE_CUT] = frame_done & frame_scene_cut;
   assign core_event[EVENT_ERROR] = framing_error;
 
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) begin
+    if (&core_both_reset) begin
       core_event_req <= '0;
       core_event_more <= '0;
     end else begin
@@ -437,12 +441,7 @@
 
   // Aborted frame. The core reset raises this request itself, at its first
   // edge, while the flops behind frame_open still hold the state from before
-  // the reset, so the request has no core reset of its own and waits for
-  // clk_cfg like the other events. At power-on it starts at random, and
-  // nothing tells that from a core reset inside a register reset. Power-on
-  // holds both resets together, so eight core edges with both domains in
-  // reset drop the request.
-  logic [7:0] core_both_reset;
+  // the reset, and it waits for clk_cfg like the other events.
 
   always_ff @(posedge clk_core) begin
     core_both_reset <= {core_both_reset[6:0], ~core_rst_n & ~cfg_rst_n};
