.. ------------------------------------------------------------------
.. f03_s13_release_1_1_make.rst : held-wire trial and one clean make
.. ------------------------------------------------------------------

===================================================================
Runs f03 to s13: held-wire ECO trial, and both releases in one make
===================================================================

1 Summary
=========

One ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit c239ead, in
a clean clone with an empty build folder and nothing else routing, built
release 1.0 and signed it off (run s12), applied the release 1.1 ECO to its
final database (run f04) and signed that off (run s13). Both sign-off runs
gave SIGNOFF PASS, and every own check passed on both layouts. The make
ended with exit status 0 after 12,291 s (3 h 25 min).

.. code-block:: text

   SIGNOFF PASS bsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

While its release 1.0 part ran, trial f03 tried an ECO route that holds
every wire that the change does not need. Its sign-off (run s11) failed on
corner spacing, and the trial was not adopted (section 2).

2 Trial f03, held wires
=======================

The ECO route of run f02 moved the wires of 102 existing nets, four of them
clock nets, and needed as much memory as a full detailed route (30.4 GB).
The detailed router rips up any wire near its markers. Trial f03 tried to
keep every wire that the change does not need by making each other routed
net special for the detailed route, with its wire copied as special shapes,
and giving it its own wire back afterwards (``dbWire`` detach and attach).
It ran a changed copy of eco/layout.tcl and eco/eco.mk at 6 threads on the
release 1.0 final database of run s08, beside the flow of run s12. The
change was not committed.

Three tool faults were met on the way:

- Guides that the release 1.0 route left on the held nets stop the router:

  .. code-block:: text

     [ERROR DRT-0218] Guide is not connected to design for net u_rotate._1904_

  The held nets' guides are cleared.
- With the held nets' pins left out, the router finished and then stopped
  in its write-back of access points (``Signal 11`` in
  ``odb::dbITerm::setAccessPoint`` from ``io::Writer::updateDbAccessPoints``).
  The access point catalog of release 1.0 is cleared before the route, and
  the router builds it again for every cell.
- The router reads the database once a session. A second
  ``detailed_route`` in the same session, after four held nets were given
  back and their wires removed, saw them still as special shapes and
  repeated the same seven markers. Each release of held nets therefore
  needs a new session of the stage.

With these handled, the trial routed in two sessions:

======================================  =========================  =========================
Item                                    Trial f03                  Run f02
======================================  =========================  =========================
Nets routed again by the script         196, then 200              196 (83 had wires)
Held nets                               62,375, then 62,371        none
Held nets released by router markers    4 (one clock leaf net)     -
Router markers at the end               0                          0
Antenna violations                      0                          0
Run time                                620 s + 514 s at 6         25 min 14 s at 8 threads
                                        threads, beside a route
Peak memory                             11.4 GB                    30.4 GB
Setup, bank 5 path                      +10.52 ps                  +10.52 ps
Hold, bank 3 path                       +1.64 ps (unchanged)       +1.71 ps
Changed registers, setup and hold       +344.51 ps, +33.83 ps      +329.06 ps, +33.61 ps
======================================  =========================  =========================

The first session ended with seven M2 shorts between new nets and four
held nets whose wires cross the new cells' pins:

.. code-block:: text

   violation type: Short
           srcs: net:net3703 net:eco1_net_29
           bbox = (123.0430, 62.5500) - (123.1070, 62.5680) on Layer M2

Those four nets (``clknet_2_3__leaf_u_seed.stage2_clk_2``,
``u_lanes._048_``, ``net3703``, ``u_sched._010_``) were routed again in the
second session, which ended with no marker.

The sign-off run of the trial layout (run s11, ``make eco-signoff`` in a
scratch clone on that build) failed two checks, and passed the other 27,
frozen (259 nets rerouted, against 274 in f02) and goals among them:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 939 s
           fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (129.05, 65.71) in bsu, ...
   FAIL  routing      5 of 8 items passed, 1188 s
           fail rules/Corner_Spacing/M2: 7 ...: eco1_net_13 and retire_gate[0] at 106.873 60.273 um, ...
           fail rules/Corner_Spacing/M3: 27 ...
           fail rules/Corner_Spacing/M4: 1 ...

Each of the 35 corner spacing markers lies between a net that the trial
routed again and a held net, as a comparison of both nets' DEF entries with
those of release 1.0 showed. So the router did not hold its new
wires to the corner spacing rule against special shapes; f02, with every
net regular, met the rule. A repair would need a second detailed route with
every net regular, which brings back the whole-block pass and its memory.
The held-wire route was therefore not adopted, and the ECO of record stays
that of run f02. The trial's scripts were not committed; this record keeps
what they found.

3 Run s12, release 1.0
======================

Run s12 is the release 1.0 part of the make. It took 2 h 28 min, sign-off
and own checks included, and repeated runs s06 and s08 at every stage,
with the same DRT-1231 retry in the patch stage. Its figures equal those of
s08: setup +10.52 ps (bank 5, ``select_q[7]`` to ``write_data_q[41]``), hold
+1.64 ps at FF (bank 3, ``read_data_q[55]`` to ``write_data_q[55]``),
228.35 mW, clock slew 38.1 ps, cell area 9,686.7 um2, wire 532,728 um. The
figures that ``--record`` wrote to runs/signoff.csv equal the committed
ones, so the file is unchanged. The clone had no copy of the locked limits
beside it, so lock had nothing to compare there. In the working checkout
``signoff lock`` passes.

4 Run f04, the ECO of record
============================

Run f04 is the ECO part of the make, on the final database of s12. It took
56 min from the patched copy to the last own check: synthesis and cones
3 min, layout 1,400 s (23 min 20 s, 30.4 GB peak), views and hand-off
6 min, sign-off 15 min and own checks 10 min. Every figure equals run f02.

======================================  =============================  =========
Item                                    Run f04                        Bound
======================================  =============================  =========
New cone cells                          113                            3,699
Release 1.0 cells removed               59                             3,738
Cells moved, resized                    0, 0                           0, 0
Nets rerouted (sign-off frozen)         274 of 62,517 routed nets      1,548
Nets routed again by the script         196 (83 had wires)
Fill kept, displaced, new               510,693, 773, 704
Router retries (DRT-1231)               0
Router markers, antenna violations      0, 0
======================================  =============================  =========

=================================================================  ===========  ==========
Path                                                               Release 1.0  After ECO
=================================================================  ===========  ==========
Setup at SS, bank 5 ``select_q[7]`` to ``write_data_q[41]``        +10.52 ps    +10.52 ps
Hold at FF, bank 3 ``read_data_q[55]`` to ``write_data_q[55]``     +1.64 ps     +1.71 ps
Worst setup into the 24 changed registers                          +249.00 ps   +329.06 ps
Worst hold into the 24 changed registers                           +31.22 ps    +33.61 ps
=================================================================  ===========  ==========

The same six inverters joined the fence of bank channel 0, and no bank cell
was placed, moved or resized. ``bsu.lef`` of f04 is byte for byte that of
s12 (``cmp``, run by hand after the make).

5 Run s13, release 1.1
======================

Run s13 is the ``bsu_eco1`` sign-off in the make. It passed 28 checks,
frozen and goals included:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 254 s
   PASS  drc          3 of 3 items passed, 711 s
   PASS  routing      6 of 6 items passed, 909 s
   PASS  goals        7 of 7 items passed, 0 s

Its figures equal those of run s10: setup +10.52 ps, hold +1.71 ps, 54,162
synthesis cells, cell area 9,689.8 um2, wire 535,238 um, 228.35 mW, clock
slew 38.1 ps. The own checks on the f04 layout passed: target report, bus
plan, scan shift through all 16 chains, four-state on the RTL and the
patched synthesis netlist, and the latency bench (worst 10 cycles at 8 and
16 lanes), each with its bad input.

6 Not done or not checked
=========================

- The held-wire route of trial f03 failed sign-off and was dropped. The
  ECO route of record still passes over the whole block, needs about
  30 GB and moves wires of existing nets, clock nets among them.
- The four-state check of release 1.1 still runs on the RTL and the
  patched synthesis netlist, not on the ECO's final netlist.
- The own checks of trial f03 passed, but its sign-off did not, so its
  figures are not results of either release.
