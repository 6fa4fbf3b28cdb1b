====================================================================
Run P11: first placements and clock trees of the throughput change
====================================================================

The partition of "UMQ Partition Throughput Change" was taken through
synthesis, floorplan, placement and in part the clock tree with the
project's flow at several points of its build, to count its cells and
find its long paths before the RTL is frozen. Nothing was routed and the
top was not placed. Slack is at the slow corner with 5% derates and 30 ps
of uncertainty, with ideal clocks before the tree. Trials A to C are
commits of the build, D is commit 624e592 with a first version of the area
and timing changes applied to a scratch copy, and E is commit 311c39b, the
RTL that main holds.

Size
====

The first complete build was far over the estimate of about 39,800 cells
and over the locked limit of 48,000. The cells of each trial, counted by
the flow's synthesis with macros and clock gates, are given in the
following table. Placed is the utilization of the locked core at
placement.

=====  ========  ======  =====  ========  ======  =========================
Trial  Commit    Cells   Flops  Area um2  Placed  Content
=====  ========  ======  =====  ========  ======  =========================
A      7e275bd   50,413  5,858  9,311     65.0%   lists, dead map, one
                                                  engine
B      739cf20   50,382  5,928  9,383     -       ``ANS_EITHER`` added
C      bcb7f58   52,118  5,838  9,482     68%     with the top merged
-      44f70d7   56,640  6,027  9,955     -       whole change, two engines
D      scratch   42,363  5,802  8,470     61%     624e592 with area changes
E      311c39b   45,252  5,877  8,756     61.4%   whole change with area
                                                  changes
=====  ========  ======  =====  ========  ======  =========================

Synthesizing copies of the RTL with one part removed at a time showed
where the cells went (at cc281d0, 51,880 cells): the dead map with its
seven set ports, two clear ports and three 512-to-1 selections (9,137),
the follow logic of the held words (7,860), the bucket-in-use map with
three write ports (4,668), the engine (3,550), the head cache (2,953),
the background pass (2,843) and the walk's take-out (2,628). The paper
estimate had about 500 cells for the follow logic, 100 for the engine and
300 for each selection. The changes that followed compare every held
word with the cycle's one commit instead of every commit source (stall
5), give the bucket-in-use map one write port, give the dead map three
set ports (an exact stop, the entry held for a decided post and the one
claim that the decision settles), let the two engines read one at a time
and share one dead-bit selection, and drop the zero fields of held words.
They are recorded as case Y30 of "UMQ Design Review".

Timing
======

The worst setup paths at placement were decoded paths into the dead map
and the SRAM enables::

   trial A   wns max -108.88   chain_head_q -> dead_q[50]
   trial C   wns max -220.06   h_read_addr_q -> dead_q[185]
   trial E   worst slack max -49.9, tns max -811.4
             h_read_addr_q[2] -> u_arrival_sram0 addr_in[6]

In trial C the path ran from the head read address through the
bucket-in-use map lookup of bypass 5 (a 256-to-1 selection of about
250 ps), the engine's commit, the commit order, the pass take-out, the
retire compares and the free into the dead map's clear decode. A second
family ran from the window and slot state through the select and the
exact walk's start into the bucket SRAM's chip enable. The timing changes
register the chain head's dead bit with the marks of its cycle, clear
dead bits from registered frees, replace the map lookup with a compare
against the bucket that an unlink emptied in the read's issue cycle, gate
the pass loop from registers, take an exact post behind a wildcard select
one cycle later, and take the committing engine from registers. In trial
E the worst path is the exact walk's start from the head word as it
arrives (case Y21), and the walk loop from the link SRAM read to the next
address has +186.5 ps (arrival) and +278.8 ps (bucket).

Clock tree
==========

The clock-tree stage of trial C stopped twice in the gate balance script:
a clock pin moved onto the ungated tree left the placement parasitics
stale and ``insert_buffer`` stopped with EST-0104, and the next gate then
had no arrival. Both were fixed in ``flow/scripts/gate_balance.tcl``
(every gate's latency is taken before any move, and the parasitics are
estimated again ahead of a delay buffer). Trial C's tree then started
repair at -381.3 ps, with the head read address launched at 429 ps and
the key SRAM's gate clocked at 165 ps, and the repair was stopped at
-204.3 ps after 380 iterations because it was not converging.

Trial D built its tree with 40.0 ps of skew at SS (registers 297.8 to
337.8 ps, SRAMs 310.3 to 319.9 ps) and started repair at -149.7 ps on
1,554 endpoints, most of them clock-gate enables inside the partition.
The repair passed -50.3 ps after 1,160 iterations and stood at -38.7 ps
(total -5.18 ns) after 1,410, within the 5% of the period (-62 ps) that
the freeze asks for, when it was stopped to free its cores. It took
about 90 minutes on four threads.

Trial E was then repeated from a clean clone of commit 2cac67f, whose RTL
is the same logic as main's (the later commit e15bc99 changes only the
form of some selects for Icarus). It placed at 61% again, built its tree
with 46.5 ps of skew at SS (registers 291.5 to 338.0 ps, SRAMs 297.5 to
325.2 ps), and started repair at -170.4 ps on 907 endpoints, the worst at
clock-gate enables inside the partition. The repair passed zero slack at
iteration 310 and ended the stage at +39.2 ps of setup, within the 5% of
the period that the freeze asks for, with hold at +15.0 ps after 2,111
hold buffers and 64% utilization::

   cts post repair report_worst_slack
   worst slack max 39.17
   [INFO RSZ-0032] Inserted 2111 hold buffers.
   Design area 9725 um^2 64% utilization.

The stage took 53 minutes on four threads. The partition of trial E after
its clock tree and repair is shown below: the seven SRAMs along the north
edge (grey, mirrored pairs abutting), flops blue, logic green, with the
port edge on the east.

.. image:: umq_part_cts_p11.png

Not run
=======

The top at any stage, global and detailed routing, hold repair, sign-off and power through the tree (run W5). The
RTL is not frozen.
