.. ===========================================================================
.. antenna-3.rst : stricter antenna deck on the release 1.1 layout
.. ===========================================================================

================================================
Run antenna-3: stricter antenna deck, 1.1
================================================

``make antenna-strict`` ran the kit's antenna deck with the diode credit
removed for drivers that only a higher metal joins (run antenna-2) on the
final GDS of run signoff-5 (commit d889246), whose output buffers and decap
changed against release 1.0. It took 13 min 6 s and reported::

    PASS markers none in 31 rules

The sign-off's own antenna check of run signoff-5 also passed. The 69 input
diodes are unchanged, and one more diode (``ANTENNA_N``) was added by the
routed repair. Nothing else was checked in this run.
