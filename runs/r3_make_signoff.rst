==========================================
Run R3: make signoff of commit 2b01840
==========================================

Run R3 was ``make signoff`` from a clean checkout of commit 2b01840, with
``build/`` a link to an empty folder and ``CORES=8``, started at 02:40 UTC.
It is the first run of the top's repair stage that gives late lockup
latches clock buffers of their own (commit 8be92a9) and the first whole
``make signoff`` since run R2. Run P10 ran beside it on 4 threads.

Partition
=========

The partition repeated runs P9 and R2 exactly: its final DEF is identical
to run R2's line for line, its final report gives ``worst slack max
27.22`` and ``worst slack min 10.64``, and the views it wrote give the same
clock-to-output at every corner (308.2 to 422.9 ps at SS). It took 85
minutes from synthesis to its final report.

Top up to routing
=================

With the root-gate enable flops placed by name (run D1), the top repeated
run T13 exactly up to routing, from synthesis on the same views: setup
+21.272 ps after global routing, and the router's counts after each pass
were run T13's (12,116, 1,612, 984, 40, 1, 1, 0), in 45 minutes on 12
threads.

Repair stage
============

Run T14 was the same repair stage started on run T13's routed database; it
was stopped once the round had placed its cells, because run R3 repeats it.
Both gave the same round::

   eco round: sinks from 416.4 to 521.8 ps, latches open from 431.8 to 506.4 ps
   eco round: 8781 tap points for 115 late lockup latches
   eco round: 55 clock buffers for 115 late lockup latches, which now open from 450.6 to 487.0 ps
   eco round after repairs, before routing: setup 35.4 ps, hold 12.1 ps, slew violations 0

In run T13 the round had moved 101 of the 115 latches onto early leaf nets
and left 14 with no early leaf within 30 um. The round added 276 hold
buffers at 217 endpoints, and its 743 changed nets were routed from 12,924
violations to 0 in eight passes, in 45 minutes on 12 threads.

The hold step then read the routed result with extracted parasitics::

   eco hold before: setup -3.7 ps, hold 1.7 ps
   eco hold: hold9053 comes out, hold 76.6 ps through it, 66.9 ps of its own, 0.0 ps given back
   eco hold: u_header_ingress.stage_desc[43]$_DFFE_PP_/D at 1.7 ps takes 1 buffers

The failing path ran from ``post_valid`` to the enable of clock gate
``_41514_`` through the round's hold buffer ``hold9053`` (88 ps). The last
step took that buffer out, added one, and routed the 4 changed nets from
13,047 violations to 0 in seven passes, in 46 minutes on 12 threads. The
final report gave setup +30.6 ps and hold +6.4 ps (run T13: +29.8 ps and
+3.3 ps).

Results
=======

The sign-off verdicts were::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL umq (not signed off): 27 passed; failed: clocks; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

The top's clocks check failed on one item only::

   fail pending/*: nothing fails under the pending row umq:clocks: remove the row

so the clock slew at TT, which missed at 66.0 ps on 16 latch pins in run
T13, now meets its limit, and the row is removed. Setup was +32.4 ps and
hold +5.8 ps at the top, +27.2 ps and +8.0 ps at the partition. The top's
mutant draw passed, DRC and LVS passed. The own checks gave the figures in
the following table, against run T13 on the same partition.

==================================  ==================  ==================
Check                               T13                 R3
==================================  ==================  ==================
flat setup, SS ``func``             +27.3 ps            +27.4 ps
flat hold, SS / FF ``func``         +2.3 / +4.6 ps      +7.5 / +7.1 ps
flat skew, SS / FF ``func``         129.1 / 56.6 ps     98.3 / 70.0 ps
flat insertion delay, SS            551.0 ps            520.8 ps
quarter-load power                  45.96%              46.09%
idle power                          2.28%               2.31%
IR at the top, VDD / VSS            1.905 / 1.974%      1.907 / 1.976%
gating, SLVT, scan, reset check     pass                pass
==================================  ==================  ==================

The flat skew meets its limit with 1.7 ps to spare. The earliest sink is
``u_part1/u_list.aw_data[15]`` (422.4 ps), behind the partition gate that
run P10 moves about 20 ps later, and the latest is a top lockup latch that
opened at 505.6 ps before the round and at 520.8 ps at the end (in run
T13 the latest was ``scan_lockup_u_part0_3`` at 551.0 ps): the round
had hung two of its new buffers on the output of clock gate ``_41569_``,
an ``ICGx1`` that drives that latch's branch, which made the branch 9 ps
later, and the latch had not been counted late because it opened within
the limit. Commit ea73f79 takes no tap point on a clock gate's output and
gives latches within 10 ps of the limit a buffer too, and commit 2755b28
makes each late latch head its own group. A probe of the round with both
changes on run T13's database, up to routing, gave 84 buffers for 208
latches, which open from 435.6 to 479.3 ps before routing. Neither change
has been routed.

Run R3 took 5 hours 13 minutes (``real 313m28.869s``) and ended with
exit status 2, from the top's sign-off (the stale pending row) and from
the quarter-load power. The flat checks passed in both modes at both
corners.
What failed or was not run: the quarter-load power (pending), the rate
goal and the partition's mutant draw (pending), the partition's skew
share (68.7 ps, pending), and ``signoff run --release``, because no level
is without open items.
