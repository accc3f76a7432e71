// Datapath test from pass issue to pass result: windows, interpolators, intra predictor,
// current block, lane feed, lanes and minimum, against a direct computation of SATD,
// cost and the running best

module tb_datapath;
  import lce_pkg::*;

  parameter int LANES  = 8;
  localparam int PASSES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Issue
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
  logic [7:0]             lambda;

  // Writes
  logic [1:0]             wr_valid;
  logic [2:0]             wr_slot;
  logic [5:0]             wr_row;
  logic [63:0]            wr_data;
  logic [1:0]             wr_ready;
  logic                   cur_wr_valid;
  logic                   cur_wr_buf;
  logic [2:0]             cur_wr_row;
  logic [63:0]            cur_wr_data;
  logic [63:0]            top_row;
  logic                   top_avail;
  logic                   left_avail;

  // Internal buses
  logic [1:0][63:0]       rd_even;
  logic [1:0][63:0]       rd_odd;
  logic [1:0]             rd_valid;
  logic [1:0]             rd_odd_left;
  logic [1:0]             rd_vph;
  logic [1:0][247:0]      samples;
  logic [7:0]             pred_dc;
  logic [63:0]            pred_vertical;
  logic [7:0]             pred_horizontal;
  logic [63:0]            pred_planar;
  logic [63:0]            left_col;
  logic [63:0]            last_row;
  logic                   cur_rd_buf;
  logic [2:0]             cur_rd_row;
  logic [63:0]            cur_data;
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
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][15:0] out_cost;
  logic [LANES-1:0][5:0]  out_idx;
  logic [LANES-1:0][7:0]  out_vx;
  logic [LANES-1:0][7:0]  out_vy;

  // Results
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

  for (genvar r = 0; r < 2; r++) begin : g_ref
    lce_window #(.REF(1'(r))) u_window (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .iss_valid   (iss_valid),
      .iss_kind    (iss_kind),
      .iss_ref     (iss_ref),
      .iss_col     (iss_col[r]),
      .iss_row     (iss_row[r]),
      .iss_vph     (iss_vph[r]),
      .wr_valid    (wr_valid[r]),
      .wr_slot     (wr_slot),
      .wr_row      (wr_row),
      .wr_data     (wr_data),
      .wr_ready    (wr_ready[r]),
      .rd_even     (rd_even[r]),
      .rd_odd      (rd_odd[r]),
      .rd_valid    (rd_valid[r]),
      .rd_odd_left (rd_odd_left[r]),
      .rd_vph      (rd_vph[r])
    );

    lce_interp u_interp (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .rd_even     (rd_even[r]),
      .rd_odd      (rd_odd[r]),
      .rd_valid    (rd_valid[r]),
      .rd_odd_left (rd_odd_left[r]),
      .rd_vph      (rd_vph[r]),
      .samples     (samples[r])
    );
  end

  lce_cur_block u_cur_block (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cur_wr_valid (cur_wr_valid),
    .cur_wr_buf   (cur_wr_buf),
    .cur_wr_row   (cur_wr_row),
    .cur_wr_data  (cur_wr_data),
    .rd_buf       (cur_rd_buf),
    .rd_row       (cur_rd_row),
    .rd_data      (cur_data),
    .iss_buf      (iss_buf),
    .left_col     (left_col),
    .last_row_buf (iss_buf),
    .last_row     (last_row)
  );

  lce_intra_pred u_intra (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .iss_valid       (iss_valid),
    .iss_kind        (iss_kind),
    .top_row         (top_row),
    .left_col        (left_col),
    .top_avail       (top_avail),
    .left_avail      (left_avail),
    .pred_dc         (pred_dc),
    .pred_vertical   (pred_vertical),
    .pred_horizontal (pred_horizontal),
    .pred_planar     (pred_planar)
  );

  lce_lane_feed #(.LANES(LANES)) u_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .iss_valid       (iss_valid),
    .iss_kind        (iss_kind),
    .iss_ref         (iss_ref),
    .iss_buf         (iss_buf),
    .iss_vph         (iss_vph),
    .iss_bq          (iss_bq),
    .iss_stride2     (iss_stride2),
    .iss_base        (iss_base),
    .iss_lane_valid  (iss_lane_valid),
    .iss_idx0        (iss_idx0),
    .iss_vx0         (iss_vx0),
    .iss_vy          (iss_vy),
    .iss_pvx         (iss_pvx),
    .iss_pvy         (iss_pvy),
    .iss_bits        (iss_bits),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .samples_fwd     (samples[0]),
    .samples_bwd     (samples[1]),
    .pred_dc         (pred_dc),
    .pred_vertical   (pred_vertical),
    .pred_horizontal (pred_horizontal),
    .pred_planar     (pred_planar),
    .cur_rd_buf      (cur_rd_buf),
    .cur_rd_row      (cur_rd_row),
    .lane_load       (lane_load),
    .lane_row        (lane_row),
    .lane_pred       (lane_pred),
    .lane_pred_b     (lane_pred_b),
    .lane_bidir      (lane_bidir),
    .lane_cand_valid (lane_cand_valid),
    .lane_idx        (lane_idx),
    .lane_vx         (lane_vx),
    .lane_vy         (lane_vy),
    .lane_bits       (lane_bits),
    .pass_done       (pass_done),
    .pass_kind       (pass_kind),
    .pass_ref        (pass_ref),
    .pass_first      (pass_first),
    .pass_last       (pass_last)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lce_lane #(.BIDIR(l == 0)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .lambda        (lambda),
      .in_load       (lane_load),
      .in_row        (lane_row),
      .in_pred       (lane_pred[l]),
      .in_pred_b     ((l == 0) ? lane_pred_b : 64'd0),
      .in_bidir      ((l == 0) ? lane_bidir : 1'b0),
      .in_cur        (cur_data),
      .in_cand_valid (lane_cand_valid[l]),
      .in_idx        (lane_idx[l]),
      .in_vx         (lane_vx[l]),
      .in_vy         (lane_vy),
      .in_bits       (lane_bits[l]),
      .out_valid     (out_valid[l]),
      .out_cost      (out_cost[l]),
      .out_idx       (out_idx[l]),
      .out_vx        (out_vx[l]),
      .out_vy        (out_vy[l])
    );
  end

  lce_best #(.LANES(LANES)) u_best (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lane_valid (out_valid),
    .lane_cost  (out_cost),
    .lane_idx   (out_idx),
    .lane_vx    (out_vx),
    .lane_vy    (out_vy),
    .pass_done  (pass_done),
    .pass_kind  (pass_kind),
    .pass_ref   (pass_ref),
    .pass_first (pass_first),
    .pass_last  (pass_last),
    .res_valid  (res_valid),
    .res_kind   (res_kind),
    .res_ref    (res_ref),
    .res_last   (res_last),
    .res_any    (res_any),
    .res_cost   (res_cost),
    .res_idx    (res_idx),
    .res_vx     (res_vx),
    .res_vy     (res_vy),
    .best_cost  (best_cost),
    .best_idx   (best_idx),
    .best_vx    (best_vx),
    .best_vy    (best_vy)
  );

  // Contents
  logic [7:0] window [2][64][8][8];
  logic [7:0] current [2][8][8];

  // Reference
  function automatic int average(input int a, input int b);
    return (a + b + 1) >> 1;
  endfunction

  function automatic int span_pixel(input int r, input int col, input int row, input int i);
    return int'(window[r][row % 64][(col + i / 8) % 8][i % 8]);
  endfunction

  // S(n) of block row j of a pass at (col, row, vph) of reference r
  function automatic int sample(input int r, input int col, input int row, input int vph,
                                input int j, input int n);
    int v [2];
    for (int h = 0; h < 2; h++) begin
      int i;
      i = n / 2 + h;
      if (i > 15) begin
        i = 15;
      end
      v[h] = (vph != 0) ? average(span_pixel(r, col, row + j, i), span_pixel(r, col, row + j + 1, i))
                 : span_pixel(r, col, row + j, i);
    end
    return (n % 2 == 0) ? v[0] : average(v[0], v[1]);
  endfunction

  function automatic int exp_golomb_bits(input int d);
    int k;
    int length;
    k = (d > 0) ? 2 * d - 1 : -2 * d;
    length = 0;
    while ((k + 1) >> (length + 1) != 0) begin
      length++;
    end
    return 2 * length + 1;
  endfunction

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int satd(input int residual [8][8]);
    int total;
    total = 0;
    for (int by = 0; by < 8; by += 4) begin
      for (int bx = 0; bx < 8; bx += 4) begin
        int h [4][4];
        for (int j = 0; j < 4; j++) begin
          int d0 = residual[by + j][bx];
          int d1 = residual[by + j][bx + 1];
          int d2 = residual[by + j][bx + 2];
          int d3 = residual[by + j][bx + 3];
          h[j][0] = d0 + d1 + d2 + d3;
          h[j][1] = d0 + d1 - d2 - d3;
          h[j][2] = d0 - d1 - d2 + d3;
          h[j][3] = d0 - d1 + d2 - d3;
        end
        for (int i = 0; i < 4; i++) begin
          int t [4];
          t[0] = h[0][i] + h[1][i] + h[2][i] + h[3][i];
          t[1] = h[0][i] + h[1][i] - h[2][i] - h[3][i];
          t[2] = h[0][i] - h[1][i] - h[2][i] + h[3][i];
          t[3] = h[0][i] - h[1][i] + h[2][i] - h[3][i];
          for (int u = 0; u < 4; u++) begin
            total += (t[u] < 0) ? -t[u] : t[u];
          end
        end
      end
    end
    return total >> 1;
  endfunction

  // Expected results
  typedef struct {
    int edge_number;
    int kind;
    int ref_index;
    int last;
    int any;
    int cost;
    int idx;
    int vx;
    int vy;
    int best_cost [2];
    int best_idx [2];
    int best_vx [2];
    int best_vy [2];
    logic best_known [2];
  } result_t;

  result_t expected [$];
  int      model_cost [2] = '{65535, 65535};
  int      model_idx [2]  = '{63, 63};
  int      model_vx [2]   = '{0, 0};
  int      model_vy [2]   = '{0, 0};
  logic    started [2]    = '{1'b0, 1'b0};

  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  int kinds [3] = '{0, 0, 0};

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() > 0 && expected[0].edge_number == edge_count) begin
        result_t e;
        logic    good;
        e = expected.pop_front();
        good = res_valid && res_kind == 2'(e.kind) && res_ref == 1'(e.ref_index)
            && res_last == 1'(e.last) && res_any == 1'(e.any) && res_cost == 16'(e.cost)
            && res_idx == 6'(e.idx) && res_vx == 8'(e.vx) && res_vy == 8'(e.vy);
        for (int r = 0; r < 2; r++) begin
          if (e.best_known[r]) begin
            good = good && best_cost[r] == 16'(e.best_cost[r]) && best_idx[r] == 6'(e.best_idx[r])
                && best_vx[r] == 8'(e.best_vx[r]) && best_vy[r] == 8'(e.best_vy[r]);
          end
        end
        if (good) begin
          passed++;
          kinds[e.kind]++;
        end else begin
          failed++;
          if (failed < 20) begin
            $display("FAIL edge %0d: running best %0d/%0d %0d/%0d, expected %0d/%0d %0d/%0d",
                     edge_count, best_cost[0], best_idx[0], best_cost[1], best_idx[1],
                     e.best_cost[0], e.best_idx[0], e.best_cost[1], e.best_idx[1]);
            $display("FAIL edge %0d: kind %0d result any %0d cost %0d idx %0d vx %0d",
                     edge_count, e.kind, res_any, res_cost, res_idx, res_vx);
            $display("FAIL edge %0d: expected any %0d cost %0d idx %0d vx %0d",
                     edge_count, e.any, e.cost, e.idx, e.vx);
          end
        end
      end else if (res_valid) begin
        $display("FAIL edge %0d: result without a pass", edge_count);
        failed++;
      end
    end
  end

  initial begin
    iss_valid      = 1'b0;
    iss_kind       = '0;
    iss_ref        = 1'b0;
    iss_buf        = 1'b0;
    iss_col        = '0;
    iss_row        = '0;
    iss_vph        = '0;
    iss_bq         = '0;
    iss_stride2    = 1'b0;
    iss_base       = '0;
    iss_lane_valid = '0;
    iss_idx0       = '0;
    iss_vx0        = '0;
    iss_vy         = '0;
    iss_pvx        = '0;
    iss_pvy        = '0;
    iss_bits       = '0;
    iss_first      = 1'b0;
    iss_last       = 1'b0;
    lambda         = 8'($urandom);
    wr_valid       = '0;
    wr_slot        = '0;
    wr_row         = '0;
    wr_data        = '0;
    cur_wr_valid   = 1'b0;
    cur_wr_buf     = 1'b0;
    cur_wr_row     = '0;
    cur_wr_data    = '0;
    top_row        = '0;
    top_avail      = 1'b0;
    left_avail     = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill both windows and both current blocks. The current block is the forward
    // window's block at a small offset, so that costs are low and close together.
    for (int r = 0; r < 2; r++) begin
      for (int row = 0; row < 64; row++) begin
        for (int slot = 0; slot < 8; slot++) begin
          for (int i = 0; i < 8; i++) begin
            window[r][row][slot][i] = 8'(100 + $urandom_range(0, 40));
            wr_data[8*i +: 8] = window[r][row][slot][i];
          end
          wr_valid    = '0;
          wr_valid[r] = 1'b1;
          wr_slot     = 3'(slot);
          wr_row      = 6'(row);
          @(negedge clk);
        end
      end
    end
    wr_valid = '0;
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          current[b][j][i] = 8'(int'(window[0][28 + j][(4 + b + i / 8) % 8][i % 8]) + $urandom_range(0, 4) - 2);
          cur_wr_data[8*i +: 8] = current[b][j][i];
        end
        cur_wr_valid = 1'b1;
        cur_wr_buf   = 1'(b);
        cur_wr_row   = 3'(j);
        @(negedge clk);
      end
    end

    // Buffer 0 once more, so that each buffer's left column is the other's last column
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        cur_wr_data[8*i +: 8] = current[0][j][i];
      end
      cur_wr_valid = 1'b1;
      cur_wr_buf   = 1'b0;
      cur_wr_row   = 3'(j);
      @(negedge clk);
    end
    cur_wr_valid = 1'b0;
    repeat (3) @(negedge clk);

    for (int n = 0; n < PASSES; n++) begin
      int      kind;
      int      reference;
      int      buffer;
      int      col [2];
      int      row [2];
      int      vph [2];
      int      bq [2];
      int      stride2;
      int      base;
      int      vx0;
      int      vy;
      int      pvx;
      int      pvy;
      int      first;
      int      rows;
      int      first_capture;
      int      top [8];
      int      left [8];
      result_t e;
      int      best_lane;
      int      lane_cost [LANES];
      int      lane_idx_value [LANES];
      int      lane_vx_value [LANES];
      logic    lane_candidate [LANES];

      kind      = $urandom_range(0, 5) == 0 ? 1 : ($urandom_range(0, 4) == 0 ? 2 : 0);
      reference = $urandom_range(0, 1);
      buffer    = $urandom_range(0, 1);
      for (int r = 0; r < 2; r++) begin
        col[r] = $urandom_range(0, 7);
        row[r] = $urandom_range(24, 32);
        vph[r] = $urandom_range(0, 1);
        bq[r]  = $urandom_range(0, 15);
      end
      stride2 = ($urandom_range(0, 2) == 0) ? 1 : 0;
      base    = (stride2 != 0) ? 0 : $urandom_range(0, 9);
      vx0     = $urandom_range(0, 60) - 40;
      vy      = $urandom_range(0, 111) - 56;
      pvx     = $urandom_range(0, 95) - 56;
      pvy     = $urandom_range(0, 111) - 56;
      first   = ($urandom_range(0, 3) == 0 || (kind == 0 && !started[reference])) ? 1 : 0;

      top_avail  = 1'($urandom_range(0, 3) != 0);
      left_avail = 1'($urandom_range(0, 3) != 0);
      for (int i = 0; i < 8; i++) begin
        top_row[8*i +: 8] = 8'(100 + $urandom_range(0, 40));
        top[i]  = top_avail ? int'(top_row[8*i +: 8]) : 128;
        left[i] = left_avail ? int'(current[1 - buffer][i][7]) : 128;
      end

      iss_valid      = 1'b1;
      iss_kind       = 2'(kind);
      iss_ref        = 1'(reference);
      iss_buf        = 1'(buffer);
      for (int r = 0; r < 2; r++) begin
        iss_col[r] = 3'(col[r]);
        iss_row[r] = 6'(row[r]);
        iss_vph[r] = 1'(vph[r]);
        iss_bq[r]  = 4'(bq[r]);
      end
      iss_stride2    = 1'(stride2);
      iss_base       = 4'(base);
      iss_lane_valid = LANES'($urandom);
      iss_idx0       = 6'($urandom_range(0, 38));
      iss_vx0        = 8'(vx0);
      iss_vy         = 8'(vy);
      iss_pvx        = 8'(pvx);
      iss_pvy        = 8'(pvy);
      iss_bits       = 6'($urandom_range(2, 60));
      iss_first      = 1'(first);
      iss_last       = 1'($urandom);

      if (kind == 2 || (kind == 0 && vph[reference] == 1)) begin
        first_capture = edge_count + 1 + ISSUE_TO_ROW0 + 1;
        rows = 9;
      end else begin
        first_capture = edge_count + 1 + ISSUE_TO_ROW0;
        rows = 8;
      end

      // Candidates of the pass
      for (int l = 0; l < LANES; l++) begin
        int residual [8][8];
        int bits;
        int vx;
        lane_candidate[l] = (kind == 0) ? iss_lane_valid[l] : (kind == 1) ? (l < 4) : (l == 0);
        vx = (kind == 0) ? signed_byte(8'(vx0 + ((stride2 != 0) ? 2 * l : l))) : (kind == 1) ? 0 : vx0;
        lane_vx_value[l]  = vx;
        lane_idx_value[l] = (kind == 0) ? (int'(iss_idx0) + l) % 64 : (kind == 1) ? l : int'(iss_idx0);
        bits = (kind == 0) ? exp_golomb_bits(vx - pvx) + exp_golomb_bits(vy - pvy)
             : (kind == 1) ? ((l == 0) ? 1 : 3) : int'(iss_bits);
        for (int j = 0; j < 8; j++) begin
          for (int k = 0; k < 8; k++) begin
            int prediction;
            if (kind == 0) begin
              prediction = sample(reference, col[reference], row[reference], vph[reference], j,
                                  ((stride2 != 0) ? 2 * l : base + l) + 2 * k);
            end else if (kind == 2) begin
              prediction = average(sample(0, col[0], row[0], vph[0], j, bq[0] + 2 * k),
                                   sample(1, col[1], row[1], vph[1], j, bq[1] + 2 * k));
            end else begin
              int total;
              case (l)
                0: begin
                  total = 8;
                  for (int i = 0; i < 8; i++) begin
                    total += top[i] + left[i];
                  end
                  prediction = total >> 4;
                end
                1: prediction = top[k];
                2: prediction = left[j];
                default: prediction = ((7 - k) * left[j] + (k + 1) * top[7] + (7 - j) * top[k]
                                       + (j + 1) * left[7] + 8) >> 4;
              endcase
            end
            residual[j][k] = int'(current[buffer][j][k]) - prediction;
          end
        end
        lane_cost[l] = satd(residual) + int'(lambda) * bits;
        if (lane_cost[l] > 65535) begin
          lane_cost[l] = 65535;
        end
      end

      best_lane = -1;
      for (int l = 0; l < LANES; l++) begin
        if (lane_candidate[l]) begin
          if (best_lane < 0 || lane_cost[l] < lane_cost[best_lane]
              || (lane_cost[l] == lane_cost[best_lane] && lane_idx_value[l] < lane_idx_value[best_lane])) begin
            best_lane = l;
          end
        end
      end
      e.edge_number = first_capture + 7 + LANE_LATENCY + BEST_LATENCY;
      e.kind        = kind;
      e.ref_index   = reference;
      e.last        = int'(iss_last);
      e.any         = (best_lane >= 0) ? 1 : 0;
      e.cost        = (best_lane >= 0) ? lane_cost[best_lane] : 65535;
      e.idx         = (best_lane >= 0) ? lane_idx_value[best_lane] : 63;
      e.vx          = (best_lane >= 0) ? int'(8'(lane_vx_value[best_lane])) : 0;
      e.vy          = (best_lane >= 0) ? ((kind == 1) ? 0 : int'(8'(vy))) : 0;
      if (kind == 0) begin
        if (first != 0 || (e.any != 0 && (e.cost < model_cost[reference]
                                          || (e.cost == model_cost[reference] && e.idx < model_idx[reference])))) begin
          model_cost[reference] = e.cost;
          model_idx[reference]  = e.idx;
          model_vx[reference]   = e.vx;
          model_vy[reference]   = e.vy;
        end
      end
      e.best_cost = model_cost;
      e.best_idx  = model_idx;
      e.best_vx   = model_vx;
      e.best_vy   = model_vy;
      if (kind == 0) begin
        started[reference] = 1'b1;
      end
      e.best_known = started;
      expected.push_back(e);

      @(negedge clk);
      iss_valid = 1'b0;
      iss_kind  = 2'($urandom);
      iss_row   = '{6'($urandom), 6'($urandom)};
      top_row   = {$urandom, $urandom};
      repeat (rows - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0)) @(negedge clk);
    end

    repeat (30) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d results never appeared", expected.size());
      failed++;
    end
    $display("tb_datapath: %0d inter, %0d intra and %0d bidirectional results",
             kinds[0], kinds[1], kinds[2]);
    $display("tb_datapath: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_datapath failed");
    end
    $finish;
  end

endmodule
