// Half-pel interpolator of one window pair, placed beside the pair.
// The span row read from the SRAMs is registered once, with the left column first,
// and the previous row is kept for a vertical half-pel phase. For an integer phase
// the previous-row register takes the new row as well, so that the vertical average
// of the two registers is the row itself and no phase mux sits after them.
// The 31 samples S(0..30) are formed from the registers: even samples are the
// vertical values V(i) of the span pixels and odd samples average two neighbours.

module lce_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  rd_even,
  input  logic [63:0]  rd_odd,
  input  logic         rd_valid,
  input  logic         rd_odd_left,
  input  logic         rd_vph,

  // S(n) in bits 8n+7:8n
  output logic [247:0] samples
);

  // Span row, left column first
  logic [127:0] span;

  assign span = rd_odd_left ? {rd_even, rd_odd} : {rd_odd, rd_even};

  // Row registers
  logic         row_clk;
  logic [127:0] row_cur;
  logic [127:0] row_prev;

  lce_clock_gate u_row_gate (
    .clk     (clk),
    .en      (rd_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_cur  <= span;
    row_prev <= rd_vph ? row_cur : span;
  end

  // Vertical values
  logic [7:0] vertical [16];

  for (genvar i = 0; i < 16; i++) begin : g_vertical
    assign vertical[i] = 8'((9'(row_prev[8*i +: 8]) + 9'(row_cur[8*i +: 8]) + 9'd1) >> 1);
  end

  // Horizontal half-pel samples
  for (genvar i = 0; i < 16; i++) begin : g_even
    assign samples[16*i +: 8] = vertical[i];
  end

  for (genvar i = 0; i < 15; i++) begin : g_odd
    assign samples[16*i + 8 +: 8] = 8'((9'(vertical[i]) + 9'(vertical[i + 1]) + 9'd1) >> 1);
  end

endmodule
