.. ------------------------------------------------------------------
.. s15_release_1_2.rst : release 1.2 built and signed off
.. ------------------------------------------------------------------

=============================================
p10 to s15 Release 1.2, gated macro clocks
=============================================

1 Summary
=========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clone of commit
1a112e8 with an empty build folder. No other route ran beside its detailed
route, which was stopped in run d07 for that reason. It built release 1.2 through placement (p10), tree (c18), global
route (g10), detailed route (d08), swaps (t06) and patch (x03) to GDS and
views, and then stopped in the hand-off check, before sign-off (first make,
exit 2 after 4,940 s). The hand-off check's shift session found 1,280
unconstrained endpoints (section 4).

Two commits followed, and the clone was brought forward to them while its
build was kept. The first (44e4b0e) changed only the edge counters of the
macro wrappers, which synthesis removes: its synthesized netlist is
byte-identical to that of 1a112e8 (MD5 0c631b25...). Because the stage
stamps hash the RTL, the clone's three wrapper files were kept at 1a112e8
for the second make, so that it redid no stage that the RTL feeds. The
second (f1140ca) changed the hand-off check. The second make redid the
patch pass-through, the finish, GDS, views and hand-off stages (the
pass-through copy kept an old date, mended since in 3f452e0), then ran
sign-off and the own checks (exit 2 after 1,771 s):

.. code-block:: text

   SIGNOFF PASS bsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   figures: ... power_mw=150.09 period_ns=0.8138 setup_slack_ns=0.010726 hold_slack_ns=0.000238 ...

Of the own checks, the target report, the bus plan, the four-state run on
the final netlist, the gate hold test and the latency bench passed, each
bad input failing as it should. The scan shift check failed on its rule
that every clock gate takes ``scan_en`` on SE, which the 40 macro clock
gates break by design, and the four-state RTL check failed on the old
wrapper counters. With the clone brought to commit 24370a7 (rule for the
macro gates, counters of 44e4b0e), both passed on the same build: scan
shift 36 of 36 items, 16 chains; four-state 7 of 7 and its bad input.

So release 1.2 is signed off, but not by one uninterrupted make of one
commit. That run is still to be made.

2 Figures
=========

Power and the other main figures are listed below against release 1.1
(run s13) and against the figures derived before the run (specification,
section 7.5). Class figures are sign-off's; macro and hold buffer figures
come from its ``power/instances.tsv`` by ``scripts/power_summary.py``.

==================================  ==============  ==============  ==========
Figure                              Release 1.1     Release 1.2     Expected
==================================  ==============  ==============  ==========
Power, mW                           228.35          150.09          150.8
Clock (standard cells), mW          15.50           14.89
Sequential, mW                      10.35           10.35
Combinational, mW                   6.74            6.56
Macros, mW, with the fixed 60 mW    195.76          118.29          118.3
Macros, mW, Liberty alone           135.76          58.29           58.3
Bank macros (16), Liberty, mW       108.27          45.47
Kernel macros (4), Liberty, mW      13.75           12.09
Raw ring macros (4), Liberty, mW    13.74           0.73
Macro clock gates (40), mW          -               0.35            under 1
Hold buffers                        3,935           2,168
Hold buffers, mW                    0.54            0.24
IR drop, VDD / VSS                  1.86% / 1.97%   1.02% / 1.42%
Clock pin slew at TT                38.1 ps         41.4 ps
Insertion, flops / macro pins       334.5 / 305.4   313.9 / 291.6
Setup at SS, func                   +10.52 ps       +10.73 ps
Hold at FF                          +1.71 ps        +0.24 ps
Cell area                           9,690 um2       9,652 um2
Wire length                         532,728 um      528,190 um
SLVT share                          25.0%           25.6%
==================================  ==============  ==============  ==========

The macro power by port follows from the macro's edges. A bank's read and
write clocks took the same number of edges in the workload (run w01), so
each port of the 16 banks draws about half of their 45.47 mW, of which
about 21.5 mW is clock energy; the rest is data pin energy.

The hold buffers are those whose instance names start with ``hold``. Release
1.1 had 3,935 (2,504 from the tree and global route, 1,402 from the routed
ECO and 39 from the patch, less 10 that its ECO removed); release 1.2 has the tree's 1,927 and 241 more
from global route, and the patch stage added none.

3 Flow as run
=============

The stages and their results are listed below.

=====  ==============  =============================================================
Run    Stage           Result
=====  ==============  =============================================================
p10    placement       21,880 um2 design area, WNS -15.13 ps, hold -10.27 ps
c18    tree            flops 256.7 to 333.8 ps, macro pins 240.7 to 313.4 ps; 8 and
                       1 nets split; worst clock pin slew 54.7 ps at SS (estimated);
                       1,927 hold buffers; setup +6.04 ps, hold +4.28 ps
g10    global route    before repair -18.25 ps and -12.74 ps; 206 nets buffered for
                       slew; after repair +5.19 ps and +4.22 ps, 2,168 hold buffers,
                       no overflow, 642,526 um
d08    detailed route  0 markers after 4 passes, 32 min 49 s at 8 threads, 26.4 GB;
                       -8.78 ps setup, -2.07 ps hold on extracted wires
t06    swaps           155 cells to SL, 3 to R; +10.73 ps setup, +0.24 ps hold
x03    patch           no hold miss, the database passed through
s15    sign-off        SIGNOFF PASS, 28 checks
=====  ==============  =============================================================

No stage removed every wire, and no clock net was changed after the tree
stage. The swaps moved no wire.

4 Hand-off check in shift mode
==============================

In shift mode the macro clock gates are held shut by the test-mode hold,
so OpenSTA finds no clock at the macros, and the D pins of the 1,024 bank
read data registers and the 256 kernel column registers, which load
straight from the macros, have no arrival. The hand-off check stopped on
them:

.. code-block:: text

   Warning: There are 1280 unconstrained endpoints.
   Error: handoff_check.tcl, 56 bsu_shift.sdc leaves paths unconstrained

A false path to those pins left them unconstrained, so the check now
allows exactly those pins in shift mode and fails on any other. Sign-off's
own ``constrained`` check passed on the same layout before the change.

5 Gate enables
==============

The enable setup slack at SS of every macro clock gate, from the target
report on the final database, is 455 ps or more at the banks, 369.1 to
396.3 ps at the raw ring gates (84.7 ps in run c17, before commit 1a112e8
registered their strobes) and 147.4 to 202.3 ps at the kernel gates. The
sign-off ``slack`` check times the same paths at SS, TT and FF, and passed.
