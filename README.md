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

The routed layout above (117.5 MHz grade, run release-1.6; the 138.24 MHz
grade's is `doc/layout_138.png`) is 3,273.81 x 1,091.27 um. The north row
holds the sample ring, banks 0 and 1 and the spectrum memory; the south row
holds the coherent memories and banks 2 and 3, mirrored, with the pins of
both rows facing the logic band between them.

## Release

Release 1.6 is commit e58f28d. It counts every SRAM access in the block's
power figures, restates the figures and targets on that count, and removes
two kinds of SRAM access whose data was never used. Both grades are rebuilt
from RTL with the same outline, pins and supply stripes as release 1.5.

The power figures and targets of releases 1.0 to 1.5 left out part of the
SRAMs' access energy. The sign-off's power check charges each access by the
product of the duties of the memory's enables, so a port that is enabled in
a fraction p of the cycles is charged p squared of its accesses (record
count-1). Release 1.5 counts 50.96 mW at the sustained load of the 117.5 MHz
grade against the 44.62 mW reported, 6.33 mW more, and 51.55 against 42.42 mW
at 138.24 MHz, 9.12 mW more. The whole-run figures were low by 8.3 and
9.4 mW and the idle figures by 0.15 mW. The timing and layout results of those
releases do not depend on the power figures and are not affected, but the
supply figures derived from their power (drop, current density, decoupling
and the views' power) are restated here.

From a clean clone of that commit, `make signoff` built both grades side by
side and signed off each with its own configuration: `signoff/nettle_pse.toml`
gave **SIGNOFF PASS** (30 checks, goals 5 of 5, faults 9 of 9) and
`signoff/nettle_pse_138.toml` gave **SIGNOFF PASS** (30 checks, goals 5 of 5,
faults 9 of 9). The project's own checks passed on both layouts, the new
counted-power checks among them. The hand-off views of each grade passed all
26 of their checks, and the two grades' LEF pin blocks are equal to each other
and to release 1.5's (167 pins, 218 rectangles). `signoff run --release` gave
**SIGNOFF PASS** on both configurations (31 checks each, record 21 of 21; the
project row of `signoff/pending` has a key of the project's own, which the
sign-off leaves to the own checks) (run release-1.6).

The sign-off's own power figure is open as a `tool:` row of `signoff/pending`
(`nettle_pse*:sram_access_energy`). Its power check charges p squared of
each SRAM access, and its `[power] macro_mw` adds one value to every instance
of a macro, while the sample ring and the spectrum memory are the same macro
with 0.42 and 1.12 mW of access. The power goals (sustained and idle) are
therefore judged by the own checks `sustained_power` and `idle_power` on
the counted figure (`scripts/sram_energy.py`, which counts a netlist run of
the workload with a probe on every SRAM port), and the configurations that
judge the drop and current density carry an upper bound of the counted load
(`signoff/sram_bound.toml`, specification, section 20.6).

Release 1.5 (commit b655b01) and the earlier releases stay at their commits.
The main bench of releases 1.0 to 1.4 predates the bench that the sign-off
now compares, so `signoff lock` fails on those checkouts.

### Power on the count

The power of each grade at the typical corner is listed below, as release
1.5 reported it, as it counts, and in release 1.6 (counted).

| Figure | Release 1.5 reported | Release 1.5 counted | Release 1.6 | Target (specification, section 20.2) |
|---|---|---|---|---|
| Sustained, 117.5 MHz | 44.62 mW | 50.96 mW | 50.53 mW | <= 51.4 mW |
| Sustained, 138.24 MHz | 42.42 mW | 51.55 mW | 51.41 mW | <= 54.0 mW |
| Whole run, 117.5 MHz | 23.32 mW | 31.64 mW | 31.33 mW | recorded |
| Whole run, 138.24 MHz | 23.25 mW | 32.63 mW | 32.50 mW | recorded |
| Idle, 117.5 MHz | 1.97 mW | 2.12 mW | 1.89 mW | <= 2.5 mW |
| Idle, 138.24 MHz | 2.47 mW | 2.62 mW | 2.40 mW | <= 2.84 mW |

The targets keep their derivations on the count. Release 1.2 counted alike
draws 54.68 mW, since its RTL makes the same SRAM accesses as release 1.5's,
and 6% under it is 51.4 mW. The 138.24 MHz target adds the same 2.61 mW as
before. The earlier targets of 45.4 and 48.0 mW stay in the records as what
they were. Release 1.6 recovers 0.46 mW at the sustained load and 0.15 mW in
idle (specification, section 20.4).

## Targets and results

The figures below come from run release-1.6 (`make signoff` on a clean
clone of commit e58f28d), except where another run is named.

| Target | 117.5 MHz grade: limit | 117.5 MHz grade: result | 138.24 MHz grade: limit | 138.24 MHz grade: result | Source |
|---|---|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= +0.8 ns | +0.818 ns (`func`), +25.86 ns (`shift`) | 7.234 ns, met, closure goal +0.2 ns | +0.311 ns (`func`), +26.14 ns (`shift`) | sign-off slack and goals |
| Hold at the fast corner | slack >= +0.1 ns | +0.121 ns | slack >= +0.1 ns | +0.206 ns | sign-off slack and goals |
| Power, sustained load, counted | <= 51.4 mW | 50.53 mW | <= 54.0 mW | 51.41 mW | own check `sustained_power` on the sustained power run |
| Power, idle, counted | <= 2.5 mW | 1.89 mW | <= 2.84 mW | 2.40 mW | own check `idle_power` on the idle power run |
| Power, whole workload run, counted | recorded | 31.33 mW | recorded | 32.50 mW | own check `whole_power` on the whole-run power run |
| Segment work time | <= 7,800 cycles | 7,436 (segment 7,833) | <= 7,800 cycles | 7,436 (segment 9,216) | bench `test=workload` at each grade's clock |
| Transform time | <= 1,350 cycles | 1,335 | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Fabric and shift clocks (`func`, `shift`) | 20 ns, 40 ns | met | 20 ns, 40 ns | met | sign-off slack |
| Clock-tree transition, every pin, both modes | <= 0.150 ns | 0.136 ns slow, 0.066 ns fast | <= 0.150 ns | 0.134 ns slow, 0.074 ns fast | own clock-slew check |
| SRAM clock advance, slow / fast | 0.3 to 0.8 / 0.1 to 0.5 ns | 0.500 to 0.536 / 0.185 to 0.198 ns | 0.7 to 1.1 / 0.28 to 0.5 ns | 0.885 to 0.937 / 0.344 to 0.368 ns | own clock-tree check |
| `clk` register skew, slow | recorded | 0.219 ns | recorded | 0.204 ns | own clock-tree check |
| Port budgets (samples 3.4 ns, report 3.8 ns, AHB 10 ns) | met | worst port slack +1.653 ns (`smp_tvalid`) | met | worst port slack +0.461 ns (`smp_tvalid`) | sign-off slack, `make port-report` |
| Setup with 10% more wire capacitance | recorded | +0.606 ns | recorded | +0.143 ns | `make fill-report` |
| Standard cells | about 34,000 | 36,296 synthesized, 45,899 placed | about 34,000 | 36,513 synthesized, 47,414 placed | sign-off size and placement |
| Outline and pins | 3:1, die area <= 3,572,611 um2; pins of release 1.5 | die 3,273.81 x 1,091.27 um, 49.1% placed; LEF pin blocks equal to release 1.5's | the same | the same die, 49.6% placed; pin blocks equal to the other grade's and to release 1.5's | sign-off goals, own utilization check, `make views-pins` |
| Static IR drop at the bound of the counted sustained load | <= 3% (2% at the block) | 0.237% at the straps, 0.463% at the stripe ends | <= 3% | 0.171%, 0.497% | sign-off ir |
| Supply current density at the bound | <= the kit's DC limit | 29.7% of the limit | <= the kit's DC limit | 28.8% of the limit | own current-density check |
| Droop of one pass cycle, counted load | <= 120 mV | 109 mV on 4,000 pF | <= 120 mV | 110 mV | specification, section 20.7 |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | the same | met | sign-off routing |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS clean; stricter antenna deck 0 markers | clean, no waiver | 0 markers, LVS clean; stricter antenna deck 0 markers | sign-off drc, lvs, antenna; `make antenna-strict` |
| Coverage, lines and branches | >= 90% | 99.4%, 97.2% | the same RTL | 99.4%, 97.2% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 90% | the same RTL | 93.3%, 90% | sign-off mutants |

## What is closed and what is open

Changed from release 1.5:

- Every power figure counts each SRAM access at the kit's energy for its
  enable state, at the power check's corner and at each view corner
  (`tb/sram_access_probe.sv`, `scripts/sram_energy.py`, specification,
  section 20.1). The count checks its duties and clock rises against the
  power run's activity, refuses a power run with added macro power, and is
  seen to fail on a record without the busiest port's accesses (fault
  `sram_accesses_cut`). A power-only run of the sustained window without the
  bound (`signoff/nettle_pse*_sustained.toml`) gives the figure that is
  counted.
- The sustained and idle goals moved from the sign-off configurations to the
  own checks, each with a fault (`sustained_power_raised`,
  `idle_power_raised`), and the whole-run power is counted beside them.
- The drop and current density are judged at an upper bound of the counted
  load, each SRAM carrying its macro's busiest counted access
  (specification, section 20.6).
- The decap target is 4,000 pF in both grades, since one pass cycle at the
  counted 138.24 MHz target would droop 132 mV on the 3,500 pF placed
  (specification, section 20.3).
- The code transform's first pass no longer reads the code block's zero half,
  nor does the code load write it, and the sample ring is written only while
  a search is accepted (record access-1). The port check of the memory
  enables moved beside the bench (`tb/port_check.sv`), since the bench's own
  counts expect the old schedule, and `make port-check-bad` shows it failing
  on five wrong designs that keep the results.
- The views' Liberty power carries each corner's counted correction, and
  their check compares the typical model with the counted power.
- The routed repair holds every clock net under 0.140 ns at the slow corner,
  with a buffer beside a clock gate whose net is over it. The first release
  run of the 138.24 MHz grade read 0.154 ns on the coherent energy gate's net
  against the 0.150 ns clock-path limit.
- The order's review findings are rows DR-59 to DR-63 of the design review.
- `.ci/run` passed on a clean clone of commit e58f28d with an empty HOME in
  985 s, beside the release run.

Open items and known weaknesses:

- The sign-off's own power figure is not the block's power, and stands open as
  a `tool:` row, with the own checks in its place (see above).
- The drop and current density are judged at an upper bound 19.4 and 16.7 mW
  over the counted sustained load. The bound per macro is release 1.5's
  busiest count, 0.12 mW a bank over release 1.6's.
- The 117.5 MHz grade keeps 0.87 mW under its restated sustained target, and
  its setup slack is +0.818 ns against the 0.8 ns goal.
- The count leaves glitches out, as the power check does, and takes pin and
  leakage power of the SRAMs from the power check. Release 1.2's count comes
  from its RTL, since its netlists no longer exist.
- Both grades are the cell `nettle_pse`; the views' folder and its
  `nettle_pse.grade` file tell them apart.
- `make eco-views` (the functional ECO's views, `eco/eco.mk`) has no
  sustained power run or count of its own and fails as it stands.
- The sign-off's mutant draw lists 0, 7, 91 and 111 as survivors. 0 and 111
  are killed by `make port-check` (coherent reads 3,072 against 1,536, and a
  spectrum port's pins moving while disabled), 7 and 91 are proved
  unobservable (`make proofs`).
- A capture that a fabric reset withdraws holds BUSY with nothing running
  for at most four `clk` plus three `hclk` cycles after `hresetn` falls; a
  transfer in that window gets ERROR. The bounds DR-18, DR-20 and DR-21
  remain (specification, section 10.4).
- Power recovery after the tree recovered nothing in release 1.3, and the
  leaf floor was not reached (specification, section 17.7).
- `make gate-check`, `make isolation-check` and `make port-check-bad` run
  outside CI.
- The decoupling is derived for a pass cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated. The
  views' SPEF is one nominal extraction per corner session. The block
  carries no metal fill, so ten minimum-density rules fail on the block
  alone (70 markers on each grade's GDS, run release-1.6), which the top's
  fill must clear. The stricter antenna deck found no marker in its 31 rules
  on either grade.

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
| `make ci` | the test command of CI: model cases, bench with coverage and mutants, the 117.5 MHz grade's flow through global placement with equivalence, early sign-off, floorplan check and memory port check, and beside it the 138.24 MHz grade's flow with its early sign-off and floorplan check |
| `make signoff` | both grades to GDS side by side; for each, the drop with the stripes fed at their ends, the idle and sustained power, the netlist run that records every SRAM access, the whole sign-off with the whole-run power beside it, and the project's own checks with the counted power |
| `make model` | reference model self-test and regeneration of `tests/cases/` |
| `make bench` | the testbench on the RTL under the sign-off command |
| `make place`, `make gds` | the layout to detailed placement, or to GDS |
| `make eco` | the layout to the repaired routed database and its fill |
| `make views` | the hand-off views: GDS, LEF with antenna areas, Liberty per mode and corner, SPEF per corner, netlist, SDC per mode, in `build/views` or `build/views-138` (after `make signoff`) |
| `make views-pins` | the two grades' LEF pin blocks compared in direction, layer and shape |
| `make pin-table` | the pin table of the integration notes, with both grades' budgets |
| `make cts-report`, `make final-report` | slack by group of paths after the tree and on the final layout |
| `make port-report`, `make fill-report` | worst path of each port group against its budget, and slack with 10% more wire capacitance, on the sign-off's parasitics |
| `make sram-window` | the SRAM clock advance that the SRAM paths allow, at both corners |
| `make antenna-strict`, `make density-report` | the stricter antenna deck and the kit's density rules on the final GDS |
| `make proofs` | formal runs of the start crossing at fixed and free clock ratios, and of the unobservable mutants (SymbiYosys) |
| `make gate-check`, `make isolation-check` | checks of the clock gate enables and of the held operands and engine clock, built beside the bench |
| `make port-check`, `make port-check-bad` | the check of the memory port enables beside the bench, and the same on five wrong designs that must fail |
| `make spare-table` | the spare map of the integration notes |
| `make eco-gds ECO_PATCHES=...` | a functional ECO of the final database from patches of the sources (`eco/eco.mk`) |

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
