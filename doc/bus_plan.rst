.. ------------------------------------------------------------------
.. bus_plan.rst : bus plan against the routed database
.. ------------------------------------------------------------------

.. Written by scripts/bus_plan_doc.tcl (make bus-plan-doc) from the
.. bus plan report of run s24. Do not edit by hand.

==================
BSU Bus Plan
==================

1 Buses
=======

Every bus wider than 32 bits is planned in the specification (section 8),
with its end points, its stations and its layers. The figures below are
read from the routed database of run s24 by the bus plan report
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

=================  =================  ==============  ======  ==============================  =======  ===========  ================  ===========  ======
Bus                Bits               Stations        Layers  Layers used                     On plan  Length (um)  Longest net (um)  Worst slack  Result
=================  =================  ==============  ======  ==============================  =======  ===========  ================  ===========  ======
pixel input        82 / 82            0 / 0           M2-M4   M3 12%, M4 70%, M5 8%, M6 5%    87%      9243         149               27.8 ps      PASS
raw write          80 / 80            1 / 1           M4-M6   M4 19%, M5 20%, M6 57%          96%      14370        101               70.8 ps      PASS
kernel column      256 / 256          1 (K2) / 1      M5-M6   M3 6%, M4 15%, M5 23%, M6 55%   78%      28930        122               125.4 ps     PASS
lane to bank       16 x 41 / 16 x 41  1 (K6) / 1      M5-M7   M5 67%, M6 27%                  99%      19448        107               156.5 ps     PASS
raw read           80 / 78            2 / 2           M6-M7   M5 7%, M6 65%, M7 25%           90%      13290        89                45.6 ps      PASS
prediction gather  16 x 32 / 16 x 28  2 / 2           M5-M7   M4 8%, M5 33%, M6 55%           92%      24404        113               93.8 ps      PASS
kernel load        264 / 264          0, bounded / 0  M4-M6   M3 12%, M4 12%, M5 60%, M6 11%  83%      13163        91                139.8 ps     PASS
pixel output       82 / 82            0 / 0           M2-M4   M3 6%, M4 85%                   95%      11087        158               41.3 ps      PASS
=================  =================  ==============  ======  ==============================  =======  ===========  ================  ===========  ======

The routed length of each bus is split by layer below, in um.

=================  ==  ===  ====  ====  =====  =====  ====
Bus                M1  M2   M3    M4    M5     M6     M7
=================  ==  ===  ====  ====  =====  =====  ====
pixel input        0   523  1285  6305  665    463    0
raw write          0   88   767   3037  2934   7517   27
kernel column      0   582  2402  4897  6942   14036  71
lane to bank       0   417  999   999   11446  4862   725
raw read           0   247  368   691   1034   7922   3027
prediction gather  0   162  440   2259  8078   12589  875
kernel load        0   172  1679  1993  7402   1326   591
pixel output       0   674  808   9087  107    408    2
=================  ==  ===  ====  ====  =====  =====  ====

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
