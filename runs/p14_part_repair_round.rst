=============================================================
Run P14: slew repair round on run P13's routed partition
=============================================================

Sign-off run S19 failed run P13's partition on two items. One signal net
(``net7163``, a BUFx10 driving 74 window compare gates) reached 322 to
335 ps of slew at FF against 320 ps, and seven clock pins reached up to
69.6 ps at TT against 60 ps. The seven pins are the flops
``u_list.p2_bucket_q[*]`` and ``u_list.p2_wild_q`` on the leaf net
``clknet_4_15__leaf__44136_``, whose driver stood about 50 um from all of
them, and two clock gates on ``delaynet_50_clk``. Both faults need a
change of the routed database, which the partition's repair stage did not
make. Run P14 adds a round to that stage (``flow/umq_part/eco_round.tcl``,
commit 41ca922) and ran it on a copy of run P13's build folder with
``make part-eco NUM_CORES=14`` and then ``make part-final``.

The round
=========

After the threshold swaps of the stage's first step the round reads the
swapped database with its extracted parasitics and does the following.

- Every signal net above 0.85 times the slew limit at SS is split into
  groups of at most 24 sinks, each behind a BUFx4f at the group's centre.
  A net with one group gets a repeater halfway.
- Every register or gate clock pin above 60 ps at SS takes its leaf
  driver's copy, fed from the driver's input and placed at the slow sinks
  and the sinks within 10 um of them. Where no other sink stays on the
  old driver, the driver and its balance loads are moved instead.
- Hold is repaired with a margin of 12 ps, setup kept at 25 ps.
- Only the new and moved cells are legalized. The changed nets lose their
  wires, and the router is run again.

The round's own lines were::

   eco round before: setup 10.3 ps, hold 10.8 ps, slew violations 18
   eco round: net7163, 74 loads in 4 groups
   eco round: 5 nets over 272.0 ps of slew, 10 buffers
   eco round: clknet_4_15__leaf__44136_, 7 slow sinks, driver clkbuf_4_15__f__44136_ moved to (136.8, 71.5)
   eco round: delaynet_50_clk, 2 slow sinks, 2 of 10 sinks on clock_copy_buffer_0 at (23.4, 42.7)
   eco round after repairs, before routing: setup 10.3 ps, hold 12.1 ps, slew violations 0
   eco round: 108 cells added or moved
   eco round: 209 nets to route again

The other split nets were ``net9590`` (48 loads), ``net249``, ``_13819_``
and ``net9629``. The round added 95 hold buffers on 93 endpoints.

Routing
=======

Only 209 nets lost their wires, but the detailed router checked the whole
block again and started from 23,372 violations. It took six passes
(23,372, 6,368, 5,449, 277, 21, 0). The repair stage took 105 minutes in
all at 14 threads. The hold step that follows on extracted parasitics
found nothing to do::

   eco hold before: setup 8.0 ps, hold 10.8 ps
   eco hold: 0 repairs
   eco hold: 0 threshold swaps

An earlier start of the run, with the build folder named by its absolute
path, changed the stage digests and began again from the floorplan, and
was stopped. A second start was stopped before its route, so that the
hold step's threshold swaps no longer send the block back through the
router (``eco_hold_apply.tcl`` now reroutes only for buffers). The
figures here come from the third start.

Results
=======

The following table gives the final reports and the slews read on each
final database with its SPEF, over every flop, latch and gate clock pin
and every signal input pin.

==================================  ==================  ==================
Figure                              Run P13             Run P14
==================================  ==================  ==================
setup, SS                           +10.30 ps           +8.00 ps
hold, final report                  +10.8 ps            +10.55 ps
worst clock pin slew, SS            72.1 ps             57.9 ps
worst clock pin slew, TT            69.6 ps             54.6 ps
worst signal slew, SS               318 ps (net7163)    267 ps (net9619)
registers at SS, from clk           298.6 to 352.2 ps   297.3 to 351.2 ps
skew at SS / FF                     53.6 / 40.9 ps      53.9 / 42.9 ps
design area                         9,848 um2, 57%      9,857 um2, 57%
final stage                         -                   8 min 38 s
==================================  ==================  ==================

The final layout of run P14 is shown below, with the seven SRAMs in a
row along the north edge, the M6 power straps (cyan), and the ports on
the east edge.

.. image:: umq_part_final_p14.png
   :alt: Run P14's final partition layout

Open
====

The SRAM clock gates of the partition sit 80 to 100 um from the macro
clock pins (for example the gate of ``u_bucket_sram0`` at (130, 123) and
its pin at (29.9, 124.1)). The macro clock pins see 210 to 258 ps of slew
at SS. No sign-off check flags it, and the round does not treat macro
pins. The gates belong beside their macros in the next partition layout.
Signal nets between 256 and 268 ps at SS remain (``net9619``,
``net8901``), under the round's threshold of 272 ps.

Sign-off
========

Run S20 (``make signoff-part CORES=3`` at commit 41ca922) passed every
check of the layout, clocks and electrical among them, and failed only
because the pending rows of those two items no longer held::

   FAIL  electrical   13 of 14 items passed, 1246 s
           fail pending/*: nothing fails under the pending row umq_part:electrical: remove the row
   FAIL  clocks       10 of 11 items passed, 4393 s
           fail pending/*: nothing fails under the pending row umq_part:clocks: remove the row
   SIGNOFF FAIL umq_part (not signed off): 26 passed; failed: clocks, electrical; ...

The rows were removed at commit ebfaf36, and run S21, the same command
at that commit, ended::

   PASS  electrical   13 of 13 items passed, 1386 s
   PASS  slack        36 of 36 items passed, 1392 s
   PASS  clocks       10 of 10 items passed, 4022 s
   PASS  mutants      2 of 2 items passed, 4262 s
   SIGNOFF PASS umq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +8.0 ps and hold +10.8 ps (``runs/signoff.csv``), and the
partition's power at the workload is 20.33 mW. The project's own checks
on the final database gave 5,877 of 5,877 flops behind a gate
(``scripts/gating_coverage.tcl``), SLVT at 3.46% of cells
(``scripts/slvt_share.tcl``) and ``SCAN PASS 4 chains, 1726 cycles``
(``tests/scan/run.sh``).
