mutants-1: mutant survivors
===========================

Sign-off's mutant check passed its bars at the first try (26 of 30 over all
modules, 16 of 20 in control logic), and left eight survivors. Each was worked
through against the RTL to find what it changes at the outputs.

==== ====================================================== ============== ===========================================
#    mutant                                                 verdict        answer
==== ====================================================== ============== ===========================================
1    ``lce_best``: ``pass_best.valid`` stuck at 1 in the    changes no     an empty pass carries cost 65535 and index
     backward update                                        output         63, never strictly below the running best;
                                                                           a module-level induction proof of
                                                                           ``lce_best`` alone agrees
2    ``lce_in_stream``: ``block_m[6]`` stuck at 0           caught         new case ``tall`` (2 x 66 blocks)
3    ``lce_line_store``: ``~vec_we`` stuck in the read      changes no     the extra read lands two cycles after a
     enable                                                 output         write, when nothing samples read data
4    ``lce_search``: the backward top-right seed takes      caught         ``tall`` plants a tie between the top and
     index 1                                                               top-right seeds
5    ``lce_lane`` (lane 4): ``half_valid`` stuck at 1       changes no     the extra results fall in cycles where no
                                                            output         pass ends, and the best-cost unit reads
                                                                           the lanes only when one does
6    ``lce_search``: reset value of ``ctx_bidir_done``      changes no     every reader first fetches the context,
     stuck at 1                                             output         which clears the flag
7    ``lce_window`` (backward): ``~write_slot[0]`` stuck    changes no     an extra even-SRAM read while an odd slot
     in the even SRAM's enable                              output         is written; the interpolator ignores it
8    ``lce_regs``: ``ta_cycles > core_max_turnaround``      caught         the bench compares MAX_TURNAROUND with
     stuck at 1                                                            the monitor's measured figure
==== ====================================================== ============== ===========================================

After the new checks the same draw gives 28 of 30 and 17 of 20, and the five
left are those marked as changing no output. For 3, 5, 6 and 7 the evidence
is the argument above and the twelve passing runs, not a proof over the whole
design.

Since the turnaround counter counts by the rule of the specification's
"Vector turnaround", rows offered after E0 add a cycle or two to the model's
figure, and a bench that accepted MAX_TURNAROUND from that figure up to 6 let
mutant 8 pass whenever the last pair of a run was long enough. The bench
therefore compares the register exactly with the largest turnaround that the
monitor of ``tests/turnaround`` measures. The monitor is bound into
``lce_search``, which the sign-off bench may not do, and a mutant's design is
a flat netlist with generated net names, so the monitor's figure at each of a
run's checks is recorded in ``tests/turnaround/figures``. ``make
check-turnaround`` fails when a recorded figure differs from the monitor's,
and ``make check-turnaround-bad`` applies mutant 8 to a copy of the RTL: ten
of the twelve runs fail on it, two of them (workload and clamp) only on the
exact comparison. The
reset bypass mutant that survived signoff-5 is caught since ``7900580`` (see
``signoff-5.rst``).

mutants-2: enable rules and proofs
==================================

The five survivors of mutants-1 came back unchanged in a fresh run of
``signoff run signoff/yecla_lce.toml --only lock,design,bench,coverage,mutants
-j 3`` (28 of 30, 17 of 20, the same draw). Two of them break a power rule,
which the specification now states in "Enables", and are caught by a check of
that rule. The other three change no signal that a rule covers, and each has a
complete proof that it changes no output.

Where the checks live
---------------------

The mutant runs simulate the RTL as Yosys reads it, flattened into one module.
There, a register such as ``u_search.ctx_bidir_done`` is a single escaped name,
while the RTL runs see it as a path through ``u_search``, so no bench line can
name it in both. The SRAM macros and the kit's clock gate cells stay instances
of their own modules in every build, so the rules are checked at their pins,
by modules bound to ``fakeram_256x64`` and ``ICGx1_ASAP7_75t_R``. Each bound
module finds its role from its instance path.

We first bound them into the design's own bench, and sign-off's design check
refused it::

    FAIL  design       13 of 14 items passed, 9 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/yecla_lce_rules.sv:148 bind fakeram_256x64, tb/yecla_lce_rules.sv:149
            bind ICGx1_ASAP7_75t_R

The rules therefore stand in ``tb/yecla_lce_rules.sv``, which the sign-off
configuration adds as an extra bench: the same bench top, with the rules bound
into it, on three short runs (halfpel, narrow, and reset_core for the reset
guard). The design's own bench is unchanged. An extra bench counts for the
coverage and mutant checks but not at a release, which judges the design's own
bench alone (93.3% and 85.0% of the draw, still above the bars).

The rules wait four clk_core edges after the reset pin was last seen low,
because the core reset holds every clock gate open. A violation is an
``$error``, so the run fails at once. A run also fails when any of the six
SRAMs has no known role or a lane lacks either gate, and when no edge out of
reset was checked.

====================== ========================================================
rule                   check at the pins, every clk_core edge out of reset
====================== ========================================================
window pair reads      even and odd SRAM of a pair both read or both don't, at
                       the same row, and never both write
lane top-half gate     a lane's top-half gate opens only in the cycle after its
                       half-sum gate opened
====================== ========================================================

Failures on the mutants applied by hand
---------------------------------------

``make check-rules-bad`` copies ``rtl/`` into the build folder, applies each
mutant there (the lane one to lane 4 alone, through a parameter of the copy)
and runs the bench with the rules on ``+test=backpressure +case=small``. It
passes only if the rule fails the run::

    [645000] %Error: yecla_lce_rules.sv:212: Assertion failed in yecla_lce_tb.u_rules.check_windows...:
      rules: backward window: the even SRAM reads alone (even ce 1 we 0, odd ce 1 we 1)
    PASS  window_even_ce: the bench's enable rules reject it
    [24000] %Error: yecla_lce_rules.sv:238: Assertion failed in yecla_lce_tb.u_rules.check_gates...:
      rules: lane 4: the top-half clock gate opens without the half sums of the cycle before
    PASS  lane_half_valid: the bench's enable rules reject it

The four-state simulator, run by hand on the window copy with
``+test=narrow +case=narrow``, reports the same rule and exits with 1, though
the bench still prints BENCH PASS last. ``make check-bench-fourstate`` therefore
judges the exit status too, and it now also runs the rules bench's three runs.

Proofs
------

``make prove-mutants`` runs ``tests/mutants/prove.py`` on each of the other
three. It builds the design twice with Yosys, once with the mutant's text
change, and keeps whole only the units that the mutant can reach. Every other
unit is cut out: its outputs become inputs that both copies share, and its
inputs are compared, so the proof holds for any behaviour of the rest of the
design, the SRAMs included. Both copies start from zeros, as in sign-off's own
mutant proofs, with the core reset low over the first two edges and scan off.
SymbiYosys must then prove by k-induction that every output, every input of a
cut unit and every register of the kept units is equal in both copies at all
times, except the registers named below. A failed or unfinished induction
fails the target. ``make prove-mutants-bad`` gives the same script a mutant
that changes results (the backward search's first pass no longer restarts the
running best) and passes only if the proof fails.

==== ======================== ====================== ================== ============
#    mutant                   units kept             may differ         induction
==== ======================== ====================== ================== ============
10   ``lce_best``: valid      ``lce_best``, with its none               12 half
     stuck at 1 in the        clock gate cut                            cycles
     backward update
13   ``lce_line_store``:      ``lce_search``,        ``vec_read``,      6 cycles
     ``~vec_we`` stuck at 1   ``lce_line_store``     ``vec_rdata``
     in the read enable
94   ``lce_search``: reset    ``lce_search``,        ``ctx_bidir_done`` 3 cycles
     value of                 ``lce_in_stream``
     ``ctx_bidir_done``
     stuck at 1
==== ======================== ====================== ================== ============

All three are proved, in 1 to 1.5 minutes each, and the bad mutant fails in
the base case, a real trace from reset::

    PASS  best_valid: proved by 12-induction: the mutant changes no output
    PASS  line_read: proved by 6-induction: the mutant changes no output
    PASS  bidir_done_reset: proved by 3-induction: the mutant changes no output
    FAIL  bad_best_first: sby says FAIL (see .../prove/bad_best_first/sby.log)
    PASS  the mutant proof refuses a mutant that changes results

Mutant 10 needs its clock gate's output as a clock of its own, so that proof
steps half cycles with clk_core toggling at every step. Mutant 94 needs four
invariants, each proved with the rest: a context whose flag differs is free
and has not issued a bidirectional pass, and the parser's block buffer
follows the search's by exactly one ``blk_rows_done`` pulse, so rows only
reach a context that waits for them. A first try with ``lce_search`` alone
failed its induction on the flag invariant, because a cut ``blk_rows_done``
may make a free context active. PDR on that miter had not finished after
eight minutes and was stopped.

Results
-------

============================== ================ ================
sign-off mutant check          mutants-1        mutants-2
============================== ================ ================
all modules, caught            28 of 30         28 of 30
control logic, caught          17 of 20         19 of 20
survivors                      10, 13, 90,      10, 13, 94
                               94, 98           (all three proved)
============================== ================ ================

Mutants 90 and 98 are now caught by the extra bench's narrow run. Sign-off's
design, bench and coverage checks pass as before (14, 16 and 3 items), and
``make check-bench-fourstate`` passes the design's two runs and the rules
bench's three. The
design's own bench takes 9.9 s over its twelve runs (sign-off's
``rtl_simulation_s``) and the extra bench 2.5 s over its three.

Not covered
-----------

* At a release only the design's own bench counts, so 90 and 98 would show
  as survivors there again.
* The rules are not run on netlists, where gate-level simulation folds the
  clock gate cells into logic.
* The proofs start from zeros. From an arbitrary common start, the running
  best of mutant 10 can load a different stray value at the first reset edge,
  before any pass has run, and its proof does not cover that start.
* The proofs find each mutant by its text in the RTL and fail when the text is
  gone, so an RTL change near a mutant needs the script's entry updated.

mutants-3: the draw on the clock-gated RTL
==========================================

The RTL now gates the clock of every load-enabled bank of eight or more flops
(specification, "Clock gating"). On ``f85c185``, ``signoff run
signoff/yecla_lce.toml --only lock,design,bench,coverage,mutants -j 6`` passed
all five checks, and the mutant check caught 29 of 30 over all modules and 19
of 20 in control logic. The gating rewrote the backward update of
``lce_best``, so mutant 10 of mutants-2 is no longer drawn, and its proof was
dropped. Number 10 is now a mutant in ``lce_pkg`` that sign-off's own proof
finds equivalent. The other four survivors of mutants-2 came back, two of them
under new numbers.

==== ============================================== ==================================
#    mutant                                         answer
==== ============================================== ==================================
12   ``lce_line_store``: ``vec_we`` stuck at 0 in   proved, ``line_read``
     ``~vec_we``, in the logic of ``vec_read``      (13 in mutants-2)
90   ``lce_lane`` (lane 4): ``half_valid`` stuck    caught by the extra bench's narrow
     at 1                                           run (enable rules)
95   ``lce_search``: reset value of                 proved, ``bidir_done_reset``
     ``ctx_bidir_done`` stuck at 1                  (94 in mutants-2)
98   ``lce_window`` (backward): ``~write_slot[0]``  caught by the extra bench's narrow
     stuck at 1 in the even SRAM's enable           run (enable rules)
==== ============================================== ==================================

Sign-off's own equivalence proof did not clear 12 and 95, so it counts them as
survivors. The design's own bench alone catches 29 of 30 and 17 of 20 (96.7%
and 85.0%), so 90 and 98 still rest on the extra bench.

Proofs through the clock gates
------------------------------

Both proofs keep units that now hold clock gates, so the script had refused
them. It now keeps the gates of the kept units and folds each into load
enables. The kit's cell latches its enable while CLK is low and gives CLK AND
the latch, so the gated clock rises only at a clk_core edge whose enable was
high at the end of the low half. In a model with one step a cycle, where the
cut units' outputs hold for the cycle, a register on that clock loads exactly
as a register on clk_core with the gate's enable. The script moves every such
register to clk_core with that enable, and the test enable stays in it, held
at 0 as ``[[inserted]]`` holds scan_en. It fails on a gate of another shape,
on a gated clock that reaches anything but a register's clock, and on a
register left on any other clock. A first try with multiclock instead, which
steps half cycles at depth 12, had reached step 8 of the base case of
``line_read`` after three minutes and was stopped.

Each mutant is now found at the draw's place, the file and line of
``mutants.csv``. The reset value of mutant 95 stands twelve lines below the
place that the draw gives (the reset branch's condition), so that entry
searches a span of 13 lines, and the text must be found exactly once.

================= ========================== =============== ==================== ========= ========
mutant            units kept                 gates folded    may differ           induction time
================= ========================== =============== ==================== ========= ========
``line_read``     ``lce_search``,            34 gates,       ``vec_read``,        6 cycles  84 s
                  ``lce_line_store``         166 registers   ``vec_rdata``
``bidir_done_``   ``lce_search``,            36 gates,       ``ctx_bidir_done``   3 cycles  94 s
``reset``         ``lce_in_stream``          174 registers
================= ========================== =============== ==================== ========= ========

The times are for the whole script, of which the solver took 66 s and 71 s.
``make prove-mutants`` ran both in 3 min 8 s. ``vec_rdata`` is now a gated
bank that loads on ``vec_read``, so the mutant's extra reads load it too. The
proof shows that ``lce_search`` never samples it in a cycle where the two
copies differ.

``make prove-mutants-bad`` now gives the script two mutants that change
results, and passes only if both proofs fail. ``bad_best_gate`` keeps the
backward best's clock gate shut after reset, so a fold that lost a gate's
enable would prove it::

    FAIL  bad_best_first: sby says FAIL (see .../prove/bad_best_first/sby.log)
    PASS  the mutant proof refuses bad_best_first, which changes results
    FAIL  bad_best_gate: sby says FAIL (see .../prove/bad_best_gate/sby.log)
    PASS  the mutant proof refuses bad_best_gate, which changes results

Both fail in the base case at step 5, on ``u_best.g_ref[1].vx`` and ``vy``.
Run by hand, the fold also refused a netlist in which an inverter was added on
a gated clock::

    FAIL  a gated clock reaches $not pin A of stray, not a register's clock

Enable rules
------------

``make check-rules-bad`` still passes on the gated RTL, in 1 min 16 s. Both
hand-made copies fail on their rule, ``backward window: the even SRAM reads
alone`` and ``lane 4: the top-half clock gate opens without the half sums of
the cycle before``. With no mutant on, the extra bench's runs passed in the
sign-off run above.

Not covered
-----------

* The fold rests on the cut units' outputs holding for a cycle of clk_core, as
  every proof here always has. Units on clk_cfg are cut, and their outputs
  reach the kept units as such inputs.
* The check that every register ends on clk_core was not seen to fail on a bad
  input, and the stray-clock refusal was shown by hand only.
* ``make check-bench-fourstate`` was not run for this record.
* The proofs still start from zeros, as in mutants-2.
