.. ===========================================================================
.. r32_view_drivers.rst : input drivers and corners of the timing models
.. ===========================================================================

=====================================================
R32: input drivers and corners of the timing models
=====================================================

A timing model that a top reads must hold the block's own arcs only. Two
faults of model writers are known. With several corners loaded in one
session, the fast model can take the slow corner's clock-to-output, which
hides hold misses at the top. A driving cell set on an input in the
constraints can be counted into every arc from that input. Run R32 tested
release 1.3's hand-off models (``build/views_eco2/lib``) for both, on the
development build of commit c7e8417 with ``flow/lib/views_timing.tcl`` as
committed after it.

1. One corner a session
=======================

``make views`` writes each corner's model in a session of its own
(``flow/views.mk``), and ``views_timing.tcl`` stops when its session names
more than one corner. Started by hand with ``FLOW_CORNERS="slow fast"``,
it stopped before reading the database, with exit status 1 and no file
written:

.. code-block:: text

   Error: views_timing.tcl, 18 views: one corner a session, not 'slow fast'

2. Input drivers
================

The hand-off models are written with the clock port undriven and with the
signed-off driving cells on the data inputs. ``VIEWS_DRIVERS=none`` now
leaves every port undriven. ``make eco2-view-drivers`` writes the three
models that way into ``build/views_eco2_drivers`` and compares each, byte
for byte, with the hand-off model (``checks/views/drivers.sh``):

.. code-block:: text

   PASS slow: the model is the same with and without input drivers
   PASS typ: the model is the same with and without input drivers
   PASS fast: the model is the same with and without input drivers
   view drivers: 3 of 3 corners pass

The driver-free constraints beside them hold no ``set_driving_cell``
line, against 44 in the hand-off constraints, so the two sessions did
read different constraints. ``make eco2-view-drivers-bad`` changes the
first table value of the driver-free slow model and sees the comparison
fail:

.. code-block:: text

   MISS slow: the models differ from line 955 on
   view drivers: 1 of 1 corners miss
   view drivers bad input: fails as it should

The router's model writer therefore counts no input driver into the
block's arcs, at any corner. Revision B's models were not tested.

3. Views unchanged
==================

The hand-off views were written again with the edited script. All 22
files equal run R27's (``runs/r27/views_eco2.sha256``, ``sha256sum -c``:
22 OK). ``make eco2-check-views`` passed (largest difference 0.0069 ns)
and ``make eco2-check-views-bad`` saw its copies fail. Both checks took
about a minute each on eight threads.

``make signoff`` now runs ``eco2-check-views``, ``eco2-check-views-bad``,
``eco2-view-drivers`` and ``eco2-view-drivers-bad`` after release 1.3's
views. Run R27 ran the first two by hand in its clone. No whole
``make signoff`` has run since these were added.
