.. ===========================================================================
.. release-1.4.rst : release 1.4 from a clean clone
.. ===========================================================================

==================================================
Run release-1.4: sign-off, views and release bars
==================================================

1 Run
=====

Release 1.4 was cloned afresh at commit 883f16c into an empty folder, the
locked limits and bench were copied in, its ``build/`` was linked to an empty
cache folder, and ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` ran
from 05:05:56 to 06:19:15 (4,399 s). It rebuilt release 1.3 from RTL to
the same final DEF as run release-1.3, byte for byte, signed it off with the
main configuration, ran the metal-only stage, whose DEF equals the last
trial's, and signed off the change with ``signoff/nettle_pse_eco.toml``. Both
gave SIGNOFF PASS, and the own checks passed on both layouts.

The first ``make eco-metal-views`` failed its netlist check: the views were
timed with release 1.3's constraints alone, so the level's crossing between
the spares was timed as a synchronous path::

    FAIL netlist_func_slow setup slack -3.015 ns, hold slack 0.446 ns

Commit aa33e06 gives the views the spare crossing lines, as the change's
sign-off reads them. The clone was moved to that commit, which changes only
the views' recipe in ``eco/metal.mk``. Because the recipe's file is part of
the stage's key, the stage ran again and wrote the same DEF (MD5
adb80b29...), with a GDS that differs only in its time stamp. The views
compare the GDS with the one that sign-off judged, so the change's sign-off
ran again on the rebuilt layout, beside the run with ``--release``, and the
views followed.

=================================================== ========== ======== ============================
Step                                                Start      Status   Result
=================================================== ========== ======== ============================
``make signoff`` (883f16c)                          05:05:56   0        SIGNOFF PASS on both
                                                                        configurations, own checks
                                                                        passed on both
``make eco-metal-views`` (883f16c)                  06:19:15   2        netlist check, -3.015 ns
``signoff run`` of the change again (aa33e06)       06:32:34   0        SIGNOFF PASS, 32 checks
``signoff run`` of the change, ``--release``        06:33:20   0        SIGNOFF PASS, 32 checks,
                                                                        record 21 of 21
``make eco-metal-views`` (aa33e06)                  07:14:07   0        26 of 26 checks
``scripts/pin_table.py`` on the new abstract        07:17:00   0        no row changed
=================================================== ========== ======== ============================

2 Sign-off
==========

Release 1.3's configuration ended as in run release-1.3::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 47 s
    SIGNOFF PASS nettle_pse: 30 passed; not applicable: frozen, rebuilt, levels, record

The change's configuration ended as below::

    PASS  frozen       16 of 16 items passed
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 40 s
    SIGNOFF PASS nettle_pse-eco: 31 passed; not applicable: rebuilt, levels, record

``--record`` wrote the change's figures to ``runs/signoff.csv``. The own
checks of the change's layout read::

    PASS scan_shift 8 chains of lengths 629 630 629 630 629 629 630 100, 1292 shifts, every bit at its scan_out, spare flops left out: 36
    PASS reset_x pk_tvalid, pk_tlast, hreadyout, hresp and irq_done known at 201 clk and 86 hclk edges after resets of 4 cycles
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 2.043 skew 0.202, clk SRAMs insertion 1.537 skew 0.025, hclk insertion 0.685 skew 0.029, SRAM advance 0.495 to 0.520 ns
    PASS clock_slew_func_slow 12942 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.143 ns at clkbuf_0__00542_/A (clk)
    PASS current_density worst 30.03% of the limit on Metal1 of VDD in build/signoff-eco-end-feed/ir, 3029905 segments of 2 runs
    PASS idle_power power_mw 1.883 mW against at most 2.5 mW, build/own-eco/idle/report.json

3 Figures
=========

The figures of the two configurations are listed below.

=============================== ============== ==============
Figure                          Release 1.3    Release 1.4
=============================== ============== ==============
Sustained power                 43.999 mW      44.016 mW
Idle power                      1.866 mW       1.883 mW
Whole-run power                 22.902 mW      (not run)
Setup slack, slow, ``func``     +0.920 ns      +0.920 ns
Setup slack, slow, ``shift``    +26.64 ns      +26.20 ns
Hold slack, fast, both modes    +0.134 ns      +0.134 ns
Drop, strap feed                0.145%         0.145%
Drop, stripe-end feed           0.444%         0.444%
Current density, worst          30.03%         30.03%
Cells added, removed, resized   (none)         0, 0, 0
Cells moved, nets rerouted      (none)         0, 40
Synthesized cells               36,028         36,367
Coverage, lines and branches    99.4%, 97.2%   99.4%, 97.2%
Mutants, all and control        93.3%, 90%     93.3%, 90%
=============================== ============== ==============

The shift mode loses 0.44 ns of its 40 ns period to the new scan hops,
which run up to 280 um between clusters. The whole-run power was measured on
release 1.3 only. After the views, the stricter antenna deck found no marker
in its 31 rules on the change's GDS, and the density report lists the same 11
minimum rules with 71 markers as on release 1.3's (run eco-5).

4 Not checked
=============

The change's whole-run power, the droop, and a simulation of the routed
netlist with the bench were not run. The views' SPEF is nominal per corner,
as in release 1.3.
