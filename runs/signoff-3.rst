.. ===========================================================================
.. signoff-3.rst : whole sign-off from a clean checkout
.. ===========================================================================

=============================================
Run signoff-3: sign-off from a clean checkout
=============================================

1 Run
=====

Commit 16160f7 was cloned into an empty folder with no build cache and an
empty home folder, and ``make signoff FLOW_CORES=8`` rebuilt the level from
the RTL to GDS and ran the whole sign-off in both modes, then the own checks.
It took 37 min 48 s, most of it in DRC (2,197 s).

2 Results
=========

The verdict and the own checks were::

    PASS  drc          3 of 3 items passed, 2197 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nettle_pse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS scan_shift 8 chains of lengths 628 629 628 629 628 629 629 96, 1290 shifts
    PASS reset_x pk_tvalid, pk_tlast, hreadyout, hresp and irq_done known at 201 clk
         and 86 hclk edges after resets of 4 cycles
    PASS utilization 47.9% against the starting 46.0% (+1.9 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow ... SRAM advance 0.723 to 0.757 ns
    PASS clock_tree_fast ... SRAM advance 0.316 to 0.324 ns

The rebuilt final DEF is byte for byte the one that run signoff-2 judged, and
the record check found every main figure within 2% of ``runs/signoff.csv``.
The main figures are listed below.

=============================== ===============
Figure                          Value
=============================== ===============
Setup slack, func, slow         +1.019 ns
Setup slack, shift, slow        +26.538 ns
Hold slack, both modes, fast    +0.062 ns
Clock skew                      0.183 ns
Placed cells                    41,513
Logic cells at synthesis        34,220
Utilization                     47.9%
Power, workload                 25.27 mW
Static drop                     0.045%
DRC markers, router violations  0, 0
Coverage, lines and branches    99.6%, 98.7%
Mutants, all and control        93.3%, 95.0%
=============================== ===============

3 Not checked
=============

Crossings were searched in functional mode only, the kit's density rules
were not run, and the drop was fed at every TopMetal1 pin.
