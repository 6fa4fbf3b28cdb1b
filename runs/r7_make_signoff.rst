=====================================================
Run R7: make signoff on the frozen RTL, 54% outlines
=====================================================

Run R7 is ``make signoff`` from a clean clone of commit 3fd84bb, the
frozen RTL of commit 6874f45 on the outlines of the 54% start, in a build
folder of its own. Commits that changed only records, documents, the CI
targets, the sign-off power sources of the top (9bfd39b) and the top's
placement setting (8e001fb, from run T16) were pulled into the clone
while its partition was built, so the top's stages run at 8e001fb or
later. The partition's stages are the flow's at 3fd84bb.

Partition
=========

The partition's stages ended as given in the following table (times from
the files each stage wrote).

===============  ========  ==========================================================
Stage            Ended     Result
===============  ========  ==========================================================
synthesis        19:31     45,504 cells, 8,813 um2 by Liberty
floorplan        19:34     9,358.9 um2 at the start, 53.8% of the core
placement        19:48     setup -11.68 ps, as in run P12
clock tree       21:01     73 minutes; repair to +29.7 ps of setup (aim 40 ps) and
                           +15.0 ps of hold, 2,607 hold buffers; skew 37.9 ps and
                           registers at 328.1 to 365.9 ps at SS
global route     22:23     82 minutes; setup +39.45 ps, hold +4.11 ps, 639 more hold
                           buffers, no overflow, 57% utilization
detailed route   -         stopped in its ninth pass, 9 violations after eight
===============  ========  ==========================================================

The clock tree's repair ran 521 iterations in an hour to reach +29.7 ps
against its 40 ps aim, and the global-route stage spent most of its 82
minutes on the same aim and on hold repair with a legalization after each
step. The worst setup path at global route runs from the chain head
register to the refill word::

   Startpoint: u_list.chain_head_q[0]$_SDFF_PN0_
   Endpoint: u_list.rf_word_q[18]$_DFFE_PP_
                                    39.45   slack (MET)

The router's first pass left 29,964 violations, most of them on M2
(eolKeepOut 8,676, shorts 3,623, recheck 2,830), against 22,549 in run R6
on release 1.2's smaller netlist. Global route had put 48% of the M2
capacity and only 3% of M5 to use. The first pass took 27 minutes on
ten threads (4 h 15 min of processor time) and the second 38, where run
R6 needed 81 minutes for all ten passes. The netlist carries 3,246
hold buffers from the clock-tree and global-route stages and about 48,100
cells in all (release 1.2's partition synthesized to 34,610). Of the
3,319 ``hold*`` buffers in the global-route database, 708 drive a scan
flop's SI pin directly and 509 drive another hold buffer, so about a third
of the hold repair sits on the scan chains, whose neighbours in a chain
are stitched by location and can lie on branches that arrive up to the
tree's 37.9 ps apart. 233 drive SRAM write-data pins.

.. image:: umq_part_grt_r7.png

The partition after global route: the SRAM row along the north edge, the
logic below it and in the column east of the bucket-head SRAM, flops
blue and logic green.

Top
===

The top's stages had not started. They follow the partition's final
stage, and run T16 took a top on this partition's clock-tree views to
global route (+12.0 ps of setup, +13.8 ps of hold, no overflow).

Not reached
===========

The run did not go beyond the partition's detailed route. Its passes
left 29,964, 7,807, 6,630, 508, 109, 11, 9 and 9 violations (the first
three took 27, 38 and 40 minutes, the fourth 23 and the rest a few
minutes each), and it was stopped in the ninth, a pass over stubborn
tiles, about 2 h 30 min after the route began. Not reached: the end of detailed route, the
partition's repair and final stages and views, the whole top, sign-off of
either level and the project's own checks (power, IR, flat timing and
clock tree, scan, gating, SLVT). No layout of the frozen RTL has been
routed.

At this pace ``make signoff`` on the frozen RTL takes well over run R6's
308 minutes: the partition alone spent 4 h 12 min to the end of global
route, 2 h 35 min of it in the repair of the clock-tree and global-route
stages. The next run should be judged at global route on three changes
that follow from the figures above: a repair aim after the clock tree
nearer the 20 ps that the top uses, so that repair stops sooner; layer
adjustments that move global routes from M2 and M3 toward M5, which
global route left at 3%; and scan chains ordered so that neighbours share
a clock branch, which would take most of the 708 hold buffers at SI pins
off M2.
