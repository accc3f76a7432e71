release-2.1: a frame starts at the port, signed off at 1.32 GHz
===============================================================

Release 2.1 is release 1.5's RTL (release 1.4's gated RTL with the frame
start patch, ``eco/frame_start``) and release 1.2's bench at the 1.32 GHz
grade's periods (757.5 and 1515 ps), laid out again with 2.0's flow as its
own mask set in 1.4's outline. Its SDC pair now derates the SRAMs' setup and
hold checks by 10% as well as their clock-to-output delay. Why the RTL and
the constraints changed is in ``release-1.5.rst``. Every limit of the
grade's configuration holds.

Runs
----

1. fast21-1: ``make fast-final`` in a clean clone of ``343ef70`` on 8
   threads stopped at the floorplan: synthesis at 757.5 ps built 59,207
   cells (2.0: 57,620), which fill 54.1% of the frozen core against the
   floorplan's 53 +- 1%. The clock is out of synthesis's reach at that
   period, and the netlist's size then follows small changes of the text
   (63 flops more here gave 1,587 cells more).
2. fast21-2: the same clone pulled to ``0141a65``, where 2.1's synthesis
   reads 1.5's functional SDC (841.7 ps), as run fast-3 laid out 1.4's
   netlist with 2.0's flow. Synthesis gave 1.5's netlist (57,082 cells), and
   ``make fast-final`` closed it (the flow's own figures after its ECO
   stage: setup +6.9 ps, hold +8.8 ps in both modes). ``signoff run
   signoff/yecla_lce_fast.toml --record -j 6`` passed the 26 checks that it
   reached, electrical and slack among them, and was stopped before the
   mutants, goals and verdict, because the route stage's fix for release
   1.5 (``5ec1e5d``) changed its inputs.
3. signoff-16: the clone at ``5ec1e5d``, ``make fast-final`` again from the
   routing stage (0 pins over the slew limit with ``scan_en`` free), then
   ``signoff run signoff/yecla_lce_fast.toml --record -j 7`` from a second
   clone of the same commit that shares the build folder, so that the two
   recorded runs of 1.5 and 2.1 wrote separate copies of
   ``runs/signoff.csv``: SIGNOFF PASS, 28 checks, and it wrote 2.1's 18
   rows (``221b3cb``).
4. release-2.1: the second clone pulled to ``221b3cb`` (no stage input
   changed): ``signoff run signoff/yecla_lce_fast.toml --release -j 7 --out
   build/signoff-release-fast``. 2,539 s, beside
   release-1.5: SIGNOFF PASS, 29 checks, the record among them (20 of 20
   equal to signoff-16), nothing open.
5. ci-2.1: CI in a clean clone of ``04257cb`` passed in 1,422 s
   (``release-1.5.rst``).
6. Release 2.0's layout rebuilt by ``make fast-final`` in a clean clone of
   ``1f48c5f`` and timed by ``make layout-groups`` on the flow's extraction,
   with 2.0's SDC (in that clone) and with 2.1's (``LAYOUT_DB`` that
   database, from main). The hold of ``u_search.vec_wdata[23]`` into
   ``u_line.u_vec.u_mem``, 2.0's worst hold path at sign-off (+7.2 ps), reads
   +10.3 ps with 2.0's SDC and +5.3 ps with 2.1's, 5.0 ps less, as 10% of
   the SRAM's 50 ps hold time predicts. At the sign-off's extraction that
   would leave about +2.2 ps, under the goal of +6 ps.

Verdicts
--------

signoff-16, release 2.1 (``signoff/yecla_lce_fast.toml``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 118 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  crossings    4 of 4 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  placement    4 of 4 items passed, 552 s
    PASS  bench        16 of 16 items passed, 580 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  grid         7 of 7 items passed, 604 s
    PASS  electrical   13 of 13 items passed, 745 s
    PASS  parasitics   3 of 3 items passed, 750 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  corners      11 of 11 items passed, 758 s
    PASS  macros       7 of 7 items passed, 1226 s
    PASS  routing      5 of 5 items passed, 1353 s
    PASS  power        4 of 4 items passed, 1463 s
    PASS  exceptions   3 of 3 items passed, 1595 s
    PASS  clocks       16 of 16 items passed, 1596 s
    PASS  constrained  19 of 19 items passed, 1596 s
    PASS  sdc          21 of 21 items passed, 1596 s
    PASS  ir           2 of 2 items passed, 1704 s
    PASS  gatesim      24 of 24 items passed, 2078 s
    PASS  rtl          7 of 7 items passed, 2172 s
    PASS  drc          3 of 3 items passed, 2226 s
    PASS  mutants      2 of 2 items passed, 2477 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57076 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10919 wire_length_um=3.8949e+05 power_mw=79.299 period_ns=0.7575 setup_slack_ns=0.004916 hold_slack_ns=0.008406 timed_endpoints=55504 exceptions=17 excepted_endpoints=2543 max_delays_ns=12.273 cycles_per_block_at_8_lanes=198.94 cell_power_mw=37.125
    SIGNOFF PASS yecla_lce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

release-2.1::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 106 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  electrical   13 of 13 items passed, 466 s
    PASS  parasitics   3 of 3 items passed, 469 s
    PASS  slack        36 of 36 items passed, 490 s
    PASS  corners      11 of 11 items passed, 492 s
    PASS  grid         7 of 7 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 565 s
    PASS  crossings    4 of 4 items passed, 674 s
    PASS  routing      5 of 5 items passed, 1409 s
    PASS  macros       7 of 7 items passed, 1425 s
    PASS  bench        16 of 16 items passed, 1503 s
    PASS  exceptions   3 of 3 items passed, 1609 s
    PASS  clocks       16 of 16 items passed, 1610 s
    PASS  constrained  19 of 19 items passed, 1611 s
    PASS  sdc          21 of 21 items passed, 1611 s
    PASS  power        4 of 4 items passed, 1922 s
    PASS  rtl          7 of 7 items passed, 2061 s
    PASS  ir           2 of 2 items passed, 2125 s
    PASS  gatesim      24 of 24 items passed, 2233 s
    PASS  drc          3 of 3 items passed, 2329 s
    PASS  mutants      2 of 2 items passed, 2539 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57076 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10919 wire_length_um=3.8949e+05 power_mw=79.299 period_ns=0.7575 setup_slack_ns=0.004916 hold_slack_ns=0.008406 timed_endpoints=55504 exceptions=17 excepted_endpoints=2543 max_delays_ns=12.273 cycles_per_block_at_8_lanes=198.94 cell_power_mw=37.125
    SIGNOFF PASS yecla_lce_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 2.0 (signoff-12) against release 2.1 (signoff-16), both at
757.5 ps:

================================= ============== ============== ===============
figure                            signoff-12     signoff-16     limit
                                  (2.0)          (2.1)
================================= ============== ============== ===============
setup at SS, func                 +16.0 ps       +4.9 ps        0
hold at FF, func and shift        +7.2 ps        +8.4 ps        +6 ps
worst hold into an SRAM pin, FF   +7.2 ps, no    +11.9 ps       +6 ps
                                  margin timed   (10% derate)
standard cells, TT, workload      36.352 mW      37.125 mW      39.828 mW
power_mw                          78.541 mW      79.299 mW      (reported)
synthesized cells                 57,614 (at     57,076 (at     100,000
                                  757.5 ps)      841.7 ps)
cell area                         10,949 um2     10,919 um2     (reported)
routed wire                       397,827 um     389,488 um     (reported)
static IR drop, VDD and VSS       1.10%, 0.97%   1.10%, 1.08%   2%
clock skew (sign-off)             not kept       30.9 ps        40 ps
mutants, all and control          27/30, 18/20   27/30, 19/20   26/30, 14/20
bench cycles a block, turnaround  227.36, 6      227.36, 6      256, 6
================================= ============== ============== ===============

Setup is thinner than 2.0's. The worst path runs from ``m_axis_tready``, with
its input budget of the locked limits, into the enable of the output
stream's main clock gate (``u_out.u_main_gate``, +4.9 ps), and the next from
the same port into the skid gate (+9.4 ps). Inside the block the worst is
``u_search.rows_seen`` into the intra predictor's left column (+10.2 ps).
fast-3 had shown the grade closing from a netlist mapped at 841.7 ps with
+13.7 ps, and this layout keeps less of it at that port. The worst hold path
is a scan hop into ``u_regs`` (+8.4 ps), and the worst SRAM check the hold
of ``u_line.u_pix.u_mem/addr_in[5]`` (+11.9 ps with the check derate); the
worst setup into an SRAM pin keeps +153.3 ps at SS. These come from the
sign-off's own timing tables.

Standard cells draw 0.773 mW more than 2.0's, since recovery found no room
at +0.5 ps after the speed repair (2.0's netlist, mapped at the grade's
period, left room for 8,841 changes).

Proof of function
-----------------

2.1's RTL is 1.5's with the grade's ``design.json``. The locked bench
passes 16 of 16 at the grade's periods and gatesim 24 of 24 on 2.1's
netlists, the lockstep of 1.5's and 2.1's RTL (``make fast-lockstep``)
shows 0 differences in 12 runs, the gate rules pass (``make
fast-gate-rules``), and the sign-off's equivalence check passed on the
synthesized, placed and final netlists.

``make fast-checks`` in the clone of signoff-16: the fences, the project's
equivalence of the three netlists (EQUIVALENT), the floorplan checks, the
clock report (clk_core insertion 236.6 ps, skew 31.0 ps, balance with
clk_cfg 3.5 ps), the Vt report (SLVT 26.4%, LVT 20.2%, RVT 53.4%),
utilization, the clock gating report (97.5%), the views check, scan shift
through 8 chains and the four-state reset on the final netlist passed. The
abstract comparison with 1.1's needs 1.1's hand-off: as for 1.5
(``release-1.5.rst``), the abstracts are equal: 266 pins and the
obstructions, 363 shapes, implant layers left out. ``make
layout-groups`` on 2.1's layout reads setup +7.0 ps and hold +8.8 ps in
both modes on the flow's extraction, and the result outputs keep +58.5 ps
of their 312.5 ps share at SS.

After the release runs, ``make fast-views-report fast-sensor-supply
fast-gate-duty`` on signoff-16's outputs: the views lie within 32 ps of the
sign-off's port timing at every compared port, input hold at SS reading
4.0 to 23.3 ps above the sign-off, the keep-out's straps drop 2.55 mV on VDD
and 2.06 mV on VSS with 7.80 ohm probed, so the sensor may draw 1.47 mA
static, set by VDD, and 31 of 31 gates open within their estimates.

Not checked
-----------

* The SRAMs have typical-only timing and no layout, so their paths, power
  and IR share are estimates, and DRC and LVS take them as black boxes. The
  power is the sign-off's, without glitches. The timing views leave out the
  paths between the clocks and scan shift.
* ``make signoff`` was not run.
* Release 1.4's and 2.0's layouts were timed with the check derate on the
  flow's extraction only, not by their sign-off configurations.
