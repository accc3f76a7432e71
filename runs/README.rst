====
Runs
====

One line for each run that decided something. Setup and hold are the worst
slack at the slow and fast corners over both modes; ``-`` marks a figure the
run did not produce. Each run has a record beside this file.

=============== ========= ============ ========= ========== ========== ========= =============== ======================
run             reached   RTL          WNS (ps)  TNS (ps)   hold (ps)  overflow  router DRC      area (um2, cells)
=============== ========= ============ ========= ========== ========== ========= =============== ======================
synth-1         synthesis 2c49ab2      -279      -          -          -         -               9,422 (7 lanes)
place-1         placement draft, 8     -117      -243       -4.6       -         -               11,815
route-1         GDS       f0e83fa+     +29.3     0          -1.6       0         0               10,636
signoff-1       sign-off  c05a33f      +22.8     0          +9.2       0         0               10,807
signoff-2       sign-off  819a3c6      +36.8     0          +11.4      0         0               10,812
signoff-3       sign-off  0632b66      +24.7     0          +11.4      0         0               11,030
signoff-4       sign-off  1b1b77c      +21.9     0          +11.7      0         0               11,244
signoff-5       sign-off  5408a6a      +30.4     0          +11.4      0         0               11,275
integ-1         hand-off  5408a6a      -         -          -          -         -               -
views-1         hand-off  32854f2      +30.4     0          +11.4      -         -               -
signoff-6       sign-off  f3d2cb5      +28.9     0          +10.8      0         0               11,089
release-1.0     release   f3d2cb5      +28.9     0          +10.8      0         0               11,089
integ-2         hand-off  f3d2cb5      -         -          -          -         -               -
views-2         hand-off  f3d2cb5      +28.9     0          +10.8      -         -               -
pins-1          hand-off  b8583a6      +24.7     0          +10.8      0         0               -
spares-1        GDS       0a8dee0      +22.9     0          +10.9      0         0               11,188
corridor-1      GDS       d8c5c83      +19.3     0          +10.8      0         0               -
signoff-7       sign-off  50ee459      +34.7     0          +10.5      0         0               11,212
release-1.1     release   50ee459      +34.7     0          +10.5      0         0               11,212
integ-3         hand-off  50ee459      -         -          -          -         -               -
views-3         hand-off  50ee459      +34.7     0          +10.5      -         -               -
eco-1           sign-off  6987561      +34.7     0          +10.5      -         0               11,212
signoff-8       sign-off  7163206      +34.7     0          +10.5      -         0               11,212
release-1.2     release   7163206      +34.7     0          +10.5      -         0               11,212
breakdown-1     power     7163206      -         -          -          -         -               -
lp-1            power     2f96b4d      +20.9     0          +2.8       0         0               11,383
lp-2            power     2f96b4d+     +26.4     0          -1.5       0         0               11,087
lp-3            power     dda0c09      +25.9     0          +9.2       0         0               10,951
lp-4            power     2beabdb+     +19.9     0          +8.9       0         0               10,896
lp-5            power     2beabdb      +21.8     0          +8.8       0         0               10,948
lp-6            power     2beabdb+     +20.2     0          +9.5       0         0               10,845
lp-7            power     b4096fe      +10.2     0          +9.4       0         0               10,834
signoff-9       sign-off  3d5ce77      +18.1     0          +9.0       0         0               10,720
release-1.3     release   1bd3238      +18.1     0          +9.0       0         0               10,720
gating-1        power     1bd3238      -         -          -          -         -               -
lp14-1          power     4ddba0b      +17.3     0          +8.4       0         -               11,081
lp14-2          power     6c3d8d4+     +16.9     0          +7.2       0         0               10,892
lp14-3          power     71dfa0c+     +16.6     0          +9.3       0         0               10,845
lp14-4          power     8a6f3d6+     +16.3     0          +8.7       0         0               10,930
signoff-10      sign-off  b3711df      +16.6     0          +8.7       0         0               10,856
release-1.4     release   e5a118c      +16.6     0          +8.7       0         0               10,856
signoff-11      sign-off  b3711df      +16.6     0          +8.7       0         0               10,856
speed-0         timing    cba943a      -74.3     -56,079    +8.9       -         -               -
fast-1          speed     cba943a      +16.0     0          +7.2       0         0               10,949
fast-2          speed     e8ed6ff      -23.6     -793       -20.7      -         -               -
fast-3          speed     03f1e7e+     +13.7     0          +9.4       0         0               -
prove-13        proof     d78a872      -         -          -          -         -               -
signoff-12      sign-off  d78a872      +16.0     0          +7.2       0         0               10,949
release-2.0     release   1f48c5f      +16.0     0          +7.2       0         0               10,949
signoff-14      sign-off  795162a      +16.0     0          +7.2       0         0               10,949
lp15-1          sign-off  343ef70      +15.8     0          +8.4       0         0               10,866
signoff-15      sign-off  5ec1e5d      +14.9     0          +8.3       0         0               10,867
release-1.5     release   221b3cb      +14.9     0          +8.3       0         0               10,867
fast21-1        synthesis 343ef70      -         -          -          -         -               59,207 cells
fast21-2        GDS       0141a65      +6.9      0          +8.8       0         0               -
signoff-16      sign-off  5ec1e5d      +4.9      0          +8.4       0         0               10,919
release-2.1     release   221b3cb      +4.9      0          +8.4       0         0               10,919
lp16-1          GDS       46f77ed      +10.3     0          +7.9       0         0               -
signoff-17      sign-off  b10622d      +16.5     0          +2.1       0         0               10,925
lp16-2          timing    b10622d+     +15.3     0          +5.3       0         0               -
lp16-3          timing    b10622d+     +16.1     0          +9.1       0         0               -
signoff-19      sign-off  2d49c47      +16.1     0          +9.1       0         0               10,935
release-1.6     release   bb0b608      +16.1     0          +9.1       0         0               10,935
fast22-1        GDS       46f77ed      +9.9      0          +8.7       0         0               -
signoff-18      sign-off  b10622d      +14.4     0          +8.6       0         0               11,001
release-2.2     release   bb0b608      +14.4     0          +8.6       0         0               11,001
=============== ========= ============ ========= ========== ========== ========= =============== ======================

* synth-1 (``first-synthesis.rst``): both lane counts, 7 kept. Slack is the
  synthesis estimate with ideal clocks and wires by fan-out.
* place-1 (``first-placement.rst``): the first placement, at 8 lanes on a draft
  of the RTL before its first commit. Slack from the layout tool at the slow
  corner with ideal clocks.
* route-1 (``first-route.rst``): the first layout to GDS at 7 lanes, judged by
  the sign-off command's layout and timing checks with extracted parasitics.
* signoff-1 (``signoff-1.rst``): ``make signoff`` from a clean clone, the whole
  sign-off run. Timing, layout, DRC, LVS, IR drop and the gate-level runs
  pass; structure, crossings and exceptions failed and were fixed in
  819a3c6.
* signoff-2 (``signoff-2.rst``): the same on 819a3c6. 28 checks pass and
  only ``record`` fails, for want of a recorded row.
* signoff-3 (``signoff-3.rst``): the same on 0632b66, with ``--record``. The
  run wrote ``runs/signoff.csv``; its area is sign-off's cell area, which
  counts the clock tree and repair buffers.
* signoff-4 (``signoff-4.rst``): the first whole run after the second
  review's fixes. The sign-off command passed; the project's scan trace failed
  on a renamed scan-out gate and was fixed in 0671670.
* signoff-5 (``signoff-5.rst``): the same on 5408a6a, with ``--record``.
  SIGNOFF PASS and every own check passed: the design is signed off.
* integ-1: signoff-5's layout rebuilt, with the clock
  insertion at both corners, the leakage, the abstract's pins and keep-out,
  and the unit picture for *Yecla-LCE integration notes*.
* views-1 (record *views-1*): the hand-off views of the signoff-5 layout,
  checked as the chip reads them and timed in a wrapper beside the sign-off's
  slack check. The views agree with sign-off to within 10 ps at the inputs
  and are 3 to 26 ps pessimistic at the outputs.
* signoff-6 (``signoff-6.rst``): ``make signoff`` with ``--record`` from a
  clean clone of f3d2cb5, after clock gating throughout and the closure
  review's checks. SIGNOFF PASS and every own check passed.
* release-1.0 (``release-1.0.rst``): ``make handoff`` and ``signoff run
  --release`` in the same clone, right after signoff-6.
* integ-2 (``integ-2.rst``): the integration notes' clock insertion, leakage,
  pins and keep-out figures and the unit picture, on signoff-6's build.
* views-2 (record *views-2* in ``views.rst``): the views of release 1.0 timed
  in the wrapper against signoff-6's slack check.
* pins-1 (``pins-1.rst``): the pins in one group for each interface, taken
  to GDS and the hand-off views. Slack is from the sign-off's slack check
  alone, and the whole sign-off run is still to come.
* spares-1 (``spares-1.rst``): the 1,000 spare cells of release 1.1, to GDS
  on release 1.0's netlist, with the own checks and the sign-off's
  structure, clocks, crossings, equiv, slack, constrained and placement
  checks run one at a time. All of them passed.
* corridor-1 (in ``release-1.1.rst``): the sensor corridor alone, to GDS on
  the main build, with the route stage's global route figures and the
  sign-off's slack check alone. Its setup led to the 20 ps repair margin.
* signoff-7 (``release-1.1.rst``): ``make signoff SIGNOFF_RECORD=--record``
  from a clean clone of release 1.1, the whole sign-off run and the own
  checks, with the sensor's supply figures.
* release-1.1 (``release-1.1.rst``): ``signoff run --release`` in the same
  clone after ``make handoff``.
* integ-3 (figures in the integration notes): ``make handoff-figures`` and
  ``make abstract-report`` on signoff-7's build folder, right after it.
* views-3 (record *views-3* in ``views.rst``): the views of release 1.1
  timed in the wrapper against a slack check on signoff-7's layout.
* eco-1 (``release-1.2.rst``): the first sign-off of release 1.2's metal-only
  change on 1.1's layout, in the working build. 29 checks passed, the frozen
  check among them with 13 nets rerouted; ``record`` failed for want of a
  row. Overflow is ``-`` because the change's patch nets are routed in a
  session of their own, whose global route saw only those nets.
* signoff-8 (``release-1.2.rst``): ``make signoff`` with ``--record`` from a
  clean clone, building release 1.1 and the change, both sign-off runs side
  by side. SIGNOFF PASS for both, and every own check of both passed.
* release-1.2 (``release-1.2.rst``): ``signoff run`` of the change's
  configuration with ``--release`` in the same clone. SIGNOFF PASS, nothing
  open.
* breakdown-1 (``power-breakdown.rst``): ``make power-breakdown`` on
  signoff-8's sign-off run folder, the power of release 1.2 by group, unit,
  layout step and cell type, with the leakage at SS and estimates for the
  levers of release 1.3. The standard cells draw 35.84 mW, so the cut is
  3.58 mW.
* lp-1 to lp-7 (``lp-1.rst`` to ``lp-7.rst``): the layouts of release 1.3,
  each taken to GDS by 1.3's flow and priced by the sign-off's power check
  alone (``--only power``) and ``make power-breakdown``. Slack and area are the
  flow's own on the final database (area less the SRAMs); ``+`` marks a
  commit with settings changed in a worktree, as each record says. The
  standard cells drew 36.56, 36.42, 35.55, 34.36, 35.35, 34.12 and 34.01 mW,
  against 35.84 mW in signoff-8 and a goal of 32.26 mW. lp-7's settings are
  release 1.3's. A full sign-off run on lp-7's layout read setup +18.1 ps at
  SS and hold +9.0 ps at FF.
* signoff-9 and release-1.3 (``release-1.3.rst``): ``make signoff`` with the
  record in a clean clone of ``3d5ce77``, which built all three releases and
  ran their sign-off (1.1 PASS, 1.3 OPEN on its power goal, 1.2's run killed
  for want of memory and run again beside release-1.3: PASS), then ``--release``
  on 1.3's configuration in the same clone at ``1bd3238``: SIGNOFF FAIL on the
  power goal alone (34.006 mW against 32.258 mW). Release 1.3 is not signed
  off.
* gating-1 (``gating-1.rst``): the ungated registers of signoff-9 by group,
  with their load and change shares, clock pin power and the condition under
  which each is unused, an enable and its duty on 1.2's RTL for each, and
  each gate's estimated saving (3.025 mW against the 1.749 mW missing), taken
  before release 1.4's first RTL edit.
* lp14-1 to lp14-4 (``lp14-1.rst`` to ``lp14-4.rst``): the layouts of release
  1.4's gated RTL with 1.3's flow, each priced by the sign-off's power, slack
  and clock checks (and routing from lp14-2 on). Slack and hold here are the
  sign-off's; area is the flow's less the SRAMs. The standard cells drew
  32.131, 31.732, 31.792 and 31.710 mW against the goal of 32.258 mW.
  lp14-4's settings are release 1.4's, with each port's buffer kept from
  repair added after it.
* signoff-10, release-1.4 and signoff-11 (``release-1.4.rst``): the sign-off
  run of release 1.4 with ``--record`` in a clean clone of ``b3711df``
  (SIGNOFF PASS, 28 checks), ``--release`` in the same clone at ``e5a118c``,
  which commits its record (SIGNOFF PASS, 29 checks, nothing open), and
  ``make signoff`` with the record in another clean clone of ``b3711df``,
  which built releases 1.1, 1.2 and 1.4 and ran every own check and the three
  sign-off runs one after another (SIGNOFF PASS for each). Release 1.4's
  standard cells draw 32.046 mW against the goal of 32.258 mW. Area here is
  the sign-off's cell area.
* speed-0 (``speed-0.rst``): release 1.4's routed database, as ``make
  lp-final`` builds it at ``cba943a``, timed at release 2.0's periods (757.5
  and 1515 ps) on the flow's own extraction, before any layout edit of 2.0.
  Slack and hold are the flow's. At 1.4's periods the same script reads
  +9.9 ps and +8.9 ps against signoff-10's +16.6 and +8.7 ps. 1,822
  endpoints fail at SS, and with every failing path's cells in SLVT 101 still
  fail, at -24.8 ps, within the Vt limits.
* fast-1 (``fast-1.rst``): release 1.4's flow at release 2.0's periods, with
  synthesis at 757.5 ps, signed off without the record (every check but
  the record passes). Standard cells 36.352 mW against 39.828 mW, SLVT
  18.0%, tree skew 34.1 ps.
* fast-2 (``fast-2.rst``): fast-1 with 70 clones of 65 clock gates whose
  registers spread over 50 um, judged at the clock tree (the slack and hold
  are the tree stage's): no less skew and 35 ps less setup, so dropped.
* fast-3 (``fast-3.rst``): release 1.4's synthesized netlist laid out with
  fast-1's flow, the sign-off's slack, power and clocks checks alone: repair
  in layout closes the grade without synthesis at its period, at 0.51 mW
  more and 2.3 ps less setup. The ``+`` marks 1.4's netlist in place of
  2.0's synthesis.
* prove-13 (``prove-13.rst``): mutant 13 of release 1.4's draw, the last
  survivor without a proof, proved to change no output under a bound on the
  lane feed's ``diff_y`` that a second proof establishes over the vector
  loop (``make lp-prove-mutant-13``, and ``fast-prove-mutants`` on 2.0).
* signoff-12 and release-2.0 (``release-2.0.rst``): release 2.0 signed off
  with the record, then at ``--release`` with nothing open. Standard cells
  36.352 mW against 39.828 mW.
* signoff-14 (``release-2.0.rst``): ``make signoff`` in a clean clone
  rebuilt and signed off releases 1.1, 1.2, 1.4 and 2.0 one after another,
  each record equal to its release run's, with every own check and its bad
  inputs; every step passed. The row gives 2.0's figures.
* lp15-1, signoff-15 and release-1.5 (``release-1.5.rst``): release 1.5,
  1.4's RTL with the frame start patch and the SRAM check derate. lp15-1
  failed the electrical check on 20 SE pins of one weak scan enable net,
  which the flow could not see while ``scan_en`` is a constant; the route
  stage now repairs that tree with the constant lifted, and signoff-15
  passed with the record.
* fast21-1, fast21-2, signoff-16 and release-2.1 (``release-2.1.rst``):
  release 2.1 at 1.32 GHz on 1.5's RTL. fast21-1's synthesis at 757.5 ps
  overfilled the floorplan's band and stopped there (the row gives its cell
  count); fast21-2 mapped the netlist at 841.7 ps and closed (the flow's own
  figures; its sign-off passed 26 checks and was stopped when the route
  stage changed), and signoff-16 passed with the record after the route
  stage's scan enable repair.
* lp16-1, signoff-17, lp16-2, lp16-3, signoff-19 and release-1.6
  (``release-1.6.rst``): release 1.6, 1.5's RTL with the framing error
  patch. signoff-17 failed its hold goal (+2.1 ps) on the input stream,
  because the flow had picked the port budgets' reference register before
  any wire was estimated. lp16-2 read the budgets again on the routed tree
  (sign-off's timing check alone: +5.3 ps), lp16-3 also repaired the core's
  input ports 5 ps beyond the margin (+9.1 ps), and signoff-19 passed with
  the record. lp16-1's row gives the flow's own figures; lp16-2 and lp16-3
  ran with the route and ECO scripts that ``2d49c47`` commits, the second
  with both changes.
* fast22-1, signoff-18 and release-2.2 (``release-2.2.rst``): release 2.2
  at 1.32 GHz on 1.6's RTL, with 2.1's flow unchanged. fast22-1's row gives
  the flow's own figures.
