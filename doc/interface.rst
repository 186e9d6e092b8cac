.. ===========================================================================
.. interface.rst : ports, registers and outcomes seen from outside
.. ===========================================================================

==================================
Nettle-PSE interface specification
==================================

1 Ports
=======

The macro has the ports below. Inputs are sampled and outputs are driven on
the rising edge of the clock given.

=============== ===== ====== ========= =============================================
Port            Dir   Width  Clock     Function
=============== ===== ====== ========= =============================================
``clk``         in    1                compute clock, 117.5 MHz (138.24 MHz grade)
``rst_n``       in    1      async     compute reset, active low
``hclk``        in    1                fabric clock, 50 MHz
``hresetn``     in    1      async     fabric reset, active low
``smp_tvalid``  in    1      ``clk``   sample beat valid
``smp_tdata``   in    16     ``clk``   antenna 0 I [3:0], Q [7:4]; antenna 1 I
                                       [11:8], Q [15:12]; 4-bit signed each
``pk_tvalid``   out   1      ``clk``   peak report valid
``pk_tready``   in    1      ``clk``   peak report ready
``pk_tlast``    out   1      ``clk``   last entry of a report
``pk_tdata``    out   40     ``clk``   energy [23:0], lag [32:24], tag [39:33]
``hsel``        in    1      ``hclk``  AHB-Lite slave select
``haddr``       in    8      ``hclk``  byte address
``htrans``      in    2      ``hclk``  transfer type
``hwrite``      in    1      ``hclk``  write
``hsize``       in    3      ``hclk``  transfer size (every size acts as a word)
``hwdata``      in    32     ``hclk``  write data
``hready``      in    1      ``hclk``  bus ready
``hreadyout``   out   1      ``hclk``  slave ready
``hresp``       out   1      ``hclk``  response, 1 for ERROR
``hrdata``      out   32     ``hclk``  read data
``irq_done``    out   1      ``hclk``  done interrupt, level, high while DONE is set
``scan_en``     in    1      static    scan shift enable, 0 in normal operation
``test_mode``   in    1      static    test mode, 0 in normal operation
``scan_in``     in    8      shift     scan chain inputs
``scan_out``    out   8      shift     scan chain outputs
=============== ===== ====== ========= =============================================

2 Sample input
==============

The sample port is an AXI4-Stream slave with no ready signal. A beat is
accepted at each rising edge of ``clk`` with ``smp_tvalid`` high while the
compute domain is out of reset. The compute domain leaves reset at the second
rising edge of ``clk`` after ``rst_n`` rises. Beats at that edge and before it
are dropped, so beat 0 is accepted at the third edge or later. The nominal rate is one beat per half chip (7.68 MHz, one beat
every 15.3 cycles on average); faster beats are accepted but can cause an
overrun during a search.

The first accepted beat after a compute reset is frame chip 0 (beat 0). Beat
``b`` lies at chip ``floor(b/2) mod 38,400`` of the frame, and lags are counted
in half chips from that timing: a path whose code chip 0 arrives with beat
``38,400*2*F + L`` for any frame ``F`` is reported at lag ``L``.

3 Peak report
=============

The peak report is an AXI4-Stream master. A report has exactly ``PEAK_DEPTH``
beats in descending order of energy (section 4.9 of the specification gives
the order among equal energies), with ``pk_tlast`` on the last. Once
``pk_tvalid`` is high, the beat stays unchanged until ``pk_tready`` is high
at a rising edge, except when the compute domain is reset.

``rst_n`` is the reset of the report stream. It clears ``pk_tvalid``,
``pk_tlast`` and ``pk_tdata`` asynchronously, at any point of a ``clk``
cycle, so the allocator's input for the instance must be reset with it.
``hresetn`` is the AHB-Lite bus reset of the bridge. It sets ``hreadyout``
high and clears ``hresp``, ``hrdata`` and ``irq_done`` asynchronously.

============== ===========================================================
Bits           Field
============== ===========================================================
23:0           noncoherent energy, unsigned
32:24          lag in half chips, 0 to 511
39:33          TAG of the search (SEARCH register)
============== ===========================================================

4 Register interface
====================

4.1 Transfers
-------------

The slave follows AHB-Lite. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high at a rising edge of ``hclk`` (its address phase). Its
data phase is the next cycle. Reads and accepted writes finish with zero wait
states and an OKAY response. A refused write gets a two-cycle ERROR response:
``hreadyout`` low and ``hresp`` high in the first cycle, both high in the
second. A write updates its register at the end of its data phase. A START is
decided, and takes effect, at the end of its address phase. ``haddr[1:0]`` and
``hsize`` are ignored: every transfer acts on the whole word. While
``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is low.

4.2 Registers
-------------

The register map is listed below. The reset values are those after both
resets, and a fabric reset alone leaves OVERRUN as it is and can leave BUSY
at 1 (section 5). Reserved bits read 0 and ignore writes.
Addresses not listed read 0 and ignore writes with OKAY, and so do writes to
PERF and INFO.

========= ========= ====== ========= ========================================================
Address   Name      Access Reset     Fields
========= ========= ====== ========= ========================================================
0x00      START     W      (none)    a write of any value requests a search; reads 0
0x04      STATUS    R/W1C  0x0       [0] BUSY, [1] DONE (write 1 to clear), [2] OK,
                                     [3] OVERRUN, [4] CRESET
0x08      CODE      R/W    0x0       [23:0] scrambling code number
0x0C      SEARCH    R/W    0x0       [2:0] coherent length - 1, [11:8] noncoherent
                                     length - 1, [22:16] TAG
0x10      PILOT     R/W    0x0       [7:0] pilot sign of segment 0 to 7 of a coherent
                                     period, 1 negates
0x14      PERF      R      0x0       [12:0] largest segment work time of the last search,
                                     [28:16] largest transform time, in ``clk`` cycles;
                                     each field stops at 8,191
0x18      INFO      R      depth     [5:0] ``PEAK_DEPTH``
========= ========= ====== ========= ========================================================

The STATUS fields are listed below.

=========== ===================================================================
Field       Meaning
=========== ===================================================================
BUSY        a search is requested or running; set by an accepted START, low
            again when the search has ended in the ``clk`` domain and that
            has crossed to ``hclk``. After a fabric reset it also reads 1
            while the compute domain still holds a request or a search of
            before the reset (section 5).
DONE        a requested search has ended. Set in the cycle in which BUSY
            falls, so STATUS never reads DONE and BUSY both 1. Cleared by
            writing 1, by an accepted START and by a fabric reset.
OK          the last search sent its whole report. Valid while DONE is set.
OVERRUN     an overrun has occurred since the last search was accepted or the
            compute domain was reset. A fabric reset does not clear it.
CRESET      the compute domain is in reset, or has left it and not yet
            seen the last request fall. A compute reset shorter than about
            three ``hclk`` cycles may not show here when no request is
            pending, which changes no outcome.
=========== ===================================================================

``irq_done`` is high while DONE is set.

4.3 Starting a search
---------------------

A search is configured by CODE, SEARCH and PILOT and requested by a write to
START. A START is accepted when BUSY and CRESET both read 0, and otherwise
gets ERROR and changes nothing. A write to CODE, SEARCH or PILOT while BUSY
reads 1 gets ERROR and changes nothing. BUSY reads 1 from the data phase of an
accepted START on, so a write in the next transfer is already refused.

The search is accepted in the ``clk`` cycle that ends at the eighth rising
``clk`` edge after the START's address phase, or the ninth when the
synchronizer resolves late (two synchronizer edges, the capture, four cycles
of watch and the start pulse). Its first segment is made of the first two
quarters (512 beats each, counted from beat 0) that begin after that, so the
beats accepted up to the seventh edge (the eighth when late) set its first
quarter. The search ends after its report has been accepted, or at an
overrun with no report. Eleven ``clk`` cycles after the edge that accepts the
last report beat, or the edge that writes the last word of the quarter that
overruns, BUSY falls and DONE is raised together at the third rising ``hclk``
edge that follows, or the fourth when a synchronizer resolves late.

5 Outcomes of meeting requests
==============================

The table below gives the outcome wherever two requests meet on one address or
resource, or a reset meets traffic.

================================================= ==========================================================
Case                                              Outcome
================================================= ==========================================================
START while BUSY                                  ERROR; the running search and the registers are unchanged
START while CRESET                                ERROR; no request is made
START in the cycles before CRESET shows a         OKAY; either the search runs after the compute reset
compute reset                                     ends, or DONE is set with OK clear and no search runs
CODE, SEARCH or PILOT write while BUSY            ERROR; the register is unchanged
STATUS write while BUSY                           OKAY; only DONE is affected
START in the transfer after an accepted START     ERROR, because BUSY already reads 1
Read of any register at any time                  OKAY, current value
DONE cleared by a write in the cycle in which     DONE stays set; the new event is not lost
a search ends
STATUS read in the cycle in which a search ends   either the old or the new value; the order is free
Overrun: the search's next quarter completes      the search ends with no report, OVERRUN and DONE set, OK
while a segment, the last one included, is        clear
worked (specification section 6.5)
Quarter completes while no search is active       nothing
Samples while ``rst_n`` is low, or at the first   dropped; beat 0 is the first beat accepted after the
and second rising ``clk`` edges after it rises    compute reset, at the third edge or later
Compute reset during a search, or while its       the search ends at once, or does not start; a report in
request waits                                     progress is cut off with ``pk_tvalid`` low; DONE set with
                                                  OK clear; never a second search for the same START
Compute reset while the report waits on           as above: ``pk_tvalid`` falls with the reset; the beat is
``pk_tready``                                     not sent again
Compute reset after the last report beat was      the report was complete; DONE is set and OK may read
accepted and before DONE is raised (eleven        either value, and PERF may read the reset counters
``clk`` cycles and up to four ``hclk`` edges)
Fabric reset during a search                      the search continues and sends its report; DONE is not
                                                  raised for it; BUSY reads 1 from the first cycle after
                                                  the reset until it ends, and a START or a CODE, SEARCH
                                                  or PILOT write until then gets ERROR
Fabric reset within four ``clk`` cycles of the    either the search runs as in the row above, or no search
capture of a START                                starts and BUSY reads 1 with nothing running for at most
                                                  four ``clk`` plus three ``hclk`` cycles after ``hresetn``
                                                  falls; a START or a CODE, SEARCH or PILOT write in that
                                                  window gets ERROR; BUSY then falls without DONE
Fabric reset during a transfer                    the transfer is abandoned; registers take their reset values,
                                                  except OVERRUN, which is kept
Transfer with its address phase at the first      ignored, a write is lost with OKAY; such a transfer must
or second rising ``hclk`` edge after              not be made
``hresetn`` rises
Transfer at the third rising ``hclk`` edge after  handled normally; a START is accepted if BUSY and CRESET
``hresetn`` rises, the first out of reset         read 0
Both resets together                              every register, flag and search is cleared; the next
                                                  accepted beat is beat 0
================================================= ==========================================================

6 Reset lengths
===============

``rst_n`` must stay low for at least 4 ``clk`` cycles, and ``hresetn`` for at
least 4 ``hclk`` cycles, with both clocks running. Both lengths are counted at
the pins. No other relation between the two clocks is required: any ratio of
their periods is allowed. ``hclk`` may stop between transfers while both
resets are high. A search then runs on, and its DONE is raised once ``hclk``
runs again. Releases 1.2 and 1.3 also required ``hresetn`` to
stay low for at least 4 ``clk`` cycles, and release 1.4 removes that term.
The fabric domain leaves reset at the second rising edge of ``hclk`` after
``hresetn`` rises. A transfer whose address phase is at the first or second
rising edge after ``hresetn`` rises is ignored (a write is lost with OKAY)
and must not be made. The first transfer handled is one at the third edge.

A fabric reset that withdraws a request that the compute domain has just
captured can leave BUSY at 1 with no search running for a short window, in
which transfers are refused (section 5). At the nominal clocks the window ends
before the fabric domain leaves a reset of minimum length. Software that waits
for BUSY to read 0 after a fabric reset before it writes START never meets
it.
