===================================================
Run T13: a top flow that follows the layout it gets
===================================================

Release run R2 showed that the top's flow was tuned to one layout. Its
placement did not repeat run T9's (run D1), its tree came out with a wider
spread of the top's own flops, and the repair stage, whose latch window
was fixed in picoseconds from run T9's tree, moved 27 lockup latches and
repaired no setup after its own routing. Run T13 rebuilt the top from the
floorplan with the fixes below, on release run R2's partition and views,
in a clean clone of commit 571774f with R2's partition build copied in
(the partition's stages were not run again). Later commits in the run
changed only the repair stage's scripts, as noted below.

Changes
=======

The changes, each with the case that showed it, are given in the
following table.

=============================  ==============================================  =========================================
Stage                          Change                                          Case
=============================  ==============================================  =========================================
floorplan                      root-gate enable flops placed in name order     run D1: handle order moved 46 flops
clock tree                     middle of the top's flop span brought to the    run R2: top flops spread 74 ps, mean 11 ps
                               middle of the partitions' span, whose late      after the middle, flat skew 108 ps
                               end is a lockup latch on the falling edge       between a top flop and a partition latch
repair round                   latch limit from the earliest sink of this      run R2: 16 early nets in the fixed window
                               tree less 10 ps, window 55 ps below it          of 455 to 510 ps
repair round                   latch latencies read before any latch moves     probe on R2: only 1 of 187 late latches
                                                                               moved, the rest read no arrival
repair round                   latches move at most 30 um                      run R2: 62.3 ps of clock slew at TT on a
                                                                               latch moved 36.9 um
repair round                   hold buffers keep 25 ps of setup slack          run R2: +35.7 ps before routing, -14.6 ps
                                                                               after, through two hold buffers
hold step                      hold buffers on failing setup paths come out    as above
                               where hold keeps its margin, then SLVT swaps
hold step                      instances found through the timer               run T13: the step stopped on a bracketed
                                                                               name (commit 26df380)
=============================  ==============================================  =========================================

Probes on run R2's database
===========================

The round and the hold step were tried first on run R2's routed database,
outside the flow. The round's part before placement, with the window taken
from the tree, found 180 early leaf nets (R2: 16) and moved 138 of 187 late
latches (R2: 27). The latest latch stayed at 591.1 ps, because 49 latches
had no early leaf net within 30 um. The hold step chose to take out
``hold9412`` on the ``post_valid`` path::

   eco hold before: setup -14.6 ps, hold 6.0 ps
   eco hold: hold9412 comes out, hold 72.8 ps through it, 62.7 ps of its own, 0.0 ps given back
   eco hold: hold9411 stays, hold 72.8 ps through it, 35.3 ps of its own, 62.7 ps given back

Its routing on run R2's database was stopped unfinished, so the setup it
gives there was not measured. A first version took out both buffers,
which would have left hold 25 ps short, and was corrected before run T13.

Run T13
=======

Global route gave setup +21.27 ps with no overflow, and detailed route
went from 12,116 violations to none in seven passes (49 min at 12
threads). The tree builder's balance read::

   [INFO FLW-0041] Top flops 487.0 to 541.6 ps, partitions 413.0 to 512.4 ps at slow, offset 51.5 ps
   [INFO FLW-0041] Top flops 304.8 to 346.2 ps, partitions 268.6 to 339.7 ps at fast, offset 21.3 ps
   [INFO FLW-0042] Top branches: removed 1 delay buffers from each, delaybuf_67_clk delaybuf_100_clk
   [INFO FLW-0043] Partition branches: added 1 delay buffers to each

After the tree the top's flops spread over 54.6 ps at the slow corner
(run R2: 73.5 ps). The repair stage's first step found setup +35.4 ps and
hold -1.2 ps on extracted parasitics, with 93 slew violations, and swapped
no cell. The round then read::

   eco round: 63 input ports buffered beside their pins
   eco round: 13 nets over 256.0 ps of slew, 20 buffers
   eco round: sinks from 416.4 to 521.8 ps, latches open by 506.4 ps, early nets 451.4 to 496.4 ps
   eco round: 161 clock nets with the falling edge in 451.41100388883206 496.41100388883206 ps
   eco round: 101 of 115 late lockup latches moved to early clock nets
   eco round after repairs, before routing: setup 35.4 ps, hold 12.0 ps, slew violations 0

It added 391 cells (306 hold buffers) and routed them again from 13,094
violations to none in 60 min at 8 threads. The hold step then found::

   eco hold before: setup 2.5 ps, hold -10.4 ps
   eco hold: hold9054 comes out, hold 77.8 ps through it, 67.3 ps of its own, 0.0 ps given back
   eco hold: hold9053 stays, hold 77.8 ps through it, 34.9 ps of its own, 67.3 ps given back

and wrote 16 hold buffers for 12 endpoints, 11 of them lockup latches
that the round had moved. Its apply step stopped on the escaped name of
``u_header_ingress.stage_desc[43]$_DFFE_PP_``. After the fix (commit
26df380) that step and the final stage were run by hand with the flow's
own commands on the stage's database, so the run did not pass through
``make`` from that point.

The final report gave setup +29.79 ps. The layout after the final stage
is shown below.

.. image:: umq_route_t13.png
   :width: 600

Sign-off
========

The partition's sign-off was run again at commit 1251ef3 on run R2's
partition, with the testbench of run M3 (run S13): SIGNOFF OPEN, 27
passed, only mutants open at 25 of 30. The top's sign-off at commit
26df380 (run S14) read::

   SIGNOFF FAIL umq (not signed off): 26 passed; failed: slack; open: clocks, levels, goals

The slack check fails only because the pending row ``umq:slack``, written
for run R2, has nothing under it (setup +32.0 ps, hold +2.8 ps). The
clock check misses on 16 of 6,969 clock pins at TT::

   fail slew/func/TT: 66.029 ps (at most 60), scan_lockup_6_134/CLK; 16 of 6969 pins over

``scan_lockup_6_134`` is one of the latches that the round moved, within
29.6 um. The limit of 30 um did not keep the slew down, so the slew
follows the load that the moved latches add to a leaf net, up to three
of them, and not the distance of one move alone. The top's mutant draw
passes (27 of 30), and drc, lvs, routing, ir and the electrical checks
pass.

Own checks
==========

The project's own checks on run T13's top and run R2's partition are
given in the following table, beside run R2.

==========================  =================  ====================
Check                       Run R2             Run T13
==========================  =================  ====================
flat setup, SS ``func``     -10.0 ps           +27.3 ps
flat hold, SS and FF        +27.2 and +6.0 ps  +2.3 and +4.6 ps
flat skew, SS               160.5 ps           129.1 ps
flat skew, FF               72.8 ps            56.6 ps
insertion delay, SS         590.3 ps           551.0 ps
quarter-load power          46.06%             45.96%
idle power                  2.31%              2.28%
IR, top VDD and VSS         1.991%, 2.020%     1.905%, 1.974%
IR through a partition      1.774%, 1.875%     1.773%, 1.874%
gating                      99.88%             99.88%
SLVT, top's own cells       0.61%              0.63%
scan shift, 16 chains       pass               pass
==========================  =================  ====================

The flat skew still misses. Its latest sinks are lockup latches at the
partitions' ``scan_out`` ports in the top, each alone on a leaf net of its
partition's root-gate branch at the partition's edge, and latches of top
chain 6::

   551.0  latch  scan_lockup_u_part0_3/CLK
   546.7  latch  scan_lockup_u_part1_3/CLK
   538.0  latch  scan_lockup_6_130/CLK
   422.0  flop   u_part1/u_list.aw_data[15]$_DFFE_PP_/CLK

The round found no early leaf net within 30 um of 14 late latches, four
of them at partition ports and six in chain 6. The partitions' own span,
from their earliest flop to their latest lockup latch, is about 90 ps of
the 100 ps, because the falling edge reaches each partition's ``clk`` pin
about 14 ps after the rising one (the tree's BUFx24 stages are each up to
7 ps slower to fall at their light loads) and their latches open on it.

Open after this run
===================

* Lockup latches without an early leaf net within reach need a branch of
  their own, tapped early enough in the tree, rather than a longer move.
* Moved latches must be counted as load on their new net, and clock slew
  read again after the round's routing.
* The repair stage routes the whole top again in each of its two
  rerouting steps (about an hour each at 8 threads).
* The skew left for the top is set by the partition's span on the falling
  edge; a partition tree with a smaller span (run K1) or with edges that
  stay together would widen it.
