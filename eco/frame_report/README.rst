Release 1.2: event requests kept through the core reset
=======================================================

This folder holds the change that makes release 1.2 from release 1.1's
layout. ``make`` applies the patches to a copy of the sources in
``build/yecla_lce_eco/src``, and 1.1's own files stay as they are.

==================== =========================================================
file                 content
==================== =========================================================
``rtl.patch``        ``lce_regs``: the event requests and their second requests
                     are cleared by clk_cfg's answer or by eight core edges with
                     both domains in reset, and no longer by the core reset
``tb.patch``         the testbench's ``axil`` run puts the core reset around a
                     summary beat and a framing error, and inside a register
                     reset, and checks one matching report per started frame
``start_def.sha256`` the digest of 1.1's routed ``6_final.def``
==================== =========================================================

The digest was taken from two rebuilds of 1.1's commit ``50ee459``, the
working build and the clean clone of run signoff-7, which gave the same DEF.
The ECO's stages stop when the rebuilt DEF differs from it (``make
eco-start``).
