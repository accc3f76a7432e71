lp-7: recovery with downsizing, setup repaired to 10 ps
=======================================================

lp-7 is lp-6 with three changes to timing repair (``2beabdb`` with lp-6's
settings and the working files of ``b4096fe``, in a worktree of its own; the
layout ran on 6 threads; then ``--only power`` and ``make power-breakdown``).
``b4096fe`` commits exactly these settings, and ``make signoff`` builds them
on 8 threads.

* Setup is repaired to 10 ps from the tree on, against 1.1's 20 ps, so that
  fewer cells are made faster before recovery sees them.
* Recovery also sizes RVT cells one step down within their family.
* After recovery, hold is repaired first and setup only where it fails: aimed
  at a margin, even recovery's own, the repair put back 4,010 of lp-5's swaps,
  since it aims about 1% of the period past its margin.

::

    recovery: round 1, 10761 of 28244 cells changed, setup 10.1 ps
    recovery: round 2, 8 of 20755 cells changed, setup 10.1 ps
    route: after repair setup 8.0 ps, hold 10.0 ps
    eco: setup 6.7 ps, hold 9.4 ps
    eco: after the swaps setup 10.2 ps, hold 9.4 ps
    6_final ss: setup WNS 10.2 TNS 0.0, hold WNS 24.8 TNS 0.0 (ps)
    6_final ff: setup WNS 219.0 TNS 0.0, hold WNS 9.4 TNS 0.0 (ps)
    clk_core    13419     3848     50      204.3      227.2       22.9      212.7
    clk_cfg       134       34      0      203.6      221.9       18.2      210.0

The routed database missed the 10 ps at the slow corner by 3.3 ps, and the
ECO stage's threshold swaps brought it back to 10.2 ps without moving a cell.

================================= ========= ======= =======
power at TT, mW                   signoff-8 lp-6    lp-7
================================= ========= ======= =======
clock                             5.956     5.964   5.950
sequential                        16.117    15.483  15.575
combinational                     13.769    12.670  12.480
standard cells                    35.842    34.117  34.006
standard cells' leakage at SS     0.913     0.686   0.654
================================= ========= ======= =======

=================================== =============== =============== ===============
cells / mW                          signoff-8       lp-6            lp-7
=================================== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   3,633 / 1.912   3,203 / 1.775
resized by repair                   16,637 / 5.077  13,148 / 4.223  14,386 / 4.594
hold repair                         4,803 / 0.338   1,467 / 0.089   1,599 / 0.100
hold on scan connections            3,479 / 0.288   280 / 0.030     317 / 0.037
clock tree                          568 / 5.580     614 / 5.602     614 / 5.588
=================================== =============== =============== ===============

=============== ========= ======= =======
routed wire, um signoff-8 lp-6    lp-7
=============== ========= ======= =======
total           422,127   389,240 381,810
lanes           189,110   162,859 158,510
clock nets      31,046    26,519  25,953
u_search        51,937    46,871  46,336
=============== ========= ======= =======

The standard cells drew 34.006 mW, 1.836 mW (5.1%) under signoff-8's and
1.749 mW over the goal of 32.257 mW. SLVT cells fell to 5,073 (8,072 in
1.2), and leakage at SS to 0.654 mW (0.913). The last 10 ps of setup slack
bought 0.11 mW. This is the best of the seven layouts, and release 1.3 is
built on its settings.

Where the rest of the cut would have to come from: the registers draw 15.6
mW, mostly on their clock pins, and the flow cannot change how often they are
clocked. In signoff-8, 3,825 registers sit on ungated clocks, and 1,137 of
them change their output in under 1% of the workload's cycles; their
internal power is 1.56 mW, and another 563 registers that change in 1% to
10% of the cycles draw 0.85 mW (``scripts/gating_estimate.py`` on
signoff-8's run). Clock gates in the RTL for these registers would save
most of that, about 2 mW, and belong to a later revision.

Not checked here: the rest of the sign-off and the own checks (the tree
report passes).
