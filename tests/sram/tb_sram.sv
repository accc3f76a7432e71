// Write, overwrite and read-back test of lce_sram_256x64 and its macro model

module tb_sram;

  localparam logic [63:0] PATTERN = 64'h5A5A_5A5A_5A5A_5A5A;
  localparam logic [63:0] OTHER   = 64'h0123_4567_89AB_CDEF;

  logic        clk;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  int passed = 0;
  int failed = 0;

  lce_sram_256x64 dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Inputs change on the falling edge, away from the sampling edge.
  task automatic write_word(input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = address;
    wdata = data;
  endtask

  task automatic read_word(input logic [7:0] address);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = address;
  endtask

  task automatic idle();
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_word(input string what, input logic [63:0] expected);
    if (rdata === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: read %h, expected %h", what, rdata, expected);
    end
  endtask

  task automatic expect_not_word(input string what, input logic [63:0] stale);
    if (rdata !== stale) begin
      passed++;
    end else begin
      failed++;
      $error("%s: read data still holds %h", what, stale);
    end
  endtask

  initial begin
    // overwrite with the complement, as a window slot is reused
    write_word(8'd5, PATTERN);
    write_word(8'd5, ~PATTERN);
    read_word(8'd5);
    idle();
    expect_word("overwrite", ~PATTERN);

    // a word of zeros written to a fresh address
    write_word(8'd9, 64'd0);
    read_word(8'd9);
    idle();
    expect_word("zeros", 64'd0);

    // back-to-back reads of two addresses
    write_word(8'd200, OTHER);
    read_word(8'd5);
    read_word(8'd200);
    expect_word("first of two reads", ~PATTERN);
    idle();
    expect_word("second of two reads", OTHER);

    // read data is not held over an idle cycle
    read_word(8'd200);
    idle();
    idle();
    expect_not_word("after an idle cycle", OTHER);

    // nor over a write
    read_word(8'd5);
    write_word(8'd6, OTHER);
    idle();
    expect_not_word("after a write", ~PATTERN);

    $display("sram: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "SRAM TEST FAIL");
    end
    $display("SRAM TEST PASS");
    $finish;
  end

endmodule
