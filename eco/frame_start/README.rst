Releases 1.5 and 2.1: a frame starts at the port
================================================

This folder holds the RTL change that releases 1.5 and 2.1 were laid out
from, and that 1.6 and 2.2 carry with ``eco/frame_tail`` over it. ``make
lp-src`` applies ``rtl.patch`` after ``eco/clock_gates/rtl.patch`` to the copy
of release 1.2's patched sources in ``build/yecla_lce_lp/src``, and ``make
fast-src`` copies the result for the speed grade. ``rtl/``,
``eco/frame_report`` and ``eco/clock_gates`` stay as they are.

The patch starts a frame at the edge that takes its first beat at the port,
or at the edge at which the core sees ENABLE set when ENABLE was clear then.
The frame's settings are taken at that edge, BUSY_CYCLES counts from it, and
the input side stops counting a frame as in progress once the parser has
handed it to the search, so the last beats of a record that arrive after the
summary leave no frame open. It changes no port, no register's address or
fields, no constraint and no cycle figure of the bench.

=================== ==========================================================
name                change
=================== ==========================================================
``g_settings[e]``   ``lce_in_stream``: each skid buffer entry keeps CTRL.ENABLE,
                    CTRL.INTRA_EN, FRAME_SIZE, LAMBDA and SCENE_THRESH as they
                    stood when it took a tuser beat (31 flops an entry, on
                    ``u_settings_gate``). An entry whose frame took ENABLE clear
                    takes them again at the first edge that sees ENABLE set.
``start_*``         the settings of the entry that ``frame_start`` names, which
                    ``lce_search`` and ``lce_out_stream`` latch in place of the
                    registers
``column_beat``     a frame's first beat also moves with the ENABLE that its
                    entry took, so a frame that started runs whatever is
                    written or reset afterwards
``frame_open``      the input side counts a tuser beat in the skid buffer and
                    the ``frame_start`` cycle, and no longer the parser's tail
                    (``eco/frame_tail`` narrows this to a tuser beat that the
                    parser will take as a frame start)
``frame_waiting``   a started frame's first beat in the skid buffer, one edge
                    late (one flop). ``busy`` takes it in place of
                    ``frame_start``, so BUSY_CYCLES counts from two edges after
                    the start at the port.
=================== ==========================================================

The comment above ``inter_next`` in ``lce_out_stream`` is corrected as well:
no legal frame reaches the inter sum's limit. The gate rules checker in
``tests/clock_gates`` watches both new gates.
