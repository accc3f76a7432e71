signoff-4: first whole run after the second review's fixes
==========================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``1b1b77c``. That commit has the synchronous reset assertion, the ABORTED
event, the 30 ps allowance for skew between the clock pins, the repair slew
target of 290 ps and the turnaround fix, but not yet the scheduler's held
stream mark (``e9a14d2``).

::

    PASS  lock size placement structure grid design coverage macros parasitics electrical
    PASS  slack corners crossings lvs equiv bench routing exceptions constrained clocks sdc
    PASS  power rtl gatesim drc ir mutants goals
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yecla_lce: 28 passed
    figures: bench_cycles_per_block=227.36 bench_turnaround_cycles=6 synth_cells=60645
             setup_slack_ns=0.021857 hold_slack_ns=0.011654 power_mw=77.297

The sign-off command passed every check. The crossings check now takes both
reset pins as synchronizer inputs in functional mode, and the slack check
includes the pin skew allowance on every path between the clocks.

The project's own scan check failed on chain 6::

    FAIL  trace chain 6: net _000118_ after 1686 flops reaches 0 scan elements (nothing)
    FAIL  shift chain 6: no expected length

Timing repair had rebuilt that chain's scan-out AND gate as ``remap7878``
with its inputs swapped, and the chain trace looked for the gate by name and
by its A input. The chain itself was whole. The trace now finds the gate by
its scan_mode input (``0671670``), and all eight chains of this netlist trace
and shift. Because of that failure, ``make signoff`` itself failed, and the
run is not the sign-off record; signoff-5 is.

========================================= ============== ==============
figure                                    signoff-3      signoff-4
========================================= ============== ==============
setup, worst (func, SS)                   +24.7 ps       +21.9 ps
hold, worst (func and shift, FF)          +11.4 ps       +11.7 ps
clk_core insertion, skew (own script)     232 ps, 19.4   224 ps, 21.6
clk_core to clk_cfg balance               2.6 ps         2.3 ps
SLVT, RVT share of cells                  10.8%, 59.7%   10.6%, 61.5%
static IR drop VDD, VSS                   1.30%, 1.26%   1.09%, 1.09%
power, workload at TT                     77.1 mW        77.3 mW
bench cycles a block, turnaround          228.16, 5      227.36, 6
synthesized cells                         59,567         60,645
========================================= ============== ==============

The turnaround figure rose from 5 to 6 because the counter now counts by the
specification's rule, which also counts the cycles in which the engine holds
the next block's rows; the limit is 6.
