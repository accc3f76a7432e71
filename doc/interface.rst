======================
Yecla-LCE interface
======================

This document gives what is seen at the ports and registers of
``yecla_lce``. The function behind it is in *Yecla-LCE specification*.

Ports
=====

=================== ===== ====== ========= ====== =================================================
port                dir   width  clock     edge   notes
=================== ===== ====== ========= ====== =================================================
clk_core            in    1                west   1.188 GHz (1.32 GHz in 2.0 and 2.1)
clk_cfg             in    1                west   594 MHz (660 MHz in 2.0, 2.1), same source, edges aligned
rst_core_n          in    1      async     west   active low, core domain, synchronized to clk_core
rst_cfg_n           in    1      async     west   active low, register file, synchronized to clk_cfg
s_axis_tdata        in    64     clk_core  north  input records
s_axis_tvalid       in    1      clk_core  north
s_axis_tready       out   1      clk_core  north  from a flop, gated by the core reset
s_axis_tlast        in    1      clk_core  north  last beat of each record
s_axis_tuser        in    1      clk_core  north  first beat of a frame
m_axis_tdata        out   64     clk_core  east   result records
m_axis_tvalid       out   1      clk_core  east   from a flop, gated by the core reset
m_axis_tready       in    1      clk_core  east
m_axis_tlast        out   1      clk_core  east   last beat of a frame
s_axil_aw*          in    12     clk_cfg   south  awaddr, awvalid; awready out
s_axil_w*           in    32+4   clk_cfg   south  wdata, wstrb, wvalid; wready out
s_axil_b*           out   2      clk_cfg   south  bresp, bvalid; bready in
s_axil_ar*          in    12     clk_cfg   south  araddr, arvalid; arready out
s_axil_r*           out   32+2   clk_cfg   south  rdata, rresp, rvalid; rready in
irq                 out   1      clk_cfg   south  level, active high
scan_en             in    1                west   1 in shift mode
scan_mode           in    1                west   1 in shift mode; bypasses the reset synchronizers
scan_in             in    8                west   chain inputs
scan_out            out   8                west   chain outputs (low in the RTL, stitched in layout)
=================== ===== ====== ========= ====== =================================================

Every input and output of the two streams and of AXI4-Lite is registered
inside the block. Both streams use the AXI4-Stream handshake: a beat moves in
a cycle where ``tvalid`` and ``tready`` are both high.

Input records
=============

The stream carries, for each frame, one block row after another. A block row
is a prefill record followed by one block record for each block column. Beats
are 64 bits, and pixel ``i`` of a beat of pixels is in bits ``8i+7 .. 8i``.
``tlast`` is high on the last beat of every record. ``tuser`` is high on the
first beat of the frame, which is the first beat of its first prefill record.

Prefill record (896 beats)
--------------------------

============ ======================================================
beats        contents
============ ======================================================
0 .. 447     forward reference, columns -3 to +3, each as 64 beats of rows 0 to 63
448 .. 895   backward reference, columns -3 to +3, in the same order
============ ======================================================

Block record of block n (137 beats)
-----------------------------------

============ ======================================================
beat         contents
============ ======================================================
0            co-located vectors: forward vx in bits 7:0, vy in 15:8,
             backward vx in 23:16, vy in 31:24 (two's complement); bits 63:32 are 0
1 .. 8       current block rows 0 to 7, 8 pixels each
9 .. 72      forward reference, column n+4, rows 0 to 63
73 .. 136    backward reference, column n+4, rows 0 to 63
============ ======================================================

Column ``c`` holds frame pixels ``8c-4`` to ``8c+3`` and row ``k`` is frame
row ``8m-28+k`` of block row ``m``, padded by the DMA outside the frame. The
engine never stalls the stream for longer than the rules below require, and a
source that never drops ``tvalid`` sees these stalls only:

* a beat of a column waits while its SRAM is read by a pass;
* the columns of block n's record wait until block n-1 has finished;
* a prefill waits until the last block of the previous row has finished;
* block rows wait while the current block buffer holds two blocks.

The input takes two beats ahead of these rules, so each wait shows at
``s_axis`` two beats after the beat that waits. For example, a prefill that
waits for the previous row is stalled at the port on its third beat.

A beat with ``tuser`` where no frame start is expected, or a record whose
``tlast`` is not on its last beat, sets ``STATUS.ERR_FRAMING``. The engine
keeps parsing by count and does not resynchronise until the next frame.

Output records
==============

Each block gives two beats, and each frame ends with a summary beat, which
alone has ``tlast`` high.

============ ======== ===========================================
beat         bits     field
============ ======== ===========================================
block, 0     15:0     intra cost
             17:16    intra mode (0 DC, 1 vertical, 2 horizontal, 3 planar)
             31:18    0
             47:32    forward cost
             55:48    forward vx
             63:56    forward vy
block, 1     15:0     backward cost
             23:16    backward vx
             31:24    backward vy
             47:32    bidirectional cost
             63:48    block number ``m * WB + n``
summary      31:0     intra sum
             62:32    inter (forward) sum
             63       scene cut
============ ======== ===========================================

The output holds 18 beats, a 16-beat buffer and two output registers. While it is full the engine finishes no block, so
``m_axis_tready`` low for a long time stops the input stream after a few
blocks and loses nothing.

After a core reset
------------------

A core reset drops the frame in progress. The results of that frame that
left before ``m_axis_tvalid`` fell stay sent, nothing more of the frame is
sent, and its summary beat never comes. The next frame's results start with
the two beats of block 0, and beat 1 of them carries block number 0, which
marks the start of a frame in the result stream. ``IRQ_STATUS.ABORTED``
tells software that the frame was dropped. What the result DMA and software
do after each reset is in *Yecla-LCE integration notes*, Resets.

Every frame whose first beat was taken is reported once, whichever clk_core
edge the reset falls on. A frame whose summary beat left before
``m_axis_tvalid`` fell is reported by ``FRAME_DONE``, with ``SCENE_CUT`` if
the summary has it, and any other frame by ``ABORTED``. Events that the core
raised before its flops cleared, a framing error included, are set in
``IRQ_STATUS`` after the reset. The counters and the last frame's sums clear
on the core reset, so a frame reported after a core reset has no sums to
read. For example, when the core's flops clear one clk_core edge after the
summary beat left, ``IRQ_STATUS`` reads ``FRAME_DONE`` after the reset, while
``FRAME_COUNT`` and ``LAST_INTRA_SUM`` read 0.

Registers
=========

The register file is on clk_cfg, at 32-bit word addresses. Reserved bits read
0. An address not in the table, or one with bits 1:0 not zero, answers SLVERR,
and a write there changes nothing. A write to a read-only register is
answered OKAY and changes nothing. ``wstrb`` is honoured for each byte of
every writable register, ``IRQ_STATUS`` and ``CMD`` included, so a
write-one-to-clear or a command whose ``wstrb[0]`` is low does nothing.

======= ================= ==== ========== ==========================================================
address name              type reset      fields
======= ================= ==== ========== ==========================================================
0x000   ID                RO   0x4C434531 ``LCE1``
0x004   CONFIG            RO   LANES      7:0 number of lanes, 15:8 largest width in blocks (240)
0x008   CTRL              RW   0x2        0 ENABLE (take input records), 1 INTRA_EN
0x00C   FRAME_SIZE        RW   0x008700F0 7:0 width in blocks (1 to 240), 23:16 height in blocks (1 to 255)
0x010   LAMBDA            RW   4          7:0 lambda
0x014   SCENE_THRESH      RW   12         4:0 threshold in sixteenths
0x018   CMD               WO   0          0 CLEAR_COUNTERS, 1 CLEAR_ERRORS; reads 0
0x01C   STATUS            RO   0          0 CORE_RESET, 1 BUSY (a frame is counted in BUSY_CYCLES),
                                          2 CMD_PENDING, 8 ERR_FRAMING
0x020   IRQ_STATUS        W1C  0          0 FRAME_DONE, 1 SCENE_CUT, 2 ERROR, 3 ABORTED
0x024   IRQ_ENABLE        RW   0          3:0 enables for IRQ_STATUS
0x028   FRAME_COUNT       RO   0          frames finished
0x02C   LAST_INTRA_SUM    RO   0          intra sum of the last frame
0x030   LAST_INTER_SUM    RO   0          inter sum of the last frame
0x034   BLOCK_COUNT       RO   0          blocks finished
0x038   BUSY_CYCLES       RO   0          busy clk_core cycles (below)
0x03C   MAX_TURNAROUND    RO   0          3:0 largest vector turnaround in cycles
0x040   STALL_CYCLES      RO   0          clk_core cycles with s_axis_tvalid high and tready low
======= ================= ==== ========== ==========================================================

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a flop one clk_cfg
cycle behind them, so a write-one-to-clear lowers ``irq`` at the second
clk_cfg edge after its handshake. ABORTED is set once by a
core reset that drops a frame in progress, and not by a core reset while the
engine is idle. The specification (*Clocks, resets and modes*) gives when a
frame is in progress and how a core reset inside a register reset is reported.
FRAME_COUNT, BLOCK_COUNT, BUSY_CYCLES, MAX_TURNAROUND and STALL_CYCLES count
in the core domain, clear on the core reset and on CLEAR_COUNTERS, and
saturate. LAST_INTRA_SUM and LAST_INTER_SUM keep the last frame's summary and
clear on the core reset only. BUSY_CYCLES counts the clk_core cycles from
each frame's start until its summary beat leaves, with frames that overlap
counted once. It runs two cycles behind the ports.

A frame starts at the edge that takes its first beat or, when CTRL.ENABLE is 0
then, at the edge at which the core sees ENABLE set. Until then the input
holds at most two of its beats. At its start the frame takes CTRL,
FRAME_SIZE, LAMBDA and SCENE_THRESH and keeps them until its summary has
left. Writes and a register reset after that affect the next frame.

Shared resources and collisions
===============================

============================================ ===============================================================
collision                                    outcome
============================================ ===============================================================
window slot: a column beat and a pass's read the beat waits (``s_axis_tready`` low) until no pass reads its SRAM;
of the same SRAM                             the read always wins, so the pass sees the old column
window slot: column n+4 and block n-1        the column's first beat waits until block n-1 has finished,
                                             its bidirectional pass included
line words: block n reads top and top-right  reads come first, in block order, before block n writes word n
and writes word n
line pixel word n: read for intra and        the read comes first
written with the block's last row
AXI4-Lite write and read of one register     the read returns the value from before the write
in the same clk_cfg cycle
AXI4-Lite write address and data             taken together; ``awready`` and ``wready`` rise in the same
                                             cycle, once both are valid
two outstanding writes or reads              not possible: one write and one read are in flight at most;
                                             the next is taken after the response is accepted
CMD while a command is pending               the write is answered OKAY and dropped; CMD_PENDING shows it
CMD during the core reset                    held pending, carried out once after the reset
IRQ_STATUS write-one-to-clear and a new      the new event wins and the bit stays set, for ABORTED as for
event in the same cycle                      the others
counters read during the core reset          read as 0
a transfer at one of the two clock edges     it takes place. An input beat or an AXI4-Lite request taken
after a reset pin falls                      there is then dropped by the reset, and a result beat stays sent
core reset and a frame's summary beat        the frame has finished. FRAME_DONE (and SCENE_CUT if the
leaving in the two clk_core cycles before    summary has it) is reported after the reset, ABORTED stays
the core's flops clear                       clear, and the frame's sums read 0
core reset during the register reset         ABORTED, and every event raised before the core's flops
                                             cleared, is reported after the register reset, unless the two
                                             overlap for eight clk_core cycles or more
============================================ ===============================================================

Release 1.1
===========

Release 1.1 clears the event requests with the core reset. When the core's
flops clear within two clk_core cycles after a frame's summary beat has left,
that frame is reported by neither ``FRAME_DONE`` nor ``ABORTED``, and a
framing error raised in those cycles is lost in the same way. A driver for
release 1.1 that resets the core can take a frame as finished when the result
DMA has received its summary beat. Both releases read the same ``ID``.

Integration
===========

The rules for the chip around the block are in *Yecla-LCE integration
notes*: pins, supply, the sensor keep-out, the skew allowed between the two
clock pins, the reset sequence, scan and the hand-off views.
