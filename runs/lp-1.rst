lp-1: the band floorplan, smaller clock buffers, recovery on global routes
==========================================================================

The first layout of release 1.3 took release 1.2's patched RTL through
1.3's own flow (``make lp-final`` on ``2f96b4d``, 8 threads for the layout,
4 for the final stages, about 8 minutes to GDS). Its power was then taken by
``signoff run signoff/yecla_lce_lp.toml --only power`` in a folder of its own
(572 s), on the same workload run and window as signoff-8, and split by
``make power-breakdown`` on that folder. The other sign-off checks did not
run.

What the layout changed against 1.2's:

* The signal pins stand at release 1.1's positions (``flow/lp/pins.txt``,
  written from 1.1's routed DEF by ``scripts/pin_positions.py``).
* Five exclusive fences at a density of 0.70: the lanes in one band under the
  window SRAMs' halos, four west of the keep-out and three east of it,
  ``u_cur`` at the band's west end, ``u_intra`` at its east end, and
  ``u_out`` above it against the east edge. Each fence grows from a fixed
  edge until it holds its units' cells of the floorplan's netlist at 0.70.
  The rest of the core is placed at 0.70 too, against 0.62 in 1.1.
* Clock trees of BUFx6f and BUFx8 leaves under a BUFx16f root, in place of
  1.1's BUFx12f and BUFx24.
* Hold repair moved from the tree stage to global routes, behind the
  layout tool's own power recovery.

Results
-------

Placement came out at 423,530 um of half-perimeter wire, against 371,290 um
in 1.1, and setup at the slow corner at -146.6 ps against -48.0 ps. The
layout tool's recovery found setup missed on global routes (-48.8 ps) and
took all its changes back (RSZ-9930, "it saved no area, or it cost slack"),
so it recovered nothing. Hold repair on global routes then added 6,873 hold
cells in one call, most of them on scan connections.

::

    route: after global routing setup -48.8 ps, hold -69.5 ps
    route: after repair setup 14.4 ps, hold 9.9 ps
    6_final ss: setup WNS 20.9 TNS 0.0, hold WNS 6.7 TNS 0.0 (ps)
    6_final ff: setup WNS 230.1 TNS 0.0, hold WNS 2.8 TNS 0.0 (ps)
    clk_core    13419     3848     50      223.5      289.0       65.5      252.8
    clk_core: skew 65.5 ps over the limit of 40 ps

The tree missed the skew limit. Its buffers all stood outside the fences,
since the tree builder keeps new cells out of exclusive regions, so the
leaves reached into the fences over long wires (lp-3 takes the fences off
after placement).

================================= ========= =======
power at TT, mW                   signoff-8 lp-1
================================= ========= =======
clock                             5.956     5.508
sequential                        16.117    16.467
combinational                     13.769    14.582
standard cells                    35.842    36.557
macro (SRAMs' Liberty and fixed)  38.011    37.991
standard cells' leakage at SS     0.913     1.240
================================= ========= =======

=================================== =============== ===============
cells / mW                          signoff-8       lp-1
=================================== =============== ===============
setup repair, new cells             3,866 / 2.141   4,600 / 2.442
resized by repair                   16,637 / 5.077  17,974 / 6.224
hold repair                         4,803 / 0.338   7,258 / 0.703
hold on scan connections            3,479 / 0.288   5,206 / 0.481
clock tree                          568 / 5.580     723 / 4.965
=================================== =============== ===============

Routed wire rose from 422,127 um to 509,626 um (+20.7%). By unit of the
driver, the lanes rose 12% and ``u_intra`` nearly tripled (15,076 to 43,434
um), since it feeds the lane feed in the middle of the band from the band's
east end. The smaller clock buffers took 0.45 mW off the clock group, and
the longer wires, extra hold cells and faster flavours put 1.2 mW back on
the others. The standard cells drew 36.557 mW, 0.715 mW more than
signoff-8's and 4.3 mW over the goal of 32.257 mW.

Not checked: the rest of the sign-off, the own checks (the tree report is
the only one run), and equivalence.
