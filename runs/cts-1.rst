.. ===========================================================================
.. cts-1.rst : clock trees and the SRAM clock advance
.. ===========================================================================

==================================================
Run cts-1: clock trees and the SRAM clock advance
==================================================

1 Placed timing
===============

The clock trees were built on the placed database of the depth-8 netlist
(35,344 cells, 4,496 registers). With ideal clocks that database had the
slack below, in ns, setup at the slow corner and hold at the fast corner,
with the slow corner's hold beside it.

========== ========= ======== ==========
Group      Setup WNS Hold WNS Slow hold
========== ========= ======== ==========
all        0.309     -0.234   -0.556
SRAM read  0.876     1.837    5.104
SRAM input 4.795     -0.234   -0.556
========== ========= ======== ==========

All 187 hold failures end at SRAM data inputs. A clock advance ``A`` on the
SRAM clock pins adds ``A`` to their hold and to the read paths, and takes
``A`` from the setup of the SRAM inputs.

2 Choice of the advance
=======================

The SRAM input hold needs at least 0.66 ns of advance at the slow corner
(0.556 ns plus the repair's 0.1 ns margin) and 0.33 ns at the fast corner.
A trial tree gave about 0.4 ns at the fast corner for every 1 ns at the slow
one, so 0.8 ns at the slow corner is needed to cover the fast corner without
hold buffers. The SRAM inputs keep 4.0 ns of setup at that advance and the
read paths gain. The advance is therefore set to 0.80 ns at the slow corner
(``SRAM_CLOCK_ADVANCE``), the top of the planned range.

3 Build
=======

The 14 SRAM clock pins are taken off ``clk`` before the tree
(``flow/sram_clock_detach.tcl``). After the register trees,
``flow/cts_repair.tcl`` hangs them on a net of their own, driven by a
``sg13g2_buf_8`` on the port's net at the root of the register tree, builds a
tree on that net alone and measures the advance as the difference of the mean
arrivals at the registers and at the SRAM clock pins. Where the branch comes
more than 0.1 ns too early, buffers are put ahead of its root.

The first two forms of that delay were dropped. A ``sg13g2_buf_4`` inserted
after the branch root took over the long net to the branch and cost 0.23 ns,
and a ``sg13g2_buf_2`` ahead of the root cost 0.12 ns. Both overshot the
target from 0.763 ns, to 0.536 and 0.642 ns. The tolerance is now one such
buffer, so the branch stands as the tree builds it.

The trees came out as follows.

=============== ====== ======= ======== ================= ========
Tree            Sinks  Buffers Depth    Latency, slow     Skew
=============== ====== ======= ======== ================= ========
``clk``         4,400  780     9 to 10  1.69 to 1.79 ns   97 ps
``hclk``        96     29      5        0.90 to 0.91 ns   11 ps
SRAM branch     14     14      6        0.83 to 0.85 ns   23 ps
=============== ====== ======= ======== ================= ========

The advance is 0.763 ns at the slow corner and 0.301 ns at the fast corner.
Repair after the tree then inserted 140 hold buffers, all at SRAM inputs,
against 255 with the first delay buffer in place.

4 Buffer distance
=================

The tree was also built with a buffer distance of 160 um and of 300 um. Both
were worse than no distance, so ``CTS_BUF_DISTANCE`` is left unset, and only
the cluster size of 8 is given (``CTS_CLUSTER_SIZE``).

=========== ======== ======== =================
Distance    Buffers  Depth    Latency, slow
=========== ======== ======== =================
160 um      1,461    33 to 38 2.59 to 2.65 ns
300 um      1,149    20 to 24 1.90 to 1.98 ns
none        780      9 to 10  1.69 to 1.79 ns
=========== ======== ======== =================

5 Result
========

After the tree and its repair, with placement parasitics, the worst setup
slack is 1.102 ns (butterfly) and every hold check meets the 0.1 ns margin at
the fast corner, with 0.225 ns left at the slow corner. The SRAM reads keep
1.570 ns of setup and the SRAM inputs 3.960 ns.
