.. ===========================================================================
.. interface.rst : what is seen at the ports and registers
.. ===========================================================================

=======================
Rochefort-XTC interface
=======================

This document states what an integrator and a verification engineer can
see of the block at its ports and through its configuration registers. It
gives the outcome wherever two requests can meet on one address or
resource. The stream protocol itself is in the block specification,
section 3. It describes release 1.3. Release 1.2 added the diffusion
enable (ECO 1): the CTRL packet and the ``diffuse`` register, rows C17 and
C18. Release 1.3 (ECO 2) holds a CTRL that arrives inside an active frame
in a pending register and applies it at the frame's end: rows C7, C17 and
C19 to C23. Release 1.1 treats packet type 5 as an unknown type and
discards it.

1. Ports
========

The ports, their directions and their timing budgets are listed in the
following table. Budgets count from the mean clock arrival at the block's
registers, taken at each corner. The slack of each port at each corner is
in Rochefort-XTC integration notes, section 3.

====================  ====  =====  ===================  =======================
Port                  Dir   Width  func mode            capture and shift
====================  ====  =====  ===================  =======================
``clk``               in    1      6.172 ns period      20 ns period
``rst_n``             in    1      asynchronous         9.0 ns input delay
``pix_in_valid``      in    1      4.0 ns input delay   9.0 ns input delay
``pix_in_data``       in    30     4.0 ns input delay   9.0 ns input delay
``pix_in_sol``        in    1      4.0 ns input delay   9.0 ns input delay
``pix_in_pkt``        in    1      4.0 ns input delay   9.0 ns input delay
``pix_in_ready``      out   1      4.0 ns output delay  9.0 ns output delay
``pix_out_valid``     out   1      2.5 ns output delay  9.0 ns output delay
``pix_out_data``      out   30     2.5 ns output delay  9.0 ns output delay
``pix_out_sol``       out   1      2.5 ns output delay  9.0 ns output delay
``pix_out_sof``       out   1      2.5 ns output delay  9.0 ns output delay
``scan_en``           in    1      held at 0            9.0 ns input delay
``test_mode``         in    1      held at 0            9.0 ns input delay
``scan_in``           in    8      unused               9.0 ns input delay
``scan_out``          out   8      unused               9.0 ns output delay
====================  ====  =====  ===================  =======================

When ``rst_n`` falls, ``pix_in_ready`` and the four ``pix_out`` ports fall
to 0 at once, not at a clock edge. Their output delays hold for their
changes at a clock edge.

Every port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF in the
constraints.

2. Configuration registers
==========================

The configuration registers are written only by packets. They cannot be
read back through a port. Their effect is seen at ``pix_out_data``.

=================  =====  ==============  =====================================
Register           Width  Reset value     Written by
=================  =====  ==============  =====================================
frame height       12     0 (no frame)    valid FRAME header
lens pitch         24     0               LENS payload word 0
lens slant         24     0               LENS payload word 1
lens offset        24     0               LENS payload word 2
tap map            33x7   4.2 of the      TAPS payload words 0 to 10
                          specification
coefficient row    330    not reset       COEF, one row of 256 per packet
diffuse            1      1               CTRL payload word, bit 0; a pending
                                          value at the end of a frame
pending value      1      1               CTRL payload word, bit 0, of a CTRL
                                          inside an active frame (release 1.3)
pending flag       1      0 (none)        set with the pending value; cleared
                                          when the value is applied
=================  =====  ==============  =====================================

LENS, TAPS and CTRL take effect two clocks after their last payload word is
accepted. A CTRL inside an active frame goes to the pending register
instead, and its value reaches ``diffuse`` when the frame ends: four edges
after the last flush column, or one edge after the FRAME header that ends
a frame before any of its lines (block specification, 3.3 and 5.2). The
pending value and flag cannot be read. With ``diffuse`` at 0 no residue is diffused, and each output is
the rounded lane sum clamped to 0 to 1023 (block specification, 4.3). A COEF row is written to the coefficient macros two clocks after
its last payload word is accepted.

3. Shared resources and their outcome
=====================================

The following table lists every place where two requests can meet on one
address or resource, and what the block does. Each row names the section
of the block specification or the RTL behaviour that gives the outcome,
and the bench run that exercises it. Bench runs are named by their case
(``+case=NAME``). Every run compares each output word with the reference
model, so a wrong outcome shows as a wrong or missing word unless the row
names a check of its own. Rows are numbered for reference. Edge ``a`` is
the edge at which a word is accepted, and column numbers are input columns.

====  ===================  ========================  ======================================  ========================  ==========================
No.   Resource             Requests that meet        Outcome                                 Given by                  Bench run
====  ===================  ========================  ======================================  ========================  ==========================
C1    line-buffer word     read of line y-1 for the  Read first. Word w of a slot is read    specification 7; RTL      ``workload``, ``gaps``
                           window; write of line     after the strobe of column 2w-4 (words  line-buffer access        (gaps at every phase of
                           y+1 into the same slot    0 and 1 after columns 972 and 974 of    schedule                  the two-column and word
                           word                      the line before) and written with line                            schedules), and every run
                                                     y+1 after the strobe of column 2w+1. A                            whose tap map reads row 0.
                                                     macro is read only after even-column                              The bench assertions
                                                     strobes and written only after                                    ``c1_one_access`` and
                                                     odd-column strobes, so it never sees a                            ``c1_read_first`` check
                                                     read and a write at one edge.                                     the order at the pins of
                                                                                                                       the four macros, in the
                                                                                                                       project's own run of every
                                                                                                                       bench entry (testbench,
                                                                                                                       section 4).
C2    residue macro        prefetch read of line     The read goes first and the write       RTL residue store: read   ``gaps`` (DR-8) and every
                           y-1; write of line y,     waits one clock in a one-word write     schedule and write        run; the RTL assertions
                           at one edge               buffer. No macro is read at two edges   buffer                    ``one_access_rs0``,
                                                     in a row and words complete at most                               ``one_access_rs1``,
                                                     every second clock, so the buffer                                 ``no_lost_word``,
                                                     never holds two words. Word u of line                             ``word_ready``,
                                                     y-1 is read after column 2u-7 of line                             ``no_overwrite_rs0`` and
                                                     y passes S4 (words 0 to 3 in the                                  ``no_overwrite_rs1`` in
                                                     refill after each line), before line                              every run
                                                     y writes it after column 2u+1.
C3    window column        write of input column     The operand registers take the value    specification 4.2, 5;     every run without gaps;
                           x+14; operand read of     from before the edge, and the write     RTL window register file  ``tapmap`` (every port
                           column x+2 for pixel x,   lands at that edge.                                               reads every column)
                           at one edge
C4    coefficient macros   COEF row write; read for  Cannot meet. A COEF packet opens only   specification 3.3, 5.1,   ``coef_race`` (a COEF
                           a pixel                   while no frame is active, and writes    7; RTL coefficient store  packet inside line 1, its
                                                     its row two edges after its last                                  last word followed at once
                                                     payload word. Reads come only from                                by an emitting pixel, so
                                                     emitting columns of an active frame,                              that its write would land
                                                     the first at column 13 of input line                              on the edge of that
                                                     1. If both came at one edge the write                             pixel's read; the packet
                                                     would go first and the read would be                              is discarded),
                                                     dropped.                                                          ``blanking``, ``packets``.
                                                                                                                       The bench assertion
                                                                                                                       ``c4_no_meet`` fails on an
                                                                                                                       edge with both, in the
                                                                                                                       project's own run of every
                                                                                                                       bench entry (testbench,
                                                                                                                       section 4). The
                                                                                                                       write-first rule cannot be
                                                                                                                       reached from the ports.
C5    configuration        two packets for one       The packet completed last stands. The   specification 3.3, 5.1;   ``tapmap`` (row 0 written
      registers and        register or row;          order is free between packets for       RTL phase generator and   again between frames),
                                                                                                                       ``reset``
      coefficient rows     packets for different     different registers or rows. A packet   window selects            (row 200 written again),
                           ones                      takes effect as section 2 states,                                 ``packets`` (a cut COEF
                                                     before a following frame first uses                               for row 3, then a
                                                     it: LENS at column 0 of input line 1,                             complete one),
                                                     the tap map and the rows at column 13                             ``workload`` (LENS in
                                                     of input line 1. A cut packet changes                             blanking)
                                                     nothing.
C6    packet in progress   an unfinished packet; a   The packet is cut and discarded. A      specification 3.3         ``packets``, ``ctrl``
                           header, pixel or line     payload word with no unfinished packet                            (CTRL cut by an unknown
                           start word                is discarded.                                                     header, a discarded FRAME,
                                                                                                                       a LENS header, a pixel and
                                                                                                                       a line start, each
                                                                                                                       followed by a payload word
                                                                                                                       that would flip diffuse;
                                                                                                                       stray payload after a
                                                                                                                       complete CTRL)
C7    active frame         a LENS, TAPS, COEF, CTRL  The packet is discarded with its        specification 3.3         ``packets`` (before line
                           or unknown packet; a      payload, except as C11 and C12 state.                             0, inside a line, between
                           frame from its FRAME to   A CTRL is held in the pending register                            lines), ``blanking``
                           the end of its flush      instead (release 1.3, C19 to C23).                                (frame A), ``pending_cut``
                                                                                                                       (a LENS inside frame 4 is
                                                                                                                       discarded); ``ctrl`` and
                                                                                                                       every ``pending`` scenario
                                                                                                                       (CTRL before line 0,
                                                                                                                       inside a line and between
                                                                                                                       lines)
C8    line in progress     a line start before the   The line start cuts the line. The line  specification 3.2, 5.1    ``lines`` (cut lines of
                           976th word; a pixel       is padded with zero columns to column                             500, 1 and 975 words, a
                           word after it             975, and the line start waits in the                              line of 1,000 words)
                                                     hold register and enters as column 0
                                                     after the last pad. A pixel word after
                                                     the 976th is dropped.
C9    hold register        the word that ended a     The held word is handled first.         specification 3.2, 3.6,   ``frame_h`` (the next line
                           line or a frame; the      pix_in_ready is 0 from edge a+1 until   5.1                       start offered in the clock
                           next word offered         the held word has been handled, so the                            after a FRAME), ``lines``
                                                     next word waits at the port. The
                                                     register never holds two words.
C10   column strobe        an accepted pixel word;   Cannot meet. pix_in_ready is 0 during   specification 3.6         ``lines``, ``frame_h``;
                           a pad or flush column     pad and flush columns.                                            the bench also bounds
                                                                                                                       every stretch of
                                                                                                                       pix_in_ready at 0
C11   unfinished last      line H-1 before its       The header ends the line. It waits in   specification 3.5         ``lines`` (a LENS header
      line                 976th word; any header    the hold register, the line is padded                             ends a 700-word last line,
                                                     to column 975 and flushed at once, and                            R2-3), ``ctrl_flush`` (a
                                                     the header is handled after the flush.                            CTRL header ends a
                                                                                                                       700-word last line and
                                                                                                                       sets diffuse for the next
                                                                                                                       frame)
C12   last line before     line H-1 complete; a      A line start or a valid FRAME starts    specification 3.5, 3.6,   ``blanking`` (R2-1:
      its flush            word before the flush     the flush at a+1. After the flush the   5.1                       LENS, TAPS and COEF right
                           starts                    line start is dropped and the FRAME                               after the last word,
                                                     begins a new frame. Any other header,                             stray payload and pixels,
                                                     a FRAME with H outside 1 to 2160                                  H = 0, a line start and a
                                                     included, waits in the hold register                              FRAME), ``frame_h`` (a
                                                     until the flush has ended, does not                               FRAME right after the last
                                                     move the flush and is then handled as                             line), ``reset`` (a reset
                                                     the first word after the frame.                                   with a header held)
                                                     pix_in_ready stays 0 meanwhile, for up
                                                     to 1,200 clocks. A pixel word is
                                                     dropped and a payload word discarded.
C13   flush start          the 1,200-clock timer;    The later of the two starts the flush.  specification 3.5, 5.1    ``workload`` (the timer),
                           column 975 of line H-1    Flush column 0 is strobed at                                      ``lines`` (a slow last
                           entering the window       max(s+1200, c+1), with s the edge of                              line whose column 975
                                                     the line start of line H-1 and c the                              comes after 1,200 clocks)
                                                     strobe of its column 975.
C14   frame                a valid FRAME; an active  If a line of the frame has started,     specification 3.3, 3.4    ``frame_h``
                           frame                     the line is padded if unfinished, the
                                                     frame is flushed with the started
                                                     lines as its H, and the new frame
                                                     begins after the flush. Otherwise the
                                                     new frame begins at once with the new
                                                     H. A FRAME with H outside 1 to 2160 is
                                                     discarded and leaves the frame as it
                                                     is, except as C11 and C12 state.
C15   input port           a transfer; rst_n at 0    No transfer. pix_in_ready is 0 while    specification 3.6, 5.1,   ``reset`` (a word offered
                                                     rst_n is 0 and rises 3 edges after      8                         during reset, an access in
                                                     rst_n rises, 1 edge in test mode. A                               the first cycle after it),
                                                     word offered during reset waits at the                            ``reset_min`` in func and
                                                     port.                                                             in capture mode; every run
                                                                                                                       checks pix_in_ready and
                                                                                                                       pix_out_valid while rst_n
                                                                                                                       is 0, and the rise of
                                                                                                                       pix_in_ready after it, at
                                                                                                                       3 edges in func mode and
                                                                                                                       at 1 edge in capture mode
C16   coefficient row      a COEF write; rst_n       With the last payload word accepted at  specification 5.1, 8;     ``coef_race`` in func and
                           falling                   edge a, the write enable is loaded at   RTL packet decoder        in capture mode, each from
                                                     edge a+1 and the row is written at                                a random start: rst_n
                                                     edge a+2. The row is written if rst_n                             falls 0, 1, 2 and 3 clocks
                                                     falls after edge a+1, and is not                                  after the last word of a
                                                     written if rst_n falls before edge                                packet whose every
                                                     a+1. The row holds its old or its new                             coefficient differs from
                                                     data, never a mix, because the macro                              the old row, and a
                                                     control flops take reset only                                     readback of all rows shows
                                                     synchronously. Both modes give the                                row 210 old and rows 211
                                                     same outcome, since rst_n is asserted                             to 213 new. ``reset`` and
                                                     asynchronously in both.                                           ``reset_min`` (a reset
                                                                                                                       inside a COEF packet, 4
                                                                                                                       and 20 clocks after a
                                                                                                                       write of new data).
C17   diffuse register     a CTRL after a frame, or  Cannot meet. A CTRL from the stream     specification 3.3, 4.3,   ``ctrl_flush`` (CTRL held
                           a value held through it;  takes effect only outside a frame.      5.1, 5.2; RTL packet      across the flush, offered
                           the frame's last output   With the last flush column strobed at   decoder, MAC lanes and    inside it, so that it is
                           pixels                    f, the last output pixel loads its      clamp-and-diffuse stage   accepted in the first
                                                     above-term flag at f+1 and its                                    clock that pix_in_ready
                                                     left-term clear at f+2, and leaves at                             allows, and offered as it
                                                     f+3. The earliest CTRL payload word is                            starts), ``pending``
                                                     accepted at f+2, with or without a                                (frame 1, H = 8, holds a
                                                     held header, and diffuse changes at                               CTRL to 0 between lines 3
                                                     f+4. A value held through the frame                               and 4, review row M-1),
                                                     lands at f+4 too (release 1.3). Every                             ``pending_armed`` (a
                                                     pixel of a frame uses one value.                                  frame ended by FRAME at
                                                                                                                       f+2 after a flush); each
                                                                                                                       frame's last pixel takes a
                                                                                                                       residue. The bench
                                                                                                                       assertion
                                                                                                                       ``c17_after_frame`` fails
                                                                                                                       on a change before f+4 or
                                                                                                                       before the last output, in
                                                                                                                       the project's own run of
                                                                                                                       every bench entry
                                                                                                                       (testbench, section 4).
C18   diffuse register     a CTRL; rst_n falling     Reset wins. diffuse is reset to 1       specification 5.1, 8      ``ctrl_reset`` (rst_n
                                                     asynchronously, so after the reset it                             falls 0, 1, 2 and 3 clocks
                                                     is 1 whether rst_n fell before or                                 after a CTRL payload word
                                                     after the change that lands two edges                             that sets 0; each next
                                                     after the payload word.                                           frame diffuses), from a
                                                                                                                       random start
C19   pending register     two CTRLs inside one      The last complete CTRL wins. A CTRL     specification 3.3         ``pending_cut`` (1 then 0,
                           frame; a CTRL cut short   cut short by a header, a pixel or a                               0 then 1; a CTRL to 0,
                           inside a frame            line start is discarded and leaves the                            then CTRL headers cut by a
                                                     pending value and flag as they were.                              pixel and by an unknown
                                                                                                                       header, each followed by a
                                                                                                                       payload word of 1; cut
                                                                                                                       CTRLs alone in a frame)
C20   diffuse register     a pending value and a     The stream's CTRL wins. Both land at    specification 3.3, 5.2;   ``pending`` (frame 2: a
                           CTRL from the stream      f+4: the pending value by its count of  RTL packet decoder        CTRL header held across
                           after the frame, on one   edges after the flush, the CTRL when                              the flush; frame 3: a CTRL
                           edge                      its payload word is accepted at f+2.                              accepted in the first
                                                     The stream's load has priority, so                                clock that pix_in_ready
                                                     diffuse takes the stream's value. A                               allows), ``pending_last``
                                                     CTRL that lands later overwrites the                              (a CTRL header that ends a
                                                     pending value's change. The pending                               short last line; one held
                                                     flag is cleared either way.                                       after the 976th word);
                                                                                                                       each frame after shows
                                                                                                                       the stream's value
C21   pending register     the pending value of one  The old value lands and the new one is  specification 3.3, 5.2;   ``pending`` (frame 4 holds
                           frame landing at f+4; a   kept. At f+4 diffuse takes the old      RTL packet decoder        1; a FRAME right after its
                           CTRL inside the next      value, the register takes the new one                             last line waits across the
                           frame whose payload word  and the flag stays set, so the next                               flush and a CTRL to 0
                           was accepted at f+3       frame's end applies it.                                           follows at once: frame 5
                                                                                                                       runs at 1, frame 6 at 0)
C22   pending register     a frame ended by FRAME    The held value lands at a+1 after the   specification 3.3, 3.4,   ``pending_armed`` (FRAME,
                           before any line; the      valid FRAME header accepted at a, so    5.2                       CTRL, FRAME, eight
                           pending value             the new frame uses it (review row                                 clamping lines, each way;
                                                     M-4). A FRAME with H outside 1 to 2160                            FRAME, CTRL, FRAME with
                                                     ends nothing and leaves it pending. A                             H = 0; a frame ended at
                                                     frame ended at f+2 or f+3 after a                                 f+2 after a flush)
                                                     flush holds no value of its own; the
                                                     value of the frame before lands at
                                                     f+4.
C23   pending register     a held CTRL; rst_n        Reset wins. The pending flag and the    specification 8           ``pending_reset`` (rst_n
                           falling                   count of edges after the flush are                                falls 0 to 3 clocks after
                                                     reset asynchronously, so the held                                 a pending payload word,
                                                     value is lost and diffuse is 1 after                              and 1,198 to 1,205 clocks
                                                     the reset.                                                        after column 975 of a
                                                                                                                       frame that holds a CTRL,
                                                                                                                       around the flush's end;
                                                                                                                       after a reset, two frames
                                                                                                                       keep a stream CTRL's 0)
====  ===================  ========================  ======================================  ========================  ==========================

4. Reset
========

``rst_n`` is the only reset and clears the whole block. It ends any frame,
discards an unfinished packet, the word in the hold register and any pad
or flush columns not yet run, and sets the configuration registers to
their reset values (``diffuse`` to 1, the pending flag to 0). Output pixels still in the pipeline are lost. The
minimum pulse is 4 clocks. The coefficient store, the line buffer and the
residue store keep their contents. The reset of the flag that marks the hold
register full changes no output out of reset: a formal proof shows the
outputs equal with and without it (Design review results, section 6,
HF-1). What a reset does to a transfer, to
a coefficient write, to a CTRL and to a held CTRL is in section 3 (C15,
C16, C18 and C23).
