=========================
Yecla-LCE specification
=========================

Yecla-LCE is the lookahead motion and intra cost engine of the 4K video
encoder. It reads a half-resolution luma frame as 8x8 blocks, together with
search windows of a past (forward) and a future (backward) reference, and for
each block it returns the best intra cost and mode, the best forward and
backward vectors with their costs, and the cost of the bidirectional
prediction. It also sums the costs over the frame and raises a scene-cut flag.
The encoder uses these figures to choose frame types and to plan its bit
budget.

The block is hardened flat on ASAP7 as one level, ``yecla_lce``, with a core
clock of 1.188 GHz. Releases 2.0 and 2.1 are the same design as a faster speed
grade, with a core clock of 1.32 GHz and their own layouts. The requirements are in the brief "Yecla-LCE partition
hand-off". The median vector predictor and its skip test follow "A MPEG-4
Video Codec Chip with Low Power Scheme for Mobile Application" (Park et al.,
ITC-CSCC 2002), section 4. Ports, registers and record formats are in
*Yecla-LCE interface*.

Frames and blocks
=================

A frame is ``WB`` blocks wide and ``HB`` blocks high (``FRAME_SIZE``
register), at most 240 blocks (1920 pixels) wide. Block ``(n, m)`` covers frame
pixels ``x = 8n .. 8n+7`` and ``y = 8m .. 8m+7``. Blocks are processed and
reported in raster order. We write ``R_f(x, y)`` and ``R_b(x, y)`` for the
forward and backward reference pixels and ``C(x, y)`` for the current frame.

The downscaler DMA pads both references beyond the frame edges, so every
reference pixel that a search can touch is delivered in the input stream and
the engine never pads. The current frame is not padded: the intra predictors
use a fixed value of 128 where a neighbour lies outside the frame.

Number formats
==============

* Pixels are unsigned 8-bit.
* Vectors are signed 8-bit in half-pel units, ``(vx, vy)``. The integer part
  is ``vx >> 1`` (arithmetic shift, so -3 gives -2) and the half-pel phase is
  ``vx & 1``.
* Every vector that the engine evaluates lies in the window's range:
  ``-56 <= vx <= 39`` and ``-56 <= vy <= 55``. ``clamp(v)`` limits each
  component to that range.
* Costs are unsigned 16-bit and saturate at 65535.

Prediction samples
------------------

The prediction of block ``(n, m)`` at vector ``(vx, vy)`` from reference
``R`` is formed vertically first, then horizontally. With ``ix = vx >> 1``,
``fx = vx & 1``, ``iy = vy >> 1`` and ``fy = vy & 1``, for row ``j`` and
column ``i`` of the block::

    y    = 8m + j + iy
    V(x) = R(x, y)                           if fy = 0
         = (R(x, y) + R(x, y+1) + 1) >> 1    if fy = 1
    x    = 8n + i + ix
    P(i, j) = V(x)                           if fx = 0
            = (V(x) + V(x+1) + 1) >> 1       if fx = 1

The diagonal sample is thus the average of two vertical averages. The
bidirectional prediction is ``(P_f(i, j) + P_b(i, j) + 1) >> 1``.

SATD
----

For a residual ``D(i, j) = C(8n+i, 8m+j) - P(i, j)`` the 8x8 block splits
into four 4x4 blocks. Each is transformed by the unnormalised 4-point Hadamard
matrix in both directions, ``T = H * D4 * H`` with::

    H = |  1  1  1  1 |
        |  1  1 -1 -1 |
        |  1 -1 -1  1 |
        |  1 -1  1 -1 |

SATD is the sum of ``|T|`` over the 64 coefficients of the four blocks,
shifted right by one (truncation). The sum over one 4x4 block is always even,
so the shift drops nothing, and SATD is at most 32,640. A residual of +-255 reaches it when every 4x4
transform has its 16 coefficients at the same magnitude (1,020), as with the
sign pattern ``x1 x2 xor x3 x4`` over the four index bits: +255 everywhere
but the last row and column of each 4x4 block, -255 there, and +255 where
they cross.

Table bits and cost
-------------------

A vector component difference ``d`` costs the length of its signed
Exp-Golomb code::

    k       = 2d - 1   if d > 0,   -2d otherwise
    bits(d) = 2 * floor(log2(k + 1)) + 1

so ``bits(0) = 1``, ``bits(+-1) = 3``, ``bits(+-2) = 5`` and
``bits(+-111) = 15``. For a candidate vector ``v`` with predictor ``p`` the
vector bits are ``bits(vx - px) + bits(vy - py)``, at most 30.

The cost of a candidate is ``min(65535, SATD + lambda * bits)``, where
``lambda`` is the 8-bit ``LAMBDA`` register latched at the start of the frame.
With 8-bit pixels and lambda the cost is at most 32,640 + 255 x 60 = 47,940,
so the saturation is kept as the rule but no input reaches it.

Intra prediction
================

The intra predictors use the row above, ``T(i) = C(8n+i, 8m-1)``, and the
column to the left, ``L(j) = C(8n-1, 8m+j)``. ``T`` is 128 in the first block
row and ``L`` is 128 in the first block column. The four modes, in their
order, are:

===== ========== ====== ==========================================================
mode  name       bits   ``P(i, j)``
===== ========== ====== ==========================================================
0     DC         1      ``(sum T + sum L + 8) >> 4``
1     vertical   3      ``T(i)``
2     horizontal 3      ``L(j)``
3     planar     3      ``((7-i) L(j) + (i+1) T(7) + (7-j) T(i) + (j+1) L(7) + 8) >> 4``
===== ========== ====== ==========================================================

The planar weights add up to 16, so the result stays within 0 to 255. The
intra cost is ``min(65535, SATD + lambda * bits)`` and the best mode is the
one with the lowest cost, the lower mode number on a tie. When
``CTRL.INTRA_EN`` is 0 for a frame (the second pass of a frame), the intra
cost is reported as 65535 with mode 0 and the frame's intra sum is 0.

Motion search
=============

Each block is searched in each reference separately, by the same procedure.
The results of one reference never influence the other's, and the
bidirectional cost is computed afterwards from the two final vectors.

Neighbours and predictor
------------------------

The neighbours of block ``(n, m)`` are its left ``(n-1, m)``, top
``(n, m-1)`` and top-right ``(n+1, m-1)`` blocks. A neighbour contributes its
final vector and final cost for the reference being searched. A neighbour
outside the frame (left of the first column, above the first row, right of
the last column) counts as vector ``(0, 0)`` with cost 0. The co-located
vector comes with the block's input record.

The predictor is ``p = clamp(median(L, T, TR))``, taken component by
component. It is used both as the first seed and for the table bits of every
candidate of this block and reference.

Candidates and their order
--------------------------

Every candidate has an index, and the running best keeps the candidate with
the lowest cost, the lowest index on equal costs. The order in which the
hardware evaluates the candidates therefore never changes the result.

1. Seeds, indices 0 to 5: ``p``, ``clamp(L)``, ``clamp(T)``, ``clamp(TR)``,
   ``clamp(co-located)`` and ``(0, 0)``. A seed equal to an earlier seed is
   not evaluated.
2. Skip test. Integer refinement is skipped when the cost of seed 0 is below
   the largest of the three neighbours' costs (with the outside neighbours at
   0, so a block in the first row or column with no inside neighbour never
   skips).
3. Integer refinement, indices 6 to 29. Let ``b`` be the best seed,
   ``ix = bx >> 1``, ``iy = by >> 1`` and ``s = (ix + 4) >> 3`` (the span
   that holds ``ix``). For ``r`` in -1, 0, +1 and ``l`` in 0 to 7 the
   candidate is ``(2(8s - 4 + l), 2(iy + r))`` with index
   ``6 + 8(r + 1) + l``. A row with ``iy + r`` outside -28 to 27 is not
   evaluated. Every such candidate is inside the horizontal range by
   construction.
4. Half-pel refinement, indices 30 to 38. Let ``B`` be the best of all
   candidates so far. For ``dy`` and ``dx`` in -1, 0, +1, except both zero,
   the candidate is ``(Bx + dx, By + dy)`` with index
   ``30 + 3(dy + 1) + (dx + 1)``, evaluated only if it is inside the range.
   Index 34 (the centre) is never used.

The final vector and cost are the running best after step 4. The candidates
are at most 38 a reference, and usually 6 seeds, 24 integer and 8 half-pel
positions.

Bidirectional cost
------------------

With ``v_f`` and ``v_b`` the final vectors and ``p_f`` and ``p_b`` the
predictors, the bidirectional cost is ``min(65535, SATD_bi + lambda *
(bits_f + bits_b))``, where ``SATD_bi`` is taken against the averaged
prediction and ``bits_f`` and ``bits_b`` are the vector bits of ``v_f``
against ``p_f`` and of ``v_b`` against ``p_b``.

Frame sums and scene cut
------------------------

Over a frame, ``intra_sum`` adds up the intra costs (32 bits) and
``inter_sum`` the forward costs (31 bits). A 4K frame at half resolution has
32,400 blocks, and both sums fit. ``inter_sum`` saturates at 2^31 - 1, which
no frame reaches, since a forward cost is at most seed 0's, 32,640 + 2 x 255
= 33,150, and the largest frame has 240 x 255 = 61,200 blocks
(2,028,780,000 in all). At the end of the frame::

    scene_cut = INTRA_EN and (16 * inter_sum > SCENE_THRESH * intra_sum)

With the reset value of ``SCENE_THRESH`` (12) a cut is flagged when the
forward cost exceeds three quarters of the intra cost.

Windows and memories
====================

Window geometry
---------------

A window holds 8 columns of 8 pixels by 64 rows of one reference. Window
column ``c`` holds frame pixels ``8c - 4`` to ``8c + 3``, so the column grid
sits 4 pixels left of the block grid. Window row ``k`` of block row ``m`` is
frame row ``8m - 28 + k``, so the block's own rows are window rows 28 to 35.
Column ``c`` lives in slot ``c mod 8``. Even slots are in the even SRAM of the
pair and odd slots in the odd one, at address ``4k + slot / 2``.

Block ``n`` searches columns ``n-3`` to ``n+3``. Its record brings column
``n+4`` of each reference, which goes into the slot of column ``n-4`` once
block ``n-1``, the last block that reads that slot, has finished, its
bidirectional pass included. A block row starts with a prefill record of
columns -3 to +3. With this geometry the vector range of every candidate, its
half-pel samples included, is exactly -56 to +39 half-pels horizontally and
-56 to +55 vertically.

Spans and lanes
---------------

A read of both SRAMs of a pair at one row gives a span: 16 adjacent pixels
``p0 .. p15`` starting at a column boundary (column ``c`` and ``c+1``). For a
span relative to the block, ``s = c - n`` lies in -3 to +2 and ``p0`` is
frame pixel ``8n + 8s - 4``.

The interpolator turns one span row into 31 samples in half-pel steps,
``S(2i) = V(p_i)`` and ``S(2i+1) = (S(2i) + S(2i+2) + 1) >> 1``, where
``V`` is the vertical phase of the pass (the row itself, or the average with
the next row). A lane whose first sample is ``S(q)`` takes
``S(q), S(q+2), .. S(q+14)`` for one block row, so ``q`` runs from 0 to 16.
A candidate with horizontal component ``vx`` lies in span
``s = (vx + 8) >> 4`` at position ``q = vx + 8 - 16s``, which is 0 to 15.

Each pass uses one span of one reference and one vertical phase, and places
lane ``l`` at ``q = base + stride * l``:

* Integer refinement: stride 2 and base 0, so the eight lanes cover the
  span's eight integer offsets. The zero vector falls on lane 4.
* Seeds and half-pel refinement: stride 1 and a base of 0 to 9, so the lanes
  cover eight adjacent half-pel positions. A seed uses one lane
  (``base = min(q, 9)``), a half-pel row the two or three lanes of its
  candidates (``base = min(q - 1, 9)``).
* A half-pel centre at ``q = 0`` has its left neighbours at ``q = 15`` of
  the span to the left. Each of its three rows then takes two passes, one in
  each span.

Memories
--------

All six memories are 256 x 64 single-port SRAMs. Read data is valid in the
cycle after a read and is registered there by its consumer.

.. list-table::
   :header-rows: 1

   * - memory
     - contents
     - word
   * - window pairs (4)
     - 64 rows x 8 slots of 8 pixels
     - ``4k + slot / 2``, pixel 0 in bits 7:0
   * - line pixels
     - last row of each block above
     - block column ``n``
   * - line vectors
     - final results of each block above
     - block column ``n``: forward vx, vy and backward vx, vy (8 bits each),
       then forward and backward cost (16 bits each)

Block ``n`` reads line word ``n`` (top) and ``n+1`` (top-right) before it
writes word ``n`` with its own results, and reads line pixel word ``n`` before
it writes its own last row there. In the first block row both line memories
are written but not read. They are not cleared between frames, so the first
row of every frame, a second one included, sees only the outside values, and
nothing but the co-located vectors of its records comes from an earlier
frame. The last column has no top-right neighbour, and word ``WB`` (240 at the
largest width) is never read.

Pass schedule and cycle budget
==============================

A pass reads 8 rows of one pair (9 for a half-pel vertical phase) and
occupies the lanes for as many cycles. Intra is one pass of 8 cycles on four
lanes and needs no window. The bidirectional pass reads both pairs for 9
cycles and uses one lane.

A candidate's result reaches the running best 8 cycles after its pass's last
row enters the lanes. A pass that depends on it (the next stage of the same
reference) can enter the lanes 4 cycles after that, so about 12 cycles lie
between dependent passes. The scheduler fills them with passes of the other
reference, with intra passes and with the bidirectional pass of the previous
block, and it prefers passes whose pair is not being written by the input
stream. A pair counts as being written from the stream's first beat for it
until the other pair's first beat or the end of the column record, gaps in
the source included, because a pass issued in a gap would hold the rest of the
column and the next block's rows behind it.

.. The figures below come from the pass-level schedule model (model/schedule.py).

The cycle budget is 256 cycles a block on average at 8 lanes, which gives two
passes per 4K60 frame. The schedule model's figures at 8 and 7 lanes, and the
bench's, are given in *Size and throughput* below.

Vector turnaround
=================

Blocks in one row depend on their left neighbour through the median. The
turnaround is counted from the edge at which the running best takes the last
candidate of block ``n`` for one reference (E0) to the edge at which the
first row of block ``n+1``'s seed 0 pass for that reference is captured at
the lanes' input.

Two kinds of cycle are left out. The first are the cycles up to and including
the one in which the source first offers the last of block ``n+1``'s first
nine beats (its co-located beat and eight rows), except a cycle in which one
of these nine beats is offered and ``s_axis_tready`` is low. The second are
the cycles in which the output is full, with ``m_axis_tvalid`` high and
``m_axis_tready`` low or no space in the output buffer for a block. Every other
cycle counts, including those in which the engine holds back earlier beats of
the stream or moves the rows into a block buffer. Between the last block of a
row and the first of the next there is no dependency and nothing is counted.

====== ===============================================================
edge   what is registered
====== ===============================================================
E0     running best of block ``n`` (a flop in the best-cost unit)
E1     median, clamp, span and row of block ``n+1``'s seed 0, as the
       window SRAM address at the SRAMs' pin registers
E2     the SRAMs read the span row
E3     the interpolator registers the span row
E4     the lane feed selects each lane's samples, captured at the lanes'
       input register (first row of the pass)
E5     as E4, for a seed on a half-pel row, which needs a second row
====== ===============================================================

With block ``n+1``'s rows already in at E0, the turnaround is therefore 4
cycles, or 5 on a half-pel row, against the limit of 6. The minimum over the
lanes is pipelined in two stages, and only the comparison with the running
best and its update sit in one cycle. The scheduler keeps the lanes free for
the seed 0 pass in the cycle after E0.

When the source offers the rows later, seed 0 issues at the second edge after
the one that takes the last row at the port, so the turnaround is at most 5
counted cycles, or 6 on a half-pel row. For example, when the last row is
first offered and taken at edge 1189, seed 0 issues at 1191 and a half-pel row
is captured at 1195, so the edges 1190 to 1195 count. To keep the rows from
waiting on the engine, a block's rows never wait for another block's intra
pass, a block's header is taken in the cycle that ends the previous record's
drain, and the last half-pel pass of a reference waits until the context of
the next block in the row is free for its rows.

The RTL counter follows the same rule. ``MAX_TURNAROUND`` holds the largest
turnaround since reset or the last counter clear, and an assertion checks
every pair of left neighbours against the limit.

Clocks, resets and modes
========================

==========  ===========  ============  ===================================================
clock       period       period, 2.x   use
==========  ===========  ============  ===================================================
clk_core    841.7 ps     757.5 ps      everything but the register file
clk_cfg     1683.4 ps    1515 ps       AXI4-Lite register file and interrupt; same source,
                                       rising edges aligned with every second clk_core edge
==========  ===========  ============  ===================================================

The speed grade of releases 2.0 and 2.1 changes the periods alone. Cycle timing, the
port budgets in ps and every rule below are the same in both grades.

clk_cfg is timed as a synchronous clock, so every path between the domains is
timed at one core period. These paths also allow for 30 ps of skew between the
two clock pins, in either direction (*Yecla-LCE integration notes*, Clocks). A
request from clk_cfg to clk_core (a command) is a level that clk_core
acknowledges, so it is taken exactly once. An event from clk_core to clk_cfg
(frame done, scene cut, error, aborted frame) is held as a request until
clk_cfg has seen it. The request is cleared by clk_cfg's answer, or by the
power-on rule in "Resets" below, and not by the core reset alone.
Configuration registers are read by clk_core only at the start of a frame.

Resets
------

Each reset pin is an asynchronous input to a two-stage synchronizer on its
domain's clock, for assertion as well as release. The second stage resets the
domain's flops synchronously (ASAP7 has no scan flop with an asynchronous
reset), gates the domain's ready and valid outputs and holds its clock gates
open. Nothing else sees the pin, so no port, clock gate enable or flop input
of either domain moves between clock edges when a reset pin moves.

Number the domain's clock edges from the first one after the pin falls. The
first stage samples the pin at edge 1 and the second at edge 2. From edge 2
the ready and valid outputs are low, and at edge 3 the domain's flops clear.
Transfers at edges 1 and 2 take place as usual, and the reset then drops what
they brought in. Whether a framing error is reported is free for a beat
taken at edge 1 or 2, and for a beat that still waits in the input at edge 3,
because the engine checks a beat when it parses it. Release takes the same path, so the domain leaves reset at
the second edge after the pin rises and its flops run from the third.

The shortest reset pulse and the power-on sequence that the chip must give
are in *Yecla-LCE integration notes*, Resets.

A frame is in progress from the clk_core edge that takes its first beat (the
one with ``tuser``) at ``s_axis`` until its summary beat leaves at
``m_axis``. The summary can leave before the last beats of the frame's last
record are taken, since no block reads that column. Those beats are still
taken, and the frame has finished.

* ``rst_core_n`` alone: ``s_axis_tready`` and ``m_axis_tvalid`` are low, the
  frame in progress and its buffered results are dropped, and the core counters
  and ``STATUS.ERR_FRAMING`` clear, while ``IRQ_STATUS.ERROR`` is kept. AXI4-Lite keeps answering. A command written during the core reset is
  held pending (``STATUS.CMD_PENDING``) and is carried out once, after the
  reset ends. After the reset the engine waits for a beat with ``tuser`` (the
  start of a frame) and discards beats until then. If a frame was in progress
  when the core's flops cleared (edge 3), ``IRQ_STATUS.ABORTED`` is set once.
  A core reset while no frame is in progress leaves it clear. A frame whose
  summary beat left at edge 2 or before is reported by ``FRAME_DONE``, and
  every event that the core raised before edge 3 reaches ``IRQ_STATUS`` after
  the reset, so each frame whose first beat was taken is reported once.
* ``rst_cfg_n`` alone: the AXI4-Lite ready and valid outputs and ``irq`` are
  low and the registers return to their reset values. The core finishes
  every frame that has started with the settings it latched at its start. Events that the
  core raised during the reset are delivered after it.
* ``rst_core_n`` during ``rst_cfg_n``: a frame aborted by the core reset is
  reported as ``ABORTED`` after the register reset, like the other events. At
  power-on the event requests start at random, and nothing tells that apart
  from events raised by a core reset inside a register reset. The engine
  therefore drops every request once both domains have been in reset together
  for eight clk_core cycles, which power-on always gives. A core reset that
  overlaps the register reset for that long reports nothing, neither the
  aborted frame nor the events raised before it.

Clock gating
------------

Every bank of eight or more flops that loads under one enable is clocked
through ``lce_clock_gate``, the wrapper of the kit's ICGx1 cell. The gate's
enable is the bank's load enable ORed with the inverted reset of its own
domain (the synchronizer's second stage), so the bank sees its reset and the
gate is open during reset. Its test enable is ``scan_en``. The gated registers
sit in an ``always_ff`` of their own on the gated clock and keep no enable
mux. In release 1.2 a register that loads in every cycle, such as a pipeline
stage, has no gate.

Release 1.4 gates such registers too where their value is read only under a
valid or changes only after a flag, and gives every group of registers that
shares such an enable a gate from three flops on, since at a low duty one
register already pays for a gate. The lanes' row registers load only with the
feed's load, and each butterfly stage only under the valid of the stage
before it. The enable is a valid, state or load flag, a shallow decode of
them, or a flag registered a cycle ahead that covers the load. Where the
bank's exact load condition is narrower, it stays on the bank's enable mux
behind the gate. The microarchitecture's "Clock enables of release 1.4" lists
the new gates.

The gate sits earlier in the clock tree than the flops it drives, so its
enable has less time than their data. Enables are therefore taken from flops
or a shallow decode of flops and ports, and from the clock domain of the
gated clock. Two load enables come too late for a gate. The running best
loads on its comparison with the pass result, and the search's pass mask
changes on the scheduler's issue select. Their gates open on an earlier
condition that covers the load (an inter result of that reference, and a
valid descriptor of that chain), and the late condition stays on the enable
mux behind the gate.

``make clock-gating-report`` reads the final netlist and counts, for each
unit, the flops and those whose clock comes from a clock gate through buffers
and inverters. It fails on an ungated bank of eight or more flops (a register
by name, without its last index) in which at least half the flops feed their
output back to their D input through at most three AND-OR cells, unless the
bank is listed below, and on a listed bank that the netlist does not have.
Registers that share one enable are listed together as
``UNIT.{FIRST,SECOND,...}``, and the report fails if one of them has no
ungated flops.

The banks below are left ungated. The first two are each two registers of
fewer than eight flops, one for each reference and each with its own enable,
which share a name. The third is each window's read sequencer, three
registers that share one enable. It loads on the pass issue and while rows
are pending, and the issue is the scheduler's select of the same cycle, on
the path that sets the window SRAM address at E1. The enable therefore comes
too late for a gate, and the window has no earlier signal that covers it.

=============================================== ===== ==========================================
bank                                            flops reason
=============================================== ===== ==========================================
``u_search.ch_fin``                             10    countdown to a chain's final result, five
                                                      flops a reference
``u_search.ta_count``                           8     turnaround count, four flops a reference
``u_win_*.{rows_left,last_row,repeat_row}``     11    read sequencer of each window, loaded by
                                                      the same cycle's pass issue
=============================================== ===== ==========================================

Scan shift
----------

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1, every clock gate is
open, the reset synchronizers are bypassed by ``scan_mode`` and both clocks
run at 100 MHz. Every flop except the synchronizers' stages and the spare
flops (*Spare cells*) is a scan flop, in eight chains. The stages and the
spare flops stay plain flops, outside the chains.

Enables
-------

An SRAM is enabled only in a cycle in which it writes a word or reads one that
its consumer registers, and a clock gate opens only in a cycle in which its
register bank takes new data. Outside reset this gives, among others:

* The two SRAMs of a window pair read together, at the same row, because every
  pass reads a span. A column beat enables only the SRAM of its slot.
* A line SRAM's read data register loads only in the cycle after a read.
* A lane's top-half register takes the two half sums once a candidate, in the
  cycle after the half-sum register has taken them, so its clock gate opens
  only in the cycle after the half-sum gate has opened.

Simulation checks the first and the last at the SRAM and clock gate pins,
whose names every build of the design keeps.

Size and throughput
===================

The first synthesis counted both lane counts that the requirements allow, at
the slow corner with registers kept by name:

====== ======== ========= ============= =============================== ==========
lanes  cells    registers area (um2)    schedule model, plain / dense   budget
====== ======== ========= ============= =============================== ==========
8      67,844   14,240    14,479        220.4 / 239.0 cycles            256
7      61,933   13,344    13,635        236.5 / 281.2 cycles            292
====== ======== ========= ============= =============================== ==========

Seven lanes is the count nearest the estimate of 50,000 cells whose schedule
meets its budget, so ``LANES`` is 7 and the planned size is 62,000 cells. The
area includes the six SRAMs (4,213 um2). The schedule model
(``model/schedule.py``) runs three rows of 240 blocks. Its plain mix has one to
six seeds, one block in four skipping integer refinement and one half-pel
centre in eight at a span's first offset, and its dense mix has six seeds and
no skip on every block. Its worst mix (six seeds, no skip and both centres at a
span's first offset on every block) needs 333 cycles at 7 lanes, which no
natural content comes near. The cell and register counts are those of the
first synthesis, and the schedule figures are those of the design with the
turnaround rule above, whose largest turnaround in the model is 6 cycles.

At 7 lanes an integer refinement row takes two passes (offsets 0 to 6, then
offset 7 alone), and a half-pel centre at ``q = 15`` takes an extra pass in
the next span. The budget scales to ``256 x 8 / 7 = 292`` cycles a block. On
the bench's sustained workload (two rows of 240 blocks) the design takes 227.36
cycles a block, which is 198.9 scaled to 8 lanes.

Floorplan
=========

The outline is derived from the synthesized area at 54% utilization and a
width of 1.2 times the height. With 13,726 um2 of cells and SRAMs before the
scan swap, the core is 174.69 x 145.80 um inside a 2.16 um margin, so the die
is 179.01 x 150.12 um. The scan swap, taps and port buffers take the
placement to about 59% before the clock tree.

The four window SRAMs (16.72 x 42.0 um) stand on the north edge as two facing
pairs, forward on the west and backward on the east. In each pair the even SRAM
is mirrored (MY) and the odd one is R0, so both have their pins on the 20 um
channel between them, where the interpolator sits. The input stream's pins lie
on the north edge between the pairs. The line SRAMs form a facing pair in the
south-west corner beside the search logic. The register file and the AXI4-Lite
pins are on the south edge, the output logic and its pins on the east edge,
and clocks, resets and scan on the west edge.

Signal pins sit on the die's boundary, on the vertical layer M5 along the
north and south edges and on the horizontal layer M4 along the east and west
edges. The interface's port table gives each port's edge. The supply pins are
the straps of the top two layers (*Power grid and IR drop*).

======================== ========
pins                     layer
======================== ========
north edge               M5
east edge                M4
south edge               M5
west edge                M4
VDD, VSS                 M8, M9
VDD, VSS in the keep-out M5, M6
======================== ========

Each interface is one group of pins on its edge, with nothing else between
them. Along every edge the pins run away from the south-west corner (west to
east on the north and south edges, south to north on the west and east
edges), and every bus starts at bit 0. Pins stand on every second track
(0.096 um), which leaves a free track between neighbours for the router, and
groups that share an edge are 1 um apart. Unread inputs keep their places in
their group.

====== ========================= =====================================================
edge   stretch                   pins in order along the edge
====== ========================= =====================================================
north  between the window pairs  ``s_axis_tdata[0]`` to ``[63]``, tvalid, tready,
                                 tlast, tuser
east   the core's height         ``m_axis_tdata[0]`` to ``[63]``, tvalid, tready,
                                 tlast
south  east of the line SRAMs    AXI4-Lite channel by channel in the RTL's port
                                 order (awaddr, awvalid, awready, wdata, wstrb,
                                 wvalid, wready, bresp, bvalid, bready, araddr,
                                 arvalid, arready, rdata, rresp, rvalid, rready),
                                 then irq
west   above the line SRAMs      clk_core, clk_cfg, rst_core_n, rst_cfg_n
west   north of the clock group  scan_en, scan_mode, then ``scan_in[k]`` and
                                 ``scan_out[k]`` side by side from k = 0 to 7
====== ========================= =====================================================

The placement script puts each edge's groups where the cells that their
ports reach lay in the first placement, as near as the stretch allows. A
stretch of edge under a routing obstruction on M5 or M7 that reaches the
die's edge takes no pins, and neither does 1 um on each side of it, to keep
room for a corridor that the floorplan may gain there.

The keep-out for the SoC's sensor is 14 x 14 um, centred at 60% of the die's
width and 40% of its height from the south-west corner, which puts it at
x = 99.58 to 113.62 um and y = 52.38 to 66.69 um once its edges are snapped
outwards to the sites and rows. It has a hard placement blockage, no rows and
routing blockages on M1 to M4, and the straps on M5 and above cross it. The
floorplan script derives its place from the outline by query. It falls inside
the lane band under the window pairs, so the placer spreads the lanes on both
sides of it and the sample bus crosses it above M4.

Sensor corridor
---------------

The chip reaches the sensor through a corridor that the block keeps free of
its own wires. The abstract closes M1 to M7 everywhere else, and M8 and M9
carry the top's supply, so without it the sensor would have no route out.
The corridor runs on the vertical layers M5 and M7 from the die's south edge
straight up across the keep-out (about 52 um below it), centred in x on the
keep-out and between two of the block's straps on each layer. Inside the
keep-out an M6 landing of the corridor's width, between two M6 straps, lets
the chip's M7 wires drop to M5 and on to M1 to M4.

Each strip is 20 track pitches wide (0.96 um on M5, 1.28 um on M7). A wire of
the chip needs 72 nm to the abstract's obstruction on either side, the kit's
spacing to wide metal, so 16 pitches would leave only 12 M5 tracks, while 20
leave 17 on each layer. The corridor is sized for 16 sensor signals, which
the chip team must confirm (*Yecla-LCE integration notes*, Sensor corridor).
The grid's step, after the straps are built, finds the gaps by query: each
strip starts on the track nearest to a centred start, and the landing takes
the lowest gap between two M6 straps that both lie inside the keep-out. The
straps keep their pitch, so the corridor fits between them rather than moving
them. Routing blockages keep the block's signal and clock wires off the
openings, and cells and M1 to M4 wiring under the strips are unchanged.

======= ===== ======================= =================
opening layer x (um)                  y (um)
======= ===== ======================= =================
strip   M5    106.092 to 107.052      0 to 66.69
strip   M7    105.936 to 107.216      0 to 66.69
landing M6    105.936 to 107.216      57.201 to 61.929
======= ===== ======================= =================

The M5 strip lies between the straps at x = 105.31 and 110.40 um and the M7
strip between those at 101.43 and 110.89 um. The M5 and M6 straps that cross
the keep-out also feed the sensor, so the abstract gives their segments
inside the keep-out as further shapes of the VDD and VSS pins.

.. figure:: placement.png
   :alt: placement of yecla_lce with each top-level unit in its own colour

   Placement of run signoff-7, the layout of release 1.1 (``make
   picture-units``), with each top-level unit in its own colour and each
   lane's number at the middle of its registers. Cells without a hierarchical
   name take the unit of the cells they share small nets with, and the spare
   cells show as grey clusters. The red strip is the sensor corridor.

The SRAMs, the keep-out and the pin groups landed as planned, but the lanes
did not form one band under the window pairs. Lane 1 lies between the forward
pair's SRAMs, lanes 4 and 0 around the backward pair, and lanes 5, 6, 2 and 3
in the east and south-east, so the keep-out has lanes to its north, east and
south and the lane feed, best-cost and intra units to its west. The two
interpolators lie under the north edge, one between the pairs and one under
the backward pair's western SRAM, rather than each in its own pair's
channel. The output logic lies south of centre beside the register file,
away from its pins on the east edge.

RTL freeze
----------

The RTL and the outline are frozen (the README gives the commit). The core is
173.34 x 144.45 um (25,039 um2) inside a 2.16 um margin, so the die is
177.66 x 148.77 um (26,430 um2). At freeze the synthesized cells and SRAMs
(13,517 um2) filled it to 54.0%. Later RTL changes need a reason from a
report, a review finding or a failing test. The changes for the second review
(synchronous reset assertion, the aborted-frame event and the turnaround fix)
brought the netlist to 13,672 um2, or 54.6%. The outline stays as it is, and
the floorplan script stops if a netlist fills it by more than one point away
from 54%.

The closure review then asked for clock gating throughout, as the
requirements ask ("full scan and clock gating throughout"). The search, the
input stream and the line store had no clock gate, and the output stream,
the register file, the running best and the lanes kept some wide registers on
enable muxes. Every such bank is now gated by the rule of "Clock gating",
without a change of function, and the share of gated flops in synthesis rose
from 52.1% to 71.7%. The gates replace more enable muxes than they add, so
synthesis went from 60,823 to 58,148 cells, and the netlist now fills 53.6%
of the frozen core instead of 54.6%. The outline stays as it is, and the
floorplan script's band moved with the netlist to 53% plus or minus one
point.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um (M5 at 2.16 um over
the SRAMs, whose supply pins are M4 stripes), M7 straps at 10.8 um, and M8 and
M9 straps at 21.6 um. The M8 and M9 straps are the block's supply pins. How
the top's grid meets them and how the IR drop limit is shared with the top
are in *Yecla-LCE integration notes*, Supply. Each SRAM is modelled as 3 mW
spread over its footprint.

Spare cells
-----------

The layout of release 1.1 holds spare cells, so that a late functional fix
can be made in the metal layers alone. We planned them at 1.5% of the
standard cells. Release 1.0's layout had 67,431 standard cells without fill,
decap and taps, which gives about 1,000 spares.

The spares stand in clusters on a grid of about 20 um over the core. The core
of 173.34 x 144.45 um takes 9 columns of 19.26 um and 7 rows of 20.64 um, and
a cluster is centred on each of the 63 points unless it would leave the rows,
touch an SRAM or its 2 um halo, or enter the keep-out. Each of the six SRAMs
takes two points and the keep-out one, which leaves 50 clusters. The flow
finds the points by query from the core, the rows, the SRAMs and the keep-out,
so a moved SRAM moves its gap in the grid too. A cluster has 20 cells in four
rows, about 2.3 um wide:

=============== =========== ========== ==============
cell            per cluster area (um2) in the layout
=============== =========== ========== ==============
INVx1           4           0.044      200
BUFx2           3           0.073      150
NAND2x1         3           0.087      150
NOR2x1          3           0.087      150
AO21x1          2           0.087      100
OA21x2          2           0.102      100
XOR2x1          1           0.175      50
DFFHQNx1        1           0.292      50
TIELOx1         1           0.044      50
total           20          1.81       1,000
=============== =========== ========== ==============

All of them are RVT. The 1,000 spares take 90.4 um2, or 0.36% of the core.
The floorplan's utilization band is counted from the synthesized netlist,
which has no spares, so the band and the outline stay as they are. The
placed utilization goes up by 0.4 points.

Every input of a cluster is tied to its TIELOx1 and every output is left
open. The cells are named ``spare_<cluster>_<cell>_<n>`` (for example
``spare_17_nand2_0``) and the tie net ``spare_<cluster>_tie``, so a script
finds all of them by the prefix ``spare_``. The gates, the tie cells and the
tie nets are dont_touch, so that timing repair neither resizes nor removes
them.

The spare flop is a plain DFFHQNx1, which the scan swap and the chains pass
by. It is not dont_touch, because the tree builder stops on a dont_touch
flop. Its clock pin joins clk_core before the tree is built, so the tree
puts it on a branch without a clock gate and it is timed like any other
register. A fix then rewires only its D and QN. A spare flop with its clock
pin tied low would instead be an unclocked register, which sign-off's
constrained check fails, and wired later to the nearest clock leaf it would
land on a gated branch about seven times in ten.

Every layout stage from placement on counts the spares by cell and stops if
one was removed or resized, lost its dont_touch, or lies on an SRAM's halo
or the keep-out. The clock tree stage also stops if a spare flop is not on
the ungated part of the clk_core tree. The scan check, the clock gating
report and the tree report list the spare flops apart from the chains, the
register banks and the other sinks.
