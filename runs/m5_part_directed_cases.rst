==================================================================
Run M5: directed cases of the throughput change on the partition
==================================================================

"UMQ Protocol Models", sections 6.7 and 6.8, lists eight cases for the
build of "UMQ Partition Throughput Change", one for each rule that closed
a counterexample of the change list-pipeline model. Run M5 built them as
directed cases of the partition unit bench and ran each on the changed RTL
and on copies of it with one rule taken out. The RTL is that of the
partition branch at commit 7bc433a (merged as 191e611), with the bench of
commit 9d4676c. Earlier RTL commits are named where a result differs.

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

The outcome of each case on its own patch and on the design is given in
the following table (seed 1, RTL 7bc433a).

================  ===================  ==========  ==================================================
Case              Patch                On design   On its patch
================  ===================  ==========  ==================================================
``compare_hold``  compare_hold.patch   pass        fails, ``answer kind 0 ... expected candidate
                                                   259`` (cycle 3440)
``refill_drop``   refill_drop.patch    pass        passes
``walk_stop``     walk_stop.patch      pass        fails, ``answer kind 2 entry 57 ... expected
                                                   candidate 304`` (cycle 17809)
``kept_dead``     kept_dead.patch      pass        passes
``end_bypass``    end_bypass.patch     pass        fails, ``no quiet state reached`` (cycle
                                                   201257)
``follow_rule``   follow_rule.patch    pass        fails, ``answer kind 3 entry 3 alt 1/259 dep 6,
                                                   expected a wait (entry 258 held or claimed)``
                                                   (cycle 2209)
``pass_drop``     pass_drop.patch      pass        fails, ``answer kind 3 entry 4 alt 1/5 dep 13,
                                                   expected a wait (entry 259 held or claimed)``
                                                   (cycle 778)
``free_rule``     free_rule.patch      pass        fails, ``answer kind 0 ... expected match 8``
                                                   (cycle 22057)
================  ===================  ==========  ==================================================

Six of the eight cases fail once on their own patch. Four patches also
fail other cases. ``end_bypass.patch`` fails ``refill_drop``, ``walk_stop``,
``kept_dead`` and ``free_rule`` (no quiet state), ``pass_drop.patch``
fails ``kept_dead`` and ``free_rule``, and ``compare_hold.patch`` and
``walk_stop.patch`` fail ``free_rule`` in its burst. Before the burst was
added, ``free_rule`` failed on its patch at 1340b75 but not at 0d7ae13 or
7bc433a.

``kept_dead.patch`` and ``refill_drop.patch`` fail no case, also over seeds
1 to 12 of ``kept_dead``, ``refill_drop`` and ``walk_stop``, and no seeded
stress run at 7bc433a (seeds 1 to 24). This agrees with section 6.4 of
"UMQ Protocol Models". Without KEPT_DEAD the waiting take-out is dropped
by stall 6, and a later pass takes the entry out. Without the refill drop,
stall 8 stops the refill once the chain head has moved, and only an entry
that is inserted again and becomes the chain head before the walk ends
shows the fault. The stress runs of the bench at 739cf20 did fail once on
each (16 seeds each, bench of commit 9610743), as given with the other
patches in the following table.

===================  ===============  ===============
Patch                739cf20          7bc433a
===================  ===============  ===============
compare_hold.patch   12 of 16         not run
end_bypass.patch     16 of 16         not run
free_rule.patch      2 of 16          5 of 24
kept_dead.patch      1 of 16          0 of 24
refill_drop.patch    1 of 16          0 of 24
walk_stop.patch      15 of 16         not run
===================  ===============  ===============

At 739cf20 seed 6 failed on ``kept_dead.patch`` (an exact post answered
``ANS_NONE`` for entry 267) and seed 8 on ``refill_drop.patch`` (an exact
post answered with entry 84 instead of 338). Seeds 1 to 24 pass on the
design at 7bc433a.

Faults on the design
====================

``+test=either`` fails on the design. An exact post whose oldest eligible
entry is held for a pending wildcard post waits for the decision instead
of answering ``ANS_EITHER`` (sections 6.3 and 6.4 of the change)::

   ERROR cycle 1497: X2 free: post not answered while a decision is pending

The same wait fails ``+test=decision``, and so ``+test=all``. Section 15
of the change, as corrected at cc281d0, lists this wait among the parts
that the RTL does not build. Renumbering
answers come one edge late with no dead entry anywhere (four cycles from
the send, against two edges after the input register), which fails
``+test=renumber``::

   ERROR cycle 739: renumbering answer 4 edges after the send

The seeded stress run (``make part-seeds SEEDS=200``, 25.0 million cycles
in 77 s) fails on 6 of 200 seeds at 7bc433a (43, 44, 95, 171, 195 and
197), each with an exact post that misses or skips a stored entry. Seed
44 fails at cycle 4394, where an exact post for key 0 is answered
``ANS_NONE`` while entries 16, 291 and 33 hold that key and were inserted
before it. At 0d7ae13, 159 of 200 seeds failed, mostly on wildcard answers
with entries that the post does not match, and at 1340b75 27 of 200
failed on exact posts. Every failing seed stays in the target's range as a
listed case.

The partition branch's next commit, cc281d0 (merged as 324cef9), changes
the freeing rule, the pass and renumbering. On it ``walk_stop`` and
``free_rule`` fail on the design in their bursts. In ``walk_stop`` (seed 1,
cycle 29011) a wildcard post is answered with entry 71 and sequence number
41411, from the entry's earlier life, while the entry now holds number
41713 and an older eligible entry 77 is stored. The stress run fails on 44
of 200 seeds (21.2 million cycles in 85 s). Ten of them free a stored
entry (seed 8, cycle 16629, ``entry 43 offered while stored``), thirteen hang
(``no quiet state reached``, seed 32 first), and the rest answer younger
entries than the reference or miss stored ones. At 52b7e15 (merged as
5f58194) the same two cases fail, and 42 of 200 seeds (20.5 million cycles
in 76 s). Seed 82 frees entry 43 twice, and its second offer comes at cycle
5908, four cycles after a new header took the index. The patches apply to
cc281d0 and 52b7e15 but were not run on them.

Not covered
===========

The seeded runs cannot reach dead entries at a renumbering on this RTL,
because ``busy`` stays high while the dead count is not zero and the top
renumbers only with ``busy`` low. The partition's coverage check
(``signoff run signoff/umq_part.toml --only coverage`` at 52b7e15) fails
on its run ``+test=all +seed=1`` for the exact post that waits instead of
answering ``ANS_EITHER``, and its mutant check will fail the same way. No
mutant run was made, because the bench does not pass on the RTL. The partition's sign-off runs of the unit bench
take about 4 s together at 7bc433a (``all`` about 1.8 s, ``refill``
0.17 s twice and ``change`` about 1.8 s), added up from their tests run one
at a time, since ``all`` and ``change`` stop at their first failure.
