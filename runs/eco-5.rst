.. ===========================================================================
.. eco-5.rst : the spare change, signed off in run release-1.4
.. ===========================================================================

==================================================
Run eco-5: metal-only change on spares, signed off
==================================================

1 Run
=====

The change was built and signed off inside ``make signoff`` of run
release-1.4, from a clean clone of commit 883f16c, beside release 1.3's own
sign-off. The flow rebuilt release 1.3's final DEF byte for byte, and the
stage wrote the same DEF as the last trial version (run eco-4). The stage
took 4 min 20 s on four threads, the database and GDS included.

2 Spares and wiring
===================

Eleven spares of clusters 10, 11, 12 and 23 were brought into use
(specification, section 18.2). The stage's own figures are listed below.

====================================== ========= ============================================
Change                                 Count     Nets or cells
====================================== ========= ============================================
Pins rewired                           47        spare pins off their tie nets, 9 moved pins
New nets                               11        ``eco_*``
Nets routed whole                      26        the new nets, ``_00001_``, ``_31918_``, the
                                                 scan hops, six nets over spare pins, ties
Branches of nets that keep their wire  13        11 to 222 um, on the Metal2 pad of the old
                                                 via
Wires removed                          2         ``_31916_`` (driver alone), a spare tie net
Dead cells                             1         ``_63383_``, inputs on their nets
Cells added, removed, resized, moved   0
====================================== ========= ============================================

3 Frozen layout and targets
===========================

The frozen check compared the final DEF with release 1.3's saved final DEF
and kept ports, pins, pin order, outline, placement, base layers and the
clock tree, with every mask from Via3 up held to its shapes. Its only
excepted items are the four new clock sinks (``spare_10_buf``,
``spare_10_flop``, ``spare_11_flop`` and ``spare_12_flop``). The figures
against the targets of specification section 18.7 are listed below.

================= =========== ==============
Figure            Target      Run release-1.4
================= =========== ==============
cells_added       0           0
cells_removed     0           0
cells_resized     0           0
cells_moved       0           0
nets_rerouted     <= 49       40
setup_slack_ns    >= 0.900    0.920
hold_slack_ns     >= 0.114    0.134
================= =========== ==============

The masks that differ from release 1.3 are Metal1, Via1, Metal2, Via2 and
Metal3. The routed wire length on Metal4 and Metal5 is that of release 1.3
to the last digit (530,109.8 and 738,014.4 um); Metal2 grew by 1,450 um,
Metal3 by 2,115 um, and the vias by 98.

4 Before and after
==================

The layout figures of release 1.3 (run release-1.3) and of the change (run
release-1.4) are listed below.

=================================== ============ ============
Figure                              Release 1.3  Release 1.4
=================================== ============ ============
Setup slack, slow, ``func``         +0.920 ns    +0.920 ns
Hold slack, fast, both modes        +0.134 ns    +0.134 ns
Sustained power                     43.999 mW    44.016 mW
Idle power                          1.866 mW     1.883 mW
Drop, strap feed                    0.145%       0.145%
Drop, stripe-end feed               0.444%       0.444%
Worst current density               30.03%       30.03%
DRC markers, router violations      0, 0         0, 0
Antenna, sign-off and stricter deck 0, 0         0, 0
Density rules failing (no fill)     11 (71)      11 (71)
``clk`` register skew, slow         0.202 ns     0.202 ns
Worst clock pin slew, slow          0.143 ns     0.143 ns
=================================== ============ ============

The new paths close with room: the level's register takes its input 6.7 ns
before the clock at the slow corner and 1.1 ns after it at the fast one, and
the synchronizer's second stage sees its data 18.5 ns before the next
``hclk`` edge. The branch to ``active``'s clock buffer lifts its tree net's
slew from 0.079 to 0.128 ns.

The stricter antenna deck (``make eco-metal-antenna-strict``) found no
marker in its 31 rules on the change's GDS, and the density report (``make
eco-metal-density-report``) lists the same 11 minimum rules with 71 markers
as on release 1.3's, left to the top's fill. Both ran in the release's clone
after the views.

5 Not checked
=============

The droop and the views' per-corner extraction are as in release 1.3. No
simulation of the routed netlist with the bench was run beyond the own
scan shift and reset checks. The stage's scratch sessions count the
router's markers only on the nets that they draw.
