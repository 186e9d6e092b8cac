.. ===========================================================================
.. eco-4.rst : trial of the spare change on release 1.3's layout
.. ===========================================================================

=====================================================
Run eco-4: trial of the metal-only change on spares
=====================================================

1 Question
==========

The trial took the BUSY level of specification section 10.2 onto the spare
cells of release 1.3's final database (commit 8f74629, rebuilt at the same
figures in ``build/flow``), as a metal-only change: no cell added, removed,
resized or moved, and every mask from Via3 up unchanged. It ran ``make
eco-metal`` and partial sign-off runs of ``signoff/nettle_pse_eco.toml``
(``--only`` lists without the faults and the record) on each version, from
commit 53b059c to 883f16c. The figures of section 4 are those of the last
version. Run eco-5 is the stage inside ``make signoff`` of the release.

2 What failed and what was changed
==================================

The trial went through the versions listed below, in order. Each line names
what failed, on which check, and the change that the next version carried.

============================================ =========================================== ==========================================
Failure                                      Seen by                                     Change
============================================ =========================================== ==========================================
A spare's output pin covered by another       router, no access point (DRT-0073)          nets that cover a spare pin are routed
net's Metal2 wire                                                                        whole if they lie on Metal1 to Metal3
A branch's start pin blocked by its own       router, no access point                     the net is opened on that pin only
net's held via                                                                           (0.8 um), not around the cell
Branches and rerouted nets across another     extraction, 3 to 6 nets touching another    sessions: all at once for access, then
net's opened room                             net's metal (RCX-0572)                      nets whole, then each branch alone
A branch meeting an old segment between its   sign-off parasitics, ``net10691`` partial   the splice splits such segments, shape
ends                                                                                     unchanged
A branch landing beside its net's old via     sign-off drc (M2.b, V1.a) and routing, at   the branch ends on the old via's Metal2
on the same pin                               four pins                                   pad, held as its pin, net held whole
The new crossing without a written reason     sign-off exceptions                         comments on both lines
DONE and BUSY read together after a compute   free-ratio proof ``done_idle``; review      refusal taken only with ``active``;
reset (DR-39, DR-40)                          sweep                                       ``active`` without reset
``active`` clocked 0.58 ns early, from the    own clock-tree check, ``clk`` skew          clock from ``cfg_cdc``'s leaf-buffer net
net of two clock gates                        0.668 ns
A 183 um branch to that net from cluster 23   make eco-leaf-slew, 0.180 ns                ``active`` moves to cluster 10, 95 um
============================================ =========================================== ==========================================

The frozen check's ``layers`` list names the masks that must keep their
shapes. A first table that listed Metal1 to Metal3 failed on every new via,
so the table lists every mask from Via3 up.

3 Scratch sessions
==================

The stage's last version ran one session for all 39 nets and branches, one
for the 26 nets routed whole and one for each of the 13 branches, in 4 min
22 s on four threads with the database and GDS. One branch (of
``_00005_``) found no access to the pad of its nearest pin and took the
next. Two runs of the stage wrote the same DEF. Each session's final check counts about 4,940 markers, none on a
net that the session drew (``scripts/eco_spares.py drc``); the rest lie on
the held wires, which the scratch DEF writes as special rectangles. The drc
step fails on a report with a marker on a drawn net (a planted short on
``eco_active``).

4 Figures of the last version
=============================

The figures below come from the own checks and ``make eco-leaf-slew`` on the
last version's layout.

=============================== ============ ============
Figure                          Release 1.3  Trial
=============================== ============ ============
``clk`` register skew, slow     0.202 ns     0.202 ns
``clk`` register skew, fast     0.075 ns     0.075 ns
``hclk`` skew, slow             0.029 ns     0.029 ns
SRAM clock advance, slow        0.495-0.520  0.495-0.520
Worst clock pin slew, slow      0.143 ns     0.143 ns
Spare flops out of the chains   39           36
=============================== ============ ============

The chains read 629 629 629 630 629 629 630 98 on release 1.3 and
629 630 629 630 629 629 630 100 on the trial, with ``active`` in chain 1 and
the synchronizer stages in chain 7.

The spare pins lie at most 282 um from another pin of their nets, within the
reach of 440 um. The stage rewired 47 pins, made 11 nets, routed 26 nets
whole (the new nets, those that lost a pin, six that covered a spare pin and
the spares' tie nets), and drew 13 branches of 11 to 222 um.

5 Bench and proofs of the patch
==============================

``test=reset_after_accept`` of the patched bench was run once on release
1.3's RTL (the unpatched ``rtl/`` with the patched bench). It failed at the
ratio 0.20 (``hclk`` five times faster than ``clk``) in 15 of 147 steps and
stopped at its limit of 20 errors during 0.26::

    BENCH FAIL reset_after_accept: hclk 1.70 ns, fabric reset of 4 hclk cycles alone, START 1.11 ns after clk, reset at 42.92 ns, stream after 0 cycles: START taken 11.54 ns after hresetn fell while a search from before the reset runs, STATUS 00000001 at 1745.7 ns

Its compute-reset sweep failed on the two earlier versions of the change
(``active`` cleared by ``rst_n``, with and without the refusal's gate) in 85
of 1,173 steps, all at ratios 2.35 to 10.2, with STATUS reading DONE and
BUSY together::

    BENCH FAIL reset_after_accept: hclk 20.00 ns, compute reset of 4 clk cycles alone, START 3.91 ns after clk, reset at 62.82 ns: BUSY read 20.00 ns after DONE was first read, with no START, STATUS 00000013 at 652165.4 ns

On the final patch all 12 bench runs pass (17.7 s of simulation in all).
``make proofs`` passes as a whole on the final patch: 26 tasks on the sources
and 20 on the patched copy, with ``ratio_release`` failing on release 1.3's
crossing as it must. The patched copy's ``ratio_reach`` needs 160 steps to
reach a slow DONE after a compute reset, because DONE now waits for
``active``.

6 Not checked here
==================

The sign-off checks of the last version were left to run eco-5 and the
release run.
