.. ------------------------------------------------------------------
.. interface.rst : ports, registers and ordering rules of the BSU
.. ------------------------------------------------------------------

=====================
BSU Interface
=====================

1 Ports
=======

The block's ports are listed below. Inputs are sampled and outputs change on
the rising edge of the port's clock.

======================  ===  =====  ==========  =====  ===============================
Port                    Dir  Width  Clock       Edge   Function
======================  ===  =====  ==========  =====  ===============================
clk                     in   1                  north  core clock, 813.8 ps
rst_n                   in   1      async       north  core reset, active low
pix_in_valid            in   1      clk         west   pixel strobe
pix_in_col_start        in   1      clk         west   row 0 of a new column
pix_in_ret0             in   40     clk         west   return 0
pix_in_ret1             in   40     clk         west   return 1
pix_out_valid           out  1      clk         east   pixel strobe
pix_out_col_start       out  1      clk         east   row 0 of a column
pix_out_ret0            out  40     clk         east   corrected return 0
pix_out_ret1            out  40     clk         east   corrected return 1
ring_clk                in   1                  north  control ring clock, 10 ns
ring_rst_n              in   1      async       north  ring reset, active low
ring_in_valid           in   1      ring_clk    north  ring word strobe
ring_in_data            in   16     ring_clk    north  ring word
ring_out_valid          out  1      ring_clk    north  ring word strobe
ring_out_data           out  16     ring_clk    north  ring word
scan_en                 in   1                  south  scan shift enable
test_mode               in   1                  south  test mode, bypasses reset synchronizers
scan_in                 in   16     clk         south  scan chain inputs (15 on ring_clk)
scan_out                out  16     clk         south  scan chain outputs (15 on ring_clk)
======================  ===  =====  ==========  =====  ===============================

``pix_out_*`` hold their values between strobes. ``pix_out_ret0`` and
``pix_out_ret1`` are meaningful only in the cycle in which ``pix_out_valid``
is high.

A return that the BSU marks as bloom leaves with F2 = 1 and its intensity
field I at zero. This is new in release 1.1; in release 1.0 a marked return
kept its residue I - P_V (section 3.4 of the specification). The other
fields, the unmarked returns and the pixel timing are the same in both
releases. Release 1.2 gates the macro clocks inside the block and moves the
raw ring's macro accesses one cycle later (sections 4.6 and 7.5 of the
specification). Nothing that is seen at the ports or in the registers
changes.

1.1 Pixel timing
----------------

Let input pixel (c + 4, r) be sampled at edge E0. Output pixel (c, r) is
driven from edge E0 + 48 and ``pix_out_valid`` is high for that one cycle.
Input pixels must be at least 32 cycles apart. A pixel less than 32 cycles
after the last accepted pixel is dropped as early and counted (section 3.1
of the specification).

2 Registers
===========

The registers are reached over the control ring at node 0x11. Every register
is 16 bits, and unlisted addresses read as zero and ignore writes. Bits
outside the listed fields read as zero and ignore writes. The defaults are
the values after a ring reset.

========  ===========  =====  ========  ====================================================
Address   Name         Type   Default   Contents
========  ===========  =====  ========  ====================================================
0x00      CTRL         RW     0x0000    [0] enable, [1] table select
0x01      SEED         RW     0x1040    [7:0] knee, [15:8] slope
0x02      GATE         RW     0x0100    range gate, in range units
0x03      THRESH       RW     0x0040    [11:0] bloom threshold, in intensity units
0x04      COMMAND      W      0x0000    [0] commit, [1] kernel write, [2] snapshot; reads 0
0x05      STATUS       R/W1C  0x000E    see below
0x06      KADDR        RW     none      [7:0] kernel word address {table, bin, column}
0x08      CNT_EARLY    R      0x0000    pixels dropped as early (snapshot)
0x09      CNT_LONG     R      0x0000    pixels dropped as long (snapshot)
0x0A      CNT_SEEDS    R      0x0000    seeds found (snapshot)
0x0B      CNT_BLOOM    R      0x0000    returns marked as bloom (snapshot)
0x10-1E   EDGE0-14     RW     see text  range bin edges
0x20-2F   KDATA0-15    RW     none      kernel taps 0 to 15 of the staged column
========  ===========  =====  ========  ====================================================

EDGEi defaults to (i + 1) * 4096, so the default bins split the range evenly.
The STATUS default is the value after both resets. After a ring reset alone
the ready bit still shows the core's configured flag. KADDR and KDATA are
staging registers without a reset. They are undefined at
power-up and keep their values through a ring reset. After a ring reset that
finds the configured flag low, commit_idle is low while the answering commit
of section 6.3 of the specification is in flight.

The bits of STATUS are listed below. Writing 1 to an overrun bit clears it.

=====  ==================  ==========================================
Bit    Name                Meaning
=====  ==================  ==========================================
0      ready               the core has applied a commit since its reset
1      commit_idle         the commit hand-over is idle
2      kernel_idle         the kernel hand-over is idle
3      snapshot_idle       the snapshot handshake is idle
4      commit_overrun      a commit was dropped, sticky
5      kernel_overrun      a kernel write was dropped, sticky
=====  ==================  ==========================================

The status counters count in the ``clk`` domain, saturate at 65535 and are
cleared by a core reset. They are read through a snapshot: write the
SNAPSHOT bit, wait for snapshot_idle, then read the CNT registers. The
counters themselves are not reset by a ring reset, but the CNT registers are.
Early and long drops are counted at their pixel's E0, so a snapshot holds
those whose E0 comes before the edge at which the core takes the request
(section 6.2 of the specification).

3 Ordering rules
================

The outcome of every case in which two requests meet on one address or
resource is listed below.

==============================================  ==========================================================
Case                                            Outcome
==============================================  ==========================================================
Kernel write against seed reads                 Reads win. The write waits for a cycle without a read,
                                                at most 28 cycles, and the next seed sees the new column.
Commit against a column start                   A commit whose request the core has seen before the
                                                column start's E0 applies to that column. A later one
                                                applies to the next column start.
Two commits before a column start               The later one replaces the first in the pending
                                                register. Only the later one is applied.
Correction read-and-clear against updates       Both run in one bank pipeline in issue order. The
in one bank                                     correction of (c, r) is issued after every update that
                                                can reach it, and no update reaches it afterwards.
Two updates of one word within three cycles     The later update reads the earlier one's result through
                                                the forwarding select. Both contributions count.
Update and slot clear of one word               Issue order. A slot clear only touches a slot that no
                                                seed writes until column c + 9 starts.
Commit or kernel write while its hand-over      The command is dropped and the overrun bit is set.
is busy                                         The hand-over keeps its earlier contents.
Snapshot while the snapshot is busy             The command is ignored.
Several COMMAND bits in one write               Each is handled as if written alone, in the order
                                                commit, kernel write, snapshot.
Ring write to a staging register during a       Allowed. The hand-over already holds its own copy.
pending kernel write
Packet for another node                         Forwarded unchanged.
Read packet for this node                       Header forwarded unchanged, data word replaced by the
                                                register's value.
Write packet for this node                      Forwarded unchanged, register written at the data word.
Header followed by an idle cycle                Forwarded, otherwise ignored.
Third valid word without an idle cycle          Forwarded, otherwise ignored.
Words after a ring reset, before an idle cycle  Neither forwarded nor decoded.
Ring reset during a pending commit or kernel    The request is cleared. A request the core has seen
write                                           completes from the unreset hand-over register, unless
                                                a core reset also comes before the column is written.
                                                The hand-over stays busy until the acknowledge falls.
Ring reset during a snapshot                    The snapshot is abandoned. The CNT registers read zero
                                                until the next snapshot.
Core reset during a pending commit              A commit acknowledged before the reset is not taken
                                                again. The answering commit carries the same settings.
                                                A commit whose request is still unseen is taken after
                                                the reset.
Core reset during a pending kernel write        The column is written once and the request is
                                                acknowledged once.
Core reset during a snapshot                    A snapshot acknowledged before the reset completes with
                                                the counts taken before it. One not yet acknowledged
                                                is taken after the reset, with the counters at zero.
Core reset with uncommitted register writes     The answering commit carries the last commit since the
                                                ring's reset, or the defaults, never the uncommitted
                                                values.
Pixels while the core is not ready              Ignored and not counted.
Early pixel with a column start                 Dropped and counted. The column start moves to the next
                                                accepted pixel.
==============================================  ==========================================================
