============================
Yecla-LCE integration notes
============================

``yecla_lce`` is hardened flat on ASAP7 as one hard macro of 177.66 x
148.77 um, with six 256x64 SRAMs inside, two clock pins, two reset pins and
eight scan chains. The chip sees it through its LEF abstract, its timing views
and its GDS. This document gives what the chip team needs to place, feed,
clock, reset and test it. The ports and registers are described in
*Yecla-LCE interface* and the function in *Yecla-LCE specification*.

Every figure names the run that gave it. Run signoff-7 is the signed-off
layout of release 1.1, and ``make signoff`` in it also gave the sensor's
supply figures. Release 1.2 changes only a few wires of that layout, so the
figures of release 1.1 hold for it unless the section Release 1.2 below says
otherwise. Release 1.3 is a new layout of the same block, and the section
Release 1.3 gives what differs. Release 1.4, the 1.188 GHz release, adds
clock gates to the same function and lays the block out again; the section
Release 1.4 gives what differs, and its sensor supply figures come from run
signoff-11. Release 2.0 is 1.4's function as a faster speed grade at
1.32 GHz, with a layout of its own, and the section Release 2.0 gives what a
chip changes to take it. Releases 1.5 and 2.1 are 1.4 and 2.0 with a frame
started at the port and the SRAMs' checks timed with margin, each laid out
again, and the section Releases 1.5 and 2.1 gives what changes for the chip
and its software. Releases 1.6 and 2.2 are 1.5 and 2.1 with a framing error
in a finished frame's tail no longer taken for a frame, each laid out again,
and the section Releases 1.6 and 2.2 gives what differs. Run integ-3 measured what signoff-7 does not report, with
``make handoff-figures`` and ``make abstract-report`` on the same build
folder, right after it. Release 1.0's layout was signoff-6, with integ-2
beside it.

Outline and pins
================

The outline is 177.66 x 148.77 um, with its origin at the south-west corner.
Pins on the west and east edges are on M4 and those on the north and south
edges on M5. Each pin is a 0.084 x 0.024 um shape at the edge, on a routing
track, with one free track between neighbours (a pitch of 0.096 um).

Each interface is one group of pins in bit order, with nothing else between
them. Along the north and south edges the pins run from west to east, and
along the west and east edges from south to north. The specification's
"Floorplan" gives the order inside each group. In short, the streams run from
``tdata[0]`` to ``tdata[63]`` and then their control pins, AXI4-Lite runs
channel by channel (aw, w, b, ar, r) with ``irq`` last, and the scan group
starts with ``scan_en`` and ``scan_mode`` and then pairs ``scan_in[k]`` with
``scan_out[k]`` from chain 0 to chain 7. Bytes 1 and 3 of the write data and
their strobes, which no register reads (*Yecla-LCE interface*, Registers),
keep their places in the south group.

The table gives each group's span along its edge, from the south-west corner
(x on the north and south edges, y on the west and east edges), taken from
the LEF abstract of run signoff-7.

====================================================== ===== ====== ===== ================
pins                                                   count edge   layer position (um)
====================================================== ===== ====== ===== ================
``s_axis_tdata[0:63]``, tvalid, tready, tlast, tuser   68    north  M5    74.22 to 80.65
``m_axis_tdata[0:63]``, tvalid, tready, tlast          67    east   M4    85.12 to 91.45
``s_axil_*``, ``irq``                                  107   south  M5    47.58 to 57.76
clk_core, clk_cfg, rst_core_n, rst_cfg_n               4     west   M4    79.31 to 79.60
scan_en, scan_mode, ``scan_in``, ``scan_out``          18    west   M4    80.75 to 82.38
====================================================== ===== ====== ===== ================

Release 1.0 had the same edges, but its pin placer ordered the pins of the
north, east and south edges by name, put six unread write data and strobe
pins in the south-east corner and five scan inputs in the north-west corner. Almost every
pin has moved since. *Yecla-LCE pins moved since release 1.0* lists each of
them with its old and new place, and ``make pin-table PINS_BEFORE=FILE``
writes that list again from release 1.0's abstract.

Supply
======

VDD and VSS are brought out as the M8 and M9 straps of the block's grid, at a
pitch of 21.6 um and 1.6 um wide. The top's grid must continue these straps
over the block on the same layers, pitch and offsets, so that its own M8 and
M9 straps land on the block's pins. The block is then fed along its M9
pins.

====== ===== ======= ========================== ======================
supply layer stripes centre lines (um)           length (um)
====== ===== ======= ========================== ======================
VDD    M9    8       x = 6.76 + 21.6 k, k < 8   y = 2.15 to 146.62
VSS    M9    8       x = 4.16 + 21.6 k, k < 8   y = 2.15 to 146.62
VDD    M8    7       y = 6.76 + 21.6 k, k < 7   x = 2.16 to 175.50
VSS    M8    7       y = 4.16 + 21.6 k, k < 7   x = 2.16 to 175.50
====== ===== ======= ========================== ======================

The static IR drop limit of 2% of the supply on each rail is the block's own
share, counted from its M9 pins. The drop in the top's grid up to those pins
comes on top of it and must be budgeted at the top. Run signoff-7 measured
1.00% on VDD and 0.99% on VSS, with the SRAMs modelled as the specification's
"Power grid and IR drop" gives, since the kit has no SRAM power model.

Sensor keep-out
===============

The SoC's sensor goes into a keep-out of 14.04 x 14.31 um at
x = 99.576 to 113.616 um and y = 52.380 to 66.690 um. The block has no rows,
cells, rails or wires on M1 to M4 there, and the sensor may use the base
layers and M1 to M4 inside it. Above M4 the block's own metal crosses it: the
M5 and M6 straps at 5.4 um, the M7 straps at 10.8 um, one M9 VSS strap, and
signal wires of the block on M5 to M7, except in the corridor below. Nothing
of the block lies on M8 there.

====== ===================== ====================================
layer  drawn by the block    obstructed in the hand-off abstract
====== ===================== ====================================
M1-M4  0%                    0%
M5     10.9%                 88.0%
M6     17.0%                 88.9%
M7     16.0%                 90.9%
M8     0%                    0%
M9     11.4%                 16.1%
====== ===================== ====================================

These are the shares of the keep-out's area in run integ-3.

The hand-off abstract leaves M1 to M4 open over the keep-out, and on M5 to M7
only the corridor and the strap pins described below. Everywhere else it
closes M1 to M7 over the whole block. The kit's technology LEF defines no
overlap layer, so the block's outline still covers the keep-out for
placement, and the chip's placer must be told to put the sensor there.
``make abstract-report`` prints the covered shares of the hand-off abstract
and fails if the layout draws anything on M1 to M4 inside the keep-out, and
``make check-views`` fails if the abstract obstructs M1 to M4 there.

Sensor corridor
---------------

The chip's wires reach the sensor through a corridor on M5 and M7, from the
die's south edge straight up across the keep-out, and drop to M1 to M4
through an M6 landing inside it. The block's own wires keep off these
openings, and the abstract leaves them open.

======= ===== ======================= ================= ==============
opening layer x (um)                  y (um)            usable tracks
======= ===== ======================= ================= ==============
strip   M5    106.092 to 107.052      0 to 66.69        17
strip   M7    105.936 to 107.216      0 to 66.69        17
landing M6    105.936 to 107.216      57.201 to 61.929  M7 to M5 vias
======= ===== ======================= ================= ==============

A track counts as usable when a minimum-width wire on it keeps 72 nm, the
kit's spacing to wide metal, from the obstruction on both sides. The corridor
is sized for 16 sensor signals. That number is our assumption and must be
confirmed by the chip team before the chip's floorplan is fixed. Horizontal
wires of the chip on M4 and M6 can cross the corridor anywhere below the
keep-out. Below the keep-out, cells and M1 to M4 wiring of the block lie
under the strips, so the chip's wires must stay on M5 and M7 there.

Strap pins
----------

The sensor is fed from the block's M5 and M6 straps that cross the keep-out.
The abstract gives their segments inside the keep-out as further shapes of
the VDD and VSS pins (three VDD and three VSS straps on M5, two of each on
M6), so that the chip's vias from M4 onto them are no shorts. ``make
check-views`` fails when these shapes are missing or lie under an
obstruction.

Sensor supply
-------------

The sensor takes VDD and VSS from the block's M5 and M6 straps inside the
keep-out. It reaches them through its own vias from M4 onto the M5 straps,
which the block's vias join to M6. Three M5 straps of each net cross the
keep-out, and each meets two M6 straps of its net there. The sensor's current
adds to the block's own drop, so it must leave the block within its 2% share
(14 mV at 0.7 V) at every pin and at these straps.

``make sensor-supply`` gives the figures. The sign-off writes voltages at
instance pins only, so the drop at the straps comes from a model of the grid
from M5 up, loaded with the sign-off's own currents into M5 and fed at the M9
pins. Its via currents agree with the sign-off's to within 3% (median). The
resistance R is measured with the router's grid analysis, fed over the M9
pins as the sign-off feeds it. A probe draws 1 mA at one point of one strap
at a time, at the strap's ends in the keep-out, at the M6 crossings and
halfway between, and R is the largest rise of the drop at that point per
ampere. It peaks halfway between the two M6 crossings, where the model of the
straps alone gives about 1% more. A sensor that spreads its current over
several points raises no point by more than R times its current, so the
allowed current, (14 mV minus the drop) / R with the largest drop and the
largest R, is a lower bound. The block's pins allow about twice as much,
counted with each pin's largest rise under the probe.

=====  =====================  =====================  ========  ========  =======
net    drop at the straps     sign-off worst drop    headroom  R         allowed
=====  =====================  =====================  ========  ========  =======
VDD    2.07 mV (0.30%)        7.02 mV (1.00%)        11.93 mV  7.80 ohm  1.53 mA
VSS    1.68 mV (0.24%)        6.92 mV (0.99%)        12.32 mV  7.79 ohm  1.58 mA
=====  =====================  =====================  ========  ========  =======

The drops come from the sign-off output of run signoff-7, and R from the
probe on the same layout, both in its ``make signoff``.

The chip team can take it as an assumption that the sensor draws at most
1.5 mA of static current from VDD and returns it on VSS, through the straps
inside the keep-out. The block then stays within its 2% static drop, counted
from its M9 pins. The drop in the sensor's own wiring, in the top's grid and
the dynamic drop are left to the chip.

Clocks
======

clk_core and clk_cfg enter on their own pins and drive their own trees, and
registers of the two domains exchange data directly, timed at one core
period. The block is timed with either pin allowed to see its edge up to 30 ps
ahead of the other, at the slow and at the fast corner, on top of the usual
clock uncertainty. The chip must keep the skew between the two pins within
30 ps at both corners and check it in its own timing, because the block's
timing views describe the ports only and leave these internal paths out.

The insertion delay of each tree, for balancing at the top, runs from the
clock pin to the registers' clock pins. We read it on extracted parasitics,
one corner a session, with the pins driven as in the functional constraints.
Each sink's arrival is the midpoint of its early and late arrival, and clock
gates are not counted as sinks.

========= ====== =========================== ===========================
clock     sinks  SS (ps), earliest / latest  FF (ps), earliest / latest
                 / mean                      / mean
========= ====== =========================== ===========================
clk_core  13,419 220.5 / 246.1 / 229.2       131.1 / 152.0 / 138.9
clk_cfg   134    224.1 / 244.5 / 235.2       136.7 / 148.9 / 143.7
========= ====== =========================== ===========================

These are figures of run integ-3, and those at the slow corner equal
signoff-7's clock report. The clk_core sinks include the 50 spare flops. The timing views already carry the insertion in
their arcs. The top's tree builder can take the mean as the clock pin's
insertion delay, so that it clocks the top's registers at the block's ports
in step with the block's own.

Resets
======

Each reset pin goes to a two-stage synchronizer on its own domain's clock,
for assertion and release alike. The specification's "Resets" gives the
edges at which a domain enters and leaves reset. The chip must give:

* at power-on, both ``rst_core_n`` and ``rst_cfg_n`` low together for at
  least 16 clk_core cycles, with both clocks running;
* any later reset pulse at least three periods of its domain's clock long,
  with that clock running, so that the first stage samples it low at two
  edges at least.

The ports are undefined until the second edge of their clock after power-up.

After power-on, software sets up ``FRAME_SIZE``, ``LAMBDA``,
``SCENE_THRESH`` and ``IRQ_ENABLE`` where their reset values do not fit, and
then sets ``CTRL.ENABLE``, which resets to 0, before the input DMA starts. ``IRQ_STATUS`` is clear, because the
engine drops the aborted-frame request that power-on would raise.

A core reset alone (``rst_core_n``) drops the frame in progress. The result
DMA must be restarted after it and before the next frame's results, because
it would otherwise wait for the rest of the aborted frame. The next frame's
first result has block number 0. The input DMA can drop the rest of the
aborted frame and start the next one, because the engine discards input
beats until the first beat of a frame (with ``tuser``). Software finds
``IRQ_STATUS.ABORTED`` set if a frame was in progress, and the counters and
last sums cleared. The registers keep their values and need no
reprogramming, and a command written during the reset is carried out once
after it.

A register reset alone (``rst_cfg_n``) returns every register to its reset
value while the core finishes every frame that has started with the settings
it latched at its start. The result DMA carries on as usual. Software must
set the registers up again and set ``CTRL.ENABLE``, because the core starts
no further frame until then. Events that the core raised during the reset show in
``IRQ_STATUS`` afterwards, but ``irq`` stays low until ``IRQ_ENABLE`` is set
again.

Scan
====

Every flop but the four reset synchronizer stages and the spare flops (see
*Metal-only changes*) is a scan flop, 13,492 in all, in eight chains. The shift mode is described in *Yecla-LCE
specification*, Scan shift. The tester holds ``scan_en`` and ``scan_mode`` at
1, keeps both reset pins high as the shift check did, and shifts both clocks
at 100 MHz with their edges aligned. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and ``scan_out`` is held at 0 while ``scan_mode`` is 0. The
shift constraints leave the tester 2 ns outside the block on each scan input
and output, counted from the mean clock arrival at the port registers.

======= ======= ============================== ================
chain   flops   clocks                         scan_out
======= ======= ============================== ================
0 to 3  1,687   clk_core                       inverted
4 to 6  1,686   clk_core                       true
7       1,686   131 clk_cfg, lockup latch,     true
                1,555 clk_core
======= ======= ============================== ================

Only chain 7 mixes the domains. Its clk_cfg flops come first, and a DLLx1
lockup latch on clk_cfg (``scan_lockup_7``) sits between them and the
clk_core flops. The scan flop has only an inverted output and timing repair
adds inverters. The polarity of each chain therefore comes from tracing the
final netlist and can change with a new layout. ``make check-scan`` traces the
chains, shifts 64 bits through each and prints lengths and polarities. On
signoff-7 every chain gave its bits back after 1,686 or 1,687 cycles. Only
shift is constrained and checked. Capture timing and test patterns are left
to the chip's test flow.

Power
=====

======================================== ============= =========== =========
figure                                   corner        value       run
======================================== ============= =========== =========
sustained workload at 1.188 GHz          TT            73.9 mW     signoff-7
leakage, standard cells                  SS, 0.63 V,   0.84 mW     integ-3
                                         100 °C
leakage, standard cells                  TT, 0.70 V,   0.118 mW    integ-3
                                         25 °C
leakage, standard cells                  FF, 0.77 V,   0.074 mW    integ-3
                                         0 °C
leakage, six SRAMs (typical view)        any           0.77 mW     integ-3
======================================== ============= =========== =========

The workload is the bench's sustained one, two rows of 240 blocks. The SRAMs
have a typical view only. Their leakage is the same figure at every corner,
and their share of the workload's power is an estimate. The workload's power
was measured at TT only.

Vt breakdown
============

Counted over the final layout's standard cells, without fill, decap, taps
and the six SRAMs (run signoff-7, ``make vt-report``). The 1,000 spare cells
are counted, all RVT.

====== ====== ======
Vt     cells  share
====== ====== ======
SLVT   8,072  11.8%
LVT    19,769 28.8%
RVT    40,792 59.4%
total  68,633
====== ====== ======

Hand-off views
==============

``make handoff`` puts the views that the chip takes into one folder, with a
manifest that names the commit and the stage each file came from.

=========================== ============ ==================================================
file                        corner, mode contents
=========================== ============ ==================================================
``yecla_lce.gds``                        the layout, with the kit's cells
``yecla_lce.lef``                        abstract: pins, supply pins, obstructions
``yecla_lce.v``                          final netlist, without fill, decap and taps
``yecla_lce_ss.lib``        SS           timing view of the functional mode
``yecla_lce_ff.lib``        FF           timing view of the functional mode
``yecla_lce_ss.spef``       SS           parasitics of the final layout
``yecla_lce_ff.spef``       FF           parasitics of the final layout
``yecla_lce_func.sdc``      func         the block's constraints as the layout resolves them
``yecla_lce_shift.sdc``     shift        the same for scan shift
``vt_breakdown.txt``                     cells by threshold voltage
=========================== ============ ==================================================

The abstract closes M1 to M7 over the whole block except the sensor
keep-out, which is open on M1 to M4, and the sensor corridor, which is open
on M5 and M7 from the south edge across the keep-out and on M6 at its
landing (*Sensor corridor* above). The supply pins are the VDD and VSS straps
on M8 and M9, which the chip's grid continues, and the M5 and M6 strap
segments inside the keep-out, which feed the sensor.
The kit's technology LEF defines no overlap layer, so the abstract cannot cut
the keep-out out of the block's outline, which still covers it for placement.

Each Liberty file was written with its own corner alone loaded, from the
functional SDC without ``set_driving_cell``, so the fast view carries the
fast clock-to-output (about 0.6 of the slow one). The arcs are relative to
the clock pin and hold the block's own tree, but none of its derates. A
derate at the chip acts on the clock-to-output arcs only. An input that nothing reads
(bytes 1 and 3 of ``s_axil_wdata`` and their strobes) has no arc. The views
leave out the paths between the two clocks inside the block, the scan shift
mode (``scan_in`` has only its functional bound and ``scan_out`` no arc), and
the SRAMs' own timing beyond their typical view. ``make check-views`` checks
what the chip relies on, and the run record *views-3* compares the views of
release 1.1 with the block's sign-off timing.

The GDS holds the SRAMs as empty cells named ``fakeram_256x64``, because the
kit has no SRAM layout, and DRC and LVS took them as black boxes. Their
timing, power and IR share rest on their typical view and abstract.

Metal-only changes
==================

From release 1.1 the layout holds 1,000 spare cells, in 50 clusters of 20
about 20 um apart over the core (*Yecla-LCE specification*, Spare cells). A
late functional fix can use them and change the metal layers alone, so the
base layers of the handed-off GDS stay valid.

Every spare cell's name starts with ``spare_``, such as ``spare_17_nand2_0``
in cluster 17, whose tie net is ``spare_17_tie``. A query on the prefix
(``get_cells spare_*`` in the timing tool, or the COMPONENTS of the DEF)
lists them with their places. A fix goes as follows:

1. The new logic is synthesized from the changed RTL, and its cells are
   mapped onto spares of the clusters nearest to the nets they join.
2. Each used input is cut from its cluster's tie net and connected to its
   new net, and each used output to its loads. The dont_touch of the used
   cells is lifted first, since the database refuses changes to them, and
   put back afterwards.
3. The touched nets lose their wires and are routed again, on M2 to M4 only,
   in a session of their own that holds every other net as special wiring.
   Their wiring is then spliced into the layout's DEF. An incremental route
   on the full database would also move neighbouring wires and clock trunks,
   whatever their wire type.
4. The patched netlist is proved equal to the changed RTL, and sign-off runs
   again on extracted parasitics, with a frozen check against the start
   layout.

Release 1.2 was made this way, and ``make`` repeats it from the committed
files (the repository's README, Releases).

A fix that needs a register uses a cluster's DFFHQNx1. Its clock pin already
hangs on clk_core, on a branch without a clock gate, and it is timed like
any register, so only its D and QN are rewired. It is not a scan flop, so a
register added this way is outside the chains, and the chains keep their
lengths. The spares are RVT at x1 or x2 strength. A fix on a path with
little slack can add a spare buffer from a neighbouring cluster. Spares that
no fix uses keep their inputs tied low.

Release 1.2
===========

Release 1.2 changes the clear of the event requests, so that a frame whose
summary beat left just before a core reset is still reported by
``FRAME_DONE`` (*Yecla-LCE interface*, Shared resources and collisions, and
its note on release 1.1). It was made on release 1.1's routed layout with
three spare cells and four moved pins, and needs new masks for M2, M3, M4,
V1, V2 and V3 alone. The base layers, M1, M5 to M9, V4 to V8, the corridor,
the straps and the supply pins are those of release 1.1. The figures below
come from run signoff-8, which built both releases from one clean checkout.

============================== =================================================================
item                           release 1.2 against release 1.1
============================== =================================================================
masks                          M2, M3, M4, V1, V2, V3 differ (XOR of the two GDS files,
                               ``make eco-masks``); M1 and every other layer are unchanged
cells                          none added, removed, moved or resized; 3 spares now used
nets                           13 rerouted: 3 new, 10 that gained or lost pins
LEF abstract                   unchanged; the file handed off is release 1.1's, and the
                               abstract of the new layout holds the same pins, shapes and
                               obstructions (``make eco-abstract``)
pins, outline, placement,      unchanged (sign-off frozen check)
clock tree
SDC of both modes              unchanged
Liberty, SS                    2 of 1,368 tables moved by 0.5 ps or more, both the
                               ``minimum_period`` of ``clk_cfg`` (+1.02 ps)
Liberty, FF                    the same two tables (+0.83 ps); no port arc moved by 0.5 ps
spares left                    947 free (16 in cluster 1, 19 in every other cluster), plus
                               the 50 spare flops
============================== =================================================================

The used spares are all in cluster 1, near ``u_regs``: ``spare_1_nor2_0``,
``spare_1_ao21_0`` and ``spare_1_nor2_2``. The chip's own timing needs no new
budget, since no port arc moved. A chip that already holds release 1.1's
abstract and views can take release 1.2's GDS, netlist, Liberty and SPEF in
their place. ``make liberty-arcs`` lists the moved tables.

Release 1.3
===========

Release 1.3 lays release 1.2's RTL out again for less power, as a full mask
set. It drops in where release 1.2 sits: the outline, keep-out, corridor,
strap pins, signal pins and the M8 and M9 supply straps are release 1.1's,
and so is the SDC of both modes. Every cell may have moved, so the chip takes
new masks for every layer and new views. Release 1.3 is not signed off: its
standard cells miss the power goal of 90% of release 1.2's, and every other
check passes. The figures below come from run signoff-9, which built all
three releases from one clean checkout and ran their sign-off.

============================== =================================================================
item                           release 1.3 against release 1.2
============================== =================================================================
masks                          all layers new (a new placement, clock tree and routing)
LEF abstract                   the same pins, pin shapes and obstructions on every routing and
                               cut layer (``make lp-abstract``); the obstructions on the
                               threshold implant layers (LVTN to SLVTP) differ, since the
                               cells' flavours do, and 1.3's own file is handed off
SDC of both modes              unchanged
power at TT, workload run      72.0 mW, of which 34.006 mW in the standard cells
                               (1.836 mW, 5.1%, under 1.2's 35.842 mW) and 38.0 mW in the
                               SRAMs
leakage at SS, standard cells  0.654 mW (1.2: 0.913 mW)
clock insertion (tree report)  227 ps at SS (1.2: 246 ps); skew 22.9 ps
static IR drop                 0.94% on VDD, 0.92% on VSS (1.2: 1.00%)
Vt mix                         SLVT 8.0%, LVT 24.1%, RVT 67.9% (1.2: 11.8%, 28.8%, 59.4%)
spares                         1,000 in 50 clusters, as in 1.1, all free; the layout is
                               new, so 1.2's use of cluster 1 does not carry over
============================== =================================================================

Most Liberty tables moved, as any new layout moves them (``make
lp-liberty-arcs``: 796 of 1,368 tables at SS by 0.5 ps or more). The
clock tree paths of the views are shorter: clk_core's by 14 to 18 ps and
clk_cfg's by 53 to 56 ps at SS, so a chip that balanced its tree to 1.2's
views must balance it again. The AXI4-Lite outputs come out 180 to 250 ps
earlier, because ``u_regs`` now sits by its pins. The stream outputs come out
up to 213 ps later at SS, because ``u_out`` is placed south of the centre,
near ``u_search`` and ``u_best``, rather than by the east pins. Every port
path still meets the budgets of the SDC, which the sign-off times.

Release 1.4
===========

Release 1.4 is release 1.2's function with clock gates added where registers
were clocked for nothing, laid out again with release 1.3's flow as a full
mask set. It drops in where release 1.2 sits: the outline, keep-out,
corridor, strap pins, signal pins and the M8 and M9 supply straps are release
1.1's, and so are the SDC of both modes, the ports, the register map and the
cycle timing. No output moves by a cycle: a lockstep of 1.2's and 1.4's RTL
compares every output at every clock edge on every bench run. The ID
register reads the same in 1.2 and 1.4, so a driver cannot tell them apart by
register. The figures below come from run signoff-10.

============================== =================================================================
item                           release 1.4 against release 1.2
============================== =================================================================
masks                          all layers new (new RTL, placement, clock tree and routing)
LEF abstract                   the same pins, pin shapes and obstructions on every routing and
                               cut layer (``make lp-abstract``); the obstructions on the
                               threshold implant layers differ, and 1.4's own file is handed off
SDC of both modes              unchanged
power at TT, workload run      70.06 mW, of which 32.046 mW in the standard cells (1.2:
                               35.842 mW, 1.3: 34.006 mW) and 38.02 mW in the SRAMs
leakage at SS, standard cells  0.700 mW (1.2: 0.913 mW)
clock gates                    197 gate cells (1.2: 136), 13,171 of 13,507 registers behind
                               one (1.2: 9,671 of 13,496); 11 new enable flops
clock insertion (tree report)  244 ps at SS (1.2: 246 ps); skew 37.5 ps (1.2: 22.9 ps)
static IR drop                 1.13% on VDD, 1.01% on VSS (1.2: 1.00%, 0.99%)
Vt mix                         SLVT 8.0%, LVT 26.3%, RVT 65.8% (1.2: 11.8%, 28.8%, 59.4%)
spares                         1,000 in 50 clusters, as in 1.1, all free
============================== =================================================================

The new gates are the microarchitecture's "Clock enables of release 1.4".
Every one is an ``lce_clock_gate`` with ``scan_en`` on its test pin, so scan
shift opens it as it opens 1.2's. The eight chains hold 1,687 to 1,688 flops
each (11 more flops than 1.2's), and in run signoff-11 the scan check
shifted through all eight on 1.4's final netlist. The gated branches put 97.5% of the registers behind a
gate's delay, which the tree builder balances coarsely, so the skew inside
clk_core rose to 37.5 ps, within the 40 ps that the integration assumes.

The sensor's supply figures were taken again on 1.4's layout and IR output
(run signoff-11, ``make lp-sensor-supply``): the keep-out's straps drop
2.38 mV on VDD and 1.94 mV on VSS, the probed resistance is 7.80 ohm, and the
sensor may draw 1.49 mA static, set by VDD (1.1: 1.53 mA). The views report
(``make lp-views-report``, same run) times 1.4's views in a wrapper beside the
sign-off's port timing. Each compared port's view slack less the sign-off's
is, at SS, -44.7 to +4.7 ps for input setup, +0.8 to +23.2 ps for input
hold, -26.7 to +3.3 ps for output setup and -17.1 to +1.0 ps for output
hold, and at FF -29.1 to +3.5, +0.4 to +7.7, -14.1 to -2.7 and -10.5 to
-3.1 ps.

Most Liberty tables moved, as any new layout moves them (``make
lp-liberty-arcs`` against 1.2's views: 843 of 1,368 tables at SS and 874 at
FF by 0.5 ps or more). The clock tree paths of the views are shorter: clk_cfg's
by 11 to 17 ps at SS and clk_core's shortest by 12 to 16 ps, while its longest
grew by 3 ps, so a chip that balanced its tree to 1.2's views must balance it
again. The stream outputs come out 44 to 144 ps later at SS than 1.2's,
because ``u_out`` is placed south of the centre, as in release 1.3, and
``m_axis_tready`` is needed up to 65 ps earlier. The minimum period of
clk_core rose by 15 ps at SS and that of clk_cfg by 133 ps, both far inside
their periods. Every port path still meets the budgets of the SDC, which the
sign-off times.

Release 2.0
===========

Release 2.0 is the block's faster speed grade: release 1.4's function at a
core clock of 1.32 GHz (757.5 ps) and a register clock of 660 MHz (1515 ps),
from the same source, laid out again as its own mask set. It drops in where
releases 1.2 and 1.4 sit. The outline, keep-out, corridor, strap pins,
signal pins, the M8 and M9 supply straps and the 1,000 spare cells in 50
clusters are 1.1's, and the LEF abstract equals 1.1's in pins, shapes and
routing and cut obstructions (``make fast-abstract``). The ports, register
map and cycle timing are 1.4's, and so is the ID register, so software cannot
tell the grades apart. The figures below come from run signoff-12, and the
views' figures, the views report and the sensor's supply from the hand-off
and reports of run signoff-14.

A chip that takes release 2.0 changes these:

============================== =================================================================
item                           release 2.0 against release 1.4
============================== =================================================================
clock periods                  clk_core 757.5 ps, clk_cfg 1515 ps (1.4: 841.7 and 1683.4 ps);
                               scan shift stays at 10 ns
SDC                            the periods alone; the port budgets in ps, uncertainty, derates
                               and every exception stay, and each exception's bound follows
                               the period (``yecla_lce_func.sdc`` and ``_shift.sdc`` of 2.0's
                               hand-off)
Liberty views                  new tables at SS and FF, written one corner a session (1,214 of
                               1,368 tables at SS and 1,140 at FF moved by 0.5 ps or more)
power at TT, workload run      78.54 mW at 1.32 GHz, of which 36.352 mW in the standard cells
                               (1.4: 32.046 mW at 1.188 GHz; 2.1% more energy a cycle) and
                               42.19 mW in the SRAMs, each modeled at 3.34 mW for IR drop
leakage at SS, standard cells  1.153 mW (1.4: 0.700 mW)
static IR drop                 1.10% on VDD, 0.97% on VSS (1.4: 1.13%, 1.01%)
sensor's supply                1.51 mA static, set by VDD (1.4: 1.49 mA)
Vt mix                         SLVT 18.0%, LVT 22.5%, RVT 59.5% (1.4: 8.0%, 26.3%, 65.8%)
clock insertion (tree report)  243.7 ps at SS (1.4: 244 ps); skew 34.1 ps (1.4: 37.5 ps)
============================== =================================================================

These stay as in 1.4: the outline, abstract and pins, the supply pins and
straps, the keep-out and corridor, the scan chains (eight, shifted through
on 2.0's final netlist), the clock gates (13,171 of 13,507 registers behind
one), the reset and the register map. The clock tree paths of the views are
close to 1.4's: clk_core's run from 191.5 to 243.0 ps at SS at the smallest
input slew (1.4: 187.5 to 244.3 ps) and clk_cfg's from 193.1 to 228.5 ps
(1.4: 202.7 to 231.2 ps), so a top balanced to 1.4's views needs only a
small correction.

The sensor's supply figures were taken again on 2.0's layout and IR output
(``make fast-sensor-supply``): the keep-out's straps drop 2.22 mV on VDD and
1.82 mV on VSS, the probed resistance is 7.80 ohm, and the sensor may draw
1.51 mA static. The views report (``make fast-views-report``) times 2.0's
views in a wrapper beside the sign-off's port timing. Each compared port's
view slack less the sign-off's is, at SS, -0.8 to +4.7 ps for input setup,
-15.7 to +8.2 ps for output setup and -19.4 to -1.2 ps for output hold, and
at FF +0.4 to +3.8, -0.1 to +9.8, -11.7 to +0.8 and -10.4 to -2.6 ps. Input
hold at SS reads -82.3 to +25.5 ps. The -82.3 ps is ``s_axil_wvalid``, whose
view gives 56.0 ps of hold where the sign-off gives 138.2 ps, so the view is
the safer of the two there. The stream outputs keep +65.0 ps of setup at SS
in the sign-off (``m_axis_tdata[34]``), and ``m_axis_tready`` +31.4 ps.

Releases 1.5 and 2.1
====================

Releases 1.5 and 2.1 are releases 1.4 and 2.0 with a frame started where the
port takes its first beat (``eco/frame_start``), each laid out again as a
full mask set that drops in where its predecessor sits. The outline,
keep-out, corridor, strap pins, signal pins, the M8 and M9 straps, the 1,000
spares and the abstract's pins and obstructions are 1.1's, and the ports,
register map, cycle timing and clocks of each grade are 1.4's and 2.0's. The
ID register reads as in every release. Both releases are synthesized from
one netlist, mapped at 841.7 ps. The figures below come from runs
signoff-15 (1.5) and signoff-16 (2.1).

A driver sees three changes (*Yecla-LCE interface*, Registers):

* A frame takes CTRL, FRAME_SIZE, LAMBDA and SCENE_THRESH at the edge that
  takes its first beat, or at the edge at which the core sees ENABLE set if
  ENABLE was clear then, and keeps them until its summary has left. A write
  or a register reset after that reaches the next frame.
* BUSY_CYCLES counts from each frame's start until its summary beat leaves.
  A frame held with ENABLE clear is counted from the edge at which it
  starts, one cycle later than in 1.4.
* A core reset after a frame's summary has left, while the last beats of
  its last record still arrive, sets no ABORTED.

Releases 1.1 to 2.0 carry the faults that these mend. A frame reads the four
registers when the parser reaches it, which for a frame that follows
another at once can be long after its first beat, so a write in that window
changes the frame's lambda, intra enable or threshold, stops it (ENABLE) or
makes it unparseable (FRAME_SIZE), and a register reset in it leaves the
frame waiting for ENABLE. BUSY_CYCLES reads one cycle short for each frame
whose first beat arrives while the previous frame's last record is still
being taken, and a core reset in that tail reports the finished frame again
as ABORTED. Software for those releases avoids the first by writing the four
registers only while the input DMA holds the next frame back and
``STATUS.BUSY`` is clear.

============================== =================================================================
item                           release 1.5 against 1.4, and 2.1 against 2.0
============================== =================================================================
masks                          all layers new in both releases (new RTL, placement, clock
                               tree and routing)
RTL                            63 flops and two clock gates more (``g_settings`` in
                               ``lce_in_stream``); 13,570 registers
SDC                            the SRAMs' setup and hold checks derated by 10%; 1.5's pair
                               is ``yecla_lce_lp_*.sdc``, and both hand-offs carry theirs
setup at SS                    1.5: +14.9 ps (1.4: +16.6); 2.1: +4.9 ps (2.0: +16.0), on
                               ``m_axis_tready`` into the output stream's main clock gate
hold at FF, both modes         1.5: +8.3 ps (1.4: +8.7); 2.1: +8.4 ps (2.0: +7.2)
worst hold into an SRAM pin    1.5: +11.4 ps; 2.1: +11.9 ps, both with the check derate
power at TT, workload run      1.5: 69.86 mW, 31.852 mW in the standard cells (1.4:
                               32.046); 2.1: 79.30 mW, 37.125 mW (2.0: 36.352)
static IR drop                 1.5: 1.00% on VDD, 0.89% on VSS; 2.1: 1.10%, 1.08%
clock insertion and skew       1.5: 247.6 ps, skew 40.0 ps by the tree report (38.7 ps at
(tree report)                  sign-off), at the edge of the 40 ps assumed; 2.1: 236.6 ps,
                               31.0 ps
Vt mix                         1.5: SLVT 8.1%, LVT 23.7%, RVT 68.2%; 2.1: 26.4%, 20.2%, 53.4%
sensor's supply                1.5: the keep-out's straps drop 2.26 mV on VDD and 1.83 mV on
                               VSS, 7.80 ohm probed, 1.50 mA static allowed; 2.1: 2.55 and
                               2.06 mV, 7.80 ohm, 1.47 mA; both set by VDD
views against the sign-off     view slack less sign-off slack, SS: 1.5 -27.2 to +7.5 ps for
                               input setup, +2.9 to +31.3 for input hold, -19.6 to +9.6 for
                               output setup, -23.7 to -1.3 for output hold; 2.1 -27.5 to
                               +4.7, +4.0 to +23.3, -15.7 to -1.9, -26.8 to -11.9
gate duty                      31 of 31 gates of 1.4 open within their estimates in both
============================== =================================================================

The SDC pairs of both grades derate the SRAMs' setup and hold checks by 10%
(``set_timing_derate -cell_check``) besides their clock-to-output delay, and
1.5's pair is ``yecla_lce_lp_func.sdc`` and ``_shift.sdc``. The views carry
no derate, so nothing changes for the chip's own timing. Releases 1.1 to 2.0
timed those checks on the typical view's bare values. Release 2.0's layout, timed with 2.1's SDC
on the flow's extraction, keeps +5.3 ps of hold into the line SRAM's write
data, against +10.3 ps with its own (``runs/release-2.1.rst``).

Releases 1.6 and 2.2
====================

Releases 1.6 and 2.2 are releases 1.5 and 2.1 with one more RTL change
(``eco/frame_tail``), each laid out again as a full mask set that drops in
where its predecessor sits. The outline, keep-out, corridor, strap pins,
signal pins, the M8 and M9 straps, the 1,000 spares, the abstract's pins and
obstructions, the ports, register map, cycle timing, clocks, SDC pairs and
ID register are those of section Releases 1.5 and 2.1. Both releases are
synthesized from one netlist, mapped at 841.7 ps. The figures below come
from runs signoff-19 (1.6) and signoff-18 (2.2).

A driver sees one change (*Yecla-LCE interface*, Input records). A beat with
``tuser`` among the last beats of a frame whose summary has left is a
framing error and nothing else: it sets STATUS.ERR_FRAMING, and it no
longer holds STATUS.BUSY, adds to BUSY_CYCLES or makes a core reset report
ABORTED. Releases 1.5 and 2.1 take such a beat for a frame waiting at the
input, so BUSY_CYCLES also counts the cycles in which it waits (one in the
runs here), and a core reset that takes it at the reset's second edge sets
ABORTED although every frame sent has finished. Only a stream that breaks
the record format shows this, so software for 1.5 and 2.1 that finds
ERR_FRAMING set treats BUSY_CYCLES and an ABORTED after a reset as
approximate.

============================== =================================================================
item                           release 1.6 against 1.5, and 2.2 against 2.1
============================== =================================================================
masks                          all layers new in both releases (new RTL, placement, clock
                               tree and routing)
RTL                            no flop or gate more; 13,570 registers as in 1.5
SDC                            unchanged
setup at SS                    1.6: +16.1 ps (1.5: +14.9), inside lane 6; 2.2: +14.4 ps
                               (2.1: +4.9), inside lane 0
hold at FF, both modes         1.6: +9.1 ps (1.5: +8.3); 2.2: +8.6 ps (2.1: +8.4)
worst hold into an SRAM pin    1.6: +10.9 ps; 2.2: +13.6 ps, both with the check derate
power at TT, workload run      1.6: 69.97 mW, 31.957 mW in the standard cells (1.5: 69.86,
                               31.852); 2.2: 79.13 mW, 36.940 mW (2.1: 79.30, 37.125)
static IR drop                 1.6: 1.09% on VDD, 0.94% on VSS; 2.2: 1.11%, 0.97%
clock insertion and skew       1.6: 234.4 ps, skew 31.7 ps; 2.2: 233.3 ps, 32.4 ps
(tree report)
Vt mix                         1.6: SLVT 7.9%, LVT 23.5%, RVT 68.6%; 2.2: 21.7%, 20.7%, 57.6%
sensor's supply                1.6: the keep-out's straps drop 1.98 mV on VDD and 1.65 mV on
                               VSS, 7.80 ohm probed, 1.54 mA static allowed; 2.2: 2.30 and
                               2.03 mV, 7.80 ohm, 1.50 mA; both set by VDD
views against the sign-off     view slack less sign-off slack over every compared port and
                               check: 1.6 -49.5 to +24.3 ps, 2.2 -17.7 to +20.4 ps. The
                               most above the sign-off is input hold at SS (1.6: +3.2 to
                               +24.3 ps; 2.2: +0.8 to +20.4 ps)
gate duty                      31 of 31 gates of 1.4 open within their estimates in both
============================== =================================================================
