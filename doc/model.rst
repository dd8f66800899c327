.. ===========================================================================
.. model.rst : reference model and bench scenarios
.. ===========================================================================

9. Reference model
==================

9.1 Model
---------

The reference model is ``model/xtc_model.py``. It is written in Python 3.11
with the standard library only. It works at transaction level. Its output is
a function of the accepted word sequence and of the gap before each reset
(9.3). Ready, the other gaps, latency, the mode and the clock at which a
flush starts do not change it.

The model implements sections 3, 4 and 8 of this specification. It holds
the packet parser, the configuration registers, the frame and line state,
padding, the last-line flush and the coefficient store. The model of
release 1.2 (ECO 1) also has the CTRL packet: type 5, one payload word,
``diffuse`` in bit 0, reset to 1, applied and discarded by the same packet
rules as LENS. With ``diffuse`` at 0 it adds no diffused residue. It
lives in the ECO's patch, as does its generator, and it gives release
1.1's ten case files exactly (``gen_cases.py --check`` in the patched copy
passed for all fourteen scenarios), since their one type-5 packet carries
payload bit 0 at 1. The model of release 1.3 (ECO 2) holds a CTRL whose
header comes while a frame is active: its payload bit 0 goes to a pending
value, the last such CTRL of the frame wins, and a cut one changes nothing.
The value is applied at the end of the flush, or, for a frame ended by
FRAME before any line, as that FRAME ends it. A CTRL of the stream after
the frame comes later in the word sequence and wins, which is the order
that the RTL gives at ``f+4`` (specification 5.2). A reset drops the
pending value. This model also lives in a patch, ECO 2's, applied after
ECO 1's, and it gives all fourteen case files of releases 1.1 and 1.2
exactly (``gen_cases.py --check`` in the twice-patched copy). It computes
every output pixel from the window of 4.2 and the arithmetic of 4.3, bit
for bit.
The parameter ``TAPS`` is an argument of the model (default 11).

The model keeps no line buffer or residue store contents across frames.
The masks of 4.2 and 4.3 cover every read of them that an earlier frame or
a reset leaves behind.

The model stops with an error when a pixel reads a coefficient row that no
COEF packet has written. The store holds no known value at power-up, so
every scenario loads each row that it uses.

9.2 Case files
--------------

Each scenario ``NAME`` has a stimulus file ``tests/cases/NAME.stim`` and an
expected file ``tests/cases/NAME.exp``. Both are ``$readmemh`` text. Each
starts with ``//`` comment lines. The first says that the file is generated.
The next lines give the scenario's purpose, its timing and its size.

The stimulus file holds one 52-bit word of 13 hex digits per line. Bits
``[51:48]`` give the operation. The following table gives the operations.

=====  =====  ================================================================
Code   Op     Meaning
=====  =====  ================================================================
0      WORD   ``pix_in_valid`` stays low for ``[47:32]`` clocks, counted from
              the clock after the previous word was accepted or the previous
              op ended. The word ``{pkt [31], sol [30], data [29:0]}`` is then
              offered and held until it is accepted.
1      RESET  After ``[47:32]`` clocks, ``rst_n`` is low for ``[15:0]``
              clocks (4 or more). With ``[31]`` at 1 the next WORD is offered
              from the first clock of the reset on, and its gap is ignored.
              Otherwise the next WORD's gap counts from the first clock after
              ``rst_n`` rises.
15     END    The bench waits ``[47:32]`` clocks for the pipeline to drain.
=====  =====  ================================================================

The expected file holds one 34-bit word of 9 hex digits per line. Bits
``[33:32]`` give the kind. The following table gives the kinds.

=====  =====  ================================================================
Code   Kind   Meaning
=====  =====  ================================================================
0      PIXEL  ``{sof [31], sol [30], data [29:0]}`` of the next output pixel.
1      MARK   Pairs with the RESET op of the same rank. Pixels listed since
              the previous MARK that have not come out when ``rst_n`` falls
              are lost. No pixel comes out while ``rst_n`` is 0.
3      END    No more output pixels.
=====  =====  ================================================================

Every word offered is accepted in order, so the stimulus file is the
accepted word sequence.

9.3 Resets in the model
-----------------------

A RESET op ends the frame, drops an unfinished packet and the hold register,
and sets the configuration to the reset values of 4.2. The coefficient store
keeps its rows. When line ``H-1`` has ended and its flush is pending, the
model lists the pixels of that flush before the MARK, because the flush may
have started before ``rst_n`` falls.

A RESET op with a gap of g clocks after a word accepted at edge a drops
``rst_n`` between edges a+g and a+g+1. When that word is the last payload
word of a COEF packet, a gap of 0 drops ``rst_n`` before edge a+1, and the
row keeps its old data. A gap of 1 or more lets the write land at edge a+2,
and the row takes the new data (Rochefort-XTC interface, section 3, row
C16). The model applies this rule in every mode. The coef_race scenario
tests it at gaps 0 to 3 with rows whose every coefficient changes, and reads
the rows back. The reset and reset_min scenarios reset inside a COEF
packet, 4 and 20 clocks after a write of new data, and 0 to 3 clocks after
writes of unchanged data.

9.4 Scenarios
-------------

``model/gen_cases.py`` builds every scenario's word sequence with fixed
seeds, writes both case files and reads them back through the model's
reader to check that they round-trip. ``python3 model/gen_cases.py``
regenerates all of them. ``python3 model/gen_cases.py --check`` compares
the committed files with a fresh build and fails on any difference.

The following table gives the scenarios. The counts come from the run
``python3 model/gen_cases.py``. The clock count is an estimate from the
gaps, the resets, the pad and flush columns and the drain wait.

===============  =======  ======  =======  ========  ===================================
Scenario         Words    Resets  Pixels   Clocks    Covers
===============  =======  ======  =======  ========  ===================================
workload         18,710   0       15,360   28,392    full coefficient load, two frames
                                                     of H = 8 busy lines, gapless on the
                                                     1,200-clock cadence; throughput,
                                                     latency and power activity
gaps             11,874   0       8,640    37,530    gaps of 1 to 3 clocks at every
                                                     phase of the two-column and word
                                                     schedules (DR-8), random gaps,
                                                     back-to-back lines
reset            21,345   9       14,887   39,966    reset mid-frame and recovery at
                                                     FRAME (DR-5), reset in a COEF
                                                     packet, 20 clocks after a COEF
                                                     write of new data and right after
                                                     one of unchanged data, readback of
                                                     all 8,448 coefficients, 4-clock
                                                     resets, reset in padding, in the
                                                     flush and with a held header
reset_min        31,224   23      22,567   64,837    resets of 4 clocks: of the idle
                                                     block, in a line, after column
                                                     975, in pad columns, in LENS,
                                                     TAPS and COEF packets, 0 to 4
                                                     clocks after a COEF write, around
                                                     and in the last-line flush, with a
                                                     held header, again 1 to 3 clocks
                                                     after a reset; the next word in
                                                     the first clock after each; a
                                                     readback of all 8,448
                                                     coefficients
frame_h          22,041   0       16,320   43,073    H = 0, 2161 and 4095 discarded,
                                                     H = 1 and 2160, FRAME inside a
                                                     line, between lines, after the last
                                                     line and before line 0; FRAME
                                                     inside a line that is not the last
                                                     and between lines, with the next
                                                     line start offered at once
lines            14,060   0       12,480   31,943    cut, long and one-word lines, short
                                                     last lines (DR-6, DR-7), a slow last
                                                     line whose flush waits for column 975
blanking         13,975   0       9,600    23,992    packets held after the last line and
                                                     applied after the flush, packets
                                                     inside a frame discarded
packets          10,351   0       3,840    17,141    malformed packets of every type,
                                                     unknown types, stray payload, unused
                                                     bits, packets at the wrong time;
                                                     packets one word short, cut by a
                                                     pixel or a line start, then one
                                                     stray payload word
tapmap           127,866  0       116,160  252,708   reset tap map, every entry 0 to 127,
                                                     masks in back-to-back frames,
                                                     clamping and residue saturation; a
                                                     sweep of 32 tap maps in which every
                                                     read port reads every subpixel, row
                                                     and column at a nonzero weight,
                                                     with no clamping
coef_race        9,022    4       5,760    16,517    resets 0 to 3 clocks after the last
                                                     word of a COEF packet with new data,
                                                     from the start state (C16); a COEF
                                                     packet inside line 1 whose write
                                                     would meet the next pixel's read
                                                     (C4); a readback of all 8,448
                                                     coefficients
ctrl             10,806   0       10,560   33,747    frame with diffuse 0 and clamping
                                                     on every line (E-1), diffusion off,
                                                     on and off, CTRL discarded in
                                                     frames and cut short by a header, a
                                                     pixel and a line start, stray
                                                     payload, unused bits
ctrl_flush       12,443   0       12,480   35,558    CTRL held across the flush, in the
                                                     first clock that ready allows after
                                                     it, each way (E-4), and offered as
                                                     the flush starts; a CTRL header
                                                     that ends a short last line
ctrl_reset       4,907    4       4,800    20,552    resets 0 to 3 clocks after a CTRL
                                                     payload word, each next frame at
                                                     diffuse 1
ctrl_capture     2,946    0       2,880    12,716    one frame at diffuse 0 and one at
                                                     1, run in capture mode
pending          16,624   0       16,320   36,020    a CTRL held through a clamping
                                                     frame of H = 8 and applied after it
                                                     (M-1); a held value against a CTRL
                                                     held across the flush, one accepted
                                                     in the first clock that ready allows,
                                                     and none; a CTRL inside the next
                                                     frame on the edge of the held value
pending_armed    16,624   0       16,320   37,224    FRAME, CTRL, FRAME before any line,
                                                     eight clamping lines, each way (M-4);
                                                     a frame ended by FRAME right after a
                                                     flush; a FRAME with H = 0 that ends
                                                     nothing
pending_cut      8,827    0       8,640    25,306    two CTRLs in one frame, each order;
                                                     held CTRLs cut short by a pixel and
                                                     by a header; a LENS inside a frame
                                                     discarded
pending_last     8,549    0       8,640    25,534    a held value against a CTRL header
                                                     that ends a short last line and one
                                                     held after the last line; a TAPS
                                                     header offered as the flush starts
pending_reset    22,736   13      21,120   80,556    resets 0 to 3 clocks after a held
                                                     payload word and around the end of
                                                     the flush; no held value left after
                                                     a reset
pending_capture  2,944    0       2,880    11,212    a CTRL held through a frame, run in
                                                     capture mode
===============  =======  ======  =======  ========  ===================================

The four CTRL scenarios belong to release 1.2. Their counts come from the
run ``python3 model/gen_cases.py ctrl ctrl_flush ctrl_reset ctrl_capture``
in the patched copy. Each uses coefficient row 0 alone, with a centre tap
of +2.0 less 1/256 and taps of -0.25 and -0.0625 on each side, and random
pixels, so that outputs clamp at both ends on every line. Before it writes
the files, the generator runs each of them through three faulty copies of
the model (diffuse flipped, the left term kept while diffuse is 0, the
above terms kept while diffuse is 0), and stops unless every output line
shows each fault that applies to it. In ``ctrl_flush`` the last pixel of
frames 1 to 4 and 6 must show a flipped diffuse too. The
check holds at ``TAPS`` = 11, for which the row is centred.

The six ``pending`` scenarios belong to release 1.3. They use the same
coefficient row and the same check, with their own last-pixel frames:
frames 1 to 5 of ``pending`` and ``pending_armed``, 1 and 2 of
``pending_cut``, 2 to 4 of ``pending_last`` and 1 of
``pending_capture``. Their counts come from the run ``python3
model/gen_cases.py pending pending_armed pending_cut pending_last
pending_reset pending_capture`` in the twice-patched copy.

The workload and tapmap scenarios are unbroken streams. They send whole
lines with no gap on the 1,200-clock cadence, and packets only after each
flush has ended. The throughput and latency figures apply to these two. The
other scenarios have gaps, cut lines, resets or packets inside a frame.
