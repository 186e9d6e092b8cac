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

Release 1.6 builds one RTL in two speed grades, 117.5 MHz and 138.24 MHz
(specification, section 19). Both grades are the cell ``nettle_pse``, with
the same outline, pins, TopMetal1 stripes and abstract pin blocks, so the top
places either of them on the same site. The BUSY level that release 1.4 added
as a metal-only change on spare cells is part of the RTL (specification,
section 18), and no spare cell is in use. Each grade is a new layout built
from RTL. A top built for release 1.4 or 1.5 takes either grade without a
change of floorplan, wiring or power straps, but must balance its clocks
again to the new insertion delays (sections 4.2 and 10) and budget its
supply on the counted power of section 3.

Release 1.6 differs from release 1.5 in the items below.

- Every power figure counts each SRAM access (specification, section 20).
  The sign-off's power check charges a port that is enabled in a fraction p
  of the cycles only p squared of its accesses, so release 1.5's figures
  left out part of the access energy (section 3). The timing models carry
  each corner's counted SRAM power.
- The RTL neither writes nor reads the zero half of the code block, and it
  writes the sample ring only while a search is accepted (specification,
  section 20.4). In the idle state the sample writes no longer draw power.
- The block holds 4,000 pF of decap cells, sized for one cycle of a
  transform pass at the counted load (specification, section 20.3).
- The drop and the current density are judged at an upper bound of the
  counted load (specification, section 20.6).
- The routed repair holds the clock nets under a slew aim of 0.140 ns at
  the slow corner and places an ``sg13g2_buf_8`` after a clock gate whose
  net is over it. Each grade holds one such buffer (``eco_clock_buffer*``).

The grade to place is the one whose compute clock the chip runs. The mission
chip runs ``clk`` at 117.5 MHz and places the 117.5 MHz grade. A derivative
that clocks the compute domain from its system clock, 36 times the chip rate
of 3.84 MHz, places the 138.24 MHz grade. Neither grade is run with a ``clk``
period shorter than its own.

The figures below come from run release-1.6, the sign-off of both grades on a
clean clone of commit e58f28d (``make signoff``), and belong to the 117.5 MHz
grade unless the 138.24 MHz grade is named. Section 10 gives the figures of
both grades side by side. A figure from any other run names that run.

1 Placement
===========

1.1 Outline and pins
--------------------

The outline is the die of the specification, section 11.2. The core lies
inside it with the margins listed below, which are the same in both grades,
and every cell and SRAM of the block lies in the core.

========== ========== ======================================================
Edge       Margin     Contents of the margin (final layout, run release-1.6)
========== ========== ======================================================
north      21.53 um   pins, their wires into the core, the stripe ends
south      22.68 um   pins, their wires into the core, the stripe ends
east       20.37 um   nothing, on any layer
west       20.16 um   nothing, on any layer
========== ========== ======================================================

The 165 signal pins are Metal2 rectangles of 0.20 x 0.72 um on the die edge,
their centres on a 0.48 um grid from the block's origin and at least 0.96 um
apart. The sample port stands on the north edge, 809.76 to 825.12 um from the
west edge, and every other pin on the south edge, 3,046.56 to 3,243.36 um from
the west edge (final layouts of both grades, run release-1.6). The positions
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
their wires and the stripe ends of section 1.1. The top's cells can therefore
abut the east and west edges, and the north and south edges outside the pin
groups.

2 Pins
======

The table below lists every signal pin, generated from the 117.5 MHz grade's
abstract of run release-1.5, the RTL top level and the constraints of the
three modes. No row differs from the table of release 1.4 in position, side,
layer, direction or clock. Written again from the 117.5 MHz grade's
abstract of run release-1.6, the table is the same row for row. The pin
blocks of the two grades' abstracts are equal, 167 pins and 218 rectangles
(``make views-pins``, run release-1.6), and the abstracts differ only in
their antenna areas (section 9). Positions are pin centres in um from the
west edge in R0. The mode columns give the external delay, maximum /
minimum in ns, that the block was closed with, counted from the mean clock
arrival at the block's port registers
(specification, section 15.1). The column ``func`` belongs to the 117.5 MHz
grade and ``func_138`` to the 138.24 MHz grade, and ``shift`` is the same in
both. A clock pin shows its period instead, a reset or a scan port outside
shift shows the bound on its path inside the block (taken without clock
latency), and a static test input shows the value it is held at. The last
column gives the load on each output and the cell assumed to drive each
input.

.. include:: pins.rst

Along the edge the bits of a bus follow in the text order of their names (0,
10 to 19, 1, 20 and so on), so a row gives the range and the abstract gives
each bit. The inputs ``haddr[1:0]``, ``hsize``, ``htrans[0]`` and
``hwdata[31:24]`` are not read, and ``hrdata[31:29]`` are driven low (run
release-1.6). They can be connected to the bus like the other bits.

3 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAMs' array and
periphery supplies are joined to ``VDD`` inside it. Its supply pins are
vertical TopMetal1 stripes over the whole core, 2.20 um wide at a pitch of
151.2 um for each net, with ``VSS`` half a pitch from ``VDD``. Their width
and pitch are derived in the specification, section 12.4. The stripes of
the final layouts of run release-1.6 lie where they did in releases 1.2 to
1.5 and are the same in both grades. They are listed below, with x measured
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
counted sustained load, in which each SRAM carries the counted access power
of its macro's busiest instance on top of the power check's own charge
(specification, section 20.6). That bound lies 19.4 mW over the counted
sustained load of 50.53 mW at 117.5 MHz, and 16.7 mW over 51.41 mW at
138.24 MHz. Run release-1.6 measured the drop at this bound with two feeds,
listed below. The first has ideal supplies at the 268 crossings of these
straps with the stripes (133 on ``VDD``, 135 on ``VSS``), as the sign-off's
drop check feeds the block. The second has them only at both ends of every
stripe and piece (106 points), the worst feed that an integrator could
build. Both grades have the same feed points. The last column gives the
share of the 3% limit that is left to the top.

================= ========= ========= ======= =====================
Feed              ``VDD``   ``VSS``   Worst   Left to the top
================= ========= ========= ======= =====================
strap crossings   2.844 mV  1.773 mV  0.237%  2.763% (33.2 mV)
stripe ends       5.551 mV  5.302 mV  0.463%  2.537% (30.4 mV)
================= ========= ========= ======= =====================

Both drops are static, at the typical corner and the bounded load. With
the straps in place the block uses about an eighth of its 2%, so the top
keeps more than its own 1%. The top's straps and bumps were not modelled.
Every segment and via of both rails carries at most 29.7% of the kit's DC
current limit with either feed at the same bound, the worst being a short
Metal1 segment of ``VSS`` with the stripe-end feed (current-density check of
run release-1.6).

The power of each instance is listed below for the three load states of the
specification, section 6.6, at the typical corner, with ``clk`` at 117.5 MHz
and ``hclk`` at 50 MHz, and without glitch power (run release-1.6). Every
figure counts each SRAM access (specification, section 20.1). The SRAM
column gives the share of the eight SRAMs in mW. The current is that of each
supply net at 1.2 V.

============ ======================================== ======== ====== ========
State        Window of the workload run               Power    SRAMs  Current
============ ======================================== ======== ====== ========
sustained    second coherent period, 133.3 us         50.53 mW 25.40  42.1 mA
average      whole run, one search of six segments,   31.33 mW 15.25  26.1 mA
             668.3 us
idle         one quarter after the search, 66.5 us    1.89 mW  0.01   1.6 mA
============ ======================================== ======== ====== ========

Release 1.5's reported figures left out part of the SRAM access energy,
6.33 mW at the sustained load in the 117.5 MHz grade and 9.12 mW in the
138.24 MHz grade (record count-1). A top that budgeted its supply from
release 1.5's reported power must budget the counted figures above instead.
The top budgets each copy's supply for the sustained load, which a copy
holds for as long as its searches follow each other, so four copies draw
202 mW (206 mW with the 138.24 MHz grade). The average depends on the length
of the searches and of the gaps between them, and is given for comparison.
In the idle state the sample ring is not written, and only the free-running
clock trunks, the registers without a clock gate and leakage draw power.
Release 1.2 drew 48.35 mW at the sustained load and 3.74 mW idle as reported
(specification, section 17.2), and 54.68 mW at the sustained load counted
alike (specification, section 20.2). A budget built on release 1.2's counted
figure therefore covers both grades of release 1.6, and one built on its
reported figure does not. The transform passes fill 81.7% of the sustained
window, which is the specification's 6,400 of 7,833 cycles of a segment
period, and a cycle of a pass draws about 61.4 mW (51.2 mA) at the typical
corner on the counted load. The block holds 4,000 pF of decap cells, sized
for the charge of one such cycle, which droops the supply by 109 mV against
the limit of 120 mV (specification, sections 20.3 and 20.7).

4 Clocks
========

4.1 Closure conditions
----------------------

The two clocks are asynchronous to each other. The conditions that the block
was closed with are listed below. The pin transition is the rising edge of
the driving cell into the pin, and the pin capacitance is the rise
capacitance of the timing models, for the slow, typical and fast corners in
turn. The transitions come from the timing reports of run release-1.6 and
the capacitances from its views, and both modes give the same figures.

======== ========== =========== ============= ============== ======================= ======================
Clock    Period     Period      Uncertainty,  Driving cell   Pin transition (ns)     Pin capacitance (fF)
         ``func``   ``shift``   setup / hold
======== ========== =========== ============= ============== ======================= ======================
``clk``  8.510 ns   40.000 ns   0.26 / 0.05   sg13g2_buf_8   0.091 / 0.053 / 0.031   84.2 / 84.5 / 84.9
``hclk`` 20.000 ns  40.000 ns   0.60 / 0.05   sg13g2_buf_8   0.094 / 0.054 / 0.029   88.9 / 89.4 / 90.0
======== ========== =========== ============= ============== ======================= ======================

The uncertainties are the same in both modes. Every cell and net delay was
derated by 5% early and late. Inside the block every pin of both clock trees
is held to a transition of 0.150 ns in both modes (specification, section
13), and the routed repair aims at 0.140 ns on the clock nets at the slow
corner. The clock-slew check of run release-1.6 reads a worst of 0.136 ns at
the slow corner, at the input of the first buffer behind the clock gate
``u_coh_accum.u_b_gate``, and 0.066 ns at the fast corner. The block's
internal paths are not in the timing models and were verified only at the
pin transitions above, so the top should deliver transitions no slower than
these at the clock pins.

4.2 Insertion delay
-------------------

The insertion delay of each clock is listed below in ns. The early and late
figures are the clock-tree arcs of the timing models of run release-1.6, read
at the pin transitions of section 4.1. The functional and shift models give
the same figures to the picosecond. The mean arrival is the sign-off's mean
clock arrival at the port registers (run release-1.6), which counts from the
input of the driving cell and so holds its delay of 0.06 to 0.07 ns
(``clk``) and 0.07 to 0.08 ns (``hclk``) at the slow corner.

=================== ========= ========= ========= ========= ============ ============
Corner              ``clk``   ``clk``   ``hclk``  ``hclk``  ``clk``      ``hclk``
                    early     late      early     late      mean arrival mean arrival
=================== ========= ========= ========= ========= ============ ============
slow, 1.08 V, 125 C 1.385     2.037     0.869     0.878     2.081        0.958
typ, 1.20 V, 25 C   0.897     1.313     0.553     0.560     1.307        0.603
fast, 1.32 V, -40 C 0.628     0.886     0.370     0.376     0.858        0.399
=================== ========= ========= ========= ========= ============ ============

The shift mode has the same mean arrivals, because its clock paths are those
of the functional mode. Around the mean, the port registers spread by at most
0.087 ns at the slow corner, in both modes (the sign-off's port skew).

With the new layout, the mean arrival at the slow corner is 0.016 ns earlier
for ``clk`` and 0.127 ns later for ``hclk`` than in release 1.5 (2.097 and
0.831 ns, run release-1.5). A top that balanced its clocks for release 1.5
must therefore balance them again with the figures above, and with those of
section 10 for the 138.24 MHz grade.

The early figure of ``clk`` belongs to the SRAM branch. The 14 SRAM clock
pins hang on a branch of their own that runs ahead of the register tree, so
that the SRAM read paths gain the advance (run cts-1), and the tree aims that
branch at 0.50 ns ahead of the registers (run cts-3). The clock-tree check of
run release-1.6 reads an advance of 0.500 to 0.536 ns at the slow corner and
0.185 to 0.198 ns at the fast corner, near the middle of the planned 0.3 to
0.8 ns (specification, section 13). No port register sits on that branch, so
the top balances its clock against the late figure.

4.3 Clock to output
-------------------

The delays from the clock pin to the outputs, as timed from the functional
models by the check of the views of run release-1.6, are listed below in ns,
earliest to latest. The shift models give the same ranges within 0.001 ns.

====================================================== ======== ============== ============== ==============
Outputs                                                Clock    Slow           Typical        Fast
====================================================== ======== ============== ============== ==============
``pk_tvalid``, ``pk_tlast``, ``pk_tdata``              ``clk``  2.455 to 2.990 1.577 to 1.935 1.062 to 1.314
``hrdata``, ``hreadyout``, ``hresp``, ``irq_done``     ``hclk`` 1.516 to 3.509 0.974 to 2.215 0.658 to 1.472
``scan_out[6:0]``                                      ``clk``  2.631 to 3.014 1.690 to 1.940 1.140 to 1.310
``scan_out[7]``                                        ``hclk`` 1.495 to 1.506 0.967 to 0.971 0.657 to 0.662
====================================================== ======== ============== ============== ==============

The rows leave out ``hrdata[31:29]``, which are driven low and have no arc.
The ranges differ from release 1.5's with the layout and the insertion
delays of section 4.2. The registers of the register file lie 0.41 to 0.84
mm west of the south pins, and most of an AHB output's delay is wire,
driven by one ``sg13g2_buf_8`` near the output's last gate. The rest is
the ``hclk`` insertion and the read mux. In release 1.0 small buffers left
midway along these runs gave the AHB outputs up to 4.426 ns at the slow
corner. That was a defect of the flow, and the runs now have the strong
buffer at their start (run outputs-1).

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
Domain leaves reset         second rising ``clk`` edge       second rising ``hclk`` edge
                            after the pin rises              after the pin rises
Alone, it                   ends a running search at once,   returns the registers to their
                            cuts off a report with           reset values, clears DONE and
                            ``pk_tvalid`` low, sets DONE     abandons a transfer. A running
                            with OK clear for a search the   search goes on and sends its
                            fabric requested, clears         report but raises no DONE, and
                            OVERRUN and restarts the frame   BUSY reads 1 until it ends.
                            timing
While it is low             samples are dropped, CRESET      ``hreadyout`` is high and
                            reads 1 and a START gets ERROR   ``hresp`` low
First access after it       the first accepted sample beat   the first transfer is handled
                            is beat 0, at chip 0 of the      normally, and a START is accepted
                            frame, and a START is accepted   if the compute domain is idle and
                            once CRESET reads 0              out of reset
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
1.5 meets these minimums unchanged.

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
below with their lengths from the scan shift check of run release-1.6, which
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
mode closes with 25.864 ns of setup slack at the slow corner and 0.121 ns of
hold slack at the fast corner (run release-1.6). In the same run, a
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
cells of the final layouts of run release-1.6 are listed below, and both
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
flops out, and the check reports their count (39 in run release-1.6).

The spare cells only leak, since every input is held and no output drives a
load. The power check of run release-1.6 gives them 0.07 uW at the typical
corner in each load state of section 3.

A change reaches a spare over an unbuffered Metal3 wire of up to 440 um
(specification, section 11.5). The clusters stand on a grid of 13 columns
and 3 rows over the band between the SRAM rows, and every row site of the
band lies within about 260 um of a cluster. The map below gives each
cluster's position, in um from the lower-left corner of the die in R0. It is
written from the final DEF of the 117.5 MHz grade of run release-1.6
(``make spare-table``).

.. include:: spares.rst

8 Fill and density
==================

Every standard-cell row of the block is filled with cells. In the layout of
run release-1.6 the rows hold 105,603 decap cells (99,525 ``sg13g2_decap_8``
and 6,078 ``sg13g2_decap_4``), which give the 4,000 pF derived in the
specification, section 20.3, and are placed before detailed routing. After
routing, 38,387 plain filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``)
close the rows. The 138.24 MHz grade holds 105,538 decap cells (99,590 and
5,948) and 32,855 filler cells. The decap cells leak 81.1 uW at the typical
corner in either grade. The block holds no metal fill and no Activ or
GatPoly fill beyond what these cells draw, and its margins hold only the
shapes of section 1.1. The chip's fill step must therefore fill the block's
area on every layer, around the block's own shapes, as it fills the top's
area.

The sign-off DRC of run release-1.6 did not check density, and it checked
the SRAMs as black boxes. The kit's density deck holds the Activ rules
AFil.g to AFil.g3, the GatPoly rule GFil.g, the global rules Mn.j and Mn.k
and the windowed rules MnFil.h and MnFil.k for Metal1 to Metal5, the rules
TM1.c, TM1.d, TM2.c and TM2.d for the two top metals, and the rules LBE.i
and Slt.i. The deck was run on the layouts of release 1.1 (run density-2),
release 1.3 (run density-3), release 1.4 (run density-4) and both grades of
releases 1.5 and 1.6 (``make density-report``, runs release-1.5 and
release-1.6). Up to release 1.5 the same eleven rules, all of them minimum
densities, failed on the block without fill, with 71 markers on each grade
of release 1.5. On both grades of release 1.6 ten of them failed, with 70
markers on each, and M1.j had no marker. The other rules had no marker in
any run. The eleven are listed below with the block's own density in the
layout of release 1.3, over the whole die or, for the windowed rules, in the
lowest of the 16 windows of 800 x 800 um, all of which miss. The densities
themselves were not read again on the layouts of releases 1.5 and 1.6.
Every rule of the deck must pass on the filled chip.

============== ==================================== ========= =====================
Rule           Measure                              Minimum   Block, release 1.3
============== ==================================== ========= =====================
M1.j           Metal1, whole die                    35%       34.47%
M2.j           Metal2, whole die                    35%       14.06%
M3.j           Metal3, whole die                    35%       16.67%
M4.j           Metal4, whole die                    35%       16.00%
M5.j           Metal5, whole die                    35%       9.16%
M2Fil.h        Metal2 and fill, lowest window       25%       9.63%, 16 windows
M3Fil.h        Metal3 and fill, lowest window       25%       10.94%, 16 windows
M4Fil.h        Metal4 and fill, lowest window       25%       11.20%, 16 windows
M5Fil.h        Metal5 and fill, lowest window       25%       5.10%, 16 windows
TM1.c          TopMetal1, whole die                 25%       2.87%
TM2.c          TopMetal2, whole die                 25%       0.00%
============== ==================================== ========= =====================

Fill adds capacitance that the block's parasitics do not hold. The block was
closed with 0.818 ns of setup slack at the slow corner and 0.121 ns of hold
slack at the fast corner (run release-1.6). With every wire capacitance 10%
higher, the setup slack at the slow corner falls to 0.606 ns (``make
fill-report``, run release-1.6). The chip's fill should add no more
capacitance to the block's nets than that margin covers, and the chip's
timing with fill should be read against these figures.

9 Views
=======

The hand-off views of release 1.6 are listed below. They were written in run
release-1.6 from the final layouts that its sign-off judged, those of the
117.5 MHz grade in ``build/views`` (``make views GRADE=``) and those of the
138.24 MHz grade in ``build/views-138`` (``make views GRADE=138``). Both
folders hold the same files for the cell ``nettle_pse``, and the checks of
the views passed 26 of 26 in each. The file ``nettle_pse.grade`` names the
grade (``nettle_pse`` or ``nettle_pse_138``), its ``clk`` period and the
commit, e58f28d in both. The pin blocks of the two abstracts are equal and
equal to release 1.5's, so the pin table of section 2 holds for both.

=========================== =================================== ================= ================
View                        Files                               Corners           Modes
=========================== =================================== ================= ================
Layout                      ``nettle_pse.gds``                  all               all
Abstract with antenna areas ``nettle_pse.lef``                  all               all
Netlist without filler      ``nettle_pse.v``                    all               all
Timing and power models     ``nettle_pse_<mode>_<corner>.lib``, one per file      one per file
                            six files
Parasitics                  ``nettle_pse_slow.spef``,           one per file,     all
                            ``nettle_pse_typ.spef``,            same extraction
                            ``nettle_pse_fast.spef``
Constraints                 ``nettle_pse_func.sdc``,            all               one per file
                            ``nettle_pse_shift.sdc``
Grade                       ``nettle_pse.grade``                all               all
=========================== =================================== ================= ================

Each GDS has the bytes that the sign-off of its grade judged (SHA-256
``33ca638037dcaff9...`` for the 117.5 MHz grade, ``9951eab4d9a9f990...``
for the 138.24 MHz grade). The netlist holds the decap cells, antenna diodes
and spare cells but no plain filler. The abstract gives every signal pin its
gate area and diffusion area, each equal to the total over the cell pins on
its net. Each of the 66 inputs that reach a gate carries an antenna diode
beside every receiving gate, so that the top's antenna check sees their
diffusion on the pin (run antenna-2). The layout of each grade holds 69 such
diodes and no diode on an internal net (run release-1.6).

The corners of the views are listed below.

====== ============================= =============================
Corner Standard cells                SRAMs
====== ============================= =============================
slow   1.08 V, 125 C                 1.08 V, 125 C
typ    1.20 V, 25 C                  1.20 V, 25 C
fast   1.32 V, -40 C                 1.32 V, -55 C
====== ============================= =============================

There is one model for each mode and corner (``func`` and ``shift``; slow,
typ and fast), and a top loads one file for each of its mode and corner
scenes. Each model carries the block's leakage as ``cell_leakage_power`` and
the energy of one clock cycle on each clock pin, half on the rising and half
on the falling edge, so that a power tool reads the sustained load's clock
power at the workload's period. The power is that of the sign-off's power
check over the sustained window (333.5 to 466.9 us of the workload run,
specification, section 6.6), and each model's header names the window. The
``clk`` energy of each corner also carries that corner's counted SRAM
correction, the access power that the power check leaves out
(specification, section 20.1), which is +5.49, +6.61 and +8.40 mW at the
slow, typical and fast corners in the 117.5 MHz grade. The figures of the
117.5 MHz grade in run release-1.6 are listed below. Most of the leakage at
the typical and fast corners is that of the decap cells (81.1 of 91.7 uW at
typ, 301.3 of 326.0 uW at fast).

====== ============ ================== ==================
Corner Leakage (uW) ``clk`` energy     ``hclk`` energy
                    (pJ per cycle)     (pJ per cycle)
====== ============ ================== ==================
slow   70.28        350.8              2.39
typ    91.69        424.7              3.01
fast   326.0        535.8              3.73
====== ============ ================== ==================

At the typical corner the views give 50.15 mW at the sustained load against
the counted 50.53 mW, within 3% as the views' check requires. The check
compares the typical models with the counted power, not with the sign-off's
reported 43.92 mW. A top that budgets the idle state reads 1.89 mW from
section 3, not from the models.

The views have the known limits below.

- The kit's extraction rules hold a single nominal model and no RC corners.
  The three parasitic files are one extraction, each written in its corner's
  session, and in run release-1.6 the typical and fast files of the 117.5 MHz
  grade differ from the slow file in 45 and 57 entries. Apart from two
  capacitances of 2.5e-9 pF (1.1%) and two resistors of one net that the
  fast file lists in the other order, each lies within 0.02% of the slow
  file's value. Wire resistance does not follow the corner's temperature.
- No workload of scan shifting exists, so the shift models carry the
  functional workload's clock energy. That is not the power of shifting,
  where every chain moves data through all of its registers each cycle.
- The clock energy is one scalar on each pin. It does not follow the top's
  clock transition or activity, and a top that runs the clocks at other
  periods reads the same energy per cycle.
- The models leave out the exceptions given with ``-to``, so the
  ``scan_out`` arcs are plain clock-to-output arcs. Their area
  (3,307,663 um2, 3,308,132 um2 for the 138.24 MHz grade) is not that of the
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

The figures of each grade in run release-1.6 are listed below. The power
figures are counted (section 3) at the typical corner, with the supply
current of each net at 1.2 V. The power in a pass is that of one cycle of a
transform pass on the counted load (specification, sections 20.3 and 20.7).
The drop and the current density are at the bound of section 3, 19.4 mW
over the counted sustained load at 117.5 MHz and 16.7 mW at 138.24 MHz. The
setup slack with 10% more wire capacitance comes from ``make fill-report``,
and the minimum length of ``rst_n`` is four ``clk`` cycles.

======================================== ==================== ====================
Figure                                   117.5 MHz grade      138.24 MHz grade
======================================== ==================== ====================
``clk`` period                           8.510 ns             7.234 ns
``clk`` uncertainty, setup / hold        0.26 / 0.05 ns       0.26 / 0.05 ns
Sustained power                          50.53 mW, 42.1 mA    51.41 mW, 42.8 mA
Whole-run power                          31.33 mW, 26.1 mA    32.50 mW, 27.1 mA
Idle power                               1.89 mW, 1.6 mA      2.40 mW, 2.0 mA
Power in a pass                          61.4 mW, 51.2 mA     73.0 mW, 60.9 mA
Decap cells, 4,000 pF                    105,603              105,538
Droop of a pass cycle                    109 mV               110 mV
Static drop, strap crossings             0.237% (2.84 mV)     0.171% (2.05 mV)
Static drop, stripe ends                 0.463% (5.55 mV)     0.497% (5.96 mV)
Current density, worst                   29.7%                28.8%
Setup slack, slow, ``func``              +0.818 ns            +0.311 ns
Setup slack, slow, ``shift``             +25.86 ns            +26.14 ns
Hold slack, fast                         +0.121 ns            +0.206 ns
Setup slack, slow, 10% more wire load    +0.606 ns            +0.143 ns
Clock-path slew, worst, slow             0.136 ns             0.134 ns
SRAM advance, slow                       0.500 to 0.536 ns    0.885 to 0.937 ns
SRAM advance, fast                       0.185 to 0.198 ns    0.344 to 0.368 ns
``rst_n`` minimum low time               34.04 ns             28.94 ns
======================================== ==================== ====================

The SRAM advance of the 138.24 MHz grade lies in its own window of 0.6 to
1.1 ns at the slow corner and 0.25 to 0.6 ns at the fast corner
(specification, section 19.1). The SRAMs draw 25.39 mW at the sustained
load in the 138.24 MHz grade against 25.40 mW at 117.5 MHz, because both
grades make the same accesses in each second. The grade's models carry
71.49, 91.95 and 326.5 uW of leakage and 303.7, 367.6 and 463.6 pJ per
``clk`` cycle at the slow, typical and fast corners, and give 51.09 mW at
the sustained load against the counted 51.41 mW.

The worst clock-path slew of the 138.24 MHz grade lies at the input of the
buffer that the routed repair placed after the clock gate
``u_coh_accum.u_energy_gate``. In the 117.5 MHz grade the repair's buffer
follows ``u_fft_butterfly.u_output_gate``.

10.3 Clocks
-----------

The pin transitions and capacitances of each grade are listed below, read as
in section 4.1, for the slow, typical and fast corners in turn.

============= ======== ======================= ======================
Grade         Clock    Pin transition (ns)     Pin capacitance (fF)
============= ======== ======================= ======================
117.5 MHz     ``clk``  0.091 / 0.053 / 0.031   84.2 / 84.5 / 84.9
117.5 MHz     ``hclk`` 0.094 / 0.054 / 0.029   88.9 / 89.4 / 90.0
138.24 MHz    ``clk``  0.106 / 0.063 / 0.036   104.6 / 106.1 / 108.0
138.24 MHz    ``hclk`` 0.096 / 0.056 / 0.031   91.9 / 93.0 / 94.3
============= ======== ======================= ======================

The insertion delays of each grade are listed below in ns, read as in
section 4.2 from each grade's models and sign-off. The mean arrival is that
at the port registers, and the shift mode gives the same figures.

=========== ====== ========= ========= ============ ========= ========= ============
Grade       Corner ``clk``   ``clk``   ``clk``      ``hclk``  ``hclk``  ``hclk``
                   early     late      mean arrival early     late      mean arrival
=========== ====== ========= ========= ============ ========= ========= ============
117.5 MHz   slow   1.385     2.037     2.081        0.869     0.878     0.958
117.5 MHz   typ    0.897     1.313     1.307        0.553     0.560     0.603
117.5 MHz   fast   0.628     0.886     0.858        0.370     0.376     0.399
138.24 MHz  slow   0.916     1.949     2.020        0.906     0.916     1.004
138.24 MHz  typ    0.621     1.249     1.287        0.587     0.593     0.645
138.24 MHz  fast   0.441     0.844     0.865        0.403     0.409     0.440
=========== ====== ========= ========= ============ ========= ========= ============

The mean ``clk`` arrival of the 138.24 MHz grade is 0.062 ns earlier at the
slow corner than that of the 117.5 MHz grade, so a top that changes grade
balances its clocks again. Around the mean, the port registers of the
138.24 MHz grade spread by at most 0.084 ns at the slow corner (the
sign-off's port skew).

The clock-to-output delays of the 138.24 MHz grade are listed below in ns,
as in section 4.3. The shift models give the same ranges.

====================================================== ======== ============== ============== ==============
Outputs                                                Clock    Slow           Typical        Fast
====================================================== ======== ============== ============== ==============
``pk_tvalid``, ``pk_tlast``, ``pk_tdata``              ``clk``  2.527 to 3.245 1.652 to 2.090 1.155 to 1.416
``hrdata``, ``hreadyout``, ``hresp``, ``irq_done``     ``hclk`` 1.618 to 3.038 1.065 to 1.969 0.751 to 1.342
``scan_out[6:0]``                                      ``clk``  2.544 to 2.957 1.661 to 1.891 1.145 to 1.270
``scan_out[7]``                                        ``hclk`` 1.912 to 1.947 1.239 to 1.267 0.861 to 0.876
====================================================== ======== ============== ============== ==============

10.4 Ports
----------

The worst path of each port group on the routed layouts of run release-1.6
is listed below in ns (``make port-report``, slow corner, sign-off's
parasitics). The share is the time that the budget leaves inside the block,
counted from the mean clock arrival at the port registers, and the slack is
what the worst path leaves of it.

=============== ======== ======= ======= ======= =======
Ports           Budget   Share   Slack   Share   Slack
                         117.5   117.5   138.24  138.24
=============== ======== ======= ======= ======= =======
``smp_tdata``   3.400    4.850   3.224   3.574   1.759
``smp_tvalid``  3.400    4.850   1.653   3.574   0.461
``pk_tready``   3.800    4.450   1.696   3.174   1.013
``pk_*`` out    3.800    4.450   3.036   3.174   1.364
AHB inputs      10.000   9.400   5.870   9.400   6.145
AHB outputs     10.000   9.400   6.417   9.400   6.964
=============== ======== ======= ======= ======= =======

The slack of a group bounds how far the clock of the top's registers at
that group may move from the block's mean arrival at its port registers, in
the direction that shortens the share. That is later for the inputs and
earlier for the outputs. On ``clk`` the inputs allow a later clock by
1.653 ns at 117.5 MHz and 0.461 ns at 138.24 MHz, both set by
``smp_tvalid``, and the outputs an earlier clock by 3.036 and 1.364 ns. The
AHB groups allow more than 5.8 ns on ``hclk`` in both grades. The minimum
external delay of every port is 0 ns, so an input must not change before
the block's mean clock arrival at the port registers.

10.5 What the top provides
--------------------------

For either grade the top must provide the items below.

- ``clk`` at the grade's period, 8.510 ns or 7.234 ns, and ``hclk`` at
  20 ns, with no more than the uncertainty of section 4.1, 0.26 / 0.05 ns on
  ``clk`` and 0.60 / 0.05 ns on ``hclk``.
- Clocks balanced to the grade's mean arrival of section 10.3, within the
  port slacks of section 10.4.
- Supply for the grade's counted sustained power of section 10.2 on each
  instance, not for release 1.5's reported figure.
- The TopMetal2 straps of section 3, which are the same for both grades.
- Transitions at the clock pins no slower than those of section 10.3 for the
  grade.
- Fill on every layer over the block whose added wire capacitance the
  setup margin covers. With 10% more wire capacitance the block keeps
  0.606 ns at 117.5 MHz and 0.143 ns at 138.24 MHz (section 10.2).
- ``rst_n`` low for four ``clk`` cycles of the grade and ``hresetn`` low for
  four ``hclk`` cycles (section 5).
