.. ------------------------------------------------------------------
.. r01_first_synthesis.rst : first synthesis and the choice of LANES
.. ------------------------------------------------------------------

==================================
r01 First synthesis, LANES chosen
==================================

The full RTL was synthesized with the project's ORFS settings (slow corner,
LVT RVT SLVT, no adder map, ``-noabc``, hierarchical mapping) at both lane
counts, at commit 69728c9. The counts come from the flow's synthesis report.

=======  ==========  ================  ===================  ============
LANES    Cells       Cell area (um2)   With macros (um2)    vs. 51,000
=======  ==========  ================  ===================  ============
16       62,411      8,554             21,475               +22%
8        49,888      7,001             19,922               -2%
=======  ==========  ================  ===================  ============

The lane array and the rotation scale with the lane count, and the rest
does not. At 16 lanes the lanes take about 20,400 mapped cells and the
rotation 4,100, against 11,100 and 2,700 at 8 lanes. The prediction banks
came out at about 14,200 cells, 40% over their estimate, because each bank
keeps two 64-bit forwarding registers, a read data register and a gather
station.

``LANES`` is set to 8, the value nearest the planned 51,000 cells. Each
pixel then takes 28 of its 32 cycles for kernel reads, and the throughput
stays at one pixel every 32 cycles. The cell area of 7,001 um2 matches the
floorplan's planned 7,000 um2, so the plan's 240 by 160 um outline holds.
