Release 1.4: clock gates in the RTL
===================================

This folder holds the RTL change that makes release 1.4. It adds clock
enables where release 1.2's registers are clocked for nothing, and changes no
function, port, register, cycle or constraint. ``make`` applies the patch to a
copy of 1.2's patched sources in ``build/yecla_lce_lp/src``, so ``rtl/`` and
``eco/frame_report`` stay as they are and 1.1 and 1.2 still build from them.

The change comes after RTL freeze because release 1.3's layouts could not
reach the power goal without it. Its record (``runs/release-1.3.rst``, "Why
the goal is missed", and ``runs/lp-7.rst``) found 3,825 registers on ungated
clocks, most of them changing in a few cycles, which with the tree buffers
that drive them on every edge are most of the 1.749 mW still missing.
``runs/gating-1.rst`` takes those registers apart by group before the change.

=============== ==============================================================
file            content
=============== ==============================================================
``rtl.patch``   the gates, each an ``lce_clock_gate`` with ``scan_en`` on its
                test pin and its enable from a register, in the lanes, the
                search, the best unit, the lane feed, the intra predictor, the
                input and output streams and the register file
``gates.tsv``   every group of ungated registers that was examined, with its
                load share and enable duty on 1.2's RTL, when its value is
                unused or unchanged, and the gate it gets or why it gets none
=============== ==============================================================

The lanes' gates hold their row registers between passes and each butterfly
stage while its input is not valid, so the differences and butterflies stay
still without any gating logic in the datapath. The search's gates take new
one-cycle flags (``neighbour_load``, ``bound_load``, ``place_load``,
``rec_loaded``, ``changed_past``) where the exact load came from logic too deep
for a gate, and the intra predictor one (``running_moved``).
