.. ===========================================================================
.. floorplan.rst : floorplan, power grid and clocking of the block
.. ===========================================================================

=====================================
Rochefort-XTC floorplan and clocking
=====================================

The block is one flat layout with twelve SRAM macros. This document
derives its outline, places the macros by the data flow, and states the
power grid and the clock structure. Figures name the run that gave them
(see the run records).

1. Outline
==========

Utilization is the standard-cell area over the core area less the macros
and their 20 um halos. The core is sized from the synthesized cell area
with scan flops at 56%, plus the macros with their halos, on a 3:2 die.
Width and height are rounded down to whole sites and rows, so that
utilization is at least 56%. The following table gives the derivation for
the frozen netlist (floorplan of run R5).

======================================  ===============
Figure                                  Value
======================================  ===============
standard-cell area of the netlist       922,969 um2
the same with scan flops                998,956 um2
free area at 56%                        1,783,850 um2
macros and halos in the core            1,420,667 um2
core                                    2,202.24 x 1,451.52 um
ring margin, across and up              18.24 um, 18.90 um
die                                     2,238.72 x 1,489.32 um
die area                                3.334 mm2
die aspect ratio                        1.503
utilization at the floorplan            56.25%
======================================  ===============

The locked limits hold the die to 3,350,000 um2. The ring reaches 14 um
out from the core (2 um offset, two 5 um rings 2 um apart). A margin of
18.24 um across (38 sites) and 18.90 um up (5 rows) keeps 4.2 um clear
outside it. Run R4's margin of 20.16 x 22.68 um would have given the same
core a die of 3.363 mm2, over the limit. Whole sites across and whole rows
up leave the aspect ratio 0.2% off 3:2.

Three 784 um coefficient macros in one row need a core 2,473 um wide. Two
coefficient macros and a residue macro need 2,245 um: that was run R4's
fallback arrangement, which widened the core and left utilization at 51.7%.
A 56% core is about 2,200 um wide, so an edge row holds two macros. The
compact arrangement of section 2 follows from that. Its least core width
is 1,749 um, set by the centre band: the line buffer, a 40 um channel,
lane G's pair, a halo and the 120 um east strip.

2. Macros
=========

Every macro keeps its gate orientation (R0 or MX here), faces its pins to
the logic that uses it, and has a 20 um halo. Channels between macros are
40 um or more. The following table gives the compact arrangement.

==========  ===============================  ======  ================================
Macro       Place                            Orient  Pins face
==========  ===============================  ======  ================================
c0, c1      north edge, from the west        R0      south, lane R band
c3, c4      south edge, from the west        MX      north, lane B band
c2 over c5  centre band, 140 um from east    MX, R0  north and south, lane G
rs0         east edge, 115.6 um over c2      R0      south, upper residue gap
rs1         east edge, 115.6 um under c5     MX      north, lower residue gap
lb0 / lb1   west, upper pair                 MX, R0  north band and west channel
lb2 / lb3   west, lower pair                 MX, R0  west channel and south band
==========  ===============================  ======  ================================

The reasons for each place are these.

- Lane R's pair and lane B's pair stay on the north and south edges,
  their buses entering the lane bands straight from the edge, as in the
  plan of record.
- Lane G's pair, the line buffer and the input pins stay as in run R4.
- The residue macros leave the edge rows, which hold two macros each.
  RS0 faces C2 across the upper residue gap and RS1 faces C5 across the
  lower one. Each gap holds two halos and 73 um of rows for both macros'
  capture flops and clamp-and-diffuse. The 120 um strip between lane G's
  pair and the east edge joins the two gaps and carries the output pins.
- The regions above RS0 and under RS1 open west over their full height
  (about 230 um) into the lane bands.
- The first arrangement tried in run R5 put RS0 and RS1 one channel inside
  the edge rows. The corners above and under them were pockets with a
  40 um slot as their only way out, and global routing failed there
  (section 5).
- Test pins sit in the channel between C3 and C4 (scan ports 0 to 3 and
  test_mode) and on the open south edge east of C4 (scan ports 4 to 7 and
  scan_en).

The west channel between the two line-buffer pairs holds the input
register, the packet decoder, the phase generator and the line-buffer
control. It is sized from the front end's whole fan-in, 107,502 um2, at
56%: 249.46 um of rows. Sized from the front end's registers alone
(88,104 um2) it had 207.88 um, and in R5's first try 1,546 nets had to
leave it through its east mouth over about 1,000 to 1,400 tracks. The
input pins sit on the west edge at the channel. The window register file
and its read trees fill the centre between the lane bands.

Every macro output goes into a capture flop placed within 30 um of its pin
(642 flops, 27 to 29 um away in run R2).

3. Power grid
=============

The grid carries VDD and VSS. The following table gives its layers.

==============  ==========  ======  =========  ================================
Layer           Direction   Width   Pitch      Use
==============  ==========  ======  =========  ================================
Metal1          horizontal  0.44    row        cell rails
Metal5          horizontal  2 um    98.28 um   mesh, a pair per pitch
TopMetal1       vertical    4 um    100.8 um   mesh and block supply pins
Metal5 (macro)  horizontal  2 um    29.4 um    over each macro's Metal4 pins
==============  ==========  ======  =========  ================================

A Metal5 and TopMetal1 ring surrounds the core. Nothing is drawn on
TopMetal2, which belongs to the chip's grid. The chip's TopMetal2 straps
run horizontally over the block, one VDD and one VSS strap in every 200 um
(VDD at y = 50 um + 200 um k, VSS at 150 um + 200 um k). They feed the
block where they cross its TopMetal1 straps, every 100.8 um in x. IR drop
is judged with one feed point at each crossing (176 for VDD and 161 for
VSS), which ``make power-sources`` writes into the sign-off configuration.
The static IR-drop limit of 3% per rail is the block's share. The chip's
own grid drop adds to it.

4. Clocking
===========

``clk`` is the only clock. One tree is built from the port at the slow
corner, with at most 8 sinks on any buffer (the kit's fanout limit). The
tree's skew is bounded at 100 ps. Gated branches behind the 56 clock gates
are balanced with the free branches.

The twelve macro clock pins are clocked about 300 ps ahead of their capture
flops. They are taken off the tree before it is built and hung on an
earlier tap after it. The 300 ps is the tree's aim. What each macro needs
is a window of advances, set by its paths.

Moving a macro's clock earlier by ``d`` gives its read paths ``d`` more
setup slack and ``d`` less hold slack at the capture flops, and gives its
address and data inputs ``d`` less setup slack and ``d`` more hold slack.
With the measured advance ``a`` at the slow and fast corners, and the worst
slacks ``s`` (setup, slow corner) and ``h`` (hold, fast corner) of the read
paths (out) and of the input paths (in), every path meets timing for an
advance in

::

    low  = max(a_slow - s_out, a_fast - h_in)
    high = min(a_fast + h_out, a_slow + s_in)

The lower bound comes from the read at the slow corner or from the macro's
input hold at the fast corner. The upper bound comes from the capture
flops' hold at the fast corner or from the inputs' setup at the slow
corner. The own clock report computes the window of each macro on the
routed layout, with the flow's extraction at sign-off's corner scales, and
fails when a macro's advance lies outside its window at the slow or the
fast corner, or when a window is under 0.100 ns wide.

The scan enable reaches its 5,235 flops through a buffer tree of its own.
