release-1.0: the release bars on the signed-off layout
=====================================================

Release 1.0 is commit ``f3d2cb5``. In one clean clone of it, with a build
folder that started empty, three steps ran one after the other:

1. ``make signoff SIGNOFF_RECORD=--record``, run signoff-6
   (``signoff-6.rst``): synthesis to GDS, the hand-off folder, every own
   check, and the whole sign-off run, which gave SIGNOFF PASS with 28 checks
   and wrote ``runs/signoff.csv``.
2. ``make handoff``, which found every view up to date and wrote the
   manifest again.
3. ``signoff run signoff/yecla_lce.toml --release -j 8 --out
   build/signoff-release``, which took 1,352 s.

The release run's verdict lines::

    PASS  slack        36 of 36 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  crossings    4 of 4 items passed, 381 s
    PASS  bench        16 of 16 items passed, 426 s
    PASS  clocks       16 of 16 items passed, 783 s
    PASS  power        4 of 4 items passed, 885 s
    PASS  rtl          7 of 7 items passed, 976 s
    PASS  routing      5 of 5 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1352 s
            note: survivor 12 (all): rtl/lce_line_store.sv:55: u_search.vec_we stuck at 0 in '~vec_we'
            note: survivor 90 (control): rtl/lce_lane.sv:220: g_lane[4].u_lane.half_valid stuck at 1
            note: survivor 95 (control): rtl/lce_search.sv:1201: the value after 'if (!rst_n) begin' stuck at 1
            note: survivor 98 (control): rtl/lce_window.sv:183: '~write_slot[0]' stuck at 1
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, so nothing was open. At a release only the
design's own bench counts, so the mutant check caught 29 of 30 over all
modules and 17 of 20 in control logic (bars 26 and 14). Mutants 90 and 98 are
caught by the enable rules bench in the normal runs, and 12 and 95 are proved
by ``make prove-mutants`` to change no output (``mutants.rst``, mutants-3).
The goals held the die to the frozen outline (26,430 against at most
26,431 um2), the cycles a block at eight lanes (198.94 against 256) and the
turnaround (6 against 6). ``record`` found every figure of the run equal to
``runs/signoff.csv`` within its tolerance.

Own checks and views
--------------------

The own checks of step 1 all passed, each with its bad input failing as it
must (``signoff-6.rst`` lists them). Among them the views check read the
hand-off folder::

    PASS  LEF pins are the netlist's ports: 264 signal pins
    PASS  pins on their edge and layer: 264 pins as the specification and interface give
    PASS  clock pins: clk_core, clk_cfg marked USE CLOCK
    PASS  supply pins: VDD, VSS on M8, M9
    PASS  keep-out open: no obstruction on M1, M2, M3, M4 in 99.58 52.38 113.62 66.69
    PASS  obstructions: M1, M2, M3, M4, M5, M6, M7 cover the block outside the keep-out
    PASS  slow Liberty arcs of the budgeted ports: 224 of 242 budgeted ports have their arcs;
          18 inputs that nothing reads have none
    PASS  fast clock-to-output: 109 outputs at most 0.85 of the slow view; largest share 0.60

The manifest of step 2 names the checkout ``f3d2cb5`` and calls it modified,
because step 1 had just renewed ``runs/signoff.csv``. The views were built
in step 1, before that file changed, and no stage's input had changed. The
views' timing in a wrapper against signoff-6's port slacks is record
*views-2* in ``views.rst``.

Worst paths
-----------

The release run's slack check gave the same paths as signoff-6. Setup, func
at SS, all inside an SATD lane::

    +28.9 ps  g_lane[6]  acc[1][1][1][12] -> half_sum[1][7]
    +29.0 ps  g_lane[0]  acc[1][3][2][12] -> half_sum[1][12]
    +29.1 ps  g_lane[2]  acc[0][3][0][12] -> half_sum[0][15]
    +29.4 ps  g_lane[0]  pred_q[57] -> pair_diff[1][1][8]
    +29.9 ps  g_lane[4]  acc[1][1][0][12] -> half_sum[1][12]

Hold at FF, the same five in func and in shift, each a scan connection
between neighbouring flops::

    +10.8 ps  g_lane[2]     acc[1][0][0][12] -> acc[1][2][0][8] (SI)
    +10.8 ps  g_lane[3]     acc[0][3][0][12] -> acc[0][0][3][10] (SI)
    +11.0 ps  g_lane[3]     acc[1][3][1][12] -> acc[1][0][1][9] (SI)
    +11.0 ps  u_interp_fwd  row_prev[114] -> row_prev[98] (SI)
    +11.1 ps  g_lane[3]     acc[1][1][0][12] -> acc[1][2][0][9] (SI)

Not checked
-----------

* The SRAMs have typical-only timing and no layout. Their paths, power and
  IR share are estimates, and DRC and LVS take them as black boxes.
* The DRC deck ran on 54 of the die's 270 windows, as the sign-off command
  draws them, and 33,473 markers in 13 rules that stock blocks break too were
  not judged.
* No antenna rule applies on ASAP7, and the abstract carries no antenna data.
* Power was measured at TT only. Leakage alone was read at SS and FF
  (``integ-2.rst``).
* The timing views leave out the paths between the two clocks inside the
  block and the scan shift mode. No shift-mode view was written.
* Capture timing of scan and test patterns are left to the chip's test flow.
* The block was not timed inside a chip.
