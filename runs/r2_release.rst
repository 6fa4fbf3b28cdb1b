=====================================
Run R2: release run of commit b6604d8
=====================================

Run R2 was ``make signoff`` from a clean checkout of commit b6604d8, with
``build/`` a link to an empty folder and ``CORES=8``, started at 15:46 UTC
with no other layout run on the machine. It is the release run of both
levels.

Partition
=========

The partition reproduced run P9 exactly. Its final netlist is identical to
run P9's byte for byte, and so is its final report (``worst slack max
27.22``, ``tns max 0.00``). The router went from 22,469 violations to 0 in
ten passes, with run P9's counts after every pass, in 68 minutes on 10
threads. The partition took 92 minutes from synthesis to its final report, and
the whole run 4 hours 44 minutes (``real 283m58.854s``).

Top
===

The partition's views written by the run (abstract and Liberty at SS, TT
and FF) are identical to those of run P9, and the top's synthesized netlist
is identical to run T9's apart from the source paths in its attributes.
Global placement then differed from its first step::

   R2  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00001731 HPWL: 941438212
   T9  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00002158 HPWL: 941449984

at the same thread count (12), so the top is a new layout and not run T9's.
The cause was not found; the partition's placement repeats exactly. After
global routing the setup slack was +21.35 ps (run T9: +21.85 ps), and the
router went from 12,306 violations to 0 in seven passes, in 45 minutes on
12 threads.

The new clock tree arrives later than run T9's. Read at SS in the repair
stage's session before any change, the figures are given in the following
table.

==========================================  ================  ================
Figure                                      T9                R2
==========================================  ================  ================
partition clock pins, mean                  267.6 ps          291.8 ps
top registers, latest                       525.9 ps          552.3 ps
leaf nets, falling edge in 490 to 530 ps    244               39
lockup latches, falling edge, latest        595.9 ps          627.3 ps
==========================================  ================  ================

The repair stage's clock round takes a late lockup latch only to a leaf net
whose falling edge lies between 455 and 510 ps, figures fixed from run
T9's tree. In run R2 it found 16 such nets (370 in run T12), moved 27
latches and found no early leaf within 40 um for 206::

   eco round: 16 clock nets with the falling edge in 455.0 510.0 ps
   eco round: 27 lockup latches moved to early clock nets
   eco round after repairs, before routing: setup 35.7 ps, hold 12.2 ps, slew violations 0

A copy of the round whose window follows the partitions' clock pins, with
run T9's offsets (187.4 to 242.4 ps behind the mean pin), was run up to
routing on run R2's database outside the flow. It found 46 nets and moved
65 latches, but the latest latch stayed at 627.3 ps, because the late
latches have no early leaf near them. It is not a fix and was not taken.

The rest of the repair stage ran as follows. The threshold swap found
nothing to do (setup +25.4 ps, hold -4.7 ps before it). The round buffered
36 input ports and split 10 nets over the slew limit, repaired hold with
185 buffers at 81 endpoints (411 in run T12) and routed its 380 changed
nets, from 13,079 violations to 0 in seven passes and 64 minutes on 8
threads. Before routing it estimated setup at +35.7 ps and hold at +12.2
ps. After routing, the hold step measured::

   eco hold before: setup -14.6 ps, hold 6.0 ps
   eco hold: 0 endpoints to repair

so the last step changed nothing, and the final report gave setup -7.05
ps at SS on one endpoint (``tns max -7.05``), with no hold miss. The
failing path runs from ``post_valid`` to the enable of clock gate
``_41497_``, through two of the round's hold buffers on the port's input
wire::

   hold9412/Y (BUFx2_ASAP7_75t_R)   9.06 fF   77.97 ps slew   62.67 ps
   input287/Y (BUFx2_ASAP7_75t_L)  10.24 fF   68.00 ps slew   59.29 ps
   -7.05   slack (VIOLATED)

The round repairs hold with a setup margin of zero and times its buffers
before their wires exist, and the stage repairs no setup after the round's
routing. In run T12 the same steps left +37.7 ps.

Sign-off
========

The partition's sign-off run ended as run S7 did, and the top's failed on
the two misses above::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants
   fail setup/func/SS: -0.00979 ns (at least 0), post_valid to _41497_/ENA; 2 of 15179 endpoints miss
   fail slew/func/TT: 62.282 ps (at most 60), scan_lockup_9_159/CLK; 3 of 6968 pins over
   SIGNOFF FAIL umq (not signed off): 26 passed; failed: slack, clocks; open: levels, goals

``scan_lockup_9_159`` is one of the latches that the round moved, 36.9 um
to ``clknet_4_4__leaf__23349_``. The project's own checks gave the
following (``make signoff`` exit status 2).

=====================================  ==============================  ==============================
Check                                  R2                              P9 and T12
=====================================  ==============================  ==============================
top setup at SS, sign-off              -9.8 ps (2 endpoints)           +43.2 ps (run S12)
top hold, sign-off                     +3.9 ps                         +4.0 ps (run S12)
top clock-pin slew at TT               62.3 ps                         47.3 ps (run S12)
top insertion to a partition pin, SS   272.0 ps (share 265 ps)         238.3 ps
flat setup at SS, func                 -10.0 ps                        +27.4 ps
flat hold at SS and FF                 +27.2 ps and +6.0 ps            +12.1 ps and +6.3 ps
flat skew at SS and FF                 160.5 ps and 72.8 ps            95.6 ps and 57.8 ps
flat insertion at SS                   590.3 ps                        499.6 ps
quarter-load and idle power            46.06% and 2.31%                46.05% and 2.30%
IR, top VDD and VSS (own map)          1.991% and 2.020%               1.991% and 1.986%
IR through a partition                 1.774% and 1.875%               1.772% and 1.867%
IR at sign-off, top                    1.51% and 1.62%                 1.51% and 1.62% (run S11)
gating, SLVT share                     99.88%, 2.44%                   99.88%, 2.48%
scan, four-state check                 4 and 16 chains shift, pass     pass
top mutants                            27 of 30                        27 of 30 (run S11)
=====================================  ==============================  ==============================

The routed top of run R2 is shown below (``scripts/layout_picture.py`` on
its final database), in the colours of the README's picture of run T12.

.. image:: umq_route_r2.png
   :width: 600

Release
=======

The partition of run R2 is the partition of release 1.0. Its top is not,
because run T12, the same flow's repair stage on run T9's placement, is
the best routed top: its sign-off leaves open only the partition's verdict
and the rate goal. The release's hand-off sets were written by ``make
views PART_RUN=R2 TOP_RUN=T12`` from a clean checkout of commit b6604d8,
with R2's partition files and T12's top files, and ``make views-check``
passed on them (``VIEWS PASS``). The abstracts, timing models and
constraints are byte for byte those written earlier from runs P9 and T12.
The partition's SPEF differs from run P9's only in its date line, and its
GDS in 996 bytes, which were not examined. The manifests name the commit,
a clean tree and each level's run.

Open after this run
===================

- The top's global placement does not repeat from run to run at a fixed
  thread count, so one ``make signoff`` builds a different top each time.
  The cause was not found.
- The repair round's latch window is fixed in picoseconds from run T9's
  tree. It must follow the tree it is given. A window that follows the
  partitions' clock pins was tried before routing and is not enough
  (above).
- The repair stage has no setup repair after the round's routing, and the
  round's hold repair works without a setup margin on wires that do not
  exist yet.
