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
section 3.

1. Ports
========

The ports, their directions and their timing budgets are listed in the
following table. Budgets count from the mean clock arrival at the port
registers, at the slow corner.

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
=================  =====  ==============  =====================================

LENS and TAPS take effect two clocks after their last payload word is
accepted. A COEF row is written to the coefficient macros two clocks after
its last payload word is accepted.

3. Shared resources and their outcome
=====================================

The following table lists every place where two requests can meet, and
what the block does.

=========================  ==================================  ===================================
Resource                   Requests that can meet              Outcome
=========================  ==================================  ===================================
coefficient macros         COEF write and a read for a pixel   Cannot meet: writes happen only
                                                               outside an active frame and reads
                                                               only inside one. The write has
                                                               priority if they did.
residue store macro        read of line y-1 and write of       Never on one edge: the write buffer
                           line y on one macro                 gives way to reads. A word of line
                                                               y-1 is read before line y
                                                               overwrites it.
line buffer macro          read of line y-1 and write of       Read first: the slot of line y-1 is
                           line y+1 in one slot word           read, then written with line y+1.
hold register              the word that ended a line and the  The ending word waits in the hold
                           next word offered                   register and ``pix_in_ready`` falls
                                                               one clock after it was accepted.
                                                               The next word waits at the port.
configuration registers    a packet that completes and a       Cannot meet: packets other than
                           frame that is running               FRAME are discarded in an active
                                                               frame, or held until its flush
                                                               ends (specification 3.5).
frame state                a FRAME header and a frame that is  The running frame ends: its line is
                           running                             padded, it is flushed, and the new
                                                               frame starts after the flush.
any port                   a transfer and a reset              No transfer: ``pix_in_ready`` is 0
                                                               while ``rst_n`` is 0 and for up to
                                                               8 clocks after.
=========================  ==================================  ===================================

4. Reset
========

``rst_n`` is the only reset and clears the whole block. It ends any frame,
discards an unfinished packet, the word in the hold register and any pad
or flush columns not yet run, and sets the configuration registers to
their reset values. Output pixels still in the pipeline are lost. The
minimum pulse is 4 clocks. ``pix_in_ready`` rises 3 clocks after ``rst_n``
rises (1 clock in test mode). The coefficient store, the line buffer and
the residue store keep their contents. A COEF packet whose last payload
word was accepted 4 or more clocks before ``rst_n`` falls has written its
row.
