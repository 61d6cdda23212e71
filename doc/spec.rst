.. ------------------------------------------------------------------
.. spec.rst : Lusaka-BSU bloom suppressor specification
.. ------------------------------------------------------------------

==========================================
Lusaka-BSU Retroreflector Bloom Suppressor
==========================================

1 Description
=============

The bloom suppressor (BSU) removes the stray light that retroreflectors smear
across the lidar receiver. Road signs and license plates saturate the
receiver, and their stray light appears as weak false returns at the same
range in the neighbouring pixels. The BSU finds each saturated return (a
seed), predicts the stray intensity that it spreads over a window of 7
columns by 15 rows, and subtracts that prediction from the returns near the
seed's range. A return whose residue is under a threshold is marked as
bloom and leaves with its intensity cleared.

The block sits between the peak detector (west, abutted) and the point-cloud
packer (east, across a channel). It takes one pixel every 32 cycles of the
1.2288 GHz core clock and sends corrected pixels out at the same rate. Both
streams are valid-only, without back-pressure. Every pixel leaves exactly
four columns after it arrived, so the output has the input's spacing.

The block is one flat level, ``bsu``, with top module ``bsu``. Its size is set
by the parameter ``LANES``, which is 8 in this implementation. The first
synthesis gave 49,888 cells at 8 lanes and 62,411 at 16, against a planned
51,000, so 8 lanes were chosen. The RTL also builds at 16 lanes. Control is a 16-bit register ring at
100 MHz, which also loads the kernel tables.

1.1 Main figures
----------------

The main sizes of the block are listed below.

=================================  ===================================
Item                               Value
=================================  ===================================
Core clock ``clk``                 1.2288 GHz (813.8 ps)
Ring clock ``ring_clk``            100 MHz, asynchronous to ``clk``
Pixel rate                         38.4 Mpixel/s, one per 32 cycles
Column                             256 rows, 8,192 cycles
Returns per pixel                  2, of 40 bits
Range bins                         16
Kernel profile                     7 columns by 15 rows of 16-bit taps
Prediction window                  16 columns
Raw delay                          4 columns
Lanes (``LANES``)                  8 (16 also supported)
Kernel reads per seed              14 (7 at 16 lanes)
Update latency                     10 cycles, kernel read to bank write
Pixel latency                      48 cycles, (c+4, r) in to (c, r) out
SRAM macros                        24
=================================  ===================================

2 Data formats
==============

2.1 Return
----------

Each pixel carries two returns, ``ret0`` and ``ret1``, of 40 bits each.

=========  ======  =============================================
Bits       Field   Meaning
=========  ======  =============================================
[39:24]    R       range, unsigned
[23:12]    I       intensity, unsigned, 4095 when saturated
[11:4]     W       pulse width, unsigned
[3]        F3      passes through unchanged
[2]        F2      bloom mark, written only by the BSU
[1]        F1      saturated, set by the receiver
[0]        F0      valid
=========  ======  =============================================

Flag F2 of an input return is ignored. On the output, F2 is the bloom mark
of section 3.4 and is 0 wherever the BSU does not mark the return.

2.2 Kernel column
-----------------

A kernel column holds 16 taps of 16 bits. Tap t lies at bits [16t+15:16t] of
the 256-bit column, and stands for row offset t - 7 from the seed. Tap 15 is
stored but never used. A tap is an unsigned fraction with 12 fractional bits
(4096 is 1.0).

The kernel word address is {table, bin[3:0], column[2:0]}, 8 bits. Two tables
of 16 bins by 7 columns use 224 of the 256 words. Profile column j (0 to 6)
covers image column c - 3 + j for a seed in column c.

2.3 Prediction entry
--------------------

The prediction store holds one 32-bit entry for every pixel of a 16-column
window.

=========  ======  =============================================
Bits       Field   Meaning
=========  ======  =============================================
[31:22]    P_R     range[15:6] of the strongest contributor
[21:18]    P_C     magnitude class of that contribution
[17:0]     P_V     predicted stray intensity, saturating
=========  ======  =============================================

The magnitude class of a contribution v is the position of its leading one,
less two, and 0 when v is under 4. It runs from 0 to 15.

3 Function
==========

3.1 Pixel stream
----------------

A pixel is presented for one cycle with ``pix_in_valid``. Edge E0 of a pixel
is the ``clk`` edge that samples ``pix_in_valid`` high. ``pix_in_col_start``
marks row 0 of a new column.

The input stage keeps a row counter (0 to 256) and a column counter. A pixel
is accepted, rejected or ignored by the rules below, taken in order.

1. A pixel is ignored while the core is not ready (section 6.2), unless it is
   a column start that makes the core ready. An ignored pixel has no effect and
   is not counted.
2. A pixel whose E0 is less than 32 cycles after the E0 of the last accepted
   pixel is dropped as early and counted. If it carries a column start, the
   column start is remembered and applied to the next accepted pixel.
3. A pixel that carries a column start, or follows a remembered one, starts a
   new column as row 0. The column counter advances.
4. Any other pixel takes the next row. If that row would be 256, the pixel is
   dropped as long and counted, and the row counter stays at 256. After a core
   reset the row counter is 256.

An accepted pixel (c, r) is written into the raw ring. Its returns may be
seeds (section 3.2), and its arrival retires output pixel (c - 4, r): the
pixel leaves, corrected, with ``pix_out_valid`` high in the cycle after edge
E0 + 48. ``pix_out_col_start`` is high when r is 0. Dropped pixels produce no
output.

3.2 Seed detection
------------------

Return x of an accepted pixel is a seed when the block is enabled for the
pixel's column and the return has both F0 and F1 set. Return 0 is handled
before return 1. For a seed, the block computes the following.

- Intensity estimate: E = min(65535, I + (W - knee) * slope) when W is above
  the knee, and E = I otherwise. Knee and slope are 8-bit registers.
- Range bin: the number of range edges e(0) to e(14) for which R >= e(i). The
  edges are 16-bit registers and need not be ordered.
- Kernel address for profile column j: {table, bin, j}.
- Contribution of tap t of column j: v = min(262143, (tap * E) >> 12), applied
  to pixel (c - 3 + j, r - 7 + t) for t = 0 to 14. Rows outside 0 to 255 are
  skipped, never wrapped.

Every seed contributes to its own pixel too, through tap 7 of column 3.

3.3 Prediction update
---------------------

A contribution v with class k_v, from a seed with range R_s, updates the
entry (P_R, P_C, P_V) of its target pixel as follows.

- A zero contribution leaves the entry unchanged.
- P_V becomes min(262143, P_V + v).
- When k_v >= P_C, P_C becomes k_v and P_R becomes R_s[15:6]. Otherwise both
  stay.

The stored range is therefore the strongest contributor's whenever that
contribution is at least 8 and at least twice every other one, and otherwise
belongs to a contributor within a factor of two of it. Contributions under 8
share class 0, so among them the last one's range is kept (6 and then 3 keep
the range of the 3). Updates of one entry are applied in
the order of their kernel reads.

3.4 Retirement and correction
-----------------------------

Output pixel (c, r) is retired when input pixel (c + 4, r) is accepted. Its
prediction entry is read and cleared to zero, and its raw returns are read
from the raw ring. By then every seed that can reach (c, r) has been
applied, because they come from columns c - 3 to c + 3.

Column c's own settings (enable, range gate and threshold, section 6.3) are
those that were active when column c started. Each return of the output
pixel is then formed as follows.

1. If row r was never accepted in column c, both returns are zero.
2. Otherwise F2 is cleared. A return is corrected when all of these hold:
   the block was enabled for column c, F0 is 1, F1 is 0, P_V is not zero, and
   \|R - (P_R * 64 + 32)\| <= gate.
3. A corrected return is marked (F2 = 1) when I - P_V < threshold (signed),
   and a marked return leaves with I' = 0. A corrected return that is not
   marked gets I' = I - P_V. All other fields stay.

Saturated returns are never corrected or marked. A return whose prediction is
zero is never marked, so a scene without seeds passes unchanged.

In release 1.0, rule 3 gave every corrected return I' = max(0, I - P_V),
so a marked return kept its residue. Release 1.1 clears the intensity of a
marked return and changes nothing else: which returns are corrected and
marked, CNT_BLOOM, the pixel timing and the update latency are those of
release 1.0.

``pix_out_valid`` is asserted for an accepted pixel (c + 4, r) only when
column c started after the last core reset. After a core reset the output
therefore stays silent until four columns have entered the ring.

3.5 Short and long columns
--------------------------

A column shorter than 256 rows leaves rows of column c - 4 that are never
retired. When column c + 1 starts and column c had fewer than 256 accepted
rows, the whole prediction slot of column c - 4 is cleared in free bank
cycles (section 4.4). This slot is not written again before column c + 9
starts, and the clear needs 16 free bank cycles. It keeps up with every
column of at least one row at 16 lanes and of at least six rows at 8 lanes.
Shorter columns in a row can leave a stale prediction, which is a stated
limit of the design.

Rows past 255 are dropped, so a long column never wraps into row 0. A column
c whose rows end early is retired only up to the rows that column c + 4
brings, and a later column does not see its raw words, because each raw ring
slot keeps its column's accepted row count (rule 1 of section 3.4).

3.6 Disabled block
------------------

With the enable bit clear, no return is a seed and no return is corrected.
Pixels pass with the same 4-column delay, with F2 cleared. This is the state
after both resets.

4 Pipeline and schedule
=======================

4.1 Pixel slot
--------------

All work for an accepted pixel is scheduled at fixed offsets from its edge
E0. Because accepted pixels are at least 32 cycles apart, and each resource
is used by one pixel within a window of 32 offsets, the slots of successive
pixels never collide. The offsets are listed below, as the ``clk`` edge at
which the event takes effect.

=============  ==================================================
Edge           Event
=============  ==================================================
E0             input registers sample the pixel
E0+2           raw ring macro (c mod 4) reads row r (column c - 4)
E0+3           raw ring macro (c mod 4) writes row r (column c)
E0+1 to E0+3   seed detector: bins, estimate
E0+4+i         kernel read i samples its address (i = 0 to T - 1)
E0+14+i        bank write of the updates from kernel read i
E0+32          correction op issues (bank read at E0+39)
E0+42          bank write that clears the retired entry
E0+48          output registers load pixel (c - 4, r)
=============  ==================================================

T is 14 at 16 lanes and 28 at 8 lanes. Kernel read i serves return
x = i / 7 and profile column j = i mod 7 at 16 lanes, and at 8 lanes
x = i / 14, j = (i mod 14) / 2 and phase h = i mod 2. A return that is not a
seed issues no reads, but keeps its place in the schedule.

4.2 Update path
---------------

The update path from kernel read to bank write takes ten edges, which is the
limit. The stages are listed below, counted from edge K0 at which the kernel
macros sample the address.

=====  =========================================  ==================
Edge   Register or event                          Location
=====  =========================================  ==================
K0     kernel macros sample the address           kernel store
K1     kernel column register, 256 bits           kernel channel
K2     lane operands (tap, estimate, tags)        lane array
K3     multiplier partial products                lane
K4     contribution, 18 bits, and its class       lane
K5     rotation output, 16 ports of 41 bits       lane array edge
K6     bank update register, drives read address  bank strip
K7     bank macro samples the read address        bank
K8     read data register, 64 bits                bank channel
K9     write data register, 64 bits               bank channel
K10    bank macro samples the write data          bank
=====  =========================================  ==================

With L lanes, lane l carries tap t = l + L * h in phase h. The row rotation
moves it to bank (r - 7 + t) mod 16, where r is the seed's row. A rotation
port carries a valid bit, the row-in-bank (4 bits), the column slot (4 bits),
the contribution (18 bits), its class (4 bits) and the seed's range[15:6]
(10 bits).

4.3 Prediction banks
--------------------

Row r belongs to bank r mod 16, at row-in-bank k = r >> 4. Column c uses slot
s = c mod 16. Each bank is a 128-word by 64-bit two-port macro, addressed by
{k[3:0], s[3:1]}, and s[0] selects the 32-bit half ([31:0] for even slots).

Every bank runs one operation a cycle through the same pipeline, in the order
of issue: an update, the correction's read-and-clear, or a slot clear. Each
operation reads the word at K7 and writes the whole word at K10, so a second
operation on the same word within three cycles would read stale data. The
accumulate stage therefore compares the word address with those of the three
previous writes and takes the newest match in place of the read data. The
accumulate, from the read data register through this forwarding select, the
18-bit add and the class compare to the write data register, closes in one
cycle. The write data register leaves the next cycle to the macro's write
pins and their hold buffers.

Forwarding is needed in normal operation. A profile column visits image
columns in ascending order, so the two halves of one word are updated one
cycle apart at 16 lanes and two cycles apart at 8 lanes. The two seeds of one
pixel update the same entry 7 (14) cycles apart, outside the window. A slot
clear in a free cycle can follow a correction on the same word by one to
three cycles, and the forwarding select covers it in the same way.

4.4 Free bank cycles and the clear sweep
----------------------------------------

A cycle is free when no kernel read and no correction op issues in it. Slot
clears use free cycles. Each clear issues one operation to all 16 banks for
one row-in-bank k, so a slot takes 16 free cycles. At 16 lanes a pixel slot
has 17 free cycles and at 8 lanes 3, and every cycle between pixel slots is
free.

After a core reset the bank array runs a clear sweep, which writes zero to
every word of all 16 banks in parallel, one word a cycle, in 128 cycles.

4.5 Kernel store
----------------

The kernel store is four 256-word by 64-bit single-port macros. Macro m
holds taps 4m to 4m+3 of every column, tap 4m at bits [15:0]. A read samples
the same address in all four and delivers a 256-bit column. A kernel write
from the ring (section 6.4) writes the four macros together, in a cycle
without a kernel read. Reads always win, and a write waits at most 28
cycles.

4.6 Raw ring
------------

The raw ring is four 256-word by 128-bit single-port macros. Macro m holds
the columns c with c mod 4 = m, one word per row, with ret0 at bits [39:0]
and ret1 at bits [79:40]. Bits [127:80] are written as zero. Each ring slot
keeps, in registers, the number of rows accepted into its column, the
column's settings, and whether the column started after the last core reset.
When column c starts, these move to the retiring copy used for column c - 4,
and the slot is set up for column c.

The read and write strobes of the macros, and the column that selects the
macro, are registered beside the macros one cycle after the pixel is
accepted. Release 1.1 took them straight from the input registers and
accessed the macros at E0+1 and E0+2. In release 1.2 that path ends at the
macro clock gates, and with about 150 um of wire it had under 100 ps of
setup slack (run c17), so the accesses moved to E0+2 and E0+3. The raw word
still reaches the correction stage at E0+16, and no port sees the change.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are asynchronous to each other. Their settings by mode are
listed below.

======  ==========  ==========  ===============================
Mode    clk         ring_clk    Case analysis
======  ==========  ==========  ===============================
func    813.8 ps    10 ns       scan_en = 0, test_mode = 0
shift   10 ns       10 ns       scan_en = 1, test_mode = 1
======  ==========  ==========  ===============================

Setup uncertainty is 25 ps and hold uncertainty 10 ps on both clocks.
Insertion delay at the slow corner is at most 350 ps to every flip-flop and
to all 40 macro clock pins (``rclk`` and ``wclk`` of each bank and ``clk``
of each kernel and raw ring macro).

5.2 Resets
----------

Each reset is asserted asynchronously and released synchronously. The pin
clears a two-flop synchronizer at once, and two further flip-flops without
a clear follow it. Their output is the domain's internal reset, which all
logic uses as a synchronous reset. The internal reset therefore starts and
ends on clock edges, and a reset pulse can never reach some flip-flops of a
register and miss others. In test mode the synchronizers are bypassed, and
the pin drives the internal reset directly.

The reset timing is listed below, in cycles of the reset's own clock.

==================================================  ===========  ===========
Figure                                              rst_n        ring_rst_n
==================================================  ===========  ===========
Minimum low time                                    2 cycles     2 cycles
Internal reset starts, after the pin falls          2 edges      2 edges
Internal reset ends, after the pin rises            4 edges      4 edges
==================================================  ===========  ===========

At power-up, ``rst_n`` must stay low until the third ``ring_clk`` edge after
``ring_rst_n`` falls, because the ring's handshake requests are undefined
until its internal reset has acted: that reset starts at the second edge and
clears the requests at the third. A core reset that ends earlier can answer
a request that no software made and apply the unreset hand-over register.
Only power-up is affected, since after the ring's first reset every request
is a real one.

A core reset alone clears the pixel pipeline, the row and column counters,
the ring slots' row counts and start bits, the status counters and the
configured flag. It then runs the clear sweep (128 cycles). The kernel tables
and the ring registers keep their contents. The core becomes ready at the
first accepted column start after the sweep has ended and the answering
commit (section 6.3) has reached the core. A request that the core
acknowledged before its reset is not answered again (section 6.2), and a
kernel write that it has seen but not yet made is made after the reset if
its request is still high.

A ring reset alone returns the ring registers to their defaults, drives
``ring_out_valid`` low, and clears only the request side of each handshake.
The hand-over and staging registers have no reset, and the core acts on
every request that it has seen even if the request falls first (section
6.2), so a request that the core has already seen completes with stable
data. The core keeps running on
its last committed configuration. After its reset ends, the ring node waits
for an idle ring cycle before it forwards or decodes a word.

The synchronizers of the request and acknowledge signals and the core's
acknowledge flip-flops have no reset, because they must follow the other
domain across a reset of their own.

5.3 First transfers after reset
-------------------------------

The pixel port accepts its first pixel at the first column start that makes
the core ready. The earliest is sampled 133 edges after ``rst_n`` rises
(4 for the synchronizer, 128 for the sweep, 1 to apply). The ring port
decodes its first header when that header follows an idle cycle sampled
after the ring's internal reset has ended, which is at the earliest the
sixth ``ring_clk`` edge after ``ring_rst_n`` rises.

5.4 Scan and test
-----------------

Every flip-flop is on a scan chain. There are 16 chains on ports
``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 13 hold the ``clk``
flops and chains 14 and 15 the ``ring_clk`` flops, each group balanced to
within one flop, so no chain is much longer than the mean. Clock
gates are integrated clock-gating cells, whose test enable is ``scan_en``.
Macro chip, read and write enables are held off while ``scan_en`` or
``test_mode`` is high, so shifting never changes a table or a prediction.
The macro clock gates (section 7.5) take those held enables and have their
test enable tied low, so no macro clock runs in scan shift.

6 Control ring
==============

6.1 Packets
-----------

The ring carries 16-bit words at 100 MHz, and each node adds one cycle. A
packet is a header word and a data word in the next cycle, and every packet
is followed by at least one idle cycle. The header holds the direction, the
node number and the register address.

======  ==========  ==============================
Bits    Field       Meaning
======  ==========  ==============================
[15]    WRITE       1 for a write, 0 for a read
[14:8]  NODE        node number; the BSU is 0x11
[7:0]   ADDR        register address
======  ==========  ==============================

The node forwards every word unchanged through one register. A word sampled
on ``ring_in_*`` at one edge is driven on ``ring_out_*`` from that same edge,
so each node adds one cycle. The first
valid word after an idle cycle is a header, and the next valid word is its
data. For a write to this node, the data is written into the register at
the data word's edge. For a read of this node, the forwarded data word is
replaced by the register's value. A header followed by an idle cycle is
dropped, and a third valid word without an idle cycle between is forwarded
and otherwise ignored. Packets for other nodes pass unchanged.

6.2 Handshakes
--------------

Configuration registers live in the ring domain. Three four-phase handshakes
carry data to and from the core, and one flag carries the core's state to the
ring.

- Commit: the ring copies its settings into the commit hand-over register and
  raises the request. The core copies the hand-over register into a pending
  register as soon as it sees the request, then acknowledges. It applies the
  pending settings at the next accepted column start.
- Kernel write: the ring copies the staged column and its address into the
  kernel hand-over register and raises the request. The core writes the
  column into the four kernel macros in a cycle without a kernel read, then
  acknowledges.
- Snapshot: the ring raises the request. The core copies its status counters
  into the snapshot register, which it holds until the request falls, and
  acknowledges. The ring copies the snapshot into its counter registers on
  the edge at which it drops the request.
- Configured: the core sets this flag when it applies a commit, and clears it
  on a core reset. Its ring-domain copy is the ready bit of STATUS.
- Received: the core sets this flag when it takes a commit into its pending
  register, and clears it on a core reset (section 6.3).

The core takes a request at the third ``clk`` edge after the ``ring_clk``
edge that raises it, or at the fourth when the first synchronizer flip-flop
resolves late. It acts on a commit or snapshot at the edge that takes it. A
kernel write that meets a kernel read is held until the first cycle without
one, even if the request falls first. The ring drops its request when it sees
the acknowledge, and the core drops the acknowledge when it sees the request
fall, and at no other time. A hand-over is idle when both its request and
its synchronized acknowledge are low. A commit or kernel
write that finds its hand-over busy is dropped and sets a sticky overrun bit.

6.3 Configuration and commit
----------------------------

A commit carries enable, table, knee, slope, gate, threshold and the 15 range
edges. Seeds use the settings active when their column started, and the
correction of output column c uses the enable, gate and threshold active when
column c started, four columns earlier.

The core also keeps a received flag, which it sets when it takes a commit
into its pending register and clears on a core reset. When the ring sees the
configured flag low, and either it has not answered since it last saw the
flag high or it sees the received flag low after its answer was taken, it
answers with a commit as soon as the commit hand-over is idle. The second
condition covers a core reset that falls between the answer's arrival and the
column start that would apply it. The answer carries the last commit since the ring's own
reset, which the hand-over register still holds. If there has been no
commit since the ring's reset, it carries the register defaults. The core
therefore resumes with the last committed settings, never with settings that
software has written but not committed. The answering commit reaches the core
at most one ``ring_clk`` cycle and four ``clk`` cycles after the ring sees the
configured flag low, when the commit hand-over is idle.

The ring takes the configured flag through a two-flop synchronizer. A ring
reset whose internal reset ends at most one ``ring_clk`` cycle after the
core applies a commit can therefore still see the flag low, and the ring
then answers with the defaults, which the core applies at its next accepted
column start.

6.4 Kernel load
---------------

Software writes the 16 taps into KDATA0 to KDATA15 and the address into
KADDR, then writes the KERNEL bit of COMMAND. The staging registers can be
rewritten as soon as the command is given. A load takes 18 ring packets. The
column reaches the macros at most 32 ``clk`` cycles after the ``ring_clk``
edge that samples the command's data word at 8 lanes (4 to take the request
and up to 28 seed reads), and at most 18 at 16 lanes.
The tables keep their contents through both resets, and are undefined at
power-up, so software must load every word that a seed can read.

6.5 Register map
----------------

The registers are listed in the interface description. All are 16 bits wide.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The die is a 3:2 rectangle, sized for 52% utilization at the first floorplan,
counting standard cells and macros over the core area. The macros take
12,921 um2.

==================  =====  ============  ======  =================
Macro               Count  Size (um)     Area    Use
==================  =====  ============  ======  =================
fakeregfile_128x64  16     8.36 x 33.6   4,494   prediction banks
fakeram_256x64      4      16.72 x 42.0  2,809   kernel store
fakeram_256x128     4      16.72 x 84.0  5,618   raw ring
==================  =====  ============  ======  =================

Pixels enter on the west edge and leave on the east edge. The ring, both
clocks and both resets are on the north edge, and the scan ports on the south
edge.

7.2 Regions
-----------

The regions of the floorplan follow the data flow from west to east. They
are listed below for the 240 by 160 um core of the first plan, in um from the
core's south-west corner. The flow scales them with the outline that the
first synthesis sets.

======================  =======================  ====================================================
Region                  x, y                     Contents
======================  =======================  ====================================================
Input and control       0-91, 86-118             input registers, seed detector, scheduler, ring node
Raw ring                0-91, 0-86               4 raw ring macros in two facing pairs
Kernel store            0-91, 118-160            4 macros in a row, two facing pairs, 10 um channels
Bank rows               93-224, 0-34, 126-160    8 banks a row, four facing pairs, 16 um channels
Bank strips             93-224, 34-50, 110-126   update registers and forwarding
Lane array              93-224, 50-110           lanes and row rotation
Correction and output   224-240, 0-160           gather end, correction, output registers
======================  =======================  ====================================================

The kernel store sits in the north-west corner, so the lane array spans the
whole middle band and every bank pair has a full 16 um strip. The bank logic
takes about 430 um2 a pair after scan, which needs a strip of this depth to
stay under 65% after hold repair. The kernel column register sits in the
kernel channels and reaches the lanes through its one station at K2.

Every macro is placed unrotated (R0) or mirrored about the y axis (MY), so
that its M4 pins face its own channel. A channel holds its macros' read and
write registers and hold buffers, and the planned density is under 65% in
every region after hold repair.

7.3 Clock tree
--------------

``clk`` enters on the north edge over a bank channel. A trunk on M7 and M6
feeds a tree whose root is placed in free rows near the die centre. Each of
the 40 macro clock pins is driven by its own clock gate (section 7.5),
which is placed in the macro's channel 2 um from the macro, level with its
pin. The gates are taken off the clock net while the tree is built and are
then hung on the register tree. Read clocks may be taken early against their
flip-flops to meet the macros' 50 ps hold time. Write clocks are balanced
with the flip-flops of their own bank, because the write data register
leaves the write pins a whole cycle. No macro clock is taken later than
320 ps, which keeps every gated pin inside the 350 ps insertion limit.

A leaf buffer that the tree builder leaves outside every fence is moved to
the centre of its sinks, inside the fence that holds most of them, or
outside every fence when most of its sinks lie outside. Buffers that drive
further buffers or gates stay where the builder put them. A clock net
whose sinks still see more than 40 ps at SS on estimated wires is then
split in two groups of neighbouring sinks, each with its own driver at the
centre of its group. The estimate at the tree stage was within 10 ps of the
routed figure in release 1.1, so the 60 ps limit at TT is met before
routing and no clock net changes after it.

Each bank's write data register is clocked at least as late as the select
registers that start its accumulate, so that the one-cycle accumulate loses
no time to skew between the two gated branches. Its clock gate is taken
from the tree net that places its registers about 25 ps after the latest
select, which also covers the on-chip variation derates of the unshared
clock paths. Where the insertion limit leaves the write registers short of
that, the select registers' gate is taken from an earlier net instead.

The scan chains are stitched by location before the tree exists and are
regrouped by clock leaf once it is built, so that neighbours on a chain
share a leaf and a shift path carries no skew between leaves. Hold is
repaired after the tree and after global route with a margin of 6 ps on
top of the 10 ps hold uncertainty. That margin is the largest change of the
worst hold slack seen from global route to the routed database (4.6 ps in
run d03). Data slew is repaired at global route with a 25% margin, because
routed scan links came out up to 23% slower than their global-route
estimate in release 1.1.

Setup and hold misses on the routed database are repaired by swapping
cells between the L, R and SL flavors, which share one layout, so that no
wire moves after the detailed route. Setup paths are swapped up to a
margin of 10 ps. Hold paths are swapped up to a margin of 5 ps at FF, as
far as setup stays above its own margin. The sign-off tool's notes on
closing (ASAP7 blocks of 20,000 cells and more) give hold inside a block
as 4 to 6 ps worse in flat timing of the chip than in the block alone, and
that margin is left here for chip assembly. No stage after global route
repairs slew, so the driver of a net whose routed slew at SS comes within
3% of Liberty's 320 ps limit takes a faster flavor, as long as hold stays
above what the hold swaps left. A hold miss that no swap can mend,
because every cell on its path is already RVT, gets a hold buffer at its
endpoint in a last routed patch. Only the nets of the new cells and of the
cells beside them are routed again, so the other wires and their
parasitics stay as extracted. No stage removes every wire and routes the
block again.

The port budgets count from the register nearest the mean clock arrival.
The swap stage reads the extracted parasitics before the constraints, so
that it picks that register from the routed wires. With both corners
loaded it still picks the register nearest the mean at both corners, while
sign-off, one corner at a time, picks the one nearest the SS mean. The
difference between the two at SS is added to the 10 ps setup margin of
every port path.

7.4 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps that also cross every
macro's M4 power pins, M7 straps, and M8 and M9 straps as the block's power
pins. Signals are routed on M1 to M7. The static drop must stay under 2.5% on
VDD and on VSS, taking 3 mW per prediction bank, 2 mW per kernel macro and
1 mW per raw ring macro on top of the workload's power.

The straps are listed below. Over each macro the M5 straps are four times
as dense as over the cells, because a bank macro draws its 3 mW through M4
pins that the core's M5 pitch crosses only once or twice for each supply.

=====  ==========  ==========  =========================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  =========================================
M1     0.018       0.54        rails
M2     0.018       0.54        rails
M5     0.12        5.4         over cells, and 1.35 over the macros
M6     0.288       5.4         feeds M5
M7     0.544       10.8        feeds M6
M8     1.6         10.8        block power pins
M9     1.6         10.8        block power pins
=====  ==========  ==========  =========================================

7.5 Macro clock gating and power
--------------------------------

Each of the 40 macro clock pins has its own integrated clock gate in the
macro wrapper. The gate's enable is the enable that the wrapper already
gives the macro after the test-mode hold, sampled at the edge that the
macro uses, and its test enable is tied low. The gates are listed below.

===================  =====  ==========================================  ==========
Macro pin            Gates  Enable                                      Edge
===================  =====  ==========================================  ==========
bank ``rclk``        16     update, correction or clear read            K7
bank ``wclk``        16     write of that operation                     K10
kernel ``clk``       4      kernel read or kernel write                 K0
raw ring ``clk``     4      raw read or raw write of its own column     E0+2, E0+3
===================  =====  ==========================================  ==========

Each wrapper counts the edges at its gated clock pins and the operations of
its ports, and an assertion requires the two counts to agree at every
falling edge of ``clk``. A gate that opens without an access, or misses one,
therefore stops the simulation, although a gate that stays open changes no
output.

The macro Liberty charges 1.345 pJ on every rising and every falling edge of
a macro clock pin, whatever the enables do, which is 3.31 mW a pin at
1.2288 GHz. Release 1.1 ran every macro clock free and drew 228.35 mW in the
sign-off workload (every return a seed, 8 lanes, typical corner), of which
195.76 mW were macro power. That figure holds the fixed per-macro power of
section 7.4 (60 mW in all) once, so 135.76 mW came from the Liberty, and
132.22 mW of it from the 40 clock pins.

The expected saving follows from the busy cycles of each port in the
workload window, measured by ``make gate-activity`` on the RTL bench
(run w01) and listed below. Busy cycles are given per 32-cycle pixel slot.

=================  =====  ===========  ===============  ===============
Port               Pins   Busy of 32   Clock, 1.1 (mW)  Clock, 1.2 (mW)
=================  =====  ===========  ===============  ===============
bank read          16     13.0         52.89            21.47
bank write         16     13.0         52.89            21.47
kernel             4      28.0         13.22            11.56
raw ring           4      0.5          13.22            0.21
Total              40                  132.22           54.71
=================  =====  ===========  ===============  ===============

The expected total is 228.35 - 132.22 + 54.71 = 150.8 mW, of which 118.3 mW
is macro power with the fixed 60 mW and 58.3 mW without it. The 40 gates add
under 1 mW. The sign-off goal is at most 170 mW, which leaves about 19 mW
for the gates, the changed clock tree and errors in the busy counts.

All macro power figures are estimates. The fakeram Liberty is a model with
one energy per clock edge, so gating saves more in this model than it would
with an SRAM whose energy depends on its enables.

8 Bus plan
==========

Every bus wider than 32 bits is planned below. The routed database must
agree with this plan.

==================  ==========  ==========================================  ==========  =======
Bus                 Bits        From, to                                    Stations    Layers
==================  ==========  ==========================================  ==========  =======
pixel input         82          west pins to input registers                0           M2-M4
raw write           80          input registers to raw ring channels        1           M4-M6
kernel column       256         kernel channel to every lane                1 (K2)      M5-M6
lane to bank        16 x 41     rotation to each bank strip                 1 (K6)      M5-M7
raw read            80          raw ring channels to correction             2           M6-M7
prediction gather   16 x 32     bank channels to correction                 2           M5-M7
kernel load         264         kernel hand-over to kernel channel          0, bounded  M4-M6
pixel output        82          output registers to east pins               0           M2-M4
==================  ==========  ==========================================  ==========  =======

The kernel load bus crosses from ``ring_clk`` to ``clk``. It is held stable
from request to acknowledge and is bounded by a maximum delay of one core
period.
