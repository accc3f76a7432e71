// Unit test of lce_lane: SATD and cost against a direct computation

module tb_lane;
  import lce_pkg::*;

  localparam int PASSES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Stimulus
  logic [7:0]  lambda;
  logic        in_load;
  logic [2:0]  in_row;
  logic [63:0] in_pred;
  logic [63:0] in_pred_b;
  logic        in_bidir;
  logic [63:0] in_cur;
  logic        in_cand_valid;
  logic [5:0]  in_idx;
  logic [7:0]  in_vx;
  logic [7:0]  in_vy;
  logic [5:0]  in_bits;

  // Bidirectional lane and a plain lane on the same inputs
  logic        bi_valid;
  logic [15:0] bi_cost;
  logic [5:0]  bi_idx;
  logic [7:0]  bi_vx;
  logic [7:0]  bi_vy;
  logic        plain_valid;
  logic [15:0] plain_cost;
  logic [5:0]  plain_idx;
  logic [7:0]  plain_vx;
  logic [7:0]  plain_vy;

  lce_lane #(.BIDIR(1'b1)) u_bidir (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lambda        (lambda),
    .in_load       (in_load),
    .in_row        (in_row),
    .in_pred       (in_pred),
    .in_pred_b     (in_pred_b),
    .in_bidir      (in_bidir),
    .in_cur        (in_cur),
    .in_cand_valid (in_cand_valid),
    .in_idx        (in_idx),
    .in_vx         (in_vx),
    .in_vy         (in_vy),
    .in_bits       (in_bits),
    .out_valid     (bi_valid),
    .out_cost      (bi_cost),
    .out_idx       (bi_idx),
    .out_vx        (bi_vx),
    .out_vy        (bi_vy)
  );

  lce_lane #(.BIDIR(1'b0)) u_plain (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lambda        (lambda),
    .in_load       (in_load),
    .in_row        (in_row),
    .in_pred       (in_pred),
    .in_pred_b     (64'd0),
    .in_bidir      (1'b0),
    .in_cur        (in_cur),
    .in_cand_valid (in_cand_valid & ~in_bidir),
    .in_idx        (in_idx),
    .in_vx         (in_vx),
    .in_vy         (in_vy),
    .in_bits       (in_bits),
    .out_valid     (plain_valid),
    .out_cost      (plain_cost),
    .out_idx       (plain_idx),
    .out_vx        (plain_vx),
    .out_vy        (plain_vy)
  );

  // Reference
  function automatic int satd(input int residual [8][8]);
    int total;
    total = 0;
    for (int by = 0; by < 8; by += 4) begin
      for (int bx = 0; bx < 8; bx += 4) begin
        int h [4][4];
        int t [4][4];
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
          t[0][i] = h[0][i] + h[1][i] + h[2][i] + h[3][i];
          t[1][i] = h[0][i] + h[1][i] - h[2][i] - h[3][i];
          t[2][i] = h[0][i] - h[1][i] - h[2][i] + h[3][i];
          t[3][i] = h[0][i] - h[1][i] + h[2][i] - h[3][i];
        end
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            total += (t[u][v] < 0) ? -t[u][v] : t[u][v];
          end
        end
      end
    end
    return total >> 1;
  endfunction

  // Expected results by the edge at which they must appear
  int expect_edge [$];
  int expect_cost [$];
  int expect_idx [$];
  int expect_vx [$];
  int expect_vy [$];
  logic expect_bidir [$];

  int edge_count = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Checker
  always @(negedge clk) begin
    if (rst_n) begin
      if (expect_edge.size() > 0 && expect_edge[0] == edge_count) begin
        if (!bi_valid || bi_cost != 16'(expect_cost[0]) || bi_idx != 6'(expect_idx[0])
            || bi_vx != 8'(expect_vx[0]) || bi_vy != 8'(expect_vy[0])) begin
          $display("FAIL edge %0d: bidir lane valid %0d cost %0d idx %0d, expected cost %0d idx %0d",
                   edge_count, bi_valid, bi_cost, bi_idx, expect_cost[0], expect_idx[0]);
          failed++;
        end else begin
          passed++;
        end
        if (!expect_bidir[0]) begin
          if (!plain_valid || plain_cost != 16'(expect_cost[0]) || plain_idx != 6'(expect_idx[0])) begin
            $display("FAIL edge %0d: plain lane valid %0d cost %0d, expected %0d",
                     edge_count, plain_valid, plain_cost, expect_cost[0]);
            failed++;
          end else begin
            passed++;
          end
        end else if (plain_valid) begin
          $display("FAIL edge %0d: plain lane valid without a candidate", edge_count);
          failed++;
        end
        void'(expect_edge.pop_front());
        void'(expect_cost.pop_front());
        void'(expect_idx.pop_front());
        void'(expect_vx.pop_front());
        void'(expect_vy.pop_front());
        void'(expect_bidir.pop_front());
      end else if (bi_valid || plain_valid) begin
        $display("FAIL edge %0d: result without a pass ending %0d edges before",
                 edge_count, LANE_LATENCY);
        failed++;
      end
    end
  end

  // Stimulus
  initial begin
    int cur [8][8];
    int fwd [8][8];
    int bwd [8][8];
    int residual [8][8];
    int style;

    lambda        = 8'd0;
    in_load       = 1'b0;
    in_row        = '0;
    in_pred       = '0;
    in_pred_b     = '0;
    in_bidir      = 1'b0;
    in_cur        = '0;
    in_cand_valid = 1'b0;
    in_idx        = '0;
    in_vx         = '0;
    in_vy         = '0;
    in_bits       = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int p = 0; p < PASSES; p++) begin
      logic bidir;
      logic valid;
      int   bits;
      int   expected;

      // Pixels: random, flat, extremes, or small residuals
      style = $urandom_range(0, 3);
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          case (style)
            0: begin
              cur[j][i] = $urandom_range(0, 255);
              fwd[j][i] = $urandom_range(0, 255);
              bwd[j][i] = $urandom_range(0, 255);
            end
            1: begin
              cur[j][i] = 255 * ((i + j + p) % 2);
              fwd[j][i] = 255 - cur[j][i];
              bwd[j][i] = $urandom_range(0, 1) * 255;
            end
            2: begin
              cur[j][i] = 128;
              fwd[j][i] = 128;
              bwd[j][i] = 129;
            end
            default: begin
              cur[j][i] = $urandom_range(100, 140);
              fwd[j][i] = cur[j][i] + $urandom_range(0, 6) - 3;
              bwd[j][i] = cur[j][i] + $urandom_range(0, 6) - 3;
            end
          endcase
        end
      end

      bidir = ($urandom_range(0, 3) == 0);
      valid = ($urandom_range(0, 7) != 0);
      bits  = $urandom_range(1, 60);

      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          residual[j][i] = bidir ? cur[j][i] - ((fwd[j][i] + bwd[j][i] + 1) >> 1)
                                 : cur[j][i] - fwd[j][i];
        end
      end
      expected = satd(residual) + int'(lambda) * bits;
      if (expected > 65535) begin
        expected = 65535;
      end

      // Rows, back to back or after a gap
      for (int j = 0; j < 8; j++) begin
        in_load  = 1'b1;
        in_row   = 3'(j);
        in_bidir = bidir;
        for (int i = 0; i < 8; i++) begin
          in_cur[8*i +: 8]    = 8'(cur[j][i]);
          in_pred[8*i +: 8]   = 8'(fwd[j][i]);
          in_pred_b[8*i +: 8] = 8'(bwd[j][i]);
        end
        if (j == 0) begin
          in_cand_valid = valid;
          in_idx        = 6'($urandom);
          in_vx         = 8'($urandom);
          in_vy         = 8'($urandom);
          in_bits       = 6'(bits);
          if (valid) begin
            // Captured at edge_count + 1, row 7 seven edges later
            expect_edge.push_back(edge_count + 1 + 7 + LANE_LATENCY);
            expect_cost.push_back(expected);
            expect_idx.push_back(int'(in_idx));
            expect_vx.push_back(int'(in_vx));
            expect_vy.push_back(int'(in_vy));
            expect_bidir.push_back(bidir);
          end
        end else begin
          in_cand_valid = 1'b0;
          in_idx        = 6'($urandom);
          in_vx         = 8'($urandom);
          in_bits       = 6'($urandom);
        end
        @(negedge clk);
      end

      // Lambda is static within a frame; change it between some passes
      if ($urandom_range(0, 9) == 0) begin
        lambda = 8'($urandom);
      end

      in_load = 1'b0;
      in_pred = 64'($urandom);
      in_cur  = 64'($urandom);
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 12)) @(negedge clk);
      end
    end

    in_load = 1'b0;
    repeat (20) @(negedge clk);

    if (expect_edge.size() != 0) begin
      $display("FAIL %0d results never appeared", expect_edge.size());
      failed++;
    end
    $display("tb_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_lane failed");
    end
    $finish;
  end

endmodule
