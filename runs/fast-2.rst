fast-2: clock gates cloned where their registers spread
=======================================================

fast-2 is fast-1 with each clock gate cloned where its registers spread,
judged at the clock tree. At fast-1's placement 65 of the 197 gates drive
registers spread over more than 50 um of half perimeter (the window write
gates over 130 to 141 um, each lane's accumulator gate of 417 registers over
65 to 89 um), and the plan names cloning as the way to balance such branches
to the 40 ps skew target. Before the tree, ``flow/fast/clone_gates.tcl``
split the registers of each such gate into clusters of at least 16 along its
wider side, moved each cluster after the first to a clone at its middle with
the gate's clock, enable and test enable, and left legalizing to the
placement after the tree. The run also had power recovery at one round,
since fast-1's second round changed none of 26,887 candidates; the tree
stage does not read that setting.

It ran with the files of ``e8ed6ff`` in a worktree of its own on 6 threads
(``make fast-cts``), from its own synthesis and placement, which equal
fast-1's. The tree report is ``scripts/clock_report.tcl`` on the tree
stage's database, with placement parasitics.

::

    clones: u_win_bwd.u_wdata_gate.u_icg, 73 sinks over 141.4 um, 2 clones
    clones: 70 clones of 65 gates
    gates: 267 enables, worst slacks of 4_cts (ps): -22.40 -6.66 25.38 25.73 37.60
    4_cts ss: setup WNS -23.6 TNS -793.4, hold WNS -18.4 TNS -1778.2 (ps)

================================= ============ ============
at the tree stage                 fast-1       fast-2
================================= ============ ============
clock gate cells                  197          267
setup at SS, func                 +11.8 ps     -23.6 ps
worst gate enable                 +11.8 ps     -22.4 ps
hold at FF, func                  -18.4 ps     -20.7 ps
clk_core: earliest, latest        217.9, 251.9 223.3, 257.6
clk_core: skew, mean              34.0, 226.5  34.3, 231.3
clk_cfg skew, balance             26.4, 0.1    26.4, 2.5
================================= ============ ============

The clones bought no skew (34.3 against 34.0 ps) and made the tree 5 ps
longer, while setup fell by 35 ps. Each clone puts one more gate on its
enable's net and sits at the middle of its registers, away from the enable's
source, and a gate's enable is captured at the gate's own clock, which comes
before its registers' clock. The spread of a gate's registers is not what
sets the skew here: the tree builder buffers each gated branch on its own
below the gate, so a wide branch is already cut up. fast-2 was stopped at
the tree, and release 2.0 leaves the gates uncloned (``0255188`` takes the
clones out again). The skew of fast-1's routed layout is 34.1 ps in the tree
report, inside the 40 ps target, with no useful skew.

Not checked
-----------

fast-2 was not routed or signed off, so its power, IR drop and Vt mix were
not measured. Other spans or cluster sizes were not tried.
