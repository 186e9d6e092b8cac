.. ===========================================================================
.. density-3.rst : the kit's density rules on the release 1.3 layout
.. ===========================================================================

==================================================
Run density-3: densities left to the top, 1.3
==================================================

1 Run
=====

The kit's density deck ran on the final GDS of release 1.3 (commit 8f74629,
clean-clone build of run release-1.3), with the commands of ``make
density-report``: ``run_drc.py --density_only --density_thr=4`` and
``scripts/count_markers.py --report`` on its report database. The target
itself was not used, because it would rebuild the layout in the checking
tree. The run took 9 min 36 s (575.68 s by the deck's log) beside the
stricter antenna deck of run antenna-4. The block still carries no metal
fill. Its pin shapes are drawn on the kit's pin datatype over drawn metal,
and the deck reads only the drawing, filler and slit datatypes, so the pins
need no step before the deck, as in runs density-1 and density-2.

2 Result
========

The deck executed 37 rules. Eleven have markers, 71 in all, the same rules
and count as in run density-2::

    M1.j: 1
    M2.j: 1
    M2Fil.h: 16
    M3.j: 1
    M3Fil.h: 16
    M4.j: 1
    M4Fil.h: 16
    M5.j: 1
    M5Fil.h: 16
    TM1.c: 1
    TM2.c: 1
    REPORT markers 71 in 11 of 18 rules

``AFil.g`` and ``M1Fil.h`` pass again, and so do all maximum densities,
``GFil.g``, ``LBE.i`` and the slit rules. Each marker of this deck gives
the measured ratio, so the table below reads the block's density from the
report database, for the window rules as the lowest of the 16 windows.

============== ============================= ========= ============ ============
Rule           Measure                       Minimum   density-2    density-3
                                                       (1.1)        (1.3)
============== ============================= ========= ============ ============
M1.j           Metal1, whole die             35%       34.3%        34.47%
M2.j           Metal2, whole die             35%       14.0%        14.06%
M3.j           Metal3, whole die             35%       16.5%        16.67%
M4.j           Metal4, whole die             35%       16.0%        16.00%
M5.j           Metal5, whole die             35%       9.6%         9.16%
M2Fil.h        Metal2, lowest window         25%       16 windows   9.63%
M3Fil.h        Metal3, lowest window         25%       16 windows   10.94%
M4Fil.h        Metal4, lowest window         25%       16 windows   11.20%
M5Fil.h        Metal5, lowest window         25%       16 windows   5.10%
TM1.c          TopMetal1, whole die          25%       2.9%         2.87%
TM2.c          TopMetal2, whole die          25%       0.0%         0.00%
============== ============================= ========= ============ ============

Metal1 remains 0.53 points (18,946 um2) short of its minimum. The top must
still add fill on Metal1 to Metal5 and on both top metals over the block.
Fill changes the block's wire capacitance, which its timing (setup
+0.920 ns, hold +0.134 ns, run release-1.3) does not hold.

3 Not checked
=============

The report database lists 18 of the 37 rules, the eleven with markers and
the seven slit rules, so that the other rules pass rests on the deck's log. The windows that pass were not read
out. The effect of fill on timing and on the drop was not analysed.
