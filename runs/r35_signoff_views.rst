.. ===========================================================================
.. r35_signoff_views.rst : timing models on sign-off's views
.. ===========================================================================

=================================================
R35a to R35d: timing models on sign-off's views
=================================================

The per-corner Liberty models go to chip integration to time the block's
ports. No figure in them may be looser than the block's signed-off
timing. These runs found why release 1.3's models were looser, wrote
them again on sign-off's own views with a stated margin, and made the
view check compare every figure with sign-off's timing. The layouts are
those of run R34, equal to the signed-off ones. R35a is release 1.3, R35b
revision B, R35c release 1.1 and R35d release 1.2: each the whole
sign-off run of its configuration, then its views and their checks at
commit 223a3e3 on the development build.

1. Cause
========

Up to commit de73c88 the models were written by the router's timer on
inputs other than sign-off's:

================  ============================================  ============================================
Input             Flow (``views_timing.tcl`` up to de73c88)     Sign-off (its ``timing/MODE/CORNER/sta.tcl``)
================  ============================================  ============================================
timer             the router's                                  OpenROAD's
cell Liberty      the kit's, revision 0.1.4                     the flow platform's, revision 0.1.3
SRAM Liberty      the kit's                                     the flow platform's (max_capacitance mended)
layout            the router's final database                   the final DEF with the kit's LEF
parasitics        the views' own extraction                     sign-off's extraction
================  ============================================  ============================================

The view check held each model to the same flow timing within 1%, so it
could not see a difference from sign-off.

The comparison that the integration notes printed (``signoff_ports.py``)
also had two faults of its own, found in this run:

- The timer counts a port delay from the reference pin's arrival with
  the SDC's 5% derate on it: late for the max figures, early for the min
  ones. Sign-off's port figures therefore counted from 1.05 x 1.752 ns at
  the slow corner, the views' from 1.752 ns: 0.088 ns apart. Of the
  0.098 ns by which pix_in_valid's model seemed later than sign-off at
  the slow corner, 0.088 ns was this offset.
- Sign-off's timing table lists the worst path of each endpoint. A
  group's worst path is missing where another start is worse at its
  endpoint. pix_in_pkt's worst path at the slow corner ends at
  ``u_pktdec.ready_q`` behind pix_in_data[26]'s: the table gave 4.793 ns,
  where OpenROAD on sign-off's views gives slack 0.484 ns on that path,
  so 4.484 ns, 0.309 ns less.

Counted alike, sign-off's timing allows pix_in_valid a latest arrival of
4.577 ns from the mean register clock at the slow corner, and the model
of run R20 allowed 4.587 ns: 0.010 ns looser. The models were looser, by
less than the printed table said.

2. Mend
=======

- ``flow/lib/signoff_views.tcl`` reads sign-off's views: the flow
  platform's cell and SRAM Liberty of the corner, the kit's LEF, the
  final DEF, and the parasitics of the configuration's whole sign-off
  run. It also holds the modes as the sign-off configurations give them.
- ``flow/views.mk``: the SPEF views are sign-off's parasitics, copied
  from its run folder (``VIEWS_SIGNOFF``). ``views_physical.tcl`` no
  longer extracts. ``views_timing.tcl`` writes each corner's model and
  the SDC views on sign-off's views, still with the router's model
  writer, which gives early and late clock-to-output arcs.
- ``flow/lib/views_margin.py`` makes every setup and hold time and every
  late clock-to-output 0.010 ns larger, and every early clock-to-output
  0.010 ns smaller, and states it in the library's comment.
- ``checks/views/check.tcl`` and ``timing.tcl`` run in OpenROAD. The
  block's side reads sign-off's views and times every path of sign-off's
  timing table that starts at a pixel input or ends at a pixel output;
  each slack must equal sign-off's within 0.001 ns. A view figure looser
  than the block's, at any port, corner and edge, is a miss; so is one
  stricter by more than the margin and 1% of the figure.
- ``checks/views/bad_input.tcl`` gained the case ``looser_port``
  (``checks/views/lib_loosen.py``): the slow model with pix_in_valid's
  setup times made smaller by the model's margin at that port plus
  0.002 ns.
- ``checks/views/integration_tables.py`` compares the views with the
  check's block figures; of sign-off's port figures it reads only the
  mean clock arrival.

OpenROAD crashed (signal 6 or 11) when the check read one path of
``find_timing_paths`` after the next search had run. ``timing.tcl``
reads each path's figures at once.

3. Sign-off runs
================

Each whole run used 8 threads on cores 0 to 7, one at a time:

====  ==========================  ====================================  ==============================================
Run   Configuration               Verdict                               Figures
====  ==========================  ====================================  ==============================================
R35a  ``signoff/xtc_eco2.toml``   SIGNOFF PASS, 31 passed               setup +0.195 ns, hold +0.080 ns, 78.191 mW
R35b  ``signoff/xtc_b.toml``      SIGNOFF OPEN, 29 passed, goals open   setup +0.130 ns, hold +0.065 ns, 77.910 mW
R35c  ``signoff/xtc.toml``        SIGNOFF PASS, 30 passed               setup +0.199 ns, hold +0.077 ns, 77.934 mW
R35d  ``signoff/xtc_eco1.toml``   SIGNOFF PASS, 31 passed               setup +0.196 ns, hold +0.078 ns, 78.057 mW
====  ==========================  ====================================  ==============================================

The figures equal those of runs R20, R25b, R14 and R17. R35a's run read
release 1.3's DEF and GDS while a command rebuilt the same files, equal
byte for byte, beside it (run record R34).

4. Margin
=========

Written without a margin (``VIEWS_MARGIN=0``), the models were looser
than sign-off's timing at many figures, by a few picoseconds:

============  ==============  ===========  ==================================================
Views         Figures         Looser       Largest
============  ==============  ===========  ==================================================
release 1.3   804             354          0.0056 ns, early clock-to-output, slow, rising,
                                           pix_out_data[20]
revision B    804             318          0.0044 ns, early clock-to-output, slow, rising,
                                           pix_out_data[1]
============  ==============  ===========  ==================================================

The model writer's early clock-to-output is later than the block's at
every output and corner of both sets, by up to 0.0056 ns. The margin is
the larger error, 0.0056 ns, rounded up to the next 5 ps: 0.010 ns.

5. View checks
==============

With the margin, at each corner, the least margin over sign-off's timing
of any port and edge, and the sign-off paths timed again:

============  ======  ==============  =========================  ===========================
Views         Corner  Sign-off paths  Largest slack difference   Least margin (figure)
============  ======  ==============  =========================  ===========================
release 1.3   slow    142             0.000001 ns                0.0039 ns (output early)
release 1.3   typ     141             0.000001 ns                0.0056 ns (output early)
release 1.3   fast    142             0.000001 ns                0.0065 ns (output early)
revision B    slow    142             0.000001 ns                0.0051 ns (output early)
revision B    typ     142             0.000001 ns                0.0067 ns (output early)
revision B    fast    142             0.000001 ns                0.0075 ns (output early)
release 1.1   slow    142             0.000001 ns                0.0039 ns (output early)
release 1.1   typ     142             0.000001 ns                0.0057 ns (output early)
release 1.1   fast    142             0.000001 ns                0.0065 ns (output early)
release 1.2   slow    142             0.000001 ns                0.0039 ns (output early)
release 1.2   typ     142             0.000001 ns                0.0056 ns (output early)
release 1.2   fast    142             0.000001 ns                0.0065 ns (output early)
============  ======  ==============  =========================  ===========================

The early clock-to-output keeps less than the full 0.010 ns because the
signed-off constraints derate cell delays by 5%: the early arc's margin
reads 0.0095 ns.

6. Bad inputs
=============

``make eco2-check-views-bad`` ran six bad copies; each failed on its own
line, as did those of revision B's and releases 1.1's and 1.2's views.
Two are new.
A copy with the fast parasitics in place of the slow fails on sign-off's
own paths:

.. code-block:: text

   MISS slow sign-off: setup from pix_in_data[26] to u_pktdec.ready_q$_DFF_PP0_/D, slack 0.376930 ns in sign-off's table, 0.432425 ns here

A copy of the slow model whose pix_in_valid allows a latest arrival
0.002 ns later than sign-off's fails on that port:

.. code-block:: text

   MISS slow Liberty: latest arrival, rise     pix_in_valid       looser than sign-off: block   6.3286 ns, view   6.3309 ns, +0.0022 ns
   MISS slow Liberty: latest arrival, fall     pix_in_valid       looser than sign-off: block   6.3757 ns, view   6.3777 ns, +0.0020 ns

Before the mend, the check did not see it. The view check of commit
de73c88, run on the same copy at the slow corner (the router's timer,
the kit's Liberty, the views' SPEF, now sign-off's), reported
pix_in_valid's latest arrival 0.0416 ns later than its own block timing
and within its 1%. It failed only on hold figures, where the margin and
the other Liberty put the new models more than 1% from its timing.

``make eco2-view-drivers`` passed at all three corners (each model
written again with every port undriven equals the hand-off model), and
its bad input failed.

7. Integration tables
=====================

``make integration-tables`` (``INTEGRATION_RUN=R35c``), ``make
eco1-integration-tables ECO1_PORTS_RUN=R35d`` and ``make
eco2-integration-tables ECO2_PORTS_RUN=R35a`` wrote the port tables of
the integration notes again, and ``make revb-lib-windows
DROPIN_NEW_RUN="run R35b"`` the window table of revision B against
release 1.3. Each of the three port comparisons gives 0 of 54 group
figures of the views looser than sign-off's timing. At release 1.3's slow
corner the views are 0.004 to 0.017 ns stricter; pix_in_valid's latest
arrival is 4.569 ns against sign-off's 4.577 ns, from the mean register
clock arrival. The keep-out tables changed only in the run they name.

8. Not done, and weaknesses found
=================================

- The spare base's views (``make spare-views``) were not written again.
  The spare base is a step of release 1.3 and is not handed off alone.
- No whole ``make signoff`` has run with these scripts. Its view steps
  for release 1.3 and revision B ran one by one in R35a and R35b.
- The SDC views are written by the router's timer, which picks the
  register clock pin nearest its own mean arrival as the port delays'
  reference: ``u_winrf.g_column[11].column_q[62]$_DFF_P_/CLK`` at the
  slow corner of release 1.3, where sign-off's table names
  ``u_pktdec.tap_map_q[159]$_DFF_PP0_/CLK``. OpenROAD on sign-off's views
  gives them late arrivals of 1.839832 and 1.839685 ns and early
  arrivals of 1.664611 and 1.664477 ns: 0.00015 ns apart. The other
  corners and views were not compared.
- The router's timer and OpenROAD count a port delay from the reference
  pin differently. On release 1.3's sign-off views at the slow corner,
  the router read pix_in_ready's output setup slack as 0.961 ns and its
  output hold slack as 0.603 ns, where OpenROAD, as sign-off, reads
  1.093 and 0.734 ns. Their input paths agreed within 0.001 ns (setup)
  and 0.004 ns (hold). The flow's own output slacks are therefore about
  0.13 ns lower than sign-off's at that corner.
- ``checks/views/signoff_ports.py`` keeps the two limits of section 1;
  its docstring states them. Its committed figures of runs R8, R14, R17
  and R20 are not rewritten.
