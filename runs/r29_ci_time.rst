.. ===========================================================================
.. r29_ci_time.rst : CI's free-space check and its time
.. ===========================================================================

=========================================================
R29 to R31 and R33: CI's free-space check and CI's time
=========================================================

The landing after run R28 failed in CI (exit 2 after 2,049 s). The disk
was full. The router stopped when it wrote release 1.2's repair DEF and
revision B's routed database:

.. code-block:: text

   [ERROR ODB-0172] Cannot write DEF file build/xtc_eco1/6_3_eco1_repair.def: No space left on device (os error 28)
   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)

The build folders of runs R27 (29 GB) and R28 (13 GB) were still on the
machine's one disk, which left 5.9 GB free. They were removed, with the
development cache's trial folders, and 77 GB were then free. No design,
constraint or flow file caused the failure.

1. Free-space check
===================

``.ci/run`` now reads the free space of ``build/`` with ``df`` before
``make test`` and stops at once under 25 GB, with the figures. Before,
a full disk was seen only half an hour in. A CI run writes 12.2 GB under
``build/`` at its peak (R29 to R31 and R33, sampled every 20 s). The floor can
be raised with ``CI_MIN_FREE_GB``, which is the check's bad input. A
fresh clone of 3a130b4 with ``CI_MIN_FREE_GB=100000`` failed as it must:

.. code-block:: text

   build folder: /tmp/ci_bad/build, empty
   CI needs 100000 GB free for build/, and 76 GB are free

An unreadable ``df`` line fails as well.

2. CI's lanes
=============

CI runs three lanes side by side. The following table gives each lane's
end, in seconds from the start of ``.ci/run``, read from the lane's
last line (``make test`` prints a lane's output when it ends) and, for
the stages, from the databases' file times.

=====================================  ==========  ==========  ==========  ==========
Item                                   R29         R30         R31         R33
=====================================  ==========  ==========  ==========  ==========
commit                                 3a130b4     8cbfd8c     f00b563     aa3499d
revision B's cores                     7-11        7-14        7-14        7-14
revision B's early check               in lane     in lane     beside      beside
revision B's bench                     in lane     in lane     bench lane  bench lane
bench lane ends                        1,099       912         1,036       1,147
releases lane ends                     1,591       1,363       1,420       1,608
revision B's tree (4_cts.odb)          497         422         423         476
revision B's global route              541         452         463         544
revision B's detailed route            1,898       1,707       1,737       1,874
revision B's lane ends (CI's time)     1,953       1,776       1,781       1,917
exit status                            0           0           0           0
=====================================  ==========  ==========  ==========  ==========

R29 is the rehearsal of the free-space check: a fresh clone of 3a130b4,
run as the earlier rehearsals were (``env -i`` with the machine's PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE, HOME at /nonexistent), with nothing
else running. Revision B's detailed route on five cores took 1,357 s of
its 1,953 s.

R30 gave revision B's lane cores 12 to 14 as well, which the bench lane
leaves when it ends. Its detailed route took 1,255 s. The releases lane,
whose cores did not change, also ended 228 s sooner than in R29, so part
of R30's gain is the machine's and not the change's. R29 was the first
run after 41 GB had been removed, and its reads of the kit may have
started from a cold file cache. That cause was not checked.

R31 ran revision B's early sign-off check (83 s in R30, 93 s in R31)
beside its tree and routing steps, in one make call, and moved revision
B's bench (25 s) to the bench lane. It gained nothing: the tree step,
from the placed database to ``4_cts.odb``, took 336 s beside the check
against 267 s alone in R30, and the run took 1,781 s. The change stays,
since it was rehearsed at HEAD and costs nothing.

R33 is the rehearsal of commit aa3499d, whose lanes are R31's. It took
1,917 s. Every lane ended later than in R31 (bench 111 s, releases
188 s, revision B 136 s), so the spread is the machine's, as between R29
and R30.

3. Result
=========

CI met its aim of 30 minutes in R30 and R31, by 24 s and 19 s, and
missed it in R29 and R33 (1,953 s and 1,917 s). The same lanes took
1,781 s and 1,917 s, so the aim is not met reliably and stays open.
Revision B's detailed route (1,255 to 1,357 s on seven threads) is most
of the time, and it stays as it is, since revision B's layout stays that
of run R25. Its thread count is in the stage's content key, so more
threads would give another layout.

Every DEF that R29 to R31 and R33 compared came out equal to the development
build's by SHA-256: the final DEF of releases 1.1, 1.2, 1.3's spare base
and 1.3, and revision B's tree, global route and detailed route. Core
sets change no layout, since the results depend on the thread count
alone.
