place-1: first placement
========================

The first placement ran at 8 lanes on a draft of the RTL, before its first
commit, to try the floorplan and the placement scripts on the real netlist.
The layout tool timed it at the slow corner with ideal clocks, after buffering
but before any timing repair.

::

    die 184.25 x 154.44 um, core 179.93 x 150.12 um, 59.3% after scan swap and taps
    worst slack max -117.1 ps, tns -243 ps, worst slack min -4.6 ps
    8 chains of 1,779 to 1,780 flops, 128 clk_cfg flops behind one DLLx1

The worst paths all touched the ports:

============================================== ========== =====================================
path                                           slack      cause
============================================== ========== =====================================
rst_core_n to m_axis_tvalid                    -117.1 ps  the scan bypass of the reset
                                                          synchronizer is a glitch-free mux whose
                                                          consensus term keeps the pin's path
                                                          whatever scan_mode holds
u_out.main_valid to m_axis_tvalid              -44.6 ps   the valid flop also fed the skid
                                                          buffer's control, far from the pin
m_axis_tready to u_out.frames_open             -36.3 ps   the ready input reached an adder
worst register to register (lane 0)            -14.5 ps   Hadamard adders, left to repair
============================================== ========== =====================================

The RTL was changed for the first three (commit f0e83fa): the ports are gated
by the synchronizer's flop itself, a copy of the valid flop drives only the
port, and a frame closes from the registered summary handshake. The lane path
was left to timing repair, which closed it in route-1.

Not checked in this run: the clock tree, hold repair, routing and anything of
sign-off's.
