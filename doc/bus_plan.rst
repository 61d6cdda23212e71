.. ------------------------------------------------------------------
.. bus_plan.rst : bus plan against the routed database
.. ------------------------------------------------------------------

.. Written by scripts/bus_plan_doc.tcl (make bus-plan-doc) from the
.. bus plan report of run s20. Do not edit by hand.

==================
BSU Bus Plan
==================

1 Buses
=======

Every bus wider than 32 bits is planned in the specification (section 8),
with its end points, its stations and its layers. The figures below are
read from the routed database of run s20 by the bus plan report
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
pixel input        82 / 82            0 / 0           M2-M4   M2 6%, M3 14%, M4 72%, M5 6%           92%      9234         149               35.5 ps      PASS
raw write          80 / 80            1 / 1           M4-M6   M4 18%, M5 21%, M6 57%                 95%      14486        101               65.1 ps      PASS
kernel column      256 / 256          1 (K2) / 1      M5-M6   M3 7%, M4 16%, M5 23%, M6 54%          77%      28813        122               114.2 ps     PASS
lane to bank       16 x 41 / 16 x 41  1 (K6) / 1      M5-M7   M5 66%, M6 25%, M7 7%                  98%      18706        105               287.7 ps     PASS
raw read           80 / 78            2 / 2           M6-M7   M5 7%, M6 66%, M7 25%                  91%      12687        82                52.3 ps      PASS
prediction gather  16 x 32 / 16 x 28  2 / 2           M5-M7   M4 6%, M5 33%, M6 55%, M7 6%           94%      25002        140               59.3 ps      PASS
kernel load        264 / 264          0, bounded / 0  M4-M6   M3 11%, M4 13%, M5 59%, M6 11%, M7 5%  83%      13433        116               176.9 ps     PASS
pixel output       82 / 82            0 / 0           M2-M4   M2 9%, M3 6%, M4 80%                   95%      11416        135               60.5 ps      PASS
=================  =================  ==============  ======  =====================================  =======  ===========  ================  ===========  ======

The routed length of each bus is split by layer below, in um.

=================  ==  ====  ====  ====  =====  =====  ====
Bus                M1  M2    M3    M4    M5     M6     M7
=================  ==  ====  ====  ====  =====  =====  ====
pixel input        0   660   1437  6382  517    237    0
raw write          0   90    872   2977  3019   7524   4
kernel column      0   527   2473  5091  6926   13759  38
lane to bank       0   434   1024  1100  10793  4368   988
raw read           0   229   417   658   898    7630   2855
prediction gather  0   183   510   1903  8292   12827  1287
kernel load        0   188   1585  2147  7408   1435   671
pixel output       0   1170  878   8819  118    431    0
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
