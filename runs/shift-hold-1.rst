.. ===========================================================================
.. shift-hold-1.rst : shift-mode hold repair against functional setup
.. ===========================================================================

=====================================================================
Run shift-hold-1: the shift session's hold cells and functional setup
=====================================================================

1 Run
=====

Both grades were built from RTL with the sources of commit 48ddda4 (the
standard's code and the overrun of the last segment), at 8 flow threads
each, with ``make grades-gds`` in the working tree. The routed repair ran as
in release 1.7: functional setup, functional hold, shift hold and the clock
nets, each session on its extracted database.

The 117.5 MHz grade ended at +0.928 ns of functional setup with fill, over
its +0.8 ns goal. The 138.24 MHz grade ended at +0.196 ns with fill, under
its +0.2 ns goal, which the own check ``fill_timing`` holds it to. The
sessions of that grade read as follows (slow corner setup with fill, fast
corner hold without fill)::

    func setup   ECO: func after, with fill, setup 0.361 ns slow, hold 0.086 ns fast
    func hold    ECO: func after, with fill, setup 0.335 ns slow, hold 0.166 ns fast
    func clock   ECO: func before, with fill, setup 0.196 ns slow, hold 0.218 ns fast

In the shift session between the last two, the repair found 34 endpoints
under its 0.22 ns margin, resized 269 cells and added 594 hold cells (the
router's log lines are in the tools' notes, ``tools/README.rst``).

2 Cause
=======

The worst path after the shift session runs from ``u_coh_accum.last_sum[48]``
through ``rebuffer8200`` (``sg13g2_buf_1``) and 33 gates of the squarer to
``u_coh_accum.square_imag[61]``. No cell on it changed in the shift session.
The flop's output net gained a hold cell (``hold23487``,
``sg13g2_dlygate4sd1_1``, 61 um east and 98 um north of the flop) on its
branch to ``u_coh_accum.square_imag[31]/D``, and its load rose from 0.009 to
0.025 pF, which added 0.128 ns at the flop and the buffer behind it::

    before  0.009    0.088    0.366    2.289 ^ u_coh_accum.last_sum[48]$_DFF_P_/Q
            0.064    0.412    0.407    2.696 ^ rebuffer8200/X (sg13g2_buf_1)
    after   0.025    0.178    0.454    2.376 ^ u_coh_accum.last_sum[48]$_DFF_P_/Q
            0.065    0.414    0.447    2.823 ^ rebuffer8200/X (sg13g2_buf_1)

The kit's scan flop times its D and SCD pins in both modes, so the shift
session sees the functional data paths too. The functional session had left
that path at +0.178 ns of hold, under its 0.22 ns margin, since the path's
setup was already under the session's 0.40 ns protection. The shift session
cannot see the functional setup and repaired it, with 33 other endpoints under
0.22 ns. The 0.22 ns margin of the 138.24 MHz grade covers the sign-off's
lower reading at the SRAM data inputs (flow settings, ``flow/grade_138.mk``),
which the functional session repairs. The scan paths need the 0.16 ns of the
117.5 MHz grade.

3 Fixes tried
=============

Running the shift session first, so that the functional setup session would
see its cells, was tried in the working tree. The shift session then added
3,696 hold cells on the unrepaired database, the functional setup read
+0.128 ns before its session, and the setup repair took back every move it
tried as gaining less than its area cost::

    ECO: func before, with fill, setup 0.128 ns slow, hold 0.208 ns fast
    ECO: func after, with fill, setup 0.127 ns slow, hold 0.202 ns fast

The grade ended at +0.125 ns, and the order was put back.

The fix kept (commit b93af02) gives the shift session a margin of its own,
``ECO_SHIFT_HOLD_MARGIN``, 0.16 ns in both grades. The 138.24 MHz grade's
shift session then found the endpoints under 0.16 ns alone and added 2 hold
cells, and its functional setup kept the functional sessions' result::

    shift hold   ECO: shift before, without fill, setup 26.818 ns slow, hold 0.140 ns fast
                 ECO: shift after, without fill, setup 26.818 ns slow, hold 0.161 ns fast
    func clock   ECO: func after, with fill, setup 0.335 ns slow, hold 0.166 ns fast

The 117.5 MHz grade's margin was already 0.16 ns, and its layout is the same
as in the first build.

4 Results
=========

The figures below are the flow's, from ``make fill-report`` on each final
layout (slow corner setup, fast corner hold, functional mode).

=============================== ============ ============ ============
Figure                          First build  Shift first  Kept fix
=============================== ============ ============ ============
138.24 MHz setup, with fill     +0.196 ns    +0.125 ns    +0.335 ns
138.24 MHz setup, without fill  +0.285 ns    not read     +0.373 ns
138.24 MHz hold, without fill   +0.219 ns    +0.221 ns    +0.165 ns
138.24 MHz shift hold cells     594          3,696        2
117.5 MHz setup, with fill      +0.928 ns    +0.925 ns    +0.928 ns
=============================== ============ ============ ============

The shift mode's hold at the fast corner reads +0.161 ns in both grades
after its session. The sign-off of run release-1.8 judged both modes on the
kept layout.
