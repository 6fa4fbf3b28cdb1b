=========================================================
Run T9: top rebuilt against the views of run P9
=========================================================

Run T9 built the top from synthesis at commit 6d468ba with NUM_CORES=12,
against the views of run P9's final database, written with the flow's
SPEF at SS, TT and FF. Its changes against run T8 are a buffer at each
``scan_in`` port, M5 strap pairs and M7 straps every 2.7 um (run G1),
and the partition views timed with their parasitics. A first attempt ran
with views that predated run P9's final database, because ``make
top-grt`` did not bring the views up to date; it was stopped, the top's
synthesis digest now depends on the views, and the run started again.

Results
=======

Global route had no overflow, setup +21.9 ps and hold +15.0 ps at FF.
The router converged in seven passes (12,705, 1,631, 1,009, 23, 2, 2, 0
violations) in 53 minutes on 12 threads, with no antenna violation. The
repair stage swapped 73 cells to SLVT::

   eco before: setup 4.9 ps, hold -8.8 ps, slew violations 62, capacitance violations 0
   eco after: setup 33.9 ps, hold -7.4 ps, slew violations 62, capacitance violations 0

The figures of runs T8 and T9 are compared in the following table, at SS
unless stated.

==================================  ====================  ====================
Item                                Run T8                Run T9
==================================  ====================  ====================
partition views                     global route of P7,   final P9 with its
                                    no wire parasitics    SPEF
global route overflow, setup        0, +22.2 ps (T7)      0, +21.9 ps
router passes, violations left      5, 0                  7, 0
detailed route time                 1 h 54 min, 4 thr.    53 min, 12 thr.
repair stage                        96 swaps, -18.6 to    73 swaps, +4.9 to
                                    +4.5 ps               +33.9 ps
slew violations after repair        0                     62
scan_in ports with a buffer         0 of 16               16 of 16
==================================  ====================  ====================

Misses
======

Sign-off run S8 found the misses below. They are new against run T8 and
were not fixed in this session.

- Slew: 50 to 58 pins over the 320 ps limit. Two are header inputs whose
  input buffers sit at the middle column, 137 um from their west-edge
  pins, with no repeater in the west channel (``input71/A`` at 387.6 ps
  on ``hdr_data[37]``). The rest are the 129 loads of one net driven by a
  ``BUFx24`` near the south edge (``net3858``, 384 ps at FF). Repair at
  placement estimated these nets below its 20% margin.
- Hold: ``hdr_data[120]`` to a header-ingress flop misses by 7.8 ps at FF
  (3 of 15,179 endpoints), a port path with a minimum input delay of 0.
- Clock slew: 14 clock pins of partition 3's insertion-queue flops at
  87.4 ps at TT against 60 ps.

The repair stage on the routed database swaps threshold only and cannot
fix a slew or add hold delay without routing. The fixes belong before
routing: repeaters for the header nets in the channel rows, a buffer tree
for the high-fanout net, a larger hold margin on the port paths and a
leaf-buffer limit for the insertion-queue branch.

Sign-off and own checks
=======================

Sign-off run S8 (``signoff run signoff/umq.toml --record``, commit
6d468ba, in 33 minutes on 7 jobs) ended::

   SIGNOFF FAIL umq (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels, goals

The hold miss through the views of run S5 (-67.3 ps) is gone, and the
checks that run S5 failed on macros, IR and DRC now pass: the partition
LEF is the one the top was built with, the drop at workload power is
within the top's 1.8% share, and the DRC deck found no judged marker in
the 185 windows it drew. Levels is open because the partition's run S7
is open on its mutants, and goals on the partition rate. Setup is
+36.5 ps.

The project's own checks on the final databases of runs P9 and T9 gave
the figures in the following table.

=======================================  ================================  =========
Check                                    Figure                            Verdict
=======================================  ================================  =========
flat setup, SS, func and shift           +27.4 ps                          pass
flat hold, FF, func / shift              -2.2 ps / -2.7 ps                 fail
flat skew, SS / FF                       152.6 ps / 57.7 ps                fail
flat skew over flops and SRAMs, SS       80.3 ps (404.1 to 484.4 ps)       -
flat insertion delay, SS                 556.7 ps                          pass
quarter-load standard-cell power         46.1% of full (total 41.7%)       fail
idle standard-cell power                 2.31% (total 8.3%)                pass
SRAM enabled or clocked in idle          none                              pass
IR inside the partition, 1.25 x load     0.359% / 0.346% (share 0.75%)     pass
IR at the top, 1.25 x load               1.989% / 1.983% (share 2.25%)     pass
IR through a partition                   1.770% / 1.867% (limit 3%)        pass
gating                                   100% / 99.88%                     pass
SLVT share, partition / block            2.84% / 2.49%                     pass
scan shift                               4 and 16 chains                   pass
=======================================  ================================  =========

The flat skew is set by the scan lockup latches, whose clock pins arrive
up to 556.7 ps, about 70 ps after the latest flop. The IR figures rest on
the specification's macro power and the SRAMs' typical views, so they are
estimates. The worst drop at the top lies at the clock root buffer at the
south edge (204.9, 3.5 um), and in the partition at a clock buffer at
(59.6, 42.9 um).
