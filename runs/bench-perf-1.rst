.. ===========================================================================
.. bench-perf-1.rst : the bench's check of the PERF transform field
.. ===========================================================================

Transform time held exactly
===========================

Before this run the bench read PERF after each search and failed only a
transform field of 0, one not below the segment field, or one above 1,350
cycles. A transform timer that never counts leaves the field at 1
(``transform_time`` is the timer plus one), which passed all three tests.
Every transform takes five passes of 256 issue cycles and the butterfly's
11-cycle latency (specification, section 6.2), so the bench now also fails
any transform field other than 1,335 (``check_perf`` in
``tb/nettle_pse_tb.sv``). The field is read at the AHB port.

Runs, on 2026-12-27, commit 1b31454 and a copy of its tree:

- ``make bench`` (the sign-off command with ``--only lock,design,bench``) on
  commit 1b31454: bench 16 of 16 items passed in 249 s, transform 1,335 and
  segment 7,436 cycles.
- The sign-off command with ``--only design,bench`` on the same tree with the
  increment of ``transform_timer`` in ``rtl/seg_sched.sv`` (line 659)
  replaced by an empty statement: bench 8 of 16 items passed in 252 s.

On the copy, each of the eight runs that read PERF after a search failed
with the same message, for example::

  BENCH FAIL workload: PERF 00011d0c: largest transform time 1 cycles, not 1335

The runs ``workload``, ``coh1``, ``coh8``, ``ncoh16``, ``saturate``,
``twosearch``, ``ahb`` and ``overrun`` read PERF; the reset runs and
``reset_after_accept`` do not, and passed on the copy as on the design. The
clock-gate check (``make gate-check``) compares ``perf_transform`` against
its reference copy of the scheduler, but runs outside CI and was not run on
the copy.

CI on a clean clone of commit 1b31454 with an empty HOME passed in 1,362 s,
above the 20 minutes aimed at. The build of the memory port check's bench
took 672 s of it (571 s of them compiling). Built again side by side, the
same bench took 616 s at commit 1b31454 and 618 s at commit 1169e6d, before
the change, so the time is this machine's and not the new check's.
