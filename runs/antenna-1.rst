.. ===========================================================================
.. antenna-1.rst : diodes at the SRAM pins, tried and dropped
.. ===========================================================================

===================================================
Run antenna-1: diodes at the SRAM pins, not needed
===================================================

1 Question
==========

The SRAM abstracts carry no antenna areas, so the router's antenna check
cannot see a long wire that ends on an SRAM input, nor one that an SRAM
output drives into a gate. The sign-off antenna check reads the same
abstracts, and the kit's own antenna deck counts a driver that only a higher
metal joins as protection. Both passed run route-1. The question was whether
the GDS breaks the antenna rules at the SRAM pins all the same.

2 Trial
=======

A hook before global routing put an ``sg13g2_antennanp`` beside every SRAM
input that no tie cell drives (484) and beside every gate that an SRAM output
drives (368), then connected the supplies and legalized. The layout of run
route-2 was built again with it, in a separate build folder.

The GDS of both layouts was then checked with a stricter copy of the kit's
antenna deck, which counts no diode area and no higher-metal driver as
protection. Each run took about 10 minutes on one thread.

3 Result
========

The stricter deck found no marker in either GDS, so the SRAM pins break no
antenna rule without the diodes. The diodes were dropped, and the flow stays
as in route-2.

============================ ============= ==================
Figure                       route-2       with SRAM diodes
============================ ============= ==================
Diodes added at SRAM pins    0             852
Markers, stricter deck       0             0
Setup WNS, slow (flow)       1.075 ns      1.425 ns
Hold WNS, fast (flow)        0.071 ns      0.075 ns
Design area                  1,621,149 um2 1,627,334 um2
Router violations            0             0
============================ ============= ==================

The setup difference comes from the repair's choices on a changed netlist,
not from the diodes. The stricter deck is not part of sign-off and was run
by hand on these two layouts only. A later layout with longer wires at the
SRAM edges should be checked with it again.
