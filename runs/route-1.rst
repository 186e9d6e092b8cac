.. ===========================================================================
.. route-1.rst : first routed layout and GDS
.. ===========================================================================

=========================================
Run route-1: first routed layout and GDS
=========================================

1 Run
=====

The depth-8 netlist was taken from placement through the clock trees of run
cts-1, global routing, detailed routing, fill and the final database to GDS
with ``make gds``. Global routing used the layer adjustments of the flow
(0.65 on Metal2, 0.50 on Metal3, 0.15 above), antenna repair ran after
global and after detailed routing, and the rows were filled with the plain
fill cells. The whole flow from synthesis to GDS took about a minute on 8
threads.

2 Global route
==============

The first routes overflowed on 1,102 gcell edges. Five rounds of rerouting
removed the overflow, and the final congestion report reads as follows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          230548         48007           20.82%             0 /  0 /  0
    Metal3          399352         78570           19.67%             0 /  0 /  0
    Metal4          555955         85105           15.31%             0 /  0 /  0
    Metal5          872487        142041           16.28%             0 /  0 /  0
    Total          2058342        353723           17.18%             0 /  0 /  0

The tightest area lies over the west edge of ``u_coh_hi`` at (2,362, 158) um,
where only Metal5 crosses the macro, at 96% of what detailed routing can
fill. Repair at global route resized 633 cells and added 48 hold buffers,
and 16 diodes were put on nets over the antenna ratio.

3 Detailed route
================

Detailed routing ended with no violation after five rounds. The antenna
check then found 165 nets over the ratio, which were mended with jumpers and
9 diodes and routed again, and the final check found none. The wire is
2,572,198 um long (Metal2 466 mm, Metal3 747 mm, Metal4 536 mm, Metal5
823 mm) with 306,779 vias.

4 Results
=========

The final slack below was timed on the extracted parasitics of the final
database by ``make final-report``, in ns.

========== ========= ======== ==========
Group      Setup WNS Hold WNS Slow hold
========== ========= ======== ==========
all        1.414     0.067    0.165
SRAM read  1.627     1.447    4.234
SRAM input 3.737     0.067    0.165
butterfly  1.462     0.099    0.297
product    1.414     0.121    0.373
ports      1.897     0.074    0.284
========== ========= ======== ==========

The design area is 1,622,749 um2, 48% of the core, and the router's checker
reports no violation. Run signoff-1 judged this layout.
