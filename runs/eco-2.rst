.. ===========================================================================
.. eco-2.rst : trial of the start crossing's ECO on a scratch copy
.. ===========================================================================

===================================================
Run eco-2: trial of the functional ECO, and targets
===================================================

1 Run
=====

The ECO stage (``make eco-gds``) ran once on a scratch build of release 1.1,
with the RTL and constraint patches only, ahead of the ECO's sign-off
configuration. Its purpose was to measure what the patch costs in the
layout, so that the ECO's targets (specification, section 16.3) are set
from a measured trial and not from the sign-off run that they judge. A
partial sign-off followed, with the checks ``frozen``, ``slack``,
``crossings``, ``clocks``, ``constrained``, ``exceptions``, ``equiv`` and
``routing``. The bench, power, drop, DRC and LVS were not run in this trial.

2 Patch
=======

The patch writer (``scripts/eco_patch.py``) compared the gate netlists of
the frozen and the patched RTL by random simulation of 2,048 patterns, with
each register's output as one variable. Synthesis of the patched RTL moved
the mapping of the whole netlist (35,328 cells before, 35,209 after), but
only the sinks of ``cfg_cdc`` changed their function::

    ECO patch: 19 changed sinks, 3 new registers, 0 removed registers, 20 copied cells

The ten existing sinks are the inputs of ``start_req``, ``run_state``,
``in_reset``, ``armed``, ``run``, ``ending``, ``watching``,
``watch_count[1:0]`` and the enable of ``u_config_gate``. The three new
registers are ``refused`` and the two stages of ``u_sync_refused``.

3 Layout
========

The functional session placed the 20 gates, 3 flops and 2 tie cells on
sites freed from 43 fill cells next to their loads, swept 15 dead gates,
and stitched ``refused`` into a ``clk`` chain ahead of ``in_reset`` and the
two synchronizer stages into chain 7 (``hclk``), ahead of
``held_transform[9]`` and ``held_transform[0]``. Hold repair at a margin of 0.11 ns added two
delay cells on the new scan hops and touched no path of release 1.1. The
scan session found nothing to repair. Filler placement closed the rows
with 58 fill cells. No decap was moved: 87,193 ``sg13g2_decap_8`` and 5,101
``sg13g2_decap_4`` remain, 3,500 pF against the 3.45 nF of section 12.6.

The first try of the session read the constraints before the new flops
existed, so the new crossing's exception matched nothing and the session's
own timing showed -2.3 ns on it. The constraints are now read again after
the edits.

4 Figures
=========

The partial sign-off gave the figures below. Its only failure was the first
frozen table, which also listed the 43 fill cells; the frozen check counts
no spacers, so the table now lists only the removed gates and new flops.

================= ============ ==========
Figure            Release 1.1  Trial
================= ============ ==========
cells_added       (none)       27
cells_removed     (none)       15
cells_resized     (none)       0
cells_moved       (none)       0
nets_rerouted     (none)       96
setup_slack_ns    +0.940       +0.940
hold_slack_ns     +0.128       +0.128
wire_length_um    2,576,012    2,581,572
router violations 0            0
================= ============ ==========

The equivalence check proved the ECO's final netlist equal to the
synthesis of the patched RTL. The targets of section 16.3 are this trial's
figures rounded up by the allowances that the section states.
