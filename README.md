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

## Targets and results

The figures below come from the whole sign-off run signoff-3, `make signoff`
from a clean checkout of commit 16160f7 (`runs/signoff-3.rst`), except where
another run is named. Run signoff-2 on the same layout gave the same figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= 0 | +1.019 ns (`func`); +26.54 ns (`shift`) | sign-off slack |
| Hold at the fast corner | slack >= 0 | +0.062 ns (both modes) | sign-off slack |
| Fabric clock and scan shift (`func`, `shift`) | 20 ns, 40 ns | met in both modes | sign-off slack |
| Segment work time | <= 7,800 cycles | 7,436 | bench `test=workload` |
| Transform time | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Standard cells (synthesis, buffers and ties aside) | about 34,000 | 34,220 | sign-off size |
| Outline | 3:1, 46% starting utilization | die 3,273.81 x 1,091.27 um (3.000:1), 46.2% at synthesis, 47.9% routed | specification section 11.1 |
| Static IR drop, each rail | <= 3% | 0.045% (fed over every TopMetal1 pin) | sign-off ir |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | sign-off routing |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs |
| Coverage, lines and branches | >= 90% | 99.6%, 98.7% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 95% | sign-off mutants |
| Power on the workload | (recorded) | 25.27 mW at 117.5 MHz | sign-off power |

## What is closed and what is open

The whole sign-off run signoff-3 gives **SIGNOFF PASS** from a clean checkout
(30 checks passed; frozen, rebuilt, levels and faults have nothing to judge), and the project's
own checks pass: scan shift through all eight chains, the four-state reset
simulation, utilization, and clock skew, insertion and SRAM advance at both
corners. `signoff/pending` is empty. The RTL is frozen at a sorter depth of 8
(`runs/synth-depth.rst`), and the outline at RTL freeze is given in section
11.2 of the specification: a die of 3,273.81 x 1,091.27 um, 3,572,610.64 um2.

The block is flat, with no hardened partition inside it, so there is no
hierarchy to time flat: the sign-off timing above is already the whole
block's.

Open items and known weaknesses:

- The hand-off views (`make views`, `runs/views-1.rst`) have no timing model
  for the shift mode and no power data, and the three SPEF files are one
  nominal extraction, since the kit's extraction rules have no RC corners.
- The static drop is computed with the supply fed at every TopMetal1 pin, so
  0.045% says little about the chip; the top's own feed points are not
  modelled, and the TopMetal1 stripe pitch is the platform's, not yet derived
  from the workload's power as the specification intends.
- Hold at the fast corner has 0.062 ns of margin, less than the flow's 0.1 ns
  target.
- Three mutants survive (`runs/mutants-1.rst`); each was read and found
  unobservable at the ports. The sign-off rtl check rests 678 of its 15,989
  compare points (the coherent squarers) on random cycles, not proof.
- Crossings were searched in functional mode only, and the density rules of
  the kit were not run.
- Found by reasoning and not seen in the bench's sweeps: a compute reset that
  ends within about 100 ns after a search was accepted may let the compute
  domain accept the same request again before the fabric side has lowered
  it, so that search runs once more after the reset.
- The bench cannot observe the 4-cycle capture window or the exact delay from
  the end of a search to DONE, only sweep around them; shift mode is covered
  by the own scan shift simulation, not by the bench.

## Building

The flow needs the installed `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow scripts in `$FLOW_HOME`, Verilator, Python 3
with numpy, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model cases, bench with mutants, flow through global placement, equivalence, early sign-off, floorplan check |
| `make model` | reference model self-test and regeneration of `tests/cases/` |
| `make bench` | the testbench on the RTL under the sign-off command |
| `make place`, `make gds` | the layout to detailed placement, or to GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make signoff` | everything to GDS, the whole sign-off and the project's own checks |

## Documents

- `doc/specification.rst`: the block's specification, with the arithmetic,
  schedule, memories, crossings, floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step.
