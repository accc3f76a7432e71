release-1.6: a framing error starts no frame, signed off at 1.188 GHz
=====================================================================

Release 1.6 is release 1.5's RTL with the framing error patch
(``eco/frame_tail``) and release 1.2's bench, laid out again with 1.5's flow
as a full mask set that drops in where 1.2, 1.4 and 1.5 sit, and timed with
1.5's SDC pair. The patch adds no flop and no gate. The flow's route stage
now reads the port budgets from the routed tree and repairs the core's input
ports 5 ps beyond its hold margin. Every goal of 1.5's configuration holds.

Why the RTL changed
-------------------

Release 1.5's ``lce_in_stream`` counted every skid buffer entry holding a
``tuser`` beat as a frame waiting at the port (``frame_held``). That feeds
``frame_open``, whose OR with the output side's raises the ABORTED request
at a core reset's edge 3, and ``frame_waiting``, which keeps ``busy`` high.
A ``tuser`` beat among the last column beats of a frame whose summary has
already left is a framing error, not a frame start: the parser takes it as
a column beat and counts on. With a 1x1 frame whose tail comes one beat in
six and ``tuser`` on the beat eight before the record's last, BUSY_CYCLES
read 1,413 where the ports give 1,412 (1,635 against 1,634 for a 2x1 frame),
and a core reset whose edge 2 took the beat left IRQ_STATUS at 0xB instead
of 0x3.

The patch counts a ``tuser`` beat only where the parser will take it as a
frame start: at the head of the skid buffer while the parser is idle or
draining the frame's last record, or behind a head beat that the parser
takes first, which is a beat it discards between frames or the last beat of
the frame's last record. The settings that an entry takes with a ``tuser``
beat are unchanged, since ``frame_start`` names only an entry that the
parser took as a frame start.

The tests (``make frame-error-tests``) run the two cases above on a 1x1 and
a 2x1 frame. The busy cases require BUSY_CYCLES to equal the count from the
ports, STATUS.ERR_FRAMING set with BUSY clear, and IRQ_STATUS ERROR with
FRAME_DONE and the model's SCENE_CUT. The reset cases hold the error beat at
the port until the reset's edge 1, fault unless edge 2 takes it, and require
IRQ_STATUS 0x3 or 0x7. All four pass on 1.6's RTL, and ``make
frame-error-tests-before`` requires each to fail on 1.5's RTL on its own
figure, which it does.

Runs
----

1. lp16-1: ``make lp-final`` in a clean clone of ``46f77ed`` on 8 threads
   (synthesis 57,260 cells; the flow's own figures after its ECO: setup
   +10.3 ps, hold +7.9 ps at FF).
2. signoff-17: the same clone pulled to ``b10622d`` (no stage input
   changed), then ``signoff run signoff/yecla_lce_lp.toml --record -j 7``:
   SIGNOFF FAIL, 27 checks passed, goals failed on hold at FF, +2.1 ps
   against +6 ps, on ``s_axis_tdata`` into the skid buffer's second entry.
   Every other check passed (setup +16.5 ps, standard cells 31.993 mW). Its
   rows of ``runs/signoff.csv`` were not committed.
3. lp16-2: the route and ECO stages read the port budgets again once wires
   are estimated (scripts changed in the clone of ``b10622d``; ``2d49c47``
   commits this change with lp16-3's). ``make lp-final`` redid placement to
   the GDS, and the global routes gave the same figures as lp16-1's. Sign-off's
   timing alone (``signoff run ... --only slack --out
   build/signoff-slack``): hold +5.3 ps, still under the goal.
4. lp16-3: the route stage also repairs the core's input ports 5 ps beyond
   its margin; ``make lp-final`` from routing, then the same timing check:
   setup +16.1 ps, hold +9.1 ps.
5. signoff-19: the same clone pulled to ``2d49c47``, which commits both
   changes (no stage input changed), then ``signoff run
   signoff/yecla_lce_lp.toml --record -j 7``, 1,448 s with CI sharing the
   machine: SIGNOFF PASS, 28 checks. Its rows of ``runs/signoff.csv`` are
   commit ``bb0b608``.
6. release-1.6: the same clone pulled to ``bb0b608``, ``signoff run
   signoff/yecla_lce_lp.toml --release -j 7``, 1,552 s beside release-2.2:
   SIGNOFF PASS, 29 checks, the record among them (20 of 20 equal to
   signoff-19), nothing open.

The own checks ran in the same clone after lp16-3: ``make lp-checks
lp-checks-bad``, with release 1.1's hand-off copied in from the clone of
release 2.2's runs (``make handoff-1.1`` there), and ``make lp-views-report
lp-sensor-supply lp-sensor-supply-bad lp-gate-duty lp-gate-duty-bad
lp-gate-enables`` on signoff-19's outputs.

The port budgets
----------------

The SDC counts the port budgets from the register whose clock arrives
nearest the mean (``at_mean_arrival``), and it picks that register when the
file is read. The layout stages read it before any wire is estimated, and in
lp16-1 the register they picked (``g_lane[0].u_lane.rate[0]``) had its clock
5 ps later at FF on the routed tree than the one that sign-off picked. The
flow thus gave the input stream 5 to 7 ps more hold than sign-off did::

    flow, 6_final at FF:  s_axis_tdata[21] -> u_in.g_entry[1].data[21]   +7.86 ps
    flow, same database, register picked again after extraction         +0.57 ps
    sign-off (signoff-17):                                               +2.1 ps

The paths end in the skid buffer's second entry, whose clock comes through
its entry gate and arrives 19 to 24 ps after the register picked (flow and
sign-off reports of lp16-1). ``lp_port_budgets`` (in
``flow/lp/setup.tcl``) reads both modes' SDC again; the route stage calls it
once global routes are estimated and the ECO stage after extraction. With
that alone (lp16-2) the route stage's hold repair brought every path to
+9.8 ps on global routes, but the input stream fell to +6.3 ps on the routed
database and sign-off's timing check read +5.3 ps, still under the goal. The
route stage therefore repairs the core's input ports (``s_axis_*`` and
``m_axis_tready``) with their minimum input delay 5 ps earlier, and reads
the SDC again before setup repair (lp16-3): the flow read +9.2 ps at FF
after its ECO and sign-off's timing check +9.1 ps.

=================== ============= ============= =============
run                 flow, FF      sign-off, FF  sign-off, SS
                    hold          hold          setup
=================== ============= ============= =============
lp16-1              +7.9 ps       +2.1 ps       +16.5 ps
lp16-2              +6.3 ps       +5.3 ps       +15.3 ps
lp16-3              +9.2 ps       +9.1 ps       +16.1 ps
=================== ============= ============= =============

The speed grade's flow (``flow/fast``) was left as it is: release 2.2's
sign-off passed with +10.3 ps of input hold at FF on its worst port.

Verdicts
--------

signoff-19, release 1.6 (``signoff/yecla_lce_lp.toml``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  crossings    4 of 4 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  macros       7 of 7 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  bench        16 of 16 items passed, 451 s
    PASS  routing      5 of 5 items passed, 510 s
    PASS  electrical   13 of 13 items passed, 695 s
    PASS  parasitics   3 of 3 items passed, 696 s
    PASS  corners      11 of 11 items passed, 699 s
    PASS  slack        36 of 36 items passed, 700 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  rtl          7 of 7 items passed, 911 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  exceptions   3 of 3 items passed, 1158 s
    PASS  constrained  19 of 19 items passed, 1158 s
    PASS  clocks       16 of 16 items passed, 1158 s
    PASS  sdc          21 of 21 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1255 s
    PASS  gatesim      24 of 24 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_cycles_per_block=227.36 bench_lanes=7 bench_turnaround_cycles=6 synth_cells=57266 die_area_um2=26430 core_area_um2=25039 cell_area_um2=10935 wire_length_um=3.9961e+05 power_mw=69.974 period_ns=0.8417 setup_slack_ns=0.016095 hold_slack_ns=0.009143 timed_endpoints=55504 exceptions=17 excepted_endpoints=2543 max_delays_ns=12.525 cycles_per_block_at_8_lanes=198.94 cell_power_mw=31.957
    SIGNOFF PASS yecla_lce_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-17, release 1.6's first layout, the failing lines::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_func_FF_ns: 0.002106 (at least 0.006)
    SIGNOFF FAIL yecla_lce_lp (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

release-1.6: the clone of signoff-19 pulled to ``bb0b608`` (no stage input changed), ``signoff run signoff/yecla_lce_lp.toml --release -j 7 --out build/signoff-release-lp``, run beside release-2.2::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  crossings    4 of 4 items passed, 423 s
    PASS  macros       7 of 7 items passed, 437 s
    PASS  routing      5 of 5 items passed, 632 s
    PASS  bench        16 of 16 items passed, 678 s
    PASS  equiv        6 of 6 items passed, 734 s
    PASS  electrical   13 of 13 items passed, 739 s
    PASS  parasitics   3 of 3 items passed, 746 s
    PASS  corners      11 of 11 items passed, 752 s
    PASS  slack        36 of 36 items passed, 753 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  rtl          7 of 7 items passed, 958 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  exceptions   3 of 3 items passed, 1224 s
    PASS  clocks       16 of 16 items passed, 1224 s
    PASS  sdc          21 of 21 items passed, 1225 s
    PASS  constrained  19 of 19 items passed, 1225 s
    PASS  drc          3 of 3 items passed, 1357 s
    PASS  gatesim      24 of 24 items passed, 1387 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yecla_lce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.5 (signoff-15) against release 1.6 (signoff-19), both at
841.7 ps:

================================= ============== ============== ===============
figure                            signoff-15     signoff-19     goal or limit
                                  (1.5)          (1.6)
================================= ============== ============== ===============
setup at SS, func                 +14.9 ps       +16.1 ps       +10 ps
hold at FF, func and shift        +8.3 ps        +9.1 ps        +6 ps
hold of the input stream, FF      not kept       +10.0 ps       +6 ps
worst hold into an SRAM pin, FF   +11.4 ps       +10.9 ps       +6 ps
standard cells, TT, workload      31.852 mW      31.957 mW      32.2575 mW
power_mw                          69.856 mW      69.974 mW      (reported)
synthesized cells                 57,076         57,266         100,000
cell area                         10,867 um2     10,935 um2     (reported)
routed wire                       398,101 um     399,610 um     (reported)
static IR drop, VDD and VSS       1.00%, 0.89%   1.09%, 0.94%   2%
clock skew (sign-off)             38.7 ps        31.3 ps        40 ps
clock skew (tree report)          40.0 ps, a     31.7 ps        40 ps
                                  miss
mutants, all and control          27/30, 19/20   26/30, 19/20   26/30, 14/20
bench cycles a block, turnaround  227.36, 6      227.36, 6      256, 6
================================= ============== ============== ===============

The worst setup path is inside lane 6 (``acc`` to ``half_sum``, +16.1 ps),
the worst hold path a scan hop inside lane 2 (+9.1 ps, func and shift), the
input stream's worst hold ``s_axis_tdata[40]`` into the skid buffer
(+10.0 ps), and the worst SRAM check the hold of
``u_win_bwd.u_even.u_mem/wd_in[59]`` at FF (+10.9 ps with the check
derate). The worst setup into an SRAM pin keeps +242.6 ps at SS. These come
from the sign-off's own timing tables. The standard cells draw 0.105 mW more
than 1.5's, and the goal holds by 0.300 mW (0.9%).

Proof of function
-----------------

The locked bench passes 16 of 16 on 1.6's RTL (the sign-off's bench check)
and gatesim 24 of 24 on its netlists, and the sign-off's equivalence check
passed on the synthesized, placed and final netlists. In CI (run ci-2.2, a
clean clone of ``2d49c47``): ``make frame-error-tests`` passes its four
cases on 1.6's RTL, ``make frame-error-tests-before`` sees each fail on
1.5's, and ``make frame-error-mutant`` sees each fail on survivor 8 below;
the frame start tests pass on 1.6's RTL and fail on 1.4's as before; the
lockstep of 2.2's RTL against 1.6's shows 0 differences in 12 runs, and the
gate rules pass on 2.2's copy, which is 1.6's RTL at the grade's periods.
In the clone of signoff-19, ``make lp-prove-mutants fast-prove-mutants``
proved again on 1.6's RTL and on 2.2's copy that 1.4's survivors 2, 11, 95
and 13 (with mutant 13's bound on ``diff_y``, 24-step induction) change no
output, and their ``-bad`` targets saw each proof refuse its bad mutant.

The sign-off's mutant draw on 1.6's RTL catches 26 of 30 and 19 of 20. It
keeps 1.5's four survivors (1, 11, 13 and 95) and adds number 8:
``(state == DRAIN) & ~in_prefill`` stuck at 1 in ``between_frames``, which
takes a ``tuser`` beat at the head for a frame start whenever the parser is
on the frame's last block. That differs from the design only for a ``tuser``
beat after the summary has left, and the design's bench sends none. The
framing error tests catch it on each case (BUSY_CYCLES 1,413 and 1,635, and
IRQ_STATUS 0xB twice, as on 1.5's RTL), but they are not among the
sign-off's benches, so its figure sits at the bar.

``make lp-checks lp-checks-bad`` in the clone of signoff-19, on lp16-3's
layout, passed: the fences (fill 0.841 west), the project's equivalence of
the synthesized, placed and final netlists (all three EQUIVALENT), the
floorplan checks on the placed and routed layouts, the clock report
(clk_core 202.6 to 234.4 ps, skew 31.7 ps; clk_cfg skew 23.8 ps; balance
3.9 ps), the Vt report (SLVT 7.9%, LVT 23.5%, RVT 68.6%), utilization, the
clock gating report (13,233 of 13,570 flops, 97.5%), the views check, scan
shift through 8 chains of 1,695 to 1,696 flops, the four-state reset on the
final netlist and the abstract comparison with release 1.1's hand-off (266
pins, 363 shapes), each with its bad input. On signoff-19's outputs: the
views report (view slack less sign-off slack from -49.5 to +24.3 ps; input
hold at SS reads +3.2 to +24.3 ps above the sign-off), the sensor's supply
(the keep-out's straps drop 1.98 mV on VDD and 1.65 mV on VSS, 7.80 ohm,
1.54 mA static allowed, set by VDD), the gate duty (31 of 31 within their
estimates) and the gate enables at SS (worst +39.7 ps over 199 enables).

Not run
-------

``make signoff`` was not run on this release. The views omit the paths
between the two clocks and the scan shift mode, as for every release.
