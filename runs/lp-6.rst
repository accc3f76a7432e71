lp-6: the lane band at a density of 0.80
=========================================

lp-6 is lp-4 with the lanes' fences and the whole placement at a density of
0.80 instead of 0.70, and the fence check's fill limit at 0.88 (``2beabdb``
with the settings changed, in a worktree of its own; then ``--only power``
and ``make power-breakdown``). At placement this took the wire from 356,517
to 330,124 um (lp-4's table), and global routing found no congested gcell.

::

    route: 0 congested gcells after global routing
    recovery: round 1, 9536 of 25700 cells changed, setup 10.0 ps
    6_final ss: setup WNS 20.2 TNS 0.0, hold WNS 21.6 TNS 0.0 (ps)
    6_final ff: setup WNS 221.9 TNS 0.0, hold WNS 9.5 TNS 0.0 (ps)
    clk_core    13419     3848     50      205.1      228.3       23.2      213.0
    clk_cfg       134       34      0      203.1      220.6       17.5      208.9
    PASS  fence lanes_west: fill 0.835 within the limit 0.880
    PASS  fence lanes_east: fill 0.830 within the limit 0.880

================================= ========= ======= =======
power at TT, mW                   signoff-8 lp-4    lp-6
================================= ========= ======= =======
clock                             5.956     5.771   5.964
sequential                        16.117    15.842  15.483
combinational                     13.769    12.746  12.670
standard cells                    35.842    34.359  34.117
standard cells' leakage at SS     0.913     0.793   0.686
================================= ========= ======= =======

=================================== =============== =============== ===============
cells / mW                          signoff-8       lp-4            lp-6
=================================== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   3,582 / 1.788   3,633 / 1.912
resized by repair                   16,637 / 5.077  13,524 / 4.426  13,148 / 4.223
hold repair                         4,803 / 0.338   2,086 / 0.118   1,467 / 0.089
hold on scan connections            3,479 / 0.288   360 / 0.042     280 / 0.030
clock tree                          568 / 5.580     545 / 5.397     614 / 5.602
=================================== =============== =============== ===============

=============== ========= ======= =======
routed wire, um signoff-8 lp-4    lp-6
=============== ========= ======= =======
total           422,127   413,839 389,240
lanes           189,110   166,895 162,859
clock nets      31,046    28,058  26,519
u_search        51,937    55,097  46,871
u_intra         15,076    21,949  16,561
u_out           27,420    26,604  26,281
=============== ========= ======= =======

The standard cells drew 34.117 mW, 1.725 mW (4.8%) under signoff-8's, with
7.8% less wire than 1.2. The tree came out shallower (213 ps of mean arrival
against 233 in lp-4) with 69 more buffers, so the clock group gained 0.19 mW
while the sequential group, whose flops now see sharper clock edges, lost
0.36 mW.

Not checked: the rest of the sign-off and the own checks (the tree report
and the fence check pass).
