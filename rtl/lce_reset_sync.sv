// Reset synchronizer: both edges of the pin reach the domain two clock edges later

module lce_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic sync_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled like any other asynchronous input, assertion included.
  // An asynchronous clear here would let the pin reach the ports, the clock
  // gate enables and flop inputs of both domains between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // In scan shift the pin drives the domain reset directly. The bypass is
  // built from kit cells, because the glitch-free mux that synthesis infers
  // keeps a consensus term from the pin to the whole domain, which case
  // analysis on scan_mode cannot cut.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_async_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n)
  );

  // Port gating takes the flop itself. Through the scan mux the pin would
  // reach the ports by the mux's consensus term, whatever scan_mode holds.
  assign sync_n = stage2;

endmodule
