breakdown-1: where signoff-8's power goes
==========================================

Release 1.2 (commit ``7163206``) draws 73.85 mW in the sustained workload
at TT, by signoff-8. Release 1.3 is to lay the same block out again for 10%
less power in its standard cells. This run splits signoff-8's figure by cell
group, unit, layout step and cell type, before any new layout, so that each
lever of the new layout can be weighed against the cut.

``make power-breakdown`` ran in the working build on signoff-8's sign-off run
folder (``build/signoff/yecla_lce_eco`` in the clone that made signoff-8),
with ``POWER_RUN`` set to that folder, ``POWER_SYNTH`` to release 1.1's
``build/yecla_lce/1_synth.v`` of the same clone and ``POWER_OUT=build/power``.
It reads the run's ``report.json``, its cell table ``power/instances.tsv``
and ``layout/final.def``, and runs ``scripts/power_corner.tcl`` in the layout
tool at TT and SS. The whole target took 49 s on 4 threads.

The layout of 1.2 is that of 1.1 with a metal-only patch, so the cells that
the flow added are found against 1.1's synthesized netlist. Release 1.2's own
synthesis numbers 2,789 internal cells differently, and against it they
would look like new cells.

Groups and the cut
------------------

Each cell is grouped as the power report does it: the six SRAMs as macro,
the buffers and clock gates from the clock ports down to the registers as
clock, other registers and latches as sequential, and the rest as
combinational. Every group and part agrees exactly with ``report.json``
(the check allows 0.5%)::

    group                 internal  switching  leakage   total
    clock                    2.138      3.814    0.004   5.956
    sequential              13.636      2.425    0.056  16.117
    combinational            5.760      7.941    0.068  13.769
    macro, Liberty          19.172      0.066    0.773  20.011
    macro, fixed (6 x 3)     0.000      0.000    0.000  18.000
    macro                   19.172      0.066    0.773  38.011
    total                   40.706     14.245    0.902  73.853

``macro_power_mw`` is the SRAMs' Liberty power in the cell table (20.01 mW)
plus the fixed 3 mW for each SRAM that the sign-off's limits give
(``[power] macro_mw``) for IR drop. The fixed part is in ``power_mw`` but in
none of internal, switching or leakage.

================================== ==========
figure                             mW
================================== ==========
power_mw                           73.853
macro_power_mw                     38.011
standard cells                     35.842
goal for 1.3, 90% of it            32.257
cut                                3.584
================================== ==========

Units
-----

Registers and SRAMs are named after their unit. Other cells take the unit
of their neighbours, as in the unit picture, and cells that the flow added
take the unit of what they drive. The units' SRAMs are counted in their
units at their Liberty power. Shares are of the whole cell table
(55.853 mW).

=================== ======= ========= ===== ========= ===== ======== ===== ======
unit                cells   internal  %     switching %     leakage  %     total
=================== ======= ========= ===== ========= ===== ======== ===== ======
u_win_fwd           889     6.561     16.1  0.176     1.2   0.2582   28.6  6.995
u_win_bwd           818     6.563     16.1  0.139     1.0   0.2583   28.6  6.960
u_line              576     6.410     15.7  0.032     0.2   0.2579   28.6  6.700
g_lane[0]           7,046   2.670     6.6   2.039     14.3  0.0147   1.6   4.724
g_lane[1]           5,502   2.426     6.0   1.748     12.3  0.0134   1.5   4.188
g_lane[6]           5,497   2.459     6.0   1.685     11.8  0.0149   1.6   4.159
g_lane[4]           5,569   2.407     5.9   1.677     11.8  0.0117   1.3   4.096
g_lane[5]           5,266   2.414     5.9   1.616     11.3  0.0134   1.5   4.043
g_lane[3]           5,223   2.436     6.0   1.588     11.1  0.0161   1.8   4.040
g_lane[2]           5,233   2.374     5.8   1.559     10.9  0.0120   1.3   3.944
u_search            9,522   1.679     4.1   0.696     4.9   0.0084   0.9   2.384
u_interp_fwd, _bwd  1,998   0.644     1.6   0.316     2.2   0.0075   0.8   0.968
u_feed              1,754   0.332     0.8   0.250     1.8   0.0022   0.2   0.584
u_out               4,065   0.244     0.6   0.137     1.0   0.0041   0.5   0.385
u_cur               2,768   0.176     0.4   0.201     1.4   0.0026   0.3   0.380
u_best              697     0.255     0.6   0.082     0.6   0.0011   0.1   0.338
u_intra             2,449   0.198     0.5   0.110     0.8   0.0039   0.4   0.311
u_regs              1,772   0.199     0.5   0.090     0.6   0.0012   0.1   0.290
u_in                929     0.175     0.4   0.101     0.7   0.0006   0.1   0.276
resets, scan, other 1,066   0.082     0.2   0.005     0.0   0.0002   0.0   0.087
total               68,639  40.706    100   14.245    100   0.9023   100   55.853
=================== ======= ========= ===== ========= ===== ======== ===== ======

The seven lanes draw 29.2 mW, 81% of the standard cells' power, and each
lane's switching share (11 to 14%) is about twice its internal share.
Lane 0 is the largest by 0.5 mW and 1,500 cells. We did not find out why.
Clock buffers take the unit that most of their registers belong to, which
may favour one lane over another.

Layout steps
------------

Cells are sorted into steps by their names and masters against the
synthesized netlist. A synthesized cell that came out with another master is
"scan swap" (a plain flop that became a scan flop, even if it was resized
later) or "resized by repair". The power of both rows is the cells' whole
power, not the change. The last column counts the added cells by the kind
of pin that most of their fanout reaches, through other added buffers::

    step                            cells  area um2  internal  switching  leakage   total
    SRAMs                               6    4213.4    19.172      0.066   0.7734  20.011
    synthesized, unchanged         26,996    3097.2     3.078      3.339   0.0057   6.423
    scan swap                      13,492    4956.6    13.561      2.425   0.0563  16.042
    scan lockups, scan-out gates        9       0.9     0.001      0.000   0.0000   0.001
    scan enable tree                  864      63.1     0.000      0.000   0.0001   0.000
    port buffers                      237      22.1     0.006      0.007   0.0001   0.013           ports 117, register D 108, ot
    electrical repair                   4       0.4     0.001      0.004   0.0000   0.005
    setup repair, new cells         3,866     272.8     0.341      1.786   0.0133   2.141  other logic 3007, register D 411, SRAM
    resized by repair              16,637    2169.4     2.230      2.798   0.0492   5.077
    hold repair                     4,803     373.5     0.256      0.081   0.0004   0.338  scan SI 3479, register D 591, other lo
    clock tree                        568     155.2     1.932      3.644   0.0035   5.580                           register cloc
    clock delay buffers                 4       0.4     0.005      0.001   0.0000   0.006
    SRAM clock buffers                  6       1.6     0.045      0.089   0.0000   0.133
    small-clock buffers                 7       1.8     0.009      0.005   0.0000   0.013
    spares                          1,000      90.4     0.070      0.000   0.0001   0.070                                    noth
    ties                              140       6.1     0.000      0.000   0.0000   0.000
    taps                            3,918     114.2     0.000      0.000   0.0000   0.000
    fill                          288,662    8082.7     0.000      0.000   0.0000   0.000
      scan swap: 4780 of 13492 flops also changed drive or Vt afterwards

The scan enable tree is the 864 buffers that the tree report names, and they
draw no dynamic power, since scan_en is held low in the workload. Setup
repair's 3,866 new buffers (``rebuffer*``, ``remap*``) draw 2.14 mW, mostly
the switching of the nets they drive. The 585 cells of the clock trees (BUFx12f
leaves, BUFx24 roots, and the SRAM, small-clock and delay buffers) draw
5.73 mW.
The electrical repair left only 4 buffers (``load_slew*``).

Hold cells
----------

A hold cell counts as a scan cell when every pin that its chain reaches is
an SI pin, and as functional when none is::

    kind                           cells  area um2  internal  switching  leakage  total
    functional (D and other pins)  1,274     105.6     0.034      0.013   0.0001  0.048
    mixed (SI and other pins)         50       4.0     0.001      0.001   0.0000  0.002
    scan (ends at SI)              3,479     264.0     0.220      0.068   0.0003  0.288

Three quarters of the hold cells sit on scan connections. They toggle with
the flop ahead of them, because SI is wired to the previous flop's output
whether or not the chain shifts.

Wire length
-----------

Each routed net counts to the unit of its driver, and clock nets (from the
clock ports to the registers' clock pins) apart. The total, 422,127 um,
equals ``wire_length_um`` (the check allows 1%).

=================== ======= ========= =====
unit                nets    um        %
=================== ======= ========= =====
u_search            9,517   51,937    12.3
g_lane[0]           8,126   44,434    10.5
clock nets          723     31,046    7.4
g_lane[1]           6,442   30,126    7.1
u_out               4,025   27,420    6.5
g_lane[4]           6,519   25,364    6.0
g_lane[6]           6,451   23,236    5.5
u_cur               2,677   22,702    5.4
g_lane[2]           6,158   22,306    5.3
g_lane[5]           6,224   22,184    5.3
g_lane[3]           6,171   21,459    5.1
u_intra             2,837   15,076    3.6
u_line              694     14,734    3.5
u_feed              1,874   14,265    3.4
u_win_fwd           1,007   13,185    3.1
u_win_bwd           934     10,871    2.6
u_interp_fwd, _bwd  2,261   9,638     2.3
u_regs              1,739   8,265     2.0
u_in                920     6,011     1.4
u_best              682     5,261     1.2
resets, scan, other 117     1,739     0.4
ports, undriven     145     868       0.2
total               76,243  422,127   100
=================== ======= ========= =====

Cell types
----------

=================== ======= ========= ========= ======== ====== ========
cell                cells   internal  switching leakage  total  % of all
=================== ======= ========= ========= ======== ====== ========
fakeram_256x64      6       19.172    0.066     0.7734   20.011 35.8
SDFHx1_ASAP7_75t_R  8,597   5.245     0.727     0.0025   5.974  10.7
SDFHx1_ASAP7_75t_L  2,940   4.867     0.939     0.0079   5.813  10.4
BUFx12f_ASAP7_75t_L 546     1.844     3.561     0.0032   5.408  9.7
FAx1_ASAP7_75t_L    5,452   1.222     1.377     0.0040   2.604  4.7
SDFHx1_ASAP7_75t_SL 925     1.659     0.313     0.0252   1.997  3.6
SDFHx4_ASAP7_75t_SL 292     0.903     0.156     0.0182   1.077  1.9
XOR2x2_ASAP7_75t_R  1,960   0.618     0.360     0.0002   0.978  1.8
SDFHx2_ASAP7_75t_R  470     0.524     0.193     0.0002   0.717  1.3
INVx1_ASAP7_75t_R   7,159   0.130     0.555     0.0002   0.685  1.2
=================== ======= ========= ========= ======== ====== ========

Of the standard cells, 40,792 are RVT, 19,769 LVT and 8,072 SLVT. The flops
are 12,462 scan flops of drive x1 and 1,030 of x2 to x4, and 4,343 of them
are LVT or SLVT.

Leakage at SS
-------------

The sign-off computes power at TT only. ``scripts/power_corner.tcl`` reads
the same layout, loads and activity at a given corner in the layout tool and
writes a cell table like the sign-off's. At TT it gives 0.9023 mW of leakage
and 73.852 mW in all, against 0.9023 and 73.853 mW in ``report.json``.
The kit has a typical view only of ``fakeram_256x64``, so the SRAMs keep
their TT leakage at SS.

============== ============= =============
group          TT leakage    SS leakage
============== ============= =============
clock          0.0045        0.0474
sequential     0.0563        0.3822
combinational  0.0682        0.4832
macro          0.7734        0.7734
total          0.9023        1.6862
============== ============= =============

The standard cells leak 0.913 mW at SS, seven times their 0.129 mW at TT,
and the whole block draws 68.09 mW at SS (internal 37.47, switching 10.94,
the SRAMs' fixed 18). The SS and TT parasitics of the run are the same file.

Where the power goes
--------------------

Half of the block's power (38.0 of 73.9 mW) is the SRAMs, and 18 mW of that
is the fixed figure of the limits, which no layout changes. Of the 35.8 mW
in standard cells, the registers take 16.1 mW, almost all internal power on
the clock pins of 13,500 scan flops that run at 1.19 GHz. The clock trees
take 6.0 mW, of which 3.8 mW is the switching of the clock nets, and the
logic 13.8 mW, of which 7.9 mW is switching. Leakage is negligible at TT.

By unit, the lanes are four fifths of it, and their switching is the
largest part that depends on the layout. The net capacitance is about half wire: the SPEF's
61.4 pF of wire against about 70 pF of pins (140,000 input pins at about
0.5 fF), so wire length bears on roughly half of the 10.4 mW of signal
switching. Timing repair added 3,866 setup buffers and 4,803 hold buffers,
together 2.5 mW, and resized 16,637 cells, many to LVT and SLVT.

Levers
------

Every estimate is against the 3.58 mW cut and from the tables above.

=== ================================ ======== ==============================================
#   lever                            mW       method
=== ================================ ======== ==============================================
1   floorplan in data-flow order     1.0      15% shorter signal wire on the wire half of
                                              10.4 mW signal switching (0.75), and half of
                                              setup repair's buffers gone, their own
                                              internal power and input load (0.25)
2   fewer hold cells                 0.15     half of the scan hold cells (0.14) and a
                                              quarter of the functional ones (0.01)
3   smaller, fewer clock buffers     1.0      BUFx12f leaves at about half the drive, 30%
                                              of the trees' 1.93 mW internal (0.6), and
                                              15% shorter clock wire on its share of
                                              3.8 mW clock switching (0.25 to 0.4)
4   sizing and Vt recovery           0.5      the 292 SDFHx4 SLVT flops to x1 (3.7 to 2.2
                                              uW each, 0.44) and the clock pins of LVT and
                                              SLVT flops back to RVT (0.1)
5   synthesis settings for power     0.7      5% of the 13.8 mW of logic
    total                            3.35     against a cut of 3.58
=== ================================ ======== ==============================================

The levers add up to about 3.4 mW, just short of the cut, so the plan needs
all five and some margin from the largest. Lever 1 rests on an assumed 15%
shorter wire and on a wire share from a pin count at an average pin
capacitance, and levers 3 and 5 are rough guesses of what the tree builder
and synthesis can give. Lever 4 is rough too, since no list of paths with
setup slack above +10 ps was made, so we do not know how many of the
upsized and low-Vt flops can go back.

The Liberty facts behind lever 4, from the TT SEQ libraries: the CLK pin of
SDFHx1 has a fall energy of 0.50, 0.52 and 0.58 (RVT, LVT, SLVT) at 20 ps
input slew, and 0.50, 0.57 and 0.74 at 80 ps. At the trees' 32 ps slew the
Vt costs 4 to 15% on the clock pin alone, and an SLVT flop behind a slow
clock costs far more. The low-Vt flops also draw more per cell in the
table (1.98 uW for SDFHx1 LVT against 0.69 for RVT), but that is mostly
because the repair put them on the busiest paths, and cannot be counted as
a saving.

Note that an SRAM figure of about 18 mW, as the release 1.3 plan gives, is
only the fixed part of the limits (6 x 3 mW). The measured
``macro_power_mw`` is 38.01 mW, of which 20.01 mW is the SRAMs' own Liberty
power.

Not checked or left open
------------------------

* The layout tool cannot read the run's ``final.odb``, which has an older
  schema, so ``power_corner.tcl`` reads ``final.def`` on the kit's LEF. The
  activity file calls two setters that the layout tool lacks, and the script
  gives them on ``set_power_activity``. The TT figures above show that
  neither changes the result.
* The SRAMs' SS leakage is their TT figure, since the kit has no SS view.
* The hold split counts 50 cells whose chains reach SI and other pins apart.
* ``make power-breakdown-bad`` fed the run's cell table without its 13,492
  scan flops, and a copy with their internal power halved. Both failed as
  they must::

    FAIL  power breakdown: build/power/bad/dropped.tsv: 13492 of 361219 placed cells have no row, such as g_lane[0].u_lane.acc[0][0][0][0]$_DFF_P_
    FAIL  power breakdown: sequential_power_mw: 9.3360 against 16.1165, 42.07% apart (at most 0.5%)

* No new layout was made, and none of the levers was tried.
