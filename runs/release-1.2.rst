.. ===========================================================================
.. release-1.2.rst : release 1.2 from a clean clone of commit a3c9715
.. ===========================================================================

==================================================
Run release-1.2: sign-off, views and release bars
==================================================

1 Run
=====

Release 1.2 is commit a3c9715. It was cloned afresh into an empty folder,
the locked limits were copied in, its ``build/`` was linked to an empty
cache folder, and the three steps below were run in order, with eight
threads for the layout and six for each of the two sign-offs that run side
by side. The whole run took 5,547 s, beside another release run on the
machine.

=================================================== ========== ======== ==================
Step                                                Start      Status   Result
=================================================== ========== ======== ==================
``make signoff``: release 1.1 and its ECO to GDS,   19:46:44   0        SIGNOFF PASS on
the end-feed drop of both, both sign-offs side by                       both, own checks
side with the average and idle power, own checks                        passed on both
on both layouts
``make eco-views``                                  20:49:47   0        26 of 26 checks
``signoff run`` of the ECO with ``--release``       20:52:54   0        SIGNOFF PASS
=================================================== ========== ======== ==================

A first try of the same procedure on commit 107df54 (18:27 to 20:00) also
passed every step, with SIGNOFF PASS on both configurations and at the
release bars. Its own clock-tree check showed the ``hclk`` register skew of
the ECO at 0.494 ns, which commit a3c9715 corrected (run eco-3).

2 Sign-off of the two releases
==============================

Release 1.1's sign-off ended as before::

    SIGNOFF PASS nettle_pse: 31 passed; not applicable: frozen, rebuilt, levels

and the ECO's::

    PASS  frozen       7 of 7 items passed, 204 s
    PASS  drc          3 of 3 items passed, 2683 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 52 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse-eco: 32 passed; not applicable: rebuilt, levels

Release 1.1's sign-off passed its record check against the figures of run
release-1.1, with setup, hold, power and drop equal. The ECO's figures are listed in run eco-3. The own checks passed on both
layouts::

    PASS scan_shift 8 chains of lengths 628 630 628 629 628 629 629 98, 1292 shifts, every bit at its scan_out
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 1.590 skew 0.195, clk SRAMs insertion 1.061 skew 0.035, hclk insertion 1.285 skew 0.048, SRAM advance 0.515 to 0.551 ns
    PASS current_density worst 26.50% of the limit on Metal1 of VSS in build/signoff-eco-end-feed/ir, 3008325 segments of 2 runs

3 Views and release bars
========================

``make eco-views`` wrote the views from the ECO's database, with the
patched constraints and the power of the ECO's sign-off, and passed its 26
checks. The LEF equals release 1.1's byte for byte (SHA-256
``e74c86765bba...``), so ``doc/pins.rst`` is unchanged. The GDS view has the
bytes that the ECO's sign-off judged (SHA-256 ``3d1b48baa337a770...``). The models
give a leakage of 66.18, 81.19 and 287.6 uW at the slow, typical and
fast corners, and the typical views 48.02 mW at the sustained load against
the sign-off's 48.35 mW.

``signoff run signoff/nettle_pse_eco.toml --release`` repeated every check
at the release bars::

    PASS  frozen       7 of 7 items passed, 164 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 59 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse-eco: 32 passed; not applicable: rebuilt, levels

4 Not run
=========

The whole-run average and idle power, the stricter antenna deck and the
density report were not run on the ECO's layout. Release 1.1's ``make
views`` was not repeated; its views are those of run release-1.1.
