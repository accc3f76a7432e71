// Simulation model of the kit's integrated clock gate ICGx1_ASAP7_75t_R.
// The enable is latched while CLK is low, so it cannot change while GCLK is high.

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
