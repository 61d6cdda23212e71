.. ------------------------------------------------------------------
.. s23_release_1_4_make.rst : release 1.4 made from a clean clone
.. ------------------------------------------------------------------

=====================================================
s23, t17 and s24 Release 1.4, made from a clean clone
=====================================================

1 Summary
=========

Run s23 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` in a fresh clone of commit 510a934 with an empty build folder
and an empty HOME. Commit 510a934 builds exactly what 4a6f0fc built (it
adds the power-up order of the resets to the documents). Sign-off failed
one check, ``electrical``, on the slew of one routed net, and every own
check passed. The swap stage now has a slew round (01c0c61), tried on the
s23 build in trial t17. Run s24, the same make of 01c0c61 from a clean
clone, gave SIGNOFF PASS with every own check, and signs release 1.4 off.

=====  =======  ===============================  ================  =============================
Run    Commit   What changed                     Exit, time        Verdict
=====  =======  ===============================  ================  =============================
s23    510a934  none to the build (documents)    2, 9,892 s        SIGNOFF FAIL, ``electrical``:
                                                                   4 pins over the slew limit;
                                                                   every own check passes
t17    01c0c61  slew round in the swap stage,    0, 3,823 s        SIGNOFF PASS, 28 checks;
                on the s23 build from the swap                     every own check passes
                stage on
s24    01c0c61  one make from a clean clone      0, 11,094 s       SIGNOFF PASS, 28 checks;
                                                                   every own check passes
=====  =======  ===============================  ================  =============================

.. code-block:: text

   s23: FAIL  electrical   11 of 13 items passed, 394 s
   s23:         fail slew/func/SS: 4 pins over; worst u_correct._1292_/A 0.3299 ns (at most 0.32), u_correct._1311_/B 0.3299 ns (at most 0.32)
   s23:         fail slew/shift/SS: 4 pins over; worst u_correct._1292_/A 0.3299 ns (at most 0.32), u_correct._1311_/B 0.3299 ns (at most 0.32)
   s23: SIGNOFF FAIL bsu (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
   s24: SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

2 Cause
=======

The synthesized netlist and the placed database of s23 are byte-identical
to those of s21. The tree stage's database differs, since its
``optimize_mirroring`` call does not repeat from one session to the next
(trial c19), and from there on the layout is a new one. Global route
ended at +5.12 ps setup and +5.88 ps hold with no overflow, and the
detailed route with 0 markers after 58 min at a peak of 26.3 GB.

The four pins over the limit lie on one net, ``raw_ret0[32]``, the raw
ring's read data into the correction stage. Its driver ``u_raw._1813_`` is
an INVx1 in the R flavor, with 19.1 fF of routed load on three inputs:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_correct._1292_/A                    320.00  329.91   -9.91 (VIOLATED)
   u_correct._1311_/B                    320.00  329.91   -9.91 (VIOLATED)
   place1571/A                           320.00  329.89   -9.89 (VIOLATED)
   u_raw._1813_/Y                        320.00  327.11   -7.11 (VIOLATED)

The net's slew is repaired at global route with a 25% margin, and no later
stage repairs slew. The swap stage did not touch the driver. Run s18 failed
sign-off in the same way on one pin of the prediction gather (321.7 ps).

3 Mend
======

The swap stage now ends with a slew round (01c0c61). It sets a design
limit of 97% of Liberty's 320 ps, reads the violators from OpenSTA's check
report, leaves out the macros' pins (their Liberty has no slew limit and
sign-off judges none), and gives the driver of each remaining net a faster
flavor, R to L or SL and L to SL. A swap is kept only while hold stays
above what the hold rounds left and setup above its floor. A swap keeps
every wire, so the parasitics stay as extracted. The three flavors of
INVx1 give this net, on its routed parasitics:

===========  ==================  ==================
Driver       Slew at the loads   Sign-off limit
===========  ==================  ==================
INVx1, R     329.9 ps            320 ps
INVx1, L     274.6 ps            320 ps
INVx1, SL    242.2 ps            320 ps
===========  ==================  ==================

4 Trial t17
===========

Trial t17 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a copy of
the s23 build, pulled to 01c0c61. It redid the swap stage and every later
one. The slew round found five pins within 3% of the limit and changed two
drivers, and no pin was over the limit after it:

.. code-block:: text

   Slew: u_raw._1813_ from R to L
   Slew: u_raw._1815_ from R to L
   Slew round: 5 pins within 3% of 320 ps, 2 drivers changed
   Pins over the slew limit after the swaps: 0
   Slack after the swaps: setup 10.30 ps (TNS 0.00), hold 3.74 ps (TNS 0.00)

Sign-off passed all 28 checks. The worst data slew at SS is now 285.0 ps
(``u_banks._275_/A``), and every other figure equals that of s23, since
two L inverters on one path change no other slack:

.. code-block:: text

   t17: PASS  electrical   13 of 13 items passed, 467 s
   t17:         slew/func/SS: 0 pins over; worst u_banks._275_/A 0.285 ns (at most 0.32)
   t17: SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every own check passed again, with the same figures as in s23.

5 Figures
=========

The figures of s23 are listed below against run s22, the make on the s21
build from the swap stage on. Power figures come from sign-off's report by
``scripts/power_summary.py``, and insertion, SLVT share and gate enable
slack from the target report.

==================================  ==============  ==============
Figure                              s22             s23
==================================  ==============  ==============
Setup at SS, func                   +10.04 ps       +10.30 ps
Hold at FF, func and shift          +5.02 ps        +3.74 ps
Setup at SS, shift                  +195.20 ps      +202.47 ps
Worst slew at SS                    under 320 ps    329.9 ps (fail)
Power                               149.98 mW       149.98 mW
Hold buffers                        1,516           1,510
Cells swapped (to SL, to R)         109, 79         122, 92
Insertion, flops / macro pins       315.7 / 272.1   316.5 / 272.3
Gate enable setup slack, worst      189.8 ps        187.0 ps
Clock pin slew at TT                47.0 ps         47.8 ps
Worst IR drop                       1.32% (VSS)     1.32% (VSS)
SLVT share                          26.5%           26.5%
Cell area                           9,610 um2       9,609 um2
Wire length                         524,480 um      524,420 um
Synthesized cells                   54,239          54,239
==================================  ==============  ==============

The swap stage left hold at +3.74 ps at FF, under the 5 ps that section 7.3
of the specification keeps for chip assembly. Its third hold round found
one path under 5 ps and no flavor change that raised it: bank 2's write
data register into its macro's ``wdata_in[40]``. No hold miss remained, so
the patch stage added no buffer.

6 Own checks
============

In s23 every own check passed with its bad inputs: the gate hold bench
with its 64 resets in traffic, floorplan and scan, the target report (gate
enables at least 187.0 ps), the bus plan (all 8 buses), the hand-off
check's bad input, scan shift through 16 chains, four-state on the RTL and
on the synthesized netlist, the latency bench at 8 and 16 lanes (10
cycles), and the crossing bench at 8 and 16 lanes with the handshakes of
release 1.2 as its bad input.

Not run here: sign-off with ``--release``.

7 Run s24
=========

Run s24 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` in a fresh clone of 01c0c61 with an empty build folder and an
empty HOME. It exited 0 after 11,094 s. Its tree stage's database is
byte-identical to that of s21, so its layout follows s21 up to detailed
routing: global route ended at +5.12 ps setup and +4.97 ps hold with no
overflow, and the detailed route with 0 markers after 68 min at a peak
of 26.2 GB. The swap stage took 109 cells to SL and 79 to R, as in s22.
Its slew round took one driver from R to L (``u_raw._1815_``), and no pin
was over the limit after it. Sign-off gave SIGNOFF PASS with 28 checks,
and every own check passed with its bad inputs.

==================================  ==============  ==============
Figure                              s23             s24
==================================  ==============  ==============
Setup at SS, func                   +10.30 ps       +10.04 ps
Hold at FF, func and shift          +3.74 ps        +5.02 ps
Setup at SS, shift                  +202.47 ps      +195.20 ps
Worst data slew at SS               329.9 ps        304.5 ps
Power                               149.98 mW       149.98 mW
Hold buffers                        1,510           1,516
Insertion, flops / macro pins       316.5 / 272.3   315.7 / 272.1
Gate enable setup slack, worst      187.0 ps        189.8 ps
Clock pin slew at TT                47.8 ps         47.0 ps
Worst IR drop, VDD / VSS            1.24 / 1.32%    1.24 / 1.32%
SLVT share                          26.5%           26.5%
Cell area                           9,609 um2       9,610 um2
Wire length                         524,420 um      524,485 um
==================================  ==============  ==============

8 Datasheets from s24
=====================

The integration notes and the bus plan datasheet were read again from the
final database and the sign-off report of s24, in its build folder, with
``make bus-plan THREADS=4``, ``make bus-plan-doc BUS_RUN=s24`` and ``make
integration-figures THREADS=4``. The bus plan check passed on all eight
buses, and its table is byte-identical to the one that s24's own checks
wrote. Every figure of both documents equals the one that they gave for
s22: pins, mean clock arrival, port delays, port register spread, port
slack, scan chains, supply straps, IR drop and power. The slew round's one
swap (``u_raw._1815_``) drives ``raw_ret0[30]`` of the raw read bus, whose
worst slack stayed at 45.6 ps. Only the run named in the two documents
changed.
