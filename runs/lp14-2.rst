lp14-2: synthesis without the weight on power
=============================================

lp14-2 is lp14-1 with one change, taken from lp14-1's record: synthesis maps
as 1.1's script does, with clock gate inference still off, since the weight
on power gave more cells and more repair. It ran with the files of
``6c3d8d4`` and that synthesis script on 8 threads in ``build/lp14c``, then
``signoff run ... --only power,slack,clocks,routing``, ``make
power-breakdown``, the clock and Vt reports and ``make lp-gate-duty``.
``537864a`` commits the script.

::

    synthesis: 57,209 cells, 13,507 registers, 197 clock gates, worst slack -228 ps (ideal clocks)
    gates: 197 enables, worst slacks of 3_place (ps): 114.00 151.23 155.42 163.51 168.27
    gates: 197 enables, worst slacks of 4_cts (ps): 78.19 78.57 81.82 85.13 93.24
    gates: 197 enables, worst slacks of 5_1_grt (ps): 30.78 38.05 42.56 50.86 51.01
    recovery: round 1, 9974 of 29246 cells changed, setup 10.0 ps
    6_final ss: setup WNS 11.0 TNS 0.0, hold WNS 23.6 TNS 0.0 (ps)
    6_final ff: setup WNS 232.8 TNS 0.0, hold WNS 7.7 TNS 0.0 (ps)
    sign-off: setup_slack_ns=0.016872 hold_slack_ns=0.007187 clock_skew_ns=0.038652 power_mw=69.748
    clk_core    13430      372     50      196.7      235.9       39.2      210.2
    clk_cfg       134       21      0      204.6      226.7       22.1      214.9
    balance of clk_core and clk_cfg: 4.7 ps (limit 20 ps)

The standard cells drew 31.732 mW, 0.526 mW under the goal of 32.2575 mW,
and 0.399 mW under lp14-1. Against lp14-1 the netlist lost 1,355 cells,
repair resized 2,773 fewer and combinational power fell by 0.37 mW, while
the registers and the tree drew the same. Setup at SS is +16.9 ps and hold at
FF +7.2 ps in both modes, with the sign-off's own figures. Of the 13,507
registers 13,171 are gated (97.5%), and the Vt mix is SLVT 7.1%, LVT 27.0%,
RVT 65.8%.

The ten worst enable paths at global route all end at 1.2's gates (the
context and current-block gates from ``u_search.rec_buf``, from 30.8 ps, and
the feed's and intra predictor's gates from ``u_search.rows_seen``); every new
gate's enable has more than the tenth, 64.7 ps. Every new gate opened on the
workload within its estimate from 1.2's RTL (``make lp-gate-duty``); the
search's neighbour and place gates opened somewhat more often (0.018 and
0.033 against 0.013 and 0.024).

The tree's skew rose from 22.9 ps in signoff-9 to 39.2 ps in the tree report
(38.7 ps at sign-off), against the limit of 40 ps: the gated branches now hold
97.5% of the registers, each behind its gate's delay, and the builder
balances them coarsely. lp14-1 had the same (39.5 ps).

Before and after, from ``scripts/power_compare.py`` on each run's breakdown:

======================== ========= ========= ====== ======
power, mW                signoff-8 signoff-9 lp14-1 lp14-2
======================== ========= ========= ====== ======
clock                    5.956     5.950     5.581  5.587
sequential               16.117    15.575    13.629 13.591
combinational            13.769    12.480    12.921 12.553
standard cells           35.842    34.006    32.131 31.732
change against signoff-8 +0.000    -1.836    -3.711 -4.110
leakage at SS            0.913     0.654     0.699  0.660
======================== ========= ========= ====== ======

================== ========= ========= ====== ======
unit, mW           signoff-8 signoff-9 lp14-1 lp14-2
================== ========= ========= ====== ======
lanes              29.194    27.434    26.954 26.615
u_search           2.384     2.291     1.051  1.039
u_feed             0.584     0.524     0.389  0.410
u_cur              0.380     0.375     0.413  0.340
u_intra            0.311     0.304     0.151  0.181
u_out              0.385     0.373     0.335  0.340
u_best             0.338     0.375     0.157  0.161
u_regs             0.290     0.272     0.249  0.272
u_in               0.276     0.272     0.265  0.306
u_interp_fwd, _bwd 0.968     1.028     1.043  1.041
================== ========= ========= ====== ======

=================================== =============== =============== =============== ===============
cells / mW                          signoff-8       signoff-9       lp14-1          lp14-2
=================================== =============== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   3,203 / 1.775   3,504 / 1.896   3,176 / 1.708
resized by repair                   16,637 / 5.077  14,386 / 4.594  17,300 / 6.195  14,527 / 4.952
hold repair                         4,803 / 0.338   1,599 / 0.100   1,549 / 0.088   1,478 / 0.100
clock tree                          568 / 5.580     614 / 5.588     582 / 4.909     569 / 4.843
scan swap                           13,492 / 16.042 13,492 / 15.500 13,503 / 13.553 13,503 / 13.516
hold, functional (D and other pins) 1,274 / 0.048   1,282 / 0.063   1,312 / 0.063   1,172 / 0.059
hold, mixed (SI and other pins)     50 / 0.002      -               4 / 0.000       -
hold, scan (ends at SI)             3,479 / 0.288   317 / 0.037     233 / 0.026     306 / 0.041
=================================== =============== =============== =============== ===============

================== ========= ========= ======= =======
routed wire, um    signoff-8 signoff-9 lp14-1  lp14-2
================== ========= ========= ======= =======
total              422,127   381,810   402,354 389,712
lanes              189,110   158,510   166,891 161,022
clock nets         31,046    25,953    28,788  27,077
u_search           51,937    46,336    50,171  47,672
u_feed             14,265    12,358    15,879  16,462
u_cur              22,702    24,590    27,091  26,048
u_intra            15,076    16,180    15,676  16,029
u_out              27,420    25,827    26,126  25,014
u_best             5,261     4,682     4,577   5,341
u_regs             8,265     9,889     10,260  9,358
u_in               6,011     5,044     4,643   4,615
u_interp_fwd, _bwd 9,638     12,593    13,094  11,745
================== ========= ========= ======= =======

The lanes fell by 0.82 mW against signoff-9, less than the estimate's 1.0 mW
for their gates, and the search by 1.25 mW, more than its 0.9 mW. Hold
repair and the scan connections cost about what they did in 1.3.
