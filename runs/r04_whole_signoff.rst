.. ===========================================================================
.. r04_whole_signoff.rst : routed layout and the first whole sign-off run
.. ===========================================================================

=====================================================
R4: routed layout and the first whole sign-off run
=====================================================

The flow was rebuilt from synthesis to GDS on the RTL of commit 3fec38d
with the fixes of R3 (``make final``, 10 threads), from the scripts of
commit 4857d1c, which are unchanged since. Synthesis gave 75,132 cells. The router left 0
violations. One ECO round met timing on the flow's own extraction, at
+0.004 ns setup and +0.023 ns hold, short of its 0.4 ns setup margin.

The whole sign-off run (``signoff run signoff/xtc.toml -j 12 --record``)
then judged the layout in all three modes at the slow, typical and fast
corners. It took 27 minutes. The following lines are from its report.

::

    PASS  lock, design, bench, size, coverage, mutants, placement, grid,
          antenna, macros, corners, exceptions, constrained, clocks, sdc,
          routing, lvs, goals
    OPEN  slack        57 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.27341 ns, u_winrf.g_column[0].column_q[87]/Q
               to u_winrf.g_port[20].operand[7]/D; 54 of 11104 endpoints miss, by 4.526 ns in all
          fail hold/func/fast_1p32V_m40C: -0.058432 ns, u_pktdec.staging[4].value_q[20]/Q
               to u_linebuf.odd_slot0_q[12]/SCD; 1 of 11102 endpoints miss
          fail removal/capture/fast_1p32V_m40C: -0.033481 ns, rst_n to u_rst.sync_q[1]/RESET_B
    OPEN  electrical   27 of 28 items passed
          fail port_buffers: 22 ports meet logic with no buffer or pad between
    figures: power_mw=78.114 setup_slack_ns=-0.27341 hold_slack_ns=-0.058453
             die_area_um2=3.4906e+06 cell_area_um2=1.1029e+06 wire_length_um=7.6568e+06

gatesim, equiv, rtl, structure, crossings, power, ir, drc and parasitics
passed every item of their own. They ended FAIL only because
``signoff/pending`` still listed them from before the layout existed. Those
rows were removed after the run. A second run of slack and electrical
alone (``--only slack,electrical``) with the new list gives OPEN.

The worst setup path, from ``timing/func/slow_1p08V_125C/setup.rpt``:

::

    u_winrf.g_column[0].column_q[87]/Q   (sg13g2_sdfrbpq_2)  0.649  2.724
    rebuffer5768/X                       (sg13g2_buf_1)      0.887  3.611
    rebuffer5769/X                       (sg13g2_buf_1)      0.722  4.333
    rebuffer5770/X                       (sg13g2_buf_1)      0.527  4.860
    _123193_/Y .. _123195_/Y             (a22oi, o21ai, a21oi) 0.540  5.400
    _123910_/Y                           (sg13g2_nand4_1)    0.717  6.118
    _124076_/Y                           (sg13g2_nor4_1)     0.932  7.050
    _132940_/Y                           (sg13g2_o21ai_1)    0.511  7.561
    u_winrf.g_port[20].operand[7]/D      required 7.288, slack -0.273

Diagnosis: each window flop drives up to 33 read ports. Placement left that
fan-out to a chain of three ``buf_1`` cells (2.1 ns together), and the mux
tree ends in minimum-size ``nand4_1`` and ``nor4_1`` gates on 30 to 40 fF
wires. The plan asked for a planned fan-out tree on the 1,080 flops, and
the RTL left it to repair. The next attempt is a planned tree (one copy of
each window column per lane band, or a sized buffer tree built before
placement), not a larger repair margin.

The other figures of the run are in the README's table. The following table
compares R3 and R4.

=====================  ==============  ==============
Figure                 R3 (trial)      R4
=====================  ==============  ==============
setup, func slow       -0.349 ns       -0.273 ns
endpoints failing      170             54
TNS                    -26.99 ns       -4.53 ns
hold, fast             0 (met)         -0.058 ns
removal, test modes    -0.032 ns       -0.033 ns
slew misses            5 pins          0
clock fanout misses    2 buffers       0
final netlist read     failed          passed
DRC (main rules)       not run         0 markers
LVS                    passed          passed
IR drop VDD / VSS      not run         0.10% / 0.08%
=====================  ==============  ==============

Not checked: the kit's extra DRC rules and the density rules (left out as
at a release over 10,000 cells), and glitch power (activity from a
zero-delay run).
