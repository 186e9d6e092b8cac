.. ===========================================================================
.. specification.rst : Nettle-PSE path searcher macro specification
.. ===========================================================================

=================================
Nettle-PSE path searcher macro
=================================

1 Design
========

Nettle-PSE is the uplink path searcher of a WCDMA base-station receiver. It
correlates the samples of two receive antennas against the long scrambling
code of one user over a window of 512 lags at half-chip spacing, accumulates
the correlations coherently and noncoherently, and reports the strongest lags
of each search. The correlation is computed by overlap-save with 1,024-point
transforms, so one segment of 1,024 samples yields 512 valid lags.

The block is one flat hard macro, ``nettle_pse``, on IHP SG13G2. The compute
clock ``clk`` runs at 117.5 MHz and carries the whole datapath, the sample
input and the peak report. A second speed grade of the same RTL runs ``clk``
at 138.24 MHz (section 19), with the same outline and pins. The fabric clock ``hclk`` runs at 50 MHz and
carries the AHB-Lite register file and the done interrupt. The chip places
four copies of the macro, one for each sector-carrier, in a strip between the
antenna sample distributor (north) and the rake finger allocator (south).

The ports, registers and every outcome that can be seen from outside are
given in the interface specification. This document gives the arithmetic,
the schedule, the memories, the clocking, the floorplan and the budgets that
the implementation is built on.

1.1 Main figures
----------------

The main figures of the block are listed below.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Compute clock                   117.5 MHz (8.510 ns) at slow, 1.08 V, 125 C
Compute clock, second grade     138.24 MHz (7.234 ns), section 19
Fabric clock                    50 MHz (20 ns), asynchronous to ``clk``
Scan shift clock                25 MHz (40 ns) on both clock pins
Sample rate                     7.68 MHz, one beat per half chip
Search window                   512 lags at half-chip spacing
Segment                         1,024 samples, advancing by 512
Segment period                  7,833 ``clk`` cycles (512 beats), 9,216 at
                                138.24 MHz
Segment work bound              7,800 ``clk`` cycles
Transform bound                 1,350 ``clk`` cycles per 1,024 points
Coherent length                 1 to 8 segments
Noncoherent length              1 to 16 coherent periods
Peak list depth                 ``PEAK_DEPTH`` = 8 (8 to 32 accepted)
Standard cells                  about 34,000, plus eight SRAM macros
=============================== ==========================================

2 Units
=======

The RTL has one module per file. The units and their jobs are listed below.
The sorter depth ``PEAK_DEPTH`` is the parameter that moves area most. It was
planned at 16 and set to 8 after the first synthesis, which gave 35,998
standard cells at 16 entries and 34,212 at 8, without buffers and ties; 8
comes nearest the planned 34,000.

The RTL is frozen at this depth, and the outline of section 11.2 follows from
its netlist. A later change of the RTL needs a reason from a report, a review
finding or a failing test.

=================== ====================================================
Module              Function
=================== ====================================================
``nettle_pse``      top level: units, SRAM wrappers, reset synchronizers
``smp_writer``      sample ring writer, beat and quarter counters
``code_gen``        long scrambling code, two chips a cycle, frame phase
``seg_sched``       search and segment sequencing, overrun, counters
``fft_ctrl``        transform pass sequencing, bank addresses, twiddle index
``fft_butterfly``   radix-4 butterfly, scaling, three twiddle multipliers
``twiddle_rom``     10-bit twiddles, three a cycle
``bank_xbar``       bank mapping, 4x4 read and write crossbars
``spec_product``    four complex products a cycle against the code spectrum
``coh_accum``       coherent sums with pilot signs, energies
``ncoh_accum``      noncoherent sums
``peak_sorter``     sorted list of ``PEAK_DEPTH`` entries, peak report port
``ahb_regs``        AHB-Lite slave and register file
``cfg_cdc``         start and status crossings between the two clocks
``sram_sp_512x64``  wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``sram_tp_256x32``  wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``sram_tp_512x32``  wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``clock_gate``      wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``
``sync_2ff``        two-stage synchronizer
``reset_sync``      reset synchronizer, asynchronous assert
=================== ====================================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are listed below. Each is specified at the slow corner with
5% on-chip variation, early and late, on cells and nets.

========= ========= ============ ================ ============================
Clock     Period    Uncertainty  Source           Loads
========= ========= ============ ================ ============================
``clk``   8.510 ns  0.26 / 0.05  south-east pin   datapath, SRAMs, ports
``hclk``  20 ns     0.60 / 0.05  south-east pin   register file, ``irq_done``
========= ========= ============ ================ ============================

The ``clk`` period is 7.234 ns in the 138.24 MHz grade (section 19). The
uncertainties are setup and hold. The clocks are asynchronous. Every path
between them goes through a crossing of section 10 and is bounded by a
maximum delay of one ``clk`` period.

The start and status crossing of section 10 holds for any ratio of the two
periods. Release 1.1 required the ``hclk`` period to stay under four ``clk``
periods (design review, DR-17). Release 1.2 removes that bound by the ECO of
section 16.

3.2 Resets
----------

``rst_n`` clears the ``clk`` domain and ``hresetn`` clears the ``hclk``
domain. Each asserts asynchronously and is released through a ``reset_sync``
in its own domain, two edges of its own clock after the pin rises. No flop
is cleared by the other domain's reset. Both clocks must run while either
reset is asserted.

The minimum lengths below cover the synchronizers and handshakes that each
reset must clear.

=========== ========================= ==========================================
Reset       Minimum low time          What it must cover
=========== ========================= ==========================================
``rst_n``   4 ``clk`` cycles          two reset synchronizer stages, two cycles
                                      for the no-reset synchronizers to settle
``hresetn`` 4 ``hclk`` cycles (80 ns) two reset synchronizer stages, and
                                      ``active`` of a search accepted from a
                                      request that the reset withdrew reaches
                                      ``hclk`` as BUSY (section 10.4) before
                                      the fabric leaves reset
together    the longer of the two     power-up
=========== ========================= ==========================================

Both lengths are counted at the pins. Releases 1.2 and 1.3 also required
``hresetn`` to stay low for four ``clk`` cycles (design review, DR-19).
Release 1.4 removes that term by the metal-only change of section 18.

3.3 Modes
---------

The two modes are selected by the static inputs ``test_mode`` and
``scan_en``.

========= ============= =========== ==============================================
Mode      ``test_mode`` ``scan_en`` Behaviour
========= ============= =========== ==============================================
``func``  0             0           normal operation
``shift`` 1             1           both clocks at 25 MHz, scan chains shift,
                                    reset synchronizers bypassed, clock gates open
========= ============= =========== ==============================================

In ``shift`` the reset synchronizer outputs follow the reset pins directly,
so the tester controls the resets. Capture at chip level is outside this
specification.

4 Arithmetic
============

All values are two's complement unless marked unsigned. ``sat(x, n)`` limits
``x`` to the range of an ``n``-bit signed number. ``x >> k`` is an arithmetic
shift right. "Round half up" of ``x / 2^k`` is ``(x + 2^(k-1)) >> k``.

4.1 Points
----------

A point is a complex number of 16-bit I and Q, stored in one 32-bit bank word
with I in bits 15:0 and Q in bits 31:16.

A sample of 4-bit I and Q (``s_i``, ``s_q``, each from -8 to 7) enters the
transform as the point ``(s_i * 4096, s_q * 4096)``. Point ``n`` (0 to
1,023) of an antenna's transform in segment ``Q`` is its sample of beat
``512*Q + n``.

A code chip takes the values ``c_i, c_q`` in {+1, -1} and enters the code
transform as the point ``(c_i * 8192, c_q * 8192)``. Chip ``m`` (0 to 255) of
the segment's code block (section 5.1) is placed at points ``2m`` and
``2m + 1``, and points 512 to 1,023 are zero.

4.2 Radix-4 butterfly
---------------------

The butterfly takes four points ``a0`` to ``a3`` (``am`` is the point whose
transform digit is ``m``) and gives four points ``out0`` to ``out3``. Every
step is exact except where rounding is stated.

1. Adds, first layer (17 bits): ``s0 = a0 + a2``, ``s1 = a0 - a2``,
   ``s2 = a1 + a3``, ``s3 = a1 - a3``.
2. Adds, second layer (18 bits), forward direction:
   ``y0 = s0 + s2``, ``y2 = s0 - s2``, ``y1 = s1 - j*s3``, ``y3 = s1 + j*s3``.
   The inverse direction exchanges ``y1`` and ``y3`` formulas, so that
   ``y1 = s1 + j*s3`` and ``y3 = s1 - j*s3``. Here ``j*(x + j*y) = -y + j*x``.
3. Quarter scale, each component:
   ``z = sat((y + 2) >> 2, 16)`` (round half up, then saturate).
4. Twiddle multiply on legs 1 to 3: ``p = z * w`` with the 10-bit twiddle
   ``w`` of section 4.3 (``p_i = z_i*w_i - z_q*w_q``, ``p_q = z_i*w_q +
   z_q*w_i``, 27 bits).
5. Rounding, each component: ``out = sat((p + 256) >> 9, 16)``.

Leg 0 always has the unity twiddle. A leg whose twiddle exponent is 0 has the
unity twiddle too: its multiplier result is not used and ``out = z``
exactly.

4.3 Twiddles
------------

The twiddle of exponent ``e`` (0 to 767) in the forward direction is
``w = (R(512*cos(2*pi*e/1024)), R(-512*sin(2*pi*e/1024)))``, where ``R``
rounds to the nearest integer (no value falls on a half) and then limits to
-512 .. 511, so that +512 becomes 511. The inverse direction uses the
conjugate, ``(R(512*cos), R(+512*sin))``. Exponent 0 is the unity twiddle of
section 4.2 and its table entry is never used.

4.4 Transform passes
--------------------

A 1,024-point transform is five radix-4 passes over the points in the banks.
A point address ``n`` (0 to 1,023) has the base-4 digits ``n4 n3 n2 n1 n0``.
Each butterfly of a pass takes the four points that differ only in the pass
digit ``d``; leg ``m`` is the point whose digit ``d`` is ``m``, and its
output goes back to the same address (in place).

=========== =============== ============= ====================================
Direction   Pass ``p``      Digit ``d``   Twiddle exponent of leg ``k``
=========== =============== ============= ====================================
forward     0 to 4          ``4 - p``     ``k * J * 4^p``, ``J`` = the low
                                          ``4 - p`` digits of ``n``, read as
                                          a number (digits ``n(3-p)`` .. ``n0``)
inverse     0 to 4          ``p``         ``k * J' * 4^p``, ``J'`` = the digits
                                          ``n4`` .. ``n(p+1)`` read in reverse
                                          order, ``n4`` least significant
=========== =============== ============= ====================================

All exponents are below 768. The forward transform takes its input in natural
order and leaves bin ``f`` at the digit-reversed address ``rev(f)``. The
inverse transform takes bin ``f`` at ``rev(f)`` and leaves its output in
natural order. Including the quarter scale of each pass, the forward transform
computes ``X[f] = (1/1024) * sum x[n] * exp(-2*pi*j*f*n/1024)`` and the inverse
``x[n] = (1/1024) * sum X[f] * exp(+2*pi*j*f*n/1024)``, up to rounding and
saturation. The last pass of each direction has only unity twiddles.

Within a pass the butterflies are issued in increasing order of the address
with the pass digit set to 0. The passes of one transform follow each other
with no overlap: a pass starts reading after the previous pass has written
its last point.

4.5 Code spectrum
-----------------

The last pass of the code transform writes the spectrum to the spectrum words
of ``u_spec_ncoh`` instead of the banks. Each output component ``out`` becomes
one signed byte, ``sat((out + 4) >> 3, 8)``.

4.6 Spectral product
--------------------

The last pass of each antenna's forward transform passes its outputs through
the spectral product before they are written back. With the point ``z`` and
the spectrum byte pair ``c`` of the same address,
``p_i = z_i*c_i + z_q*c_q`` and ``p_q = z_q*c_i - z_i*c_q`` (the product with
the conjugate of ``c``), and the result is ``sat((p + 1) >> 1, 16)`` in each
component. This shift of one bit keeps the product of noise-like samples at
five standard deviations below full scale.

4.7 Coherent sums
-----------------

The inverse transform leaves the correlation ``y`` at lag ``L`` (0 to 511)
at address ``L``. Addresses 512 to 1,023 are circular lags and are dropped.
For segment ``i`` of a coherent period (``i`` from 0), the pilot sign bit
``i`` selects ``v = y`` (bit 0) or ``v = sat(-y, 16)`` (bit 1) in each
component. Pilot bits from the coherent length up are not used. The coherent
sum of each antenna and lag is ``S = v`` in segment 0 and
``S = sat(S + v, 16)`` in each later segment.

4.8 Energies and noncoherent sums
---------------------------------

At the last segment of a coherent period the energy of each antenna and lag
is ``E = (S_i^2 + S_q^2) >> 14``, unsigned, 18 bits (the largest value is
131,072). The noncoherent sum of each lag, unsigned and 24 bits, starts from 0
in the first coherent period of a search, and each period adds antenna 0's
energy and then antenna 1's, saturating each addition at 16,777,215. At the
largest lengths a sum reaches at most 32 times 131,072, so it cannot saturate.

4.9 Peak list
-------------

After the last coherent period the lags are scanned in the order 0, 256, 1,
257, 2, 258 and so on to 255, 511. The list keeps the ``PEAK_DEPTH`` entries
of largest noncoherent sum in descending order. A lag enters the list behind
every entry of equal or larger sum, so among equal sums the earlier scanned
lag comes first. The report holds every entry of the list.

5 Long scrambling code
======================

The code is the uplink long scrambling code of 3GPP TS 25.213, section
4.3.2.2, for the 24-bit code number ``n`` of the CODE register. Two binary
m-sequences of degree 25 are used.

=============== ============================================ ==================================
Sequence        Recursion                                    Initial state
=============== ============================================ ==================================
``x``           ``x(i+25) = x(i+3) xor x(i)``                ``x(0..23)`` = bits 0..23 of ``n``,
                                                             ``x(24) = 1``
``y``           ``y(i+25) = y(i+3) xor y(i+2) xor y(i+1)     ``y(0..24) = 1``
                xor y(i)``
=============== ============================================ ==================================

With ``z(i) = x(i) xor y(i)`` and ``Z(i) = 1 - 2*z(i)``, the real sequences are
``c1(i) = Z(i)`` and ``c2(i) = Z(i + 16,777,232)``. The shifted sequence is
produced by fixed taps, ``c2(i) = 1 - 2*(x(i+4) xor x(i+7) xor x(i+18) xor
y(i+4) xor y(i+6) xor y(i+17))``, because ``D`` raised to the shift and
reduced modulo the characteristic polynomial of the recursion is
``D^18 + D^7 + D^4`` for ``x`` and ``D^17 + D^6 + D^4`` for ``y``. Chip ``i``
of the complex code is ``c_i = c1(i)`` and
``c_q = c1(i) * (-1)^i * c2(2*floor(i/2))``. The code restarts at chip 0 every
frame of 38,400 chips.

5.1 Frame phase
---------------

The first sample beat accepted after a compute reset is frame chip 0, and each
beat is half a chip, so beat ``b`` lies at frame chip ``floor(b/2) mod 38,400``.
Reported lags therefore refer to the frame timing defined by the compute
reset, whatever quarter a search starts in.

The code number arrives with each search, so the generator cannot run ahead of
it. When a search is accepted, the generator loads the initial states of the
new code number and steps eight chips a cycle from chip 0 to the first chip of
the search's first code block, which takes at most 4,768 cycles and so, at the
nominal rate, ends within the quarter before that segment is ready. During the
search it produces two chips a cycle, 256 chips a segment, so the blocks of
successive segments follow each other. On reaching chip 38,400 it reloads the
initial states and goes on at chip 0. The code block of the segment that
starts at beat ``512*Q`` is chips ``256*Q mod 38,400`` to that plus 255.

6 Segment schedule
==================

6.1 Quarters and segments
-------------------------

The sample ring holds four quarters of 512 beats. Quarter ``Q`` holds beats
``512*Q`` to ``512*Q + 511`` (counted from the first beat after a compute
reset) and lies in slot ``Q mod 4``. Segment ``Q`` is made of quarters ``Q``
and ``Q + 1``. It becomes ready when the last word of quarter ``Q + 1`` has
been written, and its work starts in the next cycle.

A search is accepted in the ``clk`` domain as section 10.2 describes. Its
first segment is made of the first two quarters whose first beat arrives after
the search was accepted. With ``b`` beats accepted before the cycle of
acceptance, the first quarter is ``ceil(b/512)``, so no sample from before a reset, an overrun or the
start itself enters a search. The segments of a search follow each other with
no gap, one every quarter. A search has ``coherent length * noncoherent
length`` segments.

6.2 Work of one segment
-----------------------

The work of one segment is the sequence below. Each load writes four points a
cycle through the write crossbar.

==== ========================================================== ===========
Step Work                                                       Cycles
==== ========================================================== ===========
1    load the code block: 512 code points (the zero half is     256
     not written, section 8.3)
2    code transform; the last pass writes the spectrum          1,350 max
3    load antenna 0 (1,024 samples of the segment)              256
4    forward transform of antenna 0; last pass through the      1,350 max
     spectral product
5    inverse transform of antenna 0; last pass to the coherent  1,350 max
     sums (and the partial noncoherent sums, section 6.3)
6-8  the same for antenna 1                                     2,956 max
==== ========================================================== ===========

One pass takes 256 issue cycles plus the butterfly latency of 11 cycles from
the first read to the last write, so one transform takes 5 x 267 = 1,335
cycles. The whole segment, with the hand-overs between steps, must finish
within 7,800 cycles of its start, against a segment period of 7,833 cycles.
The work time of a segment runs from its first cycle to the cycle of its last
memory write. With faster beats the first segment's work waits for the
generator, and the wait is part of its work time.

The order of the spectrum words is the butterfly order of the last forward
pass, so the product reads the spectrum word of the same address with no
translation.

6.3 Accumulation
----------------

In step 5 of a segment, the last inverse pass produces lag ``j`` and lag
``j + 256`` of antenna 0 in one butterfly (legs 0 and 1). Lag ``j`` goes to
``u_coh_lo`` and lag ``j + 256`` to ``u_coh_hi``, both at address ``j``;
legs 2 and 3 are dropped. Step 8 does the same at address ``256 + j`` for
antenna 1. Port A reads the old sum and port B writes the new one. The first
segment of a coherent period writes without reading.

In the last segment of a coherent period, step 5 also squares the new sums of
antenna 0 (two energies a cycle), reads noncoherent word ``256 + j`` of
``u_spec_ncoh``, and writes the partial sums of lags ``j`` and ``j + 256``
over the spent antenna 0 coherent sums through port B. In step 8, port A reads
the antenna 1 sum and port B reads the partial sum, and the final noncoherent
word is written to ``u_spec_ncoh``. In the first coherent period of a search
the old noncoherent sums are taken as 0 and not read.

6.4 End of a search
-------------------

After the last segment, the sorter reads noncoherent words 256 to 511, one lag
a cycle (512 cycles, in the order of section 4.9). The entries of the list are
then sent on the peak report port in descending sum, with ``pk_tlast`` on the
last. The search ends when the last entry has been accepted. The next search
cannot reach its first segment earlier, because a search is accepted only
when the previous one has ended.

6.5 Overrun
-----------

An overrun occurs when the next quarter of an active search completes while a
segment is worked, in any cycle but the one in which that work ends. The last
segment of a search is no exception, and its wait for the code generator
counts as work. For a segment before the last, that quarter makes the next
segment ready too early. For the last, the quarters that follow would
overwrite ring slots that the segment still reads. It can happen only when samples
arrive faster than the nominal rate. The overrun ends the search with no
report and sets the overrun flag, which stays set until the next search is
accepted or the compute domain is reset. Quarters that complete while no
search is running, between segments, or during the scan and the report, are
not overruns.

6.6 Load states
---------------

The block's power follows three load states. In the sustained state a
search is in its segments. One segment becomes ready every 7,833 cycles and
its work starts in the next cycle, so the transform passes issue in
25 x 256 = 6,400 cycles of every segment period (81.7%), and the loads and
hand-overs of section 6.2 fill most of the rest. A search of 128 segments
(coherent length 8, noncoherent length 16) stays in this state for all but
its scan and report, about 530 cycles, and each copy of the block on the
chip can stay in it as long as searches follow each other. In the idle state
no search runs, both clocks run and samples keep arriving, so only the
sample writer's counters, the clock trees and the registers without a clock
gate draw power. The sample ring is not written in this state. The transition states, the sample fill before a search's first
segment and the scan and report after its last, are short against a search
of useful length.

The power and supply figures of the block are taken at the sustained load.
The testbench's workload run holds one search of three coherent periods of
two segments, and its second coherent period is the sustained window. The
window opens in the cycle in which that period's first segment becomes ready
and closes in the cycle in which the next period's first segment becomes
ready, two segment periods (133.3 us) later, so every cycle in it belongs to
the work of one of two segments or to a hand-over. It leaves out the first
coherent period, which reads no old noncoherent sums, and the last, which is
followed by the scan and the report. The idle window is the quarter (512
beats) that follows the end of the search. The run prints the ends of both
windows in ns (``FIGURE sustained_from_ns``, ``sustained_to_ns``,
``idle_from_ns``, ``idle_to_ns``). The average over the whole run is kept as
a second figure, since it depends on the length of the search.

7 Transform engine
==================

7.1 Butterfly pipeline
----------------------

The pipeline below is the registered structure of the transform engine. Each
side of the permutation network is exactly one cycle: a bank output register,
a 4:1 selection and a register.

====== ======================================================================
Edge   Register
====== ======================================================================
0      bank read address sampled by the SRAMs
1      bank output register at the bank pins
2      read crossbar: 4:1 selection per leg, register next to the butterfly
3      first add layer (17 bits)
4      second add layer (18 bits)
5      quarter scale, round half up, saturate to 16 bits
6, 7   16x10 twiddle multipliers (16x8 spectral product in the product pass)
8      rounding to 16 bits and saturation
9      write crossbar: 4:1 selection, register at the bank pins
10     bank write
====== ======================================================================

The read of a butterfly is issued at edge 0 and its write lands at edge 10, so
a pass ends 11 cycles after its last read issue. The architecture bounds this
latency at 12 cycles, and two edges remain for repipelining.

7.2 Bank mapping
----------------

Point ``n`` lies in bank ``(n4 + n3 + n2 + n1 + n0) mod 4`` at word
``n >> 2`` (``n9..n2`` as bits). The four points of any butterfly and the four
consecutive points of a load differ in one digit, so they lie in four
different banks. Leg ``m`` of a butterfly whose other digits sum to ``s``
lies in bank ``(s + m) mod 4``, so both crossbars are rotations by ``s``.

8 Memories
==========

8.1 Instances
-------------

The block contains exactly eight SRAMs. The BIST inputs are tied inactive and
``A_DLY`` and ``B_DLY`` are tied to 1.

=============== ======================================= =============== =====================
Instance        Macro                                   Size (um)       Ports used
=============== ======================================= =============== =====================
``u_smp_buf``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``     784.48 x 191.34  one port, read/write
``u_bank0..3``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``     702.83 x 136.97  A read, B write
``u_spec_ncoh`` ``RM_IHPSG13_1P_512x64_c2_bm_bist``     784.48 x 191.34  one port, read/write
``u_coh_lo``    ``RM_IHPSG13_2P_512x32_c2_bm_bist``     685.49 x 219.77  A read, B read/write
``u_coh_hi``    ``RM_IHPSG13_2P_512x32_c2_bm_bist``     685.49 x 219.77  A read, B read/write
=============== ======================================= =============== =====================

The macro area is 0.987 mm2.

8.2 Memory maps
---------------

``u_smp_buf`` holds the sample ring. Word ``{slot[1:0], antenna, beat[8:3]}``
holds eight consecutive samples of one antenna, sample ``k`` (``beat[2:0] =
k``) in bits ``8k+3 .. 8k`` (I) and ``8k+7 .. 8k+4`` (Q). Both words of a
group of eight beats are written in the cycles after the eighth beat. A load
reads one word every second cycle, so the writer always finds a free cycle.

Each bank word holds one point (section 4.1) at the mapping of section 7.2.

``u_spec_ncoh`` words 0 to 255 hold the code spectrum. Word ``w`` holds the
points ``4w`` to ``4w + 3`` of the digit-reversed spectrum, point ``4w + k``
in bits ``16k+7 .. 16k`` (I) and ``16k+15 .. 16k+8`` (Q). Words 256 to 511
hold the noncoherent sums: word ``256 + w`` holds lag ``w`` in bits 23:0 and
lag ``w + 256`` in bits 47:24, and bits 63:48 are zero.

``u_coh_lo`` holds lags 0 to 255 and ``u_coh_hi`` lags 256 to 511. Address
``{antenna, j}`` holds the coherent sum of lag ``j`` (or ``j + 256``) as a
point. During the last segment of a coherent period, antenna 0's words hold
the partial noncoherent sums in bits 23:0 from step 5 on.

No memory content from before a search is read by it, so the result does not
depend on the memories' start state.

8.3 Port enables
----------------

A port is enabled in a cycle when its chip enable is high at the rising edge
of ``clk`` that ends the cycle. Every enabled cycle is exactly one read or one
write, so the read or write enable of a port is high only with its chip
enable. ``u_smp_buf`` and ``u_spec_ncoh`` use port A of their macro. The
steps are those of section 6.2, and a pass enables each port that it uses in
256 consecutive cycles.

The enabled cycles of each port in a segment are listed below.

=============== ==== ====== ================================================ ===========
Memory          Port Access Enabled cycles                                   Per segment
=============== ==== ====== ================================================ ===========
``u_smp_buf``   A    write  the first two cycles without a read after the    (2 per group
                            eighth beat of a group, antenna 0's word first,  of 8 beats)
                            while a search is accepted
``u_smp_buf``   A    read   every second cycle of steps 3 and 6              256
``u_bank0..3``  A    read   every issue cycle of the passes of steps 2, 4,   6,272 each
                            5, 7 and 8, except the banks of legs 2 and 3 in
                            the first pass of step 2
``u_bank0..3``  B    write  the first 128 cycles of step 1, every cycle of   6,272 each
                            the loads of steps 3 and 6, and the writes of
                            every pass except the last passes of steps 2,
                            5 and 8
``u_spec_ncoh`` A    write  the writes of the last pass of step 2            256
``u_spec_ncoh`` A    read   the last passes of steps 4 and 7                 512
``u_coh_lo/hi`` A    read   the last passes of steps 5 and 8, except in the  512
                            first segment of a coherent period
``u_coh_lo/hi`` B    write  the writes of the last passes of steps 5 and 8,  512
                            except in the last segment of a coherent period
=============== ==== ====== ================================================ ===========

The last segment of a coherent period adds the accesses of section 6.3,
listed below, and the scan of section 6.4 reads ``u_spec_ncoh`` in every
second cycle, 256 reads a search.

=============== ==== ====== ================================================ ===========
Memory          Port Access Enabled cycles                                   Per segment
=============== ==== ====== ================================================ ===========
``u_spec_ncoh`` A    read   the last pass of step 5, except in the first     256
                            coherent period of a search
``u_spec_ncoh`` A    write  following the writes of the last pass of step 8  256
``u_coh_lo/hi`` B    write  following the writes of the last pass of step 5  256
``u_coh_lo/hi`` B    read   the write cycles of the last pass of step 8      256
=============== ==== ====== ================================================ ===========

The four banks write in the same cycles. They read in the same cycles
except in the first pass of step 2, where only the two banks of legs 0 and 1
read in each cycle. Legs 2 and 3 of that pass are the zero half of the code
block, so they are neither written in step 1 nor read, and the crossbar
loads them as zero. ``u_coh_lo`` and ``u_coh_hi`` are enabled in the same
cycles. Apart from the sample ring and the scan, every run of enabled cycles
at a port is one load or one pass of 256 cycles, or the 128 cycles of the
code load. The sample ring is written only while a search is accepted,
because a search reads only quarters that begin after its acceptance
(section 6.1). No port is enabled while the compute domain is in reset. From
the last report beat of a search until the first segment of the next search
is ready, only the sample ring's write is enabled, once that search is
accepted.

The address and write data of the bank ports, of ``u_spec_ncoh`` and of
port B of the coherent memories come from registers that are loaded only for
an access, so these pins change only at an edge that begins an enabled cycle
and a disabled port sees no input transitions. The address of port A of the
coherent memories is also loaded in the first segment of a period, whose
reads are suppressed, and the address of ``u_smp_buf`` follows its reads and
writes.

9 Register file
===============

The register file is in the ``hclk`` domain. The registers are listed in the
interface specification. The configuration registers are stable whenever the
compute domain reads them, because writes to them are refused while a search
is requested or running.

10 Crossings
============

10.1 Signals
------------

Every signal between the clocks crosses as a level. The crossings are listed
below. Synchronizers are ``sync_2ff`` instances with no reset, and each
source flop is reset only by its own domain.

=============== ============= ============ =============================================
Signal          From          To           Scheme
=============== ============= ============ =============================================
``start_req``   ``hclk``      ``clk``      synchronizer, level of a four-phase handshake
configuration   ``hclk``      ``clk``      qualified, captured on the synchronized request
``run``         ``clk``       ``hclk``     synchronizer, acknowledge and busy level
``active``      ``clk``       ``hclk``     synchronizer, capture or search in the compute
                                           domain
``result_ok``   ``clk``       ``hclk``     synchronizer, level
``overrun``     ``clk``       ``hclk``     synchronizer, level
``creset``      ``clk``       ``hclk``     synchronizer, compute domain in reset
``refused``     ``clk``       ``hclk``     synchronizer, request refused after a compute reset
performance     ``clk``       ``hclk``     qualified, captured when DONE is raised
=============== ============= ============ =============================================

10.2 Start handshake
--------------------

An accepted START raises ``start_req`` in the ``hclk`` domain. The ``clk``
domain accepts a request when it sees ``start_req`` high, has no search
running, and has seen ``start_req`` low since its last acceptance or its last
reset. It then captures the configuration and watches ``start_req`` for four
more cycles. If the request stays high, the search starts and ``run`` rises.
If it falls (a fabric reset), the capture is dropped and no search starts.
The ``hclk`` domain lowers ``start_req`` and enters its running state when it
sees ``run`` high.

``run`` falls no earlier than eight cycles after the search ends, and not
before the ``clk`` domain has seen ``start_req`` low. The fabric has then seen
``run`` high whatever the ratio of the clocks, so a search is never shorter
than the fabric's view of it.

The ``clk`` domain also registers ``active``, the OR of the synchronized
request and ``run``. Like the synchronizers it has no reset, so that a
compute reset cannot lower it while the request is still seen. It rises one
cycle after the
request is seen, stays high through the capture, the watch and the search,
and falls one cycle after the request is seen low with no search running,
or one cycle after ``run`` falls. The ``hclk`` domain sees a search while
``run`` or ``active`` reads high after its synchronizer. BUSY reads 1 while
the request, the running state or either of these levels is high.

10.3 End of a search
--------------------

The ``clk`` domain sets ``result_ok`` when the last report entry is accepted.
An overrun or a compute reset ends a search with ``result_ok`` low.
``result_ok`` is cleared when the next search is accepted.

The ``hclk`` domain leaves its running state at the first ``hclk`` edge at
which both ``run`` and ``active`` read low, raises DONE at that edge for a
search that it requested, and takes the performance counters with it. DONE
therefore rises at the edge at which BUSY falls, at every clock ratio, and
STATUS never reads DONE and BUSY both set. ``run`` falls at the tenth ``clk``
edge after the edge that accepts the last report beat, or that writes the last
word of the quarter that overruns, and ``active`` at the eleventh. DONE
therefore follows that edge by eleven ``clk`` cycles, or more while the
request is still seen high, and three or four ``hclk`` edges. ``result_ok``
and the overrun flag change at least eight ``clk`` cycles before ``run`` falls
and nine before ``active`` falls, so the fabric sees their new values no later
than DONE, at any clock ratio.

10.4 Resets of one domain
-------------------------

No flop is cleared by the other domain's reset, and every crossing is a level
that a reset of one side can only lower.

After a compute reset the ``clk`` domain cannot tell whether a request that is
still high was accepted before the reset. It therefore refuses it. From the
reset until it has seen ``start_req`` low, ``in_reset`` is high (CRESET reads
1, and START gets ERROR). A request that it sees high in that time raises
``refused``, which stays high until the request is seen low, and ``in_reset``
falls one cycle after ``refused``. The ``hclk`` domain takes ``refused``, seen
together with ``active`` while its request is still high, as the answer to
that request: it lowers ``start_req`` and, once ``active`` has fallen after
the request and crossed back, raises DONE with OK clear, as for a search that
a compute reset ended. ``refused`` and ``active`` rise on the same ``clk``
edge but cross apart, and a refusal taken alone would raise DONE before
``active`` arrives and raises BUSY again (design review, DR-39). A
request that had already been answered is low by then, so its refusal changes
nothing in the ``hclk`` domain, and a request that rises after the ``clk``
domain has seen it low is accepted as usual. Every START therefore gives one
search or one refusal, never two searches, and DONE for each.

A fabric reset clears ``start_req``, the running state and DONE, but not the
synchronizers, so ``run`` and ``active`` keep reaching ``hclk`` across it.
Whatever the compute domain holds at the reset raises no DONE, since the
present ``hclk`` state did not request it, and holds BUSY high until it has
ended. A START or a write to CODE, SEARCH or PILOT in that time gets ERROR.

A search that was running, or that the watch accepts from the withdrawn
request, runs to its end and sends its report. The watch can accept up to
three ``clk`` cycles after the request falls, but only a capture made before
the request fell, so ``active`` is already high when ``hresetn`` falls. It
reaches ``hclk`` within three ``hclk`` edges, before the fabric leaves a reset
of the length of section 3.2. BUSY therefore reads 1 from the first cycle
after the reset until the search has ended and both levels have crossed back
low, and then falls without DONE. No START after the reset can take the old
search as its own.

A request that the compute domain saw but did not start (a capture that the
watch drops) raises BUSY with no search for at most four ``clk`` cycles plus
three ``hclk`` cycles after ``hresetn`` falls. ``start_req`` falls with the
reset, and its synchronized copy falls within three ``clk`` edges (two
synchronizer stages, and one edge more if the first stage resolves late). At
the next ``clk`` edge the watch drops the capture and ``active`` falls, and
the output of its synchronizer falls within three ``hclk`` edges. A START or a
write to CODE, SEARCH or PILOT in that window gets ERROR with nothing running,
and BUSY then falls without DONE. With ``hresetn`` at its minimum the window
ends before the fabric leaves reset when the ``hclk`` period is at least two
``clk`` periods, as at the nominal clocks. Software that waits for BUSY to
read 0 after a fabric reset before it writes START never meets the window.

The bounds that the crossing leaves are listed below. None of them is a
bound on the ratio of the clock periods, and the ``clk`` term of the fabric
reset's minimum (design review, DR-19) is gone.

========================== ======================================================= ==============
Bound                      Value or outcome                                        Given in
========================== ======================================================= ==============
``rst_n`` low              at least 4 ``clk`` cycles                               section 3.2
``hresetn`` low            at least 4 ``hclk`` cycles                              section 3.2
BUSY with no search        at most 4 ``clk`` plus 3 ``hclk`` cycles after          this section
                           ``hresetn`` falls, transfers refused with ERROR
Compute reset before DONE  between the last report beat and DONE (11 ``clk``       design review,
                           cycles and up to 4 ``hclk`` edges), OK reads either     DR-18
                           value, and with OK set PERF may read the reset
                           counters
Short compute reset        with no request pending and under about 3 ``hclk``      design review,
                           cycles, it may not show as CRESET                       DR-20
Compute reset at DONE      PERF can mix old and cleared bits, and is valid only    design review,
                           while DONE and OK read 1 with no compute reset after    DR-21
                           the START
========================== ======================================================= ==============

11 Floorplan
============

11.1 Outline
------------

The outline is a 3:1 rectangle with its long edges north and south. Its size is
fixed at RTL freeze from a starting utilization of 46%, defined as the
standard-cell area after scan replacement plus the SRAM area, over the core
area. The die is the 3:1 rectangle and the core lies 20 um inside it.

With the plan's estimate of 0.69 mm2 of cells and 0.987 mm2 of macros, the
core area is 1.677 / 0.46 = 3.65 mm2. The die width ``W`` then follows from
``(W - 40) * (W/3 - 40) = 3.65 mm2``, which gives a die of about 3,390 x
1,130 um and a core of about 3,350 x 1,090 um. The outline at RTL freeze
replaces these figures with the frozen netlist's area.

11.2 Outline at RTL freeze
--------------------------

The RTL is frozen at the sorter depth of 8. Its synthesized netlist has
577,239 um2 of standard cells once every flop is counted as its scan twin,
and the eight SRAMs cover 986,572 um2. At 46% the core area is
1,563,811 / 0.46 = 3,399,587 um2. The outline that follows is listed below,
with the core's corners placed on the site grid at least 20 um inside the die.

=================== ========================= ===================
Figure              Value                     Ratio
=================== ========================= ===================
Die                 3,273.81 x 1,091.27 um    3.000 : 1
Die area            3,572,610.64 um2
Core                3,233.28 x 1,047.06 um    from (20.16, 22.68)
Core area           3,385,438 um2             46.2% at synthesis
=================== ========================= ===================

The clock trees, repair buffers and scan fill the core to about 48% by the
same definition on the routed layout.

11.3 Macro rows
---------------

The SRAMs form two rows that face each other across a logic band. The north
row is in orientation R0 with its pins facing south, and the south row is
mirrored (MX) with its pins facing north. Each macro touches its core edge.

========= =================================================================
Row       Macros, west to east (x from the core's west edge, um)
========= =================================================================
north R0  ``u_smp_buf`` 0, ``u_bank0`` 844, ``u_bank1`` 1,587, ``u_spec_ncoh`` 2,350
south MX  ``u_coh_lo`` 119, ``u_bank2`` 844, ``u_bank3`` 1,587, ``u_coh_hi`` 2,330
========= =================================================================

The four banks form a 2x2 block in the middle, so that the permutation
network, the butterfly and the product sit in the band between their pin
edges, about 816 um high. Channels between macros are 40 to 60 um wide and
are covered by soft placement blockages. The south pins enter through a
channel of about 218 um at the east end. The scripts find macros and pins by
query and compute these positions from the core size.

11.4 Pins
---------

The sample port is on the north edge, over the channel west of ``u_bank0``.
The peak report, the AHB-Lite port, the interrupt, the clocks, the resets and
the test ports are on the south edge, in the east channel. Every signal pin
is a Metal2 shape of 0.20 x 0.72 um at the die edge, placed at its centre
from ``flow/pins.csv``. The table was written from release 1.4's final layout
(``scripts/pin_positions.py``), so both grades and every rebuild have the
same pins whatever the placement does. The integration notes list the pins.

11.5 Spare cells
----------------

Spare cells give a metal-only change a free gate near any point of the logic
band. They are added after global placement and repair, once the scan chains
are stitched, and detailed placement makes them legal with the rest. Each
cluster holds the cells listed below, with every input held low by tie cells
of at most eight pins each and every output open.

========== ======================= ==========
Function   Cell                    Area (um2)
========== ======================= ==========
nand2      ``sg13g2_nand2_1``      7.26
nor2       ``sg13g2_nor2_1``       7.26
inv        ``sg13g2_inv_1``        5.44
a21oi      ``sg13g2_a21oi_1``      9.07
o21ai      ``sg13g2_o21ai_1``      9.07
mux2       ``sg13g2_mux2_1``       18.14
xor2       ``sg13g2_xor2_1``       14.52
buf        ``sg13g2_buf_1``        7.26
flop       ``sg13g2_sdfrbpq_1``    63.50
tie        3 x ``sg13g2_tielo``    21.77
========== ======================= ==========

Instances are named ``spare_NN_FUNCTION`` after their cluster (for example
``spare_07_nand2``, ``spare_07_flop`` and ``spare_07_tie_1``). The logic and
tie cells are kept from repair with ``set_dont_touch``. The flop is left
free, because the tree builder stops on a kept flop. Its clock and reset are
tied low, so it is in no scan chain and on no clock tree.

The reach of a change is set by the wire that it adds. Metal3 is the slower
of the two upper routing layers in the kit's values (1.54 ohm/um and
0.183 fF/um, against 0.63 ohm/um and 0.166 fF/um on Metal4), so an
unbuffered wire of length L has an RC product of 2.82e-4 ps/um2 times L^2.
Its own 10 to 90% transition of 0.9 RC stays under 0.050 ns, a third of the
0.150 ns limit, up to 444 um, and its 50% delay of 0.38 RC is then 21 ps, or
0.25% of the 8.51 ns period. The reach is taken as 440 um. A spare of size 1
drives such a wire (about 84 fF) in about 0.44 ns at the slow corner, 5% of
the period, so a change on a critical path uses the spare buffer on the way.

The clusters stand on a grid of 13 columns at 250 um and 3 rows at 270 um,
centred on the core and on the band between the south SRAMs (top at
242.4 um) and the north SRAMs (bottom at 878.4 um). Every row site of the
band lies within about 260 um of a cluster, and every row site outside the
SRAMs within 383 um, the farthest in the corner west of ``u_coh_lo``. The
placement script checks this against the reach. The 39 clusters hold 351
gates and flops, 1.0% of the netlist's 34,000 cells, and 117 tie cells, with
6,369 um2 in all.

12 Power grid
=============

12.1 Structure
--------------

The grid has Metal1 followpins on every row and vertical TopMetal1 stripes
over the whole core, which are the block's supply pins. The top runs
horizontal TopMetal2 straps over the block and joins them to the stripes by
TopVia2 cuts at every crossing of the same net. Each SRAM's supply pins are
vertical Metal4 columns (``VDD!`` in the lower band, ``VDDARRAY!`` in the
upper band, ``VSS!`` full height), and each macro gets horizontal Metal5
straps across each band, tied up to TopMetal1 where the stripes cross them.
The TopMetal1 stripes reach the Metal1 rails through stacked vias at every
crossing. TopMetal2 belongs to the top. Signals route on Metal2 to Metal5.

12.2 Current and drop budget
----------------------------

The static drop limit is 3% of the supply on each rail. The block is
designed for 2% (24 mV at 1.2 V) from the strap crossings to any cell pin,
which leaves the top 1% for its straps and bumps. The grid is sized for the
current of the sustained load (section 6.6) with an activity margin of 3.
At the sustained load the block draws 48.3 mW at the typical corner (run
signoff-5), which is 40.3 mA on each net. The margin covers the fast
corner's supply, whose square is 1.21 times that of 1.2 V, and data that
toggle up to twice as often as the workload's. The design current is
therefore 121 mA on each net, or 35.7 mA/mm2 over the core of 3.385 mm2.
The same run gives 26.2 mW averaged over the whole workload run and 3.7 mW
in the idle state, so the sustained load is the largest of the three.

The kit's figures used below are listed in the following table. Current
limits hold for 11 years at 105 C (SG13G2 Process Specification, Rev. 1.2,
section 2.15), sheet resistances are the maximum values of its section 2.13,
and the cut sizes are those of the SG13G2 Layout Rules, Rev. 0.4, sections
5.21 and 5.24.

============ ================ ================= ================================
Layer        Sheet resistance Current limit     Geometry
============ ================ ================= ================================
Metal1       135 mOhm/sq      1 mA/um           rails 0.44 um wide
Metal2 to    103 mOhm/sq      2 mA/um           stack pads, SRAM straps on
Metal5                                          Metal5
Via1 to Via4 20 Ohm/cut max   0.4 mA/cut        0.19 um cuts
TopVia1      4 Ohm/cut max    1.4 mA/cut        0.42 um cuts
TopMetal1    21 mOhm/sq       15 mA/um          minimum width 1.64 um
TopVia2      2.2 Ohm/cut max  10 mA/cut         0.90 um cuts, 1.06 um space,
                                                0.50 um enclosure on both metals
TopMetal2    14.5 mOhm/sq     16 mA/um          top's straps
============ ================ ================= ================================

12.3 Straps that the top provides
---------------------------------

The top must run horizontal TopMetal2 straps over the block, 10 um wide, in
pairs of VDD and VSS at a pitch of 180 um for each net. With y measured from
the die's lower edge, the VDD straps are centred at 60, 240, 420, 600, 780
and 960 um, and the VSS straps at 150, 330, 510, 690, 870 and 1,050 um. All
twelve lie over the core. The top joins each strap to every stripe of its
net that it crosses with TopVia2 cuts, five along the strap's width. Each
strap carries at most a sixth of the design current, 20.1 mA, which needs
1.26 um of TopMetal2, and each crossing carries about 0.9 mA, under a tenth
of one cut's limit. The straps are wider than their current needs, so that
the drop along them stays within the top's share.

12.4 TopMetal1 stripes
----------------------

The stripe width is 2.20 um. One column of TopVia2 cuts with its enclosure
needs 1.90 um, and 0.15 um is left on each side for the top's alignment of
its via arrays. The current sets no larger width: a stripe fed at its ends
only carries at most 2.8 mA at the pitch below, 1.3 mA/um against the limit
of 15 mA/um.

The pitch of each net is 151.2 um (40 rows), with VSS half a pitch from VDD.
It follows from three bounds. First, the Metal1 rails between two stripes
of one net carry the cells' current to the via stacks. With a rail
resistance of 0.307 Ohm/um and one row of cells (3.78 um) on each rail, the
drop at the middle of a rail is J h r P^2 / 8, which at the design current
is 0.12 mV at a pitch of 151.2 um. The rails' share of the budget is half,
12 mV, and with a local current density ten times the core's average the
pitch may reach 480 um. Second, every SRAM must be crossed by at least two
stripes of each net, so that its straps have more than one path up. The
narrowest macro is 685 um wide, which allows at most 342 um. Third, each
SRAM's current enters through the TopVia1 cuts where the stripes cross its
Metal5 straps. The chosen pitch gives every macro four or more stripes of
each net, twice the minimum, and halves the current through each of those
stacks against a pitch of 302.4 um.

Along a stripe, the current of one pitch (5.4 uA/um at the design current)
flows to the nearest strap crossing. With the straps 180 um apart, the drop
along the stripe is 0.21 mV. Fed at its two ends only, the worst feed that
an integrator could build, a stripe 1,047 um long drops 7.1 mV at its middle.

12.5 Via stacks
---------------

Each stack from a TopMetal1 stripe down to a Metal1 rail feeds one rail over
one pitch, 20 uA at the design current. That is a twentieth of a single
Via1 cut's limit, and the generated stacks hold two or more cuts at every
level. The stacks therefore use the array that the kit's via rules generate
over the 0.44 um rail and the 2.20 um stripe, with no extra cuts.

Every segment and via of both rails is held to the limits of the table in
section 12.2 at the sustained load, with the currents of the sign-off's drop
analysis, both with the straps of section 12.3 and with the stripes fed at
their ends only. A Metal1 line narrower than 0.36 um may carry 0.36 mA, and
one of Metal2 to Metal5 narrower than 0.3 um 0.6 mA (SG13G2 Process
Specification, Rev. 1.2, section 2.15); every other line its width times the
table's density, and every via its cuts times the table's current.

12.6 Decoupling
---------------

The decoupling is sized for the charge of one busy cycle, a cycle of a
transform pass at the sustained load. Run signoff-5 gives 48.3 mW at the
sustained load, in which the passes fill 81.7% of the cycles, and 3.7 mW in
the idle state. A cycle outside the passes draws at least the idle power,
so the cycles of the passes draw at most (48.3 - 0.183 x 3.7) / 0.817 =
58.3 mW, SRAMs included. That is a charge of 414 pC in each 8.51 ns cycle.
The block holds the droop from one such cycle under 10% of the supply,
120 mV, without credit for the grid's resupply within the cycle, for the
capacitance of idle logic or for that inside the SRAMs, so that it needs
3.45 nF of decoupling. The target is 3,500 pF. The kit's ``sg13g2_decap_8``
has 0.84 um by 1 um of NMOS and 2 um by 1 um of PMOS gate. With the oxide
thicknesses of 2.65 nm and 2.45 nm (SG13G2 Process Specification, Rev. 1.2,
section 2.16), that is 39 fF in 12.7 um2 of row, and ``sg13g2_decap_4`` has
half of it. The target takes about 90,000 cells, or about three quarters of
the free row area at 48% utilization. The decap cells are placed before
detailed routing, where they keep clear of the kit's Metal1 spacing rule,
and plain fill closes the rows after it. Their leakage is 71 uW at the
typical corner (run signoff-5). Section 20.3 restates the need on the counted SRAM
access energy and raises the target to 4,000 pF.

13 Clock tree
=============

The ``clk`` root enters at the south-east channel. The register tree is
balanced with clusters of at most 8 sinks, the library's fanout limit. The
SRAM clock pins hang on an early branch, because the SRAM read paths are
setup-critical (clock-to-Q of 5.3 ns for the 256-word macros and 6.4 to
6.7 ns for the 512-word macros at the slow corner) and their inputs need 0.94
ns of hold on the address and 1.07 ns on data and bit mask at the slow corner
(0.41 ns at the fast corner). The planned advance is 0.3 to 0.8 ns at the slow
corner, set from the placed timing, and 0.1 to 0.5 ns at the fast corner,
where the same branch gives about 0.2 ns. Section 19.2 gives the windows of
the 138.24 MHz grade. Capture registers of SRAM outputs sit at
the macro pins with no logic in between.

The advance is measured on the mean register arrival without derates. The
tree aims the branch at 0.50 ns, and routing adds up to 0.09 ns, so the
routed advance lies near the middle of the window with about 0.2 ns to
either end. The branch's own tree is shorter than the register tree, and
where the branch comes too early, buffers ahead of its root take up the
excess, about 0.1 ns each. Where it comes too late, because the register
tree came out shallow, buffers ahead of the register tree's root make up the
shortfall in the same steps. A rebuild has moved it by up to 0.07 ns. The SRAM paths
themselves allow far more. Every setup and hold slack at an SRAM pin moves
one for one with the advance, and on the routed layout they bound it at
about 0 ns (the input hold, after repair) and about 4.9 ns (the output hold)
at the slow corner.

Every pin of both trees is held to a transition of 0.150 ns in both modes
(``set_max_transition -clock_path``), and the tree is built to that limit at
the slow corner. The leaves are aimed at 0.140 ns, which the tree builder
holds to 0.9 of the limit, so they are built for 0.135 ns. The limit comes
from the kit's characterization at the slow corner. The scan flops' clock-to-Q
grows with the clock transition, from 0.311 ns at 0.05 ns to 0.360 ns at 0.15
ns (``sg13g2_sdfrbpq_1``, 5 fF), and a slower edge costs every register path
more than 50 ps. The other bounds lie further out. The flops' setup and hold
move together and leave their window within 0.01 ns up to 0.5 ns, and their
minimum pulse width stays under 0.83 ns against the 4.25 ns half period of
``clk``. The gate ``sg13g2_slgcp_1`` loses 50 ps at 0.176 ns, and the SRAMs'
access time at about 0.17 ns. The SRAMs' hold rises by about 0.09 ns for each
0.1 ns of clock transition, which the branch's advance absorbs. The period
alone would allow more (5% of 8.51 ns is 0.43 ns), so the characterization
sets the limit. The SRAM libraries measure transition between 30% and 70% of
the swing, the cells between 20% and 80%, so the timer reads an SRAM clock pin
at 4/3 of the cells' figure for the same edge, and the limit is held in that
reading.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. The ``hclk`` tree serves about 300 registers
at the east end.

14 Scan
=======

Every flop is a scan flop. There are eight chains: chains 0 to 6 on ``clk``
of about 720 flops each, and chain 7 on ``hclk``. No chain mixes clocks, so no
lockup latches are needed, and no chain ends on a synchronizer's first stage.
Flops are swapped after the floorplan and stitched by location after global
placement. The spare flops of section 11.5 come later and are in no chain.
``scan_en`` gets a buffer tree. The scan ports stand in the RTL,
with ``scan_out`` tied low until stitching.

15 Budgets
==========

15.1 Ports
----------

The port budgets are counted from the mean clock arrival at the port
registers.

============= ========== ============= ============ =========== ==================
Ports         Clock      Input delay   Output delay Load        Driver
============= ========== ============= ============ =========== ==================
``smp_*``     ``clk``    3.4 ns        (none)       (none)      ``sg13g2_buf_2``
``pk_*``      ``clk``    3.8 ns        3.8 ns       10 fF       ``sg13g2_buf_2``
``h*``        ``hclk``   10 ns         10 ns        20 fF       ``sg13g2_buf_2``
``irq_done``  ``hclk``   (none)        10 ns        20 fF       (none)
``scan_*``    shift      8 ns          8 ns         10 fF       ``sg13g2_buf_2``
``clk, hclk`` (clock)    (none)        (none)       (none)      ``sg13g2_buf_8``
============= ========== ============= ============ =========== ==================

Outputs come from flops, except ``hrdata``, ``hreadyout`` and ``hresp``, which
come from the registered address phase through the read mux and keep 9.4 ns of
the 20 ns period. Data inputs go straight into flops. ``smp_tvalid`` enables
the sample writer's clock gate and counts its beats. ``pk_tready`` drives the
load enable of the report register and the report list's clock gate, and
keeps 4.45 ns less that gate's early clock, and the AHB controls (``hsel``,
``htrans``, ``hready``) drive the address-phase registers' enables and keep
9.4 ns. Section 19.2 lists the worst path of each group.

15.2 Timing exceptions
----------------------

Exceptions are allowed only on the crossings of section 10, the reset ports
and the scan ports. A crossing's limit of one compute period runs from its
source register to the synchronizer's first stage or to the register that a
qualified clock captures, and its hold check is dropped. A reset port's
limit of one period of its own clock ends at the reset pins of that clock's
domain. No exception covers a path that starts in, ends in or passes through
the permutation network, the butterfly or the bank registers, whose paths
are all timed as single-cycle paths of ``clk``.

15.3 Throughput
---------------

The testbench's workload run measures the largest segment work time and the
largest transform time. The limits are 7,800 and 1,350 cycles. Every run that
reads PERF after a search also holds the transform time to the 1,335 cycles of
section 6.2, which every transform takes.

16 Engineering change of release 1.2
====================================

16.1 Scope
----------

Release 1.2 was release 1.1 (commit ed15043) with the start and status
crossing of section 10 changed, as a functional ECO of the frozen layout.
The change was held in patches that the build applied to a copy, so that
the same checkout rebuilt release 1.1. ``cfg_cdc`` changed and ``ahb_regs``
did not. No port, register field or reset value changed.

From release 1.3 on, the patched RTL, bench, proofs and constraints are the
main sources, and the layout is built from them by the normal flow. The
functional-ECO stage stays in ``eco/eco.mk``, ``flow/eco_functional.tcl`` and
``scripts/eco_patch.py`` for the next late change. It applies the patches
named by ``ECO_PATCHES`` to a copy, synthesizes the copy, copies the changed
registers' input cones into a saved copy of the final database, and writes
the frozen table of the ECO's sign-off configuration (``make eco-frozen``).
Releases 1.1 and 1.2 are rebuilt from their own commits.

16.2 Expected size
------------------

The size of the change was estimated from the RTL before the ECO stage ran,
and is listed below.

=================================== ======== ====================================================
Item                                Count    Registers or cells
=================================== ======== ====================================================
New flops                           3        ``refused`` and the two stages of its synchronizer
Registers whose input cone changes  9        ``start_req``, ``run_state``, ``in_reset``, ``armed``,
                                             ``run``, ``ending``, ``watching``, ``watch_count[1:0]``
Clock gate whose enable changes     1        ``u_config_gate`` (the capture uses ``armed``)
New gates                           about 20 the new cones, from the patched netlist
Removed gates                       about 15 the replaced cones of the release 1.1 netlist
Moved cells                         0        every cell of release 1.1 stays in place
=================================== ======== ====================================================

``armed`` keeps its flop. Its reset value changes from 1 to 0, which
synthesis maps as an inverted storage in release 1.1 and a plain one in 1.2,
so the flop's input cone and every cone that reads it change.

16.3 Targets
------------

The ECO's sign-off holds the frozen-layout figures to the estimate above plus
the allowances below. A trial of the ECO stage on a scratch copy measured 27
cells added, 15 removed, none moved or resized and 96 nets rerouted
(runs/eco-2.rst).

=================== ====== =========================================================
Figure              Limit  Made of
=================== ====== =========================================================
``cells_added``     37     20 gates and 3 flops, up to 4 tie cells and 10 hold buffers
``cells_removed``   20     15 gates, and room for 5 repair buffers on the old cones
``cells_resized``   5      repair on the new paths only
``cells_moved``     0      no cell of release 1.1 may move
``nets_rerouted``   150    about 50 changed nets, and their neighbours in the router
=================== ====== =========================================================

Fill and decap that give up their sites to the new cells, and the fill that
closes the rows again, are not counted in these figures. The trial moved no
decap: the new cells took 43 fill cells, and 58 fill cells closed the rows.

Setup and hold must stay within 0.02 ns of release 1.1 in every mode: setup
at least +0.92 ns (func, slow) and hold at least +0.108 ns (fast). The margin
covers the parasitics of the rerouted neighbours, which the repair does not
touch.


17 Power recovery of release 1.3
================================

17.1 Scope
----------

Release 1.3 lowers the power of the block at the sustained load and in the
idle state, with the function, the testbench, the outline, the pins and the
power grid of release 1.2 unchanged, so that the chip can take the new
macro without a change at the top. It is a new implementation from RTL.
Record power-2 gave the breakdown of release 1.2's load, and record power-3
is the baseline of this release: release 1.2's design built from RTL by the
unchanged flow, at 48.742 mW sustained, 26.447 mW over the whole workload
run and 3.863 mW idle. Every RTL change below answers a row of power-3's
tables.

17.2 Targets
------------

The targets are listed below. Power is read by the sign-off power check at
its corner (typical, 1.20 V, 25 C) with extracted parasitics, on the
workload and windows of section 6.6.

============================= ========== ===============================================
Figure                        Target     Reason
============================= ========== ===============================================
Sustained power               <= 45.4 mW 6% under release 1.2's 48.35 mW
Idle power                    <= 2.5 mW  the free-running trunk, synchronizers, sample
                                         writes and leakage, about two thirds of 3.74 mW
Whole-run power               recorded
Setup slack, slow, both modes >= +0.8 ns closure aim +1.0 ns less 0.2 ns for recovery
Hold slack, fast, both modes  >= +0.1 ns closure aim, unchanged
Cells and cell area           recorded   before and after, records power-3 and power-4
============================= ========== ===============================================

Release 1.2 was closed with about 1 ns of setup slack at the slow corner
(+0.94 ns, +1.005 ns in power-3). The chip adds metal fill, whose
capacitance the block's parasitics do not hold, and the top's clock
insertion differs from the block's by a few tenths of a nanosecond at the
ports, so 0.8 ns is kept as the margin, and power recovery may trade down
to it and not past it. Every limit of the sign-off configuration stays as
in release 1.2.

17.3 Candidates
---------------

The candidates are listed below with their estimated saving at the
sustained load, from power-3's tables, ranked by that saving. The costs are
in cells, timing and risk.

== ==================================== ========== ======== =============================================
#  Change                               Sustained  Idle     Cost and risk
== ==================================== ========== ======== =============================================
1  Operand isolation of the spectral    about 1.3  0        128 AND gates on the butterfly's output into
   product's 16 multipliers             mW                  the multipliers; no register path lengthened
2  Clock gates for the 381 registers    about 0.9  about    about 10 gates and their leaves; each enable
   that no gate covers, less the        mW         1.0 mW   must equal the group's load condition, so
   synchronizers, handshake flops and                       a wrong enable is a functional fault
   free-running counters
3  Leaves filled to each gate's floor   up to 0.5  small    tree settings only; skew and the SRAM
   (702 tree cells behind gates                             advance must hold
   against about 590)
4  Power recovery of the repair         about 0.5  small    setup slack traded down to +0.8 ns
   buffers (4,002 rebuffer cells,
   2.0 mW)
5  Gate on the ``clk`` trunk ahead of   about 0.2  about    one gate; closes only with no pass issuing
   the transform engine's gates         mW         0.5 mW   or draining (11 cycles after the last issue)
6  Gate on the SRAM clock branch        about 0.1  0.4 mW   the SRAM advance window and the flow's
   with the SRAM enables                mW                  detached SRAM clock pins; not taken
== ==================================== ========== ======== =============================================

The sum of the first five is about 3.4 mW against the 3.34 mW that the
target needs from the baseline, so the target holds only if most of each
estimate is realized. The leaf floor is stated for each gate: a gate of n
registers needs at least n/8 leaf buffers, rounded up, and a middle level
above them when n is over 64.

17.4 Clock gates of the registers
---------------------------------

Nine clock gates and one widened gate cover 309 of the 381 registers that
no gate covered in power-3. Each enable is the group's own load condition,
so a register captures in exactly the cycles it did before, and each gate
takes ``scan_en`` on its test input. The gates are listed below.

=================================== ========= ==================================================
Gate                                Registers Enable
=================================== ========= ==================================================
``u_seg_sched.u_state_gate``        26        a change of state, position or period, and the
                                              clearing edge of each one-cycle flag
``u_seg_sched.u_code_gate``         9         a segment start or a code point
``u_seg_sched.u_sample_gate``       47        a sample load's start, its run and the three
                                              cycles in which its read pipeline drains
``u_seg_sched.u_scan_control_gate`` 16        a scan read, its pipeline, the scan's end flags
                                              and the clear of the count after the scan
``u_seg_sched.u_timer_gate``        26        a running segment or transform timer, and the
                                              clear of the transform timer
``u_seg_sched.u_perf_gate``         26        the clear at a search's start and the record at
                                              each segment's end
``u_peak_sorter.u_control_gate``    40        the input register's load, and the report's
                                              start, beats and end
``u_ahb_regs.u_config_gate``        46        a committed write of CODE, SEARCH or PILOT
                                              (``hclk``)
``u_coh_accum.u_valid_gate``        12        a coherent read or write, and the clear of each
                                              valid and enable flag
``u_smp_writer.u_shift_gate``       +21       a sample beat (the beat counters join the shift
                                              registers)
=================================== ========= ==================================================

Three registers no longer follow their inputs in every cycle:
``smp_rd_addr`` holds its last address between loads, and ``new_lag`` and
``new_energy`` hold between scans. Each is read only in cycles after its
gate was open, which ``make gate-check`` compares against a copy that loads
in every cycle.

The 72 registers left on the free-running clocks are the synchronizers and
the start and end handshake of ``cfg_cdc``, the reset synchronizers, the
pipeline valid bits of the datapath (which are themselves gate enables), the
memory port enables of the sequencer, which follow requests in about 13% of
the cycles, the register file's data-phase registers, which load on every
transfer, and groups of six flops or fewer, which would cost a gate and its
own leaf for a few microwatts.

17.5 Operand isolation
----------------------

Three operands that change in every pass cycle are held at zero while the
registers that use them are closed, so that the logic between stays still.
They are listed below.

===================================== ============================= ==================================
Operand                               Enable                        Logic held still
===================================== ============================= ==================================
``scaled`` into ``u_spec_product``    ``valid_spectrum``, the       16 multipliers of the spectral
                                      multiply gate's own enable    product
``code_points`` into the spectrum     ``spec_write``                the conversion to spectrum bytes
bytes                                                               and the sequencer's write data
``lags`` into ``u_coh_accum``         ``coh_write``                 the new sums' negation, addition
                                                                    and saturation
===================================== ============================= ==================================

Each operand is an AND of the register output with the enable, 320 gates in
all. Every consumer captures the result only in cycles with the enable high,
so the function is unchanged. The gates sit on the spectral product's
16x8 multipliers, which are shorter than the butterfly's 16x10 multipliers
and bypass, and not on the butterfly's own paths. ``make isolation-check``
fails where an isolated operand changes in a cycle whose enable was low in
that cycle and the one before.

17.6 Gated trunk of the transform engine
----------------------------------------

``u_engine_gate`` drives ``engine_clk``, which clocks ``u_fft_ctrl``,
``u_fft_butterfly``, ``u_twiddle_rom`` and the read side of
``u_bank_xbar``, their clock gates included. The crossbar's write side and
the SRAMs stay on ``clk``, because the sample and code loads write the banks
while the engine is idle. The gate's enable is
``fft_start | busy | (drain != 0)``. The drain counter in ``u_fft_ctrl``
loads 11 at each read issue and counts down, so the gate stays open for the
11 cycles in which the last butterfly of a pass reaches its write-back, and
after an abort until the last valid bit has left the pipeline. Every term
comes from a register. ``fft_start`` opens the gate for the edge that loads
``busy``, and back-to-back transforms keep it open, because ``busy`` falls
at the edge where the next start rises. While the gate is closed every value
that the ``clk`` side reads from the engine is zero. The engine's gates stand
behind this one, and their latches stay transparent while it is closed, so
each sees its own enable at the first pulse. The gate takes ``scan_en`` on
its test input like every other.

In the workload run the engine's clock passes 40,080 of 78,520 cycles, and
13,360 of the 15,668 cycles of the sustained window.

17.7 Layout
-----------

The outline, macro and pin placement, power grid and routing layers are
those of release 1.2. The die is set from its frozen size (section 11.2)
rather than sized again from the cell area. The spare cells of section 11.5
are added after global placement. The tree's leaves are aimed at a slew of
0.140 ns (section 13). After the tree, setup is repaired to the recovery
margin of 0.80 ns, and power recovery then resizes cells down to that margin
and no further. On the extracted routed database, recovery in the
functional mode keeps 0.95 ns, because sign-off read 0.10 ns less setup
there than the repair's timing in one trial. Hold repair follows each
recovery with the same margins as before.

The leaf floor of section 17.3 was not reached. The tree builder puts a
root buffer behind each gate, because ``sg13g2_slgcp_1`` cannot drive its
branch, splits two or three ways at the upper levels where the floor
assumes eight, and adds leaves where a gate's registers are spread (the 64
registers of ``u_seg_sched.u_capture_gate`` span about 1,300 um). Settings
of cluster diameter, skew bound, buffer list and timing awareness gave as
many cells or more. Reaching the floor would need each gate's registers
placed together.

The ``clk`` register skew was traced on the routed layout of the trial
runs (0.165 ns before the changes of this release, 0.190 ns after). The
earliest sinks are ungated registers near ``u_smp_buf`` (such as
``u_seg_sched.smp_rd_addr``), at the end of a long trunk path with two small
delay buffers, and the latest are the registers of
``u_coh_accum.u_energy_gate``, 525 um from their gate, whose stage from gate
to first buffer alone takes 0.20 ns. The tree builder balanced the two at
0.079 ns on its placement estimate. After routing the long trunk path runs
0.20 ns faster than estimated and the gated path, dominated by cell delay,
only 0.09 ns faster. The skew is therefore the estimate's error on wire
against cell delay, and is left as it is, since setup and hold close with
it.

The decoupling of section 12.6 was derived from a busy cycle of release
1.1's load. The sustained load falls by about 10% in this release, and the
need with it, so the 3,500 pF placed stand above the 3.45 nF derived there.

17.8 Results
------------

The results against the targets are listed below, from the sign-off of run
release-1.3. Record power-4 gives each change's measured saving against its
estimate.

============================= ========== =========== ===========
Figure                        Target     Power-3     Release 1.3
============================= ========== =========== ===========
Sustained power               <= 45.4 mW 48.742 mW   43.999 mW
Idle power                    <= 2.5 mW  3.863 mW    1.866 mW
Whole-run power               recorded   26.447 mW   22.902 mW
Setup slack, slow, both modes >= +0.8 ns +1.005 ns   +0.920 ns
Hold slack, fast, both modes  >= +0.1 ns +0.115 ns   +0.134 ns
Synthesized cells             recorded   35,436      36,028
Standard-cell area            recorded   650,688 um2 673,465 um2
============================= ========== =========== ===========

The operand isolation and the engine's gate saved 3.8 mW against an estimate
of about 1.5 mW, because the repair buffers on the isolated nets stopped
switching as well. Power recovery recovered nothing, and the leaf floor was
not reached (section 17.7).

18 Search level of release 1.4
==============================

18.1 Scope
----------

Release 1.4 added the BUSY level ``active`` of section 10.2 to release 1.3
(commit 8f74629) as a metal-only change on the spare cells of section 11.5.
It is commit 883f16c, with its views from commit aa33e06. That checkout holds
the patches, the spare map and the scripted stage that rewires the spares on
a saved copy of release 1.3's final database, and ``make signoff`` there
rebuilds both layouts. Record release-1.4 gives its figures. From release 1.5
the same logic is part of the RTL, and the flow places and routes it as the
rest, so no spare is in use. No port, register field or reset value changed.

The change added three registers and changed the next-state functions of
``start_req`` and ``run_state``. In gates:

======================== ======================================================
Logic                    Gates
======================== ======================================================
``active``               ``start_seen | run``, one flop
``u_sync_active``        two flops, no reset
``search_seen``          ``run_fabric | active_fabric``, into BUSY and DONE
``run_state`` next state release 1.3's next state ``| run_state & active_fabric``
refusal taken            ``refused_fabric & active_fabric`` in place of ``refused_fabric``
======================== ======================================================

19 Speed grade of 138.24 MHz
============================

19.1 Grades
-----------

The block is built in two speed grades from the same RTL. The 117.5 MHz
grade (``nettle_pse``) meets the mission's targets. The 138.24 MHz grade
(``nettle_pse_138``) serves a derivative of the chip that clocks the compute
domain from its system clock, 36 times the chip rate of 3.84 MHz. Both grades
have the same ports, outline, pin positions and TopMetal1 stripes, so that
the strip and its straps take either grade. The fabric clock, the scan shift
mode and every port budget are the same in both grades. The figures that
differ are listed below.

=============================== ==================== ====================
Figure                          117.5 MHz grade      138.24 MHz grade
=============================== ==================== ====================
``clk`` period                  8.510 ns             7.234 ns
``clk`` uncertainty             0.26 / 0.05 ns       0.26 / 0.05 ns
Segment period                  7,833 cycles         9,216 cycles
Segment work bound              7,800 cycles         7,800 cycles
Transform bound                 1,350 cycles         1,350 cycles
Segment work, workload run      7,436 cycles         7,436 cycles
Headroom against the segment    5.1%                 19.3%
SRAM advance window, slow       0.3 to 0.8 ns        0.6 to 1.1 ns
SRAM advance window, fast       0.1 to 0.5 ns        0.25 to 0.6 ns
Sustained power target          45.4 mW              48.0 mW
Idle power target               2.5 mW               2.84 mW
Setup slack target, slow        +0.8 ns              met (0 ns)
Hold slack target, fast         +0.1 ns              +0.1 ns
=============================== ==================== ====================

The work of a segment is counted in cycles and does not change with the
clock. The sample stream is fixed in time, so a segment of 512 beats lasts
9,216 cycles at 138.24 MHz, and the engine waits for the next segment for the
rest. The throughput limits in cycles are those of section 15.3 for both
grades.

19.2 Margins at 7.234 ns
------------------------

A path of ``clk`` has 7.234 - 0.26 = 6.974 ns at the slow corner, from which
the late derate of 5% takes its share of cell and wire delay.

The SRAM reads bind. The clock-to-output is 5.3 ns for the 256-word macros
and 6.4 to 6.7 ns for the 512-word macros at the slow corner, or 5.57 ns and
6.72 to 7.04 ns with the derate. The 512-word reads into their capture
registers therefore need the SRAM branch to run ahead of the register tree
by about 0.4 ns at the slow corner, where the 117.5 MHz grade's 1.28 ns of
longer period leaves them about 0.8 ns without any advance. On the grade's
routed layout of run release-1.5 the read of ``u_coh_hi`` bounds the advance
from below at 0.469 ns, and the SRAM inputs' setup bounds it from above at
3.175 ns (``make sram-window``). At the fast corner the inputs' hold after
repair bounds it at 0.061 ns from below and the reads' hold at 1.755 ns from
above. The tree
aims the branch at 0.80 ns at the slow corner and lands within 0.10 ns of
that aim, with buffers ahead of the branch or of the register tree's root
(section 13). The fast advance is 0.35 to 0.40 of the slow one. The own
clock-tree check holds it to 0.7 to 1.1 ns at the slow corner, 0.23 ns over
the reads' bound, and to 0.28 to 0.5 ns at the fast corner, the same window
by that ratio. The fast floor is also where the SRAM inputs keep the +0.1 ns
hold target with the hold repair of the first layout.

Each side of the permutation network stays exactly one cycle with no timing
exception (section 7.1). At 7.234 ns the read crossbar keeps 2.1 ns and the
write crossbar 1.6 ns on the grade's routed layout, so neither needs a
change.

The butterfly pipeline of section 7.1 is unchanged: a read issued at edge 0
is written back at edge 10, inside the architecture's bound of 12, and a
pass ends 11 cycles after its last read issue, so a transform stays at
5 x (256 + 11) = 1,335 cycles against 1,350. The butterfly's paths are the
grade's worst register paths and keep 0.44 ns on its routed layout.

The port budgets of section 15.1 are held in time. At 7.234 ns the sample
inputs leave a share of 7.234 - 0.26 - 3.4 = 3.57 ns inside the block, and
the peak report's outputs and ``pk_tready`` leave 3.17 ns, against 4.85 and
4.45 ns at 117.5 MHz. The share is counted from the mean register arrival
and holds the capture clock's offset from that mean and the capturing cell's
setup. The sample data and the report's outputs have no logic between pin and
flop. ``smp_tvalid`` and ``pk_tready`` are controls: ``smp_tvalid`` enables
the sample writer's clock gate and counts its beats, and ``pk_tready`` enables
the report list's clock gate, whose clock arrives about 0.8 ns before the
register mean. They bind. The worst path of each group on the routed layouts of run
release-1.5 is listed below in ns (``make port-report``, slow corner,
sign-off's parasitics).

============== ======= ======= ======= ======= ======= ======= ================================
Ports          Share   Used    Slack   Share   Used    Slack   Worst end
               117.5   117.5   117.5   138.24  138.24  138.24
============== ======= ======= ======= ======= ======= ======= ================================
``smp_tdata``  4.850   1.885   2.965   3.574   1.755   1.819   sample stage flop
``smp_tvalid`` 4.850   3.046   1.804   3.574   2.979   0.595   sample writer's slot flop
``pk_tready``  4.450   2.464   1.986   3.174   2.231   0.943   report list's clock gate enable
``pk_*`` out   4.450   1.069   3.381   3.174   1.406   1.768   a ``pk_tdata`` pin
============== ======= ======= ======= ======= ======= ======= ================================

The AHB-Lite budgets belong to ``hclk`` and do not change.

A synchronizer's first stage has the setup slack of its path into the second
stage to resolve: the period less the uncertainty, the first stage's
clock-to-output, the wire and the second stage's setup. On the routed layouts
the synchronizer of the start request (``clk``) has 6.04 ns at 7.234 ns
against 7.53 ns at 117.5 MHz, and that of ``run`` (``hclk``) 18.42 and
18.71 ns (slow corner, sign-off's parasitics). The kit gives no resolution
time constant, so the failure rate is not computed. The longer cycle count that the shorter period gives per
transfer does not change any handshake of section 10, because each waits for
levels.

The half period of 3.617 ns clears the minimum pulse widths, 0.83 ns for the
scan flops and 0.4 ns for the SRAM clocks. The clock-path slew limit of
0.150 ns is set by the kit's characterization (section 13), so it holds in
both grades, and the tree is built to it at the slow corner.

19.3 Trial
----------

Before any change, the design was synthesized and placed with the 117.5 MHz
grade's flow at 7.234 ns (record grade-1). Setup failed at placement only on
the SRAM reads into the accumulators, by 0.38 ns with ideal clocks. After the
tree, with the SRAM branch at its 0.50 ns aim, the same reads missed by
0.003 ns on 14 endpoints, and every other group had at least 0.11 ns. The
trial therefore called for no change to the RTL. The grade closes by its
own settings of the flow (``flow/grade_138.mk``):

- The SRAM branch is aimed at 0.80 ns in place of 0.50 ns.
- Repair after the tree aims at 0.15 ns of setup, and power recovery stops
  at 0.20 ns in place of 0.80 ns.
- The routed database is repaired to 0.36 ns of setup, the closure goal of
  +0.2 ns at sign-off with the 0.10 ns that sign-off read below the flow and
  0.06 ns for a rebuild, and its recovery stops at 0.40 ns. Its hold is
  repaired to 0.22 ns, because sign-off's fast extraction read 0.063 ns less
  than the flow at an SRAM data input.

The first layout with the grade's settings showed that the register tree's
depth decides how much advance the branch can reach: one build gave 0.90 ns
from the tree alone and the next, after a change of the repair margin that
placement also reads, 0.43 ns. The branch could only be delayed, so the
second build ended with 0.45 ns and 0.12 ns of setup. Buffers ahead of the
register tree's root now make up such a shortfall (section 13).

19.4 Power targets
------------------

The sustained target of 48.0 mW is the 117.5 MHz target of 45.4 mW with
three allowances. The clock trees and the registers without a clock gate
switch on every cycle, and the grade runs 17.6% more cycles in the same
time, which adds about 0.26 mW. Sizing for the shorter period adds about 5%
to the 25.9 mW of logic, about 1.3 mW, while the 19.5 mW of SRAM access does
not change. One gated 144-bit pipeline stage, about 1.05 mW at 7.3 uW per
gated register, is allowed for a repipelined butterfly, which the trial
showed is not needed. The idle target of 2.84 mW scales only the 77% of the
117.5 MHz grade's 2.5 mW that ``clk`` drives, by 138.24 / 117.5. Leakage, the
``hclk`` domain and the sample writer, whose beats are fixed in time, stay as
they are.

19.5 Supply at the grade's load
-------------------------------

The decoupling of section 12.6 holds the droop from one busy cycle under
120 mV. At 138.24 MHz the passes fill 6,400 of the 9,216 cycles of a segment
(69.4%), against 81.7% at 117.5 MHz, so a cycle of a pass draws more than the
average. With the grade's sustained 42.42 mW and idle 2.47 mW (run
release-1.5), a cycle of a pass draws (42.42 - 0.306 x 2.47) / 0.694 =
60.0 mW, 50.0 mA at 1.2 V, or 362 pC in 7.234 ns, and the 3,500 pF of the
block droop by 103 mV. The 117.5 MHz grade's 44.62 and 1.97 mW give 54.2 mW
in a pass, 384 pC in 8.51 ns and 110 mV. At the grade's target of 48.0 mW a
pass would draw 67.9 mW, 409 pC and 117 mV, still under the limit, so both
grades keep the same decap. The grid was sized for 121 mA on each net
(section 12.2), and the grade's in-pass current of 50.0 mA at the typical
corner is 1.44 times its average of 35.4 mA. The static drop at the grade's
sustained load is 0.221% fed at the straps and 0.505% fed at the stripe ends,
and the worst segment or via carries 32.4% of its current limit (run
release-1.5). Section 20.3 restates the decoupling on the counted load, and
section 20.7 gives release 1.6's drop and current density at the bound of
section 20.6.

19.6 Results
------------

Both grades were built and signed off from the same commit in run
release-1.5. Their figures are listed below.

============================= ================== ==================
Figure                        117.5 MHz grade    138.24 MHz grade
============================= ================== ==================
Sustained power               44.62 mW           42.42 mW
Whole-run power               23.32 mW           23.25 mW
Idle power                    1.97 mW            2.47 mW
Setup slack, slow, ``func``   +0.877 ns          +0.221 ns
Setup slack, slow, ``shift``  +27.16 ns          +27.07 ns
Hold slack, fast              +0.133 ns          +0.210 ns
SRAM advance, slow            0.507 to 0.540 ns  0.748 to 0.780 ns
SRAM advance, fast            0.183 to 0.201 ns  0.292 to 0.329 ns
``clk`` skew, slow (own)      0.206 ns           0.167 ns
Clock-path slew, worst        0.138 ns           0.141 ns
Static drop, straps / ends    0.164% / 0.428%    0.221% / 0.505%
Current density, worst        25.4%              32.4%
Synthesized cells             36,040             36,431
Placed cells                  45,680             47,470
Standard-cell area            671,000 um2        689,700 um2
Utilization                   49.0%              49.5%
============================= ================== ==================

The SRAMs draw 16.71 mW in the 138.24 MHz grade's sustained window against
19.52 mW at 117.5 MHz, 14% less for the same accesses, close to the inverse
of the clock ratio. Section 20 traces the difference to the power check's
charge for each SRAM access, the square of the port's enable duty, and
restates both grades' power on the count. The logic outside the clock trees draws 20.7
against 20.3 mW, and the clock trees 5.00 against 4.83 mW.

20 SRAM access energy of release 1.6
====================================

20.1 Count
----------

Each SRAM macro draws its access energy at the rising edge of a port's clock,
in an amount that the kit's Liberty gives for each state of the port's chip,
write and read enables (``MEN``, ``WEN``, ``REN``). The energies of a read
and a write are listed below.

================================= ============== ============== ==============
Macro and access                  Slow (pJ)      Typical (pJ)   Fast (pJ)
================================= ============== ============== ==============
``2P_256x32``, read / write       22.0 / 28.0    26.0 / 33.4    34.0 / 41.3
``2P_512x32``, read / write       29.2 / 35.0    36.0 / 42.3    45.4 / 54.9
``1P_512x64``, read / write       55.9 / 66.3    68.9 / 80.0    87.0 / 104.6
================================= ============== ============== ==============

The wrappers drive the chip enable and the read or write enable of a port
from one signal (section 8.3). The sign-off's power analysis keeps one duty
for each pin and takes the probability of an enable state as the product of
the pins' duties, so a port that is enabled in a fraction p of the cycles is
charged p squared of its accesses. The figures of releases 1.0 to 1.5 left
out that part of the access energy. Their timing and layout results do not
depend on it.

Every power figure of the block is therefore counted. The workload run on
the final netlist records the enable state of each SRAM port at each rising
edge of its clock, sampled as it stood just before the edge
(``tb/sram_access_probe.sv``). ``scripts/sram_energy.py`` counts the
accesses of each port over the window of a power run, takes each state's
energy from the Liberty of each corner, and replaces the power run's
estimate of the same clock pins with the count. It checks each port's duties
and clock rises against the power run's activity within 0.01 and 1%. Pin
energy of the address and data inputs and leakage are the power run's.

20.2 Targets
------------

The targets of release 1.6 keep the derivations of sections 17.2 and 19.4
on the counted figure, and are listed below. Release 1.2's RTL gives the
same enable state at every clock rise of the workload as release 1.5's
(record count-1), so its counted sustained power is its 48.35 mW plus the
same +6.33 mW, 54.68 mW, and 6% under it is 51.4 mW. The 138.24 MHz target
adds the 2.61 mW of section 19.4. The earlier targets of 45.4 and 48.0 mW
were set on the reported figure and are kept in the records as such.

============================= ============== ============== =====================================
Figure                        117.5 MHz      138.24 MHz     Reason
============================= ============== ============== =====================================
Sustained power, counted      <= 51.4 mW     <= 54.0 mW     6% under release 1.2 counted alike,
                                                            plus section 19.4's allowance
Idle power, counted           <= 2.5 mW      <= 2.84 mW     sections 17.2 and 19.4, unchanged
Whole-run power, counted      recorded       recorded
Setup slack, slow, both modes >= +0.8 ns     >= +0.2 ns     sections 17.2 and 19.1, unchanged
Hold slack, fast, both modes  >= +0.1 ns     >= +0.1 ns     unchanged
============================= ============== ============== =====================================

Release 1.5 counts 50.96 and 51.55 mW sustained and 2.12 and 2.62 mW idle
in the two grades (record count-1), against the reported 44.62, 42.42, 1.97
and 2.47 mW. Every limit of the sign-off configurations stays as in release
1.5.

20.3 Decoupling on the count
----------------------------

The decoupling of section 12.6 holds the droop from one cycle of a transform
pass under 120 mV, with no credit for the grid's resupply within the cycle or
for the SRAMs' own capacitance. The four banks' read and write in a pass
cycle alone take 4 x (26.0 + 33.4) = 237.8 pJ at the typical corner, which
the reported figures charged at the square of the banks' duty. A pass cycle
draws (P_sustained - (1 - f) x P_idle) / f, where f is the share of the
cycles in passes (81.7% at 117.5 MHz, 69.4% at 138.24 MHz). Its charge at
1.2 V and the droop on 3,500 pF and on 4,000 pF are listed below.

================================ ========== ========== ======== ============ ============
Load                             Pass cycle Current    Charge   On 3,500 pF  On 4,000 pF
================================ ========== ========== ======== ============ ============
117.5 MHz, release 1.5 counted   61.9 mW    51.6 mA    439 pC   125 mV       110 mV
117.5 MHz, target 51.4 / 2.5 mW  62.4 mW    52.0 mA    442 pC   126 mV       111 mV
138.24 MHz, release 1.5 counted  73.1 mW    60.9 mA    441 pC   126 mV       110 mV
138.24 MHz, target 54.0 / 2.84   76.6 mW    63.8 mA    462 pC   132 mV       115 mV
================================ ========== ========== ======== ============ ============

The 3,500 pF of section 12.6 no longer hold 120 mV on the counted load, and
the 138.24 MHz target needs 3,846 pF. The decap target of both grades is
therefore 4,000 pF, which the free rows hold (105,538 cells in a trial on
release 1.5's placement, routed with no violation). The grid was sized for
121 mA on each net (section 12.2), about twice the highest in-pass current.

20.4 Access recovery
--------------------

Every SRAM port's accesses in a segment of the workload were counted
against the accesses that the schedule of sections 6 and 8.3 needs. Two
kinds carried data that is never used, and are no longer made:

* The code load wrote the zero half of the code block (points 512 to 1,023),
  and the first pass of the code transform read it back as legs 2 and 3 of
  every butterfly. That pass rewrites all 1,024 points, so the crossbar
  loads those legs with zero, and neither the 512 writes nor the 512 reads a
  segment are made.
* The sample ring was written while no search was accepted, and a search
  reads only the quarters that begin after its acceptance.

The other places where an access could go unused are already free of it.
The inverse transforms' last pass writes no bank, and the coherent sums take
legs 0 and 1 only. The coherent memories are not read in the first segment
of a period, nor the noncoherent sums in the first period. The banks are
read only in issue cycles, never in the butterfly's drain, and every write
carries a new value. Each change's estimate was set before it was made, and
its saving was measured with the access count (record access-1), as listed
below.

============================================ ================ ======================== ================
Change                                       Accesses removed Estimate                 Measured
============================================ ================ ======================== ================
Code block's zero half neither written nor   512 bank reads   0.456 mW sustained, both 0.456 mW and
read                                         and 512 bank     grades                   0.457 mW
                                             writes a segment
Sample ring written only while a search is   128 writes a     0.154 mW idle            0.154 mW idle
accepted                                     quarter in idle
============================================ ================ ======================== ================

The results stay bit-exact and the segment keeps 7,436 cycles, because the
code load keeps its 256 cycles and the ring's writer keeps its turns and its
quarter count. The gated enables keep more than 1.3 ns of setup slack at
placement in both grades (record access-1).

20.5 Power by part
------------------

The counted power at the sustained load of each grade, in run release-1.6,
is listed below by part. The SRAMs are counted as section 20.1 describes,
and every other part is the power check's. The SRAMs draw the same in both
grades, because they make the same accesses in each second, and the logic
of the 138.24 MHz grade switches as often but is sized for the shorter
period.

================================ ============== ===============
Part                             117.5 MHz (mW) 138.24 MHz (mW)
================================ ============== ===============
``u_bank0`` to ``u_bank3``, each 5.72 to 5.73   5.72 to 5.73
``u_coh_lo``, ``u_coh_hi``, each 0.46           0.46
``u_spec_ncoh``                  1.15           1.15
``u_smp_buf``                    0.43           0.43
SRAMs                            25.40          25.39
Clock trees                      4.89           5.20
Registers and clock gates        13.20          13.38
Logic                            7.03           7.44
Block                            50.53          51.41
Leakage, in the parts above      0.09           0.09
================================ ============== ===============

20.6 Bound for the drop
-----------------------

The sign-off's drop analysis takes its currents from its own power check,
which can add one value to every instance of a macro. Each instance of a
macro carries on top the whole counted access power of that macro's
busiest instance at the sustained load, from release 1.5's count (5.71 mW
for the banks, 0.46 mW for the coherent memories and 1.13 mW for the
single-port memories). The eight SRAMs then draw 26.02 mW more than the
check reports, and the block's drop and current density are judged at a load
19.41 mW over the counted 50.53 mW at 117.5 MHz, and 16.73 mW over the
counted 51.41 mW at 138.24 MHz. The excess is the check's own charge for the
SRAM accesses, plus the share of the busiest instance's access that the
other instances do not make (the sample ring carries the spectrum memory's
1.13 mW against its own 0.42 mW, and each bank 0.12 mW over its own after
the access recovery). The own power checks confirm at each run that every
value covers its macro's busiest instance.

20.7 Results
------------

Both grades were built from the same commit and signed off in run
release-1.6, with the results listed below.

======================================= =============== =============== ====================
Figure                                  117.5 MHz       138.24 MHz      Target
======================================= =============== =============== ====================
Sustained power, counted                50.53 mW        51.41 mW        <= 51.4 / <= 54.0 mW
Sustained power, reported               43.92 mW        42.12 mW        none
Whole-run power, counted                31.33 mW        32.50 mW        recorded
Idle power, counted                     1.89 mW         2.40 mW         <= 2.5 / <= 2.84 mW
Setup slack, slow, ``func``             +0.818 ns       +0.311 ns       >= +0.8 / >= +0.2 ns
Hold slack, fast                        +0.121 ns       +0.206 ns       >= +0.1 ns
Static drop at the bound, straps / ends 0.237% / 0.463% 0.171% / 0.497% <= 3%
Current density at the bound, worst     29.7%           28.8%           <= 100%
Droop of a pass cycle on 4,000 pF       109 mV          110 mV          <= 120 mV
Decap cells                             105,603         105,538         4,000 pF
Decap leakage, typical                  81.1 uW         81.1 uW         recorded
======================================= =============== =============== ====================

The decoupling holds the droop from one pass cycle at 109 and 110 mV, with
the release's counted load (61.4 mW in a pass cycle at 117.5 MHz, 73.0 mW at
138.24 MHz), under the 120 mV of section 12.6.

21 Metal fill of release 1.7
============================

21.1 Density rules and targets
------------------------------

The block is delivered with metal fill on its own layers, Metal1 to Metal5
and TopMetal1, and its timing, power and views are those of the filled
layout. TopMetal2 belongs to the chip, whose power straps cross every
instance, so the block draws nothing on it and the chip fills it. Activ and
GatPoly take no fill, because the cells alone meet their rules (37% and 26%
of the die). The kit's density deck sets the limits listed below, over the
whole die and over every window of 800 x 800 um at a step of 400 um. The
targets keep a margin over each minimum and under each maximum.

================= ================ ================ ================ ================
Layers            Die, min / max   Window, min/max  Target, die      Target, window
================= ================ ================ ================ ================
Metal1 to Metal5  35% / 60%        25% / 75%        38% to 55%       at least 27%
TopMetal1         25% / 70%        none             28% to 60%       none
TopMetal2         25% / 70%        none             left to the chip left to the chip
Activ             35% / 55%        25% / 65%        cells only       cells only
GatPoly           at least 15%     none             cells only       none
================= ================ ================ ================ ================

Without fill, release 1.6 held Metal2 to Metal5 at 9 to 17% of the die, their
lowest windows at 5 to 11%, and TopMetal1 at 2.9%. The SRAMs cover 27.6% of
the die and take no fill on Metal1 to Metal4, where their own layouts draw 37
to 48%. Fill must therefore cover most of the logic band on those layers.

21.2 Fill shapes
----------------

The fill step is the router's fill command with a rules file that
``scripts/fill_rules.py`` derives at build time from the kit's fill rules
of the layout flow. The derived file keeps the kit's shapes and spacings on
Metal1 and TopMetal1 and drops TopMetal2. On Metal2 to Metal5 the kit's
pattern, 5 x 2 um shapes 1.2 um apart and 1.0 um from other metal, reached
about 32 to 36% of the die in a trial, under the 35% minimum on three layers.
With the shapes 0.6 um apart the layers reached 37 to 39%, but the lowest
windows stayed at 21 to 24% beside banks 2 and 3, where the routing is
densest. The shapes there keep 0.6 um from each other and from other metal,
and 4 x 1 and 2 x 2 um shapes fill the gaps where the 5 x 2 um shape does not
fit. The shapes of each layer are listed
below with the deck's limits for fill.

=========== ======================== =========== =========== =========== ===========================
Layer       Shapes (um)              To fill     To metal    Band        Deck's limits
=========== ======================== =========== =========== =========== ===========================
Metal1      5 x 2                    1.2 um      1.0 um      1.0 um      width 1 to 5 um, 0.42 um
Metal2 to   5 x 2, 4 x 1, 2 x 2      0.6 um      0.6 um      1.0 um      width 1 to 5 um, 0.42 um
Metal5      (long side along the
            kit's shape)
TopMetal1   10 x 5                   3.0 um      4.9 um      4.9 um      width 5 to 10 um, 3.0 um
=========== ======================== =========== =========== =========== ===========================

Metal1 is full of cell rows, and the 5 x 2 um shape fits only in the die's
margins and in the halos beside the SRAMs, where it covers 2.97% of the die.
With the cells' own Metal1 the layer reaches 39%.

21.3 Keep-outs
--------------

The fill keeps its distance from every shape of the layout. Four kinds of
keep-out are added, each for its own reason:

* A band at the outline as wide as the layer's fill-to-metal spacing in the
  kit's rules (1.0 um on Metal1 to Metal5, 4.9 um on TopMetal1). The sample
  distributor and the rake finger allocator abut the long edges, and their
  shapes at the edge see the block's fill no nearer than the kit's spacing.
* The pins: fill keeps 2.0 um from each pin shape on its own layer and on
  the layers above and below, where the chip's wires and vias land.
* The clock nets: fill on a clock net's own layer keeps 2.0 um from the wire,
  and none lies on the layers above and below within 1.0 um of the wire's
  edges. The clock-path slew, the skew and the SRAM clock advance have the
  smallest margins of the block, and a keep-out on the wire's own layer alone
  would leave fill right above and below it. The clock nets gain 2.0% of
  capacitance from the fill, against 9.2% for all nets.
* The SRAMs' obstructions keep fill out of Metal1 to Metal4 over the
  memories. Metal5 and TopMetal1 are filled over them.

The keep-outs are drawn as the wires of a temporary special net, which is
removed once the layout is filled (``flow/metal_fill.tcl``).

21.4 Parasitics with fill
-------------------------

The sign-off's extraction leaves a DEF's fill out: the same layout with and
without 325,861 fill shapes gave the same SPEF (record fill-1). The router's
own extraction counts fill, but it reads 3.3% more capacitance than the
sign-off's on the same layout without fill.

The parasitics with fill are therefore extracted by the sign-off's own
extractor, rules file, technology LEF cut resistances and corner scaling
(capacitance times 1.12 at the slow corner and 0.88 at the fast one), on a
copy of the final DEF in which every fill shape is drawn as a shape of
``VSS`` (``scripts/fill_ground_def.py``). Grounded fill gives each wire at
least the capacitance that floating fill gives it, so the method errs on the
slow side for setup and power. The same extraction without the fill equals
the sign-off's. On the final layouts the fill adds 9.2% to the total wire
capacitance at 117.5 MHz and 8.4% at 138.24 MHz, with a median of 4.3% and
3.6% per net.

These parasitics give the own checks of timing with fill (``fill_timing``),
clock slew, clock tree and SRAM advance, the counted power and the views. The
sign-off's own figures are those without fill and stand beside them.

21.5 Closure with fill
----------------------

A trial filled release 1.6's layouts with the fill of sections 21.2 and 21.3
and timed them by the method of section 21.4 (record fill-1). Setup slack at
the slow corner fell from +0.817 to +0.775 ns at 117.5 MHz, under its
+0.8 ns goal, and from +0.311 to +0.256 ns at 138.24 MHz. Hold slack rose,
because the fill slows the short paths too.

The routed repair now reads the parasitics with fill, so its margins hold on
the filled layout and need no allowance for it. It runs in four sessions,
each extracting its database as section 21.4 describes, inside the stage
that is keyed on its inputs:

================================ ======================== =========================
Session                          Parasitics               Repair
================================ ======================== =========================
``func``, setup                  with fill                setup to 0.92 / 0.36 ns,
                                                          power recovered to 0.95 /
                                                          0.40 ns, clock slew
``func``, hold                   without fill             hold to 0.16 / 0.22 ns
``shift``, hold                  without fill             hold to 0.16 ns
``func``, clock                  with fill                clock slew to 0.145 ns
================================ ======================== =========================

Hold is repaired without fill, whose shorter delays are the sign-off's own,
and setup with it. The last session holds each clock net at most 0.145 ns at
the slow corner, under the 0.150 ns clock-path limit, since the hold cells can
push a clock net's wire aside. Each session's database is filled as the fill
stage fills it, written out and extracted, and the fill is taken off again
before any wire changes. The fill stage then fills the repaired layout
afresh, so its fill differs from the repair's only where wires changed, and
the repair's last reading equals the final layout's.

The clock tree's wires between two cells are cut at 500 um. The upper levels
had run 1.0 to 1.7 mm from one buffer and reached 0.147 to 0.153 ns of slew
at the slow corner, on drivers of the largest size. The SRAM clock advance
aim is 0.55 ns (section 19.2 gives the windows).

21.6 Changes on the filled layout
---------------------------------

The database before fill (``5_route.odb``) is kept. A later change, a
metal-only change on the spare cells or a functional ECO, starts from it and
never from the filled database, and the fill stage then fills the changed
layout again with the same rules. The fill is a product of the flow, so the
same database always takes the same fill, and no fill shape is edited by
hand. ``make eco-gds`` follows this order. The spare map of the integration
notes is generated from the final DEF and holds the map only.

21.7 Results
------------

Both grades were built from the same commit and signed off in run
release-1.7, with the results listed below.

======================================= ================ ================ ====================
Figure                                  117.5 MHz        138.24 MHz       Target
======================================= ================ ================ ====================
Setup slack, slow, ``func``, with fill  +0.916 ns        +0.344 ns        >= +0.8 / >= +0.2 ns
Setup slack, without fill (sign-off)    +0.941 ns        +0.388 ns        >= +0.8 / >= +0.2 ns
Hold slack, fast, with fill             +0.158 ns        +0.212 ns        >= +0.1 ns
Hold slack, without fill (sign-off)     +0.160 ns        +0.212 ns        >= +0.1 ns
Clock-path slew, worst pin, with fill   0.144 ns         0.140 ns         <= 0.150 ns
SRAM advance with fill, slow            0.626 to 0.657   0.803 to 0.831   section 19.2
SRAM advance with fill, fast            0.165 to 0.196   0.300 to 0.342   section 19.2
Sustained power, counted with fill      50.55 mW         51.35 mW         <= 51.4 / <= 54.0 mW
Idle power, counted with fill           1.90 mW          2.36 mW          <= 2.5 / <= 2.84 mW
Power that the fill adds, sustained     0.33 mW          0.31 mW          recorded
Metal2 to Metal5, whole die             42.9 to 46.5%    42.3 to 46.0%    38% to 55%
Metal2 to Metal5, lowest window         28.9%            28.3%            at least 27%
TopMetal1, whole die                    32.7%            32.4%            28% to 60%
Metal1, whole die                       39.0%            39.2%            35% to 60%
======================================= ================ ================ ====================
