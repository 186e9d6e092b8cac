.. ===========================================================================
.. integration.rst : placing and connecting the macro in the chip
.. ===========================================================================

==================================
Nettle-PSE integration notes
==================================

The chip holds four instances of the path searcher macro ``nettle_pse``, one
for each sector-carrier, in the strip between the antenna sample distributor
(north) and the rake finger allocator (south). Each instance is the same flat
hard macro of 3,273.81 x 1,091.27 um on IHP SG13G2, with its own clocks,
resets, register port and scan chains.

Release 1.8 builds one RTL in two speed grades, 117.5 MHz and 138.24 MHz
(specification, section 19). Both grades are the cell ``nettle_pse``, with
the same outline, pins, TopMetal1 stripes and abstract pin blocks, so the
top places either of them on the same site. The BUSY level that release 1.4
added as a metal-only change on spare cells is part of the RTL
(specification, section 18), and no spare cell is in use. A top built for
releases 1.4 to 1.7 takes either grade without a change of floorplan, wiring
or power straps, but must balance its clocks again to the new insertion
delays (sections 4.2 and 10) and budget its supply on the counted power of
section 3. A top built for releases 1.4 to 1.6 must also fill the block's
area as section 8 requires.

Release 1.8 differs from release 1.7 in the items below.

- The long scrambling code is that of 3GPP TS 25.213, section 4.3.2.2, whose
  ``y`` sequence now starts at all ones (specification, section 5). Every
  report of release 1.7 and earlier was made against another code, so a top
  that compares the block's reports with its own model must take the
  standard's code.
- A quarter that completes while the last segment of a search is worked, its
  wait for the code generator included, ends the search in an overrun
  (specification, section 6.5, and interface specification, section 5). Only
  beats faster than the nominal rate meet it.
- Each grade is a new layout built from RTL, with the outline, pins,
  TopMetal1 stripes, supply feed points and fill rules of release 1.7. The
  pins are placed from the same table, and the feed-point check
  (``make check-power-sources``) passes on both grades. The shift session of
  the routed repair repairs hold to 0.16 ns in both grades (specification,
  section 21.5).
- The functional ECO of each grade takes that grade's own constraints, so an
  ECO of the 138.24 MHz grade is patched, repaired and timed at 7.234 ns. As
  with a metal-only change, it starts from the database before fill, and the
  fill step then fills the changed layout again (specification, section 21.6).

The grade to place is the one whose compute clock the chip runs. The mission
chip runs ``clk`` at 117.5 MHz and places the 117.5 MHz grade. A derivative
that clocks the compute domain from its system clock, 36 times the chip rate
of 3.84 MHz, places the 138.24 MHz grade. Neither grade is run with a ``clk``
period shorter than its own.

The figures below come from run release-1.8, the sign-off of both grades on a
clean clone of commit 01b0c32 (``make signoff``), and belong to the 117.5 MHz
grade unless the 138.24 MHz grade is named. Timing, clock and power figures
carry the parasitics with fill, unless they are named as the sign-off's,
which reads the layout without its fill. Section 10 gives the figures of
both grades side by side. A figure from any other run names that run.

1 Placement
===========

1.1 Outline and pins
--------------------

The outline is the die of the specification, section 11.2. The core lies
inside it with the margins listed below, which are the same in both grades,
and every cell and SRAM of the block lies in the core. The metal fill of
section 8 also covers the margins and keeps 1.0 um from the die edge on
Metal1 to Metal5 and 4.9 um on TopMetal1.

========== ========== ======================================================
Edge       Margin     Contents of the margin (final layout, run release-1.8)
========== ========== ======================================================
north      21.53 um   pins, their wires into the core, the stripe ends, fill
south      22.68 um   pins, their wires into the core, the stripe ends, fill
east       20.37 um   metal fill only
west       20.16 um   metal fill only
========== ========== ======================================================

The 165 signal pins are Metal2 rectangles of 0.20 x 0.72 um on the die edge,
their centres on a 0.48 um grid from the block's origin and at least 0.96 um
apart. The sample port stands on the north edge, 809.76 to 825.12 um from the
west edge, and every other pin on the south edge, 3,046.56 to 3,243.36 um from
the west edge (final layouts of both grades, run release-1.8). The positions
are fixed by a table written from release 1.4's layout (specification,
section 11.4), so every build has the same pins. The supply pins are the
vertical TopMetal1 stripes of section 3. The abstract blocks Metal1 to
TopMetal1 over the whole die and leaves TopMetal2 free.

1.2 Orientation
---------------

The orientations are listed below with the edge that the sample pins face
and the direction of the block's TopMetal1 stripes.

========================= ================== ========== =========
Orientation               Sample pins face   Stripes    Allowed
========================= ================== ========== =========
R0                        north              vertical   yes
MY                        north              vertical   yes
MX, R180                  south              vertical   no
R90, R270, MXR90, MYR90   east or west       horizontal no
========================= ================== ========== =========

The top's power straps run horizontally on TopMetal2 and must cross the
block's vertical TopMetal1 stripes. A quarter turn makes the stripes parallel
to the straps, so that no strap reaches them, and puts the pins on the short
edges. MX and R180 turn the sample pins towards the allocator and the peak
report towards the distributor. R0 and MY keep both the stripes and the edge
assignment. Inside the block the two SRAM rows face each other across the
logic band (specification, section 11.3), and every orientation keeps that
arrangement, so the choice rests on the pins and the stripes alone.

The four instances are placed in R0, so that all of them have the same pin
positions. MY is allowed where the top needs the south pin group at the west
end of an instance. The groups then lie 2,448.69 to 2,464.05 um (north) and
30.45 to 227.25 um (south) from the placed west edge. Because the width is
0.21 um more than a multiple of 0.48 um, the pin centres of an instance in MY
fall on the 0.48 um grid when its west edge lies 0.27 um past a grid line.
No orientation has yet been tried in a top.

1.3 Neighbours and the four instances
-------------------------------------

The edges face the neighbours listed below.

========== ================================ ==========================================
Edge       Neighbour                        Pins
========== ================================ ==========================================
north      antenna sample distributor       ``smp_tvalid``, ``smp_tdata``
south      rake finger allocator            ``pk_tvalid``, ``pk_tready``, ``pk_tlast``,
                                            ``pk_tdata``
south      the top's bus, clock, reset and  AHB-Lite port, ``irq_done``, ``clk``,
           test wiring                      ``hclk``, resets, scan and test ports
east, west next instance or end of strip    none
========== ================================ ==========================================

The four instances sit side by side in one row, west to east, so that every
instance faces both neighbours directly. In two rows, the report pins of the
north row and the sample pins of the south row would face the other row, and
their wires would have to run around it, since the abstract blocks every
layer up to TopMetal1. The block has no signal to its neighbouring instances.
An instance pitch of 3,274.08 um (6,821 times 0.48 um, a gap of 0.27 um) keeps
the pins of all four on one 0.48 um grid, and the row is then 13,096.05 x
1,091.27 um.

1.4 Keep-out
------------

The block needs no routing halo, because its abstract already blocks Metal1 to
TopMetal1 over the whole die. The top reaches the pins from outside the die
edge, on Metal2. TopMetal2 over the block carries the top's power straps. The
block's parasitics hold nothing above its own layers, so the top should route
no signal on TopMetal2 over the block.

No placement halo is needed either. The nearest shapes of the block's cells
and stripes are 20.16 um inside the die, and the margins hold only the pins,
their wires, the stripe ends and the metal fill of section 1.1. The fill keeps
the kit's fill-to-metal spacing from the die edge. The top's cells can
therefore abut the east and west edges, and the north and south edges outside
the pin groups.

2 Pins
======

The table below lists every signal pin, generated from the 117.5 MHz
grade's abstract of run release-1.8, the RTL top level and the constraints
of the three modes. No row differs from the table of release 1.4 in
position, side, layer, direction or clock. The pin blocks of the two
grades' abstracts are equal to each other, 167 pins and 218 rectangles
(``make views-pins``, run release-1.8), and the abstracts differ only in
their antenna areas (section 9). Positions are pin centres in um from the
west edge in R0. The mode columns give the external delay, maximum /
minimum in ns, that the block was closed with, counted from the mean clock
arrival at the block's port registers (specification, section 15.1). The
column ``func`` belongs to the 117.5 MHz grade and ``func_138`` to the
138.24 MHz grade, and ``shift`` is the same in both. A clock pin shows its
period instead, a reset or a scan port outside shift shows the bound on its
path inside the block (taken without clock latency), and a static test
input shows the value it is held at. The last column gives the load on each
output and the cell assumed to drive each input.

.. include:: pins.rst

Along the edge the bits of a bus follow in the text order of their names (0,
10 to 19, 1, 20 and so on), so a row gives the range and the abstract gives
each bit. The inputs ``haddr[1:0]``, ``hsize``, ``htrans[0]`` and
``hwdata[31:24]`` are not read, and ``hrdata[31:29]`` are driven low (run
release-1.8). They can be connected to the bus like the other bits.

3 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAMs' array and
periphery supplies are joined to ``VDD`` inside it. Its supply pins are
vertical TopMetal1 stripes over the whole core, 2.20 um wide at a pitch of
151.2 um for each net, with ``VSS`` half a pitch from ``VDD``. Their width
and pitch are derived in the specification, section 12.4. The stripes of
the final layouts of run release-1.8 lie where they did in releases 1.2 to
1.7 and are the same in both grades. They are listed below, with x measured
from the west edge in R0.

===== ============ ========================= ===========================
Net   Full-height  Centres, x (um)           Extent, y (um)
      stripes
===== ============ ========================= ===========================
VDD   21           133.56 + 151.2 k,         22.46 to 1,069.96
                   k = 0 to 20
VSS   22           57.96 + 151.2 k,          22.05 or 22.46 to 1,069.96
                   k = 0 to 21
===== ============ ========================= ===========================

The abstract also holds ten shorter pieces of the same width over the SRAM
rows, seven of ``VDD`` and three of ``VSS``. Each of them is crossed by at
least one strap of its net.

TopMetal2 belongs to the top. The top must run horizontal ``VDD`` and ``VSS``
straps on TopMetal2 across the full width of every instance, so that each
strap crosses every stripe of its net, and join each crossing through five
TopVia2 cuts along the strap's width. The straps are listed below, with y
measured from the die's lower edge (specification, section 12.3). Both
grades take the same straps, and the block has no other supply connection.

===== ======= ===========================================
Net   Width   Centres, y (um)
===== ======= ===========================================
VDD   10 um   60, 240, 420, 600, 780, 960
VSS   10 um   150, 330, 510, 690, 870, 1,050
===== ======= ===========================================

The static drop limit is 3% of the supply on each rail, for the block's grid
and the top's together. The block's grid is designed for 2% from the strap
crossings to the cells, which leaves 1% to the top's straps and bumps
(specification, section 12.2). The drop is judged at an upper bound of the
counted sustained load, in which each SRAM carries the counted access power of
its macro's busiest instance on top of the power check's own charge
(specification, section 20.6). That bound is 69.1 mW at 117.5 MHz, 19.1 mW
over the counted sustained load of 50.03 mW, and 68.2 mW at 138.24 MHz,
16.4 mW over 51.76 mW. Run release-1.8 measured the drop at this bound with
two feeds, listed below. The first has ideal supplies at the 268 crossings of
these straps with the stripes (133 on ``VDD``, 135 on ``VSS``), as the
sign-off's drop check feeds the block. The second has them only at both ends
of every stripe and piece (106 points), the worst feed that an integrator
could build. Both grades have the same feed points. The last column gives the
share of the 3% limit that is left to the top.

================= ========= ========= ======= =====================
Feed              ``VDD``   ``VSS``   Worst   Left to the top
================= ========= ========= ======= =====================
strap crossings   1.849 mV  2.070 mV  0.173%  2.827% (33.9 mV)
stripe ends       5.827 mV  5.741 mV  0.486%  2.514% (30.2 mV)
================= ========= ========= ======= =====================

Both drops are static, at the typical corner and the bounded load. With
the straps in place the block uses less than a tenth of its 2%, so the top
keeps more than its own 1%. The top's straps and bumps were not modelled.
Every segment and via of both rails carries at most 29.9% of the kit's DC
current limit with either feed at the same bound, the worst being a short
Metal1 segment of ``VDD`` with the stripe-end feed (current-density check of
run release-1.8).

The power of each instance is listed below for the three load states of the
specification, section 6.6, at the typical corner, with ``clk`` at 117.5 MHz
and ``hclk`` at 50 MHz, and without glitch power (run release-1.8). Every
figure counts each SRAM access (specification, section 20.1) and the power
that the metal fill's capacitance adds (specification, section 21.4). The
SRAM column gives the share of the eight SRAMs in mW. The current is that of
each supply net at 1.2 V.

============ ======================================== ======== ====== ========
State        Window of the workload run               Power    SRAMs  Current
============ ======================================== ======== ====== ========
sustained    second coherent period, 133.3 us         50.03 mW 25.39  41.7 mA
average      whole run, one search of six segments,   31.07 mW 15.25  25.9 mA
             668.3 us
idle         one quarter after the search, 66.5 us    1.91 mW  0.01   1.6 mA
============ ======================================== ======== ====== ========

The metal fill adds 0.30 mW at the sustained load in the 117.5 MHz grade and
0.31 mW in the 138.24 MHz grade. The counted sustained load lies 0.52 mW under
release 1.7's 50.55 mW at 117.5 MHz and 0.41 mW over its 51.35 mW at
138.24 MHz. The sign-off's reported power (43.12 mW) still leaves out part of
the SRAM access energy, and a top must budget the counted figures above.
The top budgets each copy's supply for the sustained load, which a copy
holds for as long as its searches follow each other, so four copies draw
200 mW (207 mW with the 138.24 MHz grade). The average depends on the length
of the searches and of the gaps between them, and is given for comparison.
In the idle state the sample ring is not written, and only the free-running
clock trunks, the registers without a clock gate and leakage draw power.
Release 1.2 drew 48.35 mW at the sustained load and 3.74 mW idle as reported
(specification, section 17.2), and 54.68 mW at the sustained load counted
alike (specification, section 20.2). A budget built on release 1.2's counted
figure therefore covers both grades of release 1.8, and one built on its
reported figure does not. The transform passes fill 81.7% of the sustained
window, which is the specification's 6,400 of 7,833 cycles of a segment
period, and a cycle of a pass draws about 60.8 mW (50.7 mA) at the typical
corner on the counted load. The block holds 4,000 pF of decap cells, sized
for the charge of one such cycle, which droops the supply by 108 mV against
the limit of 120 mV (specification, sections 20.3 and 20.7).

4 Clocks
========

4.1 Closure conditions
----------------------

The two clocks are asynchronous to each other. The conditions that the block
was closed with are listed below. The pin transition is the rising edge of the
driving cell into the pin, and the pin capacitance is the rise capacitance of
the timing models, for the slow, typical and fast corners in turn. Both carry
the parasitics with fill. The transitions were read on the final layouts of
run release-1.8 with the driving cell below, the capacitances come from its
views, and both modes give the same figures.

======== ========== =========== ============= ============== ======================= ======================
Clock    Period     Period      Uncertainty,  Driving cell   Pin transition (ns)     Pin capacitance (fF)
         ``func``   ``shift``   setup / hold
======== ========== =========== ============= ============== ======================= ======================
``clk``  8.510 ns   40.000 ns   0.26 / 0.05   sg13g2_buf_8   0.067 / 0.044 / 0.029   63.4 / 65.0 / 67.0
``hclk`` 20.000 ns  40.000 ns   0.60 / 0.05   sg13g2_buf_8   0.082 / 0.049 / 0.029   82.1 / 77.0 / 72.1
======== ========== =========== ============= ============== ======================= ======================

The uncertainties are the same in both modes. Every cell and net delay was
derated by 5% early and late. Inside the block every pin of both clock trees
is held to a transition of 0.150 ns in both modes (specification, section 13).
The clock tree cuts its wires at 500 um, and the routed repair holds the clock
nets at most 0.145 ns at the slow corner on the parasitics with fill, in its
setup session and again in a last session after the hold repair. The
clock-slew check of run release-1.8 reads a worst of 0.142 ns at the slow
corner, at the input of a tree inverter behind the clock gate
``u_spec_product.u_spectrum_gate``, and 0.072 ns at the fast corner. The
block's internal paths are not in the timing models and were verified only at
the pin transitions above, so the top should deliver transitions no slower
than these at the clock pins.

4.2 Insertion delay
-------------------

The insertion delay of each clock is listed below in ns, on the parasitics
with fill. The early and late figures are the clock-tree arcs of the timing
models of run release-1.8, read at the pin transitions of section 4.1. The
functional and shift models give the same figures to the picosecond. The mean
arrival is the mean clock arrival at the registers, as the clock-tree check of
run release-1.8 reads it at the slow and fast corners and its session reads it
at the typical corner. It counts from the input of the driving cell and so
holds its delay of about 0.03 ns at the slow corner. Without fill the sign-off
reads 0.012 ns less for ``clk`` and 0.005 ns less for ``hclk`` at the slow
corner.

=================== ========= ========= ========= ========= ============ ============
Corner              ``clk``   ``clk``   ``hclk``  ``hclk``  ``clk``      ``hclk``
                    early     late      early     late      mean arrival mean arrival
=================== ========= ========= ========= ========= ============ ============
slow, 1.08 V, 125 C 0.990     1.726     0.939     0.975     1.696        0.996
typ, 1.20 V, 25 C   0.658     1.124     0.595     0.615     1.104        0.628
fast, 1.32 V, -40 C 0.467     0.799     0.406     0.417     0.772        0.425
=================== ========= ========= ========= ========= ============ ============

The shift mode has the same mean arrivals, because its clock paths are those
of the functional mode. Around the mean, the port registers spread by at most
0.055 ns at the slow corner, in both modes (the sign-off's port skew, without
fill).

With the new layout, the mean arrival at the slow corner is 0.490 ns earlier
for ``clk`` and 0.195 ns earlier for ``hclk`` than in release 1.7 (2.186 and
1.191 ns, run release-1.7). A top that balanced its clocks for release 1.7
must therefore balance them again with the figures above, and with those of
section 10 for the 138.24 MHz grade.

The early figure of ``clk`` belongs to the SRAM branch. The 14 SRAM clock
pins hang on a branch of their own that runs ahead of the register tree, so
that the SRAM read paths gain the advance (run cts-1). With the tree's wires
cut at 500 um, the tree aims that branch at 0.55 ns ahead of the registers
(specification, section 21.5). The clock-tree check of run release-1.8 reads
an advance of 0.644 to 0.672 ns at the slow corner and 0.261 to 0.293 ns at
the fast corner, inside the planned 0.3 to 0.8 ns and 0.1 to 0.5 ns
(specification, section 13). No port register sits on that branch, so the top
balances its clock against the late figure.

4.3 Clock to output
-------------------

The delays from the clock pin to the outputs, as timed from the functional
models by the check of the views of run release-1.8 on the parasitics with
fill, are listed below in ns, earliest to latest. The shift models give the
same ranges within 0.001 ns.

====================================================== ======== ============== ============== ==============
Outputs                                                Clock    Slow           Typical        Fast
====================================================== ======== ============== ============== ==============
``pk_tvalid``, ``pk_tlast``, ``pk_tdata``              ``clk``  2.433 to 3.011 1.580 to 1.923 1.095 to 1.308
``hrdata``, ``hreadyout``, ``hresp``, ``irq_done``     ``hclk`` 1.740 to 3.980 1.110 to 2.440 0.755 to 1.567
``scan_out[6:0]``                                      ``clk``  2.494 to 4.002 1.600 to 2.441 1.098 to 1.579
``scan_out[7]``                                        ``hclk`` 2.426 to 2.534 1.488 to 1.562 0.983 to 1.020
====================================================== ======== ============== ============== ==============

The rows leave out ``hrdata[31:29]``, which are driven low and have no arc.
The ranges differ from release 1.7's with the layout and the insertion delays
of section 4.2. The registers of the register file lie 1.47 to 1.62 mm west of
the south pins, and most of an AHB output's delay is wire, driven by one
``sg13g2_buf_8`` near the output's last gate. The rest is the ``hclk``
insertion and the read mux. In release 1.0 small buffers left midway along
these runs gave the AHB outputs up to 4.426 ns at the slow corner. That was a
defect of the flow, and the runs now have the strong buffer at their start
(run outputs-1).

5 Resets
========

Each reset asserts asynchronously and is released through a synchronizer in
its own domain, and no flop is cleared by the other domain's reset
(specification, section 3.2). Both clocks must run while either reset is low.
The two resets are listed below.

=========================== ================================ ==================================
Item                        ``rst_n`` (compute)              ``hresetn`` (fabric)
=========================== ================================ ==================================
Minimum low time            4 ``clk`` cycles (34.04 ns)      4 ``hclk`` cycles (80 ns)
Domain leaves reset         second rising ``clk`` edge after second rising ``hclk`` edge after
                            the pin rises                    the pin rises
Alone, it                   ends a running search at once,   returns the registers to their
                            cuts off a report with           reset values but keeps OVERRUN,
                            ``pk_tvalid`` low, sets DONE     clears DONE and abandons a
                            with OK clear for a search the   transfer. A running search goes on
                            fabric requested, clears OVERRUN and sends its report but raises no
                            and restarts the frame timing    DONE, and BUSY reads 1 until it
                                                             ends.
While it is low             samples are dropped, CRESET      ``hreadyout`` is high and
                            reads 1 and a START gets ERROR   ``hresp`` low
Ports                       it is the report stream's reset  it is the AHB-Lite bus reset of
                            and clears ``pk_tvalid``,        the bridge, and sets ``hreadyout``
                            ``pk_tlast`` and ``pk_tdata``    high and clears ``hresp``,
                            asynchronously, so the           ``hrdata`` and ``irq_done``
                            allocator's input for the        asynchronously
                            instance must be reset with it
First access after it       beats at the first and second    transfers with their address phase
                            rising ``clk`` edges after the   at the first or second rising
                            pin rises are dropped, and beat  ``hclk`` edge after the pin rises
                            0, at chip 0 of the frame, is    are ignored and must not be made.
                            accepted at the third edge or    From the third edge on they are
                            later. A START is accepted once  handled normally, and a START is
                            CRESET reads 0.                  accepted if the compute domain is
                                                             idle and out of reset.
=========================== ================================ ==================================

No order is required between the two resets. At power-up both are asserted
together for at least the longer minimum, with both clocks running. The
outcome of every other meeting of a reset and traffic is given in the
interface specification, section 5.

Each instance takes its frame timing from its own compute reset, since the
first sample beat after the reset is chip 0 of its frame. The lags that an
instance reports are therefore counted from that beat. The chip must either
release the compute reset so that this beat falls on a frame boundary of the
sector-carrier, or correct the reported lags by the offset.

No bound is placed on the ratio of the two clock periods. A compute reset of
at least its minimum length may end at any time after a START, which then
gives either one search or DONE with OK clear, never a second search
(specification, section 10.4; design review, DR-17 to DR-24).

The reset controller must hold ``hresetn`` low for at least four ``hclk``
cycles and ``rst_n`` for at least four ``clk`` cycles, each counted at its
pin, with no term in the other clock. A controller built for releases 1.2 to
1.7 meets these minimums unchanged.

A fabric reset that withdraws a request just captured by the compute domain
can leave BUSY at 1 with no search running for at most four ``clk`` plus
three ``hclk`` cycles after ``hresetn`` falls. A START or a configuration
write in that window gets ERROR, and BUSY then falls without DONE. At the
nominal clocks of both grades the window ends before the fabric domain leaves
a reset of minimum length. Software that waits for BUSY to read 0 after a
fabric reset before it writes START never meets it (interface specification,
section 5).

6 Scan
======

Every flop of the block is a scan flop, on eight chains that were stitched
after the first global placement. The flops of each clock are ordered in a
serpentine through vertical strips 100 um wide, from west to east, and cut into
chains of equal length, so that chain 0 covers the west end of the ``clk``
flops and chain 6 their east end. No chain mixes clocks, so no lockup latches
are needed, and no chain ends on a synchronizer stage. The chains are listed
below with their lengths from the scan shift check of run release-1.8, which
are the same in both grades. No spare flop of section 7 is on a chain.

===== ======== ======= ================ =================
Chain Clock    Flops   Input            Output
===== ======== ======= ================ =================
0     ``clk``  630     ``scan_in[0]``   ``scan_out[0]``
1     ``clk``  630     ``scan_in[1]``   ``scan_out[1]``
2     ``clk``  630     ``scan_in[2]``   ``scan_out[2]``
3     ``clk``  630     ``scan_in[3]``   ``scan_out[3]``
4     ``clk``  630     ``scan_in[4]``   ``scan_out[4]``
5     ``clk``  630     ``scan_in[5]``   ``scan_out[5]``
6     ``clk``  630     ``scan_in[6]``   ``scan_out[6]``
7     ``hclk`` 100     ``scan_in[7]``   ``scan_out[7]``
===== ======== ======= ================ =================

The chains shift at 25 MHz (40 ns) on both clock pins. The scan ports have 8
ns of external delay each way in the shift mode (section 2), and the shift
mode closes with 25.025 ns of setup slack at the slow corner and 0.161 ns of
hold slack at the fast corner in the sign-off of run release-1.8, and with
24.802 and 0.161 ns on the parasitics with fill. In the same run, a
simulation of the netlist written from the final layout shifted 1,292 cycles
through all eight chains with both clocks in phase and found every bit at
its output, in both grades.

Shift needs ``test_mode`` and ``scan_en`` at 1 and both reset pins high.
``test_mode`` bypasses the reset synchronizers, so a low reset pin clears the
resettable flops of the chains directly, and ``scan_en`` opens the clock
gates. Both test inputs are static in each mode and no path from them is
timed, so the tester changes them only while both clocks are stopped. Capture
is outside the specification (specification, section 3.3).

7 Spare cells
=============

The block holds spare cells, so that a metal-only change finds a free gate
near any point of the logic band (specification, section 11.5). Each of
the 39 clusters holds one cell of every function listed below. Three
``sg13g2_tielo`` cells in each cluster hold every spare input low, and every
spare output is open. The instances are named ``spare_NN_FUNCTION`` after
their cluster, for example ``spare_07_nand2`` and ``spare_07_flop``. The
cells of the final layouts of run release-1.8 are listed below, and both
grades hold the same set. No spare is in use.

========== ======================= ====== ==========
Function   Cell                    Cells  Area (um2)
========== ======================= ====== ==========
nand2      ``sg13g2_nand2_1``      39     283.0
nor2       ``sg13g2_nor2_1``       39     283.0
inv        ``sg13g2_inv_1``        39     212.3
a21oi      ``sg13g2_a21oi_1``      39     353.8
o21ai      ``sg13g2_o21ai_1``      39     353.8
mux2       ``sg13g2_mux2_1``       39     707.6
xor2       ``sg13g2_xor2_1``       39     566.1
buf        ``sg13g2_buf_1``        39     283.0
flop       ``sg13g2_sdfrbpq_1``    39     2,476.7
tie        ``sg13g2_tielo``        117    849.1
all                                468    6,368.5
========== ======================= ====== ==========

The logic spares and their tie cells carry ``dont_touch``, so repair neither
resizes nor removes them. The spare flop is a scan flop with reset, but its
clock and reset are tied low, so it is on no scan chain and no clock tree.
The chain lengths of section 6 and the scan shift check leave the spare
flops out, and the check reports their count (39 in run release-1.8).

The spare cells only leak, since every input is held and no output drives a
load. The power check of run release-1.8 gives them 0.07 uW at the typical
corner in each load state of section 3.

A change reaches a spare over an unbuffered Metal3 wire of up to 440 um
(specification, section 11.5). The clusters stand on a grid of 13 columns
and 3 rows over the band between the SRAM rows, and every row site of the
band lies within about 260 um of a cluster. The map below gives each
cluster's position, in um from the lower-left corner of the die in R0. It is
written from the final DEF of the 117.5 MHz grade of run release-1.8
(``make spare-table``).

.. include:: spares.rst

8 Fill and density
==================

The block is delivered filled on its own layers, Metal1 to Metal5 and
TopMetal1, and its timing, power and views are those of the filled layout.
Every standard-cell row is filled with cells. In the 117.5 MHz grade of run
release-1.8 the rows hold 105,552 decap cells (99,576 ``sg13g2_decap_8`` and
5,976 ``sg13g2_decap_4``), which give the 4,000 pF derived in the
specification, section 20.3, and 39,667 plain filler cells. The 138.24 MHz
grade holds 105,702 decap cells (99,426 and 6,276) and 34,289 filler cells.
The metal fill is drawn on the kit's filler datatype (22) of each layer, as
shapes of 5 x 2, 4 x 1 and 2 x 2 um on Metal1 to Metal5 and 10 x 5 um on
TopMetal1 (specification, section 21.2). Activ and GatPoly take no fill
beyond what the cells draw. The block draws no shape on TopMetal2.

The kit's density deck was run on each grade's filled GDS. Every rule on the
block's layers passes, and the densities over the whole die are listed below
with the share that the fill adds.

========= =============== ================ ================ ================= ===================
Layer     117.5 MHz, fill 117.5 MHz, total 138.24 MHz, fill 138.24 MHz, total Deck, die min / max
========= =============== ================ ================ ================= ===================
Metal1    2.97%           38.93%           2.97%            39.15%            35% / 60%
Metal2    28.79%          42.90%           28.14%           42.42%            35% / 60%
Metal3    26.99%          43.52%           25.95%           43.07%            35% / 60%
Metal4    28.93%          45.05%           27.71%           44.20%            35% / 60%
Metal5    36.64%          46.35%           36.83%           46.64%            35% / 60%
TopMetal1 29.61%          32.48%           29.21%           32.08%            25% / 70%
TopMetal2 none            0%               none             0%                left to the chip
========= =============== ================ ================ ================= ===================

Every window of 800 x 800 um meets the deck's 25% minimum and 75% maximum
on Metal1 to Metal5. The lowest windows lie in the middle of the block,
between 1,126 and 2,000 um from the west edge, where the routing leaves the
least room for fill: 28.4% on Metal4 to 30.5% on Metal5 at 117.5 MHz, and the
highest is 58.2%.

The fill keeps a band free at the outline, 1.0 um wide on Metal1 to Metal5
and 4.9 um on TopMetal1, so that the shapes of a neighbour at the edge see
the block's fill no nearer than the kit's fill-to-metal spacing. It also
keeps 2.0 um from each pin on the pin's layer and the layers above and below.
A GDS of two instances at the chip's pitch of 3,274.08 um was checked with
the same deck. The windows that cross the seam between them meet every rule
on the block's layers in both grades (``make density-pair``, run
release-1.8).

The chip must fill TopMetal2 over the block to the deck's 25% minimum,
keeping clear of its own straps, and must add no fill on Metal1 to TopMetal1
inside the block's outline. The abstract blocks Metal1 to TopMetal1 over the
whole die, so a fill step that honours the abstract does so. The chip's fill
of Metal1 to TopMetal1 outside the outline must keep the kit's fill-to-metal
spacing from the block's pins.

The sign-off's timing reads the layout without its fill, and the views and
the clock figures of section 4 carry the parasitics with fill (specification,
section 21.4). Both are listed below for each grade.

=================================== ================ ================ ================ ================
Figure                              117.5 MHz,       117.5 MHz,       138.24 MHz,      138.24 MHz,
                                    without fill     with fill        without fill     with fill
=================================== ================ ================ ================ ================
Setup slack, slow, ``func``         +0.960 ns        +0.928 ns        +0.374 ns        +0.335 ns
Hold slack, fast                    +0.161 ns        +0.161 ns        +0.161 ns        +0.166 ns
Worst port path, setup, slow        +1.362 ns        +1.087 ns        +0.619 ns        +0.424 ns
``clk`` insertion, slow, registers  1.684 ns         1.696 ns         1.886 ns         1.895 ns
``clk`` insertion, fast, registers  0.767 ns         0.772 ns         0.855 ns         0.859 ns
SRAM advance, slow                  0.645 to 0.674   0.644 to 0.672   0.791 to 0.832   0.785 to 0.818
SRAM advance, fast                  0.264 to 0.293   0.261 to 0.293   0.283 to 0.328   0.282 to 0.319
Sustained power, counted            49.73 mW         50.03 mW         51.45 mW         51.76 mW
=================================== ================ ================ ================ ================

9 Views
=======

The hand-off views of release 1.8 are listed below. They were written in run
release-1.8 from the final layouts that its sign-off judged, those of the
117.5 MHz grade in ``build/views`` (``make views GRADE=``) and those of the
138.24 MHz grade in ``build/views-138`` (``make views GRADE=138``). Both
folders hold the same files for the cell ``nettle_pse``, and the checks of
the views passed 26 of 26 in each. The file ``nettle_pse.grade`` names the
grade (``nettle_pse`` or ``nettle_pse_138``), its ``clk`` period and the
commit, 01b0c32 in both. The pin blocks of the two abstracts are equal, so
the pin table of section 2 holds for both.

=========================== =================================== ================= ================
View                        Files                               Corners           Modes
=========================== =================================== ================= ================
Layout                      ``nettle_pse.gds``                  all               all
Abstract with antenna areas ``nettle_pse.lef``                  all               all
Netlist without filler      ``nettle_pse.v``                    all               all
Timing and power models     ``nettle_pse_<mode>_<corner>.lib``, one per file      one per file
                            six files
Parasitics                  ``nettle_pse_slow.spef``,           one per file,     all
                            ``nettle_pse_typ.spef``,            one extraction
                            ``nettle_pse_fast.spef``            with fill
Constraints                 ``nettle_pse_func.sdc``,            all               one per file
                            ``nettle_pse_shift.sdc``
Grade                       ``nettle_pse.grade``                all               all
=========================== =================================== ================= ================

Each GDS has the bytes that the sign-off of its grade judged (SHA-256
``80e71e8c81d579c9...`` for the 117.5 MHz grade, ``2b45e4e6428e6877...`` for
the 138.24 MHz grade). The GDS holds the metal fill of section 8. The netlist
holds the decap cells, antenna diodes and spare cells but no plain filler. The
abstract gives every signal pin its gate area and diffusion area, each equal
to the total over the cell pins on its net. Each of the 66 inputs that reach a
gate carries an antenna diode beside every receiving gate, so that the top's
antenna check sees their diffusion on the pin (run antenna-2). The layout of
each grade holds 69 such diodes (run release-1.8), and neither grade has a
diode on an internal net. The stricter antenna deck of ``make signoff``,
which counts a diode only where it joins the gate below the metal under
check, finds no marker in its 31 rules on either grade.

The corners of the views are listed below.

====== ============================= =============================
Corner Standard cells                SRAMs
====== ============================= =============================
slow   1.08 V, 125 C                 1.08 V, 125 C
typ    1.20 V, 25 C                  1.20 V, 25 C
fast   1.32 V, -40 C                 1.32 V, -55 C
====== ============================= =============================

There is one model for each mode and corner (``func`` and ``shift``; slow, typ
and fast), and a top loads one file for each of its mode and corner scenes.
Each model carries the block's leakage as ``cell_leakage_power`` and the
energy of one clock cycle on each clock pin, half on the rising and half on
the falling edge, so that a power tool reads the sustained load's clock power
at the workload's period. The power is that of the sign-off's power check over
the sustained window (333.5 to 466.9 us of the workload run, specification,
section 6.6), computed again on the parasitics with fill, and each model's
header names the window. The ``clk`` energy of each corner also carries that
corner's counted SRAM correction, the access power that the power check leaves
out (specification, section 20.1), which is +5.49, +6.61 and +8.40 mW at the
slow, typical and fast corners in the 117.5 MHz grade. The figures of the
117.5 MHz grade in run release-1.8 are listed below. Most of the leakage at
the typical and fast corners is that of the decap cells (81.1 of 91.5 uW at
typ, 301.3 of 325.5 uW at fast).

====== ============ ================== ==================
Corner Leakage (uW) ``clk`` energy     ``hclk`` energy
                    (pJ per cycle)     (pJ per cycle)
====== ============ ================== ==================
slow   69.21        350.6              2.94
typ    91.47        423.5              3.60
fast   325.5        522.8              4.32
====== ============ ================== ==================

At the typical corner the views give 50.03 mW at the sustained load against
the counted 50.03 mW with fill, within 3% as the views' check requires. The
check compares the typical models with the counted power, not with the
sign-off's reported 43.12 mW. A top that budgets the idle state reads
1.91 mW from section 3, not from the models.

The views have the known limits below.

- The kit's extraction rules hold a single nominal model and no RC corners.
  The three parasitic files are one nominal extraction with fill and differ
  only in their capacitance unit, 1.12 pF at the slow corner, 1 pF at the
  typical corner and 0.88 pF at the fast corner, which is the sign-off's
  corner scaling (specification, section 21.4). Wire resistance does not
  follow the corner's temperature.
- No workload of scan shifting exists, so the shift models carry the
  functional workload's clock energy. That is not the power of shifting,
  where every chain moves data through all of its registers each cycle.
- The clock energy is one scalar on each pin. It does not follow the top's
  clock transition or activity, and a top that runs the clocks at other
  periods reads the same energy per cycle.
- The models leave out the exceptions given with ``-to``, so the
  ``scan_out`` arcs are plain clock-to-output arcs. Their area
  (3,307,721 um2, 3,307,940 um2 for the 138.24 MHz grade) is not that of the
  die.
- The constraint files are the block's own, with each port budget tied to the
  register clock pin nearest the mean arrival. They serve to time the block
  with its netlist and parasitics, not as constraints of the top.
- No view has yet been used in a top.

10 Speed grades
===============

10.1 Choice of grade
--------------------

The two grades are built from the same RTL for two ``clk`` periods, each
with its own layout (specification, section 19.1). The fabric clock, the
scan shift mode, the port budgets, the straps and the pins are the same. The
138.24 MHz grade's views lie in ``build/views-138`` and are the cell
``nettle_pse`` too, so the top's netlist is the same for either grade and
the grade is chosen by the views, the GDS and the abstract that the top
reads. The file ``nettle_pse.grade`` in each views folder names the grade,
and the top's build should check it against the ``clk`` period of its own
constraints.

10.2 Figures
------------

The figures of each grade in run release-1.8 are listed below. The power
figures are counted with fill (section 3) at the typical corner, with the
supply current of each net at 1.2 V. The power in a pass is that of one
cycle of a transform pass on the counted load (specification, sections 20.3
and 20.7). The drop and the current density are at the bound of section 3,
19.1 mW over the counted sustained load at 117.5 MHz and 16.4 mW at
138.24 MHz. The setup slack with fill comes from ``make fill-report``, the
other slacks are the sign-off's, without fill, and the minimum length of
``rst_n`` is four ``clk`` cycles.

======================================== ==================== ====================
Figure                                   117.5 MHz grade      138.24 MHz grade
======================================== ==================== ====================
``clk`` period                           8.510 ns             7.234 ns
``clk`` uncertainty, setup / hold        0.26 / 0.05 ns       0.26 / 0.05 ns
Sustained power                          50.03 mW, 41.7 mA    51.76 mW, 43.1 mA
Whole-run power                          31.07 mW, 25.9 mA    32.79 mW, 27.3 mA
Idle power                               1.91 mW, 1.6 mA      2.56 mW, 2.1 mA
Power in a pass                          60.8 mW, 50.7 mA     73.4 mW, 61.2 mA
Decap cells, 4,000 pF                    105,552              105,702
Droop of a pass cycle                    108 mV               111 mV
Static drop, strap crossings             0.173% (2.07 mV)     0.216% (2.59 mV)
Static drop, stripe ends                 0.486% (5.83 mV)     0.487% (5.84 mV)
Current density, worst                   29.9%                34.8%
Setup slack, slow, ``func``              +0.960 ns            +0.374 ns
Setup slack, slow, ``shift``             +25.03 ns            +26.81 ns
Hold slack, fast                         +0.161 ns            +0.161 ns
Setup slack, slow, ``func``, with fill   +0.928 ns            +0.335 ns
Clock-path slew, worst, slow             0.142 ns             0.142 ns
SRAM advance, slow                       0.644 to 0.672 ns    0.785 to 0.818 ns
SRAM advance, fast                       0.261 to 0.293 ns    0.282 to 0.319 ns
``rst_n`` minimum low time               34.04 ns             28.94 ns
======================================== ==================== ====================

The SRAM advance of the 138.24 MHz grade lies in its own window of 0.6 to
1.1 ns at the slow corner and 0.25 to 0.6 ns at the fast corner
(specification, section 19.1). The SRAMs draw 25.39 mW at the sustained
load in both grades, because both grades make the same accesses in each
second. The 138.24 MHz grade's models carry 71.20, 91.91 and 326.4 uW of
leakage and 308.7, 372.6 and 459.1 pJ per ``clk`` cycle at the slow,
typical and fast corners, and give 51.76 mW at the sustained load against
the counted 51.76 mW.

The worst clock-path slew of the 138.24 MHz grade lies at the input of a
leaf inverter behind the clock gate ``u_bank_xbar.u_write_gate``, and that
of the 117.5 MHz grade at a tree inverter behind
``u_spec_product.u_spectrum_gate``. The setup session of the routed repair
placed no ``sg13g2_buf_8`` after a clock gate in either grade, and only
sized up drivers of the tree.

10.3 Clocks
-----------

The pin transitions and capacitances of each grade are listed below, read as
in section 4.1, for the slow, typical and fast corners in turn.

============= ======== ======================= ======================
Grade         Clock    Pin transition (ns)     Pin capacitance (fF)
============= ======== ======================= ======================
117.5 MHz     ``clk``  0.067 / 0.044 / 0.029   63.4 / 65.0 / 67.0
117.5 MHz     ``hclk`` 0.082 / 0.049 / 0.029   82.1 / 77.0 / 72.1
138.24 MHz    ``clk``  0.039 / 0.025 / 0.017   25.3 / 25.6 / 26.1
138.24 MHz    ``hclk`` 0.090 / 0.053 / 0.031   91.2 / 85.1 / 79.2
============= ======== ======================= ======================

The insertion delays of each grade are listed below in ns, read as in
section 4.2 from each grade's models and clock-tree check on the parasitics
with fill, and the shift mode gives the same figures.

=========== ====== ========= ========= ============ ========= ========= ============
Grade       Corner ``clk``   ``clk``   ``clk``      ``hclk``  ``hclk``  ``hclk``
                   early     late      mean arrival early     late      mean arrival
=========== ====== ========= ========= ============ ========= ========= ============
117.5 MHz   slow   0.990     1.726     1.696        0.939     0.975     0.996
117.5 MHz   typ    0.658     1.124     1.104        0.595     0.615     0.628
117.5 MHz   fast   0.467     0.799     0.772        0.406     0.417     0.425
138.24 MHz  slow   1.063     1.961     1.895        0.686     0.719     0.742
138.24 MHz  typ    0.726     1.270     1.230        0.437     0.463     0.474
138.24 MHz  fast   0.534     0.894     0.859        0.296     0.323     0.325
=========== ====== ========= ========= ============ ========= ========= ============

The mean ``clk`` arrival of the 138.24 MHz grade is 0.199 ns later at the
slow corner than that of the 117.5 MHz grade, so a top that changes grade
balances its clocks again. Around the mean, the port registers of the
138.24 MHz grade spread by at most 0.090 ns at the slow corner (the
sign-off's port skew, without fill).

The clock-to-output delays of the 138.24 MHz grade are listed below in ns,
as in section 4.3. The shift models give the same ranges within 0.001 ns.

====================================================== ======== ============== ============== ==============
Outputs                                                Clock    Slow           Typical        Fast
====================================================== ======== ============== ============== ==============
``pk_tvalid``, ``pk_tlast``, ``pk_tdata``              ``clk``  2.825 to 3.464 1.800 to 2.186 1.229 to 1.474
``hrdata``, ``hreadyout``, ``hresp``, ``irq_done``     ``hclk`` 1.401 to 3.043 0.890 to 1.871 0.599 to 1.206
``scan_out[6:0]``                                      ``clk``  2.639 to 3.529 1.722 to 2.254 1.196 to 1.545
``scan_out[7]``                                        ``hclk`` 1.416 to 1.433 0.902 to 0.907 0.609 to 0.614
====================================================== ======== ============== ============== ==============

10.4 Ports
----------

The worst path of each port group on the routed layouts of run release-1.8
is listed below in ns (``make port-report``, slow corner, parasitics with
fill). The share is the time that the budget leaves inside the block,
counted from the mean clock arrival at the port registers, and the slack is
what the worst path leaves of it.

=============== ======== ======= ======= ======= =======
Ports           Budget   Share   Slack   Share   Slack
                         117.5   117.5   138.24  138.24
=============== ======== ======= ======= ======= =======
``smp_tdata``   3.400    4.850   3.257   3.574   1.819
``smp_tvalid``  3.400    4.850   1.087   3.574   0.535
``pk_tready``   3.800    4.450   1.713   3.174   0.424
``pk_*`` out    3.800    4.450   2.888   3.174   1.330
AHB inputs      10.000   9.400   4.802   9.400   6.747
AHB outputs     10.000   9.400   6.118   9.400   6.830
=============== ======== ======= ======= ======= =======

The slack of a group bounds how far the clock of the top's registers at
that group may move from the block's mean arrival at its port registers, in
the direction that shortens the share. That is later for the inputs and
earlier for the outputs. On ``clk`` the inputs allow a later clock by
1.087 ns at 117.5 MHz, set by ``smp_tvalid``, and by 0.424 ns at
138.24 MHz, set by ``pk_tready``. The outputs allow an earlier clock by
2.888 and 1.330 ns. The AHB groups allow more than 4.8 ns on ``hclk`` in
both grades. The minimum external delay of every port is 0 ns, so an input
must not change before the block's mean clock arrival at the port registers.

10.5 What the top provides
--------------------------

For either grade the top must provide the items below.

- ``clk`` at the grade's period, 8.510 ns or 7.234 ns, and ``hclk`` at
  20 ns, with no more than the uncertainty of section 4.1, 0.26 / 0.05 ns on
  ``clk`` and 0.60 / 0.05 ns on ``hclk``.
- Clocks balanced to the grade's mean arrival of section 10.3, within the
  port slacks of section 10.4.
- Supply for the grade's counted sustained power of section 10.2 on each
  instance, not for the sign-off's reported figure.
- The TopMetal2 straps of section 3, which are the same for both grades.
- Transitions at the clock pins no slower than those of section 10.3 for the
  grade.
- Fill on TopMetal2 over the block to the density deck's 25% minimum, and
  no fill on Metal1 to TopMetal1 inside the block's outline (section 8).
- ``rst_n`` low for four ``clk`` cycles of the grade and ``hresetn`` low for
  four ``hclk`` cycles (section 5).
