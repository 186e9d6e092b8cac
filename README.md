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

Release 1.3 is commit 8f74629. It is release 1.2's function, built again
from RTL with lower power: clock gates for the registers that no gate
covered, operand isolation of the spectral product and two other units, a
gated clock trunk for the transform engine, spare cells, and a flow that
repairs setup to the recovery margin before power recovery (specification,
section 17). The outline, pins, power grid and bench are those of release
1.2, and the pin table regenerated from the new abstract has no row
changed. From a clean clone of that commit, `make signoff` built the block
from RTL and gave **SIGNOFF PASS** (30 checks, with the lock and the locked
bench, the goals on sustained power and slack margins, and 7 planted
faults), and the project's own checks passed, the idle-power check among
them. `make views` passed all 26 of its checks, and `signoff run
signoff/nettle_pse.toml --release` gave **SIGNOFF PASS** with nothing open
(`runs/release-1.3.rst`). No item is pending (there is no `signoff/pending`
list). The block is signed off at these figures.

The power of one copy is listed below, from the sign-off's power checks at
the typical corner with extracted parasitics (records power-3 and power-4).

| Load | Release 1.2 | Baseline, release 1.2 built from RTL (power-3) | Release 1.3 | Target |
|---|---|---|---|---|
| Sustained (signed off) | 48.35 mW | 48.742 mW | 43.999 mW | <= 45.4 mW |
| Whole workload run | 26.16 mW (release 1.1's layout) | 26.447 mW | 22.902 mW | recorded |
| Idle, clocks running | 3.74 mW (release 1.1's layout) | 3.863 mW | 1.866 mW | <= 2.5 mW |

Releases 1.2 (commit a3c9715), 1.1 (commit ed15043) and 1.0 (commit 5b6e933)
stay at their commits, whose checkouts rebuild and sign off their layouts.
Their bench predates the locked bench of the sign-off, so `signoff lock`
fails on those checkouts. Commits after 8f74629 change only records,
documents, tests beside the bench, the proofs and the layout picture.

## Targets and results

The figures below come from run release-1.3 (`make signoff` on a clean
clone of commit 8f74629), except where another run is named.

| Target | Limit | Result | Source |
|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= +0.8 ns (specification, section 17.2) | +0.920 ns (`func`); +26.64 ns (`shift`) | sign-off slack and goals |
| Hold at the fast corner | slack >= +0.1 ns | +0.134 ns in both modes | sign-off slack and goals |
| Power, sustained load | <= 45.4 mW | 43.999 mW at 117.5 MHz; transform passes in 81.7% of the cycles | sign-off power and goals, `runs/power-4.rst` |
| Power, idle | <= 2.5 mW | 1.866 mW | own idle-power check on the idle run |
| Power, whole workload run | recorded | 22.902 mW | partial run beside the sign-off |
| Clock ratio of `hclk` to `clk` | any | no bound; proved at 14 ratios from 1/3 to 10, bounded from 1/3 to 30 | `make proofs`, bench `test=reset_after_accept` at 6 ratios |
| Fabric clock and scan shift (`func`, `shift`) | 20 ns, 40 ns | met in both modes | sign-off slack |
| Clock-tree transition, every pin, both modes | <= 0.150 ns (tree aimed at 0.140 ns) | 0.143 ns slow, 0.069 ns fast | own clock-slew check |
| SRAM clock advance, slow corner | 0.3 to 0.8 ns | 0.495 to 0.520 ns | own clock-tree check |
| Segment work time | <= 7,800 cycles | 7,436 | bench `test=workload` |
| Transform time | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Standard cells (synthesis) | about 34,000 | 36,028 (power-3: 35,436); 46,132 placed with buffers, ties and 468 spare cells | sign-off size |
| Standard-cell area | recorded | 673,465 um2 (power-3: 650,688 um2) | sign-off placement |
| Spare cells | about 1% of the cells | 39 clusters, 351 cells and 117 tie cells, 6,369 um2, leakage only | flow, `doc/spares.rst` |
| Outline | 3:1, die area <= 3,572,611 um2 | die 3,273.81 x 1,091.27 um, as release 1.2; 49.0% placed | sign-off goals, own utilization check |
| Static IR drop at the sustained load, each rail | <= 3% (2% at the block) | 0.145% fed at the top's strap crossings; 0.444% fed at the stripe ends only | sign-off ir |
| Supply current density, every segment and via | <= the kit's DC limit | 30.0% of the limit at worst | own current-density check |
| Decoupling | 3.45 nF for a busy cycle (specification, section 12.6) | 92,309 decap cells, 3,500 pF | flow |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | sign-off routing |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs |
| Antennas | no violation | 0 | sign-off antenna |
| Coverage, lines and branches | >= 90% | 99.4%, 97.2% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 90% | sign-off mutants |

## What is closed and what is open

Changed from release 1.2:

- The main sources hold release 1.2's design, and `make signoff` builds one
  design from RTL. The ECO stage stays in `eco/eco.mk` for a later change.
  The die is set from its frozen size, since the new cell area would have
  widened it.
- 309 registers that no gate covered are behind nine new clock gates and
  one widened gate, each enabled exactly when its group loads; 98.5% of the
  registers are now gated. The spectral product's multipliers, the spectrum
  bytes and the coherent sums take their operands through AND gates that
  hold them at zero outside their registers' enables. A gate on the
  transform engine's clock trunk closes while no pass issues or drains
  (specification, sections 17.4 to 17.6).
- The changes of the clock structure and the isolation were reviewed before
  they were laid out (DR-25 to DR-28), as was the work order (DR-29 to
  DR-33). `make gate-check` compares each new enable with its load
  condition and five units with their release 1.2 copies in every cycle;
  `make isolation-check` checks the held operands and the engine clock. Each
  fails on a planted fault.
- Spare cells stand in 39 clusters over the logic band (specification,
  section 11.5; integration notes). Spare flops are on no chain, and the
  chain checks leave them out and count them.
- The flow repairs setup to the recovery margin of 0.80 ns after the tree,
  then recovers power to that margin; the routed repair recovers power in
  the functional mode to 0.95 ns and repairs hold to 0.16 ns. The tree is
  aimed at a leaf slew of 0.140 ns.
- `make signoff` runs the idle power beside the end-feed drop, and a new own
  check fails it above 2.5 mW. The main configuration carries goals on
  sustained power and the slack margins.

Open items and known weaknesses:

- Power recovery recovered nothing in the release: the layout tool took
  both recoveries back whole, because they saved no area or ended a hair
  under the margin at one endpoint (`runs/power-4.rst`, tools/README.rst
  3.5). The rebuffer cells stay (1.48 mW). The target was met without them.
- The leaf floor of about 590 tree cells behind the gates was not reached:
  830 cells stand behind 45 gates. The tree builder puts a buffer behind
  each gate and splits two or three ways, and spread registers need more
  leaves (specification, section 17.7).
- The `clk` register skew is 0.202 ns at the slow corner, traced to the
  estimate's error on wire against cell delay and left as it is
  (specification, section 17.7).
- The proof task `scan` of `make proofs` did not end in the session's runs
  after the review fixes of the sequencer's gate enables (over an hour of
  the PDR engine, and k-induction gave no answer), so `make proofs` does not
  pass as a whole. Every other task passes; `scan` passed on the sequencer
  before those fixes.
- The ECO leaves bounds that are not on the clock ratio (DR-18 to DR-21):
  `hresetn` must stay low for four `clk` cycles as well as four `hclk`
  cycles, OK and PERF can read either value for a compute reset at a
  search's end, and a short compute reset may not show as CRESET at ratios
  above about six.
- The free-ratio proofs are unbounded at 14 fixed ratios and bounded to 150
  steps between and above them; two of their nine properties fail when
  `hclk` pauses around a reset.
- The sign-off's mutant draw lists 0, 7, 91 and 111 as survivors. 0 and 111
  are killed by `make port-check` and `make gate-check`, and 7 and 91 are
  proved unobservable (`make proofs`, tasks `tag` and `kind`). The sign-off
  bench may not probe inside the design, so they stay listed there.
- `make gate-check` and `make isolation-check` run outside CI (about 6 and 4
  minutes); CI keeps `make port-check`.
- The decoupling is derived for a busy cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated.
- Crossings were searched in functional mode only. The views' SPEF is one
  nominal extraction per corner session. The block carries no metal fill,
  so 11 minimum density rules fail on the block alone (`runs/density-2.rst`,
  release 1.1's layout, not rerun). The stricter antenna deck was not rerun
  on this layout.
- The bench cannot observe the 4-cycle capture window or the exact delay
  from the end of a search to DONE; shift mode is covered by the own scan
  shift simulation, not by the bench.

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
| `make ci` | the test command of CI: model cases, bench with coverage and mutants, flow through global placement, equivalence, early sign-off, floorplan check, memory port check |
| `make model` | reference model self-test and regeneration of `tests/cases/` |
| `make bench` | the testbench on the RTL under the sign-off command |
| `make place`, `make gds` | the layout to detailed placement, or to GDS |
| `make eco` | the layout to the repaired routed database and its fill |
| `make views` | the hand-off views: GDS, LEF with antenna areas, Liberty per mode and corner, SPEF per corner, netlist, SDC per mode (after `make signoff`) |
| `make signoff` | the layout to GDS, the drop with the stripes fed at their ends, the whole sign-off with the whole-run and idle power beside it, and the project's own checks |
| `make eco-gds ECO_PATCHES=...` | a functional ECO of the final database from patches of the sources (`eco/eco.mk`) |
| `make antenna-strict` | the final GDS against the stricter antenna deck |
| `make sram-window` | the SRAM clock advance that the SRAM paths allow, at both corners |
| `make proofs` | formal runs of the start crossing (SymbiYosys), at fixed and free clock ratios, and of the unobservable mutants |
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
