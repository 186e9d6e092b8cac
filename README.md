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

The routed layout above (117.5 MHz grade, run release-1.7; the
138.24 MHz grade's is `doc/layout_138.png`) is 3,273.81 x 1,091.27 um. The
north row holds the sample ring, banks 0 and 1 and the spectrum memory; the
south row holds the coherent memories and banks 2 and 3, mirrored, with the
pins of both rows facing the logic band between them.

## Release

Release 1.7 is commit f9fc370. It delivers the block with metal fill on its
own layers, Metal1 to Metal5 and TopMetal1, and closes, signs off and hands
off both grades on the filled layout. The function, RTL, bench, outline,
pins, supply stripes and targets are those of release 1.6.

From a clean clone of that commit, `make signoff` built both grades from RTL
side by side, filled them, and signed off each with its own configuration:
`signoff/nettle_pse.toml` gave **SIGNOFF PASS** (30 checks, goals 5 of 5,
faults 11 of 11) and `signoff/nettle_pse_138.toml` gave **SIGNOFF PASS** (30
checks, goals 5 of 5, faults 11 of 11). The sign-off's DRC ran the kit's main
and extra rules (862 rules) on the filled GDS of each grade with no marker,
and its LVS found no open and no short with the fill on the GDS. The project's
own checks passed on both layouts, the density, fill timing and counted power
with fill among them, and the stricter antenna deck found no marker in its 31
rules. The hand-off views of each grade passed all 26 of their checks, and the
two grades' LEF pin blocks are equal to each other and to release 1.6's (167
pins, 218 rectangles). `signoff run --release` gave **SIGNOFF PASS** on both
configurations (31 checks each, record 21 of 21) (run release-1.7). `.ci/run`
passed on a clean clone of commit f9fc370 with an empty HOME in 873 s.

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

Release 1.6 (commit e58f28d) and the earlier releases stay at their commits.
The functional ECO's views were built in release 1.4 (commit 883f16c, views at
aa33e06); `make eco-views` is gone, since an ECO's views need sign-off power
runs and counts of their own.

### Density without and with fill

The kit's density deck read each layer over the whole die as listed below
(release 1.6 without fill, run release-1.6; release 1.7 with fill, run
release-1.7). Every window of 800 x 800 um meets the deck's 25% minimum and
75% maximum on Metal1 to Metal5; the lowest read 28.9% at 117.5 MHz and
28.3% at 138.24 MHz, and the highest 61.2% (record release-1.7). The picture
`doc/layout_fill.png` shows the fill beside banks 2 and 3, drawn from the
117.5 MHz grade's GDS (`make fill-image`), since the layout picture above is
drawn from the DEF without it.

| Layer | 117.5 MHz, 1.6 | 117.5 MHz, 1.7 | 138.24 MHz, 1.6 | 138.24 MHz, 1.7 | Deck, min / max |
|---|---|---|---|---|---|
| Metal1 | 36.04% | 38.97% | 36.18% | 39.15% | 35% / 60% |
| Metal2 | 14.07% | 42.91% | 14.41% | 42.25% | 35% / 60% |
| Metal3 | 16.74% | 43.59% | 16.97% | 43.08% | 35% / 60% |
| Metal4 | 16.11% | 45.00% | 16.71% | 43.86% | 35% / 60% |
| Metal5 | 9.84% | 46.47% | 10.05% | 45.96% | 35% / 60% |
| TopMetal1 | 2.87% | 32.68% | 2.87% | 32.42% | 25% / 70% |
| TopMetal2 | 0% | 0% | 0% | 0% | left to the chip |

### Timing and power before and after fill

The figures below are release 1.6's (no fill), and release 1.7's on the
sign-off's parasitics without fill and on the parasitics with fill (run
release-1.7).

| Figure | 117.5 MHz: 1.6 | 1.7 without fill | 1.7 with fill | 138.24 MHz: 1.6 | 1.7 without fill | 1.7 with fill | Target (117.5 / 138.24) |
|---|---|---|---|---|---|---|---|
| Setup, slow, `func` | +0.818 ns | +0.941 ns | +0.916 ns | +0.311 ns | +0.388 ns | +0.344 ns | >= +0.8 / goal >= +0.2 |
| Hold, fast | +0.121 ns | +0.160 ns | +0.158 ns | +0.206 ns | +0.212 ns | +0.212 ns | >= +0.1 |
| Worst port path, setup, slow | +1.653 ns | +1.486 ns | +1.124 ns | +0.461 ns | +0.638 ns | +0.555 ns | >= 0 |
| Clock-path slew, worst pin, slow | 0.136 ns | 0.143 ns | 0.144 ns | 0.134 ns | 0.140 ns | 0.140 ns | <= 0.150 ns |
| Sustained power, counted | 50.53 mW | 50.23 mW | 50.55 mW | 51.41 mW | 51.04 mW | 51.35 mW | <= 51.4 / <= 54.0 |
| Idle power, counted | 1.89 mW | 1.88 mW | 1.90 mW | 2.40 mW | 2.33 mW | 2.36 mW | <= 2.5 / <= 2.84 |
| Whole run, counted | 31.33 mW | 31.15 mW | 31.35 mW | 32.50 mW | 32.24 mW | 32.45 mW | recorded |

A trial that filled release 1.6's layouts unchanged cost 0.042 ns of setup at
117.5 MHz, which then missed its goal, and 0.055 ns at 138.24 MHz (record
fill-1). Release 1.7's routed repair reads the parasitics with fill, so its
margins hold on the filled layout. The clock-path slew and SRAM advance of
release 1.6 were read on the flow's nominal extraction, which read low on the
tree's trunk nets; release 1.7 reads them on the sign-off's extraction at
each corner.

## Targets and results

The figures below come from run release-1.7 (`make signoff` on a clean
clone of commit f9fc370), except where another run is named. Figures marked
"with fill" read the parasitics with fill; the sign-off's slack and power are
without it.

| Target | 117.5 MHz grade: limit | 117.5 MHz grade: result | 138.24 MHz grade: limit | 138.24 MHz grade: result | Source |
|---|---|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= +0.8 ns | +0.941 ns (`func`), +0.916 ns with fill | 7.234 ns, met, closure goal +0.2 ns | +0.388 ns (`func`), +0.344 ns with fill | sign-off slack and goals; own check `fill_timing` |
| Hold at the fast corner, both modes | slack >= +0.1 ns | +0.160 ns, +0.158 ns with fill | slack >= +0.1 ns | +0.212 ns, +0.212 ns with fill | sign-off slack and goals; own check `fill_timing` |
| Power, sustained load, counted with fill | <= 51.4 mW | 50.55 mW | <= 54.0 mW | 51.35 mW | own check `sustained_power` |
| Power, idle, counted with fill | <= 2.5 mW | 1.90 mW | <= 2.84 mW | 2.36 mW | own check `idle_power` |
| Power, whole workload run, counted with fill | recorded | 31.35 mW | recorded | 32.45 mW | own check `whole_power` |
| Segment work time | <= 7,800 cycles | 7,436 (segment 7,833) | <= 7,800 cycles | 7,436 (segment 9,216) | bench `test=workload` at each grade's clock |
| Transform time | <= 1,350 cycles | 1,335 | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Fabric and shift clocks (`func`, `shift`) | 20 ns, 40 ns | met | 20 ns, 40 ns | met | sign-off slack |
| Clock-tree transition, every pin, both modes, with fill | <= 0.150 ns | 0.144 ns slow, 0.068 ns fast | <= 0.150 ns | 0.140 ns slow, 0.089 ns fast | own clock-slew check |
| SRAM clock advance with fill, slow / fast | 0.3 to 0.8 / 0.1 to 0.5 ns | 0.626 to 0.657 / 0.165 to 0.196 ns | 0.7 to 1.1 / 0.28 to 0.5 ns | 0.803 to 0.831 / 0.300 to 0.342 ns | own clock-tree check |
| `clk` register skew, slow, with fill | recorded | 0.214 ns | recorded | 0.174 ns | own clock-tree check |
| Port budgets (samples 3.4 ns, report 3.8 ns, AHB 10 ns) | met | worst port path +1.486 ns, +1.124 ns with fill | met | +0.638 ns, +0.555 ns with fill | sign-off slack, `make fill-report` |
| Metal density, block's layers | the kit's deck, no marker | met, Metal2 to Metal5 at 42.9 to 46.5% | the same | met, 42.3 to 46.0% | own check `density` |
| Standard cells | about 34,000 | 36,296 synthesized, 45,236 placed | about 34,000 | 36,513 synthesized, 47,752 placed | sign-off size and placement |
| Outline and pins | 3:1, die area <= 3,572,611 um2; pins of release 1.6 | die 3,273.81 x 1,091.27 um, 48.9% placed; LEF pin blocks equal to release 1.6's | the same | the same die, 49.6% placed; pin blocks equal to the other grade's and to release 1.6's | sign-off goals, own utilization check, `make views-pins` |
| Static IR drop at the bound of the counted sustained load | <= 3% (2% at the block) | 0.148% at the straps | <= 3% | 0.222% | sign-off ir |
| Supply current density at the bound | <= the kit's DC limit | 24.4% of the limit | <= the kit's DC limit | 30.4% of the limit | own current-density check |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | the same | met | sign-off routing |
| DRC, LVS, antennas | clean, no waiver | 0 markers (main and extra rules, with fill), LVS clean; stricter antenna deck 0 markers | clean, no waiver | the same | sign-off drc, lvs, antenna; `make antenna-strict` in `make signoff` |
| Coverage, lines and branches | >= 90% | 99.4%, 97.2% | the same RTL | 99.4%, 97.2% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 90% | the same RTL | 93.3%, 90% | sign-off mutants |

## What is closed and what is open

Changed from release 1.6:

- The block is filled on Metal1 to Metal5 and TopMetal1 in a flow stage of
  its own (`flow/metal_fill.tcl`, `flow/fill_stage.tcl`), with rules that
  `scripts/fill_rules.py` derives at build time from the kit's fill rules.
  The kit's pattern reached about 32 to 36% of the die on Metal2 to Metal5,
  and with closer shapes the lowest windows stayed at 21 to 24%, so those
  layers take shapes 0.6 um apart and from other metal, with smaller shapes
  in the gaps (specification, sections 21.1 and 21.2).
- Keep-outs: a band at the outline of the kit's fill-to-metal spacing, 2.0 um
  around the pins, and no fill within 2.0 um of a clock wire on its layer nor
  within 1.0 um of it on the layers above and below (section 21.3). Clock
  nets gain 2.0% of capacitance from the fill, all nets 9.2%.
- The parasitics with fill, and without it, are extracted at each corner by
  the sign-off's method in the final stage (`flow/extract_fill.tcl`,
  `scripts/fill_ground_def.py`, `scripts/spef_corners.py`). The routed
  repair extracts the same way inside its keyed stage: setup and power
  recovery with fill, hold in each mode without it, and a last session for
  the clock nets' slew with fill. Its last reading equals the final layout's.
- The clock tree's wires between two cells are cut at 500 um, since upper
  levels ran up to 1.7 mm from one buffer and reached 0.150 ns of slew with
  no larger driver, and the 117.5 MHz grade's SRAM advance aim is 0.55 ns.
- Own checks: `fill_timing` (both modes, both corners, with fill; fault
  `fill_capacitance_doubled`), `density` (fault `fill_removed`), and the
  clock and power checks on the parasitics with fill (the fill's power comes
  from sta sessions of each window, `scripts/fill_power.py`).
- `make signoff` runs the stricter antenna deck on each grade's GDS; the
  views carry the GDS with fill and the parasitics and Liberty with fill, and
  the typical power session reads the power run's SRAM models.
- The gap between the repair's and the own check's clock slew in release 1.6
  (0.147 against 0.154 ns) came from the hold repair rerouting that net, and
  the own check read the nominal extraction with the platform's cut
  resistances (record fill-1, section 3).
- `make density-pair` checks two instances at the chip's pitch; the windows
  across the seam read 54 to 58% on Metal2 to Metal5.
- `make eco-views` is gone. `make eco-gds` starts from the database before
  fill and fills again (specification, section 21.6).
- The order's review findings are rows DR-64 to DR-68 of the design review.

Open items and known weaknesses:

- The sign-off's timing and power are without the fill (`tool:` row), with
  the own checks on the parasitics with fill in their place.
- Floating fill was not extracted: the grounded method is an upper bound on
  the fill's capacitance and its margin over floating fill was not measured.
- The slow and fast views' power takes the kit's SRAM models, under which
  about 0.9% of the pins keep no workload activity; only the typical model is
  held to the sign-off's power.
- The functional ECO's own repair (`flow/eco_functional.tcl`) extracts
  without fill. `make eco-gds` ran through with a patch that changes a
  comment only, and its fill equals the base layout's shape for shape; no
  functional patch was run on the filled flow.
- The sign-off's own power figure is not the block's power, and stands open
  as a `tool:` row, with the own counted power in its place.
- The drop and current density are judged at an upper bound of the counted
  sustained load, from release 1.5's busiest count per macro.
- The 117.5 MHz grade keeps 0.85 mW under its sustained target with the fill.
- The count leaves glitches out, as the power check does.
- Both grades are the cell `nettle_pse`; the views' folder and its
  `nettle_pse.grade` file tell them apart.
- The sign-off's mutant draw lists 0, 7, 91 and 111 as survivors. 0 and 111
  are killed by `make port-check`, 7 and 91 are proved unobservable
  (`make proofs`).
- A capture that a fabric reset withdraws holds BUSY with nothing running
  for at most four `clk` plus three `hclk` cycles after `hresetn` falls; the
  bounds DR-18, DR-20 and DR-21 remain (specification, section 10.4).
- Power recovery after the tree recovered nothing in release 1.3, and the
  leaf floor was not reached (specification, section 17.7).
- `make gate-check`, `make isolation-check` and `make port-check-bad` run
  outside CI.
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
| `make eco-gds ECO_PATCHES=...` | a functional ECO from patches of the sources, on the database before fill, filled again (`eco/eco.mk`) |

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
