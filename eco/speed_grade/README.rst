Release 2.0: RTL patches of the 1.32 GHz grade
==============================================

This folder is where release 2.0 keeps RTL changes over release 1.4's gated
sources. ``flow/fast.mk`` copies 1.4's patched sources to
``build/yecla_lce_fast/src`` and applies every ``*.patch`` file here to that
copy, in name order, so ``rtl/``, ``eco/frame_report`` and
``eco/clock_gates`` stay as they are and the earlier releases still build
from them.

A patch may only retime logic within its existing stages, since the grade
adds no latency (*Design review*, DR-46), and its entry here
cites the run record that calls for it.

The folder holds no patch. Run speed-0 (``runs/speed-0.rst``) timed 1.4's
layout at the grade's periods and found paths made of logic rather than wire,
and layout fast-1 (``runs/fast-1.rst``), with synthesis at the grade's
period and repair after the tree, closed every one of them, with +16.0 ps of
setup at SS (``runs/release-2.0.rst``). No record called for an RTL change,
so release 2.0's RTL is release 1.4's.
