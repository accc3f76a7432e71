=====================
Design review
=====================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults below, each with its failing case.
The plan was then fixed as shown, and each finding is covered by the test or
run in the last column. Bench runs are named by their plusargs.

====== ======== ========================================== ======================================== ==========================================
id     severity failing case                               fix                                      test or run
====== ======== ========================================== ======================================== ==========================================
DR-1   high     The kit's SRAM model ORs a write into the  Own model of ``fakeram_256x64`` in which  ``tests/sram`` writes a word, overwrites it
                old word. The prefill puts column -3 in    a write replaces the word and read data  with its complement and reads it back (and
                slot 5, block 1's record writes column 5   is unknown after a cycle without         fails on an OR-ing model). Bench run
                there, and block 2 reads 0x5A OR 0xA5.     ``ce_in``, bound for RTL and netlists.   ``test=workload`` covers two block rows.
DR-2   high     The turnaround was stated as 4 cycles but  Median, clamp and address in one stage   Assertion in ``lce_search`` on every left
                the registers gave 6, and 7 on a half-pel  at the SRAM pins, the row registered     pair; ``FIGURE turnaround_cycles`` in
                row such as (0, +1).                       once in the interpolator, the lane feed  ``test=workload`` and ``test=halfpel``.
                                                           combinational: 4 cycles, 5 on a half-pel
                                                           row.
DR-3   high     Block 99 searches columns 96 to 102 while  A column's beats wait until the slot's   ``test=clamp``: vectors at the clamp
                record 100 writes column 104 into slot 0   last reader, the previous block with its limits, stream never stalled by the
                (column 96), so a refinement near -22      bidirectional pass, has finished.        source.
                pixels reads two columns mixed.
DR-4   high     With the column grid on the block grid     Column grid offset by 4 pixels, so zero  ``test=static`` against the model, and
                the zero vector sat on a span's first      falls on lane 4; clamp -56..+39.         ``FIGURE cycles_per_block``.
                offset, and static content took up to 285
                cycles a block.
DR-5   high     The cycle table left out the dependency    Passes ordered against the input record  Schedule model figures in the
                bubbles and the stream's stalls: 245 to    and dependencies filled with other work; specification, and ``FIGURE
                260 cycles a block.                        a pass-level schedule model; aim 240.    cycles_per_block`` of ``test=workload``
                                                                                                    held to 256.
DR-6   medium   Ties went to the lower lane within one     Each candidate carries its order index;  ``test=static`` (flat blocks at zero
                pass only, so a flat block at zero motion  the minimum tree and running best        motion, merged duplicate seeds) against
                picked (+1/2, 0) or (-1/2, 0) by pass      compare cost, then index.                the model.
                order.
DR-7   high     (a) A beat taken after the reset pin fell; Ready and valid outputs gated by the     ``test=reset_core`` and ``test=reset_cfg``:
                (b) a gated output buffer kept tvalid high synchronizer's asynchronously asserted   each reset alone in mid-traffic with the
                through reset; (c) a command written       output, clock gates open during reset,   output stalled, an access in the first
                during core reset was dropped.             commands pending until the core          cycle after reset, a command during the
                                                           acknowledges.                            core reset.
DR-8   medium   The lane band (y = 35 to 88 um) holds the  Lanes 0 to 4 west of the keep-out, 5 to  Floorplan check in CI (keep-out free of
                keep-out (y = 45 to 59 um).                7 east, sample bus above it on M5 to M7, cells and of M1 to M4 wiring) and the
                                                           coordinates derived by query.            placement picture.
DR-9   medium   At 7 lanes each 8-offset row takes two     7 lanes only if the schedule meets 292;  Schedule model at 8 and 7 lanes, with
                passes: 279 to 300 cycles against 292.     otherwise 8 lanes stay.                  the first cell count.
DR-10  medium   A per-block turnaround counts the row-end  Counted only between left neighbours in  ``test=halfpel`` (three block rows): the
                prefill and stalls.                        one row, leaving out stalls.             counter and the assertion quiet at row
                                                                                                    ends.
DR-11  low      The bidirectional pass needs the second    Each interpolator gives 8 samples for    ``test=halfpel`` with half-pel vectors in
                reference's samples beside the 248-bit     the bidirectional lane.                  both references, against the model.
                bus.
====== ======== ========================================== ======================================== ==========================================

The review found the clock periods, window geometry and clamp ranges, record
sizes, output widths, frame sum widths, SATD range, pin counts per edge,
outline and area, the input and AXI4-Lite budgets and the paths between the
clocks sound. The output budget needs no fix, because port budgets count from
the mean clock arrival at the port registers.
