.. ===========================================================================
.. count-1.rst : SRAM access energy counted on release 1.5
.. ===========================================================================

==============================================
Run count-1: SRAM access energy of release 1.5
==============================================

1 Run
=====

Release 1.5 reported 19.52 mW for its eight SRAMs at the sustained load of
the 117.5 MHz grade and 16.71 mW at 138.24 MHz, for the same accesses per
second. This run counts each access and finds why the two differ.

The workload test ran on each grade's final netlist of run release-1.5
(commit b655b01) in the simulator, with the kit's cell and SRAM models and
the probe of ``tb/sram_access_probe.sv`` bound to every SRAM port. The probe
wrote the state of ``MEN``, ``WEN`` and ``REN`` at each of 1,099,448 clock
rises, and the bench passed with the same windows as the sign-off's power
runs (sustained 333,541 to 466,875 ns at 117.5 MHz). ``scripts/sram_energy.py``
then counted each window against that release's three power runs
(``signoff``, ``signoff-average``, ``signoff-idle`` and the 138.24 MHz
equivalents), at the typical, slow and fast corners. Every port's duties
agreed with the power run's activity, and every clock count with its clock
rate.

2 Cause
=======

Each macro's access energy is an internal power of its clock pin under a
condition on the three enables. The wrappers drive the chip enable and the
read or write enable from one signal, so a port's read or write state has
the probability p of that signal. The power check takes the probability of
the condition as the product of the pins' duties, p squared. The script
computes that product for every clock pin from the power run's duties, and
it reproduces the reported instance power less its address and data pins.
For a bank at 117.5 MHz the product gives 4.677 mW against 4.808 mW
reported and 5.708 mW counted.

The grades' ratio follows. A bank is enabled in 81.7% of the cycles of the
117.5 MHz window and 69.4% at 138.24 MHz. The count scales as p times the
clock rate, 96.0 against 95.9 million accesses a second, and the product as
p squared times the rate, so the reported figure falls to 0.849 of the
117.5 MHz one. The SRAMs' reported ratio is 0.856.

The instances at the sustained load are listed below in mW, reported by the
power check, its product for the clock pins, the counted access and the
instance counted (reported, less the product, plus the count), for each
grade in MHz.

=============== ============== ============= =========== ============= =============== ============== ============ ==============
Instance        Reported 117.5 Product 117.5 Count 117.5 Counted 117.5 Reported 138.24 Product 138.24 Count 138.24 Counted 138.24
=============== ============== ============= =========== ============= =============== ============== ============ ==============
``u_bank0``     4.808          4.677         5.708       5.839         4.112           3.987          5.708        5.832
``u_bank1``     4.810          4.677         5.708       5.840         4.118           3.987          5.708        5.838
``u_bank2``     4.809          4.677         5.708       5.840         4.117           3.987          5.708        5.838
``u_bank3``     4.805          4.677         5.708       5.836         4.115           3.987          5.708        5.835
``u_coh_lo``    0.038          0.029         0.451       0.459         0.034           0.026          0.451        0.459
``u_coh_hi``    0.038          0.029         0.451       0.459         0.034           0.026          0.451        0.459
``u_smp_buf``   0.035          0.023         0.418       0.431         0.032           0.020          0.418        0.430
``u_spec_ncoh`` 0.175          0.149         1.122       1.148         0.152           0.128          1.122        1.146
All             19.518         18.940        25.274      25.852        16.714          16.149         25.273       25.838
=============== ============== ============= =========== ============= =============== ============== ============ ==============

A memory enabled in few cycles loses most of its access energy, since p
squared is far below p there. The sample ring's writes in idle, two words in
every eight beats, are 0.154 mW counted against 0.004 mW reported.

3 Figures on the count
======================

The block's figures are listed below in mW, for each grade in MHz. The
correction is the count less the product at the power check's typical
corner.

========= ============== ================ ============= =============== ================= ==============
Window    Reported 117.5 Correction 117.5 Counted 117.5 Reported 138.24 Correction 138.24 Counted 138.24
========= ============== ================ ============= =============== ================= ==============
Sustained 44.624         +6.334           50.958        42.422          +9.124            51.546
Whole run 23.318         +8.320           31.638        23.252          +9.373            32.625
Idle      1.974          +0.150           2.124         2.473           +0.151            2.623
========= ============== ================ ============= =============== ================= ==============

The correction at the views' other corners, from each corner's Liberty
energies and the same duties, is listed below for the sustained window.

====== ====================== ======================
Corner 117.5 MHz (mW)         138.24 MHz (mW)
====== ====================== ======================
Slow   +5.258 (21.184 count)  +7.595 (21.184 count)
Typ    +6.334 (25.274 count)  +9.124 (25.273 count)
Fast   +8.047 (32.038 count)  +11.577 (32.037 count)
====== ====================== ======================

4 Release 1.2
=============

Release 1.2's sources (commit a3c9715) ran the locked workload test at RTL
with the same probe, once with the locked testbench and once with release
1.2's own. Both records equal the RTL record of release 1.5's sources line
for line, every port's state at every clock rise, and the SRAM ports in the
release's netlists are driven by the same registers. Release 1.2's duties
are therefore those of release 1.5, and so are its product and its count.
Its sign-off reported 48.35 mW with 19.57 mW in the SRAMs (record power-2
reads 19.569 mW for the eight macros), so counted alike it drew
48.35 + 6.33 = 54.68 mW. Six percent under that gives the target of 51.4 mW
of specification section 20.2.

5 Not covered
=============

The count takes the address, data and mask pins' energy and the leakage
from the power check, which evaluates those pins' conditions on ``MEN``
alone and so counts them right. Glitches are not counted, as before. The
count of release 1.2 comes from its RTL, not from a netlist, because its
build folders no longer exist.
