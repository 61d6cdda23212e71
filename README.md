# Lusaka-BSU

Lusaka-BSU is the retroreflector bloom suppressor of an automotive lidar SoC.
It takes the receiver's pixel stream (one pixel of two 40-bit returns every
32 cycles of a 1.2288 GHz clock), predicts the stray light that saturated
returns spread over a 7 by 15 pixel window, subtracts it from the returns near
the seed's range and marks the residues under a threshold as bloom. Release
1.1 also clears the intensity of every marked return. It is one flat block in
ASAP7 with 24 SRAM macros, built from SystemVerilog RTL with ORFS synthesis
and the project's own Tcl stages.

![Routed release 1.1 layout, run f02](runs/f02_routed.png)

Both releases are **signed off**. One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout with an empty build folder (commit c239ead, 8
threads, 3 h 25 min) rebuilt release 1.0 from its frozen sources and signed
it off as `bsu` with SIGNOFF PASS (run s12, 27 checks passed). It then
applied the release 1.1 ECO to that final database (run f04) and signed it
off as `bsu_eco1` with SIGNOFF PASS (run s13, 28 checks passed, the frozen
table and the size goals included). Every own check passed on both layouts
in the same make.

## Releases

A release is named by its commit, because a tag is not carried with the
landed branch.

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.0 | c008fdf (RTL, constraints, flow), 98c828e (as landed) | the block as specified, rule 3 of section 3.4 of the specification as first written | SIGNOFF PASS in run s06, and again in runs s08 (e2627ce) and s12 (c239ead), figure for figure |
| 1.1 | 14a4d9c (ECO files), c239ead (built and signed off in one make) | release 1.0 with marked returns leaving at zero intensity, made as an ECO on the release 1.0 layout | SIGNOFF PASS in run s13 (`bsu_eco1`, frozen table included), in the same make as s12; earlier in run s10 |

Release 1.0 stays rebuildable: its RTL and constraints equal the locked
copies, and its flow files are unchanged, so `make signoff` rebuilds its
database exactly and signs it off with `signoff/bsu.toml`. Release 1.1 is
kept as patches in `eco/`, which make applies to a copy of the sources in
`build/eco1/src`. The specification (section 3.4) and the interface
description say what changed.

The ECO synthesizes the patched copy with the flow's settings, finds the
register inputs whose function changed (24, the output intensity bits),
copies their cones into the release 1.0 database, removes the gates that
then drive nothing, places the new cells with every other cell locked and
routes only the nets whose pins changed. Its size, from run f04 (equal to
run f02):

| Figure | Bound (from the cone) | Run f04 |
|---|---|---|
| Cells added | 3,699 | 113 |
| Cells removed | 3,738 | 59 (48 gates, 10 hold buffers, 1 repair buffer) |
| Cells moved or resized | 0 | 0 and 0 |
| Nets rerouted | 1,548 | 274 of 62,517 routed nets |
| ECO layout run time | | 23 min 20 s at 8 threads, 30.4 GB peak |

## Targets and results

Each target of the requirements is listed with the figure measured on the
release 1.1 layout (run s13) and on release 1.0 (run s12), both from the
make at commit c239ead.
Slack is at SS for setup and FF for hold, on parasitics extracted from the
routed layout. The run records are in `runs/`.

| Target | Requirement | Release 1.1 (run s13) | Release 1.0 (run s12) |
|---|---|---|---|
| Core clock | 813.8 ps at SS | WNS +10.52 ps in func, +114.30 ps in shift | +10.52 ps, +114.30 ps |
| Hold at FF | no violation | +1.71 ps in both modes | +1.64 ps |
| Throughput | 32 cycles per pixel, every return a seed | 32 | 32 |
| Update latency | at most 10 cycles, kernel read to bank write | 10 (8 and 16 lanes) | 10 |
| Accumulate | one cycle from registered read data | met at SS, as in release 1.0 | met at SS (review A1) |
| Cells | about 51,000, by `LANES` 8 to 16 | 54,162 at 8 lanes after synthesis, 51,062 logic cells | 54,192 and 51,069 |
| Outline | 3:2 at 52% starting utilization | 247.86 x 165.24 um die, 51.8% at the floorplan, 56.4% routed | same die, 56.4% routed |
| Pin sides | pixels west and east, ring north | pass | pass |
| SLVT share | at most 35% of cells | 25.0% of cells | 25.0% |
| Clock insertion delay | at most 350 ps to every flop and macro pin | at most 334.5 ps to flops, 305.4 ps to the 40 macro pins | 334.5 ps and 305.4 ps |
| Clock pin slew | 60 ps at TT (sign-off) | 38.1 ps | 38.1 ps |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supplies alone on M8 and M9 | same |
| Static IR drop | under 2.5% per rail | 1.86% VDD, 1.97% VSS at 228.35 mW | 1.97% at 228.35 mW |
| Port budgets | 330 ps in, 410 ps out, 4.5 ns ring | met in both modes | met |
| Bus plan | agrees with the routed database | all 8 buses: bits, stations and 79 to 96% of length on the planned layers | all 8 buses |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Frozen layout | pins, pin order, outline, clock tree, placement kept | pass, 59 cells removed as listed | - |

## RTL freeze

The RTL is frozen at commit 9ed702f, after the bank write register of review
row A1. The outline that it sets is a die of 247.86 by 165.24 um and a core
of 245.70 by 163.08 um (1.08 um margin), at 52.3% starting utilization
(cells and macros over the core). The outline stands in the locked limits as
the goal `die_area_um2` (at most 40,957 um2).

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command (only its SIGNOFF PASS signs the design off)
- `yosys` with `read_slang`, `openroad`, `klayout` and OpenROAD-flow-scripts
  at `/opt/orfs/flow` with the ASAP7 platform and its fakeram macros
- `verilator`, `iverilog`, `tclsh` with tcllib, `python3`, `make`

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants` of release 1.0, the four-state reset simulation and its bad input,
then the flow through placement with its constraint checks, the floorplan
and scan check, each check on a damaged copy, `signoff run --early` on the
placed database, and `lock`, `design` and `bench` of release 1.1
(`bsu_eco1`) on the patched copy. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | release 1.0 to GDS and every view, its whole sign-off run and the own checks below, then the release 1.1 ECO, its views, its sign-off run and the same own checks on its layout |
| `make release-signoff` | the release 1.0 part of `make signoff` alone |
| `make eco-signoff` | the release 1.1 part, on the release 1.0 build |
| `make eco-source` | the patched copy of the sources in build/eco1/src |
| `make eco-bench` | `lock`, `design`, `bench`, `coverage` and `mutants` of release 1.1 |
| `make eco` | the ECO layout in build/eco1/flow: synthesis of the copy, cones, placement and routing |
| `make place` | synthesis, floorplan, grid, scan and placement into build/flow |
| `make -C flow gds views handoff` | clock tree, routing, ECO, threshold swaps, hold patch, fill, GDS, views and the hand-off check |
| `make own-checks` | floorplan and scan check, target report, bus plan, scan shift, four-state (RTL and netlist) and latency benches, each with its bad input |
| `make bus-plan-doc BUS_RUN=name` | the bus plan datasheet, doc/bus_plan.rst, from the routed database |
| `make integration-figures` | the pin, clock, port, slack and power figures of the integration notes, from the final database and the sign-off report |
| `make lanes` | the bench at 8 and 16 lanes, outside sign-off |
| `make latency` | the latency bench at 8 and 16 lanes |

Each flow stage is redone when the content of its inputs changes.
`build/` is meant to be a link to a folder outside the checkout, so that a
clean checkout starts empty. The flow runs at 8 threads, which makes a run
repeat exactly.

## Hand-off views

`make -C flow gds views handoff` writes the views of release 1.0 into
build/flow, and `make eco-views` the same views of release 1.1 into
build/eco1/flow. The LEF, pins and outline of release 1.1 equal those of
release 1.0 (runs f04 and s13):

| File | Content |
|---|---|
| `final.gds` | filled layout; the fakeram and fakeregfile macros are empty cells of their names |
| `final.def`, `final.odb` | placed and routed design |
| `bsu_final.v` | netlist with fill, taps and supply connections |
| `bsu_final_logic.v` | netlist without physical-only cells |
| `final.spef` | parasitics; the kit has one extraction corner, which serves SS, TT and FF |
| `bsu_slow.lib`, `bsu_fast.lib` | timing models at SS and FF, one session each (estimates: the macros have typical views only) |
| `bsu.lef` | abstract: pins on their edges, M8 and M9 supply pins, M1 to M7 obstructed |
| `bsu_func.sdc`, `bsu_shift.sdc` | constraints by mode, plain SDC with the budgets as numbers |
| `handoff_check.log` | worst slack of each hand-off SDC on the netlist and SPEF alone |

No fakeram or fakeregfile macro ships a layout, so the SoC merge must place
the macro layouts into the empty cells of the same names. Timing through the
macros rests on their typical-only Liberty and is an estimate. The
integration notes (doc/integration.rst) give the port timing, clocks,
resets, scan and power data.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, bus plan |
| eco/ | release 1.1: patches of the RTL, model and bench, cone finder, ECO layout script and its make rules |
| rtl/ | the RTL, one module per file |
| model/ | reference model |
| tb/ | top-level, latency, scan shift and four-state testbenches |
| sim/ | behavioural models of the three macros and the clock gate, for simulation |
| tests/cases/ | kernel tables and their generator, faulty constraints, plans and fault lists for the checks' bad inputs |
| constraints/ | SDC by mode |
| flow/ | ORFS synthesis settings and the Tcl stages |
| scripts/ | floorplan, flow, target, bus plan, scan and four-state checks, ECO picture |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and layout pictures |

## Open items

Nothing stands in a pending list. These known weaknesses remain:

- The release 1.1 ECO copies each changed cone from the patched synthesis
  down to registers, so buffers that release 1.0 already had are copied
  too: 113 cells replace 59. Cells of the `u_raw` module are among them and
  are placed in the raw ring fence, and six inverters of `u_correct` joined
  the fence of bank channel 0 beside the correction's flip-flops. No bank
  cell was placed, moved or resized.
- The ECO's detailed route keeps every other wire, but the router still
  passes over the whole block and moves the wires of nets beside the new
  cells while it clears its markers: 102 existing nets changed in run
  f02, among them clock nets (`clknet_0_clk`, `clknet_0_ring_clk`, `ring_clk` and one leaf net). The clock tree's cells, places
  and sinks are unchanged. The route takes about 30 GB, as a full detailed
  route does, so it must not run beside another route. Trial f03 held every
  other wire as special wiring during the route (11.4 GB, 259 nets
  rerouted), but the router then broke the corner spacing rule against the
  held wires at 35 places, and its sign-off (s11) failed routing and drc,
  so it was not adopted.
- The ECO has no timing repair step, since the changed registers keep
  large margins (runs f02 and f04: setup +329.06 ps, hold +33.61 ps). A change that broke
  timing would be caught only by the sign-off slack check.
- The four-state check of release 1.1 runs on the RTL and on the patched
  synthesis netlist, as in release 1.0, for the reason given below.
- Release 1.0's own routed ECO still reroutes the whole block (30 min), because the leaf
  regrouping of the scan chains leaves long links on weak flop outputs (112
  data pins over 288 ps in s05). A leaf group can span a strip, which gives
  those links.
- The tree stage alone does not hold every clock leaf under the slew limit.
  Ten leaves that span more than one fence are split by the ECO after
  routing (s05), which is one reason why the ECO reroutes.
- The ECO repairs hold before that reroute with a 12 ps margin and 1,402
  buffers, and still read -15.24 ps after it in s05, because the moved clock
  leaf drivers change arrivals that the repair sees only through wire load
  models. The threshold swaps and the patch stage close the rest, so the
  hold slack at sign-off (+1.64 ps) rests on those two last stages.
- The router stops with DRT-1231 on an untouched pin when the patch stage
  routes incrementally. The stage retries with that net's wires removed,
  which needed one retry in s06, s08 and s12. The release 1.1 ECO has the
  same retry and needed none in f02 or f04.
- The mutant draw of release 1.1 puts one mutant in `bsu_correction` and
  none on the changed line. Ten faults planted there by hand in a copy of
  the patched RTL were all caught by the `bloom` run; that trial is not
  part of sign-off.
- Mutant 96 (the scheduler's `written_delay_q`) changes behaviour only after
  a core reset of exactly one cycle, which the reset synchronizer and the
  specification's minimum length rule out. Mutant 108 (bank write enable
  stuck at one) rewrites the word that the write register already holds,
  except in test mode, which the specification leaves undefined. Both
  survive within the mutant bars.
- The four reset synchronizer flops with an asynchronous clear have no scan
  equivalent in ASAP7 and are not on a scan chain. The ring chains end on
  hand-over registers without reset, so a four-state run of the final
  netlist sees `scan_out[15:14]` unknown after reset; the four-state checks
  run on the RTL and on the synthesized netlist.
- The scan shift simulation is two-state with zero delay.
- The raw read bus carries 78 of its 80 planned bits and the prediction
  gather 28 of 32 bits a bank, because the correction rewrites the bloom
  flag and does not use the magnitude class.
- Timing through the macros, the power and the IR drop rest on the macros'
  typical-only Liberty and are estimates.
