release-2.0: the 1.32 GHz speed grade, signed off
=================================================

Release 2.0 is release 1.4's gated RTL, function, ports, register map, cycle
timing and bench with clk_core at 1.32 GHz (757.5 ps) and clk_cfg at 660 MHz
(1515 ps), laid out again as its own mask set in 1.4's outline. Its netlist
is mapped at the grade's period, and 1.4's floorplan, fences and chain order
carry over, with speed repair on global-route parasitics after the tree,
hold repair with the scan hops, one route and threshold swaps kept only
while hold at FF holds in both modes (``flow/fast``). No RTL change was
needed, so ``eco/speed_grade`` holds no patch. Run speed-0 had timed 1.4's
own layout at these periods before any edit: 1,822 endpoints failed by up to
74.3 ps, on paths made of logic rather than wire. fast-1 closed them with
the flow as it stands, fast-2 (gate clones) was dropped at the tree, and
fast-3 showed that 1.4's own netlist closes too, at 0.51 mW more.

Runs
----

1. ``make fast-final`` then ``signoff run signoff/yecla_lce_fast.toml
   --record -j 7`` in a clean clone of ``d78a872``, run signoff-12, 2,406 s
   for the sign-off: SIGNOFF PASS, 28 checks, and it wrote 2.0's 18 rows of
   ``runs/signoff.csv`` (``1f48c5f``). Its final DEF is byte for byte that of
   fast-1.
2. In the same clone pulled to ``1f48c5f`` (no stage input changed):
   ``signoff run signoff/yecla_lce_fast.toml --release -j 7 --out
   build/signoff-release``, run release-2.0, 1,866 s: SIGNOFF PASS, 29
   checks, the record among them (20 of 20 equal to signoff-12), nothing
   open. Then ``make fast-prove-mutants fast-prove-mutants-bad
   lp-prove-mutant-13 lp-prove-mutant-13-bad`` on 2.0's copy: every
   survivor proved (2, 11 and 95 in 95 to 123 s each; 13 by its bound on
   ``diff_y``, 24-step induction in 35 s, then the mutant, 6-step induction
   in 9 s), and the gate held shut, the length change at ``|diff_y| = 1``
   and the bound with the half-pel row above the window issued all refused.
3. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS_ALONE=8`` in another
   clean clone of ``d78a872``, run signoff-13: releases 1.1, 1.2, 1.4 and 2.0 from synthesis to GDS and
   their hand-offs, every own check of the four with each bad input, then the
   four sign-off runs one after another. The sign-off runs of 1.1, 1.2 and
   1.4 passed; the machine stopped during 2.0's, which ended that run with
   no verdict on 2.0 and before its views report, sensor figures and gate
   duty.
4. CI (``.ci/run`` with an empty ``HOME``) in a clean clone of ``c2bcc7a``:
   ``make test`` passed in 1,709 s (28 minutes) while run
   signoff-13's sign-off of 1.1 and the mutant proofs of run 2 shared the
   machine (1.4's CI took 1,213 s on a quiet machine and 1,557 s under
   load).
5. CI (``.ci/run`` with an empty ``HOME``) in a clean clone of ``795162a``
   with nothing else on the machine, run ci-2.0: ``make test`` passed in
   1,345 s (22 minutes), and in a clean clone of ``ce9e987`` (after run
   signoff-14) in 1,261 s (21 minutes).
6. ``make signoff SIGNOFF_JOBS_ALONE=8`` in a clean clone of ``795162a``,
   run signoff-14, 11,570 s, without ``--record``, so that 2.0's record
   check compares its figures to signoff-12's: every step passed
   (``make signoff: every step passed``). It rebuilt 1.1, 1.2, 1.4 and 2.0
   from synthesis to GDS and their hand-offs (1.1's routed DEF matched the
   digest that 1.2 starts from), ran every own check of the four with each
   bad input, the four sign-off runs one after another, then the views
   reports, the sensor's supply figures and the gates' duty of 1.4 and 2.0.
   2.0's views report, sensor figures (1.51 mA static, set by VDD) and gate
   duty (31 of 31 gates within their estimates) are the figures given below
   and in the integration notes. The machine ran nothing else.

Verdicts
--------

signoff-12, release 2.0 (``signoff/yecla_lce_fast.toml``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  placement    4 of 4 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  crossings    4 of 4 items passed, 229 s
    PASS  bench        16 of 16 items passed, 517 s
    PASS  equiv        6 of 6 items passed, 541 s
    PASS  lvs          7 of 7 items passed, 689 s
    PASS  electrical   13 of 13 items passed, 827 s
    PASS  parasitics   3 of 3 items passed, 830 s
    PASS  slack        36 of 36 items passed, 835 s
    PASS  corners      11 of 11 items passed, 835 s
    PASS  macros       7 of 7 items passed, 979 s
    PASS  power        4 of 4 items passed, 1280 s
    PASS  rtl          7 of 7 items passed, 1362 s
    PASS  routing      5 of 5 items passed, 1597 s
    PASS  exceptions   3 of 3 items passed, 1662 s
    PASS  clocks       16 of 16 items passed, 1662 s
    PASS  sdc          21 of 21 items passed, 1663 s
    PASS  constrained  19 of 19 items passed, 1663 s
    PASS  ir           2 of 2 items passed, 1825 s
    PASS  gatesim      24 of 24 items passed, 2139 s
    PASS  drc          3 of 3 items passed, 2181 s
    PASS  mutants      2 of 2 items passed, 2406 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57614 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10949 wire_length_um=3.9783e+05 power_mw=78.541 period_ns=0.7575 setup_slack_ns=0.016004 hold_slack_ns=0.007244 timed_endpoints=55248 exceptions=17 excepted_endpoints=2533 max_delays_ns=12.273 cycles_per_block_at_8_lanes=198.94 cell_power_mw=36.352
    SIGNOFF PASS yecla_lce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

release-2.0::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  crossings    4 of 4 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  routing      5 of 5 items passed, 694 s
    PASS  macros       7 of 7 items passed, 876 s
    PASS  bench        16 of 16 items passed, 940 s
    PASS  electrical   13 of 13 items passed, 1010 s
    PASS  parasitics   3 of 3 items passed, 1013 s
    PASS  slack        36 of 36 items passed, 1022 s
    PASS  corners      11 of 11 items passed, 1023 s
    PASS  power        4 of 4 items passed, 1153 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  gatesim      24 of 24 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  exceptions   3 of 3 items passed, 1752 s
    PASS  clocks       16 of 16 items passed, 1753 s
    PASS  sdc          21 of 21 items passed, 1753 s
    PASS  constrained  19 of 19 items passed, 1753 s
    PASS  mutants      2 of 2 items passed, 1866 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-13::

    release 1.1 (signoff/yecla_lce.toml):
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release 1.2 (signoff/yecla_lce_eco.toml):
    SIGNOFF PASS yecla_lce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    release 1.4 (signoff/yecla_lce_lp.toml):
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release 2.0 (signoff/yecla_lce_fast.toml): no verdict, the machine stopped during the run

signoff-14::

    release 1.1 (signoff/yecla_lce.toml):
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release 1.2 (signoff/yecla_lce_eco.toml):
    PASS  frozen       17 of 17 items passed, 279 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    release 1.4 (signoff/yecla_lce_lp.toml):
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release 2.0 (signoff/yecla_lce_fast.toml):
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    make signoff: every step passed

Proof of function
-----------------

The locked bench passes unchanged on 2.0's RTL at the grade's periods and on
its synthesized and final netlists (bench 16 of 16, gatesim 24 of 24). Each
bench run prints the period it runs at::

    test workload, case workload, clk_core period 0.75750 ns

The lockstep of 1.4's and 2.0's RTL (``make fast-lockstep``) compares every
output at every edge of both clocks on all 12 bench runs, with 1.4's copy
given the grade's design.json so that both sides run at 757.5 ps, and finds
no difference; ``fast-lockstep-bad`` fails, as it must, on the lanes' row
registers loaded on even rows only. The cycles (227.36 at 7 lanes, 198.94 at
8) and the turnaround (6) are 1.4's. The gate rules (``make
fast-gate-rules``) watch 78 gates on the extra bench's runs. The
synthesized, placed and final netlists are EQUIVALENT to 2.0's RTL, the
eight scan chains shift on the final netlist, and every control output is
known after the four-state reset. The design's own bench catches 27 of 30
mutants drawn over all modules and 18 of 20 in control logic (bars 26 and
14). The survivors are 1.4's: 2, 11 and 95 are proved to change no output
(``make fast-prove-mutants``), and so is 13, under a bound on the lane
feed's ``diff_y`` that a second proof establishes over the vector loop
(``runs/prove-13.rst``).

Before and after
----------------

Release 1.4 (signoff-10, at 841.7 ps) against release 2.0 (signoff-12, at
757.5 ps). signoff-10's figures are those of ``release-1.4.rst``. Energy a
cycle is power times period.

================================= ================ ================
figure                            signoff-10       signoff-12
================================= ================ ================
period, clk_core                  841.7 ps         757.5 ps
setup at SS, func                 +16.6 ps         +16.0 ps
hold at FF, func and shift        +8.7 ps          +7.2 ps
standard cells, TT                32.046 mW        36.352 mW
  energy a cycle                  26.97 pJ         27.54 pJ
  goal                            32.2575 mW       39.828 mW
clock                             5.755 mW         6.136 mW
sequential                        13.638 mW        15.537 mW
combinational                     12.653 mW        14.679 mW
power_mw                          70.062 mW        78.541 mW
leakage at SS, standard cells     0.700 mW         1.153 mW
Vt: SLVT, LVT, RVT                8.0, 26.3,       18.0, 22.5,
                                  65.8%            59.5%
tree: insertion, skew, balance    244, 37.5,       244, 34.1,
                                  3.1 ps           1.7 ps
static IR drop, VDD and VSS       1.13%, 1.01%     1.10%, 0.97%
cell area (sign-off)              10,856 um2       10,949 um2
================================= ================ ================

Endpoints within 30 ps of failing at SS by path group, on the flow's
extraction (``make layout-groups``; for signoff-10 the same script with 1.4's
SDC on 1.4's final database). The flow's extraction reads the worst path
6 to 7 ps below the sign-off.

=============================== ================== ==================
group                           signoff-10         signoff-12
=============================== ================== ==================
u_search to u_out               1, +11.4 ps        0
inside a lane                   217, +9.9 ps       317, +10.5 ps
SRAM to lanes and interpolators 0                  0
turnaround loop                 51, +17.8 ps       102, +18.5 ps
clock gate enables              0                  0
ports                           0                  0
other                           22, +12.8 ps       46, +11.3 ps
=============================== ================== ==================

=================================== =============== ===============
cells / mW                          signoff-10      signoff-12
=================================== =============== ===============
setup repair, new cells             3,170 / 1.715   4,030 / 2.229
resized by repair                   14,327 / 4.748  17,963 / 6.950
hold repair                         1,854 / 0.168   1,892 / 0.120
clock tree                          668 / 5.068     583 / 5.417
scan swap                           13,503 / 13.562 13,503 / 15.453
hold, functional (D and other pins) 1,508 / 0.130   1,562 / 0.086
hold, mixed (SI and other pins)     3 / 0.000       3 / 0.000
hold, scan (ends at SI)             343 / 0.038     327 / 0.034
=================================== =============== ===============

================== ========== ==========
unit, mW           signoff-10 signoff-12
================== ========== ==========
lanes              26.912     30.737
u_search           0.972      1.237
u_feed             0.443      0.300
u_cur              0.317      0.414
u_intra            0.162      0.206
u_out              0.336      0.376
u_best             0.162      0.172
u_regs             0.299      0.263
u_in               0.293      0.314
u_interp_fwd, _bwd 1.030      1.220
u_win_fwd          7.192      7.897
u_win_bwd          7.072      7.815
u_line             6.700      7.414
================== ========== ==========

================== ========== ==========
routed wire, um    signoff-10 signoff-12
================== ========== ==========
total              390,515    397,827
lanes              160,979    166,064
clock nets         27,118     28,437
u_search           47,541     50,093
u_feed             16,607     10,392
u_cur              26,212     26,851
u_intra            16,228     17,740
u_out              24,678     25,455
u_best             5,209      4,535
u_regs             9,652      10,723
u_in               4,734      5,172
u_interp_fwd, _bwd 11,471     12,917
u_win_fwd          11,814     11,217
u_win_bwd          9,572      10,019
u_line             16,000     15,625
================== ========== ==========

The standard cells draw 13.4% more power at 11.1% more clock, so 2.1% more
energy a cycle: the lanes' speed repair (3,636 more cells resized and 860
more new cells) and the SLVT share, which rose from 8.0 to 18.0%. Leakage at
SS rose by 65% with it, to 1.153 mW, a small share still. The SRAMs' Liberty
power scales with the clock (u_win and u_line), and their fixed model rose
from 3 to 3.34 mW each, which the IR drop takes in.

Worst paths
-----------

Setup at SS, func, from the sign-off's own report::

     +16.0 ps       g_lane[5] -> g_lane[5]      g_lane[5].u_lane.acc[0][3][1][2]$_DFF_P_  ->  g_lane[5].u_lane.half_sum[0][14]$_DFF_P_
     +16.3 ps       g_lane[5] -> g_lane[5]      g_lane[5].u_lane.acc[0][3][1][2]$_DFF_P_  ->  g_lane[5].u_lane.half_sum[0][15]$_DFF_P_
     +16.9 ps       g_lane[6] -> g_lane[6]      g_lane[6].u_lane.half_sum[1][0]$_DFF_P_  ->  g_lane[6].u_lane.out_cost[4]$_DFF_P_
     +17.1 ps       g_lane[6] -> g_lane[6]      g_lane[6].u_lane.half_sum[1][0]$_DFF_P_  ->  g_lane[6].u_lane.out_cost[2]$_DFF_P_

Hold at FF, func (shift has the same worst paths)::

      +7.2 ps        u_search -> u_line         u_search.vec_wdata[23]$_DFF_P_  ->  u_line.u_vec.u_mem
      +8.8 ps    u_interp_bwd -> u_interp_bwd   u_interp_bwd.row_prev[26]$_DFF_P_  ->  u_interp_bwd.row_cur[67]$_DFF_P_  (scan hop)
      +9.2 ps       g_lane[5] -> g_lane[5]      g_lane[5].u_lane.half_sum[0][1]$_DFF_P_  ->  g_lane[5].u_lane.half_sum[0][0]$_DFF_P_  (scan hop)
      +9.5 ps    u_interp_fwd -> u_interp_fwd   u_interp_fwd.row_prev[72]$_DFF_P_  ->  u_interp_fwd.row_prev[65]$_DFF_P_  (scan hop)

Clock gate enables at SS on the final database with the views' extraction
(``make fast-gate-enables``)::

    +40.0 ps  u_search.ch_ctx[1]$_SDFFE_PP1P_  ->  u_intra.u_neighbour_gate.u_icg
    +41.8 ps  u_search.frame_intra_en$_SDFF_PP0_  ->  u_out.u_product_gate.u_icg
    +46.5 ps  u_search.ch_ctx[1]$_SDFFE_PP1P_  ->  u_feed.u_descriptor_gate.u_icg
    gates of release 1.4's gate table:
    +111.3 ps  u_search.rec_n[3]$_SDFF_PP0_  ->  u_search.g_ctx_final[0].u_final_gate.u_icg
    +128.5 ps  u_rst_core.stage2$_DFF_P_  ->  g_lane[4].u_lane.u_pair_gate.u_icg
    +149.3 ps  u_out.summary_step[1]$_SDFF_PP0_  ->  u_out.u_pointer_gate.u_icg

Ports, the sign-off's worst at SS with their shares (``make
fast-views-report``): the stream outputs keep +65.0 ps (``m_axis_tdata[34]``)
of the 312.5 ps that remain of the period after the 420 ps budget and the
uncertainty, ``m_axis_tready`` +31.4 ps and ``s_axis_tvalid`` +35.1 ps.

Pictures
--------

``doc/placement-2.0.png`` is the routed layout with each unit in its colour
(``scripts/unit_picture.py`` on the final DEF), ``doc/layout-2.0.png`` the
layout with its wires (that build's ``6_final.png`` at the size of 1.4's
picture) and ``doc/flight-lines-2.0.png`` the nets between the units at
placement (``scripts/flight_lines.py``). u_out sits south of the centre
beside the search and the best-vector unit, with a few of its cells by
the east pins.

Not checked
-----------

* The SRAMs have typical-only views. The SDC's 10% derate on them scales
  their clock-to-output arc only, so their setup and hold checks, at one of
  which the worst hold path of the release ends, carry no margin (corrected
  for releases 1.5 and 2.1). Their power and IR share are
  estimates, and DRC and LVS take them as black boxes.
* The views leave out the paths between the two clocks and the scan shift
  mode, as 1.4's did.
* Glitch power is left out, since the workload's activity comes from a run
  without cell delays.
* The mutant proofs start from zeros with scan held off, and take the SRAMs'
  unknown read data as zero.
* The clock gates were not cloned (fast-2), and no useful skew was used.
