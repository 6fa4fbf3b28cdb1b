==================================================================
Run M5: directed cases of the throughput change on the partition
==================================================================

"UMQ Protocol Models", sections 6.7 and 6.8, lists eight cases for the
build of "UMQ Partition Throughput Change", one for each rule that closed
a counterexample of the change list-pipeline model. Run M5 built them as
directed cases of the partition unit bench and ran each on the changed RTL
and on copies of it with one rule taken out. The RTL is that of the
partition branch at commit 0d7ae13 (merged as 93aebb9), with the bench of
commit d81742a. Earlier RTL commits are named where a result differs.

Cases and patches
=================

Each case is a ``+test`` of ``tests/part/part_tb.sv`` and runs in the
partition's sign-off as ``+test=change +seed=1``, which also runs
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
``follow_rule``   bypass 3      dead chain end, a header 0 to 10 cycles later, found by a
                                walk
``pass_drop``     stall 7       four dead entries behind a live chain head, a walk over
                                them 0 to 8 cycles later
``free_rule``     stall 11      won entry released at once, exact post for its key from
                                3 cycles before to 5 cycles after the decision
================  ============  ==========================================================

A burst is 1,500 commands at full rate over a list of 120 to 300 headers,
with posts aimed at stored keys and decisions and releases at once.

Each patch in ``tests/faults/part`` removes one rule at the place that the
RTL labels with it. For stall 3 the RTL lets the refill commit in compare
and select cycles and searches the window again after such an append, so
``compare_hold.patch`` removes that second search. ``tests/faults/part/run.sh``
applies each patch to a scratch copy and runs every case with seed 1.

Results
=======

The outcome of each case on its own patch and on the design is given in
the following table (seed 1, RTL 0d7ae13).

================  ===================  ==========  ==================================================
Case              Patch                On design   On its patch
================  ===================  ==========  ==================================================
``compare_hold``  compare_hold.patch   pass        fails: ``answer kind 0 ... expected candidate
                                                   259`` (cycle 3440)
``refill_drop``   refill_drop.patch    pass        passes
``walk_stop``     walk_stop.patch      pass        fails: ``answer kind 2 entry 57 ... expected
                                                   candidate 304`` (cycle 17809)
``kept_dead``     kept_dead.patch      pass        passes
``end_bypass``    end_bypass.patch     pass        fails: ``no quiet state reached`` (cycle
                                                   201257)
``follow_rule``   follow_rule.patch    pass        fails: ``answer kind 3 entry 3 alt 1/259 dep 6,
                                                   expected a wait (entry 258 held or claimed)``
                                                   (cycle 2209)
``pass_drop``     pass_drop.patch      pass        fails: ``answer kind 3 entry 4 alt 1/5 dep 13,
                                                   expected a wait (entry 259 held or claimed)``
                                                   (cycle 778)
``free_rule``     free_rule.patch      pass        passes at 0d7ae13 (seeds 1 to 4). At 1340b75 it
                                                   failed: ``answer kind 1 entry 0 ... expected
                                                   none`` (cycle 865)
================  ===================  ==========  ==================================================

Six of the eight cases fail once on their own patch. Three patches also
fail other cases: ``end_bypass.patch`` fails ``refill_drop``, ``walk_stop``
and ``kept_dead`` (no quiet state), and ``pass_drop.patch`` fails
``kept_dead`` and ``walk_stop``.

``kept_dead.patch`` and ``refill_drop.patch`` fail no case, also over seeds
1 to 12 of ``kept_dead``, ``refill_drop`` and ``walk_stop``. This agrees
with section 6.4 of "UMQ Protocol Models". Without KEPT_DEAD the waiting
take-out is dropped by stall 6, and a later pass takes the entry out.
Without the refill drop, stall 8 stops the refill once the chain head has
moved, and only an entry that is inserted again and becomes the chain head
before the walk ends shows the fault. The seeded stress runs of the bench at 739cf20 did fail on both (seed 6 on
``kept_dead.patch``, an exact post answered ``ANS_NONE`` for entry 267,
and seed 8 on ``refill_drop.patch``, an exact post answered with entry 84
instead of 338), and on every other patch, as given in the following table
(16 seeds each, bench of commit 9610743).

===================  ===============
Patch                Seeds failing
===================  ===============
compare_hold.patch   12 of 16
end_bypass.patch     16 of 16
free_rule.patch      2 of 16
kept_dead.patch      1 of 16
refill_drop.patch    1 of 16
walk_stop.patch      15 of 16
===================  ===============

Faults on the design
====================

``+test=either`` fails on the design. An exact post whose oldest eligible
entry is held for a pending wildcard post waits for the decision instead
of answering ``ANS_EITHER`` (section 6.3 and 6.4 of the change)::

   ERROR cycle 1497: X2 free: post not answered while a decision is pending

The same wait fails ``+test=decision``, and so ``+test=all``. Renumbering
answers come one edge late with no dead entry anywhere (four cycles from
the send, against two edges after the input register), which fails
``+test=renumber``::

   ERROR cycle 739: renumbering answer 4 edges after the send

At 0d7ae13 the window select also answers entries that the post does not
match. ``+test=random`` seed 1 fails at cycle 9649, where a wildcard post
for key 0000000100000005 with mask 0000ffff00000000 is answered with entry
356 (key 0001000300000002) while entry 61 matches and is claimed, and
``+test=refill`` seed 1 fails at cycle 4726 with entry 257 answered again
after its match. The seeded stress run (``make part-seeds SEEDS=200``)
fails on 159 of 200 seeds at 0d7ae13 and on 27 of 200 at 1340b75, where
exact posts missed stored entries (seed 80, cycle 344, ``ANS_NONE`` for
entry 6, inserted at cycle 324). The seeds that failed at 1340b75 are 8,
13, 19, 23, 27, 40, 42, 43, 46, 62, 65, 69, 77, 80, 96, 108, 112, 114, 116,
130, 132, 137, 151, 158, 160, 162 and 163, and seed 163 failed at 739cf20
too. Every failing seed stays in the target's range as a listed case.

Not covered
===========

The seeded runs cannot reach dead entries at a renumbering on this RTL,
because ``busy`` stays high while the dead count is not zero and the top
renumbers only with ``busy`` low. No mutant run was made, because the bench
does not pass on the RTL. The partition's sign-off runs of the unit bench
take about 4 s together at 1340b75 (``all`` 2.0 s, ``refill`` 0.15 s
twice, ``change`` 1.6 s), measured from their tests run one at a time.
