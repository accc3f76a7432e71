// Line pixel and line vector SRAMs, one word per block column

module lce_line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Line pixels: last row of each block of the row above
  input  logic        pix_ce,
  input  logic        pix_we,
  input  logic [7:0]  pix_addr,
  input  logic [63:0] pix_wdata,
  output logic [63:0] pix_rdata,

  // Line vectors: final vectors and costs of the row above
  input  logic        vec_ce,
  input  logic        vec_we,
  input  logic [7:0]  vec_addr,
  input  logic [63:0] vec_wdata,
  output logic [63:0] vec_rdata
);

  // Requests arrive from flops in lce_search and go straight to the pins.
  logic [63:0] pix_word;
  logic [63:0] vec_word;

  lce_sram_256x64 u_pix (
    .clk   (clk),
    .ce    (pix_ce),
    .we    (pix_we),
    .addr  (pix_addr),
    .wdata (pix_wdata),
    .rdata (pix_word)
  );

  lce_sram_256x64 u_vec (
    .clk   (clk),
    .ce    (vec_ce),
    .we    (vec_we),
    .addr  (vec_addr),
    .wdata (vec_wdata),
    .rdata (vec_word)
  );

  // Read data registers, loaded only in the cycle after a read
  logic pix_read;
  logic vec_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_read <= 1'b0;
      vec_read <= 1'b0;
    end else begin
      pix_read <= pix_ce & ~pix_we;
      vec_read <= vec_ce & ~vec_we;
    end
  end

  logic pix_clk;
  logic vec_clk;

  lce_clock_gate u_pix_gate (
    .clk     (clk),
    .en      (pix_read | ~rst_n),
    .test_en (scan_en),
    .gclk    (pix_clk)
  );

  lce_clock_gate u_vec_gate (
    .clk     (clk),
    .en      (vec_read | ~rst_n),
    .test_en (scan_en),
    .gclk    (vec_clk)
  );

  always_ff @(posedge pix_clk) begin
    pix_rdata <= pix_word;
  end

  always_ff @(posedge vec_clk) begin
    vec_rdata <= vec_word;
  end

endmodule
