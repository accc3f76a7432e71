lp-2: scan chains by clock leaf
===============================

The second layout kept lp-1's floorplan and placement and changed the clock
tree stage and the route stage. It ran from the working tree between
``2f96b4d`` and ``dda0c09``, whose scan reordering and setup repair ahead of
recovery it held, with lp-1's clock buffers and the layout tool's recovery
(``make lp-final LP_BUILD=build/yecla_lce_lp2``). Power came from its own
``--only power`` run and ``make power-breakdown``, as for lp-1.

After the clock tree each scan chain keeps its flops, its head and its tail,
and takes the flops between leaf by leaf (``flow/lp/scan_order.tcl``). A
connection between two flops of one leaf has next to no skew, so it needs no
hold cells. Setup is now repaired on global routes before recovery, so that
recovery starts from met timing.

::

    scan: 8101 scan inputs rewired, 93 buffers left without loads removed, same-leaf connections 5435 before and 12301 after
    route: after global routing setup -72.5 ps, hold -69.1 ps
    route: after setup repair 35.1 ps
    [INFO RSZ-9930] The repair is taken back (WNS 35.058, TNS 0.0, area +0.0%): it saved no area, or it cost slack.
    route: after repair setup 11.4 ps, hold 10.1 ps
    6_final ss: setup WNS 26.4 TNS 0.0, hold WNS 15.0 TNS 0.0 (ps)
    6_final ff: setup WNS 222.2 TNS 0.0, hold WNS -1.5 TNS -1.5 (ps)

Hold at the fast corner dropped from -26.3 ns to -7.8 ns of total slack at
the tree stage, and hold repair added 2,776 cells on global routes, against
6,873 in lp-1. The layout tool's recovery took its changes back again, now
from met timing: it weighs area, and threshold swaps save none. A trial on
the same database with the tool's power pricing switched on gave the same.
The final database missed hold at FF by 1.5 ps, which the threshold-only ECO
stage does not repair.

================================= ========= ======= =======
power at TT, mW                   signoff-8 lp-1    lp-2
================================= ========= ======= =======
clock                             5.956     5.508   5.514
sequential                        16.117    16.467  16.459
combinational                     13.769    14.582  14.445
standard cells                    35.842    36.557  36.418
standard cells' leakage at SS     0.913     1.240   1.321
================================= ========= ======= =======

=================================== =============== =============== ===============
cells / mW                          signoff-8       lp-1            lp-2
=================================== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   4,600 / 2.442   5,033 / 2.672
hold repair                         4,803 / 0.338   7,258 / 0.703   2,991 / 0.399
hold on scan connections            3,479 / 0.288   5,206 / 0.481   696 / 0.077
=================================== =============== =============== ===============

The scan order took the hold cells on scan connections down by 87% from
1.2's, but the wire was as long as lp-1's (515,152 um) and the standard cells
still drew 0.58 mW more than signoff-8's, with the longer wire and no
recovery at all.

Not checked: the rest of the sign-off and the own checks.
