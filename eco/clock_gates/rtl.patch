diff --git a/rtl/lce_best.sv b/rtl/lce_best.sv
index 2338598..9d4722a 100644
--- a/rtl/lce_best.sv
+++ b/rtl/lce_best.sv
@@ -70,7 +70,13 @@ module lce_best
   end
 
   // Stage 1: winner of each group
+  // With no valid lane the winner is the empty candidate, so a group register changes
+  // only while a lane is valid or while it still holds a valid winner, and the pass
+  // register behind it follows one stage later. We gate on that rather than on pass_done
+  // because a core reset copies these registers through the result registers into the
+  // search and the output FIFO, so they must match a register loaded in every cycle.
   candidate_t group_best [GROUPS];
+  logic       group_clk;
   logic       stage1_done;
   logic [1:0] stage1_kind;
   logic       stage1_ref;
@@ -103,11 +109,18 @@ module lce_best
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge group_clk) begin
       group_best[g] <= winner;
     end
   end
 
+  lce_clock_gate u_group_gate (
+    .clk     (clk),
+    .en      ((|lane_valid) | group_best[0].valid | group_best[1].valid | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (group_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage1_done <= 1'b0;
@@ -125,13 +138,21 @@ module lce_best
 
   // Stage 2: winner of the pass
   candidate_t pass_best;
+  logic       pass_clk;
   logic       stage2_done;
   logic [1:0] stage2_kind;
   logic       stage2_ref;
   logic       stage2_first;
   logic       stage2_last;
 
-  always_ff @(posedge clk) begin
+  lce_clock_gate u_pass_gate (
+    .clk     (clk),
+    .en      (group_best[0].valid | group_best[1].valid | pass_best.valid | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (pass_clk)
+  );
+
+  always_ff @(posedge pass_clk) begin
     if ({~group_best[0].valid, group_best[0].cost, group_best[0].idx}
         <= {~group_best[1].valid, group_best[1].cost, group_best[1].idx}) begin
       pass_best <= group_best[0];
diff --git a/rtl/lce_in_stream.sv b/rtl/lce_in_stream.sv
index 658c04b..0807b4d 100644
--- a/rtl/lce_in_stream.sv
+++ b/rtl/lce_in_stream.sv
@@ -208,13 +208,28 @@ module lce_in_stream (
   end
 
   // Record parser
-  always_ff @(posedge clk) begin
+  // The state moves only at a record's or a block's last beat and outside the beat
+  // streams, so everything but the beat count sits behind a gate that stays closed
+  // while a prefill, column or row record is mid-way.
+  logic parser_clk;
+  logic parser_step;
+
+  assign parser_step = ~(((state == PREFILL) | (state == COLUMNS)) & (row != 6'd63))
+                     & ~((state == ROWS) & (row[2:0] != 3'd7));
+
+  lce_clock_gate u_parser_gate (
+    .clk     (clk),
+    .en      (parser_step | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (parser_clk)
+  );
+
+  always_ff @(posedge parser_clk) begin
     if (!rst_n) begin
       state          <= IDLE;
       in_prefill     <= 1'b0;
       column_ref     <= 1'b0;
       prefill_column <= '0;
-      row            <= '0;
     end else begin
       case (state)
         IDLE: begin
@@ -223,13 +238,11 @@ module lce_in_stream (
             in_prefill     <= 1'b1;
             column_ref     <= 1'b0;
             prefill_column <= '0;
-            row            <= 6'd1;
           end
         end
 
         PREFILL: begin
           if (column_take) begin
-            row <= row + 6'd1;
             if (row == 6'd63) begin
               prefill_column <= (prefill_column == 3'd6) ? 3'd0 : prefill_column + 3'd1;
               if (prefill_column == 3'd6) begin
@@ -245,29 +258,21 @@ module lce_in_stream (
         HEADER: begin
           if (header_take) begin
             state <= ROWS;
-            row   <= '0;
           end
         end
 
         ROWS: begin
-          if (row_take) begin
-            row <= row + 6'd1;
-            if (last_row_beat) begin
-              state      <= COLUMNS;
-              column_ref <= 1'b0;
-              row        <= '0;
-            end
+          if (row_take & last_row_beat) begin
+            state      <= COLUMNS;
+            column_ref <= 1'b0;
           end
         end
 
         COLUMNS: begin
-          if (column_take) begin
-            row <= row + 6'd1;
-            if (row == 6'd63) begin
-              column_ref <= ~column_ref;
-              if (last_column_beat) begin
-                state <= DRAIN;
-              end
+          if (column_take & (row == 6'd63)) begin
+            column_ref <= ~column_ref;
+            if (last_column_beat) begin
+              state <= DRAIN;
             end
           end
         end
@@ -284,7 +289,6 @@ module lce_in_stream (
               in_prefill     <= 1'b1;
               column_ref     <= 1'b0;
               prefill_column <= '0;
-              row            <= '0;
             end else begin
               state <= IDLE;
             end
@@ -298,6 +302,48 @@ module lce_in_stream (
     end
   end
 
+  // Beat count within a record
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      row <= '0;
+    end else begin
+      case (state)
+        IDLE: begin
+          if (column_take) begin
+            row <= 6'd1;
+          end
+        end
+
+        PREFILL, COLUMNS: begin
+          if (column_take) begin
+            row <= row + 6'd1;
+          end
+        end
+
+        HEADER: begin
+          if (header_take) begin
+            row <= '0;
+          end
+        end
+
+        ROWS: begin
+          if (row_take) begin
+            row <= last_row_beat ? 6'd0 : row + 6'd1;
+          end
+        end
+
+        DRAIN: begin
+          if (drained & ~in_prefill & last_block_n & ~last_block_m) begin
+            row <= '0;
+          end
+        end
+
+        default: begin
+        end
+      endcase
+    end
+  end
+
   // Block position: cleared by a frame's first column beat, stepped as a block record's
   // drain ends
   logic block_clk;
diff --git a/rtl/lce_intra_pred.sv b/rtl/lce_intra_pred.sv
index c567873..f150b74 100644
--- a/rtl/lce_intra_pred.sv
+++ b/rtl/lce_intra_pred.sv
@@ -42,17 +42,11 @@ module lce_intra_pred
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      load_e2    <= 1'b0;
-      load_e3    <= 1'b0;
-      steps_left <= '0;
+      load_e2 <= 1'b0;
+      load_e3 <= 1'b0;
     end else begin
       load_e2 <= start;
       load_e3 <= load_e2;
-      if (load_e2) begin
-        steps_left <= 4'd8;
-      end else if (step) begin
-        steps_left <= steps_left - 4'd1;
-      end
     end
   end
 
@@ -98,6 +92,7 @@ module lce_intra_pred
 
   // Running planar terms and the left column, one row a step
   logic        running_clk;
+  logic        running_moved;
   logic [11:0] planar_base [8];
   logic [63:0] left_shift;
 
@@ -108,6 +103,22 @@ module lce_intra_pred
     .gclk    (running_clk)
   );
 
+  always_ff @(posedge running_clk) begin
+    if (!rst_n) begin
+      steps_left <= '0;
+    end else if (load_e2) begin
+      steps_left <= 4'd8;
+    end else begin
+      steps_left <= steps_left - 4'd1;
+    end
+  end
+
+  // The rows below change only at the edge after a running step, the last one included.
+  // The running registers also load in reset, so the flag is set by reset as well.
+  always_ff @(posedge clk) begin
+    running_moved <= load_e2 | step | ~rst_n;
+  end
+
   always_ff @(posedge running_clk) begin
     if (load_e2) begin
       for (int i = 0; i < 8; i++) begin
@@ -142,7 +153,16 @@ module lce_intra_pred
   end
 
   // Planar and horizontal of the next row
-  always_ff @(posedge clk) begin
+  logic row_clk;
+
+  lce_clock_gate u_row_gate (
+    .clk     (clk),
+    .en      (running_moved | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
     pred_horizontal <= left_shift[7:0];
     for (int i = 0; i < 8; i++) begin
       pred_planar[8*i +: 8] <= 8'((planar_base[i] + 12'((7 - i) * left_shift[7:0])) >> 4);
diff --git a/rtl/lce_lane.sv b/rtl/lce_lane.sv
index 4c1cbb1..a2200d1 100644
--- a/rtl/lce_lane.sv
+++ b/rtl/lce_lane.sv
@@ -61,7 +61,18 @@ module lce_lane
                    ~(in_load & (in_row != 3'd0)) | (load_q & (row_q == in_row - 3'd1)))
     else $error("lane row out of order");
 
-  always_ff @(posedge clk) begin
+  // The row registers load only with a row, so the differences and the
+  // butterflies stay still between passes.
+  logic input_clk;
+
+  lce_clock_gate u_input_gate (
+    .clk     (clk),
+    .en      (in_load | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     row_q  <= in_row;
     pred_q <= in_pred;
     cur_q  <= in_cur;
@@ -73,10 +84,22 @@ module lce_lane
   if (BIDIR) begin : g_bidir
     logic [63:0] pred_b_q;
     logic        bidir_q;
+    logic        backward_clk;
+
+    always_ff @(posedge input_clk) begin
+      bidir_q <= in_bidir;
+    end
 
-    always_ff @(posedge clk) begin
+    // The second prediction is read only in a bidirectional pass.
+    lce_clock_gate u_backward_gate (
+      .clk     (clk),
+      .en      ((in_load & in_bidir) | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (backward_clk)
+    );
+
+    always_ff @(posedge backward_clk) begin
       pred_b_q <= in_pred_b;
-      bidir_q  <= in_bidir;
     end
 
     // C - ((F + B + 1) >> 1) equals (2C - F - B) >> 1 with an arithmetic shift.
@@ -108,7 +131,16 @@ module lce_lane
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic pair_clk;
+
+  lce_clock_gate u_pair_gate (
+    .clk     (clk),
+    .en      (load_q | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (pair_clk)
+  );
+
+  always_ff @(posedge pair_clk) begin
     h1_row <= row_q;
     for (int g = 0; g < 2; g++) begin
       for (int p = 0; p < 2; p++) begin
@@ -135,7 +167,16 @@ module lce_lane
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic horizontal_clk;
+
+  lce_clock_gate u_horizontal_gate (
+    .clk     (clk),
+    .en      (h1_valid | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (horizontal_clk)
+  );
+
+  always_ff @(posedge horizontal_clk) begin
     h2_row  <= h1_row;
     restart <= (h1_row[1:0] == 2'd0);
     for (int u = 0; u < 4; u++) begin
@@ -183,7 +224,7 @@ module lce_lane
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge acc_clk) begin
     acc_bottom <= h2_row[2];
   end
 
@@ -225,7 +266,7 @@ module lce_lane
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge half_clk) begin
     half_bottom <= acc_bottom;
   end
 
@@ -299,7 +340,17 @@ module lce_lane
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The cost is read only with out_valid.
+  logic cost_clk;
+
+  lce_clock_gate u_cost_gate (
+    .clk     (clk),
+    .en      ((half_valid & half_bottom) | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (cost_clk)
+  );
+
+  always_ff @(posedge cost_clk) begin
     out_cost <= (total[17:16] != 2'b00) ? COST_MAX : total[15:0];
   end
 
diff --git a/rtl/lce_lane_feed.sv b/rtl/lce_lane_feed.sv
index f569043..e4b097e 100644
--- a/rtl/lce_lane_feed.sv
+++ b/rtl/lce_lane_feed.sv
@@ -154,17 +154,35 @@ module lce_lane_feed
   assign lane_vy = intra ? 8'd0 : descriptor_vy;
 
   // Table bits, differences at E2 and bits at E3
+  // The lanes take the bits with row 0, at E4 at the earliest, so the bits load only at E3
+  // and skip the half-updated value that E2 would give them.
+  logic              difference_clk;
+  logic              bits_clk;
   logic signed [8:0] diff_x [LANES];
   logic signed [8:0] diff_y;
 
-  always_ff @(posedge clk) begin
+  lce_clock_gate u_difference_gate (
+    .clk     (clk),
+    .en      (issued_e1 | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (difference_clk)
+  );
+
+  lce_clock_gate u_bits_gate (
+    .clk     (clk),
+    .en      (issued_e2 | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (bits_clk)
+  );
+
+  always_ff @(posedge difference_clk) begin
     for (int l = 0; l < LANES; l++) begin
       diff_x[l] <= 9'($signed(candidate_vx[l])) - 9'($signed(descriptor_pvx));
     end
     diff_y <= 9'($signed(descriptor_vy)) - 9'($signed(descriptor_pvy));
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bits_clk) begin
     for (int l = 0; l < LANES; l++) begin
       if (inter) begin
         lane_bits[l] <= 6'(lce_bits(diff_x[l])) + 6'(lce_bits(diff_y));
@@ -320,11 +338,19 @@ module lce_lane_feed
 
   // Pass end, delayed to the lanes' cost registers
   logic [LANE_LATENCY:0] end_pipe;
+  logic                  end_clk;
   logic [1:0]            end_kind;
   logic                  end_ref;
   logic                  end_first;
   logic                  end_last;
 
+  lce_clock_gate u_end_gate (
+    .clk     (clk),
+    .en      (end_row | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (end_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       end_pipe <= '0;
@@ -333,7 +359,7 @@ module lce_lane_feed
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge end_clk) begin
     if (end_row) begin
       end_kind  <= active_kind;
       end_ref   <= active_ref;
diff --git a/rtl/lce_out_stream.sv b/rtl/lce_out_stream.sv
index 5c6c119..3324cc2 100644
--- a/rtl/lce_out_stream.sv
+++ b/rtl/lce_out_stream.sv
@@ -104,7 +104,16 @@ module lce_out_stream (
 
   assign thresh_pop = blk_take & blk_res_last;
 
-  always_ff @(posedge clk) begin
+  logic thresh_clk;
+
+  lce_clock_gate u_thresh_gate (
+    .clk     (clk),
+    .en      (frame_start | thresh_pop | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (thresh_clk)
+  );
+
+  always_ff @(posedge thresh_clk) begin
     if (!rst_n) begin
       thresh_count <= '0;
     end else begin
@@ -112,7 +121,7 @@ module lce_out_stream (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge thresh_clk) begin
     if (frame_start && (thresh_count == 2'd0 || (thresh_count == 2'd1 && thresh_pop))) begin
       thresh_head <= cfg_scene_thresh;
     end else if (thresh_pop) begin
@@ -137,14 +146,10 @@ module lce_out_stream (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       summary_busy <= 1'b0;
-      summary_step <= '0;
     end else if (thresh_pop) begin
       summary_busy <= 1'b1;
-      summary_step <= '0;
     end else if (summary_push) begin
       summary_busy <= 1'b0;
-    end else if (summary_busy && !summary_ready) begin
-      summary_step <= summary_step + 3'd1;
     end
   end
 
@@ -157,6 +162,14 @@ module lce_out_stream (
     .gclk    (product_clk)
   );
 
+  always_ff @(posedge product_clk) begin
+    if (!rst_n || thresh_pop) begin
+      summary_step <= '0;
+    end else begin
+      summary_step <= summary_step + 3'd1;
+    end
+  end
+
   always_ff @(posedge product_clk) begin
     if (thresh_pop) begin
       summary_thresh <= thresh_head;
@@ -192,7 +205,16 @@ module lce_out_stream (
   assign bank_data[1] = wr_ptr[0] ? first_beat : block_beat1;
   assign fifo_data = entry[rd_ptr];
 
-  always_ff @(posedge clk) begin
+  logic pointer_clk;
+
+  lce_clock_gate u_pointer_gate (
+    .clk     (clk),
+    .en      (blk_take | summary_push | fifo_read | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk) begin
     if (!rst_n) begin
       wr_ptr <= '0;
       rd_ptr <= '0;
@@ -236,6 +258,14 @@ module lce_out_stream (
 
   assign main_free = ~main_valid | m_axis_tready;
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skid_last <= 1'b0;
+    end else if (!skid_valid) begin
+      skid_last <= fifo_data[64];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       main_valid <= 1'b0;
@@ -250,20 +280,6 @@ module lce_out_stream (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      main_last <= 1'b0;
-      skid_last <= 1'b0;
-    end else begin
-      if (main_free) begin
-        main_last <= skid_valid ? skid_last : fifo_data[64];
-      end
-      if (!skid_valid) begin
-        skid_last <= fifo_data[64];
-      end
-    end
-  end
-
   // The skid register is read only while skid_valid is high, so it loads only in the
   // cycle that sets skid_valid instead of in every cycle in which it is empty.
   logic main_clk;
@@ -283,6 +299,14 @@ module lce_out_stream (
     .gclk    (skid_clk)
   );
 
+  always_ff @(posedge main_clk) begin
+    if (!rst_n) begin
+      main_last <= 1'b0;
+    end else begin
+      main_last <= skid_valid ? skid_last : fifo_data[64];
+    end
+  end
+
   always_ff @(posedge main_clk) begin
     main_data <= skid_valid ? skid_data : fifo_data[63:0];
   end
@@ -314,10 +338,25 @@ module lce_out_stream (
     if (!rst_n) begin
       blk_done <= 1'b0;
       frame_done <= 1'b0;
-      frames_open <= '0;
     end else begin
       blk_done <= blk_take;
       frame_done <= summary_out;
+    end
+  end
+
+  logic frames_clk;
+
+  lce_clock_gate u_frames_gate (
+    .clk     (clk),
+    .en      (frame_start | frame_done | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (frames_clk)
+  );
+
+  always_ff @(posedge frames_clk) begin
+    if (!rst_n) begin
+      frames_open <= '0;
+    end else begin
       frames_open <= frames_open + 4'(frame_start) - 4'(frame_done);
     end
   end
diff --git a/rtl/lce_regs.sv b/rtl/lce_regs.sv
index e1af06c..434ad13 100644
--- a/rtl/lce_regs.sv
+++ b/rtl/lce_regs.sv
@@ -168,10 +168,18 @@ module lce_regs #(
   assign cfg_write_irq_status = cfg_write_low & (cfg_write_addr == ADDR_IRQ_STATUS);
   assign cfg_write_irq_enable = cfg_write_low & (cfg_write_addr == ADDR_IRQ_ENABLE);
 
-  // Settings
+  // Settings, loaded only by a write
   logic [3:0] cfg_irq_enable;
+  logic       cfg_settings_clk;
 
-  always_ff @(posedge clk_cfg) begin
+  lce_clock_gate u_settings_gate (
+    .clk     (clk_cfg),
+    .en      (cfg_write_go | ~cfg_rst_n),
+    .test_en (scan_en),
+    .gclk    (cfg_settings_clk)
+  );
+
+  always_ff @(posedge cfg_settings_clk) begin
     if (!cfg_rst_n) begin
       cfg_enable <= 1'b0;
       cfg_intra_en <= 1'b1;
@@ -240,11 +248,17 @@ module lce_regs #(
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
       cfg_cmd_req <= 1'b0;
-      cfg_cmd_bits <= '0;
     end else if (cfg_cmd_req && core_cmd_ack) begin
       cfg_cmd_req <= 1'b0;
     end else if (cfg_write_cmd && !cfg_cmd_pending && cfg_write_byte0[1:0] != 2'b00) begin
       cfg_cmd_req <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge cfg_settings_clk) begin
+    if (!cfg_rst_n) begin
+      cfg_cmd_bits <= '0;
+    end else if (cfg_write_cmd && !cfg_cmd_pending && cfg_write_byte0[1:0] != 2'b00) begin
       cfg_cmd_bits <= cfg_write_byte0[1:0];
     end
   end
@@ -417,12 +431,32 @@ module lce_regs #(
   logic [2:0] core_event;
   logic [2:0] core_event_more;
   logic [7:0] core_both_reset;
+  logic       core_event_clk;
+  logic       core_both_reset_clk;
 
   assign core_event[EVENT_FRAME_DONE] = frame_done;
   assign core_event[EVENT_SCENE_CUT] = frame_done & frame_scene_cut;
   assign core_event[EVENT_ERROR] = framing_error;
 
-  always_ff @(posedge clk_core) begin
+  // A request or a waiting event can only change while one of them, a new event,
+  // the drop or the core reset is present.
+  lce_clock_gate u_event_gate (
+    .clk     (clk_core),
+    .en      ((|core_event_req) | (|core_event_more) | core_abort_req | frame_done
+              | framing_error | (&core_both_reset) | ~core_rst_n),
+    .test_en (scan_en),
+    .gclk    (core_event_clk)
+  );
+
+  // The shift register takes zeros while the core is out of reset.
+  lce_clock_gate u_both_reset_gate (
+    .clk     (clk_core),
+    .en      ((|core_both_reset) | ~core_rst_n),
+    .test_en (scan_en),
+    .gclk    (core_both_reset_clk)
+  );
+
+  always_ff @(posedge core_event_clk) begin
     if (&core_both_reset) begin
       core_event_req <= '0;
       core_event_more <= '0;
@@ -439,12 +473,14 @@ module lce_regs #(
     end
   end
 
+  always_ff @(posedge core_both_reset_clk) begin
+    core_both_reset <= {core_both_reset[6:0], ~core_rst_n & ~cfg_rst_n};
+  end
+
   // Aborted frame. The core reset raises this request itself, at its first
   // edge, while the flops behind frame_open still hold the state from before
   // the reset, and it waits for clk_cfg like the other events.
-
-  always_ff @(posedge clk_core) begin
-    core_both_reset <= {core_both_reset[6:0], ~core_rst_n & ~cfg_rst_n};
+  always_ff @(posedge core_event_clk) begin
     if (&core_both_reset) begin
       core_abort_req <= 1'b0;
     end else if (!core_rst_n && frame_open) begin
@@ -513,7 +549,16 @@ module lce_regs #(
   assign core_stall_cycles = core_count[3];
 
   // Largest turnaround
-  always_ff @(posedge clk_core) begin
+  logic core_turnaround_clk;
+
+  lce_clock_gate u_turnaround_gate (
+    .clk     (clk_core),
+    .en      (ta_valid | core_clear_counters | ~core_rst_n),
+    .test_en (scan_en),
+    .gclk    (core_turnaround_clk)
+  );
+
+  always_ff @(posedge core_turnaround_clk) begin
     if (!core_rst_n || core_clear_counters) begin
       core_max_turnaround <= '0;
     end else if (ta_valid && ta_cycles > core_max_turnaround) begin
diff --git a/rtl/lce_search.sv b/rtl/lce_search.sv
index 1df5d4f..194f145 100644
--- a/rtl/lce_search.sv
+++ b/rtl/lce_search.sv
@@ -247,10 +247,6 @@ module lce_search
   logic [15:0] rec_number_next;
   logic        rec_more;
 
-  always_ff @(posedge clk) begin
-    rec_number_next <= rec_number + 16'd1;
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rec_buf <= 1'b0;
@@ -293,6 +289,29 @@ module lce_search
     end
   end
 
+  // Next record number, one cycle after each load of rec_number
+  logic rec_loaded;
+  logic rec_next_clk;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rec_loaded <= 1'b1;
+    end else begin
+      rec_loaded <= frame_start | blk_rows_done;
+    end
+  end
+
+  lce_clock_gate u_rec_next_gate (
+    .clk     (clk),
+    .en      (rec_loaded | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (rec_next_clk)
+  );
+
+  always_ff @(posedge rec_next_clk) begin
+    rec_number_next <= rec_number + 16'd1;
+  end
+
   // The credit is the number of block column records written minus the number of blocks
   // released (bidirectional pass issued). A column record may start once its block's
   // left neighbour is released, which is a credit of zero or less.
@@ -352,17 +371,31 @@ module lce_search
   // column record ended give the earliest edge at which its block can be complete.
   logic       rows_counting;
   logic [3:0] rows_seen;
+  logic       rows_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rows_counting <= 1'b0;
-      rows_seen     <= '0;
     end else if (cols_done) begin
       rows_counting <= 1'b1;
-      rows_seen     <= '0;
     end else if (blk_rows_done) begin
       rows_counting <= 1'b0;
-    end else if (rows_allowed & (rows_seen != 4'd8)) begin
+    end
+  end
+
+  lce_clock_gate u_rows_gate (
+    .clk     (clk),
+    .en      (cols_done | (rows_allowed & (rows_seen != 4'd8)) | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (rows_clk)
+  );
+
+  always_ff @(posedge rows_clk) begin
+    if (!rst_n) begin
+      rows_seen <= '0;
+    end else if (cols_done) begin
+      rows_seen <= '0;
+    end else if (!blk_rows_done && rows_allowed && rows_seen != 4'd8) begin
       rows_seen <= rows_seen + 4'd1;
     end
   end
@@ -607,6 +640,50 @@ module lce_search
   logic [1:0]             issue_pass;
   logic [1:0]             final_now;
 
+  // Neighbour pipeline gates. The words of the next block change only after a fetch, a
+  // line word or a block start, and each step loads one cycle after the step before it.
+  // The place step also reads next_n_low, so it opens after both earlier steps.
+  logic neighbour_load;
+  logic bound_load;
+  logic place_load;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      neighbour_load <= 1'b1;
+      bound_load     <= 1'b1;
+      place_load     <= 1'b1;
+    end else begin
+      neighbour_load <= fetch_start | (|vec_tag_data) | (|start);
+      bound_load     <= neighbour_load;
+      place_load     <= bound_load;
+    end
+  end
+
+  logic neighbour_clk;
+  logic bound_clk;
+  logic place_clk;
+
+  lce_clock_gate u_neighbour_gate (
+    .clk     (clk),
+    .en      (neighbour_load | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (neighbour_clk)
+  );
+
+  lce_clock_gate u_bound_gate (
+    .clk     (clk),
+    .en      (bound_load | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (bound_clk)
+  );
+
+  lce_clock_gate u_place_gate (
+    .clk     (clk),
+    .en      (bound_load | place_load | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (place_clk)
+  );
+
   for (genvar r = 0; r < 2; r++) begin : g_chain
     localparam logic REF = 1'(r);
 
@@ -628,7 +705,7 @@ module lce_search
     logic [2:0]  next_n_low;
     logic        left;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge neighbour_clk) begin
       top_word   <= {ctx_top[next_ctx][32+16*r +: 16], ctx_top[next_ctx][16*r +: 16]};
       right_word <= {ctx_topright[next_ctx][32+16*r +: 16], ctx_topright[next_ctx][16*r +: 16]};
       next_n_low <= ctx_n[next_ctx][2:0];
@@ -660,7 +737,7 @@ module lce_search
     logic [15:0] neighbour_cost;
     logic        neighbours_zero;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge bound_clk) begin
       low_x           <= min_signed(top_x, right_x);
       high_x          <= max_signed(top_x, right_x);
       low_y           <= min_signed(top_y, right_y);
@@ -669,7 +746,7 @@ module lce_search
       neighbours_zero <= ({top_y, top_x, right_y, right_x} == 32'd0);
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge place_clk) begin
       low_place  <= place_x(low_x, next_n_low);
       high_place <= place_x(high_x, next_n_low);
       low_row    <= window_row(low_y[6:1]);
@@ -1053,7 +1130,45 @@ module lce_search
       end
     end
 
+    // Seed step and descriptor gates. Their inputs move only with changed, and each step
+    // opens one cycle after the step before it. A valid descriptor already holds its
+    // final value, so its gate stays closed then.
+    logic [2:0] changed_past;
+
     always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        changed_past <= '1;
+      end else begin
+        changed_past <= {changed_past[1:0], changed};
+      end
+    end
+
+    logic vector_clk;
+    logic seed_clk;
+    logic desc_clk;
+
+    lce_clock_gate u_vector_gate (
+      .clk     (clk),
+      .en      (changed_past[0] | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (vector_clk)
+    );
+
+    lce_clock_gate u_seed_gate (
+      .clk     (clk),
+      .en      ((|changed_past[1:0]) | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (seed_clk)
+    );
+
+    lce_clock_gate u_desc_gate (
+      .clk     (clk),
+      .en      ((~desc_valid[r] & (|changed_past)) | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (desc_clk)
+    );
+
+    always_ff @(posedge vector_clk) begin
       seed_vector <= '0;
       seed_number <= '0;
       for (int k = 0; k < 5; k++) begin
@@ -1069,7 +1184,7 @@ module lce_search
     logic [7:0] seed_vy;
     logic [5:0] seed_index;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge seed_clk) begin
       seed_place      <= place_x(seed_vector[7:0], n_low);
       seed_window_row <= window_row(seed_vector[14:9]);
       seed_vy         <= seed_vector[15:8];
@@ -1148,19 +1263,41 @@ module lce_search
       end
     end
 
-    always_ff @(posedge clk) begin
-      desc_col[r]     <= next_col;
-      desc_row[r]     <= next_row;
-      desc_vph[r]     <= next_vph;
-      desc_stride2[r] <= next_stride2;
-      desc_base[r]    <= next_base;
-      desc_lanes[r]   <= next_lanes;
-      desc_idx0[r]    <= next_idx0;
-      desc_vx0[r]     <= next_vx0;
-      desc_vy[r]      <= next_vy;
-      desc_last[r]    <= ((remaining & (remaining - 9'd1)) == 9'd0);
+    logic [2:0]       pass_col;
+    logic [5:0]       pass_row;
+    logic             pass_vph;
+    logic             pass_stride2;
+    logic [3:0]       pass_base;
+    logic [LANES-1:0] pass_lanes;
+    logic [5:0]       pass_idx0;
+    logic [7:0]       pass_vx0;
+    logic [7:0]       pass_vy;
+    logic             pass_last;
+
+    always_ff @(posedge desc_clk) begin
+      pass_col     <= next_col;
+      pass_row     <= next_row;
+      pass_vph     <= next_vph;
+      pass_stride2 <= next_stride2;
+      pass_base    <= next_base;
+      pass_lanes   <= next_lanes;
+      pass_idx0    <= next_idx0;
+      pass_vx0     <= next_vx0;
+      pass_vy      <= next_vy;
+      pass_last    <= ((remaining & (remaining - 9'd1)) == 9'd0);
     end
 
+    assign desc_col[r]     = pass_col;
+    assign desc_row[r]     = pass_row;
+    assign desc_vph[r]     = pass_vph;
+    assign desc_stride2[r] = pass_stride2;
+    assign desc_base[r]    = pass_base;
+    assign desc_lanes[r]   = pass_lanes;
+    assign desc_idx0[r]    = pass_idx0;
+    assign desc_vx0[r]     = pass_vx0;
+    assign desc_vy[r]      = pass_vy;
+    assign desc_last[r]    = pass_last;
+
     // The final result must reach the running best exactly when the countdown ends.
     always_ff @(posedge clk) begin
       if (rst_n & (final_now[r] | (stage_end & (ch_stage[r] == STAGE_HALF)))) begin
@@ -1202,8 +1339,6 @@ module lce_search
         ctx_state[c]        <= CTX_FREE;
         ctx_started[c]      <= '0;
         ctx_last_issued[c]  <= '0;
-        ctx_final[c]        <= '0;
-        ctx_prep[c]         <= '0;
         ctx_pix_served[c]   <= 1'b0;
         ctx_intra_ready[c]  <= 1'b0;
         ctx_intra_issued[c] <= 1'b0;
@@ -1216,8 +1351,6 @@ module lce_search
           ctx_state[c]        <= CTX_FETCH;
           ctx_started[c]      <= '0;
           ctx_last_issued[c]  <= '0;
-          ctx_final[c]        <= '0;
-          ctx_prep[c]         <= '0;
           ctx_pix_served[c]   <= 1'b0;
           ctx_intra_ready[c]  <= 1'b0;
           ctx_intra_issued[c] <= 1'b0;
@@ -1243,14 +1376,6 @@ module lce_search
           if (issue_pass[r] & (ch_ctx[r] == 1'(c)) & (ch_stage[r] == STAGE_HALF) & desc_last[r]) begin
             ctx_last_issued[c][r] <= 1'b1;
           end
-          if (final_now[r] & (ch_ctx[r] == 1'(c))) begin
-            ctx_final[c][r] <= 1'b1;
-          end
-        end
-
-        // Bidirectional geometry and bits take three cycles after the later final.
-        if ((&ctx_final[c]) & (ctx_prep[c] != 2'd3)) begin
-          ctx_prep[c] <= ctx_prep[c] + 2'd1;
         end
 
         if (pix_ready_now & (pix_ptr == 1'(c))) begin
@@ -1276,6 +1401,48 @@ module lce_search
     end
   end
 
+  // Finals and the bidirectional preparation of each context. The geometry and bits take
+  // three cycles after the later final.
+  for (genvar c = 0; c < 2; c++) begin : g_ctx_final
+    logic       fetch_here;
+    logic       final_clk;
+    logic [1:0] finals;
+    logic [1:0] prep;
+
+    assign fetch_here = fetch_start & (rec_buf == 1'(c));
+
+    lce_clock_gate u_final_gate (
+      .clk     (clk),
+      .en      (fetch_here | (final_now[0] & (ch_ctx[0] == 1'(c))) | (final_now[1] & (ch_ctx[1] == 1'(c)))
+              | ((&finals) & (prep != 2'd3)) | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (final_clk)
+    );
+
+    always_ff @(posedge final_clk) begin
+      if (!rst_n) begin
+        finals <= '0;
+        prep   <= '0;
+      end else begin
+        if (fetch_here) begin
+          finals <= '0;
+          prep   <= '0;
+        end
+        for (int r = 0; r < 2; r++) begin
+          if (final_now[r] & (ch_ctx[r] == 1'(c))) begin
+            finals[r] <= 1'b1;
+          end
+        end
+        if ((&finals) & (prep != 2'd3)) begin
+          prep <= prep + 2'd1;
+        end
+      end
+    end
+
+    assign ctx_final[c] = finals;
+    assign ctx_prep[c]  = prep;
+  end
+
   // Context data, one gate for each event of each context
   for (genvar c = 0; c < 2; c++) begin : g_ctx_data
     logic here;
@@ -1449,26 +1616,48 @@ module lce_search
   logic [1:0][3:0] bi_q     [2];
   logic [1:0][5:0] bi_row   [2];
   logic [1:0]      bi_vph   [2];
-  logic [1:0][8:0] bi_dx    [2];
-  logic [1:0][8:0] bi_dy    [2];
-  logic [1:0][4:0] bi_bits_x [2];
-  logic [1:0][4:0] bi_bits_y [2];
-  logic [5:0]      bi_total  [2];
+  logic [5:0]      bi_total [2];
+
+  // The three steps are read only once ctx_prep has reached 3, and their inputs hold from
+  // the later final to the bidirectional issue, so they are clocked only while it counts.
+  for (genvar c = 0; c < 2; c++) begin : g_bidir
+    logic            geometry_clk;
+    logic [1:0][2:0] col;
+    logic [1:0][3:0] q;
+    logic [1:0][5:0] row;
+    logic [1:0]      vph;
+    logic [1:0][8:0] dx;
+    logic [1:0][8:0] dy;
+    logic [1:0][4:0] bits_x;
+    logic [1:0][4:0] bits_y;
+    logic [5:0]      total;
+
+    lce_clock_gate u_bi_gate (
+      .clk     (clk),
+      .en      (((&ctx_final[c]) & (ctx_prep[c] != 2'd3)) | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (geometry_clk)
+    );
 
-  always_ff @(posedge clk) begin
-    for (int c = 0; c < 2; c++) begin
+    always_ff @(posedge geometry_clk) begin
       for (int r = 0; r < 2; r++) begin
-        bi_col[c][r] <= ctx_n[c][2:0] + ctx_fvx[c][r][6:4] + {2'b00, ctx_fvx[c][r][3]};
-        bi_q[c][r]   <= position_of(ctx_fvx[c][r][3:0]);
-        bi_row[c][r] <= window_row(ctx_fvy[c][r][6:1]);
-        bi_vph[c][r] <= ctx_fvy[c][r][0];
-        bi_dx[c][r]  <= {ctx_fvx[c][r][7], ctx_fvx[c][r]} - {ctx_pvx[c][r][7], ctx_pvx[c][r]};
-        bi_dy[c][r]  <= {ctx_fvy[c][r][7], ctx_fvy[c][r]} - {ctx_pvy[c][r][7], ctx_pvy[c][r]};
-        bi_bits_x[c][r] <= lce_bits(bi_dx[c][r]);
-        bi_bits_y[c][r] <= lce_bits(bi_dy[c][r]);
+        col[r]    <= ctx_n[c][2:0] + ctx_fvx[c][r][6:4] + {2'b00, ctx_fvx[c][r][3]};
+        q[r]      <= position_of(ctx_fvx[c][r][3:0]);
+        row[r]    <= window_row(ctx_fvy[c][r][6:1]);
+        vph[r]    <= ctx_fvy[c][r][0];
+        dx[r]     <= {ctx_fvx[c][r][7], ctx_fvx[c][r]} - {ctx_pvx[c][r][7], ctx_pvx[c][r]};
+        dy[r]     <= {ctx_fvy[c][r][7], ctx_fvy[c][r]} - {ctx_pvy[c][r][7], ctx_pvy[c][r]};
+        bits_x[r] <= lce_bits(dx[r]);
+        bits_y[r] <= lce_bits(dy[r]);
       end
-      bi_total[c] <= 6'(bi_bits_x[c][0]) + 6'(bi_bits_y[c][0]) + 6'(bi_bits_x[c][1]) + 6'(bi_bits_y[c][1]);
+      total <= 6'(bits_x[0]) + 6'(bits_y[0]) + 6'(bits_x[1]) + 6'(bits_y[1]);
     end
+
+    assign bi_col[c]    = col;
+    assign bi_q[c]      = q;
+    assign bi_row[c]    = row;
+    assign bi_vph[c]    = vph;
+    assign bi_total[c]  = total;
   end
 
   // ------------------------------------------------------------------------
@@ -1752,10 +1941,35 @@ module lce_search
     assign count_next = (ta_first[r] ? 4'd0 : ta_count[r])
                       + (((ta_count[r] == 4'd15) & ~ta_first[r]) ? 4'd0 : {3'd0, counted});
 
+    // Wait and tail, clocked inside the window
+    logic tail_clk;
+
+    lce_clock_gate u_tail_gate (
+      .clk     (clk),
+      .en      (window | ~rst_n),
+      .test_en (scan_en),
+      .gclk    (tail_clk)
+    );
+
+    always_ff @(posedge tail_clk) begin
+      if (!rst_n) begin
+        ta_wait[r] <= 1'b0;
+        ta_tail[r] <= '0;
+      end else begin
+        if (begin_wait) begin
+          ta_wait[r] <= 1'b1;
+        end
+        if (start[r] & (ta_wait[r] | begin_wait)) begin
+          ta_wait[r] <= 1'b0;
+          ta_tail[r] <= 3'd3 + {2'd0, seed_vph[r]};
+        end else if (ta_tail[r] != 3'd0) begin
+          ta_tail[r] <= ta_tail[r] - 3'd1;
+        end
+      end
+    end
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        ta_wait[r]   <= 1'b0;
-        ta_tail[r]   <= '0;
         ta_count[r]  <= '0;
         ta_report[r] <= 1'b0;
         ta_first[r]  <= 1'b0;
@@ -1771,25 +1985,32 @@ module lce_search
         if (ta_open[r]) begin
           ta_count[r] <= count_next;
         end
-        if (begin_wait) begin
-          ta_wait[r] <= 1'b1;
-        end
-        if (start[r] & (ta_wait[r] | begin_wait)) begin
-          ta_wait[r] <= 1'b0;
-          ta_tail[r] <= 3'd3 + {2'd0, seed_vph[r]};
-        end else if (ta_tail[r] != 3'd0) begin
-          ta_tail[r] <= ta_tail[r] - 3'd1;
-        end
       end
     end
   end
 
+  // The count is read only with ta_valid, so it loads only on a report.
+  logic ta_cycles_clk;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ta_valid  <= 1'b0;
+      ta_valid <= 1'b0;
+    end else begin
+      ta_valid <= |ta_report;
+    end
+  end
+
+  lce_clock_gate u_ta_cycles_gate (
+    .clk     (clk),
+    .en      ((|ta_report) | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (ta_cycles_clk)
+  );
+
+  always_ff @(posedge ta_cycles_clk) begin
+    if (!rst_n) begin
       ta_cycles <= '0;
     end else begin
-      ta_valid  <= |ta_report;
       ta_cycles <= ta_report[1] ? ta_count[1] : ta_count[0];
     end
   end
