signoff-3: the recorded whole run
=================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``0632b66``, whose layout scripts are those of ``3cad064`` (the clock balance
trim and the weak SLVT cells barred again after the tree). It rebuilt the
design from synthesis to GDS, ran the project's own checks, and ran the whole
sign-off with ``--record``, which wrote ``runs/signoff.csv`` from this run.

::

    PASS  lock size placement structure design coverage grid equiv crossings parasitics
    PASS  macros electrical lvs slack corners bench routing exceptions clocks constrained
    PASS  sdc power gatesim ir drc rtl mutants goals
    FAIL  record  fail pending/*: nothing fails under the pending row yecla_lce:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL yecla_lce (not signed off): 28 passed; failed: record

The only failure is the pending row of the record itself, which the run made
unnecessary, so the row is removed with this record. The next whole run
compares its figures with the file.

===================================== ============== ==============
figure                                signoff-2      signoff-3
===================================== ============== ==============
setup, worst (func, SS)               +36.8 ps       +24.7 ps
hold, worst (func and shift, FF)      +11.4 ps       +11.4 ps
clk_core insertion, skew (own script) 232 ps, 19.3   232 ps, 19.4
clk_core to clk_cfg balance           9.5 ps         2.6 ps
port registers to mean arrival        8.5 ps         8.3 ps
SLVT, RVT share of cells              23.2%, 56.2%   10.8%, 59.7%
static IR drop VDD, VSS               1.28%, 1.24%   1.30%, 1.26%
power, workload at TT                 76.1 mW        77.1 mW
mutants, all and control              28/30, 17/20   27/30, 17/20
===================================== ============== ==============

Barring the weak SLVT cells after the tree took the SLVT share from 23.2% to
10.8% and cost 12 ps of setup, which stays positive at every corner. The
mutant runs draw their faults anew for each run. This run kept six survivors
(three in each set), among them a stuck scan_mode on the core synchronizer's
bypass inverter, which the bench cannot see because it never enters shift.

The own scripts passed in the same run: clock report, Vt breakdown,
utilization (61.8% of the core without the keep-out, placed cells, taps and
SRAMs), floorplan check, scan shift through the eight chains and the
four-state check; the bad-input runs of the scan and four-state checks failed
as they must.

Not checked: the SRAMs' own layout and timing beyond their abstract and
typical view, which the kit does not provide.
