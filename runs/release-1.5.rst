.. ===========================================================================
.. release-1.5.rst : release 1.5 of both grades from a clean clone
.. ===========================================================================

=====================================================================
Run release-1.5: both grades' sign-off, views and release bars
=====================================================================

1 Run
=====

Release 1.5 was cloned afresh at commit b655b01 into an empty folder, the
locked limits and bench were copied in, its ``build/`` was linked to an empty
cache folder, and ``make signoff SIGNOFF_ARGS=--record`` ran from 10:48:24 to
11:51:45 (3,801 s). It built both grades from RTL side by side (8 flow
threads each) to the same final DEFs as the checked builds of commit 8ea9781
(MD5 equal for both grades), signed off each with its own configuration
(6 threads each), and ran the own checks of both layouts. The views of both
grades followed side by side, then the comparison of their pin blocks, and
then both configurations with ``--release``, side by side with 7 threads
each. Continuous integration ran on a clean clone of commit 8ea9781, which
differs from b655b01 only in the tools' notes and the picture target, in
832 s while the release run's flows ran beside it.

=================================================== ========== ======== ============================
Step                                                Start      Status   Result
=================================================== ========== ======== ============================
``make signoff``                                    10:48:24   0        SIGNOFF PASS on both
                                                                        configurations, own checks
                                                                        passed on both
``make views GRADE=``, ``make views GRADE=138``     11:51:45   0, 0     26 of 26 checks each
``make views-pins``                                 11:54:48   0        167 pins, 218 rectangles
                                                                        equal
``signoff run --release``, both configurations      11:54:49   0, 0     SIGNOFF PASS, 31 checks
                                                                        each, record 21 of 21
``scripts/pin_table.py`` on the new abstract        11:58      0        no row changed in position,
                                                                        side, layer, direction or
                                                                        clock; a ``func_138`` column
=================================================== ========== ======== ============================

2 Sign-off
==========

Both configurations ended alike::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 82 s
    SIGNOFF PASS nettle_pse: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 82 s
    SIGNOFF PASS nettle_pse_138: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks of the 117.5 MHz grade read::

    PASS scan_shift 8 chains of lengths 629 629 630 629 630 629 630 100, 1292 shifts, every bit at its scan_out, spare flops left out: 39
    PASS utilization 49.0% against the starting 46.0% (+3.0 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 1.970 skew 0.206, clk SRAMs insertion 1.449 skew 0.034, hclk insertion 0.798 skew 0.008, SRAM advance 0.507 to 0.540 ns
    PASS clock_slew_func_slow 13010 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.138 ns at clkbuf_leaf_0__00559_/A (clk)
    PASS current_density worst 25.41% of the limit on Metal1 of VSS in build/signoff-end-feed/ir, 2988601 segments of 2 runs
    PASS idle_power power_mw 1.974 mW against at most 2.5 mW, build/signoff-idle/report.json

and those of the 138.24 MHz grade::

    PASS scan_shift 8 chains of lengths 629 629 630 629 630 629 630 100, 1292 shifts, every bit at its scan_out, spare flops left out: 39
    PASS utilization 49.5% against the starting 46.0% (+3.5 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 1.763 skew 0.167, clk SRAMs insertion 0.997 skew 0.032, hclk insertion 0.782 skew 0.019, SRAM advance 0.748 to 0.780 ns
    PASS clock_tree_fast func, SPEF 6_final.spef: clk registers insertion 0.791 skew 0.061, clk SRAMs insertion 0.479 skew 0.038, hclk insertion 0.335 skew 0.014, SRAM advance 0.292 to 0.329 ns
    PASS clock_slew_func_slow 13326 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.141 ns at clkbuf_leaf_4__00561_/A (clk)
    PASS current_density worst 32.42% of the limit on Metal1 of VSS in build/signoff-138-end-feed/ir, 3118653 segments of 2 runs
    PASS idle_power power_mw 2.473 mW against at most 2.84 mW, build/signoff-138-idle/report.json

The reset-X check passed on both with every control output known 201
``clk`` and 86 ``hclk`` edges after resets of four cycles.

3 Figures
=========

The figures of both grades, with release 1.4's for comparison, are listed
below.

============================= ============= =============== ================ ==========
Figure                        Release 1.4   117.5 MHz grade 138.24 MHz grade Target
============================= ============= =============== ================ ==========
Sustained power               44.016 mW     44.62 mW        42.42 mW         45.4 / 48.0
Whole-run power               not rerun     23.32 mW        23.25 mW         recorded
Idle power                    1.883 mW      1.974 mW        2.473 mW         2.5 / 2.84
Setup slack, slow, ``func``   +0.920 ns     +0.877 ns       +0.221 ns        0.8 / 0.2
Setup slack, slow, ``shift``  +26.20 ns     +27.16 ns       +27.07 ns        met
Hold slack, fast              +0.134 ns     +0.133 ns       +0.210 ns        0.1 / 0.1
Port skew (sign-off)          not listed    0.073 ns        0.091 ns         recorded
Static drop, straps / ends    0.145/0.444%  0.164/0.428%    0.221/0.505%     3%
Current density, worst        30.03%        25.41%          32.42%           100%
Synthesized cells             36,367        36,040          36,431           recorded
Placed cells                  46,132        45,680          47,470           recorded
Standard-cell area            673,465 um2   670,987 um2     689,700 um2      recorded
Coverage, lines / branches    99.4/97.2%    99.4/97.2%      99.4/97.2%       90%
Mutants, all / control        93.3/90%      93.3/90%        93.3/90%         85/70%
============================= ============= =============== ================ ==========

The 117.5 MHz grade's new layout draws 0.60 mW more than release 1.4 at the
sustained load. The first build of the folded sources, before the routed
setup repair, drew 44.58 mW (record grade-2), so the repair that took the
flow's slack from 0.853 to 0.926 ns costs about 0.04 mW and the rest comes
with the new layout itself. The grade stays 0.78 mW under its target.
The 138.24 MHz grade's 2.47 mW of idle power is 0.5 mW over the 117.5 MHz
grade's, nearly all of it in the clock trees (1.81 against 1.37 mW), which
switch 17.6% more often and carry the three delay buffers ahead of the
register tree's root.

4 Reports beside the sign-off
=============================

``make port-report`` and ``make fill-report`` ran on both layouts with the
sign-off's parasitics (specification, section 19.2, and design review,
DR-46 and DR-49). With every wire capacitance 10% higher the worst setup
falls from +0.877 to +0.697 ns at 117.5 MHz and from +0.221 to +0.087 ns at
138.24 MHz. The worst port group is ``smp_tvalid`` in both grades, +1.804
and +0.595 ns.

The stricter antenna deck (``make antenna-strict``) found no marker in its
31 rules on either grade's GDS. The kit's density deck (``make
density-report``) found the same eleven minimum-density rules with 71
markers on each grade, as on release 1.4's layout, which the top's fill must
clear. The layout pictures of both grades and the spare map were written
from the final DEFs, whose MD5 sums are 2bf326c2... (117.5 MHz) and
87139635... (138.24 MHz).

5 Not checked here
==================

The whole-run and idle power of release 1.4 were not rerun. The SRAMs' lower
power in the 138.24 MHz grade's window (16.71 against 19.52 mW) was not
traced. No droop simulation was run.
