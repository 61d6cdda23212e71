.. ------------------------------------------------------------------
.. s02_second_signoff.rst : denser grid, write gate skew, second sign-off
.. ------------------------------------------------------------------

====================================================
p05 to s02 Denser grid and write gate skew, sign-off
====================================================

The misses of s01 were answered in the flow (review rows A3 and A4) and the
design was taken from the power grid stage to GDS again at 8 threads
(commit 21817ad): runs p05 (placement), c04 (clock tree), g04 (global
route), d03 (detailed route) and e01 (routed ECO). ``make signoff
SIGNOFF_ARGS=--record`` then found every stage up to date, ran the whole
sign-off, recorded its figures in ``runs/signoff.csv`` and ran the own
checks (run s02).

1 Changes
=========

- Grid: M7, M8 and M9 straps at a 10.8 um pitch instead of 21.6 um, and
  M5 straps at 1.35 um over every macro. On VDD the M4 to M5 vias went from
  11,332 to 20,388 and the M7 to M8 and M8 to M9 vias from 96 to 345 each.
- Clock tree: each copy of each bank's write gate is taken from the tree
  net that clocks its write registers 25 ps after the latest select.
- ECO: every clock net with a sink edge over 50 ps at SS is split between
  its driver and a copy; every data pin within 10% of the 320 ps limit gets
  a stronger driver; setup is repaired to 15 ps above zero.

2 Stages
========

================  ==============  ==============  ==============
Stage             Setup WNS       Setup TNS       Hold WNS
================  ==============  ==============  ==============
p05 placement     -0.60 ps        -0.60 ps        -13.42 ps
c04 clock tree    -39.30 ps       -650.08 ps      -4.73 ps
g04 global route  -6.97 ps        -22.72 ps       +5.08 ps
d03 routed        -10.89 ps       -65.90 ps       +0.45 ps
e01 ECO           -7.96 ps        -32.41 ps       -0.62 ps
================  ==============  ==============  ==============

The clock tree had 248.0 to 300.3 ps of insertion to the macro pins and
249.2 to 337.0 ps to the flip-flops (estimate before routing), and hold
repair inserted 8,123 buffers. The later write clocks moved the worst
capture edge from 40 ps to 20 ps before its launch, but the extra hold
buffers on the short paths into the write registers and their
legalization took the gain back. Global routing ended with no overflow
after two extra iterations. The detailed router went from 13,904 markers
to none in 27 minutes (peak 26.7 GB). The ECO split six clock nets, resized
31 cells, swapped pins on 6, added 138 hold buffers, and routed the block
again to no marker in 30 minutes.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL bsu (not signed off): 24 passed; failed: ir, slack, electrical;
   open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir and electrical checks failed only because their rows in
``signoff/pending`` had nothing left under them, and those rows were then
removed. The slack check failed on setup, which was listed, and on hold at
two scan inputs, which was not; both are now listed. A run of the four
checks concerned (``--only slack,clocks,ir,electrical``) then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        39 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  ir           2 of 2 items passed

With the other checks of s02 passing, every miss now stands in
``signoff/pending``. A whole run with this list was not repeated.

==================  ==================  ==================  ==============
Figure              s01                 s02                 Limit
==================  ==================  ==================  ==============
Setup (SS)          -16.01 ps, 9 ends   -7.96 ps, 9 ends    0
Hold (FF)           +1.01 ps            -0.62 ps, 2 ends    0
Static drop VDD     5.67%               1.62%               2.5%
Static drop VSS     5.43%               1.81%               2.5%
Clock pin slew, TT  75.5 ps, 40 pins    65.3 ps, 12 pins    60 ps
Data slew           325.8 ps, 8 pins    within limits       320 ps
Power               227.95 mW           228.26 mW           -
Wire length         499,470 um          501,780 um          -
Cell area           9,930.5 um2         10,016 um2          -
==================  ==================  ==================  ==============

All other checks passed as in s01, drc on 85 of 425 windows.

4 Own checks
============

The floorplan check, the target report, the scan shift simulation of all
16 chains on the final netlist, the four-state simulation and the latency
bench passed, and each failed on its bad input. The target report gave
57.2% routed utilization, 307.8 ps of insertion to the worst flip-flop
and 280.4 ps to the worst macro clock pin at SS, and 23.1% SLVT cells.
The bus plan report found all eight buses with their planned stations, and
six of them under 75% of their length on their planned layers (listed).

=================  ==============  ======  =======  ===========  ===========
Bus                Stations        Layers  On plan  Length (um)  Worst slack
=================  ==============  ======  =======  ===========  ===========
pixel input        0 / 0           M2-M4   55%      8,951        17.0 ps
raw write          1 / 1           M4-M6   88%      14,980       127.9 ps
kernel column      1 / 1           M5-M6   39%      27,649       134.9 ps
lane to bank       1 / 1           M5-M7   47%      15,423       235.1 ps
raw read           2 / 2           M6-M7   50%      13,580       83.6 ps
prediction gather  2 / 2           M5-M7   27%      23,073       63.1 ps
kernel load        0 / 0           M4-M6   67%      14,155       169.1 ps
pixel output       0 / 0           M2-M4   82%      10,093       50.9 ps
=================  ==============  ======  =======  ===========  ===========

5 Still open
============

- Setup and hold miss by 8 ps and 0.6 ps. A second ECO round was not run.
  The accumulate needs either less logic between its registers or hold
  repair that keeps off the long paths into the write registers.
- Twelve clock pins see a 65.3 ps edge at TT against 60 ps.
- The bus layers are not steered by the flow.
