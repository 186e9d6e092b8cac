.. ===========================================================================
.. place-2.rst : timing-driven global placement
.. ===========================================================================

===========================================
Run place-2: timing-driven global placement
===========================================

1 Change
========

Run place-1 left 57 endpoints in ``u_coh_accum`` up to 1.01 ns short of the
compute clock after detailed placement, on paths whose weak gates drive long
wires. Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``) sizes and
buffers such nets while it places, so it was tried on the same netlist in a
separate build folder and then made the flow's setting.

The repair inside global placement puts inverter pairs on some scan nets,
for example between ``scan_in[0]`` and the first flop of chain 0. The chains
stay whole and uninverted, and the floorplan check traces them through
buffers and inverters.

2 Results
=========

The table below compares the two runs after detailed placement, setup at the
slow corner and hold at the fast corner, in ns.

========== ================ ================ ================ ================
Group      Setup WNS before Setup WNS after  Hold WNS before  Hold WNS after
========== ================ ================ ================ ================
all        -1.012           0.571            -0.256           -0.230
SRAM read  0.329            0.876            1.835            1.834
crossbars  1.486            1.378            0.101            0.149
butterfly  0.168            0.905            0.099            0.100
product    0.345            0.930            0.102            0.102
sorter     1.158            1.539            0.159            0.162
ports      1.029            1.539            0.199            0.162
========== ================ ================ ================ ================

The accumulators, which failed before, have 0.571 ns of setup slack. Setup
TNS went from -24.270 to 0. All 187 hold failures end at SRAM inputs (TNS
-21.698 ns at the fast corner, worst -0.566 ns at the slow corner) and wait
for the clock tree. The design area is 1,636,689 um2, 47.3% of the core,
with 42,938 standard cells.

The checks of the flow passed on this run, as listed below.

=============================== =========================================
Check                           Result
=============================== =========================================
``make ci-flow``                all four checks pass
``make check-floorplan``        all pass, chains of 667 or 668 flops on
                                ``clk`` and 96 on ``hclk``, 1,072 SRAM
                                supply columns crossed by straps
``make equiv``                  EQUIVALENT (mode replace, ``scan_en`` at 0)
``make early``                  SIGNOFF PARTIAL, lock, constrained, sdc and
                                exceptions pass
=============================== =========================================

A global route of the placed database, outside the flow, ended with no
overflow at 16.6% usage.

3 Not checked
=============

No clock tree, routing or extraction was run, so slack rests on placement
estimates with ideal clocks, and there is no DRC count.
