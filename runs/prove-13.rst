prove-13: mutant 13 of release 1.4's draw proved
================================================

Mutant 13 sets bit 3 of the length in one inlined copy of ``lce_bits`` to 0,
the copy for ``diff_y`` in lane 5 of the lane feed. A vertical difference of
magnitude 128 to 255 then gets a code length of 1 bit instead of 17, and no
other value changes. Every vertical component in the engine stays within the
window (-56 to 55), so ``|diff_y|`` is at most 111 and the change never shows.
The bench cannot reach those inputs, and the earlier proof, which kept the lane
feed and the search with every other unit cut, did not finish, because the
range is held by the loop through the lanes, ``lce_best`` and the line vector
SRAM.

Method
------

We prove it in two parts, both from the zero start with the core reset held
over two edges, as in the other mutant proofs.

1. ``bound.py`` proves on the unmutated design that ``u_feed.diff_y`` stays
   within -127 to 127. It keeps the search, the lane feed, the lanes and
   ``lce_best`` whole and cuts the lanes' costs. The supporting invariants put
   every register that holds a vertical component within the window, and tie
   each table row outside the window to pass mask bits that are clear. The
   line vector SRAM is cut: its read data is assumed in range and its write
   data is asserted in range, which is sound because a read returns only a
   word written at an earlier edge or the zero start.
2. ``prove.py`` compares the mutant with the design on the lane feed alone and
   assumes the same bound on the design copy's ``u_feed.diff_y``. The
   assumption is read from the same entry of the mutant table that part 1
   proves, and ``prove.py`` runs part 1 first and fails if it fails.

Results
-------

Run on 2.0's copy (``build/yecla_lce_fast/src``), which is 1.4's gated copy
unchanged. The figures are wall-clock times on this machine.

================================= ===================== =========================
proof                             before                after
================================= ===================== =========================
mutant 13 (``lane_bits_length``)  open, does not finish PASS, 1 min 52 s in total
bound on ``diff_y``               none                  PASS, 24-induction, 33 s
half-pel row above the window     none                  refused, induction fails
length change at ``|diff_y| = 1`` none                  refused, counterexample
miter without the assumption      none                  fails, counterexample
================================= ===================== =========================

::

    PASS  lane_bits_length_bound: proved by 24-induction in 33 s
    343 outputs and registers compared, 0 allowed to differ (none), 0 invariants, 1 assumptions
    PASS  lane_bits_length: proved by 6-induction in 6 s: the mutant changes no output
    FAIL  lane_bits_length_bound_half_row_open: sby says UNKNOWN after 42 s
    FAIL  bad_lane_bits_one: sby says FAIL after 5 s

The bound needs an induction depth of 24, because a result reaching an idle
chain is ruled out only by the issue about 18 edges earlier. Depth 20 fails
induction. Without the assumption the mutant miter fails, so the bound carries
the proof. Yices had not finished the mutant miter after ten minutes until the
two copies' common cells and registers were merged before the proof (99
registers become 65).

Not checked
-----------

* The copy that the draw changes was traced in the mutated netlist of
  fast-1's sign-off run: the changed mux gives the second length of a lane's
  sum, and its register feeds seven absolute values, one for each lane, so it
  is ``diff_y``. Which lane's copy it is was not traced. The bound holds for
  ``diff_y`` whatever the lane, and the miter changes lane 5's copy. The
  horizontal differences ``diff_x`` are not bounded by this proof.
* The weakened clamp is refused by a failed induction step, not by a trace
  from reset.
* The proofs share the other mutant proofs' model: a two-valued start from
  zeros, scan held off, and unknown SRAM read data taken as zero.
