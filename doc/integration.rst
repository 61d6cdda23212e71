.. ------------------------------------------------------------------
.. integration.rst : hand-off views and integration data of the BSU
.. ------------------------------------------------------------------

=======================
BSU Integration Notes
=======================

1 Block
=======

Lusaka-BSU is a flat hard block with top module ``bsu``. It has one instance
in the SoC, abutted on its west edge to the peak detector and facing the
point-cloud packer across a channel on its east edge. Its function, ports and
registers are given in the specification (Lusaka-BSU Retroreflector Bloom
Suppressor) and the interface description (BSU Interface).

The views are built by the flow from the routed database. Release 1.4
(run s24) has the pin names, pin sides and outline of releases 1.0 to 1.3,
with gated macro clocks (specification, section 7.5). The pin script
places some pins by the placed logic, so pins of the east and south edges
lie elsewhere along their edge than in release 1.3 (run s20), and the LEF
of release 1.4 is the one to use. The figures of this datasheet were read
from the final database and the sign-off report of run s24 by
``make integration-figures``.

1.1 Views
---------

``make -C flow handoff`` writes the views listed below into ``build/flow``
and times both hand-off SDC files on the netlist and SPEF alone.

=======================  ==========================================================
File                     Content
=======================  ==========================================================
``final.gds``            layout, with the macros as empty cells (section 8.1)
``final.def``            placed and routed design
``bsu.lef``              abstract: outline, pins, supply straps and obstructions
``bsu_slow.lib``         timing model at SS (0.63 V, 100 C), functional mode
``bsu_fast.lib``         timing model at FF, functional mode
``bsu_func.sdc``         functional mode constraints, plain SDC
``bsu_shift.sdc``        scan shift mode constraints, plain SDC
``bsu_final.v``          netlist with fill, tap cells and supply connections, for LVS
``bsu_final_logic.v``    netlist without physical-only cells, for simulation and STA
``final.spef``           parasitics, one extraction for every corner
``handoff_check.log``    worst setup and hold slack of each SDC file on the netlist
=======================  ==========================================================

The logic netlist keeps the 36 tie cells, because they drive macro and
logic inputs. The ASAP7 rule set holds a single extraction corner, so the
sign-off times SS, TT and FF on the same parasitics, and its own extraction
of run s02 equals ``final.spef`` apart from the date line.

2 Outline and pins
==================

The die is 247.86 by 165.24 um with its origin at the south-west corner,
and the core is inset by 1.08 um on every side. The block is placed
unrotated, so that the pixel input pins face the peak detector.

The signal pins are listed below by edge, with their span along the edge in
um from the south-west corner (run s24). Exact positions are in ``bsu.lef``
and ``final.def``.

=====  =======================================================  =====  ================
Edge   Ports                                                    Layer  Span (um)
=====  =======================================================  =====  ================
west   ``pix_in_*``                                             M4     y 90.92-106.48
east   ``pix_out_*``                                            M4     y 4.91-82.09
north  ``ring_in_*``, ``ring_out_*``                            M5     x 27.76-50.80
north  ``ring_clk``, ``ring_rst_n``, ``rst_n``                  M5     x 77.10-77.48
north  ``clk``                                                  M5     x 113.05
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    M5     x 15.66-217.84
=====  =======================================================  =====  ================

Every signal pin is 0.024 um wide and reaches 0.084 um in from the edge
(``clk`` 0.2 um). The abstract obstructs M1 to M7 over the whole block. As
on the kit's macros, the pins lie inside that obstruction at the edge and
are reached from outside the block. M8 and M9 hold only the supply straps
of section 7 and are not obstructed.

3 Clocks and modes
==================

Both clocks enter on the north edge and are asynchronous to each other. The
two timed modes are listed below (specification, section 5.1).

======  ==========  ==========  ===========  ===========
Mode    clk         ring_clk    scan_en      test_mode
======  ==========  ==========  ===========  ===========
func    813.8 ps    10 ns       0            0
shift   10 ns       10 ns       1            1
======  ==========  ==========  ===========  ===========

Setup uncertainty is 25 ps and hold uncertainty 10 ps on both clocks. The
SDC files also carry the sign-off derates of 5% on cells and nets and 10% on
the SRAM macros, whose Liberty has a typical view only. Clocks are
propagated.

4 Port timing
=============

4.1 Budgets
-----------

A port budget counts from the mean clock arrival at the block's registers
(macros and clock gates left out). An input budget of 330 ps therefore means
that the data is stable at the pin 330 ps after the clock edge has reached
the registers on average. The budgets are listed below. Every input is
driven by a BUFx4_ASAP7_75t_R, and every output drives 5 fF (``pix_out_*``
10 fF).

==================  ======================  ========  ===  ==========  ==========
Interface           Ports                   Clock     Dir  Max (ps)    Min (ps)
==================  ======================  ========  ===  ==========  ==========
pixel input         ``pix_in_*``            clk       in   330         0
pixel output        ``pix_out_*``           clk       out  410         0
control ring        ``ring_in_*``           ring_clk  in   4,500       0
control ring        ``ring_out_*``          ring_clk  out  4,500       0
scan chains 0-13    ``scan_in[13:0]``       clk       in   400         0
scan chains 0-13    ``scan_out[13:0]``      clk       out  400         0
scan chains 14-15   ``scan_in[15:14]``      ring_clk  in   4,500       0
scan chains 14-15   ``scan_out[15:14]``     ring_clk  out  4,500       0
==================  ======================  ========  ===  ==========  ==========

4.2 Mean clock arrival
----------------------

The mean arrival of each clock at its registers in run s24 is listed below,
midway between the early and late arrival of each register's clock pin.

==========  ==========  ==========  ==========
Clock       SS (ps)     TT (ps)     FF (ps)
==========  ==========  ==========  ==========
clk         243.8       186.0       156.6
ring_clk    153.6       115.9       96.8
==========  ==========  ==========  ==========

In the SDC files an input delay is the budget plus the mean arrival, and an
output delay is the budget less the mean arrival. Maximum delays use the SS
mean, since setup is signed off at SS, and minimum delays the FF mean, since
hold is signed off at FF. The resulting figures of run s24, the same in both
modes, are listed below. For a check at another corner they must be formed
again from that corner's mean.

===================  ==========  ==========
Ports                Max (ps)    Min (ps)
===================  ==========  ==========
``pix_in_*``         573.8       156.6
``pix_out_*``        166.2       -156.6
``ring_in_*``        4,653.6     96.8
``ring_out_*``       4,346.4     -96.8
``scan_in[13:0]``    643.8       156.6
``scan_out[13:0]``   156.2       -156.6
``scan_in[15:14]``   4,653.6     96.8
``scan_out[15:14]``  4,346.4     -96.8
===================  ==========  ==========

4.3 Insertion delay to the port registers
-----------------------------------------

The neighbouring blocks balance their port registers against the mean
arrival of section 4.2. The spread of the BSU's own port registers around
it, midway between early and late arrival, is listed below for run s24.

===================  =========  ======================  ======================
Interface            Registers  SS min-max (ps)         FF min-max (ps)
===================  =========  ======================  ======================
``pix_in_*``         136        243.6-255.2             155.9-164.0
``pix_out_*``        82         225.7-254.0             146.7-162.2
``ring_in_*``        872        143.6-159.2             89.2-101.1
``ring_out_*``       17         153.1-156.3             95.8-98.9
``scan_in[13:0]``    14         215.2-259.8             138.4-166.0
``scan_out[13:0]``   14         216.0-248.3             139.1-159.1
``scan_in[15:14]``   2          146.7-148.0             92.1-92.7
``scan_out[15:14]``  2          144.5-149.8             90.4-94.2
===================  =========  ======================  ======================

The pixel input registers include the counters and gates that
``pix_in_valid`` and ``pix_in_col_start`` reach, and the ring input
registers include the configuration registers that ``ring_in_data`` loads.
Every port register lies within 28.7 ps of its clock's mean, the widest
spread being at SS, where sign-off allows 40.7 ps. The scan ports reach
the first and last flip-flops of their chains, which lie across the whole
block, so their spread is wider than that of the pixel ports. The latest
arrival at SS is 315.7 ps at a flip-flop and 272.1 ps at a gated macro
clock pin, against the specification's limit of 350 ps.
The timing models carry the insertion delay of each clock as its clock tree
path.

4.4 Slack at the ports
----------------------

The worst slack of each interface in run s24 is listed below, from the
sign-off constraints and from the hand-off SDC files, each timed on
``final.v`` and ``final.spef`` one corner at a time. Setup is at SS and
hold at FF, in functional mode.

===================  ================  ================  ================  ================
Interface            Setup, sign-off   Setup, hand-off   Hold, sign-off    Hold, hand-off
===================  ================  ================  ================  ================
``pix_in_*``         27.8 ps           47.2 ps           5.6 ps            16.9 ps
``pix_out_*``        41.3 ps           21.9 ps           55.3 ps           44.0 ps
``ring_in_*``        4,483.3 ps        4,495.2 ps        6.0 ps            13.0 ps
``ring_out_*``       5,286.6 ps        5,274.7 ps        54.5 ps           47.5 ps
``scan_in[13:0]``    183.9 ps          203.3 ps          14.3 ps           25.6 ps
``scan_out[13:0]``   142.6 ps          123.2 ps          50.8 ps           39.5 ps
``scan_in[15:14]``   5,309.6 ps        5,321.5 ps        7.5 ps            14.5 ps
``scan_out[15:14]``  5,251.2 ps        5,239.2 ps        52.9 ps           45.9 ps
===================  ================  ================  ================  ================

The two differ by a fixed amount for each clock and corner. The sign-off
constraints name the register nearest the mean as a reference pin, and the
timer counts a maximum budget from that register's late arrival and a
minimum budget from its early arrival. At SS the late arrival lies 19.4 ps
after the clk mean (12.0 ps for ``ring_clk``), and at FF the early arrival
11.3 ps before it (7.0 ps for ``ring_clk``). The hand-off numbers count
from the mean itself, so inputs show those amounts more slack and outputs
less. The worst slack of the whole block is the same in both: +10.04 ps
setup and +5.02 ps hold in functional mode, +195.20 ps setup and +5.02 ps
hold in shift mode.

4.5 Exceptions
--------------

The exceptions in both SDC files are listed below with their reasons.

===========================================  ==================================================
Exception                                    Reason
===========================================  ==================================================
``rst_n`` maximum delay 813.8 ps,            The pin clears the core synchronizer at once and,
ignoring clock latency                       in test mode, drives the internal reset directly.
``ring_rst_n`` maximum delay 5 ns,           The same for the ring domain, within half a ring
ignoring clock latency                       period.
No hold check from either reset pin          The pins have no clock.
``ring_clk`` to ``clk`` and back, maximum    Handshakes pass two-flop synchronizers and the
delay 813.8 ps ignoring clock latency        hand-over data is held from request to acknowledge.
No hold check between the clocks             The clocks are asynchronous.
===========================================  ==================================================

4.6 Shift mode and the kit's ICG Liberty
----------------------------------------

The kit's ICG cells carry a when condition ``(ENA) + (!ENA * SE)`` on the
fall arc from CLK to GCLK. With ``scan_en`` held at 1 by case analysis,
OpenSTA disables the clock arcs through every ICG, and 20,508 endpoints of
the shift mode become unconstrained. The hand-off check therefore reads
copies of the SEQ libraries from which that one line is removed in each ICG
cell, as the sign-off timing does. An integrator who times shift mode with
OpenSTA must do the same. Functional mode is not affected.

5 Resets
========

Each reset is asserted asynchronously and released synchronously on its own
clock, through a two-flop synchronizer and two further flip-flops
(specification, section 5.2). Their timing is listed below in cycles of the
reset's own clock.

==================================================  ===========  ==============
Figure                                              ``rst_n``    ``ring_rst_n``
==================================================  ===========  ==============
Minimum low time                                    2 cycles     2 cycles
Internal reset starts, after the pin falls          2 edges      2 edges
Internal reset ends, after the pin rises            4 edges      4 edges
==================================================  ===========  ==============

At power-up, ``rst_n`` must stay low until the third ``ring_clk`` edge after
``ring_rst_n`` falls, because the ring's handshake requests are undefined
until its internal reset has acted (specification, section 5.2). With a
shorter core reset the core can become ready on settings that no software
wrote. After the ring's first reset this no longer applies.

The assertion of ``rst_n`` must reach the block's reset pins within one core
period and that of ``ring_rst_n`` within 5 ns (section 4.5). In test mode
the synchronizers are bypassed and each pin drives its domain's internal
reset directly.

The first transfer after each reset is listed below (specification, section
5.3, and section 3.4 for the output).

==============  ================  ================================================================
Reset           Port              First transfer
==============  ================  ================================================================
``rst_n``       ``pix_in_*``      The first column start that makes the core ready, at the
                                  earliest 133 ``clk`` edges after the pin rises (4 for the
                                  synchronizer, 128 for the clear sweep, 1 to apply). The core
                                  is ready once the ring's answering commit has been applied,
                                  which reaches the core within the bound of section 6.3 of
                                  the specification. Pixels before that are ignored and not
                                  counted.
``rst_n``       ``pix_out_*``     Silent until input column c + 4 arrives for the first column c
                                  that started after the reset. Output pixel (c, r) is then
                                  driven from edge E0 + 48 of input pixel (c + 4, r).
``ring_rst_n``  ``ring_in_*``     A header that follows an idle cycle sampled after the internal
                                  reset has ended, at the earliest on the sixth ``ring_clk``
                                  edge after the pin rises. Earlier words are neither forwarded
                                  nor decoded.
``ring_rst_n``  ``ring_out_*``    ``ring_out_valid`` is driven low by the reset. The first word
                                  forwarded is the first one that follows an idle cycle after
                                  the internal reset has ended, driven from the edge that
                                  samples it.
==============  ================  ================================================================

A core reset alone keeps the kernel tables and the ring registers, and the
core resumes with the last committed settings. A ring reset alone lets the
core run on its last committed configuration. The kernel tables are
undefined at power-up, so software must load every word that a seed can read
before enabling the block.

6 Test mode and scan
====================

Every flip-flop except the four reset synchronizer flops is on one of 16
scan chains, on ports ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south
edge. Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
100 MHz. Inputs change and outputs are sampled within the budgets of section
4.1. While ``scan_en`` or ``test_mode`` is high the macro enables are held
off, so shifting never changes a table or a prediction. Only the func and
shift modes are timed.

Chains 0 to 13 run on ``clk`` and chains 14 and 15 on ``ring_clk``
(specification, section 5.4). The chains of run s24 are listed below as
traced and shifted in the scan shift simulation of its final netlist. An
inverting chain delivers the complement of the bit shifted in.

===================  ==========  ============  ===========
Chains               Clock       Length        Parity
===================  ==========  ============  ===========
0, 2, 5, 8, 11       clk         781           inverting
1, 3, 4, 6, 7, 9,    clk         782           true
10, 12, 13
14, 15               ring_clk    606           true
===================  ==========  ============  ===========

A full load of run s24 takes 782 shift cycles, 7.8 us at 100 MHz.

7 Power
=======

The supply pins are straps on the two top layers, listed below for run s24.
Both nets alternate on each layer, 3.2 um apart.

=====  =====  ==========  ======  ==========  ==========  ==============
Net    Layer  Direction   Count   Width (um)  Pitch (um)  First centre
=====  =====  ==========  ======  ==========  ==========  ==============
VSS    M9     vertical    23      1.6         10.8        x 5.08 um
VDD    M9     vertical    23      1.6         10.8        x 8.28 um
VSS    M8     horizontal  15      1.6         10.8        y 5.08 um
VDD    M8     horizontal  15      1.6         10.8        y 8.28 um
=====  =====  ==========  ======  ==========  ==========  ==============

The M9 straps run from y 1.07 to 164.17 um and the M8 straps from x 1.08 to
246.78 um. Below them the grid has M7, M6 and M5 straps and M1 and M2 rails
(specification, section 7.4). No signal is routed on M8 or M9.

The specification limits the block's static drop to 2.5% per rail, which is
its share of the SoC's drop budget. The analysis holds every M9 strap at the
supply along its whole length, so the SoC's own drop to those straps adds to
the figures below and must fit in the rest of the SoC budget.

=====  ==============  ==============  ==============
Rail   Drop            Share used      Limit
=====  ==============  ==============  ==============
VDD    8.70 mV, 1.24%  50%             2.5%
VSS    9.23 mV, 1.32%  53%             2.5%
=====  ==============  ==============  ==============

The drops of run s24 (release 1.4) are at 0.7 V and 149.98 mW, the
workload's power with 3 mW added for each prediction bank, 2 mW for each
kernel macro and 1 mW for each raw ring macro. Of that power, 118.29 mW is
drawn by the macros, 58.29 mW of it by their Liberty models, and most of
that is clock energy in the cycles in which a macro port is accessed.
Release 1.0 drew 228.35 mW with free-running macro clocks, with drops of
1.86% on VDD and 1.97% on VSS (run s06).

8 Layout and estimates
======================

8.1 Macro layouts
-----------------

``final.gds`` has top cell ``bsu`` and a database unit of 0.25 nm. It holds
the kit's standard cell layouts. The fakeram and fakeregfile macros ship no
layout, so the stream holds an empty cell of each name, placed at every
instance: ``fakeregfile_128x64`` (16), ``fakeram_256x64`` (4) and
``fakeram_256x128`` (4). Each macro is placed unrotated or mirrored about
the y axis (specification, section 7.2).

To merge the macros, the integrator provides a layout of each with its
origin and outline as in the kit's LEF and reads it into the same layout as
``final.gds``, so that the cell of the same name takes its shapes. Until
then a DRC or LVS run on the stream sees the macros as empty cells.

8.2 Estimates
-------------

The SRAM macros have a typical Liberty view only, which serves SS and FF
with a 10% derate. The following figures rest on it and are estimates:

- every setup and hold figure of a path that starts or ends at a macro
- the power of 149.98 mW and with it the static drops of section 7
- the insertion delay to the macro clock pins

No port path passes through a macro, so the port budgets, the insertion
delay to the port registers and the port slack of section 4 do not rest on
the macro models.
