.. ------------------------------------------------------------------
.. d01_first_detailed_route.rst : first detailed route and routed ECO
.. ------------------------------------------------------------------

========================================
d01 First detailed route and routed ECO
========================================

The global-route database of g02 (second floorplan, netlist of r01 without
the bank write register) was routed in detail at 8 threads, and the ECO
stage was tried on the result.

1 Detailed route
================

The router converged from 13,214 markers after the first pass to none,
in 24 minutes with a peak of 24.7 GB. A trial detailed route of g01's
database had started from 43,510 markers and still had 5,949 after eight
passes. No antenna violation was found.

==============================  ==============
Figure                          d01
==============================  ==============
Router markers                  0
Signal wire length              482,172 um
Antenna violations              0
Setup WNS (SS, extracted)       -26.86 ps
Setup TNS (SS, extracted)       -433.28 ps
Hold WNS (FF, extracted)        +2.94 ps
==============================  ==============

Setup slack fell from +3.25 ps on the global-route parasitics to -26.86 ps
once extracted. All 53 failing endpoints are bank macro write data pins,
reached from the registered selects through the accumulate:

.. code-block:: text

   Startpoint: u_banks.g_bank[4].u_bank.select_q[5]$_DFF_P_
   Endpoint: u_banks.g_bank[4].u_bank.u_ram.u_macro
            -26.86   slack (VIOLATED)

2 Routed ECO
============

Three ECO attempts on this database failed, and each changed the stage.

1. Incremental global route and ``repair_timing`` stopped with RSZ-0074,
   "Failed to build tree from global routes ... found route to 1 pins,
   expected 8", because the routed database holds no global routes for
   the resizer's buffering.
2. A fresh global route of every net first, then the same repair: the
   process received signal 11 in the setup repair's buffer removal.
3. Buffering and buffer removal skipped after the fresh global route: the
   repair resized 62 cells and added 8 hold buffers, but the detailed
   router then treated every net as new and reached 1.5 million markers
   in its first pass. The run was stopped.

The stage now skips the fresh global route, repairs setup by sizing,
threshold and pin swaps only, and locks every unchanged cell while the new
and resized cells are legalized.

3 Follow-up
===========

The write data register of review row A1 moves the accumulate's end from
the macro pins to a flip-flop, and the design was taken through the flow
again with it (run d02).
