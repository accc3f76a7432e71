integ-1: hand-off figures on the signoff-5 layout
=================================================

The layout of commit ``5408a6a`` (run signoff-5's commit, same RTL and flow)
was rebuilt to GDS and views, and the hand-off scripts added after commit
``addba65`` ran on it. Its Vt counts and its clock report equal
signoff-5's to the last digit, so we take it as signoff-5's layout::

    clk_core    13369      206.9      225.6       18.7      215.6
    clk_cfg       134      215.0      223.0        8.0      222.3
    SLVT       6259    9.0%
    LVT       20851   29.9%
    RVT       42541   61.1%

``make handoff-figures`` read clock insertion and leakage one corner a
session on extracted parasitics::

    corner ss
    clk_core    13369      206.9      225.6      215.6
    clk_cfg       134      215.0      223.0      222.3
    leakage    cells 0.7075 mW, SRAMs 0.7734 mW, total 1.4809 mW
    corner tt
    clk_core    13369      155.9      173.5      163.5
    clk_cfg       134      160.9      167.6      166.8
    leakage    cells 0.0961 mW, SRAMs 0.7734 mW, total 0.8695 mW
    corner ff
    clk_core    13369      126.4      144.9      134.4
    clk_cfg       134      129.6      136.0      135.0
    leakage    cells 0.0600 mW, SRAMs 0.7734 mW, total 0.8334 mW

``make abstract-report`` read the pins and supply stripes of the LEF
abstract, and found the layout empty on M1 to M4 inside the keep-out while
the abstract obstructs all of it on those layers::

    layer   abstract  layout  (share of the keep-out covered)
    M1        100.0%    0.0%
    M4        100.0%    0.0%
    M5         60.4%    9.5%
    M6         96.1%   19.2%
    M7         51.6%   17.3%

``make picture-units`` drew ``doc/placement.png`` from this build's
``3_place.def``. Of 65,119 cells and SRAMs, 13,603 carry their unit in their
name and 50,579 took it from their nets. 937 (1.4%) stayed in no unit and are
drawn grey.

The three bad inputs failed as they must. ``make handoff-figures-bad`` fed
the placed database, whose unbuffered clock nets read 6,394 ps of insertion,
``make abstract-report-bad`` moved one register into the keep-out, and ``make
picture-units-bad`` took the nets out of the placed DEF, which left 51,516
cells in no unit.

Not done: the workload's power at SS and FF. Run signoff-5 gives it at TT
only. The abstract's
obstructions over the keep-out are reported, not mended.
