.. ------------------------------------------------------------------
.. bus_plan.rst : bus plan against the routed database
.. ------------------------------------------------------------------

.. Written by scripts/bus_plan_doc.tcl (make bus-plan-doc) from the
.. bus plan report of run s17. Do not edit by hand.

==================
BSU Bus Plan
==================

1 Buses
=======

Every bus wider than 32 bits is planned in the specification (section 8),
with its end points, its stations and its layers. The figures below are
read from the routed database of run s17 by the bus plan report
(``make bus-plan``). Each bus is traced in the netlist from its sources
through its stations to its sinks. Bits and stations are given as planned
and as found. Wire pieces shorter than 2 um are pin access and are left out
of the layer shares, and the planned layers must carry at least 75% of the
remaining length. The slack is the worst setup slack at the slow corner on
the paths through the bus. The end points of each bus are listed first.

=================  ====================================
Bus                From, to
=================  ====================================
pixel input        west pins to input registers
raw write          input registers to raw ring channels
kernel column      kernel channel to every lane
lane to bank       rotation to each bank strip
raw read           raw ring channels to correction
prediction gather  bank channels to correction
kernel load        kernel hand-over to kernel channel
pixel output       output registers to east pins
=================  ====================================

The routed figures of each bus are listed below.

=================  =================  ==============  ======  =====================================  =======  ===========  ================  ===========  ======
Bus                Bits               Stations        Layers  Layers used                            On plan  Length (um)  Longest net (um)  Worst slack  Result
=================  =================  ==============  ======  =====================================  =======  ===========  ================  ===========  ======
pixel input        82 / 82            0 / 0           M2-M4   M2 10%, M3 14%, M4 65%, M5 5%, M6 5%   89%      9193         147               36.0 ps      PASS
raw write          80 / 80            1 / 1           M4-M6   M4 19%, M5 18%, M6 60%                 97%      14233        102               35.4 ps      PASS
kernel column      256 / 256          1 (K2) / 1      M5-M6   M3 7%, M4 16%, M5 22%, M6 54%          76%      28306        121               130.5 ps     PASS
lane to bank       16 x 41 / 16 x 41  1 (K6) / 1      M5-M7   M5 70%, M6 24%                         99%      19793        105               204.5 ps     PASS
raw read           80 / 78            2 / 2           M6-M7   M5 7%, M6 66%, M7 25%                  91%      13543        86                58.4 ps      PASS
prediction gather  16 x 32 / 16 x 28  2 / 2           M5-M7   M5 33%, M6 58%                         95%      24632        145               52.5 ps      PASS
kernel load        264 / 264          0, bounded / 0  M4-M6   M3 11%, M4 13%, M5 58%, M6 12%, M7 6%  82%      13270        113               101.0 ps     PASS
pixel output       82 / 82            0 / 0           M2-M4   M3 6%, M4 83%                          93%      11512        155               39.0 ps      PASS
=================  =================  ==============  ======  =====================================  =======  ===========  ================  ===========  ======

The routed length of each bus is split by layer below, in um.

=================  ==  ====  ====  ====  =====  =====  ====
Bus                M1  M2    M3    M4    M5     M6     M7
=================  ==  ====  ====  ====  =====  =====  ====
pixel input        0   1046  1459  5754  471    463    0
raw write          0   111   702   3132  2685   7570   33
kernel column      0   533   2480  5111  6794   13274  115
lane to bank       0   428   1033  996   12130  4540   667
raw read           0   232   398   614   1052   8219   3028
prediction gather  0   181   493   1632  8080   13263  984
kernel load        0   168   1662  1994  7241   1463   743
pixel output       0   666   895   9202  205    544    0
=================  ==  ====  ====  ====  =====  =====  ====

2 Update latency
================

The update path must reach its bank's write port at most 10 cycles after
its kernel read. The latency testbench measures the worst case over every
bank and lane, as listed below.

=====  ======================
Lanes  Worst latency (cycles)
=====  ======================
8      10
16     10
=====  ======================
