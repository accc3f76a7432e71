================================
Yecla-LCE microarchitecture
================================

This document describes how the RTL is divided into units and how the units
talk to each other. It is the contract between the units' authors. The
function is in *Yecla-LCE specification* and the ports in *Yecla-LCE
interface*.

All units run on clk_core except ``lce_regs``. Every flop has a synchronous,
active-low reset from the core's reset synchronizer (``rst_n`` in the tables
below) or none, because ASAP7 has no scan flop with an asynchronous reset.
Data registers that need no reset (pipelines whose valid bit is reset) have
none. Every bank of eight or more flops with a load enable is clocked through
``lce_clock_gate``, whose enable is ``en | ~rst_n`` so that the bank sees its
reset, and whose test enable is ``scan_en``. The rule, its two late enables
and the banks left ungated are in *Yecla-LCE specification*, "Clock gating".

Units
=====

=================== ====== ==========================================================
unit                count  job
=================== ====== ==========================================================
``lce_in_stream``   1      input skid buffer, record parser, window and current block writes
``lce_window``      2      one reference's even/odd SRAM pair, read sequencer, write port
``lce_interp``      2      span row register, previous row, 31 samples, bidirectional samples
``lce_lane_feed``   1      reference select, each lane's 8 samples, bidirectional average, intra rows
``lce_intra_pred``  1      DC, vertical, horizontal and planar rows
``lce_cur_block``   1      two 8x8 current blocks, one row to all lanes each cycle
``lce_lane``        LANES  SATD and cost of one candidate a pass
``lce_best``        1      two-stage minimum over the lanes, running best per reference
``lce_search``      1      block sequencing, seeds, median, skip test, refinement, pass scheduler
``lce_line_store``  1      line pixel and line vector SRAMs
``lce_out_stream``  1      result FIFO, frame sums, scene cut, output skid buffer
``lce_regs``        1      AXI4-Lite register file on clk_cfg, commands, events, interrupt
wrappers                   ``lce_sram_256x64``, ``lce_clock_gate``, ``lce_reset_sync``
=================== ====== ==========================================================

Constants shared by the units are in the package ``lce_pkg``.

Pass issue
==========

``lce_search`` issues at most one pass a cycle. The issue signals are valid in
the issue cycle, and every consumer registers them at the next edge (E1 of the
pass). A pass of ``N`` rows (8, or 9 for a vertical half-pel phase and for the
bidirectional pass) occupies the issue slot for ``N`` cycles, so the next pass
can be issued ``N`` cycles after it.

=================== ======= ===============================================================
signal              width   meaning
=================== ======= ===============================================================
iss_valid           1       a pass starts
iss_kind            2       0 inter, 1 intra, 2 bidirectional
iss_ref             1       reference of an inter pass (0 forward, 1 backward)
iss_buf             1       current block buffer of the pass's block
iss_col[r]          3       per reference: slot of the span's left column (``c mod 8``)
iss_row[r]          6       per reference: top window row of the pass
iss_vph[r]          1       per reference: vertical half-pel phase
iss_bq[r]           4       per reference: bidirectional lane position ``q`` (0 to 15)
iss_stride2         1       inter lanes at ``q = base + 2l`` (else ``base + l``)
iss_base            4       lane 0 position ``base`` (0 to 9)
iss_lane_valid      LANES   lanes that carry a candidate
iss_idx0            6       candidate index of lane 0; lane ``l`` has ``idx0 + l`` (mod 64)
iss_vx0, iss_vy     8, 8    vector of lane 0; lane ``l`` has ``vx0 + l`` or ``vx0 + 2l``
iss_pvx, iss_pvy    8, 8    the predictor, for the table bits
iss_bits            6       table bits of the bidirectional lane (``bits_f + bits_b``)
iss_first           1       first pass of a search of ``iss_ref``: the running best restarts
iss_last            1       last pass of a search stage (seeds, integer, half-pel)
=================== ======= ===============================================================

In an intra pass lane ``l`` (0 to 3) takes mode ``l``, index ``l`` and the mode's
bits, and lanes 4 and up carry nothing. In the bidirectional pass lane 0 takes
the averaged samples and ``iss_bits``, and the other lanes carry nothing.
In an inter pass lane ``l`` takes the table bits of its own vector against
the predictor.

Pipeline and latency
====================

Edges are counted from the issue edge E1, at which the window SRAM address
is registered at the SRAMs' pins.

======= =============================================================================
edge    event
======= =============================================================================
E1      ``lce_window`` registers the pin address of the first row; descriptor registered
E2      the SRAMs read it (row ``k`` of the pass at E2+k)
E3      ``lce_interp`` registers the span row, keeping the previous one
E4      the lanes capture row 0 (E5 for a vertical half-pel phase, whose first
        row only fills the previous-row register)
E4+7    the lanes capture row 7 (E5+7 with a vertical half-pel phase)
+5      each lane's cost register, 5 edges after its last row
+6, +7  the two stages of the minimum over the lanes
+8      the running best and the pass result (E0 of a dependent pass)
======= =============================================================================

A pass with its last row captured at edge ``t`` therefore updates the running
best at ``t + 8``. A dependent pass issued in the cycle after that edge
captures its first row at ``t + 12`` (``t + 13`` with a half-pel phase).
These figures are the package constants ``LANE_LATENCY = 5`` and
``BEST_LATENCY = 3``, and ``lce_search`` schedules by them.

In the bidirectional pass each window reads 9 rows. A window whose phase is
integer reads its top row twice and the interpolator ignores the first read,
so that both references deliver their first sample row at E5 and the issue
path needs no decrement.

Window
======

``lce_window`` holds ``u_even`` and ``u_odd`` (``lce_sram_256x64``). For a
span whose left column is in slot ``col``, the even SRAM reads slot
``col`` or ``col + 1`` (whichever is even, modulo 8) at ``4 * row + slot / 2``
and the odd SRAM the other one. The interpolator puts the left column's
pixels first. The read sequencer runs for the pass's rows, one a cycle, and
reads always win over writes.

=================== ===== ============================================================
write port          width
=================== ===== ============================================================
wr_valid            1     a beat for this pair
wr_slot, wr_row     3, 6  its slot and window row
wr_data             64    8 pixels
wr_ready            1     the beat is written at this edge; low while a pass reads the pair
=================== ===== ============================================================

``wr_ready`` is a function of the window's own registered state only, never
of ``wr_valid``. A beat taken in the issue cycle of a read waits in a one-entry
holding register and is written in the first cycle without a read.
``lce_search`` also sees each window's ``wr_valid``, so that it can prefer
passes on the pair that the stream is not waiting to write.

Samples and lanes
=================

Each ``lce_interp`` gives only its 31 samples (a 248-bit bus). The lane feed
selects the bidirectional lane's samples at ``iss_bq`` from both buses, and
lane 0 (built with ``BIDIR = 1``) forms the average ``(f + b + 1) >> 1`` in its
difference stage, which keeps the sample path from the interpolator register
to the lanes at two levels of AND-OR logic. Stride 2 is used only with base
0. At 7 lanes an integer refinement row takes two passes, the second being
offset 7 alone (stride 1, base 9, lane 5), and a half-pel centre at
``q = 15`` takes an extra pass in the next span.

``lce_intra_pred`` takes the top row, the left column (the left column
register of the pass's buffer in ``lce_cur_block``) and their availability in
the issue cycle of the intra pass, and substitutes 128 itself.

Results
=======

``lce_best`` gives a pass result at ``+8``, and keeps the running best of each
reference. A pass with no candidate gives ``res_any = 0`` with cost 65535,
index 63 and vector 0, which never wins against a real candidate. Intra and
bidirectional passes never change the running best.

=========================== ===== ==========================================================
signal                      width meaning
=========================== ===== ==========================================================
res_valid                   1     a pass has finished (pulse)
res_kind, res_ref           2, 1  as issued
res_last                    1     as issued (``iss_last``)
res_any                     1     the pass had a candidate
res_cost, res_idx           16, 6 the pass minimum (cost, then index)
res_vx, res_vy              8, 8  its vector (intra: mode in res_idx; bidirectional: lane 0)
best_cost[r]                16    running best of reference ``r``, updated at the same edge
best_idx[r]                 6
best_vx[r], best_vy[r] 8, 8
=========================== ===== ==========================================================

Current block, intra and line store
===================================

``lce_cur_block`` is written by ``lce_in_stream`` one row a beat
(``cur_wr_valid``, ``cur_wr_buf``, ``cur_wr_row``, ``cur_wr_data``) and gives
the row of the pass's buffer that the lanes capture at each edge. It also gives
the last row of a buffer (for the line pixel store) and the left column of the
pass's block (for intra).

Each buffer has a 64-bit left column register. When row 0 of a block is
written into one buffer, the register of that buffer takes the last column of
the other buffer. Rows are written in block order, so the other buffer then
holds the left neighbour complete. A buffer is written again only after its
block is done, intra pass included, so one register a buffer is enough, and
the next block's rows never wait for an intra pass. ``lce_search`` asserts
that no rows enter a buffer whose previous block has not issued its intra
pass.

``lce_intra_pred`` registers the top row and the left column at the start of
an intra pass and gives the four predictor rows of row ``j`` in step with the
lanes.

``lce_line_store`` takes read and write requests from ``lce_search``, one a
cycle for each SRAM, and registers read data in the cycle after the read.

Block sequencing
================

``lce_in_stream`` parses records by count, from the frame size that
``lce_search`` latched at ``frame_start``. It talks to
``lce_search`` by these signals (both directions on clk_core):

=================== ===== ===========================================================
signal              dir   meaning
=================== ===== ===========================================================
frame_start         out   the parser took a frame's first beat out of the skid buffer
                          (pulse); the search and the output stream latch that frame's
                          settings here
blk_rows_done       out   the header and 8 rows of the next block in raster order are in
                          current block buffer ``blk_buf`` (pulse), with its co-located
                          vectors ``blk_col_f``, ``blk_col_b`` (16 bits each)
head_offered        out   the source has offered the last of the next block's first nine
                          beats, until the parser takes it (level, registered)
head_held           out   one of those nine beats was offered with ``s_axis_tready`` low
                          in the cycle before (registered)
cols_done           out   the columns of a block record, or a prefill, are written (pulse)
cols_allowed        in    level: the next column beat's slot is free (block n-1 finished,
                          or for a prefill the previous row's last block finished)
rows_allowed        in    level: a current block buffer is free for the next block's rows
=================== ===== ===========================================================

Results and events
==================

``lce_search`` hands each finished block to ``lce_out_stream``:

=================== ===== ===========================================================
signal              dir   meaning
=================== ===== ===========================================================
blk_res_valid       in    a block's results (all fields of the two output beats)
blk_res_ready       out   space for two beats; the block is taken when both are high
blk_res_last        in    the frame's last block: the summary beat follows it
blk_res_*                 intra cost and mode, forward cost and vector, backward cost
                          and vector, bidirectional cost, block number, intra enable
full_seen           out   the output was full in the cycle before: tvalid high with
                          tready low, or no space for a block (registered)
=================== ===== ===========================================================

The turnaround counter in ``lce_search`` counts each cycle of a wait by the
rule in *Yecla-LCE specification*, "Vector turnaround", from ``head_offered``,
``head_held``, ``full_seen`` and its own view of the next block's rows. The
held beats and the full output are registered, so each cycle is added at the
edge after it, and ``ta_valid`` rises at the second edge after the capture of
seed 0's first row.

``lce_out_stream`` sums the frame, forms the summary beat with the scene-cut
flag, and pulses ``frame_done`` with the sums and the flag one cycle after the
summary beat has been accepted at the port. It keeps ``SCENE_THRESH`` for
each started frame in a two-entry queue, filled at ``frame_start``, because
the next frame can start before the summary is formed. It also gives
``busy`` and ``blk_done`` to the counters.

``cols_done`` is raised only once the window has written the record's last
beat, and the parser takes a new frame's first beat out of the skid buffer
only once the previous frame has left the search, so the latched settings never change under a block in flight.
The drain holds the next record until the window has written the last column
beat, so the next block's passes never read a column that still waits in the
window's holding register. A block's header is taken in the cycle that ends
the drain, so a drain of one cycle costs the stream nothing.

``lce_search`` treats a context as holding its block's rows in the cycle in
which ``blk_rows_done`` names its buffer, one cycle before the context turns
active, so seed 0 can issue at the second edge after the port took the last
row. This bypass is one AND and one OR on ``succ_present``, which selects the
issue mux and is not on the median's path. The co-located vectors are followed
while the context is ready, so that they are in place for that seed.

The scheduler issues at most one pass a cycle in this order: seed 0, the
bidirectional pass, the older block's intra pass, refinement passes of the
older block and then of the newer one, and the newer block's intra pass. The
older block's intra pass comes early because its buffer is needed for the rows
of the block after next. The last half-pel pass of a reference also waits
until the context of the next block in the row is ready for its rows, so that
an output stall that holds the older block cannot leave the next rows without
a buffer after E0.

``lce_regs`` has a clk_cfg part (AXI4-Lite, registers, interrupt) and a
clk_core part (counters, the core side of the command handshake). The core
part takes ``blk_done``, ``frame_done`` with its sums and flag, ``busy``,
``stall`` (from ``lce_in_stream``), ``framing_error``, and the turnaround of
each left-neighbour pair (``ta_valid``, ``ta_cycles``), and gives the core
``clear_counters`` and ``clear_errors`` pulses.

The configuration registers are flops on clk_cfg. Each entry of
``lce_in_stream``'s skid buffer that takes a ``tuser`` beat copies
CTRL.ENABLE, CTRL.INTRA_EN, FRAME_SIZE, LAMBDA and SCENE_THRESH at that edge
(a path timed at one core period). An entry that took ENABLE clear copies
them again at the first clk_core edge that sees ENABLE set, one core edge
after the clk_cfg edge that sets it, because its frame starts there. At
``frame_start``, ``lce_search`` latches the copy of the entry that the parser
has just read out and ``lce_out_stream`` queues its SCENE_THRESH, so a write
or a register reset after a frame's start reaches only later frames. A frame
whose entry took ENABLE set is read out whatever ENABLE reads later.

``lce_in_stream`` and ``lce_out_stream`` each give ``frame_open``. The input
side holds it while a frame's first beat waits in the skid buffer, whatever
ENABLE it took, and in the ``frame_start`` cycle. A ``tuser`` beat there is a
frame's first beat only where the parser will take it as one: at the head
while the parser is idle or draining the frame's last record, or behind a
head beat that the parser takes first, which is a beat it discards between
frames or the last beat of the frame's last record (``frame_held``). A
``tuser`` beat anywhere else is a framing error and holds nothing. The output
side holds ``frame_open`` from the edge after ``frame_start`` until the
summary beat has left. The last beats of a frame's last record, which can
still arrive after its summary, count on neither side, with or without
``tuser``. ``busy`` is high from two edges after a frame's start at the port
(``lce_in_stream``'s ``frame_waiting``, a ``frame_held`` entry that took
ENABLE set, registered once) until one edge after its summary beat left. At
the first core edge of a core reset these still hold their state from before the
reset, and ``lce_regs`` raises the ABORTED request from their OR. That
request flop has no reset of its own, so the core reset does not clear it. An
eight-stage shift register of "both domains in reset" drops it at power-on.

Clock enables of release 1.4
============================

Release 1.4 adds clock gates where release 1.2's registers were clocked in
cycles in which nothing reads them or they cannot change. Each is an
``lce_clock_gate`` with ``scan_en`` on its test pin and ``| ~rst_n`` on its
enable, and each enable comes from a flop or a shallow decode of flops of the
same domain, so it has most of the cycle after the gate's early clock. Where
the exact load came from deeper logic, a one-cycle flag registered in the
cycle before takes its place (``neighbour_load``, ``bound_load``,
``place_load``, ``rec_loaded`` and ``changed_past`` in the search,
``running_moved`` in the intra predictor). Where a register still loads on a
narrower condition behind the gate, that condition stays on its enable mux.
``eco/clock_gates/gates.tsv`` lists every group that was weighed, with its
duty in the workload run.

======================================= ============================================= ==================================================
gate                                    enable                                        reason
======================================= ============================================= ==================================================
``lce_lane`` ``u_input_gate``           ``in_load``                                   row registers take a row only with the feed's load
``lce_lane`` ``u_backward_gate``        ``in_load & in_bidir``                        the second prediction is read only in a
                                                                                      bidirectional pass
``lce_lane`` ``u_pair_gate``            ``load_q``                                    the first butterfly's result is read under
                                                                                      ``h1_valid`` alone
``lce_lane`` ``u_horizontal_gate``      ``h1_valid``                                  the second butterfly's result is read under
                                                                                      ``h2_valid`` alone
``lce_lane`` ``u_cost_gate``            ``half_valid & half_bottom``                  the best unit reads a cost only with ``out_valid``
``lce_search`` ``u_neighbour_gate``     ``neighbour_load``                            neighbour words move only after a fetch, a line
                                                                                      word or a block start
``lce_search`` ``u_bound_gate``         ``bound_load``                                bounds follow the neighbour step a cycle later
``lce_search`` ``u_place_gate``         ``bound_load | place_load``                   places follow the bounds and the neighbour count
``lce_search`` ``u_vector_gate``        ``changed_past[0]``                           a chain's seed vector moves only after ``changed``
``lce_search`` ``u_seed_gate``          ``|changed_past[1:0]``                        the seed step follows the vector step
``lce_search`` ``u_desc_gate``          ``~desc_valid & |changed_past``               a descriptor is read only while valid, and cannot
                                                                                      move then
``lce_search`` ``u_bi_gate``            ``&ctx_final & ctx_prep != 3``                the bidirectional set is read only at its issue,
                                                                                      after both finals and the three-cycle preparation
``lce_search`` ``u_rec_next_gate``      ``rec_loaded``                                the next record number follows the record number
``lce_search`` ``u_rows_gate``          ``cols_done | rows_allowed & rows_seen != 8`` the row count moves only at a record's end
``lce_search`` ``u_tail_gate``          turnaround window                             the turnaround tail counts only in its window
``lce_search`` ``u_ta_cycles_gate``     ``|ta_report``                                read only with ``ta_valid``
``lce_search`` ``u_final_gate``         fetch, finals and preparation of the context  context flags move only then
``lce_best`` ``u_group_gate``           any lane or group result valid                with no valid lane the group minimum holds the
                                                                                      empty candidate
``lce_best`` ``u_pass_gate``            any group or pass result valid                the same, one stage later
``lce_lane_feed`` ``u_difference_gate`` ``issued_e1``                                 the differences move only with a descriptor
``lce_lane_feed`` ``u_bits_gate``       ``issued_e2``                                 the lanes take the rate bits with row 0 alone
``lce_lane_feed`` ``u_end_gate``        ``end_row``                                   the end-of-pass tags load only at a pass's end
``lce_intra_pred`` ``u_row_gate``       ``running_moved``                             planar and horizontal rows follow the running sums
``lce_in_stream`` ``u_parser_gate``     not partway through a record                  the parser state holds within a record
``lce_out_stream`` ``u_pointer_gate``   ``blk_take | summary_push | fifo_read``       FIFO pointers move only on a push or a read
``lce_out_stream`` ``u_thresh_gate``    ``frame_start | thresh_pop``                  threshold queue moves only then
``lce_out_stream`` ``u_frames_gate``    ``frame_start | frame_done``                  open frame count moves only then
``lce_regs`` ``u_both_reset_gate``      ``|core_both_reset``                          the shift register is all zero outside reset
``lce_regs`` ``u_event_gate``           any request, event, drop or core reset        event requests move only then
``lce_regs`` ``u_turnaround_gate``      ``ta_valid | core_clear_counters``            largest turnaround moves only then
``lce_regs`` ``u_settings_gate``        ``cfg_write_go``                              configuration registers load on a write alone
======================================= ============================================= ==================================================

Three more groups joined existing gates with the same enable: the lanes'
``acc_bottom`` (accumulator gate) and ``half_bottom`` (half-sum gate), the
intra predictor's ``steps_left`` (running gate), and the output stream's
``summary_step`` (product gate) and ``main_last`` (main gate). The lanes'
gates keep the differences and butterflies still between passes without any
logic in their datapath, because the row registers no longer follow the
feed's prediction bus, which moves in about one idle cycle in ten.

The search's ``bi_*`` registers became ``g_bidir[].col``, ``q``, ``row``,
``vph``, ``dx``, ``dy``, ``bits_x``, ``bits_y`` and ``total``, one set a
context, and its descriptor and context flag registers are assigned from
locals on the gated clocks. Their values in cycles where nothing reads them
differ from 1.2's, and every output is the same in every cycle.

Release 1.5 adds one gate in each of the input's two skid buffer entries,
``g_settings[e].u_settings_gate``, open when a ``tuser`` beat is pushed into
the entry or when its waiting frame sees ENABLE set, since the entry's copy
of the settings loads only then.
