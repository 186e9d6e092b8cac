.. ===========================================================================
.. release-1.6.rst : release 1.6 of both grades from a clean clone
.. ===========================================================================

=====================================================================
Run release-1.6: both grades' sign-off, views and release bars
=====================================================================

1 Run
=====

Release 1.6 was cloned afresh at commit e58f28d into an empty folder, the
locked limits and bench were copied in, its ``build/`` was linked to an empty
cache folder, and ``make signoff SIGNOFF_ARGS=--record`` ran from 16:21:25 to
17:21:13 (3,588 s). It built both grades from RTL side by side (8 flow
threads each) to the same final DEFs as the checked builds beside it (MD5
equal for both grades), ran the idle and sustained power, the end-fed drop
and the netlist run that records every SRAM access first, signed off each
grade with its own configuration (6 threads each), and ran the own checks of
both layouts. The views of both grades followed side by side, then the
comparison of their pin blocks, and then both configurations with
``--release`` side by side with 6 threads each, beside the stricter antenna
deck and the density report. The whole procedure took 5,719 s. Continuous
integration passed on a clean clone of the same commit in 985 s while the
release run's side runs and sign-off ran beside it.

=============================================== ======== ====== ==============================================================
Step                                            Start    Status Result
=============================================== ======== ====== ==============================================================
``make signoff``                                16:21:25 0      SIGNOFF PASS on both configurations, own checks passed on both
``make views GRADE=``, ``make views GRADE=138`` 17:21:13 0, 0   26 of 26 checks each
``make views-pins``                             17:23:36 0      167 pins, 218 rectangles equal
``signoff run --release``, both configurations  17:23:37 0, 0   SIGNOFF PASS, 31 checks each, record 21 of 21
``make antenna-strict``, both grades            17:23:37 0, 0   no marker in 31 rules on either grade
``make density-report``, both grades            17:38:19 0, 0   10 of 17 rules, 70 markers on each grade
``scripts/pin_table.py`` on the new abstract    17:57    0      no row changed
=============================================== ======== ====== ==============================================================

A first run of the same procedure on commit d6e9e83 (14:49:45 to 15:54:13)
signed off the 117.5 MHz grade, but the 138.24 MHz grade failed the own
clock-slew check, and with it the fault check that runs it::

    FAIL clock_slew_func_slow 3 pin edges over the clock-path limit, worst 0.154 ns against 0.150 ns at clkbuf_1_0_0__00538_/A
    Over: 0.154 ns against 0.150 ns at u_coh_accum.u_energy_gate.u_icg/GCLK (rise)
    ERROR faults       8 of 9 items passed, 42 s
            error clock_slew_limit: the command fails without the fault

The clock gate of the coherent energies drives its two first tree buffers
over a long net, which the tree builder saw only on placement estimates. The
routed repair now holds every clock net under 0.140 ns at the slow corner
and puts a ``sg13g2_buf_8`` beside a clock gate whose net is over it (commit
e58f28d). Its extraction read that net at 0.147 ns where the final parasitics
read 0.154 ns, so the aim keeps 10 ps below the limit. It found one such net
in each grade, and the worst clock pin is now 0.136 and 0.134 ns.

2 Sign-off
==========

Both configurations ended alike::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 36 s
    SIGNOFF PASS nettle_pse: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 37 s
    SIGNOFF PASS nettle_pse_138: 30 passed; not applicable: frozen, rebuilt, levels, record

The sustained and idle power goals left the configurations for the own
checks, so each configuration has one goal fewer than in release 1.5 and
three faults more. The own checks of the 117.5 MHz grade read::

    PASS sram_access 1099448 port clock rises recorded at 8.51 ns
    PASS scan_shift 8 chains of lengths 630 630 630 630 630 630 630 100, 1292 shifts, every bit at its scan_out, spare flops left out: 39
    PASS utilization 49.1% against the starting 46.0% (+3.1 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 1.962 skew 0.219, clk SRAMs insertion 1.443 skew 0.036, hclk insertion 0.911 skew 0.009, SRAM advance 0.500 to 0.536 ns
    PASS clock_slew_func_slow 13002 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.136 ns at clkbuf_0__00548_/A (clk)
    PASS current_density worst 29.67% of the limit on Metal1 of VSS in build/signoff-end-feed/ir, 3347809 segments of 2 runs
    PASS sustained_power counted power 50.527 mW against at most 51.4 mW
    PASS idle_power counted power 1.885 mW against at most 2.5 mW
    PASS whole_power counted power 31.329 mW

and those of the 138.24 MHz grade::

    PASS sram_access 1273706 port clock rises recorded at 7.234 ns
    PASS scan_shift 8 chains of lengths 630 630 630 630 630 630 630 100, 1292 shifts, every bit at its scan_out, spare flops left out: 39
    PASS utilization 49.6% against the starting 46.0% (+3.6 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 1.904 skew 0.204, clk SRAMs insertion 0.993 skew 0.051, hclk insertion 0.949 skew 0.010, SRAM advance 0.885 to 0.937 ns
    PASS clock_tree_fast func, SPEF 6_final.spef: clk registers insertion 0.830 skew 0.078, clk SRAMs insertion 0.473 skew 0.024, hclk insertion 0.423 skew 0.006, SRAM advance 0.344 to 0.368 ns
    PASS clock_slew_func_slow 12766 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.134 ns at eco_clock_buffer14655/A (clk)
    PASS current_density worst 28.77% of the limit on Metal1 of VSS in build/signoff-138-end-feed/ir, 3367339 segments of 2 runs
    PASS sustained_power counted power 51.412 mW against at most 54.0 mW
    PASS idle_power counted power 2.405 mW against at most 2.84 mW
    PASS whole_power counted power 32.501 mW

The reset-X check passed on both with every control output known 201
``clk`` and 86 ``hclk`` edges after resets of four cycles. The faults of
both configurations include ``sustained_power_raised``,
``idle_power_raised`` and ``sram_accesses_cut``, each seen to fail its check.
The sign-off's mutant draw left survivors 0, 7, 91 and 111, which
``make port-check`` and ``make proofs`` kill (record access-1).

3 Figures
=========

The figures of both grades, with release 1.5's (117.5 / 138.24 MHz) for
comparison, are listed below. Release 1.5's power is counted from record
count-1.

======================================= ================================== ======================= ======================= ===========================
Figure                                  Release 1.5                        117.5 MHz grade         138.24 MHz grade        Target
======================================= ================================== ======================= ======================= ===========================
Sustained power, counted                50.96 / 51.55 mW                   50.53 mW                51.41 mW                51.4 / 54.0 mW
Sustained power, reported               44.62 / 42.42 mW                   43.92 mW                42.12 mW                none
Whole-run power, counted                31.64 / 32.63 mW                   31.33 mW                32.50 mW                recorded
Idle power, counted                     2.12 / 2.62 mW                     1.89 mW                 2.40 mW                 2.5 / 2.84 mW
Setup slack, slow, ``func``             +0.877 / +0.221 ns                 +0.818 ns               +0.311 ns               0.8 / 0.2 ns
Hold slack, fast                        +0.133 / +0.210 ns                 +0.121 ns               +0.206 ns               0.1 ns
Port skew (sign-off)                    0.073 / 0.091 ns                   0.087 ns                0.084 ns                recorded
Static drop at the bound, straps / ends not at a bound                     0.237 / 0.463%          0.171 / 0.497%          3%
Current density at the bound, worst     not at a bound                     29.67%                  28.77%                  100%
SRAM advance, slow                      0.507 to 0.540 / 0.748 to 0.780 ns 0.500 to 0.536 ns       0.885 to 0.937 ns       0.3 to 0.8 / 0.7 to 1.1 ns
SRAM advance, fast                      0.183 to 0.201 / 0.292 to 0.329 ns 0.185 to 0.198 ns       0.344 to 0.368 ns       0.1 to 0.5 / 0.28 to 0.5 ns
Clock-path slew, worst, slow            0.138 / 0.141 ns                   0.136 ns                0.134 ns                0.150 ns
Decap                                   3,500 pF                           4,000 pF, 105,603 cells 4,000 pF, 105,538 cells 4,000 pF
Synthesized cells                       36,040 / 36,431                    36,296                  36,513                  recorded
Placed cells                            45,680 / 47,470                    45,899                  47,414                  recorded
Standard-cell area                      670,987 / 689,700 um2              674,652 um2             692,473 um2             recorded
Coverage, lines / branches              99.4 / 97.2%                       99.4 / 97.2%            99.4 / 97.2%            90%
Mutants, all / control                  93.3 / 90%                         93.3 / 90%              93.3 / 90%              85 / 70%
======================================= ================================== ======================= ======================= ===========================

The sign-off's own power figure, 69.94 and 68.14 mW, carries the bound of
``signoff/sram_bound.toml`` (26.02 mW over the eight SRAMs) on top of the
power check's 43.92 and 42.12 mW, and stands open in ``signoff/pending``.
The 117.5 MHz grade's counted power fell by 0.43 mW from release 1.5, close
to the access recovery's 0.46 mW, and stays 0.87 mW under its target. Its
setup slack of +0.818 ns is 0.059 ns under release 1.5's, where the flow's
final report read +0.921 ns, and keeps 0.018 ns over its goal.

The views' typical, slow and fast models carry each corner's counted
correction (+6.61, +5.49 and +8.40 mW at 117.5 MHz; +9.29, +7.74 and
+11.79 mW at 138.24 MHz). Their power at the sustained load is listed below,
before the correction (analysis) and with it (counted). The views' check
compared the typical models with the counted power within 3% (50.15 against
50.53 mW, 51.09 against 51.41 mW).

======= =================== ================== ==================== ===================
Corner  117.5 MHz, analysis 117.5 MHz, counted 138.24 MHz, analysis 138.24 MHz, counted
======= =================== ================== ==================== ===================
Slow    35.92 mW            41.41 mW           34.45 mW             42.19 mW
Typical 43.53 mW            50.15 mW           41.79 mW             51.09 mW
Fast    55.07 mW            63.47 mW           52.84 mW             64.63 mW
======= =================== ================== ==================== ===================

4 Reports beside the sign-off
=============================

``make port-report`` and ``make fill-report`` ran on both layouts with the
sign-off's parasitics. With every wire capacitance 10% higher the worst setup
falls from +0.818 to +0.606 ns at 117.5 MHz and from +0.311 to +0.143 ns at
138.24 MHz. The worst port group is ``smp_tvalid`` in both grades, +1.653
and +0.461 ns. Both grades' LEF pin blocks equal release 1.5's as well as
each other's (``scripts/compare_lef_pins.py`` on release 1.5's and 1.6's
abstracts of each grade).

The stricter antenna deck found no marker in its 31 rules on either grade's
GDS. The kit's density deck found ten minimum-density rules with 70 markers
on each grade, one rule fewer than release 1.5 (``M1.j`` now passes), which
the top's fill must clear. The layout pictures of both grades and the spare
map were written from the final DEFs, whose MD5 sums are 1be1875e... (117.5
MHz) and 91b0a6a1... (138.24 MHz).

5 Not checked here
==================

No droop simulation was run. The count of release 1.2 was made at RTL,
since its netlists no longer exist. ``make eco-views`` was not run; it has no
sustained power run or count of its own.
