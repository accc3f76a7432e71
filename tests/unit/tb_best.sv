// Unit test of lce_best: order by cost then index, latency, running best per reference

module tb_best;
  import lce_pkg::*;

  parameter int  LANES  = 8;
  localparam int PASSES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][15:0] lane_cost;
  logic [LANES-1:0][5:0]  lane_idx;
  logic [LANES-1:0][7:0]  lane_vx;
  logic [LANES-1:0][7:0]  lane_vy;
  logic                   pass_done;
  logic [1:0]             pass_kind;
  logic                   pass_ref;
  logic                   pass_first;
  logic                   pass_last;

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

  logic                   scan_en = 1'b0;

  lce_best #(.LANES(LANES)) dut (.*);

  // Expected pass results, by the edge at which they must appear
  typedef struct {
    int   edge_number;
    int   kind;
    int   ref_index;
    int   last;
    int   any;
    int   cost;
    int   idx;
    int   vx;
    int   vy;
    int   best_cost [2];
    int   best_idx [2];
    int   best_vx [2];
    int   best_vy [2];
  } result_t;

  result_t expected [$];
  int      model_cost [2] = '{65535, 63};
  int      model_idx [2]  = '{63, 63};
  int      model_vx [2]   = '{0, 0};
  int      model_vy [2]   = '{0, 0};
  logic    started [2]    = '{1'b0, 1'b0};

  int edge_count = 0;
  int passed = 0;
  int failed = 0;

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
          if (started[r]) begin
            good = good && best_cost[r] == 16'(e.best_cost[r]) && best_idx[r] == 6'(e.best_idx[r])
                && best_vx[r] == 8'(e.best_vx[r]) && best_vy[r] == 8'(e.best_vy[r]);
          end
        end
        if (good) begin
          passed++;
        end else begin
          $display("FAIL edge %0d: result any %0d cost %0d idx %0d, expected any %0d cost %0d idx %0d",
                   edge_count, res_any, res_cost, res_idx, e.any, e.cost, e.idx);
          $display("FAIL edge %0d: running best %0d/%0d %0d/%0d, expected %0d/%0d %0d/%0d",
                   edge_count, best_cost[0], best_idx[0], best_cost[1], best_idx[1],
                   e.best_cost[0], e.best_idx[0], e.best_cost[1], e.best_idx[1]);
          failed++;
        end
      end else if (res_valid) begin
        $display("FAIL edge %0d: result without a pass", edge_count);
        failed++;
      end
    end
  end

  initial begin
    lane_valid = '0;
    lane_cost  = '0;
    lane_idx   = '0;
    lane_vx    = '0;
    lane_vy    = '0;
    pass_done  = 1'b0;
    pass_kind  = '0;
    pass_ref   = 1'b0;
    pass_first = 1'b0;
    pass_last  = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int p = 0; p < PASSES; p++) begin
      result_t e;
      int      best_lane;
      int      kind;
      int      ref_index;
      logic    first;

      // Candidates with many equal costs, so that the index decides
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] = ($urandom_range(0, 3) != 0);
        if (p % 3 == 0) begin
          lane_cost[l] = 16'($urandom_range(100, 103));
        end else if (p % 3 == 1) begin
          lane_cost[l] = (l % 2 == 0) ? 16'd65535 : 16'($urandom);
        end else begin
          lane_cost[l] = 16'($urandom_range(0, 2000));
        end
        lane_idx[l] = 6'($urandom_range(0, 38));
        lane_vx[l]  = 8'($urandom);
        lane_vy[l]  = 8'($urandom);
      end
      if (p % 50 == 7) begin
        lane_valid = '0;
      end

      kind      = $urandom_range(0, 9) == 0 ? 1 : ($urandom_range(0, 9) == 0 ? 2 : 0);
      ref_index = $urandom_range(0, 1);
      first     = ($urandom_range(0, 4) == 0) || !started[ref_index];
      pass_done  = 1'b1;
      pass_kind  = 2'(kind);
      pass_ref   = 1'(ref_index);
      pass_first = first;
      pass_last  = 1'($urandom);

      // Reference minimum
      best_lane = -1;
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l]) begin
          if (best_lane < 0 || lane_cost[l] < lane_cost[best_lane]
              || (lane_cost[l] == lane_cost[best_lane] && lane_idx[l] < lane_idx[best_lane])) begin
            best_lane = l;
          end
        end
      end
      e.edge_number = edge_count + 1 + BEST_LATENCY - 1;
      e.kind        = kind;
      e.ref_index   = ref_index;
      e.last        = int'(pass_last);
      e.any         = (best_lane >= 0) ? 1 : 0;
      e.cost        = (best_lane >= 0) ? int'(lane_cost[best_lane]) : 65535;
      e.idx         = (best_lane >= 0) ? int'(lane_idx[best_lane]) : 63;
      e.vx          = (best_lane >= 0) ? int'(lane_vx[best_lane]) : 0;
      e.vy          = (best_lane >= 0) ? int'(lane_vy[best_lane]) : 0;

      if (kind == 0) begin
        if (first || (e.any != 0 && (e.cost < model_cost[ref_index]
                                || (e.cost == model_cost[ref_index] && e.idx < model_idx[ref_index])))) begin
          model_cost[ref_index] = e.cost;
          model_idx[ref_index]  = e.idx;
          model_vx[ref_index]   = e.vx;
          model_vy[ref_index]   = e.vy;
        end
      end
      e.best_cost = model_cost;
      e.best_idx  = model_idx;
      e.best_vx   = model_vx;
      e.best_vy   = model_vy;
      expected.push_back(e);

      @(negedge clk);
      if (kind == 0) begin
        started[ref_index] = 1'b1;
      end
      pass_done  = 1'b0;
      lane_valid = LANES'($urandom);
      lane_cost  = {LANES{16'($urandom)}};

      // Passes end at most once in eight cycles
      repeat ($urandom_range(7, 9)) @(negedge clk);
    end

    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d results never appeared", expected.size());
      failed++;
    end
    $display("tb_best: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_best failed");
    end
    $finish;
  end

endmodule
