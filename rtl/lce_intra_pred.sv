// Intra predictor rows of the four modes, one block row a cycle in step with the lanes.
// The row above and the left column are registered at E1 of an intra pass, with 128 in
// place of a neighbour outside the frame, and the DC sums and planar terms follow at
// E2. From E3 on each edge registers the planar and horizontal values of the next row,
// the planar row as a running sum that grows by L(7) - T(i) a row. Every register is
// read only before the next intra pass, eight cycles later, can overwrite it.

module lce_intra_pred
  import lce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        iss_valid,
  input  logic [1:0]  iss_kind,

  // Neighbours, valid in the issue cycle; pixel i in bits 8i+7:8i
  input  logic [63:0] top_row,
  input  logic [63:0] left_col,
  input  logic        top_avail,
  input  logic        left_avail,

  // Predictor of the row captured at the next edge
  output logic [7:0]  pred_dc,
  output logic [63:0] pred_vertical,
  output logic [7:0]  pred_horizontal,
  output logic [63:0] pred_planar
);

  localparam logic [63:0] OUTSIDE = {8{8'd128}};

  // Pass timing
  logic       start;
  logic       load_e2;
  logic       load_e3;
  logic [3:0] steps_left;
  logic       step;

  assign start = iss_valid & (iss_kind == KIND_INTRA);
  assign step  = (steps_left != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_e2    <= 1'b0;
      load_e3    <= 1'b0;
      steps_left <= '0;
    end else begin
      load_e2 <= start;
      load_e3 <= load_e2;
      if (load_e2) begin
        steps_left <= 4'd8;
      end else if (step) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  // Neighbours at E1
  logic        neighbour_clk;
  logic [63:0] top;
  logic [63:0] left;

  lce_clock_gate u_neighbour_gate (
    .clk     (clk),
    .en      (start | ~rst_n),
    .test_en (scan_en),
    .gclk    (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    top  <= top_avail ? top_row : OUTSIDE;
    left <= left_avail ? left_col : OUTSIDE;
  end

  // DC sums and planar steps at E2
  logic              sums_clk;
  logic [10:0]       sum_top;
  logic [10:0]       sum_left;
  logic signed [8:0] planar_step [8];

  lce_clock_gate u_sums_gate (
    .clk     (clk),
    .en      (load_e2 | ~rst_n),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sum_top  <= 11'(top[7:0]) + 11'(top[15:8]) + 11'(top[23:16]) + 11'(top[31:24])
              + 11'(top[39:32]) + 11'(top[47:40]) + 11'(top[55:48]) + 11'(top[63:56]);
    sum_left <= 11'(left[7:0]) + 11'(left[15:8]) + 11'(left[23:16]) + 11'(left[31:24])
              + 11'(left[39:32]) + 11'(left[47:40]) + 11'(left[55:48]) + 11'(left[63:56]);
    for (int i = 0; i < 8; i++) begin
      planar_step[i] <= $signed({1'b0, left[63:56]}) - $signed({1'b0, top[8*i +: 8]});
    end
  end

  // Running planar terms and the left column, one row a step
  logic        running_clk;
  logic [11:0] planar_base [8];
  logic [63:0] left_shift;

  lce_clock_gate u_running_gate (
    .clk     (clk),
    .en      (load_e2 | step | ~rst_n),
    .test_en (scan_en),
    .gclk    (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (load_e2) begin
      for (int i = 0; i < 8; i++) begin
        planar_base[i] <= 12'((i + 1) * top[63:56]) + 12'(7 * top[8*i +: 8])
                        + 12'(left[63:56]) + 12'd8;
      end
      left_shift <= left;
    end else begin
      for (int i = 0; i < 8; i++) begin
        planar_base[i] <= planar_base[i] + 12'(planar_step[i]);
      end
      left_shift <= {8'd0, left_shift[63:8]};
    end
  end

  // DC and vertical at E3, held for the pass
  logic       held_clk;
  logic [7:0] dc;

  assign dc = 8'((12'(sum_top) + 12'(sum_left) + 12'd8) >> 4);

  lce_clock_gate u_held_gate (
    .clk     (clk),
    .en      (load_e3 | ~rst_n),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    pred_dc       <= dc;
    pred_vertical <= top;
  end

  // Planar and horizontal of the next row
  always_ff @(posedge clk) begin
    pred_horizontal <= left_shift[7:0];
    for (int i = 0; i < 8; i++) begin
      pred_planar[8*i +: 8] <= 8'((planar_base[i] + 12'((7 - i) * left_shift[7:0])) >> 4);
    end
  end

endmodule
