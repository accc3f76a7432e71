lp-4: the lanes alone in fences
===============================

lp-1 to lp-3 lost on wire what they gained elsewhere, so before the fourth
layout the fences were weighed one by one at placement, on lp-3's floorplan
and netlist, by the half-perimeter wire of the legal placement:

================================= ================= =========
fences                            wire at placement setup
================================= ================= =========
release 1.1 (none, density 0.62)  371,290 um        -48.0 ps
none, density 0.70                341,519 um        -57.1 ps
the two lane fences, 0.70         356,517 um        -120.2 ps
the plan's five (lp-3), 0.70      402,416 um        -146.6 ps
the two lane fences, 0.75         346,908 um        -97.0 ps
the two lane fences, 0.80         330,124 um        -129.5 ps
================================= ================= =========

The lane band costs 4% of wire at placement. The fences of ``u_cur`` and
``u_intra`` at the band's ends and of ``u_out`` on the east edge cost another
13%, because each of these units talks to the middle of the band: ``u_cur``
sends one row to every lane, ``u_intra`` feeds the lane feed beside the
keep-out, and ``u_out`` takes its records from ``u_best`` and ``u_search``
in the south. Left free, the placer put ``u_cur`` under the west window pair
and between the pairs, ``u_intra`` above the keep-out next to the lane feed,
and ``u_out`` in the south-east corner, 10 to 40 um from its pins.

lp-4 is lp-3 with the two lane fences alone and with the repair after
recovery aimed at recovery's margin (``2beabdb`` with the three other fences
taken out of ``flow/lp/yecla_lce_lp.cfg.tcl``, in a worktree of its own).

::

    recovery: round 1, 8488 of 25913 cells changed, setup 10.0 ps
    recovery: round 2, 0 of 19836 cells changed, setup 10.0 ps
    [INFO RSZ-0051] Resized 134 instances: 5 up, 0 up match, 11 down, 118 VT
    6_final ss: setup WNS 19.9 TNS 0.0, hold WNS 21.8 TNS 0.0 (ps)
    6_final ff: setup WNS 229.1 TNS 0.0, hold WNS 8.9 TNS 0.0 (ps)
    clk_core    13419     3848     50      223.2      251.1       28.0      233.1
    clk_cfg       134       34      0      224.1      244.2       20.1      232.8

================================= ========= ======= =======
power at TT, mW                   signoff-8 lp-3    lp-4
================================= ========= ======= =======
clock                             5.956     5.913   5.771
sequential                        16.117    16.020  15.842
combinational                     13.769    13.618  12.746
standard cells                    35.842    35.551  34.359
standard cells' leakage at SS     0.913     1.092   0.793
================================= ========= ======= =======

=================================== =============== =============== ===============
cells / mW                          signoff-8       lp-3            lp-4
=================================== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   4,188 / 2.161   3,582 / 1.788
resized by repair                   16,637 / 5.077  16,162 / 5.708  13,524 / 4.426
hold repair                         4,803 / 0.338   1,979 / 0.131   2,086 / 0.118
hold on scan connections            3,479 / 0.288   314 / 0.035     360 / 0.042
clock tree                          568 / 5.580     571 / 5.523     545 / 5.397
=================================== =============== =============== ===============

=============== ========= ======= =======
routed wire, um signoff-8 lp-3    lp-4
=============== ========= ======= =======
total           422,127   459,597 413,839
lanes           189,110   187,263 166,895
clock nets      31,046    27,700  28,058
u_search        51,937    60,903  55,097
u_intra         15,076    36,439  21,949
u_out           27,420    30,893  26,604
=============== ========= ======= =======

The standard cells drew 34.359 mW, 1.483 mW (4.1%) under signoff-8's, with
2% less wire than 1.2, 12% less in the lanes, 15% fewer SLVT cells (6,828
against 8,072) and 28% fewer LVT cells (14,258 against 19,769). Leakage at SS fell from 0.913 to 0.793 mW. The goal of 32.257 mW is
still 2.1 mW away.

Not checked: the rest of the sign-off and the own checks (the tree report
passes).
