.. ===========================================================================
.. release-1.7.rst : release 1.7 of both grades from a clean clone
.. ===========================================================================

=====================================================================
Run release-1.7: both grades filled, signed off and handed off
=====================================================================

1 Run
=====

Release 1.7 was cloned afresh at commit f9fc370 into an empty folder, the
locked limits and bench were copied in, its ``build/`` was linked to an empty
cache folder, and ``make signoff SIGNOFF_ARGS=--record`` ran from 21:19:45 to
22:57:14 (5,849 s). It built both grades from RTL side by side (8 flow threads
each), filled them, ran the idle and sustained power, the end-fed drop and the
netlist run that records every SRAM access first, signed off each grade with
its own configuration (6 threads each) beside the stricter antenna deck, and
ran the own checks of both layouts, the density deck among them. The views of
both grades followed side by side, then the comparison of their pin blocks
with each other and with release 1.6's, and then both configurations with
``--release`` side by side, beside the density deck on two instances of the
117.5 MHz grade at the chip's pitch. The same deck on two instances of the
138.24 MHz grade followed, and the whole procedure took 9,701 s. Continuous
integration passed on a clean clone of the same commit with an empty HOME in
873 s, beside the release run.

The steps and their results are listed below.

============================================== ======== ======= ==============================================================
Step                                           Start    Status  Result
============================================== ======== ======= ==============================================================
``make signoff``                               21:19:45 0       SIGNOFF PASS on both configurations, own checks passed on both
``make views``, both grades                    22:57:14 0, 0    26 of 26 checks each
``make views-pins``, and against release 1.6   22:59:35 0, 0, 0 167 pins, 218 rectangles equal
``signoff run --release``, both configurations 22:59:35 0, 0    SIGNOFF PASS, 31 checks each, record 21 of 21
``make density-pair``, 117.5 MHz               22:59:35 0       no marker of the block's rules on the pair
``make density-pair``, 138.24 MHz              23:47:02 0       no marker of the block's rules on the pair
``scripts/pin_table.py`` on the new abstract   23:50    0       no row changed
============================================== ======== ======= ==============================================================

2 Sign-off
==========

Both configurations ended alike::

    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 980 s
    SIGNOFF PASS nettle_pse: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       11 of 11 items passed, 1034 s
    SIGNOFF PASS nettle_pse_138: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC ran 862 KLayout rules of the kit's main and extra decks on each
filled GDS, with no marker, and held the GDS to the database with no shape
or cell missing. The LVS found 0 opens, 0 shorts and 0 port faults with the
fill on the GDS. The density deck of the sign-off stays off (reason in
``signoff/nettle_pse_common.toml``). The faults check gained two entries,
``fill_capacitance_doubled`` and ``fill_removed``, and the second runs the
kit's density deck twice, which took most of its 980 and 1,034 s. The
sign-off's slack, without fill, read +0.941 and +0.388 ns of setup at the slow
corner in ``func`` and +0.160 and +0.212 ns of hold at the fast corner. The
stricter antenna deck, which now runs beside the whole sign-off, found no
marker in its 31 rules on either grade. ``--record`` wrote 19 figures of each
grade to ``runs/signoff.csv``.

3 Own checks
============

The own checks of the 117.5 MHz grade read::

    PASS utilization 48.9% against the starting 46.0% (+2.9 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final_fill_slow.spef: clk registers insertion 2.186 skew 0.214, ..., SRAM advance 0.626 to 0.657 ns
    PASS clock_tree_fast func, SPEF 6_final_fill_fast.spef: clk registers insertion 0.894 skew 0.114, ..., SRAM advance 0.165 to 0.196 ns
    PASS clock_slew_func_slow 13274 pin edges within the clock-path limit, SPEF 6_final_fill_slow.spef; worst 0.144 ns at clkbuf_leaf_0__00549_/A (clk)
    PASS fill_timing_func_slow setup +0.916 ns (at least 0.800), hold +0.430 ns (at least 0.000), with fill
    PASS fill_timing_func_fast setup +3.326 ns (at least 0.000), hold +0.158 ns (at least 0.100), with fill
    PASS density no marker of the block's rules, 1 TM2 marker left to the chip, no TopMetal2 shape under nettle_pse, global densities of 10 layers read
    PASS current_density worst 24.39% of the limit on Metal1 of VSS in build/signoff-end-feed/ir, 3358371 segments of 2 runs
    PASS sustained_power counted power with fill 50.553 mW against at most 51.4 mW
    PASS idle_power counted power with fill 1.898 mW against at most 2.5 mW
    PASS whole_power counted power with fill 31.348 mW

and those of the 138.24 MHz grade::

    PASS utilization 49.6% against the starting 46.0% (+3.6 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final_fill_slow.spef: clk registers insertion 1.881 skew 0.174, ..., SRAM advance 0.803 to 0.831 ns
    PASS clock_tree_fast func, SPEF 6_final_fill_fast.spef: clk registers insertion 0.855 skew 0.071, ..., SRAM advance 0.300 to 0.342 ns
    PASS clock_slew_func_slow 13522 pin edges within the clock-path limit, SPEF 6_final_fill_slow.spef; worst 0.140 ns at clkbuf_leaf_11__00545_/A (clk)
    PASS fill_timing_func_slow setup +0.344 ns (at least 0.200), hold +0.572 ns (at least 0.000), with fill
    PASS fill_timing_func_fast setup +2.186 ns (at least 0.000), hold +0.212 ns (at least 0.100), with fill
    PASS density no marker of the block's rules, 1 TM2 marker left to the chip, no TopMetal2 shape under nettle_pse, global densities of 10 layers read
    PASS current_density worst 30.36% of the limit on Metal1 of VSS in build/signoff-138-end-feed/ir, 3351685 segments of 2 runs
    PASS sustained_power counted power with fill 51.347 mW against at most 54.0 mW
    PASS idle_power counted power with fill 2.359 mW against at most 2.84 mW
    PASS whole_power counted power with fill 32.445 mW

The scan shift, reset and SRAM access checks passed as in release 1.6 (8
chains, 1,292 shifts; control outputs known 201 ``clk`` and 86 ``hclk`` edges
after resets of 4 cycles; 1,099,448 and 1,273,706 port clock rises). The fill
adds 0.325 and 0.311 mW to the sustained power, 0.020 and 0.029 mW in idle,
and 0.203 and 0.201 mW over the whole run. The final DEFs of both grades are
equal to those of the checked builds beside the run (MD5 59fd4b5d... and
5864bf27...), so the records fill-2 and the integration notes hold for this
run.

4 Views and release bars
========================

The views of both grades passed all 26 of their checks. Their GDS carries the
fill, and their SPEF and Liberty the parasitics with fill at each corner. The
typical power session read the power run's SRAM models and matched the
counted power with fill::

    PASS power_signoff ... internal_power 40.8 against 40.8, switching_power 9.659 against 9.663, leakage_power 0.0916 against 0.0916, power 50.55 against 50.55
    PASS power_signoff ... internal_power 40.62 against 40.62, switching_power 10.64 against 10.64, leakage_power 0.09192 against 0.09192, power 51.35 against 51.35

``make views-pins`` found the two grades' LEF pin blocks equal, and
``scripts/compare_lef_pins.py`` found each grade's equal to release 1.6's::

    PASS lef_pins 167 pins and 218 rectangles equal in direction, use, layer and position, macro size 3273.81 x 1091.27 um

Both configurations passed with ``--release``, which leaves the kit's extra
DRC rules out at this size::

    PASS  faults       11 of 11 items passed, 963 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       11 of 11 items passed, 1001 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse_138: 31 passed; not applicable: frozen, rebuilt, levels

The two ``tool:`` rows of ``signoff/pending`` hold keys of the project's own
(``nettle_pse*:sram_access_energy`` and ``nettle_pse*:fill_parasitics``),
which the sign-off leaves to the own checks.

5 Two instances at the chip's pitch
===================================

``make density-pair`` placed two instances of each grade's GDS side by side
at the chip's pitch of 3,274.08 um and ran the kit's density deck on the
pair, and ``scripts/pair_gds.py`` read every window of 800 x 800 um at a
step of 400 um. The lowest windows of the pair, and those that cross the
seam between the two instances, are listed below in percent.

=========================== ====== ====== ====== ====== ====== =========
Grade and windows           Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
=========================== ====== ====== ====== ====== ====== =========
117.5 MHz, all              37.23  28.88  29.77  30.45  30.72  20.00
117.5 MHz, across the seam  37.23  55.62  55.36  56.23  57.92  40.19
138.24 MHz, all             38.26  28.33  29.93  28.45  30.95  19.39
138.24 MHz, across the seam 38.41  54.30  54.82  55.89  57.22  39.30
=========================== ====== ====== ====== ====== ====== =========

The band at the outline leaves the seam's windows far above the 25% minimum,
since each of them holds the fill of both instances. The highest window of
either grade reads 61.2%, under the 75% maximum. TopMetal1 has no window rule
in the kit's deck. The deck found no marker of the block's rules on the pair
of either grade; each pair's TM2.c marker is the chip's.

6 Not checked
=============

The sign-off's timing and power read the layout without its fill (record
fill-1); the own checks read the parasitics with fill, extracted with the
fill drawn as ground shapes, which is an upper bound that was not measured
against floating fill. The slow and fast views' power keeps the kit's SRAM
models. No functional patch was run through the filled ECO flow.
