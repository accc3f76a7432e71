// Unit test of the diagonal half-pel sample, in an inter pass and in the bidirectional pass

module tb_diagonal;
  import lce_pkg::*;

  localparam int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                   iss_valid = 1'b0;
  logic [1:0]             iss_kind = '0;
  logic                   iss_ref = 1'b0;
  logic [1:0][2:0]        iss_col = '0;
  logic [1:0][5:0]        iss_row = '0;
  logic [1:0]             iss_vph = '0;
  logic [1:0][3:0]        iss_bq = '0;
  logic [3:0]             iss_base = '0;
  logic [LANES-1:0]       iss_lane_valid = '0;
  logic [5:0]             iss_idx0 = '0;
  logic [7:0]             iss_vx0 = '0;
  logic [7:0]             iss_vy = '0;

  logic [1:0]             wr_valid = '0;
  logic [2:0]             wr_slot = '0;
  logic [5:0]             wr_row = '0;
  logic [63:0]            wr_data = '0;
  logic [1:0]             wr_ready;

  logic [1:0][63:0]       rd_even;
  logic [1:0][63:0]       rd_odd;
  logic [1:0]             rd_valid;
  logic [1:0]             rd_odd_left;
  logic [1:0]             rd_vph;
  logic [1:0][247:0]      samples;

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

  logic                   out_valid;
  logic [15:0]            out_cost;

  // Unused outputs
  logic                   cur_rd_buf;
  logic [2:0]             cur_rd_row;
  logic                   pass_done;
  logic [1:0]             pass_kind;
  logic                   pass_ref;
  logic                   pass_first;
  logic                   pass_last;
  logic [5:0]             out_idx;
  logic [7:0]             out_vx;
  logic [7:0]             out_vy;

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

  lce_lane_feed #(.LANES(LANES)) u_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .iss_valid       (iss_valid),
    .iss_kind        (iss_kind),
    .iss_ref         (iss_ref),
    .iss_buf         (1'b0),
    .iss_vph         (iss_vph),
    .iss_bq          (iss_bq),
    .iss_stride2     (1'b0),
    .iss_base        (iss_base),
    .iss_lane_valid  (iss_lane_valid),
    .iss_idx0        (iss_idx0),
    .iss_vx0         (iss_vx0),
    .iss_vy          (iss_vy),
    .iss_pvx         (iss_vx0),
    .iss_pvy         (iss_vy),
    .iss_bits        (6'd2),
    .iss_first       (1'b1),
    .iss_last        (1'b1),
    .samples_fwd     (samples[0]),
    .samples_bwd     (samples[1]),
    .pred_dc         (8'd0),
    .pred_vertical   (64'd0),
    .pred_horizontal (8'd0),
    .pred_planar     (64'd0),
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

  // The current block is flat at 2, so a correct prediction costs nothing at lambda 0.
  lce_lane #(.BIDIR(1'b1)) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lambda        (8'd0),
    .in_load       (lane_load),
    .in_row        (lane_row),
    .in_pred       (lane_pred[0]),
    .in_pred_b     (lane_pred_b),
    .in_bidir      (lane_bidir),
    .in_cur        ({8{8'd2}}),
    .in_cand_valid (lane_cand_valid[0]),
    .in_idx        (lane_idx[0]),
    .in_vx         (lane_vx[0]),
    .in_vy         (lane_vy),
    .in_bits       (lane_bits[0]),
    .out_valid     (out_valid),
    .out_cost      (out_cost),
    .out_idx       (out_idx),
    .out_vx        (out_vx),
    .out_vy        (out_vy)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input logic good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Pixel of frame column x on a window row: even rows 0, odd rows 1, 3, 1, 3 ...
  function automatic logic [7:0] pixel(input int row, input int x);
    if (row % 2 == 0) begin
      return 8'd0;
    end
    return (x % 2 == 0) ? 8'd1 : 8'd3;
  endfunction

  // Called at the falling edge before the capture of row 0. Lanes 0, 2, 4 and 6 of an
  // inter pass at base 1 sit on odd positions.
  task automatic check_rows(input int kind);
    int cost_seen;
    for (int j = 0; j < 8; j++) begin
      check(lane_load && lane_row == 3'(j), $sformatf("kind %0d: row %0d at the lanes", kind, j));
      for (int k = 0; k < 8; k++) begin
        if (kind == 0) begin
          for (int l = 0; l < LANES; l += 2) begin
            check(lane_pred[l][8*k +: 8] == 8'd2,
                  $sformatf("inter lane %0d row %0d sample %0d is %0d, expected 2", l, j, k,
                            lane_pred[l][8*k +: 8]));
          end
        end else begin
          check(lane_pred[0][8*k +: 8] == 8'd2 && lane_pred_b[8*k +: 8] == 8'd2,
                $sformatf("bidirectional row %0d sample %0d is %0d and %0d, expected 2 and 2", j, k,
                          lane_pred[0][8*k +: 8], lane_pred_b[8*k +: 8]));
        end
      end
      @(negedge clk);
    end
    cost_seen = 0;
    repeat (LANE_LATENCY + 2) begin
      @(negedge clk);
      if (out_valid) begin
        cost_seen++;
        check(out_cost == 16'd0, $sformatf("kind %0d: lane 0 cost %0d, expected 0", kind, out_cost));
      end
    end
    check(cost_seen == 1, $sformatf("kind %0d: %0d lane results", kind, cost_seen));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int r = 0; r < 2; r++) begin
      for (int row = 0; row < 64; row++) begin
        for (int slot = 0; slot < 8; slot++) begin
          for (int i = 0; i < 8; i++) begin
            wr_data[8*i +: 8] = pixel(row, i);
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
    repeat (3) @(negedge clk);

    // The four pixels of the first diagonal sample, as the window holds them
    check(pixel(28, 0) == 0 && pixel(28, 1) == 0 && pixel(29, 0) == 1 && pixel(29, 1) == 3,
          "upper pair 0, 0 and lower pair 1, 3");

    // Inter pass on a half-pel row at q = 1, 3, 5 and 7
    iss_valid      = 1'b1;
    iss_kind       = KIND_INTER;
    iss_ref        = 1'b0;
    iss_col        = '{3'd2, 3'd2};
    iss_row        = '{6'd28, 6'd28};
    iss_vph        = 2'b11;
    iss_base       = 4'd1;
    iss_lane_valid = 8'b0101_0101;
    iss_vx0        = 8'd1;
    iss_vy         = 8'd1;
    // row 0 at E5, one edge after the integer phase's E4
    @(negedge clk);
    iss_valid = 1'b0;
    repeat (ISSUE_TO_ROW0) @(negedge clk);
    check_rows(0);
    repeat (4) @(negedge clk);

    // Bidirectional pass with both references at q = 1 on a half-pel row
    iss_valid      = 1'b1;
    iss_kind       = KIND_BIDIR;
    iss_bq         = '{4'd1, 4'd1};
    iss_lane_valid = 8'b0000_0001;
    @(negedge clk);
    iss_valid = 1'b0;
    repeat (ISSUE_TO_ROW0) @(negedge clk);
    check_rows(2);

    $display("tb_diagonal: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_diagonal failed");
    end
    $finish;
  end

endmodule
