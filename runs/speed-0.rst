speed-0: release 1.4's layout timed at 1.32 GHz
===============================================

Release 2.0, the faster speed grade of Yecla-LCE, runs release 1.4's gated
RTL with clk_core at 757.5 ps (1.32 GHz) and clk_cfg at 1515 ps, against
1.4's 841.7 ps and 1683.4 ps. Before any layout edit for 2.0 we timed 1.4's
routed database at the grade's periods, on its own extraction, to see which
paths fail, by how much and why, and what each lever of the plan can give
them.
Nothing was changed in the layout.

Run
---

The checkout was ``cba943a``. The database is
``build/yecla_lce_lp/6_final.odb``, written by ``make lp-final`` in this
checkout while it moved from ``f7a71ad`` to ``cba943a``. The two commits
between them add release 2.0's files alone, so 1.4's stage inputs stayed as
they were. The final stage writes the ECO's database unchanged (it is the
same file as ``5_eco.odb``, fill included), and the sign-off reads its DEF.
The flow's own final stage read setup +9.9 ps at SS and hold +8.9 ps at FF,
the same as lp14-4's.

``make speed-timing`` runs ``scripts/speed_timing.tcl`` twice in the router's
shell on 4 threads, once with the grade's SDC pair
(``constraints/yecla_lce_fast_func.sdc`` and ``_shift.sdc``) and once with
1.4's. Each session reads the database with propagated clocks, extracts it
with the kit's ``rcx_patterns.rules`` and writes TSV files to
``build/speed``. ``make speed-record`` groups them
(``scripts/speed_record.py``) and writes ``build/speed/speed-0.txt``. The
three targets took 3 min 9 s together. ``make speed-record-bad`` passed, as a
setup file cut in half and an empty one each failed the record. Two scratch
sessions on the same database and extraction, one before and one after the
swaps of every failing path described below, queried the worst path between
register groups of the lanes, u_out and u_best, and the text says where
their figures are used.

The timing at 1.4's periods is the check on the script. It reads hold +8.9 ps
at FF against signoff-10's +8.7 ps, on the same endpoint, the scan hop from
``g_lane[0].u_lane.acc[1][2][3][12]`` to ``acc[1][0][2][7]``. Setup reads
+9.9 ps against +16.6 ps, 6.7 ps lower, because the flow's extraction is
slower than the sign-off's on the worst paths (lp14-4 read +9.9 ps in the
flow and +16.3 ps in the sign-off). The setup figures of the grade below
carry that pessimism too, so the sign-off will likely read its worst paths
about 7 ps better.

=========================== ============= ========== ============ ===========
periods                     setup SS (ps) TNS (ps)   hold FF (ps) hold TNS
=========================== ============= ========== ============ ===========
841.7 ps, signoff-10        +16.6         0          +8.7         0
841.7 ps, this extraction   +9.9          0          +8.9         0
757.5 ps, this extraction   -74.3         -56,079    +8.9         0
=========================== ============= ========== ============ ===========

Hold does not move with the period. Both modes give the same worst slack,
and the shift mode's setup keeps over 4.6 ns at its 10 ns period.

Path groups
-----------

1,822 endpoints fail setup at SS in the functional mode. Each is put into the
first group below whose rule it meets.

=============================== ===================================================================
group                           rule
=============================== ===================================================================
ports                           starts or ends at a port
clock gate enables              ends at the ENA pin of a clock gate
SRAM to lanes and interpolators starts at a fakeram_256x64
u_search to u_out               starts in u_search or u_best and ends in u_out
inside a lane                   starts and ends in the same ``g_lane[n]``
turnaround loop                 runs between u_search, u_best, u_feed, u_win_*, u_interp_* and the
                                lanes, not lane to lane: the running best to the seed and its window
                                address (E0 to E1), the interpolators and feed into the lanes (E3 to
                                E4), and the lanes' cost back to the running best
other                           the rest: u_intra, u_in, u_out and u_regs inside themselves, and
                                u_search into u_intra and u_in
=============================== ===================================================================

Depth counts the cells of the data path after the launch register. Cell
delay is the sum of their arcs, launch is the register's clock to output, and
wire is the sum of the net delays. Skew is the capture register's clock
arrival less the launch register's.

=============================== ===== ======== ========== ============ ============ ===============
group                           count WNS (ps) TNS (ps)   depth, mean  cells / wire Vt of the cells
                                                          and max      (ps), mean   (S / L / R)
=============================== ===== ======== ========== ============ ============ ===============
u_search to u_out               27    -72.8    -680       22.4 / 24    698 / 2.9    52 / 53 / 25
inside a lane                   930   -74.3    -31,059    15.5 / 24    711 / 3.6    890 / 3,806 /
                                                                                    1,844
SRAM to lanes and interpolators 0     -        -          -            -            -
turnaround loop                 680   -66.4    -19,612    14.6 / 22    692 / 10.4   630 / 1,073 /
                                                                                    1,110
clock gate enables              9     -48.7    -185       9.6 / 15     573 / 11.9   7 / 24 / 41
ports                           3     -17.4    -22        4.0 / 5      176 / 9.8    4 / 1 / 5
other                           173   -71.3    -4,521     15.6 / 22    688 / 12.0   137 / 312 / 408
=============================== ===== ======== ========== ============ ============ ===============

The worst path of each group:

=============================== ============ ========= ========= ======== ======== =========
group                           launch (ps)  cells     wire (ps) per cell wire     skew (ps)
                                             (ps)                (ps)     share
=============================== ============ ========= ========= ======== ======== =========
u_search to u_out               99           657       3         27       0.4%     -6
inside a lane                   66           673       2         48       0.5%     -5
turnaround loop                 46           669       5         33       1.5%     -24
clock gate enables              87           510       8         36       2.0%     -69
ports                           0            131       10        26       5.3%     -
other                           106          641       4         43       1.7%     +24
=============================== ============ ========= ========= ======== ======== =========

The failing paths are made of logic rather than wire. Wire is under 2% of
the delay in every group but the ports. u_search to u_out is the frame sums of
u_out, ``u_search.g_ctx_data[].intra_cost`` into ``u_out.intra_sum`` (15,
-72.8 ps) and ``fcost`` into ``inter_sum`` (12, -53.5 ps). Inside a lane
every stage fails at its worst endpoint:

======================================= ======== =====
lane stage (from -> to)                 WNS (ps) depth
======================================= ======== =====
cur_q -> pair_sum                       -74.3    12.8
acc -> half_sum                         -73.1    14.4
horizontal -> acc                       -71.5    15.3
cur_q, pred_q -> pair_diff              -70.6    13.2
candidate_bits -> rate                  -69.0    14.0
half_sum -> out_cost                    -68.6    20.9
negate -> acc                           -65.9    16.2
pair_sum -> horizontal                  -64.5    12.4
pair_diff -> horizontal                 -61.0    12.0
half_sum -> top_plus_rate               -60.5    19.5
top_plus_rate -> out_cost               -39.2    -
======================================= ======== =====

The last row comes from a query between the two register groups in a
scratch session on the same extraction, since ``out_cost`` fails worse
through ``half_sum`` and the endpoint list keeps one path an endpoint.

In the turnaround loop the worst are the seed's window address
(``u_search.rows_seen`` to ``u_win_fwd.pin_odd_addr``, -66.4 ps, depth 20),
the running best's update (``u_best.pass_best`` to ``g_ref[].idx``, ``vx``
and ``cost``, -59.9 to -62.4 ps), the best vector into the feed's descriptor
(-63.7 ps) and the interpolators into the lanes' ``pred_q`` (312 endpoints,
-62.3 ps). No SRAM path fails. The worst path out of an SRAM keeps +239 ps
(``u_win_fwd.u_even`` to ``u_interp_fwd.row_prev``) and the worst into one
+108 ps (``u_search.last_row_buf`` to ``u_line.u_pix``).

The ten worst endpoints:

========= ================= ============================================== ============================================= =====
slack     group             startpoint                                     endpoint                                      depth
========= ================= ============================================== ============================================= =====
-74.3     inside a lane     ``g_lane[4].u_lane.cur_q[16]``                 ``g_lane[4].u_lane.pair_sum[0][1][8]``        14
-73.1     inside a lane     ``g_lane[3].u_lane.acc[0][3][3][6]``           ``g_lane[3].u_lane.half_sum[0][13]``          12
-72.9     inside a lane     ``g_lane[6].u_lane.acc[0][3][2][5]``           ``g_lane[6].u_lane.half_sum[0][15]``          15
-72.8     u_search to u_out ``u_search.g_ctx_data[0].intra_cost[0]``       ``u_out.intra_sum[21]``                       24
-72.2     inside a lane     ``g_lane[5].u_lane.acc[0][3][2][12]``          ``g_lane[5].u_lane.half_sum[0][15]``          16
-71.8     inside a lane     ``g_lane[5].u_lane.acc[1][3][1][9]``           ``g_lane[5].u_lane.half_sum[1][15]``          15
-71.7     inside a lane     ``g_lane[6].u_lane.acc[1][2][3][2]``           ``g_lane[6].u_lane.half_sum[1][10]``          19
-71.7     inside a lane     ``g_lane[6].u_lane.acc[0][2][2][6]``           ``g_lane[6].u_lane.half_sum[0][12]``          15
-71.5     inside a lane     ``g_lane[6].u_lane.horizontal[0][0][0]``       ``g_lane[6].u_lane.acc[0][3][0][12]``         19
-71.3     other             ``u_in.read_ptr``                              ``u_in.state[1]``                             15
========= ================= ============================================== ============================================= =====

Hold at FF
----------

Hold endpoints under +15 ps at FF, with the scan hops (data into the SI pin)
apart. The figures are the same at both periods.

====== ============ ============ ======== =========
mode   kind         under +15 ps negative worst (ps)
====== ============ ============ ======== =========
func   scan hop     300          0        +8.9
func   functional   16           0        +11.1
shift  scan hop     301          0        +8.9
shift  functional   3            0        +13.5
====== ============ ============ ======== =========

The worst scan hops are ``g_lane[0].u_lane.acc[1][2][3][12]`` to
``acc[1][0][2][7]`` and ``u_search.frame_lambda[1]`` to ``last_n[7]`` (both
+8.9 ps, skew within 1 ps).

Ports
-----

The result port's share of the period is 757.5 - 420 - 25 = 312.5 ps, and
``m_axis_tready`` has the same share at the input side.

================== ===== ======= ============== ================== =============
ports              count failing worst setup SS worst port         worst hold FF
================== ===== ======= ============== ================== =============
m_axis_* outputs   66    1       -0.4           m_axis_tdata[39]   +72.8
m_axis_tready      1     1       -17.4          m_axis_tready      +30.1
s_axis_* inputs    67    0       +2.6           s_axis_tvalid      +18.8
s_axis_tready      1     0       +33.7          s_axis_tready      +101.1
s_axil_* inputs    65    0       +450.6         s_axil_awvalid     +11.1
s_axil_* outputs   41    0       +445.6         s_axil_awready     +48.3
================== ===== ======= ============== ================== =============

``m_axis_tdata[39]`` uses 312.9 ps of its share. Its register's clock comes
26 ps after the mean of the port registers', then 100 ps clock to output,
176 ps in three RVT cells (an inverter, a buffer and the port buffer) and
11 ps of wire. ``m_axis_tready`` reaches the enables of ``u_out.u_skid_gate``
(-17.4 ps) and ``u_main_gate`` (-4.0 ps) through its kept port buffer and
three or four cells. The two gates' clocks arrive at 174 and 177 ps, about
33 ps before the mean of the port registers' clocks (208 ps), from which the
port budgets count.

Vt
--

Cells are counted as the sign-off counts them, fill, decap and taps left out
(``scripts/vt_breakdown.py``'s count).

================ ============= ============== ============== ======
cells            SLVT          LVT            RVT            total
================ ============= ============== ============== ======
design           5,137 (8.0%)  16,927 (26.3%) 42,376 (65.8%) 64,440
on failing paths 1,699         5,249          3,424          10,372
================ ============= ============== ============== ======

The SLVT cap of 32% leaves room for 15,483 more SLVT cells, and the RVT floor
of 30% lets 23,044 RVT cells go. All 8,673 non-SLVT cells on the failing
paths could move to SLVT within the cap, and none of them must keep RVT for
the floor.

What each lever can give
------------------------

Vt swaps were measured in the same session. For the worst endpoint of each
pair of units, the cells of its worst path took their SLVT twins (first the
LVT ones, then the RVT ones if it still failed), path after path up to eight
paths, and were put back. Then the cells of the four worst paths of every
failing endpoint were swapped, 12,478 of them in eight rounds as new paths
failed, with no sizing and no hold repair. After the eighth round 60 cells on the lanes' remaining
paths were still not SLVT. The design is then at SLVT 27.3%, LVT 14.3% and
RVT 58.3%, inside both limits, and the groups come out as follows.

=============================== ============== ============= ========= ==========
group                           failing before failing after WNS after TNS after
=============================== ============== ============= ========= ==========
u_search to u_out               27             7             -20.3     -77
inside a lane                   930            84            -24.8     -744
turnaround loop                 680            9             -4.5      -22
clock gate enables              9              0             -         -
ports                           3              1             -17.5     -18
other                           173            0             -         -
all                             1,822          101           -24.8     -861
=============================== ============== ============= ========= ==========

Single endpoints close with a few cells each: the lane's worst
(``pair_sum``) goes from -74.3 to -25.2 ps with 14 LVT cells and to
+30.8 ps with 7 RVT cells more, ``intra_sum[21]`` to +3.4 ps with 12 cells,
the seed's window address to +26.5 ps with 8, the feed's descriptor to
+0.3 ps with 36 LVT cells alone, and the interpolators into a lane to +0.3 ps
with 31. Hold at FF falls from +8.9 to +3.8 ps in both modes after all the
swaps, under the goal of 6 ps, and the registers that the single-endpoint
swaps made faster lost 4 to 17 ps of hold on the paths they start. Hold
repair must therefore come after the swaps, as the plan says.

The other levers were estimated from the figures above.

* Floorplan. Wire is 3 ps on the worst path from u_search to u_out and under
  4 ps inside the lanes, so moving u_out's record and sum logic can give
  those groups little directly (a shorter net also eases its driver, which
  is not counted here). The port paths hold the most wire, 10 ps.
  ``m_axis_tdata[39]`` spends 176 ps in an inverter, a buffer and the port
  buffer on its way to the east pins, which a port register beside the pins
  would shorten (the port buffer stays).
* Clock gates and tree. The enable of a failing gate is captured 27 to 69 ps
  (53 ps on average) before its launch register's clock, since a gate sits
  above its own registers in the tree. With all of that back, 8 of the 9
  failing enables would pass, and so would ``m_axis_tready``'s two paths
  with their gates clocked at the port registers' mean. A cloned gate beside its registers keeps only the buffers below it,
  which this run did not measure. Elsewhere skew on failing paths lies within ±25 ps (mean -5
  to +2 ps by group), and 20 lane, 38 loop and 22 other endpoints fail by
  less than their negative skew, so a tree balanced to 40 ps with no useful
  skew gives those groups a few ps at most.
* RTL retiming within existing stages. Before the swaps every lane stage
  fails by 39 to 74 ps, so moving logic from one stage to the next only
  moves the failure. The carry-save half sum gains by the adder that it
  takes out of the pair of stages around ``half_sum``. That pair is
  141.7 ps short together before the swaps (``acc`` to ``half_sum``
  -73.1 ps, ``half_sum`` to ``out_cost`` -68.6 ps) and 41.9 ps after them
  (-24.8 and -17.1 ps, queried in a second scratch session with the swaps
  in place). If the 16-bit carry-propagate adder is about five cells deep
  and the carry-save form adds one or two full-adder levels to the next
  stage, the pair gains some three cells, about 100 ps before the swaps by
  the lane's 48 ps a cell. That is enough after the swaps and not without
  them. The depth of that adder was not measured.
* After the swaps, ``intra_sum`` passes (+24.8 ps) while ``inter_sum`` stays at -20.3 ps with every cell of its paths SLVT.
  Its 32-bit add and saturation sit in one stage of depth 23, so this group
  needs sizing or an RTL change there. In the loop the swaps leave the
  running best's update at +54.6 ps and the stage before it at +33.8 ps,
  and only the interpolators into ``pred_q`` fail (-4.5 ps). The seed's
  window address (E0 to E1) has no stage to share without adding a cycle to
  the turnaround.

In short, Vt swaps take the design from -74.3 to -24.8 ps and from 1,822 to
101 failing endpoints within the Vt limits. What remains is the lanes'
stages around ``half_sum``, u_out's ``inter_sum`` and ``m_axis_tready``,
which need sizing, the carry-save half sum and later clocks at their gates.

Not checked
-----------

* The sign-off's own timing at the grade's SDC was not run on this layout,
  so every setup figure here is the flow's extraction, about 7 ps pessimistic
  at the worst endpoint.
* Sizing was not tried, and the swaps kept the routed parasitics. The power
  of the swapped cells was not priced against 2.0's goal of 39.828 mW.
* Hold repair after the swaps, cloned gates and the balanced tree were not
  built, and no RTL was changed.
