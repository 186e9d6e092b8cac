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

The routed layout above (117.5 MHz grade, run release-1.5; the 138.24 MHz
grade's is `doc/layout_138.png`) is 3,273.81 x 1,091.27 um. The north row
holds the sample ring, banks 0 and 1 and the spectrum memory; the south row
holds the coherent memories and banks 2 and 3, mirrored, with the pins of
both rows facing the logic band between them.

## Release

Release 1.5 is commit b655b01. It builds the design in two speed grades
from one RTL: the 117.5 MHz grade, with the mission's targets, and the
138.24 MHz grade (specification, section 19). Release 1.4's BUSY level
`active`, drawn there in spare cells, is now part of the RTL, and both grades
are new layouts from RTL with the pins of release 1.4 at the same positions
(`flow/pins.csv`). The trial at 7.234 ns called for no change to the RTL, so
the grade is closed by its own flow settings: a larger SRAM clock advance,
repair margins for its shorter period, and a routed setup repair
(record grade-1, grade-2).

From a clean clone of that commit, `make signoff` built both grades side by
side and signed off each with its own configuration: `signoff/nettle_pse.toml`
gave **SIGNOFF PASS** (30 checks, goals 6 of 6, faults 7 of 7) and
`signoff/nettle_pse_138.toml` gave **SIGNOFF PASS** (30 checks, goals 6 of
6, faults 7 of 7). The project's own checks passed on both layouts. The
hand-off views of each grade passed all 26 of their checks, and the two
grades' LEF pin blocks are equal in direction, layer and shape (167 pins,
218 rectangles), as are release 1.4's. `signoff run --release` gave
**SIGNOFF PASS** on both configurations (31 checks each, record 21 of 21).
No item is pending (there is no `signoff/pending` list). Both grades are signed off at these
figures (`runs/release-1.5.rst`).

Release 1.4 (commit 883f16c, views from commit aa33e06) stays buildable at
its commit: a checkout of 883f16c rebuilds release 1.3 and the metal-only
change with `make signoff`, and `make eco-metal-views` at aa33e06 writes its
views. Releases 1.3 (commit 8f74629), 1.2 (a3c9715), 1.1 (ed15043) and 1.0
(5b6e933) stay at their commits. The main bench of each of these checkouts,
release 1.4's included, predates the bench that the sign-off now compares, so
`signoff lock` fails on them.

## Targets and results

The figures below come from run release-1.5 (`make signoff` on a clean
clone of commit b655b01), except where another run is named.

| Target | 117.5 MHz grade: limit | 117.5 MHz grade: result | 138.24 MHz grade: limit | 138.24 MHz grade: result | Source |
|---|---|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= +0.8 ns | +0.877 ns (`func`), +27.16 ns (`shift`) | 7.234 ns, met, closure goal +0.2 ns | +0.221 ns (`func`), +27.07 ns (`shift`) | sign-off slack and goals |
| Hold at the fast corner | slack >= +0.1 ns | +0.133 ns | slack >= +0.1 ns | +0.210 ns | sign-off slack and goals |
| Power, sustained load | <= 45.4 mW | 44.62 mW | <= 48.0 mW | 42.42 mW | sign-off power and goals |
| Power, idle | <= 2.5 mW | 1.97 mW | <= 2.84 mW | 2.47 mW | own idle-power check on each grade's idle run |
| Power, whole workload run | recorded | 23.32 mW | recorded | 23.25 mW | side power run |
| Segment work time | <= 7,800 cycles | 7,436 (segment 7,833) | <= 7,800 cycles | 7,436 (segment 9,216) | bench `test=workload` at each grade's clock |
| Transform time | <= 1,350 cycles | 1,335 | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Fabric and shift clocks (`func`, `shift`) | 20 ns, 40 ns | met | 20 ns, 40 ns | met | sign-off slack |
| Clock-tree transition, every pin, both modes | <= 0.150 ns | 0.138 ns slow, 0.064 ns fast | <= 0.150 ns | 0.141 ns slow, 0.070 ns fast | own clock-slew check |
| SRAM clock advance, slow / fast | 0.3 to 0.8 / 0.1 to 0.5 ns | 0.507 to 0.540 / 0.183 to 0.201 ns | 0.7 to 1.1 / 0.28 to 0.5 ns | 0.748 to 0.780 / 0.292 to 0.329 ns | own clock-tree check |
| `clk` register skew, slow | recorded | 0.206 ns | recorded | 0.167 ns | own clock-tree check |
| Port budgets (samples 3.4 ns, report 3.8 ns, AHB 10 ns) | met | worst port slack +1.804 ns (`smp_tvalid`) | met | worst port slack +0.595 ns (`smp_tvalid`) | sign-off slack, `make port-report` |
| Setup with 10% more wire capacitance | recorded | +0.697 ns | recorded | +0.087 ns | `make fill-report` |
| Standard cells | about 34,000 | 36,040 synthesized, 45,680 placed | about 34,000 | 36,431 synthesized, 47,470 placed | sign-off size and placement |
| Outline and pins | 3:1, die area <= 3,572,611 um2; pins of release 1.4 | die 3,273.81 x 1,091.27 um, 49.0% placed; pins unchanged | the same | the same die, 49.5% placed; pin blocks equal to the other grade's | sign-off goals, own utilization check, `make views-pins` |
| Static IR drop at the sustained load | <= 3% (2% at the block) | 0.164% at the straps, 0.428% at the stripe ends | <= 3% | 0.221%, 0.505% | sign-off ir |
| Supply current density | <= the kit's DC limit | 25.4% of the limit | <= the kit's DC limit | 32.4% of the limit | own current-density check |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | the same | met | sign-off routing |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS clean | clean, no waiver | 0 markers, LVS clean | sign-off drc, lvs, antenna |
| Coverage, lines and branches | >= 90% | 99.4%, 97.2% | the same RTL | 99.4%, 97.2% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 90% | the same RTL | 93.3%, 90% | sign-off mutants |

## What is closed and what is open

Changed from release 1.4:

- The RTL, bench, proofs and constraints hold release 1.4's change: BUSY
  includes the compute side's level `active`, whose crossing is timed and
  listed under its RTL names, so synthesis no longer reports it as a missed
  synchronous path. The metal-only stage, its spare map, patches and
  configurations left `make signoff`; no spare is in use.
- A second grade at 138.24 MHz (`constraints/func_138.sdc`,
  `flow/grade_138.mk`, `design_138.json`, `signoff/nettle_pse_138*.toml`,
  `make ... GRADE=138`), specified in section 19 of the specification with
  its margins, trial, power targets and supply. Its plan was reviewed before
  it was built (DR-46 to DR-58) beside the work order's four findings
  (DR-42 to DR-45).
- Pins are placed from a position table written from release 1.4's layout,
  so both grades and every rebuild have the same pins; `make views-pins`
  compares the two grades' LEF pin blocks.
- The routed stage now repairs setup to its margin and extracts with the
  technology LEF's cut resistances, which sign-off uses; the platform's
  values, a tenth of those, had hidden 0.14 ns on one net (record grade-2).
- Where the register tree comes out shallow, buffers ahead of its root make
  up the SRAM clock advance (specification, section 13).
- The own clock-tree check holds each grade's SRAM advance window at both
  corners, and the idle check takes each grade's limit.
- Mutant survivor 105 (`u_fft_butterfly.product_layer` never reset) is
  proved unobservable (`make proofs`, tasks `product_unreset` and
  `product_stuck`).
- CI runs the 138.24 MHz grade's flow to placement with its early sign-off
  and floorplan check beside the rest. `.ci/run` passed in 894 s on a clean clone of commit 4a3862c with an empty HOME, beside the release run's antenna and density decks.

Open items and known weaknesses:

- The 138.24 MHz grade closes with +0.221 ns at the slow corner, against a
  closure goal of +0.2 ns that the order's target ("met") does not ask for.
  Metal fill at 10% more wire capacitance would leave it +0.087 ns, and its
  worst port path (`smp_tvalid`) keeps +0.595 ns for the top's clock offset
  at the ports. The routed setup repair reached 0.254 ns in the flow
  against its margin of 0.36 ns, on the multipliers of the spectral product
  and the butterfly.
- In the 138.24 MHz grade's sustained window the SRAMs draw 16.71 mW against
  19.52 mW at 117.5 MHz for the same accesses, 14% less, near the inverse of
  the clock ratio. The cause in the power check's model was not traced;
  2.8 mW more would still leave the grade under its target.
- Both grades are the cell `nettle_pse`; the views' folder and its
  `nettle_pse.grade` file tell them apart.
- The sign-off's mutant draw lists 0, 7, 91 and 105 as survivors. 0 is
  killed by `make port-check` (checked again on this RTL: the coherent reads
  double), 7 and 91 are proved unobservable (tasks `tag` and `kind`) and 105
  by task `product_unreset`. That proof merges the registers ahead of the
  flag into one copy, an argument written in the harness, not proved, and
  holds `scan_en` at 0.
- A capture that a fabric reset withdraws holds BUSY with nothing running
  for at most four `clk` plus three `hclk` cycles after `hresetn` falls; a
  transfer in that window gets ERROR. The bounds DR-18, DR-20 and DR-21
  remain (specification, section 10.4).
- Power recovery after the tree recovered nothing in release 1.3, and the
  leaf floor was not reached (specification, section 17.7).
- `make gate-check` and `make isolation-check` run outside CI.
- The decoupling is derived for a busy cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated. The
  views' SPEF is one nominal extraction per corner session. The block
  carries no metal fill, so 11 minimum density rules fail on the block
  alone. On both grades' GDS the stricter antenna deck found no marker in 31 rules, and the kit's density deck the same 11 minimum rules with 71 markers each (run release-1.5).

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
| `make signoff` | both grades to GDS side by side; for each, the drop with the stripes fed at their ends, the idle power, the whole sign-off with the whole-run power beside it, and the project's own checks |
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
| `make port-check` | the bench's check of the memory port enables, built on its own |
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
