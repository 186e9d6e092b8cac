.. ===========================================================================
.. signoff-1.rst : first whole sign-off of the routed layout
.. ===========================================================================

=====================================================
Run signoff-1: first whole sign-off of the layout
=====================================================

1 Runs
======

The whole sign-off, both modes and every group, was run twice on routed
layouts of the depth-8 netlist. The first run judged the layout of run
route-1. Its one design failure was mended in run route-2, and the second
run, signoff-2, judged that layout through ``make signoff`` with
``SIGNOFF_ARGS=--record``, which also ran the project's own checks.

=========== ======== ========================================= ============= ========
Run         Layout   Command                                   Verdict       Time
=========== ======== ========================================= ============= ========
signoff-1   route-1  ``signoff run ... -j 8``                  SIGNOFF FAIL  39 min
signoff-2   route-2  ``make signoff SIGNOFF_ARGS=--record``    SIGNOFF PASS  39 min
=========== ======== ========================================= ============= ========

The first run shared the machine with a second sign-off that had been
started by mistake and was stopped after 38 minutes, so its time is not
representative. The second run ran alone.

2 First run
===========

The first run failed two checks::

    FAIL  electrical   18 of 19 items passed, 412 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between:
            hrdata[10], hrdata[20], hrdata[22], hrdata[6], hrdata[8]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nettle_pse: run once with
            --record, and commit it
    SIGNOFF FAIL nettle_pse (not signed off): 28 passed; failed: electrical, record;
    not applicable: frozen, rebuilt, levels, faults

The port buffers were put back in run route-2. The record had no figures yet,
and the second run wrote them to ``runs/signoff.csv``.

3 Second run
============

The second run passed every check that applies::

    PASS  electrical   19 of 19 items passed, 259 s
    PASS  slack        39 of 39 items passed, 260 s
    PASS  clocks       16 of 16 items passed, 361 s
    PASS  drc          3 of 3 items passed, 2298 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nettle_pse: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The own checks that followed passed as well::

    PASS scan_shift 8 chains of lengths 628 629 628 629 628 629 629 96, 1290 shifts
    PASS reset_x pk_tvalid, pk_tlast, hreadyout, hresp and irq_done known at 201 clk
         and 86 hclk edges after resets of 4 cycles
    PASS utilization 47.9% against the starting 46.0% (+1.9 points)
    PASS clock_tree_slow ... SRAM advance 0.723 to 0.757 ns
    PASS clock_tree_fast ... SRAM advance 0.316 to 0.324 ns

3.1 Slack by mode and corner
----------------------------

The worst slack of each mode and corner in the second run is listed below,
in ns, with the first run's beside it.

====== ============== ============ ============ ============ ============
Mode   Corner         Setup        Hold         Setup, run 1 Hold, run 1
====== ============== ============ ============ ============ ============
func   slow 1.08 V    1.019        0.183        1.338        0.187
func   typ 1.20 V     2.995        0.108        2.987        0.110
func   fast 1.32 V    3.559        0.062        3.562        0.063
shift  slow 1.08 V    26.538       0.183        26.557       0.187
shift  typ 1.20 V     27.645       0.108        27.675       0.110
shift  fast 1.32 V    28.293       0.062        28.315       0.063
====== ============== ============ ============ ============ ============

The worst setup path in functional mode runs inside the butterfly, from
``u_fft_butterfly.scaled[118]`` to ``u_fft_butterfly.imag_by_imag[2][24]``.
The worst hold check in every mode and corner is an SRAM data input,
``u_smp_buf.u_mem/A_DIN[1]``, from ``u_smp_writer.stage_antenna0[1]``.

3.2 Other figures
-----------------

The main figures of the second run are these.

========================== ==================
Figure                     Value
========================== ==================
Clock latency, clk, slow   1.735 ns
Clock skew                 0.183 ns
Port register skew         0.080 ns
Clock slew, typical        52.5 ps
Placed cells               41,513
Cell area                  634,577 um2
Utilization                47.9%
Wire length                2,572,412 um
Router violations          0
DRC markers                0
Power, workload            25.27 mW
Static drop                0.045% (0.54 mV)
Segment cycles             7,436
Transform cycles           1,335
========================== ==================

4 Notes
=======

The drop was computed with the supplies fed over all 43 VDD and 49 VSS pin
shapes on TopMetal1. The kit's SRAMs are black boxes to DRC and LVS. The
density rules were not checked, and neither run searched crossings in shift
mode. The notes of the mutant, rtl and sdc checks concern the bench, the RTL
and the design description and are left to them.
