First synthesis and the lane count
==================================

The first synthesis of the full RTL was run at the slow corner (SS, RVT and
LVT, 841.7 ps) with both lane counts that the requirements accept. Registers
keep their names, so the count includes registers that a free synthesis would
merge. Area includes the six SRAMs (4,213 um2).

====== ======== ========= ============ =========== ========================
lanes  cells    registers area (um2)   worst slack schedule, plain mix
====== ======== ========= ============ =========== ========================
8      67,844   14,240    14,479       -210 ps     220.5 cycles (limit 256)
7      61,933   13,344    13,635       -279 ps     235.1 cycles (limit 292)
====== ======== ========= ============ =========== ========================

The schedule figures are from the pass-level schedule model
(``model/schedule.py``) on three block rows of 240 blocks. Both lane counts
meet their budget on the plain and dense mixes, and both miss it on the worst
mix (6 seeds, no skip and both half-pel centres at a span's first offset on
every block), as the plan's own cycle table expects.

We keep the lane count nearest 50,000 cells whose schedule meets its budget,
which is 7 lanes. The design is still 24% above the plan's estimate of 50,000
cells, mostly because every lane holds its 32 accumulators and their hand-over
registers (about 870 flops a lane) and the search holds two block contexts
(about 2,400 flops). Nothing was cut: the specification records 61,933 cells
as the planned size.

The worst slack at this stage is with ideal clocks and wire loads by fan-out,
before any buffering. At both lane counts it is ``m_axis_tready`` (420 ps of
input delay) steering the 65 flops of the output register through two
unbuffered nets of fan-out 68 and 89. Placement buffers them, and the first
placement read -36 ps there (see the placement record).
