// Scan shift through every chain of the yecla_lce netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 64;
  localparam int MAX_LENGTH = 4096;

  logic             clk_core = 1'b0;
  logic             clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + CHECKED];
  int unsigned matched [CHAINS];
  int unsigned mismatched [CHAINS];
  int unsigned first_mismatch [CHAINS];
  logic        observed [CHAINS][MAX_LENGTH + CHECKED + 1];

  // Both clocks at 100 MHz, edges aligned
  always #5 begin
    clk_core = ~clk_core;
    clk_cfg = ~clk_cfg;
  end

  // Shift mode, resets inactive, functional inputs idle
  yecla_lce dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .s_axil_awaddr (12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr (12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .irq           (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One 32-bit Galois LFSR a chain, each from its own seed
  task automatic make_pattern(int chain, int unsigned bits);
    logic [31:0] state;
    state = 32'hACE1_0001 ^ (32'h9E37_79B9 * (chain + 1));
    for (int i = 0; i < bits; i++) begin
      pattern[chain][i] = state[0];
      state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
    end
  endtask

  // Where a chain fails, the delay and polarity at which the pattern does
  // come back, if any
  function automatic string found_delay(int chain, int unsigned cycles);
    for (int unsigned delay = 1; delay + CHECKED <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int i = 0; i < CHECKED && same; i++) begin
          same = observed[chain][delay + i] === (pattern[chain][i] ^ polarity[0]);
        end
        if (same) return $sformatf(" (it comes back after %0d cycles%s)", delay, polarity ? ", inverted" : "");
      end
    end
    return " (it never comes back)";
  endfunction

  initial begin
    int chains;
    int unsigned cycles;
    int failed;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL  expected values: +chains=%0d, wanted %0d", chains, CHAINS);
      $fatal(1);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) value = 0;
      length[chain] = (value > 0 && value <= MAX_LENGTH) ? value : 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) value = 0;
      invert[chain] = value[0];
      make_pattern(chain, length[chain] + CHECKED);
      if (length[chain] + CHECKED > cycles) cycles = length[chain] + CHECKED;
      matched[chain] = 0;
      mismatched[chain] = 0;
    end

    // Bit i goes in before rising edge i, so it reaches scan_out after
    // exactly length rising edges. The lockup latch adds no edge.
    for (int unsigned cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (length[chain] != 0 && cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          if (scan_out[chain] === (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            matched[chain]++;
          end else begin
            if (mismatched[chain] == 0) first_mismatch[chain] = cycle;
            mismatched[chain]++;
          end
        end
        scan_in[chain] = (length[chain] != 0 && cycle < length[chain] + CHECKED) ? pattern[chain][cycle] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("FAIL  shift chain %0d: no expected length", chain);
        failed++;
      end else if (mismatched[chain] != 0 || matched[chain] != CHECKED) begin
        $display("FAIL  shift chain %0d: %0d of %0d bits differ after %0d cycles, the first at cycle %0d%s",
                 chain, mismatched[chain], CHECKED, length[chain], first_mismatch[chain], found_delay(chain, cycles));
        failed++;
      end else begin
        $display("PASS  shift chain %0d: %0d bits back after %0d cycles%s", chain, CHECKED, length[chain],
                 invert[chain] ? ", inverted" : "");
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
