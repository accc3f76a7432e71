release-1.4: clock gates in the RTL, signed off
===============================================

Release 1.4 is release 1.2's RTL with clock gates added where registers were
clocked for nothing (``eco/clock_gates``), and release 1.2's bench, laid out
with release 1.3's flow as a full mask set that drops in where 1.2 sits. Its
standard cells draw 32.046 mW on the workload run at TT against the goal of
32.2575 mW (90% of signoff-8's 35.842 mW), 1.960 mW under release 1.3's and
3.796 mW (10.6%) under release 1.2's, and every other goal of the
configuration holds. The reason for this change after RTL freeze is release
1.3's record (``release-1.3.rst``, "Why the goal is missed") and
``lp-7.rst``; the registers that it gates were taken apart in ``gating-1.rst``
before the first RTL edit.

Runs
----

1. ``signoff run signoff/yecla_lce_lp.toml --record -j 7`` in a clean clone
   of ``b3711df`` after ``make lp-final``, run signoff-10, 1,717 s: SIGNOFF
   PASS, 28 checks, and it wrote 1.4's 18 rows of ``runs/signoff.csv``
   (``e5a118c``). A first clean clone of ``3035507`` had failed the
   electrical check on ``rst_cfg_n``, whose one buffer repair after the tree
   had taken out; ``3382439`` keeps each port's buffer, and ``b3711df``
   takes the power goal's pending row out.
2. In the same clone pulled to ``e5a118c`` (no stage input changed):
   ``signoff run signoff/yecla_lce_lp.toml --release -j 7 --out
   build/signoff-release``, run release-1.4, 1,990 s: SIGNOFF PASS, 29 checks, the record among
   them (20 of 20 equal to signoff-10), nothing open.
3. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS_ALONE=8`` in another
   clean clone of ``b3711df``, run signoff-11, 7,720 s: releases 1.1, 1.2 and
   1.4 from synthesis to GDS and their hand-offs, every own check of the
   three with each bad input, the three sign-off runs one after another,
   1.4's views report, the sensor's supply figures on 1.4's IR output and the
   new gates' duty. Every step passed: 1.1's routed DEF matched the digest
   that 1.2 starts from, 1.1's and 1.2's records equal signoff-7's and
   signoff-8's, each bad input failed as it must, and 1.4's recorded rows are
   those of signoff-10, byte for byte.
4. CI (``.ci/run`` with an empty ``HOME``) in a clean clone of ``e5a118c``:
   ``make test`` passed in 1,557 s (26 minutes), while release-1.4 and
   signoff-11 shared the machine, and in 1,213 s (20 minutes) on the quiet
   machine in a clean clone of ``d150e87``, whose later commits change only
   records and documents (983 s for release 1.3).

Verdicts
--------

signoff-10, release 1.4 (``signoff/yecla_lce_lp.toml``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  crossings    4 of 4 items passed, 181 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  bench        16 of 16 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 492 s
    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        36 of 36 items passed, 495 s
    PASS  corners      11 of 11 items passed, 495 s
    PASS  routing      5 of 5 items passed, 560 s
    PASS  macros       7 of 7 items passed, 626 s
    PASS  rtl          7 of 7 items passed, 1060 s
    PASS  power        4 of 4 items passed, 1165 s
    PASS  clocks       16 of 16 items passed, 1221 s
    PASS  exceptions   3 of 3 items passed, 1221 s
    PASS  constrained  19 of 19 items passed, 1221 s
    PASS  sdc          21 of 21 items passed, 1221 s
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  gatesim      24 of 24 items passed, 1588 s
    PASS  mutants      2 of 2 items passed, 1704 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57203 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10856 wire_length_um=3.9051e+05 power_mw=70.062 pe
    SIGNOFF PASS yecla_lce_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

release-1.4::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  macros       7 of 7 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 257 s
    PASS  crossings    4 of 4 items passed, 347 s
    PASS  electrical   13 of 13 items passed, 397 s
    PASS  parasitics   3 of 3 items passed, 399 s
    PASS  slack        36 of 36 items passed, 402 s
    PASS  corners      11 of 11 items passed, 403 s
    PASS  bench        16 of 16 items passed, 753 s
    PASS  power        4 of 4 items passed, 1317 s
    PASS  rtl          7 of 7 items passed, 1348 s
    PASS  exceptions   3 of 3 items passed, 1410 s
    PASS  clocks       16 of 16 items passed, 1412 s
    PASS  constrained  19 of 19 items passed, 1412 s
    PASS  sdc          21 of 21 items passed, 1412 s
    PASS  routing      5 of 5 items passed, 1457 s
    PASS  ir           2 of 2 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  gatesim      24 of 24 items passed, 1790 s
    PASS  mutants      2 of 2 items passed, 1980 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-11::

    release 1.1 (signoff/yecla_lce.toml):
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release 1.2 (signoff/yecla_lce_eco.toml):
    PASS  frozen       17 of 17 items passed, 266 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    release 1.4 (signoff/yecla_lce_lp.toml, recorded):
    SIGNOFF PASS yecla_lce_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    eco: build/yecla_lce/6_final.def is release 1.1's routed layout (sha256 4a011a60700c...)
    PASS  lockstep of build/yecla_lce_lp/src against build/yecla_lce_eco/src on 12 runs
    PASS  clock gating of build/yecla_lce_lp/6_final.v: 13171 of 13507 flops gated (97.5%), 3 listed banks, 50 spare flops apart
    PASS  scan shift on build/yecla_lce_lp/6_final.v
    PASS  xprop on build/yecla_lce_lp/6_final.v
    PASS  31 new gates open within their estimates
    PASS  the sensor may draw 1.49 mA (static) over the keep-out's straps, set by VDD

Lockstep, gate rules and proofs
-------------------------------

1.2's bench passes unchanged on 1.4's RTL, on its synthesized and final
netlists (the sign-off's bench and gatesim, 24 of 24), and the lockstep of
1.2's and 1.4's RTL (``make lockstep``) finds no difference at any edge of
either clock on the 12 bench runs; it fails, as it must, with the lanes' row
registers loaded on even rows only (``lockstep-bad``). The block's cycles
(227.36 at 7 lanes, 198.94 at 8) and the turnaround (6) are 1.2's. The
netlists are EQUIVALENT to 1.4's RTL at synthesis, placement and the end.
The gate rules (``make lp-gate-rules``) watch 78 gates on the extra bench's
three runs, and name the gates held open in ``lp-gate-rules-bad``. The
design's own bench catches 27 of 30 mutants drawn over all modules and 18 of
20 in control logic (bars 26 and 14; 17 of 20 in 1.2). Of the survivors, 2
(the turnaround record gate held open), 11 and 95 are proved to change no
output (``make lp-prove-mutants``); 13 is not (see "Not checked").

Before and after
----------------

Power by group and unit from ``make power-breakdown`` on each run's folder,
set side by side by ``scripts/power_compare.py``:

======================== ========= ========= ==========
power, mW                signoff-8 signoff-9 signoff-10
======================== ========= ========= ==========
clock                    5.956     5.950     5.755
sequential               16.117    15.575    13.638
combinational            13.769    12.480    12.653
standard cells           35.842    34.006    32.046
change against signoff-8 +0.000    -1.836    -3.796
leakage at SS            0.913     0.654     0.700
======================== ========= ========= ==========

================== ========= ========= ==========
unit, mW           signoff-8 signoff-9 signoff-10
================== ========= ========= ==========
lanes              29.194    27.434    26.912
u_search           2.384     2.291     0.972
u_feed             0.584     0.524     0.443
u_cur              0.380     0.375     0.317
u_intra            0.311     0.304     0.162
u_out              0.385     0.373     0.336
u_best             0.338     0.375     0.162
u_regs             0.290     0.272     0.299
u_in               0.276     0.272     0.293
u_interp_fwd, _bwd 0.968     1.028     1.030
u_win_fwd          6.995     7.015     7.192
u_win_bwd          6.960     6.954     7.072
u_line             6.700     6.700     6.700
================== ========= ========= ==========

=================================== =============== =============== ===============
cells / mW                          signoff-8       signoff-9       signoff-10
=================================== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   3,203 / 1.775   3,170 / 1.715
resized by repair                   16,637 / 5.077  14,386 / 4.594  14,327 / 4.748
hold repair                         4,803 / 0.338   1,599 / 0.100   1,854 / 0.168
clock tree                          568 / 5.580     614 / 5.588     668 / 5.068
scan swap                           13,492 / 16.042 13,492 / 15.500 13,503 / 13.562
hold, functional (D and other pins) 1,274 / 0.048   1,282 / 0.063   1,508 / 0.130
hold, mixed (SI and other pins)     50 / 0.002      -               3 / 0.000
hold, scan (ends at SI)             3,479 / 0.288   317 / 0.037     343 / 0.038
=================================== =============== =============== ===============

================== ========= ========= ==========
routed wire, um    signoff-8 signoff-9 signoff-10
================== ========= ========= ==========
total              422,127   381,810   390,515
lanes              189,110   158,510   160,979
clock nets         31,046    25,953    27,118
u_search           51,937    46,336    47,541
u_feed             14,265    12,358    16,607
u_cur              22,702    24,590    26,212
u_intra            15,076    16,180    16,228
u_out              27,420    25,827    24,678
u_best             5,261     4,682     5,209
u_regs             8,265     9,889     9,652
u_in               6,011     5,044     4,734
u_interp_fwd, _bwd 9,638     12,593    11,471
u_win_fwd          13,185    10,949    11,814
u_win_bwd          10,871    9,910     9,572
u_line             14,734    16,181    16,000
================== ========= ========= ==========

============================== ===================== ===================== =====================
figure                         signoff-8             signoff-9             signoff-10
============================== ===================== ===================== =====================
power_mw                       73.853                72.019                70.062
registers behind a clock gate  9,671 of 13,496       9,671 of 13,496       13,171 of 13,507
                               (71.7%)               (71.7%)               (97.5%)
clock gate cells               136                   136                   197
setup at SS, func              +34.7 ps              +18.1 ps              +16.6 ps
hold at FF, func and shift     +10.5 ps              +9.0 ps               +8.7 ps
clock insertion, skew          246 ps, 25.7 ps       227 ps, 22.9 ps       244 ps, 37.5 ps
Vt: SLVT, LVT, RVT             11.8%, 28.8%, 59.4%   8.0%, 24.1%, 67.9%    8.0%, 26.3%, 65.8%
static IR drop, VDD and VSS    1.00%, 0.99%          0.94%, 0.92%          1.13%, 1.01%
cell area (sign-off)           11,212 um2            10,720 um2            10,856 um2
============================== ===================== ===================== =====================

The registers and the trees give the saving: sequential power fell by 1.94
mW and the clock by 0.20 mW against signoff-9, while combinational power
rose by 0.17 mW. The search (1.32 mW less), the best unit, the intra
predictor and the feed gained most for their size; the lanes, whose
pipelines load in 84% of the workload's cycles, gained 0.52 mW. The gating
record estimated 3.025 mW; the layouts reached 2.0 to 2.3 mW, since the
estimate took the whole leaf tree's share per register, and the gated
branches' own buffers and the 11 new enable flops draw power too. Keeping
each port's buffer from repair (``3382439``) cost 0.34 mW against lp14-4, as
repair worked round the 244 fixed buffers.

Worst paths
-----------

Setup at SS, func, from the sign-off's own report::

      +16.6 ps        u_search -> u_out          u_search.g_ctx_data[0].intra_cost[0]$_DFF_P_  ->  u_out.intra_sum[21]$_SDFF_PP0_
      +17.6 ps       g_lane[3] -> g_lane[3]      g_lane[3].u_lane.acc[0][3][3][6]$_DFF_P_  ->  g_lane[3].u_lane.half_sum[0][13]$_DFF_P_
      +18.3 ps       g_lane[6] -> g_lane[6]      g_lane[6].u_lane.acc[0][3][3][8]$_DFF_P_  ->  g_lane[6].u_lane.half_sum[0][12]$_DFF_P_
      +18.9 ps       g_lane[1] -> g_lane[1]      g_lane[1].u_lane.acc[1][3][3][6]$_DFF_P_  ->  g_lane[1].u_lane.half_sum[1][12]$_DFF_P_

Hold at FF, func (shift has the same worst paths)::

       +8.7 ps       g_lane[0] -> g_lane[0]      g_lane[0].u_lane.acc[1][2][3][12]$_DFF_P_  ->  g_lane[0].u_lane.acc[1][0][2][7]$_DFF_P_
       +8.8 ps        u_search -> u_search       u_search.frame_lambda[1]$_SDFF_PP0_  ->  u_search.last_n[7]$_SDFF_PP0_
       +9.1 ps    u_interp_fwd -> u_interp_fwd   u_interp_fwd.row_prev[34]$_DFF_P_  ->  u_interp_fwd.row_prev[42]$_DFF_P_

Clock gate enables at SS on the final database with the views' extraction
(``make lp-gate-enables``; the sign-off times the same checks among all
paths). The worst end at 1.2's gates; the worst new gate has 81.8 ps::

    +35.5 ps  u_search.ch_ctx[1]$_SDFFE_PP1P_  ->  u_intra.u_neighbour_gate.u_icg
    +50.6 ps  u_in.read_ptr$_SDFF_PP0_  ->  u_in.u_block_gate.u_icg
    +54.7 ps  u_search.ch_ctx[1]$_SDFFE_PP1P_  ->  u_feed.u_descriptor_gate.u_icg
    new gates:
    +81.8 ps  u_search.rec_n[7]$_SDFF_PP0_  ->  u_search.g_ctx_final[0].u_final_gate.u_icg
    +110.0 ps  u_rst_core.stage2$_DFF_P_  ->  u_search.u_neighbour_gate.u_icg
    +135.6 ps  u_rst_core.stage2$_DFF_P_  ->  g_lane[1].u_lane.u_pair_gate.u_icg

Duty of the new gates
---------------------

Each new gate's duty on the workload, the static probability of its enable
in signoff-10's activity, beside the estimate that ``gating-1.rst`` took from
1.2's RTL (``make lp-gate-duty``). The enables include the reset term, so
each reads about 0.0002 above its estimate; the search's neighbour, bound and
place gates open up to 0.009 more often than the counters bound beside the
bench had them, which is within the check's allowance. The turnaround tail
gate's estimate is its busier reference's::

    gate                                                         copies  estimate  measured     max
    g_lane[].u_lane.u_input_gate                                      7    0.8368    0.8368  0.8368
    g_lane[].u_lane.g_bidir.u_backward_gate                           1    0.0351    0.0353  0.0353
    g_lane[].u_lane.u_pair_gate                                       7    0.8368    0.8368  0.8368
    g_lane[].u_lane.u_horizontal_gate                                 7    0.8368    0.8368  0.8368
    g_lane[].u_lane.u_cost_gate                                       7    0.1046    0.1048  0.1048
    u_search.u_neighbour_gate                                         1    0.0131    0.0178  0.0178
    u_search.u_bound_gate                                             1    0.0132    0.0178  0.0178
    u_search.u_place_gate                                             1    0.0241    0.0331  0.0331
    u_search.g_chain[].u_vector_gate                                  2    0.0684    0.0686  0.0689
    u_search.g_chain[].u_seed_gate                                    2    0.1249    0.1251  0.1257
    u_search.g_chain[].u_desc_gate                                    2    0.1137    0.1139  0.1156
    u_search.g_bidir[].u_bi_gate                                      2    0.0066    0.0068  0.0068
    u_search.u_rec_next_gate                                          1    0.0044    0.0046  0.0046
    u_search.u_rows_gate                                              1    0.0396    0.0398  0.0398
    u_search.g_turn[].u_tail_gate                                     2    0.1152    0.0727  0.1152
    u_search.u_ta_cycles_gate                                         1    0.0087    0.0090  0.0090
    u_search.g_ctx_final[].u_final_gate                               2    0.0131    0.0134  0.0134
    u_best.u_group_gate                                               1    0.2092    0.2094  0.2094
    u_best.u_pass_gate                                                1    0.2092    0.2094  0.2094
    u_feed.u_difference_gate                                          1    0.1046    0.1048  0.1048
    u_feed.u_bits_gate                                                1    0.1046    0.1048  0.1048
    u_feed.u_end_gate                                                 1    0.1046    0.1048  0.1048
    u_intra.u_row_gate                                                1    0.0395    0.0397  0.0397
    u_in.u_parser_gate                                                1    0.0337    0.0339  0.0339
    u_out.u_pointer_gate                                              1    0.0132    0.0134  0.0134
    u_out.u_thresh_gate                                               1    0.0000    0.0003  0.0003
    u_out.u_frames_gate                                               1    0.0000    0.0003  0.0003
    u_regs.u_both_reset_gate                                          1    0.0001    0.0003  0.0003
    u_regs.u_event_gate                                               1    0.0001    0.0003  0.0003
    u_regs.u_turnaround_gate                                          1    0.0087    0.0090  0.0090
    u_regs.u_settings_gate                                            1    0.0001    0.0003  0.0003
    PASS  31 new gates open within their estimates

Pictures
--------

``doc/placement-1.4.png`` is the routed layout with each unit in its colour
(``scripts/unit_picture.py`` on signoff-10's ``6_final.def``),
``doc/layout-1.4.png`` the layout with its wires (that build's
``6_final.png`` at the size of 1.3's picture) and
``doc/flight-lines-1.4.png`` the nets between the units at placement
(``scripts/flight_lines.py``).

Not checked
-----------

Mutant 13 of 1.4's draw (bit 3 of the lane feed's vector difference length
stuck at 0) survives. The magnitudes that reach it, 128 and up, do not occur,
since every vector stays within -56 to 55, but the proof with the units cut
as they are does not finish (``make lp-prove-mutants-open`` fails), and no
bench case can show it. The gate rules bind into the RTL's units, so they
run beside the sign-off, not in its extra bench, and do not count in its
mutant figures. The clock gates were left where the placer put them (moving
them gained nothing, lp14-4) and none was cloned. The SRAMs have
typical-only timing and no layout, so their paths, power and IR share are
estimates, and DRC and LVS take them as black boxes; DRC ran on the
sign-off's own draw of windows. The power is the sign-off's, without
glitches. The timing views leave out the paths between the clocks and scan
shift, as before.
