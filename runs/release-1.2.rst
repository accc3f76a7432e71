release-1.2: the lost frame report fixed in metal, signed off
=============================================================

Release 1.2 is commit ``7163206``. It changes the clear of the event
requests in ``lce_regs``, so that a frame whose summary beat left just before
a core reset is still reported, and it does so in the metal and via layers of
release 1.1's layout, with 1.1's spare cells. Release 1.1's RTL, bench,
constraints and layout scripts are unchanged in this commit, and the change
is a patch in ``eco/frame_report`` that make applies to a copy of the
sources. In one clean clone of the commit, with a build folder that started
empty, three steps ran one after the other:

1. ``make signoff SIGNOFF_RECORD=--record``, run signoff-8: release 1.1 from
   synthesis to GDS and its hand-off, then the change on 1.1's routed layout
   to GDS and its hand-off, every own check of both with each bad input,
   the sign-off runs of ``signoff/yecla_lce.toml`` (1.1) and
   ``signoff/yecla_lce_eco.toml`` (1.2) side by side, of which the second
   wrote its rows of ``runs/signoff.csv``, and the sensor's supply figures
   from 1.1's IR output. It took 3,114 s.
2. ``make handoff``, which found every view of both releases up to date and
   wrote the manifests again.
3. ``signoff run signoff/yecla_lce_eco.toml --release -j 8 --out
   build/signoff-release``, run release-1.2, which took 1,360 s.

CI (``.ci/run`` with an empty ``HOME``) passed in another clean clone of the
same commit in 1,084 s, and again in a clean clone of ``c4c8238``, after the
records and the patch picture had landed, in 1,103 s. Before these, run eco-1 signed off the change's
layout in the working build of commit ``6987561``, with the same figures, and
failed only ``record``, for want of a recorded row.

Verdicts
--------

Step 1, the change's sign-off run (``signoff/yecla_lce_eco.toml``), the
last line of each check::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  grid         7 of 7 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  corners      11 of 11 items passed, 254 s
    PASS  frozen       17 of 17 items passed, 266 s
    PASS  crossings    4 of 4 items passed, 287 s
    PASS  macros       7 of 7 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 413 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  bench        16 of 16 items passed, 506 s
    PASS  routing      5 of 5 items passed, 622 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  rtl          7 of 7 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1146 s
    PASS  exceptions   3 of 3 items passed, 1154 s
    PASS  clocks       16 of 16 items passed, 1155 s
    PASS  sdc          21 of 21 items passed, 1155 s
    PASS  constrained  19 of 19 items passed, 1155 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1478 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS yecla_lce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Step 1, release 1.1's sign-off run beside it (``signoff/yecla_lce.toml``),
whose 27 other checks passed as in signoff-7::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found every figure equal to signoff-7's rows of
``runs/signoff.csv``, so the rebuild of release 1.1 in this commit gives 1.1's
layout (its DEF matched the committed digest too). The change's run, with
``--record``, wrote its own 17 rows under ``yecla_lce_eco`` and so had no
record to judge (``N/A record``).

Step 3::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  crossings    4 of 4 items passed, 224 s
    PASS  macros       7 of 7 items passed, 225 s
    PASS  bench        16 of 16 items passed, 232 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  frozen       17 of 17 items passed, 241 s
    PASS  slack        36 of 36 items passed, 242 s
    PASS  corners      11 of 11 items passed, 250 s
    PASS  design       14 of 14 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  routing      5 of 5 items passed, 497 s
    PASS  clocks       16 of 16 items passed, 640 s
    PASS  exceptions   3 of 3 items passed, 640 s
    PASS  constrained  19 of 19 items passed, 641 s
    PASS  sdc          21 of 21 items passed, 641 s
    PASS  power        4 of 4 items passed, 996 s
    PASS  rtl          7 of 7 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  gatesim      24 of 24 items passed, 1243 s
    PASS  mutants      2 of 2 items passed, 1346 s
            note: survivor 12 (all): build/yecla_lce_eco/src/rtl/lce_line_store.sv:55: u_search.vec_we stuck at 0 in '~vec_we', in the logic of u_line.vec_read
            note: survivor 90 (control): build/yecla_lce_eco/src/rtl/lce_lane.sv:220: g_lane[4].u_lane.half_valid stuck at 1
            note: survivor 95 (control): build/yecla_lce_eco/src/rtl/lce_search.sv:1201: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_search.ctx_bidir_done
            note: survivor 98 (control): build/yecla_lce_eco/src/rtl/lce_window.sv:183: '~write_slot[0]' stuck at 1, in the logic of u_win_bwd.pin_even_ce
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` was empty, so nothing was open. At a release only the
design's own bench counts, and the mutant check caught 29 of 30 over all
modules and 17 of 20 in control logic (bars 26 and 14), as in release 1.1.
Mutants 90 and 98 are caught by the enable rules bench in the normal runs
(step 1 caught them). The survivors 12 and 95 sit in ``lce_line_store`` and
``lce_search``, which the patch does not touch, and ``make prove-mutants``
proves that neither changes an output; it passed again in step 1. ``record`` found every figure
of the run within its tolerance of the rows that step 1 wrote. The frozen
check, against 1.1's routed DEF, passed again.

The manifest of step 2 for release 1.2::

    Hand-off of yecla_lce, release 1.2: the change frame_report on release 1.1's routed layout

    checkout  7163206 (71632067dd09aed168a3a623991dc890b15c76d6), clean but for runs/signoff.csv,
              which the recorded sign-off run rewrote after the layout was built; no stage reads it
    stages    every stage's recorded inputs are unchanged, so the layout is this checkout's

    file                 corner/mode  sha256        stage
    yecla_lce.gds        -            b1adfa032487  final: 6_final.gds, streamed from 6_final.def
    yecla_lce.lef        -            837bbf4651ab  release 1.1's hand-off, equal in pins, shapes and
                                                    obstructions to this layout's (scripts/lef_same.py)
    yecla_lce.v          -            b43990db5225  final: 6_final.v, without fill, decap and taps
    yecla_lce_ss.lib     SS           56bc1fc3b6df  views: ss alone loaded, functional SDC without set_driving_cell
    yecla_lce_ff.lib     FF           1c74fe252437  views: ff alone loaded, functional SDC without set_driving_cell
    yecla_lce_ss.spef    SS           2dbe9b9bc212  views: extracted from 6_final.odb
    yecla_lce_ff.spef    FF           fd686f2fb6a0  views: extracted from 6_final.odb
    yecla_lce_func.sdc   func         37b040526c8f  handoff: written from 6_final.odb, budgets resolved at SS
    yecla_lce_shift.sdc  shift        c4fbd8e3e409  handoff: written from 6_final.odb, budgets resolved at SS
    vt_breakdown.txt     -            2fef3b0627a3  final: scripts/vt_breakdown.py on 6_final.def

Release 1.1's manifest in the same step gave the digests of signoff-7's
views for its abstract, netlist, Liberty, SPEF and SDCs. Only its GDS
differs, by the writer's time stamp. The two SDCs are the same in both
releases.

What the patch changed
----------------------

The register comparison of ``scripts/eco_cone.py`` simulated 1.1's final
netlist and the patched RTL's synthesis from the same register and port
values (8,192 random patterns, ``scan_en`` at 0) and found exactly the six
event request flops changed, ``u_regs.core_event_req[0..2]`` and
``u_regs.core_event_more[0..2]``. 1.1's layout already computes the new clear
term, eight core edges with both domains in reset, as the net ``_031483_``
(and its complement ``_031482_``) for ``core_abort_req``. Four of the six
flops take their old clear from a gate input on ``net4164``, the buffered
core reset, and those four inputs moved to ``_031482_``. The other two take
it from ``net4161``, which has M5 wire and a V4 via, so their new fan-in went
onto spares in cluster 1 instead.

=================== =========== ======= ================================= ==========================
spare               cell        cluster inputs                            drives
=================== =========== ======= ================================= ==========================
``spare_1_nor2_0``  NOR2x1 RVT  1       ``_031483_``, ``_048546_``        ``core_event_more[0]``/D
``spare_1_ao21_0``  AO21x1 RVT  1       ``_013178_``, ``_013203_``,       ``spare_1_nor2_2``/A
                                        ``_031483_``
``spare_1_nor2_2``  NOR2x1 RVT  1       ``eco_frame_report_1``,           ``hold8846``/A, the hold
                                        ``_032815_``                      buffers ahead of
                                                                          ``core_event_more[2]``/D
=================== =========== ======= ================================= ==========================

The gates that drove the two D inputs before (outputs ``_050221_`` and
``_054080_``) stay in place with no load. The 13 patch nets are the three
new ones (``eco_frame_report_0`` to ``_2``), the seven that gained pins, the
tie net ``spare_1_tie``, which lost seven, and the three that lost pins
(``net4164`` and the two unloaded outputs). They were routed in 5.4 s in a
session of their own, with the other 76,230 nets held as special wiring, and
took 5.1 um of M2, 33.9 um of M3, 77.9 um of M4, and 70, 68 and 74 cuts on
V1, V2 and V3, with no router violation. ``doc/eco_patch.png`` shows them.

The XOR of the two GDS files (``make eco-masks``) found these layers
different, and no other::

    M2 drawing                     0.4340       245
    V1 drawing                     0.0181        56
    V2 drawing                     0.0308        95
    M3 drawing                     0.7442       259
    V3 drawing                     0.0320        74
    M4 drawing                     1.8912       114
    layers that differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
    PASS  only M1, M2, M3, M4, V1, V2, V3 may differ, and no other layer does

The change therefore needs new masks for M2, M3, M4, V1, V2 and V3. M1 is
unchanged, since the patch nets touch M1 only in the vias' landing on the
cells' own pins, which 1.1's layout already drew.

The frozen check of the change's sign-off, against 1.1's routed DEF as make
rebuilt it::

    PASS  frozen       17 of 17 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/M5 to layer/V8: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

Before and after
----------------

Figures of the sign-off runs unless marked. "Own" is the project's own
script in the same ``make signoff``.

=================================== ============================ ============================
figure                              signoff-7 (release 1.1)      signoff-8 (release 1.2)
=================================== ============================ ============================
standard cells, placed              68,633                       68,633
standard cells without spares       67,633                       67,633
spare cells                         1,000, none used             1,000, 3 used, 947 free
synthesized cells                   58,142                       56,791 (the patched RTL's
                                                                 synthesis, files.synth)
placed cell area                    11,212 um2                   11,212 um2
utilization, placed (sign-off)      62.1%                        62.1%
routed wire length                  422,070 um                   422,127 um
nets rerouted against 1.1           -                            13
setup, func SS / TT / FF            +34.7 / +180.3 / +229.6 ps   +34.7 / +180.4 / +230.4 ps
setup, shift SS / TT / FF           +4664.3 / +4759.7 / +4813.4  +4664.3 / +4759.7 / +4813.4
hold, func SS / TT / FF             +24.7 / +16.3 / +10.5 ps     +24.7 / +16.3 / +10.5 ps
hold, shift SS / TT / FF            +24.7 / +16.3 / +10.5 ps     +24.7 / +16.3 / +10.5 ps
clk_core insertion, skew (own, SS)  220.5 to 246.1, 25.7 ps      220.5 to 246.1, 25.7 ps
clk_cfg insertion, skew (own, SS)   224.1 to 244.5, 20.5 ps      224.1 to 244.5, 20.5 ps
balance of the two trees (own)      6.1 ps                       6.1 ps
IR drop, VDD / VSS                  1.00% / 0.99%                1.00% / 0.99%
power, sustained workload, TT       73.9 mW                      73.9 mW
Vt, SLVT / LVT / RVT (own)          11.8% / 28.8% / 59.4%        11.8% / 28.8% / 59.4%
DRC                                 pass, 0 (34,098 stock)       pass, 0 (34,098 stock)
LVS                                 pass                         pass
router violations                   0                            0
LEF abstract                        -                            1.1's, same pins, shapes and
                                                                 obstructions (own)
=================================== ============================ ============================

The routed wire length grew by 57 um: the 13 patch nets now have 117 um,
and the ten of them that 1.1 had already routed had about 60 um. Setup at FF grew by
0.8 ps and at TT by 0.1 ps. No other slack moved.

Paths through the changed logic
-------------------------------

The paths into the six changed flops, from ``make eco-paths`` (the flow's
timing on the change's own extracted views, one corner a session; the
sign-off's worst paths lie elsewhere)::

    SS, setup                                          required  arrival   slack
    u_regs.core_event_more[2]$_SDFF_PP0_/D             1043.87   764.70   279.17
    u_regs.core_event_req[1]$_SDFF_PP0_/D              1005.56   595.05   410.51
    u_regs.core_event_more[0]$_SDFF_PP0_/D             1037.17   625.39   411.79
    u_regs.core_event_more[1]$_SDFF_PP0_/D             1043.92   628.86   415.06
    u_regs.core_event_req[2]$_SDFF_PP0_/D              1043.93   600.50   443.43
    u_regs.core_event_req[0]$_SDFF_PP0_/D              1042.69   571.55   471.13

    FF, hold
    u_regs.core_event_req[2]$_SDFF_PP0_/D               194.91   225.41    30.50
    u_regs.core_event_req[0]$_SDFF_PP0_/D               194.95   228.57    33.62
    u_regs.core_event_req[1]$_SDFF_PP0_/D               193.83   231.40    37.57
    u_regs.core_event_more[1]$_SDFF_PP0_/D              194.91   232.74    37.83
    u_regs.core_event_more[0]$_SDFF_PP0_/D              191.16   240.12    48.95
    u_regs.core_event_more[2]$_SDFF_PP0_/D              194.89   246.21    51.32

The worst setup path into them starts at ``u_regs.core_both_reset[2]`` and
runs through 1.1's OR tree of the power-on term and the spare AO21 and NOR2
to ``core_event_more[2]``. The worst hold path starts at
``u_regs.cfg_event_ack[2]`` on clk_cfg. Both have far more slack than the
block's worst paths, which are those of release 1.1 (the SATD lanes at SS
setup, ``u_regs`` write address at FF hold). The OR gate of the power-on term
now drives five pins instead of one, 15 to 20 um away.

Frame report test
-----------------

The patched bench's ``axil`` run puts the core reset on each clk_core edge
from four before to four after a summary beat at both clk_cfg phases, with
``tready`` high from the beat on or high at the beat alone (36 trials), on
each edge from one to four after a framing error (8 trials), and into a
register reset (2 trials). On release 1.1's RTL it fails with 10 missed
reports (``make eco-test-before``)::

    core flops clear at S+1, summary edge S between clk_cfg edges, m_axis_tready high from S on:
        frame reported by neither FRAME_DONE nor ABORTED (IRQ_STATUS 00000000)
    core flops clear at T+2 after a framing error, beat edge T between clk_cfg edges:
        framing error raised before the core's flops cleared not reported (IRQ_STATUS 00000008)
    summary beat left in a register reset, then a core reset of 3 edges:
        frame reported by neither FRAME_DONE nor ABORTED (IRQ_STATUS 00000000)
    BENCH FAIL (10 errors, 0 output mismatches)

It passes on the patched RTL (``make eco-test``), on the change's final
netlist in the project's gate simulation (``make eco-test-netlist``), and in
the sign-off's bench and gatesim checks, which run it with the other eleven
runs::

    frame reports: 36 core resets around a summary beat, 8 around a framing error, 2 in a register reset
    PASS  every frame reported once around a core reset, on build/yecla_lce_eco/6_final.v

With ``frame_done`` stripped of its core reset, as a one-off trial, it failed
at S+0 with "reported twice, by FRAME_DONE and ABORTED", the case of DR-29.

Own checks
----------

Every own check of step 1 passed on both releases, and each bad input failed
as it must. Those of the change::

    PASS  every frame reported once around a core reset, on the patched RTL
    PASS  every frame reported once around a core reset, on build/yecla_lce_eco/6_final.v
    PASS  every register has the same next state and every output the same value
    PASS  abstracts equal: 266 pins and the obstructions, 61192 shapes; pin blocks in another order
    PASS  corridor wiring: no wire of the block in the 3 openings of the routed DEF
    PASS  only M1, M2, M3, M4, V1, V2, V3 may differ, and no other layer does
    clk_core    13419     3848     50      220.5      246.1       25.7      229.2
    clk_cfg       134       34      0      224.1      244.5       20.5      235.2
    balance of clk_core and clk_cfg: 6.1 ps (limit 20 ps)
    PASS  clock gating of build/yecla_lce_eco/6_final.v: 9671 of 13496 flops gated (71.7%),
          3 listed banks, 50 spare flops apart
    PASS  obstructions: M1, M2, M3, M4, M5, M6, M7 cover the block outside the keep-out,
          the corridor and the strap pins
    PASS  trace chain 0: 1687 flops (1687 clk_core), lockup latches 0, inversions 1759, scan_out inverted
    PASS  shift chain 0: 64 bits back after 1687 cycles, inverted
    PASS  xprop on build/yecla_lce_eco/6_final.v
    eco_final: 3 spare cells used, 947 free, none moved or resized

The equivalence proved the changed RTL equal to its synthesis and that
synthesis equal to the patched layout netlist (the verdicts are kept with the
tools' notes in ``tools/``). The scan check passed the same way on chains 1
to 7. The bad inputs::

    PASS  release 1.1's RTL fails the frame report run with 10 missed reports
    PASS  the ECO stops on a changed start layout
    PASS  the patch check rejects 1.1's netlist
    PASS  equivalence rejects build/yecla_lce/6_final.v
    PASS  the ECO's spare check passes the patch and rejects each change
    PASS  the splice rejects a patch net left out of the list (and ten other cases)
    PASS  the abstract comparison rejects a moved pin shape
    PASS  the mask comparison rejects the change where M2 alone may differ

The equivalence's bad input gives an undecided verdict rather than "not
equivalent", and the target counts any verdict but EQUIVALENT as a
rejection. ``make eco-picture-bad``, added after the release commit with the
picture, stops on a patch net that the DEF lacks.

Not checked
-----------

* The project's equivalence tool proved the patched netlist against the
  changed RTL only through the changed RTL's synthesis (two proofs, each
  EQUIVALENT). Directly against the RTL it stayed undecided for 15 minutes
  with either release's synthesis as hints. The sign-off's equiv check
  proved the final netlist against that synthesis, and its rtl check compared
  the final netlist with the changed RTL, 459 of 41,887 points by random
  runs.
* The mapping script's fallback, which decomposes new logic gate by gate onto
  spares, was not needed here and gave 20 cells for this change in a trial
  without pin moves, far from minimal.
* No mutant of the drawn set fell on the event requests. Five mutants of them
  written by hand were tried once: the short power-on clear failed the bench,
  and dropping the second request (``core_event_more``) did not, since a
  second event of one kind within one clk_cfg answer is hidden by the sticky
  ``IRQ_STATUS`` bit.
* The SRAMs' paths, power and IR share are estimates, as in release 1.1, and
  DRC ran on 54 of the die's 270 windows, the command's draw.
* The sensor supply figures were not taken again for release 1.2, since its
  grid and the straps are those of release 1.1 (frozen check, M5 to M9).
