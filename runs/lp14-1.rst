lp14-1: the gated RTL in 1.3's flow, synthesis with a weight on power
=====================================================================

lp14-1 is the first layout of release 1.4: the RTL patch of ``98d8941``
(``eco/clock_gates``) laid out with 1.3's floorplan, fences, chain order by
clock leaf, recovery on global routes and threshold swaps after routing. Two
things are new in the flow. Synthesis reads its own script with clock gate
inference off and a weight on power (``synthesize -power 1``), and every
clock gate further than 5 um from the middle of its registers is moved there
before the tree is built (``flow/lp/gates.tcl``, 162 gates, 4,185 um in all).
The layout ran with the files of ``4ddba0b`` on 6 threads in
``build/yecla_lce_lp1``; ``signoff run ... --only power,slack,clocks`` and
``make power-breakdown`` followed. The same layout on 8 threads (``lp14b``)
gave the same routed DEF byte for byte.

::

    synthesis: 58,564 cells, 13,507 registers, 197 clock gates, worst slack -281 ps (ideal clocks)
    gates: 197 enables, worst slacks of 3_place (ps): 95.44 131.02 152.84 155.31 210.04
    gates: 197 enables, worst slacks of 4_cts (ps): 59.54 65.90 67.24 82.85 91.13
    recovery: round 1, 10459 of 29171 cells changed, setup 10.0 ps
    6_final ss: setup WNS 10.0 TNS 0.0, hold WNS 23.6 TNS 0.0 (ps)
    6_final ff: setup WNS 230.8 TNS 0.0, hold WNS 8.7 TNS 0.0 (ps)
    sign-off: setup_slack_ns=0.017325 hold_slack_ns=0.00844 power_mw=70.129

The standard cells drew 32.131 mW, under the goal of 32.2575 mW by 0.126 mW.
The registers' clock pins fell as the estimate said (sequential 15.575 to
13.629 mW, clock 5.950 to 5.581 mW, against signoff-9), but combinational
power rose by 0.44 mW. The netlist held 1,767 more cells than 1.3's, and
repair resized 17,300 cells against 14,386. In the synthesis reports the
power weight gave 2.4% more cells and a higher estimate of its own (0.1955
against 0.1930 W) on this RTL, so the next layout drops it (lp14-2).

Of the 13,507 registers 13,171 sit behind a clock gate (97.5%, against 71.7%
in signoff-9). The worst enable paths at placement and after the tree belong
to 1.2's gates (the feed's descriptor gate and the intra predictor's
neighbour gate, from ``u_search.rows_seen``); the new gates' enables have more.

The power tables are in ``lp14-2.rst`` beside lp14-2's. The routing check
was not run on this layout, so its wire figure is the breakdown's own count
from the routed DEF.
