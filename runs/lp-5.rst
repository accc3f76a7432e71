lp-5: the plan's five fences with recovery kept
================================================

lp-5 ran ``2beabdb`` as committed, with the plan's five fences, to see what
the fences of ``u_cur``, ``u_intra`` and ``u_out`` cost once recovery is kept
(``make lp-final LP_BUILD=build/yecla_lce_lp5``, then ``--only power`` and
``make power-breakdown``). It differs from lp-4 by those three fences alone.

::

    recovery: round 1, 9461 of 27157 cells changed, setup 10.0 ps
    recovery: round 2, 730 of 21046 cells changed, setup 10.0 ps
    [INFO RSZ-0051] Resized 4987 instances: 615 up, 0 up match, 362 down, 4010 VT
    6_final ss: setup WNS 21.8 TNS 0.0, hold WNS 24.8 TNS 0.0 (ps)
    6_final ff: setup WNS 216.8 TNS 0.0, hold WNS 8.8 TNS 0.0 (ps)

The setup repair after recovery, aimed at recovery's 10 ps, still moved
4,010 cells back to faster flavours here, since the repair aims about 1% of
the period beyond its margin. The route stage now repairs hold first and
then setup only below 0 ps (lp-6 on).

================================= ========= ======= ======= =======
power at TT, mW                   signoff-8 lp-3    lp-4    lp-5
================================= ========= ======= ======= =======
clock                             5.956     5.913   5.771   5.898
sequential                        16.117    16.020  15.842  15.883
combinational                     13.769    13.618  12.746  13.568
standard cells                    35.842    35.551  34.359  35.349
standard cells' leakage at SS     0.913     1.092   0.793   0.996
routed wire, um                   422,127   459,597 413,839 459,490
================================= ========= ======= ======= =======

With the three end fences the standard cells drew 0.99 mW more than lp-4
(35.349 against 34.359 mW), nearly all of it in the lanes and in
``u_intra``, and the wire was 11% longer. From lp-6 on the layout keeps the
lane band in fences and leaves ``u_cur``, ``u_intra`` and ``u_out`` to the
placer.

Not checked: the rest of the sign-off and the own checks.
