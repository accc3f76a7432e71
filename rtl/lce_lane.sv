// One cost lane: the SATD and cost of one candidate over an 8-row pass.
// Each row gives eight differences and two 4-point horizontal Hadamard transforms
// over two stages, and 32 accumulators take the vertical transform of the left and
// right 4x4 blocks over four rows. The accumulators restart at rows 0 and 4 without
// a gap, because the absolute-sum stage reads the finished top half in the cycle
// before row 4 lands. The top half's sum waits, with twice the rate term added, for
// the bottom half, and the cost register is loaded LANE_LATENCY edges after row 7.

module lce_lane
  import lce_pkg::*;
#(
  parameter bit BIDIR = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  lambda,

  // Row, captured at the next edge
  input  logic        in_load,
  input  logic [2:0]  in_row,
  input  logic [63:0] in_pred,
  // Read by the bidirectional lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_pred_b,
  input  logic        in_bidir,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] in_cur,

  // Candidate, taken with row 0
  input  logic        in_cand_valid,
  input  logic [5:0]  in_idx,
  input  logic [7:0]  in_vx,
  input  logic [7:0]  in_vy,
  input  logic [5:0]  in_bits,

  // Result
  output logic        out_valid,
  output logic [15:0] out_cost,
  output logic [5:0]  out_idx,
  output logic [7:0]  out_vx,
  output logic [7:0]  out_vy
);

  // Input register
  logic        load_q;
  logic [2:0]  row_q;
  logic [63:0] pred_q;
  logic [63:0] cur_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= in_load;
    end
  end

  // Rows of a pass come back to back, starting at row 0
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   ~(in_load & (in_row != 3'd0)) | (load_q & (row_q == in_row - 3'd1)))
    else $error("lane row out of order");

  always_ff @(posedge clk) begin
    row_q  <= in_row;
    pred_q <= in_pred;
    cur_q  <= in_cur;
  end

  // Differences
  logic signed [8:0] diff [8];

  if (BIDIR) begin : g_bidir
    logic [63:0] pred_b_q;
    logic        bidir_q;

    always_ff @(posedge clk) begin
      pred_b_q <= in_pred_b;
      bidir_q  <= in_bidir;
    end

    // C - ((F + B + 1) >> 1) equals (2C - F - B) >> 1 with an arithmetic shift.
    for (genvar i = 0; i < 8; i++) begin : g_diff
      logic signed [9:0] twice;
      assign twice   = $signed({1'b0, cur_q[8*i +: 8], 1'b0}) - $signed({2'b0, pred_q[8*i +: 8]})
                     - $signed({2'b0, pred_b_q[8*i +: 8]});
      assign diff[i] = bidir_q ? 9'(twice >>> 1)
                               : $signed({1'b0, cur_q[8*i +: 8]})
                                 - $signed({1'b0, pred_q[8*i +: 8]});
    end
  end else begin : g_single
    for (genvar i = 0; i < 8; i++) begin : g_diff
      assign diff[i] = $signed({1'b0, cur_q[8*i +: 8]}) - $signed({1'b0, pred_q[8*i +: 8]});
    end
  end

  // Horizontal transforms, first butterfly
  logic              h1_valid;
  logic [2:0]        h1_row;
  logic signed [9:0] pair_sum  [2][2];
  logic signed [9:0] pair_diff [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= load_q;
    end
  end

  always_ff @(posedge clk) begin
    h1_row <= row_q;
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 2; p++) begin
        pair_sum[g][p]  <= 10'(diff[4*g + 2*p]) + 10'(diff[4*g + 2*p + 1]);
        pair_diff[g][p] <= 10'(diff[4*g + 2*p]) - 10'(diff[4*g + 2*p + 1]);
      end
    end
  end

  // Horizontal transforms, second butterfly, and the signs of the vertical transform
  localparam logic [3:0] NEGATIVE [4] = '{4'b0000, 4'b1100, 4'b0110, 4'b1010};

  logic               h2_valid;
  logic [2:0]         h2_row;
  logic               restart;
  logic [3:0]         negate;
  logic signed [10:0] horizontal [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h2_row  <= h1_row;
    restart <= (h1_row[1:0] == 2'd0);
    for (int u = 0; u < 4; u++) begin
      negate[u] <= NEGATIVE[u][h1_row[1:0]];
    end
    for (int g = 0; g < 2; g++) begin
      horizontal[g][0] <= 11'(pair_sum[g][0]) + 11'(pair_sum[g][1]);
      horizontal[g][1] <= 11'(pair_sum[g][0]) - 11'(pair_sum[g][1]);
      horizontal[g][2] <= 11'(pair_diff[g][0]) - 11'(pair_diff[g][1]);
      horizontal[g][3] <= 11'(pair_diff[g][0]) + 11'(pair_diff[g][1]);
    end
  end

  // Vertical accumulation
  // Coefficient (u, v) of block g adds H(u, j) times E(v) of row j.
  logic               acc_clk;
  logic signed [12:0] acc [2][4][4];
  logic               acc_done;
  logic               acc_bottom;

  lce_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (h2_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          logic signed [12:0] previous;
          previous = restart ? 13'sd0 : acc[g][u][v];
          acc[g][u][v] <= previous + (13'(horizontal[g][v]) ^ {13{negate[u]}}) + 13'(negate[u]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= h2_valid & (h2_row[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    acc_bottom <= h2_row[2];
  end

  // Absolute sum of each 4x4 block
  // |x| is taken as x ^ sign plus the sign bit, which joins the same sum.
  logic        half_clk;
  logic [15:0] half_sum [2];
  logic        half_valid;
  logic        half_bottom;

  lce_clock_gate u_half_gate (
    .clk     (clk),
    .en      (acc_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int g = 0; g < 2; g++) begin
      logic [15:0] magnitude_sum;
      logic [15:0] sign_count;
      magnitude_sum = '0;
      sign_count    = '0;
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          magnitude_sum = magnitude_sum + 16'(12'(acc[g][u][v] ^ {13{acc[g][u][v][12]}}));
          sign_count    = sign_count + 16'(acc[g][u][v][12]);
        end
      end
      half_sum[g] <= magnitude_sum + sign_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    half_bottom <= acc_bottom;
  end

  // Candidate and rate
  logic        candidate_valid;
  logic [5:0]  candidate_idx;
  logic [7:0]  candidate_vx;
  logic [7:0]  candidate_vy;
  logic [5:0]  candidate_bits;
  logic [13:0] rate;

  logic candidate_clk;
  logic rate_clk;

  lce_clock_gate u_candidate_gate (
    .clk     (clk),
    .en      ((in_load & (in_row == 3'd0)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_valid <= in_cand_valid;
    candidate_idx   <= in_idx;
    candidate_vx    <= in_vx;
    candidate_vy    <= in_vy;
    candidate_bits  <= in_bits;
  end

  lce_clock_gate u_rate_gate (
    .clk     (clk),
    .en      ((load_q & (row_q == 3'd0)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= lambda * candidate_bits;
  end

  // Top half plus twice the rate, so that the final shift leaves SATD + rate
  logic        top_clk;
  logic [17:0] top_plus_rate;
  logic        result_valid;

  lce_clock_gate u_top_gate (
    .clk     (clk),
    .en      ((half_valid & ~half_bottom) | ~rst_n),
    .test_en (scan_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_plus_rate <= 18'(half_sum[0]) + 18'(half_sum[1]) + {3'b0, rate, 1'b0};
    result_valid  <= candidate_valid;
    out_idx       <= candidate_idx;
    out_vx        <= candidate_vx;
    out_vy        <= candidate_vy;
  end

  // Cost
  logic [17:0] total;

  assign total = 18'((19'(top_plus_rate) + 19'(half_sum[0]) + 19'(half_sum[1])) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= half_valid & half_bottom & result_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_cost <= (total[17:16] != 2'b00) ? COST_MAX : total[15:0];
  end

endmodule
