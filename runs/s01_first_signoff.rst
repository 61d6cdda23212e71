.. ------------------------------------------------------------------
.. s01_first_signoff.rst : first whole sign-off run, on run d02
.. ------------------------------------------------------------------

=============================
s01 First whole sign-off run
=============================

The whole sign-off (``signoff run signoff/bsu.toml``, every check, both
modes, SS, FF and TT where a check asks for it) ran on the final database,
GDS and netlists of run d02 after its ECO and fill, at 6 cores, in about
20 minutes. The project's own checks (``make own-checks``) ran on the same
database. The flow had built this database with ``make`` in a fresh build
folder, stage by stage, and sign-off was then started on its own, so
``make signoff`` did not run as one command here.

1 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL bsu (not signed off): 24 passed; failed: ir, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The misses are listed below, each with its row in ``signoff/pending``.

==============  ==========================================  ==============================
Check           Figure                                      Limit
==============  ==========================================  ==============================
slack           setup -16.0 ps at SS, 9 of 26,575           0
                endpoints, bank accumulate into
                ``write_data_q``
ir              5.67% on VDD and 5.43% on VSS, at the       2.5% per rail
                bank macros' pins; 3.7% at the worst cell
clocks          clock pin slew 75.5 ps at TT, 40 pins on    60 ps
                two leaf nets
electrical      slew 325.8 ps at 8 input pins in            320 ps (Liberty)
                ``u_correct``
record          no ``runs/signoff.csv`` yet                 a recorded row
==============  ==========================================  ==============================

Every other check passed: lock, design, bench, coverage, mutants, gatesim
(both netlists, four starts each), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Antenna is not applicable, as ASAP7 has
no antenna rules. The drc check ran the deck on 85 of the die's 425
windows. Hold at FF is +1.0 ps.

=============================  ==================
Figure                         s01
=============================  ==================
Cells, synthesized             54,192
Die area                       40,956 um2
Cell area                      9,930.5 um2
Signal wire length             499,470 um
Power (workload, typical)      227.95 mW
Setup slack (SS)               -16.0 ps
Hold slack (FF)                +1.0 ps
Workload                       32 cycles a pixel
=============================  ==================

2 Own checks
============

The floorplan check, the target report, the scan shift simulation (all 16
chains, 729 to 730 flip-flops on clk and 1,212 on ring_clk), the four-state
simulation and the latency bench (worst 10 cycles) passed, and each check
failed on its bad input. The target report gave 57.0% routed utilization,
insertion delay of at most 292.7 ps to flip-flops and 277.9 ps to the 40
macro clock pins at SS, and 23.5% SLVT cells.

The bus plan report found every bus's bits and stations as planned, but
only raw write (88%) and pixel output (85%) keep 75% of their length on
their planned layers. The router assigns layers by congestion, and the flow
does not hold bus nets to layers. The table is below.

=================  ==============  ======  =======  ===========  ===========
Bus                Stations        Layers  On plan  Length (um)  Worst slack
=================  ==============  ======  =======  ===========  ===========
pixel input        0 / 0           M2-M4   53%      8,904        36.3 ps
raw write          1 / 1           M4-M6   88%      14,950       126.3 ps
kernel column      1 / 1           M5-M6   38%      27,647       138.0 ps
lane to bank       1 / 1           M5-M7   45%      15,390       230.5 ps
raw read           2 / 2           M6-M7   49%      13,612       82.9 ps
prediction gather  2 / 2           M5-M7   28%      23,087       45.1 ps
kernel load        0 / 0           M4-M6   70%      14,131       166.1 ps
pixel output       0 / 0           M2-M4   85%      10,053       53.4 ps
=================  ==============  ======  =======  ===========  ===========

3 Causes and next steps
=======================

- Setup: the launch of ``select_q`` in bank 4 is at 273 ps and the capture
  of ``write_data_q[8]`` at 228 ps, behind a copy of the write register's
  clock gate. The clock tree stage now places each bank's write gate on the
  tree net that clocks the write register after the selects.
- IR drop: the workload draws 228 mW from a 0.041 mm2 die. The macros reach
  the grid through 0.12 um M5 straps, and M7 to M9 straps are 21.6 um apart.
  The grid needs denser and wider straps over the macros and above M6, which
  means a new run from the grid stage.
- Clock slew: two leaf nets span a whole bank pair. The ECO now splits such
  a net and gives the second half a copy of its driver.
- Data slew: the ECO now gives a stronger driver to every pin within 10%
  of the Liberty limit.
- Bus layers: holding buses to their planned layers needs guides or layer
  rules of the flow's own, as this OpenROAD has no layer range per net.
