.. ===========================================================================
.. access-1.rst : SRAM accesses whose data is never used
.. ===========================================================================

==============================================
Run access-1: SRAM accesses without a use
==============================================

1 Cause
=======

The power check takes each SRAM macro's access energy from the duty of each
pin on its own, so a port enabled in a fraction p of the cycles is counted
with p squared of its accesses. Counted in full, the accesses bring the
117.5 MHz grade's sustained power near its target, and every access whose
data is never used was looked for in the RTL. Each port's enabled cycles
were counted at the macro pins with the SRAM access probe of the testbench
(``tb/sram_access_probe.sv``) in ``test=workload``, at 8.51 ns and at
7.234 ns, and summed by ``scripts/sram_access_count.py`` with the kit's
energies at the typical corner (per access: 26.0 pJ read and 33.4 pJ write
for the banks, 36.0 and 42.3 pJ for the coherent memories, 68.9 and 80.0 pJ
for ``u_smp_buf`` and ``u_spec_ncoh``).

Two kinds of access were found without a use:

* The code load writes the zero half of the code block (points 512 to 1,023,
  128 cycles of four bank writes), and the first pass of the code transform
  reads it back as legs 2 and 3 of every butterfly (pass digit ``n4``, so
  legs 2 and 3 are exactly those points). Nothing else reads these words, and
  the first pass rewrites all 1,024 points, so both the writes and the 512
  reads carry only zeros that the datapath can make itself.
* The sample writer writes both ring words of every group of eight beats
  whether or not a search runs. A search reads only the quarters whose first
  beat arrives after it was accepted (specification section 6.1), so a word
  written while no search is accepted is never read.

The other candidates were each found to be used or already skipped:

===================================== ===========================================================
Candidate                             Finding, RTL of commit a20ebab
===================================== ===========================================================
Writes of the lags that overlap-save  not made: ``fft_ctrl.sv`` line 252 drops every bank write
discards in the inverse transforms'   of the last pass of the code and inverse transforms, and
last pass                             the coherent sums take legs 0 and 1 only
                                      (``nettle_pse.sv`` line 566, ``.lags(out_points[1:0])``)
Coherent reads in the first segment   not made: ``coh_accum.sv`` line 81 enables port A only
of a period                           with ``~first_segment``, and lines 121 to 122 take the
                                      lag value alone in that segment
Noncoherent reads in the first period not made: ``ncoh_accum.sv`` line 56 fetches only with
                                      ``~first_period``, and lines 105 to 106 take zero for the
                                      old sums
Reads in stall or drain cycles        none: bank reads only on issue (``fft_ctrl.sv`` line 94,
                                      ``busy & ~count[8]``), none in the 11 drain cycles, ring
                                      reads every second cycle of a load (``seg_sched.sv``
                                      line 411), spectrum and coherent requests one per
                                      butterfly of the last pass, and an abort clears the tags
Writes of unchanged data              none: each bank, spectrum, coherent and noncoherent
                                      write carries a new value of the segment or period
Second read of the spectrum in step 7 used: each word serves one butterfly of antenna 1's
                                      product, and holding 256 words elsewhere is no saving
===================================== ===========================================================

2 Fix
=====

The first pass of the code transform reads only the banks of legs 0 and 1.
``fft_ctrl`` flags the pass with ``rd_padding``, ``bank_xbar`` enables the
two banks whose leg is 0 or 1 (the pair is ``s`` and ``s + 1`` mod 4), holds
the other banks' read addresses, and carries the flag along the read side
to load legs 2 and 3 with zero at the crossbar register. The sequencer marks
the zero half of the code load with ``load_padding``, and the write crossbar
leaves those cycles out. The load keeps its 256 cycles, so the segment's
timing is unchanged (commit ad1df02).

The sample writer keeps its turns and its quarter count, and enables the
ring's write only while the sequencer is out of ``IDLE`` (``accepted``, commit
a20ebab).

The bench's own port counts (built with ``MEMORY_PORT_CHECK``) require the
four banks to move together, every load to take 256 write cycles and every
group of beats to be written, which no longer holds. The bench is locked, so
the check moved to ``tb/port_check.sv``, bound into the bench by ``make
port-check`` (commit c9c1617). It keeps every rule and count of the bench's
check, with each bank's reads counted on its own, the read pairs of the code
transform's first pass, the half load of the code block, and ring writes in
the writer's turns while a search is accepted. The coherent read count of
``test=workload`` stays 1,536, so a design that also reads in the first
segment of a period still fails at 3,072. The gate check compares the ring's
enables with its copy of the release 1.2 writer only while a search is
accepted.

3 Accesses against the schedule
===============================

The table below gives the accesses of each port in one segment of
``test=workload`` before the change, the accesses that the schedule of
specification section 6 needs, and the energy of the difference. The ordinary
segment is the first of its coherent period (no coherent reads), the last
segment has the accesses of section 6.3, and a segment period lasts
66.67 us at both grades (7,833 and 9,216 cycles), so the power of a
difference is the same at both.

================ ======= ============ ============ ============ ========== ===============
Port             Access  Ordinary     Last         Needed       Difference Energy, power
                         segment      segment      (each)       a segment
================ ======= ============ ============ ============ ========== ===============
``u_smp_buf``    read    256          256          256          0
``u_smp_buf``    write   128          128          128          0          (idle, below)
``u_bank0..3`` A read    1,600 each   1,600 each   1,472 each   4 x 128    13,312 pJ,
                                                                           0.200 mW
``u_bank0..3`` B write   1,600 each   1,600 each   1,472 each   4 x 128    17,101 pJ,
                                                                           0.257 mW
``u_spec_ncoh``  read    512          768 (1)      the same     0
``u_spec_ncoh``  write   256          512          the same     0
``u_coh_lo/hi``  A read  0 (2)        512          the same     0
``u_coh_lo/hi``  B write 512          256          the same     0
``u_coh_lo/hi``  B read  0            256          the same     0
================ ======= ============ ============ ============ ========== ===============

(1) 512 in the first coherent period of a search, whose old noncoherent sums
are not read. (2) 512 in a segment that is neither the first nor the last of
its period.

While no search is accepted, ``u_smp_buf`` takes 128 writes a quarter that
are never read, 10,240 pJ a quarter or 0.154 mW at both grades, since the
beats are fixed in time. None of them falls in the sustained window.

4 Estimates and measured savings
================================

The estimates were committed before each change (commits 7432903 and
8f91323). The measured savings are the SRAM access power of the probe's
counts before and after, over the sustained window, the idle window and the
whole run.

===================================== ========= ========= ========= ========= =========
Change                                Sustained Sustained Sustained Idle      Idle
                                      estimate  117.5 MHz 138.24    estimate  measured
                                                          MHz
===================================== ========= ========= ========= ========= =========
Code block's zero half neither        0.456 mW  0.456 mW  0.457 mW  0         0
written nor read (ad1df02)
Ring writes only while a search is    0         0         0         0.154 mW  0.154 mW
accepted (a20ebab)
===================================== ========= ========= ========= ========= =========

The counts in the sustained window (15,668 cycles at 117.5 MHz) and over the
whole run are listed below. Every other port keeps its counts.

================== ====== ============= ============= ============= =============
Port               Access Sustained,    Sustained,    Whole run,    Whole run,
                          before        after         before        after
================== ====== ============= ============= ============= =============
``u_bank0..3`` A   read   12,800 each   12,544 each   38,400 each   37,632 each
``u_bank0..3`` B   write  12,800 each   12,544 each   38,400 each   37,632 each
``u_smp_buf``      write  256           256           1,282         1,138
================== ====== ============= ============= ============= =============

In the idle window ``u_smp_buf`` took 128 writes before and none after.

The access power of the probe's counts is listed below for each window.

============================ ============ ============ ============
Window                       fcf5073      ad1df02      a20ebab
============================ ============ ============ ============
Sustained, 117.5 MHz         25.252 mW    24.796 mW    24.796 mW
Sustained, 138.24 MHz        25.252 mW    24.795 mW    24.795 mW
Idle, both grades            0.154 mW     0.154 mW     0.000 mW
Whole run, 117.5 MHz         15.176 mW    14.903 mW    14.885 mW
Whole run, 138.24 MHz        15.408 mW    15.130 mW    15.113 mW
============================ ============ ============ ============

The whole run gains only 0.017 mW from the ring, because the workload run
accepts its search soon after the compute reset. These figures are access
energy at the probe's counts, not the power check's, which still counts p
squared of each port's accesses. The power check was not run on a layout of
these commits.

5 Checks
========

Every check below ran in this worktree's build folder on the RTL of commit
a20ebab, the port check on commit 8a005c6, with at most six threads in all.
The figures of commit ad1df02 alone are given where that run was made.

=================================== ============================================== ==========
Check                               Result                                         Time
=================================== ============================================== ==========
``make bench`` (lock, design,       PASS 3 of 3, 14 of 14, 16 of 16; segment       2 min 16 s
bench; 4 cores)                     7,436 and transform 1,335 cycles (also PASS
                                    at ad1df02, 3 min 7 s)
``make port-check``                 PASS ``workload``, ``coh8``, ``ncoh16``,       6 min 24 s
                                    ``saturate``
``make port-check-bad``             all five wrong designs caught, each with       under 1 min
                                    ``BENCH PASS``
``make gate-check``                 PASS 12 of 12 runs (also at ad1df02)           6 min 40 s
``make isolation-check``            PASS 4 of 4 runs                               6 min 1 s
``make proofs`` (2 jobs)            28 of 28 tasks with status 0, ``kind_early``   11 min 49 s
                                    and ``product_stuck`` failing as expected
``make mutants`` (4 cores)          coverage PASS 3 of 3, mutants PASS 2 of 2      9 min 22 s
                                    (also at ad1df02, same draw and verdicts)
=================================== ============================================== ==========

The port check's counts in ``test=workload`` are::

  port_check: 6 segments, bank reads 37632 37632 37632 37632, padding cycles
  1536, bank writes 37632, code loads 6, ring reads 1536, spectrum reads 3584,
  spectrum writes 2304, scan reads 256, coherent reads 1536, coherent writes
  2304, partial reads 768, ring writes 1138

and the wrong designs fail as listed below.

=================== =====================================================================
Wrong design        First failure in ``test=workload``
=================== =====================================================================
``read_padding``    bank reads 38400 each, expected 37632, padding cycles 0
``write_padding``   bank writes 38400, expected 37632, code loads 0
``first_reads``     coherent reads 3072, expected 1536
``port_gate``       ``u_spec_ncoh``: address or data changed while disabled at 102.1 ns
``ring_idle``       ``u_smp_buf``: word 000 written while no search is accepted at 1259.5 ns
=================== =====================================================================

The mutant draw has 56 entries: 46 caught, 1 equivalent, 4 set aside by the
command's rule for RAM pins, unused reads and scan mode (10, 18, 105 and
109), and 4 survivors, none in the changed lines. Each survivor is killed or
proved unobservable outside the draw.

======== ==================================================== ==================================
Mutant   Change                                               Fate
======== ==================================================== ==================================
0        ``first_segment`` stuck at 0 in the port A enable    killed by ``make port-check``
         of ``u_coh_accum``                                   (coherent reads 3,072 against
                                                              1,536), as ``first_reads`` shows
7        ``u_cfg_cdc.tag`` never reset                        proof tasks ``report``, ``scan``,
                                                              ``tag``
91       ``u_seg_sched.fft_kind`` never reset                 proof tasks ``kind`` and
                                                              ``kind_unreset``
111      ``ncoh_write`` stuck at 1 in the enable of           killed by ``make port-check``
         ``u_seg_sched.u_port_gate``                          (pins held while disabled), as
                                                              ``port_gate`` shows
======== ==================================================== ==================================

The survivors 0 and 111 are killed by the port check's rules as before, so
the coherent read count that kills mutant 0 is kept unchanged.

6 Timing of the gated enables
=============================

The new terms sit ahead of the bank enables and addresses (``bank_read``
in the read crossbar, ``load_padding`` in the write crossbar) and ahead of
the ring's enable. Both grades were synthesized and placed from the changed
RTL (commit 0734dac's sources with the decap target of commit 3ad283a, 4
flow threads each), and the placed slack of each group of paths at the slow
corner with ideal clocks (``make place-report``) was read against the same
report on release 1.5's placements. The setup slack of each group is listed
below in ns.

============== ====================== ================== ======================= ===================
Group          117.5 MHz, release 1.5 117.5 MHz, changed 138.24 MHz, release 1.5 138.24 MHz, changed
============== ====================== ================== ======================= ===================
``sram_input`` +2.877                 +4.433             +2.075                  +3.268
``xbar_read``  +3.588                 +3.848             +2.635                  +2.213
``xbar_write`` +2.142                 +3.026             +1.770                  +1.753
``sram_read``  +0.096                 +0.242             -0.381                  -0.346
``product``    +0.235                 +0.149             +0.155                  -0.533
``butterfly``  +0.434                 +0.471             +0.149                  +0.111
All            +0.096                 +0.149             -0.381                  -0.533
============== ====================== ================== ======================= ===================

The groups that the gated enables feed (``sram_input`` for the SRAM pins,
``xbar_read`` and ``xbar_write`` for the crossbars) keep more than 1.3 ns.
The SRAM reads into the accumulators at 138.24 MHz fail at placement by the
same 0.35 to 0.38 ns as in release 1.5, which only the tree's SRAM branch
gives (record grade-1). The spectral product's worst path at 138.24 MHz
(``valid_spectrum`` to ``imag_by_imag[3]``, 10 endpoints) runs through logic
that the change does not touch, and is a difference of synthesis and
placement. Both layouts were then taken to GDS, and the final group report
on the extracted parasitics gave the figures below.

==================================================== ========================= =========================
Figure                                               117.5 MHz                 138.24 MHz
==================================================== ========================= =========================
Setup, all groups                                    +0.921 ns                 +0.360 ns
Setup, ``sram_input``, ``xbar_read``, ``xbar_write`` +1.912, +3.594, +2.106 ns +2.665, +1.951, +1.388 ns
Hold, all groups                                     +0.148 ns                 +0.184 ns
==================================================== ========================= =========================

7 Not run
=========

The sign-off power check and the equivalence of a netlist were not run on
the placed trial of section 6, which the release run covers. The wrong
designs of the gate check and the isolation check were not run again, and
the bench's own ``MEMORY_PORT_CHECK`` build, which fails on the new schedule
by design, was not run.
