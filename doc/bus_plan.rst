.. ------------------------------------------------------------------
.. bus_plan.rst : bus plan against the routed database
.. ------------------------------------------------------------------

.. Written by scripts/bus_plan_doc.tcl (make bus-plan-doc) from the
.. bus plan report of run s06. Do not edit by hand.

==================
BSU Bus Plan
==================

1 Buses
=======

Every bus wider than 32 bits is planned in the specification (section 8),
with its end points, its stations and its layers. The figures below are
read from the routed database of run s06 by the bus plan report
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
pixel input        82 / 82            0 / 0           M2-M4   M2 16%, M3 14%, M4 57%, M5 6%, M6 8%   86%      9663         147               35.2 ps      PASS
raw write          80 / 80            1 / 1           M4-M6   M4 18%, M5 18%, M6 59%                 96%      14531        101               26.0 ps      PASS
kernel column      256 / 256          1 (K2) / 1      M5-M6   M3 6%, M4 15%, M5 24%, M6 55%          79%      28784        130               68.9 ps      PASS
lane to bank       16 x 41 / 16 x 41  1 (K6) / 1      M5-M7   M5 67%, M6 24%, M7 5%                  96%      19899        112               272.7 ps     PASS
raw read           80 / 78            2 / 2           M6-M7   M5 7%, M6 67%, M7 24%                  90%      13177        81                80.8 ps      PASS
prediction gather  16 x 32 / 16 x 28  2 / 2           M5-M7   M5 32%, M6 57%, M7 5%                  94%      25328        124               106.9 ps     PASS
kernel load        264 / 264          0, bounded / 0  M4-M6   M3 11%, M4 11%, M5 59%, M6 12%, M7 7%  82%      13101        112               144.7 ps     PASS
pixel output       82 / 82            0 / 0           M2-M4   M2 8%, M3 7%, M4 79%                   94%      11905        148               34.3 ps      PASS
=================  =================  ==============  ======  =====================================  =======  ===========  ================  ===========  ======

The routed length of each bus is split by layer below, in um.

=================  ==  ====  ====  ====  =====  =====  ====
Bus                M1  M2    M3    M4    M5     M6     M7
=================  ==  ====  ====  ====  =====  =====  ====
pixel input        0   1620  1603  5242  525    673    0
raw write          0   203   866   3038  2676   7743   6
kernel column      0   475   2334  4811  7327   13816  21
lane to bank       0   742   1524  1041  11370  4415   807
raw read           0   259   386   671   993    8014   2854
prediction gather  0   489   801   1440  8064   13269  1265
kernel load        0   155   1525  1773  7315   1484   850
pixel output       0   1125  1022  9047  215    496    0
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
