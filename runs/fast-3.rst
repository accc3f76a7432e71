fast-3: release 1.4's netlist laid out at 1.32 GHz
==================================================

fast-3 asks how much of fast-1's closure came from synthesis at the grade's
period and how much from repair in layout. It lays out release 1.4's own
synthesized netlist, mapped at 841.7 ps, with 2.0's flow and SDC, so that
threshold swaps and sizing after the tree (the first lever of run speed-0)
have to find the whole 84 ps. It ran with the files of ``03f1e7e`` (the
layout files of fast-1) in a worktree of its own on 7 threads: 1.4's
``1_synth.v`` from ``make lp-final`` was copied into the build folder and
``make fast-eco -o build/yecla_lce_fast/1_synth.v`` then ``make fast-final``
ran from it. The sign-off's slack, power and clocks checks ran on its final
layout (``signoff run signoff/yecla_lce_fast.toml --only power,slack,clocks -j
4``, all three PASS), then ``make power-breakdown`` and the tree report.

::

    3_place: worst slack max -176.73, tns max -61961.85 (fast-1: -132.95)
    4_cts ss: setup WNS 9.6 TNS 0.0, hold WNS -18.8 TNS -1575.2 (ps)
    route: after global routing setup 0.1 ps, hold -23.3 ps
    recovery: round 1, 7718 of 32605 cells changed, setup 9.0 ps
    recovery: round 2, 0 of 28234 cells changed, setup 9.0 ps
    route: after repair setup 9.5 ps, hold 10.0 ps
    eco: 27 swaps kept, 0 restored for hold; setup 10.1 ps, hold at FF func 9.4 ps, shift 9.4 ps
    figures: power_mw=79.052 period_ns=0.7575 setup_slack_ns=0.013706 hold_slack_ns=0.009377

1.4's netlist starts 44 ps further behind at placement, and repair after
the tree still closes it. So the grade closes with the first lever alone,
and synthesis at the grade's period gives the margin on top.

================================= ============== ============== ==============
figure                            fast-1         fast-3         limit
================================= ============== ============== ==============
synthesis                         757.5 ps       841.7 ps (1.4)
setup at SS, func (sign-off)      +16.0 ps       +13.7 ps       0
hold at FF, both modes (sign-off) +7.2 ps        +9.4 ps        +6 ps
standard cells, TT, workload      36.352 mW      36.864 mW      39.828 mW
clock, sequential, logic          6.136, 15.537, 6.529, 15.616,
                                  14.679 mW      14.719 mW
leakage at SS, standard cells     1.153 mW       1.192 mW
Vt: SLVT, LVT, RVT                18.0, 22.5,    18.8, 23.8,    SLVT <= 32,
                                  59.5%          57.4%          RVT >= 30
tree: insertion, skew, balance    243.7, 34.1,   237.6, 33.7,   300, 40, 20 ps
                                  1.7 ps         3.2 ps
setup repair, new cells           4,030          4,071
resized by repair                 17,963         18,723
hold repair                       1,892          1,641
clock tree cells                  583            700
================================= ============== ============== ==============

fast-3 has 2.3 ps less setup, 0.51 mW more in the standard cells (most of it
in a clock tree of 117 more buffers) and 0.8 points more SLVT, and 2.2 ps
more hold at FF. Release 2.0 keeps fast-1, whose netlist is mapped at its
own period, for the lower power and the wider setup margin; its hold of
+7.2 ps meets the goal.

Not checked
-----------

Only the slack, power and clocks checks of the sign-off ran on fast-3. Its
IR drop, electrical checks and the rest were not run, and no equivalence
check was made on its netlists.
