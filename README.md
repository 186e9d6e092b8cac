# Nettle-PSE path searcher macro

Nettle-PSE is the uplink path searcher of a WCDMA base-station receiver,
built as one flat hard macro, `nettle_pse`, on IHP SG13G2. It correlates two
receive antennas against the long scrambling code over 512 lags at half-chip
spacing by overlap-save with 1,024-point transforms, accumulates coherently
(1 to 8 segments) and noncoherently (1 to 16 periods), and reports the
strongest lags of each search on an AXI4-Stream port. The register file sits
on a 50 MHz AHB-Lite fabric clock. The block holds about 34,000 standard
cells and eight SRAMs.

The same RTL is built in two speed grades with the same outline, pins and
supply stripes, so that the chip's strip takes either: the 117.5 MHz grade
(`nettle_pse`, the mission's targets) and the 138.24 MHz grade
(`nettle_pse_138`, 36 times the chip rate, for a derivative that clocks the
compute domain from its system clock).

![Routed layout](doc/layout.png)

The routed layout above (117.5 MHz grade, run release-1.8; the
138.24 MHz grade's is `doc/layout_138.png`) is 3,273.81 x 1,091.27 um. The
north row holds the sample ring, banks 0 and 1 and the spectrum memory; the
south row holds the coherent memories and banks 2 and 3, mirrored, with the
pins of both rows facing the logic band between them.

## Release

Release 1.8 is commit 01b0c32. It mends two defects of the RTL and one of
the flow, and rebuilds, signs off and hands off both grades:

- The long scrambling code is that of 3GPP TS 25.213, section 4.3.2.2: the y
  sequence starts at all ones in the RTL, the reference model and the
  specification (section 5). Release 1.7 and earlier started it with
  y(24) = 0 and so searched for another code than a terminal sends. Every
  report changes, and the test cases were written again by the model.
- A quarter that completes while the last segment of a search is worked,
  its wait for the code generator included, now ends the search in an
  overrun, as it does for every other segment (specification, section 6.5).
  Beats faster than one every five cycles could otherwise overwrite the
  last segment's samples and give a wrong report with OK set. The bench's
  overrun run holds both cases.
- The functional ECO of each grade is timed with that grade's constraints
  and kept in its own folder (`build/eco`, `build/eco-138`).
- The routed repair's shift session repairs hold to 0.16 ns in both grades,
  since its hold cells at the 138.24 MHz grade's functional margin cost that
  grade's functional setup 0.14 ns (record shift-hold-1).

The outline, pins, supply stripes and feed points, fill rules and targets
are those of release 1.7. Run release-1.8 (record release-1.8) gives every
figure below unless another run is named.

From a clean clone of that commit, `make signoff` built both grades from RTL
side by side, filled them, and signed off each with its own configuration:
`signoff/nettle_pse.toml` gave **SIGNOFF PASS** (29 checks, goals 5 of 5,
faults 11 of 11) and `signoff/nettle_pse_138.toml` gave **SIGNOFF PASS** (29
checks, goals 5 of 5, faults 11 of 11). These runs reported the lock check as
not applicable where the clone lay; it passed when run alone on the same
clone, and in the `--release` runs. The sign-off's DRC ran the kit's main and
extra rules on the filled GDS of each grade with no marker, and its LVS found
no open and no short with the fill on the GDS. The project's own checks
passed on both layouts, and the stricter antenna deck found no marker in its
31 rules. The hand-off views of each grade passed all 26 of their checks, and
the two grades' LEF pin blocks are equal to each other (167 pins, 218
rectangles). `signoff run --release` gave **SIGNOFF PASS** on both
configurations (31 checks each, lock 3 of 3, record 21 of 21). `.ci/run`
passed on a clean clone of commit 01b0c32 with an empty HOME in 1,074 s,
beside the release run.

The sign-off's extraction leaves the fill out (record fill-1), so the
sign-off's timing, clock and power figures are those of the block without its
fill. That is open as a `tool:` row of `signoff/pending`
(`nettle_pse*:fill_parasitics`). The project's parasitics with fill come from
the sign-off's own extractor, rules, cut resistances and corner scaling on a
copy of the final DEF whose fill is drawn as ground shapes (specification,
section 21.4). They give the own checks `fill_timing`, `clock_slew` and
`clock_tree`, the counted power and the views. The tables below say which
figure includes the fill.

The sign-off's density deck stays off in the configurations
(`signoff/nettle_pse_common.toml`): its TopMetal2 rules cannot pass on a
block whose TopMetal2 belongs to the top, whose straps cross every instance.
The own check `density` runs the kit's density deck on each grade's filled GDS
and fails on any marker of a rule on the block's layers, on any TopMetal2
shape and on an unread report (fault `fill_removed`, the unfilled GDS). The
sign-off's own power figure stays open as before
(`nettle_pse*:sram_access_energy`), with the counted power in its place.

Release 1.7 (commit f9fc370) and the earlier releases stay at their commits.
The functional ECO's views were built in release 1.4 (commit 883f16c, views at
aa33e06). No script or patch of an earlier ECO or metal change is part of the
build.

### Density with fill

The kit's density deck read each layer over the whole die as listed below
(own check `density`, release 1.7 from run release-1.7). `make density-pair`
placed two instances of each grade at the chip's pitch: every window of
800 x 800 um met the deck's 25% minimum and 75% maximum on Metal1 to Metal5,
the lowest at 28.4% (117.5 MHz) and 27.6% (138.24 MHz), the highest at
61.4%, and the deck found no marker of the block's rules on either pair. The
picture `doc/layout_fill.png` shows the fill beside banks 2 and 3, drawn
from the 117.5 MHz grade's GDS (`make fill-image`), since the layout picture
above is drawn from the DEF without it.

| Layer | 117.5 MHz, 1.7 | 117.5 MHz, 1.8 | 138.24 MHz, 1.7 | 138.24 MHz, 1.8 | Deck, min / max |
|---|---|---|---|---|---|
| Metal1 | 38.97% | 38.93% | 39.15% | 39.15% | 35% / 60% |
| Metal2 | 42.91% | 42.90% | 42.25% | 42.42% | 35% / 60% |
| Metal3 | 43.59% | 43.52% | 43.08% | 43.07% | 35% / 60% |
| Metal4 | 45.00% | 45.05% | 43.86% | 44.20% | 35% / 60% |
| Metal5 | 46.47% | 46.35% | 45.96% | 46.64% | 35% / 60% |
| TopMetal1 | 32.68% | 32.48% | 32.42% | 32.08% | 25% / 70% |
| TopMetal2 | 0% | 0% | 0% | 0% | left to the chip |

### Timing and power against release 1.7

The figures below are release 1.7's with fill (run release-1.7) and release
1.8's on the sign-off's parasitics without fill and on the parasitics with
fill.

| Figure | 117.5 MHz: 1.7 with fill | 1.8 without fill | 1.8 with fill | 138.24 MHz: 1.7 with fill | 1.8 without fill | 1.8 with fill | Target (117.5 / 138.24) |
|---|---|---|---|---|---|---|---|
| Setup, slow, `func` | +0.916 ns | +0.960 ns | +0.928 ns | +0.344 ns | +0.374 ns | +0.335 ns | >= +0.8 / goal >= +0.2 |
| Hold, fast | +0.158 ns | +0.161 ns | +0.161 ns | +0.212 ns | +0.161 ns | +0.166 ns | >= +0.1 |
| Worst port path, setup, slow | +1.124 ns | +1.362 ns | +1.087 ns | +0.555 ns | +0.619 ns | +0.424 ns | >= 0 |
| Clock-path slew, worst pin, slow | 0.144 ns | not read | 0.142 ns | 0.140 ns | not read | 0.142 ns | <= 0.150 ns |
| Sustained power, counted | 50.55 mW | 49.74 mW | 50.03 mW | 51.35 mW | 51.45 mW | 51.76 mW | <= 51.4 / <= 54.0 |
| Idle power, counted | 1.90 mW | 1.89 mW | 1.91 mW | 2.36 mW | 2.54 mW | 2.57 mW | <= 2.5 / <= 2.84 |
| Whole run, counted | 31.35 mW | 30.88 mW | 31.07 mW | 32.45 mW | 32.60 mW | 32.79 mW | recorded |

The hold of the 138.24 MHz grade reads 0.161 ns in the shift mode, which its
shift session now repairs to 0.16 ns, and 0.165 ns in the functional mode,
whose session repairs to 0.22 ns except where a hold cell would take the
setup it protects. Its idle power rose by 0.21 mW with the new
clock tree, within its target; the cause was not traced further.

## Targets and results

The figures below come from run release-1.8 (`make signoff` on a clean
clone of commit 01b0c32), except where another run is named. Figures marked
"with fill" read the parasitics with fill; the sign-off's slack and power are
without it.

| Target | 117.5 MHz grade: limit | 117.5 MHz grade: result | 138.24 MHz grade: limit | 138.24 MHz grade: result | Source |
|---|---|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= +0.8 ns | +0.960 ns (`func`), +0.928 ns with fill | 7.234 ns, met, closure goal +0.2 ns | +0.374 ns (`func`), +0.335 ns with fill | sign-off slack and goals; own check `fill_timing` |
| Hold at the fast corner, both modes | slack >= +0.1 ns | +0.161 ns, +0.161 ns with fill | slack >= +0.1 ns | +0.161 ns, +0.166 ns with fill | sign-off slack and goals; own check `fill_timing` |
| Permutation network: setup met with no timing exceptions on its paths | met, no exception | read crossbar +3.291 ns, write crossbar +1.701 ns with fill; no exception covers a path that starts in the network or passes through its logic | the same | +2.427 ns and +1.126 ns with fill; no exception | `make fill-report` (groups `xbar_read`, `xbar_write`); `scripts/list_exceptions.tcl` on both modes (record release-1.8, section 6); sign-off `exceptions` |
| Power, sustained load, counted with fill | <= 51.4 mW | 50.03 mW | <= 54.0 mW | 51.76 mW | own check `sustained_power` |
| Power, idle, counted with fill | <= 2.5 mW | 1.91 mW | <= 2.84 mW | 2.57 mW | own check `idle_power` |
| Power, whole workload run, counted with fill | recorded | 31.07 mW | recorded | 32.79 mW | own check `whole_power` |
| Segment work time | <= 7,800 cycles | 7,436 (segment 7,833) | <= 7,800 cycles | 7,436 (segment 9,216) | bench `test=workload` at each grade's clock |
| Transform time | <= 1,350 cycles | 1,335 | <= 1,350 cycles | 1,335 | bench `test=workload`; every run that reads PERF holds it to 1,335 (record bench-perf-1) |
| Fabric and shift clocks (`func`, `shift`) | 20 ns, 40 ns | met | 20 ns, 40 ns | met | sign-off slack |
| Clock-tree transition, every pin, both modes, with fill | <= 0.150 ns | 0.142 ns slow, 0.072 ns fast | <= 0.150 ns | 0.142 ns slow, 0.089 ns fast | own clock-slew check |
| SRAM clock advance with fill, slow / fast | 0.3 to 0.8 / 0.1 to 0.5 ns | 0.644 to 0.672 / 0.261 to 0.293 ns | 0.7 to 1.1 / 0.28 to 0.5 ns | 0.785 to 0.818 / 0.282 to 0.319 ns | own clock-tree check |
| `clk` register skew, slow, with fill | recorded | 0.122 ns | recorded | 0.172 ns | own clock-tree check |
| Port budgets (samples 3.4 ns, report 3.8 ns, AHB 10 ns) | met | worst port path +1.362 ns, +1.087 ns with fill | met | +0.619 ns, +0.424 ns with fill | sign-off slack, `make fill-report` |
| Metal density, block's layers | the kit's deck, no marker | met, Metal2 to Metal5 at 42.9 to 46.4% | the same | met, 42.4 to 46.6% | own check `density` |
| Standard cells | about 34,000 | 36,296 synthesized, 45,501 placed | about 34,000 | 36,535 synthesized, 47,245 placed | sign-off size and placement |
| Outline and pins | 3:1, die area <= 3,572,611 um2; pins of release 1.7 | die 3,273.81 x 1,091.27 um, 48.8% placed; LEF pin blocks equal to the other grade's, pin table unchanged in every row | the same | the same die, 49.5% placed; pin blocks equal to the other grade's | sign-off goals, own utilization check, `make views-pins`, `make pin-table` |
| Static IR drop at the bound of the counted sustained load | <= 3% (2% at the block) | 0.173% at the straps | <= 3% | 0.216% | sign-off ir |
| Supply current density at the bound | <= the kit's DC limit | 29.9% of the limit | <= the kit's DC limit | 34.8% of the limit | own current-density check |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | the same | met | sign-off routing |
| DRC, LVS, antennas | clean, no waiver | 0 markers (main and extra rules, with fill), LVS clean; stricter antenna deck 0 markers | clean, no waiver | the same | sign-off drc, lvs, antenna; `make antenna-strict` in `make signoff` |
| Coverage, lines and branches | >= 90% | 99.4%, 97.2% | the same RTL | 99.4%, 97.2% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 90.0%, 90.0% | the same RTL | 90.0%, 90.0% | sign-off mutants |

## What is closed and what is open

Changed from release 1.7:

- The code generator, the reference model and the specification start the y
  sequence at all ones, and the test cases are the model's with that state.
  Before the change the bench failed all 12 runs on the new cases.
- The last segment of a search is protected against an overrun as the others
  are (`rtl/seg_sched.sv`, and the reference copy in `tb/gate_reference.sv`).
  The bench's overrun run gained two cases, which fail on the earlier
  scheduler with a whole report and OK set.
- The functional ECO takes the grade's constraints and folder (`eco/eco.mk`).
  `make eco-gds GRADE=138` with a comment-only patch timed the grade at
  7.234 ns and left the final DEF bit-equal to the base layout's.
- The routed repair's shift session keeps 0.16 ns (`ECO_SHIFT_HOLD_MARGIN` in
  `flow/routed.mk`).
- The model's correlation self-test takes code 0x1234's block 5, since block 3
  saturates a product with the standard's code.
- The documents give DONE's latency of eleven `clk` cycles, the edges at
  which each domain leaves reset and what it drops there, that a fabric reset
  keeps OVERRUN, the cycle in which a search is accepted, the resets of the
  report stream and the bus, that `hclk` may stop between transfers, and the
  pin channel of about 218 um.

Changed since release 1.8, in the testbench only (the layouts and their
figures are release 1.8's):

- Every bench run that reads PERF after a search holds the largest transform
  time to the 1,335 cycles of the specification's section 6.2. A copy of the
  RTL whose transform timer does not count fails the eight runs that read
  PERF (record bench-perf-1). `.ci/run` passed on a clean clone of commit
  1b31454 with an empty HOME in 1,362 s, over the 20 minutes aimed at; the
  memory port check's bench build alone took 672 s, and the same build
  took as long on commit 1169e6d, before the change (record bench-perf-1).

Open items and known weaknesses:

- The sign-off's timing and power are without the fill (`tool:` row), with
  the own checks on the parasitics with fill in their place.
- Floating fill was not extracted: the grounded method is an upper bound on
  the fill's capacitance and its margin over floating fill was not measured.
- The spectral product saturates at least one bin in most noise-like
  segments (86 of 150 random segments in the model), as the specification's
  datapath does; its effect on detection was not measured (record
  release-1.8, section 7).
- The sign-off's `rtl` check rests 676 of its 16,031 compare points
  (`u_coh_accum.square_imag`) on random cycles rather than a proof; the
  `equiv` check passed in full.
- The slow and fast views' power takes the kit's SRAM models, under which
  part of the pins keep no workload activity; only the typical model is held
  to the sign-off's power.
- The functional ECO's own repair (`flow/eco_functional.tcl`) extracts
  without fill, and the ECO flow ran only with comment-only patches.
- The abstracts were compared between the two grades and the pin table was
  written again, but not with release 1.7's abstracts, whose views were not
  built again.
- The sign-off's own power figure is not the block's power, and stands open
  as a `tool:` row, with the own counted power in its place.
- The drop and current density are judged at an upper bound of the counted
  sustained load, from release 1.5's busiest count per macro.
- The count leaves glitches out, as the power check does.
- Both grades are the cell `nettle_pse`; the views' folder and its
  `nettle_pse.grade` file tell them apart.
- The sign-off's mutant draw lists 0, 7, 10, 91 and 105 as survivors. 0 is
  killed by `make port-check` and 10 by `make isolation-check`; 7, 91 and
  105 are proved unobservable (`make proofs`).
- A capture that a fabric reset withdraws holds BUSY with nothing running
  for at most four `clk` plus three `hclk` cycles after `hresetn` falls; the
  bounds DR-18, DR-20 and DR-21 remain (specification, section 10.4).
- Power recovery after the tree recovered nothing in release 1.3, and the
  leaf floor was not reached (specification, section 17.7).
- `make gate-check`, `make isolation-check`, `make port-check-bad` and
  `make proofs` run outside CI; the first, second and fourth passed on the
  release's RTL (record release-1.8, section 6).
- CI took 1,362 s on commit 1b31454 on the machine of record bench-perf-1,
  over the 20 minutes aimed at, most of it in building the benches.
- The decoupling is derived for a pass cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated.

The block is flat, with no hardened partition inside it, so there is no
hierarchy to time flat: the sign-off timing above is already the whole
block's.

## Building

The flow needs the installed `signoff` command (the project's sign-off), the
IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in `$FLOW_HOME`,
Verilator, Python 3 with numpy, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions.
`build/` may be a link to a cache folder. Every layout target builds the
117.5 MHz grade, and with `GRADE=138` the 138.24 MHz grade in
`build/flow-138`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model cases, bench with coverage and mutants, the 117.5 MHz grade's flow through global placement with equivalence, early sign-off, floorplan check, memory port check and the fill scripts' check, and beside it the 138.24 MHz grade's flow with its early sign-off and floorplan check |
| `make signoff` | both grades to GDS side by side; for each, the drop with the stripes fed at their ends, the idle and sustained power, the netlist run that records every SRAM access, the whole sign-off with the whole-run power and the stricter antenna deck beside it, and the project's own checks with the counted power and the density |
| `make model` | reference model self-test and regeneration of `tests/cases/` |
| `make bench` | the testbench on the RTL under the sign-off command |
| `make place`, `make gds` | the layout to detailed placement, or to GDS |
| `make eco`, `make fill` | the layout to the repaired routed database and its filler cells, and to its metal fill |
| `make views` | the hand-off views: GDS, LEF with antenna areas, Liberty per mode and corner, SPEF per corner, netlist, SDC per mode, in `build/views` or `build/views-138` (after `make signoff`) |
| `make views-pins` | the two grades' LEF pin blocks compared in direction, layer and shape |
| `make pin-table` | the pin table of the integration notes, with both grades' budgets |
| `make cts-report`, `make final-report` | slack by group of paths after the tree and on the final layout |
| `make port-report`, `make fill-report` | worst path of each port group against its budget on the parasitics with fill, and slack by group without and with fill |
| `make sram-window` | the SRAM clock advance that the SRAM paths allow, at both corners |
| `make antenna-strict`, `make density-report` | the stricter antenna deck and the kit's density rules on the final GDS |
| `make density-pair` | two instances at the chip's pitch, with the kit's density deck and every window's density (`scripts/density_checks.mk`) |
| `make fill-image` | a picture of the metal fill in a window of the GDS |
| `make fill-scripts-check` | the fill scripts on small good and bad inputs |
| `make proofs` | formal runs of the start crossing at fixed and free clock ratios, and of the unobservable mutants (SymbiYosys) |
| `make gate-check`, `make isolation-check` | checks of the clock gate enables and of the held operands and engine clock, built beside the bench |
| `make port-check`, `make port-check-bad` | the check of the memory port enables beside the bench, and the same on five wrong designs that must fail |
| `make spare-table` | the spare map of the integration notes |
| `make eco-gds ECO_PATCHES=...` | a functional ECO from patches of the sources, on the database before fill, filled again (`eco/eco.mk`), in `build/eco` or, with `GRADE=138`, `build/eco-138` |

## Documents

- `doc/specification.rst`: the block's specification, with the arithmetic,
  schedule, memories, crossings, floorplan, clocking and both grades.
- `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: placement, pins, power, clocks, resets, scan and
  views of each grade for the chip's integrators.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step.
