.. ===========================================================================
.. release-1.8.rst : release 1.8 of both grades from a clean clone
.. ===========================================================================

=====================================================================
Run release-1.8: the standard's code, the last segment's overrun
=====================================================================

1 Run
=====

Release 1.8 was cloned afresh at commit 01b0c32 into an empty folder, the
locked limits and cases were copied in, its ``build/`` was linked to an empty
cache folder, and ``make signoff SIGNOFF_ARGS=--record`` ran from 08:42:27 to
10:40:24 (7,077 s). It built both grades from RTL side by side (8 flow threads
each), filled them, ran the idle and sustained power, the end-fed drop and the
netlist run that records every SRAM access first, signed off each grade with
its own configuration (6 threads each) beside the stricter antenna deck, and
ran the own checks of both layouts. The views of both grades followed side by
side, then the comparison of their pin blocks and the pin table, and then
both configurations with ``--release`` side by side, beside the density deck
on two instances at the chip's pitch, first of the 117.5 MHz grade and then
of the 138.24 MHz grade. Continuous integration passed on a clean clone of
the same commit with an empty HOME in 1,074 s, beside the release run.

The sign-off runs of ``make signoff`` reported the lock check as not
applicable where the clone lay. The lock check then passed when run alone on
the same clone (``--only lock``, 3 of 3 items on each configuration), and
the ``--release`` runs passed it again.

The steps and their results are listed below.

============================================== ======== ======= ================================================================
Step                                           Start    Status  Result
============================================== ======== ======= ================================================================
``make signoff``                               08:42:27 0       SIGNOFF PASS on both configurations, own checks passed on both
``make views``, both grades                    10:40:24 0, 0    26 of 26 checks each
``make views-pins``, ``make pin-table``        10:43:03 0, 0    167 pins and 218 rectangles equal; no row of the pin table
                                                                changed
``signoff run --release``, both configurations 10:43:05 0, 0    SIGNOFF PASS, 31 checks each, lock and record passed
``make density-pair``, 117.5 MHz               10:43:05 0       no marker of the block's rules on the pair
``make density-pair``, 138.24 MHz              11:00:11 0       no marker of the block's rules on the pair
============================================== ======== ======= ================================================================

The final DEFs of both grades are bit-equal to those of the builds in the
working tree that this record and record shift-hold-1 read (MD5 4df1c7ee...
at 117.5 MHz and d8364247... at 138.24 MHz).

2 Changes and their tests
=========================

2.1 Code start state
--------------------

The y sequence of the long scrambling code started from ``y(24) = 0`` in the
specification's table, in ``code_gen`` and in the reference model, where
3GPP TS 25.213, section 4.3.2.2, starts it at all ones. Every search
therefore correlated with another Gold sequence than a terminal sends. The
RTL, the model and the table now start y at all ones (commit 85ebc71). The
model with that change writes the test cases exactly as they stand, and
``make model-cases`` leaves ``tests/cases`` unchanged.

Before the RTL change, the bench on the new cases failed all 12 runs. In the
workload run, for example, the block reported noise where the model finds
the path::

    FAIL  bench        0 of 12 items passed, 156 s
    BENCH FAIL workload: peak beat 0 is 23170000a6, the model gives 222d000f5a

After it, ``make bench`` passed 16 of 16 items. The model's correlation
self-test took code 0x1234, block 3, on which one spectral product saturates
with the standard's code, 7.3% rms off the direct correlation. It now takes
block 5, on which nothing saturates. With the self-test's samples, 53 of that
code's 75 blocks saturate one product or more (section 7).

2.2 Overrun of the last segment
-------------------------------

The scheduler made no overrun of a quarter that completed during the work of
a search's last segment, or during that segment's wait for the code
generator, while the sample writer went on filling the ring. With beats
faster than one every five cycles the ring overwrote the segment's samples
before its antenna 1 load read them, and the search sent a wrong report with
OK set. The next quarter of the search now ends it in an overrun while any
segment is worked, except in the cycle in which that work ends (commit
48ddda4). The reference copy of the scheduler in ``tb/gate_reference.sv``
takes the same change.

The overrun run of the bench gained two cases, each after a compute reset:
two segments with one beat a cycle from beat 2,048 on (CODE 0x179756,
TAG 99, PILOT 0xC6), and one segment accepted in quarter 134 with one beat a
cycle throughout (CODE 0x7DCD40, code block at chip 34,560). Built with the
earlier scheduler, the run failed on both::

    BENCH FAIL overrun: peak beat c6cc00003e outside a search at 1549522.1 ns
    BENCH FAIL overrun: STATUS 00000006 after fast beats in the last segment of search 179756, OVERRUN alone expected
    BENCH FAIL overrun: peak beat 00b700004d outside a search at 2238593.8 ns
    BENCH FAIL overrun: STATUS 00000006 after fast beats in the last segment of search 7dcd40, OVERRUN alone expected
    BENCH FAIL overrun: 18 errors

With the change it passes (2.09 ms simulated, watchdog 4 ms).

2.3 Constraints of the functional ECO
-------------------------------------

The ECO stage copied ``constraints/func.sdc`` into its sessions at either
grade, so an ECO of the 138.24 MHz grade was timed at 8.510 ns, and both
grades shared ``build/eco``. It now copies the grade's functional file, keys
its stages on the grade's constraints and settings, and keeps each grade in
``build/eco`` or ``build/eco-138`` (commit 01b0c32).

2.4 Hold of the shift mode
--------------------------

The first build of both grades with these sources left the 138.24 MHz grade
at +0.196 ns of setup with fill, under its +0.2 ns goal, because the shift
mode's hold session repaired functional data paths that the functional
session had left for their setup. The shift session now repairs to 0.16 ns
in both grades (commit b93af02, record shift-hold-1).

3 Sign-off
==========

Both configurations ended alike::

    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1082 s
    SIGNOFF PASS nettle_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    PASS  faults       11 of 11 items passed, 1110 s
    SIGNOFF PASS nettle_pse_138: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The DRC ran the kit's main and extra rules on each filled GDS with no marker,
and the LVS found no open and no short with the fill on the GDS. The stricter
antenna deck found no marker in its 31 rules on either grade. The sign-off's
slack, without fill, read +0.960 and +0.374 ns of setup at the slow corner
in ``func`` and +0.161 ns of hold at the fast corner in both grades. Its
drop with the straps' feed read 0.173% (2.07 mV) and 0.216% (2.59 mV), and
with the stripe-end feed 0.486% and 0.487%. ``--record`` wrote 19 figures of
each grade to ``runs/signoff.csv``. The mutant draws scored 90.0% of all
mutants and 90.0% of the control mutants, with coverage of 99.4% of lines
and 97.2% of branches. The ``rtl`` check passed with a note that 676 of its
16,031 compare points (``u_coh_accum.square_imag``) rest on 20,000 random
cycles and not on a proof; the ``equiv`` check passed in full.

4 Own checks
============

The own checks of the 117.5 MHz grade read::

    PASS utilization 48.8% against the starting 46.0% (+2.8 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final_fill_slow.spef: clk registers insertion 1.696 skew 0.122, ..., SRAM advance 0.644 to 0.672 ns
    PASS clock_tree_fast func, SPEF 6_final_fill_fast.spef: clk registers insertion 0.772 skew 0.072, ..., SRAM advance 0.261 to 0.293 ns
    PASS clock_slew_func_slow 13450 pin edges within the clock-path limit, SPEF 6_final_fill_slow.spef; worst 0.142 ns at clkbuf_4_1__f__00545_/A (clk)
    PASS fill_timing_func_slow setup +0.928 ns (at least 0.800), hold +0.392 ns (at least 0.000), with fill
    PASS fill_timing_func_fast setup +3.379 ns (at least 0.000), hold +0.161 ns (at least 0.100), with fill
    PASS fill_timing_shift_fast setup +27.798 ns (at least 0.000), hold +0.161 ns (at least 0.100), with fill
    PASS density no marker of the block's rules, 1 TM2 marker left to the chip, no TopMetal2 shape under nettle_pse, global densities of 10 layers read
    PASS current_density worst 29.86% of the limit on Metal1 of VDD in build/signoff-end-feed/ir, 3343589 segments of 2 runs
    PASS sustained_power counted power with fill 50.033 mW against at most 51.4 mW
    PASS idle_power counted power with fill 1.907 mW against at most 2.5 mW
    PASS whole_power counted power with fill 31.069 mW

and those of the 138.24 MHz grade::

    PASS utilization 49.5% against the starting 46.0% (+3.5 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final_fill_slow.spef: clk registers insertion 1.895 skew 0.172, ..., SRAM advance 0.785 to 0.818 ns
    PASS clock_tree_fast func, SPEF 6_final_fill_fast.spef: clk registers insertion 0.859 skew 0.083, ..., SRAM advance 0.282 to 0.319 ns
    PASS clock_slew_func_slow 13686 pin edges within the clock-path limit, SPEF 6_final_fill_slow.spef; worst 0.142 ns at clkbuf_leaf_0__00556_/A (clk)
    PASS fill_timing_func_slow setup +0.335 ns (at least 0.200), hold +0.508 ns (at least 0.000), with fill
    PASS fill_timing_func_fast setup +2.079 ns (at least 0.000), hold +0.166 ns (at least 0.100), with fill
    PASS fill_timing_shift_fast setup +28.410 ns (at least 0.000), hold +0.166 ns (at least 0.100), with fill
    PASS density no marker of the block's rules, 1 TM2 marker left to the chip, no TopMetal2 shape under nettle_pse, global densities of 10 layers read
    PASS current_density worst 34.84% of the limit on Metal1 of VSS in build/signoff-138-end-feed/ir, 3335525 segments of 2 runs
    PASS sustained_power counted power with fill 51.756 mW against at most 54.0 mW
    PASS idle_power counted power with fill 2.565 mW against at most 2.84 mW
    PASS whole_power counted power with fill 32.792 mW

The scan shift, reset and SRAM access checks passed as in release 1.7 (8
chains, 1,292 shifts; control outputs known 201 ``clk`` and 86 ``hclk``
edges after resets of 4 cycles; 1,099,448 and 1,273,706 port clock rises).
The fill adds 0.299 and 0.305 mW to the sustained power, 0.019 and 0.026 mW
in idle, and 0.187 and 0.196 mW over the whole run. The counted power, and
the figures of the two grades against release 1.7, are listed below (with
fill; release 1.7 from run release-1.7).

================================================ ========================= ========================= ========================= =========================
Figure                                           117.5 MHz, 1.7            117.5 MHz, 1.8            138.24 MHz, 1.7           138.24 MHz, 1.8
================================================ ========================= ========================= ========================= =========================
Setup, slow, func, sign-off / with fill (ns)     +0.941 / +0.916           +0.960 / +0.928           +0.388 / +0.344           +0.374 / +0.335
Hold, fast, sign-off / with fill (ns)            +0.160 / +0.158           +0.161 / +0.161           +0.212 / +0.212           +0.161 / +0.166
Worst port path, slow, without / with fill (ns)  +1.486 / +1.124           +1.362 / +1.087           +0.638 / +0.555           +0.619 / +0.424
Clock-path slew, worst pin, slow, with fill (ns) 0.144                     0.142                     0.140                     0.142
SRAM advance, slow / fast, with fill (ns)        0.626-0.657 / 0.165-0.196 0.644-0.672 / 0.261-0.293 0.803-0.831 / 0.300-0.342 0.785-0.818 / 0.282-0.319
clk register skew, slow, with fill (ns)          0.214                     0.122                     0.174                     0.172
Sustained power, counted with fill (mW)          50.55                     50.03                     51.35                     51.76
Idle power, counted with fill (mW)               1.90                      1.91                      2.36                      2.57
Whole run, counted with fill (mW)                31.35                     31.07                     32.45                     32.79
Drop at the straps' feed                         0.148%                    0.173%                    0.222%                    0.216%
Current density, worst                           24.4%                     29.9%                     30.4%                     34.8%
Cells, synthesized / placed                      36,296 / 45,236           36,296 / 45,501           36,513 / 47,752           36,535 / 47,245
================================================ ========================= ========================= ========================= =========================

The idle power of the 138.24 MHz grade rose by 0.21 mW to 2.565 mW, within
its 2.84 mW target, and the 117.5 MHz grade's ``clk`` register skew fell from
0.214 to 0.122 ns. Both follow the new clock tree of each layout; their
causes were not traced further.

5 Views, release bars and the pair at the chip's pitch
======================================================

The views of both grades passed all 26 of their checks. Their GDS carries the
fill, and their SPEF and Liberty the parasitics with fill at each corner. The
typical power session read the power run's SRAM models and matched the
counted power with fill::

    PASS power_signoff ... internal_power 40.05 against 40.05, switching_power 9.893 against 9.896, leakage_power 0.09147 against 0.09147, power 50.03 against 50.03
    PASS power_signoff ... internal_power 40.78 against 40.77, switching_power 10.89 against 10.89, leakage_power 0.09191 against 0.09191, power 51.76 against 51.76

``make views-pins`` found the two grades' LEF pin blocks equal::

    PASS lef_pins 167 pins and 218 rectangles equal in direction, use, layer and position, macro size 3273.81 x 1091.27 um

``make pin-table`` wrote the pin table again from the 117.5 MHz grade's new
abstract, and only its header's checksum of the abstract changed. The
abstracts were not compared with release 1.7's, whose views were not built
on this machine.

Both configurations passed with ``--release``, which compared the lock and
the record and leaves the kit's extra DRC rules out at this size::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1150 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       11 of 11 items passed, 1196 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse_138: 31 passed; not applicable: frozen, rebuilt, levels

The two ``tool:`` rows of ``signoff/pending`` hold keys of the project's own
(``nettle_pse*:sram_access_energy`` and ``nettle_pse*:fill_parasitics``),
which the sign-off leaves to the own checks. The whole procedure, from the
clone to the last step, took 10,557 s.

``make density-pair`` placed two instances of each grade's GDS side by side
at the chip's pitch of 3,274.08 um, ran the kit's density deck on the pair,
and read every window of 800 x 800 um at a step of 400 um. The lowest
windows of each pair, and those that cross the seam, are listed below in
percent.

=========================== ====== ====== ====== ====== ====== =========
Grade and windows           Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
=========================== ====== ====== ====== ====== ====== =========
117.5 MHz, all              37.92  28.55  29.07  28.38  30.52  18.62
117.5 MHz, across the seam  37.92  55.55  55.37  58.10  57.81  39.97
138.24 MHz, all             37.81  27.55  28.25  27.98  30.98  16.86
138.24 MHz, across the seam 37.81  55.61  55.21  57.69  57.27  39.56
=========================== ====== ====== ====== ====== ====== =========

The highest window reads 61.4% at 117.5 MHz and 60.3% at 138.24 MHz, under
the 75% maximum. The lowest Metal2 window of the 138.24 MHz grade, 27.55%,
lies 0.55 points over the specification's 27% target for a window
(section 21.1) and 2.55 points over the deck's minimum. The deck found no
marker of the block's rules on either pair; each pair's TM2.c marker is the
chip's.

6 Checks outside continuous integration
=======================================

The checks below ran in the working tree on the RTL of commit 48ddda4 and
later, which the release's RTL equals, on the day of the run.

========================== ====== ============================================================
Check                      Status Result
========================== ====== ============================================================
``make gate-check``        0      12 runs, 10 gates each, every report beat compared with the
                                  reference copy of the scheduler
``make port-check``        0      4 runs, every memory port enable within its rules
``make isolation-check``   0      4 runs, operands held and engine clock within its drain
``make proofs``            0      28 tasks: 26 proved, and the 2 planted faults
                                  (``kind_early``, ``product_stuck``) found as expected
========================== ====== ============================================================

The mutant draw of the sign-off lists five survivors, each killed or proved
unobservable outside the draw. The draw differs from release 1.7's, whose
survivors were 0, 7, 91 and 111, because the RTL changed.

======== ==================================================== ====================================
Mutant   Change                                               Fate
======== ==================================================== ====================================
0        ``first_segment`` stuck at 0 in the port A enable    killed by ``make port-check`` (the
         of ``u_coh_accum``                                   coherent read count), as in
                                                              release 1.7
7        ``u_cfg_cdc.tag`` never reset                        proof tasks ``report``, ``scan``,
                                                              ``tag``
10       ``valid_fold`` stuck at 1 in the enable of           killed by ``make isolation-check``:
         ``u_twiddle_rom.u_table_gate``                       built with the change on a copy of
                                                              the RTL, its workload run failed
                                                              with 38,440 errors (engine clock
                                                              missing in cycles that need it)
91       ``u_seg_sched.fft_kind`` never reset                 proof tasks ``kind`` and
                                                              ``kind_unreset``
105      ``u_fft_butterfly.product_layer`` never reset        proof task ``product_unreset``
======== ==================================================== ====================================

``scripts/list_exceptions.tcl`` listed the timing exceptions of both modes on
the final layouts of both grades (the sign-off's slow-corner parasitics
without fill, on the bit-equal layouts of the working tree) and passed in
each: 178 excepted endpoints in ``func``, all crossing, reset or scan
endpoints, and no excepted path that starts in the permutation network or
passes through its logic (1,752 register and SRAM outputs, 2,720 data inputs
and 11,869 or 11,903 gates between them). ``make fill-report`` gave the
network's worst setup paths with fill: +3.291 ns into the read crossbar and
+1.701 ns into the write crossbar at 117.5 MHz, +2.427 and +1.126 ns at
138.24 MHz.

``make eco-gds GRADE=138`` ran with a patch that changes a comment of
``rtl/seg_sched.sv`` (4 flow threads, 114 s). It copied ``func_138.sdc`` into
``build/eco-138``, its functional session read +0.388 ns of setup before and
after the empty patch (the ECO's own extraction, without fill), and its final
DEF is bit-equal to the base layout's.

7 Findings left open
====================

The spectral product saturates often on noise-like input. With the model's
self-test samples (4-bit samples of 2.5 rms), 53 of code 0x1234's 75 code
blocks saturate at least one product, and 86 of 150 random segments of random
codes did so with the standard's code (97 of 150 with the earlier start
state). Full scale is 5.8 to 7.3 standard deviations of a product, and the
heavy tails of a product of two noise-like spectra reach it. This is the
datapath of the specification, section 4.6, and the model and RTL agree on
it bit for bit. Its effect on detection was not measured, and no change was
made.

8 Not checked
=============

The sign-off's timing and power read the layout without its fill; the own
checks read the parasitics with fill as an upper bound of grounded fill. The
pin blocks were compared between the two grades, and the pin table was
written again from the new abstract, but the abstracts were not compared
with release 1.7's, whose views were not built on this machine. The
functional ECO ran only with a comment-only patch.
