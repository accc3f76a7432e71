route-1: first layout to GDS
============================

The first run through the clock tree, routing and GDS used 7 lanes and the RTL
of about 01:10, with the port fixes of place-1 but before the scan enable of
three clock gates was connected (commit 6041d98). Sign-off's layout and timing
groups were run on it (placement, macros, grid, routing, slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics), not the
function, logic, power and deck groups.

::

    PASS  placement, grid, electrical, parasitics, corners, macros, routing (0 router violations)
    PASS  exceptions, clocks (skew 26.8 ps, port skew 10.4 ps), constrained, sdc
    FAIL  slack  hold/shift/FF: -0.001618 ns, scan_in[0] to u_search.ctx_topright[0][40]$_DFFE_PP_/SI
    setup_slack_func_SS_ns 0.029319   hold_slack_func_FF_ns 0.004599   hold_slack_shift_FF_ns -0.001618

Setup is met in both modes at every corner, with 29.3 ps to spare at the
slow corner, and the trees are 237 ps deep with 26.8 ps of skew. The one miss
is hold in shift mode at the fast corner, from a scan input port to its first
flop. The functional SDC has a hold false path on the scan inputs, and the
repair stages loaded only the functional mode, so no repair saw the path.

The fix is in the flow: the repair stages after the clock tree load the shift
SDC as a second mode, so hold repair also pads the scan inputs and the
QN-to-SI paths of the chains.

The die came out at 177.66 x 148.77 um, because the outline still followed
each synthesis. It is fixed at RTL freeze.
