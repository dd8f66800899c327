.. ===========================================================================
.. r01_synthesis.rst : first full-size synthesis
.. ===========================================================================

=============================
R1: first full-size synthesis
=============================

The whole RTL at ``TAPS = 11`` was synthesized at the slow corner
(``make synth``, commit d0c0a63, 4 threads). The following table gives the
result from ``build/xtc/reports/synth_area.rpt``.

=================================  ==========
Figure                             Value
=================================  ==========
standard cells                     74,345
logic cells (no buffers, ties)     64,973
registers                          5,235
clock gates                        56
buffers                            9,370
standard-cell area                 919,186 um2
macro area (12 macros)             1,073,505 um2
=================================  ==========

The count is 74% of the planned 100,000 cells. ``TAPS`` is already at the
top of its range, so it stays at 11. The window register file is 44,168
cells of this (a trial synthesis of the unit alone), most of them the
19,198 ``a22oi_1`` gates of its 33 read trees.

The standard-cell area is 0.92 mm2, half of the requirements' estimate of
1.8 mm2 and below the 1.44 mm2 at which three coefficient macros fit one
edge of a 3:2 core at 56%. The floorplan therefore takes the plan's
fallback arrangement (R2).

Synthesis estimates met the clock with 0.04 ns to spare. The worst raw
paths, with ideal clocks and no buffering, were the ready logic of the
packet decoder (-0.88 ns) and the residue loop (-0.68 to -0.85 ns). Both
were left to placement repair, which closed them (R2).
