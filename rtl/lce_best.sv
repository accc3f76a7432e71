// Minimum over the lanes and the running best of each reference.
// Candidates are ordered by cost, then index, and a lane without a candidate ranks
// last as cost 65535 index 63. The first stage finds the winner of each group of four
// lanes by comparing every pair at once, the second stage compares the two groups,
// and the third compares the pass winner with the running best and updates it.

module lce_best
  import lce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Lane results
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][15:0]  lane_cost,
  input  logic [LANES-1:0][5:0]   lane_idx,
  input  logic [LANES-1:0][7:0]   lane_vx,
  input  logic [LANES-1:0][7:0]   lane_vy,

  // Pass end, in step with the lanes
  input  logic                    pass_done,
  input  logic [1:0]              pass_kind,
  input  logic                    pass_ref,
  input  logic                    pass_first,
  input  logic                    pass_last,

  // Pass result
  output logic                    res_valid,
  output logic [1:0]              res_kind,
  output logic                    res_ref,
  output logic                    res_last,
  output logic                    res_any,
  output logic [15:0]             res_cost,
  output logic [5:0]              res_idx,
  output logic [7:0]              res_vx,
  output logic [7:0]              res_vy,

  // Running best of each reference
  output logic [1:0][15:0]        best_cost,
  output logic [1:0][5:0]         best_idx,
  output logic [1:0][7:0]         best_vx,
  output logic [1:0][7:0]         best_vy
);

  localparam int GROUP  = 4;
  localparam int GROUPS = 2;

  typedef struct packed {
    logic        valid;
    logic [15:0] cost;
    logic [5:0]  idx;
    logic [7:0]  vx;
    logic [7:0]  vy;
  } candidate_t;

  // Lane candidates, with empty lanes ranked last
  candidate_t  lane [LANES];
  logic [22:0] rank [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign rank[l]       = {~lane_valid[l], lane[l].cost, lane[l].idx};
    assign lane[l].valid = lane_valid[l];
    assign lane[l].cost  = lane_valid[l] ? lane_cost[l] : COST_MAX;
    assign lane[l].idx   = lane_valid[l] ? lane_idx[l] : INDEX_MAX;
    assign lane[l].vx    = lane_valid[l] ? lane_vx[l] : 8'd0;
    assign lane[l].vy    = lane_valid[l] ? lane_vy[l] : 8'd0;
  end

  // Stage 1: winner of each group
  candidate_t group_best [GROUPS];
  logic       stage1_done;
  logic [1:0] stage1_kind;
  logic       stage1_ref;
  logic       stage1_first;
  logic       stage1_last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;
    localparam int SIZE  = (LANES - FIRST < GROUP) ? LANES - FIRST : GROUP;

    logic [SIZE-1:0] wins;
    candidate_t      winner;

    // A lane wins when it beats every other lane of the group; on equal keys the
    // lower lane wins, so exactly one lane wins.
    always_comb begin
      for (int a = 0; a < SIZE; a++) begin
        wins[a] = 1'b1;
        for (int b = 0; b < SIZE; b++) begin
          if (b < a) begin
            wins[a] = wins[a] & (rank[FIRST + a] < rank[FIRST + b]);
          end else if (b > a) begin
            wins[a] = wins[a] & (rank[FIRST + a] <= rank[FIRST + b]);
          end
        end
      end
      winner = '0;
      for (int a = 0; a < SIZE; a++) begin
        winner = winner | ({$bits(candidate_t){wins[a]}} & lane[FIRST + a]);
      end
    end

    always_ff @(posedge clk) begin
      group_best[g] <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_done <= 1'b0;
    end else begin
      stage1_done <= pass_done;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind  <= pass_kind;
    stage1_ref   <= pass_ref;
    stage1_first <= pass_first;
    stage1_last  <= pass_last;
  end

  // Stage 2: winner of the pass
  candidate_t pass_best;
  logic       stage2_done;
  logic [1:0] stage2_kind;
  logic       stage2_ref;
  logic       stage2_first;
  logic       stage2_last;

  always_ff @(posedge clk) begin
    if ({~group_best[0].valid, group_best[0].cost, group_best[0].idx}
        <= {~group_best[1].valid, group_best[1].cost, group_best[1].idx}) begin
      pass_best <= group_best[0];
    end else begin
      pass_best <= group_best[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_done <= 1'b0;
    end else begin
      stage2_done <= stage1_done;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind  <= stage1_kind;
    stage2_ref   <= stage1_ref;
    stage2_first <= stage1_first;
    stage2_last  <= stage1_last;
  end

  // Stage 3: pass result and running best
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage2_done;
    end
  end

  logic result_clk;

  lce_clock_gate u_result_gate (
    .clk     (clk),
    .en      (stage2_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_kind <= stage2_kind;
    res_ref  <= stage2_ref;
    res_last <= stage2_last;
    res_any  <= pass_best.valid;
    res_cost <= pass_best.cost;
    res_idx  <= pass_best.idx;
    res_vx   <= pass_best.vx;
    res_vy   <= pass_best.vy;
  end

  // The running best's update is the comparison itself, which comes too late for a
  // clock gate. The gate opens on any inter result of the reference, which is known from
  // flops, and the comparison stays on the enable mux behind it.

  for (genvar r = 0; r < 2; r++) begin : g_ref
    logic        result_here;
    logic        update;
    logic        best_clk;
    logic [15:0] cost;
    logic [5:0]  idx;
    logic [7:0]  vx;
    logic [7:0]  vy;

    assign result_here = stage2_done & (stage2_kind == KIND_INTER) & (stage2_ref == 1'(r));
    assign update      = stage2_first
                       | (pass_best.valid & ({pass_best.cost, pass_best.idx} < {cost, idx}));

    lce_clock_gate u_gate (
      .clk     (clk),
      .en      (result_here | ~rst_n),
      .test_en (scan_en),
      .gclk    (best_clk)
    );

    always_ff @(posedge best_clk) begin
      if (result_here & update) begin
        cost <= pass_best.cost;
        idx  <= pass_best.idx;
        vx   <= pass_best.vx;
        vy   <= pass_best.vy;
      end
    end

    assign best_cost[r] = cost;
    assign best_idx[r]  = idx;
    assign best_vx[r]   = vx;
    assign best_vy[r]   = vy;
  end

endmodule
