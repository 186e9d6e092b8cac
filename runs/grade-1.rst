.. ===========================================================================
.. grade-1.rst : trial of the folded design at 7.234 ns
.. ===========================================================================

==============================================
Run grade-1: trial of the design at 7.234 ns
==============================================

1 Run
=====

The design of commit 0780f73 (release 1.4 folded into the main sources) was
synthesized, placed, tree-built and routed by the 117.5 MHz grade's flow
unchanged, with only the compute period set to 7.234 ns
(``constraints/func_138.sdc``; ``make gds GRADE=138
FLOW_BUILD=build/flow-138-trial``, 4 threads, in a build folder of its own).
The grade switch of commit c2525cc was in the working tree, and the pins were
still placed by regions (before commit e7832fb). ``make place-report``,
``cts-report`` and ``final-report`` give the setup slack of each group at the
slow corner with 5% OCV and 0.26 ns of uncertainty, and the hold slack at the
fast corner. The placed report has ideal clocks and placement parasitics;
the report after the tree has propagated clocks and the flow's post-tree
repair; the final one is extracted.

2 Setup by group
================

The worst setup slack in ns of each group at each stage is listed below.

============== ========== ========== ============ ====================
Group          Placed     Tree       Final        117.5 MHz final (1)
============== ========== ========== ============ ====================
SRAM read      -0.380     -0.003     +0.106       +0.916
SRAM inputs    +2.625     +1.516     +2.688       +3.383
Read crossbar  +2.690     +2.581     +2.436       +3.467
Write crossbar +1.148     +1.684     +1.620       +1.985
Butterfly      +0.178     +0.112     +0.075       +0.864
Product        +0.034     +0.435     +0.331       +0.964
Accumulators   -0.380     -0.003     +0.106       +0.916
Sorter         +0.348     +0.412     +0.907       +1.513
Ports          +0.223     +0.412     +0.936       +1.858
Crossings      +3.491     +1.827     +3.555       +5.157
============== ========== ========== ============ ====================

(1) The 117.5 MHz grade rebuilt from the same sources with the pin table
(build/flow, commit 0a75341), for comparison.

Only the SRAM reads into the accumulators fail, and they are one group seen
from both ends. At placement 112 accumulator endpoints and 240 SRAM-read
paths fail by up to 0.38 ns with ideal clocks. After the tree 14 endpoints
fail by 0.003 ns. The worst is a bare read into its capture register, with
no logic between:

.. code-block:: text

   Startpoint: u_coh_lo.u_mem (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_coh_accum.old_sum[26]$_DFF_P_
                          1.66    1.66   clock network delay (propagated)
     1    0.01    0.07    6.94    8.60 ^ u_coh_lo.u_mem/A_DOUT[26]
                          1.95    9.18   clock network delay (propagated)
                         -0.26    8.92   clock uncertainty
                         -0.32    8.60   library setup time
                                  0.00   slack (VIOLATED)

The 512-word memory's clock-to-output is 6.94 ns with the 5% derate, and the
scan flop's setup is 0.32 ns, so the read needs 6.94 + 0.32 + 0.26 - 7.234 =
0.29 ns of clock advance with no wire at all. The tree gave this path 0.29 ns
(1.95 - 1.66 ns) against the aim of 0.50 ns on the register mean.

3 Diagnosis and plan
====================

No group other than the SRAM reads fails at any stage, and the butterfly,
the worst register-to-register group, keeps 0.11 ns after the tree and
0.075 ns at the end. No RTL change is called for, so no register is added
and the 117.5 MHz grade's power is untouched. The grade's settings
(``flow/grade_138.mk``) raise the SRAM branch's aim to 0.80 ns, which moves
0.3 ns of slack from the SRAM inputs (1.5 ns after the tree) to the reads,
aim repair after the tree at 0.10 ns of setup, and stop power recovery at
0.20 ns in place of 0.80 ns.

The layout with those settings (build/flow-138, commit 0a75341) gave, by the
flow's final report:

============= ============ =============
Group         Setup (ns)   Hold, fast (ns)
============= ============ =============
all           +0.439       +0.160
SRAM read     +0.459       +1.408
SRAM inputs   +2.542       +0.165
Butterfly     +0.439       +0.160
Product       +0.469       +0.162
Ports         +0.473       +0.216
============= ============ =============

The routed advance is 0.888 to 0.934 ns at the slow corner and 0.331 to
0.359 ns at the fast corner (own clock-tree check). The pin blocks of this
layout and of the 117.5 MHz grade's are equal to release 1.4's, and the
feed points of the straps are the committed ones.

4 Not checked here
==================

The trial's figures are the flow's own reports, not sign-off's. Power was not
measured in the trial.
