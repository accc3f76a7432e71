pins-1: the layout with its pins in groups
==========================================

Release 1.0's pin placer ordered the pins of the north, east and south edges
by name, put six unread write data and strobe pins in the south-east corner
and scattered the west edge, with five scan inputs in the north-west corner.
The placement script now places every pin itself, one group for each
interface in bit order (the specification's "Floorplan"). This run took the
grouped layout through the flow and compared it with release 1.0.

What ran
--------

On the commit that places the pins in groups, with the build folder holding
release 1.0's stage databases, ``make final THREADS=4`` redid the layout from
the floorplan on, since the settings had changed. The first attempt ended with make's
"Terminated" during the timing repair after routing, with no cause in the
logs, and the second ran through. Then ``make handoff``,
``make check-floorplan``, ``make check-floorplan-bad``, ``make flow-checks``,
``make check-scan``, ``make equiv-place`` and the sign-off's slack check alone
(``signoff run signoff/yecla_lce.toml --only slack -j 4``) ran on the same
build. The whole sign-off run did not.

The placement stage reported its groups as::

    stream_in  north M5  68 pins   74.220 to   80.652 um, pull 46.325 um
    stream_out east  M4  67 pins   85.116 to   91.452 um, pull 88.274 um
    config     south M5 107 pins   47.580 to   57.756 um, pull 3.777 um
    clocks     west  M4   4 pins   79.308 to   79.596 um, pull 80.835 um
    scan       west  M4  18 pins   80.748 to   82.380 um, pull 80.835 um

The pull is where the cells that the edge's ports reach lay in the first
placement. The register file and the output logic lie near the west edge
then, so the south group keeps to the west end of its stretch, next to the
line SRAMs, and the north group to the west end of the gap between the window
pairs. Release 1.0's north, east and south groups stood within 0.4 um of
these places.

Two runs of the placement stage alone, in scratch folders, had M5 and M7
obstructions from the die's south edge up to y = 30 um. One at x = 105.9 to
107.3 um, where the sensor corridor is planned, left every pin where it was.
One at x = 50.0 to 51.4 um, across the south group, moved that group to
52.43 to 62.60 um, just past the obstruction and its 1 um margin, and the
floorplan check passed on both.

Checks
------

The floorplan check passed on the new placement::

    PASS  pin group stream_in: 68 pins on the north edge, 74.22 to 80.65 um, contiguous and in order
    PASS  pin group stream_out: 67 pins on the east edge, 85.12 to 91.45 um, contiguous and in order
    PASS  pin group config: 107 pins on the south edge, 47.58 to 57.76 um, contiguous and in order
    PASS  pin group clocks: 4 pins on the west edge, 79.31 to 79.60 um, contiguous and in order
    PASS  pin group scan: 18 pins on the west edge, 80.75 to 82.38 um, contiguous and in order
    PASS  pins clear of edge obstructions: 0 obstructions on M5 or M7 reach an edge, margin 1 um
    PASS  floorplan check: 0 items failed

Release 1.0's placed DEF fails every group test, for example::

    FAIL  pin group config: 107 pins on the south edge, 47.63 to 176.84 um; irq where s_axil_awaddr[0] belongs (107 out of order)

``make check-floorplan-bad`` gave, for the shuffled pins::

    FAIL  pin group config: 107 pins on the south edge, 47.58 to 57.76 um; s_axil_wdata[4] where s_axil_wdata[3] belongs (2 out of order)
    FAIL  pin group clocks: 4 pins on the west edge, 79.31 to 80.80 um; scan_en between its pins
    FAIL  pin group scan: 18 pins on the west edge, 80.75 to 82.38 um; rst_cfg_n between its pins; scan_in[2] where scan_out[1] belongs (2 out of order); scan_in[1] not beside scan_out[1]; scan_in[2] not beside scan_out[2]
    FAIL  pins clear of edge obstructions: 1 obstruction on M5 or M7 reaches an edge, margin 1 um; 27 pins inside, such as s_axil_araddr[0] at 52.956 um near M5 52.27 to 52.87
    PASS  the floorplan check rejects the pins out of their groups

The router left no violations and no congested gcells, as on release 1.0,
and its wire came to 412,976 um against 419,403 um. The clock report passed
with clk_core at 218.7 to 243.3 ps (skew 24.6 ps) and a balance of 4.1 ps,
against 215.3 to 239.6 ps and 0.3 ps on release 1.0. The eight chains traced
and shifted 64 bits each, and equivalence with the RTL on the placed netlist
passed.

The chains are cut from one serpentine order of the flops over the core, as
before. Their ends are not chosen by the pins' places, so the wires from
``scan_in[k]`` and to ``scan_out[k]`` still cross the die to the ends of
chain k. Chain k does start at ``scan_in[k]`` and end at ``scan_out[k]``.

Timing
------

============================= ============ ============ ========= =========
worst slack (ps)              release 1.0  pins-1       sign-off  sign-off
                              flow         flow         1.0       pins-1
============================= ============ ============ ========= =========
func, setup at SS             +22.6        +17.4        +28.9     +24.7
func, hold at FF              +11.1        +11.2        +10.8     +10.8
shift, setup at SS            +4,658.0     +4,662.3     +4,649.9  +4,662.1
shift, hold at FF             +11.1        +11.2        +10.8     +10.8
============================= ============ ============ ========= =========

The flow's figures come from ``reports/6_final_summary.rpt`` and, for shift,
``reports/5_eco_summary.rpt``. Those of release 1.0 come from signoff-6's
build and its sign-off report. The worst setup path at SS lies inside a lane
on both layouts (lane 6 on release 1.0, lane 2 now), and no port is on it.

Paths from and to each group's ports, timed on the extracted final database
of each layout (func, and shift for the scan pins):

================ ============== ============== ============== ==============
ports            inputs, setup  inputs, hold   outputs, setup outputs, hold
                 at SS          at FF          at SS          at FF
================ ============== ============== ============== ==============
``s_axis_*``     116.1 → 136.8  17.4 → 18.7    124.9 → 141.8  99.6 → 86.9
``m_axis_*``     90.0 → 59.5    33.1 → 35.2    74.8 → 88.8    70.6 → 61.0
``s_axil_*``     615.5 → 616.4  13.1 → 13.3    668.2 → 673.7  55.1 → 48.8
resets           748.1 → 750.9
scan, shift      7,641 → 7,648  20.1 → 15.5    7,580 → 7,580  65.5 → 60.7
================ ============== ============== ============== ==============

Only ``m_axis_tready`` lost more than 5 ps. Its path runs to the enable of
the output skid buffer's clock gate, and it arrives there at 797.8 ps against
798.9 ps on release 1.0, so the pin's new place costs nothing. The repair
left that clock gate in RVT, whose setup time is 114.2 ps, where release 1.0
had the LVT cell with 83.7 ps. At sign-off the same path is the worst setup
at TT and FF on both layouts, now 17.5 and 11.9 ps down on release 1.0 at
166 and 222 ps. No pin order or place would win it back, so the order stayed. The scan
inputs lost 4.5 ps of hold in shift and keep 15.5 ps.

Not done
--------

The whole sign-off run, the gate-level runs and the hand-off views check
were not run on this layout, and the integration notes' clock insertion,
leakage, power and scan polarity figures are still release 1.0's.
