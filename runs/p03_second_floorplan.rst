.. ------------------------------------------------------------------
.. p03_second_floorplan.rst : second floorplan through global route
.. ------------------------------------------------------------------

==============================================
p03, c02, g02 Second floorplan to global route
==============================================

The netlist of r01 at LANES = 8 was placed on the second floorplan, in
which the kernel store lies along the north edge of the west region and
every bank strip is 16 um deep (run g01 gives the cause). The flow ran at
8 threads through placement (p03), the clock tree (c02) and global route
with its repair (g02).

1 Placement (p03)
=================

The floorplan check passes every rule. The bank fences, which were 66 to
81% full in p02, are now at most 45% full.

==========================  ===========  ===========
Figure                      p02          p03
==========================  ===========  ===========
Utilization at floorplan    52.2%        52.1%
Bank fence density          66 to 81%    44 to 45%
Kernel store density        -            16%
Setup WNS (SS)              -4.10 ps     +0.81 ps
Setup TNS (SS)              -11.0 ps     0
SLVT share of cells         27.6%        27.6%
==========================  ===========  ===========

2 Clock tree (c02)
==================

167 clock gates were sized to ICGx4 and 130 copies were made for gates
whose flops spread over more than 40 um. The root buffer was placed at
(121.72, 81.54) um, in the lane array. Insertion delay at the slow corner
is listed below.

==========================  =======  ===========  ==========  ==========
Sinks                       Count    Least (ps)   Mean (ps)   Most (ps)
==========================  =======  ===========  ==========  ==========
clk flip-flops              9,725    248.3        278.7       306.2
clk macro clock pins        40       239.5        262.5       286.2
ring_clk flip-flops         1,214    156.0        166.9       179.4
==========================  =======  ===========  ==========  ==========

Every sink is within the 350 ps limit. Repair after the tree inserted
6,149 hold buffers for 4,982 endpoints, mostly on macro inputs and scan
paths, and every cell found room in its fence. Setup WNS is +0.91 ps and
hold WNS +7.58 ps, against -40.37 ps and +0.24 ps in c01.

3 Global route (g02)
====================

Global routing ended with no overflow after one extra iteration, in 14 s.
Usage by layer is listed below.

=====  ==========  ==========
Layer  Usage       Adjustment
=====  ==========  ==========
M2     32.8%       0.45
M3     33.2%       0.30
M4     21.3%       0.20
M5     12.2%       0.10
M6     10.7%       0.10
M7     2.3%        0.10
=====  ==========  ==========

On the global-route parasitics setup WNS was -73.04 ps (TNS -3,755 ps) and
hold WNS -4.27 ps. Repair resized 202 cells, inserted 38 buffers and 345
hold buffers, and left setup WNS at +3.25 ps and hold WNS at +7.70 ps.
The worst path is still the bank accumulate, from ``select_q[4]`` of bank
1 through the forwarding select and the 18-bit add into ``wdata_in[37]``:

.. code-block:: text

   63.92  309.13 ^ u_banks.g_bank[1].u_bank.select_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   27.87  755.35 ^ place1509/Y (BUFx6f_ASAP7_75t_SL)
   80.86  836.21 v u_banks.g_bank[1].u_bank._1208_/Y (NOR2x1_ASAP7_75t_SL)
   61.48  897.69 v place1498/Y (BUFx3_ASAP7_75t_L)
   74.90  972.59 ^ u_banks.g_bank[1].u_bank._1301_/Y (OAI21x1_ASAP7_75t_R)
                  3.25   slack (MET)

The accumulate and the macro input's setup share one cycle, so this path
keeps the least margin in the design.
