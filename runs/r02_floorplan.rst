.. ===========================================================================
.. r02_floorplan.rst : floorplan, scan and placement
.. ===========================================================================

==========================================
R2: floorplan, scan and placement on R1
==========================================

The floorplan, power grid, scan swap and stitch and timing-driven placement
ran on R1's netlist (``make floorplan place``, 6 threads, 66 s).

The core was sized from the standard-cell area with scan flops (1,002,561
um2) at 56%. That gives a core 2,200 um wide, which is under the fallback
arrangement's least width of 2,245 um (two coefficient macros, a residue
macro and two 40 um channels along one edge). The core takes the least
width, so utilization by the plan's definition is below its target. The
following table gives the figures from ``reports/2_floorplan_utilization.rpt``
and ``reports/3_place_utilization.rpt``.

=================================  ================  ================
Figure                             Floorplan         Placement
=================================  ================  ================
core                               2,245 x 1,482 um  2,245 x 1,482 um
die                                2,286 x 1,527 um  2,286 x 1,527 um
utilization (plan's definition)    51.9%             53.6%
=================================  ================  ================

Placed setup slack in func mode was +0.110 ns with ideal clocks and
estimated wires. The 20 worst endpoints are all SRAM reads into the capture
flops at the macro pins (clock-to-output 5.54 ns), which rely on the macro
clock advance of the clock tree. The worst logic paths (+0.175 ns) are the
window read trees and the lane sums.

A trial global route on this placement overflowed 28,922 tracks, worst
(139%) around the line-buffer stack, where LB0's and LB3's nets run round
their pairs. That was the plan's stated concern (design review, lesser
points). It was mended in the clock-tree and routing stages (R3).
