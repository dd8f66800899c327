.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=====================
Design review results
=====================

1. Method
=========

The plan was read against the requirements by reviewers who had no part in
it. Each finding below is a concrete case that fails the plan as first
written. The plan was then fixed. Each row names the bench run, assertion or
layout run that shows the fix holds. Bench runs are named by their case
(``+case=NAME``). The case ``reset_min`` runs ahead of ``packets`` and of
``reset`` (``+then=NAME``), each time from a random start state.

2. First review
===============

The following table lists the findings of the first review.

======  ==========================================  ========  =======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                      Covered by                      State
======  ==========================================  ========  =======================================  ==============================  =======
DR-1    Gated S3 to S6 repeat pixel 959 or hold     high      valid bits and output register on the    every bench run: the output     passing
        stale data while valid is 0                           free clock; output register loads 0      zero check (``idle``) on every
                                                              when S6 is not valid                     clock
DR-2    Flush with ready low freezes the window,    high      one column strobe from acceptance or     ``lines``, ``workload``         passing
        phase and line buffer                                 flush steps all three
DR-3    Bench figures fail a correct design when    medium    figures only from gapless runs, each     ``workload`` prints them,       passing
        the input has gaps                                    rate over its own words                  ``gaps`` not
DR-4    ``A_BM`` not all ones drops written bits    high      wrappers drive ``A_BM`` to all ones      every bench run reads back      passing
                                                                                                       written data, and ``reset``
                                                                                                       and ``reset_min`` all 8,448
                                                                                                       coefficients; gate simulation
DR-5    Reset of this block alone loses frame       high      FRAME is the only frame start, accepted  ``reset``, ``reset_min``,       passing
        alignment; H = 0 or H > 2160 likewise                 at any time; lines dropped until the     ``frame_h``
                                                              first FRAME; H outside 1..2160 dropped
DR-6    Short last line holds the flush until the   high      timed flush; the ending word waits in    ``lines``                       passing
        next frame                                            the hold register
DR-7    Cut line leaves stale data in both stores   high      cut line padded to column 975 with       ``lines``                       passing
                                                              zeros; the model pads the same way
DR-8    Residue store read and write meet on one    high      prefetched reads, one-word write         ``gaps``; RTL assertions        passing
        single-port macro with input gaps                     buffer that gives way to reads           ``one_access_rs0`` and
                                                                                                       ``one_access_rs1``
DR-9    Outline left out the halos (65% instead     medium    utilization counts halos out; core       floorplan report                missed
        of 56%)                                               from the trial synthesis
DR-10   Multiply and lane sum have no margin as     high      carry-save S3 and S4, one carry-         placed timing at the slow       failing
        single stages                                         propagate add in S5                      corner
L-1     Masks of row y-1 and of the residue must    medium    masks follow the output line             ``tapmap`` (two frames)         passing
        follow output line 0
L-2     Tap-map entries 108 to 127                  low       they read 0                              ``tapmap``                      passing
L-3     Reset during a COEF write corrupts a row    medium    macro control flops reset synchronously  ``coef_race`` in func and in    passing
                                                                                                       capture mode: resets 0 to 3
                                                                                                       clocks after the last word of
                                                                                                       a COEF packet with new data,
                                                                                                       each row read back whole
                                                                                                       against interface row C16;
                                                                                                       ``reset``, ``reset_min``
L-4     TAPS below 11                               low       3 x ceil(TAPS/6) coefficient macros      ``tb/taps_runs.tcl``: every     passing
                                                                                                       scenario at TAPS 6 and 5
L-5     Phase register far from the input           medium    phase generator in the west channel      placed input paths              open
L-6     Hold into the macros at the slow corner     medium    delay cells counted in the 2% budget     hold-buffer report              passing
L-7     LB0 and LB3 nets route round their pairs    low       checked at the first global route        congestion map                  passing
======  ==========================================  ========  =======================================  ==============================  =======

The states come from the runs of section 5. ``missed`` is a target that
the layout does not reach and that stands in the pending list with its
figure.

3. Second review
================

The following table lists the cases of the second review.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
R2-1    Configuration packets sent right after the  high      a header after line H-1 waits in the    ``blanking``                    passing
        last line are lost, or a header read as a             hold register until the flush ends,
        line start moves output line H-1 early                then applies; only a pixel line start
                                                              (pkt = 0) ends a line
R2-2    The 1,200-clock flush timer cuts off a      high      the flush starts at the later of 1,200  ``lines``                       passing
        slow last line                                        clocks after the line start and the
                                                              clock after column 975 entered
R2-3    With R2-2's rule, a short last line         high      any header ends an unfinished last      ``lines``                       passing
        followed by blanking packets stays open               line: it is padded and flushed, and
        and the packets are discarded                         the header is applied after the flush
======  ==========================================  ========  ======================================  ==============================  =======

R2-3 was found while the second review's fixes were built, by the
reference model's scenario for a short last line.

4. Review of the 56% floorplan
==============================

The compact arrangement of the floorplan document was read against the
requirements and the plan of record by a reviewer who did not write it,
on its first placement and global route in run R5. The following table
lists the failing cases and what followed. The arrangement was not taken:
the block keeps the fallback arrangement at 52.0% (floorplan document,
section 5), so FR-3 and FR-4 pass only in the arrangement tried.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
FR-1    The window register file (531,287 um2 by    high      none in the outline: the locked die     R5a to R5j global routes         open
        fan-in) needs 948,727 um2 of rows at 56%;             area cannot give it a band of its own;
        the centre band has 531,101, so it                    the spill is kept out of the west
        spills into the lane bands and the west               channel (FR-2)
        channel
FR-2    The west channel's mouth, its only exit,    high      channel sized from the front end's      R5g, R5i global routes          open
        had 1,546 nets over 1,005 tracks                      fan-in (249.46 um); a partial
                                                              blockage holds it to 56% density
FR-3    Corner pockets above RS0 and under RS1,     high      RS0 over C2 and RS1 under C5 across     R5g global route                passing
        reached through 42 um slots, overflowed               113 um residue gaps; the regions above
        global routing (up to 194% demand)                    and under them open west
FR-4    Residue loop and output register spread     medium    the same move: both residue macros      R5g placement                   passing
        over 1,047 and 975 um                                 face clamp-and-diffuse beside the
                                                              output pins
FR-5    Channel and strip sized from register       medium    west channel from the front end's       floorplan report                passing
        area only                                             fan-in; the strip keeps its 120 um
                                                              floor (clamp-and-diffuse 36,355 um2
                                                              also has the two residue gaps)
FR-6    Report and document figures differ from     low       document figures taken from the         floorplan document, section 1   passing
        the placed floorplan                                  floorplan report of the run named
FR-7    Die aspect ratio 1.5032                     low       none: whole sites and rows; 0.2% off    floorplan report                accepted
                                                              3:2 inside the die-area limit
======  ==========================================  ========  ======================================  ==============================  =======

5. Cases without a test at run R8
=================================

The following cases had no test when the sign-off run R8 was made. They
are not review findings. Each row names the test that now covers the case.

======  ==========================================  ========  =======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                      Covered by                      State
======  ==========================================  ========  =======================================  ==============================  =======
T-1     The bench never ran with test_mode at 1,    medium    a capture-mode run at the 20 ns test     run 6 of the bench:             passing
        so the bypassed synchronizer and the                  clock; the specification states the      ``coef_race`` and
        1-edge ready rule of capture mode had no              mode's behaviour (section 8)             ``reset_min`` with
        test                                                                                           ``+mode=capture``;
                                                                                                       ``capture_no_bypass`` in
                                                                                                       ``tb/broken_runs.tcl``
T-2     No run told a COEF write from none with     medium    the model applies the outcome of row     ``coef_race`` in runs 5 and 6;  passing
        rst_n falling 0 to 3 clocks after the last            C16; rows of new data read back after    ``c16_async_write_enable`` in
        payload word (interface row C16)                      each reset                               ``tb/broken_runs.tcl``
T-3     No check of the line buffer's               medium    bench assertions ``c1_one_access`` and   ``tb/check_runs.tcl`` on every  passing
        read-before-write order (interface row C1)            ``c1_read_first`` at the macro pins      bench entry; ``c1_one_access``
                                                                                                       and ``c1_read_first`` in
                                                                                                       ``tb/broken_runs.tcl``
T-4     No run exercised the rule that a COEF       low       bench assertion ``c4_no_meet``; a        ``coef_race``;                  passing
        write and a coefficient read cannot meet              discarded COEF packet whose write would  ``tb/check_runs.tcl``;
        (interface row C4)                                    land on a read edge                      ``c4_no_meet`` in
                                                                                                       ``tb/broken_runs.tcl``
======  ==========================================  ========  =======================================  ==============================  =======

6. Runs behind the states
=========================

The following table names the run behind each state.

===========  ================================================================
Tags         Run
===========  ================================================================
DR-1 to      sign-off bench, twelve runs, on the RTL of the commit that the
DR-8, L-1    README names: every run passes, every output word and every
to L-3,      idle clock checked, latency exactly 1,211 clocks in the gapless
R2-1 to      runs
R2-3
DR-9         floorplan report: 52.0% against 56% (run R7); the 56% outline tried in R5
DR-10        placed timing +0.110 ns (R2); the sign-off slack of the routed
             layout is in the README's table
L-4          tb/taps_runs.tcl: all ten scenarios pass at TAPS 6 and 5 (20 of 20 runs)
L-5          sign-off port budgets on the routed layout (README)
L-6          hold-buffer share on the routed layout (README)
L-7          routed with 0 router violations; congestion map in the run
             records
FR-1 to      global routes of R5 and R6 of the 56% outline (its run
FR-7         record, section 1); floorplan reports of R5 and R7
T-1 to T-4   ``make bench`` on the RTL of commit 3fec38d: the sign-off bench
             (twelve runs pass), ``tb/check_runs.tcl`` (twelve of twelve runs
             pass with the assertions bound) and ``tb/broken_runs.tcl`` (each
             of the five broken copies fails with its check's message). T-1
             also on the synthesized netlist of that RTL (74,969 cells), run
             in poppy from an unknown start with the kit's cell models: all
             twelve runs pass, and a copy with the bypass select tied to 0
             fails run 6 at its first reset
===========  ================================================================
