.. ===========================================================================
.. place-1.rst : first placement of the full RTL
.. ===========================================================================

=======================================
Run place-1: first placement of the RTL
=======================================

1 Run
=====

The full RTL was synthesized and taken through floorplan, scan replacement,
global placement, scan stitching, repair and detailed placement with
``make place`` and the flow's first settings (plain global placement). The
RTL and scripts were uncommitted. Slack was read with ``make place-report``
on the placed database, with placement parasitics and ideal clocks.

2 Synthesis
===========

The synthesized netlist is summarized below.

=================================== ==========
Figure                              Value
=================================== ==========
Instances                           37,467
SRAM macros                         8
Standard cells                      37,459
Standard cells without buffers/ties 36,006
Flip-flops                          4,769
Clock gates                         35
Estimated clock margin (synthesis)  0.11 ns
=================================== ==========

The standard-cell area is 0.612 mm2 after scan replacement, against the
plan's 0.69 mm2, so the outline at 46% is 3,309.42 x 1,103.14 um instead of
3,390 x 1,130 um. The south-east pin channel therefore shrinks from about
330 um to 253 um. It holds the 148 south pins in 233 um.

3 Results
=========

The slack after detailed placement is listed below by group, setup at the
slow corner and hold at the fast corner, in ns.

========== ========= ========= ======= ======== ========= =======
Group      Setup WNS Setup TNS Failing Hold WNS Hold TNS  Failing
========== ========= ========= ======= ======== ========= =======
all        -1.012    -24.270   57      -0.256   -28.869   255
SRAM read  0.329     0         0       1.835    0         0
crossbars  1.486     0         0       0.101    0         0
butterfly  0.168     0         0       0.099    0         0
product    0.345     0         0       0.102    0         0
sorter     1.158     0         0       0.159    0         0
ports      1.029     0         0       0.199    0         0
========== ========= ========= ======= ======== ========= =======

All 57 setup failures end at ``u_coh_accum.b_wdata``. The worst path starts
at ``u_fft_butterfly.out_points[2]`` and runs through 33 gates, among them an
``sg13g2_a22oi_1`` that drives 0.13 pF with a 1.67 ns slew::

    u_fft_butterfly.out_points[2]$_DFF_P_/Q   0.59
    _57569_/Y (sg13g2_a22oi_1)                3.69
    u_coh_accum.b_wdata[0]$_DFF_P_/D          8.80
    data required time                        7.79
    slack (VIOLATED)                         -1.01

The hold failures are SRAM data inputs (``u_coh_lo``, ``u_coh_hi``,
``u_smp_buf``) with ideal clocks. They are for the clock tree, where the
SRAM clock pins are planned on an early branch.

A global route of the placed database, outside the flow, ended with no
overflow at 16.3% usage. Its tightest area is beside ``u_coh_hi`` at
(2,362, 158) um.

4 Outcome
=========

The setup miss was taken up by timing-driven global placement in run
place-2. Routing, the clock tree and extracted parasitics were not run, so
no DRC count exists, and hold with a real tree is unchecked.
