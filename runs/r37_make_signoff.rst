.. ===========================================================================
.. r37_make_signoff.rst : make signoff from a fresh clone, with the new views
.. ===========================================================================

===========================================================
R37: make signoff from a fresh clone, with the new views
===========================================================

Run R37 is the one command of sign-off, ``make signoff``, from a fresh
clone with a plain empty ``build/``, in an empty environment but the
machine's PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE, with HOME at
/nonexistent. It is the first whole ``make signoff`` since run R27, and
the first with the view steps of run records R32 and R35.

1. First try: a race of two content keys
========================================

The first try, from a clone of 26e6f4e, stopped one minute in:

.. code-block:: text

   rm: cannot remove 'build/xtc_eco2/src.key.new': No such file or directory
   make[1]: *** [flow/eco2.mk:23: build/xtc_eco2/src.key] Error 1

``make signoff`` runs two lanes side by side, and both run the rule of
release 1.3's source key. Each wrote the hash to the same
``src.key.new`` and renamed or removed it, so one lane found it gone.
Four make calls of that key side by side failed 6 times in 20. Commit
c714926 gives each call a temporary file of its own (``mktemp``) and
renames it into place: 0 failures in 20, and every key keeps its value.
Run R27 and the CI rehearsals had run the same rules without meeting the
race.

2. Second try
=============

The second try, from a clone of c714926, ended with exit 0 in 8,382 s
(2 h 20 min). All five databases were rebuilt; their final DEFs equal
R27's. SIGNOFF PASS for ``signoff/xtc.toml`` (30 passed),
``signoff/xtc_eco1.toml``, ``signoff/xtc_spare.toml`` and
``signoff/xtc_eco2.toml`` (31 passed each); SIGNOFF OPEN for
``signoff/xtc_b.toml`` on its goals alone (29 passed). Every own check
passed and every bad input failed, release 1.3's and revision B's view
checks included (141 or 142 sign-off paths a corner, equal within
0.000001 ns; six bad copies each). Release 1.3's views equal R35a's
hashes (``runs/r35/views_eco2.sha256``) but the three SPEF files, which
differ only in their ``*DATE`` line.
