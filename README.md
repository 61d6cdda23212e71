# Lusaka-BSU

Lusaka-BSU is the retroreflector bloom suppressor of an automotive lidar SoC.
It takes the receiver's pixel stream (one pixel of two 40-bit returns every
32 cycles of a 1.2288 GHz clock), predicts the stray light that saturated
returns spread over a 7 by 15 pixel window, subtracts it from the returns near
the seed's range and marks the residues under a threshold as bloom. It is one
flat block in ASAP7 with 24 SRAM macros, built from SystemVerilog RTL with
ORFS synthesis and the project's own Tcl stages.

![Placed design, run p02](runs/p02_placed.png)

The block is **not signed off**. It is placed at full size (8 lanes), has a
first clock tree, and its bench, coverage and mutants pass in sign-off.
Routing and the whole sign-off run are still open.

## Targets and results

Each target of the requirements is listed with the figure measured so far and
the run behind it. Slack is at the slow corner with ideal clocks until a
clock tree exists.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 813.8 ps at SS | WNS -4.10 ps after placement, -40.37 ps after the clock tree | p02, bc9d04f; c01, 37e4e3e |
| Throughput | 32 cycles per pixel, every return a seed | 32 | bench `test=workload`, 4c4e831 |
| Update latency | at most 10 cycles, kernel read to bank write | 9 (8 and 16 lanes) | latency bench, 4c4e831 |
| Cells | about 51,000, by `LANES` 8 to 16 | 49,888 at 8 lanes (62,411 at 16) | r01, 69728c9 |
| Outline | 3:2 at 52% starting utilization | 244.62 x 163.08 um, 52.2% | p02, bc9d04f |
| Pin sides | pixels west and east, ring north | pass | floorplan check, p02 |
| SLVT share | at most 35% of cells | 27.6% after placement | p02, bc9d04f |
| Hold at FF | no violation | +0.24 ps after the clock tree | c01, 37e4e3e |
| Clock insertion delay | at most 350 ps to every flop and macro pin | 323 ps to flops, 297 ps to macro pins | c01, 37e4e3e |
| Signal layers | M1 to M7, M8 and M9 for power | grid only so far, no routing | |
| Static IR drop | under 2.5% per rail | not measured | |
| Port budgets | 330 ps in, 410 ps out, 4.5 ns ring | constrained through `at_mean_arrival` | constraints/ |
| Bus plan | agrees with the routed database | not measured, no routing | |
| Bank channel density | under 65% (design review B1) | 61% to 81%, four channels over | p02, listed in signoff/pending |

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command (only its SIGNOFF PASS signs the design off)
- `yosys` with `read_slang`, `openroad`, `sta` and OpenROAD-flow-scripts at
  `/opt/orfs/flow` with the ASAP7 platform and its fakeram macros
- `verilator`, `iverilog`, `tclsh` with tcllib, `python3`, `make`

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, then the flow
through placement with its constraint checks, the floorplan and scan check,
each check on a damaged copy, and `signoff run --early` on the placed
database. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, grid, scan and placement into build/flow |
| `make image` | the placed layout picture |
| `make lanes` | the bench at 8 and 16 lanes, outside sign-off |
| `make latency` | the latency bench at 8 and 16 lanes |

`build/` is meant to be a link to a folder outside the checkout, so that a
clean checkout starts empty.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | the RTL, one module per file |
| model/ | reference model |
| tb/ | top-level testbench and latency testbench |
| sim/ | behavioural models of the three macros and the clock gate, for simulation |
| tests/cases/ | generated kernel tables and their generator, faulty constraints for the flow check |
| constraints/ | SDC by mode |
| flow/ | ORFS synthesis settings and the Tcl stages |
| scripts/ | floorplan, scan and flow checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and layout pictures |

## Open items

- Routing, GDS, final netlist and the whole sign-off run have not been run
  on the design of record. After the clock tree, the bank accumulate into the
  macro write data misses setup by 40 ps (run c01).
- The scheduler register written_delay_q is redundant, so its mutant
  (number 96 of the default draw) survives every test. It is within the
  mutant bars and is kept as it stands.
- Four bank channels are over the 65% density of the floorplan plan. The
  kernel store region cuts the strips of two bank pairs short.
- The four reset synchronizer flops with an asynchronous clear have no scan
  equivalent in ASAP7 and are not on a scan chain.
- The scan shift simulation, the four-state reset simulation, the bus plan
  report and the IR-drop and insertion-delay figures do not exist yet.
