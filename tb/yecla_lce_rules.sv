// Enable rules of the specification's "Enables", at SRAM and clock gate pins
`timescale 1ns/1ps

// Each watched instance finds its role from its own path. The macro and cell
// instances keep their names in every build of the design, flattened or not,
// where the units around them do not.
package lce_rules_pkg;

  localparam int SRAMS = 6;
  localparam int LANES_MAX = 16;

  localparam int SRAM_FWD_EVEN = 0;
  localparam int SRAM_FWD_ODD  = 1;
  localparam int SRAM_BWD_EVEN = 2;
  localparam int SRAM_BWD_ODD  = 3;
  localparam int SRAM_LINE_PIX = 4;
  localparam int SRAM_LINE_VEC = 5;

  // Pins as sampled at the last clk_core edge
  int         sram_found [SRAMS];
  logic       sram_ce    [SRAMS];
  logic       sram_we    [SRAMS];
  logic [7:0] sram_addr  [SRAMS];

  int   srams_unknown = 0;
  int   gates_seen = 0;
  int   top_found  [LANES_MAX];
  int   half_found [LANES_MAX];
  logic top_en     [LANES_MAX];
  logic half_en    [LANES_MAX];

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int sram_role(input string path);
    if (has(path, "win_fwd") && has(path, "even")) return SRAM_FWD_EVEN;
    if (has(path, "win_fwd") && has(path, "odd"))  return SRAM_FWD_ODD;
    if (has(path, "win_bwd") && has(path, "even")) return SRAM_BWD_EVEN;
    if (has(path, "win_bwd") && has(path, "odd"))  return SRAM_BWD_ODD;
    if (has(path, "u_line") && has(path, "u_pix")) return SRAM_LINE_PIX;
    if (has(path, "u_line") && has(path, "u_vec")) return SRAM_LINE_VEC;
    return -1;
  endfunction

  // The number after "g_lane", whatever the separators, or -1
  function automatic int lane_of(input string path);
    int number;
    int digits;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_lane") begin
        number = 0;
        digits = 0;
        for (int j = i + 6; j < path.len(); j++) begin
          if (path[j] >= 8'h30 && path[j] <= 8'h39) begin
            number = number * 10 + int'(path[j]) - 48;
            digits++;
          end else if (digits > 0 || !(path[j] inside {8'h5B, 8'h5F, 8'h5C})) begin
            break;
          end
        end
        return (digits > 0 && number < LANES_MAX) ? number : -1;
      end
    end
    return -1;
  endfunction

endpackage

module lce_sram_pins (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  import lce_rules_pkg::*;

  int role = -1;

  initial begin
    role = sram_role($sformatf("%m"));
    if (role < 0) begin
      srams_unknown++;
    end else begin
      sram_found[role]++;
    end
  end

  always @(posedge clk) begin
    if (role >= 0) begin
      sram_ce[role]   = ce_in;
      sram_we[role]   = we_in;
      sram_addr[role] = addr_in;
    end
  end

endmodule

module lce_gate_pins (
  input logic CLK,
  input logic ENA
);
  import lce_rules_pkg::*;

  int lane = -1;
  bit top = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    gates_seen++;
    lane = lane_of(path);
    top = has(path, "top_gate");
    if (lane >= 0 && top) begin
      top_found[lane]++;
    end else if (lane >= 0 && has(path, "half_gate")) begin
      half_found[lane]++;
    end else begin
      lane = -1;
    end
  end

  always @(posedge CLK) begin
    if (lane >= 0 && top) begin
      top_en[lane] = ENA;
    end else if (lane >= 0) begin
      half_en[lane] = ENA;
    end
  end

endmodule

module yecla_lce_rules #(
  parameter int LANES = 7
) (
  input logic clk_core,
  input logic rst_core_n
);
  import lce_rules_pkg::*;

  // Checks start four edges after the reset pin was last seen low, once the
  // synchronized reset, which holds every clock gate open, has left the core.
  logic [3:0] pin_history = '0;
  int         edges = 0;
  logic       half_before [LANES_MAX];

  function automatic string pair_name(input int pair);
    return pair ? "backward" : "forward";
  endfunction

  // Every SRAM has its role, and the lane gates are all there wherever the
  // build keeps clock gate cells. A netlist simulation folds them into logic.
  initial begin
    #1;
    for (int s = 0; s < SRAMS; s++) begin
      if (sram_found[s] != 1) begin
        $error("rules: SRAM role %0d found %0d times, not once", s, sram_found[s]);
      end
    end
    if (srams_unknown != 0) begin
      $error("rules: %0d SRAMs of no known role", srams_unknown);
    end
    if (gates_seen > 0) begin
      for (int l = 0; l < LANES; l++) begin
        if (top_found[l] != 1 || half_found[l] != 1) begin
          $error("rules: lane %0d has %0d top-half and %0d half-sum clock gates, not one each", l,
                 top_found[l], half_found[l]);
        end
      end
    end
    $display("rules: watching 6 SRAMs and %0d lane clock gate pairs", gates_seen > 0 ? LANES : 0);
  end

  always @(posedge clk_core) begin
    pin_history = {pin_history[2:0], rst_core_n};
  end

  always @(negedge clk_core) begin
    if (pin_history === 4'hF) begin
      edges++;
      check_windows();
      check_lines();
      if (gates_seen > 0) begin
        check_gates();
      end
    end
    for (int l = 0; l < LANES; l++) begin
      half_before[l] = half_en[l];
    end
  end

  // Every pass reads a span, so both SRAMs of a pair read the same row, and a
  // column beat enables only the SRAM of its slot.
  task automatic check_windows();
    for (int p = 0; p < 2; p++) begin
      int even;
      int odd;
      logic read_even;
      logic read_odd;
      even = 2 * p;
      odd = 2 * p + 1;
      read_even = sram_ce[even] & ~sram_we[even];
      read_odd = sram_ce[odd] & ~sram_we[odd];
      if ($isunknown({sram_ce[even], sram_we[even], sram_ce[odd], sram_we[odd]})) begin
        $error("rules: %s window SRAM enables unknown after reset", pair_name(p));
      end else if (read_even !== read_odd) begin
        $error("rules: %s window: the %s SRAM reads alone (even ce %b we %b, odd ce %b we %b)", pair_name(p),
               read_even ? "even" : "odd", sram_ce[even], sram_we[even], sram_ce[odd], sram_we[odd]);
      end else if (read_even && sram_addr[even][7:2] !== sram_addr[odd][7:2]) begin
        $error("rules: %s window: the pair reads rows %0d and %0d", pair_name(p),
               sram_addr[even][7:2], sram_addr[odd][7:2]);
      end else if (sram_we[even] && sram_we[odd]) begin
        $error("rules: %s window: both SRAMs write in one cycle", pair_name(p));
      end
    end
  endtask

  task automatic check_lines();
    for (int s = SRAM_LINE_PIX; s <= SRAM_LINE_VEC; s++) begin
      if ($isunknown({sram_ce[s], sram_we[s]})) begin
        $error("rules: line %s SRAM enables unknown after reset", s == SRAM_LINE_PIX ? "pixel" : "vector");
      end
    end
  endtask

  // The top-half register takes the half sums once a candidate, in the cycle
  // after the half-sum register took them.
  task automatic check_gates();
    for (int l = 0; l < LANES; l++) begin
      if ($isunknown({top_en[l], half_before[l]})) begin
        $error("rules: lane %0d clock gate enables unknown after reset", l);
      end else if (top_en[l] && !half_before[l]) begin
        $error("rules: lane %0d: the top-half clock gate opens without the half sums of the cycle before", l);
      end
    end
  endtask

  final begin
    if (edges == 0) begin
      $error("rules: no clk_core edge out of reset was checked");
    end
  end

endmodule

bind fakeram_256x64 lce_sram_pins u_rule_pins (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind ICGx1_ASAP7_75t_R lce_gate_pins u_rule_pins (.CLK(CLK), .ENA(ENA));
bind yecla_lce_tb yecla_lce_rules u_rules (.clk_core(clk_core), .rst_core_n(rst_core_n));
