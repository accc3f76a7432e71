signoff-2: whole sign-off run after the fixes
=============================================

``make signoff`` ran again from a clean clone, of commit ``819a3c6``, which
builds the reset bypass from kit cells, drops the functional bound on the
scan outputs and lists the lockup latch and the unread write-data bytes.

::

    PASS  lock size placement design coverage structure grid macros bench crossings equiv lvs
    PASS  electrical parasitics slack corners power routing exceptions clocks constrained sdc
    PASS  ir gatesim rtl drc mutants goals
    ERROR record  runs/signoff.csv has no row for yecla_lce: run once with --record, and commit it
    SIGNOFF FAIL yecla_lce (not signed off): 28 passed; failed: record
    setup_slack_ns 0.03682  hold_slack_ns 0.01139  clock_skew_ns 0.023  port_skew_ns 0.0085
    power_mw 76.13  ir_drop_pct 1.28  synth_cells 59567  placed_cells 67653

The crossings check now finds each reset pin reaching only its own
synchronizer in functional mode, and structure, exceptions and every other
check pass. The one failure is the record, which needs a whole run with
``--record``; this clone had no ``signoff/pending`` yet, which now lists it,
so the same run would end as SIGNOFF OPEN.

The project's own checks in the same run passed: clock insertion 232 ps with
19.3 ps of skew on clk_core, the two trees 9.5 ps apart, SLVT 23.2% and RVT
56.2% of the cells, 53.9% of the frozen core filled by the synthesized
netlist, eight chains shifted back, and every control output known after
reset. The bad-input runs of the scan and four-state checks failed as they
must.

Not checked: the SRAMs' own layout and timing beyond their abstract and
typical view, which the kit does not provide.
