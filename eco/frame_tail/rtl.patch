diff --git a/rtl/lce_in_stream.sv b/rtl/lce_in_stream.sv
index ac5a2d1..e4d0027 100644
--- a/rtl/lce_in_stream.sv
+++ b/rtl/lce_in_stream.sv
@@ -492,11 +492,25 @@ module lce_in_stream (
   // Frames not yet with the output side
   // A frame is open here from its first beat at the port until frame_start, after which
   // lce_out_stream holds it until its summary has left. The parser can still be taking the
-  // last beats of a frame whose summary has left, and those must not count.
+  // last beats of a frame whose summary has left, and those must not count. A tuser beat
+  // counts only where the parser will take it as a frame start: at the head between frames,
+  // or behind a head beat that the parser passes before the next frame (a beat it discards,
+  // or the frame's last beat). Anywhere else it is a framing error.
+  logic       between_frames;
+  logic       head_passes;
   logic [1:0] frame_held;
   logic [1:0] frame_started;
 
-  assign frame_held    = entry_held & {entry_user[1], entry_user[0]};
+  assign between_frames = (state == IDLE)
+                        | ((state == DRAIN) & ~in_prefill & last_block_n & last_block_m);
+  assign head_passes    = (between_frames & ~head_user)
+                        | ((state == COLUMNS) & last_column_beat & last_block_n & last_block_m);
+
+  for (genvar e = 0; e < 2; e++) begin : g_frame_held
+    assign frame_held[e] = entry_held[e] & entry_user[e]
+                         & ((read_ptr == 1'(e)) ? between_frames : head_passes);
+  end
+
   assign frame_started = frame_held & {entry_enable[1], entry_enable[0]};
   assign frame_open    = (|frame_held) | frame_start;
 
