// Two 8x8 current block buffers. The input stream writes one row a beat, and every
// cycle the row of the pass's buffer that the lanes capture at the next edge is read
// out. Each row bank has its own clock gate, so that a write costs no enable muxes.
// The left neighbour's last column (for intra) comes from the buffer other than the
// issued pass's, because consecutive blocks alternate between the buffers.

module lce_cur_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Row writes from the input stream
  input  logic        cur_wr_valid,
  input  logic        cur_wr_buf,
  input  logic [2:0]  cur_wr_row,
  input  logic [63:0] cur_wr_data,

  // Row for the lanes
  input  logic        rd_buf,
  input  logic [2:0]  rd_row,
  output logic [63:0] rd_data,

  // Neighbour views
  input  logic        iss_buf,
  output logic [63:0] left_col,
  input  logic        last_row_buf,
  output logic [63:0] last_row
);

  logic [63:0] rows [2][8];

  // Row banks
  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic bank_clk;
      logic bank_write;

      assign bank_write = cur_wr_valid & (cur_wr_buf == 1'(b)) & (cur_wr_row == 3'(r));

      lce_clock_gate u_gate (
        .clk     (clk),
        .en      (bank_write | ~rst_n),
        .test_en (scan_en),
        .gclk    (bank_clk)
      );

      logic [63:0] bank;

      always_ff @(posedge bank_clk) begin
        bank <= cur_wr_data;
      end

      assign rows[b][r] = bank;
    end
  end

  // Lane row
  assign rd_data = rows[rd_buf][rd_row];

  // Last column and last row
  logic left_buf;

  assign left_buf = ~iss_buf;
  assign last_row = rows[last_row_buf][7];

  for (genvar r = 0; r < 8; r++) begin : g_left
    assign left_col[8*r +: 8] = rows[left_buf][r][63:56];
  end

endmodule
