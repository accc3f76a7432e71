signoff-6: sign-off of the clock-gated design
=============================================

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of
``f3d2cb5``, with a build folder that started empty. It took 2,055 s from
synthesis to the last check. The flow rebuilt the design to GDS and the
hand-off folder, every own check passed, and the sign-off command gave::

    PASS  slack        36 of 36 items passed, 321 s
    PASS  clocks       16 of 16 items passed, 960 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  gatesim      24 of 24 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 1311 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=58142 die_area_um2=26430 core_area_um2=25039 cell_area_um2=11089
             power_mw=73.708 setup_slack_ns=0.028949 hold_slack_ns=0.010756
    SIGNOFF PASS yecla_lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``goals`` now holds the die area to the frozen outline (26,430 um2, goal at
most 26,431). The own checks printed, among others::

    clock report: clk_core 13369 sinks, 215.3 to 239.6 ps, skew 24.3; balance 0.3 ps; pass
    SLVT 8007 11.9%, LVT 18389 27.3%, RVT 41035 60.9%; vt breakdown: pass
    PASS  clock gating of build/yecla_lce/6_final.v: 9671 of 13496 flops gated (71.7%), 2 listed banks
    PASS  utilization: 53.6% of the core by the synthesized netlist, target 53%
    PASS  floorplan check: 0 items failed
    PASS  scan shift on build/yecla_lce/6_final.v
    PASS  xprop on the RTL
    PASS  the bench rejects the counter mutant in 10 runs
    PASS  four-state rules +test=narrow +case=narrow
    PASS  line_read: proved by 6-induction: the mutant changes no output
    PASS  bidir_done_reset: proved by 3-induction: the mutant changes no output
    PASS  fast clock-to-output: 109 outputs at most 0.85 of the slow view; largest share 0.60

Each own check's bad input (a skipped scan flop, a run without reset, the
counter mutant, two mutants against the rules and two against the proofs,
three broken views) failed as it must. ``scripts/worst_paths.py`` gave the
path lists below from the sign-off command's timing reports.

What changed since signoff-5
----------------------------

Every bank of eight or more flops with a load enable now has a clock gate
(specification, "Clock gating"), the mutant survivors have rules or proofs,
the bench compares the turnaround counter exactly and has the ``stalls``
case, and the floorplan's utilization band moved to 53% with the smaller
netlist. The outline and the flow's settings are unchanged.

======================================== ================ ================
figure                                   signoff-5        signoff-6
======================================== ================ ================
flops behind a clock gate (own report)   7,037, 52.1%     9,671, 71.7%
cells, synthesized (sign-off count)      60,823           58,142
standard cell area, placed               11,275 um2       11,089 um2
power, sustained workload at TT          77.2 mW          73.7 mW
setup, worst (func, SS)                  +30.4 ps         +28.9 ps
hold, worst (func and shift, FF)         +11.4 ps         +10.8 ps
clock insertion, skew (own script, SS)   226 ps, 18.7     240 ps, 24.3
clk_core to clk_cfg balance              6.7 ps           0.3 ps
port registers to mean arrival (SS)      5.6 ps           6.2 ps
SLVT, RVT share of cells                 9.0%, 61.1%      11.9%, 60.9%
static IR drop VDD, VSS                  1.32%, 1.09%     1.09%, 1.02%
coverage, lines and branches             99.9%, 99.3%     99.9%, 99.3%
mutants, all and control                 27/30, 17/20     29/30, 19/20
mutants, design's own bench alone        27/30, 17/20     29/30, 17/20
======================================== ================ ================

The gated share of signoff-5 is the report run on that layout's final
netlist, where it failed with 117 ungated load-enabled banks. The gates
removed more enable muxes than they added, and the workload's power fell by
3.5 mW, of which the clock tree now takes 6.1 mW. The clock tree now has 136
clock gates in place of 71, and its insertion is 14 ps longer and its skew
6 ps wider, both within their limits of 300 and 40 ps.

Worst paths
-----------

Setup, func at SS::

    +28.9 ps  g_lane[6] -> g_lane[6]  acc[1][1][1][12] -> half_sum[1][7]
    +29.0 ps  g_lane[0] -> g_lane[0]  acc[1][3][2][12] -> half_sum[1][12]
    +29.1 ps  g_lane[2] -> g_lane[2]  acc[0][3][0][12] -> half_sum[0][15]
    +29.4 ps  g_lane[0] -> g_lane[0]  pred_q[57] -> pair_diff[1][1][8]
    +29.9 ps  g_lane[4] -> g_lane[4]  acc[1][1][0][12] -> half_sum[1][12]

All five are inside one SATD lane. Four run from the accumulators into the
half sums, through the absolute values and the adder tree that sums the 16
coefficients of a 4x4 block in one cycle. The fifth runs from a prediction
pixel through the pixel difference and the pair difference of the first
Hadamard stage. The repair stopped at its setup margin, and the depth of the
16-term sum at 841.7 ps is what limits the first four.

Hold, func at FF::

    +10.8 ps  g_lane[2] -> g_lane[2]          acc[1][0][0][12] -> acc[1][2][0][8] (SI)
    +10.8 ps  g_lane[3] -> g_lane[3]          acc[0][3][0][12] -> acc[0][0][3][10] (SI)
    +11.0 ps  g_lane[3] -> g_lane[3]          acc[1][3][1][12] -> acc[1][0][1][9] (SI)
    +11.0 ps  u_interp_fwd -> u_interp_fwd    row_prev[114] -> row_prev[98] (SI)
    +11.1 ps  g_lane[3] -> g_lane[3]          acc[1][1][0][12] -> acc[1][2][0][9] (SI)

Hold, shift at FF, the same five paths, since the scan connections are timed
in both modes. Each is a scan connection from one flop's output to its
neighbour's scan input, with no logic between them. Hold repair stopped at
its margin of about 10 ps, which is what limits them.

Not checked or left open
------------------------

* The SRAMs have typical-only timing and no layout, so their paths, power and
  IR share are estimates, and DRC and LVS take them as black boxes.
* The enable rules bench is an extra bench. It catches two mutants of this
  draw, but it does not count at a release, where the design's own bench
  gives 17 of 20 in control logic (bar 14).
* The mutant proofs start from zeros and assume that the units they cut out
  hold their outputs for a whole clk_core cycle.
* Power was measured at TT only, from a run without cell delays.

After the run
-------------

The specification had left each window's read sequencer ungated in prose
(three registers of 4, 6 and 1 flops that share one enable), where the clock
gating report could not list it. The report now takes such a group as
``UNIT.{FIRST,SECOND,...}`` in the specification's table, and its test
shows a listed group passing and a group with a missing register failing.
Run on this run's final netlist, unchanged otherwise, it gives::

    PASS  ungated group u_win_bwd.{rows_left,last_row,repeat_row}: 11 flops, 11 with a hold mux
    PASS  ungated group u_win_fwd.{rows_left,last_row,repeat_row}: 11 flops, 11 with a hold mux
    PASS  clock gating of 6_final.v: 9671 of 13496 flops gated (71.7%), 3 listed banks

