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
