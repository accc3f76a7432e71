lp-3: fences off after placement, 1.1's clock buffers, recovery by slack
========================================================================

The third layout ran on ``dda0c09`` (``make lp-final
LP_BUILD=build/yecla_lce_lp3``, then ``--only power`` and ``make
power-breakdown`` as for lp-1). It kept the five fences of the plan for
placement and changed three things.

* The fences come off once the units are placed. The tree builder had kept
  every clock buffer out of them, and a trial of the tree stage on lp-2's
  placement showed the cost: with the fences on, 1.1's own buffers gave 55.9
  ps of skew, and with them off 27.2 ps.
* The clock buffers are 1.1's again. On the same placement, leaves of BUFx6f
  and BUFx8 took 1,143 buffers for 0.1 mW less in the clock group and 40.4 ps
  of skew, and BUFx8 with BUFx12f 37.4 ps for 0.2 mW more.
* Power recovery is the flow's own (``flow/lp/recovery.tcl``), since the
  layout tool's weighs area alone. On global routes, after setup repair,
  cells whose paths all keep 10 ps at the slow corner move one flavour slower
  and scan flops shrink to x1, in batches by slack, and a batch that breaks
  the margin or a slew or load limit gives back the cells on the failing
  paths. The paths into and out of the SRAMs stay out.

Cells voted into several lanes by the unit assignment now join a fence only
if it holds each of their lanes (2,389 cells, 267 um2).

::

    recovery: round 1, 9461 of 27157 cells changed, setup 10.0 ps
    recovery: round 2, 730 of 21046 cells changed, setup 10.0 ps
    [INFO RSZ-0051] Resized 14634 instances: 2112 up, 0 up match, 1803 down, 10719 VT
    route: after repair setup 22.0 ps, hold 10.0 ps
    6_final ss: setup WNS 25.9 TNS 0.0, hold WNS 25.2 TNS 0.0 (ps)
    6_final ff: setup WNS 216.6 TNS 0.0, hold WNS 9.2 TNS 0.0 (ps)
    clk_core    13419     3848     50      221.1      244.5       23.4      228.5
    clk_cfg       134       34      0      213.7      237.5       23.8      225.6

Recovery moved 10,191 cells, and the setup repair that followed, which still
aimed at the stage's margin of 20 ps, moved 10,719 cells back to faster
flavours. The run therefore measures the floorplan and the tree with next to
no recovery; ``2beabdb`` has the repair after recovery aim at recovery's own
margin (lp-4 and lp-5).

================================= ========= ======= ======= =======
power at TT, mW                   signoff-8 lp-1    lp-2    lp-3
================================= ========= ======= ======= =======
clock                             5.956     5.508   5.514   5.913
sequential                        16.117    16.467  16.459  16.020
combinational                     13.769    14.582  14.445  13.618
standard cells                    35.842    36.557  36.418  35.551
standard cells' leakage at SS     0.913     1.240   1.321   1.092
================================= ========= ======= ======= =======

=================================== =============== =============== ===============
cells / mW                          signoff-8       lp-2            lp-3
=================================== =============== =============== ===============
setup repair, new cells             3,866 / 2.141   5,033 / 2.672   4,188 / 2.161
resized by repair                   16,637 / 5.077  18,450 / 6.427  16,162 / 5.708
hold repair                         4,803 / 0.338   2,991 / 0.399   1,979 / 0.131
hold on scan connections            3,479 / 0.288   696 / 0.077     314 / 0.035
clock tree                          568 / 5.580     723 / 4.968     571 / 5.523
=================================== =============== =============== ===============

=============== ========= ======= =======
routed wire, um signoff-8 lp-2    lp-3
=============== ========= ======= =======
total           422,127   515,152 459,597
lanes           189,110   209,280 187,263
clock nets      31,046    37,468  27,700
u_search        51,937    60,585  60,903
u_intra         15,076    35,367  36,439
u_out           27,420    36,035  30,893
=============== ========= ======= =======

lp-3 is the first layout under 1.2's power, by 0.29 mW (0.8%). Hold cells are
at 41% of 1.2's, and the lanes' and clock wires are shorter, but the wire as
a whole is still 8.9% longer: ``u_intra`` at the band's east end feeds the
middle of the band, ``u_search`` sits south of the west lanes, and ``u_out``
in its fence on the east edge is far from ``u_search`` and ``u_best``.

Not checked: the rest of the sign-off and the own checks (the tree report
passes).
