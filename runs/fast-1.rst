fast-1: release 1.4's flow at 1.32 GHz, synthesized at the grade's period
==========================================================================

fast-1 is the first layout of release 2.0. It runs release 1.4's flow
unchanged on 1.4's gated RTL, with two differences: the SDC pair carries the
grade's periods (757.5 ps and 1515 ps, ``constraints/yecla_lce_fast_*.sdc``),
and synthesis maps the netlist against them (``tools/synth_fast.tcl``, 1.4's
settings). Run speed-0 had shown that 1.4's own layout misses by 74 ps at
these periods on paths made of logic rather than wire, and that threshold
swaps alone leave 101 endpoints failing. The question here is how far
synthesis at the new period and the flow's own speed repair after the tree,
on global-route parasitics, get before any other lever.

It ran with the files of ``cba943a`` (the eco stage with ``c9e2a0c``'s hold
floor) in ``build/yecla_lce_fast`` on 8 threads, ``make fast-eco`` then
``make fast-final``, followed by the whole sign-off without the record
(``signoff run signoff/yecla_lce_fast.toml -j 7 --out
build/yecla_lce_fast/signoff-fast1``, 2,176 s), ``make power-breakdown`` on
that folder, the tree report and ``make layout-groups LAYOUT_TAG=fast-1``.

::

    3_place: worst slack max -132.95, tns max -58520.61 (1.4 at its own period: -44.64)
    4_cts ss: setup WNS 11.8 TNS 0.0, hold WNS -11.3 TNS -1203.7 (ps)
    route: after global routing setup 5.4 ps, hold -18.7 ps
    route: after setup repair 18.1 ps
    recovery: round 1, 8841 of 31817 cells changed, setup 10.0 ps
    recovery: round 2, 0 of 26887 cells changed, setup 10.0 ps
    route: after repair setup 6.9 ps, hold 10.0 ps
    route: 0 violations left by the router
    eco: 4 swaps kept, 0 restored for hold; setup 10.5 ps, hold at FF func 9.0 ps, shift 9.0 ps
    SIGNOFF FAIL yecla_lce_fast (not signed off): 28 passed; failed: record

The record check fails because ``runs/signoff.csv`` has no rows for
yecla_lce_fast yet; every other check passes, the goals among them. Setup is
+16.0 ps at SS, hold +7.2 ps at FF in both modes, and the standard cells draw
36.352 mW against the goal of 39.828 mW.

Synthesis at 757.5 ps built 57,620 cells (1.4: 57,209). Placement starts
88 ps further behind than 1.4 did at its own period, on the interpolators
into the lanes' ``pred_q`` through ripple chains of full adders. Speed repair
after the tree, with SLVT free, closes setup there (+11.8 ps), global routing
loses 6 ps of it and repair on global-route parasitics gains it back with
margin, which power recovery then spends down to 10 ps. Hold repair follows,
scan hops included, and the design is routed once. After routing only four
threshold swaps were made, and hold at FF was timed again in both modes.

================================= ============== ============== ===============
figure                            signoff-10     fast-1         limit
                                  (1.4, 841.7)   (757.5 ps)
================================= ============== ============== ===============
setup at SS, func                 +16.6 ps       +16.0 ps       0
hold at FF, func and shift        +8.7 ps        +7.2 ps        +6 ps
standard cells, TT, workload      32.046 mW      36.352 mW      39.828 mW
power_mw                          70.062 mW      78.541 mW      (reported)
leakage at SS, standard cells     0.700 mW       1.153 mW       (reported)
Vt: SLVT, LVT, RVT                8.0, 26.3,     18.0, 22.5,    SLVT <= 32,
                                  65.8%          59.5%          RVT >= 30
tree: insertion, skew, balance    244, 37.5,     244, 34.1,     300, 40, 20 ps
                                  3.1 ps         1.7 ps
static IR drop, VDD               1.13%          1.10%          2%
cell area (sign-off)              10,856 um2     10,949 um2     (reported)
routed wire                       390,515 um     397,827 um     (reported)
================================= ============== ============== ===============

Energy a cycle is 32.046 x 0.8417 = 26.97 pJ for 1.4's cells and 36.352 x
0.7575 = 27.54 pJ here, 2.1% more, which the SLVT cells and the extra sizing
cost. The sequential group draws 15.537 mW, the clock 6.136 mW and the logic
14.679 mW.

Slack by group and ports
------------------------

``make layout-groups LAYOUT_TAG=fast-1`` times the final database at the
grade's periods on the flow's extraction (worst +10.5 ps, which the sign-off
reads as +16.0 ps) and lists the endpoints under 30 ps by the groups of
speed-0:

=============================== ===== ========== =====================================================
group                           count worst (ps) worst path
=============================== ===== ========== =====================================================
u_search to u_out               0     -          -
inside a lane                   317   +10.5      ``g_lane[1]`` ``acc[1][0][3][12]`` to ``half_sum[1][12]``
SRAM to lanes and interpolators 0     -          -
turnaround loop                 102   +18.5      ``u_search.g_chain[1].remaining[3]`` to ``pass_idx0[0]``
clock gate enables              0     -          -
ports                           0     -          -
other                           46    +11.3      ``u_intra.left[16]`` to ``sum_left[9]``
=============================== ===== ========== =====================================================

The search-to-u_out paths that led speed-0 no longer come within 30 ps, and
neither do the gate enables. The result port keeps +31.9 ps of its 312.5 ps
share (``m_axis_tdata[19]``) and ``m_axis_tready`` +34.3 ps, so the output
registers stay where the placer puts them. At FF, 612 scan hops and 42
functional endpoints sit under 15 ps in func, the worst at +9.0 ps in the
flow; the sign-off's worst is +7.2 ps, on ``u_search.vec_wdata[23]`` into
the line SRAM's write data. Its hold check carries no margin: the SDC's 10%
derate on the SRAM is a -cell_delay derate, which scales the clock-to-output
arc and leaves the setup and hold checks as the typical view gives them
(corrected for releases 1.5 and 2.1).

Cells and power
---------------

================================= ================ ================
cells / mW                        signoff-10       fast-1
================================= ================ ================
setup repair, new cells           3,170 / 1.715    4,030 / 2.229
resized by repair                 14,327 / 4.748   17,963 / 6.950
hold repair                       1,854 / 0.168    1,892 / 0.120
clock tree                        668 / 5.068      583 / 5.417
scan swap                         13,503 / 13.562  13,503 / 15.453
hold, scan (ends at SI)           343 / 0.038      327 / 0.034
================================= ================ ================

The lanes draw 30.737 mW of 36.352 (seven lanes at 4.26 to 4.92 mW), the
search 1.237 mW and the interpolators 1.220 mW.

================== ========== ========
routed wire, um    signoff-10 fast-1
================== ========== ========
total              390,515    397,827
lanes              160,979    166,064
clock nets         27,118     28,437
u_search           47,541     50,093
u_feed             16,607     10,392
u_cur              26,212     26,851
u_out              24,678     25,455
u_interp_fwd, _bwd 11,471     12,917
================== ========== ========

Not checked
-----------

The sign-off ran without the record, so its record check failed as
expected. The views report and the sensor's supply figures were not taken
on this layout.
