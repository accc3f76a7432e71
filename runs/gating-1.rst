gating-1: registers clocked for nothing in release 1.3
======================================================

Release 1.3 (run signoff-9, ``signoff/yecla_lce_lp.toml`` at ``1bd3238``)
missed its power goal by 1.749 mW: its standard cells drew 34.006 mW against
32.2575 mW. This record takes that run apart by register group before any RTL
edit of release 1.4, to find which registers a clock gate would stop and what
each gate would save. The tables below come from ``make gating-record`` on
signoff-9's folder, with the group table ``eco/clock_gates/gates.tsv``.

The activity file's unit
------------------------

The sign-off's activity file gives transitions per second. Its clock port
reads 2.375e9 at 1.188 GHz, two transitions a cycle, so one change of a
register's output is one transition. ``scripts/gating_estimate.py`` of release
1.3 divided by 2 as well as by the clock, which halved every rate. With the
division by 2 taken out, the ungated registers of signoff-9 fall in these bins:

==================== ================= =================
changes per cycle    1.3's record      unit corrected
==================== ================= =================
under 1%             1,137 / 1.561 mW  889 / 1.214 mW
1% to 10%            563 / 0.844 mW    572 / 0.816 mW
10% and over         2,125 / 4.223 mW  2,364 / 4.597 mW
all                  3,825 / 6.627 mW  3,825 / 6.627 mW
==================== ================= =================

How the groups were taken
-------------------------

Each ungated register of the final netlist was traced to the clock port
through buffers, and grouped by its RTL name without indexes. For every group
of three flops or more we read the RTL for when it loads and when its value is
unused or unchanged, and chose an enable from a register of the same domain:
a valid, state or load flag, or a shallow decode of flops. The load share on
1.2's RTL and the proposed enable's duty were counted in the workload run of
the locked bench (seed 1, from the core reset's release to the end), by
counters bound into the units beside the bench. Shares are of clk_core
cycles. The ``u_regs.cfg_*`` registers run on clk_cfg, at half that rate, so
their savings below are high by about half; they are 0.02 mW in all.

The saving of a gate is estimated from signoff-9's own figures. A register
that holds draws 1.338 uW on its clock pin (the intercept of internal power
against the output's change rate, over the 3,825 ungated registers). The leaf
buffers of the trees draw 4.035 mW with their nets for 6,824 register clock
pins clocked at full rate, 0.591 uW a pin; the trunk above them toggles
whatever the gates do and is left out. A gate of up to x4 draws 0.603 uW
closed and 2.147 uW open (fitted against the enable's duty over the run's 49
such gates). A gate at duty d over n registers then saves
n (1.338 + 0.591)(1 - d) uW less 0.603 (1 - d) + 2.147 d + 0.591 uW. At a
duty under 10% one register already pays for a gate, and at the lanes' 84%
eight do, so every group of three flops or more with its own enable gets one.

.. include:: gating-1-tables.rst

The lanes' gates also hold the differences, butterflies and accumulators
still in the 16% of cycles without a row, since their input registers no
longer take the feed's changing outputs (the feed's prediction bus changed in
1,682 of the 17,879 cycles without a load). That saving is not in the
estimate.

SRAM accesses whose data is unused
----------------------------------

Counted in the same run with a module bound beside the bench, 2,597 of the
191,687 SRAM reads return a word that never reaches an output, all in the
window SRAMs (1.36% of their reads): the SRAM of a pair that holds the right
column when every valid lane of a pass sits at the left column, and the first
row of a bidirectional pass that an integer-phase window reads twice. The line
SRAMs read nothing unused. The SRAMs' Liberty power has no condition on its
clock pin, 1.345 pJ on each edge whether the SRAM is enabled or not
(3.196 mW each), so skipping those reads would save under 0.005 mW of the
total power under the sign-off's model, and nothing of the goal, which leaves
macro power out. No enable rule was changed for them.

Margin
------

The gates add up to 3.025 mW against the 1.749 mW missing, a margin of
1.276 mW (73%). The estimate leaves out the new gates' enable flops (11), the
trees' rebalancing and the layout's repairs, which the layout records measure.
