// Simulation model of the 256 x 64 single-port SRAM macro (fakeram_256x64).
// A write replaces the addressed word. Read data holds the addressed word
// only in the cycle after a read, and is unknown after an idle cycle or a
// write, so that a consumer that samples it late fails in simulation. An
// unknown control with the macro selected spoils what it could have written.

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  integer    word;

  always @(posedge clk) begin
    // write
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {64{1'bx}};
        end
      end else begin
        mem[addr_in] <= {64{1'bx}};
      end
    end

    // read
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
