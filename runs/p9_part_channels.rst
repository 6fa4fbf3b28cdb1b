=========================================================
Run P9: partition with cells kept out of the pin channels
=========================================================

Run P9 built the partition from synthesis at commit 1e1503e (RTL of
commit e66b82e, with the tail-unlink fix) with NUM_CORES=10. Its changes
against run P8 are the pin channel blockages and row cuts, the move of
cells left over the SRAM row to the channel mouths before legalization,
M5 strap pairs every 2.7 um (run G1) and the router's stock passes with
the antenna repair after it.

Cause
=====

In run P8 the placer filled the SRAM pin channels with 3,193 cells. The
channel nets then met flops and logic at the mouths, where the router
left 272 violations after ten capped passes, and flops in one channel
took their clock from leaf buffers in the next, whose wires ran round the
SRAM row (175 ps of slew at TT on 83 clock pins).

Fix
===

Each channel is sized from the nets it carries at 40% of its M3 and M5
tracks (the specification's floorplan section), blocked for placement
from the bottom of the SRAM row to the core edge and cut out of the rows,
so that no tap or end cap lands in it. A first placement failed
legalization on 15 cells that global placement had left over the macros
near their pin edges (``DPL-0036``), and a second on 3 more in the halo,
and then check_placement failed on taps and end caps inside the
blockages. ``flow/umq_part/detail_place.tcl`` now moves cells over the
row to the nearest channel mouth (33 cells in this run), and the channel
rows are cut in ``macro_place.tcl``. The floorplan check's new
``pin_channels`` rule fails on run P8's placement (3,193 cells) and
passes here::

   pass  pin_channels           4 SRAM pin channels hold no cells

Results
=======

The router converged in ten passes with no violation and found no
antenna violation::

   [INFO DRT-0199]   Number of violations = 22469.
   ...  6372, 5499, 792, 303, 66, 17, 12, 12
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The figures of run P8 and run P9 are compared in the following table, at
SS unless stated.

==================================  ====================  ====================
Item                                Run P8                Run P9
==================================  ====================  ====================
cells in the pin channels           3,193                 0
setup at placement                  +50.1 ps (P7)         +62.7 ps
global route overflow, setup        0, +33.6 ps (P7)      0, +40.1 ps
router passes, violations left      10 (capped), 272      10, 0
detailed route time                 1 h 41 min, 11 thr.   1 h 26 min, 10 thr.
repair stage                        171 swaps, -33.1 to   11 swaps, -0.0 to
                                    +7.9 ps               +27.2 ps
hold after the repair stage         +9.6 ps               +10.6 ps
register clock arrival, final       -                     231.0 / 269.1 /
(min / mean / max), skew                                  299.7 ps, 68.7 ps
gating, SLVT share                  100%, 3.02%           100%, 2.84%
scan shift, 4 chains                pass                  pass
==================================  ====================  ====================

The partition's skew of 68.7 ps at SS is over the 60 ps that the
specification gave it, and the budget is revisited with the top's
figures.

Sign-off
========

Sign-off run S6 (``signoff run signoff/umq_part.toml --record``) on this
database failed only on the stale pending rows of routing, drc, lvs,
clocks and electrical, whose checks now pass (``nothing fails under the
pending row``), and left mutants open. After those rows were removed, run
S7 at commit 6d468ba gave::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants

Setup is +27.2 ps and hold +8.0 ps with the sign-off derates, and power
19.28 mW at workload activity. The mutant draw catches 23 of 30 against
its bar of 26, which stands in ``signoff/pending``. Run S6 ran in a work
tree without the locked limits beside it, so its lock check was not
applicable; run S7 compared them and passed.
