=====================================================
Run T12: lockup latches on balanced leaves, then hold
=====================================================

Run T11 left two misses at the top, both at the scan lockup latches. Hold
missed by 5.0 ps at FF on five latch data pins, and the flat clock tree was
131.6 ps wide at SS because three latches beside the partition ports found
no early leaf net within 40 um. The round's own log and the routed
database of run T11 gave two causes:

- The round took a clock net as a leaf only if every load was a register.
  Clock tree synthesis adds balancing loads to leaves (``clkload221``, a
  ``BUFx2`` with no output, on ``clknet_4_7_0__23320_``), so 288 of the
  370 leaf nets whose falling edge lay in the window were passed over.
  ``scan_lockup_u_part1_0`` lay 1.2 um from one of them and went unmoved.
- The round times its changes before routing, on the parasitics of the old
  routes, which hold no wire to a moved latch. ``scan_lockup_15_218`` moved
  29 um to ``clknet_3_1_0__23297_`` and its clock pin then saw 17.6 ps of
  wire delay at FF and 54 ps of slew.

Changes
=======

Run T12 is run T9's routed database taken through the repair stage of
commit cf19d8f. The round now ignores loads that drive nothing when it tests
a leaf, and gives each moved latch's clock pin a hold uncertainty of 8 ps
plus 0.6 ps for each micron to the net's nearest sink (at least 4 ps), so
that hold repair leaves room for the wire. The round's lines::

   eco round: 370 clock nets with the falling edge in 455.0 510.0 ps
   eco round: 134 lockup latches moved to early clock nets
   [INFO RSZ-0032] Inserted 411 hold buffers.
   eco round after repairs, before routing: setup 33.9 ps, hold 12.0 ps, slew violations 0

Every late latch moved, the three of run T11 among them, at a median of
1.2 um and at most 36.3 um from its new net. The router went from 13,046
violations to 0 in seven passes. The final report still gave one hold
miss, ``scan_lockup_5_114/D`` at -4.96 ps at FF, a latch moved 5.8 um
whose clock pin saw 13.1 ps of wire delay and 40.8 ps of slew. The
allowance follows distance, and this wire did not.

A repair after routing was therefore added to the stage
(``flow/umq/eco_hold.tcl`` and ``flow/umq/eco_hold_apply.tcl``). The
first extracts the routed result, as ``eco.tcl`` does, and lists every
endpoint within 5 ps of a hold miss with the number of ``BUFx2`` cells it
needs at 8 ps each. The second puts them in ahead of the pin in a session
of its own, because extraction drops the router's min-area patches from
the database in memory, and routes the changed nets::

   eco hold before: setup 33.8 ps, hold -4.9 ps
   eco hold: scan_lockup_5_114/D at -4.9 ps takes 2 buffers
   eco hold: scan_lockup_4_106/D at 3.9 ps takes 1 buffers
   eco hold: scan_lockup_0_18/D at 4.7 ps takes 1 buffers
   eco hold: 4 buffers at 3 endpoints

The router again went from 12,993 violations to 0, in seven passes and 74
minutes on 8 threads, for 4 buffers. It counted as many violations after
its first pass as in the round, which suggests that computing pin access
again makes it rework the whole die. That was not checked. The round's
own route had taken 88 minutes, partly beside run R1. The final report
then gave setup +37.7 ps at SS and hold +4.7 ps, with no hold miss.

Run T12 ran the scripts of commit cf19d8f from a work tree in which the
two hold steps and the final stage were started by hand, in the order in
which ``make top-final`` runs them, on the round's output.

Results
=======

Sign-off run S11 on run T12 passed every timing check at every corner and
in both modes. It reported slack as failed only because the pending row of
run S10's hold miss had nothing left under it, and with the row removed
the slack check passes (36 of 36 items). The flat checks on runs P9 and
T12 pass at SS and FF in both modes. The figures of the runs are given in
the following table.

===========================================  ================  ================
Figure                                       T11 (run S10)     T12 (run S11)
===========================================  ================  ================
setup at SS                                  +39.7 ps          +43.2 ps
hold at FF                                   -5.0 ps, 5        +4.0 ps
hold at SS                                   -                 +10.2 ps
slew at SS, worst                            316.7 ps          317 ps
clock pin slew at TT, worst                  55.2 ps           47.3 ps
IR drop at workload power, VDD / VSS         1.62% at worst    1.51% / 1.62%
flat skew at SS / FF                         131.6 / 58.0 ps   95.6 / 57.8 ps
flat insertion at SS                         536.1 ps          499.6 ps
flat hold at SS / FF                         - / -5.0 ps       +12.1 / +6.3 ps
flat setup at SS                             met               +27.4 ps
quarter-load power                           46.04%            46.05%
===========================================  ================  ================

The top's lockup latches now open at 440.3 to 483.2 ps at SS in the flat
check, and the flat skew is set inside the partitions, between their
earliest flops (404.0 ps) and their own lockup latches (499.6 ps). Sign-off
run S11 ended with SIGNOFF FAIL on the stale pending row. Sign-off run
S12, on the same database with the row removed (commit 2faacc9), ends::

   SIGNOFF OPEN umq (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt

The levels check is open because the partition is OPEN, and the goals
check on the rate goal. Those are the top's only open items.

Not checked
===========

The repair stage of commit cf19d8f has run only on run T9's routed
database, as T11's did. A route of the top made anew by ``make signoff``
would take the same steps on a database that none of these runs has seen.
The partition was not changed and keeps sign-off run S7.
