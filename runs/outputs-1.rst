.. ===========================================================================
.. outputs-1.rst : clock-to-output of the AHB and report outputs
.. ===========================================================================

================================================
Run outputs-1: output buffers at the last gate
================================================

1 Question
==========

The timing models of release 1.0 gave the AHB outputs (``hrdata``,
``hreadyout``, ``hresp``, ``irq_done``) a clock-to-output of 2.073 to 4.426
ns at the slow corner, where those of run views-1 gave 1.654 to 3.693 ns
over all outputs. No check failed, and the growth had not been traced.

2 Cause
=======

The latest output, ``hrdata[21]``, was timed at the slow corner in func mode
with the extracted parasitics of both layouts. Its path in release 1.0 ends
as below (fanout, capacitance in pF, transition, delay, arrival)::

      1  0.055  0.853  0.774  3.827 ^ _31439_/Y (sg13g2_o21ai_1)       290 um to the buffer
      1  0.246  0.783  0.884  4.715 ^ rebuffer9880/X (sg13g2_buf_2)    1,215 um to the pin
                       0.076  4.791 ^ hrdata[21] (out)

The read mux sits with the register file, 1.2 to 1.6 mm from the
south-east pins. Timing-driven placement had left a ``buf_2`` midway along
each such run, and the step that keeps a buffer at every output
(``flow/port_buffers.tcl``) kept any buffer that it found there, whatever its
size and place, and marked it ``dont_touch``. In views-1 the step had put 18
new ``buf_2`` beside the last gates, in release 1.0 only 3. The time of
``hrdata[21]`` grew as listed below (ns).

================================== ======== =========== ======
Part of ``hrdata[21]``             views-1  release 1.0 Change
================================== ======== =========== ======
``hclk`` insertion at the register 0.855    1.142       +0.287
Clock to Q                         0.472    0.503       +0.031
Read mux up to the last gate       1.154    1.408       +0.254
Last gate, buffers and wire        1.115    1.738       +0.623
Arrival at the pin                 3.596    4.791       +1.195
================================== ======== =========== ======

No hold buffer lies on any AHB output path, and the pins did not move. The
register file was placed about 170 um further from the pins, and the
``hclk`` tree gained a level. Those parts are inherent to the floorplan.
The last row is a defect of the flow.

3 Fix
=====

The step now removes the buffers between each output's last gate and its
pin and puts one ``sg13g2_buf_8`` beside that gate, kept from later repairs
(commit d889246). The tree step of the new layout logs::

    Ports: 94 buffers removed from the output runs, 85 output buffers of sg13g2_buf_8 placed at their gates

4 Result
========

The arrivals at the outputs in func mode, with the constraints' driver on
the clock ports and the 20 fF and 10 fF loads on the outputs, are listed
below in ns, earliest to latest. They were timed on the routed layouts of
release 1.0 and of commit d889246 (build folder ``build/flowdev``).

===================================================== ============== ==============
Outputs, corner                                       Release 1.0    d889246
===================================================== ============== ==============
``hrdata``, ``hreadyout``, ``hresp``, ``irq_done``,   2.096 to 4.791 1.877 to 4.014
slow
The same, fast                                        0.893 to 2.021 0.817 to 1.716
``pk_tvalid``, ``pk_tlast``, ``pk_tdata``, slow       2.438 to 3.990 2.189 to 2.735
The same, fast                                        1.059 to 1.684 0.959 to 1.194
===================================================== ============== ==============

The AHB outputs gained 0.78 ns at the slow corner, although the ``hclk``
insertion grew by another 0.2 ns with the new tree (run cts-3), and the
report outputs gained 1.26 ns. The interface budget of 10 ns after the mean
clock arrival was met before and after.

5 Not checked
=============

Why placement buffered the runs midway in the release 1.0 layout, and why
the ``hclk`` tree grew, was not traced. The models' arcs of the new layout
are given in the integration notes.
