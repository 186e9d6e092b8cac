.. ===========================================================================
.. fill-2.rst : closure of both grades with the metal fill
.. ===========================================================================

===================================================
Run fill-2: closure with the fill in the parasitics
===================================================

1 Changes
=========

Both grades were rebuilt from RTL with the fill stage and the routed repair
of the specification, section 21.5, in the working tree that became commit
c93dcc8, at 8 threads each. Four changes came out of the builds on the way:

* The first repair with fill (setup, hold and clock slew in one session per
  mode) stopped on a clock net of the 138.24 MHz grade at 0.150 ns with a
  ``sg13g2_buf_16`` driver and no larger size. The upper levels of the
  register tree ran 1.0 to 1.7 mm from one buffer (``clknet_0__00539_``,
  1,654 um of wire to six pins). The tree's wires between two cells are now
  cut at 500 um (``CTS_BUF_DISTANCE``), and a net over the aim whose driver
  has no larger size stays if it is under the limit.
* With the new tree, the 117.5 MHz grade's SRAM advance at the fast corner
  fell to 0.107 ns against its window's 0.1 ns. The advance aim rose from
  0.50 to 0.55 ns, which gave 0.165 to 0.196 ns.
* Hold repaired on the parasitics with fill left 0.108 ns at the fast corner
  on the parasitics without it, which the sign-off reads. Hold is now
  repaired without fill and setup with it, in sessions of their own.
* The hold session moved a clock net of the 138.24 MHz grade to 0.149 ns
  after the clock repair had held it under 0.145 ns, so the clock repair runs
  again last.

2 Result
========

The rebuilt layouts were signed off with ``make signoff``, and their own
checks read the parasitics with fill. The table below sets them against
release 1.6, which had no fill. The columns without fill are the sign-off's
own parasitics, and those with fill the method of section 21.4.

======================================= ============== ============== ============== ============== ============== ==============
Figure                                  117.5 MHz, 1.6 117.5, without 117.5, with    138.24, 1.6    138.24,        138.24, with
                                                                                                    without
======================================= ============== ============== ============== ============== ============== ==============
Setup slack, slow, ``func``             +0.818 ns      +0.941 ns      +0.916 ns      +0.311 ns      +0.388 ns      +0.344 ns
Hold slack, fast                        +0.121 ns      +0.160 ns      +0.158 ns      +0.206 ns      +0.212 ns      +0.212 ns
Worst port path, setup, slow            +1.653 ns      +1.486 ns      +1.124 ns      +0.461 ns      +0.638 ns      +0.555 ns
Clock-path slew, worst pin, slow        0.136 ns       0.143 ns       0.144 ns       0.134 ns       0.140 ns       0.140 ns
``clk`` register skew, slow             0.219 ns       0.211 ns       0.214 ns       0.204 ns       0.181 ns       0.174 ns
SRAM advance, slow                      0.500 to 0.536 0.623 to 0.658 0.626 to 0.657 0.885 to 0.937 0.805 to 0.851 0.803 to 0.831
SRAM advance, fast                      0.185 to 0.198 0.168 to 0.195 0.165 to 0.196 0.344 to 0.368 0.301 to 0.349 0.300 to 0.342
Sustained power, counted                50.53 mW       50.23 mW       50.55 mW       51.41 mW       51.04 mW       51.35 mW
Idle power, counted                     1.89 mW        1.88 mW        1.90 mW        2.40 mW        2.33 mW        2.36 mW
======================================= ============== ============== ============== ============== ============== ==============

Release 1.6's clock slew and SRAM advance were read on the flow's own
extraction, nominal and with the platform's cut resistances, which read the
trunk nets low (record fill-1, section 3). Release 1.7 reads both on the
sign-off's extraction at each corner's scaling.

The fill added 9.2% to the total wire capacitance at 117.5 MHz and 8.4% at
138.24 MHz, with a median of 4.3% and 3.6% per net. Clock nets gained 2.0%
and 1.7%. The kit's density deck read the densities below on the filled GDS
(``make own-checks``) against release 1.6 without fill.

=========== ================ ================ ================ ================ ==================
Layer       117.5 MHz, 1.6   117.5 MHz, 1.7   138.24 MHz, 1.6  138.24 MHz, 1.7  Deck, die min / max
=========== ================ ================ ================ ================ ==================
Metal1      36.04%           38.97%           36.18%           39.15%           35% / 60%
Metal2      14.07%           42.91%           14.41%           42.25%           35% / 60%
Metal3      16.74%           43.59%           16.97%           43.08%           35% / 60%
Metal4      16.11%           45.00%           16.71%           43.86%           35% / 60%
Metal5      9.84%            46.47%           10.05%           45.96%           35% / 60%
TopMetal1   2.87%            32.68%           2.87%            32.42%           25% / 70%
TopMetal2   0%               0%               0%               0%               left to the chip
=========== ================ ================ ================ ================ ==================

No window of 800 x 800 um misses the deck's limits on Metal1 to Metal5.
``scripts/pair_gds.py`` read every window of the 117.5 MHz grade: the lowest
are 28.88% on Metal2, 29.77% on Metal3, 30.49% on Metal4 and 30.84% on Metal5,
all at the middle of the south edge (x from 1,600 um), and the highest is
58.35%, against 25% and 75%.

3 Not checked
=============

Floating fill was not extracted, so the margin that the grounded method
keeps over it was not measured. The slow and fast views' power takes the
kit's SRAM models, whose read ports keep part of the pins without activity
(section 21.4 of the specification covers only the typical model's match).
