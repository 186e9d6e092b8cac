.. ===========================================================================
.. grade-2.rst : first layouts and sign-off of both grades
.. ===========================================================================

======================================================
Run grade-2: first layouts and sign-off of both grades
======================================================

1 First sign-off
================

Both grades were built from the folded sources with the pin table and their
own settings (commit 0a75341, ``make signoff SIGNOFF_ARGS=--record`` in the
working tree, both grades side by side, 8 flow threads and 6 sign-off
threads each). Every check passed on both layouts except the goals, and
every own check passed with its fault:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_ns: 0.77266 (at least 0.8)
   SIGNOFF FAIL nettle_pse (not signed off): 29 passed; failed: goals

   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.096777 (at least 0.1)
   SIGNOFF FAIL nettle_pse_138 (not signed off): 29 passed; failed: goals

The figures of that run are listed below.

============================= =============== ================
Figure                        117.5 MHz grade 138.24 MHz grade
============================= =============== ================
Sustained power               44.579 mW       42.389 mW
Idle power                    1.969 mW        2.180 mW
Setup slack, slow             +0.773 ns       +0.383 ns
Hold slack, fast              +0.133 ns       +0.097 ns
SRAM advance, slow / fast     0.51 / 0.19 ns  0.89 / 0.34 ns
Segment work (bench)          7,436 cycles    7,436 cycles
============================= =============== ================

2 Causes
========

The 117.5 MHz grade's worst path ran from a twiddle register through a
chain of four ``sg13g2_buf_1`` rebuffers of fanout 8 into a butterfly
multiplier (``u_fft_butterfly.imag_by_imag[2][24]``). The routed stage
repaired hold only, so nothing mended it. The flow's own extraction read
0.864 ns there, because the platform's RC script sets Via1 to Via4 at 2 ohm
where the technology LEF, and sign-off, have 20 ohm. On the worst net of a
later build (``net10483``) the flow's SPEF had 459 ohm and sign-off's
1,042 ohm, and the flow read 0.926 ns where sign-off read 0.789 ns. The same
layout timed in the flow's group report with sign-off's SPEF read 0.788 ns.

The 138.24 MHz grade's worst hold was a data input of ``u_coh_hi`` at the
fast corner, 0.097 ns against the flow's 0.160 ns.

3 Fixes
=======

- The routed stage extracts with the technology LEF's cut resistances and
  repairs setup to its margin before it recovers power: 0.92 ns at
  117.5 MHz and 0.36 ns at 138.24 MHz, with recovery above 0.95 and 0.40 ns.
- The 138.24 MHz grade repairs routed hold to 0.22 ns, setup after the tree
  to 0.15 ns, and keeps a closure goal of +0.2 ns (design review DR-46).
- The first rebuild with these margins gave the 138.24 MHz grade a
  shallower register tree, whose SRAM branch reached 0.43 ns of advance from
  the tree alone against 0.90 ns before, because the setup margin is read by
  timing-driven placement too. The flow could only delay the branch, and the
  coherent memories' reads ended at +0.12 ns. Buffers ahead of the register
  tree's root now make up a shortfall, three ``sg13g2_buf_8`` in that build.

The builds of commit 8ea9781, timed by sign-off's slack check alone
(``--only slack,clocks,electrical``), read:

============================= =============== ================
Figure                        117.5 MHz grade 138.24 MHz grade
============================= =============== ================
Routed stage, before / after  0.853 / 0.926   0.172 / 0.254
Setup slack, slow (sign-off)  +0.877 ns       +0.221 ns
Hold slack, fast (sign-off)   +0.133 ns       +0.210 ns
SRAM advance, slow / fast     0.51 / 0.19 ns  0.75 / 0.29 ns
============================= =============== ================

The 138.24 MHz grade's setup repair reached 0.254 ns against its margin of
0.36 ns. Its worst paths are the spectral product's multipliers and the
butterfly's, which the repair could not speed further without larger
changes.

4 Not checked here
==================

The SRAMs' power in the same sustained window was 16.73 mW at 138.24 MHz
against 19.52 mW at 117.5 MHz, 14% less for the same accesses, close to the
inverse of the clock ratio. Its cause in the power check's model was not
traced. The logic outside the clock trees drew 20.2 mW in both grades.
