lp14-4: clock gates left where the placer puts them
===================================================

lp14-4 is lp14-2 without moving the clock gates to the middle of their
registers before the tree (lp14-2 moved 162 of them, 3,892 um in all). It
asks whether the move pays: a gate beside its registers keeps the gated wire
short, but the ungated wire to the gate then runs further and the tree
balances the branches differently. It ran with the files of ``8a6f3d6`` and
the move switched off, on 8 threads in a worktree of its own, then the same
sign-off checks, breakdown and reports as lp14-2. ``3035507`` commits the
flow without the move.

::

    gates: 197 enables, worst slacks of 4_cts (ps): 51.00 51.64 70.57 75.94 107.86
    gates: 197 enables, worst slacks of 5_1_grt (ps): 19.05 21.75 36.66 41.72 49.88
    recovery: round 1, 10669 of 28429 cells changed, setup 10.0 ps
    6_final ss: setup WNS 9.9 TNS 0.0, hold WNS 22.4 TNS 0.0 (ps)
    6_final ff: setup WNS 222.3 TNS 0.0, hold WNS 8.9 TNS 0.0 (ps)
    sign-off: setup_slack_ns=0.016349 hold_slack_ns=0.008742 clock_skew_ns=0.038068 power_mw=69.727

The standard cells drew 31.710 mW, 0.022 mW less than lp14-2. The move had
saved 0.155 mW in the tree, and lost it again in the registers (0.271 mW) and
logic (-0.095 mW) as the arrivals at the registers shifted. Without the move
hold at FF is 1.5 ps better (+8.7 ps) and recovery slowed 695 more cells. The
Vt mix is SLVT 8.9%, LVT 23.1%, RVT 68.1%. Since the move gained nothing, the
release leaves the gates where the placer puts them, and its enable paths
are read as before. The worst enable paths at global route end at 1.2's
gates, as in lp14-2.

======================== ========= ====== ======
power, mW                signoff-9 lp14-2 lp14-4
======================== ========= ====== ======
clock                    5.950     5.587  5.742
sequential               15.575    13.591 13.320
combinational            12.480    12.553 12.648
standard cells           34.006    31.732 31.710
change against signoff-9 +0.000    -2.274 -2.295
leakage at SS            0.654     0.660  0.683
======================== ========= ====== ======

======== ========= ====== ======
unit, mW signoff-9 lp14-2 lp14-4
======== ========= ====== ======
lanes    27.434    26.615 26.588
u_search 2.291     1.039  0.970
======== ========= ====== ======

=================================== =============== =============== ===============
cells / mW                          signoff-9       lp14-2          lp14-4
=================================== =============== =============== ===============
setup repair, new cells             3,203 / 1.775   3,176 / 1.708   3,253 / 1.705
resized by repair                   14,386 / 4.594  14,527 / 4.952  13,918 / 4.791
hold repair                         1,599 / 0.100   1,478 / 0.100   1,833 / 0.144
clock tree                          614 / 5.588     569 / 4.843     668 / 5.054
scan swap                           13,492 / 15.500 13,503 / 13.516 13,503 / 13.244
hold, functional (D and other pins) 1,282 / 0.063   1,172 / 0.059   1,526 / 0.112
hold, mixed (SI and other pins)     -               -               1 / 0.000
hold, scan (ends at SI)             317 / 0.037     306 / 0.041     306 / 0.032
=================================== =============== =============== ===============

=============== ========= ======= =======
routed wire, um signoff-9 lp14-2  lp14-4
=============== ========= ======= =======
total           381,810   389,712 389,584
lanes           158,510   161,022 160,310
clock nets      25,953    27,077  27,255
u_search        46,336    47,672  47,816
=============== ========= ======= =======
