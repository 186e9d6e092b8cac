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
(``tb/sram_access_probe.sv``) in ``test=workload`` and summed by
``scripts/sram_access_count.py``.

2 Accesses against the schedule
===============================

The table below gives the accesses of each port in one segment and the
accesses that the schedule of specification section 6 needs. An ordinary
segment is neither the first nor the last of its coherent period, and in
the workload's coherent periods of two segments the first segment has no
coherent reads and the last has the accesses of section 6.3. The energy is
that of the difference per segment, and its power is taken over the segment
period, 7,833 cycles at 117.5 MHz and 9,216 cycles at 138.24 MHz, both
66.67 us, so it is the same at both grades.

================ ====== ============ ============ ============ ========== ===============
Port             Access Ordinary     Last         Needed       Difference Energy, power
                        segment      segment      (each)       a segment
================ ====== ============ ============ ============ ========== ===============
``u_smp_buf``    read   256          256          256          0
``u_smp_buf``    write  128          128          128          0
``u_bank0..3`` A read   1,600 each   1,600 each   1,472 each   4 x 128    13,312 pJ,
                                                                          0.200 mW
``u_bank0..3`` B write  1,600 each   1,600 each   1,472 each   4 x 128    17,101 pJ,
                                                                          0.257 mW
``u_spec_ncoh``  read   512          768 (1)      the same     0
``u_spec_ncoh``  write  256          512          the same     0
``u_coh_lo/hi``  A read 512 (2)      512          the same     0
``u_coh_lo/hi``  B write 512         256          the same     0
``u_coh_lo/hi``  B read 0            256          the same     0
================ ====== ============ ============ ============ ========== ===============

(1) 512 in the first coherent period of a search, whose old noncoherent sums
are not read. (2) None in the first segment of a period.

Outside a search the sample writer still writes both ring words of every
group of eight beats, 128 writes a quarter, although a search reads only
quarters whose first beat arrives after it was accepted. In the idle window
(one quarter) these are 10,240 pJ, 0.154 mW at both grades, since the beats
are fixed in time, and none fall in the sustained window.

The estimates of the two changes are listed below.

===================================== ============= ============= ==========
Change                                Sustained,    Sustained,    Idle, both
                                      117.5 MHz     138.24 MHz    grades
===================================== ============= ============= ==========
Code block's zero half neither        0.456 mW      0.456 mW      0
written nor read
Ring writes only while a search is    0             0             0.154 mW
accepted
===================================== ============= ============= ==========
