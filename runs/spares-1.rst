spares-1: spare cells in the layout of release 1.1
==================================================

``make final THREADS=4`` ran on ``0a8dee0`` in a build folder that held the
stage databases of release 1.0. Synthesis was not redone, so the netlist is
release 1.0's, and the layout was rebuilt from the floorplan on, since the
flow's settings had changed. The own checks and a part of the sign-off
checks then ran on that layout, each sign-off check with ``--only`` and a
folder of its own. The flow took about 3.5 minutes on 4 threads.

Placement put 50 clusters of 20 spare cells on the 20 um grid, and every
later stage found them as placed. The spare flops hang on the ungated part
of the clk_core tree::

    spares: 50 clusters of 20 cells, 1000 cells, 90.4 um2, 50 flops on clk_core
    cts: 50 spare flops on the ungated clk_core tree, 0 behind a clock gate, 0 elsewhere
    final: 1000 spare cells in 50 clusters, as placed
    route: 0 violations left by the router
    eco: 0 violations left by the router

The own checks list the spares apart and pass::

    clock       sinks  ungated spares   earliest     latest       skew       mean
    clk_core    13419     3848     50      203.1      234.1       31.0      213.4
    clk_cfg       134       34      0      216.3      234.8       18.5      223.1
    balance of clk_core and clk_cfg: 9.7 ps (limit 20 ps)
    PASS  trace: 50 spare flops on clk_core left out of the chains (DFFHQNx1_ASAP7_75t_R)
    PASS  scan shift on build/yecla_lce/6_final.v
    PASS  spare flops: 50 apart from the units and banks, none behind a clock gate
    PASS  clock gating of build/yecla_lce/6_final.v: 9671 of 13496 flops gated (71.7%), 3 listed banks, 50 spare flops apart
    utilization 62.5% (limit 70%), 62.1% without the spare cells
    spare cells (spare_*) 1000, 1.46% of the total
    PASS  utilization: 53.6% of the core by the synthesized netlist, target 53%
    PASS  floorplan check: 0 items failed

The bad inputs failed as they must: a chain with a skipped flop and a
chained flop renamed as a spare (scan), a netlist without one clock gate
and a spare flop behind a gate (clock gating), a spare flop moved behind a
gate at the tree stage (tree report), an LVT spare (Vt report), a limit
between the two utilization figures, a moved SRAM (floorplan), and a spare
removed, resized, freed of dont_touch or moved onto an SRAM's halo (the
flow's spare check).

Equivalence of the placed netlist with the RTL (``make equiv-place``) gave
EQUIVALENT with the spares in the compared netlist. The sign-off checks
gave::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  clocks       16 of 16 items passed, 741 s
    PASS  crossings    4 of 4 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  slack        36 of 36 items passed, 381 s
    figures: period_ns=0.8417 setup_slack_ns=0.022856 hold_slack_ns=0.010884
    PASS  constrained  19 of 19 items passed, 778 s
    PASS  placement    4 of 4 items passed, 36 s
    figures: die_area_um2=26430 core_area_um2=25039 cell_area_um2=11188
    PASS  electrical   13 of 13 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 597 s

The early run on ``3_place.def`` passed placement, exceptions, sdc and
constrained. The sign-off's equiv check compared 13,496 registers, the
design's own, so it finds the spare flops unread and leaves them out, as it
does the spare gates. The constrained check passes because the spare flops
are clocked by clk_core and their D pins are constant. The gate-level bench
ran on the final netlist with the spares in it. ``make picture-units`` left
1,890 of 63,482 placed cells in no unit, the spares among them, under its
bar of 5%.

Before and after
----------------

The release 1.0 column is the flow's build of release 1.0 as it stood
before this run. Sign-off's slack is signoff-6's.

======================================== ================ ================
figure                                   release 1.0      spares-1
======================================== ================ ================
setup, func at SS (flow, final)          +22.6 ps         +15.6 ps
hold, func at FF (flow, final)           +11.1 ps         +11.3 ps
setup, shift at SS (flow, ECO stage)     +4658.0 ps       +4679.5 ps
hold, shift at FF (flow, ECO stage)      +11.1 ps         +11.3 ps
setup and hold, sign-off                 +28.9, +10.8 ps  +22.9, +10.9 ps
standard cells, final DEF                67,431           68,477
the same without the spares              67,431           67,477
spare cells                              0                1,000
placed utilization                       62.1%            62.5%
the same without the spares              62.1%            62.1%
cell area, sign-off                      11,089 um2       11,188 um2
clk_core sinks, skew, latest (own, SS)   13,369, 24.3,    13,419, 31.0,
                                         239.6 ps         234.1 ps
clk_core to clk_cfg balance              0.3 ps           9.7 ps
SLVT, RVT share of cells                 11.9%, 60.9%     8.8%, 62.9%
router violations                        0                0
======================================== ================ ================

The spares by cell are 200 INVx1, 150 BUFx2, 150 NAND2x1, 150 NOR2x1, 100
AO21x1, 100 OA21x2, 50 XOR2x1, 50 DFFHQNx1 and 50 TIELOx1, all RVT.

The spares add no logic to any path, but the legalizer moved cells aside for
them and the tree has 50 more sinks. Setup at the flow's last stage came out
7 ps lower and sign-off's 6 ps lower. The worst paths are of the same kind as
in signoff-6, from a lane's accumulators into its half sums, and hold is
limited by the scan connections as before (``scripts/worst_paths.py`` on
the sign-off's reports)::

    +22.9 ps  g_lane[6] -> g_lane[6]  acc[0][3][0][12] -> half_sum[0][15]
    +23.3 ps  g_lane[1] -> g_lane[1]  acc[1][0][3][0] -> half_sum[1][10]
    +10.9 ps  g_lane[2] -> g_lane[2]  pred_q[2] -> pred_q[18] (SI, hold at FF)

The clock skew grew by 6.7 ps and the balance by 9.4 ps, both within their
limits of 40 and 20 ps. We did not separate the share of the spares from
that of the new placement.

Not checked or left open
------------------------

* The whole sign-off run was not made. Of its checks only those above ran,
  so rtl, routing, antenna, drc, lvs, power, ir and the rest are unchecked
  on this layout.
* The hand-off folder and the timing views were not rebuilt, so the
  integration notes' figures stay those of release 1.0.
* No metal-only change was tried on the spares. The steps in the integration
  notes' "Metal-only changes" are untested here.
* Each cluster's tie net drives 34 inputs. Repair reports the 50 tie cells
  as holding too many pins (RSZ-9918) and leaves them, since they are
  dont_touch.
