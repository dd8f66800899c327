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
L-3     Reset during a COEF write corrupts a row    medium    macro control flops reset                ``reset``, ``reset_min``;       passing
                                                              synchronously                            where reset falls 0 to 3
                                                                                                       clocks after the last COEF
                                                                                                       word, for which no outcome is
                                                                                                       stated, only with the row's
                                                                                                       own data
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

5. Runs behind the states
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
L-4          tb/taps_runs.tcl: all nine scenarios pass at TAPS 6 and 5 (18 of 18 runs)
L-5          sign-off port budgets on the routed layout (README)
L-6          hold-buffer share on the routed layout (README)
L-7          routed with 0 router violations; congestion map in the run
             records
FR-1 to      global routes of R5 and R6 of the 56% outline (its run
FR-7         record, section 1); floorplan reports of R5 and R7
HF-1         ``make hold-full`` and ``make hold-full-bad`` on the RTL of
             commit 3fec38d (section 6)
===========  ================================================================

6. Gaps after closure
=====================

The closing notes of run R8 listed gaps of the verification that no review
had named. The following table lists the one that this section closes.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
HF-1    A lost reset of the hold register's full    low       none in the design: a formal proof      ``make hold-full`` (formal      proved
        flag ``hold_full_q`` alone is caught by no            shows that the flag's reset changes no  proof, sby); ``make
        bench run, and was only reasoned harmless             output of ``xtc_pktdec`` out of reset   hold-full-bad`` (two bad
                                                                                                      copies, both found)
======  ==========================================  ========  ======================================  ==============================  =======

The proof is ``checks/hold_full/hold_full.tcl``, and ``make test`` runs it.
It compares ``xtc_pktdec`` as it stands with a copy, made in the build
folder, in which ``hold_full_q`` is a plain flop with no reset that loads
its next state at every clock, in reset too. ``rtl/`` is not changed. sby
proves by temporal induction, in Yosys's multiclock model, where the
asynchronous clears act between clock edges, that every output port of the
two modules is equal at every moment at which ``rst_n`` is high, from any
power-up and for any inputs. The environment is the specification's
(Rochefort-XTC block specification, section 8):

- each reset lasts at least 4 rising edges of ``clk``, the first one from
  power-up;
- ``scan_en`` is 0, as in the func and capture modes; in shift mode the
  scan flops take their chain, which the RTL does not model;
- at power-up ``clk`` is low, and the registers and clock-gate latches
  that no reset sets hold alike values in both copies. Every register with
  a reset, the flag among them, powers up free in each copy.

A relation between the registers of the two copies, stated in the miter
and proved with the claim, makes the claim inductive. A cover run finds a
run in which the copy powers up with the flag set and later strobes a
column out of reset, so the proof's runs include that case. On the RTL of
commit 3fec38d the proof took 11 s and the cover 5 s. ``make
hold-full-bad`` runs the claim alone, bounded to 20 clocks, on two copies
that do change an output: ``hold_full_q`` reset to 1, and ``ready_q``
with no reset. Both fail at the claim, on ``col_row2`` in the first clock
after reset (5 s and 3 s).

eqcheck was tried first, in its mode reset on ``xtc_pktdec`` alone. With
``rst_n`` free after the first reset it found a difference after a reset
shorter than one clock, which the specification rules out. With a harness
that held every reset to at least 2 clocks and masked the outputs in
reset, its search for a relation between the registers ended with no
answer after 543 s (exit 2). An undecided proof is not a pass, so the
proof is sby's.

Probes of the same miter, run once by hand and not part of the check,
found the following:

- In reset the outputs do differ. Without the flag's reset, the first
  clock edge of a reset that finds the hold register full loads the held
  word into ``input_data_q``, so ``col_row2`` shows that word for one
  clock while ``rst_n`` is low. ``col_we`` is 0 then. In the RTL the line
  buffer and the window register file read ``col_row2`` only with
  ``col_we``; that is read from the RTL, not proved.
- A reset of one clock is not enough: the copy then shows the held word
  on ``col_row2`` in the first clock after reset. With resets of at least
  2 clocks the proof passes. The specification's minimum is 4.
- With ``scan_en`` free, a pulse of ``scan_en`` during reset loads that
  word into a payload staging register, which shows on ``coef_wr_data``
  after reset.
