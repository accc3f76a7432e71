// Lane feed: the prediction samples, candidate and control of every lane for each row.
// The pass descriptor is registered at E1, and the lanes capture row 0 at E4, or at E5
// for a vertical half-pel phase and for the bidirectional pass. The sample selects are
// registered one-hot at the start, and a shifter shared by all lanes gives
// T(n) = S(base + n), of which lane l takes T(l + 2k) (stride 1) or S(2l + 2k) (stride 2).
// In the bidirectional pass lane 0 gets the forward samples at q = iss_bq through the
// same shifter and the backward samples from a select of its own, and averages them.

module lce_lane_feed
  import lce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Pass issue
  input  logic                    iss_valid,
  input  logic [1:0]              iss_kind,
  input  logic                    iss_ref,
  input  logic                    iss_buf,
  input  logic [1:0]              iss_vph,
  input  logic [1:0][3:0]         iss_bq,
  input  logic                    iss_stride2,
  input  logic [3:0]              iss_base,
  input  logic [LANES-1:0]        iss_lane_valid,
  input  logic [5:0]              iss_idx0,
  input  logic [7:0]              iss_vx0,
  input  logic [7:0]              iss_vy,
  input  logic [7:0]              iss_pvx,
  input  logic [7:0]              iss_pvy,
  input  logic [5:0]              iss_bits,
  input  logic                    iss_first,
  input  logic                    iss_last,

  // Interpolator samples, S(n) in bits 8n+7:8n
  input  logic [247:0]            samples_fwd,
  input  logic [247:0]            samples_bwd,

  // Intra predictor rows
  input  logic [7:0]              pred_dc,
  input  logic [63:0]             pred_vertical,
  input  logic [7:0]              pred_horizontal,
  input  logic [63:0]             pred_planar,

  // Current block row
  output logic                    cur_rd_buf,
  output logic [2:0]              cur_rd_row,

  // Lanes, captured at the next edge
  output logic                    lane_load,
  output logic [2:0]              lane_row,
  output logic [LANES-1:0][63:0]  lane_pred,
  output logic [63:0]             lane_pred_b,
  output logic                    lane_bidir,
  output logic [LANES-1:0]        lane_cand_valid,
  output logic [LANES-1:0][5:0]   lane_idx,
  output logic [LANES-1:0][7:0]   lane_vx,
  output logic [7:0]              lane_vy,
  output logic [LANES-1:0][5:0]   lane_bits,

  // Pass end, in step with the lanes' cost registers
  output logic                    pass_done,
  output logic [1:0]              pass_kind,
  output logic                    pass_ref,
  output logic                    pass_first,
  output logic                    pass_last
);

  // Descriptor at E1
  logic                   descriptor_clk;
  logic [1:0]             descriptor_kind;
  logic                   descriptor_ref;
  logic                   descriptor_buf;
  logic                   descriptor_late;
  logic [1:0][3:0]        descriptor_bq;
  logic                   descriptor_stride2;
  logic [3:0]             descriptor_base;
  logic [LANES-1:0]       descriptor_lane_valid;
  logic [5:0]             descriptor_idx0;
  logic [7:0]             descriptor_vx0;
  logic [7:0]             descriptor_vy;
  logic [7:0]             descriptor_pvx;
  logic [7:0]             descriptor_pvy;
  logic [5:0]             descriptor_bits;
  logic                   descriptor_first;
  logic                   descriptor_last;

  lce_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (iss_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_kind       <= iss_kind;
    descriptor_ref        <= iss_ref;
    descriptor_buf        <= iss_buf;
    descriptor_late       <= (iss_kind == KIND_BIDIR)
                           | ((iss_kind == KIND_INTER) & iss_vph[iss_ref]);
    descriptor_bq         <= iss_bq;
    descriptor_stride2    <= iss_stride2;
    descriptor_base       <= iss_base;
    descriptor_lane_valid <= iss_lane_valid;
    descriptor_idx0       <= iss_idx0;
    descriptor_vx0        <= iss_vx0;
    descriptor_vy         <= iss_vy;
    descriptor_pvx        <= iss_pvx;
    descriptor_pvy        <= iss_pvy;
    descriptor_bits       <= iss_bits;
    descriptor_first      <= iss_first;
    descriptor_last       <= iss_last;
  end

  logic issued_e1;
  logic issued_e2;
  logic issued_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_e1 <= 1'b0;
      issued_e2 <= 1'b0;
      issued_e3 <= 1'b0;
    end else begin
      issued_e1 <= iss_valid;
      issued_e2 <= issued_e1;
      issued_e3 <= issued_e2;
    end
  end

  // Candidates
  logic inter;
  logic intra;

  assign inter = (descriptor_kind == KIND_INTER);
  assign intra = (descriptor_kind == KIND_INTRA);

  logic [LANES-1:0][7:0] candidate_vx;

  for (genvar l = 0; l < LANES; l++) begin : g_cand
    assign candidate_vx[l] = descriptor_vx0 + (descriptor_stride2 ? 8'(2 * l) : 8'(l));

    assign lane_cand_valid[l] = inter ? descriptor_lane_valid[l]
                              : intra ? (l < 4)
                              : (l == 0);
    assign lane_idx[l]        = inter ? descriptor_idx0 + 6'(l)
                              : intra ? 6'(l)
                              : descriptor_idx0;
    assign lane_vx[l]         = intra ? 8'd0 : candidate_vx[l];
  end

  assign lane_vy = intra ? 8'd0 : descriptor_vy;

  // Table bits, differences at E2 and bits at E3
  logic signed [8:0] diff_x [LANES];
  logic signed [8:0] diff_y;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      diff_x[l] <= 9'($signed(candidate_vx[l])) - 9'($signed(descriptor_pvx));
    end
    diff_y <= 9'($signed(descriptor_vy)) - 9'($signed(descriptor_pvy));
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (inter) begin
        lane_bits[l] <= 6'(lce_bits(diff_x[l])) + 6'(lce_bits(diff_y));
      end else if (intra) begin
        lane_bits[l] <= (l == 0) ? 6'd1 : 6'd3;
      end else begin
        lane_bits[l] <= descriptor_bits;
      end
    end
  end

  // Start of row capture
  logic start;

  assign start = (issued_e2 & ~descriptor_late) | (issued_e3 & descriptor_late);

  // Active pass
  logic        active;
  logic [2:0]  active_row;
  logic        end_row;

  assign end_row = active & (active_row == 3'd7);

  // Passes must not overlap at the lanes, and stride 2 starts at q = 0
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ~start | ~active | end_row)
    else $error("pass reaches the lanes before the previous one has left");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   ~(iss_valid & (iss_kind == KIND_INTER) & iss_stride2) | (iss_base == 4'd0))
    else $error("stride 2 with a base other than 0");

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      active_row <= '0;
    end else if (start) begin
      active     <= 1'b1;
      active_row <= '0;
    end else if (active) begin
      active     <= ~end_row;
      active_row <= active_row + 3'd1;
    end
  end

  // One-hot sample selects, held for the pass
  logic        select_clk;
  logic        use_fwd;
  logic        use_bwd;
  logic [15:0] select_base;
  logic [15:0] select_bwd_bidir;
  logic        mode_shift;
  logic        mode_even;
  logic        mode_intra;
  logic        active_buf;
  logic [1:0]  active_kind;
  logic        active_ref;
  logic        active_first;
  logic        active_last;

  logic        bidir;

  assign bidir = (descriptor_kind == KIND_BIDIR);

  lce_clock_gate u_select_gate (
    .clk     (clk),
    .en      (start | ~rst_n),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    use_fwd          <= bidir | (inter & ~descriptor_ref);
    use_bwd          <= inter & descriptor_ref;
    select_base      <= bidir ? 16'd1 << descriptor_bq[0]
                      : (inter & ~descriptor_stride2) ? 16'd1 << descriptor_base
                      : 16'd0;
    select_bwd_bidir <= bidir ? 16'd1 << descriptor_bq[1] : 16'd0;
    mode_shift       <= bidir | (inter & ~descriptor_stride2);
    mode_even        <= inter & descriptor_stride2;
    mode_intra       <= intra;
    lane_bidir       <= bidir;
    active_buf       <= descriptor_buf;
    active_kind      <= descriptor_kind;
    active_ref       <= descriptor_ref;
    active_first     <= descriptor_first;
    active_last      <= descriptor_last;
  end

  assign lane_load  = active;
  assign lane_row   = active_row;
  assign cur_rd_buf = active_buf;
  assign cur_rd_row = active_row;

  // Samples of the pass's reference
  logic [7:0] sample [31];
  logic [7:0] sample_bwd [31];

  for (genvar n = 0; n < 31; n++) begin : g_sample
    assign sample[n]     = ({8{use_fwd}} & samples_fwd[8*n +: 8])
                         | ({8{use_bwd}} & samples_bwd[8*n +: 8]);
    assign sample_bwd[n] = samples_bwd[8*n +: 8];
  end

  // Shared shifter T(n) = S(base + n); the even outputs up to 14 also reach q = 15
  // for the forward bidirectional samples of lane 0.
  logic [7:0] shifted [22];

  always_comb begin
    for (int n = 0; n < 22; n++) begin
      shifted[n] = '0;
      for (int b = 0; b < 16; b++) begin
        if ((b < 10) || ((n % 2 == 0) && (n <= 14))) begin
          shifted[n] = shifted[n] | ({8{select_base[b]}} & sample[b + n]);
        end
      end
    end
  end

  // Lane samples
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar k = 0; k < 8; k++) begin : g_sample
      logic [7:0] inter_sample;
      logic [7:0] intra_sample;

      assign inter_sample = ({8{mode_shift}} & shifted[l + 2*k])
                          | ({8{mode_even}} & sample[2 * (l + k)]);

      if (l == 0) begin : g_dc
        assign intra_sample = pred_dc;
      end else if (l == 1) begin : g_vertical
        assign intra_sample = pred_vertical[8*k +: 8];
      end else if (l == 2) begin : g_horizontal
        assign intra_sample = pred_horizontal;
      end else if (l == 3) begin : g_planar
        assign intra_sample = pred_planar[8*k +: 8];
      end else begin : g_none
        assign intra_sample = 8'd0;
      end

      assign lane_pred[l][8*k +: 8] = inter_sample | ({8{mode_intra}} & intra_sample);
    end
  end

  // Backward bidirectional samples for lane 0
  for (genvar k = 0; k < 8; k++) begin : g_pred_b
    always_comb begin
      lane_pred_b[8*k +: 8] = '0;
      for (int q = 0; q < 16; q++) begin
        lane_pred_b[8*k +: 8] = lane_pred_b[8*k +: 8]
                              | ({8{select_bwd_bidir[q]}} & sample_bwd[q + 2*k]);
      end
    end
  end

  // Pass end, delayed to the lanes' cost registers
  logic [LANE_LATENCY:0] end_pipe;
  logic [1:0]            end_kind;
  logic                  end_ref;
  logic                  end_first;
  logic                  end_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pipe <= '0;
    end else begin
      end_pipe <= {end_pipe[LANE_LATENCY-1:0], end_row};
    end
  end

  always_ff @(posedge clk) begin
    if (end_row) begin
      end_kind  <= active_kind;
      end_ref   <= active_ref;
      end_first <= active_first;
      end_last  <= active_last;
    end
  end

  assign pass_done  = end_pipe[LANE_LATENCY];
  assign pass_kind  = end_kind;
  assign pass_ref   = end_ref;
  assign pass_first = end_first;
  assign pass_last  = end_last;

endmodule
