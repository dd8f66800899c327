.. ===========================================================================
.. integration.rst : chip integration datasheet of the block
.. ===========================================================================

===============================
Rochefort-XTC integration notes
===============================

Rochefort-XTC is the inter-view crosstalk compensator of the panel driver.
The chip holds four instances of it, one for each 960-column strip of the
3840x2160, 60 Hz lenticular panel. Each instance takes a valid/ready pixel
stream at one pixel per clock and gives an output stream that cannot
stall, on one clock of 162 MHz. It is delivered as a flat hard block with
twelve SRAM macros inside.

This datasheet gives what the chip needs to place, connect, clock, reset,
test and power the block. Unless a table says otherwise, its figures come
from run R4, the whole sign-off run on the routed layout, built from the
RTL of commit 3fec38d and the scripts of commit 4857d1c. The block is not
signed off at run R4, and section 9 lists what is open. A new floorplan
follows, so every figure here is to be refreshed from the next whole run.

1. Instances and strips
=======================

1.1 Strips
----------

Instance k (0 to 3) drives panel columns 960k to 960k + 959. Its input
line holds 976 pixels: the 960 of the strip and an apron of 8 pixels from
each neighbouring strip (Rochefort-XTC block specification, section 3.2).
The following table gives the panel columns that each instance receives
and drives.

========  ===============  ==============  ==============  ==============
Instance  Output columns   Input 0 to 7    Input 8 to 967  Input 968 to
                           (west apron)                    975 (east
                                                           apron)
========  ===============  ==============  ==============  ==============
0         0 to 959         zeros           0 to 959        960 to 967
1         960 to 1919      952 to 959      960 to 1919     1920 to 1927
2         1920 to 2879     1912 to 1919    1920 to 2879    2880 to 2887
3         2880 to 3839     2872 to 2879    2880 to 3839    zeros
========  ===============  ==============  ==============  ==============

The west apron of instance 0 and the east apron of instance 3 lie outside
the panel. The interleaver sends zero pixels there.

1.2 Lens phase of a strip
-------------------------

The phase of output pixel (x, y) counts x from column 0 of the strip
(specification, section 4.1). For the four strips to follow one lenticular
sheet, every instance gets the panel's pitch and slant, and instance k gets
the offset advanced by 960k columns:

    offset(k) = (offset + 960 k x pitch) mod 2^24

1.3 Stream order
----------------

Each instance has a separate stream. The interleaver keeps the
following order in every frame of every stream (specification, sections
3.3 to 3.6).

====  ==================================  ===================================
Step  Words                               Timing
====  ==================================  ===================================
1     configuration packets: LENS          in vertical blanking, after the
      (4 words), TAPS (12 words), COEF     flush of the previous frame; in any
      (12 words for each row)              order
2     one FRAME header, H = 2160           after the configuration packets,
                                           at the end of vertical blanking
3     lines 0 to H-1, each a line start    one word per clock, a line start
      and 975 pixel words                  every 1,200 clocks, no gap inside
                                           a line
4     nothing                              from the last word of line H-1 to
                                           the end of the flush, which starts
                                           1,200 clocks after the line start
                                           of line H-1 and holds pix_in_ready
                                           at 0 for at most 980 clocks
====  ==================================  ===================================

pix_in_ready comes straight from a flop and is decided a clock ahead.
Every word offered while it is 1 is accepted, and a word offered while it
is 0 is held by the interleaver until it is accepted (specification,
sections 3.1 and 3.6).

Packets other than FRAME that arrive inside a frame are discarded. A
header sent between the last line and its flush is held and applied after
the flush, and holds pix_in_ready at 0 for up to 1,200 clocks. The
outcome of every such meeting is in Rochefort-XTC interface, section 3.

The coefficient store is never reset and holds no known value at
power-up. Every row that the frame's phases reach, in practice all 256, is
written before the first FRAME. A reset sets LENS and the tap map back to
their reset values and keeps the coefficient rows, so LENS and TAPS are
sent again after any reset.

Vertical blanking lasts 90 line periods (2,250 line periods of 1,200
clocks in each 60 Hz frame, 2,160 of them active), which is 108,000
clocks. A full coefficient table with LENS, TAPS and FRAME is 3,089 words.

1.4 Output timing
-----------------

In a stream without gaps every output pixel leaves exactly 1,211 clocks
after its input pixel, against the limit of 1,216 (bench runs workload
and tapmap of run R4). Output line y therefore starts 1,219 clocks after
the line start of input line y, and its 960 pixels leave on consecutive
clocks. Instances whose line starts are offered on the same clock give
their output lines on the same clock at the shared line latch. A gap in
input line y+1 before column x + 13 delays output pixel (x, y) by the
length of the gap (specification, section 5).

2. Outline and pins
===================

The following table gives the outline and the layers of the block (run
R4).

============================  ===============================================
Item                          Value
============================  ===============================================
outline                       2,285.76 x 1,527.12 um, 3.491 mm2, 3:2 (1.497)
core                          2,245.44 x 1,481.76 um, 20.16 um inside the
                              outline at west and east, 22.68 um at north
                              and south
signal routing                Metal2 to TopMetal1
supply pins                   TopMetal1
TopMetal2                     no shape (the project's TopMetal2 check)
macros                        ten RM_IHPSG13_1P_256x64_c2_bm_bist and two
                              RM_IHPSG13_1P_256x48_c2_bm_bist
cells                         75,132 synthesized; 85,666 placed in the
                              routed layout (sign-off's count)
standard-cell area            1,102,896 um2
============================  ===============================================

Every signal pin is a 1.2 x 0.3 um rectangle that touches the outline.
The following table gives the pins, in um from the lower-left corner of
the outline (run R4).

==================================================  =====  ======  ====================
Pins                                                Edge   Layer   Centres
==================================================  =====  ======  ====================
pix_in_ready, pix_in_pkt, pix_in_sol, pix_in_valid  west   Metal3  y = 679.14, 684.60,
                                                                   690.06, 695.52
pix_in_data[0] to [14]                              west   Metal3  y = 700.98 to
                                                                   777.42, 5.46 apart
rst_n, clk                                          west   Metal3  y = 782.88, 788.34
pix_in_data[15] to [29]                             west   Metal3  y = 793.80 to
                                                                   870.24, 5.46 apart
pix_out_data[0] to [29]                             east   Metal3  y = 634.20 to
                                                                   877.80, 8.40 apart
pix_out_sof, pix_out_sol, pix_out_valid             east   Metal3  y = 886.20, 894.60,
                                                                   903.00
test_mode                                           south  Metal4  x = 815.04
scan_in[3] to [0], then scan_out[3] to [0]          south  Metal4  x = 817.44 to
                                                                   834.24, 2.40 apart
scan_en                                             south  Metal4  x = 1,639.68
scan_in[7] to [4], then scan_out[7] to [4]          south  Metal4  x = 1,642.08 to
                                                                   1,658.88, 2.40 apart
==================================================  =====  ======  ====================

3. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers.
Sign-off takes that arrival at each corner from the register clock pin
nearest the mean, and section 4 gives it. Every port is driven by an
sg13g2_buf_4 and loaded with 20 fF in the constraints. The uncertainty is
185 ps for setup and 50 ps for hold, with 5% OCV on cells and nets.

.. note::

   The per-corner Liberty views were not built for run R4. The figures of
   this section come from the sign-off timing of run R4, not from the
   views. The tables of this section are to be regenerated from the
   Liberty views once they are built.

Sign-off lists one path for each endpoint, and a figure below is the worst
of those paths that start or end at the port group. The following table
gives the worst slack in ns of each port group in the functional mode.

================  =============  ======  ======  ======  ======  ======  ======
Ports             Budget (ns)    Setup   Setup   Setup   Hold    Hold    Hold
                  max / min      slow    typ     fast    slow    typ     fast
================  =============  ======  ======  ======  ======  ======  ======
pix_in_data       in 4.0 / 0     +0.067  +0.823  +1.255  +0.878  +0.483  +0.275
pix_in_valid      in 4.0 / 0     +0.516  +1.117  +1.463  +0.789  +0.418  +0.204
pix_in_sol        in 4.0 / 0     +0.167  +0.916  +1.347  +0.881  +0.479  +0.250
pix_in_pkt        in 4.0 / 0     +0.472  +1.093  +1.441  +0.623  +0.306  +0.130
pix_in_ready      out 4.0 / 0    +1.285  +1.513  +1.638  +0.574  +0.370  +0.261
pix_out_valid     out 2.5 / 0    +2.793  +3.058  +3.201  +0.564  +0.329  +0.201
pix_out_data      out 2.5 / 0    +2.828  +3.103  +3.238  +0.350  +0.181  +0.100
pix_out_sol       out 2.5 / 0    +2.911  +3.146  +3.270  +0.454  +0.246  +0.140
pix_out_sof       out 2.5 / 0    +2.873  +3.125  +3.257  +0.484  +0.263  +0.151
scan_in           in 2.777 / 0   +1.748  +2.301  +2.614  +0.474  +0.271  +0.157
scan_out          out 2.777 / 0  +1.514  +2.222  +2.626  +0.767  +0.430  +0.253
rst_n             6.172 bound    +5.441  +5.748  +5.908  none    none    none
================  =============  ======  ======  ======  ======  ======  ======

The rst_n row is the recovery slack into the synchronizer under a bound of
one period. rst_n has no hold or removal check in this mode, because the
synchronizer resolves its release. scan_en and test_mode are held at 0 in
this mode and have no figure.

Read at the pins, the slacks give the following windows in ns, counted
from the mean register clock arrival. An input may arrive as late as its
budget plus its setup slack and may change as early as its hold slack
before that arrival, with the uncertainty held back. An output changes
between the two clock-to-output delays, derived as the period less the
setup uncertainty, the budget and the setup slack, and as the hold slack
plus the hold uncertainty.

================  ==============================  ======  ======  ======
Ports             Figure                          slow    typ     fast
================  ==============================  ======  ======  ======
pix_in_data       latest arrival                  4.067   4.823   5.255
pix_in_valid      latest arrival                  4.516   5.117   5.463
pix_in_sol        latest arrival                  4.167   4.916   5.347
pix_in_pkt        latest arrival                  4.472   5.093   5.441
pix_in_data       earliest change                 -0.878  -0.483  -0.275
pix_in_valid      earliest change                 -0.789  -0.418  -0.204
pix_in_sol        earliest change                 -0.881  -0.479  -0.250
pix_in_pkt        earliest change                 -0.623  -0.306  -0.130
pix_in_ready      clock to output, max            0.702   0.474   0.349
pix_out_valid     clock to output, max            0.694   0.429   0.286
pix_out_data      clock to output, max            0.659   0.384   0.249
pix_out_sol       clock to output, max            0.576   0.341   0.217
pix_out_sof       clock to output, max            0.614   0.362   0.230
pix_in_ready      clock to output, min            0.624   0.420   0.311
pix_out_valid     clock to output, min            0.614   0.379   0.251
pix_out_data      clock to output, min            0.400   0.231   0.150
pix_out_sol       clock to output, min            0.504   0.296   0.190
pix_out_sof       clock to output, min            0.534   0.313   0.201
================  ==============================  ======  ======  ======

In the capture and shift modes every port has 45% of the 20 ns period,
9.0 ns, as its input or output delay. The two modes give the same slacks
to within 1 ps. The following table gives the worst slack in ns of each
port group in these modes.

=========================  =======  =======  =======  ======  ======  ======
Ports                      Setup    Setup    Setup    Hold    Hold    Hold
                           slow     typ      fast     slow    typ     fast
=========================  =======  =======  =======  ======  ======  ======
pix_in_* inputs            +8.895   +9.651   +10.083  +0.623  +0.306  +0.130
pix_in_ready, pix_out_*    +10.113  +10.341  +10.466  +0.350  +0.181  +0.100
scan_in                    +9.353   +9.906   +10.219  +0.474  +0.271  +0.157
scan_out                   +9.120   +9.828   +10.232  +0.767  +0.430  +0.253
rst_n                      +7.418   +8.762   +9.498   +0.258  +0.062  -0.033
=========================  =======  =======  =======  ======  ======  ======

The rst_n row gives recovery and removal, since test_mode bypasses the
synchronizer and rst_n reaches the registers' reset pins directly. Its
removal miss at the fast corner is open (section 9).

4. Clock
========

clk is the only clock: 6.172 ns (162 MHz) in operation, and 20 ns
(50 MHz) in scan capture and shift. One tree is built from the clk pin.
The twelve macro clock pins are clocked ahead of their capture flops on
purpose (Rochefort-XTC floorplan and clocking, section 4).

The following table gives the insertion delay in ns from the clk pin to
the register clock pins at each corner, from the project's clock report
on the layout of run R4. That report reads the layout with the flow's
extraction and the 5% derates. Skew is the spread within a group.

======  =============  =====  =====  =====  =====  =====
Corner  Group          Pins   Min    Mean   Max    Skew
======  =============  =====  =====  =====  =====  =====
slow    window         1080   1.783  1.860  2.023  0.239
slow    other flops    4155   1.727  1.855  2.130  0.403
slow    macros         12     1.413  1.568  1.694  0.281
typ     window         1080   1.149  1.206  1.359  0.210
typ     other flops    4155   1.126  1.218  1.361  0.235
typ     macros         12     0.931  1.032  1.115  0.184
fast    window         1080   0.786  0.830  0.978  0.192
fast    other flops    4155   0.781  0.848  0.940  0.158
fast    macros         12     0.656  0.725  0.785  0.129
======  =============  =====  =====  =====  =====  =====

Over all 5,235 flops the skew is 0.403 ns at the slow corner, 0.235 ns at
the typical corner and 0.197 ns at the fast corner. The window columns sit
+0.005, -0.012 and -0.018 ns from the other flops, within the plan's
0.100 ns. The macros are clocked 0.147 to 0.505 ns (slow), 0.073 to
0.280 ns (typical) and 0.025 to 0.180 ns (fast) ahead of their capture
flops.

Sign-off of run R4 reads the same tree with its own extraction. The
following table gives its figures in ns over the 5,235 flops, and the
skew of the registers on port paths against their mean, with its limit.

======  =====  =====  =====  ======  ============================
Corner  Min    Mean   Max    Spread  Port-register skew, func
======  =====  =====  =====  ======  ============================
slow    1.745  1.890  2.203  0.458   0.274 (at most 0.5)
typ     1.126  1.240  1.456  0.330   0.200 (at most 0.5)
fast    0.766  0.863  1.024  0.258   0.159 (at most 0.5)
======  =====  =====  =====  ======  ============================

In the test modes the port-register skew is 0.313, 0.216 and 0.161 ns,
at most 0.6 ns. The worst slew at a register clock pin is 100.03 ps at
the typical corner, against a limit of 150 ps.

For the chip's clock tree, the block's clk pin is a sink with the mean
insertion delay of the sign-off table: 1.890 ns slow, 1.240 ns typical and
0.863 ns fast. The port budgets of section 3 count from that arrival. The
clk net carries 49.7 fF at the slow corner in sign-off's timing, the
constraints' 20 fF port load included.

5. Reset
========

rst_n is active low. It is asserted asynchronously and released through
the two-flop synchronizer u_rst (specification, section 8). The following
table gives the reset figures.

============================  ===============================================
Item                          Value
============================  ===============================================
minimum pulse                 4 clocks (specification, section 8)
ready after release           pix_in_ready rises 3 edges after rst_n rises,
                              1 edge in test mode (specification, section
                              5.1)
synchronizer                  u_rst.sync_q[1:0], both cleared at once by
                              rst_n
test bypass                   with test_mode at 1, rst_n drives the
                              registers' reset directly
timing in operation           bounded to 6.172 ns without clock latency, no
                              hold or removal check; recovery slack
                              +5.441 ns at the slow corner (run R4)
timing in test modes          a tester port at 9.0 ns; removal slack
                              -0.033 ns at the fast corner (run R4, open)
============================  ===============================================

Each instance may be reset alone. Its frame then ends, its lines are
dropped until the next FRAME, LENS and the tap map take their reset values,
and the pixels in its pipeline are lost. The coefficient rows are kept.
The instance gives no output until input line 1 of its next frame, while
the other three run on. What a reset does to a transfer or to a
coefficient write is in Rochefort-XTC interface, section 3.

6. Scan
=======

Every flop is a scan flop: 5,235 in eight chains, stitched by placement
after the first global placement. The following table gives the chains
of run R4.

=====  ===========  ============  =====
Chain  Input        Output        Flops
=====  ===========  ============  =====
0      scan_in[0]   scan_out[0]   654
1      scan_in[1]   scan_out[1]   654
2      scan_in[2]   scan_out[2]   655
3      scan_in[3]   scan_out[3]   654
4      scan_in[4]   scan_out[4]   654
5      scan_in[5]   scan_out[5]   655
6      scan_in[6]   scan_out[6]   654
7      scan_in[7]   scan_out[7]   655
=====  ===========  ============  =====

The modes are set by two pins, as the following table gives.

=========  =======  =========  =======================
Mode       scan_en  test_mode  Clock
=========  =======  =========  =======================
func       0        0          6.172 ns (162 MHz)
capture    0        1          20 ns (50 MHz)
shift      1        1          20 ns (50 MHz)
=========  =======  =========  =======================

scan_en reaches every flop and, through the test pin of sg13g2_slgcp_1,
opens all 56 clock gates. test_mode bypasses the reset synchronizer. The
tester drives and samples every port at 45% of the period. In operation
the chip holds scan_en and test_mode at 0.

The RTL ties scan_out to 0, but the layout joins each scan_out pin to the
last flop of its chain. In operation every scan_out pin therefore follows
that flop and toggles, and the chip leaves it unused.

The project's scan flush shifts a pattern through all eight chains of the
final netlist of run R4, without cell delays, at a 20 ns clock. It passes
on every chain with no miss. Sign-off of run R4 meets setup in capture
and shift at every corner. Hold misses at one scan-stitch path at the fast
corner (section 9).

7. Power
========

7.1 Supply pins
---------------

VDD and VSS are the block's only supplies. The SRAM array supply is tied
to VDD inside the block. Both supply pins are TopMetal1 straps, 4 um wide
and 100.8 um apart for each net, running north to south over the core,
with the sides of the supply ring. The following table gives them in um
from the lower-left corner of the outline (run R4).

=====  ======  ================================  =========================
Net    Straps  Strap centres, x                  Ring sides on TopMetal1
=====  ======  ================================  =========================
VDD    22      90.56 + 100.8 k, k = 0 to 21,     x = 6.16 to 11.16 and
               from y = 22.46 to 1,504.66        2,274.60 to 2,279.60,
                                                 y = 8.68 to 1,518.44
VSS    23      40.16 + 100.8 k, k = 0 to 22,     x = 13.16 to 18.16 and
               from y = 22.46 to 1,504.66        2,267.60 to 2,272.60,
                                                 y = 15.68 to 1,511.44
=====  ======  ================================  =========================

7.2 Feed points
---------------

The block takes its current from the chip's TopMetal2 grid where that grid
crosses the block's TopMetal1 straps. The static IR drop of section 7.3
was computed with one feed point at each crossing of the following grid
(Rochefort-XTC floorplan and clocking, section 3), which the chip gives.

=====  ===============================================  =============
Net    Chip TopMetal2 straps over the block             Feed points
=====  ===============================================  =============
VDD    horizontal, y = 50 + 200 k um, k = 0 to 7        176 (22 x 8)
VSS    horizontal, y = 150 + 200 k um, k = 0 to 6       161 (23 x 7)
=====  ===============================================  =============

The y values count from the lower-left corner of the block's outline, in
the coordinates of the block. Each instance is placed so that the chip's
straps fall on these lines. Where they do not, the feed points are
generated again by the make target power-sources from the chip's pitch and
offsets, and the IR drop is computed again.

7.3 Static IR drop
------------------

The limit is 3% per rail, 36 mV at 1.2 V, and it is the block's share.
The drop of the chip's grid from its pads to the feed points adds to
it. The following table gives the block's drop in run R4: static, with
ideal supplies at the feed points, for the 78.1 mW of the workload at the
typical corner.

=====  ======  ==================  ======================================
Rail   Limit   Drop                Worst place (um)
=====  ======  ==================  ======================================
VDD    3%      0.103%, 1.23 mV     u_cdiff.store_wen[0] at
                                   (2,153.81, 835.87)
VSS    3%      0.081%, 0.971 mV    a cell at (264.82, 794.08)
=====  ======  ==================  ======================================

7.4 Power on the workload
-------------------------

Sign-off of run R4 computes power on the bench run workload: a full
coefficient load, then two frames of eight lines of random pixels with a
LENS packet in between, 163,291 ns at 6.172 ns. It uses the functional
mode at the typical corner (1.20 V, 25 C). The activity comes from a
simulation without cell delays, so glitch power is left out. The
following table gives the result.

===========================  ==========
Part                         Power (mW)
===========================  ==========
internal                     55.04
switching                    23.05
leakage                      0.017
total                        78.11
of it, clock tree            11.44
of it, sequential cells      25.18
of it, combinational cells   20.18
of it, SRAM macros           21.32
===========================  ==========

That is 12,755 nJ over the run, about 65 mA on each rail at 1.2 V. The
four instances draw 312.5 mW together on the same workload.

8. Abutment
===========

8.1 Hold at the boundary
------------------------

Every port path was timed with a minimum input and output delay of 0 ns
from the block's mean register clock arrival. The neighbours of the block
meet hold across the boundary on the following terms, with the windows of
section 3 at the fast corner:

- the interleaver's outputs change no earlier than the block's mean
  register clock arrival less 0.130 ns (pix_in_pkt, the least margin);
- a register that captures the block's outputs at the block's mean
  register clock arrival needs no more hold than 0.150 ns (pix_out_data);
- the chip's tree clocks the interleaver and the output latch to within
  those margins of the block's mean insertion delay (section 4).

Some input paths inside the block carry hold delay cells. In run R4
pix_in_data[27] reaches u_pktdec.input_data_q[27] through two
sg13g2_dlygate4sd3_1 cells, and that leaves pix_in_data 0.067 ns of setup
slack at the slow corner. Any skew that clocks the interleaver later, or
the block earlier, than the mean insertion delay of section 4 comes out of
that margin.

8.2 Keep-out
------------

Inside the outline the block uses every layer from Metal1 to TopMetal1,
so no chip signal crosses it. Only the chip's TopMetal2 grid runs over the
block. The block's signal wires also run in the margin between its supply
ring and the outline. The following table gives the nearest shape to the
outline on each layer apart from the pins, measured on the GDS of run R4,
and the kit's least spacing to a neighbouring wire from its technology
LEF.

=========  ==================================  ==============================
Layer      Nearest shape to the outline (um)   Kit's least spacing (um)
=========  ==================================  ==============================
Metal1     6.16                                0.18
Metal2     0.38                                0.21; 0.24 beside a wire 0.39
                                               um or wider, 0.60 beside one
                                               10 um or wider
Metal3     0 at the west and east pins,        as Metal2
           0.735 elsewhere
Metal4     0 at the south pins, 0.375          as Metal2
           elsewhere
Metal5     0.32                                as Metal2
TopMetal1  0.82                                1.64
TopMetal2  no shape                            2.0; 5.0 beside a wire wider
                                               than 5 um over 50 um
=========  ==================================  ==============================

The chip keeps its own shapes at least 1 um outside the outline on Metal1
to TopMetal1, apart from the wires that reach the block's pins. That
covers TopMetal1, where the block's wires come 0.82 um from the outline
and the kit asks 1.64 um, and every layer below it. The chip's TopMetal2
straps over the block keep the kit's TM2.bR rule (5 um between straps
wider than 5 um that run side by side for over 50 um).

Sign-off's antenna check covers the nets inside the block. A chip wire
into an input pin adds to the antenna area of the net behind that pin, so
the chip checks antennas across the boundary on its merged layout. The
block has not been checked by DRC in abutment.

9. Open items
=============

The following table lists what is open at run R4, with its figure. The
items that sign-off or the project's checks measure also stand in the
sign-off pending list.

===========================  ============================================  =================================
Item                         Figure (run R4)                               Meaning for the chip
===========================  ============================================  =================================
setup at the slow corner     -0.273 ns, 54 of 11,104 endpoints, TNS        the block does not yet meet
                             -4.53 ns, in the window read trees            162 MHz at the slow corner
hold at the fast corner      -0.058 ns at one scan-stitch path, in every   a scan shift may fail at the fast
                             mode                                          corner
removal in the test modes    -0.033 ns, rst_n into the synchronizer at     the tester's reset release needs
                             the fast corner                               that margin
input port buffers           22 pix_in_data ports meet logic with no       the fix may cost some of the
                             buffer between                                input setup margin below
pix_in_data setup margin     +0.067 ns at the slow corner                  little room for clock skew or a
                                                                           slow interleaver
starting utilization         51.7% against 56%                             a new floorplan at 56% changes
                                                                           the outline, pins and straps
macro clock advance          lb0 0.147, lb1 0.490, lb3 0.505, coef2 0.402  judged by sign-off slack only
                             ns against 0.300 +- 0.100 ns (slow)
hand-off views               the Liberty and LEF views were not built      section 3 comes from sign-off
                             for run R4                                    timing, not from the views
kit's extra DRC rules        not run, nor the density rules                the chip's DRC runs them
glitch power                 left out of the 78.11 mW                      the real power is higher
chip grid                    feed points at the pitch of section 7.2       IR drop holds only for that grid
abutment                     not checked by DRC                            section 8.2 rests on a
                                                                           measurement, not a check
===========================  ============================================  =================================
