// Two 8x8 current block buffers. The input stream writes one row a beat, and every
// cycle the row of the pass's buffer that the lanes capture at the next edge is read
// out. Each row bank has its own clock gate, so that a write costs no enable muxes.
// Each buffer also keeps its block's left column for intra. We copy it from the other
// buffer's last column when row 0 is written, because rows arrive in block order and
// the other buffer then holds the left neighbour complete.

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

  // Left columns. A buffer is written again only once its block is done, intra included,
  // so one register a buffer is enough.
  logic [63:0] left [2];

  for (genvar b = 0; b < 2; b++) begin : g_left
    logic left_clk;
    logic left_take;

    assign left_take = cur_wr_valid & (cur_wr_buf == 1'(b)) & (cur_wr_row == 3'd0);

    lce_clock_gate u_gate (
      .clk     (clk),
      .en      (left_take | ~rst_n),
      .test_en (scan_en),
      .gclk    (left_clk)
    );

    logic [63:0] column;

    always_ff @(posedge left_clk) begin
      for (int r = 0; r < 8; r++) begin
        column[8*r +: 8] <= rows[1-b][r][63:56];
      end
    end

    assign left[b] = column;
  end

  assign left_col = left[iss_buf];
  assign last_row = rows[last_row_buf][7];

endmodule
