# Nettle-PSE path searcher macro

Nettle-PSE is the uplink path searcher of a WCDMA base-station receiver,
built as one flat hard macro, `nettle_pse`, on IHP SG13G2. It correlates two
receive antennas against the long scrambling code over 512 lags at half-chip
spacing by overlap-save with 1,024-point transforms, accumulates coherently
(1 to 8 segments) and noncoherently (1 to 16 periods), and reports the
strongest lags of each search on an AXI4-Stream port. The compute clock runs
at 117.5 MHz; the register file sits on a 50 MHz AHB-Lite fabric clock. The
block holds about 34,000 standard cells and eight SRAMs.

![Routed layout](doc/layout.png)

The routed layout above (release 1.3's, which release 1.4 changes only on
Metal1 to Metal3 around four spare clusters) is 3,273.81 x 1,091.27 um. The north row holds the
sample ring, banks 0 and 1 and the spectrum memory; the south row holds the
coherent memories and banks 2 and 3, mirrored, with the pins of both rows
facing the logic band between them.

## Release

Release 1.4 is commit 883f16c, with its views from commit aa33e06. It is
release 1.3 with one change made in
metal alone: BUSY is held by a level from the compute domain, so that the
fabric reset `hresetn` needs four `hclk` cycles alone, where releases 1.2
and 1.3 also needed four `clk` cycles (design review DR-19; specification,
sections 10 and 18). Release 1.3's RTL, constraints and flow stay as they
are; the change is a set of patches in `eco/` that the build applies to a
copy, and a scripted stage (`eco/metal.mk`) rewires eleven spare cells on a
saved copy of release 1.3's final database. No cell was added, removed,
resized or moved, and the masks from Via3 up (Metal4, Metal5, the power
grid, TopMetal1) and every base layer are those of release 1.3: only
Metal1, Via1, Metal2, Via2 and Metal3 differ. The LEF is that of release
1.3 and the pin table has no row changed.

From a clean clone of that commit, `make signoff` rebuilt release 1.3
byte for byte and signed it off as before (**SIGNOFF PASS**, 30 checks),
ran the stage, and signed off the change with its own configuration
(`signoff/nettle_pse_eco.toml`: **SIGNOFF PASS**, 31 checks, with the
frozen table, goals 11 of 11 and faults 7 of 7); the project's own checks
passed on both layouts. The hand-off views and the release bars ran at
commit aa33e06, which gives the views the change's crossing constraints
(the first views run failed its netlist check without them): the change's
sign-off ran again on the rebuilt stage's identical DEF (**SIGNOFF PASS**,
32 checks), `make eco-metal-views` passed all 26 of its checks, and
`signoff run signoff/nettle_pse_eco.toml --release` gave **SIGNOFF PASS**
with record 21 of 21 (`runs/release-1.4.rst`). No item is pending (there
is no `signoff/pending` list). The change is signed off at these figures.

The power of one copy is listed below, from the sign-off's power checks at
the typical corner with extracted parasitics.

| Load | Release 1.3 | Release 1.4 | Target |
|---|---|---|---|
| Sustained (signed off) | 43.999 mW | 44.016 mW | <= 45.4 mW |
| Idle, clocks running | 1.866 mW | 1.883 mW | <= 2.5 mW |

Release 1.3 (commit 8f74629) is the base that the same checkout still
builds: `make gds` and `make signoff` build it from RTL before the change.
Releases 1.2 (commit a3c9715), 1.1 (commit ed15043) and 1.0 (commit
5b6e933) stay at their commits. Their bench predates the locked bench of the
sign-off, so `signoff lock` fails on those checkouts. Commits after 883f16c
change only the views' recipe (aa33e06), records, documents and the
pictures.

## Targets and results

The figures below come from run release-1.4 (`make signoff` on a clean
clone of commit 883f16c), from the change's sign-off unless release 1.3's
is named, except where another run is named.

| Target | Limit | Result | Source |
|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= +0.900 ns (specification, section 18.7) | +0.920 ns (`func`), as release 1.3; +26.20 ns (`shift`) | sign-off slack and goals |
| Hold at the fast corner | slack >= +0.114 ns | +0.134 ns in both modes, as release 1.3 | sign-off slack and goals |
| Power, sustained load | <= 45.4 mW | 44.016 mW at 117.5 MHz (release 1.3: 43.999 mW) | sign-off power and goals |
| Power, idle | <= 2.5 mW | 1.883 mW (release 1.3: 1.866 mW) | own idle-power check on the idle run |
| Fabric reset `hresetn` | 4 `hclk` cycles alone (specification, section 3.2) | met: no search taken by a wrong START at ratios 0.20 to 10.2 | bench `test=reset_after_accept`, `make proofs` |
| Clock ratio of `hclk` to `clk` | any | no bound; proved at any ratio and at 14 fixed ratios from 1/3 to 10, bounded to 150 steps | `make proofs` |
| Metal-only change | cells added, removed, resized, moved: 0; nets rerouted <= 49 | 0, 0, 0, 0; 40 nets | sign-off frozen and goals |
| Masks kept from release 1.3 | every mask from Via3 up and every base layer | kept (frozen check, 16 items) | sign-off frozen |
| Fabric clock and scan shift (`func`, `shift`) | 20 ns, 40 ns | met in both modes | sign-off slack |
| Clock-tree transition, every pin, both modes | <= 0.150 ns | 0.143 ns slow, 0.069 ns fast; 0.128 ns on the net that the change joins | own clock-slew check, make eco-leaf-slew |
| `clk` register skew, slow | recorded | 0.202 ns, as release 1.3 | own clock-tree check |
| SRAM clock advance, slow corner | 0.3 to 0.8 ns | 0.495 to 0.520 ns | own clock-tree check |
| Segment work time | <= 7,800 cycles | 7,436 | bench `test=workload` |
| Transform time | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Standard cells (synthesis of the patched copy) | about 34,000 | 36,367 (release 1.3: 36,028); 46,132 placed, as release 1.3 | sign-off size |
| Standard-cell area | recorded | 673,465 um2, as release 1.3 | sign-off placement |
| Spare cells | about 1% of the cells | 39 clusters, 351 cells and 117 tie cells; 11 in use in 4 clusters | `doc/spares.rst` |
| Outline | 3:1, die area <= 3,572,611 um2 | die 3,273.81 x 1,091.27 um; 49.0% placed | sign-off goals, own utilization check |
| Static IR drop at the sustained load, each rail | <= 3% (2% at the block) | 0.145% fed at the top's strap crossings; 0.444% fed at the stripe ends only | sign-off ir |
| Supply current density, every segment and via | <= the kit's DC limit | 30.03% of the limit at worst | own current-density check |
| Decoupling | 3.45 nF for a busy cycle (specification, section 12.6) | 92,309 decap cells, 3,500 pF, as release 1.3 | flow |
| Routing layers | Metal2 to Metal5, supply TopMetal1; the change on Metal2 and Metal3 | met | sign-off routing and frozen |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Antennas | no violation | 0; 0 markers of the stricter deck | sign-off antenna, `make eco-metal-antenna-strict` |
| Coverage, lines and branches (patched copy) | >= 90% | 99.4%, 97.2% | sign-off coverage |
| Mutants, all and control (patched copy) | >= 85%, >= 70% | 93.3%, 90% | sign-off mutants |

![Wires of the change](doc/layout_change.png)

The picture above shows the wires that the change draws on Metal2 (red)
and Metal3 (green) around clusters 10, 11, 12 and 23, and the spares and
cells that it touches (yellow), over the cells of the area (grey).

## What is closed and what is open

Changed from release 1.3:

- BUSY is the OR of the request, the running state, `run` and a new level
  `active` (`start_seen | run`, registered in the `clk` domain without reset
  and synchronized back to `hclk`). DONE and the clear of the running state
  wait for both levels, so DONE rises on the edge where BUSY falls at every
  clock ratio, and a refusal after a compute reset is taken only with
  `active` seen as well. `hresetn` needs four `hclk` cycles alone. A capture
  that a fabric reset withdraws can hold BUSY with no search for at most four
  `clk` plus three `hclk` cycles after `hresetn` falls (specification,
  section 10.4; interface, sections 5 and 6).
- The change was reviewed before it was drawn (DR-34 to DR-41): the work
  order's five findings, an independent review's sweep of about 838,000
  cases, which found one fault (DR-40), and the free-ratio proofs, which
  found another (DR-39). Both were fixed in the patch before the layout.
- The patches in `eco/` hold the RTL, the constraints, a bench sweep of
  fabric resets of four `hclk` cycles and of compute resets alone through
  the acceptance, at ratios 0.20 to 10.2, and the free-ratio proofs with the
  shorter reset. The sweep fails on release 1.3's RTL, and the compute-reset
  part fails on the two earlier versions of the change.
- The metal-only stage (`eco/metal.mk`, `scripts/eco_spares.py`) maps the
  change onto eleven spares in clusters 10, 11, 12 and 23, keeps every wire
  of a net that only gains a pin and draws a branch to its old via, and
  routes new nets in scratch sessions that hold all other wiring, on Metal2
  and Metal3 only (specification, section 18). Its own sign-off
  configuration holds a frozen table against release 1.3's final DEF.
- The proof task `scan` decides in under a second with two inductive
  lemmas, and `make proofs` passes as a whole (26 tasks on the sources and
  20 on the patched copy).
- The stricter antenna deck and the density report ran on release 1.3's GDS
  and on the change's (runs antenna-4, density-3 and eco-5), and the rise of
  the worst current density to 30.0% in release 1.3 was traced to a decap
  row's rail finger that carries its band's current (run ir-3).
- CI also runs the patched copy's bench with coverage and mutants, beside
  the rest. `.ci/run` passed in 825 s on a clean clone of commit e5bc6ca
  with an empty HOME.

Open items and known weaknesses:

- The change's configuration times the new crossing by spare names
  (`eco/spare_crossing.sdc`); the patched constraints, which name the RTL
  register, serve only the synthesis of the patched copy. Synthesis of the
  patched copy uses release 1.3's constraints, since the synthesis call
  fixes them, and reports the new crossing as a missed synchronous path
  (FLOW-046), which no layout step acts on.
- A capture that the watch drops after a fabric reset holds BUSY with
  nothing running for at most four `clk` plus three `hclk` cycles after
  `hresetn` falls; a transfer in that window gets ERROR. This is stated, not
  narrowed. The window ends inside the reset at the nominal clocks.
- The bounds DR-18 (nine `clk` cycles now), DR-20 and DR-21 remain. The
  free-ratio proofs are unbounded at 14 fixed ratios and at any ratio
  (`ratio_any`), and bounded to 150 steps; two properties fail if `hclk`
  pauses around a reset.
- The branch to `active`'s clock buffer lifts its tree net's slew from
  0.079 to 0.128 ns, under the 0.150 ns limit. The two synchronizer stages
  of `active` are 235 um apart, which costs about 0.6% of the first stage's
  resolution time (specification, section 18.5).
- The ECO's one dead gate, `_63383_`, stays in place with its inputs on
  their nets and its output open.
- Power recovery recovered nothing in release 1.3, and the leaf floor was
  not reached (specification, section 17.7). The `clk` register skew is
  0.202 ns, as in release 1.3.
- The sign-off's mutant draw on the patched copy lists 0, 7, 91 and 105 as
  survivors, none in the new logic (release 1.3's draw: 0, 7, 91 and 111).
  0 is killed by `make port-check`, and 7 and 91 are proved unobservable
  (`make proofs`, tasks `tag` and `kind`). 105, `u_fft_butterfly.product_layer`
  never reset, is new to this draw because the patched copy's lines move the
  draw; it has no test or proof yet and stays listed.
- `make gate-check` and `make isolation-check` run outside CI.
- The decoupling is derived for a busy cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated.
  Crossings were searched in functional mode only. The views' SPEF is one
  nominal extraction per corner session. The block carries no metal fill, so
  11 minimum density rules fail on the block alone.

The block is flat, with no hardened partition inside it, so there is no
hierarchy to time flat: the sign-off timing above is already the whole
block's.

## Building

The flow needs the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow scripts in `$FLOW_HOME`, Verilator, Python 3
with numpy, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model cases, bench with coverage and mutants on the sources and on the patched copy, flow through global placement, equivalence, early sign-off, floorplan check, memory port check |
| `make model` | reference model self-test and regeneration of `tests/cases/` |
| `make bench` | the testbench on the RTL under the sign-off command |
| `make place`, `make gds` | the layout to detailed placement, or to GDS |
| `make eco` | the layout to the repaired routed database and its fill |
| `make views` | the hand-off views: GDS, LEF with antenna areas, Liberty per mode and corner, SPEF per corner, netlist, SDC per mode (after `make signoff`) |
| `make signoff` | release 1.3's layout to GDS and the metal-only change on it; for each, the drop with the stripes fed at their ends, the idle power, the whole sign-off and the project's own checks, with the whole-run power beside release 1.3's |
| `make eco-metal`, `make eco-metal-gds` | the metal-only change on a saved copy of the final database (`eco/metal.mk`), and its GDS |
| `make eco-metal-views` | the hand-off views of the change's database (after `make signoff`) |
| `make eco-leaf-slew` | the slew of the clock nets that the change joins, on both layouts |
| `make eco-spare-table` | the spare map of the integration notes, with the spares in use |
| `make eco-metal-antenna-strict`, `make eco-metal-density-report` | the stricter antenna deck and the density report on the change's GDS |
| `make eco-gds ECO_PATCHES=...` | a functional ECO of the final database from patches of the sources (`eco/eco.mk`) |
| `make antenna-strict` | the final GDS against the stricter antenna deck |
| `make sram-window` | the SRAM clock advance that the SRAM paths allow, at both corners |
| `make proofs` | formal runs of the start crossing (SymbiYosys), at fixed and free clock ratios, and of the unobservable mutants, on the sources and on the patched copy |
| `make gate-check`, `make isolation-check` | checks of the clock gate enables and of the held operands and engine clock, built beside the bench |
| `make spare-table` | the spare map of the integration notes |
| `make port-check` | the bench's check of the memory port enables, built on its own |
| `make density-report` | the kit's density rules on the final GDS, as a report for the top's fill |

## Documents

- `doc/specification.rst`: the block's specification, with the arithmetic,
  schedule, memories, crossings, floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: placement, pins, power, clocks, resets, scan and
  views for the chip's integrators.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step.
