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

Release 1.2 is commit a3c9715. It is release 1.1 with the start and status
crossing changed by a functional ECO of release 1.1's final layout, so that
the block works at any ratio of its two clock periods (specification,
sections 10 and 16; design review, DR-17 to DR-24). From a clean clone of that
commit, `make signoff` built release 1.1 from its frozen sources and signed
it off as before (**SIGNOFF PASS**, 31 checks), ran the ECO stage and signed
off the ECO with its own configuration (**SIGNOFF PASS**, 32 checks, the
frozen layout and the ECO's targets among them), and the project's own checks
passed on both layouts. `make eco-views` built the hand-off views from the
ECO's database and passed all 26 of its checks, and `signoff run
signoff/nettle_pse_eco.toml --release` gave **SIGNOFF PASS** with nothing
open (`runs/release-1.2.rst`). No item is pending (there is no
`signoff/pending` list). The block is
signed off at these figures.

Releases 1.2 (commit a3c9715), 1.1 (commit ed15043) and 1.0 (commit 5b6e933)
stay at their commits, whose checkouts rebuild and sign off their layouts.
Their bench predates the locked bench of the sign-off, so `signoff lock`
fails on those checkouts. After release 1.2 the main sources hold its design:
the ECO's patches are folded into the RTL, bench, proofs and constraints, the
sign-off's crossing list names the new synchronized crossing, and `make
signoff` builds and signs off one design from RTL. The functional-ECO stage
stays in `eco/eco.mk` for a later change (specification, section 16.1).

## Targets and results

The figures below come from the ECO's sign-off in run release-1.2 (`make
signoff` on a clean clone of commit a3c9715), except where another run is
named. Release 1.1's own sign-off in the same run gave the figures of run
release-1.1 again.

| Target | Limit | Result | Source |
|---|---|---|---|
| Compute clock, setup at slow 1.08 V 125 C with 5% OCV | 8.510 ns, slack >= 0 (closure aim +1.0 ns) | +0.940 ns (`func`); +26.14 ns (`shift`) | sign-off slack |
| Hold at the fast corner | slack >= 0 (closure aim +0.1 ns) | +0.128 ns in both modes | sign-off slack |
| ECO of the start crossing | frozen layout; cells added <= 37, removed <= 20, resized <= 5, moved 0, nets rerouted <= 150; setup >= +0.92 ns, hold >= +0.108 ns (specification, section 16.3) | 25 added, 15 removed, 0 resized, 0 moved, 96 nets rerouted; setup +0.940 ns, hold +0.128 ns | sign-off frozen and goals, `runs/eco-3.rst` |
| Clock ratio of `hclk` to `clk` | any (release 1.1: `hclk` period under 4 `clk` periods) | no bound; proved at 14 ratios from 1/3 to 10, bounded from 1/3 to 30 | `make proofs` (`make eco-proofs` in run release-1.2), bench `test=reset_after_accept` at 6 ratios |
| Fabric clock and scan shift (`func`, `shift`) | 20 ns, 40 ns | met in both modes | sign-off slack |
| Clock-tree transition, every pin, both modes | <= 0.150 ns (specification, section 13) | 0.147 ns slow, 0.067 ns fast | own clock-slew check, `runs/cts-3.rst` |
| SRAM clock advance, slow corner | 0.3 to 0.8 ns | 0.515 to 0.550 ns | own clock-tree check, `runs/cts-3.rst` |
| Segment work time | <= 7,800 cycles | 7,436 | bench `test=workload` |
| Transform time | <= 1,350 cycles | 1,335 | bench `test=workload` |
| Standard cells (synthesis, buffers and ties aside) | about 34,000 | 34,160 (patched synthesis); release 1.1: 34,220 | sign-off size |
| Outline | 3:1, 46% starting utilization, die area <= 3,572,611 um2 | die 3,273.81 x 1,091.27 um (3.000:1), 3,572,610.64 um2, 48.2% routed | sign-off goals, placement |
| Power, sustained load (signed off) | (recorded) | 48.35 mW at 117.5 MHz; transform passes in 81.7% of the cycles | sign-off power, `runs/power-2.rst` |
| Power, whole workload run and idle | (recorded) | 26.16 mW; 3.74 mW (release 1.1's layout) | partial runs beside the sign-off, `runs/power-2.rst` |
| Static IR drop at the sustained load, each rail | <= 3% (2% at the block) | 0.184% fed at the top's strap crossings; 0.478% fed at the stripe ends only | sign-off ir, `runs/ir-2.rst` |
| Supply current density, every segment and via | <= the kit's DC limit | 26.5% of the limit at worst | own current-density check, `runs/ir-2.rst` |
| Decoupling | 3.45 nF for a busy cycle (specification, section 12.6) | 92,294 decap cells, 3,500 pF; the ECO moved none | flow, `runs/eco-3.rst` |
| Routing layers | Metal2 to Metal5, supply TopMetal1 | met | sign-off routing |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs |
| Antennas | no violation | 0 (sign-off); 0 markers with the stricter deck | sign-off antenna, `runs/antenna-3.rst` |
| Coverage, lines and branches | >= 90% | 99.6%, 98.7% | sign-off coverage |
| Mutants, all and control | >= 85%, >= 70% | 96.7%, 95% (patched copy) | sign-off mutants |

## What is closed and what is open

Changed from release 1.1:

- The start and status crossing holds for any ratio of the two clock
  periods. After a compute reset the compute domain refuses a request that
  is still high, since it may have been accepted before the reset, and the
  fabric ends that request with DONE and OK clear; `run` stays high until
  the request has been seen low. One new flop (`refused`) crosses back
  through a new synchronizer. No port, register field or reset value
  changes. CRESET reads 1 until the compute domain has seen the request
  fall, and `hresetn` must stay low for four cycles of each clock
  (specification, sections 3.2, 10 and 16; interface sections 5 and 6).
- The change went through the design review before it was drawn (DR-18 to
  DR-24, `doc/design_review.rst`). Its tests ran once on release 1.1's
  crossing and found the double acceptance there: the bench at clock ratios
  4.5 and 10.2, and the proof task `ratio_release`.
- The ECO stage (`make eco-gds`) copies the changed registers' input cones
  from the synthesis of the patched RTL into a saved copy of release 1.1's
  final database: 20 gates, 3 scan flops stitched into their own clocks'
  chains and joined to clock leaves that drive flops only, and 2 tie cells,
  on sites freed from fill beside their loads; 15 dead gates removed; hold
  repair of both modes in an incremental global route; no cell of release
  1.1 moved (`runs/eco-2.rst`, `runs/eco-3.rst`).
- The hand-off views come from the ECO's database, with the patched
  constraints, and the pin table is unchanged (`make eco-views`).
- CI also runs the patched copy's bench with coverage and mutants
  (`make ci`, 20 min 8 s locally beside the release run).

Open items and known weaknesses:

- The ECO leaves three bounds that are not on the clock ratio. `hresetn`
  must stay low for four `clk` cycles as well as four `hclk` cycles
  (DR-19). A compute reset between a search's last report beat and the
  fabric's view of `run` falling gives OK either value, and PERF may then
  read the reset counters (DR-18, specified, as in release 1.1). A
  minimum-length compute reset may not show as CRESET at ratios above about
  six, which changes no outcome (DR-20).
- The free-ratio proofs are unbounded at 14 fixed ratios and bounded to 150
  steps between and above them; two of their nine properties fail when
  `hclk` pauses around a reset, which a clock of fixed period does not do.
  The bench does not step a reset past the fall of `run` at ratios other
  than the nominal one (design review, section 4).
- The sign-off's own mutant draw lists 7 and 99 as survivors (28 left the
  draw of the patched copy): its analysis leaves them undecided, and the
  port check that kills 99 reads pins inside the design, which the sign-off
  bench does not allow, so it runs as `make port-check` beside it. The rtl
  check rests the coherent squarers on random cycles.
- The worst clock-tree pin is 0.002 ns under the limit (0.148 ns), on the `hclk`
  trunk; the `clk` register skew is 0.195 ns at the slow corner and was not
  traced (`runs/cts-3.rst`).
- The decoupling is derived for a busy cycle without credit for the grid's
  resupply or the SRAMs' own capacitance; the droop was not simulated.
- Crossings were searched in functional mode only.
- The block carries no metal fill, so the kit's minimum densities are left
  to the top's fill: 11 minimum rules fail on the block alone
  (`runs/density-2.rst`, release 1.1's layout); sign-off does not judge
  density.
- The views' SPEF is one nominal extraction per corner session, since the
  kit's extraction rules have no RC corners; the shift-mode models carry the
  functional mode's clock energy. The whole-run and idle power were run on
  release 1.1's layout only.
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
| `make proofs` | formal runs of the start crossing (SymbiYosys), at fixed and free clock ratios |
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
