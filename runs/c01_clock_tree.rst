.. ------------------------------------------------------------------
.. c01_clock_tree.rst : first clock tree on the placed design
.. ------------------------------------------------------------------

=======================
c01 First clock tree
=======================

The clock tree stage (flow/cts.tcl) ran on the placed database of p02. The
40 macro clock pins were taken off the clock net before the tree was built
and hung on the register tree afterwards. The sign-off constraints were read
again after the tree, and timing was repaired.

1 Results
=========

The insertion delay at the slow corner, from the clk port to each sink, is
listed below.

==========================  =======  ============  ============
Sinks                       Count    Least (ps)    Most (ps)
==========================  =======  ============  ============
Flip-flop clock pins        10,939   182.8         322.9
Macro clock pins            40       254.9         297.3
==========================  =======  ============  ============

Every sink is within the 350 ps limit. After the tree and repair, setup WNS
at the slow corner is -40.37 ps with a TNS of -714.37 ps, and hold WNS at
the fast corner is +0.24 ps.

2 Diagnosis
===========

The worst paths are the bank accumulate into the macro write data, as at
placement. With the tree built, bank 1's path runs from the registered
select ``keep_q[1]`` through two repair buffers, an OA222 and a hold buffer
into ``wdata_in[32]``:

.. code-block:: text

   0.59  293.07 ^ u_banks.g_bank[1].u_bank.keep_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 145.36  438.42 ^ u_banks.g_bank[1].u_bank.keep_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
 114.30  552.73 ^ place2980/Y (BUFx2_ASAP7_75t_L)
 135.60  688.33 ^ place2979/Y (BUFx2_ASAP7_75t_L)
 182.74  871.07 ^ u_banks.g_bank[1].u_bank._1310_/Y (OA222x2_ASAP7_75t_R)
  96.75  967.82 ^ hold8923/Y (BUFx2_ASAP7_75t_R)
  82.23 1050.05 v u_banks.g_bank[1].u_bank._1311_/Y (OAI21x1_ASAP7_75t_R)

The select registers each drive 32 bits of the write data, the write data
pins need 50 ps of hold against a write clock that is hung late, and the
macro's setup carries the 10% derate of a typical-only view. The path has
no slack for all three. The plan leaves one cycle of the 10-cycle update
bound for a third station, so the next step is to register the write data
in the bank channel and widen the forwarding select to the three writes in
flight. That is an architecture change and needs its own review.

3 Not checked
=============

Routing had not finished when this record was written, so the slack above
rests on placement parasitics and on typical-only macro views, and is an
estimate.
