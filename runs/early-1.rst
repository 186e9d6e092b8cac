.. ===========================================================================
.. early-1.rst : scan port constraints in functional mode
.. ===========================================================================

==============================================
Run early-1: scan ports in the functional mode
==============================================

1 Failure
=========

The specification budgets ``scan_in`` and ``scan_out`` in shift only. The
early sign-off run on the placed database of run place-1 judged the
functional constraints as follows, with the scan ports at zero budgets::

    FAIL  sdc  19 of 21 items passed
      fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)
      fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more:
        no [[timing.port]] gives output_ns (the SDC has [0, 0] ns ...)

An earlier form, with no delay on ``scan_in`` and a false path to
``scan_out``, had failed ``constrained`` (eight inputs and eight outputs
without a delay) and ``exceptions`` (the false path matched no path).

2 Fix
=====

In ``func.sdc`` the scan ports get no port delay. Each is bounded instead by
``set_max_delay -ignore_clock_latency`` of one period of its chain's clock
(8.51 ns for chains 0 to 6, 20 ns for chain 7), as the resets are. The 8 ns
budgets stay in ``shift.sdc``.

3 Result
========

The same run after the fix is summarized below.

============ ============================= =============================
Check        Before                        After
============ ============================= =============================
lock         pass                          pass
constrained  pass                          pass
sdc          fail, 19 of 21 items          pass, 21 of 21 items
exceptions   pass                          pass, 3 of 3 items
Verdict      SIGNOFF FAIL                  SIGNOFF PARTIAL
============ ============================= =============================

The run notes that ``design.json`` names ``constraints/shift.sdc`` in its flow
constraints while the main mode does not list it. That note is outside these
constraints and was left as it is.
