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
from run R8, the whole sign-off run on the closing layout, built from the
RTL of commit 3fec38d and the scripts of commit 2dc5573. Its netlist of
74,969 cells is the synthesis of commit 30d904f, which commit 2dc5573
leaves unchanged. The block is not signed off at run R8, and section 9
lists what is open.

Run R8 keeps the floorplan, outline, pins and power grid of run R4. The
outline, core, pin and supply-strap figures of sections 2 and 7.1 are
therefore those of run R4. They were read again from the floorplan
report and the DEF of run R8 and are unchanged. The tables of sections
3.1 and 8.2 are generated from the hand-off views and the DEF of run R8
by ``make integration-tables``.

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
and tapmap of run R8). Output line y therefore starts 1,219 clocks after
the line start of input line y, and its 960 pixels leave on consecutive
clocks. Instances whose line starts are offered on the same clock give
their output lines on the same clock at the shared line latch. A gap in
input line y+1 before column x + 13 delays output pixel (x, y) by the
length of the gap (specification, section 5).

2. Outline and pins
===================

The following table gives the outline and the layers of the block (run
R8).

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
cells                         74,969 synthesized; 86,863 placed in the
                              routed layout (sign-off's count)
standard-cell area            1,125,307 um2 (sign-off's figure)
hold cells                    1,864, of them 927 delay cells; 21,647.6 um2,
                              1.924% of the standard-cell area, under the
                              specification's 2% (the project's hold-share
                              report)
============================  ===============================================

Every signal pin is a 1.2 x 0.3 um rectangle that touches the outline.
The following table gives the pins, in um from the lower-left corner of
the outline (run R8, unchanged from run R4).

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
Inside the block every port of run R8 reaches its logic through a buffer
(sign-off's electrical check finds 0 ports without one).

.. note::

   The tables of this section up to section 3.1 come from the sign-off
   timing of run R8. Section 3.1 gives the same ports as the Liberty views
   that chip integration receives give them, generated from the views, and
   sets the two side by side.

Sign-off lists one path for each endpoint, and a figure below is the worst
of those paths that start or end at the port group. The following table
gives the worst slack in ns of each port group in the functional mode.

================  =============  ======  ======  ======  ======  ======  ======
Ports             Budget (ns)    Setup   Setup   Setup   Hold    Hold    Hold
                  max / min      slow    typ     fast    slow    typ     fast
================  =============  ======  ======  ======  ======  ======  ======
pix_in_data       in 4.0 / 0     +0.366  +0.971  +1.326  +0.570  +0.330  +0.189
pix_in_valid      in 4.0 / 0     +0.679  +1.181  +1.393  +0.645  +0.378  +0.217
pix_in_sol        in 4.0 / 0     +0.517  +1.076  +1.399  +0.676  +0.387  +0.223
pix_in_pkt        in 4.0 / 0     +0.174  +0.851  +1.247  +0.731  +0.432  +0.251
pix_in_ready      out 4.0 / 0    +1.263  +1.553  +1.711  +0.584  +0.328  +0.192
pix_out_valid     out 2.5 / 0    +2.842  +3.111  +3.248  +0.511  +0.275  +0.158
pix_out_data      out 2.5 / 0    +2.558  +2.944  +3.150  +0.387  +0.205  +0.118
pix_out_sol       out 2.5 / 0    +2.815  +3.095  +3.239  +0.533  +0.287  +0.165
pix_out_sof       out 2.5 / 0    +2.855  +3.118  +3.252  +0.500  +0.269  +0.155
scan_in           in 2.777 / 0   +1.193  +1.976  +2.404  +0.658  +0.366  +0.210
scan_out          out 2.777 / 0  +1.704  +2.295  +2.636  +0.756  +0.403  +0.226
rst_n             6.172 bound    +4.629  +5.237  +5.571  none    none    none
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
pix_in_data       latest arrival                  4.366   4.971   5.326
pix_in_valid      latest arrival                  4.679   5.181   5.393
pix_in_sol        latest arrival                  4.517   5.076   5.399
pix_in_pkt        latest arrival                  4.174   4.851   5.247
pix_in_data       earliest change                 -0.570  -0.330  -0.189
pix_in_valid      earliest change                 -0.645  -0.378  -0.217
pix_in_sol        earliest change                 -0.676  -0.387  -0.223
pix_in_pkt        earliest change                 -0.731  -0.432  -0.251
pix_in_ready      clock to output, max            0.724   0.434   0.276
pix_out_valid     clock to output, max            0.645   0.376   0.239
pix_out_data      clock to output, max            0.929   0.543   0.337
pix_out_sol       clock to output, max            0.672   0.392   0.248
pix_out_sof       clock to output, max            0.632   0.369   0.235
pix_in_ready      clock to output, min            0.634   0.378   0.242
pix_out_valid     clock to output, min            0.561   0.325   0.208
pix_out_data      clock to output, min            0.437   0.255   0.168
pix_out_sol       clock to output, min            0.583   0.337   0.215
pix_out_sof       clock to output, min            0.550   0.319   0.205
================  ==============================  ======  ======  ======

In the capture and shift modes every port has 45% of the 20 ns period,
9.0 ns, as its input or output delay. The two modes give the same slacks
to within 1 ps in run R8. The following table gives the worst slack in ns
of each port group in these modes.

=========================  =======  =======  =======  ======  ======  ======
Ports                      Setup    Setup    Setup    Hold    Hold    Hold
                           slow     typ      fast     slow    typ     fast
=========================  =======  =======  =======  ======  ======  ======
pix_in_* inputs            +9.002   +9.679   +10.075  +0.570  +0.330  +0.189
pix_in_ready, pix_out_*    +9.886   +10.272  +10.478  +0.387  +0.205  +0.118
scan_in                    +8.798   +9.582   +10.010  +0.658  +0.366  +0.210
scan_out                   +9.309   +9.900   +10.241  +0.756  +0.403  +0.226
rst_n                      +5.827   +7.733   +8.822   +0.924  +0.521  +0.301
=========================  =======  =======  =======  ======  ======  ======

The rst_n row gives recovery and removal, since test_mode bypasses the
synchronizer and rst_n reaches the registers' reset pins directly. Its
removal slack at the fast corner, +0.301 ns into u_rst.sync_q[0], was a
miss of -0.033 ns at run R4 and is met at run R8.

3.1 Port timing of the Liberty views
------------------------------------

The tables of this section are generated by ``make integration-tables``
from the Liberty views ``xtc_slow.lib``, ``xtc_typ.lib`` and
``xtc_fast.lib`` that ``make views`` writes, the signed-off constraints
that it writes beside them, and the figures of the own view check
(``make check-views``). The generator is ``checks/views/integration_tables.py``.
Its first table states the input slews and output loads at which the
views are read.

.. include:: integration_ports.rst

The comparison above is of run R8. In it the views differ from sign-off
by more than 1% in 45 of 54 figures. Sign-off's figures are the right
ones for the block, for these reasons:

- Sign-off's figures are the sign-off command's own timing, on its own
  extraction of the routed layout. That is the timing that the block is
  signed off by.
- The views were written by the router's timer on the flow's extraction
  of the same layout. The own view check holds each view to that timing
  within 1% at every port and corner; its largest difference at run R8
  is 0.0122 ns. The differences therefore lie between the flow's timing
  and sign-off's, not in how the views were written.
- The flow's clock tree arrives later than sign-off's: by about 0.14 ns
  at the slow corner, 0.10 ns at the typical corner and 0.07 ns at the
  fast corner over the 5,235 flops (section 4). The views' latest
  clock-to-output is later than sign-off's by 0.139 to 0.154 ns (slow),
  0.093 to 0.102 ns (typical) and 0.066 to 0.071 ns (fast), within
  0.015 ns of that difference at each corner. The other differences were
  not broken down path by path.

In most figures the views are stricter than sign-off: later latest
outputs, earlier earliest outputs, and earlier latest arrivals for
pix_in_data, pix_in_valid and pix_in_sol. A chip timed with the views is
then safe there and leaves margin unused. In three groups of figures the
views are looser than sign-off, and there the chip keeps sign-off's
windows of the table above:

- pix_in_pkt, latest arrival: the views allow 0.072 ns (slow), 0.042 ns
  (typical) and 0.026 ns (fast) later than sign-off;
- pix_in_data, earliest change: the views allow 0.029, 0.013 and
  0.008 ns earlier than sign-off;
- pix_in_pkt, earliest change: the views allow 0.030, 0.017 and
  0.009 ns earlier than sign-off.

A chip timed with the views alone would pass an interleaver that is up to
0.072 ns too late on pix_in_pkt, or up to 0.030 ns too early on
pix_in_data and pix_in_pkt, for the block as signed off. The sign-off
figures of the comparison are held in ``checks/views/signoff_ports_r8.tsv``.
After a new layout, its sign-off figures are entered there, the tables are
generated again, and this list is read again. The generated text marks a
comparison whose sign-off figures are of another run than the views.

4. Clock
========

clk is the only clock: 6.172 ns (162 MHz) in operation, and 20 ns
(50 MHz) in scan capture and shift. One tree is built from the clk pin.
The twelve macro clock pins are clocked ahead of their capture flops on
purpose (Rochefort-XTC floorplan and clocking, section 4).

The following table gives the insertion delay in ns from the clk pin to
the register clock pins at each corner, from the project's clock report
on the layout of run R8. That report reads the layout with the flow's
extraction at sign-off's corner scales and the 5% derates. Skew is the
spread within a group.

======  =============  =====  =====  =====  =====  =====
Corner  Group          Pins   Min    Mean   Max    Skew
======  =============  =====  =====  =====  =====  =====
slow    window         1080   2.165  2.215  2.349  0.184
slow    other flops    4155   2.020  2.194  2.543  0.524
slow    macros         12     1.722  1.930  2.090  0.368
typ     window         1080   1.402  1.441  1.553  0.151
typ     other flops    4155   1.279  1.425  1.658  0.379
typ     macros         12     1.080  1.254  1.392  0.312
fast    window         1080   0.952  0.990  1.088  0.136
fast    other flops    4155   0.871  0.981  1.148  0.277
fast    macros         12     0.725  0.867  0.988  0.263
======  =============  =====  =====  =====  =====  =====

The other flops hold both the earliest and the latest flop clock pin, so
their skew is also that of all 5,235 flops: 0.524 ns at the slow corner,
0.379 ns at the typical corner and 0.277 ns at the fast corner. The
window columns sit +0.021, +0.016 and +0.010 ns from the other flops,
within the plan's 0.100 ns. The macros are clocked 0.088 to 0.374 ns
(slow), 0.025 to 0.256 ns (typical) and -0.007 to 0.181 ns (fast) ahead
of their capture flops. The least advance is that of lb0 at every
corner, and at the fast corner lb0's clock pin is 0.007 ns later than its
capture flops. At the slow corner lb0 and lb3 sit 0.212 and 0.197 ns
under the tree's aim of 0.300 ns. The report holds each macro's advance
to the window that its read and input paths leave, at the slow and fast
corners, and all twelve lie inside their windows.

Sign-off of run R8 reads the same tree with its own extraction. The
following table gives its figures in ns over the 5,235 flops, and the
skew of the registers on port paths against their mean, with its limit.

======  =====  =====  =====  ======  ============================
Corner  Min    Mean   Max    Spread  Port-register skew, func
======  =====  =====  =====  ======  ============================
slow    1.895  2.056  2.364  0.469   0.153 (at most 0.5)
typ     1.199  1.333  1.540  0.342   0.128 (at most 0.5)
fast    0.816  0.915  1.064  0.249   0.094 (at most 0.5)
======  =====  =====  =====  ======  ============================

In the test modes the port-register skew is 0.309, 0.207 and 0.149 ns,
at most 0.6 ns. The worst slew at a register clock pin is 122.75 ps at
the typical corner, against a limit of 150 ps.

For the chip's clock tree, the block's clk pin is a sink with the mean
insertion delay of the sign-off table: 2.056 ns slow, 1.333 ns typical and
0.915 ns fast. The port budgets of section 3 count from that arrival. The
mean over the 5,235 flops in the project's clock report is about 0.14 ns
(slow), 0.10 ns (typical) and 0.07 ns (fast) later than sign-off's. The
clk net carries 42.0 fF at the slow corner in sign-off's timing, the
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
                              +4.629 ns at the slow corner (run R8)
timing in test modes          a tester port at 9.0 ns; removal slack
                              +0.301 ns at the fast corner (run R8)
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
of run R8, from the project's targets report on its placed layout.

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
final netlist of run R8, without cell delays, at a 20 ns clock. It passes
on every chain with no miss, with 671 or 672 bits checked at each chain's
output. Sign-off of run R8 meets setup and hold in capture and shift at
every corner. The least hold slack is +0.029 ns, at the fast corner in
shift mode.

7. Power
========

7.1 Supply pins
---------------

VDD and VSS are the block's only supplies. The SRAM array supply is tied
to VDD inside the block. Both supply pins are TopMetal1 straps, 4 um wide
and 100.8 um apart for each net, running north to south over the core,
with the sides of the supply ring. The following table gives them in um
from the lower-left corner of the outline (run R8, unchanged from run R4).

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
it. The following table gives the block's drop in run R8: static, with
ideal supplies at the 176 VDD and 161 VSS feed points of section 7.2, for
the 80.3 mW of the workload at the typical corner.

=====  ======  ==================  ======================================
Rail   Limit   Drop                Worst place (um)
=====  ======  ==================  ======================================
VDD    3%      0.098%, 1.18 mV     cell _126498_ at (364.80, 737.52)
VSS    3%      0.073%, 0.874 mV    cell _092750_ at (462.98, 680.66)
=====  ======  ==================  ======================================

7.4 Power on the workload
-------------------------

Sign-off of run R8 computes power on the bench run workload: a full
coefficient load, then two frames of eight lines of random pixels with a
LENS packet in between, 163,273 ns at 6.172 ns. It uses the functional
mode at the typical corner (1.20 V, 25 C). The activity comes from a
simulation without cell delays, so glitch power is left out. The
following table gives the result.

===========================  ==========
Part                         Power (mW)
===========================  ==========
internal                     56.66
switching                    23.61
leakage                      0.018
total                        80.28
of it, clock tree            13.01
of it, sequential cells      24.95
of it, combinational cells   21.00
of it, SRAM macros           21.32
===========================  ==========

That is 13,108 nJ over the run, about 67 mA on each rail at 1.2 V. The
four instances draw 321.1 mW together on the same workload.

8. Abutment
===========

8.1 Hold at the boundary
------------------------

Every port path was timed with a minimum input and output delay of 0 ns
from the block's mean register clock arrival. The neighbours of the block
meet hold across the boundary on the following terms, with the windows of
section 3 at the fast corner:

- the interleaver's outputs change no earlier than the block's mean
  register clock arrival less 0.189 ns (pix_in_data, the least margin);
- a register that captures the block's outputs at the block's mean
  register clock arrival needs no more hold than 0.168 ns (pix_out_data);
- the chip's tree clocks the interleaver and the output latch to within
  those margins of the block's mean insertion delay (section 4).

Some input paths inside the block carry hold cells. In run R8 pix_in_pkt
reaches u_pktdec.ready_port_q through its port buffer, six logic gates and
two sg13g2_buf_1 hold buffers. pix_in_data[27] reaches
u_pktdec.input_data_q[27] through its port buffer and one
sg13g2_dlygate4sd3_1. Both paths are read from sign-off's path reports at
the typical corner. pix_in_pkt keeps 0.174 ns of setup slack at the slow
corner, the least of the inputs. Any skew that clocks the interleaver
later, or the block earlier, than the mean insertion delay of section 4
comes out of that margin.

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
in run R8.

.. include:: integration_keepout.rst

The chip keeps its own shapes at least 1 um outside the outline on Metal1
to TopMetal1, apart from the wires that reach the block's pins. The
generated text says whether every layer needs less than that. In run R8
the most is 0.820 um on TopMetal1, where a signal wire of the block runs
0.820 um from the outline and the kit asks 1.64 um. The chip's TopMetal2
straps over the block keep the kit's TM2.bR rule (5 um between straps
wider than 5 um that run side by side for over 50 um).

The table of run R4 was measured on its GDS and was not one of the
project's checks. It gave 0.38, 0.735, 0.375, 0.32 and 0.82 um for
Metal2 to TopMetal1. Run R8 keeps the outline, pins, ring and straps of
run R4, but its signal nets were routed again and its ECO added port
buffers. Its Metal3 wire nearest the outline, away from the pins, is
0.335 um from it, and its nearest Metal5 wire 0.740 um. The generated
figures are the right ones for run R8: they are read from R8's own
layout. They count cells and macros by their placed boxes, which lie
20.16 um or more inside the outline, and not shape by shape.

Sign-off's antenna check covers the nets inside the block. A chip wire
into an input pin adds to the antenna area of the net behind that pin, so
the chip checks antennas across the boundary on its merged layout. The
block has not been checked by DRC in abutment.

9. Open items
=============

The following table lists what is open at run R8, with its figure.
Sign-off of run R8 ended SIGNOFF FAIL: 28 checks passed, and the goals
check failed on the die area alone. The die area and the starting
utilization stand in the sign-off pending list, with the attempts at the
56% outline (Rochefort-XTC floorplan and clocking, section 5). Setup,
hold and removal in every mode and corner, the port buffers and the macro
clock advance were open at run R4 and are met at run R8. The macro clock
advance is now held to each macro's window (section 4), not to the
tree's aim of 0.300 +- 0.100 ns.

===========================  ============================================  =================================
Item                         Figure (run R8)                               Meaning for the chip
===========================  ============================================  =================================
die area                     3,490,631 um2 against the specification's     the outline of section 2 is over
                             limit of 3,350,000 um2 (sign-off's goals      the limit, and the chip's
                             check)                                        floorplan takes that outline
starting utilization         51.98% against 56% (the project's targets     a floorplan at 56% would change
                             report)                                       the outline, pins and straps
input setup margin           +0.174 ns for pix_in_pkt at the slow corner,  little room for clock skew or a
                             the least of the inputs                       slow interleaver
hand-off views               built from R8 and checked; section 3.1 is     time pix_in_pkt and pix_in_data
                             generated from them; they are looser than     to sign-off's windows of section
                             sign-off for pix_in_pkt and pix_in_data, by   3, not to the views alone
                             at most 0.072 ns
kit's extra DRC rules        not run, nor the density rules                the chip's DRC runs them
SRAM macros                  DRC and LVS take the twelve macros as the     the block's checks stop at the
                             kit's black boxes                             macros' edges
glitch power                 left out of the 80.28 mW                      the real power is higher
chip grid                    feed points at the pitch of section 7.2       IR drop holds only for that grid
abutment                     not checked by DRC; the keep-out of section   section 8.2 rests on R8's DEF
                             8.2 is generated from R8's DEF                and the cells' placed boxes, not
                                                                           on a DRC run in abutment
===========================  ============================================  =================================
