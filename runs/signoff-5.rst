signoff-5: signed off
=====================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``5408a6a``, with the second review's fixes complete: synchronous reset
assertion, the ABORTED event, the 30 ps pin skew allowance, the turnaround
fix with the stream mark held through source gaps, the scan trace that finds
the scan-out gates by their scan_mode input and the one-point utilization
band of the frozen outline. It rebuilt the design from synthesis to GDS, ran
the project's own checks and the whole sign-off run, and wrote
``runs/signoff.csv``. It ended with exit status 0.

::

    PASS  lock size placement structure design grid coverage macros crossings bench
    PASS  electrical parasitics slack corners lvs equiv power rtl routing exceptions
    PASS  constrained clocks sdc ir gatesim drc mutants goals
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yecla_lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=227.36 bench_turnaround_cycles=6 synth_cells=60823
             setup_slack_ns=0.030444 hold_slack_ns=0.011392 power_mw=77.237

The project's own checks in the same run::

    clk_core    13369 sinks  206.9 to 225.6 ps  skew 18.7 ps
    clk_cfg       134 sinks  215.0 to 223.0 ps  skew  8.0 ps
    balance of clk_core and clk_cfg: 6.7 ps (limit 20 ps)
    SLVT 6259 9.0%   LVT 20851 29.9%   RVT 42541 61.1%
    utilization 62.8% (limit 70%)      54.6% of the core by the synthesized netlist
    PASS  shift chain 0 to 7: 64 bits back after 1686 or 1687 cycles
    PASS  xprop: every output known over 436 clk_core cycles after reset
    PASS  turnaround: every bench run, largest 6 cycles, RTL counter equal on every pair
    PASS  four-state +test=workload and +test=edges

The bad-input runs of the scan, four-state and floorplan checks failed as
they must.

========================================= ============== ==============
figure                                    signoff-4      signoff-5
========================================= ============== ==============
setup, worst (func, SS)                   +21.9 ps       +30.4 ps
hold, worst (func and shift, FF)          +11.7 ps       +11.4 ps
clk_core insertion, skew (own script)     224 ps, 21.6   226 ps, 18.7
clk_core to clk_cfg balance               2.3 ps         6.7 ps
port registers to mean arrival (SS)       8.5 ps         5.6 ps
SLVT, RVT share of cells                  10.6%, 61.5%   9.0%, 61.1%
static IR drop VDD, VSS                   1.09%, 1.09%   1.32%, 1.09%
power, workload at TT                     77.3 mW        77.2 mW
coverage, lines and branches              99.9%, 99.3%   99.9%, 99.3%
mutants, all and control                  27/30, 17/20   27/30, 17/20
========================================= ============== ==============

Six mutants survived. Five are the kind listed before, which change no
output that the bench can see: a stuck valid bit of the running best's pass
result, the line store's read enable during a write, a lane's half-sum valid,
a context's reset value of its bidirectional-done flag, and a window's write
enable in a slot that no pass reads. The sixth, a stuck scan_mode at the core
synchronizer's bypass inverter, survives because the bench never drives
scan_mode.

Run bench-final then took the bench of commit ``7900580``, whose reset runs
pulse each reset pin over one clock edge with scan_mode at 1, to the same
layout (``signoff run --only bench,gatesim,coverage,mutants`` with ``-D
build`` on this run's build folder)::

    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    15,all,caught,"test=reset_core,case=small",rtl/lce_reset_sync.sv:28: u_rst_cfg.scan_mode stuck at 0 ...

Mutants are now 28 of 30 and 17 of 20. The five survivors left are those
of the first kind above.

Not checked: the SRAMs' own layout and timing beyond their abstract and
typical view, which the kit does not provide.
