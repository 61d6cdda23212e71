# Lusaka-BSU

Lusaka-BSU is the retroreflector bloom suppressor of an automotive lidar SoC.
It takes the receiver's pixel stream (one pixel of two 40-bit returns every
32 cycles of a 1.2288 GHz clock), predicts the stray light that saturated
returns spread over a 7 by 15 pixel window, subtracts it from the returns near
the seed's range and marks the residues under a threshold as bloom. It is one
flat block in ASAP7 with 24 SRAM macros, built from SystemVerilog RTL with
ORFS synthesis and the project's own Tcl stages.

![Routed design, run s06](runs/s06_routed.png)

The block is **signed off**. `make signoff` on a clean checkout built the
full-size design (8 lanes) to a filled GDS and gave SIGNOFF PASS (run s06,
commit c008fdf): 27 checks passed, among them equivalence, gate-level
simulation of both netlists, setup and hold in both modes at every corner,
clock pin slew, DRC, LVS and IR drop, and the rest had nothing to judge.
Every own check passed in the same run, and every bus of the bus plan runs
on its planned layers. Nothing is pending.

## Targets and results

Each target of the requirements is listed with the figure measured in the
last whole run and the run behind it. Slack is at SS for setup and FF for
hold, on parasitics extracted from the routed layout. The run records are in
`runs/`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 813.8 ps at SS | WNS +10.52 ps in func, +114.30 ps in shift | s06, c008fdf |
| Hold at FF | no violation | +1.64 ps in both modes | s06, c008fdf |
| Throughput | 32 cycles per pixel, every return a seed | 32 | s06, sign-off bench |
| Update latency | at most 10 cycles, kernel read to bank write | 10 (8 and 16 lanes) | s06, latency bench |
| Accumulate | one cycle from registered read data | one cycle into the write data register (review A1), met at SS | s06, c008fdf |
| Cells | about 51,000, by `LANES` 8 to 16 | 54,192 at 8 lanes after synthesis, 51,069 logic cells at sign-off | s06, sign-off size check |
| Outline | 3:2 at 52% starting utilization | 247.86 x 165.24 um die, 51.8% at the floorplan, 56.4% routed | s06, target report |
| Pin sides | pixels west and east, ring north | pass | s06, target report |
| SLVT share | at most 35% of cells | 25.0% of cells | s06, target report |
| Clock insertion delay | at most 350 ps to every flop and macro pin | at most 334.5 ps to flops, 305.4 ps to the 40 macro pins | s06, target report |
| Clock pin slew | 60 ps at TT (sign-off) | 38.1 ps | s06, c008fdf |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supplies alone on M8 and M9 | s06, routing check |
| Static IR drop | under 2.5% per rail | 1.86% VDD, 1.97% VSS at 228.35 mW | s06, ir check |
| Port budgets | 330 ps in, 410 ps out, 4.5 ns ring | met in both modes, worst setup +34.3 ps (pixel output), worst hold +16.8 ps (ring input) | s06, c008fdf |
| Bus plan | agrees with the routed database | all 8 buses: bits, stations and 79 to 96% of length on the planned layers (doc/bus_plan.rst) | s06, bus plan report |
| Bank fence density | under 65% (design review B1) | pass | s06, floorplan check |
| DRC and LVS | no class beyond a stock block's | pass | s06, c008fdf |

## Release

Release 1.0 is tagged `v1.0`. Its RTL, constraints and flow are those of
commit c008fdf, which run s06 signed off (SIGNOFF PASS, every own check
passing, figures recorded in `runs/signoff.csv`); the tagged commit adds
only the run record and documents. The release is rebuilt by

    make signoff SIGNOFF_ARGS=--record

on a clean checkout with an empty build folder, at the pinned 8 threads.
`signoff run signoff/bsu.toml --release` on the build of run s06 also gave
SIGNOFF PASS, with the locked limits compared and the recorded figures
within their bounds.
Run s06 was built in one build folder in three parts, because the ECO
margin and the patch stage were committed while it ran, and each part
redid only the stages whose inputs had changed (runs/s05_s06_signoff.rst).
The parts that a single rebuild needs took 2 h 14 min together on this
machine, with a peak of 28.6 GB in detailed routing.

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
`mutants`, the four-state reset simulation and its bad input, then the flow
through placement with its constraint checks, the floorplan and scan check,
each check on a damaged copy, and `signoff run --early` on the placed
database. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the flow to GDS and every view, the whole sign-off run, and the own checks below |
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

`make -C flow gds views handoff` writes into build/flow:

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
| rtl/ | the RTL, one module per file |
| model/ | reference model |
| tb/ | top-level, latency, scan shift and four-state testbenches |
| sim/ | behavioural models of the three macros and the clock gate, for simulation |
| tests/cases/ | kernel tables and their generator, faulty constraints, plans and fault lists for the checks' bad inputs |
| constraints/ | SDC by mode |
| flow/ | ORFS synthesis settings and the Tcl stages |
| scripts/ | floorplan, flow, target, bus plan, scan and four-state checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and layout pictures |

## Open items

Nothing stands in a pending list. These known weaknesses remain:

- The routed ECO still reroutes the whole block (30 min), because the leaf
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
  which needed one retry in s06.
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
