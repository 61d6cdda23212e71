# Lusaka-BSU

Lusaka-BSU is the retroreflector bloom suppressor of an automotive lidar SoC.
It takes the receiver's pixel stream (one pixel of two 40-bit returns every
32 cycles of a 1.2288 GHz clock), predicts the stray light that saturated
returns spread over a 7 by 15 pixel window, subtracts it from the returns near
the seed's range and marks the residues under a threshold as bloom. It is one
flat block in ASAP7 with 24 SRAM macros, built from SystemVerilog RTL with
ORFS synthesis and the project's own Tcl stages.

![Routed design, run s02](runs/s02_routed.png)

The block is **not signed off**. The RTL is frozen (see below). The full-size
design (8 lanes) is routed to a filled GDS with no router marker, and
`make signoff` has run the whole sign-off to its verdict (run s02); its
misses are listed in `signoff/pending` and below.

## Targets and results

Each target of the requirements is listed with the figure measured so far and
the run behind it. Slack is at SS for setup and FF for hold, on parasitics
extracted from the routed layout. The run records are in `runs/`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 813.8 ps at SS | WNS -7.96 ps, 9 endpoints in the bank accumulate (listed) | s02, 21817ad |
| Hold at FF | no violation | -0.62 ps at 2 scan inputs (listed) | s02, 21817ad |
| Throughput | 32 cycles per pixel, every return a seed | 32 | bench `test=workload`, 9ed702f |
| Update latency | at most 10 cycles, kernel read to bank write | 10 (8 and 16 lanes) | latency bench, 9ed702f |
| Accumulate | one cycle from registered read data | one cycle into the write data register (review A1); misses by 7.96 ps at SS | s02, 21817ad |
| Cells | about 51,000, by `LANES` 8 to 16 | 54,192 at 8 lanes | s02, sign-off size check |
| Outline | 3:2 at 52% starting utilization | 247.86 x 165.24 um die, 52.3% | p04, floorplan check |
| Pin sides | pixels west and east, ring north | pass | floorplan check, p04 |
| SLVT share | at most 35% of cells | 23.1% of cells | s02, target report |
| Clock insertion delay | at most 350 ps to every flop and macro pin | at most 307.8 ps to flops, 280.4 ps to the 40 macro pins | s02, target report |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supplies alone on M8 and M9 (routing check passes) | s02, 21817ad |
| Static IR drop | under 2.5% per rail | 1.62% on VDD, 1.81% on VSS at 228.26 mW | s02, 21817ad |
| Port budgets | 330 ps in, 410 ps out, 4.5 ns ring | constrained and timed in both modes (sdc and constrained checks); no port path among the misses | s02, 21817ad |
| Bus plan | agrees with the routed database | bits and stations agree for all 8 buses; 6 buses under 75% on their planned layers (listed) | s02, bus plan report |
| Bank fence density | under 65% (design review B1) | 52% after placement with the write register | p04, floorplan check |
| Clock pin slew | 60 ps at TT (sign-off) | 65.3 ps at 12 pins (listed) | s02, 21817ad |

## RTL freeze

The RTL is frozen at commit 9ed702f, after the bank write register of review
row A1. The outline that it sets is a die of 247.86 by 165.24 um and a core
of 245.70 by 163.08 um (1.08 um margin), at 52.3% starting utilization
(cells and macros over the core, floorplan check of run p04).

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
| `make signoff` | the flow to GDS and the views, the whole sign-off run, and the own checks below |
| `make place` | synthesis, floorplan, grid, scan and placement into build/flow |
| `make -C flow gds views` | clock tree, routing, ECO, fill, GDS, netlist, SPEF, Liberty at SS and FF, LEF |
| `make own-checks` | floorplan check, target report, bus plan, scan shift, four-state and latency benches, each with its bad input |
| `make lanes` | the bench at 8 and 16 lanes, outside sign-off |
| `make latency` | the latency bench at 8 and 16 lanes |

Each flow stage is redone when the content of its inputs changes.
`build/` is meant to be a link to a folder outside the checkout, so that a
clean checkout starts empty.

## Hand-off views

`make -C flow gds views` writes into build/flow: `final.gds`, `final.v`
(without fill and taps), `final.def`, `final.spef`, `bsu_slow.lib` and
`bsu_fast.lib` (one session each), `bsu.lef` and `bsu.sdc` (functional mode).
The SDC reads the sign-off command's `sdc.tcl` for its mean-arrival port
budgets. No fakeram or fakeregfile macro ships a layout, so they are empty
cells in the GDS, and timing through them rests on their typical-only
Liberty (an estimate).

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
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

Each miss of the last sign-off run (s02) stands in `signoff/pending` with its
figure and cause. The verdict of s02 was SIGNOFF FAIL only because two
pending rows had been cleared by the run (static drop and data slew) and the
hold miss was not yet listed.

- Setup at SS misses by 7.96 ps in the bank accumulate, and hold at FF by
  0.62 ps at two scan inputs. The hold buffers that follow the setup repair
  after the clock tree, and their legalization, take back the accumulate's
  margin. A second ECO round was not run.
- Twelve clock pins see a 65.3 ps edge at TT against 60 ps, after the ECO
  split six leaf nets.
- Six buses keep less than 75% of their routed length on the layers of the
  bus plan. This OpenROAD has no layer range for a single net, and the flow
  does not yet steer bus nets.
- The routed ECO removes every wire and routes the block again, because
  the detailed router redid every tile against kept wires (run d02). The
  reroute moves setup by several ps. Its buffering is off (RSZ-0074, and a
  crash in buffer removal).
- The scheduler register `written_delay_q` is redundant, so its mutant
  (number 96 of the default draw) survives. The bank write enable stuck at
  one (mutant 108) also survives: with the write register, a repeated write
  of the held word changes nothing in functional operation. Both are within
  the mutant bars and are kept.
- The four reset synchronizer flops with an asynchronous clear have no scan
  equivalent in ASAP7 and are not on a scan chain.
- The four-state simulation runs on the RTL, not on the netlist, as Icarus
  did not finish on the 50,000-cell netlist. The scan shift simulation is
  two-state with zero delay.
- The raw read bus carries 78 of its 80 planned bits and the prediction
  gather 28 of 32 bits a bank, because the correction rewrites the bloom
  flag and does not use the magnitude class.
- The hand-off SDC reads the sign-off command's `sdc.tcl` for its
  mean-arrival port budgets.
