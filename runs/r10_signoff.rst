.. ===========================================================================
.. r10_signoff.rst : whole sign-off of R8's layout with the new bench runs
.. ===========================================================================

==================================================================
R10 and R11: whole sign-off of R8's layout with the bench after R8
==================================================================

R10 is the whole sign-off run on the released layout after the bench's
listed gaps were closed. The layout is run R8's, unchanged: every stage's
content key matched, so ``make final THREADS=10`` redid nothing. The RTL is
the frozen RTL of commit 3fec38d. The bench is that of commit 5e26d66:
a run in capture mode, the reset that races a coefficient write, and the
assertions of interface rows C1 and C4 in the project's own runs (bench
README, sections 3 and 4).

1. Result
=========

The run was ``signoff run signoff/xtc.toml -j 13 --record`` (25 minutes).
It gave these lines.

::

    PASS  lock, design, size, bench (15 of 15), coverage, placement,
          structure, grid, antenna, macros, crossings, parasitics,
          electrical (28 of 28), mutants, slack (63 of 63), equiv, corners,
          exceptions, constrained, clocks, sdc, gatesim (24 of 24), rtl,
          power, routing, ir, lvs, drc
    OPEN  goals        2 of 3 items passed
          fail die_area_um2: 3.4906e+06 (at most 3.35e+06) [open: ...]
    figures: setup_slack_ns=0.13399 hold_slack_ns=0.029472 power_mw=80.281
             cell_area_um2=1.1253e+06 wire_length_um=7.7285e+06
    SIGNOFF OPEN xtc (not signed off): 28 passed; open: goals

The die-area goal reads as a listed miss (OPEN), since its pending row
stood before the run. The row's text in the run is the one from before
run R9; the pending list now names the four attempts.

2. What changed against R8
==========================

The following table compares the figures that moved.

==============================  ===========  ===========
Figure                          R8           R10
==============================  ===========  ===========
bench runs                      12           12 (runs 4 to 6 new)
branch coverage                 99.2%        99.6%
line coverage                   99.8%        99.8%
mutants killed                  30 of 30,    30 of 30,
                                20 of 20     20 of 20
gate simulation                 24 of 24     24 of 24
setup slack, func, slow         +0.134 ns    +0.134 ns
hold slack, func, fast          +0.029 ns    +0.029 ns
==============================  ===========  ===========

Gate simulation runs every bench entry on the synthesized and the final
netlists, so the capture-mode run and the coefficient race now also pass
on the routed netlist. Timing, power, IR drop, DRC and LVS are those of
R8's layout, which did not change.

3. R11: the release run
=======================

R11 is the release run of release 1.0: ``make signoff THREADS=10`` and
then ``make views`` and ``make check-views`` from a fresh clone of commit
7cd0dbc outside the project's working folder, with an empty HOME and
``build/`` linked to the build cache (10 threads; sign-off 25 minutes).
Every stage's key matched, so no stage was rebuilt from the committed
files: R11 signed off the cached databases of run R8. Run R12
(``runs/r12_rebuild.rst``) is the rebuild from a plain empty ``build/``. Sign-off gave
the lines of R10, with one difference: the lock check read not applicable,
since that checkout had no locked copy beside it to compare. ``signoff run
--only lock`` from a checkout of the same commit in the project's working
folder passed it (2 of 2).

::

    SIGNOFF OPEN xtc (not signed off): 28 passed; open: goals;
        not applicable: lock, frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.13399 hold_slack_ns=0.029472 power_mw=80.281

The own checks of ``make signoff`` then passed: targets (utilization
listed), clock report, hold share, TopMetal2, eqcheck on the synthesized
and final netlists, the scan flush and the four-state reset run. The views
were written again from the same layout and passed the own view check
(every port within 1% of the flow's timing). Since sign-off ended OPEN on
the die-area goal, ``signoff run --release`` was not run.
