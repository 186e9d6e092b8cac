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

The routed layout above is 3,273.81 x 1,091.27 um. The north row holds the
sample ring, banks 0 and 1 and the spectrum memory; the south row holds the
coherent memories and banks 2 and 3, mirrored, with the pins of both rows
facing the logic band between them.

## Release

Release 1.1 is commit ed15043. From a clean clone of that commit, `make
signoff` gave **SIGNOFF PASS** (31 checks; frozen, rebuilt and levels have
nothing to judge) and the project's own checks passed, `make views` passed
all 26 of its checks, and `signoff run signoff/nettle_pse.toml --release`
gave **SIGNOFF PASS** with nothing open (`runs/release-1.1.rst`).
`signoff/pending` is empty. The block is signed off at these figures.

Release 1.1 takes the power, supply and decoupling figures at the sustained
load, the state in which a search works its segments back to back, and
closes the clock-path transition limit, the SRAM clock advance margin and
the AHB outputs' clock-to-output. Release 1.0 is commit 5b6e933 and stays
buildable from it (`runs/release-1.0.rst`). Later commits change only
records, documents and the pin-table generator.

## Targets and results

The figures below come from the whole sign-off of the release, `make
signoff` on a clean clone of commit ed15043 (run release-1.1), except where
another run is named. Run signoff-5 (commit d889246) built the same layout
and gave the same figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= 0 (closure aim +1.0 ns) | +0.940 ns (`func`); +26.64 ns (`shift`) | sign-off slack |
| Hold at the fast corner | slack >= 0 (closure aim +0.1 ns) | +0.128 ns in both modes | sign-off slack |
| Fabric clock and scan shift (`func`, `shift`) | 20 ns, 40 ns | met in both modes | sign-off slack |
| Clock-tree transition, every pin, both modes | <= 0.150 ns (specification, section 13) | 0.147 ns slow, 0.067 ns fast | own clock-slew check, `runs/cts-3.rst` |
| SRAM clock advance, slow corner | 0.3 to 0.8 ns | 0.515 to 0.550 ns | own clock-tree check, `runs/cts-3.rst` |
| Segment work time | <= 7,800 cycles | 7,436 | bench `test=workload` |
| Transform time | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Standard cells (synthesis, buffers and ties aside) | about 34,000 | 34,220 | sign-off size |
| Outline | 3:1, 46% starting utilization, die area <= 3,572,611 um2 | die 3,273.81 x 1,091.27 um (3.000:1), 3,572,610.64 um2, 48.2% routed | sign-off goals, placement |
| Power, sustained load (signed off) | (recorded) | 48.34 mW at 117.5 MHz; transform passes in 81.7% of the cycles | sign-off power, `runs/power-2.rst` |
| Power, whole workload run and idle | (recorded) | 26.16 mW; 3.74 mW | partial runs beside the sign-off, `runs/power-2.rst` |
| Static IR drop at the sustained load, each rail | <= 3% (2% at the block) | 0.184% fed at the top's strap crossings; 0.478% fed at the stripe ends only | sign-off ir, `runs/ir-2.rst` |
| Supply current density, every segment and via | <= the kit's DC limit | 26.5% of the limit at worst | own current-density check, `runs/ir-2.rst` |
| Decoupling | 3.45 nF for a busy cycle (specification, section 12.6) | 92,294 decap cells, 3,500 pF | flow |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | sign-off routing |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs |
| Antennas | no violation | 0 (sign-off); 0 markers with the stricter deck | sign-off antenna, `runs/antenna-3.rst` |
| Coverage, lines and branches | >= 90% | 99.6%, 98.7% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 95% | sign-off mutants |

## What is closed and what is open

Changed from release 1.0:

- The workload search has three coherent periods, and its second is the
  sustained window (specification, section 6.6). The power check, the drop,
  the timing models' clock energy and the power record take that window;
  the whole-run average and the idle power are run beside it
  (`runs/power-2.rst`; `runs/power-1.rst` keeps release 1.0's average).
- The grid's derivations use the sustained current. The stripes, straps and
  via stacks hold unchanged, the decap rose from 1,100 to 3,500 pF for the
  charge of a busy cycle, and DRC is clean. A new own check holds every
  segment and via of both rails to the kit's DC current limits, with a
  planted fault that it catches (`runs/ir-2.rst`).
- Both modes limit every clock-tree pin to 0.150 ns, derived from the kit's
  flop, clock-gate and SRAM characterization, and the tree is built to it.
  The SRAM branch aims at 0.50 ns, so its advance sits near the middle of
  its window (`runs/cts-3.rst`).
- Each output is driven by one strong buffer beside its last gate; the AHB
  outputs arrive 0.78 ns earlier at the slow corner, and the models give all
  outputs 1.864 to 3.714 ns at the slow corner (`runs/outputs-1.rst`).
- The first whole sign-off of the new layout (run signoff-5) failed only the
  new fault of the current-density check: sign-off copies no run folder into
  a fault's project. `make signoff` now runs the end-feed drop first and
  copies its currents out for the fault.

Open items and known weaknesses:

- The sign-off's own mutant draw still lists 7, 28 and 99 as survivors: its
  analysis leaves them undecided, and the port check that kills 99 reads
  pins inside the design, which the sign-off bench does not allow, so it runs
  as `make port-check` beside it. The rtl check rests 677 of its 15,989
  compare points (the coherent squarers) on random cycles.
- The worst clock-tree pin is 0.003 ns under the limit, on the `hclk`
  trunk; the `clk` register skew rose from 0.123 to 0.194 ns at the slow
  corner and was not traced (`runs/cts-3.rst`).
- The decoupling is derived for a busy cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated.
- Crossings were searched in functional mode only.
- The block carries no metal fill, so the kit's minimum densities are left
  to the top's fill: 11 minimum rules fail on the block alone
  (`runs/density-2.rst`); sign-off does not judge density.
- The views' SPEF is one nominal extraction per corner session, since the
  kit's extraction rules have no RC corners; the shift-mode models carry the
  functional mode's clock energy.
- The bench cannot observe the 4-cycle capture window or the exact delay from
  the end of a search to DONE, only sweep around them; shift mode is covered
  by the own scan shift simulation, not by the bench.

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
| `make ci` | the test command of CI: model cases, bench with mutants, flow through global placement, equivalence, early sign-off, floorplan check, memory port check |
| `make model` | reference model self-test and regeneration of `tests/cases/` |
| `make bench` | the testbench on the RTL under the sign-off command |
| `make place`, `make gds` | the layout to detailed placement, or to GDS |
| `make eco` | the layout to the repaired routed database and its fill |
| `make views` | the hand-off views: GDS, LEF with antenna areas, Liberty per mode and corner, SPEF per corner, netlist, SDC per mode (after `make signoff`) |
| `make signoff` | everything to GDS, the drop with the stripes fed at their ends, the whole sign-off with the whole-run and idle power beside it, and the project's own checks |
| `make antenna-strict` | the final GDS against the stricter antenna deck |
| `make sram-window` | the SRAM clock advance that the SRAM paths allow, at both corners |
| `make proofs` | formal runs of the start crossing (SymbiYosys) |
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
