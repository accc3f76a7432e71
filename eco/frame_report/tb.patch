--- a/tb/yecla_lce_tb.sv
+++ b/tb/yecla_lce_tb.sv
@@ -435,6 +435,9 @@
   bit hold_check = 1'b0;
   logic [64:0] hold_beat = '0;
   bit scene_pending = 1'b0;
+  // sink mode 3: the summary is held at the port until report_ready_edge
+  int report_ready_edge = 0;
+  bit report_ready_pulse = 1'b0;
 
   task automatic take_output();
     logic [64:0] got;
@@ -467,6 +470,15 @@
     case (sink_mode)
       0: m_axis_tready = !turnaround_stall();
       2: m_axis_tready = 1'b0;
+      3: begin
+        if (report_ready_edge == 0) begin
+          m_axis_tready = !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1);
+        end else if (report_ready_pulse) begin
+          m_axis_tready = core_cycle + 1 == report_ready_edge;
+        end else begin
+          m_axis_tready = core_cycle + 1 >= report_ready_edge;
+        end
+      end
       default: begin
         if (sink_phase_left == 0) begin
           choice = random_below(10);
@@ -1560,6 +1572,225 @@
     read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a one-edge register reset in test mode");
   endtask
 
+  // Frame reports around a core reset. Every frame whose first beat was taken
+  // is reported once after the reset: by FRAME_DONE, with SCENE_CUT if its
+  // summary says so, when its summary beat left the port, and by ABORTED when
+  // it did not. Events that the core raised before its flops cleared are
+  // reported too.
+
+  // Edge number, or the one after it, such that it is a clk_cfg edge or, with
+  // on_cfg clear, falls between two. Called after an edge has settled, when
+  // clk_cfg is high if it rose with that edge.
+  function automatic int edge_on_phase(input int edge_number, input bit on_cfg);
+    return (((edge_number - core_cycle) % 2 == 0) == (clk_cfg == on_cfg)) ? edge_number : edge_number + 1;
+  endfunction
+
+  // Runs to edge last_edge with the core's flops cleared at edge clear_edge and
+  // the ones after it, for reset_edges edges in all. The pin falls before
+  // clear_edge - 2, the synchronizer's first sample. With offer_edge above 0
+  // the source's next beat is offered at that edge.
+  task automatic core_reset_at(input int clear_edge, input int reset_edges, input int last_edge,
+                               input int offer_edge);
+    real lead;
+    if (core_cycle + 1 > clear_edge - 2 || (offer_edge > 0 && core_cycle + 1 > offer_edge)) begin
+      fatal($sformatf("core reset for edge %0d planned at edge %0d", clear_edge, core_cycle));
+    end
+    lead = reset_lead_ns();
+    while (core_cycle < last_edge) begin
+      if (core_cycle + 1 == offer_edge) begin
+        src_stop_at = src_pos + 1;
+      end
+      if (core_cycle + 1 == clear_edge - 2) begin
+        before_edge(1'b0, lead);
+        rst_core_n = 1'b0;
+      end
+      if (core_cycle + 1 == clear_edge - 2 + reset_edges) begin
+        before_edge(1'b0, lead);
+        rst_core_n = 1'b1;
+      end
+      core_step();
+    end
+  endtask
+
+  task automatic check_report(input string trial, input logic [3:0] expected);
+    logic [31:0] status;
+    wait_status_idle({"after ", trial});
+    cfg_wait(8);
+    read_ok(REG_IRQ_STATUS, status);
+    if (status[0] !== 1'b1 && status[3] !== 1'b1) begin
+      fail($sformatf("%s: frame reported by neither FRAME_DONE nor ABORTED (IRQ_STATUS %h)", trial, status));
+    end else if (status[0] === 1'b1 && status[3] === 1'b1) begin
+      fail($sformatf("%s: frame reported twice, by FRAME_DONE and ABORTED (IRQ_STATUS %h)", trial, status));
+    end else if (status[1] === 1'b1 && status[0] !== 1'b1) begin
+      fail($sformatf("%s: SCENE_CUT without FRAME_DONE (IRQ_STATUS %h)", trial, status));
+    end else if (expected[2] && status[2] !== 1'b1) begin
+      fail($sformatf("%s: framing error raised before the core's flops cleared not reported (IRQ_STATUS %h)", trial,
+                     status));
+    end else if (status !== {28'b0, expected}) begin
+      fail($sformatf("%s: IRQ_STATUS %h, expected %h", trial, status, expected));
+    end
+
+    // nothing further of the frame, and no sums to read after the reset
+    write_ok(REG_IRQ_STATUS, 32'hF);
+    cfg_wait(8);
+    read_expect(REG_IRQ_STATUS, 0, {"IRQ_STATUS after clearing it, ", trial});
+    read_expect(REG_FRAME_COUNT, 0, {"FRAME_COUNT, ", trial});
+    read_expect(REG_LAST_INTRA_SUM, 0, {"LAST_INTRA_SUM, ", trial});
+  endtask
+
+  // Streams the frame from its first beat and holds its summary at the port
+  task automatic hold_summary(input string trial);
+    int start;
+    stop_source();
+    restart_counts();
+    report_ready_edge = 0;
+    sink_mode = 3;
+    src_pos = 0;
+    src_stop_at = frame_in_start[1];
+    src_on = 1'b1;
+    start = core_cycle;
+    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)) begin
+      core_step();
+      if (core_cycle - start > 20000) begin
+        fatal({trial, ": summary beat not offered"});
+      end
+    end
+    src_on = 1'b0;
+  endtask
+
+  // The summary beat is held at the port and taken at edge S, the first edge
+  // with m_axis_tready high. The core's flops clear from edge S + offset.
+  task automatic summary_reset_trial(input int offset, input bit on_cfg, input bit ready_pulse);
+    string trial;
+    string phase;
+    string ready;
+    int summary_edge;
+    int clear_edge;
+    int reset_edges;
+    bit left;
+    logic [64:0] summary;
+
+    phase = "between clk_cfg edges";
+    if (on_cfg) begin
+      phase = "on a clk_cfg edge";
+    end
+    ready = "from S on";
+    if (ready_pulse) begin
+      ready = "at S alone";
+    end
+    trial = $sformatf("core flops clear at S%0d, summary edge S %s, m_axis_tready high %s", offset, phase, ready);
+    if (offset >= 0) begin
+      trial = $sformatf("core flops clear at S+%0d, summary edge S %s, m_axis_tready high %s", offset, phase, ready);
+    end
+
+    hold_summary(trial);
+
+    // the shortest reset that the pin may give, or one edge longer
+    reset_edges = ready_pulse ? 3 : 4;
+    summary_edge = edge_on_phase(core_cycle + 8, on_cfg);
+    clear_edge = summary_edge + offset;
+    report_ready_pulse = ready_pulse;
+    report_ready_edge = summary_edge;
+    core_reset_at(clear_edge, reset_edges, summary_edge + 8, 0);
+    sink_mode = 0;
+    report_ready_edge = 0;
+
+    left = summaries == 1;
+    if (left && offset <= 0) begin
+      fail({trial, ": summary beat left the port after the reset had reached it"});
+    end
+    if (!left && offset > 0) begin
+      fail({trial, ": summary beat did not leave the port before the reset reached it"});
+    end
+    summary = summary_of(0);
+    check_report(trial, left ? {2'b00, summary[63], 1'b1} : 4'b1000);
+  endtask
+
+  // A frame whose beat 100 has tlast, taken at edge T. The parser takes the
+  // beat from the input buffer at T + 1 and raises the framing error there,
+  // so ERROR is reported when the core's flops clear from T + 2 on.
+  task automatic error_reset_trial(input int offset, input bit on_cfg);
+    string trial;
+    string phase;
+    int taken_edge;
+    int clear_edge;
+
+    phase = "between clk_cfg edges";
+    if (on_cfg) begin
+      phase = "on a clk_cfg edge";
+    end
+    trial = $sformatf("core flops clear at T+%0d after a framing error, beat edge T %s", offset, phase);
+
+    stop_source();
+    restart_counts();
+    inject_tlast_set = frame_in_start[0] + 100;
+    src_pos = 0;
+    src_stop_at = inject_tlast_set;
+    src_on = 1'b1;
+    wait_input(inject_tlast_set, 20000);
+    core_wait(4);
+
+    taken_edge = edge_on_phase(core_cycle + 4, on_cfg);
+    clear_edge = taken_edge + offset;
+    core_reset_at(clear_edge, 3, clear_edge + 8, taken_edge);
+    src_on = 1'b0;
+    inject_tlast_set = -1;
+    if (src_pos != frame_in_start[0] + 101) begin
+      fail($sformatf("%s: %0d input beats taken, expected %0d", trial, src_pos, frame_in_start[0] + 101));
+    end
+    check_report(trial, offset >= 2 ? 4'b1100 : 4'b1000);
+  endtask
+
+  // Summary beat taken during a register reset, and the core's flops cleared
+  // two edges later. The frame is reported after the register reset, unless
+  // both resets overlapped for eight clk_core cycles, which is taken for
+  // power-on and drops every request.
+  task automatic summary_in_register_reset(input int reset_edges);
+    string trial;
+    int summary_edge;
+    logic [64:0] summary;
+
+    trial = $sformatf("summary beat left in a register reset, then a core reset of %0d edges", reset_edges);
+    hold_summary(trial);
+    assert_cfg_reset();
+    summary_edge = core_cycle + 3;
+    report_ready_pulse = 1'b1;
+    report_ready_edge = summary_edge;
+    core_reset_at(summary_edge + 2, reset_edges, summary_edge + reset_edges + 8, 0);
+    sink_mode = 0;
+    report_ready_edge = 0;
+    if (summaries != 1) begin
+      fail({trial, ": summary beat did not leave the port"});
+    end
+    drive_cfg_reset(1'b1);
+    cfg_wait(4);
+
+    summary = summary_of(0);
+    if (reset_edges < 8) begin
+      check_report(trial, {2'b00, summary[63], 1'b1});
+    end else begin
+      read_expect(REG_IRQ_STATUS, 0, {"IRQ_STATUS after a ", trial});
+    end
+    configure(0);
+  endtask
+
+  task automatic frame_report_sweep();
+    write_ok(REG_IRQ_STATUS, 32'hF);
+    for (int on_cfg = 0; on_cfg < 2; on_cfg++) begin
+      for (int pulse = 0; pulse < 2; pulse++) begin
+        for (int offset = -4; offset <= 4; offset++) begin
+          summary_reset_trial(offset, on_cfg == 1, pulse == 1);
+        end
+      end
+      for (int offset = 1; offset <= 4; offset++) begin
+        error_reset_trial(offset, on_cfg == 1);
+      end
+    end
+    summary_in_register_reset(3);
+    summary_in_register_reset(16);
+    $display("frame reports: 36 core resets around a summary beat, 8 around a framing error, 2 in a register reset");
+  endtask
+
   // Tests, one process each
 
   localparam int TEST_WORKLOAD     = 1;
@@ -2192,6 +2423,9 @@
     read_expect(REG_STALL_CYCLES, 0, "STALL_CYCLES after CLEAR_COUNTERS");
     read_expect(REG_LAST_INTRA_SUM, summary[31:0], "LAST_INTRA_SUM after CLEAR_COUNTERS");
     read_expect(REG_LAST_INTER_SUM, {1'b0, summary[62:32]}, "LAST_INTER_SUM after CLEAR_COUNTERS");
+
+    // frame reports around a core reset
+    frame_report_sweep();
     drain_check(200);
     finish_bench();
   end
