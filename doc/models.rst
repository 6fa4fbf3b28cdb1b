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
