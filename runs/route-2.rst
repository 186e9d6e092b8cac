.. ===========================================================================
.. route-2.rst : buffers at the output ports
.. ===========================================================================

=========================================
Run route-2: buffers at the output ports
=========================================

1 Failure
=========

Run signoff-1 failed one item of the electrical check on the layout of run
route-1::

    FAIL  electrical   18 of 19 items passed
      fail port_buffers: 5 ports meet logic with no buffer or pad between:
        hrdata[10], hrdata[20], hrdata[22], hrdata[6], hrdata[8]

2 Diagnosis
===========

Placement leaves a cell at every output port, an inverter at these five.
The repair after the clock tree rebuilds cones of logic, and it took those
inverters into the read mux, so that an ``sg13g2_a21o_2`` or
``sg13g2_nand2_2`` drove each port directly. The drivers of ``hrdata[10]``
through the stages were as follows.

================ ==================
Database         Driver
================ ==================
3_place          ``sg13g2_inv_2``
4_cts            ``sg13g2_a21o_2``
6_final          ``sg13g2_a21o_2``
================ ==================

3 Fix
=====

``flow/port_buffers.tcl`` runs at the end of the repair after the tree. It
inserts a ``sg13g2_buf_2`` on every output whose driver is no buffer, 18
ports in this netlist, and marks every port buffer with ``set_dont_touch``,
so that the repair at global route keeps them. Inputs already passed the
check and are left as they are.

4 Result
========

After the fix every output of the final database is driven by a buffer. A
sign-off run of the checks concerned, ``--only
electrical,slack,clocks,structure``, gave the figures below.

====================== ============== ==============
Figure                 route-1        route-2
====================== ============== ==============
electrical             fail, 18 of 19 pass, 19 of 19
setup, func, slow      1.338 ns       1.019 ns
hold, func, fast       0.063 ns       0.062 ns
hold, func, slow       0.187 ns       0.183 ns
clock skew             0.192 ns       0.184 ns
design area            1,622,749 um2  1,621,149 um2
router violations      0              0
====================== ============== ==============

The setup path that limits route-2 lies in the butterfly and owes nothing to
the port buffers. It moved with the repair's choices, which change with any
edit of the netlist. The tightest area of global routing rose from 96% to
104% over ``u_coh_hi``, with 0.3% of the die above 100% and no overflow, and
detailed routing stayed clean.
