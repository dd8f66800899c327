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
from run R14, the whole sign-off run on the locked-die layout, built from
the RTL of commit 3fec38d and the scripts of commit 4775588 (the table of
runs). Its netlist of 74,969 cells was synthesized again in that build
from the same RTL. Sign-off of run R14 ended SIGNOFF PASS. It ran the
sign-off command on the build of that layout, not ``make signoff`` from a
clean checkout. Section 9 lists what is open.

Run R14 replaces the layout of run R8, release 1.0's. Its outline, core,
pins, supply straps and feed points are new, and sections 2, 7.1 and 7.2
give them from the floorplan report and the DEF of run R14. The tables of
sections 3.1 and 8.2 are generated from the hand-off views and the DEF of
run R14 by ``make integration-tables``. Every figure was read from the
reports or the layout of run R14, unless it names another run.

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
and tapmap in the sign-off of run R14). Output line y therefore starts
1,219 clocks after the line start of input line y, and its 960 pixels
leave on consecutive clocks. Instances whose line starts are offered on
the same clock give their output lines on the same clock at the shared
line latch. A gap in input line y+1 before column x + 13 delays output
pixel (x, y) by the length of the gap (specification, section 5).

2. Outline and pins
===================

The following table gives the outline and the layers of the block (run
R14).

============================  ===============================================
Item                          Value
============================  ===============================================
outline                       2,238.72 x 1,493.10 um, 3.343 mm2, 3:2
                              (1.4994)
core                          2,198.40 x 1,447.74 um, 20.16 um inside the
                              outline at west and east, 22.68 um at north
                              and south
signal routing                Metal2 to TopMetal1
supply pins                   TopMetal1
TopMetal2                     no shape (the project's TopMetal2 check)
macros                        ten RM_IHPSG13_1P_256x64_c2_bm_bist and two
                              RM_IHPSG13_1P_256x48_c2_bm_bist
cells                         74,969 synthesized; 83,350 placed in the
                              routed layout (sign-off's count)
standard-cell area            1,088,709 um2 (sign-off's figure)
hold cells                    1,160, of them 715 delay cells; 14,615.0 um2,
                              1.342% of the standard-cell area, under the
                              specification's 2% (the project's hold-share
                              report)
============================  ===============================================

Every signal pin is a 1.2 x 0.3 um rectangle that touches the outline.
The following table gives the pins, in um from the lower-left corner of
the outline (run R14, from its DEF).

==================================================  =====  ======  ====================
Pins                                                Edge   Layer   Centres
==================================================  =====  ======  ====================
pix_in_ready, pix_in_pkt, pix_in_sol, pix_in_valid  west   Metal3  y = 664.02, 669.48,
                                                                   674.94, 680.40
pix_in_data[0] to [14]                              west   Metal3  y = 685.86 to
                                                                   762.30, 5.46 apart
rst_n, clk                                          west   Metal3  y = 767.76, 773.22
pix_in_data[15] to [29]                             west   Metal3  y = 778.68 to
                                                                   855.12, 5.46 apart
pix_out_data[0] to [29]                             east   Metal3  y = 619.08 to
                                                                   862.68, 8.40 apart
pix_out_sof, pix_out_sol, pix_out_valid             east   Metal3  y = 871.08, 879.48,
                                                                   887.88
test_mode                                           south  Metal4  x = 806.40
scan_in[3] to [0], then scan_out[3] to [0]          south  Metal4  x = 807.84 to
                                                                   817.92, 1.44 apart
scan_en                                             south  Metal4  x = 1,607.04
scan_in[7] to [4], then scan_out[7] to [4]          south  Metal4  x = 1,608.48 to
                                                                   1,618.56, 1.44 apart
==================================================  =====  ======  ====================

3. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers.
Sign-off takes that arrival at each corner from the register clock pin
nearest the mean, and section 4 gives it. Every port is driven by an
sg13g2_buf_4 and loaded with 20 fF in the constraints. The uncertainty is
185 ps for setup and 50 ps for hold, with 5% OCV on cells and nets.
Inside the block every port of run R14 reaches its logic through a buffer
(sign-off's electrical check finds 0 ports without one).

.. note::

   The tables of this section up to section 3.1 come from the sign-off
   timing of run R14. Section 3.1 gives the same ports as the Liberty views
   that chip integration receives give them, generated from the views, and
   sets the two side by side.

Sign-off lists one path for each endpoint, and a figure below is the worst
of those paths that start or end at the port group. The following table
gives the worst slack in ns of each port group in the functional mode.

================  =============  ======  ======  ======  ======  ======  ======
Ports             Budget (ns)    Setup   Setup   Setup   Hold    Hold    Hold
                  max / min      slow    typ     fast    slow    typ     fast
================  =============  ======  ======  ======  ======  ======  ======
pix_in_data       in 4.0 / 0     +0.377  +0.970  +1.311  +0.419  +0.253  +0.152
pix_in_valid      in 4.0 / 0     +0.492  +1.055  +1.370  +0.534  +0.319  +0.191
pix_in_sol        in 4.0 / 0     +0.639  +1.152  +1.440  +0.593  +0.361  +0.211
pix_in_pkt        in 4.0 / 0     +0.793  +1.231  +1.503  +0.616  +0.372  +0.214
pix_in_ready      out 4.0 / 0    +1.093  +1.461  +1.654  +0.733  +0.410  +0.242
pix_out_valid     out 2.5 / 0    +2.775  +3.044  +3.191  +0.579  +0.341  +0.212
pix_out_data      out 2.5 / 0    +2.403  +2.834  +3.074  +0.492  +0.298  +0.197
pix_out_sol       out 2.5 / 0    +2.816  +3.064  +3.198  +0.535  +0.318  +0.203
pix_out_sof       out 2.5 / 0    +2.815  +3.064  +3.198  +0.536  +0.318  +0.203
scan_in           in 2.777 / 0   +1.676  +2.290  +2.646  +0.362  +0.200  +0.104
scan_out          out 2.777 / 0  +1.862  +2.413  +2.721  +0.761  +0.428  +0.247
rst_n             6.172 bound    +4.647  +5.244  +5.577  none    none    none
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
pix_in_data       latest arrival                  4.377   4.970   5.311
pix_in_valid      latest arrival                  4.492   5.055   5.370
pix_in_sol        latest arrival                  4.639   5.152   5.440
pix_in_pkt        latest arrival                  4.793   5.231   5.503
pix_in_data       earliest change                 -0.419  -0.253  -0.152
pix_in_valid      earliest change                 -0.534  -0.319  -0.191
pix_in_sol        earliest change                 -0.593  -0.361  -0.211
pix_in_pkt        earliest change                 -0.616  -0.372  -0.214
pix_in_ready      clock to output, max            0.894   0.526   0.333
pix_out_valid     clock to output, max            0.712   0.443   0.296
pix_out_data      clock to output, max            1.084   0.653   0.413
pix_out_sol       clock to output, max            0.671   0.423   0.289
pix_out_sof       clock to output, max            0.672   0.423   0.289
pix_in_ready      clock to output, min            0.783   0.460   0.292
pix_out_valid     clock to output, min            0.629   0.391   0.262
pix_out_data      clock to output, min            0.542   0.348   0.247
pix_out_sol       clock to output, min            0.585   0.368   0.253
pix_out_sof       clock to output, min            0.586   0.368   0.253
================  ==============================  ======  ======  ======

In the capture and shift modes every port has 45% of the 20 ns period,
9.0 ns, as its input or output delay. The two modes give the same slacks
to within 1 ps in run R14. The following table gives the worst slack in ns
of each port group in these modes.

=========================  =======  =======  =======  ======  ======  ======
Ports                      Setup    Setup    Setup    Hold    Hold    Hold
                           slow     typ      fast     slow    typ     fast
=========================  =======  =======  =======  ======  ======  ======
pix_in_* inputs            +9.205   +9.798   +10.139  +0.419  +0.253  +0.152
pix_in_ready, pix_out_*    +9.730   +10.162  +10.402  +0.492  +0.298  +0.197
scan_in                    +9.282   +9.895   +10.251  +0.362  +0.200  +0.104
scan_out                   +9.468   +10.018  +10.326  +0.761  +0.428  +0.247
rst_n                      +6.475   +8.167   +9.126   +0.997  +0.579  +0.345
=========================  =======  =======  =======  ======  ======  ======

The rst_n row gives recovery and removal, since test_mode bypasses the
synchronizer and rst_n reaches the registers' reset pins directly. Its
removal slack at the fast corner is +0.345 ns, into
u_pktdec.lens_offset_q[14]. It was a miss of -0.033 ns at run R4 and a
slack of +0.301 ns at run R8. In these modes rst_n also reaches data
pins, and those setup paths keep at least +6.380 ns at the slow corner
(u_linebuf.men_q[1]).

3.1 Port timing of the Liberty views
------------------------------------

The timing views are written on sign-off's own views of the layout: the
final DEF with the kit's LEF, the flow platform's cell and SRAM Liberty of
each corner, and the parasitics that the configuration's whole sign-off
run extracted (``flow/lib/signoff_views.tcl``). The SPEF views are those
parasitics. The router's model writer makes one model a corner, in a
session of its own. ``flow/lib/views_margin.py`` then makes every setup
and hold time and every late clock-to-output 0.010 ns larger, and every
early clock-to-output 0.010 ns smaller. Each model's library comment
states that margin. It covers the model writer's own error: written
without it, release 1.3's models were looser than sign-off's timing at
354 of 804 port figures, by at most 0.0056 ns, and revision B's at 318,
by at most 0.0044 ns (run record R35).

The own view check (``make check-views``) reads the views back with
OpenROAD, sign-off's timer. It times the block as sign-off does, on the
same views, and holds that timing to every port path of sign-off's
timing tables: 141 or 142 paths a corner, equal within 0.000001 ns in
runs R35a to R35d. A view figure that is looser than that timing, at any
port, corner and edge, fails the check. So does one that is stricter by more than the
margin and 1% of the figure, as a model of another corner or layout
would be. One bad input of ``make check-views-bad`` is a copy of the slow
model whose pix_in_valid allows a latest arrival 0.002 ns later than
sign-off's; the check fails on it.

The tables below are generated by ``make integration-tables`` from the
Liberty views ``xtc_slow.lib``, ``xtc_typ.lib`` and ``xtc_fast.lib``, the
signed-off constraints written beside them, and the figures of the own
view check. The generator is ``checks/views/integration_tables.py``. Its
first table states the input slews and output loads at which the views
are read. Its last comparison sets the views against sign-off's timing
group by group. A chip timed with the views is timed to the block as
signed off, with the margin on top.

.. include:: integration_ports.rst

4. Clock
========

clk is the only clock: 6.172 ns (162 MHz) in operation, and 20 ns
(50 MHz) in scan capture and shift. One tree is built from the clk pin.
The twelve macro clock pins are clocked ahead of their capture flops on
purpose (Rochefort-XTC floorplan and clocking, section 4).

The following table gives the insertion delay in ns from the clk pin to
the register clock pins at each corner, from the project's clock report
on the layout of run R14. That report reads the layout with the flow's
extraction at sign-off's corner scales and the 5% derates. Skew is the
spread within a group.

======  =============  =====  =====  =====  =====  =====
Corner  Group          Pins   Min    Mean   Max    Skew
======  =============  =====  =====  =====  =====  =====
slow    window         1080   1.837  1.887  1.946  0.109
slow    other flops    4155   1.789  1.870  2.144  0.355
slow    macros         12     1.524  1.619  1.777  0.253
typ     window         1080   1.180  1.218  1.270  0.090
typ     other flops    4155   1.152  1.218  1.348  0.196
typ     macros         12     0.993  1.045  1.119  0.126
fast    window         1080   0.803  0.834  0.879  0.075
fast    other flops    4155   0.792  0.840  0.898  0.106
fast    macros         12     0.688  0.720  0.757  0.069
======  =============  =====  =====  =====  =====  =====

The other flops hold both the earliest and the latest flop clock pin, so
their skew is also that of all 5,235 flops: 0.355 ns at the slow corner,
0.196 ns at the typical corner and 0.106 ns at the fast corner. The
window columns sit +0.017, 0.000 and -0.006 ns from the other flops,
within the plan's 0.100 ns. The macros are clocked 0.081 to 0.351 ns
(slow), 0.082 to 0.224 ns (typical) and 0.075 to 0.152 ns (fast) ahead
of their capture flops. The least advance is that of lb1 at every
corner, and no macro clock pin is later than its capture flops. At the
slow corner lb1 and c0 sit 0.219 and 0.119 ns under the tree's aim of
0.300 ns. The report holds each macro's advance to the window that its
read and input paths leave, at the slow and fast corners, and all twelve
lie inside their windows.

Sign-off of run R14 reads the same tree with its own extraction. The
following table gives its figures in ns over the 5,235 flops, and the
skew of the registers on port paths against their mean, with its limit.

======  =====  =====  =====  ======  ============================
Corner  Min    Mean   Max    Spread  Port-register skew, func
======  =====  =====  =====  ======  ============================
slow    1.665  1.748  1.991  0.326   0.140 (at most 0.5)
typ     1.073  1.134  1.249  0.176   0.075 (at most 0.5)
fast    0.737  0.779  0.834  0.097   0.039 (at most 0.5)
======  =====  =====  =====  ======  ============================

In the test modes the port-register skew is 0.243, 0.115 and 0.053 ns,
at most 0.6 ns. The worst slew at a register clock pin is 77.2 ps at
the typical corner, against a limit of 150 ps.

For the chip's clock tree, the block's clk pin is a sink with the mean
insertion delay of the sign-off table: 1.748 ns slow, 1.134 ns typical and
0.779 ns fast. The port budgets of section 3 count from that arrival. The
mean over the 5,235 flops in the project's clock report is about 0.13 ns
(slow), 0.08 ns (typical) and 0.06 ns (fast) later than sign-off's. The
clk net carries 52.1 fF at the slow corner in sign-off's timing, the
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
                              +4.647 ns at the slow corner (run R14)
timing in test modes          a tester port at 9.0 ns; removal slack
                              +0.345 ns at the fast corner (run R14)
============================  ===============================================

Each instance may be reset alone. Its frame then ends, its lines are
dropped until the next FRAME, LENS and the tap map take their reset values,
and the pixels in its pipeline are lost. The coefficient rows are kept.
The instance gives no output until input line 1 of its next frame, while
the other three run on. pix_in_ready and the four pix_out ports of that
instance then fall to 0 asynchronously, at the fall of its rst_n, so the
chip logic that samples them must allow for that edge, for example by
being reset with the instance. What a reset does to a transfer or to a
coefficient write is in Rochefort-XTC interface, section 3.

6. Scan
=======

Every flop is a scan flop: 5,235 in eight chains, stitched by placement
after the first global placement. The following table gives the chains
of run R14, from the project's targets report on its placed layout.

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

The contents of the twelve macros are undefined after shift or capture.
A reset follows scan test, and every coefficient row is written again
before the next FRAME.

The RTL ties scan_out to 0, but the layout joins each scan_out pin to the
last flop of its chain. In operation every scan_out pin therefore follows
that flop and toggles, and the chip leaves it unused.

The project's scan flush shifts a pattern through all eight chains of the
final netlist of run R14, without cell delays, at a 20 ns clock. It
passes on every chain with no miss, with 671 or 672 bits checked at each
chain's output. Sign-off of run R14 meets setup and hold in capture and
shift at every corner. The least hold slack is +0.077 ns, at the fast
corner in both modes.

7. Power
========

7.1 Supply pins
---------------

VDD and VSS are the block's only supplies. The SRAM array supply is tied
to VDD inside the block. Both supply pins are TopMetal1 straps, 4 um wide
and 100.8 um apart for each net, running north to south over the core,
with the sides of the supply ring. The following table gives them in um
from the lower-left corner of the outline (run R14, from its DEF).

=====  ======  ================================  =========================
Net    Straps  Strap centres, x                  Ring sides on TopMetal1
=====  ======  ================================  =========================
VDD    22      90.56 + 100.8 k, k = 0 to 21,     x = 6.16 to 11.16 and
               from y = 8.68 to 1,484.42         2,227.56 to 2,232.56,
                                                 y = 8.68 to 1,484.42
VSS    22      40.16 + 100.8 k, k = 0 to 21,     x = 13.16 to 18.16 and
               from y = 8.68 to 1,484.42         2,220.56 to 2,225.56,
                                                 y = 15.68 to 1,477.42
=====  ======  ================================  =========================

Inside the block the straps feed the Metal1 rails of the standard-cell
rows through via stacks, with no Metal5 mesh over the rows, and each SRAM
macro through Metal5 straps over it (run R14).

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
VSS    horizontal, y = 150 + 200 k um, k = 0 to 6       154 (22 x 7)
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
it. The following table gives the block's drop in run R14: static, with
ideal supplies at the 176 VDD and 154 VSS feed points of section 7.2, for
the 77.9 mW of the workload at the typical corner.

=====  ======  ==================  ======================================
Rail   Limit   Drop                Worst place (um)
=====  ======  ==================  ======================================
VDD    3%      0.133%, 1.59 mV     cell _112128_ at (56.53, 699.63)
VSS    3%      0.209%, 2.51 mV     cell _118784_ at (2,100.53, 862.17)
=====  ======  ==================  ======================================

7.4 Power on the workload
-------------------------

Sign-off of run R14 computes power on the bench run workload: a full
coefficient load, then two frames of eight lines of random pixels with a
LENS packet in between, 163,273 ns at 6.172 ns. It uses the functional
mode at the typical corner (1.20 V, 25 C). The activity comes from a
simulation without cell delays, so glitch power is left out. The
following table gives the result.

===========================  ==========
Part                         Power (mW)
===========================  ==========
internal                     55.32
switching                    22.59
leakage                      0.017
total                        77.93
of it, clock tree            11.63
of it, sequential cells      24.80
of it, combinational cells   20.18
of it, SRAM macros           21.32
===========================  ==========

That is 12,725 nJ over the run, about 65 mA on each rail at 1.2 V. The
four instances draw 311.7 mW together on the same workload.

8. Abutment
===========

8.1 Hold at the boundary
------------------------

Every port path was timed with a minimum input and output delay of 0 ns
from the block's mean register clock arrival. The neighbours of the block
meet hold across the boundary on the following terms, with the windows of
section 3 at the fast corner:

- the interleaver's outputs change no earlier than the block's mean
  register clock arrival less 0.152 ns (pix_in_data, the least margin);
- a register that captures the block's outputs at the block's mean
  register clock arrival needs no more hold than 0.247 ns (pix_out_data);
- the chip's tree clocks the interleaver and the output latch to within
  those margins of the block's mean insertion delay (section 4).

Some input paths inside the block carry hold cells. In the final netlist
of run R14, 25 of the 30 pix_in_data bits pass a sg13g2_buf_1 hold buffer
on their way to u_pktdec.input_data_q. pix_in_data[27], for example,
passes its port buffer, two logic gates and one hold buffer, and
pix_in_data[26] two logic gates and two hold buffers. The paths of
pix_in_pkt, pix_in_valid and pix_in_sol to their first registers carry
no hold cell. These paths were traced in the netlist, not read from
sign-off's path reports. pix_in_data keeps 0.377 ns of setup slack at the
slow corner (pix_in_data[26] into u_pktdec.ready_q), the least of the
inputs. Any skew that clocks the interleaver later, or the block earlier,
than the mean insertion delay of section 4 comes out of that margin.

8.2 Keep-out
------------

Inside the outline the block uses every layer from Metal1 to TopMetal1,
so no chip signal crosses it. Only the chip's TopMetal2 grid runs over the
block. The block's signal wires also run in the margin between its supply
ring and the outline. The table below is generated by ``make
integration-tables`` from the final DEF and the kit's LEF files: the
nearest shape of each layer to the outline apart from the pins, the kit's
spacing rules, and how far outside the outline a chip shape has to stay to
clear that shape. The project's TopMetal2 check finds no TopMetal2 shape
in run R14.

.. include:: integration_keepout.rst

The chip keeps its own shapes at least 1 um outside the outline on Metal1
to TopMetal1, apart from the wires that reach the block's pins. The
generated text says whether every layer needs less than that. In run R14
the most is 0.820 um on TopMetal1, where a signal wire of the block runs
0.820 um from the outline and the kit asks 1.64 um. The chip's TopMetal2
straps over the block keep the kit's TM2.bR rule (5 um between straps
wider than 5 um that run side by side for over 50 um).

The keep-out figures of runs R4 and R8 were measured on another outline,
with other pins, ring and straps, and they do not hold for run R14. The
generated figures are the right ones for run R14: they are read from
R14's own layout. They count cells and macros by their placed boxes,
which lie 20.16 um or more inside the outline, and not shape by shape.

Sign-off's antenna check covers the nets inside the block. A chip wire
into an input pin adds to the antenna area of the net behind that pin, so
the chip checks antennas across the boundary on its merged layout. The
block has not been checked by DRC in abutment.

9. Open items
=============

The following table lists what is open at run R14, with its figure.
Sign-off of run R14 ended SIGNOFF PASS: 29 checks passed, and the frozen,
rebuilt, levels, faults and record checks did not apply. The die area and
the starting utilization, open at run R8, are met by the locked die of
run R14: 3,342,633 um2 against the specification's limit of 3,350,000
um2 (sign-off's goals check), and 56.00% against 56% (the project's
targets report). They have left the sign-off pending list. Setup, hold,
recovery and removal in every mode and corner, the port buffers and the
macro clock advance are met at run R14, as they were at run R8. The macro clock advance is held to each macro's
window (section 4), not to the tree's aim of 0.300 +- 0.100 ns.

===========================  ============================================  =================================
Item                         Figure (run R14)                              Meaning for the chip
===========================  ============================================  =================================
input setup margin           +0.377 ns for pix_in_data at the slow         little room for clock skew or a
                             corner, the least of the inputs               slow interleaver
hand-off views               written on sign-off's views and parasitics,   time the ports to the views,
                             models 0.010 ns stricter; no figure looser    which are stricter than the
                             than sign-off's timing at any port and        block as signed off
                             corner (runs R35a to R35d, section 3.1)
kit's extra DRC rules        not run, nor the density rules                the chip's DRC runs them
SRAM macros                  DRC and LVS take the twelve macros as the     the block's checks stop at the
                             kit's black boxes                             macros' edges
glitch power                 left out of the 77.93 mW                      the real power is higher
chip grid                    feed points at the pitch of section 7.2       IR drop holds only for that grid
abutment                     not checked by DRC; the keep-out of section   section 8.2 rests on R14's DEF
                             8.2 is generated from R14's DEF               and the cells' placed boxes, not
                                                                           on a DRC run in abutment
===========================  ============================================  =================================

10. Release 1.2 (ECO 1, diffusion enable)
=========================================

Release 1.2 is release 1.1 with ECO 1, the diffusion enable, carried out
on release 1.1's routed database (run record R16/R17). The figures of this
section come from run R17, the whole sign-off of the ECO's configuration,
unless a row names another run.

10.1 Function for the chip
--------------------------

- The upstream may send packet type 5, CTRL, between frames: one payload
  word whose bit 0 is ``diffuse`` (block specification, sections 3 and
  5.2; interface document, rows C17 and C18). With 1 the block diffuses
  as in release 1.1; with 0 each output is the rounded lane sum clamped
  to 0 to 1023.
- CTRL follows every packet rule: it takes effect two clocks after its
  payload word is accepted, it is discarded while a frame is active, it
  is cut short by a header, a pixel or a line start, and after a last
  line it can wait in the hold register and is applied after the flush.
  The earliest change after a flush lands at f+4, after the frame's last
  output at f+3 (f: the last flush column's strobe).
- Reset sets ``diffuse`` to 1, with the other configuration registers. A
  stream without CTRL gives exactly release 1.1's outputs. Release 1.1
  took type 5 as an unknown type; a type-5 packet whose payload bit 0 is
  1 leaves release 1.2 as release 1.1 would be.
- Calibration on static patterns sends CTRL with bit 0 at 0 before its
  frames, and CTRL with 1 after them.

10.2 What the chip sees unchanged
---------------------------------

=============================  ============================================================
Item                           Release 1.2 against release 1.1
=============================  ============================================================
outline, core, macros          unchanged (sign-off's frozen check: outline)
pins: shapes, edges, order     unchanged (frozen check: ports, pins, pin_order)
LEF abstract                   equal byte for byte: ``build/views_eco1/xtc.lef`` of ``make
                               eco1-views`` and ``build/views/xtc.lef`` of ``make views``
                               on release 1.1's layout (``cmp``; SHA-256 252ce9ffe819...)
supply pins, feed points       unchanged; IR drop 0.209% on VSS, 0.139% on VDD
keep-out                       unchanged (generated table below, from R17's DEF)
scan chains                    8 chains of 654, 654 and six of 655 flops (release 1.1: 654
                               and 655); the tester's pattern length grows by one bit
power on the workload          78.06 mW at the typical corner (release 1.1: 77.93 mW)
=============================  ============================================================

10.3 Port timing of release 1.2's views
---------------------------------------

The tables below are generated, as those of section 3.1, from the views
of release 1.2 (``make eco1-views``, ``make eco1-check-views``: no figure
looser than sign-off's timing at any port and corner) on release 1.2's
whole sign-off run of run R35d (``make eco1-integration-tables
ECO1_PORTS_RUN=R35d``).

.. include:: integration_ports_eco1.rst

.. include:: integration_keepout_eco1.rst

11. Release 1.3 (spare base and ECO 2)
======================================

Release 1.3 is release 1.2 with spare cells in its base (run R19) and
functional ECO 2, a CTRL held through an active frame, carried out on
that base in metal and vias alone (run R20). The figures of this section
come from those runs unless a row names another.

11.1 Function for the chip
--------------------------

- A CTRL accepted while a frame is active is no longer discarded. Its
  payload bit 0 is held, the last such CTRL in a frame winning, and is
  applied when the frame ends (block specification, sections 3.3 and
  5.2; interface document, rows C19 to C23).
- A frame with a flush applies the held value at f+4, the edge at which a
  CTRL accepted in the first clock after the flush would change
  ``diffuse``; the frame's last output (f+3) keeps the frame's value.
- A frame ended by a FRAME header before any line started applies it
  when that FRAME header is accepted, so the new frame uses it.
- A CTRL from the stream that lands on the same edge or later wins. A
  value held in the next frame is kept for that frame's end. Reset clears
  the held flag.
- A stream with no CTRL inside a frame gives exactly release 1.2's
  outputs. A calibration sequencer no longer has to wait for blanking
  before it sends CTRL.

11.2 What the chip sees unchanged
---------------------------------

=============================  ============================================================
Item                           Release 1.3 against release 1.2
=============================  ============================================================
outline, core, macros          unchanged (sign-off's frozen check: outline, in R19 and R20)
pins: shapes, edges, order     unchanged (frozen check: ports, pins, pin_order)
LEF abstract                   equal byte for byte: ``build/views_eco2/xtc.lef`` of ``make
                               eco2-views`` and ``build/views_eco1/xtc.lef`` (``cmp``)
cells                          release 1.2's 83,404 cells in place; 2,359 spare cells added
                               in free sites (R19); ECO 2 added, moved and removed none
                               (R20)
supply pins, feed points       unchanged; IR drop 0.209% on VSS, 0.139% on VDD (R19)
scan chains                    8 chains of 655, 655, 656, 656 and four of 655 flops (release
                               1.2: 654, 654 and six of 655); the tester's pattern length
                               grows by one bit
=============================  ============================================================

11.3 Spare cells and their use
------------------------------

The base carries 125 spare groups (floorplan and clocking document,
section 8): 1,859 spare logic cells and 500 tie cells, every name
starting with ``spare_``. Each group holds two NAND2, two NOR2, two
inverters, an a21oi, an o21ai, an a22oi, a mux2, an XOR2, a buf_8 (the
clock tree's leaf size), a dlygate4sd3_1, an antennanp diode and, in 109
groups, a scan flop with reset. Every input is tied low by a tielo of its
group, outputs are open, and the flops' clocks are tied: they draw no
clock power and hold Q at 0. The median logic cell has a group 54 um
away; 1.68% of the logic cells are over 100 um from one (worst 151.9 um).

A later fix follows ECO 2's flow (run record R20): synthesize the change
onto the spare types alone, give each gate the nearest free spare, and
move the spares' pins from their tie nets by metal. ECO 2 used 80 spares
(64 gates, 4 flops, 12 leaf buffers); 1,779 are left.

11.4 ECO 2's masks
------------------

ECO 2 changed shapes on Metal1 to Metal5, TopMetal1, Via1 to Via4 and
TopVia1, so a fix from release 1.3's base to release 1.3 takes those
eleven masks. TopMetal2 and TopVia2 carry nothing in either database.
The own layer XOR (``make eco2-gds-xor``) found every front-end layer
and the contact layer equal. A net that lost a pin was routed again
whole, and 77 of the changed nets had TopMetal1 wires, so TopMetal1 and
Metal5 changed too (run record R20, section 7).

11.5 Port timing of release 1.3's views
---------------------------------------

The tables below are generated, as those of sections 3.1 and 10.3, from
the views of release 1.3 (``make eco2-views``, ``make eco2-check-views``:
no figure looser than sign-off's timing at any port and corner) on
release 1.3's whole sign-off run of run R35a (``make
eco2-integration-tables ECO2_PORTS_RUN=R35a``).

.. include:: integration_ports_eco2.rst

.. include:: integration_keepout_eco2.rst

11.6 Hand-off views of release 1.3 (run R35a)
---------------------------------------------

Run R35a wrote release 1.3's views on its whole sign-off run (SIGNOFF PASS,
31 checks) and checked them (``make eco2-check-views``: pass; at every
port, corner and edge the views are 0.0039 ns or more stricter than
sign-off's timing; ``make eco2-check-views-bad``: its six bad copies
fail). The following table gives their SHA-256
(``runs/r35/views_eco2.sha256``). The GDS, LEF and netlists equal those
of run R27; the SPEF, Liberty and SDC files are new.

=================================  ================================================================
View file (``build/views_eco2/``)  SHA-256
=================================  ================================================================
``lib/xtc_fast.lib``               46c3e30661b8197d3e8b4690c9b15ee0993944a4fdb6c38b3c8c3f31abde1c67
``lib/xtc_fast.sdc``               bde9c52f98f78f9a93bcb787c5af5adfabeb2855a31d58f54d2e00ba16a1f918
``lib/xtc_slow.lib``               019a8e2ee95622685338db11b839e059939b34ce1864645b330e542077961b17
``lib/xtc_slow.sdc``               c105968e02b01fd880b5e6d1f02090ca4a57adbdf2eb261ab02a28e7a770a23d
``lib/xtc_typ.lib``                a1d272a1818178f001e313b76d9318a564d425a6a2d4d9dd7154652c5c839f58
``lib/xtc_typ.sdc``                d0fad7a47e64b69975d4c9450e560898f9fc539a97c3cf217a0fbfe64d8c9e46
``sdc/xtc_capture_fast.sdc``       b175b549fe9f6716e06960d7930bee7ea844dc6e0b6d94f4eabf095465207908
``sdc/xtc_capture_slow.sdc``       8cd93c18fc8fe4cb04a0bc181693567e1c0859d06d5d74f86a4f30dfec5e1e36
``sdc/xtc_capture_typ.sdc``        0d5851a193bb9db4c1f0b50195ac0c9fb864d06cfb7c451987bc09b0e031649e
``sdc/xtc_func_fast.sdc``          c0e4a6a79ba7bbfe98628c4617c2c6062df5adc556364e48cdcd261daf6fa224
``sdc/xtc_func_slow.sdc``          2458f940daace69d0922273bf713ded3f3d18d8c2a82159d1293d86ce4953c8f
``sdc/xtc_func_typ.sdc``           d101d93c1602f3012dc0a654e687c202eba3551e7d68d769011a7f8370e8a990
``sdc/xtc_shift_fast.sdc``         ae727710e381aae730f5b604ef7214a3590a530eb06831d377805a49753bc739
``sdc/xtc_shift_slow.sdc``         b3ea7779e716d818088fec16bfdb01c89b25dd7cfede58e57cd43d86e3d48110
``sdc/xtc_shift_typ.sdc``          cf0c0415c08accc9200cf8f4f992cfe27780f9bd5ca3e879c924db80d18f6d5d
``spef/xtc_fast.spef``             3bccd549c0d8fac9175bdf7019401a182fdcfe543e988bbe212dbb38a21b14bb
``spef/xtc_slow.spef``             80fa3f8a7f00beb5c3e5837ea9b82b167458a1686f3775f92df4bae7613ea78b
``spef/xtc_typ.spef``              3e60c8163e8142b3823163a9a616b59e51814c33ea115a2bb88b7935bc7892b6
``xtc.gds``                        b35a390ec1d15ad3ce164b7de1afeb9a0fcad3bbd9288847917a02420851e7ed
``xtc.lef``                        252ce9ffe819aeecb65ba0102cf27099739e9fe321f6e1689c529c14c80d3c52
``xtc.v``                          844835aabe03031f9de48901cf110ff76a5dbd070f21bda08c6c04f091bd3d40
``xtc_pg.v``                       0e144d786c5d85416b99c23b07bca3922b270ee6d87e20379ae748332197de20
=================================  ================================================================

11.7 Corners and drivers of the timing models
---------------------------------------------

Each corner's model is written in a session of its own, so that the fast
model cannot take the slow corner's clock-to-output. The script stops on
a session with two corners (run R32). The models count no driving cell
into the block's arcs: written again with every port undriven, each of
release 1.3's three models is equal byte for byte to its hand-off file
(``make eco2-view-drivers``, run R35a). A top therefore puts its own
drivers in front of the block's inputs.

12. Release 2.0 (revision B), not released
==========================================

Revision B is the next full mask set: release 1.3's function laid out
afresh (run records R22 and R25). Its final database passes every check
of the specification's limits at sign-off (run R25, SIGNOFF OPEN), but
three goals miss: power and the clock arrival at the slow and typical
corners. Release 2.0 is therefore not released. The hand-off views below
are written from its final database and its whole sign-off run (``make
revb-views``, in ``build/views_b``); they are for planning, not for
tape-out.

12.1 What stays
---------------

- Die, core, macro places and orientations, pin shapes and places are
  release 1.3's, read from a table that ``flow/lib/outline_table.py``
  generated from release 1.3's final DEF (``flow/xtc_b/outline.tcl``).
  The LEF abstract of revision B's final database equals release 1.3's in
  size, class, every pin's direction, use, layer and shape, and pin order
  (``make revb-lef-compare``: PASS, 0 failing differences; 84 notes on
  the obstructions and antenna figures, which follow the routing). The
  comparison fails on a copy with ``pix_in_data[0]`` moved one track,
  and on the other faulty copies of ``make revb-lef-compare-bad``.
- The function is release 1.3's: ECO 2's synthesis of the twice-patched
  RTL. The final netlist is proved equal to that RTL (own check, EQUIV
  PASS) and sign-off's equiv check passes.
- The power grid is revision A's (``flow/xtc/pdn.tcl``). Sign-off's static
  IR drop is 0.194% (2.33 mV).

12.2 Insertion delay
--------------------

The chip's tree is balanced to release 1.3's insertion delay (section
4). Revision B's final database reads a mean register arrival in func of
2.004 ns slow, 1.277 ns typical and 0.859 ns fast (sign-off, R25), 0.252,
0.140 and 0.078 ns later than release 1.3's 1.752, 1.137 and 0.781 ns. At
the slow and typical corners that is over the 0.1 ns that the chip's tree
allows (design review R-1). A chip that took revision B as it stands
would need its tree to start the block's clock about 0.25 ns earlier at
the slow corner than for release 1.3.

12.3 Power
----------

Sign-off's power on the bench workload at the typical corner reads
77.910 mW (R25), against release 1.3's 78.191 mW; the clock tree draws
9.910 mW of it against 11.791 mW. Sign-off's power check runs at the
typical corner only.

The project's own measurement at each corner (``make power-corners`` on
the sign-off folder of R25) does not calibrate. It stands as a listed
miss, and its readings below are readings of a failed check, not results:
66.050 mW slow, 78.325 mW typical and 97.442 mW fast, the clock tree 8.176,
10.066 and 12.294 mW. Read against its typical reading, the slow corner
draws about 16% less and the fast corner about 24% more than the typical
corner. The measurement reads the kit's
Liberty views of each corner. At the typical corner it reads 78.325 mW,
0.533% over sign-off's figure, where 0.5% is allowed. Also, 1,378 pins do
not take the bench's activity: the 736 SRAM data outputs in use and the
642 flop inputs behind them. Sign-off's power check reads other views, and
two differences account for the gap:

- Its standard-cell views are the flow platform's, revision 0.1.3; the
  kit's are revision 0.1.4. With the kit's views switching power reads
  1.018 mW higher, from their pin capacitances.
- Its SRAM views are copies whose data outputs have a combinational arc
  from the clock. The kit's views give these outputs a rising-edge arc,
  and the timer then drops the bench's activity on them and on the flop
  inputs behind them, which are left with no transitions; that reads
  0.601 mW lower. Sign-off keeps such copies for the typical corner only.

With sign-off's own typical views the measurement equals sign-off's
77.910 mW and clock-tree 9.910 mW. On release 1.3's sign-off folder (run
R20) it reads 78.635 mW against 78.191 mW (+0.567%), with the same 1,378
pins.

Both databases read with the same views and the same miss, so their
difference is the layout's: revision B reads 0.059 mW less than release
1.3 at the slow corner, 0.310 mW less at the typical corner and 0.640 mW
less at the fast corner (release 1.3: 66.109, 78.635 and 98.082 mW; its
clock tree 9.642, 11.975 and 14.783 mW). Sign-off's typical figures give
0.281 mW less.

Revision B, run R25:

.. include:: power_corners_b.rst

Release 1.3, run R20:

.. include:: power_corners_13.rst

12.4 Spare cells
----------------

Revision B's 136 spare groups stand with the floorplan, each with the
release 1.3 mix (two NAND2, two NOR2, two inverters, A21OI, O21AI, A22OI,
MUX2, XOR2, a buf_4 of the tree's leaf type, a hold-delay cell, a diode
and a scan flop with asynchronous reset), 2,584 cells with their tie
cells. Every input is tied to a tie cell of its own group a few microns
away, so a metal ECO starts from the lower masks; the spare flops' clock,
reset, scan enable and scan input are tied, and they stay out of the
scan chains (own scan flush on the final netlist: PASS). A later fix
follows ECO 2's flow (section 11.3): synthesize onto the spare types,
take the nearest free spares, move their pins from the tie nets by metal.
The median distance from a logic cell to its nearest group is 51.6 um;
the 99th percentile 105.7 um and the worst 139.2 um (final DEF, R25).

12.5 Port windows against release 1.3
-------------------------------------

The Liberty views of revision B were written on its whole sign-off run,
as release 1.3's (section 3.1), and compared with release 1.3's (``make
revb-lib-windows``, runs R35a and R35b). The clock's insertion delay in
the views is 0.17 to 0.46 ns later at the slow corner, as section 12.2
says of sign-off's figure; every port window that counts from it moves
with it.

.. include:: integration_windows_b.rst

12.6 What the chip would see
----------------------------

The following table sums up what the chip would see if it took revision
B as it stands in place of release 1.3. Each row names its source.

==============================  ======================  ======================  ======================================
Item                            Release 1.3             Revision B              Source
==============================  ======================  ======================  ======================================
mean clock arrival in func,     1.752, 1.137, 0.781 ns  2.004, 1.277, 0.859 ns  sign-off, runs R20 and R25 (12.2);
slow, typical, fast                                                             +0.252, +0.140, +0.078 ns
clock insertion delay in the    1.299 to 2.371,         1.471 to 2.829,         Liberty views (12.5)
views, slow, typical, fast      0.851 to 1.537,         0.936 to 1.810,
                                0.579 to 1.063 ns       0.626 to 1.220 ns
largest port-window change      --                      +1.258 ns slow, +0.693  Liberty views (12.5): the clock to
                                                        typical, +0.377 fast    output of ``pix_out_sol``
power, typical corner           78.191 mW               77.910 mW               sign-off, runs R20 and R25 (12.3)
power, slow, typical, fast      66.109, 78.635,         66.050, 78.325,         own measurement, a failed check
(own readings)                  98.082 mW               97.442 mW               (12.3): readings, not results
die, pins, LEF abstract         --                      release 1.3's           own LEF comparison (12.1)
==============================  ======================  ======================  ======================================

A chip that took it would start the block's clock about 0.25 ns earlier
at the slow corner and 0.14 ns earlier at the typical corner than for
release 1.3, and would time its ports on revision B's views.
