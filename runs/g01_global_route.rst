.. ------------------------------------------------------------------
.. g01_global_route.rst : first global route, on the first floorplan
.. ------------------------------------------------------------------

==========================
g01 First global route
==========================

The global route stage ran on the clock-tree database of c01, which was
placed on the first floorplan (kernel store at x 93 to 137 um, bank strips
8 um deep). It was stopped after the repair on global-route parasitics,
and its result decided the second floorplan.

1 Results
=========

Global routing needed 15 of its 30 extra iterations and then ended with no
overflow. Layer usage was low, between 8% (M7) and 33% (M3). Timing on the
global-route parasitics was far worse than on the placement estimate.

==============================  ===========  ===========
Point                           Setup WNS    Hold WNS
==============================  ===========  ===========
After the tree (c01)            -40.37 ps    +0.24 ps
After global route              -534.22 ps   -49.13 ps
After repair on global route    -1,584 ps    -36.38 ps
==============================  ===========  ===========

2 Diagnosis
===========

The worst path stays inside bank 10, from a forwarding select register to
the forwarding and write data, but its nets are long:

.. code-block:: text

   66.7  496.5 v place3103/A (BUFx3_ASAP7_75t_L)
   76.0  572.5 v place3103/Y (BUFx3_ASAP7_75t_L)
  116.7  689.2 v u_banks.g_bank[10].u_bank._1359_/B2 (OAI22x1_ASAP7_75t_R)
   ...
   51.4 1420.8 ^ place1238/A (BUFx3_ASAP7_75t_L)
   75.6 1571.2 ^ u_banks.g_bank[10].u_bank.u_ram.u_macro/wdata_in[12] (fakeregfile_128x64)

The bank logic sits in channel 5 at x 128 to 161 um, but the repair
buffers ``place3103``, ``place1632`` and ``place1238`` lie at x 94 um, 35
to 65 um away, with input slews of 200 to 360 ps. The bank fences were 66
to 81% full after placement (p02), so every buffer that repair added to a
bank was legalized outside its fence, at the nearest free rows. After the
repair on global route, legalization moved cells up to 88 um, and 432
cells were left outside full fences. The strips of the two pairs beside
the kernel store were cut to nothing by the kernel macros.

3 Fix
=====

The bank logic takes about 430 um2 a pair after scan, against a planned
245 um2, so the fences needed more room rather than tighter repair. The
kernel store was moved to the north-west corner as one row of two facing
pairs, and every bank strip was made 16 um deep. The lane array now spans
the middle band from x 93 to 224 um. At placement (run p03) the bank
fences are 44 to 45% full and setup slack is +0.81 ps.

The global-route layer adjustments were also changed for the next run. In
a trial detailed route of this database, most of the 43,510 first-pass
markers were end-of-line and short markers on M2 and M3, so M2 and M3 keep
more room for pin access (0.45 and 0.30), and M4 to M7 less (0.20 and
0.10).

4 Not done
==========

The detailed route of this database was not completed, and its timing was
not extracted.
