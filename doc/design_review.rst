.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=========================
Nettle-PSE design review
=========================

1 Findings on the plan
======================

The plan was reviewed against the statement of work before design work began.
Each finding below was worked through with a concrete failing case. The table
gives the case, its severity, the fix taken in the specification and the test
or run that covers it. Bench runs are named by their plusargs (``test=NAME``)
and sign-off checks by their group.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``pk_tready`` only registered, a report entry is sent twice or
       lost; an AHB read cannot answer in its first data-phase cycle, and an
       idle-low ``hreadyout`` breaks zero-wait OKAY and the reset state.
     - high
     - Outputs from flops; the AHB response comes from the registered
       address phase through the read mux; the handshake inputs drive the
       boundary registers' load enables (interface section 4.1).
     - ``test=coh1`` and ``test=ncoh16`` (random ``pk_tready`` every
       cycle), ``test=coh8`` and ``test=saturate`` (long stalls), no entry
       lost, repeated or changed while held; ``test=ahb`` (back-to-back transfers with IDLE between,
       zero-wait OKAY); sign-off timing on the ``pk_*`` and ``h*`` budgets.
   * - DR-2
     - Noncoherent sums were always read, modified and written, so the first
       search added onto uninitialised words and a second search onto the
       first one's sums.
     - high
     - The first coherent period of a search writes the noncoherent sums
       without reading (specification section 6.3).
     - ``test=twosearch`` (two searches in a row, each report against the
       model); sign-off gatesim from random memory contents.
   * - DR-3
     - With coherent length 1 a separate noncoherent pass after step 8 ended
       about 8,350 cycles after the segment started.
     - high
     - The noncoherent accumulation is folded into steps 5 and 8 of a
       period's last segment (specification section 6.3).
     - ``test=workload`` and ``test=coh1``, with the segment work time read
       from PERF and held to 7,800 cycles.
   * - DR-4
     - Legs of 18 bits do not fit the 16x10 multipliers, and a product scaled
       only by one quarter saturates at mid-level bins.
     - medium
     - Quarter scale and saturation right after the adds, multiply and round
       at edge 8, product shift of one bit (specification sections 4.2 and
       4.6).
     - ``test=saturate`` (full-scale and saturating inputs, report bit-exact
       against the model); the model's self-test of the passes.
   * - DR-5
     - Toggle crossings with separate resets: a fabric reset alone flips the
       start toggle, a compute reset alone starts an unrequested search, a
       START during the compute reset is lost though answered OKAY, and the
       done toggle has the mirror fault.
     - high
     - Level crossings with a four-phase start handshake; no flop cleared by
       the other domain's reset; START refused while the compute domain is
       in reset (specification section 10, interface section 5).
     - ``test=fabric_reset``, ``test=compute_reset`` and
       ``test=both_resets`` (each reset alone mid-search and swept over the
       start and end crossings, an access in the first cycle after each
       reset, both resets at their minimum lengths).
   * - DR-6
     - A START in the first cycle after reset used a quarter written before
       the reset, so the report depended on the memory's start state.
     - medium
     - A search's first segment is two quarters whose first beat arrives
       after the search was accepted (specification section 6.1).
     - ``test=ahb`` (START from the first cycle after a compute reset at
       coherent and noncoherent length 1, refused while CRESET reads 1, then
       exactly one search with the model's report); ``test=both_resets``; sign-off gatesim from random starts.
   * - DR-7
     - STATUS read right after START showed the previous search's idle and
       done, and a configuration write or second START in that window could
       reach a running search.
     - medium
     - BUSY set at the address phase of an accepted START; configuration
       writes and START while busy get ERROR (interface section 4.3).
     - ``test=twosearch`` (configuration writes and a second START right
       after START and in mid-search get ERROR, registers unchanged); every
       run reads BUSY in the transfer right after each START.
   * - DR-8
     - A 3:1 core with a 20 um margin gave a die of 2.93:1.
     - medium
     - The die is the 3:1 rectangle and the core lies 20 um inside
       (specification section 11.1).
     - The floorplan check in CI (die aspect, pin sides, macro orientation).
   * - DR-9
     - Vertical Metal5 stripes ran parallel to the SRAMs' vertical Metal4
       supply columns, and horizontal TopMetal1 pins parallel to the top's
       TopMetal2 straps.
     - high
     - Vertical TopMetal1 pins; horizontal Metal5 straps across each SRAM
       band, tied to TopMetal1 (specification section 12).
     - The floorplan check (every SRAM supply pin crossed by a Metal5
       strap); sign-off grid, macros and ir on the routed layout.
   * - DR-10
     - A block that uses the whole 3% of drop leaves the chip top nothing.
     - medium
     - The grid is designed for 2% at the block's pins (specification
       section 12).
     - Sign-off ir with the workload's power.
   * - DR-11
     - Setting ``PEAK_DEPTH`` to come nearest 34,000 cells adds entries only
       to reach a size.
     - medium
     - No change: every entry is a reported peak, and the depth is a
       parameter of the specification and the model.
     - The run record of the first synthesis; the bench checks every entry
       against the model.
   * - DR-12
     - The plan gave 0.85 ns of SRAM input hold at the slow corner; the
       Liberty gives 0.94 ns on the address and 1.07 ns on data.
     - low
     - Figures corrected; the SRAM clock advance is planned against them
       (specification section 13).
     - Sign-off hold at the slow and fast corners on every SRAM input pin.

2 Findings of the second review
===============================

A second reading of the plan found the cases below. Each held for the plan,
and each is fixed in the specification and the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Quarters ran freely from reset and no code chip was tied to them, so
       the lag of a path depended on the quarter in which START happened to
       land.
     - high
     - The first beat after a compute reset is frame chip 0; the code
       generator is positioned at the frame chip of each search's first
       segment (specification section 5.1).
     - Every bench run against the model, which places the code by frame
       phase; ``test=twosearch`` starts its second search at another frame
       phase, and ``test=overrun`` runs a search after the frame wrap.
   * - DR-14
     - After a fabric reset alone, a new START set busy while the old search
       still ran; the old search's done then cleared the new busy bit and its
       peaks were taken as the new result.
     - high
     - The compute domain's run level crosses to ``hclk``; BUSY includes it,
       so START is refused until the old search ends, and DONE is raised only
       for a search that the ``hclk`` domain requested.
     - ``test=fabric_reset`` (fabric reset mid-search, START refused until
       the end, no DONE for the old search).
   * - DR-15
     - Crossing flops cleared asynchronously by the other domain's reset
       could start a search or raise done through reset-tree skew.
     - high
     - No flop is cleared by the other domain's reset; every crossing is a
       level that a one-sided reset can only lower (specification section
       10.4).
     - ``test=fabric_reset`` and ``test=compute_reset`` sweeps; sign-off
       crossings on the final netlist.
   * - DR-16
     - A START during the compute reset got OKAY and was lost, leaving the
       host waiting for an interrupt that never came.
     - high
     - START gets ERROR while CRESET reads 1; a START in the cycles before
       CRESET shows the reset waits and runs after it (interface section 5).
     - ``test=compute_reset`` and ``test=ahb`` (START during the compute
       reset).

3 Findings on the design
========================

The case below was found by reading the RTL after its freeze. It was worked
through on the bench and by a formal proof, and the design holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - DR-17
     - A compute reset that ends shortly after the compute domain accepted a
       search. ``start_req`` stays high until the fabric has seen ``run``,
       and after a compute reset a high request counts as new, so the same
       request might be accepted twice: a second search with no START, a
       stale DONE, or BUSY stuck high.
     - high
     - Removed in release 1.2 by the changed handshake of section 4 below.
       Release 1.1 took no change: the request is captured again after the reset, but the
       watch of four cycles (specification section 10.2) drops it when
       ``start_req`` falls. A second acceptance needs the reset to end less
       than two ``hclk`` periods minus four ``clk`` periods (6 ns) after the
       fabric first samples ``run``. With ``rst_n`` low for its minimum of
       four ``clk`` cycles, that needs an ``hclk`` period above four ``clk``
       periods, below 29.4 MHz at 117.5 MHz. A reset of 2 ns, below the
       minimum, was seen to start a second search on the bench.
     - Release 1.1: ``test=reset_after_accept``: START at four ``clk`` phases, ``rst_n``
       low for four ``clk`` periods and released every 1.3 ns from 0 to
       200 ns after the capture. Each step checks that the search either
       runs once after the reset or ends with DONE and OK clear, with one
       interrupt and no BUSY without a new START, and each phase ends with
       a search checked against the model. The formal proof of the start
       handshake shows that no request is accepted once the fabric has seen
       it running, for ``hclk`` periods of 1.3 to 3 ``clk`` periods.
       Release 1.2: the same run at six clock ratios (section 4).

4 Findings on the change of release 1.2
=======================================

The change of the start and status crossing (specification, sections 10 and
16) was reviewed before it was drawn, against the statement of work and the
change alone. Two reviews worked concrete cases with their own timed
simulations of the register file, the patched crossing and both reset
synchronizers, whose first stages could resolve one edge late: every ratio
class from ``hclk`` four times faster than ``clk`` to 35 times slower, each
reset alone, both together or skewed, two compute resets close together, at
the minimum lengths, landing in every cycle of the handshake. Neither found
a wrong search, a double or lost request, a spurious DONE, or BUSY or CRESET
left high. Both ran the same cases on release 1.1 and saw the same request
started twice at ratios of 2.35 and above. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - DR-18
     - A compute reset after the search's last report beat and before the
       fabric has seen ``run`` fall: ``run`` and ``result_ok`` fall
       together, and OK reads either value. With OK set, PERF can read the
       compute domain's reset counters (nominal clocks: search ended OK,
       ``rst_n`` 16 ns after ``run`` fell, DONE and OK set, PERF 0). The
       window runs from the edge that accepts the last report beat for
       eleven ``clk`` cycles (DONE waits for ``active``, one cycle after
       ``run``) and up to four ``hclk`` edges, about 50 ``clk`` cycles at a
       ratio of 10.
     - medium
     - Specified, no change: interface section 5 gives the outcome for the
       whole window. A fixed result would need the result and the counters
       held in flops that the compute reset does not clear, 28 flops more.
     - ``test=compute_reset`` at the nominal clocks only. The steps of
       ``test=reset_after_accept`` end once the compute domain has seen the
       request fall, so the window is not stepped at the other ratios.
   * - DR-19
     - A fabric reset of four ``hclk`` cycles with ``hclk`` four times faster
       than ``clk``: the watch accepts the withdrawn request up to three
       ``clk`` cycles after it fell, and ``run`` reaches ``hclk`` after the
       fabric has left reset. A START in the first cycles then takes the old
       search as its own: no search for the new START, and DONE with the old
       search's OK and figures (7 of 200 cases).
     - medium
     - ``hresetn`` must stay low for four ``hclk`` cycles and four ``clk``
       cycles, whichever is longer, counted at the pin (specification
       section 3.2, interface section 6). This is a minimum reset length,
       not a bound on the clock ratio. Holding BUSY from a new level
       ``start_seen | run`` crossed back to ``hclk`` would remove it, at the
       cost of a flop, a synchronizer and BUSY falling after DONE.
     - The formal harness ``proof_ratio`` with ``hresetn`` at its minimum,
       proved at ``hclk`` periods down to a third of ``clk``'s;
       ``test=reset_after_accept`` at ratio 0.7, where four ``hclk`` cycles
       alone would still suffice (they fail below about 0.5). Removed in
       release 1.4 by the BUSY level ``active`` (DR-34 to DR-41): ``hresetn``
       needs four ``hclk`` cycles alone.
   * - DR-20
     - With ``hclk`` slower than about six ``clk`` periods, a compute reset
       of minimum length with no request pending may never show as CRESET
       (596 of 1,500 cases at a ratio of 13.7).
     - medium
     - Specified, no change: CRESET reads 1 for a compute reset that lasts
       about three ``hclk`` cycles, and while a request is refused. No
       outcome depends on seeing it: ``run`` falls, and a waiting request
       holds ``in_reset`` high until it is answered.
     - ``proof_ratio`` (no deadlock, no double acceptance at every ratio);
       ``test=reset_after_accept`` at ratio 10.
   * - DR-21
     - The performance counters are captured when the fabric sees ``run``
       fall. A compute reset at that edge can mix old and cleared bits.
     - medium
     - Specified, no change: PERF is valid while DONE and OK read 1 and no
       compute reset came after the START (interface section 5).
     - Not covered by a run: the race needs a reset within the capture's
       setup window.
   * - DR-22
     - Cost. A refused request could be answered through ``run`` without
       the ``refused`` flop and its synchronizer, and ``in_reset`` need not
       wait a cycle after ``refused``.
     - low
     - Kept. Answered through ``run``, a request that the fabric had
       already seen answered (the DR-17 case) raises BUSY again after its
       DONE, without a START. The extra cycle orders the fall of
       ``refused`` ahead of CRESET's at ``hclk``, so no new START can meet a
       stale refusal, whatever the synchronizers do; it costs one gate.
     - ``proof_ratio`` (DONE only for an outstanding request, no acceptance
       after a refusal).
   * - DR-23
     - ``end_count`` wraps while ``run`` waits for the request to fall, so
       ``run`` can fall up to eight ``clk`` cycles later than needed.
     - low
     - Accepted: the wait occurs only at ratios where the fabric has not yet
       lowered the request, and costs at most eight cycles of BUSY.
     - ``test=reset_after_accept`` at ratio 10.
   * - DR-24
     - A compute reset clears OVERRUN while DONE and OK stay set.
     - low
     - As specified: OVERRUN reports an overrun since the last acceptance
       or compute reset (interface section 4.2).
     - ``test=overrun``.


The tests of the change were also run once on the frozen crossing of
release 1.1, to see them fail there. ``test=reset_after_accept`` at six
ratios passes at 0.70, 1.03, 2.35 and 3.5 and fails in the compute-reset
sweeps at 4.5 and 10.2, in 38 steps (the bench stops at its twentieth
error), with the double acceptance of DR-17::

    BENCH FAIL reset_after_accept: hclk 38.30 ns, compute reset, START 1.11 ns after clk, reset at 77.00 ns: STATUS 00000003 after a compute reset, DONE alone expected at 682760.5 ns
    BENCH FAIL reset_after_accept: hclk 38.30 ns, compute reset, START 1.11 ns after clk, reset at 77.00 ns: STATUS 00000001 with no START pending at 682913.7 ns

STATUS 3 is DONE for the search that the reset ended with BUSY from a
second search of the same request, and STATUS 1 that search running with no
START. The proof task ``ratio_release`` failed on the same crossing with an
acceptance after the answer, at an ``hclk`` period of four ``clk`` periods
(run release-1.2). That task read release 1.1's crossing from the history,
and it was removed when release 1.3 took the patched crossing into the main
sources, so it can no longer run.

The free-ratio proofs (``make proofs`` from release 1.3, ``make eco-proofs``
in release 1.2) prove every property of
``proof_ratio`` without a depth bound at 14 fixed ratios from a third to ten
``clk`` periods, with the phase free, and seven of the nine at every ratio
and jitter at once. The two others, no acceptance after an answer and no
refusal without a compute reset, fail when ``hclk`` pauses for several
``clk`` cycles around a reset, which a running clock of fixed period does
not do. Between the 14 ratios and above ten they hold only to a depth of
150 steps.

5 Findings on the power recovery of release 1.3
===============================================

5.1 Changes of the clock structure and the operand isolation
------------------------------------------------------------

The register gates of section 17.4 of the specification, and the operand
isolation and engine trunk gate of sections 17.5 and 17.6, were each
reviewed before they were laid out, by a review with no part in them, given
the statement of work and the change alone. Both worked cycle traces, and
each ran simulations of its own: unit miters of the changed units against
their release 1.2 copies under random inputs and compute resets (up to 30
million cycles each, no mismatch), and monitors of the engine clock around
every start, last issue and reset of the bench's runs (no cycle with the
trunk closed and an enable or an engine output high). The cases held: the
first capturing edge after each start, the clearing edge of each one-cycle
flag, the last write-back of a pass, back-to-back transforms, abort, gates
behind the gated trunk, scan shift and capture with the test enables, each
reset alone and both together in mid-pass, the AHB register writes on
``hclk`` and the compute domain's capture of them, and the isolated
operands' consumers. The review of the operand isolation and the trunk gate
found no fault. The findings on the register gates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The register file's new ``scan_en`` port was left unconnected in
       both formal harnesses, so the solver could open the configuration
       gate at any step.
     - low
     - Both harnesses tie it low.
     - ``make proofs``, every task.
   * - DR-26
     - ``make gate-check`` left out the sample writer's widened gate and
       the three reset runs, and restated each enable as its load
       condition, so a term missing from both was not seen.
     - low
     - The gate and the runs are added, and five units are compared with
       their release 1.2 copies output by output in every cycle.
     - ``make gate-check`` (12 runs); fails with the state gate's TAIL term
       dropped and with the performance gate held open.
   * - DR-27
     - The port input ``pk_tready`` reached the sorter's gate enable for
       nothing, and four terms of the state gate's enable were redundant.
     - low
     - The sorter's enable uses ``reporting``; the redundant terms are
       dropped after a proof that both enables are unchanged in every
       reachable state.
     - ``make gate-check``; the equality proofs of both enables (PDR, run
       once).
   * - DR-28
     - The sorter's list also loads the held input register on ``clear``
       and writes it into entries that are not valid, which a comment
       denied. No report reaches them, because every scan inserts all 512
       lags.
     - low
     - The comment states it.
     - ``make gate-check``, report beats compared for valid entries.

5.2 Work order
--------------

The order for the power recovery (specification, section 17) was reviewed
against the statement of work, release 1.2's sources and records and the
sign-off command's notes before it was issued. Its five findings are listed
below with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - Release 1.2's patches applied as they stood left ``func.sdc`` and
       ``shift.sdc`` sourcing the ECO's build copy of ``common.sdc``, which a
       clean checkout no longer builds, and the main sign-off configuration
       lacked ``u_cfg_cdc.refused`` among the synchronized crossings.
     - high
     - The fold keeps ``constraints/common.sdc`` as the source of both modes
       and adds the crossing to the list. It landed only after CI and the
       crossings check passed on a clean checkout.
     - CI on a clean clone of commit 78ded76 (984 s); sign-off crossings on
       its synthesized netlist, 6 of 6 items.
   * - DR-30
     - A spare scan flop with its clock tied lies on no chain, so the CI
       floorplan check and the own scan shift simulation failed with scan
       flops outside the chains.
     - high
     - Spare flops lie on no chain by design. Both checks leave out cells
       named ``spare_*``, report their count, and still fail on any other
       unchained scan flop.
     - ``make check-floorplan`` and the own scan shift on the release
       layout; each seen to fail on a scratch netlist with an unchained
       non-spare flop.
   * - DR-31
     - The idle run is a power-only partial run, so a goal on idle power is
       never judged, and the goals check fails there on the locked goals
       that have no figure.
     - medium
     - The own check ``own-idle-power`` reads the idle run's report and
       fails above 2.5 mW, with a planted fault of its own.
     - ``make signoff``: own checks and the fault ``idle_power_raised``.
   * - DR-32
     - A trunk gate that follows the bank enables closes during each pass's
       11-cycle drain, so the last butterflies never write back.
     - medium
     - The engine's gate opens on a start, a running pass and 11 cycles
       after each issue.
     - Locked bench, 12 runs; ``make isolation-check`` fails with the drain
       removed.
   * - DR-33
     - The leaf floor pooled registers across gates. Each gate needs its
       own leaves and, above 64 registers, a middle level, so the floor is
       about 590 tree cells and the saving at most 0.7 mW.
     - medium
     - The floor is stated for each gate and the estimates use it
       (specification, section 17.3).
     - Records power-3 and power-4, estimate against measured saving.

6 Findings on the metal-only change of release 1.4
===================================================

6.1 Work order
--------------

The order for the metal-only change that removes the ``clk`` term of the
fabric reset's minimum (DR-19; specification, section 18) was reviewed
against the statement of work, release 1.3's specification, crossing, spare
plan and stage, and the sign-off command's notes on frozen checks and ECOs
before it was issued. Its five findings are listed below with the run or
test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - ``hclk`` four times faster than ``clk``: a capture raises the new
       level, ``hresetn`` falls, and the watch drops the capture after the
       fabric has left a reset of four ``hclk`` cycles. The first transfer
       after the reset gets ERROR with no search running, and BUSY can read
       0, then 1, then 0. Release 1.3's four ``clk`` cycles hid both inside
       the reset.
     - high
     - The outcome is stated with its bound (specification, section 10.4;
       interface, sections 5 and 6): BUSY with no search for at most four
       ``clk`` plus three ``hclk`` cycles after ``hresetn`` falls.
     - ``test=reset_after_accept`` of the patched bench accepts a refused
       transfer with no search only inside that window, at ratios 0.20 to
       10.2. The longest measured was 28.6 ns against a bound of 39.2 ns at
       ratio 0.20. The review of section 6.2 measured 31.6 ns against
       40.4 ns at 0.25.
   * - DR-35
     - The nets that gain a pin (clock leaves, the level's sources, BUSY,
       scan hops) run partly on Metal4 and Metal5. Destroying and rerouting
       them, as release 1.2's stage does, changes those masks and moves
       neighbours and trunks, and a long Metal2 branch can break an antenna
       rule that only a diode, an added cell, would mend.
     - high
     - The stage keeps every wire of a net that only gains a pin and draws
       a branch, routed in scratch sessions that hold all other wiring as
       special nets, on Metal2 and Metal3 only, ending on the Metal2 pad of
       the net's old via (specification, section 18.6). No branch broke an
       antenna rule, so no jumper was needed.
     - ECO sign-off: frozen (every mask from Via3 up and the base layers),
       antenna, drc and lvs; the stricter antenna deck on the change's GDS
       (run eco-5).
   * - DR-36
     - Leaves are built for 0.135 ns. A branch of 250 um on a strong leaf
       lifts its slew to 0.17 to 0.21 ns, over the 0.150 ns limit.
     - high
     - A flop joins a leaf only if its slew, recomputed with the branch on
       the extracted layout, stays under the limit. The chosen ``hclk``
       leaves hold two and six flops (0.044 and 0.041 ns); ``active`` takes
       its own cluster's buffer from the net of ``cfg_cdc``'s leaf buffers,
       95 um away. A trial branch of 183 um to that net read 0.180 ns.
     - make eco-leaf-slew of release 1.4 (0.047 to 0.128 ns); the own clock-slew and
       clock-tree checks and the ECO sign-off on the change's layout.
   * - DR-37
     - The constraints and the crossing list find the crossing by RTL names,
       which the spares lack. The new crossing is then timed as a
       synchronous ``clk`` to ``hclk`` path, over 1 ns short, and the
       crossings check fails.
     - high
     - The change's configuration adds ``eco/spare_crossing.sdc`` and a
       crossing entry that name the spares. The patched copy that CI
       synthesizes keeps the RTL names.
     - ECO sign-off: crossings, slack, exceptions and constrained.
   * - DR-38
     - ``hclk`` four times faster: the synchronized level falls up to three
       ``hclk`` cycles after DONE rises, so STATUS reads DONE with BUSY and a
       START from the interrupt gets ERROR.
     - medium
     - DONE and the clear of the running state wait for ``active`` as well
       (one spare gate), so DONE rises on the edge where BUSY falls.
     - The patched bench checks DONE against BUSY on every STATUS read, in
       every run; the proof ``done_idle`` of ``make proofs`` at any ratio.

6.2 Review and proofs of the change
-----------------------------------

The change was reviewed before it was drawn, independently of its design,
from the statement of work and the change alone. The review simulated
the patched crossing with the register file, both reset synchronizers and a
search stub at eleven ratios from 0.1 to 10, eight phases each, with the
first synchronizer stages resolving one edge late at random: 319,200 cases
of a fabric reset of four ``hclk`` cycles in every cycle of the request and
the watch with a START in each of the first seven cycles after it, 319,200
with shorter fabric resets, 159,600 with both resets, 36,660 with a compute
reset alone and 3,520 plain searches. No search was lost, duplicated or
taken by the wrong START, and BUSY covered every withdrawn request that ran.
The free-ratio proofs of the patched copy found a further case. The findings
below were all fixed before the change was drawn.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - ``hclk`` at two ``clk`` periods, a START, then a compute reset while
       the request waits. ``refused`` and ``active`` rise on one ``clk`` edge
       and cross apart. With the refusal first, the fabric takes it, raises
       DONE, and then ``active`` arrives and raises BUSY with DONE set.
     - medium
     - The fabric takes a refusal only with ``active`` seen as well. One
       spare AOI gate replaces the NOR of ``run_fabric`` and
       ``refused_fabric``, which is left without a load.
     - Proofs ``ratio_any`` (unbounded, any ratio) and ``ratio_bmc``
       (150 steps), property ``done_idle``; both failed before the fix.
   * - DR-40
     - A compute reset alone of four ``clk`` cycles after ``run`` has risen
       and before the fabric has cleared ``start_req``, at ratios 1.03 to
       10: with ``active`` cleared by ``rst_n``, the fabric raises DONE, and
       the request still seen after the reset raises ``active`` and BUSY
       again for one or two ``hclk`` cycles (573 of 36,660 cases).
     - medium
     - ``active`` has no reset, like the synchronizers, so a compute reset
       cannot lower it while the request is still seen. The review's
       alternative, ``(start_seen & ~in_reset) | run``, also passed its
       sweep and was not taken, because it needs another gate.
     - The compute-reset sweep of the patched ``test=reset_after_accept``,
       which fails on the version with the reset; proof ``done_idle``.
   * - DR-41
     - The stated outcome of DR-34 contradicted the interface specification
       (a START is accepted if the compute domain is idle), and the
       integration notes still asked for four ``clk`` cycles of
       ``hresetn``.
     - low
     - Interface sections 4.2, 5 and 6 and integration section 5 state the
       window and the new minimum.
     - Documents of release 1.4.

7 Findings on the speed grade of release 1.5
============================================

7.1 Work order
--------------

The order for a 138.24 MHz grade built from the same sources as the
117.5 MHz grade (specification, section 19) was reviewed against the
statement of work, release 1.4's specification, records, pin and macro
scripts, sign-off configurations, testbench and the kit's SRAM Liberty
before it was issued. Its four findings are listed below with the run or
test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-42
     - The testbench that the sign-off compares was still release 1.3's, so
       folding release 1.4's patched bench into ``tb/`` fails the lock check,
       and keeping the old bench drops the sweep that caught two faulty
       versions of the 1.4 change. Applying release 1.4's constraint patch
       as it was makes the modes source the patched copy's ``common.sdc``,
       which the fold no longer builds.
     - high
     - The compared bench is release 1.4's patched bench. The ``active``
       crossing's lines are folded into ``constraints/common.sdc`` under
       RTL names, with its crossing entry, and the fold landed on its own.
     - CI on a clean checkout of the fold (commit 0780f73, 823 s); the lock
       check; the early sign-off; synthesis reports no missed
       synchronous path.
   * - DR-43
     - One RTL serves both grades, and the 117.5 MHz grade has 1.38 mW of
       sustained headroom. A gated 144-bit butterfly stage costs about
       1.05 mW and a 188-bit stage inside the multipliers about 1.37 mW at
       7.3 uW per gated register, so two stages would put that grade at
       46.1 to 46.7 mW, over its 45.4 mW target.
     - high
     - Each RTL change states its registers and mW at 117.5 MHz before it
       is made, and the grade's own synthesis, sizing and placement come
       first. The trial called for no RTL change (specification, section
       19.3), so no register is added.
     - Both grades' sign-off power goals (release 1.5).
   * - DR-44
     - ``flow/pins.tcl`` took the pin regions from macro edges, so a macro
       move in one grade moves every south pin and the strip takes one
       grade only. The placer also reordered the sample pins on a rebuild
       of the same macros. The pin table held one grade's timing.
     - medium
     - Every signal pin is placed at its centre from ``flow/pins.csv``,
       written from release 1.4's final layout, in both grades. The pin
       table gives each grade's timing.
     - CI's floorplan check on both grades; ``make views-pins`` compares
       the two grades' LEF pin blocks.
   * - DR-45
     - The sizing allowance was taken on all 45.4 mW, though 19.5 mW is SRAM
       access that sizing does not touch, and the idle target scaled
       leakage, the ``hclk`` domain and the beat-timed sample writer with the
       clock. A power goal of the idle figure in the grade's main
       configuration would be judged against its sustained power, and the
       own idle check fixed 2.5 mW and its fault text.
     - medium
     - The sustained target is 48.0 mW and the idle target 2.84 mW, derived
       in section 19.4. The grade's own idle configuration measures idle
       power, and the own idle check takes the grade's limit and fault text.
     - The grade's sign-off goals; the own idle-power check and its fault
       on the grade's layout.

7.2 Review of the plan
----------------------

The plan of the grade (specification, section 19, with the flow settings
and constraints it names and the trial of record grade-1) was reviewed by a
reviewer with no part in it, given the statement of work and the plan only.
The reviewer timed the trial's routed database in OpenSTA at both corners
and worked the cases below from it and from the group reports. Its thirteen
findings are listed with the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-46
     - The grade's setup target of 0 ns keeps none of the margin that the
       117.5 MHz grade holds for the top's metal fill and for the top's
       clock insertion at the ports (specification, section 17.2). The
       trial ended at +0.075 ns.
     - high
     - The grade's configuration holds a closure goal of +0.2 ns at the
       slow corner beside the order's target. Wire capacitance raised by
       10% everywhere takes 0.134 ns from the grade's worst path and leaves
       +0.087 ns (``make fill-report``, run release-1.5). The integration notes give each grade's
       port slack, which bounds the top's clock offset at the ports.
     - Goal ``setup_slack_ns`` of the grade's sign-off; ``make
       fill-report`` and ``make port-report`` on both grades.
   * - DR-47
     - The fast advance is 0.35 to 0.40 of the slow one, so a slow advance
       at the window's floor of 0.6 ns gives 0.19 to 0.24 ns at the fast
       corner, under its floor of 0.25 ns, and the fast ceiling of 0.6 ns
       never binds. With the SRAM input hold of 0.165 ns at a fast advance
       of 0.33 to 0.36 ns, the +0.1 ns hold target needs about 0.28 ns.
     - medium
     - The windows are 0.7 to 1.1 ns at the slow corner and 0.28 to 0.5 ns
       at the fast corner, each derived from the other by that ratio, with
       the fast floor from the hold target.
     - Own clock-tree check at both corners on the grade's layout.
   * - DR-48
     - The repair margins (0.10 ns after the tree, 0.05 ns on the routed
       database) were smaller than the drops recorded beside them (up to
       0.12 and 0.10 ns at sign-off). From the tree to the route the trial
       lost 0.145 ns on the read crossbar and 0.104 ns on the product.
     - medium
     - Repair after the tree aims at 0.15 ns and the routed database gets a
       setup repair to 0.36 ns, which the routed stage did not run before.
     - Tree, routed and sign-off slack of each group in the release record.
   * - DR-49
     - The share of the port budgets inside the block (3.57 and 3.17 ns)
       was not counted at the real capture pins, and "no logic between" was
       wrong for two controls: ``smp_tvalid`` runs through nine gates into
       the sample writer's slot flop, and ``pk_tready`` ends on the report
       list's clock gate, whose clock arrives 0.77 ns before the register
       mean. The trial left 3.01 and 2.07 ns of room on them.
     - medium
     - Specification sections 15.1 and 19.2 give the share and the worst
       path of each port group with its end (``make port-report``), and the
       integration notes give it for each grade.
     - ``make port-report`` on both grades' final layouts.
   * - DR-50
     - In the trial's routed database one clock pin reads 0.1556 ns at the
       slow corner, over the 0.150 ns limit, on a branch of the butterfly's
       output gate, and the timer's slew report did not list it.
     - medium
     - The own clock-slew check reads every pin of both trees at each corner
       and mode and fails ``make signoff`` where one is over. It runs on
       both grades' layouts. The trial was not a sign-off layout.
     - Own clock-slew check with its planted fault, on both grades.
   * - DR-51
     - Both grades hand off under one cell name and one set of file names,
       so a library holding both cannot tell them apart, and the top gets no
       figures of its own for each grade.
     - medium
     - Both grades stay the cell ``nettle_pse``, so that the top's netlist
       and floorplan take either. Each grade's views lie in a folder of their
       own with a file naming the grade, its period and its commit, and the
       integration notes give each grade's figures.
     - The views of both grades; ``make views-pins``.
   * - DR-52
     - The grade's throughput and power figures were copied from the
       117.5 MHz grade rather than from a run at 7.234 ns.
     - medium
     - The grade's design file runs the bench at 7.234 ns, so its workload,
       power windows and activity are the grade's own, and the figures
       quoted for it come from its sign-off.
     - The grade's sign-off bench, power and ir checks.
   * - DR-53
     - The power targets are not derived on one basis: the clock share of
       0.26 mW scales the measured idle power, the idle target scales the
       target, and 1.05 mW is kept for a stage that is not needed. On one
       basis the target would be about 47.0 mW.
     - low
     - The target of 48.0 mW is the work order's and is kept. The measured
       figure is compared with the stricter 47.0 mW as well.
     - The grade's sign-off power goal.
   * - DR-54
     - Decoupling and grid were sized for 8.51 ns cycles with the passes
       filling 81.7% of them. At 138.24 MHz they fill 6,400 of 9,216 cycles
       (69.4%), so a cycle of a pass draws about 68 mW at the target, 410 pC,
       and the droop on 3,500 pF rises from 111 to 117 mV against 120 mV.
     - low
     - Section 19.5 sizes the decoupling from the grade's measured power,
       and the integration notes give the in-pass current of each grade.
     - The grade's sign-off power, idle and drop figures.
   * - DR-55
     - The synchronizer resolution time was overstated: counted with the
       uncertainty, the stage's clock-to-output and setup, as section 10
       counts it, it is about 6.2 ns at 7.234 ns, not 6.7 ns.
     - low
     - Section 19.2 gives both grades' figures by one method, from the
       timer's stage-to-stage paths.
     - Timing of the ``u_sync_*`` stage paths on both layouts.
   * - DR-56
     - The butterfly's latency was counted as 11 cycles in one place and
       as edges 0 to 10 in another.
     - low
     - Section 19.2 follows section 7.1: read at edge 0, write at edge 10,
       a pass ending 11 cycles after its last read issue.
     - Document.
   * - DR-57
     - With ideal clocks at placement the SRAM reads fail by a fixed
       0.38 ns that only the tree's branch can give, and placement repair
       works on them.
     - low
     - None. The reads close after the tree in both grades, and the placed
       group report is read with that in mind.
     - Group reports of record grade-1.
   * - DR-58
     - ``func.sdc`` reads ``grade_clk_period`` and never unsets it, so a
       session that read ``func_138.sdc`` and then ``func.sdc`` would time
       the 117.5 MHz grade at 7.234 ns.
     - low
     - ``func.sdc`` unsets the variable once it has taken the period.
     - Both files read in one timer session give 7.234 ns and then 8.510 ns.

Checked and found sound in the same review: the segment of 9,216 cycles and
the schedule's 7,518 cycles at most; the SRAM Liberty figures of section 19.2;
the advance's bounds from the SRAM paths (0.44 to 0.49 ns needed for the
coherent memories, 3.27 to 3.47 ns allowed at the slow corner, 1.75 ns at the
fast corner); no exception on the crossbars, the butterfly or the banks;
pulse widths against the 3.617 ns half period; the crossings' bound and the
reset window at a clock ratio of 2.76; the fast hold of 0.160 ns on the
trial; and the arithmetic of both power targets.

8 Findings on the SRAM access energy of release 1.6
===================================================

The order that counts every SRAM access in the block's power figures
(specification, section 20) was reviewed against the statement of work,
release 1.5's specification, records, wrappers and sign-off configurations,
the kit's SRAM Liberty and the sign-off command's notes on power before it
was issued. The banks' reported power fits the square of their enable duty
in both grades, which supports the order's cause (record count-1). Its five
findings are listed below with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-59
     - The sign-off adds one ``[power] macro_mw`` value to every instance of
       a macro. The sample ring and the spectrum memory are the same macro,
       with about 0.4 and 1.1 mW of counted access at 117.5 MHz and 0.15 mW
       and none in idle, so no one value comes within 2% of both, and the
       busier one's value over-counts the pair by about 0.57 mW, more than
       the margin to the restated target.
     - high
     - The power goals are judged by the own checks ``sustained_power`` and
       ``idle_power`` on the counted figure, and the sign-off's power figure
       stands in ``signoff/pending`` under a project key with a ``tool:``
       reason. The busiest instance's counted access per macro
       (``signoff/sram_bound.toml``) serves only as an upper bound in the
       configurations that judge the drop and the current density.
     - The own power checks with their faults (``sustained_power_raised``,
       ``idle_power_raised``, ``sram_accesses_cut``); the drop and current
       density of both grades at the bound (run release-1.6).
   * - DR-60
     - A pass cycle's four bank reads and writes take 237.8 pJ, 198 pC at
       1.2 V, which section 19.5 counted at the duty's share. On the count
       a pass cycle's charge is about 440 pC, 125 mV on 3,500 pF, over the
       120 mV bound, and about 132 mV at the restated 138.24 MHz target.
     - high
     - The decoupling holds 120 mV for one pass cycle at the counted load
       and at each restated target, with the bound's own assumptions. The
       decap target is 4,000 pF in both grades (section 20.3).
     - Section 20.3's derivation; the decap count and its leakage in run
       release-1.6.
   * - DR-61
     - The power run keeps one toggle rate and one duty per pin, so the
       joint enable states cannot be read from it, and multiplying duties
       repeats the error (a bank at 81.7% gives 4.68 mW against 5.71 mW
       counted).
     - medium
     - The count comes from the project's own workload run on the final
       netlist, sampling the SRAM enables before each rising clock edge in
       the printed window, and checks each port's duties and clock rises
       against the power run's activity.
     - ``scripts/sram_energy.py`` and its duty check, seen to fail on a
       record without the busiest port's accesses (fault
       ``sram_accesses_cut`` in run release-1.6).
   * - DR-62
     - The views' slow, typical and fast models take power from the
       sign-off's duties at every corner. A correction at typical energies
       leaves the fast model about 1.7 mW low at 117.5 MHz and 2.6 mW at
       138.24 MHz (a 256x32 read is 34.0 pJ fast against 26.0 typical).
     - medium
     - The count is made at each view corner with that corner's Liberty
       energies, and each corner's model carries its own correction.
     - The views' power per corner against the count (run release-1.6).
   * - DR-63
     - The sample ring is written in idle, two words in every eight beats,
       0.154 mW at 80.0 pJ a write, against about 0.004 mW reported. Idle
       power is low by 0.15 mW in both grades, so the 138.24 MHz grade is
       at about 2.62 mW against its 2.84 mW limit.
     - low
     - Idle is counted like the other windows and restated.
     - The own ``idle_power`` check on the counted figure.

9 Findings on the metal fill of release 1.7
===========================================

The order that fills the block on its own layers and closes both grades with
the fill in their parasitics (specification, section 21) was reviewed
against the statement of work, release 1.6's integration notes, records,
flow scripts and sign-off configurations, the kit's fill rules and fill
scripts, the SRAMs' abstracts and layouts, and the sign-off command's notes
on decks and timing before it was issued. Its five findings are listed below
with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-64
     - The kit's KLayout filler fills only inside a seal ring and switches
       TopMetal1 and TopMetal2 together, so it adds nothing to this block.
       The stock flow's fill with the kit's rules fills TopMetal2 up to the
       die edge, where the top's 10 um straps cross every instance, and the
       abstract, which leaves TopMetal2 free, does not show that fill.
     - high
     - The fill step is the router's fill command with a rules file that
       ``scripts/fill_rules.py`` derives at build time from the kit's, with
       TopMetal2 left out and a band at the outline. The filled GDS holds
       no TopMetal2 shape, and the own density check fails on one.
     - Own check ``density``, seen to fail on the unfilled GDS (fault
       ``fill_removed``, run release-1.7) and on a GDS with one TopMetal2
       box (``OWN_BAD=1``, on the filled trial layout of record fill-1).
   * - DR-65
     - The SRAMs cover 27.6% of the die and take no fill on Metal1 to
       Metal4, so the 35% global minimum needs fill over most of the area
       outside them. The 117.5 MHz grade closed at +0.818 ns against its
       +0.8 ns goal, about 1% of wire capacitance, and had 0.87 mW of power
       headroom, while the fill adds several percent.
     - high
     - The 117.5 MHz grade is the binding case. The fill's cost was
       measured on a trial of release 1.6's layouts first, and the routed
       repair now reads the parasitics with fill, so its margins hold on
       the filled layout. Keep-outs are limited to clock nets and pins, and
       no layer is filled below the deck's minima.
     - Records fill-1 (trial) and fill-2 (closure), and the own checks
       ``fill_timing``, ``sustained_power`` and ``idle_power`` on the filled
       layouts of run release-1.7.
   * - DR-66
     - A repair that judged the sign-off's parasitics with fill would read
       a SPEF that a sign-off run writes after the fill, from an earlier
       run's folder. That file keys no stage and a clean checkout does not
       have it, so ``make signoff`` would build a layout other than the one
       that was closed.
     - medium
     - The routed repair extracts inside its keyed stage, with the
       sign-off's extractor, rules, cut resistances and corner scaling, on
       the layout with the fill that the fill stage would draw, and reads
       no file of an earlier run.
     - The release run from a clean checkout (run release-1.7) and the
       extraction comparison of record fill-1.
   * - DR-67
     - If the extraction leaves the fill out, views built on it describe an
       unfilled block while the filled GDS is placed four times, so the
       chip times insertion delay, clock-to-output and port setup and hold
       on the optimistic side. The counted power comes from the same
       fill-blind run.
     - medium
     - The views, the counted power and the own timing checks take the
       parasitics with fill, extracted by the stated method of section
       21.4. The sign-off's fill-blind figures stand beside them.
     - The views' checks on the filled layouts, and the own power checks
       with the fill's power added (run release-1.7).
   * - DR-68
     - A ``--release`` of over 10,000 cells leaves out the kit's extra DRC
       rules, and the sign-off's density deck fails TM2.c on a block whose
       TopMetal2 belongs to the top, with no waiver.
     - medium
     - The extra rules run in ``make signoff``'s plain sign-off of both
       grades. The configurations keep the density deck off, with the
       reason written in ``signoff/nettle_pse_common.toml`` and the README,
       and the own check covers the block's layers.
     - The sign-off DRC of both grades and the own density check in run
       release-1.7.

Lesser notes taken into the order: ``doc/spares.rst`` is generated, so the
procedure for a change on a filled database is given in the specification,
section 21.6. The kit's Metal1 fill shape does not fit in the full rows, so
section 21.2 states what Metal1 reaches. A keep-out around a clock net on its
own layer alone would leave fill right above and below it, so the keep-out
takes the layers above and below too. The block's own deck sees only windows
inside its outline, so the band is shown on a GDS of two abutted instances.
The capacitance figures in the order are parallel-plate estimates and were
read as such.
