=====================
Design review
=====================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults below, each with its failing case.
The plan was then fixed as shown, and each finding is covered by the test or
run in the last column. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - The kit's SRAM model ORs a write into the old word. The prefill puts column -3 in slot 5, block 1's record writes column 5 there, and block 2 reads 0x5A OR 0xA5.
     - Own model of ``fakeram_256x64`` in which a write replaces the word and read data is unknown after a cycle without ``ce_in``, bound for RTL and netlists.
     - ``tests/sram`` writes a word, overwrites it with its complement and reads it back (and fails on an OR-ing model). Bench run ``test=workload`` covers two block rows.
   * - DR-2
     - high
     - The turnaround was stated as 4 cycles but the registers gave 6, and 7 on a half-pel row such as (0, +1).
     - Median, clamp and address in one stage at the SRAM pins, the row registered once in the interpolator, the lane feed combinational: 4 cycles, 5 on a half-pel row.
     - Assertion in ``lce_search`` on every left pair; ``FIGURE turnaround_cycles`` in ``test=workload`` and ``test=halfpel``.
   * - DR-3
     - high
     - Block 99 searches columns 96 to 102 while record 100 writes column 104 into slot 0 (column 96), so a refinement near -22 pixels reads two columns mixed.
     - A column's beats wait until the slot's last reader, the previous block with its bidirectional pass, has finished.
     - ``test=clamp``: vectors at the clamp limits, stream never stalled by the source.
   * - DR-4
     - high
     - With the column grid on the block grid the zero vector sat on a span's first offset, and static content took up to 285 cycles a block.
     - Column grid offset by 4 pixels, so zero falls on lane 4; clamp -56..+39.
     - ``test=static`` against the model, and ``FIGURE cycles_per_block``.
   * - DR-5
     - high
     - The cycle table left out the dependency bubbles and the stream's stalls: 245 to 260 cycles a block.
     - Passes ordered against the input record and dependencies filled with other work; a pass-level schedule model; aim 240.
     - Schedule model figures in the specification, and ``FIGURE cycles_per_block`` of ``test=workload`` held to 256.
   * - DR-6
     - medium
     - Ties went to the lower lane within one pass only, so a flat block at zero motion picked (+1/2, 0) or (-1/2, 0) by pass order.
     - Each candidate carries its order index; the minimum tree and running best compare cost, then index.
     - ``test=static`` (flat blocks at zero motion, merged duplicate seeds) against the model.
   * - DR-7
     - high
     - (a) A beat taken after the reset pin fell; (b) a gated output buffer kept tvalid high through reset; (c) a command written during core reset was dropped.
     - Ready and valid outputs gated by the reset synchronizer's output, clock gates open during reset, commands pending until the core acknowledges. The synchronizer's output fell at once with the pin until DR-12, and now falls two edges after it.
     - ``test=reset_core`` and ``test=reset_cfg``: each reset alone in mid-traffic with the output stalled, an access in the first cycle after reset, a command during the core reset.
   * - DR-8
     - medium
     - The lane band (y = 35 to 88 um) holds the keep-out (y = 45 to 59 um).
     - Keep-out derived by query, with a hard blockage, no rows and M1 to M4 routing blockages; the placer spreads the lanes on both sides (no fences), and the sample bus crosses it above M4.
     - Floorplan check in CI (keep-out free of cells and of M1 to M4 wiring) and the layout picture.
   * - DR-9
     - medium
     - At 7 lanes each 8-offset row takes two passes: 279 to 300 cycles against 292.
     - 7 lanes only if the schedule meets 292; otherwise 8 lanes stay.
     - Schedule model at 8 and 7 lanes, with the first cell count.
   * - DR-10
     - medium
     - A per-block turnaround counts the row-end prefill and stalls.
     - Counted only between left neighbours in one row, leaving out stalls.
     - ``test=halfpel`` (three block rows): the counter and the assertion quiet at row ends.
   * - DR-11
     - low
     - The bidirectional pass needs the second reference's samples beside the 248-bit bus.
     - Each interpolator gives 8 samples for the bidirectional lane.
     - ``test=halfpel`` with half-pel vectors in both references, against the model.

The review found the clock periods, window geometry and clamp ranges, record
sizes, output widths, frame sum widths, SATD range, pin counts per edge,
outline and area, the input and AXI4-Lite budgets and the paths between the
clocks sound. The output budget needs no fix, because port budgets count from
the mean clock arrival at the port registers.

Second review
=============

After the first full pass, a second reading of the plan against the
requirements reported six more cases, again without running anything. Each
case was then tested on the design as it stood. All six held for the plan.
Cases 1 to 4 failed on the design too and were fixed. Cases 5 and 6 were
already settled by the specification and pass their new tests.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-12
     - high
     - A reset pin that falls just before an edge reached the ready and valid ports, flop inputs, clock gate enables and the register file between clock edges, through the synchronizer's asynchronous clear. A DMA flop or a register could go metastable, and neither timing nor zero-delay simulation saw it.
     - Assertion and release both pass a plain two-stage synchronizer. Ports, synchronous resets and clock gates take only its last stage. A reset pulse lasts at least three clock periods.
     - ``test=reset_core`` and ``test=reset_cfg`` drop the pin between edges and check that the ports change only after an edge and that the register file does not see the core reset early. Sign-off's crossings check takes each pin as a synchronizer input.
   * - DR-13
     - high
     - The turnaround left out every cycle in which the next block was not active. That hid the cycles in which the engine itself held the next block's rows, waiting for the previous block's intra pass, and its own latency from the port to the seed 0 issue: up to 24 cycles in ``test=workload``.
     - One rule for the counted cycles in the specification, the monitor, the schedule model and the RTL counter: only the source's delay of the next block's first nine beats and a full output are left out. Each block buffer keeps its own left column for intra, so rows no longer wait for the older block's intra pass, the header is taken at the end of the drain, and seed 0 issues in the cycle the rows are done. The largest turnaround is now 6.
     - ``make check-turnaround`` (in CI) measures every left pair of every bench run apart from the RTL counter, holds it to 6 and compares the two.
   * - DR-14
     - medium
     - The two clock pins were assumed aligned. With the routed layout of signoff-3, clk_cfg arriving 30 ps after clk_core breaks hold on a clk_core to clk_cfg path by 1.8 ps at FF, and the timing views do not show these paths to the chip.
     - Paths between the clocks carry 30 ps of pin skew in their setup and hold uncertainty, in both modes, and the skew is a rule for the chip (*Yecla-LCE integration notes*, Clocks).
     - Sign-off's slack check in both modes, on a layout repaired with the allowance.
   * - DR-15
     - medium
     - After a core reset in mid-frame, software had no event for the lost frame, and the result DMA could join the next frame's results to the partial one.
     - The parser drops beats until the next ``tuser``. IRQ_STATUS.ABORTED reports the frame, block number 0 marks the next frame's first result, and the result DMA is to be restarted (*Yecla-LCE integration notes*, Resets).
     - ``test=reset_core``: resets inside a block record and with a frame start in the skid buffer, ABORTED only for a frame in progress, and the next frame's results against the model.
   * - DR-16
     - medium
     - Neighbours and intra pixels outside the frame, and stale line memory contents in a second frame's first row, could be read differently by the model and the RTL.
     - Already specified: outside neighbours are (0, 0) at cost 0, intra pixels outside are 128, and no frame's first row reads the line memories. The specification now says so for later frames too.
     - ``test=edges`` (two frames, sensitive to stale lines and to the outside cost), model tests, and the four-state runs of ``test=workload`` (240 blocks wide) and ``test=edges``.
   * - DR-17
     - low
     - The order of the two averages of a diagonal half-pel sample was open, and the readings give different values.
     - Already specified: vertical first, then horizontal, for search and the bidirectional prediction.
     - Model tests and the unit test ``tb_diagonal`` with upper pixels 0, 0 and lower pixels 1, 3 (sample 2).

Closure review
==============

Before hand-off, the signed-off design of run signoff-5 was read again as an
integrator would read it, and five items were still open. Each was answered
by a change or a new check, and the hand-off views added a sixth.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-18
     - medium
     - The requirements ask for clock gating throughout, but the search (about 2,400 flops), the input stream and the line store had no clock gate, and other units kept wide registers on enable muxes. Only 52.1% of the flops were gated.
     - Every bank of eight or more flops with a load enable is clocked through ``lce_clock_gate``, with ``scan_en`` on its test enable (specification, "Clock gating"). Three groups of registers stay ungated, with their reasons listed in the specification and in the report. 71.7% of the flops are gated and synthesis went from 60,823 to 58,148 cells.
     - ``make clock-gating-report`` on the final netlist, in ``make signoff``. It failed on the netlist of signoff-5 with 117 ungated load-enabled banks.
   * - DR-19
     - medium
     - Five mutants survived the sign-off mutant check, and four of them rested on an argument that they change no output.
     - The window pairs' SRAMs read together and the lanes' top-half gate opens only after the half sums: both rules are in the specification ("Enables") and checked in the enable rules bench. The others have complete proofs of equivalence from reset.
     - The enable rules bench (an extra sign-off bench, ``make check-rules-bad``) and ``make prove-mutants`` (``prove-mutants-bad`` must fail), each shown failing on its mutant applied by hand.
   * - DR-20
     - medium
     - The bench accepted any MAX_TURNAROUND from the model's figure up to 6, so the sign-off mutant check could not see a wrong turnaround counter.
     - The bench compares the register exactly with the turnaround that the monitor measured for the same run, kept in ``tests/turnaround/figures``.
     - The sign-off bench, and ``make check-turnaround-bad``, where the counter mutant applied by hand fails 10 of 12 runs.
   * - DR-21
     - low
     - No case held the output stalled right up to a block's E0, and none stretched the drain past one cycle while the next header waited.
     - The ``stalls`` case does both, in one frame each, and its turnaround stays at 6.
     - ``test=stalls`` in the bench and in ``make check-turnaround``.
   * - DR-22
     - low
     - The datapath unit tests and the eight-lane core test were not run in CI.
     - ``make test-unit`` runs them, and ``make test`` includes it.
     - CI (``.ci/run``).
   * - DR-23
     - high
     - The LEF abstract as the layout tool wrote it closed the sensor keep-out on M1 to M4, left gaps in the obstructions through which a chip router could run, and marked the clock pins as signals.
     - The hand-off abstract closes M1 to M7 over the block except the keep-out, leaves M1 to M4 open there, and marks the clock pins (*Yecla-LCE integration notes*, Hand-off views).
     - ``make check-views``, in ``make signoff``, with ``check-views-bad`` failing on the abstract as written.

Release 1.1 review
==================

Release 1.1 changes the layout alone, so that the chip can reach the sensor,
find each interface's pins together and make a late fix in metal. Its plan
was reviewed before the change, and the review left four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-24
     - high
     - A corridor exactly 16 pitches wide (0.768 um on M5) keeps only 12 M5 tracks at the 72 nm spacing that the abstract's obstruction needs on both sides, and the chip's M7 wires could not reach M4, since the M6 landing inside the keep-out was 88.5% obstructed in 1.0's abstract.
     - Strips of 20 pitches on M5 and M7 (0.96 and 1.28 um), 17 usable tracks each, and an M6 landing of their width between two M6 straps inside the keep-out, all kept free by routing blockages and left open in the abstract (specification, "Sensor corridor").
     - ``make check-floorplan`` measures the strips, their tracks and the landing, and ``make check-floorplan-routed`` fails on any wire of the block in them; ``check-floorplan-bad`` (corridor moved onto a strap) and ``check-floorplan-routed-bad`` (a wire added in the M5 strip) fail. ``make check-views`` fails when the abstract obstructs an opening (``check-views-bad``, an M7 obstruction).
   * - DR-25
     - high
     - A spare flop with its clock pin tied low is an unclocked register and fails sign-off's constrained check, and one wired later to the nearest clock leaf lands on a gated branch about seven times in ten.
     - Spare flops get no dont_touch, and their clock pins join ``clk_core`` before the tree is built, on branches without a clock gate. Spare gates keep dont_touch.
     - ``make clock-report`` counts the 50 spare flops among clk_core's ungated sinks, and ``clock-report-bad`` (a spare flop moved behind a clock gate) fails. The scan check lists them apart from the chains, and ``check-scan-spare-bad`` (a spare swapped into a chain) fails. The layout stages stop on a spare gate that lost its dont_touch or a spare flop off the ungated tree (``spare-check-bad``). The sign-off run of signoff-7 passed with the spares in.
   * - DR-26
     - medium
     - The sensor was to take its supply from the block's straps over the keep-out, but the abstract showed them there as obstructions, so the chip's via from M4 onto a strap would land in an obstruction and count as a short.
     - The abstract gives the M5 and M6 strap segments inside the keep-out as further VDD and VSS pin shapes, cut out of the obstructions, and the integration notes give the drop at those straps and the sensor current that the 2% share still allows.
     - ``make check-views`` fails when the shapes are missing or obstructed (``check-views-bad``, the abstract without them). The drop at the keep-out's straps comes from the sign-off IR run of signoff-7, 2.07 mV on VDD and 1.68 mV on VSS, which leaves the sensor 1.53 mA (*Yecla-LCE integration notes*, Sensor supply).
   * - DR-27
     - low
     - The allowance of 10 ps below 1.0 would have let hold fall from +10.8 to +0.8 ps, while flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone.
     - The 10 ps allowance is for setup only. Hold stays at +6 ps or more in every mode at FF.
     - Hold at FF is +10.5 ps in func and in shift in signoff-7 and in the release run release-1.1, and setup at SS is +34.7 ps against 1.0's +28.9 ps. The layout's repairs now aim at a setup margin of 20 ps, since the corridor alone had left +19.3 ps.

Release 1.2 review
==================

Release 1.2 fixes the lost frame report around a core reset in the metal and
via layers alone, with the spare cells of 1.1. The plan for the change was
reviewed against 1.1's RTL, documents and flow before any script was
written, and the review left five findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-28
     - high
     - An incremental route on the routed database moves neighbouring wires and clock trunks on M5 to M7 whatever their wire type, and a via counts on both of its metals, so the freeze of M5 to M9 and V4 to V8 would fail. Among the moved neighbours is ``u_regs``, which holds the worst hold path at FF (+10.5 ps).
     - The patch nets are routed in a session of their own that reads 1.1's DEF with every other net turned into special wiring, on M2 to M4 only, and their wiring is spliced back into the DEF. The mapping refuses any pin change on a net that has wire or vias on M5 and above.
     - The change's sign-off passes its frozen check with layers M5 to M9 and V4 to V8 (17 of 17 items, not N/A), and ``nets_rerouted`` is 13, the patch's own nets. ``make eco-masks`` finds only M2 to M4 and V1 to V3 different between the two GDS files. ``eco-splice-bad`` shows the splice rejecting a patch net on M5, a net with M5 wire in the patch list, and a change to any net outside it.
   * - DR-29
     - medium
     - If ``frame_done`` lost its core reset, a summary held in the output register while ``tready`` rises in the reset's last cycles would never leave the port, yet ``frame_done`` would read 1 after the reset and ``frame_open`` would raise ABORTED too. One frame would be reported twice and its summary never sent.
     - ``lce_out_stream`` is unchanged. Only the clear of the event request flops in ``lce_regs`` changes.
     - The frame report sweep of the patched bench (``axil`` run) holds the summary at the port with ``tready`` rising at the reset's edges and checks exactly one report per started frame. With ``frame_done`` stripped of its reset, as a one-off trial, it failed at S+0 with "reported twice, by FRAME_DONE and ABORTED".
   * - DR-30
     - medium
     - The rebuilt start GDS can never equal 1.1's as a file, because the GDS writer stamps the time, and no 1.1 reference is in the repository.
     - The start layout is compared by a digest of the routed DEF from a rebuild of 1.1's commit, committed with the change.
     - ``make eco-start`` stops when 1.1's rebuilt ``6_final.def`` differs from the digest in ``eco/frame_report``, and ``eco-start-bad`` (one wire moved by 54 nm) shows the stop.
   * - DR-31
     - medium
     - A frozen start given as the flow's database cannot be read by the sign-off command where the formats differ, and a check that can't run fails.
     - The frozen start is 1.1's routed DEF as make rebuilds it, read with the LEFs, copied into the change's build only after its digest check.
     - The frozen check runs and passes in the change's sign-off (run release-1.2).
   * - DR-32
     - low
     - The integration notes lift dont_touch from the spares that a change uses, and the flow's spare check would then stop the final stage on spares without dont_touch.
     - The change's final stage puts dont_touch back on every spare after rewiring, and the change's own spare check counts used spares apart from free ones, by cluster.
     - The final stage passes 1.1's spare check and the change's, which lists 3 used and 947 free spares by cluster (the 50 tie cells are neither). ``eco-spare-check-bad`` shows it rejecting a spare without dont_touch, a used spare outside the patch, a listed spare left unused, a moved spare and a resized one.

Release 1.3 review
==================

Release 1.3 lays 1.2's RTL out again for less power, as a full mask set that
drops in where 1.2 sits. Its plan was reviewed against 1.2's records and
flow before the first layout, and the review left five findings. The
layout departed from the plan in one place: only the lanes are fenced,
since the fences of ``u_cur``, ``u_intra`` and ``u_out`` that the plan puts
at the band's ends and on the east edge cost 13% more wire at placement and
1 mW (runs lp-4 and lp-5).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-33
     - high
     - A lane band in the north half does not fit, and it would move the hottest logic away from the sensor.
     - The lanes form one band under the window SRAMs' halos with the keep-out inside it, four lanes west of it and three east, each side in an exclusive fence sized from the synthesized units' area at the placement density (0.80). The fences come off after placement, because the tree builder keeps its buffers out of them.
     - ``make lp-check-fences`` passes on the placed layout (fills 0.835 and 0.830 against 0.88), and ``lp-check-fences-bad`` shows it failing on a fence cut to 85% of its height (fill 0.976), a fence missing from the DEF and a member moved out. The unit picture of 1.3 is in the README, and the wire by unit against signoff-8 is in ``runs/release-1.3.rst``.
   * - DR-34
     - high
     - A 1.3 change to a shared script changes 1.1's netlist or routed DEF, so 1.2's start digest no longer matches, and CI would not see it.
     - 1.3 has its own stage scripts and settings (``flow/lp``, ``flow/lp.mk``) and its own build folder. 1.1's floorplan and grid scripts run unchanged in it. ``flow/release_inputs.sha256`` holds the digests of the 70 inputs of 1.1's and 1.2's stages, found from make's own dry run.
     - ``make check-inputs`` passes in CI, and ``check-inputs-bad`` shows it failing on a comment line added to ``flow/place.tcl``. In run signoff-9, ``make signoff`` rebuilt 1.1 with its record equal to signoff-7's and 1.2 with its start DEF equal to the digest and its record equal to signoff-8's.
   * - DR-35
     - medium
     - The SRAMs' fixed charge is out of the layout's reach, and Vt swaps save little at TT.
     - The goal is on ``power_mw - macro_power_mw``, 32.2575 mW, 90% of signoff-8's 35.842 mW, as a formula goal in ``signoff/yecla_lce_lp.toml``. Each lever had an estimate before the first layout. Note that the SRAMs draw 38.0 mW, not 18: their Liberty power (20.0 mW) comes on top of the fixed 3 mW each.
     - Run breakdown-1 before the first layout, runs lp-1 to lp-7 for each attempt, and the release run's goal and before-and-after table. The goal is missed (34.006 mW) and stays in ``signoff/pending``.
   * - DR-36
     - medium
     - Downsizing after detailed routing reroutes nets and moves neighbours and clock trunks after the last hold repair, and recovery would spend slack on the SRAM paths.
     - Power recovery runs on global routes after the tree, then hold repair and one detailed route. After routing only threshold swaps, checked to keep every cell's footprint and place. The cells on paths into and out of the SRAMs are kept out of recovery.
     - Runs signoff-9 and release-1.3: hold at FF +9.0 ps in func and in shift, setup at SS +18.1 ps; the tree report gives 22.9 ps of skew and 2.7 ps between the trees. Recovery moved 10,761 cells, and the threshold-only ECO took setup from 6.7 to 10.2 ps in the flow without moving a cell (run lp-7).
   * - DR-37
     - medium
     - A second flow to placement with its equivalence would take CI well past 20 minutes.
     - CI runs 1.3's flow to placement, its floorplan and fence checks, equivalence at placement and the early sign-off in place of 1.1's, and the digest list guards 1.1 and 1.2.
     - CI's time on the release commit: 983 s (16 minutes) in a clean clone of ``1bd3238``, against 1,084 s on release 1.2's commit.

Release 1.4 review
==================

Release 1.4 adds clock gates to release 1.2's RTL and lays it out with 1.3's
flow, as a full mask set that drops in where 1.2 sits. Its plan was reviewed
against 1.3's records before the first RTL edit, and the review left four
findings. The gate rules checker that DR-38 asks for binds into the RTL's
units, which the sign-off's mutant runs flatten, so it runs beside the
sign-off (``make lp-gate-rules``) and not as its extra bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-38
     - high
     - A new gate whose enable is coarser than its load condition, or stuck at 1, changes no output, so the locked bench and the lockstep pass, and CI ran coverage and mutants only on 1.1's configuration.
     - CI runs the sign-off's lock, design, bench, coverage and mutants on 1.4's configuration. Every new gate's enable is compared at each edge with its bank's load condition, rebuilt from the source flops (``tests/clock_gates``). Survivors get a proof that they change no output. Each gate's duty on the workload is read from the sign-off's activity and held to its estimate.
     - CI's ``test-function`` on 1.4: control mutants 18 of 20 caught by the design's own bench (bar 14), 19 of 20 with the extra bench, 27 of 30 drawn over all modules. Of the four survivors, 2 (the record gate held open), 11 and 95 are proved by ``make lp-prove-mutants``; 13 was open at release 1.4 and is proved since, under a bound on the lane feed's ``diff_y`` (``runs/prove-13.rst``). ``make lp-gate-rules`` checks 78 gates on the extra bench's runs, and ``lp-gate-rules-bad`` fails on the lane input gate and the search bound gate held open. ``make lp-gate-duty`` passes for all 31 new gates on run signoff-10 (``runs/release-1.4.rst``).
   * - DR-39
     - medium
     - Inferred gates or new synthesis settings in the shared synthesis script would change 1.1's netlist and 1.2's start DEF, and would escape the RTL checks.
     - Every new gate is an ``lce_clock_gate`` instance in the patch (``eco/clock_gates/rtl.patch``). 1.4's synthesis reads ``tools/synth_lp.tcl`` with gate inference off, beside 1.1's script, which stays as it is.
     - ``make check-inputs`` passes in CI. The clock gating report on 1.4's synthesized and final netlists: 13,171 of 13,507 flops behind a gate (97.5%), three listed banks. Equivalence of 1.4's synthesized, placed and final netlists with its RTL: EQUIVALENT.
   * - DR-40
     - high
     - The lever's figures were signoff-8's with the activity halved, a closed gate costs about as much as one rarely changing flop saves, and 1.2 leaves small groups on hold muxes.
     - The record gating-1 takes signoff-9's run with the activity's unit checked, every ungated group with its load share, change share, clock pin power and condition, each gate's saving at its own duty less its own power closed and open and its clock pin on the tree, and the break-even size. Groups from three flops get a gate.
     - ``runs/gating-1.rst``: 3.025 mW estimated against 1.749 mW missing. The layouts lp14-1 to lp14-4 and run signoff-10 measure the result against signoff-9 and signoff-8 by group and unit: the standard cells draw 32.046 mW, 1.960 mW under signoff-9's.
   * - DR-41
     - medium
     - Gating logic in the lanes' datapath would cost 29 to 48 ps on the paths that hold the worst setup slack.
     - The lanes' row registers are held by a gate on the feed's load flag, and each butterfly stage by a gate on the stage before's valid. No logic is added to the datapath or the sample bus.
     - Worst setup paths at SS and the Vt mix in ``runs/release-1.4.rst`` (run signoff-10): setup +16.6 ps, led by a path from the search to the output stream, then the lanes' half sums; SLVT 8.0%; the lanes draw 26.912 mW against signoff-9's 27.434 mW.

Release 2.0 review
==================

Release 2.0 is the block's faster speed grade: release 1.4's function, ports,
register map, cycle timing and bench at 1.32 GHz, laid out again as its own
mask set in 1.4's outline. Its plan was reviewed against 1.4's records before
the first layout, and the review left five findings. Run speed-0 timed 1.4's
routed layout at the grade's periods before any edit (``runs/speed-0.rst``),
and the layouts fast-1 to fast-3 and the sign-off runs give the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-42
     - high
     - 1.4's worst hold path at FF is a scan hop out of the lane accumulator bank that also launches the worst lane setup paths. A faster launch flop loses hold at FF, and 1.4's flow makes only threshold swaps after routing, so no hold cell can follow a swap there.
     - 2.0's flow makes its speed swaps and sizing after the tree and on global-route parasitics, then repairs hold with the scan hops, and routes once. After routing, a threshold swap stays only while hold at FF keeps 8 ps in both modes, timed again after the swaps (``flow/fast/eco.tcl``).
     - fast-1 and the release runs: hold at FF +7.2 ps in func and shift at sign-off (goal +6 ps), on the search's write data into the line SRAM; the worst scan hop is +8.8 ps (``u_interp_bwd.row_prev[26]`` to ``row_cur[67]``). The ECO made four swaps and restored none. speed-0 measured the hazard: every failing path in SLVT without hold repair took 1.4's hold from +8.9 to +3.8 ps.
   * - DR-43
     - medium
     - The bench takes its period from the first clock of the configuration's design.json. A 2.0 copy made as 1.4's was would run the workload at 0.8417 ns, and the power check, IR drop and every power estimate would read about 10% low.
     - 2.0's source copy writes both clocks (0.7575 and 1.515 ns, period and target) into its own design.json (``scripts/grade_design_json.py``), yecla_lce_fast names that copy, and the root design.json stays as it was. Power estimates of 2.0's layouts take the activity of a 2.0 sign-off run.
     - Every bench run of the sign-off prints ``clk_core period 0.75750 ns``, the power check and IR drop pass on yecla_lce_fast (36.352 mW of standard cells, 1.10% drop), and the lockstep's reference runs at the grade's periods too.
   * - DR-44
     - medium
     - Useful skew large enough to help a lane stage would break the 40 ps skew that the chip's tree relies on.
     - No useful skew. The tree is built and balanced as 1.4's. Cloning the clock gates whose registers spread was tried (fast-2) and dropped.
     - Tree report of the release layout: insertion 243.7 ps, skew 34.1 ps inside clk_core, the trees 1.7 ps apart. fast-2's 70 clones of 65 gates left the skew at 34.3 ps and cost 35 ps of setup at the tree.
   * - DR-45
     - medium
     - Placing u_out against the east pins lengthens its worst path from the search, and 1.4's late outputs did not come from u_out's position.
     - u_out's record and sum logic is placed by the placer beside u_search and u_best, as in 1.4, and no unit is fenced to the east edge. The result port keeps its share without a fence for its registers.
     - fast-1 and the release runs: the search-to-u_out paths no longer come within 30 ps of failing, ``m_axis_*`` outputs keep +31.9 ps of their 312.5 ps share and ``m_axis_tready`` +34.3 ps (``make layout-groups``); ``doc/placement-2.0.png`` shows u_out south of the centre beside the search.
   * - DR-46
     - medium
     - An extra pipeline stage fails the locked bench's turnaround, the record's cycles and the lockstep, so it has nowhere legal to land.
     - The grade adds no latency. Synthesis at the grade's period and repair in layout closed every path, so no RTL change was needed and ``eco/speed_grade`` holds no patch.
     - ``make fast-lockstep``: 12 of 12 bench runs, no difference at any edge of either clock between 1.4's and 2.0's RTL, and ``fast-lockstep-bad`` fails. The bench's cycles (227.36 at 7 lanes, 198.94 at 8) and turnaround (6) are 1.4's.
