// Clock gates of release 1.4 and later against the load conditions of their banks
`timescale 1ns/1ps

// The checkers sample at the gate's clock edge, where flops still hold their
// old values, and compare the gate's enable with the load condition that we
// rebuild from the bank's source flops. They hold off until the domain's
// synchronized reset has been high for SETTLE edges, so that every history
// they read lies outside reset.
package lce_gate_rules_pkg;

  localparam int SETTLE = 6;

  string gate_names  [$];
  int    gate_edges  [$];
  int    gate_opens  [$];
  int    gate_errors [$];

  function automatic string parent_of(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  function automatic int watch(input string scope, input string gate);
    gate_names.push_back({scope, ".", gate});
    gate_edges.push_back(0);
    gate_opens.push_back(0);
    gate_errors.push_back(0);
    return gate_names.size() - 1;
  endfunction

  // The first few failures of each gate are shown, and the rest counted.
  function automatic void fail(input int id, input string text);
    gate_errors[id]++;
    if (gate_errors[id] <= 3) begin
      $error("gate rules: %s %s", gate_names[id], text);
    end
  endfunction

  // The gate may open only when allowed, and must open when required.
  // Exact gates pass the same condition twice.
  function automatic void judge(input int id, input logic open, input logic allowed, input logic required);
    gate_edges[id]++;
    if (open === 1'b1) begin
      gate_opens[id]++;
    end
    if ($isunknown({open, allowed, required})) begin
      fail(id, $sformatf("enable %b or load condition %b/%b unknown", open, allowed, required));
    end else if (open && !allowed) begin
      fail(id, "opens in a cycle in which its bank takes no new data");
    end else if (required && !open) begin
      fail(id, "stays shut in a cycle in which its bank loads");
    end
  endfunction

endpackage

module lce_lane_gate_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       in_load,
  input logic [2:0] h2_row,
  input logic       half_bottom,
  input logic       input_open,
  input logic       pair_open,
  input logic       horizontal_open,
  input logic       acc_open,
  input logic       half_open,
  input logic       cost_open
);
  import lce_gate_rules_pkg::*;

  int input_id;
  int pair_id;
  int horizontal_id;
  int acc_id;
  int half_id;
  int cost_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    input_id = watch(scope, "u_input_gate");
    pair_id = watch(scope, "u_pair_gate");
    horizontal_id = watch(scope, "u_horizontal_gate");
    acc_id = watch(scope, "u_acc_gate");
    half_id = watch(scope, "u_half_gate");
    cost_id = watch(scope, "u_cost_gate");
  end

  // Rows taken at the last four edges, newest first
  int         ready = 0;
  logic [3:0] rows_taken = '0;
  logic [2:0] h2_row_before;
  logic       half_load_before = 1'b0;

  always @(posedge clk) begin
    logic half_load;
    half_load = rows_taken[3] & (h2_row_before[1:0] == 2'd3);
    ready = (rst_n === 1'b1) ? ready + 1 : 0;

    // Each stage takes the row one edge after the stage before it.
    if (ready > SETTLE) begin
      judge(input_id, input_open, in_load, in_load);
      judge(pair_id, pair_open, rows_taken[0], rows_taken[0]);
      judge(horizontal_id, horizontal_open, rows_taken[1], rows_taken[1]);
      judge(acc_id, acc_open, rows_taken[2], rows_taken[2]);
      judge(half_id, half_open, half_load, half_load);
      judge(cost_id, cost_open, half_load_before & half_bottom, half_load_before & half_bottom);
    end

    rows_taken = {rows_taken[2:0], in_load};
    h2_row_before = h2_row;
    half_load_before = half_load;
  end

endmodule

module lce_search_gate_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       frame_start,
  input logic       blk_rows_done,
  input logic       cols_done,
  input logic       rows_allowed,
  input logic [3:0] rows_seen,
  input logic       fetch_start,
  input logic [1:0] vec_tag_data,
  input logic [1:0] start,
  input logic [1:0] changed,
  input logic [1:0] desc_valid,
  input logic       rec_buf,
  input logic [1:0] final_now,
  input logic [1:0] ch_ctx,
  input logic [3:0] ctx_final,
  input logic [3:0] ctx_prep,
  input logic [1:0] ch_armed,
  input logic [1:0] ta_wait,
  input logic [5:0] ta_tail,
  input logic [1:0] ta_report,
  input logic       ta_valid,
  input logic       rec_next_open,
  input logic       rows_open,
  input logic       neighbour_open,
  input logic       bound_open,
  input logic       place_open,
  input logic [1:0] vector_open,
  input logic [1:0] seed_open,
  input logic [1:0] desc_open,
  input logic [1:0] bi_open,
  input logic [1:0] final_open,
  input logic [1:0] tail_open,
  input logic       ta_cycles_open
);
  import lce_gate_rules_pkg::*;

  int rec_next_id;
  int rows_id;
  int neighbour_id;
  int bound_id;
  int place_id;
  int vector_id [2];
  int seed_id   [2];
  int desc_id   [2];
  int bi_id     [2];
  int final_id  [2];
  int tail_id   [2];
  int ta_cycles_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    rec_next_id = watch(scope, "u_rec_next_gate");
    rows_id = watch(scope, "u_rows_gate");
    neighbour_id = watch(scope, "u_neighbour_gate");
    bound_id = watch(scope, "u_bound_gate");
    place_id = watch(scope, "u_place_gate");
    for (int i = 0; i < 2; i++) begin
      vector_id[i] = watch(scope, $sformatf("g_chain[%0d].u_vector_gate", i));
      seed_id[i] = watch(scope, $sformatf("g_chain[%0d].u_seed_gate", i));
      desc_id[i] = watch(scope, $sformatf("g_chain[%0d].u_desc_gate", i));
      bi_id[i] = watch(scope, $sformatf("g_bidir[%0d].u_bi_gate", i));
      final_id[i] = watch(scope, $sformatf("g_ctx_final[%0d].u_final_gate", i));
      tail_id[i] = watch(scope, $sformatf("g_turn[%0d].u_tail_gate", i));
    end
    ta_cycles_id = watch(scope, "u_ta_cycles_gate");
  end

  int         ready = 0;
  logic       rec_loaded_before = 1'b0;
  logic       neighbour_before = 1'b0;
  logic       bound_before = 1'b0;
  logic       place_before = 1'b0;
  logic [1:0] changed_before [3] = '{default: '0};
  logic       ta_cycles_before = 1'b0;

  always @(posedge clk) begin
    logic       rec_loaded;
    logic       neighbour_load;
    logic       rows_cover;
    logic       rows_load;
    logic [1:0] prep_running;
    logic [1:0] final_load;
    logic [1:0] tail_cover;
    logic [1:0] tail_load;
    logic       begin_wait;

    rec_loaded = frame_start | blk_rows_done;
    neighbour_load = fetch_start | (|vec_tag_data) | (|start);
    rows_cover = cols_done | (rows_allowed & (rows_seen != 4'd8));
    rows_load = cols_done | (~blk_rows_done & rows_allowed & (rows_seen != 4'd8));
    for (int c = 0; c < 2; c++) begin
      prep_running[c] = (&ctx_final[2*c +: 2]) & (ctx_prep[2*c +: 2] != 2'd3);
      final_load[c] = (fetch_start & (rec_buf == 1'(c))) | prep_running[c];
      for (int r = 0; r < 2; r++) begin
        final_load[c] |= final_now[r] & (ch_ctx[r] == 1'(c));
      end
    end
    for (int r = 0; r < 2; r++) begin
      begin_wait = final_now[r] & ch_armed[r];
      tail_cover[r] = ta_wait[r] | begin_wait | (ta_tail[3*r +: 3] != 3'd0);
      tail_load[r] = begin_wait | (start[r] & ta_wait[r]) | (ta_tail[3*r +: 3] != 3'd0);
    end
    ready = (rst_n === 1'b1) ? ready + 1 : 0;

    if (ready > SETTLE) begin
      // The record number, the neighbour words and the bound and place steps
      // load one edge after their inputs moved.
      judge(rec_next_id, rec_next_open, rec_loaded_before, rec_loaded_before);
      judge(rows_id, rows_open, rows_cover, rows_load);
      judge(neighbour_id, neighbour_open, neighbour_before, neighbour_before);
      judge(bound_id, bound_open, bound_before, bound_before);
      judge(place_id, place_open, bound_before | place_before, bound_before | place_before);

      // Seed vector one edge after a change, the seed step two, and the
      // descriptor up to three while it is not valid
      for (int r = 0; r < 2; r++) begin
        logic seed_load;
        logic desc_load;
        seed_load = changed_before[0][r] | changed_before[1][r];
        desc_load = ~desc_valid[r] & (seed_load | changed_before[2][r]);
        judge(vector_id[r], vector_open[r], changed_before[0][r], changed_before[0][r]);
        judge(seed_id[r], seed_open[r], seed_load, seed_load);
        judge(desc_id[r], desc_open[r], desc_load, desc_load);
        judge(tail_id[r], tail_open[r], tail_cover[r], tail_load[r]);
      end

      for (int c = 0; c < 2; c++) begin
        judge(bi_id[c], bi_open[c], prep_running[c], prep_running[c]);
        judge(final_id[c], final_open[c], final_load[c], final_load[c]);
      end

      // The count is read with ta_valid, which follows the report one edge late.
      judge(ta_cycles_id, ta_cycles_open, |ta_report, |ta_report);
      if (ta_valid !== ta_cycles_before) begin
        fail(ta_cycles_id, $sformatf("opened %b at the edge before, but ta_valid is %b", ta_cycles_before, ta_valid));
      end
    end

    rec_loaded_before = rec_loaded;
    place_before = bound_before;
    bound_before = neighbour_before;
    neighbour_before = neighbour_load;
    changed_before[2] = changed_before[1];
    changed_before[1] = changed_before[0];
    changed_before[0] = changed;
    ta_cycles_before = |ta_report;
  end

endmodule

module lce_best_gate_rules #(
  parameter int LANES = 7
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] lane_valid,
  input logic [1:0]       group_valid,
  input logic             pass_valid,
  input logic             group_open,
  input logic             pass_open
);
  import lce_gate_rules_pkg::*;

  int group_id;
  int pass_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    group_id = watch(scope, "u_group_gate");
    pass_id = watch(scope, "u_pass_gate");
  end

  // A register changes only while a candidate before it or in it is valid.
  int ready = 0;

  always @(posedge clk) begin
    logic group_load;
    logic pass_load;
    group_load = (|lane_valid) | (|group_valid);
    pass_load = (|group_valid) | pass_valid;
    ready = (rst_n === 1'b1) ? ready + 1 : 0;
    if (ready > SETTLE) begin
      judge(group_id, group_open, group_load, group_load);
      judge(pass_id, pass_open, pass_load, pass_load);
    end
  end

endmodule

module lce_feed_gate_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       iss_valid,
  input logic       active,
  input logic [2:0] active_row,
  input logic       difference_open,
  input logic       bits_open,
  input logic       end_open
);
  import lce_gate_rules_pkg::*;

  int difference_id;
  int bits_id;
  int end_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    difference_id = watch(scope, "u_difference_gate");
    bits_id = watch(scope, "u_bits_gate");
    end_id = watch(scope, "u_end_gate");
  end

  // Differences one edge after the descriptor, bits one edge after them
  int         ready = 0;
  logic [1:0] issued = '0;

  always @(posedge clk) begin
    logic end_row;
    end_row = active & (active_row == 3'd7);
    ready = (rst_n === 1'b1) ? ready + 1 : 0;
    if (ready > SETTLE) begin
      judge(difference_id, difference_open, issued[0], issued[0]);
      judge(bits_id, bits_open, issued[1], issued[1]);
      judge(end_id, end_open, end_row, end_row);
    end
    issued = {issued[0], iss_valid};
  end

endmodule

module lce_intra_gate_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       load_e2,
  input logic [3:0] steps_left,
  input logic       running_open,
  input logic       row_open
);
  import lce_gate_rules_pkg::*;

  int running_id;
  int row_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    running_id = watch(scope, "u_running_gate");
    row_id = watch(scope, "u_row_gate");
  end

  // The next row follows one edge after each running step.
  int   ready = 0;
  logic running_before = 1'b0;

  always @(posedge clk) begin
    logic running_load;
    running_load = load_e2 | (steps_left != 4'd0);
    ready = (rst_n === 1'b1) ? ready + 1 : 0;
    if (ready > SETTLE) begin
      judge(running_id, running_open, running_load, running_load);
      judge(row_id, row_open, running_before, running_before);
    end
    running_before = running_load;
  end

endmodule

module lce_in_gate_rules (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic [5:0] row,
  input logic       s_axis_tvalid,
  input logic       s_axis_tuser,
  input logic       tready_q,
  input logic [1:0] count,
  input logic       write_ptr,
  input logic       read_ptr,
  input logic [1:0] entry_user,
  input logic [1:0] entry_enable,
  input logic       cfg_enable,
  input logic       parser_open,
  input logic [1:0] settings_open
);
  import lce_gate_rules_pkg::*;

  // Parser states, in the order of the parser's own type
  localparam logic [2:0] PREFILL = 3'd1;
  localparam logic [2:0] ROWS    = 3'd3;
  localparam logic [2:0] COLUMNS = 3'd4;

  int parser_id;
  int settings_id [2];

  initial begin
    string scope;
    scope = parent_of($sformatf("%m"));
    parser_id = watch(scope, "u_parser_gate");
    for (int e = 0; e < 2; e++) begin
      settings_id[e] = watch(scope, $sformatf("g_settings[%0d].u_settings_gate", e));
    end
  end

  // Covering enable: shut only partway through a record. The exact
  // transitions stay behind the gate, so only one direction is checked.
  int ready = 0;

  always @(posedge clk) begin
    logic midway;
    logic push;
    logic held;
    logic settings_load;
    midway = (((state == PREFILL) | (state == COLUMNS)) & (row != 6'd63))
           | ((state == ROWS) & (row[2:0] != 3'd7));
    push = s_axis_tvalid & tready_q;
    ready = (rst_n === 1'b1) ? ready + 1 : 0;
    if (ready > SETTLE) begin
      judge(parser_id, parser_open, ~midway, 1'b0);

      // entry settings: a tuser beat pushed in, or its waiting frame seeing ENABLE set
      for (int e = 0; e < 2; e++) begin
        held = (count == 2'd2) | ((count == 2'd1) & (read_ptr == 1'(e)));
        settings_load = (push & s_axis_tuser & (write_ptr == 1'(e)))
                      | (held & entry_user[e] & ~entry_enable[e] & cfg_enable);
        judge(settings_id[e], settings_open[e], settings_load, settings_load);
      end
    end
  end

endmodule

module lce_out_gate_rules (
  input logic clk,
  input logic rst_n,
  input logic frame_start,
  input logic blk_take,
  input logic blk_res_last,
  input logic summary_push,
  input logic fifo_read,
  input logic frame_done,
  input logic summary_busy,
  input logic summary_ready,
  input logic main_valid,
  input logic m_axis_tready,
  input logic pointer_open,
  input logic thresh_open,
  input logic frames_open,
  input logic product_open,
  input logic main_open
);
  import lce_gate_rules_pkg::*;

  int pointer_id;
  int thresh_id;
  int frames_id;
  int product_id;
  int main_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    pointer_id = watch(scope, "u_pointer_gate");
    thresh_id = watch(scope, "u_thresh_gate");
    frames_id = watch(scope, "u_frames_gate");
    product_id = watch(scope, "u_product_gate");
    main_id = watch(scope, "u_main_gate");
  end

  int ready = 0;

  always @(posedge clk) begin
    logic thresh_pop;
    logic pointer_load;
    logic thresh_load;
    logic frames_load;
    logic product_load;
    logic main_load;
    thresh_pop = blk_take & blk_res_last;
    pointer_load = blk_take | summary_push | fifo_read;
    thresh_load = frame_start | thresh_pop;
    frames_load = frame_start | frame_done;
    product_load = thresh_pop | (summary_busy & ~summary_ready);
    main_load = ~main_valid | m_axis_tready;
    ready = (rst_n === 1'b1) ? ready + 1 : 0;
    if (ready > SETTLE) begin
      judge(pointer_id, pointer_open, pointer_load, pointer_load);
      judge(thresh_id, thresh_open, thresh_load, thresh_load);
      judge(frames_id, frames_open, frames_load, frames_load);
      judge(product_id, product_open, product_load, product_load);
      judge(main_id, main_open, main_load, main_load);
    end
  end

endmodule

module lce_regs_gate_rules (
  input logic       clk_core,
  input logic       clk_cfg,
  input logic       core_rst_n,
  input logic       cfg_rst_n,
  input logic [7:0] core_both_reset,
  input logic [2:0] core_event_req,
  input logic [2:0] core_event_more,
  input logic       core_abort_req,
  input logic       frame_done,
  input logic       framing_error,
  input logic       ta_valid,
  input logic [3:0] ta_cycles,
  input logic [3:0] core_max_turnaround,
  input logic       core_clear_counters,
  input logic       cfg_write_take,
  input logic       both_reset_open,
  input logic       event_open,
  input logic       turnaround_open,
  input logic       settings_open
);
  import lce_gate_rules_pkg::*;

  int both_reset_id;
  int event_id;
  int turnaround_id;
  int settings_id;

  string scope;

  initial begin
    scope = parent_of($sformatf("%m"));
    both_reset_id = watch(scope, "u_both_reset_gate");
    event_id = watch(scope, "u_event_gate");
    turnaround_id = watch(scope, "u_turnaround_gate");
    settings_id = watch(scope, "u_settings_gate");
  end

  // clk_core
  // The event gate is a cover whose exact logic, cfg_event_ack included,
  // stays behind it, so only its cover is checked.
  int core_ready = 0;

  always @(posedge clk_core) begin
    logic event_cover;
    logic turnaround_load;
    event_cover = (|core_event_req) | (|core_event_more) | core_abort_req | frame_done | framing_error
                | (&core_both_reset);
    turnaround_load = core_clear_counters | (ta_valid & (ta_cycles > core_max_turnaround));
    core_ready = (core_rst_n === 1'b1) ? core_ready + 1 : 0;
    if (core_ready > SETTLE) begin
      judge(both_reset_id, both_reset_open, |core_both_reset, |core_both_reset);
      judge(event_id, event_open, event_cover, 1'b0);
      judge(turnaround_id, turnaround_open, ta_valid | core_clear_counters, turnaround_load);
    end
  end

  // clk_cfg: the settings load one edge after a write is taken.
  int   cfg_ready = 0;
  logic write_before = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_ready = (cfg_rst_n === 1'b1) ? cfg_ready + 1 : 0;
    if (cfg_ready > SETTLE) begin
      judge(settings_id, settings_open, write_before, write_before);
    end
    write_before = cfg_write_take;
  end

endmodule

// Lane 0's backward gate, which only the bidirectional lane has, and the
// count of every watched gate
module lce_top_gate_rules #(
  parameter int LANES = 7
) (
  input logic clk_core,
  input logic core_rst_n,
  input logic lane_load,
  input logic lane_bidir,
  input logic backward_open
);
  import lce_gate_rules_pkg::*;

  localparam string LANE_GATES [6] = '{"u_input_gate", "u_pair_gate", "u_horizontal_gate", "u_acc_gate",
                                       "u_half_gate", "u_cost_gate"};
  localparam string UNIT_GATES [38] = '{
    "g_lane[0].u_lane.g_bidir.u_backward_gate",
    "u_search.u_rec_next_gate", "u_search.u_rows_gate", "u_search.u_neighbour_gate", "u_search.u_bound_gate",
    "u_search.u_place_gate", "u_search.g_chain[0].u_vector_gate", "u_search.g_chain[1].u_vector_gate",
    "u_search.g_chain[0].u_seed_gate", "u_search.g_chain[1].u_seed_gate", "u_search.g_chain[0].u_desc_gate",
    "u_search.g_chain[1].u_desc_gate", "u_search.g_bidir[0].u_bi_gate", "u_search.g_bidir[1].u_bi_gate",
    "u_search.g_ctx_final[0].u_final_gate", "u_search.g_ctx_final[1].u_final_gate",
    "u_search.g_turn[0].u_tail_gate", "u_search.g_turn[1].u_tail_gate", "u_search.u_ta_cycles_gate",
    "u_best.u_group_gate", "u_best.u_pass_gate",
    "u_feed.u_difference_gate", "u_feed.u_bits_gate", "u_feed.u_end_gate",
    "u_intra.u_running_gate", "u_intra.u_row_gate",
    "u_in.u_parser_gate", "u_in.g_settings[0].u_settings_gate", "u_in.g_settings[1].u_settings_gate",
    "u_out.u_pointer_gate", "u_out.u_thresh_gate", "u_out.u_frames_gate", "u_out.u_product_gate",
    "u_out.u_main_gate",
    "u_regs.u_both_reset_gate", "u_regs.u_event_gate", "u_regs.u_turnaround_gate", "u_regs.u_settings_gate"
  };

  string scope;
  int    backward_id;
  int    ready = 0;

  initial begin
    scope = parent_of($sformatf("%m"));
    backward_id = watch({scope, ".g_lane[0].u_lane"}, "g_bidir.u_backward_gate");
  end

  always @(posedge clk_core) begin
    ready = (core_rst_n === 1'b1) ? ready + 1 : 0;
    if (ready > SETTLE) begin
      judge(backward_id, backward_open, lane_load & lane_bidir, lane_load & lane_bidir);
    end
  end

  // Every gate of the design is watched exactly once.
  function automatic void expect_gate(input string gate);
    int found;
    found = 0;
    foreach (gate_names[i]) begin
      if (gate_names[i] == {scope, ".", gate}) begin
        found++;
      end
    end
    if (found != 1) begin
      $error("gate rules: %s.%s watched %0d times, not once", scope, gate, found);
    end
  endfunction

  initial begin
    #1;
    for (int l = 0; l < LANES; l++) begin
      foreach (LANE_GATES[g]) begin
        expect_gate($sformatf("g_lane[%0d].u_lane.%s", l, LANE_GATES[g]));
      end
    end
    foreach (UNIT_GATES[g]) begin
      expect_gate(UNIT_GATES[g]);
    end
    if (gate_names.size() != 6 * LANES + $size(UNIT_GATES)) begin
      $error("gate rules: %0d gates watched, expected %0d", gate_names.size(), 6 * LANES + $size(UNIT_GATES));
    end
    $display("gate rules: watching %0d clock gates", gate_names.size());
  end

  final begin
    longint edges;
    int     opened;
    edges = 0;
    opened = 0;
    foreach (gate_names[i]) begin
      edges += gate_edges[i];
      opened += (gate_opens[i] > 0);
      if (gate_edges[i] == 0) begin
        $error("gate rules: %s never checked", gate_names[i]);
      end
      if (gate_errors[i] > 0) begin
        $error("gate rules: %s failed at %0d edges", gate_names[i], gate_errors[i]);
      end
    end
    if (edges == 0) begin
      $error("gate rules: no gate edge out of reset was checked");
    end
    $display("gate rules: %0d gates watched, %0d opened, %0d gate edges checked", gate_names.size(), opened, edges);
  end


endmodule

bind lce_lane lce_lane_gate_rules u_gate_rules (
  .clk             (clk),
  .rst_n           (rst_n),
  .in_load         (in_load),
  .h2_row          (h2_row),
  .half_bottom     (half_bottom),
  .input_open      (u_input_gate.en),
  .pair_open       (u_pair_gate.en),
  .horizontal_open (u_horizontal_gate.en),
  .acc_open        (u_acc_gate.en),
  .half_open       (u_half_gate.en),
  .cost_open       (u_cost_gate.en)
);

bind lce_search lce_search_gate_rules u_gate_rules (
  .clk            (clk),
  .rst_n          (rst_n),
  .frame_start    (frame_start),
  .blk_rows_done  (blk_rows_done),
  .cols_done      (cols_done),
  .rows_allowed   (rows_allowed),
  .rows_seen      (rows_seen),
  .fetch_start    (fetch_start),
  .vec_tag_data   (vec_tag_data),
  .start          (start),
  .changed        ({g_chain[1].changed, g_chain[0].changed}),
  .desc_valid     (desc_valid),
  .rec_buf        (rec_buf),
  .final_now      (final_now),
  .ch_ctx         (ch_ctx),
  .ctx_final      ({ctx_final[1], ctx_final[0]}),
  .ctx_prep       ({ctx_prep[1], ctx_prep[0]}),
  .ch_armed       (ch_armed),
  .ta_wait        (ta_wait),
  .ta_tail        (ta_tail),
  .ta_report      (ta_report),
  .ta_valid       (ta_valid),
  .rec_next_open  (u_rec_next_gate.en),
  .rows_open      (u_rows_gate.en),
  .neighbour_open (u_neighbour_gate.en),
  .bound_open     (u_bound_gate.en),
  .place_open     (u_place_gate.en),
  .vector_open    ({g_chain[1].u_vector_gate.en, g_chain[0].u_vector_gate.en}),
  .seed_open      ({g_chain[1].u_seed_gate.en, g_chain[0].u_seed_gate.en}),
  .desc_open      ({g_chain[1].u_desc_gate.en, g_chain[0].u_desc_gate.en}),
  .bi_open        ({g_bidir[1].u_bi_gate.en, g_bidir[0].u_bi_gate.en}),
  .final_open     ({g_ctx_final[1].u_final_gate.en, g_ctx_final[0].u_final_gate.en}),
  .tail_open      ({g_turn[1].u_tail_gate.en, g_turn[0].u_tail_gate.en}),
  .ta_cycles_open (u_ta_cycles_gate.en)
);

bind lce_best lce_best_gate_rules #(.LANES(LANES)) u_gate_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .lane_valid  (lane_valid),
  .group_valid ({group_best[1].valid, group_best[0].valid}),
  .pass_valid  (pass_best.valid),
  .group_open  (u_group_gate.en),
  .pass_open   (u_pass_gate.en)
);

bind lce_lane_feed lce_feed_gate_rules u_gate_rules (
  .clk             (clk),
  .rst_n           (rst_n),
  .iss_valid       (iss_valid),
  .active          (active),
  .active_row      (active_row),
  .difference_open (u_difference_gate.en),
  .bits_open       (u_bits_gate.en),
  .end_open        (u_end_gate.en)
);

bind lce_intra_pred lce_intra_gate_rules u_gate_rules (
  .clk          (clk),
  .rst_n        (rst_n),
  .load_e2      (load_e2),
  .steps_left   (steps_left),
  .running_open (u_running_gate.en),
  .row_open     (u_row_gate.en)
);

bind lce_in_stream lce_in_gate_rules u_gate_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .state         (state),
  .row           (row),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tuser  (s_axis_tuser),
  .tready_q      (tready_q),
  .count         (count),
  .write_ptr     (write_ptr),
  .read_ptr      (read_ptr),
  .entry_user    ({g_entry[1].user, g_entry[0].user}),
  .entry_enable  ({g_settings[1].enable, g_settings[0].enable}),
  .cfg_enable    (cfg_enable),
  .parser_open   (u_parser_gate.en),
  .settings_open ({g_settings[1].u_settings_gate.en, g_settings[0].u_settings_gate.en})
);

bind lce_out_stream lce_out_gate_rules u_gate_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .frame_start   (frame_start),
  .blk_take      (blk_take),
  .blk_res_last  (blk_res_last),
  .summary_push  (summary_push),
  .fifo_read     (fifo_read),
  .frame_done    (frame_done),
  .summary_busy  (summary_busy),
  .summary_ready (summary_ready),
  .main_valid    (main_valid),
  .m_axis_tready (m_axis_tready),
  .pointer_open  (u_pointer_gate.en),
  .thresh_open   (u_thresh_gate.en),
  .frames_open   (u_frames_gate.en),
  .product_open  (u_product_gate.en),
  .main_open     (u_main_gate.en)
);

bind lce_regs lce_regs_gate_rules u_gate_rules (
  .clk_core            (clk_core),
  .clk_cfg             (clk_cfg),
  .core_rst_n          (core_rst_n),
  .cfg_rst_n           (cfg_rst_n),
  .core_both_reset     (core_both_reset),
  .core_event_req      (core_event_req),
  .core_event_more     (core_event_more),
  .core_abort_req      (core_abort_req),
  .frame_done          (frame_done),
  .framing_error       (framing_error),
  .ta_valid            (ta_valid),
  .ta_cycles           (ta_cycles),
  .core_max_turnaround (core_max_turnaround),
  .core_clear_counters (core_clear_counters),
  .cfg_write_take      (cfg_write_take),
  .both_reset_open     (u_both_reset_gate.en),
  .event_open          (u_event_gate.en),
  .turnaround_open     (u_turnaround_gate.en),
  .settings_open       (u_settings_gate.en)
);

bind yecla_lce lce_top_gate_rules #(.LANES(LANES)) u_gate_rules (
  .clk_core      (clk_core),
  .core_rst_n    (core_rst_n),
  .lane_load     (lane_load),
  .lane_bidir    (lane_bidir),
  .backward_open (g_lane[0].u_lane.g_bidir.u_backward_gate.en)
);
