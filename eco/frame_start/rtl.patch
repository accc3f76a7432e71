diff --git a/rtl/lce_in_stream.sv b/rtl/lce_in_stream.sv
index 0807b4d..ac5a2d1 100644
--- a/rtl/lce_in_stream.sv
+++ b/rtl/lce_in_stream.sv
@@ -2,7 +2,8 @@
 // The parser sends column beats to the window write ports and block rows to lce_cur_block,
 // and tells lce_search when a block's rows or a record's columns are in. Between frames
 // it discards beats until one with tuser, and within a frame it keeps counting through
-// framing errors.
+// framing errors. Each skid buffer entry that takes a tuser beat also takes the settings
+// standing at that edge, and the search and the output stream latch those at frame_start.
 
 module lce_in_stream (
   input  logic        clk,
@@ -18,9 +19,21 @@ module lce_in_stream (
 
   // Settings
   input  logic        cfg_enable,
+  input  logic        cfg_intra_en,
+  input  logic [7:0]  cfg_width,
+  input  logic [7:0]  cfg_height,
+  input  logic [7:0]  cfg_lambda,
+  input  logic [4:0]  cfg_scene_thresh,
   input  logic [7:0]  frame_width,
   input  logic [7:0]  frame_height,
 
+  // Settings of the frame at frame_start
+  output logic        start_intra_en,
+  output logic [7:0]  start_width,
+  output logic [7:0]  start_height,
+  output logic [7:0]  start_lambda,
+  output logic [4:0]  start_scene_thresh,
+
   // Block sequencing
   output logic        frame_start,
   output logic        blk_rows_done,
@@ -51,7 +64,8 @@ module lce_in_stream (
   // Events
   output logic        framing_error,
   output logic        stall,
-  output logic        frame_open
+  output logic        frame_open,
+  output logic        frame_waiting
 );
 
   // Skid buffer
@@ -107,15 +121,66 @@ module lce_in_stream (
     assign entry_user[e] = user;
   end
 
+  // Frame settings of each entry
+  // An entry takes the settings with a tuser beat. If ENABLE was clear then, it takes them
+  // again at the first edge that sees ENABLE set, because its frame starts there.
+  logic [1:0]  entry_held;
+  logic        entry_enable       [2];
+  logic        entry_intra_en     [2];
+  logic [7:0]  entry_width        [2];
+  logic [7:0]  entry_height       [2];
+  logic [7:0]  entry_lambda       [2];
+  logic [4:0]  entry_scene_thresh [2];
+
+  for (genvar e = 0; e < 2; e++) begin : g_settings
+    logic       settings_clk;
+    logic       settings_load;
+    logic       enable;
+    logic       intra_en;
+    logic [7:0] width;
+    logic [7:0] height;
+    logic [7:0] lambda;
+    logic [4:0] scene_thresh;
+
+    assign entry_held[e] = (count == 2'd2) | ((count == 2'd1) & (read_ptr == 1'(e)));
+    assign settings_load = (push & s_axis_tuser & (write_ptr == 1'(e)))
+                         | (entry_held[e] & entry_user[e] & ~enable & cfg_enable);
+
+    lce_clock_gate u_settings_gate (
+      .clk     (clk),
+      .en      (settings_load | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (settings_clk)
+    );
+
+    always_ff @(posedge settings_clk) begin
+      enable       <= cfg_enable;
+      intra_en     <= cfg_intra_en;
+      width        <= cfg_width;
+      height       <= cfg_height;
+      lambda       <= cfg_lambda;
+      scene_thresh <= cfg_scene_thresh;
+    end
+
+    assign entry_enable[e]       = enable;
+    assign entry_intra_en[e]     = intra_en;
+    assign entry_width[e]        = width;
+    assign entry_height[e]       = height;
+    assign entry_lambda[e]       = lambda;
+    assign entry_scene_thresh[e] = scene_thresh;
+  end
+
   logic        head_valid;
   logic [63:0] head_data;
   logic        head_last;
   logic        head_user;
+  logic        head_enable;
 
-  assign head_valid = (count != 2'd0);
-  assign head_data  = entry_data[read_ptr];
-  assign head_last  = entry_last[read_ptr];
-  assign head_user  = entry_user[read_ptr];
+  assign head_valid  = (count != 2'd0);
+  assign head_data   = entry_data[read_ptr];
+  assign head_last   = entry_last[read_ptr];
+  assign head_user   = entry_user[read_ptr];
+  assign head_enable = entry_enable[read_ptr];
 
   // Parser state
   typedef enum logic [2:0] {
@@ -148,9 +213,11 @@ module lce_in_stream (
   logic       row_take;
   logic       header_take;
 
+  // A frame whose entry took ENABLE clear may still be read out in the cycle that ENABLE
+  // is set, as its entry takes the settings again at the same edge.
   assign frame_beat   = (state == IDLE) & head_valid & head_user;
   assign discard_beat = (state == IDLE) & head_valid & ~head_user & cfg_enable;
-  assign column_beat  = (state == PREFILL) | (state == COLUMNS) | (frame_beat & cfg_enable);
+  assign column_beat  = (state == PREFILL) | (state == COLUMNS) | (frame_beat & (head_enable | cfg_enable));
   assign row_beat     = (state == ROWS);
 
   // Prefill columns -3 to +3 sit in slots 5, 6, 7, 0, 1, 2, 3.
@@ -401,6 +468,13 @@ module lce_in_stream (
     end
   end
 
+  // The entry that frame_start names was read out at the edge before.
+  assign start_intra_en     = entry_intra_en[~read_ptr];
+  assign start_width        = entry_width[~read_ptr];
+  assign start_height       = entry_height[~read_ptr];
+  assign start_lambda       = entry_lambda[~read_ptr];
+  assign start_scene_thresh = entry_scene_thresh[~read_ptr];
+
   logic header_clk;
 
   lce_clock_gate u_header_gate (
@@ -415,10 +489,26 @@ module lce_in_stream (
     blk_col_b <= head_data[31:16];
   end
 
-  // A frame is open from the edge that takes its first beat at the port, so a
-  // frame start still waiting in the skid buffer counts.
-  assign frame_open = (state != IDLE) | ((count != 2'd0) & entry_user[read_ptr]) |
-                      ((count == 2'd2) & entry_user[~read_ptr]);
+  // Frames not yet with the output side
+  // A frame is open here from its first beat at the port until frame_start, after which
+  // lce_out_stream holds it until its summary has left. The parser can still be taking the
+  // last beats of a frame whose summary has left, and those must not count.
+  logic [1:0] frame_held;
+  logic [1:0] frame_started;
+
+  assign frame_held    = entry_held & {entry_user[1], entry_user[0]};
+  assign frame_started = frame_held & {entry_enable[1], entry_enable[0]};
+  assign frame_open    = (|frame_held) | frame_start;
+
+  // A started frame's first beat in the skid buffer, one edge late, so that the busy
+  // count runs two edges behind the port
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_waiting <= 1'b0;
+    end else begin
+      frame_waiting <= |frame_started;
+    end
+  end
 
   // The beat on offer at the port is the parser's next beat advanced by the beats in the
   // skid buffer. It is among a block's first nine beats in the header and rows, and in
diff --git a/rtl/lce_out_stream.sv b/rtl/lce_out_stream.sv
index 3324cc2..0057e71 100644
--- a/rtl/lce_out_stream.sv
+++ b/rtl/lce_out_stream.sv
@@ -12,6 +12,7 @@ module lce_out_stream (
 
   // frame settings
   input  logic        frame_start,
+  input  logic        frame_waiting,
   input  logic [4:0]  cfg_scene_thresh,
 
   // block results
@@ -74,7 +75,8 @@ module lce_out_stream (
   logic [31:0] inter_next;
   logic        summary_push;
 
-  // Only a frame taller than 135 block rows can reach the inter limit
+  // No legal frame reaches the limit: 61,200 blocks at a forward cost of at most 33,150
+  // sum to 2,028,780,000.
   assign inter_next = {1'b0, inter_sum} + 32'(blk_res_fwd_cost);
 
   logic sums_clk;
@@ -361,10 +363,10 @@ module lce_out_stream (
     end
   end
 
-  // The frame start pulse comes two edges after the port took the first beat,
-  // and a frame closes one edge after its summary left, from the registered
-  // handshake, so that m_axis_tready reaches no adder.
-  assign busy = (frames_open != 4'd0) | frame_start;
+  // A frame counts from two edges after its start at the port, by frame_waiting, until one
+  // edge after its summary left, from the registered handshake, so that m_axis_tready
+  // reaches no adder.
+  assign busy = (frames_open != 4'd0) | frame_waiting;
 
   // Frames whose summary beat has not left. frames_open still counts a frame
   // for one edge after its summary.
diff --git a/rtl/lce_regs.sv b/rtl/lce_regs.sv
index 434ad13..fe28c00 100644
--- a/rtl/lce_regs.sv
+++ b/rtl/lce_regs.sv
@@ -35,7 +35,7 @@ module lce_regs #(
   input  logic        s_axil_rready,
   output logic        irq,
 
-  // settings, clk_cfg flops read by the core at frame start
+  // settings, clk_cfg flops read by the core at each frame's first beat
   output logic        cfg_enable,
   output logic        cfg_intra_en,
   output logic [7:0]  cfg_width,
diff --git a/rtl/lce_search.sv b/rtl/lce_search.sv
index 194f145..c9a4bf5 100644
--- a/rtl/lce_search.sv
+++ b/rtl/lce_search.sv
@@ -14,7 +14,7 @@ module lce_search
   input  logic                    rst_n,
   input  logic                    scan_en,
 
-  // Settings from the register file, latched at frame_start
+  // Settings taken with the frame's first beat, latched at frame_start
   input  logic                    cfg_intra_en,
   input  logic [7:0]              cfg_width,
   input  logic [7:0]              cfg_height,
diff --git a/rtl/yecla_lce.sv b/rtl/yecla_lce.sv
index 4330809..e361e54 100644
--- a/rtl/yecla_lce.sv
+++ b/rtl/yecla_lce.sv
@@ -82,6 +82,11 @@ module yecla_lce #(
   logic [7:0] frame_width;
   logic [7:0] frame_height;
   logic [7:0] frame_lambda;
+  logic       start_intra_en;
+  logic [7:0] start_width;
+  logic [7:0] start_height;
+  logic [7:0] start_lambda;
+  logic [4:0] start_scene_thresh;
 
   // Input stream
   logic        in_tready;
@@ -105,44 +110,56 @@ module yecla_lce #(
   logic        framing_error;
   logic        stall;
   logic        in_frame_open;
+  logic        frame_waiting;
   logic        head_offered;
   logic        head_held;
   logic        full_seen;
 
   lce_in_stream u_in (
-    .clk           (clk_core),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .s_axis_tdata  (s_axis_tdata),
-    .s_axis_tvalid (s_axis_tvalid),
-    .s_axis_tlast  (s_axis_tlast),
-    .s_axis_tuser  (s_axis_tuser),
-    .tready_q      (in_tready),
-    .cfg_enable    (cfg_enable),
-    .frame_width   (frame_width),
-    .frame_height  (frame_height),
-    .frame_start   (frame_start),
-    .blk_rows_done (blk_rows_done),
-    .blk_buf       (blk_buf),
-    .blk_col_f     (blk_col_f),
-    .blk_col_b     (blk_col_b),
-    .cols_done     (cols_done),
-    .cols_allowed  (cols_allowed),
-    .rows_allowed  (rows_allowed),
-    .wr_valid      (wr_valid),
-    .wr_slot       (wr_slot),
-    .wr_row        (wr_row),
-    .wr_data       (wr_data),
-    .wr_ready      (wr_ready),
-    .cur_wr_valid  (cur_wr_valid),
-    .cur_wr_buf    (cur_wr_buf),
-    .cur_wr_row    (cur_wr_row),
-    .cur_wr_data   (cur_wr_data),
-    .head_offered  (head_offered),
-    .head_held     (head_held),
-    .framing_error (framing_error),
-    .stall         (stall),
-    .frame_open    (in_frame_open)
+    .clk                (clk_core),
+    .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
+    .s_axis_tdata       (s_axis_tdata),
+    .s_axis_tvalid      (s_axis_tvalid),
+    .s_axis_tlast       (s_axis_tlast),
+    .s_axis_tuser       (s_axis_tuser),
+    .tready_q           (in_tready),
+    .cfg_enable         (cfg_enable),
+    .cfg_intra_en       (cfg_intra_en),
+    .cfg_width          (cfg_width),
+    .cfg_height         (cfg_height),
+    .cfg_lambda         (cfg_lambda),
+    .cfg_scene_thresh   (cfg_scene_thresh),
+    .frame_width        (frame_width),
+    .frame_height       (frame_height),
+    .start_intra_en     (start_intra_en),
+    .start_width        (start_width),
+    .start_height       (start_height),
+    .start_lambda       (start_lambda),
+    .start_scene_thresh (start_scene_thresh),
+    .frame_start        (frame_start),
+    .blk_rows_done      (blk_rows_done),
+    .blk_buf            (blk_buf),
+    .blk_col_f          (blk_col_f),
+    .blk_col_b          (blk_col_b),
+    .cols_done          (cols_done),
+    .cols_allowed       (cols_allowed),
+    .rows_allowed       (rows_allowed),
+    .wr_valid           (wr_valid),
+    .wr_slot            (wr_slot),
+    .wr_row             (wr_row),
+    .wr_data            (wr_data),
+    .wr_ready           (wr_ready),
+    .cur_wr_valid       (cur_wr_valid),
+    .cur_wr_buf         (cur_wr_buf),
+    .cur_wr_row         (cur_wr_row),
+    .cur_wr_data        (cur_wr_data),
+    .head_offered       (head_offered),
+    .head_held          (head_held),
+    .framing_error      (framing_error),
+    .stall              (stall),
+    .frame_open         (in_frame_open),
+    .frame_waiting      (frame_waiting)
   );
 
   // Pass issue
@@ -488,10 +505,10 @@ module yecla_lce #(
     .clk                (clk_core),
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
-    .cfg_intra_en       (cfg_intra_en),
-    .cfg_width          (cfg_width),
-    .cfg_height         (cfg_height),
-    .cfg_lambda         (cfg_lambda),
+    .cfg_intra_en       (start_intra_en),
+    .cfg_width          (start_width),
+    .cfg_height         (start_height),
+    .cfg_lambda         (start_lambda),
     .frame_intra_en     (),
     .frame_width        (frame_width),
     .frame_height       (frame_height),
@@ -584,7 +601,8 @@ module yecla_lce #(
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
     .frame_start        (frame_start),
-    .cfg_scene_thresh   (cfg_scene_thresh),
+    .frame_waiting      (frame_waiting),
+    .cfg_scene_thresh   (start_scene_thresh),
     .blk_res_valid      (blk_res_valid),
     .blk_res_ready      (blk_res_ready),
     .blk_res_last       (blk_res_last),
