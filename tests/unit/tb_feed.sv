// Unit test of the sample path: windows, interpolators, intra predictor, current block
// and lane feed, checked at every lane capture against a direct computation

module tb_feed;
  import lce_pkg::*;

  parameter int LANES  = 8;
  localparam int PASSES = 1500;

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

  // Intra neighbours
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

  // Lane inputs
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

  // Pass records, checked at each capture
  typedef struct {
    int               kind;
    int               ref_index;
    int               buffer;
    int               col [2];
    int               row [2];
    int               vph [2];
    int               bq [2];
    int               stride2;
    int               base;
    logic [LANES-1:0] lane_valid;
    int               idx0;
    int               vx0;
    int               vy;
    int               pvx;
    int               pvy;
    int               bits;
    int               first;
    int               last;
    int               first_capture;
    int               top [8];
    int               left [8];
  } pass_t;

  pass_t pending [$];
  pass_t ending [$];
  int    ending_edge [$];

  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  int captures = 0;
  int checked_kinds [3] = '{0, 0, 0};

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic check(input logic good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL edge %0d: %s", edge_count, what);
      end
    end
  endtask

  // Lane inputs at each capture edge
  always @(negedge clk) begin
    if (rst_n) begin
      // Captures happen at the coming edge
      if (pending.size() > 0 && edge_count + 1 >= pending[0].first_capture
          && edge_count + 1 < pending[0].first_capture + 8) begin
        pass_t p;
        int    j;
        p = pending[0];
        j = edge_count + 1 - p.first_capture;
        check(lane_load && lane_row == 3'(j), $sformatf("capture of row %0d missing", j));

        // Current block row
        for (int i = 0; i < 8; i++) begin
          check(cur_data[8*i +: 8] == current[p.buffer][j][i],
                $sformatf("current pixel %0d of row %0d", i, j));
        end

        // Prediction samples
        for (int l = 0; l < LANES; l++) begin
          logic cand_valid;
          cand_valid = (p.kind == 0) ? p.lane_valid[l] : (p.kind == 1) ? (l < 4) : (l == 0);
          if (j == 0) begin
            int idx;
            int vx;
            int vy;
            int bits;
            idx  = (p.kind == 0) ? (p.idx0 + l) % 64 : (p.kind == 1) ? l : p.idx0;
            vx   = (p.kind == 0) ? signed_byte(8'(p.vx0 + (p.stride2 != 0 ? 2 * l : l)))
                 : (p.kind == 1) ? 0 : p.vx0;
            vy   = (p.kind == 1) ? 0 : p.vy;
            bits = (p.kind == 0) ? exp_golomb_bits(vx - p.pvx) + exp_golomb_bits(vy - p.pvy)
                 : (p.kind == 1) ? ((l == 0) ? 1 : 3) : p.bits;
            check(lane_cand_valid[l] == cand_valid, $sformatf("lane %0d candidate valid", l));
            if (cand_valid) begin
              check(lane_idx[l] == 6'(idx) && lane_vx[l] == 8'(vx) && lane_vy == 8'(vy),
                    $sformatf("lane %0d candidate index or vector", l));
              check(lane_bits[l] == 6'(bits),
                    $sformatf("lane %0d bits %0d, expected %0d", l, lane_bits[l], bits));
            end
          end
          if (cand_valid) begin
            for (int k = 0; k < 8; k++) begin
              int expected;
              if (p.kind == 0) begin
                int q;
                q = (p.stride2 != 0) ? 2 * l : p.base + l;
                expected = sample(p.ref_index, p.col[p.ref_index], p.row[p.ref_index],
                                  p.vph[p.ref_index], j, q + 2 * k);
              end else if (p.kind == 2) begin
                expected = sample(0, p.col[0], p.row[0], p.vph[0], j, p.bq[0] + 2 * k);
              end else begin
                int t7;
                int l7;
                t7 = p.top[7];
                l7 = p.left[7];
                case (l)
                  0: begin
                    int total;
                    total = 8;
                    for (int i = 0; i < 8; i++) begin
                      total += p.top[i] + p.left[i];
                    end
                    expected = total >> 4;
                  end
                  1: expected = p.top[k];
                  2: expected = p.left[j];
                  default: expected = ((7 - k) * p.left[j] + (k + 1) * t7 + (7 - j) * p.top[k]
                                       + (j + 1) * l7 + 8) >> 4;
                endcase
              end
              check(lane_pred[l][8*k +: 8] == 8'(expected),
                    $sformatf("kind %0d lane %0d row %0d sample %0d: %0d, expected %0d",
                              p.kind, l, j, k, lane_pred[l][8*k +: 8], expected));
            end
          end
        end
        if (p.kind == 2) begin
          check(lane_bidir, "bidirectional flag");
          for (int k = 0; k < 8; k++) begin
            int expected;
            expected = sample(1, p.col[1], p.row[1], p.vph[1], j, p.bq[1] + 2 * k);
            check(lane_pred_b[8*k +: 8] == 8'(expected),
                  $sformatf("backward bidirectional sample %0d of row %0d", k, j));
          end
        end else begin
          check(!lane_bidir, "bidirectional flag outside a bidirectional pass");
        end

        captures++;
        if (j == 7) begin
          checked_kinds[p.kind]++;
          ending.push_back(p);
          ending_edge.push_back(edge_count + 1 + LANE_LATENCY);
          void'(pending.pop_front());
        end
      end else begin
        check(!lane_load, "capture without a pass");
      end

      // Pass end, in step with the lanes' cost registers
      if (ending_edge.size() > 0 && ending_edge[0] == edge_count) begin
        pass_t p;
        p = ending.pop_front();
        void'(ending_edge.pop_front());
        check(pass_done && pass_kind == 2'(p.kind) && pass_ref == 1'(p.ref_index)
              && pass_first == 1'(p.first) && pass_last == 1'(p.last), "pass end");
      end else begin
        check(!pass_done, "pass end without a pass");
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

    // Fill both windows and both current blocks
    for (int r = 0; r < 2; r++) begin
      for (int row = 0; row < 64; row++) begin
        for (int slot = 0; slot < 8; slot++) begin
          for (int i = 0; i < 8; i++) begin
            window[r][row][slot][i] = 8'($urandom);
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
          current[b][j][i] = 8'($urandom);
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
      pass_t p;
      int    rows;

      p.kind      = $urandom_range(0, 5) == 0 ? 1 : ($urandom_range(0, 4) == 0 ? 2 : 0);
      p.ref_index = $urandom_range(0, 1);
      p.buffer    = $urandom_range(0, 1);
      for (int r = 0; r < 2; r++) begin
        p.col[r] = $urandom_range(0, 7);
        p.row[r] = $urandom_range(0, 63);
        p.vph[r] = $urandom_range(0, 1);
        p.bq[r]  = $urandom_range(0, 15);
      end
      p.stride2    = ($urandom_range(0, 2) == 0) ? 1 : 0;
      p.base       = (p.stride2 != 0) ? 0 : $urandom_range(0, 9);
      p.lane_valid = LANES'($urandom);
      p.idx0       = $urandom_range(0, 63);
      p.vx0        = $urandom_range(0, 255) - 128;
      p.vy         = $urandom_range(0, 111) - 56;
      p.pvx        = $urandom_range(0, 95) - 56;
      p.pvy        = $urandom_range(0, 111) - 56;
      p.bits       = $urandom_range(2, 60);
      p.first      = $urandom_range(0, 1);
      p.last       = $urandom_range(0, 1);

      // Intra neighbours, with 128 outside the frame
      top_avail  = 1'($urandom_range(0, 3) != 0);
      left_avail = 1'($urandom_range(0, 3) != 0);
      for (int i = 0; i < 8; i++) begin
        top_row[8*i +: 8] = 8'($urandom);
        p.top[i]  = top_avail ? int'(top_row[8*i +: 8]) : 128;
        p.left[i] = left_avail ? int'(current[1 - p.buffer][i][7]) : 128;
      end

      iss_valid      = 1'b1;
      iss_kind       = 2'(p.kind);
      iss_ref        = 1'(p.ref_index);
      iss_buf        = 1'(p.buffer);
      for (int r = 0; r < 2; r++) begin
        iss_col[r] = 3'(p.col[r]);
        iss_row[r] = 6'(p.row[r]);
        iss_vph[r] = 1'(p.vph[r]);
        iss_bq[r]  = 4'(p.bq[r]);
      end
      iss_stride2    = 1'(p.stride2);
      iss_base       = 4'(p.base);
      iss_lane_valid = p.lane_valid;
      iss_idx0       = 6'(p.idx0);
      iss_vx0        = 8'(p.vx0);
      iss_vy         = 8'(p.vy);
      iss_pvx        = 8'(p.pvx);
      iss_pvy        = 8'(p.pvy);
      iss_bits       = 6'(p.bits);
      iss_first      = 1'(p.first);
      iss_last       = 1'(p.last);

      // E1 is the next edge; row 0 at E4, or E5 with a half-pel phase
      if (p.kind == 2 || (p.kind == 0 && p.vph[p.ref_index] == 1)) begin
        p.first_capture = edge_count + 1 + ISSUE_TO_ROW0 + 1;
        rows = 9;
      end else begin
        p.first_capture = edge_count + 1 + ISSUE_TO_ROW0;
        rows = 8;
      end
      pending.push_back(p);

      @(negedge clk);
      iss_valid = 1'b0;
      iss_kind  = 2'($urandom);
      iss_col   = '{3'($urandom), 3'($urandom)};
      iss_row   = '{6'($urandom), 6'($urandom)};
      iss_base  = 4'($urandom);
      iss_vx0   = 8'($urandom);
      top_row   = {$urandom, $urandom};

      // Back to back most of the time
      repeat (rows - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0)) @(negedge clk);
    end

    repeat (30) @(negedge clk);
    if (pending.size() != 0 || ending.size() != 0) begin
      $display("FAIL %0d passes never finished", pending.size() + ending.size());
      failed++;
    end
    $display("tb_feed: %0d captures, %0d inter, %0d intra and %0d bidirectional passes",
             captures, checked_kinds[0], checked_kinds[1], checked_kinds[2]);
    $display("tb_feed: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_feed failed");
    end
    $finish;
  end

endmodule
