.. ------------------------------------------------------------------
.. c09_c17_release_1_2_tree.rst : clock tree of release 1.2
.. ------------------------------------------------------------------

=============================================
c09 to c17 Clock tree of release 1.2
=============================================

Release 1.2 drives each of the 40 macro clock pins from its own clock gate
in the macro wrapper. The tree stage hangs those gates on the register tree
where release 1.0 hung one buffer for each pin. It must also meet the clock
pin slew target before routing, since the routed ECO that split slow leaves
after routing is gone. Runs c09 to c17 are tree stages on one placement
(p09, commit 51f7a94: WNS +1.81 ps, hold -10.60 ps before the tree), each
in a build folder of its own, at 4 to 8 threads. Their figures are on
estimated wires at SS, with the late derate of the constraints.

1 Results
=========

The runs are listed below. Hold buffers are those that the tree stage's
repair added. Release 1.0's tree stage (run c08) gave 351.8 ps to flops,
321.9 ps to macro pins, 2,379 hold buffers and +5.53 ps of setup.

=====  ==============================================  =========  =========  ==========  ======  ========  =======
Run    Change                                          Flops ps   Macros ps  Slew ps     Hold    Setup ps  Hold ps
                                                                             (pins > 40) buffers
=====  ==============================================  =========  =========  ==========  ======  ========  =======
c09    gates hung, slow nets split after all steps     425.1      380.2      50.6 (45)   5,537   -25.10    +3.01
c10    as c09 without the split                        429.2      377.7      104.8 (189) 5,036   -14.17    +2.39
c11    leaf nets split before the gates are hung       410.5      377.7      104.8 (119) 4,861   -24.37    +2.39
c12    as c10 with leaf clusters of 40 um, not 60      413.9      409.4      104.7 (181) 4,082   +3.35     -98.21
c13    c09 with leaf buffers moved by all their sinks  357.3      346.7      51.0 (42)   1,534   -11.04    +4.53
c14    c11 with the same buffer move                   336.8      347.3      105.0 (67)  1,457   -14.23    +3.56
c15    c13, split before the write gates are moved,    333.6      345.2      51.9 (55)   1,375   -16.06    +3.46
       macro targets at most 320 ps
c16    c15 with 340 ps of room for the write gates     333.6      345.2      51.9 (55)   1,375   -16.06    +3.46
c17    c16, select gates moved earlier where the       330.3      345.2      50.5 (54)   1,333   +1.22     +4.11
       write gates fall short
=====  ==============================================  =========  =========  ==========  ======  ========  =======

2 Insertion
===========

In c09 to c12 the worst flops and macros lay 80 to 110 ps later than in
release 1.0, although the mean (about 308 ps) was the same. The paths of
the latest sinks showed two tree buffers far from both their parent and
their children:

.. code-block:: text

   clkbuf_3_2_0_clk         BUFx12f  (20.5, 85.0)     parent (121.8, 128.5)
   clkbuf_1_1_0_clk_regs    BUFx12f  (212.2, 160.9)   parent (111.2, 106.7), child (180.2, 45.1)

Both had been moved by the stage's own step for buffers outside the
fences. That step moved every clock buffer outside a fence into the fence
that held most of its sinks, and counted only sinks inside fences. A
buffer of the upper tree, whose sinks are two buffers, went to the fence of
one child, and a lane leaf went into a bank strip 70 um from most of its
registers (c10: ``clkbuf_leaf_20_clk_regs`` at (219.9, 51.6), registers
near (189.6, 92.9), 95.5 ps at their clock pins). Release 1.0 ran the same
step, but its tree happened to place fewer buffers so.

From c13 on, the step moves only leaf buffers, and sinks outside the
fences vote as well, so a leaf buffer goes to the centre of its sinks.
The worst insertion fell to 357 ps, and hold buffers from over 5,000 to
about 1,500.

3 Clock pin slew
================

c10 shows the tree without any split. Most of its 189 slow pins sat on the
misplaced leaves above, and the worst (104.8 ps) was the clock pin of bank
15's read clock gate, 53 um from the net that it was hung on. Splitting
only leaf nets before the gates are hung (c11, c14) leaves that pin slow,
so the split runs after the gates are hung and takes every net with a
sink over 40 ps. From c15 on, it also runs before the write gates are
moved, so that their move sees the final tree. The 40 macro clock pins
read about 46 ps at SS, which is the x5 gate driving the macro's 25 fF;
that is about 43 ps at TT against the 60 ps limit.

Smaller leaf clusters (c12) left the misplaced buffers in place, made the
macro insertion worse (409 ps) and left hold at -98 ps after repair, so
the builder's settings were kept.

4 Setup
=======

From c13 to c16 the worst setup path ran from bank 5's select registers
to its write data registers, the one-cycle accumulate. Both gates hang on
the same tree net, and the write registers were clocked level with the
selects (323 to 334 ps against 331 ps) instead of 25 ps after them:

.. code-block:: text

   331.86  select_q[4]/CLK  (accumulate gate, two buffers)
   133.22  select_q[4]/QN   (SDFHx1)
   ...
   -16.06  slack (VIOLATED) at write_data_q[34]/D

The write gate step had asked for +45.8 ps, but the nets within reach of
the write gate arrived either at 261 ps or after 288 ps, and the cost of
distance chose the first. The room of 330 ps that c15 gave the write
registers made no difference (c16 with 340 ps gave the same tree). From
c17 on, the step measures the write registers again after the move, and
moves the select registers' gate to an earlier net by what is still short.

In c17 the selects of nine banks moved 5 to 31 ps earlier (bank 5 by
31.3 ps), and the tree stage ended at +1.22 ps of setup and +4.11 ps of
hold with 1,333 hold buffers, against 2,379 in release 1.0. The 54 pins
over 40 ps are the 40 macro clock pins (about 46 ps) and 14 gate and
flop pins up to 50.5 ps. The latest macro pin is kernel macro 1 at
345.2 ps: the split gave its gate a driver of its own, 100 um from that
driver's input net. Release 1.0 lost 16 ps of macro insertion from this
stage to its routed database, so this pin is watched in the routed runs.

5 Gate enables
==============

The setup slack at each macro clock gate's enable, on the c17 database,
ranged from 84.7 ps (raw ring macro 2) to 497.8 ps (bank 2's read gate).
The four raw ring gates read 84.7 to 306.1 ps and the four kernel gates
155.8 to 267.6 ps; every bank gate had more than 386 ps. Hold slack at the
enables was 46.8 ps or more. The raw ring enables came from pixel
acceptance at the input registers, about 150 um away, and raw ring macro 2
was under the 100 ps that the specification allows, so commit 1a112e8
registers the raw ring strobes and the macro select beside the macros,
one cycle later (specification, section 4.6).

6 Global route
==============

The flow continued from c17 (commit 215fbdf, run g09). Before its repair,
global route read -16.74 ps of setup and -2.58 ps of hold (release 1.0:
-24.51 ps and -14.04 ps). The 25% slew margin buffered 226 nets (release
1.0: 21 at 10%). After repair the stage ended at +5.82 ps and +6.00 ps
with 1,496 hold buffers in all, against +5.06 ps, -1.34 ps and 2,504 in
release 1.0. The route had no overflow.

The flow of commit 215fbdf went on to the detailed route in the same build
(run d07). It was stopped after 29 minutes, in its second pass with 7,169
markers, because the release run s15 had started its own detailed route
and the two routes took 44 of the machine's 47 GB. Its figures are not
used.

