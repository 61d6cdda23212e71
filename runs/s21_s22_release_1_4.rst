.. ------------------------------------------------------------------
.. s21_s22_release_1_4.rst : kernel write hold, laid out again
.. ------------------------------------------------------------------

=======================================================
s21 and s22 Release 1.4, kernel write hold in scheduler
=======================================================

1 Summary
=========

Release 1.4 is release 1.3 with the kernel request hold moved from the
handshake sink into the scheduler, so that the four-state reset simulation
of the synthesized netlist no longer stays unknown. It was laid out again
from RTL by one ``make signoff THREADS=8`` in a fresh clone of commit
a53eb62 with an empty build folder (run s21). Run s22 is the next
``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same clone, pulled
to 4a6f0fc, whose only change to the build is the trim stage. It redid the
stages from trim on.

=====  =======  ===============================  ================  =============================
Run    Commit   What changed                     Exit, time        Verdict
=====  =======  ===============================  ================  =============================
s21    a53eb62  kernel hold in the scheduler,    2, 11,139 s       28 checks pass, ``record``
                taken flops removed                                fails (figures of s20);
                                                                   gate enable rule fails
s22    4a6f0fc  gate enable paths in the swap    0, 3,410 s        SIGNOFF PASS, 28 checks;
                stage                                              every own check passes
=====  =======  ===============================  ================  =============================

.. code-block:: text

   s22: SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   s22: figures: power_mw=149.98 setup_slack_ns=0.010038 hold_slack_ns=0.005024 synth_cells=54239
   s22: PASS gate_enables: 40 of 40 macro clock gates timed, worst enable setup slack 189.8 ps
   s22: SUMMARY four-state: PASS (7 passed, 0 failed)     (synthesized netlist)

Run s22 is the release's run of record. The lock check is not applicable
in a clone, which has no locked copy beside it; ``signoff lock`` passes in
the working checkout. Run s22 took the stages up to detailed routing from
s21, since 4a6f0fc changes none of their inputs, so release 1.4 has not
been built by one uninterrupted make of a single commit.

2 Cause and mend
================

In release 1.3 the sink kept a taken flag from the first sight of a request
until ``done``. For the commit and snapshot sinks ``done`` is ``active``,
and for the kernel sink it is the scheduler's ``written_q``, which follows
``active`` through the write. The flag was therefore cleared only through
itself. In the locked four-state bench the core reset (two ``clk`` cycles)
ends before the ring's internal reset has cleared the ring's request flops,
so each sink sees an unknown request after its own reset. The flag, the
acknowledge and the scheduler's write flags then held one another unknown
for good, and the simulation of the run s20 netlist ran into its 1,200 s
time-out. RTL simulation resolves an unknown condition to its else branch
and passed.

The commit and snapshot sinks never set the flag, since they act at the
edge that takes a request. Only the kernel write needs a hold, because the
scheduler writes a column only in a cycle without a kernel read. The hold
now lies in the scheduler:

.. code-block:: systemverilog

   write_held_q <= (kernel_request | write_held_q) & read_issue & !written_q & !written_delay_q;

It is set only while a read blocks the write, and cleared in every cycle
without a read, in which the write is issued. Its next state never depends
on its own write, so a known free cycle clears it in a four-state
simulation. The sink is that of release 1.2 with the acknowledge's reset
removed, which is the snapshot mend of release 1.3 unchanged.

3 Checks on the RTL and the synthesized netlist
===============================================

These ran in the working checkout at a53eb62 before the layout run:

=========================================  =====================================
Check                                      Result
=========================================  =====================================
Four-state, synthesized netlist            PASS, 7 ports known, 107 s
``make crossing`` (8 and 16 lanes)         4 of 4 runs pass
``make crossing-bad``                      all 4 runs fail as required
``make lanes`` (locked bench, 8 and 16)    11 of 11 runs pass
=========================================  =====================================

``tests/cases/handshake_unmended.patch`` now takes both files back to
release 1.2: the sink's acknowledge gets its reset again and the scheduler
loses its hold.

Sign-off's mutant draw changed with the RTL. In local CI at a53eb62 and
65083ee it caught 30 of 30 mutants of the general draw and 18 of 20 of the
control draw, so both bars are met. Two survive:

.. code-block:: text

   survivor 106 (control): rtl/bsu_bank_ram.sv:21: u_banks.g_bank[8].u_bank.u_ram.write_enable stuck at 1
   survivor 110 (control): rtl/bsu_bank.sv:287: ... reset stuck at 0 as the condition of
                           'write_valid_q <= 1'b0;', in the logic of u_banks.g_bank[3].u_bank.write_valid_q

Mutant 106 is the bank write enable stuck at one that survived as 107 and
108 before. Mutant 110 clocks bank 3's write port once more in the first
cycle of a core reset that meets an update in its accumulate stage. The
clear sweep after the reset writes the word again, so no port shows it.
The gate hold bench entered its core resets at one place in the pixel slot
and missed it. It now enters 64 core resets in traffic, two at each slot
offset (403ff96). The design passes all 64, and the same change planted by
``tests/cases/bank_write_valid_unreset.patch`` fails 8 of them, each on
``bank3.wclk`` alone:

.. code-block:: text

   FAIL reset at slot offset 14: 1 edges in 16 cycles, bank3.wclk 1
   FAIL reset at slot offset 20: 1 edges in 16 cycles, bank3.wclk 1

The gate hold bench is not one of sign-off's benches, since it reads the
wrappers' edge counters, so both mutants stay survivors of the sign-off
draw.

4 Layout
========

The RTL change removed the taken flip-flop of each of the three sinks and
added one to the scheduler, so the block has 12,159 flip-flops (12,161 in
s20). Synthesis gave 54,239 cells (54,237 in s20). Global route ended
at +5.12 ps setup and +4.97 ps hold with no overflow, and the detailed route
with 0 markers after 1 h 3 min at a peak of 26.3 GB, partly beside a local
CI run. The swap stage reached the margins that it aims at, and the patch
stage found no hold miss:

.. code-block:: text

   Slack before the swaps: setup -9.15 ps (TNS -19.54), hold -0.50 ps (TNS -0.50)
   Setup round 1: 22 paths under 10.0 ps, 112 cells to SL, 1 put back for hold
   Hold round 1: 79 paths under 5.0 ps, 78 cells changed
   Slack after the swaps: setup 10.04 ps (TNS 0.00), hold 5.02 ps (TNS 0.00)
   Patch: no hold miss, the database passes through unchanged

Sign-off in the make of s21 passed 28 checks and failed ``record``, since
it compared the new layout's figures with those that s20 had recorded:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 4702, recorded as 4708 (within 0.02)
   SIGNOFF FAIL bsu (not signed off): 28 passed; failed: record; ...

The make had been started without ``SIGNOFF_ARGS=--record``. A second
sign-off run with ``--record`` on the same build, in a folder of its own,
gave SIGNOFF PASS with 28 checks. Of the own checks only the target report
failed, on the gate enable rule:

.. code-block:: text

   FAIL gate_enables: 40 of 40 macro clock gates timed, worst enable setup slack 98.4 ps
        at u_kernel.g_macro[0].u_ram.u_clock_gate.u_icg, limit 100 ps

The path starts at the core's internal reset and passes the kernel
handshake's active term, the scheduler's write issue and the kernel store's
enable OR. The four kernel gates read 98.4 to 140.6 ps, against 213.1 to
258.9 ps in s20. Four R and two L cells on the path were left alone by the
swap stage, which looked only at paths under 10 ps. The swap stage now also
takes the paths to the 40 macro clock gate enables under 110 ps (100 ps
plus its setup margin), and its hold rounds may not take the worst enable
below what the setup rounds left (4a6f0fc).

Run s22 redid the swap stage with the gate enable paths. It found two
more paths than s21 and took seven more cells to SL, and the kernel gate
enables rose from 98.4 to 140.6 ps to 189.8 to 232.0 ps. Setup and hold
came out as in s21, and the patch stage again passed the database through:

.. code-block:: text

   Macro clock gate enables: 40
   Setup round 1: 24 paths under 10.0 ps, 119 cells to SL, 1 put back for hold
   Gate enable slack after the setup rounds: 189.79 ps
   Slack after the swaps: setup 10.04 ps (TNS 0.00), hold 5.02 ps (TNS 0.00)
   Gate enable slack after the swaps: 189.79 ps

The figures of s22 are listed below against run s20 of release 1.3. Power
figures come from sign-off's report by ``scripts/power_summary.py``, and
insertion, SLVT share and gate enable slack from the target report.

==================================  ==============  ==============
Figure                              s20             s22
==================================  ==============  ==============
Setup at SS, func                   +12.33 ps       +10.04 ps
Hold at FF, func and shift          +5.00 ps        +5.02 ps
Setup at SS, shift                  +206.22 ps      +195.20 ps
Power                               149.99 mW       149.98 mW
Macros, with the fixed 60 mW        118.29 mW       118.29 mW
Clock / sequential / comb., mW      14.83 / 10.33   14.84 / 10.35
                                    / 6.55          / 6.49
Hold buffers                        1,836           1,516
Hold buffers in the patch stage     1               0
Cells swapped (to SL, to R)         152, 71         109, 79
Insertion, flops / macro pins       315.2 / 291.6   315.7 / 272.1
Gate enable setup slack, worst      213.1 ps        189.8 ps
Clock pin slew at TT                35.4 ps         47.0 ps
Worst IR drop                       1.24% (VDD)     1.32% (VSS)
SLVT share                          26.2%           26.5%
Cell area                           9,633 um2       9,610 um2
Wire length                         530,501 um      524,480 um
Synthesized cells                   54,237          54,239
==================================  ==============  ==============

The bus plan datasheet and the figures of the integration notes were
written again from s22 (``make bus-plan-doc BUS_RUN=s22``, ``make
integration-figures``). The pin script places some pins by the placed
logic, so pins of the east and south edges moved along their edges.

5 Own checks
============

In s22 every own check passed with its bad inputs: floorplan and scan,
the target report (gate enables at least 189.8 ps), the bus plan (all 8
buses), the hand-off check's bad input, scan shift through 16 chains and
its bad inputs, four-state on the RTL and on the synthesized netlist with
their bad inputs, the latency bench at 8 and 16 lanes (10 cycles), the
crossing bench at 8 and 16 lanes with the handshakes of release 1.2 as its
bad input, and the gate hold bench with its 64 resets in traffic and both
bad inputs. In s21 the same checks passed except the target report, and
the gate hold bench ran in its earlier form with one reset in traffic.

Not run here: a make of 4a6f0fc from a clean clone, and sign-off with
``--release``.
