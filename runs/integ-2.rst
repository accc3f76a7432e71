integ-2: hand-off figures of release 1.0
========================================

Right after signoff-6, in the same clean clone of ``f3d2cb5`` and on the
same build folder, ``make picture-units handoff-figures abstract-report`` ran
on the signed-off layout. The clone's only change was ``runs/signoff.csv``,
which signoff-6 had just renewed.

``make handoff-figures`` read clock insertion and leakage one corner a
session on extracted parasitics::

    corner ss
    clk_core    13369      215.3      239.6      222.0
    clk_cfg       134      210.9      232.8      221.7
    leakage    cells 0.8186 mW, SRAMs 0.7734 mW, total 1.5920 mW
    corner tt
    clk_core    13369      158.9      177.7      165.6
    clk_cfg       134      160.8      177.1      168.8
    leakage    cells 0.1154 mW, SRAMs 0.7734 mW, total 0.8888 mW
    corner ff
    clk_core    13369      126.9      143.9      134.3
    clk_cfg       134      131.5      144.9      138.1
    leakage    cells 0.0725 mW, SRAMs 0.7734 mW, total 0.8459 mW

The SS arrivals equal signoff-6's clock report. The standard cells leak
about 16% more than on signoff-5's layout (0.71 mW at SS in integ-1), and
their SLVT share is larger too (11.9% against 9.0%). The SRAMs have one
typical view, so their leakage is the same at every corner.

``make abstract-report`` read the hand-off abstract and the final DEF. The
pin groups moved against integ-1, because the pin placer ran on the new
netlist. m_axis now spans 84.78 to 91.50 um on the east edge, s_axis 74.22
to 80.65 um on the north edge, and the west edge's clock, reset and scan
mode pins lie between 63.28 and 95.82 um. Over the keep-out the abstract
obstructs nothing on M1 to M4, and the layout draws nothing there::

    layer   abstract  layout  (share of the keep-out covered)
    M1          0.0%    0.0%
    M4          0.0%    0.0%
    M5         69.8%   12.1%
    M6         88.5%   18.8%
    M7         24.6%   16.0%
    M9         16.1%   11.4%

``make picture-units`` drew ``doc/placement.png`` from the placed DEF::

    unit picture: 62482 cells and SRAMs from build/yecla_lce/3_place.def, 13795 named by
    their hierarchy, 47797 assigned by their nets, 890 in no unit

The 890 cells in no unit (1.4%) are drawn grey. The workload's power was
measured at TT only, by signoff-6, and leakage alone at SS and FF.
