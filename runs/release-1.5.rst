release-1.5: a frame starts at the port, signed off at 1.188 GHz
================================================================

Release 1.5 is release 1.4's gated RTL with the frame start patch
(``eco/frame_start``) and release 1.2's bench, laid out again with 1.4's
flow as a full mask set that drops in where 1.2 and 1.4 sit, and timed with
an SDC pair of its own (``constraints/yecla_lce_lp_*.sdc``) that derates the
SRAMs' setup and hold checks by 10%. The patch takes a frame's settings at
the edge that takes its first beat at the port, counts BUSY_CYCLES from that
edge, and stops the input side from holding a frame open once the parser has
handed it on. It adds 63 flops and two clock gates. Every goal of 1.4's
configuration holds.

Why the RTL changed
-------------------

Three faults shared one cause. The engine started a frame at ``frame_start``,
the cycle in which the parser took the ``tuser`` beat out of its skid buffer,
which waits for the previous row's last block and for CTRL.ENABLE. The
search latched FRAME_SIZE, LAMBDA and INTRA_EN, and the output stream queued
SCENE_THRESH, at that pulse, so a write handshaken after B's first beat and
before A's summary reached B. The new bench (``make frame-start-tests``) saw
B take lambda 35 instead of 18 (7 of 7 result beats wrong), INTRA_EN and
SCENE_THRESH likewise, a 2x1 frame parsed as 3x1 that never finished when
FRAME_SIZE was written, B stop when ENABLE was cleared, and B take the new
settings after a register reset. BUSY_CYCLES started a cycle late for a
frame whose first beat found the parser draining the previous record (2,353
against the ports' 2,354), and the input side's ``frame_open`` included the
parser's tail of a finished frame, so a core reset there gave IRQ_STATUS 0xB
instead of 0x3. Each of the three runs fails on 1.4's RTL and passes on
1.5's (``make frame-start-tests-before``).

The SDC's derate on the SRAM had been a ``-cell_delay`` derate, which scales
the clock-to-``rd_out`` arc and leaves the setup and hold checks at
``addr_in``, ``ce_in``, ``we_in`` and ``wd_in`` at the typical view's bare
values. A one-flop trial in the timer read a 50 ps hold time with the old
lines and 55 ps with ``-cell_check 1.10``, early and late. Release 1.1's and
1.2's pair stays as they were signed off, so 1.5 has a pair of its own.

Runs
----

1. lp15-1: ``make lp-final`` in a clean clone of ``343ef70`` on 8 threads
   (synthesis 57,082 cells; the flow's own figures at the end of its ECO
   stage: setup +10.2 ps, hold +9.0 ps), then ``signoff run
   signoff/yecla_lce_lp.toml --record -j 6``: SIGNOFF FAIL, 27 passed,
   failed: electrical. 20 SE pins of ``u_win_bwd``'s pin registers and the
   buffer between them read up to 394 ps of slew at SS against 320 ps, in
   func and shift alike. Every other check passed (setup +15.8 ps, hold
   +8.4 ps, standard cells 31.856 mW).
2. signoff-15: the same clone pulled to ``5ec1e5d`` (the route stage's fix
   below), ``make lp-final`` again from the routing stage, then ``signoff
   run signoff/yecla_lce_lp.toml --record -j 7``, 2,435 s: SIGNOFF PASS,
   28 checks, and it wrote 1.5's 18 rows of ``runs/signoff.csv``
   (``221b3cb``).
3. release-1.5: the same clone pulled to ``221b3cb`` (no stage input
   changed): ``signoff run signoff/yecla_lce_lp.toml --release -j 7 --out
   build/signoff-release-lp``. 2,520 s with
   the machine shared: SIGNOFF PASS, 29 checks, the record among them (20 of
   20 equal to signoff-15), nothing open.
4. ci-2.1: CI (``.ci/run`` with an empty ``HOME``) in a clean clone of
   ``04257cb`` passed in 1,422 s, the frame start tests and their runs on
   1.4's RTL among its steps.
5. Release 1.4's layout rebuilt by ``make lp-final`` in a clean clone of
   ``e5a118c``, and timed with its own SDC pair and with 1.5's by ``make
   layout-groups`` on the flow's extraction (``LAYOUT_DB`` that database,
   ``FAST_SDC_FUNC`` and ``FAST_SDC_SHIFT`` each pair). The
   timing session wrote its tables; the summary step then stopped, since
   it reads only the 2.x SDC's ``core_period`` line. The worst hold at FF
   with 1.5's SDC is +8.46 ps, on ``u_search.vec_ce`` into
   ``u_line.u_vec.u_mem/ce_in``, where 1.4's own SDC gives +13.46 ps (its
   worst there is a lane's scan hop at +8.94 ps). Release 1.4 thus keeps
   the hold goal with the check derate, on the flow's extraction.

The scan enable tree
--------------------

lp15-1's slew failure sat on one net of the scan enable tree: a BUFx2
(``rebuffer570``) driving 20 SE pins over 90 um. Placement's repair had
built it as a BUFx3, and the route stage shrank it. Both SDC modes hold
``scan_en`` constant, so the flow's timer carried no slew down the tree: it
read 172 ps at the worst pin, and 405 ps once the constant was lifted, much
as the sign-off's 394 ps. Neither repair nor power recovery could see the
weak driver. The route stage of both grades now lifts the constant after
recovery, runs ``repair_design``, puts the constant back, prints the pins
still over the limit and stops if there are any (``5ec1e5d``). signoff-15's
layout reads 0 there, and the sign-off's electrical check passes.

Verdicts
--------

signoff-15, release 1.5 (``signoff/yecla_lce_lp.toml``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 108 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  macros       7 of 7 items passed, 232 s
    PASS  crossings    4 of 4 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 558 s
    PASS  electrical   13 of 13 items passed, 559 s
    PASS  slack        36 of 36 items passed, 575 s
    PASS  corners      11 of 11 items passed, 582 s
    PASS  lvs          7 of 7 items passed, 647 s
    PASS  bench        16 of 16 items passed, 678 s
    PASS  equiv        6 of 6 items passed, 939 s
    PASS  power        4 of 4 items passed, 1370 s
    PASS  routing      5 of 5 items passed, 1479 s
    PASS  clocks       16 of 16 items passed, 1601 s
    PASS  exceptions   3 of 3 items passed, 1601 s
    PASS  sdc          21 of 21 items passed, 1601 s
    PASS  constrained  19 of 19 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1655 s
    PASS  rtl          7 of 7 items passed, 2169 s
    PASS  gatesim      24 of 24 items passed, 2182 s
    PASS  drc          3 of 3 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57076 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10867 wire_length_um=3.981e+05 power_mw=69.856 period_ns=0.8417 setup_slack_ns=0.014923 hold_slack_ns=0.008294 timed_endpoints=55504 exceptions=17 excepted_endpoints=2543 max_delays_ns=12.525 cycles_per_block_at_8_lanes=198.94 cell_power_mw=31.852
    SIGNOFF PASS yecla_lce_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

release-1.5::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 115 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  design       14 of 14 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  grid         7 of 7 items passed, 533 s
    PASS  parasitics   3 of 3 items passed, 563 s
    PASS  electrical   13 of 13 items passed, 564 s
    PASS  slack        36 of 36 items passed, 593 s
    PASS  corners      11 of 11 items passed, 600 s
    PASS  crossings    4 of 4 items passed, 624 s
    PASS  lvs          7 of 7 items passed, 744 s
    PASS  equiv        6 of 6 items passed, 983 s
    PASS  macros       7 of 7 items passed, 1365 s
    PASS  bench        16 of 16 items passed, 1373 s
    PASS  exceptions   3 of 3 items passed, 1598 s
    PASS  clocks       16 of 16 items passed, 1600 s
    PASS  sdc          21 of 21 items passed, 1601 s
    PASS  constrained  19 of 19 items passed, 1601 s
    PASS  routing      5 of 5 items passed, 1694 s
    PASS  power        4 of 4 items passed, 1719 s
    PASS  rtl          7 of 7 items passed, 1955 s
    PASS  ir           2 of 2 items passed, 2197 s
    PASS  gatesim      24 of 24 items passed, 2197 s
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  mutants      2 of 2 items passed, 2520 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57076 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10867 wire_length_um=3.981e+05 power_mw=69.856 period_ns=0.8417 setup_slack_ns=0.014923 hold_slack_ns=0.008294 timed_endpoints=55504 exceptions=17 excepted_endpoints=2543 max_delays_ns=12.525 cycles_per_block_at_8_lanes=198.94 cell_power_mw=31.852
    SIGNOFF PASS yecla_lce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.4 (signoff-10) against release 1.5 (signoff-15), both at
841.7 ps:

================================= ============== ============== ===============
figure                            signoff-10     signoff-15     goal or limit
                                  (1.4)          (1.5)
================================= ============== ============== ===============
setup at SS, func                 +16.6 ps       +14.9 ps       +10 ps
hold at FF, func and shift        +8.7 ps        +8.3 ps        +6 ps
worst hold into an SRAM pin, FF   no margin      +11.4 ps       +6 ps
                                  timed          (10% derate)
standard cells, TT, workload      32.046 mW      31.852 mW      32.2575 mW
power_mw                          70.062 mW      69.856 mW      (reported)
synthesized cells                 57,203         57,076         100,000
cell area                         10,856 um2     10,867 um2     (reported)
routed wire                       390,515 um     398,101 um     (reported)
static IR drop, VDD and VSS       1.13%, 1.01%   1.00%, 0.89%   2%
clock skew (sign-off)             37.2 ps        38.7 ps        40 ps
mutants, all and control          27/30, 18/20   27/30, 19/20   26/30, 14/20
bench cycles a block, turnaround  227.36, 6      227.36, 6      256, 6
================================= ============== ============== ===============

The worst setup path is inside lane 5 (``half_sum`` to ``out_cost``, +14.9
ps), and the worst hold path a scan hop inside lane 1 (+8.3 ps). The worst
SRAM check is the hold of ``u_win_bwd.u_odd.u_mem/wd_in[38]`` at FF
(+11.4 ps with the check derate), and the worst setup into an SRAM pin keeps
+164.6 ps at SS. These come from the sign-off's own timing tables.

Proof of function
-----------------

The locked bench passes 16 of 16 on 1.5's RTL (sign-off bench check) and
gatesim 24 of 24 on its netlists. The lockstep of 1.2's and 1.5's RTL
(``make lockstep``) shows 0 differences in 12 runs, since no bench run writes
a setting inside the window that changed, resets in a finished frame's tail
or reads BUSY_CYCLES after a back-to-back tail. ``make frame-start-tests``
passes its three runs on 1.5's RTL, and ``make frame-start-tests-before``
sees each of them fail on 1.4's. The gate rules (``make lp-gate-rules``,
80 gates, 79 opened) and the mutant proofs of 1.4's survivors
(``make lp-prove-mutants``) pass on 1.5's copy. The sign-off's mutant draw
on 1.5's RTL keeps the same four survivors as 1.4's (numbered 1, 11, 13 and
95, the first of them 1.4's mutant 2). The sign-off's equivalence check
passed on the synthesized, placed and final netlists.

``make lp-checks`` in the clone of signoff-15: the fences, the project's
equivalence of the synthesized, placed and final netlists (all three
EQUIVALENT), the floorplan checks on the placed and routed layouts, the Vt
report (SLVT 8.1%, LVT 23.7%, RVT 68.2%), utilization, the clock gating
report (13,233 of 13,570 flops, 97.5%), the views check, scan shift through
8 chains of 1,695 to 1,696 flops and the four-state reset on the final
netlist passed. The clock report failed: clk_core's sinks arrive from
207.6 ps (spare flops) to 247.6 ps (12 flops behind the search's
turnaround and context gates), a skew of 40.0 ps, just over its limit of
40 ps; the sign-off's clocks check reads 38.7 ps and passes. The abstract
comparison with 1.1's needs 1.1's hand-off: it was built by ``make
handoff-1.1`` in a clean clone of ``1f48c5f``, whose 1.1 inputs are those of
main (``make check-inputs``), its LEF copied into this build folder, and
``make lp-abstract fast-abstract`` then gave "abstracts equal: 266 pins and
the obstructions, 363 shapes" for both releases, implant layers left out.

After the release runs, ``make lp-views-report lp-sensor-supply
lp-gate-duty`` on signoff-15's outputs: the views lie within 32 ps of the
sign-off's port timing at every compared port (the integration notes give
the ranges), the keep-out's straps drop 2.26 mV on VDD and 1.83 mV on VSS
with 7.80 ohm probed, so the sensor may draw 1.50 mA static, set by VDD, and
31 of 31 gates of 1.4 open within their estimates.

Not checked
-----------

* The second skid buffer entry's settings gate never opens in the three
  gate rules runs of CI (79 of 80 gates open), so the rules for that gate
  and for the ENABLE refresh are seen only in the frame start bench, which
  does not bind the rules checker.
* A ``tuser`` beat that arrives inside a frame, a framing error, counts as
  a frame start for BUSY and ``frame_open`` while it sits in the skid
  buffer.
* The SRAMs have typical-only timing and no layout, so their paths, power
  and IR share are estimates, and DRC and LVS take them as black boxes. The
  power is the sign-off's, without glitches. The timing views leave out the
  paths between the clocks and scan shift, as before.
* ``make signoff``, which would build and sign off 1.1, 1.2, 1.5 and 2.1
  one after another in about three hours, was not run.
