.. ===========================================================================
.. ir-2.rst : supply, drop and decoupling at the sustained load
.. ===========================================================================

===================================================
Run ir-2: supply and decoupling at sustained load
===================================================

1 Question
==========

Until release 1.0 the power check, the drop and the derivations of the
power grid took the average over the whole workload run, in which the
transform passes fill less than half of the time. This run redoes them at
the sustained load, the second coherent period of the workload search
(specification, section 6.6), and adds a check of the current density in
every segment and via of both rails.

2 Method
========

The sign-off configurations count the activity over the window that the
bench prints (``[power] from_ns`` and ``to_ns``): 333.54 to 466.88 us of the
668.31 us workload run. The drop was solved with the straps of the top
(``signoff/nettle_pse.toml``) and with the stripes fed at their ends only
(``signoff/nettle_pse_end_feed.toml``). The release 1.0 layout was run with
the new windows in partial runs (``--only power,ir`` and ``--only ir``,
build folders ``build/sustained-before`` and ``build/endfeed-before``), and
the new layout by the whole sign-off of commit d889246 (run signoff-5).

``scripts/check_current_density.py`` (``make own-current-density``) reads
the current of every segment and via from the drop analysis, matches it to
the wire, pin or via array of the final DEF, and holds it to the kit's
limits (SG13G2 Process Specification, Rev. 1.2, section 2.15), typed into
the script. A via array counts the cuts that the analysis gave its segment.

3 Result
========

The drop of each layout and load is listed below, as the worst of both nets
in mV and as a share of 1.2 V.

=========================== ================ ================ ================
Figure                      Release 1.0,     Release 1.0      signoff-5,
                            whole run        layout,          sustained
                            (release-1.0)    sustained
=========================== ================ ================ ================
Power, typical corner       25.21 mW         48.96 mW         48.34 mW
Drop, strap crossings       1.129 mV, 0.094% 1.671 mV, 0.139% 2.205 mV, 0.184%
Drop, stripe ends           3.506 mV, 0.292% 5.683 mV, 0.474% 5.733 mV, 0.478%
Worst share of the current  15.6%            23.7%            26.5%
limit (either feed)
Decap                       1,100 pF         1,100 pF         3,500 pF
=========================== ================ ================ ================

Both feeds stay far inside the block's 2% (24 mV). The end feed follows the
load: its drop grew by 1.6 times against the 1.9 times of the power, since
the SRAMs' share of the sustained current enters through their own straps.
With the straps the new layout reads 0.53 mV more than the old one at the
same load, at a point midway between two ``VDD`` stripes in the cluster of
the crossbar's write registers (1,420.7, 661.8 um). The placement around it
differs between the two layouts, and the cause was not traced further.

The worst share of the kit's DC limit in each layer of the new layout at
the sustained load is listed below (own check of run signoff-5, both rails).

========== ================= ==============
Layer      Strap crossings   Stripe ends
========== ================= ==============
Metal1     21.5%             26.5%
Metal4     2.4%              4.4%
Metal5     4.4%              6.2%
TopMetal1  3.1%              5.9%
Via1-Via4  4.0%              3.9%
TopVia1    9.6%              13.7%
========== ================= ==============

The worst Metal1 segments are the cells' own supply pins, 0.26 um wide
stubs with a fixed limit of 0.36 mA, not the rails. Every layer keeps more
than three times its current at the sustained load, the activity margin of
the grid's derivation.

The derivations of the specification's section 12 hold at the sustained
current with the grid unchanged: the design current is 121 mA on each net
(three times 40.3 mA), a stripe fed at its ends carries 2.8 mA (1.3 mA/um
against 15), a stack 20 uA against one Via1 cut's 0.4 mA, and the rail
drop is 0.12 mV. The decoupling did not hold. A busy cycle draws at most
58.3 mW, a charge of 414 pC, which needs 3.45 nF for a droop under 10%,
against the 1.10 nF placed. The target is now 3,500 pF, 92,294 decap cells,
placed before detailed routing as before, and the whole sign-off's DRC of
run signoff-5 is clean.

4 Not checked
=============

The drop is static. The droop of a busy cycle was derived, not simulated,
and the derivation gives no credit for the grid's resupply or for the
capacitance inside the SRAMs. The top's straps and bumps are not modelled.
