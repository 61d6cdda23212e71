.. ------------------------------------------------------------------
.. s07_f02_release_1_1.rst : release 1.1 ECO and the rebuild of 1.0
.. ------------------------------------------------------------------

============================================================
Runs s07 to s10: release 1.0 rebuilt and the release 1.1 ECO
============================================================

1 Change
========

Release 1.1 changes rule 3 of section 3.4 of the specification: a
corrected return that is marked as bloom leaves with its intensity field
zero. The RTL change is one line in ``bsu_correction`` (eco/correction.patch),
and the model and bench change with it (eco/model.patch, eco/bench.patch).
The frozen sources of release 1.0 are untouched, so ``make`` still builds
release 1.0 first, and the ECO works on its final database.

2 Cone
======

The patched copy was synthesized with the flow's own synthesis target. Only
``u_correct`` was mapped again. eco/cone.py gave every register input a
structural signature down to registers, macros and ports, and compared each
input whose signature differed with Z3 (from cone.py's log):

.. code-block:: text

   Register inputs with another cone structure: 139
   Register inputs with another function: 24
   New cone cells: 113, 8.792 um2, 603 sites
   New cone nets: 113
   Release 1.0 cells left without a load: 76, 476 sites
   Cone leaves: 53

The 24 inputs are the D pins of ``pix_out_ret0[23:12]`` and
``pix_out_ret1[23:12]``. The other 115 inputs were proved to compute the
same function as in release 1.0 and keep their release 1.0 gates. The 53
leaves are the outputs of ``bloom_q``, ``correct_q`` and ``intensity_q`` of
both returns, 24 bits of the raw read register ``u_raw.read2_q`` and
``u_raw.retire_row_valid``.

The size goals of ``bsu_eco1`` were set from these figures before the run
of record, as follows.

==============  =====================================================  ======
Figure          Derivation                                             Bound
==============  =====================================================  ======
cells_added     113 cone cells, and the fill of every changed gap      3,699
cells_removed   two cells for each of the 76 old cone gates (one       3,738
                repair buffer each), and the fill of the changed gaps
nets_rerouted   twice the nets of the new cells (113 + 53) and the     1,548
                inputs of the removed cells (4 x 152)
cells_moved     none                                                   0
cells_resized   none                                                   0
==============  =====================================================  ======

The fill of the changed gaps is 8.6 fillers a gap, the average of release
1.0 (515,043 fillers between about 60,000 cells), for the 113 new cells and
both sides of each of the 152 removed cells. Sign-off does not count fill,
so the first two bounds hold much more room than the result needs.

3 Trial f01
===========

The first trial ran eco/layout.tcl on the detailed route of run s07,
filled by the finish stage, because s07 stopped before its final database
(section 5). It was run at 4 threads in the development build.

The first attempt stopped in the fill step. The restored fillers were
created while the placer kept its own row map, and the placer's fill step
then filled their sites again (DPL-0033, overlaps such as ``FILLER_9_4504``
with ``ECO1_FILLER_9_4504``). The fill step now runs the finish stage's
filler placement again on the emptied rows. It names each filler by row and
site, so every gap that the ECO leaves alone gets back the same fillers.

The second attempt finished. Its figures are listed below.

======================================  =========================
Item                                    Trial f01
======================================  =========================
New cone cells                          113 (30 joined a fence)
Release 1.0 cells removed               49 (48 in u_correct, place2852)
Fill kept, displaced, new               514,232, 811, 718
Nets routed again by the script         195 (82 had wires) of 61,066
Nets rerouted (sign-off frozen)         254: 113 new, 49 removed, 92 changed
Detailed route passes                   572, 28, 11, 2, 0 markers
Router retries (DRT-1231)               0
Run time, peak memory                   42 min 48 s at 4 threads, 29.7 GB
Changed registers, setup at SS          +250.95 ps before, +341.55 ps after
Changed registers, hold at FF           +30.97 ps before, +36.03 ps after
======================================  =========================

Of the 92 existing nets whose wires changed, 30 are in ``u_correct``, 26 in
``u_raw`` and three are clock nets (``clk``, ``clknet_0_clk``,
``clknet_0_ring_clk``). The router moved them while it cleared its markers
beside the new cells. No bank net changed.

A sign-off run of the trial layout (configuration copied from
``bsu_eco1`` with the trial's paths) passed 26 checks, among them frozen,
equiv, rtl, gatesim, structure, drc, lvs, ir and the size goals. It failed
slack, clocks and electrical as its starting database does, since a
detailed route of release 1.0 before its ECO, threshold and patch stages is
not signed off. The own checks on the trial layout (target report, bus
plan, scan shift, four-state and latency benches, each with its bad input)
all passed.

4 Run s07, stopped
==================

Run s07 was a rebuild of release 1.0 at commit bcc85fe in a clean clone
with an empty build folder. Its stages up to the detailed route repeated
run s06 figure for figure (detailed route -8.16 ps setup, -12.50 ps hold).
The kernel then stopped its routed ECO stage for lack of memory, because
trial f01's detailed route ran at the same time:

.. code-block:: text

   Out of memory: Killed process 30949 (openroad.bin) total-vm:28410596kB, anon-rss:27579100kB
   make[1]: *** [.../flow/back.mk:54: .../build/flow/eco.odb] Error 1

The ECO's route needs as much memory as a full detailed route (28 to
30 GB), so two of them cannot run side by side on this machine. The run of
record was started again from an empty build folder with nothing else
routing.

A first start of that run, at commit 1c6f22d, was stopped by hand after
11 minutes, in the clock tree stage. The sign-off run of trial f01 had
shown that two names of the frozen table's exception list matched no
change, which sign-off rejects, and commit e2627ce lists the 49 removed
cells by name instead.

5 Run s08, release 1.0 rebuilt
==============================

Run s08 is the release 1.0 part of ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` at commit e2627ce, from a clean clone with an empty build
folder. It is the first uninterrupted build of release 1.0's RTL,
constraints and flow (run s06 was built in three parts). It repeated run
s06 at every stage: routed ECO -3.57 ps setup and -15.24 ps hold, trim
+10.52 ps and -4.72 ps, and the patch stage with 39 hold buffers, one
DRT-1231 retry on ``u_banks.g_bank[0].u_bank.read_data_q[14]$_DFF_P_/SE``
and +1.64 ps hold. Sign-off gave:

.. code-block:: text

   SIGNOFF PASS bsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no copy of the locked limits beside it, so lock had nothing
to compare there. The figures equal those of run s06: setup +10.52 ps
(bank 5, ``select_q[7]`` to ``write_data_q[41]``), hold +1.64 ps at FF
(bank 3, ``read_data_q[55]`` to ``write_data_q[55]``), 228.35 mW, IR drop
1.97%, clock slew 38.1 ps, cell area 9,686.7 um2, wire 532,728 um. Every
own check passed.

6 Run f02, the ECO of record
============================

Run f02 is the ECO part of the same ``make signoff``, on the final database
of run s08. It found the same 24 changed inputs and the same cones as
trial f01. Its figures are listed below, against the bounds of section 2.

======================================  =============================  =========
Item                                    Run f02                        Bound
======================================  =============================  =========
New cone cells                          113                            3,699
Release 1.0 cells removed               59                             3,738
Cells moved, resized                    0, 0                           0, 0
Nets rerouted (sign-off frozen)         274 of 62,517 routed nets      1,548
Nets routed again by the script         196 (83 had wires)
Fill kept, displaced, new               510,693, 773, 704
Detailed route passes                   630, 43, 23, 0 markers
Router retries (DRT-1231)               0
Antenna violations                      0
ECO layout run time, peak memory        25 min 14 s, 30.4 GB
======================================  =============================  =========

The 59 removed cells are the 48 gates of ``u_correct`` and ``place2852``
that trial f01 removed, and ten hold buffers (``hold7577`` to ``hold8151``)
that the routed ECO stage of release 1.0 had put on the nets of the old
cones. Trial f01 started from a database without that stage, so its
removal list missed them, and the frozen table of commit e2627ce did not
name them (section 7).

Six of the new cells, the inverters ``u_correct.eco1_3``, ``eco1_5``,
``eco1_6``, ``eco1_16``, ``eco1_18`` and ``eco1_21``, were placed in the
fence of bank channel 0 at about (105, 48) um and joined it. They invert
``bloom_q``, ``correct_q`` and ``intensity_q`` outputs of the correction,
whose flip-flops lie beside that channel. No cell of a bank was placed,
moved or resized. The other 24 fenced cells joined the raw ring fence, and
83 are outside every fence.

Slack before and after the ECO, from the ECO script's own timing on the
extracted parasitics, is listed below.

=================================================================  ===========  ==========
Path                                                               Release 1.0  After ECO
=================================================================  ===========  ==========
Setup at SS, bank 5 ``select_q[7]`` to ``write_data_q[41]``        +10.52 ps    +10.52 ps
Hold at FF, bank 3 ``read_data_q[55]`` to ``write_data_q[55]``     +1.64 ps     +1.71 ps
Worst setup into the 24 changed registers                          +249.00 ps   +329.06 ps
Worst hold into the 24 changed registers                           +31.22 ps    +33.61 ps
=================================================================  ===========  ==========

The hold path of bank 3 gains 0.07 ps although none of its cells or data
wires changed. Of the 102 existing nets whose wires changed in f02 (32 in
``u_correct``, 25 in ``u_raw``, the rest in the control, scheduler and seed
detector, none in a bank), four are clock nets: ``clknet_0_clk``,
``clknet_0_ring_clk``, ``ring_clk`` and the leaf
``clknet_2_3__leaf_u_seed.stage2_clk_2``. The router moved parts of them
while it cleared its markers beside the new cells, and that shifts clock
arrivals slightly. The clock tree's cells, places and sinks are unchanged.

7 Runs s09 and s10, sign-off of release 1.1
===========================================

Run s09 is the ``bsu_eco1`` sign-off inside the same ``make signoff``. It
failed one check:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 312 s
           fail placement: 10 changes: hold7577 (removed), hold7614 (removed), hold7639 (removed), hold7646 (removed), hold7688 (removed) and 5 more

Commit 14a4d9c adds the ten hold buffers to the frozen table's exception
list, with the reason that they sit on the nets of the old cones. Nothing
else changed, and the build was not redone. Run s10 is
``signoff run signoff/bsu_eco1.toml --record`` at that commit on the build
of runs s08 and f02:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 296 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bsu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: cells_added=113 cells_removed=59 cells_resized=0 cells_moved=0 nets_rerouted=274

Its main figures, against run s08 of release 1.0, are listed below.

=============================  ================  ================
Figure                         s08 (1.0)         s10 (1.1)
=============================  ================  ================
Setup WNS, func and shift, SS  +10.52, +114.30   +10.52, +114.30
Hold WNS at FF                 +1.64 ps          +1.71 ps
Synthesis cells                54,192            54,162
Logic cells                    51,069            51,062
Cell area                      9,686.7 um2       9,689.8 um2
Wire length                    532,728 um        535,238 um
Power (workload)               228.35 mW         228.35 mW
IR drop, VDD and VSS           1.86%, 1.97%      1.86%, 1.97%
Clock pin slew at TT           38.1 ps           38.1 ps
Insertion, flops and macros    334.5, 305.4      334.5, 305.4
SLVT share                     25.0%             25.0%
=============================  ================  ================

The bench of release 1.1 adds the run ``bloom``. It passed on the patched
RTL in s10 and in its gate-level runs, and it fails on the release 1.0 RTL
(a build of the patched bench with the unpatched RTL, outside sign-off):

.. code-block:: text

   +test=bloom  BENCH FAIL 9851.028 ns: at the gate: column 0 row 2 return 1 is 81440c7e55, expected 8144000e55
   +test=cases  BENCH FAIL 65031.274 ns: zero contribution: column 2 row 62 return 0 is 2328062e5d, expected 2328000e5d

Coverage of the patched copy is 100% of lines and 99.2% of branches.
Mutants: 30 of 30 caught, 18 of 20 in control logic, with the two
survivors of release 1.0 (96 and 108), which lie in modules that the ECO
does not change.

The abstract ``bsu.lef`` of release 1.1 is byte for byte that of release
1.0 (``cmp`` of the two files, run by hand after s09); pins, pin order and
outline are kept by the frozen check. The hand-off constraints differ only
in the port budgets, which count from the mean clock arrival.

8 Not done or not checked
=========================

- No single ``make signoff`` passed both levels: s09 failed its frozen
  table, and s10 repeated only the sign-off step. The make of s08, f02 and
  s09 took 3 h 56 min and ended with exit status 2 for that reason alone;
  every own check in it passed.
- The own checks of release 1.1 ran in the make on the f02 layout, not
  again after s10; the layout did not change between them.
- The four-state check of release 1.1 runs on the RTL and the patched
  synthesis netlist, not on the ECO's final netlist, as for release 1.0.
- The ECO has no timing repair step. None was needed in f02.
- The pictures are runs/f02_routed.png, written by the ECO script and
  reduced to 256 colours, and runs/f02_eco_cells.png, the new cells
  highlighted by scripts/eco_picture.tcl, run by hand on the f02 database
  (``make eco-picture`` was added after the run).
