.. ------------------------------------------------------------------
.. p01_p02_placement.rst : first placements at 16 and 8 lanes
.. ------------------------------------------------------------------

===================================
p01, p02 First placements
===================================

Both runs take the full design from ORFS synthesis through the project's
floorplan, taps, grid, scan swap and stitching, timing-driven global
placement and detailed placement, on 8 threads. Timing is read at the slow
corner with ideal clocks, 5% derates, 10% on the macros and the sign-off
uncertainty. Hold is before any repair.

1 Results
=========

The two runs are compared below.

==========================  ================  ================
Figure                      p01, LANES 16     p02, LANES 8
==========================  ================  ================
Cells after synthesis       62,411            49,686 (flat)
Setup WNS at SS             +1.87 ps          -4.10 ps
Setup TNS at SS             0.0 ps            -11.0 ps
Hold WNS, before repair     -10.70 ps         -10.65 ps
Design area                 22,697 um2        21,223 um2
Utilization after placing   54%               54%
Die (um)                    252.72 x 168.48   244.62 x 163.08
Run time, synthesis to end  not recorded      10 min 16 s
==========================  ================  ================

p02 is the design of record. Its two failing endpoints are the bank 0
accumulate (``select_q[4]`` to the macro's ``wdata_in``, -4.10 ps) and
``pix_out_ret0[7]`` (-3.47 ps), both well within the 41 ps (5% of the
period) that placement is allowed to miss by. A second p02 run gave a
bit-identical netlist and DEF.

At 16 lanes the floorplan was sized from the larger cell area, so the die
was 3% wider. The 8-lane design fits the planned outline of about 240 by
160 um.

2 Floorplan check
=================

The floorplan and scan check passes every rule at p02 except the density of
four bank channels, which is listed in signoff/pending:

.. code-block:: text

   PASS utilization: 52.2% of the core at the floorplan, target 52% within 1 point
   PASS outline: die 244.62 x 163.08 um, ratio 1.5000
   PASS macro_orientation: all R0 or MY
   MISS density_bank_channel_0: density 81%, limit 65% (listed in signoff/pending)
   MISS density_bank_channel_4: density 78%, limit 65% (listed in signoff/pending)
   PASS scan_chains: lengths 648 648 ... 649 1212, 10935 of 10935 scan flops

Each pair of banks carries 440 um2 of logic, against the 245 um2 that the
plan's channel budget assumed, because every bank keeps two 64-bit
forwarding registers, a read data register and a gather station. The strips
of pairs 0 and 4 are also cut short where the kernel store region overlaps
them. The fix is a floorplan change (wider channels or strips next to the
kernel store) and has not been made yet.

3 Not checked
=============

No clock tree, hold repair, routing, parasitic extraction or IR drop was run
for these placements. The timing above rests on the typical-only macro
views, so it is an estimate.
