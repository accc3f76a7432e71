release-1.1: the sensor corridor, pin groups and spare cells, signed off
========================================================================

Release 1.1 is commit ``50ee459``. It changes the layout alone: the RTL,
the constraints, the outline, the macro placement and the grid's pitch are
those of release 1.0. In one clean clone of it, with a build folder that
started empty, three steps ran one after the other:

1. ``make signoff SIGNOFF_RECORD=--record``, run signoff-7: synthesis to
   GDS, the hand-off folder, every own check, the whole sign-off run, which
   gave SIGNOFF PASS with 28 checks and wrote ``runs/signoff.csv``, and the
   sensor's supply figures from its IR output. It took 2,399 s.
2. ``make handoff``, which found every view up to date and wrote the
   manifest again.
3. ``signoff run signoff/yecla_lce.toml --release -j 8 --out
   build/signoff-release``, run release-1.1, which took 1,319 s.

CI (``.ci/run`` with an empty ``HOME``) passed in another clean clone of the
same commit in 1,145 s.

Verdicts
--------

Step 1, the last lines of each check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  macros       7 of 7 items passed, 194 s
    PASS  crossings    4 of 4 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 360 s
    PASS  bench        16 of 16 items passed, 460 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  electrical   13 of 13 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 503 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  corners      11 of 11 items passed, 507 s
    PASS  routing      5 of 5 items passed, 819 s
    PASS  power        4 of 4 items passed, 971 s
    PASS  exceptions   3 of 3 items passed, 989 s
    PASS  clocks       16 of 16 items passed, 989 s
    PASS  constrained  19 of 19 items passed, 989 s
    PASS  sdc          21 of 21 items passed, 989 s
    PASS  gatesim      24 of 24 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  rtl          7 of 7 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS yecla_lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Step 3::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  macros       7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  crossings    4 of 4 items passed, 270 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  corners      11 of 11 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  bench        16 of 16 items passed, 570 s
    PASS  exceptions   3 of 3 items passed, 722 s
    PASS  clocks       16 of 16 items passed, 722 s
    PASS  constrained  19 of 19 items passed, 723 s
    PASS  sdc          21 of 21 items passed, 723 s
    PASS  routing      5 of 5 items passed, 794 s
    PASS  power        4 of 4 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  gatesim      24 of 24 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1184 s
    PASS  rtl          7 of 7 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1306 s
            note: survivor 12 (all): rtl/lce_line_store.sv:55: u_search.vec_we stuck at 0 in '~vec_we', in the logic of u_line.vec_read
            note: survivor 90 (control): rtl/lce_lane.sv:220: g_lane[4].u_lane.half_valid stuck at 1
            note: survivor 95 (control): rtl/lce_search.sv:1201: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_search.ctx_bidir_done
            note: survivor 98 (control): rtl/lce_window.sv:183: '~write_slot[0]' stuck at 1, in the logic of u_win_bwd.pin_even_ce
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, so nothing was open. At a release only the
design's own bench counts, so the mutant check caught 29 of 30 over all
modules and 17 of 20 in control logic (bars 26 and 14), as in release 1.0.
Mutants 90 and 98 are caught by the enable rules bench in the normal runs,
and 12 and 95 are proved by ``make prove-mutants`` to change no output, which
passed again in step 1. ``record`` found every figure of the run equal to
``runs/signoff.csv``, which step 1 had renewed, within its tolerance.

The manifest of step 2 names the checkout ``50ee459`` as clean but for
``runs/signoff.csv``, which step 1's record had rewritten after the layout
was built and which no stage reads.

What changed
------------

*Sensor corridor.* The grid step cuts an M5 strip (x = 106.092 to 107.052 um)
and an M7 strip (105.936 to 107.216 um) from the die's south edge up across
the keep-out, each 20 pitches wide with 17 usable tracks, and an M6 landing
between two M6 straps inside the keep-out (y = 57.201 to 61.929 um). The
abstract leaves them open and gives the M5 and M6 strap segments inside the
keep-out as VDD and VSS pin shapes (specification, "Sensor corridor").

*Pin groups.* The placement script places every pin by query, one group for
each interface in bit order, and the scan pins as one group on the west edge
above the line SRAMs with ``scan_in[k]`` beside ``scan_out[k]``. 262 of the
264 signal pins moved (``doc/pin_moves.rst``, generated from the abstracts of
signoff-6 and signoff-7).

*Spare cells.* 1,000 RVT spare cells in 50 clusters of 20 on a 20 um grid,
placed after global placement, inputs tied to the cluster's TIELO, gates
dont_touch, and 50 spare flops on the ungated part of the clk_core tree
(specification, "Spare cells").

*Setup margin.* The repairs now aim at 20 ps of setup slack instead of 0.
With the corridor alone and the old margin, the sign-off's slack check read
+19.3 ps at SS (run corridor-1 below), within a picosecond of the release
bar of 10 ps below 1.0, so the margin went up before the other changes.

*Manifest.* ``make handoff`` now names the one file that differs from the
commit and why, instead of calling the checkout modified.

Before and after
----------------

Figures of the sign-off runs unless marked. "Own" is the project's own
script in the same ``make signoff``, and the global route figures are from
the route stage's log (for 1.0, the route stage of this commit rerun on
signoff-6's clock tree database, since 1.0's did not log them).

=================================== ============================ ============================
figure                              signoff-6 (release 1.0)      signoff-7 (release 1.1)
=================================== ============================ ============================
standard cells, placed              67,431                       68,633
standard cells without spares       67,431                       67,633
spare cells                         0                            1,000 (1.46%), 90.4 um2
synthesized cells                   58,142                       58,142
placed cell area                    11,089 um2                   11,212 um2
utilization, synthesized netlist    53.6%                        53.6%
utilization, placed (sign-off)      61.6%                        62.1%
utilization, placed (own)           62.1%                        62.6%, 62.2% without spares
global route overflow               0                            0
global route wire length            420,391 um                   420,937 um
routed wire length                  420,320 um                   422,070 um
setup, func SS / TT / FF            +28.9 / +183.4 / +233.9 ps   +34.7 / +180.3 / +229.6 ps
setup, shift SS / TT / FF           +4649.9 / +4743.7 / +4797.7  +4664.3 / +4759.7 / +4813.4
hold, func SS / TT / FF             +26.8 / +16.7 / +10.8 ps     +24.7 / +16.3 / +10.5 ps
hold, shift SS / TT / FF            +26.8 / +16.7 / +10.8 ps     +24.7 / +16.3 / +10.5 ps
clk_core insertion, skew (own, SS)  215.3 to 239.6, 24.3 ps      220.5 to 246.1, 25.7 ps
clk_cfg insertion, skew (own, SS)   210.9 to 232.8, 21.8 ps      224.1 to 244.5, 20.5 ps
balance of the two trees (own)      0.3 ps                       6.1 ps
port registers to mean arrival      6.2 ps                       7.3 ps
IR drop, VDD / VSS                  1.09% / 1.02%                1.00% / 0.99%
IR drop at the keep-out's straps    2.09 / 1.69 mV               2.07 / 1.68 mV
power, sustained workload, TT       73.7 mW                      73.9 mW
Vt, SLVT / LVT / RVT (own)          11.9% / 27.3% / 60.9%        11.8% / 28.8% / 59.4%
DRC                                 pass, 0 (33,473 stock)       pass, 0 (34,098 stock)
LVS                                 pass                         pass
router violations                   0                            0
=================================== ============================ ============================

The keep-out figures for 1.0 come from ``make sensor-supply`` on signoff-6's
sign-off output with the resistance probed on the corridor's layout, whose
straps in the keep-out are those of 1.0. Setup gained 5.8 ps from the new
margin, and hold at FF lost 0.3 ps, staying 4.5 ps above the release's
+6 ps. The clocks' balance grew from 0.3 to 6.1 ps, within its 20 ps limit,
and the trees are 6 to 12 ps longer with 50 more sinks on clk_core.

Corridor at global route
------------------------

The corridor's own cost was judged at global route before the other
changes. Run corridor-1 took commit ``d8c5c83`` (the corridor alone, repairs
still aiming at 0 ps) to GDS, and its route stage logged the global route's
wire length and the five worst paths through cells within 10 um of the
keep-out or of the strip below it. The same route stage ran on signoff-6's
clock tree database for comparison.

============================== =============== ===============
figure at global route         release 1.0     corridor-1
============================== =============== ===============
congested gcells               0               0
wire length                    420,391 um      420,702 um
wire length on M5 / M7         56,425 / 43,023 56,376 / 43,291
setup after repair, SS         +10.2 ps        +9.8 ps
worst path near the keep-out   +13.1 ps        +11.6 ps
============================== =============== ===============

The corridor cost 0.07% of wire length and about 1.5 ps on the worst path
near the keep-out, which runs inside lane 3 (SATD accumulator to half sum)
in corridor-1 and from the forward interpolator into lane 3 in 1.0. The
sign-off's slack check on corridor-1 read +19.3 ps at SS, against signoff-6's
+28.9, mostly from a different placement of the lanes' adders rather than
from paths near the corridor, and the margin change above followed. In the
release layout the five worst paths near the keep-out at global route are
+26.1 to +35.3 ps, lane 3's adders, the intra unit and the backward
interpolator.

Worst paths
-----------

Setup, func at SS, all inside an SATD lane::

    +34.7 ps  g_lane[4]  acc[0][2][3][6] -> half_sum[0][13]
    +35.3 ps  g_lane[0]  acc[1][0][0][12] -> half_sum[1][10]
    +35.7 ps  g_lane[5]  acc[1][3][2][12] -> half_sum[1][14]
    +37.0 ps  g_lane[0]  acc[0][1][1][8] -> half_sum[0][13]
    +38.1 ps  g_lane[2]  acc[0][1][2][12] -> half_sum[0][9]

Hold at FF, func::

    +10.5 ps  u_regs        cfg_read_addr[1] -> cfg_write_addr[11]
    +10.6 ps  g_lane[6]     acc[0][1][2][0] -> acc[0][3][1][3]
    +10.7 ps  port          s_axil_awaddr[4] -> u_regs.cfg_write_addr[4]
    +10.9 ps  g_lane[2]     acc[1][1][0][12] -> acc[1][1][0][10]
    +10.9 ps  u_interp_bwd  row_cur[32] -> row_prev[40]

Hold at FF, shift::

    +10.5 ps  u_regs        cfg_read_addr[1] -> cfg_write_addr[11]
    +10.6 ps  g_lane[6]     acc[0][1][2][0] -> acc[0][3][1][3]
    +10.9 ps  g_lane[2]     acc[1][1][0][12] -> acc[1][1][0][10]
    +10.9 ps  u_interp_bwd  row_cur[32] -> row_prev[40]
    +10.9 ps  u_interp_fwd  row_prev[114] -> row_prev[98]

Own checks
----------

Every own check of step 1 passed and each bad input failed as it must. The
new ones::

    PASS  corridor M5: x 106.092 to 107.052, y 0.00 to 66.69 um; 0.960 um wide (wanted 0.960),
          centre -0.024 um off the keep-out's; 17 usable tracks at 0.072 um from each side (wanted 16)
    PASS  corridor M7: x 105.936 to 107.216, y 0.00 to 66.69 um; 1.280 um wide (wanted 1.280),
          centre -0.020 um off the keep-out's; 17 usable tracks at 0.072 um from each side (wanted 16)
    PASS  corridor landing M6: x 105.936 to 107.216, y 57.201 to 61.929 um; spans the strips;
          strap below and above inside the keep-out; 0 straps inside
    PASS  corridor wiring: no wire of the block in the 3 openings of the routed DEF
    PASS  pin group config: 107 pins on the south edge, 47.58 to 57.76 um, contiguous and in order
    PASS  pin group scan: 18 pins on the west edge, 80.75 to 82.38 um, contiguous and in order
    PASS  strap pins in the keep-out: 10 strap segments on M5, M6 are pin shapes, none under an obstruction
    PASS  corridor open: strip M5 106.092 0 107.052 66.69; strip M7 105.936 0 107.216 66.69;
          landing M6 105.936 57.201 107.216 61.929
    PASS  trace: 50 spare flops on clk_core left out of the chains (DFFHQNx1_ASAP7_75t_R)
    PASS  clock gating of build/yecla_lce/6_final.v: 9671 of 13496 flops gated (71.7%), 3 listed banks,
          50 spare flops apart
    clk_core    13419     3848     50      220.5      246.1       25.7      229.2
    PASS  the floorplan check rejects a block wire in the corridor
    PASS  the views check rejects the abstract without the strap pins
    PASS  the views check rejects an obstruction in the M7 strip
    PASS  the scan check rejects a spare flop in a chain
    PASS  the tree report rejects a spare flop behind a clock gate
    PASS  the sensor may draw 1.53 mA (static) over the keep-out's straps, set by VDD
    PASS  the sensor supply figures reject a cut-off voltage file

The placed-DEF bad inputs of the floorplan check (the corridor moved onto a
strap, pins out of their groups) run in CI's ``make test``, which passed.

Not checked
-----------

* The SRAMs have typical-only timing and no layout. Their paths, power and
  IR share are estimates, and DRC and LVS take them as black boxes.
* The DRC deck ran on 54 of the die's 270 windows, as the sign-off command
  draws them, and 34,098 markers in 14 rules that stock blocks break too
  were not judged.
* No metal-only change was tried on the spares. The steps in the
  integration notes are a plan, not a tested flow.
* The corridor's 16 signals are an assumption for the chip team to confirm.
  No chip route through it was tried.
* The sensor's allowed current is static, from a model of the grid from M5
  up and a probe of the router's grid analysis. Dynamic drop and the
  sensor's own wiring are left to the chip.
* The timing views leave out the paths between the two clocks inside the
  block and the scan shift mode. They were timed in a wrapper against the
  sign-off's slack check on this layout after the release run (record
  *views-3* in ``views.rst``).
* The block was not timed inside a chip.
