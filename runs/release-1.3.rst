release-1.3: the lower-power layout, open on its power goal
============================================================

Release 1.3 lays release 1.2's RTL and bench out again for less power, as a
full mask set that drops in where 1.2 sits. Its standard cells draw 34.006
mW on the workload run at TT, 1.836 mW (5.1%) under signoff-8's 35.842 mW,
but the goal was 90% of that figure, 32.257 mW. The goal is missed by 1.749
mW and stays in ``signoff/pending``, so release 1.3 is **not signed off**:
every other check and goal of its configuration passes, and the verdict is
SIGNOFF OPEN, or SIGNOFF FAIL at ``--release``, where nothing may be open. Releases 1.1 and 1.2 build and sign off from the same commit.

Runs
----

All in one clean clone with a build folder that started empty:

1. ``make signoff SIGNOFF_RECORD=--record`` on ``3d5ce77``, run signoff-9,
   4,956 s: release 1.1 from synthesis to GDS and its hand-off, release 1.2
   on 1.1's routed layout, release 1.3 from synthesis to GDS and its
   hand-off, every own check of the three with each bad input, the three
   sign-off runs side by side, and the sensor's supply figures. 1.3's run
   wrote its 18 rows of ``runs/signoff.csv``. Two things failed in it.
   1.2's start check's bad input (``eco-start-bad``) had its copy of 1.1's
   DEF claimed by a rule that came with the patch picture after release 1.2,
   so make tried to build the whole change around it; ``2cb650b`` renames
   the copy. And 1.2's sign-off run was killed by the kernel for want of
   memory, since three runs side by side at 5 jobs each took more than the
   machine's 47 GB; ``f8c7438`` runs 1.3's after the other two.
2. In the same clone, pulled to ``1bd3238`` (no stage input changed, and the
   manifests say so): ``make handoff lp-handoff``, then 1.2's sign-off run
   alone beside ``signoff run signoff/yecla_lce_lp.toml --release -j 7
   --out build/signoff-release``, run release-1.3, and ``make
   eco-checks-bad`` again.
3. CI (``.ci/run`` with an empty ``HOME``) in another clean clone of
   ``1bd3238``: ``make test`` passed in 983 s (16 minutes).

Verdicts
--------

signoff-9, release 1.3 (``signoff/yecla_lce_lp.toml``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    4 of 4 items passed, 363 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 566 s
    PASS  parasitics   3 of 3 items passed, 569 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  corners      11 of 11 items passed, 571 s
    PASS  macros       7 of 7 items passed, 711 s
    PASS  bench        16 of 16 items passed, 884 s
    PASS  exceptions   3 of 3 items passed, 1123 s
    PASS  clocks       16 of 16 items passed, 1124 s
    PASS  constrained  19 of 19 items passed, 1124 s
    PASS  sdc          21 of 21 items passed, 1124 s
    PASS  power        4 of 4 items passed, 1234 s
    PASS  routing      5 of 5 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1517 s
    PASS  rtl          7 of 7 items passed, 1540 s
    PASS  gatesim      24 of 24 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 2070 s
    PASS  mutants      2 of 2 items passed, 2212 s
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF OPEN yecla_lce_lp (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal is ``cell_power_mw``, 34.006 against at most 32.258. The other
seven goals pass: setup at SS +18.1 ps in func and +4,657 ps in shift (at
least +10), hold at FF +9.0 ps in both modes (at least +6), the block's
cycles at 8 lanes (198.94, at most 256), the turnaround (6) and the die
area.

signoff-9, release 1.1 (``signoff/yecla_lce.toml``), whose record check held
it to signoff-7's figures::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 (``signoff/yecla_lce_eco.toml``), the run beside release-1.3,
1,572 s, whose record check held it to signoff-8's figures, and whose start
DEF matched the committed digest in signoff-9. Its other 26 checks passed as
in signoff-8::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       17 of 17 items passed, 304 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

release-1.3 (``--release``), where a pending row opens nothing, so the missed
power goal fails the run. The record check found all 20 figures within their
bounds of the rows that signoff-9 wrote::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  macros       7 of 7 items passed, 204 s
    PASS  crossings    4 of 4 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  corners      11 of 11 items passed, 398 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  bench        16 of 16 items passed, 531 s
    PASS  routing      5 of 5 items passed, 901 s
    PASS  clocks       16 of 16 items passed, 921 s
    PASS  exceptions   3 of 3 items passed, 922 s
    PASS  sdc          21 of 21 items passed, 922 s
    PASS  constrained  19 of 19 items passed, 922 s
    PASS  power        4 of 4 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  rtl          7 of 7 items passed, 1407 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  gatesim      24 of 24 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 1569 s
    FAIL  goals        7 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL yecla_lce_lp (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Every own check of 1.3 passed in signoff-9, and every bad input was
rejected. From the log:

::

    PASS  fence lanes_west: fill 0.835 within the limit 0.880
    PASS  fence lanes_east: fill 0.830 within the limit 0.880
    PASS  abstracts equal: 266 pins and the obstructions, 363 shapes; pin blocks in the same order
    Verdict: EQUIVALENT (synthesis, placed netlist and final netlist, each against the patched RTL)
    PASS  floorplan check: 0 items failed
    clk_core    13419     3848     50      204.3      227.2       22.9      212.7
    clk_cfg       134       34      0      203.6      221.9       18.2      210.0
    balance of clk_core and clk_cfg: 2.7 ps (limit 20 ps)
    SLVT       5073    8.0%
    RVT       43182   67.9%
    PASS  clock gating of build/yecla_lce_lp/6_final.v: 9671 of 13496 flops gated (71.7%), 3 listed banks, 50 spare flops apart
    PASS  scan shift on build/yecla_lce_lp/6_final.v
    PASS  xprop on build/yecla_lce_lp/6_final.v
    utilization 60.6% (limit 70%), 60.2% without the spare cells

The floorplan check covers the pin groups, the corridor (17 tracks on M5 and
M7 and the M6 landing), the spares (1,000 in 50 clusters) and the floorplan
and scan targets. The abstract comparison leaves out the threshold implant
layers' obstructions, which follow the cells' flavours (``make
lp-abstract``). The bad inputs: a fence cut to 85% of its height (fill 0.976),
a fence missing, a member moved out, a moved pin shape in the abstract, and
1.1's bad inputs of the floorplan, routed floorplan, tree report, Vt report,
utilization, spare check, clock gating, scan and views checks, run on 1.3's
files.

Before and after
----------------

Power by group and unit from ``make power-breakdown`` on each run's folder,
set side by side by ``scripts/power_compare.py``:

======================== ========= =========
power, mW                signoff-8 signoff-9
======================== ========= =========
clock                    5.956     5.950
sequential               16.117    15.575
combinational            13.769    12.480
standard cells           35.842    34.006
change against signoff-8 +0.000    -1.836
leakage at SS            0.913     0.654
======================== ========= =========

================== ========= =========
unit, mW           signoff-8 signoff-9
================== ========= =========
lanes              29.194    27.434
u_search           2.384     2.291
u_feed             0.584     0.524
u_cur              0.380     0.375
u_intra            0.311     0.304
u_out              0.385     0.373
u_best             0.338     0.375
u_regs             0.290     0.272
u_in               0.276     0.272
u_interp_fwd, _bwd 0.968     1.028
u_win_fwd          6.995     7.015
u_win_bwd          6.960     6.954
u_line             6.700     6.700
================== ========= =========

=================================== =============== ===============
cells / mW                          signoff-8       signoff-9
=================================== =============== ===============
setup repair, new cells             3,866 / 2.141   3,203 / 1.775
resized by repair                   16,637 / 5.077  14,386 / 4.594
hold repair                         4,803 / 0.338   1,599 / 0.100
clock tree                          568 / 5.580     614 / 5.588
scan swap                           13,492 / 16.042 13,492 / 15.500
hold, functional (D and other pins) 1,274 / 0.048   1,282 / 0.063
hold, mixed (SI and other pins)     50 / 0.002      -
hold, scan (ends at SI)             3,479 / 0.288   317 / 0.037
=================================== =============== ===============

================== ========= =========
routed wire, um    signoff-8 signoff-9
================== ========= =========
total              422,127   381,810
lanes              189,110   158,510
clock nets         31,046    25,953
u_search           51,937    46,336
u_feed             14,265    12,358
u_cur              22,702    24,590
u_intra            15,076    16,180
u_out              27,420    25,827
u_best             5,261     4,682
u_regs             8,265     9,889
u_in               6,011     5,044
u_interp_fwd, _bwd 9,638     12,593
u_win_fwd          13,185    10,949
u_win_bwd          10,871    9,910
u_line             14,734    16,181
================== ========= =========

============================== ===================== =====================
figure                         signoff-8             signoff-9
============================== ===================== =====================
power_mw                       73.853                72.019
standard cells                 35.842                34.006
macro_power_mw                 38.011                38.014
setup, SS (func)               +34.7 ps              +18.1 ps
hold, FF (func and shift)      +10.5 ps              +9.0 ps
IR drop VDD, VSS               1.00%, 0.99%          0.94%, 0.92%
cell area                      11,212 um2            10,720 um2
placed cells                   68,633                63,560
SLVT, LVT, RVT cells           8,072, 19,769, 40,792 5,073, 15,305, 43,182
clock insertion, skew          246 ps, 25.7 ps       227 ps, 22.9 ps
clock slew                     31.7 ps               26.8 ps
wire                           422,127 um            381,810 um
============================== ===================== =====================

Worst paths
-----------

Setup at SS, func, from the sign-off's own report::

    +18.1 ps   g_lane[6] -> g_lane[6]   g_lane[6].u_lane.cur_q[33]  ->  g_lane[6].u_lane.pair_diff[1][0][8]
    +18.8 ps   u_regs -> u_regs         u_regs.g_counter[0].value[2]  ->  u_regs.g_counter[0].value[31]
    +18.9 ps   g_lane[1] -> g_lane[1]   g_lane[1].u_lane.acc[0][2][1][6]  ->  g_lane[1].u_lane.half_sum[0][11]
    +19.3 ps   g_lane[5] -> g_lane[5]   g_lane[5].u_lane.acc[1][0][3][1]  ->  g_lane[5].u_lane.half_sum[1][15]

Hold at FF, func (shift has the same paths)::

    +9.0 ps    u_interp_fwd -> u_interp_fwd   u_interp_fwd.row_prev[40]  ->  u_interp_fwd.row_cur[48]
    +9.4 ps    g_lane[4] -> g_lane[4]         g_lane[4].u_lane.acc[0][2][0][12]  ->  g_lane[4].u_lane.acc[0][1][1][9]
    +9.7 ps    u_interp_fwd -> u_interp_fwd   u_interp_fwd.row_cur[58]  ->  u_interp_fwd.row_prev[105]

Recovery spent setup slack down to its guard band: 1.2 had +34.7 ps, 1.3
has +18.1 ps, the flow's 10 ps margin plus what sign-off reads above the
flow's own timing.

Pictures
--------

``doc/placement-1.3.png`` is the placement with each unit in its colour: the
lanes in their band between the window SRAMs' halos and y = 39 to 56 um,
four west and three east of the keep-out, ``u_cur`` under the west window
pair and between the pairs, ``u_intra`` above the keep-out beside the lane
feed, and ``u_search``, ``u_best``, ``u_regs`` and ``u_out`` south of the
band. ``doc/flight-lines-1.2.png`` and ``doc/flight-lines-1.3.png`` draw a
line between every two units joined by 64 nets or more, as wide as their
nets, for 1.1's placement and 1.3's (``make lp-pictures``): the nets times
the distance between the units' centres fall from 632 to 438 mm.
``doc/layout-1.3.png`` is the routed layout of signoff-9.

Barred cells and hold
---------------------

Release 1.3 bars the cells that 1.1 bars (``dont_use`` in
``flow/yecla_lce.cfg.tcl``), for these reasons:

=============================== ================================================================
family                          reason
=============================== ================================================================
``*x1p*``, ``*xp*``             the fractional drives (such as x0.33, x0.67 and x1.33), barred
                                as the kit's own platform settings bar them since the first
                                layout; the family holds the kit's delay cells, weighed below
``DFFHQx4``                     has no scan twin, so the scan swap could not take it
``DFFLQ*``                      falling-edge flops, which the design does not use and the
                                scan swap has no twin for
SLVT (until the tree)           left to timing repair after the tree, so that placement
                                and the first repairs do not spend SLVT where RVT or LVT do
=============================== ================================================================

The ``*xp*`` family holds the kit's delay cells, HB1xp67 to HB4xp67. From
the kit's FF Liberty, HB4xp67 gives about 38 ps at a light load for 0.10 um2,
where a string of BUFx2 needs about 0.17 um2 and five times the internal
energy for the same delay. But once the chains follow the tree's leaves,
release 1.3 has 1,599 hold cells drawing 0.100 mW in all, so freeing the
delay cells could save 0.06 mW at most, and they stay barred with their
family.

Why the goal is missed
----------------------

The seven layouts (``lp-1.rst`` to ``lp-7.rst``) reached 5.1%. The floorplan,
scan order, threshold and size recovery and the tree gave what the estimates
of breakdown-1 had most of (estimated 3.35 mW, reached 1.84 mW): the wire fell
by 10% and the hold cells by two thirds, and the SLVT cells by 37%. The
plan's fences for ``u_cur``, ``u_intra`` and ``u_out`` cost power instead of
saving it and were dropped after lp-5. The smaller clock buffers saved 0.1 mW
and missed the skew limit, and synthesis settings were not tried.

What is left is set by the RTL and the period. The registers draw 15.6 mW,
mostly on their clock pins, and 3,825 of them sit on ungated clocks: 1,137
change their output in under 1% of the workload's cycles (1.56 mW) and 563
more in 1% to 10% (0.85 mW). Clock gates in the RTL for these would save
most of that, about 2 mW against the 1.75 mW still missing, and belong to a
later revision. The lanes' datapath still needs LVT and SLVT cells to meet 841.7 ps.

Not checked
-----------

The SRAMs have typical-only timing and no layout, so their paths, power and
IR share are estimates, and DRC and LVS take them as black boxes; DRC ran on
the sign-off's own draw of windows. The power is the sign-off's, without
glitches. Synthesis settings for power (lever 5) were not tried, and the
clock gates were left where the placer put them, and not cloned. The timing
views leave out the paths between the clocks and scan shift, as before. The
views-report and the sensor figures were not taken again for 1.3.
