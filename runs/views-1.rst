.. ===========================================================================
.. views-1.rst : first hand-off views of the final layout
.. ===========================================================================

===========================================
Run views-1: hand-off views of the layout
===========================================

1 Run
=====

The views were built with ``make views`` from the final database of the
committed flow. Its DEF has the same SHA-256 as the DEF that run signoff-2
passed (design area 1,621,149 um2). The target ran in about one minute on
four threads and wrote its files to ``build/views``, with logs and check
reports in ``build/views/logs``.

The views and the way each was made are listed below.

=============================== ===============================================================
File                            Made by
=============================== ===============================================================
``nettle_pse.gds``              Copy of the flow's final GDS
``nettle_pse.lef``              Abstract of the final database, every used layer blocked
``nettle_pse.v``                Netlist of the final database without the fill cells
``nettle_pse_slow.lib``         Timing model of the functional mode, slow corner alone
``nettle_pse_typ.lib``          The same at the typical corner
``nettle_pse_fast.lib``         The same at the fast corner
``nettle_pse_slow.spef``        Extraction with the kit's rules, in the slow corner's session
``nettle_pse_typ.spef``         The same in the typical corner's session
``nettle_pse_fast.spef``        The same in the fast corner's session
``nettle_pse_func.sdc``         Functional constraints as written with the clock trees built
``nettle_pse_shift.sdc``        Shift constraints, written in the same way
=============================== ===============================================================

Each timing model is written in a session that loads only its own corner's
cell and SRAM libraries, from the functional constraints with the
``set_driving_cell`` lines removed. The mode constraints keep their driving
cells, but without the name of the slow library, which sta refuses in a
session of another corner. The netlist keeps the 24 antenna diodes that the
flow's own netlist leaves out, so that every pin of the parasitics is found
in it.

2 Checks
========

Every check of the target passed::

    PASS lef_size 3273.810 x 1091.270 um, equal to the die
    PASS lef_pins 165 signal pins on Metal2, each equal to its port in direction, layer and shape
    PASS lef_supply VDD (43 shapes) and VSS (49 shapes) on TopMetal1
    PASS lef_obstructions Metal1 to TopMetal1 blocked over the die, TopMetal2 free
    PASS liberty_slow nettle_pse_slow (nettle_pse_slow.lib): 165 pins, and each of the 144
         ports with a clock has an arc from it
    PASS clock_to_output 82 outputs, each faster at every corner than at the one before,
         from the earliest to the latest ns: slow 1.654 to 3.693, typ 1.067 to 2.345,
         fast 0.739 to 1.572
    PASS netlist_func_slow setup slack 1.075 ns, hold slack 0.164 ns, every name of the
         parasitics in the netlist

The typical and fast models and the other three netlist runs gave the same
kind of line. The ports with a clock are found on the layout, not in the
models: an input counts when a timed path leads from it to a register, and
an output when a register drives it. The ports are counted below.

===================== ======= =========================================================
Ports                 Count   Clock
===================== ======= =========================================================
Clock inputs          2       ``clk``, ``hclk``
Inputs timed on clk   26      ``clk``
Inputs timed on hclk  36      ``hclk``
Outputs from clk      49      ``clk``
Outputs from hclk     33      ``hclk``
Inputs without clock  16      none: ``scan_en`` and ``test_mode`` under case analysis,
                              and the unread ``haddr[1:0]``, ``hsize``, ``htrans[0]``,
                              ``hwdata[31:24]``
Outputs without clock 3       none: ``hrdata[31:29]``, driven low
===================== ======= =========================================================

The clock-to-output check reads the three models in one sta session, one
corner each, with a wrapper that brings out every port and propagated
clocks. The check was tried on wrong inputs as well. The slow model renamed
as the fast one failed on every output, and the slow model without the arcs
of ``smp_tdata[3]`` failed with ``pin smp_tdata[3] has no arc from clk``. A
LEF cut in height, without one pin, with a VDD shape on Metal5 and without
the Metal3 obstruction failed each of the four layout checks.

3 Timing
========

The netlist runs time the hand-off netlist with each mode's constraints and
each corner's parasitics in sta. Their worst slack, in ns, is given below
beside that of run signoff-2.

====== ====== ========= ======== ================ ===============
Mode   Corner Setup     Hold     Setup, signoff-2 Hold, signoff-2
====== ====== ========= ======== ================ ===============
func   slow   1.075     0.164    1.019            0.183
func   fast   3.562     0.072    3.559            0.062
shift  slow   26.664    0.164    26.538           0.183
shift  fast   28.240    0.072    28.293           0.062
====== ====== ========= ======== ================ ===============

The differences come most likely from the extraction, since sign-off sets
resistances of its own for contacts and vias. The sessions that write the
models read 0.035 ns of hold at the fast corner, on ``smp_tdata[3]``,
because their constraints have no driving cells and the input's edge is
then ideal. That figure belongs to the model's constraints only.

The models give the clock tree delays below, in ns, at the smallest
transition of the clock pin. The early figure of ``clk`` falls on the SRAM
clock pins, whose branch runs ahead of the registers.

====== ============ ============ ============= =============
Corner clk, early   clk, late    hclk, early   hclk, late
====== ============ ============ ============= =============
slow   0.775        1.624        0.710         0.755
typ    0.512        1.048        0.472         0.497
fast   0.359        0.713        0.336         0.348
====== ============ ============ ============= =============

4 Notes
=======

The kit's extraction rules hold a single nominal model, so no minimum or
maximum RC exists. The three SPEF files are the same extraction of the
same layout, and equal apart from the last digit of fewer than 100
values. Wire resistance does not follow the corner's temperature.

The models cover the functional mode only. They leave out the exceptions
given with ``-to``, which in this mode are the bounds and hold false paths
between the two clocks and the bounds on ``scan_out``, so the ``scan_out``
arcs are plain clock-to-output arcs. The models carry no power, and their
area (3,308,477 um2) is not that of the die.

The GDS was streamed again after run signoff-2, and its bytes differ from
the file that sign-off read. It was neither compared with that file nor
checked against the LEF. No view has yet been used in a top.
