# Lusaka-BSU

Lusaka-BSU is the retroreflector bloom suppressor of an automotive lidar SoC.
It takes the receiver's pixel stream (one pixel of two 40-bit returns every
32 cycles of a 1.2288 GHz clock), predicts the stray light that saturated
returns spread over a 7 by 15 pixel window, subtracts it from the returns near
the seed's range and marks the residues under a threshold as bloom, clearing
their intensity. It is one flat block in ASAP7 with 24 SRAM macros, built
from SystemVerilog RTL with ORFS synthesis and the project's own Tcl stages.
Release 1.4 is release 1.2 (each of the 40 macro clock pins gated by its
port enable) with the reset crossings of the control handshakes repaired.
Release 1.4 includes a slew round in the threshold swap stage.

![Routed release 1.4 layout, run s24](runs/s24_routed.png)

Release 1.4 is signed off in run s24, one uninterrupted `make signoff
SIGNOFF_ARGS=--record THREADS=8` from a clean clone of its commit 01c0c61
with an empty build folder (11,094 s). Sign-off gave SIGNOFF PASS for
`bsu` with 28 checks passed, the power goal of at most 170 mW included
(149.98 mW), and every own check passed, the four-state reset simulation
of the synthesized netlist included (runs/s23_release_1_4_make.rst). The
make before it, run s23 of commit 510a934, failed sign-off's `electrical`
check on one routed net's slew (329.9 ps against 320 ps at SS), which the
slew round of 01c0c61 mends.

## Releases

A release is named by its commit, because a tag is not carried with the
landed branch.

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.0 | c008fdf (RTL, constraints, flow), 98c828e (as landed) | the block as specified, rule 3 of section 3.4 of the specification as first written | SIGNOFF PASS in run s06, and again in runs s08 (e2627ce) and s12 (c239ead), figure for figure |
| 1.1 | c239ead (ECO files in `eco/`, built and signed off in one make) | release 1.0 with marked returns leaving at zero intensity, made as an ECO on the release 1.0 layout | SIGNOFF PASS in run s13 (`bsu_eco1`, frozen table included), in the same make as s12 |
| 1.2 | e4a4d84 | release 1.1's function, a new implementation from RTL with gated macro clocks, registered raw ring strobes and a flow without a full reroute or post-route clock splits | SIGNOFF PASS in run s17 (one make), power 150.09 mW; before it s15 (two makes) and s16 (one make, eac4dbf) |
| 1.3 | 6aebe8d | release 1.2 with the handshake sink repaired: a request that the core has seen is kept until it is done, and the acknowledge falls only with the request, also through a core reset; laid out again from RTL | SIGNOFF PASS in run s20 (one make), power 149.99 mW; not signed off, since the four-state netlist simulation times out (pending) |
| 1.4 | 01c0c61 | release 1.3 with the kernel request held in the scheduler across kernel reads instead of in the handshake sink, gate enable paths and a slew round in the threshold swaps; laid out again from RTL | SIGNOFF PASS in run s24 (one make), power 149.98 mW, every own check passed; before it s23 (510a934, one make) failed sign-off's slew limit on one net |

Releases 1.0 and 1.1 build from a checkout of commit c239ead: its
`make signoff` rebuilds release 1.0 from its frozen sources, signs it off
as `bsu`, applies the release 1.1 ECO from `eco/` to that database and
signs it off as `bsu_eco1`. Release 1.2 builds from a checkout of
e4a4d84, release 1.3 from a checkout of 6aebe8d and release 1.4 from a
checkout of 01c0c61. Main holds release 1.4 under the level name `bsu`, with release 1.1's function folded into
`rtl/`, `model/` and `tb/`. Releases 1.3 and 1.4 were laid out again from
RTL, not made as ECOs, so no ECO script or patch belongs to them.
Sections 5.2 and 6.2 to 6.4 of the specification and the ordering rules of
the interface description give the handshakes' behaviour across resets.

## Targets and results

Each target of the requirements is listed with the figure measured on the
release 1.4 layout (run s24) and on release 1.3 (run s20). Slack is at SS
for setup and FF for hold, on parasitics extracted from the routed layout.

| Target | Requirement | Release 1.4 (run s24) | Release 1.3 (run s20) |
|---|---|---|---|
| Core clock | 813.8 ps at SS | WNS +10.04 ps in func, +195.20 ps in shift | +12.33 ps, +206.22 ps |
| Hold at FF | no violation | +5.02 ps | +5.00 ps |
| Power (own goal) | at most 170 mW in the workload | 149.98 mW | 149.99 mW |
| Throughput | 32 cycles per pixel, every return a seed | 32 | 32 |
| Update latency | at most 10 cycles, kernel read to bank write | 10 (8 and 16 lanes) | 10 |
| Accumulate | one cycle from registered read data | met at SS | met at SS |
| Cells | about 51,000, by `LANES` 8 to 16 | 54,239 at 8 lanes after synthesis, 51,123 without buffers and ties | 54,237 and 51,121 |
| Outline | 3:2 at 52% starting utilization | 247.86 x 165.24 um die, 51.9% at the floorplan, 56.2% routed | same die, 56.3% routed |
| Pin sides | pixels west and east, ring north | pass | pass |
| SLVT share | at most 35% of cells | 26.5% | 26.2% |
| Clock insertion delay | at most 350 ps to every flop and macro pin | at most 315.7 ps to flops, 272.1 ps to the 40 gated macro pins | 315.2 ps and 291.6 ps |
| Clock pin slew | 60 ps at TT (sign-off) | 47.0 ps | 35.4 ps |
| Data slew | Liberty's 320 ps at SS (sign-off) | worst 304.5 ps | met |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | same |
| Static IR drop | under 2.5% per rail | 1.24% VDD, 1.32% VSS at 149.98 mW | 1.24%, 1.15% at 149.99 mW |
| Port budgets | 330 ps in, 410 ps out, 4.5 ns ring | met in both modes | met |
| Bus plan | agrees with the routed database | all 8 buses pass | all 8 buses |
| Scan | full scan, clock gating | 16 chains shift in simulation; 327 register gates on `scan_en`, 40 macro gates tied shut | 16 chains |
| DRC and LVS | no class beyond a stock block's | pass | pass |

The outline was set at the RTL freeze (commit 9ed702f): a die of 247.86 by
165.24 um, which stands in the locked limits as the goal `die_area_um2`.
Figures that rest on the macros' typical-only Liberty (all macro power,
the IR drop, timing at the macro pins) are estimates.

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command (only its SIGNOFF PASS signs the design off)
- `yosys` with `read_slang`, `openroad`, `klayout` and OpenROAD-flow-scripts
  at `/opt/orfs/flow` with the ASAP7 platform and its fakeram macros
- `verilator`, `iverilog`, `tclsh` with tcllib, `python3`, `make`
- ImageMagick's `convert`, only for `make routed-image`

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants` (the last two also run the raw ring bench and the crossing bench
beside the locked one), the four-state reset
simulation and its bad input, the test that the macro clock gates stay shut
in reset and in scan shift and its two bad inputs, then the flow through placement with its
constraint checks, the floorplan and scan check, each check on a damaged
copy, and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the block to GDS and every view, its whole sign-off run (faults and the power goal included) and the own checks below |
| `make place` | synthesis, floorplan, grid, scan and placement into build/flow |
| `make -C flow gds views handoff` | clock tree, global and detailed routing, threshold swaps, hold patch, fill, GDS, views and the hand-off check |
| `make own-checks` | floorplan and scan check, target report (with the gate enable slack), bus plan, the hand-off check's bad input, scan shift, four-state (RTL and netlist), latency and crossing benches, each with its bad input |
| `make gate-activity` | edges at every gated macro clock pin in the workload window of the RTL bench, with the clock power that they draw |
| `make bus-plan-doc BUS_RUN=name` | the bus plan datasheet, doc/bus_plan.rst, from the routed database |
| `make routed-image` | the routed layout as a small picture (build/flow/final_small.png) for a run record |
| `make integration-figures` | the pin, clock, port, slack and power figures of the integration notes, from the final database and the sign-off report |
| `make lanes` | the bench at 8 and 16 lanes, outside sign-off |
| `make crossing` | the crossing bench (ring resets against a kernel write, core resets against a snapshot) at 8 and 16 lanes; `make crossing-bad` requires it to fail with the handshakes of release 1.2 |
| `make latency` | the latency bench at 8 and 16 lanes |

`scripts/power_summary.py` prints the sign-off power by class, by macro
type (with and without the fixed macro figures) and of the hold buffers,
for one or more sign-off output folders side by side.

Each flow stage is redone when the content of its inputs changes.
`build/` is meant to be a link to a folder outside the checkout, so that a
clean checkout starts empty. The flow runs at 8 threads. At a fixed
thread count the stages repeat exactly up to the tree stage, whose
mirroring step does not (open items).

## Hand-off views

`make -C flow gds views handoff` writes these views into build/flow:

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
| tb/ | top-level, latency, scan shift and four-state testbenches (locked), the raw ring bench, the crossing bench, the gate hold bench, the workload edge monitor |
| sim/ | behavioural models of the three macros and the clock gate, for simulation |
| tests/cases/ | kernel tables and their generator, fault patches of the clock gates, a bank's write valid register and the handshakes, faulty constraints, plans and fault lists for the checks' bad inputs |
| constraints/ | SDC by mode |
| flow/ | ORFS synthesis settings and the Tcl stages |
| scripts/ | floorplan, flow, target, bus plan, scan, four-state and gate activity checks, crossing bench runner, power summary |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and layout pictures |

## Open items

No item stands in `signoff/pending`, so the file is absent. These known
weaknesses remain:

- Runs at 8 threads do not always repeat exactly. The tree stage's
  `optimize_mirroring` flips cells either way from one session to the
  next (trial c19), from byte-identical placed databases. Run s23's tree
  stage differed from that of s21 in this way, and every later figure
  with it, while that of s24 was byte-identical to s21's. Without the call the stage repeated exactly (trial c20), but
  run s18 then failed sign-off's slew limit on one pin. The call is in
  the flow. The slew round of the swap stage mends such a miss where a
  faster flavor of the net's driver is enough, as in trial t17 and run s24.
- The swap stage does not always reach the 5 ps of hold at FF that
  section 7.3 of the specification keeps for chip assembly: s23 ended at
  +3.74 ps, and s24 at +5.02 ps. The patch stage adds a buffer only for
  a miss. When it does, its router loads the whole
  design (27 GB) and can stop with DRT-1231 on an untouched pin. The stage
  then retries with that net's wires removed (run s20).
- Sign-off simulates its mutants without assertions, so the edge counts in
  the macro wrappers cannot catch a mutant. Two mutants of the control draw
  survive, and each changes only a macro clock pin:
  - Mutant 106, a bank write enable stuck at one, rewrites the word that
    the write register already holds and keeps that bank's write clock
    running. It has survived every draw since release 1.0 (as 107 and
    108). The same change planted as a fault
    (`tests/cases/write_enable_stuck.patch`) is caught by the edge count,
    and sign-off's `faults` check shows it. The gate hold bench also fails
    on it, since the gate then runs in reset.
  - Mutant 110, bank 3's write valid register without its reset, clocks
    the bank's write port once more inside a core reset that meets an
    update, and the sweep after the reset clears the word. The gate hold
    bench enters a core reset at every slot offset for it, and fails on the
    same change planted by `tests/cases/bank_write_valid_unreset.patch`
    (`make gate-hold-bad`).
- The crossing bench exposes a lost kernel write at 16 lanes only with the
  10 ns request. A 20 ns request outlasts the 14 reads of a pixel at 16
  lanes, so the unmended sink wrote those columns as well. The snapshot
  hold assertions run in RTL simulation only, and the handshake timing
  figures of the specification were measured in zero-delay simulation,
  which never shows the late synchronizer edge.
- A kernel write whose request a ring reset withdraws is lost if a core
  reset also comes before the column is written, and STATUS then shows
  the hand-over idle (interface description, ordering rules).
- The test that the macro clock gates stay shut in reset and in scan shift
  (`make gate-hold`) runs on the RTL, where scan shift has no chains, so it
  shows the test-mode hold of every enable rather than a shifting netlist.
  It counts from the third edge after `rst_n` falls, when the internal
  reset is applied. It enters 64 core resets in traffic, two at each
  offset of the pixel slot, and its other phases at one place in the slot.
- The tree stage splits clock nets whose sinks read over 40 ps at SS on
  estimated wires. A split can give a macro clock gate a driver of its own
  with a long input wire (kernel macro 1 in run c17, 345 ps), and the
  routed insertion of the macro pins is the check on it.
- The four reset synchronizer flops with an asynchronous clear have no scan
  equivalent in ASAP7 and are not on a scan chain. The ring chains end on
  hand-over registers without reset, so a four-state run of the final
  netlist sees `scan_out[15:14]` unknown after reset; the four-state checks
  run on the RTL and on the synthesized netlist.
- The scan shift simulation is two-state with zero delay.
- The raw read bus carries 78 of its 80 planned bits and the prediction
  gather 28 of 32 bits a bank, because the correction rewrites the bloom
  flag and does not use the magnitude class.
- Timing through the macros, all macro power and the IR drop rest on the
  macros' typical-only Liberty and are estimates. The fakeram model charges
  its clock energy on every edge whatever the enables do, so the saving
  from gating is larger in this model than with an SRAM whose energy
  depends on its enables.
