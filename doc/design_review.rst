.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=====================
Design review results
=====================

1. Method
=========

Each finding below is a concrete case that fails the design as first
planned, read against the requirements. The plan was then fixed. Each row names the bench run, assertion or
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
requirements on its first placement and global route in run R5. The following table
lists the failing cases and what followed. The arrangement was not taken:
the block keeps the fallback arrangement at 52.0% (floorplan document,
section 5), so FR-3 and FR-4 pass only in the arrangement tried.

Rows FR-8 to FR-29 are the review of the fourth attempt at the 56%
outline, runs R9a to R9f: its run record, sections 5 and 6 of the
floorplan document, the attempt's two patches and the budget script, read
against the requirements. That attempt was not
taken either. Its own cases are accepted with it. Errors of fact in the
record and the floorplan document are corrected there. Cases whose fix
lies in the released tree stay open. FR-1 and FR-2 stay open, since the
block keeps the fallback arrangement.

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
FR-8    R9's 56.16% counts the netlist less its     high      none: the attempt was not adopted. A    R9f floorplan and budget        accepted
        7,890 synthesis buffers (65,627 um2). With            later attempt counts synthesis's        reports
        them, as the floorplan document (section              buffers, or the specification states a
        1) sizes the core, R9f's floorplan is at              new definition first
        59.93% (1,043,139 um2 over 1,740,566 um2),
        and 56% needs a 3.423 mm2 die, over the
        locked 3,350,000 um2
FR-9    Channel A's fence keeps the front end out   high      none: the attempt was not adopted. A    R9f: timing from the pixel      accepted
        of the channel where the 36 west pins sit,            later attempt fences the input          inputs on a copy of its
        though the block's plan puts the input                register at the pins and budgets the    global-route database
        flops at the west pins. R9f                           nets that leave the pins' channel
        placed the input register over LB0:
        input_data_q[25] at (51.8, 1,281.4) um,
        its pin at y = 1,013.5 um. At global route
        that pin's net carries 0.633 pF and misses
        setup by 0.33 ns at the slow corner
        (pix_in_valid by 0.09 ns)
FR-10   Lane G has no band against its macros,      high      none: the attempt was not adopted. A    R9f placed DEF and region map;  accepted
        where the block's plan puts each lane                 later arrangement sizes the residue     R9f global-route timing report
        (lane bands). Over 476 um of C2's 784 um              gaps from lane G's and
        pin edge, RS0's halo leaves 75.58 um of               clamp-and-diffuse's area
        rows, which RS0's capture flops and
        clamp-and-diffuse share (C5 and RS1
        likewise). Lane G needs 191,448 um2 of
        rows at 56%. R9f placed 6,310 of its 7,757
        placed cells in the corners beyond RS0 and
        RS1, and its adder was the worst path
        before repair (-8.05 ns)
FR-11   Hold cells reach 2.894% of the              medium    none: the attempt was not adopted. A    R9f: own hold-share check on    accepted
        standard-cell area at R9f's global route              later record gives each run's hold      copies of its clock-tree and
        (2,776 cells, 34,394 um2), over the 2%                slack and hold-cell share               global-route databases
        limit. The clock tree left 1.517%. Hold is
        still -0.064 ns at the fast corner after
        repair. The record reports neither
FR-12   The attempt derates every layer by 5%, the  medium    none: the attempt was not adopted. A    R9f: global route of a copy of  accepted
        kit platform's stock value, where the                 later attempt is judged at the          its clock-tree database at the
        released route holds back 65% of Metal2,              released settings or by a detailed      released settings; R5j
        50% of Metal3 and 15% of the rest. Its 258            route
        and 627 tracks of overflow are against 5%.
        At 5% R5j's 2,136 tracks began detailed
        routing at 62,838 violations. At the
        released settings R9f's clock-tree
        database overflows by 5,002 tracks on
        3,804 gcell edges
FR-13   R9f's change 'buf_1 kept out of repair'     medium    every stage that repairs sets the       R9f placed, clock-tree and      open
        held at placement only. The placed DEF has            list, as the flow's settings say. The   global-route DEFs
        no buf_1 and 8,045 more inv_1 than the                record's table now reads placement's
        floorplan. Only the placement stage sets              repair
        the flow's list of cells kept out of
        repair, so the clock-tree and global-route
        repairs put in 5,694 and then 7,400 buf_1,
        1,073 of them hold buffers
FR-14   The budget has no boundary across a macro.  medium    a boundary across each macro on Metal5  R9f route log (resources,       open
        The SRAM views obstruct Metal1 to Metal4,             and TopMetal1, with capacities from     final congestion); R9a
        so a route over a macro has only Metal5               the router's resource report
        across and TopMetal1 up and down. The
        budget takes TopMetal1 at 12.5% below its
        tracks, where the global router takes
        43.4%. 329 of R9f's 627 overflow tracks
        were on TopMetal1 (R9a: 1,053 of 1,497,
        over the line buffer)
FR-15   budget.py holds no boundary to 80% and      medium    budget.py fails on a region that no     make check-budget-bad: a        passing
        checks no region name. A boundary at 656%             cell or port has and on a boundary      misspelled region and a 1 um
        of its tracks and a side named 'slot 0                over --share, and is seen to fail on    mouth, each fails budget.py
        logc' (208 nets counted instead of 282)               each once
        both exit 0. The floorplan's mouth sides
        leave 'input pins' out, since its region
        list comes from cells alone, and the
        script cannot see it. It was never seen to
        fail on a bad input
FR-16   The budget's sides hold only where fences   medium    none: the attempt was not adopted. A    R9f boundary report             accepted
        hold them. No lane or slice was fenced, so            later budget draws boundaries between
        the lane-band boundaries read 3% in the               fenced regions only, or marks the
        budget and 48% and 53% at global route. A             others as estimates
        boundary with unfenced sides can pass the
        budget and fail the route
FR-17   The record said every boundary stays under  low       claim corrected to the six measured     R9f boundary table and          accepted
        80% in the measured demand. The route                 boundaries. None for the segments: the  boundary report
        measured 6 of the 13 and skips the pin                attempt was not adopted
        edges by name. Five of the six pin-edge
        segments lie where no pins are. C2 and C5
        run to x = 2,852 um, past the die's
        2,225.76 um. C3 and C4 lie on the macros'
        south edge, though MX puts their pins
        north. RS0 and RS1 lie under C3 and C4.
        Each line-buffer pair's segment runs along
        its channel's floor to x = 1,587.2 um
FR-18   The record and the floorplan document       medium    corrected in place: the attempt went    R9f budget report and region    passing
        (section 5) said the attempt removed the              at both causes and left FR-1's area as  map
        causes of FR-1 and FR-2. Slicing cut the              it was
        select nets, not the register file's area:
        575,448 um2 by fan-in in the sliced
        netlist (1,027,586 um2 of rows at 56%),
        against FR-1's 531,287 um2. R9f's slices
        spread over the centre and into the lane
        bands
FR-19   The floorplan document (section 5) said     low       corrected in place                      R9a to R9f make logs; R9f       passing
        setup stayed 2.2 to 4.5 ns short at global                                                    clock-tree and repaired timing
        route in every run, but R9a was 1.92 ns                                                       reports
        short and R9b has no timing. The record
        said slack fell 2.2 to 4.5 ns below the
        placed timing. Those are the slacks. R9f
        lost 1.78 ns from its clock tree (-0.452
        ns) to its repaired global route (-2.230
        ns)
FR-20   The record and the floorplan document       low       corrected in place                      R9f placed DEF and placement    passing
        (section 5) placed the rest of the front                                                      log
        end east of the stack. In R9f it was free,
        and 1,194 of its 1,416 placed cells stood
        over LB0, 208 under LB3 and 10 east of the
        stack. Section 6 held the front end's
        density to 50%, but R9f's channel fences
        held each slot's control at 5.1%
FR-21   The record said placement's repair rebuilt  low       corrected in place                      R9e and R9f placement           passing
        the buffering and more, 136,276 um2 in                                                        utilization reports; R9f
        R9f. R9f's cells grew by 136,073 um2:                                                         placed DEF
        63,386 um2 of buffers and delay cells
        (under synthesis's 65,627 um2), 54,998 um2
        of inverters (9,213 more) and 17,636 um2
        of tie cells (2,430 added). R9e's 124,907
        um2 is 124,462 um2 in its report
FR-22   Figures that differ from their reports.     low       corrected in place                      R9b and R9c make logs; R9f      passing
        R9b's short edges read 85 (its route log:                                                     floorplan, synthesis area and
        65). Placed utilization started at 63.2%                                                      budget reports
        (R9c: 63.14%). The channels read 120.96 um
        (120.94 um built, 115.69 and 114.46 um
        needed). The netlist table was 'counted by
        budget.py', but its cell counts and areas
        are synthesis's, and it compared a bit
        position by fan-in with one by kept module
        (4,787 to 4,828 cells by fan-in)
FR-23   The record put the mouths' excess over the  low       record corrected. The budget counts     R9f boundary report; guides of  open
        netlist at 1.1 to 1.4 times, from routes              clock and scan nets at a channel's      a copy of its global-route
        that pass and detours. That range is                  mouth                                   database
        R9b's, and R9f's is 1.26 and 1.09. The
        budget also leaves out clock and test
        nets. After repair channel A's mouth
        carried 11 clock nets, 10 scan-enable nets
        and 7 that cross only for a scan-chain
        load
FR-24   The record gives 9,168 buf_1 to R9e, the    low       the record names the run and report of  the run record (section 5) and  passing
        attempt's setup.tcl gives them to R9c, and            each figure, or drops it                the attempt's setup.tcl in the
        no report of either run is kept. The                                                          flow patch
        outcome's 'about 200,000 um2 more rows'
        has no derivation
FR-25   The record's checks of the sliced RTL       medium    each figure names its run and commit,   the run record, section 1:      passing
        (bench 15 of 15, mutants 30 of 30 and 20              and the RTL patch carries the           each check names its command
        of 20, coverage 99.8% and 99.2%, gate                 equivalence check. Else the record      and commit; the RTL patch
        simulation 12 of 12) name no run, commit              marks them as not kept                  carries make equiv-rtl
        or report, and equal R8's figures on the
        frozen RTL. Its eqcheck proofs come from
        make equiv-rtl of commit 4f0bc54, which
        neither the released history nor the
        patches hold
FR-26   The RTL patch was not the attempt's diff.   low       patch regenerated with git diff         git apply --check of both       passing
        It left out the Makefile lines of commit              b135d41 79ad7eb. The record names both  patches on this commit
        79ad7eb that run the slice check after                patches' commits
        synthesis, while its own tools text says
        make synth runs it. Neither patch named
        its commits
FR-27   R9 has no row in the table of runs, the     low       a row for R9 in the table of runs       the table of runs (row R9),     passing
        record quotes no report line, and the                 (R9f: global route, -2.230 ns, TNS      the README's sections 1 and 2
        README still says the 56% outline was                 -205.05 ns, hold -0.064 ns, 627
        tried in three arrangements                           tracks), report lines in the record,
                                                              four attempts in the README
FR-28   The outcome's fifth attempt fences each     low       the slice ends at its read              no run                          open
        slice, and each kept slice holds its 33               multiplexers and the operand registers
        operand registers. A slice fence holds                stay outside it, or the specification
        them in the window's box, against the plan            states the departure
        of record's operand registers at their
        multipliers (section 4). Each multiplier's
        ten operand bits would come from ten boxes
FR-29   The attempt's floorplan report gives lane   low       none: the attempt was not adopted       R9f floorplan report            accepted
        bands of 148.46 um each. The placed line
        buffer leaves 138.24 um north and 147.40
        um south, since each line-buffer macro is
        rounded up to a row
======  ==========================================  ========  ======================================  ==============================  =======

Figures that the run record does not give were read from R9f's databases
and reports (section 7): its floorplan, placement, clock-tree and
global-route reports, its placed, clock-tree and global-route DEFs, and
probes on copies of its clock-tree and global-route databases. Of R9a to
R9e only the slack and utilization lines of their make logs are kept, and
R9b's global-route warnings. Their other figures (overflow, mouths,
causes) were not checked.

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

6. Gaps after closure
=====================

The closing notes of run R8 listed gaps of the verification that no review
had named. The following table lists the ones that this section closes.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
HF-1    A lost reset of the hold register's full    low       none in the design: a formal proof      ``make hold-full`` (formal      proved
        flag ``hold_full_q`` alone is caught by no            shows that the flag's reset changes no  proof, sby); ``make
        bench run, and was only reasoned harmless             output of ``xtc_pktdec`` out of reset   hold-full-bad`` (two bad
                                                                                                      copies, both found)
IN-1    The integration notes' port tables came     medium    both generated from the hand-off views  ``make integration-tables       passing
        from sign-off's timing, not from the                  and the final DEF by a committed        INTEGRATION_RUN=R35``
        Liberty views that chip integration                   script; the views are written on        (integration notes, sections
        receives, and the keep-out table was run              sign-off's views with a stated margin,  3.1 and 8.2); ``make
        R4's measurement                                      and no figure is looser than            check-views`` (R35)
                                                              sign-off's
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

7. Runs behind the states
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
FR-8         R9f floorplan report: 56.16% on 977,511.6 um2 with the buffers
             removed, die 3.298 mm2. R9f budget report: 1,043,138.5 um2 with
             them. The 3.423 mm2 die is the floorplan's outline formula at
             56% with that area
FR-9         a copy of R9f's global-route database, timed in the router with
             the flow's setup, func constraints and global-route estimates:
             pix_in_data[25] to u_pktdec.input_data_q[25] -0.330 ns,
             pix_in_valid to u_pktdec.col_we_q -0.09 ns at the slow corner.
             R9f placed DEF for the cells' places
FR-10        R9f placed DEF with the budget's member table (lane G's cells by
             place). R9f global-route timing report: -8.047 ns at
             u_mac.g_lane[1] before repair
FR-11        ``checks/hold_share.tcl`` on copies of R9f's clock-tree and
             global-route databases: 1.517% (pass) and 2.894% (FAIL). R9f
             repaired timing report: hold -0.064 ns at the fast corner
FR-12        global route of a copy of R9f's clock-tree database with the
             released route's layer adjustments, 2 threads: 5,002 tracks over
             on 3,804 gcell edges, all with free tracks (627 at 5% in R9f).
             R5j in the record of R5 and R6 of the 56% outline
FR-13        buf_1 cells in R9f's placed, clock-tree and global-route DEFs:
             0, 5,694 and 7,400
FR-14        R9f route log: TopMetal1 derated from 112,404 to 63,648 tracks
             (43.38%), and 329 of the final 627 overflow tracks on it
FR-15        ``make check-budget-bad``: budget.py fails on the 56% attempt's
             boundary table with a misspelled region and with a 1 um mouth
FR-16        R9f boundary report: lane bands 1,642 and 1,798 nets measured
FR-17        R9f boundary table and boundary report (six boundaries measured)
FR-18        R9f budget report (ten slices 533,368.5 um2, select logic
             42,079.6 um2) and region map
FR-19        make logs of R9a to R9f (setup slack after repair); R9f
             clock-tree timing report (-0.452 ns)
FR-20        R9f placed DEF with the member table; R9f placement log (fence
             densities 5.1%, 5.1% and 49.6%)
FR-21        placement utilization reports in the make logs of R9e and R9f;
             R9f placed DEF by kind of cell
FR-22        make logs of R9b (65 gcell edges short) and R9c (63.14%); R9f
             floorplan, synthesis area and budget reports
FR-23        guides of a copy of R9f's global-route database across channel
             A's mouth: 358 nets, 11 of them clock nets, 10 scan-enable nets,
             7 that cross for a scan-chain load alone
FR-24        the run record, section 5, and the attempt's setup.tcl (flow patch)
FR-25        the run record, section 1; ``runs/r09/winrf_slices.patch`` holds
             ``make equiv-rtl``
FR-26        ``git apply --check`` of both patches on this commit
FR-27        the table of runs (row R9), the run record's report lines
             (section 3) and the README
FR-28        no run: the RTL patch and the register file's arrangement
FR-29        R9f floorplan report and its macro table
T-1 to T-4   ``make bench`` on the RTL of commit 3fec38d: the sign-off bench
             (twelve runs pass), ``tb/check_runs.tcl`` (twelve of twelve runs
             pass with the assertions bound) and ``tb/broken_runs.tcl`` (each
             of the five broken copies fails with its check's message). T-1
             also on the synthesized netlist of that RTL (74,969 cells), run
             in poppy from an unknown start with the kit's cell models: all
             twelve runs pass, and a copy with the bypass select tied to 0
             fails run 6 at its first reset
HF-1         ``make hold-full`` and ``make hold-full-bad`` on the RTL of
             commit 3fec38d (section 6)
IN-1         ``make integration-tables INTEGRATION_RUN=R8`` on the views of
             R8's layout; ``make check-views`` in run R11; since run R35 the
             views are written on sign-off's views and checked against
             sign-off's timing of every port
===========  ================================================================


8. Review of the locked-die plan
================================

The fifth attempt's plan (floorplan document, section 7; run record R13;
the attempt's flow patch) was read after run R13k against the
requirements and the locked limits. The following table lists the failing cases and what
followed. Run R14 routed the attempt's layouts and release 1.1 takes
R13o's, so the fixes below now lie in the released flow; the state
column gives each row's standing on R14's layout.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
PR-1    The via stacks from the rails to the        high      four cuts a stack at full pad width     own via current check on R14's  fixed
        TopMetal1 straps had one cut (R13e to                 (R13m); the own via current check       final database and its sign-
        R13l): some 18 uA a cut on average                    (make check-via-em, with two bad        off power analysis: worst
        against 14.4 uA if the LEF's 0.4 is per               inputs it fails); the LEF read in mA    0.0226 mA a cut of 0.4; by the
        um2 of cut; no EM check, no IR run on                 per cut as the kit's process            area reading 20 stacks over
        the new grid                                          specification gives it                  (floorplan document, 3.1)
PR-2    Shared ties of LB1 and LB2 stood 300 to     high      ties made inside a fence join it        R13m: 28 of 533 ties with a     fixed
        380 um from their pins: the west-channel              before global placement                 pin over 60 um away, the
        fence pushed them across the line buffer                                                      farthest 135.8 um (R13l: 115,
                                                                                                      481.5 um)
PR-3    The route gate cannot show that a layout    high      the gate reads the router's own count   run record R14: R13o routed to  fixed
        will route in detail: 27 to 34% of the                of edges short of free tracks; R13m     0 in 12 passes, R13m (probe
        die asks for more than detailed routing               and R13o routed in detail               past its hold-cell condition)
        can fill (R13d to R13n), 16% in R13a                                                          in 12
PR-4    Hold cells over their stated limits         medium    loads over 60 um apart get a hold       R14: 0 of 1,098 over after the  fixed
        (0.020 pF of wire, 0.75 ns) were only                 cell each; the gate fails on any hold   ECO (largest 0.0117 pF); R13m
        reported; hold cells drove both LB1's                 cell over its limits; the ECO moves     stopped at the gate on one
        and LB2's A_DIN across the channel                    and reports its hold cells too          (0.0509 pF)
PR-5    The line buffer's clock advance fell to     medium    none; the window check judges the       own clock report on R14's       fixed
        0.057 to 0.082 ns in R13i and R13j; the               routed layout                           final database: every macro
        window check runs only when routed                                                            inside its window; LB1 0.081
                                                                                                      ns (window -0.013 to 1.783)
PR-6    Six boundaries of the budget were never     medium    segments redrawn at each macro's pin    plan_budget table of R13m;      fixed
        measured, and some were drawn at the                  edge; the floorplan document says       floorplan document, section
        wrong place; "under 80% as measured"                  which boundaries are measured and what  7.5
        claimed for all                                       the budget counts
PR-7    The region boxes straddle macros, listed    medium    a macro is "in" a box at any overlap;   plan_regions table of R13m;     open
        as beside them under a 25% rule; only the             fences for lanes R and B tried; the     R13q (lane fences: 65 edges
        front end was fenced, not every region                others stated as not built              over, setup -0.798 ns)
PR-8    The hold share under 2% was not shown at    medium    the own hold-share script run on the    R14 final database: 1.342%      fixed
        the end of any run; R13b had 2.914% at                final database                          (1,160 cells)
        global route
PR-9    The documents' figures contradicted the     low       figures corrected and named by run;     run record R13, floorplan       fixed
        reports (die area, runs covered, R13g's               the plan tables generated and           document section 7
        short edges, missing tables)                          committed
PR-10   The macros' backs, which carry no cells,    low       stated: the backs were kept, and the    floorplan document, sections    open
        were not narrowed, though that area would             sliced register file on narrowed backs  7.2 and 7.6
        bear on the choice of the register file               was not tried
PR-11   Two comments gave a macro input as          low       comments give the Liberty's 0.003 to    setup.tcl and                   fixed
        0.05 pF                                               0.012 pF                                hold_sinks.tcl
PR-12   The west channel's rows left part free      low       none                                    R13m placement: the channel's   open
        once the fence ends (about 100,000 um2)                                                       foreign cells were not counted
PR-13   The gate counts congestion-report           low       the gate reads the router's own count   run record R14, section 2;      fixed
        entries, not the router's overflow                    (GRT-9010, GRT-9038), and lists every   R13o's 2 edges over the derate
                                                              edge over the derate with its place     listed, 0 short of free tracks
                                                              and layers
======  ==========================================  ========  ======================================  ==============================  =======


9. Review of ECO 1 (diffusion enable)
=====================================

The review of ECO 1 (the diffusion enable, release 1.2; block
specification, sections 3 and 5.2) gives four failing cases, E-1 to E-4. The
following table lists them and what followed. The rows covered by bench runs pass in sign-off's
function checks of the patched copy at commit 03465c0 (``signoff run
signoff/xtc_eco1.toml --only lock,design,bench,mutants,coverage``) and in
the project's own runs on that copy (``make eco1-bench-checks``,
``make eco1-bench-broken``). E-2 and E-3 rest on the layout ECO, and E-4's chain lengths too; the ECO's
run record (R16, R17) gives their figures.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
E-1     With diffuse at 0 and a gate at the         high      no residue is gated; the uses of the    ``ctrl``: frame 1 (H = 3) at    passing
        left-residue register's input only, pixel             residues are cleared (E-2), so the      diffuse 0, clamping on every
        (100, 0) with v = 1100 stores a residue of            store's contents never reach an output  line, bit for bit from line 0;
        77, and pixel (100, 1) with v = 500 reads                                                     ``make eco1-bench-broken``:
        77 >>> 2 = 19 from above and gives 519,                                                       ``e1_above_terms_kept`` fails
        not 500                                                                                       at the first pixel of line 1
E-2     Both gate positions first planned           high      the loop's existing clear selects       ECO run record R16/R17,         passing
        lay inside the single-cycle residue loop,             (line start for the left term, top      section 4: loop slack +0.580
        which missed by 0.68 to 0.85 ns at                    line for the above terms) are driven    ns before, +0.483 ns after on
        synthesis and whose cells may not move                from registers ahead of the loop, ORed  the placed ECO (global-route
                                                              with not diffuse; the left term's       estimates); sign-off +1.338 ns
                                                              select has a register of its own        (R15) and +1.405 ns (R17);
                                                              (s5_clear_left), so the output flags    make eco1-bench-broken:
                                                              stay release 1.1's; no gate enters the  e1_left_term_kept and
                                                              loop                                    e1_above_terms_kept fail
E-3     A new flop adds a sink, so a frozen check   medium    the diffuse flop is on the free-        run R17: frozen 5 of 5,         passing
        that keeps the clock tree fails; a gated              running clock with a load enable; keep  cells_moved 0, cells_added 40
        configuration flop would add a clock gate;            placement, ports, pins, pin order and   (goal at most 70); make
        every gap of the routed rows holds fill               outline; the frozen check leaves fill   eco1-record: 137 fill cells
                                                              out, so fill removal needs no           removed, 113 added, 0 start
                                                              exception (an entry that matched no     cells moved; three new sinks,
                                                              change failed) and the ECO's record     each on a leaf buffer of its
                                                              counts it; the run record lists the     own (run record, section 3)
                                                              tree's new sinks
E-4     A copy of diffuse for each column was not   medium    no copy per column; new flops one to a  ctrl_flush (CTRL held across a  passing
        needed and would have put six flops in one            chain. After the last flush column f    flush, in the first clock that
        scan chain (662 against 654, over the                 the frame's last output leaves at f+3   ready allows after one, each
        targets check's spread of 7)                          and diffuse changes at f+4 at the       way, and offered as the flush
                                                              earliest (block specification, 5.2).    starts), bit for bit; checker
                                                              The first count, f+5, took the rise of  c17_after_frame in make
                                                              pix_in_ready after a flush one edge     eco1-bench-checks: earliest
                                                              later than the RTL gives it, and the    change f+4, last output f+3;
                                                              specification's rule was worded so      chain lengths after the ECO
                                                              that it could be read that way          654, 654 and six of 655 (run
                                                                                                      R17, own targets check)
======  ==========================================  ========  ======================================  ==============================  =======

10. Review of ECO 2 (spare base, CTRL held through an active frame)
===================================================================

The review of the spare base and ECO 2 (release 1.3; floorplan and
clocking document, section 8) gives four failing cases, M-1 to M-4. The following
table lists them and what followed. M-1 and M-4 are covered by bench runs
on the twice-patched copy: sign-off's function checks and the project's
own runs of ``make eco2-bench`` (run record ECO 2 function: a CTRL held
through an active frame, sections 3 to 6). M-2 and M-3
rest on the layout steps: runs R19 (the spare base) and R20 (ECO 2).

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
M-1     Frame of H = 8 at diffuse 1, lines          high      the pending value lands at f+4, the     ``pending``: frame 1 (H = 8)    passing
        clamping, CTRL with diffuse 0 between                 edge of the earliest CTRL after the     holds a CTRL to 0 between
        lines 3 and 4: a pending value written at             flush; a CTRL from the stream on that   lines 3 and 4, frames 2 and 3
        the flush's end (f+1) gives pixel                     edge or later wins; a pending value     hold a CTRL to 1 against a
        (959, 7) the old top-line flag at f+1 and             set in the next frame is kept           CTRL to 0 held across the
        the new left-term clear at f+2, so it                                                         flush and one in the first
        leaves up to 50 below the model and C17                                                       clock that ready allows, frame
        fails; a write later than f+4 loses the                                                       4 holds one with none after,
        stream's order                                                                                each frame's last pixel
                                                                                                      checked, bit for bit;
                                                                                                      checker c17_after_frame in
                                                                                                      ``make eco2-bench-checks``;
                                                                                                      ``make eco2-bench-broken``:
                                                                                                      ``m1_flush_end`` and
                                                                                                      ``m1_one_edge_early`` fail
                                                                                                      C17, ``stream_loses`` and
                                                                                                      ``next_frame_lost`` fail on
                                                                                                      output words
M-2     About 100 spare scan flops outside the      high      spares carry one name prefix; a flop    R19: targets and scan flush     passing
        chains fail the scan flush check (5,338               with that prefix and a tied clock       pass on the spare base with
        scan-input pins against 5,238 in chains)              counts as a spare, any other flop       109 spare flops set apart;
        and the targets check                                 outside a chain still fails; each       R20: pass on ECO 2 with 105;
                                                              check seen to fail on a copy with one   the spare bad-copy targets: a
                                                              untied flop outside the chains          spare flop renamed and one
                                                                                                      clocked from a leaf fail both
                                                                                                      checks
M-3     ECO 1's route added 2 antenna diodes and    high      a diode in every spare group; the       R20: ``eco_route_metal.tcl``    passing
        2 repair buffers for 40 nets; with                    metal-only route inserts no diode,      routed with 0 antenna
        base_layers kept and cells_added 0, any               swaps no decap and adds no fill;        violations and no cell added;
        new diode or buffer fails the frozen                  antenna violations mended by a layer    8 spare buffers on long nets;
        check and the goal                                    change or a spare diode, timing and     sign-off frozen (base_layers)
                                                              hold by spare buffers and delay cells,  and goals (cells_added 0) and
                                                              joined by metal                         antenna
M-4     FRAME (H = 8), CTRL with diffuse 0 while    medium    a frame without a flush applies its     ``pending_armed``: FRAME,       passing
        armed, FRAME before any line start: the               pending value when the FRAME header     CTRL, FRAME, eight clamping
        first frame ends with no flush, and                   that ends it is accepted, so the next   lines at 0, then the same
        "applied when the flush ends" leaves the              frame uses it                           back to 1, a frame ended by
        value pending through the second frame,                                                       FRAME at f+2 after a flush,
        which runs at 1                                                                               and a FRAME with H = 0 that
                                                                                                      ends nothing; ``make
                                                                                                      eco2-bench-broken``:
                                                                                                      ``m4_not_applied`` and
                                                                                                      ``m4_discarded_frame`` fail
                                                                                                      on output words,
                                                                                                      ``m4_inside_count`` fails C17
======  ==========================================  ========  ======================================  ==============================  =======

11. Review of revision B (release 2.0)
======================================

The review of revision B (release 1.3's function laid out afresh, spares
planned in, power recovered; floorplan and clocking document, section 9)
gives five failing cases, R-1 to R-5. The following table
lists them and what followed. Each is covered by a run: run records R22
(revision B's layout and its trials) and R25 (its routed repair, final
database and whole sign-off of ``signoff/xtc_b.toml``), and the CI
rehearsal.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
R-1     A smaller tree moves the insertion delay    high      sign-off's mean clock arrival in func   the goals on the func arrival   open
        that the chip's tree is balanced to:                  within 0.1 ns of release 1.3's at each  at each corner in
        smaller buffers add about 0.3 ns at the               corner (goals); a root chain puts back  ``signoff/xtc_b.toml``; run
        fast corner, fewer stages remove about                latency that the tree loses; the        R25 section 4; views compared
        0.65 ns at the slow corner                            views' port windows compared with       (``make revb-lib-windows``)
                                                              release 1.3's
R-2     A 150 um grid leaves the centre of a        medium    a grid of at most 140 um and a row of   R25: spare record (worst and    open   
        square 106 um from its four groups, and               groups along the outer edge of each     99th-percentile distance,
        LB0's capture flops 110 to 134 um from                macro's pin-side keep-out               ``make revb-spare-record``)
        any group
R-3     Almost none of the buffer power can be      medium    the goal derived part by part (leaves   floorplan and clocking          open   
        recovered (at most 1.3 mW); a goal of                 about 2.5 mW, trunk, buffers at most    document section 9; goal
        74.0 mW needs 4.2 mW                                  1.3 mW) and set at 74.5 mW              ``power_mw`` at most 74.5 mW
R-4     Release 1.3's group clock buffer (buf_8)    medium    the group's clock buffer is the new     R22: the spare record lists     passing
        arrives about 90 ps early against buf_2               tree's leaf type, chosen after the      the type (buf_4, the leaves'
        or buf_4 leaves                                       first tree                              type)
R-5     CI with a fifth layout reaches 35 to 40     medium    revision B's flow beside the chain of   CI rehearsal (README)           passing
        minutes                                               releases 1.1 to 1.3 on cores of its
                                                              own; the README states the time
======  ==========================================  ========  ======================================  ==============================  =======

The following table gives each row's state and the run that covers it.
Run R27, ``make signoff`` from a fresh clone, rebuilt revision B's final
database equal to R25's and read the same figures.

=====  =======  ======================  ==================================================
Row    State    Run                     Figure
=====  =======  ======================  ==================================================
R-1    open     R25 (run record R25,    mean clock arrival in func 2.004 ns slow, 1.277 ns
                section 4)              typical, 0.859 ns fast, against release 1.3's
                                        1.752, 1.137 and 0.781 ns: over the 0.1 ns bound
                                        at the slow and typical corners. The tree is later
                                        than release 1.3's, so no root chain was put in.
R-2    open     R25 (run record R25,    99th percentile 105.7 um, worst 139.2 um from a
                section 5)              logic cell to its nearest group, against 100 um
R-3    open     R25 (run record R25,    goal derived and set at 74.5 mW (floorplan and
                sections 4 and 7)       clocking document, section 9); 77.910 mW misses
                                        it and stands in ``signoff/pending``
R-4    passing  R22 and R25 (spare      the groups' clock buffer is buf_4, the type of the
                record)                 tree's leaves
R-5    passing  R36 and R33 (CI         revision B's lane runs beside the chain and also
                rehearsals; run         takes the bench lane's cores; CI took 1,447 s in
                records R34 and R29     R36 on a later machine, and 1,917 s in R33 (R31:
                to R31 and R33)         1,781; R30: 1,776; R29: 1,953), which the README
                                        states. The requirements' aim of 30 minutes is
                                        met in two of the four runs on the earlier
                                        machine, so it stays listed open.
=====  =======  ======================  ==================================================


12. Review of the hand-off checks
=================================

Two checks of the delivered flow were found weaker than the requirements
ask. The following table lists them and what followed. Run records R34
(the routed repair's router gate) and R35 (the timing models) cover them.

======  ==========================================  ========  ======================================  ==============================  =======
Tag     Failing case                                Severity  Fix                                     Covered by                      State
======  ==========================================  ========  ======================================  ==============================  =======
H-1     The Liberty models allowed later pixel      high      models written on sign-off's views and  ``make eco2-check-views``,      passing
        inputs than the block as signed off, by               parasitics, with a stated margin of     ``make revb-check-views``
        up to 0.1 ns at the slow corner: they                 0.010 ns; the view check times the      (R35); a copy 0.002 ns looser
        were written on the flow's own Liberty                block as sign-off does and fails any    than sign-off at one port
        and extraction, and their check held                  figure looser than that timing          fails (``make
        them to that same timing                                                                      eco2-check-views-bad``)
H-2     CI's router gate read the detailed route's  medium    each routed repair counts its own       ``make flow-status`` and        passing
        log, which its stage already gates; no                route's violations and stops on any;    ``make flow-status-bad`` in CI
        check counted the routed repair's route,              flow-status counts the last round's     (R34)
        whose database is the one handed off                  report
======  ==========================================  ========  ======================================  ==============================  =======
