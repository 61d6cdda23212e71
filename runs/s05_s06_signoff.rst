.. ------------------------------------------------------------------
.. s05_s06_signoff.rst : leaf split, port reference and hold patch
.. ------------------------------------------------------------------

=====================================================
s05 and s06 Leaf split, port reference, hold patch
=====================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone with
an empty build folder. Placement, tree and both routes (p08, c08, g08, d06)
ran at commit b9ea712 and repeated p07 to d05 of run s04 figure for figure.
Before the ECO stage began, the clone was brought to commit baad269 (ECO
hold margin 12 ps), the ECO stage was stopped and the same command started
again, which redid the ECO (e04) and every later stage. That run, s05,
failed sign-off on one hold path. The patch stage was added at commit
ef24e3e, the clone was brought to commit c008fdf, and the same command
redid the patch (x01) and every later stage, which is run s06. The flow
files of the stages up to the trim stage are the same in every one of
these commits, so the build is the one that a clean checkout of c008fdf
gives at 8 threads.

1 Clock pin slew
================

Run s04 failed the clock pin slew at 10 pins (67.1 ps at TT). All ten sat
on one leaf that the ECO had split. The split had moved half of the sinks
to a copy of the driver at their centre, but the driver itself stayed
where it was, 30 um from the 12 sinks that it kept:

.. code-block:: text

   69.0 u_rotate.g_port[3].valid_q$_SDFF_PP0_/CLK  net clknet_leaf_19_clk_regs
        driver clkbuf_leaf_19_clk_regs (19.7 ps) at (209.25, 45.09)
        sinks at x 172 to 192, y 48 to 77

The ECO now splits a slow leaf into two groups of neighbouring sinks and
places each driver at the centre of its own group, in the fence that holds
most of them. A driver that feeds further clock buffers or gates stays in
place: moving those as well, in a trial on the s04 database, shifted whole
subtrees and opened hold misses of 17 ps. Legalization now locks a cell
only when both its master and its location are unchanged, so the moved
drivers are legalized. After the ECO's reroute two clock pins were over
45 ps at SS (worst 45.3 ps), and sign-off read 38.1 ps at TT in s05.

2 Port reference
================

Run s04 failed setup by 1.87 ps on the input path from
``pix_in_col_start``, which the trim stage had read at +11.3 ps. The port
budgets count from the register nearest the mean clock arrival, which the
SDC picks when it is read. The trim stage read the SDC before the SPEF, so
it picked that register from estimated wires, and the register lay 17 ps
before the SS mean once the extracted wires were read. Sign-off reads the
SPEF first. The trim stage now does the same, and reads the SPEF again
after the SDC, and it adds the offset of its reference register from the SS
mean to the margin of port paths. In e04 the offsets were +0.02 ps (clk)
and +0.31 ps (ring_clk), and the trim stage's worst setup slack, +10.52 ps,
is exactly the one that sign-off found in s05.

3 Hold after the swaps
======================

The ECO repaired hold with a margin of 12 ps (1,402 buffers) and still read
-15.24 ps after the reroute, because the moved leaf drivers change clock
arrivals that the repair saw only through wire load models. The swaps
brought that to -4.72 ps on one path, which sign-off confirmed in s05:

.. code-block:: text

   fail hold/func/FF: -0.004716 ns (at least 0), u_raw.retiring_gate_q[9]$_DFFE_PP_/QN
        to u_raw.retire_gate[9]$_DFF_P_/D; 1 of 26019 endpoints miss

The launch flop hangs on a split leaf whose driver moved next to it
(157 ps at FF), and the capture flop behind the raw ring's read gate
(199 ps). The path is an RVT flop and an RVT inverter, and no flavor is
slower, so no swap can mend it. The new patch stage adds hold buffers with
a 3 ps margin on the extracted parasitics (39 buffers for 37 endpoints),
legalizes them alone with one free site on either side, and reroutes their
nets and those of the cells within 3 um. The router first stopped with
DRT-1231 on the scan enable pin of a bank 0 flop far from any new cell; the
stage removed that net's wires and routed again, which then ended with no
violation after 16 minutes. Hold after the patch was +1.64 ps and setup
stayed at +10.52 ps.

4 Stages
========

The stages of both runs are listed below.

================  ==============  ==============  ==============
Stage             Setup WNS       Setup TNS       Hold WNS
================  ==============  ==============  ==============
p08 placement     -0.02 ps        -0.02 ps        -10.41 ps
c08 clock tree    +5.53 ps        0               +3.26 ps
g08 global route  +5.06 ps        0               -1.34 ps
d06 routed        -8.2 ps         -               -12.5 ps
e04 ECO           -3.57 ps        -6.62 ps        -15.24 ps
t04 trim          +10.52 ps       0               -4.72 ps
x01 patch         +10.52 ps       0               +1.64 ps
================  ==============  ==============  ==============

The ECO found the same 10 slow clock nets and 112 slow data pins as in
s04, split the nets, resized 7 drivers, added 1,402 hold buffers and routed
the block again. The trim stage swapped 113 cells to SL and 25 to R. The
hand-off SDCs, read alone on the final netlist and SPEF, gave the same
worst slacks as sign-off (+10.52 ps setup and +1.64 ps hold in func,
+114.30 ps setup in shift).

5 Sign-off
==========

Run s05 failed on the hold path of section 3 alone, and on the two pending
rows of s04, under which nothing failed any more:

.. code-block:: text

   SIGNOFF FAIL bsu (not signed off): 25 passed; failed: slack, clocks
   fail hold/func/FF: -0.004716 ns (at least 0), u_raw.retiring_gate_q[9]$_DFFE_PP_/QN ...
   fail pending/setup/func/SS: nothing fails under the pending row bsu:slack:setup/func/SS: remove the row
   fail pending/slew/func/TT: nothing fails under the pending row bsu:clocks:slew/func/TT: remove the row

The pending list was emptied, and run s06 passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 381 s
   PASS  clocks       16 of 16 items passed, 518 s
   SIGNOFF PASS bsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone. ``record`` wrote the figures
to ``runs/signoff.csv``. ``signoff run signoff/bsu.toml --release`` was then
run from the working checkout on the same build folder, with the recorded
figures committed, and passed with the lock compared and the figures within
their bounds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS bsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
 Every own check passed in s06: floorplan and scan
(14 chains of 781 to 782 flops on ``clk``, 2 of 606 on ``ring_clk``),
target report, bus plan (every bus 79 to 96% on its planned layers), scan
shift through all 16 chains, four-state on the RTL and on the synthesized
netlist, and the latency bench (10 cycles at 8 and 16 lanes), each with its
bad input rejected.

6 Hand-off views
================

The hand-off check read each hand-off SDC in a fresh OpenROAD session of
its own, one mode and one corner a session, on ``final.v`` and
``final.spef`` alone. Its worst slacks equal sign-off's, as listed below.

======  ======  ==================  ==================
Mode    Check   Hand-off SDC        Sign-off
======  ======  ==================  ==================
func    setup   +10.52 ps (SS)      +10.52 ps (SS)
func    hold    +1.64 ps (FF)       +1.64 ps (FF)
shift   setup   +114.30 ps (SS)     +114.30 ps (SS)
shift   hold    +1.64 ps (FF)       +1.64 ps (FF)
======  ======  ==================  ==================

7 Figures
=========

The main figures of the last three runs are listed below.

=============================  ==============  ==============  ==============  ==========
Figure                         s04             s05             s06             Limit
=============================  ==============  ==============  ==============  ==========
Setup (SS)                     -1.87 ps        +10.52 ps       +10.52 ps       0
Hold (FF)                      +0.35 ps        -4.72 ps        +1.64 ps        0
Clock pin slew (TT)            67.1 ps         38.1 ps         38.1 ps         60 ps
Static drop, VSS               1.93%           1.97%           1.97%           2.5%
Power                          228.25 mW       228.34 mW       228.35 mW       -
Cell area                      9,602 um2       9,684 um2       9,687 um2       -
Wire length                    531,600 um      532,686 um      532,728 um      -
Insertion, flops / macros      326.5 / 302.6   334.3 / 305.4   334.5 / 305.4   350 ps
SLVT share                     25.3%           25.0%           25.0%           35%
=============================  ==============  ==============  ==============  ==========

The insertion delay to the flops rose by 8 ps, from the moved leaf drivers
and the ECO's added load, and stays 15.5 ps under the limit.
