// Reset synchronizer: asserted at once, released on the second clock edge

module lce_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan shift the pin drives the domain reset directly.
  assign rst_n = scan_mode ? rst_async_n : stage2;

  // Port gating takes the flop itself. Through the scan mux the pin would
  // reach the ports by the mux's consensus term, whatever scan_mode holds.
  assign sync_n = stage2;

endmodule
