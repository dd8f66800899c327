.. ===========================================================================
.. r05_rc_correlation.rst : the flow's parasitics against sign-off's
.. ===========================================================================

======================================================
R5: correlation of the flow's parasitics with sign-off
======================================================

Run R4 found the flow's slack better than sign-off's on the same routed
layout: setup +0.004 ns against -0.273 ns, hold +0.023 ns against
-0.058 ns. This record finds the cause and the fix, before any path is
chased.

1. Cause
========

Sign-off extracts the routed layout once with the kit's rules and the
kit's via resistances, then scales capacitance by corner through the SPEF's
``C_UNIT`` line: 1.12 at slow, 1.00 at typical, 0.88 at fast (headers of
R4's ``parasitics/*.spef``). The flow up to R4 differed in three ways.

===========================  ============================  ===========================
Item                         Flow up to R4                 Sign-off
===========================  ============================  ===========================
routed capacitance, slow     nominal (1.00)                1.12 x nominal
routed capacitance, fast     nominal (1.00)                0.88 x nominal
via resistance, Via1-Via4    2 ohm (platform values)       20 ohm (kit's technology LEF)
estimates before routing     platform's stock unit values  --
===========================  ============================  ===========================

Total capacitance of R4's signal nets: the flow's extraction read
1,450.4 pF, sign-off's slow corner 1,593.4 pF (+9.9%). At the fast corner
the flow read 15.9% more than sign-off, which made hold look better.

2. Unit values for the estimates
================================

``flow/lib/rc_fit.py`` measured the routed length of every signal net on
each layer and its vias in R4's final DEF, and fitted per-layer
capacitance and resistance and per-via resistance to sign-off's slow SPEF
(86,336 nets, 7.66 m of wire; capacitance on nets of 20 um and more). The
result is ``flow/xtc/layer_rc.tcl`` (generated; ``make rc-fit``). The
following table compares the platform's stock values and the fit with
sign-off, as the median error per net by routed length.

==============  ======  ==========  ==========  ==========  ==========
Length          Nets    C stock     C fitted    R stock     R fitted
==============  ======  ==========  ==========  ==========  ==========
1 to 20 um      42,186  -11.0%      +18.7%      -71.8%      0.0%
20 to 100 um    27,121  -12.2%      +16.9%      -47.7%      0.0%
100 to 300 um   9,475   -23.9%      +3.5%       -34.6%      0.0%
300 to 1000 um  7,020   -37.1%      -7.4%       -31.3%      0.0%
over 1000 um    534     -42.9%      +7.2%       -9.8%       0.0%
==============  ======  ==========  ==========  ==========  ==========

Total capacitance: stock -30.1%, fitted +2.1%. On nets of 100 um and more
the fitted capacitance errs by -18.1% at the 10th percentile, -1.5% at the
median and +38.0% at the 90th: the coupling that a per-layer value cannot
see. Short nets carry pin-access and via capacitance that the per-micron
value leaves out, so they read high. Resistance fits exactly: the kit's
sheet resistance over the wire width (0.44 ohm/um on Metal2 to Metal5)
and 20 ohm a via; the platform's values had wires 1.4 to 5.7 times too
resistive and vias 10 times too light.

3. Fix
======

- The flow's estimates use the fitted values, with sign-off's capacitance
  scale per corner (``setup.tcl``).
- The routed flow extracts as sign-off does: the kit's rules, the kit's
  via resistances, one SPEF copy a corner with sign-off's ``C_UNIT``
  (``backend.tcl``, ``read_routed_parasitics``). The ECO reads the same.
- Repair margins follow from the residual. On routed stages the flow's
  and sign-off's extraction are the same computation, so the ECO's setup
  margin falls from 0.400 to 0.050 ns (0.8% of the period), hold stays at
  0.020 ns. Before routing, the residual is the spread above; placement
  and the tree keep their margins.

4. After
========

The routed flow and sign-off on the same layouts, R7 and R8, with the
fix. Figures of R8 (ECO round 1 against the whole sign-off run).

=====================================  ===========  ===========  ==========
Figure                                 Flow (ECO)   Sign-off     Residual
=====================================  ===========  ===========  ==========
total capacitance, slow corner         1,673.0 pF   1,642.0 pF   +1.9%
total capacitance, fast corner         1,314.5 pF   1,290.1 pF   +1.9%
worst setup slack, func, slow          +0.038 ns    +0.134 ns    -0.096 ns
worst hold slack, func, fast           +0.006 ns    +0.029 ns    -0.023 ns
=====================================  ===========  ===========  ==========

Up to R4 the flow read 0.28 ns of setup and 0.08 ns of hold better than
sign-off. With the fix it reads 0.096 ns and 0.023 ns worse: it is now on
the safe side. The rest of the difference is the final stage's fill and
the nets that the ECO rerouted, which the flow's SPEF was extracted
before. The ECO's margins (0.050 ns setup, 0.020 ns hold) stay; they lie
under the residual, which already falls on the safe side.
