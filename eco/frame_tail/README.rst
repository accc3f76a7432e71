Releases 1.6 and 2.2: a framing error starts no frame
=====================================================

This folder holds the RTL change that releases 1.6 and 2.2 are laid out from.
``make lp-src`` applies ``rtl.patch`` after ``eco/frame_start/rtl.patch``, and
``make fast-src`` copies the result for the speed grade.

With the frame start patch alone, every skid buffer entry that holds a beat
with ``tuser`` counted as a frame waiting at the input. A ``tuser`` beat among
the last beats of a frame whose summary had left is a framing error, yet it
kept STATUS.BUSY set, added to BUSY_CYCLES and made a core reset report
ABORTED. The patch counts a ``tuser`` beat only where the parser will take it
as a frame start.

==================== =========================================================
name                 change
==================== =========================================================
``between_frames``   the parser is idle, or draining the frame's last record,
                     so the beat at the head of the skid buffer is taken as
                     between frames
``head_passes``      the parser takes the head beat before the next frame
                     starts: a beat it discards between frames, or the last
                     beat of the frame's last record
``frame_held[e]``    an entry with ``tuser`` at the head while
                     ``between_frames``, or behind a head that passes. It
                     feeds ``frame_open`` and, through ``frame_waiting``,
                     ``busy`` as before.
==================== =========================================================

The settings that an entry takes with a ``tuser`` beat are unchanged. Those of
an entry whose beat turns out to be a framing error are never read, because
``frame_start`` names only an entry that the parser took as a frame start.
