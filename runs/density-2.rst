.. ===========================================================================
.. density-2.rst : the kit's density rules on the release 1.1 layout
.. ===========================================================================

==================================================
Run density-2: densities left to the top, 1.1
==================================================

1 Run
=====

``make density-report`` ran the kit's density deck (``run_drc.py
--density_only``) on the final GDS of run signoff-5 (commit d889246), which
holds 3,500 pF of decap cells against 1,100 pF in run density-1. It took
7 min 45 s beside other jobs. The block still carries no metal fill.

2 Result
========

Eleven rules have markers (71 in all), against thirteen in run density-1.
``AFil.g`` (Activ over the whole die) and ``M1Fil.h`` (Metal1 in every
800 x 800 um window) now pass, because the decap cells draw more Activ,
GatPoly and Metal1 than the plain filler they replace. The rules with
markers are listed below, with the block's density over the whole die
where the rule judges the whole die, computed from the deck's missing area.

============== ==================================== ========= ===========
Rule           Measure                              Minimum   Block
============== ==================================== ========= ===========
M1.j           Metal1, whole die                    35%       34.3%
M2.j           Metal2, whole die                    35%       14.0%
M3.j           Metal3, whole die                    35%       16.5%
M4.j           Metal4, whole die                    35%       16.0%
M5.j           Metal5, whole die                    35%       9.6%
M2Fil.h        Metal2 and fill, each window         25%       16 windows
M3Fil.h        Metal3 and fill, each window         25%       16 windows
M4Fil.h        Metal4 and fill, each window         25%       16 windows
M5Fil.h        Metal5 and fill, each window         25%       16 windows
TM1.c          TopMetal1, whole die                 25%       2.9%
TM2.c          TopMetal2, whole die                 25%       0.0%
============== ==================================== ========= ===========

The top must still add fill on Metal1 to Metal5 and both top metals over the
block. Fill changes the block's wire capacitance, which its timing (setup
+0.940 ns, hold +0.128 ns, run signoff-5) does not hold.

3 Not checked
=============

The report database lists only the rules with markers, so that the others
pass rests on the deck's log. The windowed densities were not read out, only
the windows that miss. The effect of fill on timing and drop was not
analysed.
