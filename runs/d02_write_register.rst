.. ------------------------------------------------------------------
.. d02_write_register.rst : the design with the bank write register, to GDS
.. ------------------------------------------------------------------

====================================================
p04 to d02 Bank write register, synthesis to routing
====================================================

The RTL with the bank write register of review row A1 was taken through
the whole flow on the second floorplan at 8 threads, from a clean build
folder (commits 9ed702f and 81165d6). The stages are recorded below as
runs p04 (placement), c03 (clock tree), g03 (global route) and d02
(detailed route).

1 Synthesis and placement (p04)
===============================

Each bank gained a 64-bit write data register, a write valid register
and a third forwarding word, about 1,220 flip-flops in all. The netlist
has 54,402 cells at LANES = 8, against 49,888 in r01 and the estimate of
51,000. The outline grew with the cell area at 52% utilization.

==========================  ======================  ======================
Figure                      p03                     p04
==========================  ======================  ======================
Cells (synthesis)           49,888                  54,402
Die (um)                    244.62 x 163.08         247.86 x 165.24
Core (um)                   242.46 x 160.92         245.70 x 163.08
Utilization at floorplan    52.1%                   52.3%
Scan flip-flops             10,935                  12,151
Chain lengths               648 to 649, 1,212       729 to 730, 1,212
Setup WNS after placement   +0.81 ps                -0.60 ps
==========================  ======================  ======================

The floorplan check passes every rule, with every bank fence under 65%.

2 Clock tree (c03)
==================

==========================  =======  ===========  ==========  ==========
Sinks                       Count    Least (ps)   Mean (ps)   Most (ps)
==========================  =======  ===========  ==========  ==========
clk flip-flops              10,941   249.2        284.5       330.5
clk macro clock pins        40       248.8        270.1       296.9
ring_clk flip-flops         1,214    156.5        168.0       178.0
==========================  =======  ===========  ==========  ==========

The first attempt stopped with "no clock net within reach of
u_kernel.g_macro[0].u_ram.u_macro": in this tree no ungated net lay
within 60 um of that kernel macro in the north-west corner. The macro
clock pins now search 60, 90 and then 120 um.

Setup repair after the tree reached +5.27 ps, but the 7,122 hold buffers
that followed, mostly on scan paths and macro inputs, and their
legalization left setup WNS at -19.57 ps and hold WNS at -5.69 ps.

3 Global route (g03)
====================

Global routing ended with no overflow after one extra iteration. Usage was
34.9% on M2, 33.8% on M3, 22.7% on M4 and under 11% above. On the
global-route parasitics setup WNS was -50.03 ps. Repair resized 48 cells,
added 64 buffers and 369 hold buffers, and left setup WNS at +4.18 ps and
hold WNS at +3.57 ps.

4 Detailed route (d02)
======================

The router went from 14,128 markers after the first pass to none, in 24
minutes with a peak of 25.7 GB. Signal wire length is 499,500 um.

==============================  ==============  ==============
Figure                          d01             d02
==============================  ==============  ==============
Router markers                  0               0
Setup WNS (SS, extracted)       -26.86 ps       -9.19 ps
Setup TNS (SS, extracted)       -433.28 ps      -66.92 ps
Hold WNS (FF, extracted)        +2.94 ps        +1.91 ps
Worst endpoint                  macro wdata_in  write_data_q
==============================  ==============  ==============

The accumulate still sets the clock, now from the registered selects of
banks 2 and 4 into their write data registers:

.. code-block:: text

   Startpoint: u_banks.g_bank[4].u_bank.select_q[0]$_DFF_P_
   Endpoint: u_banks.g_bank[4].u_bank.write_data_q[3]$_DFF_P_
             -9.19   slack (VIOLATED)

The ECO stage repairs these endpoints on the routed database.
