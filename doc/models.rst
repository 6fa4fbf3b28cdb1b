=====================
UMQ Protocol Models
=====================

The ordering rules of UMQ are checked by two Murphi models before the
partition RTL is written. The messages model holds the top and two
partitions and every message between them. The list-pipeline model runs one
partition's two lists cycle by cycle, with both banks, the write buffers
and the bypass. Both are explicit-state models for the Rumur checker
(Debian package ``rumur``), which generates a C verifier. ``make model``
builds and runs them outside CI.

1. Running the models
=====================

``make model`` generates each verifier, compiles it with ``-O2 -mcx16``
and runs it on 4 threads with a limit of 300 seconds. A model fails the
target when the verifier reports an error or is cut off by the limit. The
target then clears each rule switch of section 4, one at a time, and fails
unless every cleared switch gives a counterexample, so that every property
is shown to be able to fail. Rumur's own deadlock check is set to
``stuck``, and each model states a liveness property that catches a state
from which the model can never become idle again.

The list-pipeline model runs twice, with one and with two writes in each
bank's write buffer. The last run, on 2 threads, gave the following
results.

=================================  ===========  ===========  ======
Model                              States       Rules fired  Time
=================================  ===========  ===========  ======
messages                           4,231,922    14,746,186   189 s
list pipeline, buffer of 1 write   2,350,693    7,550,950    117 s
list pipeline, buffer of 2 writes  2,268,313    7,426,470    115 s
=================================  ===========  ===========  ======

The eleven rule-switch runs take about two minutes together, and the whole
target about ten minutes on 2 threads.

2. Messages model
=================

2.1 Scope
---------

The model holds the top's header ingress, its insertion queues, credits,
free-index queues, descriptor store, tracking table, wildcard select and
egress, and the partitions' command queues, entries, reservations and
unlinks. Headers and posts are accepted in any order and any interleaving,
exact and wildcard, up to the limits below.

The sizes are given in the following table.

==============================  =======  =================================
Item                            Model    Design
==============================  =======  =================================
partitions                      2        4
entries per partition           2        512
free indices held by the top    2        2
insertion queue at the top      2        2
insertion and post credits      1 and 1  ``PART_INS_DEPTH``,
                                         ``PART_POST_DEPTH``
tracking slots                  2        16
headers                         3        unlimited
posts                           3        unlimited
keys                            3        2^64
==============================  =======  =================================

Keys 0 and 2 hash to partition 0 and key 1 to partition 1. A post is exact
for key 0 or 1, wildcard for every key, or wildcard for keys 0 and 1 only,
so that a partition can hold an entry that a wildcard does not match.

2.2 Properties
--------------

The expected outcome of every post is computed when the post is accepted,
from the order of acceptance alone, as the interface specification
(section 4.1) defines it. The checks are the following.

==================================  ==============================================
Check                               Fails when
==================================  ==============================================
earliest eligible header            a result carries another descriptor than the
                                    expected header's, or a post misses while a
                                    header is eligible
header held once                    a header sits in two places (queue, command,
                                    stored or reserved entry)
no header lost                      with every post finished, the stored headers
                                    differ from the expected ones
unexpected message                  an answer arrives out of post order or for no
                                    waiting post, a match answers a wildcard or a
                                    candidate an exact post, a decision finds not
                                    exactly one reservation, a release finds an
                                    entry that is not unlinked, an insertion names
                                    an entry that was not offered, a queue overflows
credit                              a credit falls below zero
deadlock                            a state has no successor and the block is
                                    not idle
liveness                            from some state no path finishes every post
==================================  ==============================================

Outcomes leave from the head of the tracking table only, so the order of
outcomes follows from the model's structure, and the check above covers
what each outcome carries.

2.3 Left out
------------

The model leaves out the following. The hash stage is folded into header
acceptance, since a header there is held back from posts exactly as one in
an insertion queue. Decisions and releases act on the partition as they are
sent, and answers reach the top at once. Sequence numbers do not wrap, so
the sequence stall and renumbering are not covered. The hash-seed write,
configuration packets, the result and miss handshakes and the descriptor
SRAM timing are absent. A partition finds its oldest eligible entry in one
step, so the window and the walk are left to the list-pipeline model. With
three posts the limit of four reservations per partition is never reached.

2.4 Decisions
-------------

The writer had to decide the following, and the specification must state
each of them.

- A header is accepted only while every partition's credit is at least
  one. The credit is the partition's free entries less the headers
  accepted for it and not yet inserted, and a credit returns when the top
  sends the entry's release.
- A post is sent to a partition only when no header older than its stamp
  is still in that partition's insertion queue at the top. In the
  partition, an insertion may pass a waiting post, and a post is searched
  only after every insertion that arrived ahead of it.
- Decisions and releases reach a partition in the order in which the top
  sends them, and a decision arrives before the top can reuse its tracking
  slot. Otherwise a late decision can meet a new reservation with the same
  slot.
- A release can arrive before the winner's unlink is written. The entry
  returns to the free set only when both have happened.
- Free indices are offered as soon as the top has room. A later offer only
  delays an insertion.

3. List-pipeline model
======================

3.1 Scope
---------

The model runs one partition cycle by cycle. Each rule firing is one clock
cycle, in which the environment may present one command (an insertion or a
post, at most one every two cycles) and, for a wildcard candidate found in
that cycle, a win or a loss. Everything else in the cycle is determined by
the state.

The sizes are given in the following table.

==============================  =========================  ==============
Item                            Model                      Design
==============================  =========================  ==============
entries                         4, bank = index mod 2      512 in 2 banks
buckets                         2                          256
stored entries at the start     3, in arrival order,       any
                                every choice of keys
window                          1 to 3 entries, each a     ``WINDOW_DEPTH``
                                start choice, holding      (8)
                                the oldest at the start
insertions                      1 (entry 3)                unlimited
posts                           3, any mix                 unlimited
write buffer per bank           1 write, 2 in a second     see the
                                run                        partition
                                                           design
pending unlinks                 2                          6 slots
==============================  =========================  ==============

Keys 0 and 2 lie in bucket 0 and key 1 in bucket 1. Posts are exact for
any key, wildcard for every key, or wildcard for keys 0 and 2, which walks
past entries of both buckets. The entry index is the sequence number.

3.2 One cycle
-------------

An exact post reads its bucket-head word and walks the bucket list. A
wildcard post compares the window's entries in one step. When none is
eligible and entries lie beyond the window, it walks the arrival list from
the last window entry whose unlink is not decided, following that entry's
link without a compare, or from the list head when there is none. A walk
reads one entry a cycle. The entry read in one cycle is compared in the
next, when its next link, taken through the bypass, becomes the next
address. A walk stops at the first eligible entry, at the tail, or at the
first entry that is not older than the stamp.

An entry whose unlink is decided stays in the window, excluded from the
compare, for one more cycle and then until the first cycle in which no
search can start. A search can start in the search cycle of a wildcard
post and in every cycle in which a wildcard post waits at the head of the
queue while the engine is idle or walking. An insertion is appended to the
window when the window holds the whole list and has room. Otherwise a
window with room takes the next entry beyond its last one, stepping over
entries under unlink.

An insertion reads the bucket-head word, writes it in the next cycle and
issues the new entry's word and the links of the old arrival and bucket
tails. An unlink reads the entry's own links, reads and writes the
bucket-head word, updates the arrival-list flops and issues up to four
neighbour links. Issued link writes enter the bank's write buffer in order
as space allows. A read sees the newest buffered write to the same word.

Each bank has one port for its key, arrival and bucket words. The order at
a bank port is given in the following table.

=========  ==================================================
Priority   Access
=========  ==================================================
1          write from a full write buffer, the walk waits
2          walk read
3          unlink read of the entry's own links
4          write from the write buffer
=========  ==================================================

The bucket-head port serves one access a cycle. A read-modify-write holds
it for its write in the next cycle. The reads are served in the order
unlink, insertion, post.

3.3 Properties
--------------

The checks are the following.

==================================  ==============================================
Check                               Fails when
==================================  ==============================================
earliest eligible header            a walk ends on another entry than the oldest
                                    eligible one, or on none while one exists
matched twice                       a walk ends on an entry that is already
                                    matched (review finding O2)
list integrity                      between operations, either list read through
                                    the buffers does not hold exactly the linked
                                    entries in sequence order with consistent
                                    backward links, head and tail (finding L5)
no header lost                      when idle, the linked entries differ from the
                                    expected ones
insertion rate                      an insertion waits two cycles in a row for
                                    write-buffer space
liveness                            from some state the pipeline can never become
                                    idle again
==================================  ==============================================

3.4 Left out
------------

The window compare and select take one step, and a refill takes one step
without using a port. Removals are made together, not one a cycle.
Entries are not reused, so a stale pointer to a freed and reinserted entry
is not covered. The messages model covers reuse, and
a release reaches the partition at least four edges after the match. Decisions are
given in the compare cycle and reservations are not held. The bucket-head
cache, the bucket-in-use map and the initializer are absent, and head
words are written without a buffer. The read that a walk issues in the
cycle of a compare hit is not modelled. One insertion is the smallest size
at which insertion and unlink collide on a list end.

3.5 Decisions
-------------

The writer had to decide the following.

- An unlink is in flight from the cycle its match is decided until its
  last link write is in a write buffer.
- An insertion checks both tails at its head write. When either is in
  flight, it drops the head word and reads it again later.
- An insertion links after its tails from its head write until its last
  link write is in a buffer, and an unlink of either tail waits for that.
- A post is searched only after every insertion older than its stamp has
  issued all its writes. An insertion that arrived after the post may run
  during the walk.
- Copies held across cycles (the post's head word, the unlink's own links)
  are not refreshed by later writes, because the design specification
  states no such bypass.
- An entry that waits for its removal from the window is neither a
  candidate of the window compare nor the start of a walk beyond the
  window. Its links are still followed by a walk that reaches it.

4. Rule switches
================

Each model names its rules as constants. The counterexample that each
cleared switch gives is listed in the following table, together with the
bench run that covers the same case.

====================  =================================  ================================  ================
Switch                Rule                               Counterexample when cleared       Bench run
====================  =================================  ================================  ================
``CREDIT_RULE``       header accepted only while every   third header for a full           ``test=full``
                      credit is at least one (L1)        partition waits for an entry,
                                                         the post that would free one
                                                         waits behind it: deadlock
``POST_ORDER_RULE``   post sent only after every older   post reaches the partition        ``test=collide``
                      header for that partition (O3)     first and misses
``RELEASE_RULE``      release after the descriptor       entry reused and its descriptor   ``test=random``
                      read                               overwritten before the read
``DECISION_WAIT``     post waits for a reserved oldest   later post takes a younger        ``test=collide``
                      eligible entry                     entry, then the reservation is
                                                         released
``SKIP_RULE``         walk skips an entry whose unlink   second post matches the same      ``test=collide``
                      is in flight (O2)                  header
``SKIP_UNLINKED``     walk also skips an entry whose     section 5.1                       ``test=collide``
                      unlink is written
``TAIL_RULE``         insertion waits while a tail is    new entry linked after a          ``test=collide``
                      under unlink (L5)                  removed entry
``LINKING_RULE``      unlink of a tail waits for an      arrival tail set back past the    ``test=collide``
                      insertion linking after it (L5)    new entry
``FULL_RULE``         full write buffer takes the port,  insertion waits while the walk    ``test=walk``
                      the walk waits a cycle             holds one bank
``ORDER_RULE``        insertion waits for an unlink's    section 5.2                       ``test=collide``
                      remaining link writes
``KEPT_START``        walk beyond the window starts      section 5.4                       ``test=collide``
                      from the last window entry whose
                      unlink is not decided
====================  =================================  ================================  ================

5. Counterexamples to the stated rules
======================================

The rules of the design specification (sections 3 and 4) alone failed in
two cases, both in the list-pipeline model. The rule added for each is in the model and must be in the
specification. Section 5.3 is a rule that the model's first version broke
and that the RTL must not simplify. Section 5.4 is a case that the
testbench found in the RTL, at a time when the model had no window. The
model reproduces it since the window was added.

The offsets in the traces below are partition cycles. At the ports the same
races need wider offsets, because the bench sees only the streams: the
testbench sweeps the second header up to 20 cycles after the post in the
case of section 5.2 and up to 10 cycles after the first post in the case of
section 5.3, and the number of older entries across the window edge in the
case of section 5.1.

5.1 Walk reaches an entry whose unlink is written
-------------------------------------------------

Entries 0 and 1 have key 1 and entry 2 key 0. An exact post for key 0
matches entry 2 and its unlink starts. A wildcard post for keys 0 and 2
walks the arrival list: it compares entry 1 in the cycle in which the
unlink puts the write of entry 1's next link (now none) into the buffer,
so the walk's next address is still entry 2. The unlink is complete when
entry 2 is compared one cycle later, so entry 2 is no longer in flight and
the wildcard post matches it a second time.

Rule: a walk skips an entry from the decision of its unlink until the
entry is allocated again, not only while the unlink is in flight. The
partition design closes the case with the entry slot, which holds the
entry until no walk or refill pointer can name it. That entry must also
stay ineligible for as long as its slot holds it.

Test (``test=collide``): headers A and B with key K1 and C with key K0 in
one partition, in that order. An exact post for K0 is followed two cycles
later by a wildcard post that matches K0 and not K1. The wildcard post
must miss, and C must be matched exactly once.

5.2 Insertion writes pass an unlink's writes
--------------------------------------------

Bucket 0 holds entries 0 and 1. An exact post matches entry 1, and its
unlink writes the head word (tail now entry 0) and issues the write of
entry 0's next link (none), which waits for bank 0 behind another write.
An insertion into bucket 0 then reads the head word, takes entry 0 as its
tail and issues its own write of entry 0's next link (the new entry). The
insertion's write reaches the buffer first and the unlink's stale write
lands after it, so the bucket list ends at entry 0 and the new entry is
lost from it.

Rule: link writes enter the write buffers in the order in which they were
issued, across the insertion and unlink engines. The model meets it by
holding an insertion's head read while an unlink still has writes to put
in the buffers. The partition design meets it by putting all writes of a
commit in the buffers in one cycle, one commit a cycle, the unlink first.

Test (``test=collide``): headers A (key KA) and B (key KB) in one bucket
and one bank, then C in another bucket. An exact post for KB matches B,
the bucket tail, and a header H with key KA arrives two cycles later. Two
exact posts for KA must then match A and H, in that order.

5.3 Post behind a delayed older insertion
-----------------------------------------

A wildcard post wins entry 2, the only entry of bucket 0, and its unlink
starts. Exact post X1 misses, and header H for bucket 0 arrives behind it.
The insertion of H passes X1, as it may, and then waits because its
bucket tail is under unlink. Exact post X2 for H's key arrives after H. In
the model's first version a post waited only for an insertion that had
been ahead of every post when it was taken, so X2 walked before H was
linked and missed.

Rule: each post waits for every insertion that reached the partition
before it, however the insertions and posts were reordered inside the
partition. The per-post count of the partition design (section 3.1) meets
it. A single flag per insertion does not.

Test (``test=collide``): a wildcard post wins the only entry of bucket b,
an exact post misses, a header H for bucket b follows it, and an exact
post for H's key follows H two cycles later. That post must match H.

5.4 Walk starts from an unlinked tail
-------------------------------------

The window of three holds entries 0, 1 and 2. Entries 0 and 1 have key 1,
and entry 2, the list tail, has key 0. An exact post for key 0 matches
entry 2 and its unlink starts. A header H with key 0, which arrived one
cycle before that match, waits because its arrival tail is under unlink. A wildcard post for keys 0
and 2 arrives behind H and waits at the head of the queue until H is
linked, so entry 2 cannot leave the window. The unlink is written, and H is
linked after entry 1. The wildcard post finds nothing in the window and
walks from entry 2, whose word still marks it as the tail, so it misses H.

Rule: a walk beyond the window starts from the last window entry that the
compare keeps, or from the list head when it keeps none. An entry under
unlink must never be the start, because its arrival word is not written
after its own unlink.

Test (``test=collide``): eight headers in one bucket fill the window, the
last with a key that a wildcard post takes. Two exact posts that miss and an
exact post that walks all eight entries follow, and a header H and a
wildcard post for H's key arrive during the walk, 3 to 7 cycles after the
first post. The wildcard post must match H.

6. Change list-pipeline model
=============================

6.1 Scope
---------

``model/umq_list_change.m`` runs one partition of the fourth design of
"UMQ Partition Throughput Change" cycle by cycle. It is derived from the
list-pipeline model of section 3, which was the model of the partition
before the change, and keeps its style and its checks. It was written
before the RTL of the change, so each counterexample of section 6.7 is a
fault of the design as written. The RTL now builds the change, and where
it differs from the model's rules is listed in section 5.3 of "UMQ Match
Partition Design". The model has not been brought to those rules.

The model was built from the fourth design as first written (commit
d0c6072). The design was corrected from the fourth review (cases Y1 to
Y14) while the model was written, and the model follows the corrected
text (commit b3667a4) in two rules, stall 6 and stall 7. A take-out whose
predecessor's word no longer names its entry is dropped and the entry
stays dead. The pass only stops at the select of a walk, and is dropped
when a walk's take-out names an entry that it holds. The other points of
the correction that the model does not follow are listed in section 6.6.

Each rule firing is one clock cycle. The environment may present one
command (an insertion or a post, at most one every two cycles), a win or a
loss for the held entry and a release of a matched entry. Everything else
in the cycle is determined by the state. The work of a cycle is done in
the order of the following table.

=====  ==================================================================
Step   Work
=====  ==================================================================
1      window compare of a wildcard post, on the window flops
2      at most one commit, in the order exact unlink, engine, insertion,
       refill, walk take-out, pass take-out
3      data stages: select, walk compare, engine, pass and refill data
4      reads, in the port order of section 3.2 of the change
5      head port, one read for the engine, an exact post or an insertion
6      decisions, releases, engine start and freeing
7      command input
=====  ==================================================================

A read sees every commit up to its own cycle. A word held across a commit
follows it only through bypass 3, and a held bucket predecessor follows an
unlink only through bypass 6. Bypass 1 is always on, so every write takes
effect at its commit and the write buffers keep only their counts, which
set the port order (priority 1 at three writes, 6 at two and 8 at one).

6.2 Sizes
---------

The sizes are given in the following table.

=============================  ============================  ===============
Item                           Model                         Design
=============================  ============================  ===============
entries                        5, bank = index mod 2, 6 in   512 in 2 banks
                               a second run
buckets                        2                             256
stored entries at the start    4 or 5 in arrival order,      any
                               every choice of keys, chain
                               entries 1 to 3 live or dead
window                         1 or 2 entries, a start       8
                               choice
chain                          2 to 4 entries                the rest
posts                          2, any mix (1 in the second   unlimited
                               run)
insertions                     1, into a free or freed       unlimited
                               entry
slots                          3                             6
engines                        1                             2
retire places                  2                             2
write buffers                  4 writes a macro and bank     4
sequence numbers               0 to 7, no renumbering        16 bits
=============================  ============================  ===============

Keys 0 and 2 lie in bucket 0 and key 1 in bucket 1. Posts are exact for
any key, wildcard for every key, or wildcard for keys 0 and 2. A dead
entry at the start has had its slot retire and waits for a pass. Keys 0
and 2 are alike for every post, so the first of them stored is made key 0
in each start state.

The second run (``umq_list_change_six``) is generated by ``make model``
with six entries and one post. It is the smallest size at which a walk's
take-out is held back by an insertion commit while three dead entries
follow each other at the chain head (section 6.7.3).

6.3 Properties
--------------

The expected outcome of a post is computed when the post is taken, with a
held entry counted as stored until its decision. The checks are the
following.

==================================  ==============================================
Check                               Fails when
==================================  ==============================================
earliest eligible header            a post is answered with another entry than
                                    the oldest eligible one, or with none while
                                    one exists
matched twice                       a walk stops on a dead entry or on an entry
                                    held in a slot
lists consistent                    in any state, the chain read from the chain
                                    head (the chain end through its register) or
                                    a bucket list read from its head word does
                                    not hold exactly its entries in arrival
                                    order, or the chain end or the head's last
                                    entry names another entry
no header lost                      a stored header is dead, or is missing from
                                    its bucket list or from both the window and
                                    the chain
window order                        a window entry is not older than every live
                                    chain entry
whole words                         a take-out or head write is built from a held
                                    word that differs from the word in the list
freeing                             an entry is freed twice, while linked, or
                                    while any unit names it (an address, data
                                    entry, predecessor, held link, take-out, the
                                    chain registers or the window)
liveness                            from some state the pipeline can never become
                                    idle again, or the dead entries can never
                                    leave the chain
==================================  ==============================================

The freeing check is stricter than stall 11, which covers walk and engine
addresses only. It is the check that the change states in section 5.5
("the pass and the refill never name an out entry").

6.4 Rule switches
-----------------

The switches of the design's rules are given in the following table. Each
switch listed in ``MODEL_RULES`` gives the counterexample shown when it is
cleared alone.

================  ==========  ==================================  ==================
Switch            Rule        Counterexample when cleared         In ``MODEL_RULES``
================  ==========  ==================================  ==================
``END_BYPASS``    bypass 2    the pass reads the chain end's      yes
                              SRAM word, follows its stale next
                              into a window entry and names it
                              while the entry is freed
``FOLLOW_RULE``   bypass 3    an insertion links after a dead     yes
                              chain end while the pass holds its
                              take-out, and the take-out writes
                              the old next, losing the new entry
``PASS_DROP``     stall 7     the pass keeps its read address     yes
                              while a walk takes that entry out,
                              and the entry is freed
``FREE_RULE``     stall 11    an exact walk reads a won entry     yes
                              from a head word read before the
                              engine commit, and the entry is
                              freed under it
``WALK_STOP``     stall 12    the refill takes out a dead chain   yes
                              head during the walk, and the walk
                              requests a second take-out of it
``PRED_RULE``     bypass 6    none                                no
``TAKEOUT_RULE``  stall 6     none, in either run                 no
``REFILL_RULE``   stall 8     none with ``REFILL_DROP``           no
================  ==========  ==================================  ==================

Bypass 6 is needed only when an engine and an exact walk meet at
neighbours in one bucket while one of them walks past the other's entry.
Every wildcard pattern of the model that matches one key of bucket 0
matches both, so a won entry is always the first live entry of its bucket
and its engine finishes before an exact walk passes it. A model with three
keys in one bucket, one of them matched only by a wildcard post, reaches
the case. Stall 6 never drops a take-out in either run, because only the
pass or the walk takes out at a time, ``KEPT_DEAD`` keeps the walk's
predecessor right, and a predecessor's word changes only by its own
unit's take-out. Stall 8 is needed only when a refill read survives a
walk. With ``REFILL_DROP`` cleared and the refill left out of the freeing
check, the model passes with stall 8 and fails without it (the stale
refill commits an entry that the walk has taken out and freed, and
appends it to a full window).

The rules that close the counterexamples of section 6.7 are switches too,
so that ``make model`` shows the first two faults again when their rules
are cleared.

================  ============================================  ==================
Switch            Rule added to the design                      In ``MODEL_RULES``
================  ============================================  ==================
``COMPARE_HOLD``  no refill commit in the compare cycle of a    yes
                  wildcard post (section 6.7.1)
``REFILL_DROP``   the refill drops its read when a walk beyond  yes
                  the window is selected (section 6.7.2)
``KEPT_DEAD``     a dead entry that a walk leaves linked        no
                  becomes the walk's predecessor (section
                  6.7.3)
================  ============================================  ==================

Clearing ``KEPT_DEAD`` gives no counterexample in either run, because the
corrected stall 6 drops the take-out that section 6.7.3 leaves waiting and
a later pass takes the entry out.

6.5 Run time and states
-----------------------

``make model`` was run from a clean build folder on 4 threads on a shared
machine, and gave the results of the following table for every model. The
times are those that each verifier reports.

=================================  ===========  ===========  ======
Model                              States       Rules fired  Time
=================================  ===========  ===========  ======
messages                           4,231,922    14,746,186   127 s
list pipeline, buffer of 1 write   2,350,693    7,550,950    103 s
list pipeline, buffer of 2 writes  2,268,313    7,426,470    89 s
change, five entries               3,158,369    7,531,246    74 s
change, six entries, one post      506,373      945,483      9 s
=================================  ===========  ===========  ======

About 35 s of the change model's run is the exploration and the rest the
proof of its two liveness properties. Its seven rule-switch runs take 7 to
11 s each, mostly compiling, and each fails within 4 s of checking. The
whole target took 10 min 4 s. The models of sections 2 and 3 took 7 min
23 s of it (5 min 34 s for the runs, 1 min 49 s for their eleven
switches) and the change models 2 min 41 s (1 min 37 s and 1 min 4 s).
Each model finishes well within the limit of 300 seconds, and the change
models take 2 min 41 s of the target together. A switch that
gives no counterexample (section 6.4) runs the full 75 s and is not in
``MODEL_RULES``.

6.6 Left out
------------

The model leaves out the following. ``ANS_EITHER``, claims, the kept held
entry of a walk (section 6.4 of the change) and stall 9 are absent,
because a post is taken only while no decision is pending. Decisions
therefore never meet a later post's compare or walk, the offsets that
section 13 of the change asks for are not covered, and neither is bypass
4. Renumbering, the hash-seed write, reset and ``busy`` are absent,
and sequence numbers do not wrap. There is one engine, and a won entry
waits in its slot while it is busy. Window removals are made at the
commit or the decision, so stall 3 is not covered. The compare and the
select take one cycle each, but the walk's first read is issued in the
select cycle, one cycle early, and a walk compare that stops answers in
the same cycle. Key words are written at the commit without a buffer, and
the key ports are not arbitrated. Head words are written without a buffer,
and the bucket-head cache and the bucket-in-use map are folded into the
head word. The arrival word's bucket field is taken from the key. The
design's figures of rate, occupancy and power are not covered.

Of the corrected text (b3667a4) the model does not follow the following.
The pass issues no read while its take-out is pending, where the corrected
pass reads ahead and holds the word in its data register. Bypass 9
is implicit, because the model finds an entry's place from the window and
the chain themselves rather than from slot flags. Renumbering take-outs
and the exact walk's kept held entry (case Y6) are absent with
renumbering and ``ANS_EITHER``.

6.7 Counterexamples to the design
---------------------------------

The design as first written failed in three cases. Each is closed in the
model by the rule of section 6.4 named with it. The corrected text
(b3667a4) closes the first and the third in the same way (cases Y1 and
Y5), and stall 12 of the change has taken the rule of the second since. The traces count partition
cycles from the start state, and every case is listed for the build of the change,
to be run once the RTL of the change exists. The cases of the rule
switches of section 6.4 follow in section 6.8.

6.7.1 Refill in the compare cycle
.................................

The window of two holds entries 0 (key 1) and 1 (key 0), and the chain
holds a dead entry 2 and a live entry 3 (key 2), the chain end. An exact
post for key 0 matches entry 1 and its unlink removes it from the window
in cycle 5. The refill, which has taken out entry 2, reads entry 3. A
wildcard post for keys 0 and 2 is compared in cycle 7, the cycle in which
the refill commits entry 3 into the window. The compare sees entry 0 only,
and the chain it registers is empty, so the post is answered
``ANS_NONE`` while entry 3 is eligible. When the chain holds more entries
the walk starts from the new chain head and passes over entry 3 in the
same way.

Rule (``COMPARE_HOLD``): the refill does not commit in the compare cycle
of a wildcard post. The corrected text keeps the refill out of the compare
and select cycles (section 3.2 of the change, case Y1), which the model's
stall 12 already covers for the select cycle.

Case for the build of the change (partition unit bench): eight window entries that a
wildcard post does not match and one chain entry C that it matches. An
exact post matches a window entry, and the wildcard post arrives 0 to 8
cycles later, so that one offset puts its compare in the cycle of C's
refill commit. The wildcard post must be answered with C at every offset.

6.7.2 Refill read held through a walk
.....................................

The chain head, entry 1, is dead. The refill reads it in cycle 1, and a
wildcard post is compared in cycle 2 and selected in cycle 3, so stall 12
holds the refill's commit. The walk reads entry 1 and takes it out with the
head position as predecessor in cycle 5, and the retire place frees entry
1 in the same cycle, while the refill still names it. Section 5.5 of the
change states that the refill never names an out entry, and stall 11 does
not cover the refill. At the model's size stall 8 drops the refill when
the walk ends, because the chain head no longer names entry 1. If entry 1
were reinserted and became the chain head first, the refill would commit
its old word.

Rule (``REFILL_DROP``): the refill drops its read when a walk beyond the
window is selected. Stall 8 then has no case left (section 6.4). Counting
the refill's entry in stall 11 would also close the case. The corrected
text held the refill through the walk by stall 12 while section 5.5 stated
that the refill never names an out entry. Stall 12 of the change now takes
this rule.

Case for the build of the change (partition unit bench): a dead chain head D behind a
full window, a wildcard post that finds nothing in the window, sent 0 to 4
cycles after D is marked, and D's release at once. An insertion follows as
soon as D's index is free. Every later post must get its reference
answer, and D's index must be freed once.

6.7.3 Third dead entry in a walk
................................

This case was found on the six-entry run with ``KEPT_DEAD`` cleared and
stall 6 as first written, under which a take-out waits until its
predecessor's word names its entry. The window holds entry 0 (key 1), the
chain holds the dead entries 1, 2 and 3 and the live entry 4, and entry 5
is free. A wildcard post for keys 0 and 2 arrives in cycle 1 and starts a
walk from entry 1, and a header for entry 5 arrives in cycle 3. The
following table gives the cycles.

=====  ================================================================
Cycle  Action
=====  ================================================================
4      walk data entry 1, dead: take-out of 1 requested, head position
       as predecessor
5      insertion commits (entry 5 after entry 4), the take-out waits.
       Walk data entry 2, dead: a take-out is pending, so 2 stays dead
6      take-out of 1 commits, chain head becomes entry 2. Walk data
       entry 3, dead: take-out of 3 requested, head position as
       predecessor
7      walk stops at entry 4, which is held
=====  ================================================================

The take-out of entry 3 waits for the chain-head register to name entry
3, which never happens, so by stall 6 it never commits. The take-out
register never empties, the refill and the pass never resume, and the
pipeline never drains. With a live predecessor the same order would leave
the predecessor's word naming entry 2, and the take-out would wait
forever again. Without stall 6 it would unlink entry 2 with entry 3. The
corrected text closes the case twice, by the rule below (case Y5) and by
dropping the take-out under stall 6, and the model now follows both.

Rule (``KEPT_DEAD``): a dead entry that a walk leaves linked, because a
take-out is pending, becomes the walk's predecessor with its word, so the
next take-out names the word that links to its entry. The corrected text
states the same rule in section 5.4 (case Y5). In the corrected text stall
6 drops the waiting take-out instead, so without this rule the entry
would stay dead until a pass takes it out.

Case for the build of the change (partition unit bench): exact posts match three
consecutive chain entries just behind the chain head and are released, a
wildcard post follows at once and walks beyond the window before the pass
reaches them, and a header arrives 0 to 4 cycles after the post, so that
one offset holds the walk's first take-out for a cycle. The partition
must go idle, and every dead entry must be freed.

6.8 Cases from the rule switches
--------------------------------

Each counterexample of a rule switch becomes a case for the build of the
change, as given in the following table. The bench runs them on the changed RTL, so
that each rule is shown to be built.

================  ==================================================================
Switch            Case for the build of the change
================  ==================================================================
``END_BYPASS``    partition unit bench: a dead chain entry ahead of a live chain
                  end, an exact post that matches a window entry, and its
                  release. The pass must stop at the chain end, and every entry
                  must be freed once
``FOLLOW_RULE``   partition unit bench: a dead chain end whose take-out is
                  requested by the pass, and a header inserted 0 to 3 cycles
                  later. The new entry must stay in the chain and be matched by
                  a later post
``PASS_DROP``     partition unit bench: dead entries behind a live chain head, a
                  wildcard post that walks beyond the window while the pass is
                  running, and the releases at once. No index may be freed
                  twice, and every later post must get its reference answer
``FREE_RULE``     partition unit bench: a wildcard post wins the only entry of a
                  bucket, its release arrives at once, and an exact post for
                  that bucket follows 0 to 3 cycles after the decision. The
                  exact post must miss, and the index must be reused only after
                  the walk
``WALK_STOP``     partition unit bench: a dead chain head, and a wildcard post
                  that walks beyond the window 0 to 3 cycles after the refill
                  reads it. The entry must be taken out and freed once
================  ==================================================================

The three cases of section 6.7 and these five also belong in
``test=collide`` of the top-level testbench with wider offsets, as section
5 gives for the built partition.

6.9 Readings of the design
--------------------------

The writer had to read the design as follows where its text is open, and
the design should state each point.

- The walk's take-out register keeps its own predecessor and that
  predecessor's word from the request, since the walk moves on to later
  predecessors. The corrected text states this (section 2.2).
- A take-out that moves the chain-end register to its predecessor is a
  commit to the predecessor's word, and every held copy of that word
  follows it by bypass 3.
- The exact walk compares the dead bit, and an entry that is dead with no
  slot counts as an entry whose bucket unlink is written. Its slot retires
  before the passes take it out, so the slot state alone cannot tell.
- The window compare uses the window flops of its cycle, and the walk
  starts from the chain head left by that cycle's commit, as section 7.2
  of the change states.
- Stall 12 holds the refill's and the pass's commits as well as their
  reads, and a refill that stall 8 stops drops its read.
- The pass drops a pending take-out with the rest of its state, and it is
  dropped when a walk's take-out commits, not when it is requested.
