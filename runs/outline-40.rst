.. ===========================================================================
.. outline-40.rst : floorplan check on a wrong utilization
.. ===========================================================================

================================================
Run outline-40: floorplan check on a bad outline
================================================

1 Run
=====

The floorplan check was shown to fail on a bad input. The full RTL was taken
through placement in a scratch build folder with the utilization set wrong
on the command line, and nothing of it was kept::

    make check-floorplan FLOW_BUILD=build/flowdev/utilization CORE_UTILIZATION=40

2 Result
========

The check failed on the setting and on the outline that followed from it,
and passed the rest::

    FAIL flow settings: 1 fault(s)
        CORE_UTILIZATION is 40, the target 46.0
    Outline: die 3543.12 x 1181.04 um, core 3502.56 x 1137.78 um, utilization 41.1%
    FAIL outline and utilization: 1 fault(s)
        utilization is 41.1%, the target 46.0% plus at most 10.0 points
    PASS SRAM rows, orientation and channels
    ...
    [ERROR FLW-0851] 2 floorplan check(s) failed.
