.. ===========================================================================
.. fill-1.rst : metal fill trial and the extraction of fill
.. ===========================================================================

=================================================
Run fill-1: fill trial on release 1.6's layouts
=================================================

1 Extraction of fill
====================

Release 1.6's final layout of the 117.5 MHz grade (run release-1.6, commit
e58f28d) was filled with the kit's fill rules less TopMetal2, 325,861
shapes, and written as a DEF with a FILLS section. The sign-off's extraction
script was repeated by hand in OpenROAD (the kit's rules file, the technology
LEF's cut resistances, one nominal extraction) on the DEF with and without
that section. The database read 325,861 fill shapes in the first case and
none in the second, and the two SPEF files were equal but for their date
line. The nominal SPEF without fill was also equal to the sign-off's own
typical SPEF of that run, so the repetition is exact. The sign-off's
extraction therefore leaves the fill out.

The router's extraction, with the same rules file, does count the fill.
On the same layouts it read the total wire capacitance as listed below.

============================================== ============== ================
Extraction, 117.5 MHz layout of release-1.6    Total (pF)     Median net
============================================== ============== ================
Sign-off's, without fill                       376.25         reference
Router's, without fill                         388.70         +5.1%
Router's, with the kit's fill                  405.74         +1.8% on its own
Sign-off's, fill drawn as ground shapes        401.58         +2.5%
============================================== ============== ================

The router's figures run 3.3% over the sign-off's without fill, so its
extraction cannot stand in for the sign-off's. The project's parasitics with
fill are the sign-off's extraction of a DEF copy in which each fill shape is
a shape of ``VSS`` (``scripts/fill_ground_def.py``), scaled to each corner as
the sign-off scales its own (1.12 and 0.88 on capacitance). Grounded fill
gives each wire at least the capacitance that floating fill gives it.

2 Trial
=======

The release's fill (specification, sections 21.2 and 21.3) was drawn on
release 1.6's final layouts of both grades without any other change, and
both layouts were timed by group on the sign-off's parasitics and on those
with fill, at the slow corner for setup and the fast corner for hold
(``flow/report_groups.tcl``). The rows that move most are listed below.

=========== ================== =============== =================== ================
Group       117.5 MHz, without 117.5 MHz, with 138.24 MHz, without 138.24 MHz, with
=========== ================== =============== =================== ================
All, setup  +0.817 ns          +0.775 ns       +0.311 ns           +0.256 ns
All, hold   +0.121 ns          +0.139 ns       +0.206 ns           +0.212 ns
SRAM inputs +1.710 ns          +1.373 ns       +2.476 ns           +2.351 ns
Ports       +1.653 ns          +1.439 ns       +0.461 ns           +0.371 ns
Sorter      +1.520 ns          +1.399 ns       +0.912 ns           +0.843 ns
=========== ================== =============== =================== ================

The fill added 9.0% to the total wire capacitance at 117.5 MHz and 8.6% at
138.24 MHz, with a median of 4.1% and 3.7% per net and 16.7% and 15.7% at the
90th percentile. It cost 0.042 ns of setup at 117.5 MHz, which then missed
its +0.8 ns goal, and 0.055 ns at 138.24 MHz, which kept its +0.2 ns goal.
Hold rose in both, since the fill slows the short paths too. An earlier fill
with the kit's 5 x 2 um shape alone, 0.6 um between shapes and the kit's
1.0 um from other metal, cost 0.014 ns and 0.006 ns. It left three to
five windows of each of Metal2 to Metal4 and one or two of Metal5 under 25%
in the middle of the die (lowest 21.0%, kit's density deck), so the denser
fill stands.

The trial confirms the 117.5 MHz grade as the binding case. Rather than
raising the repair's margins by the measured cost on parasitics without
fill, the routed repair reads the parasitics with fill (specification,
section 21.5), so its margins apply to the filled layout with the cost
already in them.

3 Slew of a clock gate's net in release 1.6
===========================================

In release 1.6's first release run (commit d6e9e83), the routed repair read
the net from the coherent memories' energy clock gate to its first buffers
(``_00538_``, 138.24 MHz grade) at 0.147 ns, and the own clock-slew check
read 0.154 ns on the final layout. That run's layout was rebuilt from
release 1.6's routed database with d6e9e83's repair script, at 4 threads,
and gave the same repair slacks, the same failing pins and the same 12,762
pin edges as the first run. The net was then read under each extraction,
with the slow libraries, as listed below.

================================ ============== ============== ========== ============
Net ``_00538_``                  Router, LEF    Router, RC     Wire       Vias
                                 cuts           script cuts
================================ ============== ============== ========== ============
Before the repair                0.1470 ns      0.1467 ns      33.5 um    6
Final layout of the first run    0.1550 ns      0.1542 ns      41.3 um    10
================================ ============== ============== ========== ============

The gap came from the net itself. The functional repair placed six hold
cells around the gate, detailed placement moved the gate's first buffer by
0.48 um, and the router rerouted the net with a detour at the gate's output.
The extraction settings took no part: both readings were the router's
nominal extraction, and its cut resistances moved the slew by 0.7 ps.

The same measurement on release 1.6's final layout found the own check
reading low on the tree's trunk nets for another reason. It read the
nominal capacitance, and the platform's cut resistances, a tenth of the
LEF's, which lowered the slew by up to 24% on nets of many vias. On the
sign-off's slow parasitics two pins of that layout read 0.1528 and
0.1507 ns, over the limit, where the own check read at most 0.136 ns.

Release 1.7 closes both. The clock-slew repair runs again after the hold
repair, in a session of its own, and every extraction of the repair and of
the own checks is the sign-off's, at the corner's scaling, with the fill.

4 Not checked
=============

The comparison of section 1 was made on one grade. The trial of section 2
read the timing in laypnr's timer on the sign-off's parasitics, not in the
sign-off's own run. Floating fill was not extracted, so the margin that the
grounded method keeps over it was not measured.
