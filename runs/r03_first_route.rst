.. ===========================================================================
.. r03_first_route.rst : first routed layout and trial sign-off
.. ===========================================================================

=============================================
R3: first routed layout and trial sign-off
=============================================

The clock tree, repair, routing, ECO and GDS stages ran on R2's placement.
The router left 0 violations. The flow's own timing after the ECO gave
+0.045 ns setup and +0.059 ns hold. The hold-buffer share was 1.638%
(limit under 2%). The GDS has no shape on TopMetal2.

Sign-off's timing and layout groups were then run on this layout
(``signoff run --only timing`` and ``--only layout``, with a copy of the
configuration pointing at the trial files). The following lines are from
those runs.

::

    fail setup/func/slow_1p08V_125C: -0.34909 ns, u_winrf.g_column[3].column_q[10]/Q
         to u_winrf.g_port[21].operand[0]/D; 170 of 11103 endpoints miss, by 26.99 ns in all
    fail removal/capture/fast_1p32V_m40C: -0.031754 ns, rst_n to u_rst.sync_q[1]/RESET_B
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_linebuf.u_lb0.u_mem/A_DIN[53] 0.8935 ns (at most 0.5952)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_6_2_0_clk/X 10 (at most 8)
    fail slow_1p08V_125C: 721 of 85725 loaded nets have no or partial parasitics: scan_enable_tree_1_0 ...
    error run: yosys exited with 1: Cannot add cell `\scan_enable_tree_1_0' because a signal
         with the same name was already created

The placement, macros, grid, routing and antenna checks passed.

Diagnosis and fixes:

- The flow's wire estimate is lighter than sign-off's extraction, which
  takes the kit's RC rules and adds 12% of capacitance at the slow corner.
  The window read trees (a weak buffer tree on each window flop, then
  minimum-size ``nand4_1`` gates on long wires) lose 0.39 ns between the
  two. The ECO now aims at a 0.4 ns setup margin and repairs slew with a
  25% margin. R4 shows that the margin was not reached.
- Two clock buffers drive 10 and 9 sinks against the kit's fanout limit of
  8, after the macro clock pins were hung on upper taps for their advance.
- The removal miss is the test-mode path of ``rst_n`` straight into the
  synchronizer's reset pins at the fast corner, with a 0 ns minimum input
  delay. It needs a delay cell on that input.
- The scan-enable buffers and their nets had the same names, so the final
  netlist declared each name twice. The names now differ (commit 6d2e684).
