.. ===========================================================================
.. cts-3.rst : clock-path transition limit and SRAM advance margin
.. ===========================================================================

=========================================================
Run cts-3: clock-path transition limit and SRAM advance
=========================================================

1 Cause
=======

Release 1.0 set no clock-path transition limit, so the own clock-slew check
judged nothing and only reported the worst pin, 0.164 ns at the slow corner
(``clkbuf_leaf_0_clk/A``). Its SRAM branch advance, 0.740 to 0.788 ns at
the slow corner, lay 0.012 ns under the upper bound of the planned window of
0.3 to 0.8 ns, and one rebuild had already moved it by 0.05 to 0.07 ns
(run cts-2).

2 Fix
=====

Both modes now set ``set_max_transition -clock_path 0.150 [all_clocks]``.
The figure comes from the kit's Liberty at the slow corner (specification,
section 13): the scan flop's clock-to-Q at 5 fF is 0.311 ns at a clock
transition of 0.05 ns and 0.360 ns at 0.15 ns, the clock gate loses 50 ps at
0.176 ns and the SRAMs' access time at about 0.17 ns. The tree builder reads
the limit from the constraints and aims the leaves at 0.1155 ns (its log
line is in ``tools/README.rst``, section 3.4).

The clock-slew check now fails when a mode sets no limit. Its planted fault
lowers the limit on ``clk`` to 0.100 ns.

The SRAM branch target is 0.50 ns (``SRAM_CLOCK_ADVANCE``), which puts the
routed advance near the middle of the window. ``make sram-window`` reads
every setup and hold slack at the SRAM pins, each of which moves one for one
with the advance, and gives the range of advance that the SRAM paths allow.

3 Result
========

The figures below come from the own checks and ``make sram-window`` on the
routed layout of release 1.0 and on that of commit d889246 (build folder
``build/flowdev``). The own checks of runs signoff-5 and release-1.1 read
the same figures on their layouts.

=============================== ===================== =====================
Figure                          Release 1.0           cts-3
=============================== ===================== =====================
Clock-path limit                none                  0.150 ns
Worst clock-tree pin, slow      0.164 ns              0.147 ns
                                (``clkbuf_leaf_0``)   (``clkbuf_2_0__f_hclk/A``)
Worst clock-tree pin, fast      0.075 ns              0.067 ns
Pin edges judged, each corner   0                     12,710
SRAM delay buffers              1                     1
Advance at the tree, slow       0.728 ns              0.544 ns
Advance routed, slow            0.740 to 0.788 ns     0.515 to 0.550 ns
Advance routed, fast            0.316 to 0.329 ns     0.195 to 0.211 ns
Advance allowed by the SRAM     0.255 to 4.961 ns     0.019 to 4.932 ns
paths, slow
``clk`` register insertion,     1.745 ns, 0.123 ns    1.590 ns, 0.194 ns
skew, slow
``hclk`` insertion, slow        1.082 ns              1.280 ns
Setup, slow (sign-off)          +1.141 ns             +0.940 ns
Hold, fast (sign-off)           +0.151 ns             +0.128 ns
=============================== ===================== =====================

The routed advance now lies 0.215 ns above the lower bound and 0.25 ns under
the upper one. The SRAM paths allow far more. The lower end of what they
allow follows the hold repair of the SRAM inputs, which the routed repair
adds for whatever advance the tree gives, so it is not a bound of the
design. The upper end is the hold of the SRAM outputs' capture registers at
the slow corner, and the fast corner's (1.776 ns there) lies further out in
the slow corner's terms.

The worst setup path is still in the butterfly's multipliers (+0.940 ns).
The read of ``u_coh_lo`` into ``u_coh_accum.partial_word`` follows at
+1.011 ns, having lost the 0.24 ns of advance.

4 Not checked
=============

The worst clock pin lies 0.003 ns under the limit, on the ``hclk`` tree,
whose root drives a long wire from the south-east corner to the register
file. No margin was added beyond the tree builder's aim. The register skew
of ``clk`` rose from 0.123 to 0.194 ns at the slow corner, and the cause was
not traced. The ``hclk`` tree has 35 buffers in seven levels against 17
before, and its insertion rose by 0.2 ns. Neither fails a check.
