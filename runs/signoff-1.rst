signoff-1: first whole sign-off run
===================================

``make signoff`` ran from a clean clone of commit ``c05a33f``: the flow from
synthesis to GDS and the views, the project's own checks, and the whole
sign-off run in both modes at SS, TT and FF with extracted parasitics.

::

    PASS  lock design coverage size placement grid equiv parasitics macros electrical
    PASS  slack (42 of 42) corners lvs bench clocks constrained sdc routing power ir gatesim rtl drc
    FAIL  structure    fail latch: scan_lockup_7; fail unread_input: 18 unread inputs (s_axil_wdata[10] ...)
    FAIL  crossings    fail unlisted/func: 855 crossings with no [[crossing]] entry:
                       rst_core_n (asynchronous) to u_win_fwd.u_wdata_gate.u_icg.ENA (clk_core) ...
    FAIL  exceptions   fail paths: 1 of 18 exceptions match no path in any mode:
                       set_max_delay at constraints/yecla_lce_func.sdc:68
    ir: VDD 1.15%, VSS 1.00% of the supply, fed over the eight M9 pin shapes of each rail

Timing, the layout checks, DRC, LVS, power, IR drop and the gate-level runs
all passed. The project's own checks passed too: clock insertion 236 ps, skew
15.4 ps on clk_core and 7.6 ps on clk_cfg, the two trees 17.6 ps apart;
SLVT 21.0% and RVT 56.4% of the cells; the eight chains shifted back after
their 1,667 or 1,668 cycles; every control output known after reset.

Three checks failed, none of them on the function or timing:

* structure: the lockup latch and the write-data bytes that no register
  reads were not listed. Both are intended, and the configuration now lists
  them with their reasons.
* crossings: the scan bypass of each reset synchronizer was a glitch-free
  mux inferred by synthesis, whose consensus term keeps a path from the reset
  pin to every synchronous reset and clock gate enable of the domain, which
  case analysis on scan_mode cannot cut. The bypass is now an inverter and an
  AO22 instantiated in the wrapper (commit 819a3c6), so the pin reaches only
  its synchronizer in functional mode.
* exceptions: the functional SDC bounded the scan outputs, which the new
  scan_mode gate at the end of each chain holds at 0 in that mode, so the
  bound matched no path. It was removed.

signoff-2 repeats the run on commit 819a3c6.
