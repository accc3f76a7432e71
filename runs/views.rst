views-1: the hand-off views against sign-off
============================================

We took the layout of the signed-off design (RTL, constraints and layout
scripts as at ``5408a6a``), built to GDS in another build folder and copied
whole, so no stage ran again. ``make handoff``, ``make check-views``, ``make
check-views-bad`` and ``make views-report`` then ran on it at commit
``32854f2``, whose manifest reads::

    checkout  32854f2 (32854f2ac2ad80bf846ba5f2755ab2f915977b9e), clean
    stages    every stage's recorded inputs are unchanged, so the layout is this checkout's

    file                 corner/mode  sha256        stage
    yecla_lce.gds        -            4edcab014da0  final: 6_final.gds, streamed from 6_final.def
    yecla_lce.lef        -            9f363258744d  final: views/yecla_lce.lef from write_abstract_lef, completed by scripts/abstract_lef.py
    yecla_lce.v          -            3f1b0a2a1a26  final: 6_final.v, without fill, decap and taps
    yecla_lce_ss.lib     SS           885014931c79  views: ss alone loaded, functional SDC without set_driving_cell
    yecla_lce_ff.lib     FF           e3b09fdb53ad  views: ff alone loaded, functional SDC without set_driving_cell
    yecla_lce_ss.spef    SS           70cdff5cee1e  views: extracted from 6_final.odb
    yecla_lce_ff.spef    FF           154c3c0f1832  views: extracted from 6_final.odb
    yecla_lce_func.sdc   func         666033a4595f  handoff: written from 6_final.odb, budgets resolved at SS
    yecla_lce_shift.sdc  shift        0e559394683d  handoff: written from 6_final.odb, budgets resolved at SS
    vt_breakdown.txt     -            d459b7c27bc6  final: scripts/vt_breakdown.py on 6_final.def

The sign-off figures below come from the sign-off command's slack check on
the same layout (``signoff run signoff/yecla_lce.toml --only slack -j 3``
into the build folder), which gave the same worst slacks as signoff-5::

    PASS  slack        36 of 36 items passed, 411 s
    figures: period_ns=0.8417 setup_slack_ns=0.030444 hold_slack_ns=0.011392

A whole sign-off run on the same build also passed (``SIGNOFF PASS
yecla_lce: 28 passed``), and its timing folder gives the same tables.

The abstract
------------

The abstract as written left gaps between the shapes it found on every
signal layer, so a chip router could have run through the block on M1 to M7.
It also closed the sensor keep-out on M1 to M4 with the block's own routing
blockages, so the chip could not have seen the keep-out at all, and it
marked both clock pins as signals. The hand-off abstract closes M1 to M7
over the die but for the keep-out, where M1 to M4 are open and M5 to M7 show
the block's own wires and straps, and it marks the clock pins as clocks.
Share of the die and of the keep-out covered by obstructions, sampled on a
0.2 um grid:

====== ================= ================= ================= =================
layer  written, die      written, keep-out hand-off, die     hand-off, keep-out
====== ================= ================= ================= =================
M1     90.1%             100%              99.2%             0%
M2     91.0%             100%              99.2%             0%
M3     85.1%             100%              99.2%             0%
M4     85.8%             100%              99.2%             0%
M5     66.8%             60.8%             99.7%             60.8%
M6     71.8%             96.1%             100.0%            96.1%
M7     44.5%             51.5%             99.6%             51.5%
====== ================= ================= ================= =================

OpenROAD reads the hand-off abstract with the kit's technology LEF as one
block of 266 pins, VDD and VSS as supply and the two clocks as clock pins.

The check
---------

``make check-views`` on the hand-off folder::

    PASS  LEF pins are the netlist's ports: 264 signal pins
    PASS  pins on their edge and layer: 264 pins as the specification and interface give
    PASS  clock pins: clk_core, clk_cfg marked USE CLOCK
    PASS  supply pins: VDD, VSS on M8, M9
    PASS  keep-out open: no obstruction on M1, M2, M3, M4 in 99.58 52.38 113.62 66.69
    PASS  obstructions: M1, M2, M3, M4, M5, M6, M7 cover the block outside the keep-out
    PASS  slow Liberty arcs of the budgeted ports: 224 of 242 budgeted ports have their arcs;
          18 inputs that nothing reads have none (s_axil_wdata[10], ...)
    PASS  fast clock-to-output: 109 outputs at most 0.85 of the slow view; largest share 0.59
          (m_axis_tdata[58] early, 216.4 against 367.8)
    views: pass

``make check-views-bad`` feeds it three broken inputs, and each fails
exactly the checks it should::

    FAIL  pins on their edge and layer: clk_core (M5 west, wants M4 west)
    FAIL  fast clock-to-output: not clearly smaller: irq early 389.9 against 389.9, ...
    FAIL  clock pins: not marked USE CLOCK: clk_core, clk_cfg
    FAIL  keep-out open: obstructed on M1 (784 samples), M2 (784 samples), ...
    FAIL  obstructions: open outside the keep-out on M1 (9828 samples), ...

The first is clk_core moved to M5, the second the slow view handed off as
the fast one, and the last three the abstract as written.

The views in a wrapper
----------------------

Each corner's Liberty was read in its own session with the hand-off
abstract, as the one cell of a wrapper, under the functional SDC's clocks,
port budgets, load and driving cell, but not its derates (see below). The
budgets count from the clock's arrival at the register that the views'
session chose near the mean (SS: 189.0 ps early and 222.7 ps late at
clk_core; FF: 119.9 and 139.9 ps). ``make views-report`` printed, with
"sign-off" the slack check above and a positive difference where the view is
the more optimistic::

    ======  =========  ================  ======  =============  ========  ======  ==========
    corner  check      port              budget  c2o / limit    sign-off  view    difference
    ======  =========  ================  ======  =============  ========  ======  ==========
    SS      in setup   s_axis_tvalid     340                    +73.1     +72.6   -0.6
    SS      in setup   m_axis_tready     420                    +129.1    +127.3  -1.7
    SS      in hold    s_axil_wdata[6]   0                      +47.3     +38.5   -8.8
    SS      in hold    s_axil_wdata[1]   0                      +47.4     +39.3   -8.1
    SS      out setup  m_axis_tdata[3]   420     470.9 / 585.7  +127.7    +114.8  -12.9
    SS      out setup  m_axis_tdata[1]   420     469.3 / 585.7  +130.0    +116.3  -13.7
    SS      out hold   s_axil_bresp[0]   0       354.3 / 238.0  +130.8    +116.2  -14.6
    SS      out hold   s_axil_rdata[30]  0       355.3 / 238.0  +131.8    +117.3  -14.5
    FF      in setup   m_axis_tready     420                    +247.0    +248.0  +1.0
    FF      in setup   s_axis_tvalid     340                    +267.5    +270.0  +2.4
    FF      in hold    s_axil_wdata[1]   0                      +11.9     +6.9    -5.0
    FF      in hold    s_axil_wdata[19]  0                      +11.9     +6.7    -5.2
    FF      out setup  m_axis_tvalid     420     261.6 / 516.6  +258.9    +255.0  -3.9
    FF      out setup  m_axis_tdata[3]   420     256.6 / 516.6  +263.5    +260.0  -3.5
    FF      out hold   s_axil_bresp[0]   0       197.8 / 148.6  +58.0     +49.2   -8.8
    FF      out hold   s_axil_rdata[30]  0       198.6 / 148.6  +58.8     +50.0   -8.8
    ======  =========  ================  ======  =============  ========  ======  ==========

    Every compared port: view slack less sign-off slack (ps)

    ======  =========  ==========  =====  =====  =====
    corner  check      ports       least  mean   most
    ======  =========  ==========  =====  =====  =====
    SS      in setup   6 of 133    -7.5   -3.9   -0.6
    SS      in hold    110 of 133  -87.3  -2.6   +6.3
    SS      out setup  109 of 109  -26.0  -18.4  -11.0
    SS      out hold   109 of 109  -19.9  -13.4  -8.4
    FF      in setup   6 of 133    -3.4   -1.0   +2.4
    FF      in hold    115 of 133  -47.2  +1.0   +7.0
    FF      out setup  109 of 109  -14.9  -8.2   -2.5
    FF      out hold   109 of 109  -9.0   -6.9   -3.2
    ======  =========  ==========  =====  =====  =====

The views are on the safe side of sign-off at every output, by 3 to 26 ps,
and agree with it to within 10 ps at the inputs, in both directions. The
output gap lies between the two timers rather than in the views. Timed flat
by the layout tool with the sign-off's own SS parasitics, and the SDC read
after them (a session of its own, not a make target), the block's outputs
also come out under sign-off while its inputs agree:

================== ======== ========== ========= ======
port               check    sign-off   flat      view
================== ======== ========== ========= ======
m_axis_tdata[3]    setup    +127.7     +101.3    +114.8
m_axis_tvalid      setup    +136.4     +110.1    +123.0
s_axil_bresp[0]    hold     +130.8     +123.5    +116.2
s_axis_tvalid      setup    +73.1      +72.6     +72.6
m_axis_tready      setup    +129.1     +128.8    +127.3
s_axil_wdata[6]    hold     +47.3      +46.6     +38.5
s_axil_wvalid      hold     (+138.9)   +58.8     +51.6
================== ======== ========== ========= ======

Sign-off takes back the pessimism of the clock trunk that an output's
launching register shares with the budget's reference register (17 to
24 ps on the paths of its SS report), and the layout tool seemingly less of
it. The view cannot take it back at all, because its arc and the budget meet
only outside the block. The sign-off's table names each register's worst
path only, so an input appears there only where it starts one (6 of 133
inputs for setup, 110 to 115 for hold). s_axil_wvalid's hold is the one
outlier in the summary (87 ps at SS, 47 ps at FF): its own worst path ends at
a register where another path is worse still, so the table shows only a
later path of it, and the flat timing above gives its own.

The views' own extraction puts the clock about 10 ps earlier than the
sign-off's (a mean arrival of 205.8 against 216.1 ps at SS). The view's arcs
and the wrapper's reference arrival both come from it, so it falls on both
sides of each check. The views carry none of the SDC's derates: the SS view
written from the SDC without them is the same file in every arc. With the
derates applied to the view in the wrapper, the outputs' mean difference
grows to -39.6 ps (setup) and -33.2 ps (hold) at SS and to -19.9 and
-18.0 ps at FF, while the inputs move by less than 0.3 ps, because a derate
acts on the clock-to-output arcs and not on the setup and hold arcs.

What the views leave out
------------------------

* The paths between clk_core and clk_cfg inside the block. The block times
  them with 30 ps of skew between the pins, which the chip must keep.
* Scan shift. The views are of the functional mode, so ``scan_in`` has only
  its functional bound of one core period (a setup arc, no hold arc) and
  ``scan_out`` has no arc. The shift SDC's budgets of 2,000 ps are in no
  view, and the chip cannot time scan hold at its ports from them.
* The SRAMs' own timing, which the kit gives at a typical corner only, and
  the 10% derate that sign-off gives its clock-to-output arc (and, from
  releases 1.5 and 2.1, its setup and hold checks).
* The 18 write-data inputs that nothing reads, which have no arc.
* The block's 5% derates, which the arcs do not hold. A chip that derates
  the view moves its clock-to-output arcs but not its setup and hold arcs.
* The driving cell: the views were written without one, so the chip's own
  drivers set the input slews.
* Antenna data, which the abstract lacks. ASAP7's sign-off has no antenna
  rule (the check was not applicable at signoff-5).

With ideal clocks the timer places the view's clock pin at the ideal latency
less the view's own insertion delay (191 to 222 ps at SS for clk_core), so
that a chip before its clock tree sees the block's registers at its own
ideal latency.

views-2: the views of release 1.0
---------------------------------

The clean clone of ``f3d2cb5`` that ran signoff-6 built the hand-off folder
in its ``make signoff``, where ``make check-views`` passed and
``check-views-bad`` failed its three broken inputs as it must. Right after
it, ``make views-report SIGNOFF_TIMING=build/signoff/yecla_lce/timing/func``
timed the views in the wrapper against signoff-6's slack check. The report
calls the checkout modified, because the run had just renewed
``runs/signoff.csv``. It printed::

    ======  =========  ================  ======  =============  ========  ======  ==========
    corner  check      port              budget  c2o / limit    sign-off  view    difference
    ======  =========  ================  ======  =============  ========  ======  ==========
    SS      in setup   m_axis_tready     420                    +87.3     +82.2   -5.2
    SS      in setup   s_axis_tvalid     340                    +114.6    +109.5  -5.1
    SS      in hold    s_axil_bready     0                      +37.7     +41.5   +3.7
    SS      in hold    s_axil_araddr[0]  0                      +44.6     +47.6   +3.0
    SS      out setup  m_axis_tdata[23]  420     488.6 / 590.0  +102.5    +101.5  -1.0
    SS      out setup  m_axis_tdata[49]  420     492.6 / 590.0  +109.0    +97.5   -11.5
    SS      out hold   s_axil_rresp[1]   0       358.2 / 240.5  +129.2    +117.7  -11.5
    SS      out hold   s_axil_rdata[16]  0       358.5 / 240.5  +132.0    +118.0  -14.0
    FF      in setup   m_axis_tready     420                    +233.9    +233.8  -0.1
    FF      in setup   s_axis_tvalid     340                    +277.2    +278.6  +1.4
    FF      in hold    s_axil_bready     0                      +13.2     +14.6   +1.4
    FF      in hold    s_axil_araddr[0]  0                      +13.4     +14.5   +1.2
    FF      out setup  m_axis_tdata[49]  420     276.2 / 516.2  +245.7    +240.0  -5.8
    FF      out setup  m_axis_tdata[23]  420     269.5 / 516.2  +246.9    +246.7  -0.2
    FF      out hold   s_axil_rresp[1]   0       202.1 / 153.4  +56.6     +48.7   -7.9
    FF      out hold   s_axil_rdata[16]  0       202.5 / 153.4  +58.1     +49.1   -9.0
    ======  =========  ================  ======  =============  ========  ======  ==========

    Every compared port: view slack less sign-off slack (ps)

    ======  =========  ==========  =====  =====  =====
    corner  check      ports       least  mean   most
    ======  =========  ==========  =====  =====  =====
    SS      in setup   115 of 133  -82.9  -4.1   +0.7
    SS      in hold    115 of 133  -74.4  +5.6   +11.0
    SS      out setup  109 of 109  -18.3  -11.2  +0.3
    SS      out hold   109 of 109  -26.6  -16.1  -9.3
    FF      in setup   115 of 133  -45.7  -0.1   +2.4
    FF      in hold    115 of 133  -45.2  +2.3   +5.3
    FF      out setup  109 of 109  -11.1  -6.5   +0.5
    FF      out hold   109 of 109  -10.7  -7.1   -1.3
    ======  =========  ==========  =====  =====  =====

The pattern is that of views-1. The views are on the safe side at every
output, by 0.3 to 26.6 ps, and agree with sign-off to within 11 ps at most
inputs. The inputs' least figures (-82.9 ps at SS, -45.7 ps at FF) are ports
whose own worst path the sign-off table does not show, as with
s_axil_wvalid above. For setup, 115 of the 133 inputs were compared this
time, against 6 in views-1.

views-3: the views of release 1.1
---------------------------------

The clean clone of ``50ee459`` that ran signoff-7 and release-1.1 built the
hand-off folder in its ``make signoff``, where ``make check-views`` passed
(with the new corridor and strap pin items) and ``check-views-bad`` failed
its five broken inputs as it must. After the release run, ``make
views-report`` ran the sign-off's slack check again on the same layout with
a folder of its own and timed the views in the wrapper against it (287 s in
all). It printed::

    ======  =========  ================  ======  =============  ========  ======  ==========
    corner  check      port              budget  c2o / limit    sign-off  view    difference
    ======  =========  ================  ======  =============  ========  ======  ==========
    SS      in setup   m_axis_tready     420                    +85.9     +84.1   -1.8
    SS      in setup   s_axis_tvalid     340                    +120.3    +119.6  -0.7
    SS      in hold    s_axis_tdata[14]  0                      +33.8     +42.7   +8.9
    SS      in hold    s_axis_tdata[30]  0                      +34.4     +43.1   +8.7
    SS      out setup  m_axis_tdata[23]  420     483.5 / 596.8  +121.9    +113.3  -8.6
    SS      out setup  m_axis_tdata[48]  420     472.9 / 596.8  +132.5    +123.9  -8.6
    SS      out hold   s_axil_bresp[0]   0       367.2 / 253.4  +125.8    +113.8  -12.0
    SS      out hold   s_axil_rdata[19]  0       372.4 / 253.4  +130.8    +118.9  -11.8
    FF      in setup   m_axis_tready     420                    +229.6    +228.4  -1.1
    FF      in setup   s_axis_tvalid     340                    +283.7    +283.5  -0.2
    FF      in hold    s_axil_awaddr[4]  0                      +10.7     +9.6    -1.2
    FF      in hold    s_axil_awaddr[1]  0                      +11.3     +10.0   -1.3
    FF      out setup  m_axis_tvalid     420     267.5 / 520.5  +256.9    +253.0  -3.8
    FF      out setup  m_axis_tdata[23]  420     259.3 / 520.5  +261.2    +261.2  +0.0
    FF      out hold   s_axil_bresp[0]   0       204.8 / 159.0  +54.2     +45.8   -8.4
    FF      out hold   s_axil_rdata[19]  0       208.8 / 159.0  +57.8     +49.8   -8.1
    ======  =========  ================  ======  =============  ========  ======  ==========

    Every compared port: view slack less sign-off slack (ps)

    ======  =========  ==========  =====  =====  =====
    corner  check      ports       least  mean   most
    ======  =========  ==========  =====  =====  =====
    SS      in setup   114 of 133  -1.8   +0.9   +4.4
    SS      in hold    114 of 133  -0.6   +4.8   +11.0
    SS      out setup  109 of 109  -23.6  -16.2  -6.8
    SS      out hold   109 of 109  -24.4  -15.9  -8.5
    FF      in setup   114 of 133  -1.1   +1.2   +3.8
    FF      in hold    115 of 133  -43.7  +3.2   +10.0
    FF      out setup  109 of 109  -13.0  -6.8   +0.7
    FF      out hold   109 of 109  -11.6  -8.2   -4.7
    ======  =========  ==========  =====  =====  =====

The views are on the safe side at every output but one, by up to 24.4 ps;
one output's setup at FF reads 0.7 ps better in the view than at sign-off, as
one did in views-2. At the inputs they agree with sign-off to within
11 ps, apart from a few ports whose own worst path the sign-off table does
not show, where the view is the more pessimistic (down to -43.7 ps).

Not done
--------

No shift-mode views were written. For views-1, ``make signoff`` was not run
whole, so the checks ran on their own targets on the copied build; views-2
ran them inside signoff-6's ``make signoff``. The wrapper was timed by the same timer that wrote the views, and no
flat timing of the block inside a chip was run. The views' parasitics are
the layout tool's own extraction, not sign-off's.
