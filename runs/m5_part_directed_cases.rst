==================================================================
Run M5: directed cases of the throughput change on the partition
==================================================================

"UMQ Protocol Models", sections 6.7 and 6.8, lists eight cases for the
build of "UMQ Partition Throughput Change", one for each rule that closed
a counterexample of the change list-pipeline model. Run M5 built them as
directed cases of the partition unit bench and ran each on the changed RTL
and on copies of it with one rule taken out. The RTL is that of the
partition branch at commit 44f70d7 (merged as 64e2e0a), with the bench of
commit 446271c. Its predecessor c6ef877 gave the same results in every
case, patch and stress seed that ran on both, and earlier RTL commits are
named where a result differs.

Cases and patches
=================

Each case is a ``+test`` of ``tests/part/part_tb.sv`` and runs in the
partition's sign-off as ``+test=change +seed=2``, which also runs
``+test=either`` (the rows of the select table of section 6.3 of the
change and decisions at offsets 0 to 14 from a later post). Each case ends
by draining the partition and inserting 512 headers, so that an index that
never comes back fails the case. The port timing that each case sweeps is
given in the following table.

================  ============  ==========================================================
Case              Rule          Traffic
================  ============  ==========================================================
``compare_hold``  stall 3       exact post on a window entry, wildcard post for the chain
                                head 0 to 8 cycles later, entries behind the chain head
``refill_drop``   stall 12      dead chain head behind a full window of 500 headers,
                                wildcard walk 0 to 8 cycles later, insertions on every
                                offered index, then a burst of traffic
``walk_stop``     stall 12      dead chain head with a walk 0 to 6 cycles later, walks
                                while exact posts let the refill append, then a burst
``kept_dead``     KEPT_DEAD     three dead chain entries at or behind the chain head, a
                                walk over them and a header 0 to 4 cycles after the walk,
                                then a burst
``end_bypass``    bypass 2      dead entry ahead of a live chain end, exact posts on
                                window entries, 40 rounds of changing chain length
``follow_rule``   bypass 3      dead chain end taken out by the pass, or by a walk, with
                                a header 0 to 10 cycles later, found by a walk
``pass_drop``     stall 7       four dead entries behind a live chain head, a walk over
                                them 0 to 8 cycles later
``free_rule``     stall 11      won entry released at once and its index taken again, exact
                                post for its key from 3 cycles before to 5 cycles after the
                                decision, then a burst on short buckets
================  ============  ==========================================================

A burst is 1,500 or 2,000 commands at full rate over a list of 40 to 300
headers, with posts aimed at stored keys and decisions and releases at
once.

Each patch in ``tests/faults/part`` removes one rule at the place that the
RTL labels with it. For stall 3 the RTL lets the refill commit in compare
and select cycles and searches the window again after such an append, so
``compare_hold.patch`` removes that second search. ``tests/faults/part/run.sh``
applies each patch to a scratch copy and runs every case with seed 1.

Results
=======

The outcome of each case on its own patch is given in the following table
(RTL 44f70d7). Every case passes on the design with seeds 1 to 12.

================  ===================  ==================================================
Case              Patch                On its patch
================  ===================  ==================================================
``compare_hold``  compare_hold.patch   fails (seed 1, cycle 1687), ``answer kind 0 entry
                                       3 ... expected candidate 4``
``refill_drop``   refill_drop.patch    passes (seeds 1 to 12)
``walk_stop``     walk_stop.patch      passes with seed 1, fails with seeds 2, 3 and 5 to
                                       11 (seed 3, cycle 29433, ``entry 317 offered
                                       while stored``)
``kept_dead``     kept_dead.patch      passes (seeds 1 to 12)
``end_bypass``    end_bypass.patch     fails (seed 1, cycle 203194), ``no quiet state
                                       reached``
``follow_rule``   follow_rule.patch    fails (seed 1, cycle 1922), ``answer kind 3 entry
                                       259 alt 1/3 dep 7, expected a wait (entry 2 held
                                       or claimed)``
``pass_drop``     pass_drop.patch      fails (seed 1, cycle 761), ``answer kind 3 entry 4
                                       alt 1/261 dep 13, expected a wait (entry 259 held
                                       or claimed)``
``free_rule``     free_rule.patch      passes with seed 1, fails with seeds 2, 3, 5, 6, 8
                                       and 10 to 12 (seed 3, cycle 21957, ``answer kind
                                       0 ... expected match 266``)
================  ===================  ==================================================

Six of the eight cases fail on their own patch, four of them with seed 1.
``pass_drop.patch`` also fails ``refill_drop``, ``walk_stop`` and
``kept_dead``, and ``walk_stop.patch`` fails ``free_rule`` with seed 1.
The sign-off's run ``+test=change +seed=2`` fails on all six of these
patches and passes on the design in 1.6 s, while seed 1 failed on four, so
the sign-off runs seed 2.

``kept_dead.patch`` and ``refill_drop.patch`` fail no case with seeds 1 to
12 of their own case (and, at 624e592, of ``kept_dead``, ``refill_drop``
and ``walk_stop`` and of stress seeds 1 to 24). This agrees with section
6.4 of "UMQ Protocol Models". Without KEPT_DEAD the waiting take-out is
dropped by stall 6, and a later pass takes the entry out. Without the
refill drop, stall 8 stops the refill once the chain head has moved, and
only an entry that is inserted again and becomes the chain head before the
walk ends shows the fault. The stress runs of the bench at 739cf20 did
fail once on each (seed 6 on ``kept_dead.patch``, seed 8 on
``refill_drop.patch``). The stress seeds that fail on each patch are given
in the following table.

===================  ===============================  ===============
Patch                739cf20 (bench 9610743)          624e592
===================  ===============================  ===============
compare_hold.patch   12 of 16                         not run
end_bypass.patch     16 of 16                         not run
free_rule.patch      2 of 16                          2 of 24
kept_dead.patch      1 of 16                          0 of 24
refill_drop.patch    1 of 16                          0 of 24
walk_stop.patch      15 of 16                         17 of 24
===================  ===============================  ===============

Faults on the design
====================

Every test of the bench passes on 44f70d7 with seed 1, and the seeded
stress run (``make part-seeds SEEDS=200``) passes on all 200 seeds (28.4
million cycles in 68 s). The partition branch's earlier commits failed as
given in the following table. From f253816 on, a quarter of the aimed
posts take the youngest entry (bench commit 0fa8447), so the same seed
draws other traffic.

=========  =============  =====================================================
RTL        Seeds failing  First failure of one seed
=========  =============  =====================================================
1340b75    27 of 200      seed 80, cycle 344, ``ANS_NONE`` for entry 6
0d7ae13    159 of 200     seed 1, cycle 92460, wildcard post answered with
                          entry 265, which it does not match
7bc433a    6 of 200       seed 44, cycle 4394, ``ANS_NONE`` for entries 16, 291
                          and 33 of the post's key
cc281d0    44 of 200      seed 8, cycle 16629, entry 43 offered while stored
52b7e15    42 of 200      seed 82, cycle 5908, entry 43 freed twice
dc88fac    42 of 200      as at 52b7e15
f253816    45 of 200      seed 1, cycle 27291, ``ANS_NONE`` for entry 77
624e592    0 of 200       none
c6ef877    0 of 200       none
44f70d7    0 of 200       none
=========  =============  =====================================================

Up to 624e592 three tests failed on the design. An exact post whose oldest
eligible entry is held for a pending wildcard post waited for the decision
instead of answering ``ANS_EITHER`` (sections 6.3 and 6.4 of the change),
which failed ``+test=either`` and ``+test=decision``::

   ERROR cycle 1497: X2 free: post not answered while a decision is pending

Renumbering answers came one edge late with no dead entry anywhere (four
cycles from the send, against two edges after the input register), which
failed ``+test=renumber``::

   ERROR cycle 739: renumbering answer 4 edges after the send

Meetings in the seeded runs
===========================

``tests/part/part_pins.sv`` counts the cycles in which two units meet at
one entry, and ``make part-seeds`` adds them up. The counts of the 200
seeds at 44f70d7 are given in the following table.

=======================================================  ==========  =====
Meeting                                                  Cycles      Seeds
=======================================================  ==========  =====
refill commit beside an insertion at the chain end       61          44
refill takes out a dead entry or one under unlink        24,091      200
refill drops the pass (stall 7)                          14,997      199
pass take-out of the chain end beside an insertion       21          19
walk take-out drops the pass (stall 7)                   5,544       200
walk take-out of the chain end beside an insertion       0           0
dead entry met while a walk take-out is pending          1,768,507   200
exact unlink beside an insertion into its bucket         6,208       200
engine commit beside an insertion into its bucket        2,830       197
exact unlink and engine in one bucket                    9,069       199
freeing held by a walk or engine address (stall 11)      14,511,209  200
take-out dropped (stall 6)                               0           0
renumbering over a dead entry                            0           0
refill read dropped (stall 8)                            289         94
window compare in a refill commit cycle                  216,754     200
=======================================================  ==========  =====

Freeing is held in 51% of all cycles. A walk's take-out of the chain end
beside an insertion is reached only in ``follow_rule`` (once), no take-out
is dropped by stall 6, and no seed renumbers over a dead entry.

Characterisation
================

``make part-characterise`` (34 s, of which 12 s run) measures at the
partition's ports the figures that sections 9.2 to 9.5 of the change
derive on paper. Operations are posts and insertions, counted over the
last three quarters of 24,000 cycles, and the dead count is sampled from
the partition's register in every cycle of that window. Posts and
insertions go out as fast as the credits allow, so a rate can exceed one
operation every two cycles. In the worst order each post takes the
youngest live entry older than the pass's read address, or the chain end
while the pass is idle. The figures of case X6 at c6ef877 are given in
the following table, as operations a cycle with the mean and largest dead
count.

=======  ===================  ===================  ===================
Headers  Random               One bank             Worst order
=======  ===================  ===================  ===================
128      0.547, 137 / 177     0.516, 44 / 93       0.547, 110 / 166
256      0.523, 239 / 257     0.506, 43 / 99       0.507, 226 / 257
320      0.481, 188 / 193     0.453, 188 / 193     0.473, 177 / 193
352      0.448, 157 / 161     0.413, 156 / 161     0.451, 146 / 161
384      0.410, 126 / 129     0.373, 126 / 129     0.419, 120 / 129
416      0.355, 94 / 97       0.323, 94 / 97       0.376, 89 / 97
448      0.290, 63 / 65       0.264, 63 / 65       0.329, 58 / 65
480      0.187, 32 / 33       0.172, 32 / 33       0.233, 29 / 33
500      0.087, 12 / 13       0.082, 12 / 13       0.104, 12 / 13
=======  ===================  ===================  ===================

In the random and worst orders dead entries fill every index that is not
live from 256 headers on, and in the one-bank order from 320 headers. The
rate falls below one operation every two cycles from 320 headers in every
order, against about 350 (random), 290 (one bank) and 250 (worst
order) on paper. The other figures at c6ef877 are given in the following
table.

================================  =====================================================
Figure                            Measured
================================  =====================================================
Y8, 300 headers                   0.038 operations a cycle, dead count 197 / 201
X7, five orders                   walks of 378 to 384 cycles over 292 live and 86 to 92
                                  dead entries, 122 to 130 of 191 to 194 headers
                                  inserted during the walk (63 to 68%)
X9, one bucket, 64 or 300         0.572 operations a cycle
headers
X8                                6.04 cycles a wildcard post, no ``ANS_EITHER``
X11, 300 headers                  1.00, 1.18 and 1.42 cycles a live entry with 0, 42 and
                                  60 dead entries in the walk
V19, 508 headers                  5.0 to 5.1 cycles a header with the next command two
                                  cycles after each answer, every answer within 3 cycles
                                  of its command
wildcard latency, send to answer  3 cycles from the window, also with ``ANS_EITHER``,
                                  16, 106 and 406 cycles for a walk to chain places 10,
                                  100 and 400
================================  =====================================================

After the area changes
======================

The patches were applied again to the RTL of 311c39b, after the area and
timing changes of run P11, with ``follow_rule.patch`` regenerated for the
held words that now follow the cycle's one commit. With seed 1,
``compare_hold``, ``end_bypass``, ``follow_rule`` and ``free_rule`` fail on
their own patches (``free_rule`` at cycle 21395 with an exact post
answered ``ANS_NONE``), and ``pass_drop`` and ``walk_stop`` now pass on
theirs. The sign-off's run ``+test=change +seed=2`` fails on the patches
of ``compare_hold``, ``end_bypass``, ``follow_rule``, ``pass_drop`` (cycle
58202) and ``walk_stop`` (cycle 175952), but passes on
``free_rule.patch``, which only the ``free_rule`` case with seed 1 catches.
The sign-off does not run that case with seed 1, so on this RTL its runs
no longer see the removal of stall 11's freeing rule. ``kept_dead.patch``
and ``refill_drop.patch`` fail nothing with seeds 1 to 3, as before.

Not covered
===========

The seeded runs cannot reach dead entries at a renumbering on this RTL,
because ``busy`` stays high while the dead count is not zero and the top
renumbers only with ``busy`` low. In case X8 each decision is sent as soon
as its post is answered, and the posts are answered without
``ANS_EITHER``, so X8's rate does not show the answer of section 6.4 that
``+test=either`` checks with decisions held. With the bench of commit 446271c at c6ef877,
the partition's coverage check passes (98.3% of lines and 98.2% of
branches with the unit bench). Its mutant check passes at 44f70d7 with 28
of 30 caught (one proved equivalent) and 15 of 20 in control logic,
against bars of 85% and 70%. The survivors are mutants 9 and 24, and 92,
94, 98, 105 and 108 in control logic. At c6ef877 it caught 29 of 30, and draw
24 was a different mutant (a bit of the retire place's entry, caught).
Survivor 24 lies in the take-out word of case Y29, added at 44f70d7. The
partition's sign-off runs of the unit bench take about 3.3 s together
(``all`` 1.5 s, ``refill`` 0.1 s twice and ``change`` 1.6 s).
