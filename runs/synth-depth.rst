.. ===========================================================================
.. synth-depth.rst : first synthesis and the choice of the sorter depth
.. ===========================================================================

First synthesis and sorter depth
================================

The first synthesis of the complete RTL (commit d84acc9) was run at the
planned sorter depth of 16 and again with ``PEAK_DEPTH`` set to 8, at the
slow corner and 8.51 ns, by ``make synth``. The counts below exclude the eight
SRAMs. Buffers and ties are counted apart, because layout repair replaces
most of them.

========= ============ ================= =============== ================
Depth     Cells        Buffers and ties  Cells without   Registers
========= ============ ================= =============== ================
16        37,451       1,453             35,998          4,769
8         35,328       1,116             34,212          4,496
========= ============ ================= =============== ================

The statement of work sets the depth within 8 to 32 to come nearest 34,000
cells. Depth 8 is 0.6% over and depth 16 is 5.9% over, so the depth is 8.
Every entry is a reported peak, and the specification and the model take the
depth as a parameter, so the change needs no other design work. The bench
reads the depth from the INFO register and checks that many entries.

Synthesis estimated the clock met with 0.10 ns to spare at depth 8 (0.11 ns at
16); the latest path runs inside the twiddle multipliers of the butterfly.
