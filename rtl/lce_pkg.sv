// Constants and helpers shared by the Yecla-LCE units

package lce_pkg;

  // Pipeline, counted in clk_core edges
  localparam int LANE_LATENCY  = 5;  // last row captured to lane cost register
  localparam int BEST_LATENCY  = 3;  // lane cost register to running best
  localparam int ISSUE_TO_ROW0 = 3;  // E1 to the capture of row 0 (integer phase)

  // Pass kinds (iss_kind)
  localparam logic [1:0] KIND_INTER = 2'd0;
  localparam logic [1:0] KIND_INTRA = 2'd1;
  localparam logic [1:0] KIND_BIDIR = 2'd2;

  localparam logic [15:0] COST_MAX  = 16'hFFFF;
  localparam logic [5:0]  INDEX_MAX = 6'd63;

  // Length of the signed Exp-Golomb code of a vector component difference.
  // The code of d has 2 * bitlength(|d|) + 1 bits.
  function automatic logic [4:0] lce_bits(input logic signed [8:0] diff);
    logic [8:0] magnitude;
    logic [3:0] length;
    magnitude = diff[8] ? 9'(-diff) : 9'(diff);
    length = '0;
    for (int b = 0; b < 9; b++) begin
      if (magnitude[b]) begin
        length = 4'(b + 1);
      end
    end
    return {length, 1'b1};
  endfunction

endpackage
