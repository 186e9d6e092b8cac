.. ===========================================================================
.. release-1.3.rst : release 1.3 from a clean clone of commit 8f74629
.. ===========================================================================

==================================================
Run release-1.3: sign-off, views and release bars
==================================================

1 Run
=====

Release 1.3 is commit 8f74629. It was cloned afresh into an empty folder,
the locked limits and bench were copied in, its ``build/`` was linked to an
empty cache folder, and the steps below were run in order, with eight
threads for the layout and ten for the sign-off (``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record``). CI ran from another clean clone of
the same commit beside it and passed in 842 s. The three steps took
4,656 s.

=================================================== ========== ======== ==================
Step                                                Start      Status   Result
=================================================== ========== ======== ==================
``make signoff``: layout to GDS, end-feed drop and  00:13:52   0        SIGNOFF PASS, own
idle power, sign-off with the whole-run power                           checks passed
beside it, own checks
``make views``                                      01:06:30   0        26 of 26 checks
``signoff run`` with ``--release``                  01:08:59   0        SIGNOFF PASS
``scripts/pin_table.py`` on the new abstract        01:31:28   0        no row changed
=================================================== ========== ======== ==================

The layout is the one of trial run power-4-int3 (commit 890754d): the
release differs from it only in a check beside the bench, and the flow at
eight threads gave the same power, slack and cell figures to the last digit.

2 Sign-off
==========

The sign-off ended as below::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 45 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=36028 ... cell_area_um2=6.7347e+05 ... power_mw=43.999
             period_ns=8.51 setup_slack_ns=0.92047 hold_slack_ns=0.13446
    SIGNOFF PASS nettle_pse: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals hold sustained power at most 45.4 mW (43.999 mW), setup slack at
least +0.8 ns (+0.920 ns) and hold slack at least +0.1 ns (+0.134 ns), with
the die area of the freeze. The faults check caught all seven planted
faults, the idle-power fault among them. The whole-run power was 22.902 mW
and the idle power 1.866 mW. The drop was 0.145% fed at the strap crossings
and 0.444% fed at the stripe ends only.

The project's own checks passed::

    PASS scan_shift 8 chains of lengths 629 629 629 630 629 629 630 98, 1292 shifts, every bit at its scan_out, spare flops left out: 39
    PASS reset_x pk_tvalid, pk_tlast, hreadyout, hresp and irq_done known at 201 clk and 86 hclk edges after resets of 4 cycles
    PASS utilization 49.0% against the starting 46.0% (+3.0 points), die 3273.81 x 1091.27 um, 3 to 1
    PASS clock_tree_slow func, SPEF 6_final.spef: clk registers insertion 2.042 skew 0.202, clk SRAMs insertion 1.537 skew 0.025, hclk insertion 0.684 skew 0.029, SRAM advance 0.495 to 0.520 ns
    PASS clock_slew_func_slow 12932 pin edges within the clock-path limit, SPEF 6_final.spef; worst 0.143 ns at clkbuf_0__00542_/A (clk)
    PASS current_density worst 30.03% of the limit on Metal1 of VDD in build/signoff-end-feed/ir, 3029905 segments of 2 runs
    PASS idle_power power_mw 1.866 mW against at most 2.5 mW, build/signoff-idle/report.json

3 Before and after
==================

The release is compared with release 1.2 and with the baseline of record
power-3 below.

====================== ============== =========== ===========
Figure                 Release 1.2    Power-3     Release 1.3
====================== ============== =========== ===========
Sustained power        48.35 mW       48.742 mW   43.999 mW
Whole-run power        26.16 mW (1.1) 26.447 mW   22.902 mW
Idle power             3.74 mW (1.1)  3.863 mW    1.866 mW
Setup slack, slow      +0.940 ns      +1.005 ns   +0.920 ns
Hold slack, fast       +0.128 ns      +0.115 ns   +0.134 ns
Synthesized cells      35,219         35,436      36,028
Standard-cell area     645,596 um2    650,688 um2 673,465 um2
Gated registers        93.0%          93.0%       98.5%
Worst clock-tree pin   0.148 ns       n/a         0.143 ns
``clk`` register skew  0.195 ns       n/a         0.202 ns
Drop, strap crossings  0.184%         n/a         0.145%
Drop, stripe ends      0.478%         n/a         0.444%
Current density, worst 26.5%          n/a         30.0%
====================== ============== =========== ===========

The run at the release bars ended::

    SIGNOFF PASS nettle_pse: 31 passed; not applicable: frozen, rebuilt, levels

4 Not run or open
=================

The stricter antenna deck and the density report were not rerun on this
layout. The proof task ``scan`` did not end (README, open items). The
current density rose from 26.5% to 30.0% of the limit at a cell's Metal1
pin stub; it was not traced.
