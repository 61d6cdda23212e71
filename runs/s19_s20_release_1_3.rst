.. ------------------------------------------------------------------
.. s19_s20_release_1_3.rst : handshake reset crossings, laid out again
.. ------------------------------------------------------------------

==================================================
s19 and s20 Release 1.3, handshake reset crossings
==================================================

1 Summary
=========

Release 1.3 is release 1.2 with the handshake sink repaired. It was laid
out again from RTL by ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in
fresh clones with an empty build folder and an empty ``HOME``.

=====  =======  ===============================  ================  =============================
Run    Commit   What changed                     Exit, time        Verdict
=====  =======  ===============================  ================  =============================
s19    e4758d0  handshake sink mended, snapshot  2, 7,497 s        none: killed in the patch
                hold assertion                                     stage for lack of memory
s20    6aebe8d  second assertion at the          2, 14,540 s       SIGNOFF PASS, 28 checks;
                request's fall, crossing bench                     four-state netlist own
                                                                   check timed out
=====  =======  ===============================  ================  =============================

.. code-block:: text

   s20: SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   s20: figures: power_mw=149.99 setup_slack_ns=0.012329 hold_slack_ns=0.005004 synth_cells=54237
   s20: hold/func/FF | 0.005004 ns, u_lanes.g_lane[1].u_lane.tap_q[2]$_DFF_P_/QN to u_lanes.g_lane[2].u_lane.estimate_q[9]$_DFF_P_/SI

Run s20 is the release's run of record. The lock check is not applicable
in a clone, which has no locked copy beside it; ``signoff lock`` passes in
the working checkout.

2 Faults and mend
=================

Two faults of release 1.2 lay where a reset of one domain meets a control
handshake in flight.

A ring reset that cleared a kernel request one or two ring cycles after it
rose, while seed reads held the kernel store, made the core forget the
request. The sink formed its ``active`` output from the synchronized request
level, and the scheduler writes a column only in a cycle without a kernel
read. The column was never written, no acknowledge was given, and STATUS
showed the hand-over idle.

A core reset 13 to 17 ns after the ring sampled a snapshot acknowledge
cleared the acknowledge while the ring still held its request. After its
reset the core answered the same request again and captured its cleared
counters into the snapshot register near the ring edge that loads the CNT
registers from it.

Both came from ``bsu_handshake_sink``, which serves all three handshakes.
The sink now keeps a taken flag from the first sight of a request until the
request is done, and its acknowledge flip-flop has no reset and falls only
when the synchronized request is low. An immediate assertion in
``bsu_control_core`` checks that the snapshot register does not change from
an acknowledge until the request falls, at every falling ``clk`` edge and
at the fall of the request. The second check was added after the crossing
bench showed that the first, on the unmended sink, missed a rewrite in the
last half cycle before the fall (low times 16.2 and 16.3 ns).

The sink grew by one flip-flop each. Synthesis gave the same netlist for
e4758d0 and 6aebe8d (54,447 cells), since it drops the assertions.

3 Crossing bench
================

``bsu_crossing_tb`` runs beside the locked bench, in sign-off's coverage
and mutant checks at 8 lanes and through ``make crossing`` at 8 and 16
lanes. ``make crossing-bad`` runs it on the unmended sink
(``tests/cases/handshake_sink_unmended.patch``).

- Kernel run: 14 trials, each in its own range bin loaded with zero taps.
  The command's data word is sampled 1.5 to 2.5 ``clk`` cycles after the E0
  of a pixel whose returns are both seeds, and ``ring_rst_n`` falls so that
  the kernel request stands 10 ns (seven trials) or 20 ns (seven trials).
  Seeds and victims in the following columns show which column is in use,
  checked against the model, and STATUS is read before and after.
- Snapshot run: four snapshots whose early pixel falls on the capture edge
  or one edge before it, then core resets of each low time from 13.0 to
  17.0 ns in steps of 0.1 ns, falling just after the ring edge that samples
  the acknowledge, each followed by a read of the four CNT registers.

.. code-block:: text

   mended:   PASS lanes  8 +test=kernel +seed=1     PASS lanes  8 +test=snapshot +seed=1
             PASS lanes 16 +test=kernel +seed=1     PASS lanes 16 +test=snapshot +seed=1
   unmended: lanes 8 +test=kernel    first: pixel output at edge 20805 (column 5 row 0): expected
             col_start 1 ret0 14e5000495 ret1 15d1000405, got 1 14e5570491 15d158a401
             lanes 8 +test=snapshot  first: rst_n low 13.0 ns from 12849.296 ns: CNT_EARLY reads 0,
             expected 5 from the capture at edge 15776; failed assertion snapshot_register_held

On the unmended sink every kernel trial at 8 lanes lost its column, and at
16 lanes the seven 10 ns trials did. A 20 ns request lasts about 24
``clk`` cycles, longer than the 14 reads of a pixel at 16 lanes, so the
unmended sink wrote those columns as well. STATUS read 0x000F after every
trial with either sink, so only the outputs show the fault. The CNT
registers were wrong in 33 of the 41 snapshot trials on the unmended sink.

The mutant check of the first crossing bench left a new survivor: the
snapshot sink's acknowledge stuck at one in ``active``, which delays the
capture by one edge. The four capture-edge snapshots were added for it, and
sign-off then caught 30 of 30 mutants of the general draw and 19 of 20 of
the control draw. Mutant 107 survives as before, and mutant 96 (the
scheduler's ``written_delay_q``) was replaced as proved equivalent, since the
acknowledge now rises at the edge after every write.

A probe bench that reached into the design by name, kept outside the
project, measured the figures that the specification now gives as maxima.
In zero-delay simulation the late synchronizer edge never occurs, so each
is one ``clk`` edge under the bound:

=============================================  ============================  ==========
Figure                                         Measured (trials)             Bound
=============================================  ============================  ==========
Request taken, all three handshakes            3rd ``clk`` edge (888 each)   3rd or 4th
Kernel column written, 8 / 16 lanes            31 / 17 cycles (1,512 each)   32 / 18
Answering commit after the flag is seen low    1 ring cycle + 3 edges (300)  + 4 edges
Ring reset end after the apply edge, answered  up to 10.000 ns (1,789)       one cycle
=============================================  ============================  ==========

4 Layout
========

The RTL change added three flip-flops and moved the layout off that of
release 1.2. Global route ended at +5.19 ps setup and +6.01 ps hold, against
+5.19 and +4.22 ps in s17, with no overflow. The detailed route ended with
0 markers. After the setup swaps one hold path stayed at -2.62 ps, a scan
input of the raw ring's row counts, which no flavor change improved:

.. code-block:: text

   Slack before the swaps: setup -20.56 ps (TNS -241.96), hold -6.18 ps (TNS -14.72)
   Hold round 1: 69 paths under 5.0 ps, 69 cells changed
   Slack after the swaps: setup 12.33 ps (TNS 0.00), hold -2.62 ps (TNS -2.62)
   Slack before the patch: setup 12.33 ps (TNS 0.00), hold -2.62 ps (TNS -2.62)
      0 |       0 |       0 |            0 |    +0.0% |  -2.617 |  -2.617 | u_raw.slot_rows_q[2][1]$_SDFFCE_PN0P_/SI
   Hold buffer hold6294 BUFx2_ASAP7_75t_R at (26.352, 44.550)
   Patch: 1 cells added, 4 cells beside them, 2 nets routed again

The patch stage buffered the path and routed its two nets again. Its
router loads the whole design and took 27.2 GB.

Run s19 ran its patch stage while the detailed route of s20 was running
(26.2 GB), and the kernel's out-of-memory killer stopped the patch. The two
runs read byte-identical netlists and placed and tree databases, and their
global and detailed routes and swap stages printed the same figures, so s20
carries on from where s19 stopped.

The figures of s20 are listed below against run s17 of release 1.2.
Power figures come from sign-off's report and ``power/instances.tsv`` by
``scripts/power_summary.py``, and insertion, SLVT share and gate enable
slack from the target report.

==================================  ==============  ==============
Figure                              s17             s20
==================================  ==============  ==============
Setup at SS, func                   +10.73 ps       +12.33 ps
Hold at FF, func and shift          +4.38 ps        +5.00 ps
Setup at SS, shift                  +222.68 ps      +206.22 ps
Power                               150.09 mW       149.99 mW
Macros, with the fixed 60 mW        118.29 mW       118.29 mW
Clock / sequential / comb., mW      14.89 / 10.35   14.83 / 10.33
                                    / 6.56          / 6.55
Hold buffers                        2,168           1,836
Hold buffers in the patch stage     0               1
Cells swapped (to SL, to R)         149, 61         152, 71
Insertion, flops / macro pins       313.9 / 291.6   315.2 / 291.6
Gate enable setup slack, worst      147.4 ps        213.1 ps
Clock pin slew at TT                41.4 ps         35.4 ps
Worst IR drop                       1.42% (VSS)     1.24% (VDD)
SLVT share                          25.6%           26.2%
Cell area                           9,652 um2       9,633 um2
Wire length                         528,190 um      530,501 um
Detailed route                      43 min 58 s     54 min 55 s
Patch stage                         passed through  54 min, two
                                                    route attempts
Router peak memory                  26.7 GB         26.2 GB, 28.3 GB
                                                    in the patch
==================================  ==============  ==============

The detailed route of s20 waited for that of s19 and then ran beside its
trim and patch stages and a local CI run, which is why it took longer.

5 Own checks
============

Every own check passed with its bad input except the four-state reset
simulation of the synthesized netlist: floorplan and scan, target report
(with the gate enable rule, worst 213.1 ps), bus plan (all 8 buses), the
hand-off check's bad input, scan shift through 16 chains and its two bad
inputs, four-state on the RTL and its bad input, the latency bench at 8
and 16 lanes (10 cycles), and the crossing bench at 8 and 16 lanes with its
bad input.

.. code-block:: text

   FAIL simulation: incomplete run (0 ports reported, exit 124), see build/own_checks/four_state_netlist/four_state.log
   SUMMARY four-state: FAIL (0 passed, 1 failed)

The simulation ran into its 1,200 s time-out, and the make exited 2 after
the other own checks. A probe compiled beside the locked four-state bench
printed the signals below, which stay unknown from 100 ns to 4.6 us:

.. code-block:: text

   1000000 commit ack x seen x  kernel ack x  snap ack x  configured 0
   46000000 commit ack x seen x  kernel ack x  snap ack x  configured x

Its bad input was stopped after the time-out of the good one, since it
could not show its own failure in time. The netlist
of release 1.2's RTL (760d78d), synthesized again in a folder of its own,
passed the same check in 107 s on this machine, so the change causes it.
By reasoning, in a gate-level four-state simulation the sink's new taken
flip-flop and its unreset acknowledge keep each other unknown once the
request is unknown at the end of the core reset, which ends long before the
ring reset clears the request: for the commit and snapshot sinks ``done``
is ``active``, so the taken flop's next state, which is zero for every
known value, reads as unknown, and an unknown acknowledge in turn keeps the
ring's request unknown. The RTL simulation
resolves an unknown condition to its else branch and passes. The check
stands in ``signoff/pending``. A sink without the taken flop for the two
handshakes that finish in the cycle of the request, an acknowledge that a
core reset clears again, with the repeated answer of fault 2 blocked by a
flag that depends on the synchronized request alone, and a kernel taken
flag whose clear does not wait on the scheduler are the next change, with
a new layout run.

The make took 14,540 s in all. The detailed route waited for that of s19,
and the patch stage took 54 minutes.

6 What failed or went unchecked
===============================

Run s19 was lost to memory: its patch stage was started beside another
detailed route. Runs of this block must not overlap the detailed route or
the patch stage of another.

The patch stage's router ended its second attempt with 14 markers after
60 iterations: six M3 shorts and four end-of-line markers between
``scan_in[0]`` and ``net3658`` along x 26.43 um, y 20 to 45 um, and four
spacing markers of ``clk`` and ``clknet_0_ring_clk`` against VDD on M1 and
M2. Sign-off's routing check counted 0 violations and 0 shorts on the final
database, its LVS trace found 0 shorts and 0 opens, and its DRC deck, whose
sampled windows include those places, marked only rule classes that stock
blocks break too. Why the router reports them was not traced.

Trial t13 ran the patch stage on the swap stage's database of s20 with the
buffer placed beside the chain head's scan input instead, at 4 threads in
a folder of its own. It met the same DRT-1231 on the same scan enable pin,
``u_lanes.g_lane[3].u_lane.value[12]``, so that stop does not come from the
buffer's place. The trial was stopped in its second route attempt to leave
the machine to this run's own checks, and no result of it is used.
