.. ===========================================================================
.. release-1.1.rst : release 1.1 from a clean clone of commit ed15043
.. ===========================================================================

==================================================
Run release-1.1: sign-off, views and release bars
==================================================

1 Run
=====

Release 1.1 is commit ed15043. It was cloned afresh into an empty folder,
its ``build/`` linked to an empty cache folder, and the three steps below
were run in order, with eight threads for the layout and the sign-off. The
whole run took 5,123 s, beside other jobs on the machine.

=================================================== ========== ========= ===========
Step                                                Start      Status    Result
=================================================== ========== ========= ===========
``make signoff``: layout to GDS, end-feed drop,     09:03:27   0         SIGNOFF PASS
whole sign-off with the average and idle power
beside it, own checks
``make views``                                      10:00:28   0         26 of 26 checks
``signoff run signoff/nettle_pse.toml --release``   10:03:25   0         SIGNOFF PASS
=================================================== ========== ========= ===========

2 Whole sign-off
================

The whole sign-off ended as follows::

    PASS  drc          3 of 3 items passed, 2544 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 47 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of its report, and of the three partial runs beside it, equals
that of run signoff-5 (commit d889246), which built the same layout. The
main figures are listed below, with release 1.0's for comparison.

============================================= ========================= =========================
Figure                                        Release 1.0               Release 1.1
============================================= ========================= =========================
Setup, slow corner, ``func`` / ``shift``      +1.141 ns / +25.550 ns    +0.940 ns / +26.640 ns
Hold, fast corner, ``func`` / ``shift``       +0.151 ns / +0.151 ns     +0.128 ns / +0.128 ns
Hold, slow corner, ``func``                   +0.439 ns                 +0.358 ns
Die area (goal at most 3,572,611 um2)         3,572,610.64 um2          3,572,610.64 um2
Utilization                                   48.3%                     48.2%
Placed cells / logic cells / registers        43,356 / 34,220 / 4,496   42,883 / 34,220 / 4,496
Exceptions / excepted endpoints               14 / 826                  14 / 826
DRC markers / router violations               0 / 0                     0 / 0
Wire length / vias                            2,582,913 um / 311,954    2,576,012 um / 310,036
Power, signed off                             25.21 mW, whole run       48.34 mW, sustained window
Power, whole run / idle (own runs)            not run / not run         26.16 mW / 3.74 mW
Drop, fed at the strap crossings              0.094%, whole run         0.184%, sustained
Drop, fed at the stripe ends (own run)        0.292%, whole run         0.478%, sustained
Decap                                         1,100 pF                  3,500 pF
Coverage, lines / branches                    99.6% / 98.7%             99.6% / 98.7%
Mutants, all / control                        93.3% / 95%               93.3% / 95%
============================================= ========================= =========================

The partial runs beside it gave ``SIGNOFF PARTIAL`` with their one check
passed, as ``--only`` does. The project's own checks all passed::

    PASS scan_shift 8 chains of lengths 628 629 628 629 628 629 629 96, 1290 shifts, every bit at its scan_out
    PASS reset_x pk_tvalid, pk_tlast, hreadyout, hresp and irq_done known at 201 clk and 86 hclk edges after resets of 4 cycles
    PASS utilization 48.2% against the starting 46.0% (+2.2 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow ... SRAM advance 0.515 to 0.550 ns
    PASS clock_tree_fast ... SRAM advance 0.195 to 0.211 ns
    PASS clock_slew_func_slow 12710 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.147 ns at clkbuf_2_0__f_hclk/A (hclk)
    PASS current_density worst 26.50% of the limit on Metal1 of VSS in build/signoff-end-feed/ir, 3008121 segments of 2 runs

3 Views
=======

All 26 checks of ``make views`` passed (``build/views/logs/checks.txt``),
among them::

    PASS clock_to_output_func 82 outputs, each faster at every corner than at the one before, from the earliest to the latest ns: slow 1.864 to 3.714, typ 1.200 to 2.382, fast 0.818 to 1.596
    PASS power_func_typ leakage 81.19 uW and internal power clk 47.64 mW (405.4 pJ a cycle), hclk 0.29 mW (5.8 pJ a cycle), ...
    PASS netlist_func_fast setup slack 3.473 ns, hold slack 0.131 ns, every name of the parasitics in the netlist
    PASS gds_copy nettle_pse.gds has the bytes of .../build/flow/results/6_final.gds (SHA-256 32722052585d02f3...)
    PASS gds_signoff the sign-off in build/signoff judged these bytes (verdict PASS)

The models' power is counted over the sustained window, as their headers
state. Their timing and power equal those of the views of run signoff-5 to
the byte; only the GDS differs from that run's in its date headers.

4 Release bars
==============

``signoff run signoff/nettle_pse.toml --release`` ran every check again,
with nothing open, and passed::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nettle_pse: 31 passed; not applicable: frozen, rebuilt, levels

As the command does for a release of over 10,000 cells, it left out the
kit's extra DRC rules, which the whole sign-off of section 2 had run and
passed.

5 Not checked
=============

The sign-off's notes name what its checks leave out: density (run
density-2 gives the block's densities without fill), glitch power, the
insides of the SRAM macros, the shift mode in the crossing search, and 677
of 15,989 compare points of the rtl check (the coherent squarers), which
rest on random cycles. The mutant draw still lists 7, 28 and 99 as
survivors (runs mutants-2 and the port check settle them). The decap is
derived for a busy cycle, and the droop was not simulated.
