.. ===========================================================================
.. r34_repair_gate.rst : the routed repair's router gate, and the rebuild
.. ===========================================================================

======================================================
R34: the routed repair's router gate, and the rebuild
======================================================

The final database of release 1.1, from which releases 1.2 and 1.3 start,
comes from the routed repair (``flow/xtc/eco.tcl``). Each round of that
repair routes the nets that it changed with the detailed router and
writes the router's violations to ``5_3_eco_drc.rpt``. Up to commit
a03082e nothing counted that report. The repair loop in
``flow/backend.mk`` ends in ``true``, and ``make flow-status`` read the
count of ``5_route.log``, the detailed route before the repair, which
``flow/lib/route.tcl`` already stops on any violation. A repair round
that left a short would have written "met" and passed CI. Revision B's
``flow/xtc_b/eco.tcl`` was the same. The ECO 1, spare and ECO 2 route
stages already counted their own reports.

1. Mend
=======

Commit de73c88 made three changes:

- Both ``eco.tcl`` files count the entries of their round's report, as
  ``route.tcl`` does, print "eco: detailed route left N violations", and
  stop the round, and so the stage, on any. The stopped round writes its
  database as ``5_2_eco_stopped.odb`` for inspection.
- ``make flow-status`` counts the entries of the last round's report,
  the route that made the final database, and fails on any, or on a
  missing report.
- ``make flow-status-bad`` adds one violation marker to a copy of that
  report and runs ``make flow-status`` on the copy, which must fail. CI's
  releases lane runs both.

2. Runs
=======

The machine of this run started with an empty build cache. All five
databases were rebuilt from committed files, with 8 threads and 7 for the
detailed routes: synthesis to detailed route from commit a03082e's
files, the routed repair on from the files of de73c88. Every final DEF,
netlist and GDS of releases 1.1, 1.2, the spare base, release 1.3 and
revision B equals run R27's (``runs/r27/reference.sha256``). A command
given ``THREADS=3`` by mistake rebuilt release 1.1's final stage and the
release stages after it at that thread count; they came out equal to
R27's too, and were rebuilt at 8 threads after.

Every round counted its report:

============  ======  ==========================================  ===============================
Database      Rounds  Each round                                  Last round's status
============  ======  ==========================================  ===============================
release 1.1   2       eco: detailed route left 0 violations       round 2 setup 0.082 hold 0.071
                                                                  met
revision B    5       eco: detailed route left 0 violations       round 5 setup 0.052 hold 0.041
                                                                  slew misses 0 capacitance
                                                                  misses 0 met
============  ======  ==========================================  ===============================

``make flow-status flow-status-bad`` on release 1.1:

.. code-block:: text

   flow status: 0 router violations in build/xtc/reports/5_3_eco_drc.rpt
   round 2 setup 0.082 hold 0.071 met
   flow status: pass
   flow status bad input: one violation fails as it should: flow status: 1 router violations in build/xtc/checks/flow_status_bad/5_3_eco_drc.rpt

Before the mend, the bad input passes: the Makefile of a03082e, with the
target ``flow-status-bad`` added to it, gives

.. code-block:: text

   flow status bad input: a report with one violation passed, it must fail

Revision B's ``5_3_eco_drc.rpt`` holds no entry either. No make target
runs ``flow-status`` on revision B, whose database CI builds only through
detailed routing; its repair rounds stop on their own count.

The databases are the signed-off ones, so no sign-off was needed for
this mend. Run R35 ran the whole sign-off of release 1.3 and revision B
on them again, for their timing views.

3. CI rehearsal (R36)
=====================

Run R36 ran ``.ci/run`` from a fresh clone of d8b0ad3, with an empty
environment but the machine's PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE,
HOME at /nonexistent, and nothing else running. It passed in 1,447 s,
3 of 3 lanes; the releases lane printed

.. code-block:: text

   flow status: 0 router violations in build/xtc/reports/5_3_eco_drc.rpt
   flow status: pass
   flow status bad input: one violation fails as it should: flow status: 1 router violations in build/xtc/checks/flow_status_bad/5_3_eco_drc.rpt
   test lane releases: 17 of 17 steps passed

The final DEFs of releases 1.1, 1.2, the spare base and release 1.3, and
revision B's tree, global-route and detailed-route DEFs equal the
development build's. R34 to R36 ran on another machine than runs R29 to
R33, so the time is not compared with theirs.
