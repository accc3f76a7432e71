release-2.2: a framing error starts no frame, signed off at 1.32 GHz
====================================================================

Release 2.2 is release 1.6's RTL at the speed grade's periods (757.5 ps and
1515 ps), laid out again with 2.1's flow as a full mask set that drops in
where 2.1 sits. Its RTL is 2.1's with the framing error patch
(``eco/frame_tail``), which adds no flop and no gate. Every limit of the
grade's configuration holds, and setup recovers to +14.4 ps from 2.1's
+4.9 ps.

Why the RTL changed
-------------------

Release 2.1's input side counted every skid buffer entry holding a ``tuser``
beat as a frame waiting at the port. A ``tuser`` beat among the last column
beats of a frame whose summary has left is a framing error, and yet it kept
STATUS.BUSY set while it waited, added those cycles to BUSY_CYCLES, and made
a core reset whose edge 2 took it report ABORTED for a frame that had
finished. The cause and the patch are those of release 1.6
(``release-1.6.rst``), with the same tests.

Runs
----

1. fast22-1: ``make fast-final`` in a clean clone of ``46f77ed`` on 8
   threads (synthesis 57,260 cells mapped against 1.6's functional SDC at
   841.7 ps; the flow's own figures after its ECO: setup +9.9 ps, hold
   +8.7 ps at FF).
2. signoff-18: the same clone pulled to ``b10622d`` (no stage input
   changed, ``make fast-final`` did nothing), then ``signoff run
   signoff/yecla_lce_fast.toml --record -j 7``, 1,244 s: SIGNOFF PASS, 28
   checks. Its rows of ``runs/signoff.csv`` are in the release commit.
3. release-2.2: the same clone pulled to ``bb0b608`` (no stage input
   changed), ``signoff run signoff/yecla_lce_fast.toml --release -j 7 --out
   build/signoff-release-fast``, 1,552 s beside release-1.6: SIGNOFF PASS,
   29 checks, the record among them (20 of 20 equal to signoff-18), nothing
   open.

The own checks ran in the same clone after signoff-18: ``make fast-checks
fast-checks-bad``, ``make handoff-1.1`` (release 1.1's hand-off, whose
inputs are held to their digests) and then ``make fast-abstract``, and
``make fast-views-report fast-sensor-supply fast-sensor-supply-bad
fast-gate-duty fast-gate-duty-bad fast-gate-enables`` on signoff-18's
outputs. All passed.

Verdicts
--------

signoff-18, release 2.2 (``signoff/yecla_lce_fast.toml``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    4 of 4 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 239 s
    PASS  macros       7 of 7 items passed, 266 s
    PASS  electrical   13 of 13 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  corners      11 of 11 items passed, 283 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  bench        16 of 16 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 630 s
    PASS  clocks       16 of 16 items passed, 632 s
    PASS  constrained  19 of 19 items passed, 632 s
    PASS  sdc          21 of 21 items passed, 632 s
    PASS  routing      5 of 5 items passed, 641 s
    PASS  power        4 of 4 items passed, 955 s
    PASS  rtl          7 of 7 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  drc          3 of 3 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57266 die_area_um2=26430 core_area_um2=25039 cell_area_um2=11001 wire_length_um=3.953e+05 power_mw=79.13 period_ns=0.7575 setup_slack_ns=0.014373 hold_slack_ns=0.008624 timed_endpoints=55504 exceptions=17 excepted_endpoints=2543 max_delays_ns=12.273 cycles_per_block_at_8_lanes=198.94 cell_power_mw=36.94
    SIGNOFF PASS yecla_lce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

release-2.2::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  macros       7 of 7 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  electrical   13 of 13 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  crossings    4 of 4 items passed, 384 s
    PASS  bench        16 of 16 items passed, 557 s
    PASS  exceptions   3 of 3 items passed, 748 s
    PASS  clocks       16 of 16 items passed, 748 s
    PASS  constrained  19 of 19 items passed, 748 s
    PASS  sdc          21 of 21 items passed, 748 s
    PASS  routing      5 of 5 items passed, 876 s
    PASS  equiv        6 of 6 items passed, 947 s
    PASS  power        4 of 4 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  rtl          7 of 7 items passed, 1318 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 2.1 (signoff-16) against release 2.2 (signoff-18), both at
757.5 ps:

================================= ============== ============== ===============
figure                            signoff-16     signoff-18     limit
                                  (2.1)          (2.2)
================================= ============== ============== ===============
setup at SS, func                 +4.9 ps        +14.4 ps       0
hold at FF, func and shift        +8.4 ps        +8.6 ps        +6 ps
worst hold into an SRAM pin, FF   +11.9 ps       +13.6 ps       +6 ps
standard cells, TT, workload      37.125 mW      36.940 mW      39.828 mW
power_mw                          79.299 mW      79.130 mW      (reported)
synthesized cells                 57,076         57,266         100,000
cell area                         10,919 um2     11,001 um2     (reported)
routed wire                       389,488 um     395,305 um     (reported)
static IR drop, VDD and VSS       1.10%, 1.08%   1.11%, 0.97%   2%
clock skew (sign-off)             30.9 ps        32.4 ps        40 ps
mutants, all and control          27/30, 19/20   26/30, 19/20   26/30, 14/20
bench cycles a block, turnaround  227.36, 6      227.36, 6      256, 6
================================= ============== ============== ===============

The worst setup path is inside lane 0 (``top_plus_rate`` to ``out_cost``,
+14.4 ps). ``m_axis_tready`` into the output stream's gates, 2.1's worst,
keeps +22.9 ps of its input budget at SS. The worst hold path is
``u_interp_bwd.row_cur[73]`` into ``row_prev[73]`` (+8.6 ps, func and shift),
and the worst hold into an SRAM pin the search's pixel address into the line
SRAM (+13.6 ps with the check derate). These come from the sign-off's own
timing tables.

The draw of mutants on the new RTL has one survivor more than 2.1's, number
8: ``(state == DRAIN) & ~in_prefill`` stuck at 1 in ``between_frames``. It
takes a ``tuser`` beat at the head for a frame start whenever the parser is
on the frame's last block, which shows only for a ``tuser`` beat after the
summary has left, and the design's bench sends none. The framing error
tests catch it (``make frame-error-mutant``, each of the four cases fails on
its own figure), and the sign-off's figure stays at its bar of 26 of 30.

Own checks
----------

=========================== ===============================================
check                       result
=========================== ===============================================
fences                      lanes west fill 0.843, east 0.841 (limit 0.880)
equivalence                 synthesized, placed and final netlists
                            EQUIVALENT
floorplan, placed and       pass; no wire of the block in the corridor
routed
clock report                clk_core 200.9 to 233.3 ps, skew 32.4 ps;
                            clk_cfg skew 19.6 ps; balance 9.2 ps
Vt mix                      SLVT 21.7%, LVT 20.7%, RVT 57.6%
clock gating                13,233 of 13,570 flops (97.5%)
scan                        8 chains of 1,695 to 1,696 flops shift
four-state reset            every output known on the final netlist
abstract                    equal to release 1.1's: 266 pins, 363 shapes
views against sign-off      view slack less sign-off slack within -17.7
                            to +20.4 ps over every compared port
sensor supply               straps drop 2.30 mV on VDD and 2.03 mV on VSS,
                            7.80 ohm, 1.50 mA static allowed (by VDD)
gate duty                   31 of 31 gates of 1.4 within their estimates
gate enables, SS            worst 16.3 ps over 199 enables
=========================== ===============================================

Not run
-------

``make signoff`` was not run on this release. The views omit the paths
between the two clocks and the scan shift mode, as for every release.
The speed grade's flow still reads the port budgets before any wire is
estimated (``release-1.6.rst``); its sign-off read +22.9 ps of input setup
and +10.3 ps of input hold at FF on the worst ports, so it was left
unchanged.
