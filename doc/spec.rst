.. ===========================================================================
.. spec.rst : Rochefort-XTC block specification
.. ===========================================================================

==================================
Rochefort-XTC block specification
==================================

Rochefort-XTC (top module ``xtc``) compensates inter-view crosstalk for one
960-column strip of a 3840x2160, 60 Hz lenticular panel. It takes a pixel
stream at one pixel per clock, filters each subpixel with an eleven-tap
kernel chosen by the lens phase of the pixel, adds the diffused residue of
its neighbours, clamps the result and passes the residue on. The chip holds
four instances. This document is the specification of one instance.

This is the specification of release 1.3. Release 1.2 added the diffusion
enable (ECO 1) to release 1.1: a CTRL packet turns the diffused residue
off between frames, for panel calibration on static patterns, where the
residue of clamped subpixels would spread into the measured pixels.
Release 1.3 (ECO 2) holds a CTRL that arrives inside an active frame and
applies it when the frame ends (3.3, 5.2). Release 1.2 discards such a
CTRL. Release 1.1 treats packet type 5 as an unknown type and discards it
with its payload. A stream without CTRL gives the same output in all three
releases. A stream with no CTRL inside an active frame gives the same
output in releases 1.2 and 1.3.

1. Overview
===========

1.1 Data flow
-------------

Input line ``y+1`` arrives while output line ``y`` is computed. Every input
column enters a three-line window. The window holds lines ``y-1`` and ``y``
from the line buffer and line ``y+1`` from the input. Output pixel
``(x, y)`` is computed when input column ``x+13`` of line ``y+1`` enters
the window.

The block contains six units. The following table names them.

==============  ===============  =============================================
Unit            Module           Work
==============  ===============  =============================================
Packet decoder  ``xtc_pktdec``   input register, packet parser, configuration
                                 registers, frame and line state, flush,
                                 padding, hold register, ``pix_in_ready``
Lens phase      ``xtc_phase``    8-bit lens phase of each output pixel
Line buffer     ``xtc_linebuf``  lines ``y`` and ``y-1`` in four macros
Window          ``xtc_winrf``    1,080-flop window, 33 read ports
MAC lanes       ``xtc_mac``      coefficient store, products, lane sums
Clamp/diffuse   ``xtc_cdiff``    rounding, residue loop, residue store,
                                 output register
==============  ===============  =============================================

Support modules are ``xtc_rst`` (reset synchronizer with test bypass),
``xtc_cg`` (clock gate on ``sg13g2_slgcp_1``), ``xtc_sram_256x64`` and
``xtc_sram_256x48`` (macro wrappers).

1.2 Parameter
-------------

``TAPS`` sets the number of taps in each lane. It is 11 in this
implementation and may be set from 5 to 11. Taps ``t`` at or above ``TAPS``
do not exist. Their tap-map entries and coefficients are accepted and
ignored.

2. Ports
========

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.
When ``rst_n`` falls, ``pix_in_ready`` and the four ``pix_out`` ports fall
to 0 at once, not at a clock edge. The following table lists them.

====================  ====  =====  ===========================================
Port                  Dir   Width  Function
====================  ====  =====  ===========================================
``clk``               in    1      the only clock: 162 MHz in operation,
                                   50 MHz in scan shift and capture
``rst_n``             in    1      reset, active low, asynchronous assertion
``pix_in_valid``      in    1      input word valid
``pix_in_data``       in    30     pixel ``{R[29:20], G[19:10], B[9:0]}``
                                   or a packet word
``pix_in_sol``        in    1      start of line (pixel) or packet header
``pix_in_pkt``        in    1      packet word
``pix_in_ready``      out   1      the block accepts a word; from a flop
``pix_out_valid``     out   1      output pixel valid
``pix_out_data``      out   30     output pixel, same layout as the input
``pix_out_sol``       out   1      first pixel of an output line (``x = 0``)
``pix_out_sof``       out   1      first pixel of output line 0
``scan_en``           in    1      scan shift enable
``test_mode``         in    1      scan test mode
``scan_in``           in    8      scan chain inputs
``scan_out``          out   8      scan chain outputs
====================  ====  =====  ===========================================

All outputs are registered. ``pix_out_data``, ``pix_out_sol`` and
``pix_out_sof`` read 0 in every clock in which ``pix_out_valid`` is 0.
The output has no ready signal, because the panel side cannot stall.

3. Stream protocol
==================

3.1 Transfers
-------------

A word is accepted at a rising edge of ``clk`` at which ``pix_in_valid`` and
``pix_in_ready`` are both 1. The upstream sends at most one word per clock
and may leave gaps. A word offered while ``pix_in_ready`` is 0 must be held
by the upstream until it is accepted. Every word offered while
``pix_in_ready`` is 1 is accepted.

The four kinds of word are listed in the following table.

==========  ======  ======  ===================================================
Kind        pkt     sol     Meaning
==========  ======  ======  ===================================================
pixel       0       0       next pixel of the current line
line start  0       1       first pixel (column 0) of a new line
header      1       1       first word of a packet
payload     1       0       next payload word of the current packet
==========  ======  ======  ===================================================

3.2 Lines
---------

A line is 976 pixel words on a 1,200-clock cadence. A line start may come
earlier than the cadence, even in the clock after the 976th word. Only the
flush timer (3.5) counts the cadence. Input column
``j = 0..975``. Columns 0 to 7 and 968 to 975 are aprons from the
neighbouring strips. Output column ``x = j - 8`` runs from 0 to 959.

A line ends in one of three ways:

- its 976th word is accepted;
- a line start word (``pkt = 0``, ``sol = 1``) is accepted before the 976th
  word (a cut line);
- a valid FRAME header is accepted before the 976th word (a cut line).

A packet header or payload word never ends a line, with one exception:
a header ends an unfinished last line of a frame (3.5).

A cut line is padded with zero pixels up to column 975. The word that cut
it waits in the one-word hold register and is handled after the last pad
column. Pixel words (``pkt = 0``, ``sol = 0``) after the 976th word of a
line are dropped. The reference model pads and drops in the same way.

3.3 Packets
-----------

A packet is a header word and a fixed number of payload words. The header
carries the packet type in ``pix_in_data[29:26]``. The following table gives
the types.

=====  ======  =======  ======================================================
Type   Name    Payload  Header argument
=====  ======  =======  ======================================================
1      FRAME   0        frame height ``H`` in ``[11:0]``
2      LENS    3        none
3      TAPS    11       none
4      COEF    11       phase address in ``[7:0]``
5      CTRL    1        none (release 1.2 on; unknown in release 1.1)
other  --      --       the packet is discarded with its payload
=====  ======  =======  ======================================================

Unused header and payload bits are ignored.

The payload words of LENS are, in order: pitch, slant and offset, each in
``[23:0]``.

Payload word ``t`` (0 to 10) of TAPS carries the tap-map entries of tap
``t`` for the three lanes. Entry ``11c + t`` for lane ``c`` (0 = R, 1 = G,
2 = B) is a 7-bit window position. Lane R's entry is in ``[26:20]``, lane
G's in ``[16:10]`` and lane B's in ``[6:0]``.

Payload word ``t`` of COEF carries the coefficients of tap ``t`` for the
three lanes at the phase address of the header: lane R in ``[29:20]``,
lane G in ``[19:10]`` and lane B in ``[9:0]``. A coefficient is a signed
10-bit value with 8 fraction bits.

The payload word of CTRL carries ``diffuse`` in ``[0]``. With 1 the block
diffuses the residue (4.3). With 0 it adds none. ``diffuse`` is 1 after
reset.

A packet takes effect when its last payload word is accepted. FRAME takes
effect when its header is accepted. The following rules apply to every
packet:

- A header cuts short an unfinished packet, which is then discarded.
- A pixel or line start word cuts short an unfinished packet.
- A payload word with no unfinished packet is discarded.
- A FRAME header with ``H`` outside 1 to 2160 is discarded. It still cuts
  short an unfinished packet.
- A packet other than FRAME that is accepted while a frame is active
  (3.4) is discarded, except as 3.5 states. A CTRL is held instead
  (release 1.3, below).

A CTRL whose header is accepted while a frame is active is held to the
frame's end. A CTRL header that the hold register takes (3.5) is not: it
is handled after the flush, as the first word after the frame. The rules
for a held CTRL are these:

- When its payload word is accepted, bit ``[0]`` goes to a pending
  register and a pending flag is set.
- A later CTRL inside the same frame overwrites the pending value. The
  last one wins.
- A CTRL cut short is discarded. The pending value and flag stay as they
  were.
- The pending value is applied when the frame ends, and the flag is
  cleared. A frame that has a flush applies it at the edge at which a CTRL
  accepted right after the flush would change ``diffuse`` (5.2). A frame
  ended by a valid FRAME header before any of its lines started has no
  flush. It applies the value when that FRAME header is accepted, so the
  new frame uses it.
- A CTRL after the frame whose change lands on the same edge as the
  pending value, or later, wins. A pending value set inside the next frame
  is kept for the end of that frame.
- A reset clears the pending flag (8).

3.4 Frames
----------

FRAME is the only start of a frame. A valid FRAME header sets the frame
height ``H`` and makes the frame active. The first line start word after
it begins line 0. Pixel words before that line start are dropped.
Lines ``0`` to ``H-1`` then follow.

A frame is active from its FRAME header to the end of its flush. Outside
an active frame every pixel and line start word is dropped. After reset no
frame is active.

A FRAME accepted while a frame is active ends that frame. If any line of it
has started, the current line is padded (3.2) if it is unfinished, the
frame is flushed (3.5) with the next line number as its last line plus one,
and the new frame begins after the flush. Otherwise the new frame begins at
once.

3.5 Last-line flush
-------------------

Output line ``H-1`` needs an input line ``H``, which the upstream does not
send. The block runs line ``H`` as 976 zero columns through the window, the
phase generator and the line buffer, exactly as if 976 zero pixels had been
accepted. Output line ``H-1`` is computed from it.

The flush starts at the later of two events: 1,200 clocks after the line
start word of line ``H-1`` was accepted, and the clock after column 975 of
line ``H-1`` entered the window. In an unbroken stream the output line
``H-1`` therefore keeps the line cadence. A slow last line, whose gaps add
up to more than 224 clocks, is never cut by the timer.

Line ``H-1`` can end early in three ways: a line start word, a valid FRAME
header, or any other header. Each is accepted into the hold register, the
line is padded to column 975, and the flush follows the pad columns at
once. A short last line followed by blanking packets is therefore flushed
at its first packet header, and that packet is applied after the flush. A
short last line followed by nothing stays open until its next word.

A word that is accepted after line ``H-1`` has ended and before the flush
starts is handled as follows:

- a pixel word is dropped;
- a payload word is discarded;
- a line start word or a valid FRAME header waits in the hold register and
  starts the flush at once; after the flush the line start is dropped and
  the FRAME begins a new frame;
- any other header waits in the hold register until the flush has ended,
  and does not move the flush. It is then handled as the first word after
  the frame, so configuration packets sent right after the last line are
  applied. A FRAME header with ``H`` outside 1 to 2160 is such a header and
  is discarded when it leaves the hold register.

The frame is no longer active once its flush has ended.

Whether a packet is discarded under 3.3 is decided when its header is
accepted, or when the header leaves the hold register. A frame that is
ended early by a FRAME header takes the number of lines that started as its
``H`` for the flush and the masks of 4.2.

3.6 Ready
---------

``pix_in_ready`` comes straight from a flop and is decided one clock ahead.
It is 0 in these cases only:

- while ``rst_n`` is 0, and for at most 8 clocks after ``rst_n`` rises;
- during pad and flush columns, and for at most 3 clocks before and 3
  clocks after them;
- while the hold register is full.

Every word offered while ``pix_in_ready`` is 1 is accepted. In an unbroken
stream (976 words per line on the 1,200-clock cadence, packets sent after
the flush) ``pix_in_ready`` is 0 only during the flush of each frame, for
at most 980 consecutive clocks. A header sent between the last line and its
flush holds ``pix_in_ready`` at 0 from its acceptance to the end of the
flush, up to 1,200 clocks.

4. Processing
=============

4.1 Lens phase
--------------

The phase of output pixel ``(x, y)`` is bits ``[23:16]`` of
``(offset + x * pitch + y * slant) mod 2^24``. The phase generator holds it
in 24-bit accumulators that step per column and per line. It uses no
multiplier.

4.2 Window and tap map
----------------------

The window holds 12 columns, 3 rows and 3 subpixels of 10 bits. Window
position ``p`` (0 to 107) is ``36s + 12r + k``. Subpixel ``s`` is 0 for R,
1 for G and 2 for B. Row ``r`` is 0 for line ``y-1``, 1 for line ``y`` and 2
for line ``y+1``. Column ``k`` (0 to 11) is input column ``x + 2 + k``, that
is, logical column ``k - 6`` around the output pixel. Positions 108 to 127
name no window position and read 0.

Tap ``t`` of lane ``c`` multiplies the window value at position
``tap_map[11c + t]`` by coefficient ``coef[phase][c][t]``.

After reset, entry ``11c + t`` is ``36c + 12 + t + 6 - floor(TAPS/2)``:
each lane reads its own subpixel in line ``y``, centred on the output
pixel. After reset LENS pitch, slant and offset are 0. The coefficient store
is not reset.

Rows outside the frame read 0: row 0 of output line 0, and row 2 of output
line ``H-1`` (which is the flush).

4.3 Arithmetic
--------------

For each lane, ``s`` is the sum of the ``TAPS`` products at full precision
(24-bit signed). ``v = (s + 128) >>> 8`` rounds half up.

Pixel ``(x, y)`` receives the diffused residue
``d = (r(x-1, y) >>> 1) + (r(x, y-1) >>> 2) + (r(x+1, y-1) >>> 2)``, each of
the same subpixel. ``w = v + d``. The output is
``out = clamp(w, 0, 1023)`` and the residue is
``r(x, y) = sat8(w - out)``, limited to -128 to 127.

Residues outside the strip (``x = -1`` or ``x = 960``) and above output
line 0 read as 0.

With ``diffuse`` at 0, ``d`` is 0 for every pixel, so
``out = clamp(v, 0, 1023)``. The residues are still formed and stored, and
no pixel uses them. With ``diffuse`` at 1 the arithmetic is that of release
1.1. ``diffuse`` never changes while a frame is active (5.2), so every pixel
of a frame uses one value. It is the value of the last CTRL in stream
order before the frame's FRAME header. A CTRL held through the frame
before (3.3) counts there as the first word after that frame's end: any
CTRL sent after that end comes later and wins. After a frame ended by
FRAME before any line, the held CTRL counts as the word just before the
FRAME header that ended it.

5. Pipeline and latency
=======================

A column that enters the window does so at a column strobe. A strobe comes
from an accepted pixel word, a pad column or a flush column. One strobe
steps the window, the phase generator and the line buffer alike.

The following table gives the stages. Edge ``a`` is the edge at which the
word is accepted.

=====  ========  ============================================================
Stage  Edge      Work
=====  ========  ============================================================
S0     a         input register; pixel/packet split; counters; phase
                 address registered
S1     a+1       column strobe: window column write; coefficient macros read
S2     a+2       33 read ports into operand registers; coefficient row
                 captured at the macro pins
S3     a+3       33 products in carry-save form
S4     a+4       three lane sums in carry-save form
S5     a+5       carry-propagate add with rounding; above-residue terms added
S6     a+6       left residue added, clamp, saturation; output register
=====  ========  ============================================================

In an unbroken stream every output pixel leaves exactly 1,211 clocks after
its input pixel (column ``x + 8`` of line ``y``) is accepted:
1,200 clocks of line, 5 of look-ahead and 6 of pipeline. The limit is
1,216. A gap in line ``y+1`` before column ``x + 13`` adds its length to
the latency.

5.1 Cycle rules
---------------

The following rules fix the cycles that the sections above leave open.
Edge ``a`` is the acceptance edge of a word, and a column is named by the
edge that loads ``col_we``. It enters the window one edge later.

- A pixel or line start word accepted at ``a`` is strobed at ``a``.
- A cut line has its first pad column at ``a+1`` and the rest back to back.
  The held line start enters as column 0 at the edge after the last pad.
  ``pix_in_ready`` is 0 from ``a+1`` through that edge.
- If column 975 of line ``H-1`` was strobed at ``c`` and its line start was
  accepted at ``s``, flush column 0 is strobed at ``max(s+1200, c+1)``.
- After the pads of a cut last line, flush column 0 follows the last pad.
- A FRAME between lines, or a line start or valid FRAME after line ``H-1``
  ended, starts the flush at ``a+1``.
- After the last flush column ``f`` a held word is handled at ``f+1``.
  ``pix_in_ready`` then rises at ``f+1``, and the next word can be accepted
  at ``f+2``. With no held word ``pix_in_ready`` rises at ``f``, and the
  next word can be accepted at ``f+1``. As for reset, ``pix_in_ready``
  rises at the edge that loads it with 1.
- LENS, tap-map and ``diffuse`` registers change two edges after the last
  payload word is accepted. A COEF row is written to the macros at that
  edge.
- A held CTRL (3.3) changes ``diffuse`` at ``f+4`` after a flush whose
  last column is ``f``. After a valid FRAME header accepted at ``a`` that
  ends a frame with no started line, the value held in that frame changes
  ``diffuse`` at ``a+1`` (5.2).
- ``pix_in_ready`` rises 3 edges after ``rst_n`` rises, or 1 edge in test
  mode.

5.2 Diffusion enable after a frame
----------------------------------

A CTRL from the stream takes effect only while no frame is active, and a
CTRL held through a frame lands when the frame ends (3.3). The earliest
CTRL after a frame comes right after its flush, and its change lands after
the frame's last output pixel:

- The last flush column is strobed at ``f``. Output pixel ``(959, H-1)``
  is computed from column 972, strobed at ``f-3``, and leaves S6 at
  ``f+3``.
- ``diffuse`` acts through two registers ahead of the residue loop: the
  top-line flag loaded at S4 (the above terms) and the clear select of the
  left term loaded at S5. Pixel ``(959, H-1)`` loads them at ``f+1`` and
  ``f+2``.
- With no held word the CTRL header can be accepted at ``f+1`` and its
  payload word at ``f+2`` (5.1). A CTRL header that waited in the hold
  register across the flush is handled at ``f+1``, and its payload word can
  be accepted at ``f+2`` too.
- ``diffuse`` therefore changes at ``f+4`` at the earliest, one edge after
  the frame's last output.

A value held through the frame (release 1.3) lands at ``f+4`` too, the
edge of that earliest CTRL:

- The end of the flush alone is too early. With the value written at
  ``f+1``, pixel ``(959, H-1)`` would load its top-line flag with the old
  value at ``f+1`` and its left-term clear with the new one at ``f+2``.
- A later edge would lose the stream's order. A CTRL held across the flush
  or accepted in the first clock that ``pix_in_ready`` allows lands at
  ``f+4``, and it must win over the held value.
- On ``f+4`` the stream's CTRL wins. A held value set inside the next frame
  on that edge is kept for the end of that frame. Its payload word is
  accepted at ``f+3`` at the earliest: a FRAME held across the flush is
  handled at ``f+1``, and the CTRL header that follows it is accepted at
  ``f+2``.

A frame ended by FRAME before any of its lines started has no flush and no
output. Its held value lands at the edge after that FRAME header is
accepted (``a+1``). The new frame's first output comes more than a line
later. Such a frame can end at ``f+2`` or ``f+3`` after a flush: a FRAME
held across the flush begins it at ``f+1``, and a second FRAME accepted in
the first clock that ``pix_in_ready`` allows ends it. It then holds no value
of its own, since a payload word inside it comes at ``f+3`` at the earliest
and is written at ``f+4``. The value of the frame before the flush still
lands at ``f+4``, and nothing changes ``diffuse`` between ``f+1`` and
``f+3``.

No copy of ``diffuse`` per column or per frame is needed. The bench
checker C17 (Rochefort-XTC interface, section 3, row C17) fails on any
change before ``f+4`` or before the last output. In the runs of
``make eco1-bench-checks`` at commit 03465c0, every change after a flush
in the ``ctrl_flush`` scenario without gaps (run 4) came at ``f+4``: a
CTRL header held across the flush, one offered inside it, and one offered
as it starts, with the last output at ``f+3``. In the runs of ``make
eco2-bench-checks`` at commit 8f991cc (release 1.3), C17 printed 66
changes over the twelve runs, all at ``f+4`` or later, with the last
output at ``f+3``. The 46 within 10 edges of the last column strobe came
at ``f+4`` (42) and, in run 12, where the bench's jitter delays the CTRL
packets of ``ctrl_flush``, at ``f+5`` and ``f+7``. They include the held values of
the ``pending`` scenarios, held values met by a CTRL of the stream on
``f+4``, and a frame ended by FRAME at ``f+2`` after a flush (ECO 2
function: a CTRL held through an active frame, run record, section 4.3).

6. Internal interfaces
======================

6.1 Column interface
--------------------

The front end (packet decoder, phase generator and line buffer) drives the
datapath through the following signals. Each is a flop output, valid in the
clock before the S1 edge.

=================  =====  ====================================================
Signal             Width  Meaning
=================  =====  ====================================================
``col_we``         1      a column enters the window at the next edge
``col_data``       90     ``{row 2, row 1, row 0}``, each ``{R, G, B}``;
                          rows outside the frame are 0
``col_emit``       1      this column completes an output pixel
``col_flags``      3      ``{top, sof, sol}`` of that pixel: output line 0,
                          first pixel of output line 0, ``x = 0``
``coef_rd_addr``   8      phase of that pixel
=================  =====  ====================================================

``col_emit`` is 1 only with ``col_we``. The coefficient macros are read at
the S1 edge with ``coef_rd_addr`` when ``col_emit`` is 1.

6.2 Configuration interface
---------------------------

=================  =====  ====================================================
Signal             Width  Meaning
=================  =====  ====================================================
``tap_map``        231    entry ``e`` in ``[7e+6:7e]``
``coef_wr_en``     1      write one coefficient row at the next edge
``coef_wr_addr``   8      phase address of the row
``coef_wr_data``   330    lane ``c``, tap ``t`` in ``[10(11c+t)+9 : 10(11c+t)]``
``diffuse``        1      CTRL payload bit 0, to ``xtc_mac`` (top-line flag
                          at S4) and ``xtc_cdiff`` (left-term clear at S5)
=================  =====  ====================================================

6.3 Datapath stage interfaces
-----------------------------

``xtc_winrf`` gives ``s2_valid``, ``s2_flags`` and the operand registers.
``xtc_mac`` gives ``s4_valid``, ``s4_flags`` and each lane's sum as a
carry-save pair. ``xtc_cdiff`` does S5 and S6 and drives the output ports.

7. Memories
===========

All twelve macros are single-port and sit behind wrappers that tie the BIST
port off, ``A_DLY`` to 1 and ``A_BM`` to all ones. The following table gives
their use.

=========  ==========================  ==================================
Instance   Macro                       Contents
=========  ==========================  ==================================
lb0..lb3   RM_IHPSG13_1P_256x64        line slots: two pixels per word,
                                       each slot over two macros by word
                                       parity
c0, c1     RM_IHPSG13_1P_256x64        lane R coefficients, taps 0-5, 6-10
c2, c5     RM_IHPSG13_1P_256x64        lane G coefficients, taps 0-5, 6-10
c3, c4     RM_IHPSG13_1P_256x64        lane B coefficients, taps 0-5, 6-10
rs0, rs1   RM_IHPSG13_1P_256x48        residue of one line: two pixels of
                                       3 x 8 bits per word, by word parity
=========  ==========================  ==================================

Tap ``t`` of a lane lies in that lane's first macro for ``t < 6`` and in its
second otherwise, at bits ``[10(t mod 6)+9 : 10(t mod 6)]``. With ``TAPS``
of 6 or less each lane has one macro.

Every macro output goes into a flop with no logic in between. Coefficient
rows are written only from COEF packets. The line buffer and the residue
store are never initialised. Reads of them that the frame does not cover
are masked to 0.

8. Reset, clocks and modes
==========================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. In ``test_mode`` the synchronizer is bypassed. The minimum
reset pulse is 4 clocks. Reset clears every control register and the
configuration registers to the values in 4.2 and ``diffuse`` to 1, ends
any frame, and holds ``pix_in_ready`` at 0. ``diffuse`` is reset
asynchronously with the other configuration registers, so a CTRL whose
payload word was accepted 0 to 3 clocks before ``rst_n`` falls leaves
``diffuse`` at 1 after the reset, whether its change had landed or not.
The reset clears the pending flag of a held CTRL (3.3) and the count of
edges after the flush, so a held value is lost, whether ``rst_n`` falls
0 to 3 clocks after its payload word or around the end of the flush. Flops that drive a macro's control pins are reset
synchronously, so a reset cannot cut a macro write short.

The modes are listed in the following table.

=========  ===========  =============  ========================================
Mode       ``scan_en``  ``test_mode``  Clock
=========  ===========  =============  ========================================
func       0            0              6.172 ns (162 MHz)
capture    0            1              20 ns (50 MHz)
shift      1            1              20 ns (50 MHz)
=========  ===========  =============  ========================================

The contents of the twelve macros are undefined after shift or capture. A
reset follows scan test, and every coefficient row is written again before
the next FRAME.

In capture mode the block works as in func mode, at the 20 ns test clock.
Every rule of sections 3 to 7 holds clock for clock, the 1,200-clock
cadence and the flush timer included. Only the reset path differs. ``rst_n``
reaches the registers without the synchronizer. Its fall resets them at
once, as in func mode, and its rise takes effect at the next rising edge of
``clk``. ``pix_in_ready`` therefore rises 1 edge after ``rst_n`` rises
(5.1), and a word offered in the first clock after the rise is accepted at
the second edge. The tester changes ``rst_n`` inside the input budget of
the capture mode (Rochefort-XTC interface, section 1). The minimum reset
pulse is 4 clocks in every mode. ``test_mode`` changes only while ``rst_n``
is 0, so that the reset of the registers cannot glitch. A COEF write that
meets a reset has the same outcome in both modes (Rochefort-XTC interface,
section 3, row C16).
