.. ===========================================================================
.. ir-3.rst : worst current density of release 1.3 traced to its segment
.. ===========================================================================

=====================================================
Run ir-3: the worst current density of release 1.3
=====================================================

1 Question
==========

The own current-density check of run release-1.3 read 30.03% of the kit's
limit, against 26.50% in run release-1.2. Both figures come from the drop
with the stripes fed at their ends only. This run finds the segment behind
each figure and the reason for the rise.

2 Method
========

``scripts/current_density_trace.py`` reads the DEF, the LEFs and one drop
analysis as the own check does, with the same widths and limits. It lists
the worst Metal1 segments of each rail and the cells whose outline holds
them, with each cell's own current from the instance table of the power run
at the same load. For the rail of each listed segment it adds the cells,
decap cells and load on either side, and the current of the Metal1 to
Metal2 vias of the via stacks on that rail on either side::

    python3 scripts/current_density_trace.py --def DEF --lef LEFS --ir RUN/ir \
        --power POWER/instances.tsv --top 4 --at X Y

Release 1.3 was read from its clean-clone build (commit 8f74629, the final
DEF, run ``signoff-end-feed`` and the power table of run ``signoff``).
Release 1.2 was read from the ECO's final DEF, run ``signoff-eco-end-feed``
and the power table of run ``signoff-eco`` of the release 1.2 build. The
LEFs are those of ``scripts/own_checks.mk``. Each release was also read at
the other release's worst point. With a current file whose header was
altered, the script ended with::

    FAIL current_density_trace build/trace/bad/VDD.current.csv has an unknown header: Node0,X,Y,Node1,X,Y,Current

3 Result
========

The worst segment of release 1.3 is a supply pin finger of a decap cell::

    VDD   30.03%  0.1081  0.260  0.360  (1055.225, 328.860) to (1055.330, 329.537)   DECAP_35323 sg13g2_decap_8 (0.0000), u_fft_ctrl.tag_index\[32\]$_DFF_P_ sg13g2_sdfrbpq_1 (0.0069)  [worst]
    VDD    328.86 west     622     610   0.0015       7    0.1092   (1055.225, 328.860)
    VDD    328.86 east    1332     721   0.2813      14    0.1940   (1055.225, 328.860)

That of release 1.2 is the same kind of finger, on ``VSS``::

    VSS   26.50%  0.0954  0.260  0.360  (1433.570, 688.345) to (1433.595, 687.665)   DECAP_52168 sg13g2_decap_8 (0.0000), u_bank_xbar.bank_wr_data\[49\]$_DFF_P_ sg13g2_sdfrbpq_1 (0.0072)  [worst]
    VSS    687.96 west     817     698   0.0920      10    0.1911   (1433.570, 688.345)
    VSS    687.96 east    1170     723   0.3289      12    0.2331   (1433.570, 688.345)

The two segments and their rows are compared below.

============================== ======================== ========================
Figure                         Release 1.2              Release 1.3
============================== ======================== ========================
Worst segment, end feed        ``VSS`` Metal1,          ``VDD`` Metal1,
                               1,433.57, 688.35 um      1,055.23, 328.86 um
Cell holding it                ``DECAP_52168``          ``DECAP_35323``
                               (``sg13g2_decap_8``)     (``sg13g2_decap_8``)
Width and limit                0.26 um, 0.36 mA         0.26 um, 0.36 mA
Current, share of the limit    0.0954 mA, 26.50%        0.1081 mA, 30.03%
Own current of the cell        0 mA                     0 mA
Stacks west of it, current     10 stacks, 0.1911 mA     7 stacks, 0.1092 mA
Load west of it on the rail    0.0920 mA                0.0015 mA
Worst on a 0.44 um rail        25.34% (``VSS``,         27.98% (``VDD``,
                               1,271.8, 687.96 um)      1,069.8, 548.10 um)
Metal1 segments above 20%      95                       254
Metal1 segments above 25%      6                        13
Worst share, strap crossings   21.46%                   17.97%
Worst drop, stripe ends        5.73 mV                  5.33 mV
Power, sustained load          48.3 mW                  43.9 mW
============================== ======================== ========================

4 Cause
=======

Neither segment carries its cell's own current. The decap draws none, and
the flop in the row below, whose outline the segment touches at the rail,
draws 0.0069 mA. The finger carries the current that its row takes in
through the via stacks to the west and carries east along Metal1 to the
logic. West of x = 1,055 um the rail at y = 328.86 um holds 622 cells, 610
of them decap, with 0.0015 mA of load, and its seven stacks there pass
0.1092 mA. The 0.1081 mA that reaches the finger is that current less the
load. The rail piece just before the finger carries the same 0.1081 mA at
24.6% of its 0.44 mA limit. The finger is narrow, so its limit is the fixed
0.36 mA of the kit's narrow range and its share is 30.0%.

The current file holds no load at either end of the finger. The current
enters the listed Metal1 at (1,054.625, 328.860) and leaves it at
(1,055.330, 329.537), and every cell from ``DECAP_35323`` to ``DECAP_35326``
reads the same 1.197581 V. The analysis joins all pin shapes of a cell at
the cell's own node, so the row's current passes from one cell's pin shapes
to the next, and here the link between two such groups is this finger.

The rise follows the rows at the east edge of the decap band, which lies
west of x = 1,060 um between the western SRAMs. In release 1.3 these rows
carry more current east. The same rail at y = 328.86 um took 0.0313 mA
through its seven western stacks in release 1.2 and 0.1092 mA in release
1.3. The plain rail at y = 548.10 um of release 1.3 carries 0.1231 mA out of
the band (27.98%), more than any rail of release 1.2. In release 1.2 the
rail at y = 328.86 um held logic, flops of the peak sorter among it, up to x
= 1,054 um, whereas in release 1.3 it holds decap up to the finger. The drop
between the west edge and x = 1,060 um on that rail grew from 1.41 mV to
1.75 mV. No spare, clock gate or clock buffer lies at either segment. The
nearest spare cluster (``spare_04``, 880, 291 um) is ten rows below and 175
um west of the release 1.3 segment, and the die holds 92,309 decap cells
against 92,294 in release 1.2.

The rise is confined to the end feed. With the straps of the top the worst
Metal1 share fell from 21.46% to 17.97%, and every other layer stays below
14% in both feeds. The worst segment keeps more than three times its current
at the sustained load, the grid's activity margin.

5 Not checked
=============

Why the rail at y = 328.86 um takes 3.5 times the current through its
western stacks with a drop only 1.24 times larger was not solved, since the
analysis writes voltages for the cells' pins only, not for the grid's nodes.
Whether a drawn finger that ends inside its cell can carry the row's current
was not checked, because the own check takes the analysis' currents as
given. The stack currents are magnitudes, so the direction of each stack's
current was not read. Of the 13 segments above 25% in release 1.3, only the
worst four of each rail were listed.
