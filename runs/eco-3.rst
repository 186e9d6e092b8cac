.. ===========================================================================
.. eco-3.rst : the start crossing's ECO, signed off in run release-1.2
.. ===========================================================================

===========================================================
Run eco-3: functional ECO of the start crossing, signed off
===========================================================

1 Runs
======

The ECO was signed off twice from clean clones, each time beside release
1.1's own sign-off in the same ``make signoff``. The first try (commit
107df54) passed every check of both configurations, but its own clock-tree
check showed the ``hclk`` register skew at 0.494 ns against release 1.1's
0.037 ns. The two flops of the new synchronizer had joined
``clknet_leaf_0_hclk``, the nearest leaf with fewer than eight sinks, which
drives the performance counters' clock gate. That leaf is balanced for the
registers behind the gate, so it arrives about 0.49 ns early. The stage now
joins only leaves that drive flops alone, and the second try (commit
a3c9715, run release-1.2) put both stages on ``clknet_leaf_1_hclk`` and read
0.048 ns. ``refused`` is on ``clknet_leaf_57_clk`` in both. The figures
below are those of run release-1.2 unless the first try is named.

2 Size
======

The patch writer found 19 changed sinks, 3 new registers, no removed
register and 20 cells to copy, as in the trial (run eco-2). The ECO stage
then changed the layout as listed below.

====================================== ========= ======================================
Change                                 Count     Cells
====================================== ========= ======================================
Gates of the new cones                 20        from the patched netlist, prefix ``eco_``
Scan flops                             3         ``refused`` (chain 1), ``u_sync_refused``
                                                 stages 1 and 2 (chain 7)
Tie cells                              2         reset pins of the synchronizer stages
Hold buffers                           0         none needed on the chosen leaves
Gates removed                          15        the replaced cones of release 1.1
Fill cells removed                     39        sites of the new cells
Fill cells added                       59        the rows closed again after routing
Decap cells moved or removed           0         92,294 cells, 3,500 pF remain
====================================== ========= ======================================

3 Frozen layout and targets
===========================

The frozen check compared the final DEF with release 1.1's saved final DEF
and kept ports, pins, pin order, outline, placement and the clock tree, with
15 removed gates and 3 new clock sinks excepted. Its figures against the
targets of specification section 16.3 are listed below.

================= ======== ==================
Figure            Target   Run release-1.2
================= ======== ==================
cells_added       <= 37    25
cells_removed     <= 20    15
cells_resized     <= 5     0
cells_moved       0        0
nets_rerouted     <= 150   96
setup_slack_ns    >= 0.92  +0.940
hold_slack_ns     >= 0.108 +0.128
================= ======== ==================

4 Before and after
==================

The table below sets the ECO's sign-off beside release 1.1's, both from
run release-1.2.

=================================== ============= =============
Figure                              Release 1.1   ECO
=================================== ============= =============
Setup slack, func, slow             +0.940 ns     +0.940 ns
Hold slack, fast, both modes        +0.128 ns     +0.128 ns
Setup slack, shift, slow            +26.64 ns     +26.14 ns
Power at the sustained load         48.34 mW      48.35 mW
Drop, fed at the strap crossings    0.184%        0.184%
Drop, fed at the stripe ends        0.478%        0.478%
Current density, worst              26.5%         26.5%
DRC markers, router violations      0, 0          0, 0
LVS                                 clean         clean
Wire length                         2,576,012 um  2,581,462 um
Vias                                310,036       310,296
Placed cells                        42,883        42,893
Scan chains 1 and 7                 629, 96       630, 98
``hclk`` register skew, slow        0.037 ns      0.048 ns
=================================== ============= =============

The equivalence check proved the ECO's final netlist equal to the synthesis
of the patched RTL, and the rtl check matched it to the patched RTL (678 of
15,998 compare points on random cycles, the coherent squarers, as before).
Gate simulation of all twelve bench runs passed on both netlists. The own
checks (scan shift through all eight chains with the new flops, four-state
reset, utilization, clock tree and SRAM advance, clock slew, current
density) passed on the ECO layout, and each caught its planted fault there.

5 Not checked
=============

The whole-run average and the idle power were not run on the ECO layout;
its sustained power differs from release 1.1's by 0.03%. The stricter
antenna deck and the density report were not run on the ECO's GDS. The
decap was not moved, so its derivation stands unchanged.
