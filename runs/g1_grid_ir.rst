==========================================
Run G1: power grid pitch against IR drop
==========================================

Run G1 rebuilt the power grid of the routed databases of runs P8 and T8
with other strap pitches and measured the static drop with
``scripts/ir.tcl`` at 1.25 times full load, every macro accessed each
cycle, with the workload's activity of the same final netlists. The
signal wiring was kept, and the grid was removed and built again by
``pdngen`` from a changed copy of the level's grid script. Rebuilding
with the unchanged scripts gave the figures of the routed databases
exactly (2.296% and 2.366% at the top, 0.924% and 0.747% in the
partition), so the method adds nothing of its own.

Cause
=====

The worst points are local. In the partition they are leaf clock
buffers just below the SRAM row (``clkbuf_leaf_6_clk`` at 27.2, 73.2 um),
and at the top the clock root buffer at the south edge (205.6, 3.5 um)
and the first buffer behind root gate 3 at the partition's edge (232.5,
70.7 um). The drop lies in the rails and the M5 straps that feed them,
not in the partition's M6 pins, since doubling the M6 strap width
changed no figure.

Results
=======

The drop of each variant is given in the following table, for the level
itself and against its share of the 3% limit (0.75% in the partition and
2.25% at the top).

==============================================  ==========  ==========
Variant                                         VDD         VSS
==============================================  ==========  ==========
partition, M5 pairs every 5.4 um (run P8)       0.924%      0.747%
partition, M6 straps 0.576 um wide              0.924%      0.747%
partition, M5 pairs every 2.7 um                0.627%      0.551%
top, M5 5.4 um, M7 10.8 um (run T8)             2.296%      2.366%
top, M7 straps 1.088 um wide                    2.104%      2.270%
top, M7 straps every 2.7 um                     2.030%      2.231%
top, M7 every 2.7 um and M5 pairs every 2.7 um  1.913%      1.945%
==============================================  ==========  ==========

Through a partition the last variant gives 2.040% (VDD) and 2.082%
(VSS) against 3%, with the partition's 2.7 um pitch.

Fix
===

The partition's M5 strap pairs and the top's M5 strap pairs now run
every 2.7 um, and the top's M7 straps every 2.7 um, alternating nets.
The M5 straps take about 14% of the M5 tracks instead of 7%, which the
partition's pin channels are sized for. The figures above rest on the
specification's macro power and the SRAMs' typical views, so they are
estimates, and they hold for the placement of runs P8 and T8 only. The
rebuilt layouts are measured again on their own final databases.
