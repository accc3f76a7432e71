lp14-3: synthesis at high effort
================================

lp14-3 is lp14-2 with synthesis at high effort (``synthesize -effort high``),
which in the synthesis reports gave 0.1% fewer cells, 0.5% less area and a
lower power estimate of its own (0.180 against 0.193 W), at a worse slack
before repair (-330 against -228 ps with ideal clocks). It ran with the files
of ``71dfa0c`` and that one line changed, on 8 threads in ``build/lp14d``, then
the same sign-off checks, breakdown and reports as lp14-2.

::

    synthesis: 57,157 cells, 13,507 registers, 197 clock gates, worst slack -330 ps (ideal clocks)
    gates: 197 enables, worst slacks of 3_place (ps): 114.27 134.86 151.09 151.22 156.27
    gates: 197 enables, worst slacks of 4_cts (ps): 53.48 53.60 101.37 103.38 110.18
    gates: 197 enables, worst slacks of 5_1_grt (ps): 18.72 37.74 54.68 65.23 67.41
    recovery: round 1, 7639 of 28505 cells changed, setup 10.0 ps
    6_final ss: setup WNS 10.3 TNS 0.0, hold WNS 25.6 TNS 0.0 (ps)
    6_final ff: setup WNS 222.9 TNS 0.0, hold WNS 9.6 TNS 0.0 (ps)
    sign-off: setup_slack_ns=0.016615 hold_slack_ns=0.009332 clock_skew_ns=0.0361 power_mw=69.816
    clk_core    13430      372     50      209.5      245.8       36.3      221.7
    clk_cfg       134       21      0      206.7      226.4       19.8      215.4
    balance of clk_core and clk_cfg: 6.2 ps (limit 20 ps)

The standard cells drew 31.792 mW, 0.060 mW more than lp14-2. The netlist's
worse slack took more repair (15,597 cells resized against 14,527) and left
recovery fewer cells to slow down (7,639 against 9,974), which cost more than
the smaller netlist saved. Hold at FF came out 2.1 ps better (+9.3 ps) and
the tree's skew 2.9 ps smaller. The Vt mix is SLVT 8.2%, LVT 27.5%, RVT 64.3%.
The release keeps lp14-2's synthesis.

======================== ========= ====== ======
power, mW                signoff-9 lp14-2 lp14-3
======================== ========= ====== ======
clock                    5.950     5.587  5.743
sequential               15.575    13.591 13.470
combinational            12.480    12.553 12.579
standard cells           34.006    31.732 31.792
change against signoff-9 +0.000    -2.274 -2.214
leakage at SS            0.654     0.660  0.678
======================== ========= ====== ======

======== ========= ====== ======
unit, mW signoff-9 lp14-2 lp14-3
======== ========= ====== ======
lanes    27.434    26.615 26.651
u_search 2.291     1.039  1.065
======== ========= ====== ======

=================================== =============== =============== ===============
cells / mW                          signoff-9       lp14-2          lp14-3
=================================== =============== =============== ===============
setup repair, new cells             3,203 / 1.775   3,176 / 1.708   2,984 / 1.597
resized by repair                   14,386 / 4.594  14,527 / 4.952  15,597 / 5.176
hold repair                         1,599 / 0.100   1,478 / 0.100   1,805 / 0.139
clock tree                          614 / 5.588     569 / 4.843     615 / 5.074
scan swap                           13,492 / 15.500 13,503 / 13.516 13,503 / 13.394
hold, functional (D and other pins) 1,282 / 0.063   1,172 / 0.059   1,499 / 0.100
hold, mixed (SI and other pins)     -               -               4 / 0.000
hold, scan (ends at SI)             317 / 0.037     306 / 0.041     302 / 0.039
=================================== =============== =============== ===============

=============== ========= ======= =======
routed wire, um signoff-9 lp14-2  lp14-3
=============== ========= ======= =======
total           381,810   389,712 392,379
lanes           158,510   161,022 162,570
clock nets      25,953    27,077  27,951
u_search        46,336    47,672  48,432
=============== ========= ======= =======
