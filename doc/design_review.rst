.. ------------------------------------------------------------------
.. design_review.rst : review findings of the BSU plan and their cover
.. ------------------------------------------------------------------

==================
BSU Design Review
==================

1 Method
========

The plan was read against the requirements by reviewers who had no part in
it, who worked concrete cases through it and recomputed its budgets. A second
reading of the plan followed, and the specification was written with the
fixes of both. Findings made while writing the specification follow, and
changes to the architecture during implementation, reviewed in the same way,
are listed last. Each row names the failing case, its severity, the fix, and
the run or test that covers it. Bench runs are named by their ``+test``
argument.

2 First review
==============

The findings of the first review are listed below.

====  =====================================================  ========  ==========================================================  ===================================
ID    Failing case                                           Severity  Fix                                                         Covered by
====  =====================================================  ========  ==========================================================  ===================================
O1    A 3 x 3 saturated sign gets 4,000 predicted from its   serious   Saturated returns are never corrected or marked             bench ``cases``
      neighbours and is erased as bloom
O2    Contributions 10, 10, 15 leave the second seed's       serious   Entry holds the value, a magnitude class and range[15:6];   bench ``cases``
      range, and 19, 1 cannot be told from 10, 10                      the range is exact when the strongest is at least twice
                                                                       every other
O3    At 8 lanes phase 1 is rotated by (r - 7) mod 16        minor     Rotation by (r - 7 + l + L h) mod 16                        bench ``cases``, ``make lanes``
      alone, so tap 8 of row 20 lands in row 29
O4    A commit at column 100 changes the threshold of        minor     Seeds follow their column's settings, gate and threshold    bench ``cases``
      output column 96 while its seeds used the old table              follow the output column through the ring slots
E1    An early pixel shifts raw words and leaves rows        serious   Dropped pixels keep the row counter, rows past 255 are      bench ``columns``
      uncleared; a 257-row column wraps to row 0                       dropped, each ring slot keeps its row count, and a short
                                                                       column's slot is cleared
E2    A ring reset between header and data leaves the        serious   Packets framed by idle cycles, a header without data is     bench ``resets``
      downstream node a word out of phase                              dropped, the node waits for an idle cycle after reset
E3    A ring reset during a kernel load tears a column       serious   Staging and hand-over registers have no reset, the reset    bench ``handshakes``
                                                                       clears only the request
E4    A core reset alone leaves the core on defaults while   serious   The core clears its configured flag, the ring answers       bench ``resets``
      the ring reads back the programmed values                        with a commit, pixels are ignored until it is applied
E5    Back-to-back kernel loads at 8 lanes overwrite         serious   Hand-over registers; a busy hand-over drops the command     bench ``handshakes``
      staging while the core still writes from it                      and sets a sticky overrun bit
B1    A 10 um bank channel is 78 to 98% full before          serious   16 um channels and strips at their mouths, planned          floorplan check, runs p03 to s06
      growth                                                           density under 65%
B2    The lane array is 60% full beside empty regions        minor     Lane array widened; 93-224 um since A2                      floorplan check, runs p03 to s06
B3    Banks have 40 macro clock pins, not 24                 minor     All 40 pins hung on the register tree; only read clocks     insertion delay report
                                                                       may be early
B4    The clock root and pin fall on blocked space           minor     Clock enters over a bank channel; root placed by script     clock tree report
                                                                       in free rows
====  =====================================================  ========  ==========================================================  ===================================

3 Second review
===============

The cases of the second reading, all of which held for the plan, are listed
below.

====  =====================================================  ========  ==========================================================  ===================================
ID    Failing case                                           Severity  Fix                                                         Covered by
====  =====================================================  ========  ==========================================================  ===================================
R1    With no seed, a dim return at range 100 inside a gate  serious   Only a nonzero prediction corrects or marks; a zero         bench ``cases``
      of 256 is marked, since an empty entry reads range 0             contribution leaves the entry unchanged
R2    An asynchronous reset edge reaches the D-side reset    serious   Two retiming flops after each synchronizer make the         bench ``handshakes``
      gates of a kernel write at different times and tears             internal reset synchronous at both edges; a request
      a table word                                                     still high after a core reset is made then
R3    The 3-bit column tag repeats every 8 columns, so two   serious   Each ring slot keeps its accepted row count, cleared by     bench ``columns``
      short columns let an old pixel leave as valid                    core reset; rows never accepted leave as zero returns
R4    A ring reset during a pending commit lets a second     serious   The core copies the hand-over into a pending register on    bench ``handshakes``
      commit overwrite the hand-over while the core copies             the request; the ring-side acknowledge synchronizer has
      it                                                               no reset, so the hand-over stays busy until it falls
R5    A core reset applies register values that software     serious   The answer repeats the last commit held in the hand-over,   bench ``handshakes``
      has not committed                                                or the defaults after a ring reset
R6    An early column-start pixel merges two columns         minor     The column start is remembered and applied to the next      bench ``columns``
                                                                       accepted pixel
====  =====================================================  ========  ==========================================================  ===================================

4 Findings while specifying
===========================

The findings made while the specification was written are listed below.

====  =====================================================  ========  ==========================================================  ===================================
ID    Failing case                                           Severity  Fix                                                         Covered by
====  =====================================================  ========  ==========================================================  ===================================
S1    Seeds in the first three columns after a reset write   minor     These slots are retired by columns 1 to 3 like any other;   bench ``resets``
      slots of columns that never existed                              rows left by a short column are cleared by the slot clear
S2    A ring reset that also cleared the acknowledge         serious   Request and acknowledge synchronizers have no reset         bench ``handshakes``
      synchronizer would see the hand-over idle while the
      core still holds its acknowledge, and a new request
      would be taken as answered
S3    A run of columns shorter than six rows at 8 lanes      minor     None. The slot clear needs 16 free cycles and the limit     stated in the specification
      outruns the slot clear and can leave a stale                     is stated in section 3.5 of the specification
      prediction
S4    A core reset between the arrival of the answering      serious   The core keeps a received flag; the ring answers again      bench ``resets``
      commit and the column start that applies it leaves               when it sees that flag low after its answer
      the core unconfigured, since the ring answers once
      per fall of the configured flag
====  =====================================================  ========  ==========================================================  ===================================

5 Architecture changes
======================

The changes made to the architecture after the specification are listed
below.

====  =====================================================  ========  ==========================================================  ===================================
ID    Failing case                                           Severity  Fix                                                         Covered by
====  =====================================================  ========  ==========================================================  ===================================
A1    The bank accumulate shares its cycle with the setup    serious   Write data register at K9 and macro write at K10, within    all bench runs, bench ``cases``,
      and hold buffering of the macro's write pins, and                the 10-cycle bound. The forwarding select compares three    latency bench, sign-off run s06
      misses setup by about 40 ps at the slow corner                   previous writes and takes the newest match.                 (+10.52 ps)
      after the first clock tree
A2    The bank fences are 66 to 81% full after placement,    serious   Kernel store moved to the north-west corner as one row of   floorplan check, runs p03 to s06
      so repair buffers are legalized up to 88 um outside              two facing pairs; every bank strip 16 um deep; lane array
      them and setup falls to -1,584 ps after repair on                across the middle band. Bank fences 44 to 45% full
      global route (run g01). The kernel store cuts the
      strips of two bank pairs to nothing
A3    Static drop is 5.67% at the bank macros and 3.7% at    serious   M7 to M9 straps at half the pitch (10.8 um); M5 straps      sign-off ``ir``, run s06 (1.97%)
      the worst cell against 2.5% under the 228 mW                     four times as dense over every macro
      workload (run s01)
A4    A copy of a bank's write gate clocks the write         serious   Each write gate is taken from the tree net that places      sign-off ``slack``, run s06
      register 45 ps before the selects, and setup misses              its registers about 25 ps after the latest select
      by 16 ps (run s01)
====  =====================================================  ========  ==========================================================  ===================================

6 Release 1.2 power recovery
============================

The plan of release 1.2, which gates each macro clock by its port enable,
was read by a reviewer who had no part in it. The power arithmetic was
recomputed and holds. The findings are listed below.

====  =====================================================  ========  ==========================================================  ===================================
ID    Failing case                                           Severity  Fix                                                         Covered by
====  =====================================================  ========  ==========================================================  ===================================
R1    A 3-bit raw ring tag cannot tell column c from c - 8:  none      None needed. Each ring slot keeps its accepted row count    bench ``cases`` (long column, two
      columns 4 and 8 end at row 100 while macro 0 still               and whether its column started after the last core reset    1-row columns and a 16-row one on
      holds column 0 below, or a short column follows a                (section 3.4 rule 1, section 4.6), so stale rows leave      one macro), ``bsu_ring_tag_tb``
      core reset                                                       with both returns zero. The design has no column tag        (both cases, 155 stale rows each)
R2    The plan's write edge is K9 in one section and K10     minor     Each write gate takes the wrapper's own write enable,       all bench runs, latency bench,
      in another; a gate built for K9 blocks every write               which the macro samples at K10                              sign-off ``faults``
R3    The fixed 60 mW of macro power might be counted        refuted   Sign-off adds the fixed figure to each macro once; macro    run record of release 1.2
      twice or not at all                                              power is recorded with and without it (section 7.5)
R4    A gate stuck open changes no output and costs about    minor     Each wrapper counts the edges at its gated clock pins       sign-off ``faults`` (gate tied
      1.9 mW, inside the goal's margin                                 against its port operations and asserts that they agree     open, write enable stuck at 1,
                                                                                                                                   kernel gate shut)
R5    Raw ring enables come from pixel acceptance at the     minor     Every gate enable is timed; an enable under 100 ps of       target report ``gate_enables``
      input registers, up to 150 um from the gates                     setup slack at SS is to be registered in the channel
R6    The plan's first region table overlaps the bank        minor     The regions in force are those of section 7.2               floorplan check in CI
      strips
R7    Contributions 6 and 3 share class 0, so the weaker     minor     Section 3.3 states the claim for contributions of at        bench ``cases`` (order cases)
      one's range is kept although 6 is twice 3                        least 8; the function is unchanged
====  =====================================================  ========  ==========================================================  ===================================

Sign-off simulates its mutants without assertions, so the edge count of R4
cannot catch a mutant. The bank write enable stuck at 1 (mutant 106 of the
release 1.4 draw, a survivor since release 1.0) is therefore also planted
as a fault, and the edge count stops the workload run on it.

7 Reset crossings of the handshakes
===================================

Two faults at the reset crossings of the control handshakes were found in
release 1.2 after its sign-off. They and their fixes are listed below.

====  =====================================================  ========  ==========================================================  ===================================
ID    Failing case                                           Severity  Fix                                                         Covered by
====  =====================================================  ========  ==========================================================  ===================================
H1    A ring reset clears a kernel request one or two ring   serious   The scheduler holds a kernel request that meets a kernel    ``bsu_crossing_tb`` ``kernel``,
      cycles after it rises, while seed reads hold the                 read until the first cycle without one (section 6.2)        ``make crossing`` at 8 and 16
      kernel store. The core forgets the request, the                                                                              lanes, run s22
      column is never written and STATUS shows the
      hand-over idle
H2    A core reset 13 to 17 ns after the ring samples a      minor     The core's acknowledge has no reset and falls only when     ``bsu_crossing_tb`` ``snapshot``
      snapshot acknowledge clears it under a request that              the core sees the request low. An assertion in the core     with the assertion,
      is still high. The core captures the cleared                     checks that the snapshot register is held from each         ``make crossing`` at 8 and 16
      counters again near the edge at which the ring                   acknowledge until the request falls                         lanes, run s22
      copies the snapshot
====  =====================================================  ========  ==========================================================  ===================================
