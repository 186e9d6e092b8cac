.. ===========================================================================
.. antenna-4.rst : stricter antenna deck on the release 1.3 layout
.. ===========================================================================

================================================
Run antenna-4: stricter antenna deck, 1.3
================================================

The stricter copy of the kit's antenna deck, which counts a diode only where
it joins the gate below the metal under check (run antenna-2), ran on the
final GDS of release 1.3 (commit 8f74629, clean-clone build of run
release-1.3). The deck was built and run with the commands of ``make
antenna-strict`` on one thread, and its report database was counted with
``scripts/count_markers.py``. The target itself was not used, because it
would rebuild the layout in the checking tree. The run took 15 min 55 s
beside the density deck of run density-3 and reported::

    PASS markers none in 31 rules

The GDS carries its pin shapes on the kit's pin datatype over drawn metal.
The deck reads drawing datatypes only, and every one of the 218 top-level
pin shapes (165 on Metal2, 53 on TopMetal1) lies on drawn metal of its
layer, so the pins needed no step before the deck, as in runs antenna-2 and
antenna-3.

The layout holds the 69 input diodes of run antenna-2 and no diode of the
routed repair, against one (``ANTENNA_N``) in release 1.1. The router's
checks after global and detailed routing found no violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The sign-off's own antenna check of run release-1.3 also passed (0 nets
break an antenna rule).

The figures of this run are compared with run antenna-3 below.

============================ ============ ==============
Figure                       antenna-3    antenna-4
                             (1.1)        (1.3)
============================ ============ ==============
Diodes at input receivers    69           69
Diodes of the routed repair  1            0
Markers, stricter deck       0            0
Router antenna violations    0            0
Run time, stricter deck      13 min 6 s   15 min 55 s
============================ ============ ==============

The stricter deck is not part of sign-off. It judges the block alone, so
the top's wires on the block pins are covered only by the antenna areas in
the abstract, which no top has read yet. Release 1.2 (the ECO on release
1.1) was not run through the stricter deck.
