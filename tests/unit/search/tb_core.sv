// Core units without the register file, replaying a case from tests/cases

`timescale 1ns/1ps

module tb_core;
  import lce_pkg::*;

  parameter int LANES = 8;

  localparam int IN_DEPTH  = 1 << 20;
  localparam int OUT_DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.42 clk = ~clk;

  // Stimulus
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic        cfg_enable = 1'b1;
  logic        cfg_intra_en = 1'b1;
  logic [7:0]  cfg_width = 8'd1;
  logic [7:0]  cfg_height = 8'd1;
  logic [7:0]  cfg_lambda = 8'd4;
  logic [4:0]  cfg_scene_thresh = 5'd12;

  // Input stream
  logic        tready_q;
  logic        frame_start;
  logic        blk_rows_done;
  logic        blk_buf;
  logic [15:0] blk_col_f;
  logic [15:0] blk_col_b;
  logic        cols_done;
  logic        cols_allowed;
  logic        rows_allowed;
  logic [1:0]  wr_valid;
  logic [2:0]  wr_slot;
  logic [5:0]  wr_row;
  logic [63:0] wr_data;
  logic [1:0]  wr_ready;
  logic        cur_wr_valid;
  logic        cur_wr_buf;
  logic [2:0]  cur_wr_row;
  logic [63:0] cur_wr_data;
  logic        framing_error;
  logic        stall;
  logic        head_offered;
  logic        head_held;
  logic        full_seen;
  logic        frame_intra_en;
  logic [7:0]  frame_width;
  logic [7:0]  frame_height;
  logic [7:0]  frame_lambda;

  lce_in_stream u_in (
    .clk, .rst_n, .scan_en (1'b0),
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser, .tready_q,
    .cfg_enable, .frame_width, .frame_height,
    .frame_start, .blk_rows_done, .blk_buf, .blk_col_f, .blk_col_b, .cols_done,
    .cols_allowed, .rows_allowed,
    .wr_valid, .wr_slot, .wr_row, .wr_data, .wr_ready,
    .cur_wr_valid, .cur_wr_buf, .cur_wr_row, .cur_wr_data,
    .head_offered, .head_held,
    .framing_error, .stall, .frame_open ()
  );

  // Search
  logic                   iss_valid;
  logic [1:0]             iss_kind;
  logic                   iss_ref;
  logic                   iss_buf;
  logic [1:0][2:0]        iss_col;
  logic [1:0][5:0]        iss_row;
  logic [1:0]             iss_vph;
  logic [1:0][3:0]        iss_bq;
  logic                   iss_stride2;
  logic [3:0]             iss_base;
  logic [LANES-1:0]       iss_lane_valid;
  logic [5:0]             iss_idx0;
  logic [7:0]             iss_vx0;
  logic [7:0]             iss_vy;
  logic [7:0]             iss_pvx;
  logic [7:0]             iss_pvy;
  logic [5:0]             iss_bits;
  logic                   iss_first;
  logic                   iss_last;
  logic                   res_valid;
  logic [1:0]             res_kind;
  logic                   res_ref;
  logic                   res_last;
  logic                   res_any;
  logic [15:0]            res_cost;
  logic [5:0]             res_idx;
  logic [7:0]             res_vx;
  logic [7:0]             res_vy;
  logic [1:0][15:0]       best_cost;
  logic [1:0][5:0]        best_idx;
  logic [1:0][7:0]        best_vx;
  logic [1:0][7:0]        best_vy;
  logic                   top_avail;
  logic                   left_avail;
  logic                   last_row_buf;
  logic                   pix_ce;
  logic                   pix_we;
  logic [7:0]             pix_addr;
  logic                   vec_ce;
  logic                   vec_we;
  logic [7:0]             vec_addr;
  logic [63:0]            vec_wdata;
  logic [63:0]            vec_rdata;
  logic [63:0]            pix_rdata;
  logic                   blk_res_valid;
  logic                   blk_res_ready;
  logic                   blk_res_last;
  logic                   blk_res_intra_en;
  logic [15:0]            blk_res_intra_cost;
  logic [1:0]             blk_res_intra_mode;
  logic [15:0]            blk_res_fwd_cost;
  logic [7:0]             blk_res_fwd_vx;
  logic [7:0]             blk_res_fwd_vy;
  logic [15:0]            blk_res_bwd_cost;
  logic [7:0]             blk_res_bwd_vx;
  logic [7:0]             blk_res_bwd_vy;
  logic [15:0]            blk_res_bi_cost;
  logic [15:0]            blk_res_number;
  logic                   ta_valid;
  logic [3:0]             ta_cycles;

  lce_search #(.LANES(LANES)) u_search (
    .clk, .rst_n, .scan_en (1'b0),
    .cfg_intra_en, .cfg_width, .cfg_height, .cfg_lambda,
    .frame_intra_en, .frame_width, .frame_height, .frame_lambda,
    .frame_start, .blk_rows_done, .blk_buf, .blk_col_f, .blk_col_b, .cols_done,
    .cols_allowed, .rows_allowed, .wr_valid,
    .iss_valid, .iss_kind, .iss_ref, .iss_buf, .iss_col, .iss_row, .iss_vph, .iss_bq,
    .iss_stride2, .iss_base, .iss_lane_valid, .iss_idx0, .iss_vx0, .iss_vy, .iss_pvx,
    .iss_pvy, .iss_bits, .iss_first, .iss_last,
    .res_valid, .res_kind, .res_ref, .res_last, .res_any, .res_cost, .res_idx, .res_vx,
    .res_vy, .best_cost, .best_idx, .best_vx, .best_vy,
    .top_avail, .left_avail, .last_row_buf,
    .pix_ce, .pix_we, .pix_addr, .vec_ce, .vec_we, .vec_addr, .vec_wdata, .vec_rdata,
    .blk_res_valid, .blk_res_ready, .blk_res_last, .blk_res_intra_en, .blk_res_intra_cost,
    .blk_res_intra_mode, .blk_res_fwd_cost, .blk_res_fwd_vx, .blk_res_fwd_vy,
    .blk_res_bwd_cost, .blk_res_bwd_vx, .blk_res_bwd_vy, .blk_res_bi_cost, .blk_res_number,
    .head_offered, .head_held, .full_seen,
    .ta_valid, .ta_cycles
  );

  // Line store
  logic [63:0] last_row;

  lce_line_store u_line (
    .clk, .rst_n, .scan_en (1'b0),
    .pix_ce, .pix_we, .pix_addr, .pix_wdata (last_row), .pix_rdata,
    .vec_ce, .vec_we, .vec_addr, .vec_wdata, .vec_rdata
  );

  // Windows and interpolators
  logic [1:0][63:0]  rd_even;
  logic [1:0][63:0]  rd_odd;
  logic [1:0]        rd_valid;
  logic [1:0]        rd_odd_left;
  logic [1:0]        rd_vph;
  logic [1:0][247:0] samples;

  for (genvar r = 0; r < 2; r++) begin : g_ref
    lce_window #(.REF(1'(r))) u_win (
      .clk, .rst_n, .scan_en (1'b0),
      .iss_valid, .iss_kind, .iss_ref,
      .iss_col (iss_col[r]), .iss_row (iss_row[r]), .iss_vph (iss_vph[r]),
      .wr_valid (wr_valid[r]), .wr_slot, .wr_row, .wr_data, .wr_ready (wr_ready[r]),
      .rd_even (rd_even[r]), .rd_odd (rd_odd[r]), .rd_valid (rd_valid[r]),
      .rd_odd_left (rd_odd_left[r]), .rd_vph (rd_vph[r])
    );

    lce_interp u_interp (
      .clk, .rst_n, .scan_en (1'b0),
      .rd_even (rd_even[r]), .rd_odd (rd_odd[r]), .rd_valid (rd_valid[r]),
      .rd_odd_left (rd_odd_left[r]), .rd_vph (rd_vph[r]),
      .samples (samples[r])
    );
  end

  // Current block and intra
  logic        cur_rd_buf;
  logic [2:0]  cur_rd_row;
  logic [63:0] cur_rd_data;
  logic [63:0] left_col;
  logic [7:0]  pred_dc;
  logic [63:0] pred_vertical;
  logic [7:0]  pred_horizontal;
  logic [63:0] pred_planar;

  lce_cur_block u_cur (
    .clk, .rst_n, .scan_en (1'b0),
    .cur_wr_valid, .cur_wr_buf, .cur_wr_row, .cur_wr_data,
    .rd_buf (cur_rd_buf), .rd_row (cur_rd_row), .rd_data (cur_rd_data),
    .iss_buf, .left_col, .last_row_buf, .last_row
  );

  lce_intra_pred u_intra (
    .clk, .rst_n, .scan_en (1'b0),
    .iss_valid, .iss_kind,
    .top_row (pix_rdata), .left_col, .top_avail, .left_avail,
    .pred_dc, .pred_vertical, .pred_horizontal, .pred_planar
  );

  // Lanes
  logic                   lane_load;
  logic [2:0]             lane_row;
  logic [LANES-1:0][63:0] lane_pred;
  logic [63:0]            lane_pred_b;
  logic                   lane_bidir;
  logic [LANES-1:0]       lane_cand_valid;
  logic [LANES-1:0][5:0]  lane_idx;
  logic [LANES-1:0][7:0]  lane_vx;
  logic [7:0]             lane_vy;
  logic [LANES-1:0][5:0]  lane_bits;
  logic                   pass_done;
  logic [1:0]             pass_kind;
  logic                   pass_ref;
  logic                   pass_first;
  logic                   pass_last;

  lce_lane_feed #(.LANES(LANES)) u_feed (
    .clk, .rst_n, .scan_en (1'b0),
    .iss_valid, .iss_kind, .iss_ref, .iss_buf, .iss_vph, .iss_bq, .iss_stride2, .iss_base,
    .iss_lane_valid, .iss_idx0, .iss_vx0, .iss_vy, .iss_pvx, .iss_pvy, .iss_bits,
    .iss_first, .iss_last,
    .samples_fwd (samples[0]), .samples_bwd (samples[1]),
    .pred_dc, .pred_vertical, .pred_horizontal, .pred_planar,
    .cur_rd_buf, .cur_rd_row,
    .lane_load, .lane_row, .lane_pred, .lane_pred_b, .lane_bidir, .lane_cand_valid,
    .lane_idx, .lane_vx, .lane_vy, .lane_bits,
    .pass_done, .pass_kind, .pass_ref, .pass_first, .pass_last
  );

  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][15:0] out_cost;
  logic [LANES-1:0][5:0]  out_idx;
  logic [LANES-1:0][7:0]  out_vx;
  logic [LANES-1:0][7:0]  out_vy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lce_lane #(.BIDIR(l == 0)) u_lane (
      .clk, .rst_n, .scan_en (1'b0), .lambda (frame_lambda),
      .in_load (lane_load), .in_row (lane_row), .in_pred (lane_pred[l]),
      .in_pred_b (lane_pred_b), .in_bidir (lane_bidir), .in_cur (cur_rd_data),
      .in_cand_valid (lane_cand_valid[l]), .in_idx (lane_idx[l]), .in_vx (lane_vx[l]),
      .in_vy (lane_vy), .in_bits (lane_bits[l]),
      .out_valid (out_valid[l]), .out_cost (out_cost[l]), .out_idx (out_idx[l]),
      .out_vx (out_vx[l]), .out_vy (out_vy[l])
    );
  end

  lce_best #(.LANES(LANES)) u_best (
    .clk, .rst_n, .scan_en (1'b0),
    .lane_valid (out_valid), .lane_cost (out_cost), .lane_idx (out_idx), .lane_vx (out_vx),
    .lane_vy (out_vy),
    .pass_done, .pass_kind, .pass_ref, .pass_first, .pass_last,
    .res_valid, .res_kind, .res_ref, .res_last, .res_any, .res_cost, .res_idx, .res_vx,
    .res_vy, .best_cost, .best_idx, .best_vx, .best_vy
  );

  // Output stream
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        blk_done;
  logic        frame_done;
  logic [31:0] frame_intra_sum;
  logic [30:0] frame_inter_sum;
  logic        frame_scene_cut;
  logic        busy;

  lce_out_stream u_out (
    .clk, .rst_n, .scan_en (1'b0),
    .frame_start, .cfg_scene_thresh,
    .blk_res_valid, .blk_res_ready, .blk_res_last, .blk_res_intra_en, .blk_res_intra_cost,
    .blk_res_intra_mode, .blk_res_fwd_cost, .blk_res_fwd_vx, .blk_res_fwd_vy,
    .blk_res_bwd_cost, .blk_res_bwd_vx, .blk_res_bwd_vy, .blk_res_bi_cost,
    .blk_res_number (blk_res_number),
    .m_axis_tdata, .m_axis_tvalid, .m_axis_tready, .m_axis_tlast, .full_seen,
    .blk_done, .frame_done, .frame_intra_sum, .frame_inter_sum, .frame_scene_cut, .busy,
    .frame_open ()
  );

  // Case files
  logic [31:0] cfg_mem [16];
  logic [67:0] in_mem  [IN_DEPTH];
  logic [65:0] out_mem [OUT_DEPTH];
  string       case_name;
  int          in_beats;
  int          out_beats;
  int          frames;
  int          blocks;
  bit          gaps;
  bit          backpressure;
  int          errors = 0;
  int          in_pos = 0;
  int          out_pos = 0;
  int          frame_index = 0;
  longint      cycle = 0;
  longint      first_cycle = -1;
  longint      last_cycle = 0;
  int          max_turnaround = 0;
  int          turnarounds = 0;
  int          turnaround_hist [16];
  longint      slot_busy = 0;
  longint      stall_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Input driver: a beat stays on the port until it is taken, and the frame's CTRL is
  // applied when its first beat goes out.
  always @(posedge clk) begin
    if (rst_n) begin
      if (s_axis_tvalid && tready_q) begin
        in_pos = in_pos + 1;
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
      end
      if (!(s_axis_tvalid && !tready_q)) begin
        if (in_pos < in_beats && (!gaps || ($urandom % 8) != 0)) begin
          if (in_mem[in_pos][65]) begin
            cfg_intra_en <= cfg_mem[6 + frame_index][1];
            frame_index = frame_index + 1;
          end
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= in_mem[in_pos][63:0];
          s_axis_tlast  <= in_mem[in_pos][64];
          s_axis_tuser  <= in_mem[in_pos][65];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // Output checker
  always @(posedge clk) begin
    if (rst_n) begin
      m_axis_tready <= !backpressure || (cycle % 3000) < 300;
      if (m_axis_tvalid && m_axis_tready) begin
        if ({m_axis_tlast, m_axis_tdata} !== out_mem[out_pos][64:0]) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH beat %0d: got %h_%h expected %h_%h", out_pos, m_axis_tlast,
                     m_axis_tdata, out_mem[out_pos][64], out_mem[out_pos][63:0]);
          end
        end
        out_pos++;
        last_cycle = cycle;
      end
      if (ta_valid) begin
        turnarounds++;
        turnaround_hist[ta_cycles]++;
        if (int'(ta_cycles) > max_turnaround) begin
          max_turnaround = int'(ta_cycles);
        end
      end
      if (u_search.slot_wait != 0 || iss_valid) begin
        slot_busy++;
      end
      if (stall) begin
        stall_cycles++;
      end
      if ($test$plusargs("trace") && (frame_start || u_search.frame_end || blk_res_last && blk_res_valid)) begin
        $display("cycle %0d: frame_start %0d frame_end %0d last_valid %0d ready %0d active %0d in state %0d",
                 cycle, frame_start, u_search.frame_end, blk_res_last & blk_res_valid, blk_res_ready,
                 u_search.frame_active, u_in.state);
      end
      if (framing_error) begin
        errors++;
        $display("framing error at cycle %0d", cycle);
      end
    end
  end

  // Options: +case=NAME (default tiny), +gaps (random gaps in tvalid), +backpressure
  // (m_axis_tready low for 2700 of every 3000 cycles), +trace (frame starts and ends)
  initial begin
    for (int i = 0; i < 16; i++) begin
      cfg_mem[i] = '0;
      turnaround_hist[i] = 0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tiny";
    end
    gaps = $test$plusargs("gaps");
    backpressure = $test$plusargs("backpressure");
    $readmemh({"tests/cases/", case_name, ".cfg.hex"}, cfg_mem);
    in_beats  = int'(cfg_mem[0]);
    out_beats = int'(cfg_mem[1]);
    frames    = int'(cfg_mem[5]);
    blocks    = int'(cfg_mem[10]);
    $readmemh({"tests/cases/", case_name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, out_mem);
    cfg_width        = cfg_mem[2][7:0];
    cfg_height       = cfg_mem[2][23:16];
    cfg_lambda       = cfg_mem[3][7:0];
    cfg_scene_thresh = cfg_mem[4][4:0];
    $display("case %s: %0d x %0d blocks, %0d frames, %0d in, %0d out, %0d lanes",
             case_name, cfg_width, cfg_height, frames, in_beats, out_beats, LANES);

    // Released between edges, as the design's reset synchronizer would
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    fork
      begin
        wait (out_pos == out_beats);
      end
      begin
        repeat (400 * blocks * frames + 20000) @(posedge clk);
        $display("TIMEOUT: %0d of %0d output beats, %0d of %0d input beats", out_pos, out_beats,
                 in_pos, in_beats);
        $display("  frame_active %0d rec %0d,%0d more %0d col_prefill %0d col %0d,%0d credit %0d",
                 u_search.frame_active, u_search.rec_n, u_search.rec_m, u_search.rec_more,
                 u_search.col_prefill, u_search.col_n, u_search.col_m, u_search.credit);
        $display("  ctx state %0d %0d, rec_buf %0d, free_ptr %0d, in state %0d, rows_allowed %0d cols_allowed %0d",
                 u_search.ctx_state[0], u_search.ctx_state[1], u_search.rec_buf, u_search.free_ptr,
                 u_in.state, rows_allowed, cols_allowed);
        $display("  chains busy %b ctx %b stage %0d %0d desc_valid %b fin %0d %0d armed %b",
                 u_search.ch_busy, u_search.ch_ctx, u_search.ch_stage[0], u_search.ch_stage[1],
                 u_search.desc_valid, u_search.ch_fin[0], u_search.ch_fin[1], u_search.ch_armed);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);

    $display("cycles per block %0.1f, slot busy %0.1f%%, input stall cycles %0d",
             real'(last_cycle - first_cycle) / real'(blocks * frames),
             100.0 * real'(slot_busy) / real'(last_cycle - first_cycle), stall_cycles);
    $display("turnarounds %0d, largest %0d", turnarounds, max_turnaround);
    for (int i = 0; i < 16; i++) begin
      if (turnaround_hist[i] != 0) begin
        $display("  %0d cycles: %0d", i, turnaround_hist[i]);
      end
    end
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
