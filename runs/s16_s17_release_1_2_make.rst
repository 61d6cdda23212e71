.. ------------------------------------------------------------------
.. s16_s17_release_1_2_make.rst : release 1.2 in one make each
.. ------------------------------------------------------------------

==================================================
s16 and s17 Release 1.2 from a clean checkout
==================================================

1 Summary
=========

Two uninterrupted runs of ``make signoff SIGNOFF_ARGS=--record THREADS=8``
were made, each in a fresh clone with an empty build folder and an empty
``HOME``. Each built release 1.2 from RTL to GDS and views, gave SIGNOFF
PASS for ``bsu`` and passed every own check with its bad input.

=====  =======  ========================  ==========  =============================
Run    Commit   What changed              Exit, time  Verdict
=====  =======  ========================  ==========  =============================
s16    eac4dbf  nothing since run s15     0, 6,660 s  SIGNOFF PASS, 28 checks
s17    e4a4d84  hold swaps aim at 5 ps,   0, 6,939 s  SIGNOFF PASS, 28 checks
                two more bad inputs
=====  =======  ========================  ==========  =============================

.. code-block:: text

   s16: SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   s17: SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   s17: func  fast hold   worst     4.38 ps  from inputs    13.52 ps  to outputs    36.59 ps

Run s17 is the release's run of record. A third make (s18, section 4)
tried the flow without the tree stage's mirroring and failed sign-off. Its layout equals that of run s15
up to the detailed route, and its figures equal those of s15 apart from the
hold swaps. The lock check is not applicable in a clone, which has no
locked copy beside it; ``signoff lock`` passes in the working checkout.

2 Hold margin
=============

Run s16 closed with +0.03 ps of hold at FF, and s15 with +0.24 ps. The swap
stage changed a cell's flavor only on paths below 0 ps, so the margin was
whatever the last swap left. A block's hold reads 4 to 6 ps worse in flat
timing of the chip than alone, according to the sign-off tool's notes on
closing, and that margin should be left in the block. The swap stage now
treats every path under 5 ps as a hold path to mend, and keeps a change
only while setup stays above 10 ps, or above what the setup swaps left
(specification, section 7.3).

Trial t07 ran the changed stage on the routed database of run s15, in a
folder of its own, in 159 s at 4 threads:

.. code-block:: text

   Slack before the swaps: setup -8.78 ps (TNS -35.80), hold -2.07 ps (TNS -5.96)
   Setup round 1: 28 paths under 10.0 ps, 155 cells to SL, 0 put back for hold
   Hold round 1: 60 paths under 5.0 ps, 61 cells changed
   Hold round 2: 1 paths under 5.0 ps, 0 cells changed
   Cells swapped: 210 (to L 0, to R 61, to SL 149)
   Slack after the swaps: setup 10.73 ps (TNS 0.00), hold 4.38 ps (TNS 0.00)

Run s17 repeated these lines exactly, and sign-off measured +4.38 ps. The
one path left under 5 ps has no cell that another flavor improves. No wire
moved, and the patch stage passed the database through. The swaps to RVT
took 12.3 ps from the pixel output paths (sign-off setup 51.27 to 38.98 ps)
and left the worst setup path at +10.73 ps.

3 Figures
=========

The figures of both runs are listed below against run s15. Power figures
come from sign-off's report and ``power/instances.tsv`` by
``scripts/power_summary.py``; insertion, SLVT share and gate enable slack
from the target report.

==================================  ==============  ==============  ==============
Figure                              s15             s16             s17
==================================  ==============  ==============  ==============
Setup at SS, func                   +10.73 ps       +14.02 ps       +10.73 ps
Hold at FF, func                    +0.24 ps        +0.03 ps        +4.38 ps
Setup at SS, shift                  +222.68 ps      +214.11 ps      +222.68 ps
Hold at FF, shift                   +0.24 ps        +1.71 ps        +4.38 ps
Power                               150.09 mW       150.07 mW       150.09 mW
Macros, with the fixed 60 mW        118.29 mW       118.29 mW       118.29 mW
Clock / sequential / comb., mW      14.89 / 10.35   14.88 / 10.35   14.89 / 10.35
                                    / 6.56          / 6.55          / 6.56
Hold buffers                        2,168           2,174           2,168
Cells swapped (to SL, to R)         155, 3          102, 2          149, 61
Insertion, flops / macro pins       313.9 / 291.6   314.7 / 293.5   313.9 / 291.6
Gate enable setup slack, worst      147.4 ps        140.5 ps        147.4 ps
Clock pin slew at TT                41.4 ps         42.1 ps         41.4 ps
Worst IR drop (VSS)                 1.42%           1.43%           1.42%
SLVT share                          25.6%           25.5%           25.6%
Cell area                           9,652 um2       9,653 um2       9,652 um2
Wire length                         528,190 um      528,065 um      528,190 um
Detailed route                      32 min 49 s     35 min 36 s     43 min 58 s
Router markers at the end           0               0               0
Router peak memory                  26.4 GB         26.4 GB         26.7 GB
==================================  ==============  ==============  ==============

The detailed route of s17 ran beside the sign-off run of s16 and a local
CI run, which is why it took longer.

4 Global route is not exactly repeatable
========================================

Runs s15, s16 and s17 read byte-identical synthesis netlists and placed
databases, and their tree stages printed the same figures (1,927 hold
buffers, +6.04 and +4.28 ps). Their global route results differ: s15 and
s17 ended at +5.19 / +4.22 ps with 2,168 hold buffers, and s16 at +5.03 /
+4.45 ps with 2,174. Every later figure of s16 follows from that.

The tree databases were written out as DEF and compared. Each of the three
differs from the others in the orientation of exactly one cell, flipped
between N and FN in the tree stage's legalization and mirroring:

.. code-block:: text

   s15 against s17: u_lanes.g_lane[7].u_lane._2392_ INVx1_ASAP7_75t_R  N / FN
   s15 against s16: u_banks.g_bank[12].u_bank.update_row_q[0]$_DFF_P_  N / FN

The inverter's flip in s17 left global route unchanged. The flop's flip in
s16 changed the M2 resources by two tracks (981,466 against 981,468) and
with that the routes and the repairs. Both results pass sign-off.

To find the step, trial c19 ran the tree stage twice side by side at 8
threads on the placed database of s17, in folders of their own, with the
design written out as DEF just before and just after the stage's
``optimize_mirroring``. The two DEFs before it were identical, and the two
after it differed in the same two cells, each flipped the other way in
the two sessions. So mirroring decides these two cells differently from one
session to the next. Why was not traced inside the tool. The committed flow still calls it, so a
run at 8 threads repeats figure for figure only when both cells come out
as in s15 and s17.

The call was then taken out of the tree stage (commit 2cc76f6). Trial c20
ran the changed stage twice side by side as before, and the two DEFs after
its last legalization were identical. Run s18, one make of 2cc76f6 from a
clean clone, built the block with hold +3.82 ps and setup +10.18 ps, and
every own check passed, but sign-off failed (exit 2 after 5,895 s):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 242 s
           fail slew/func/SS: 1 pins over; worst u_banks._276_/B 0.3217 ns (at most 0.32)
   SIGNOFF FAIL bsu (not signed off): 27 passed; failed: electrical; ...

The pin is an input of an OR5 gate of the prediction gather, on net
``u_banks.result[156]``. Slew is repaired at global route with a 25%
margin on estimated wires, and the routed net of s18 went past the limit
all the same. The net was not studied further. The same pin passed in
s15, s16 and s17. No later stage repairs slew on the routed
database, so the miss stood. There was no time left in the session for a
fix and a further make, so the call was put back (569cb7a), and the flow
of run s17 remains the release flow, with the repeatability weakness
listed. A later change can drop the call again together with a slew
repair of the swap stage.

5 Own checks
============

Every own check passed in both runs, and each bad input failed as it
should: gate hold, floorplan and scan, target report (with the gate enable
rule), bus plan (all 8 buses), scan shift through 16 chains, four-state on
the RTL and on the synthesized netlist, and the latency bench at 8 and 16
lanes (10 cycles). Run s17 also ran the two bad inputs added in e4a4d84,
which rules had not yet been seen to fail:

.. code-block:: text

   FAIL macro clock gates: 40 of 40, 1 with SE not tied low (u_banks.g_bank[3].u_bank.u_ram.u_write_clock_gate.u_icg)
   Error: handoff_check.tcl, 92 bsu_shift.sdc leaves 14 endpoints unconstrained, first u_banks.g_bank[0].u_bank.read_data_q[2]$_DFF_P_/SI

The first is the scan shift check on a netlist copy in which one bank write
gate takes ``scan_en`` on SE. The second is the hand-off check on a shift
SDC without the input delays of ``scan_in[13:0]``. It reports 1,294
unconstrained endpoints, 1,280 of them the allowed macro-fed pins and the
14 chain heads not, and fails on those 14.

Mutants: 30 of 30 of the general draw and 18 of 20 of the control draw were
caught. The survivors are mutants 96 and 107, as in s15.

6 What went unchecked
=====================

The integration figures (``make integration-figures``), the bus plan
datasheet and the layout picture were made from the build of s17 after the
make. The figures of run s16 were not written into any document apart from
this record and the run table.
