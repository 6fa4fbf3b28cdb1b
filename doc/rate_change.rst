===============================
UMQ Partition Throughput Change
===============================

1. Design
=========

The built partition unlinks one entry at a time, about five cycles each,
and makes a post wait for the decision of any reservation that it meets.
Exact posts that match stored entries and back-to-back wildcard posts on one
reserved header therefore run below one post every two cycles ("UMQ Design
Review", cases R1 and R2). This change brings every operation of the
partition-rate run to one in two cycles, keeps the walk loop (link read to
next address in one cycle), the 512 entries and the seven macros, and keeps
the ordering rules of the partition interface.

The change rests on a port budget. Over a two-cycle slot each macro port
offers two accesses. Every operation is given a fixed set of accesses that
fits in its own slot (section 2), and the only work that cannot be bounded
this way, taking a matched entry out of the middle of the arrival list, is
moved off the post's path entirely. It changes five things.

- The window holds the front of the arrival list in flops, and no window
  entry is ever linked in the SRAM. Removing a window entry costs no
  access. Beyond the window the arrival list keeps exact next and previous
  fields, with no hints and no marks in the SRAM.
- An entry matched beyond the window leaves its bucket list at once and is
  set in a 512-bit dead map. It stays linked in the arrival list, where
  every walk steps over it, until the remover takes it out with three reads
  and two writes in port cycles that nothing else wants. A post never
  waits for the remover.
- The bucket unlink of an exact match commits from the words that the walk
  has read, and won reservations are unlinked by two engines that read only
  the words they lack.
- A post whose oldest eligible entry is held for an earlier wildcard post
  answers at once with the entry for each outcome of that post's decision
  (``ANS_EITHER``), and the top keeps the one that applies.
- Every held copy of slot state follows every later decision, in the way
  that every held copy of a word follows every later commit.

"UMQ Match Partition Design", "UMQ Partition Interface", "UMQ Top-Level
Design" and "UMQ Design Specification" describe the built RTL and stay as
they are until the RTL of this change exists. Section 15 lists what
replaces each affected section. Below, "the partition design" means "UMQ
Match Partition Design", and a section number alone is a section of this
document.

This is the third design of the change, and it is not built. Its review
("UMQ Design Review", third review of the throughput change) found the rate
missed for as long as traffic lasts in four patterns (X6 to X9) and five
faults that lose or repeat a header or hang the partition (X1 to X5). The
figures below are hand counts that no model or simulation has checked.

2. Port budget
==============

2.1 Accesses of each operation
------------------------------

The following table gives the accesses of each operation on each macro.
Bank m holds the matched entry, bank n the new entry of an insertion and
bank c the chain head that the refill appends, and a bar marks the other
bank. An entry has a bucket of its own when no other stored entry shares
its bucket. Walk reads beyond the first entry are counted under the walk,
which advances one entry a cycle and is not an operation of its own.

=============================  ===========  ===============  ================  ===========
Operation                      Key          Arrival          Bucket            Head
=============================  ===========  ===============  ================  ===========
insertion                      1 W in n     1 W of the old   1 W in n, and 1   1 R (0 on a
                                            chain end (0     W of the old      cache or
                                            into a covering  bucket tail in a  map hit), 1
                                            window)          shared bucket     W
exact post, match in the       1 R in m, 1  1 R in m, 1 R    1 R in m          1 R
window, own bucket             R in c       in c (refill)
                               (refill)
exact post, match beyond the   1 R in m     1 R in m         1 R in m          1 R
window, own bucket
exact post, shared bucket      as above     as above         as above, 1 R of  as above, 1
                                                             the bucket        W unless
                                                             successor, up to  the map
                                                             2 W of the        answers
                                                             neighbours
wildcard post resolved in the  1 R in c     1 R in c         1 R of the held   0
window, won here               (refill)     (refill)         entry
wildcard post, lost here       0            0                1 R of the held   0
                                                             entry
won entry, shared bucket       0            0                up to 2 R and 2   1 R (0 on a
(engine)                                                     W of the          cache hit),
                                                             neighbours        1 W
removal beyond the window      0            1 R in m, 2 R    0                 0
(remover, deferred)                         and 2 W of the
                                            neighbours
=============================  ===========  ===============  ================  ===========

Every row for entries with buckets of their own fits in two accesses of
each port of each bank, so one operation every two cycles never runs out
of ports in that case. A shared bucket adds at most three bucket accesses
and a head write. Write buffers absorb them, and when they fall in the bank
of the next operation's reads the sustained rate drops as section 10
states. The remover is never on an operation's path. It takes the port
cycles left over, at the lowest priority, and the dead map lets any number
of removals wait.

2.2 Port order
--------------

On the key, arrival and bucket ports the order of section 4 of the partition
design is replaced by the following one.

=========  =========================================================
Priority   Access
=========  =========================================================
1          write from a buffer that is nearly full (3 of 4 writes,
           2 of 2 on the key ports)
2          walk read
3          renumbering read (arrival port only)
4          engine read (bucket port only)
5          refill read (key and arrival ports)
6          write from the buffer
7          remover read (arrival port only)
=========  =========================================================

The head port keeps its order (initializer, a write from a full buffer,
one read for an engine, post lookup, insertion or post retry, then a
buffered write). Commits are one a cycle, in the order engine, exact
unlink, insertion, remover, chain-head move (refill or a match of the chain
head) and renumbering assignment. The write buffers keep their depths.

3. Arrival list
===============

3.1 Window and chain
--------------------

The window holds the oldest live entries in arrival order, as before. The
entries beyond it form the chain, which is linked in the arrival SRAMs and
may hold dead entries. No window entry is linked, and nothing reads the
arrival word of a window entry. The partition keeps the registers of the
following table for the list. They replace the arrival-list end flops of
section 2.2 of the partition design.

===========  =====  ====================================================
Register     Flops  Contents
===========  =====  ====================================================
chain head   10     valid and index of the first chain entry
chain end    44     valid, index and arrival word of the last chain
                    entry, whose word is not yet written
live count   10     entries inserted and not matched, 0 to 512
dead map     512    entries matched in the chain and still linked there
===========  =====  ====================================================

The arrival word keeps the format of section 2.2 of the partition design.
Its previous field is exact for every chain entry except the chain head,
whose previous field is never read. A read of the chain end's word returns
the chain-end register, which is compared with the registered read address
like a buffer place, so the walk loop keeps its three multiplexer levels.

The window covers the list when the live count equals the number of window
entries that are valid and not awaiting removal. ``oldest_seq`` is the
number of window entry 0. Dead entries never count as live, never stop a
walk and are never offered for renumbering.

3.2 Insertion
-------------

An insertion commits as in section 3.2 of the partition design and places
the new entry as given in the following table.

==========================================  ==================  ==============
State at the commit                         New entry           Arrival write
==========================================  ==================  ==============
window covers the list and has room         appended to the     none
                                            window only
chain empty, window full or not covering    chain head and      none
                                            chain end
chain not empty, window full or not         linked after the    old chain
covering                                    chain end           end's word
==========================================  ==================  ==============

The old chain end's word is written from the register with the new entry
in its next field, and the register takes the new entry with the old chain
end in its previous field. An insertion therefore writes at most one
arrival word. There is no other way to start a chain. An entry appended to
the window while dead entries remain in the chain is younger than all of
them, which is harmless because dead entries are never compared.

3.3 Removal of a matched entry
------------------------------

A match or a won reservation removes the entry from the arrival list as
given in the following table, in the cycle of its bucket unlink's commit.

==========================  ==========================================  ===========
Entry                       Action                                      Arrival
                                                                        accesses
==========================  ==========================================  ===========
in the window               removed from the window as before           none
chain head                  chain head takes the next field of the      none
                            entry's word, held by the walk or engine
any other chain entry       dead bit set                                none
==========================  ==========================================  ===========

A dead entry is out of its bucket list, is never eligible and is read by a
walk only to follow its next field. Because it stays linked, the chain keeps
the bank order in which it was built, and a walk over it alternates banks
as the allocator laid them out.

3.4 Remover
-----------

The remover takes dead entries out of the chain one at a time. It picks
the next set bit of the dead map after the last one that it took, one cycle
ahead and from a register, so every dead entry is taken within 511
removals. It never picks the chain head. The following table counts cycles
from the pick of entry D.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        read of D's arrival word issued
1        D's word arrives and names its previous entry P and next entry N,
         reads of P and N issued (two cycles when both lie in one bank,
         none for N when N is the chain end)
2 or 3   the last word arrives, and the commit is requested
commit   P's word written with N in its next field, N's word (or the
         chain-end register) written with P in its previous field, dead
         bit cleared, D into a retire place
=======  ==================================================================

When D is the chain end, the remover reads P only and the commit loads P's
word, with its own index in the next field, into the chain-end register,
with no write. Its words follow every commit (bypass 3), and it commits
only while D's word still names P and N, P's next field and N's previous
field still name D, D is not the chain head and a retire place is free. An
insertion that links after D turns a chain-end removal into an ordinary
one, which the remover notices in the words it holds and finishes with N
read. A move of the chain head off P makes D the chain head, and the
remover then drops D, which the refill steps over. ``busy`` stays high
while any dead bit is set, so the partition's clock runs until the remover
has finished.

No access of the remover is ever needed by an operation, since every row
of the port budget above it is met without it. An entry that waits for the
remover holds no slot and no address, only its dead bit.

3.5 Refill
----------

The window refills from the chain head. The following table counts cycles
from the refill read.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        key and arrival words of the chain head read, both in its bank
1        words arrive. A live entry is appended to the window, a dead one
         is freed through a retire place. The chain head takes the next
         field, or becomes empty when the entry was the chain end
=======  ==================================================================

A dead chain head costs one arrival read. The refill's held word follows
every commit, so a remover commit on the chain head's word is seen. The
read is dropped when the chain head moves before the data arrives, and the
refill stops from the select that starts a walk beyond the window until
that walk ends.

3.6 Walk beyond the window
--------------------------

A wildcard walk starts from the chain head registered with the compare of
its search, reads one entry a cycle and looks up the entry's dead bit in the
compare stage, with the key and stamp results. A dead entry is neither
eligible nor a reason to stop, whatever its sequence number. The lookup is
a 512-to-1 selection by the registered read address, one cycle behind the
read, so it stays out of the walk loop. No walk writes.

3.7 Freeing an entry
--------------------

An entry returns to the free set when its release has arrived, its bucket
unlink is written, it is out of the window and the chain, and no address
rests on it. The addresses are the walk's registered start and its issue,
data and compare stages, the refill's read, the remover's D, P and N and the
engines' reads. A matched entry keeps its slot until its release and its
bucket unlink, and its window removal when it was in the window. A slot
that retires while its entry is still dead leaves the entry to the remover.
An entry taken out of the chain by the remover or the refill waits in one
of two retire places until no address rests on it, and the remover and the
refill commit only while a place is free, so a third take-out never arises.

4. Bucket list
==============

4.1 Exact match
---------------

An exact match leaves its bucket list with the words that the walk has
read. The walk holds the bucket word of the entry it read one step before
the match, the matched entry's bucket and arrival words and the bucket word
of the successor that it reads in the stop cycle, and the post holds the
head word. The following table counts cycles from the read of the matched
entry D.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        D's key, arrival and bucket words read
1        stop: ``ans_*`` loaded with ``ANS_MATCH``, slot taken, read of the
         bucket successor issued when D's word names one
2        successor's word arrives, commit requested: the predecessor's and
         successor's bucket words, the head word or the map bit, and the
         arrival action of section 3.3
=======  ==================================================================

Every held word follows every commit. The exact unlink commits only while
D's current bucket word names, as its neighbours, exactly the words that it
holds, and they name D. Otherwise D is handed to an engine with the words
that are still current, and the engine reads the rest. Two exact posts on
adjacent entries of one bucket therefore never write a neighbour that was
not read after the last change to it.

4.2 Won entries
---------------

A won reservation, and a claim that turns into an unlink, goes to one of
two engines. Each starts from the entry's bucket word kept in its slot
(section 5.1) and reads only the neighbour words and the head word that it
lacks. The following table counts cycles from the edge at which the
decision turns the slot to unlink.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        reads of the predecessor's and successor's bucket words issued,
         head word taken from the cache or the map or read
1        words arrive, commit requested, and the engine is free for its
         next entry
=======  ==================================================================

Two neighbour reads in one bank take two cycles. An entry whose bucket
holds nothing else needs no read at all and commits at once with its map
bit. Two reads of one bucket word in one cycle are one read. The engine commits only while its words still name each other and
rereads a word that has changed.

5. Held entries and wildcard answers
====================================

5.1 Slots
---------

The partition keeps six slots. A slot holds an entry that is held, claimed
or under unlink, with the fields of the following table.

==================  =====  ==============================================
Field               Flops  Contents
==================  =====  ==============================================
entry, state        12     as built (free, held, unlink, written)
holder              5      valid and tracking slot of the wildcard post
                           that holds the entry
claim               11     valid, owner's tracking slot and kind, the
                           condition (holder wins or loses) and the
                           tracking slot whose decision settles it
flags               3      released, in window, chain removal pending
bucket word         28     the entry's bucket word, taken when the entry
                           first gets a slot and kept current by bypass 3
==================  =====  ==============================================

The bucket word is taken from the walk that read the entry, or else read
in the cycle after the answer that first gives the entry a slot, which is
one bucket access in the answered post's own slot. It gives the engine
the entry's own word and lets an exact post start past the entry (section
5.4). A post is taken only while two slots are free.

5.2 Decision timing
-------------------

A decision captured in the input register at edge e is the decision of
cycle e and changes the slot registers at edge e + 1. The effective slot
state of a cycle is the slot registers with that cycle's decision applied.
Every reader of slot state uses the effective state of its own cycle, and
every stage that keeps slot state across an edge applies each later
decision to what it keeps, as the following table gives.

==================================  ===============================================
Stage                               Decision applied
==================================  ===============================================
window compare, cycle c             flags of every position registered as the
                                    effective state of cycle c, with the slots
                                    that the answer of cycle c allocates
select, cycle c + 1                 decision of cycle c + 1, through the outcomes
                                    prepared for the first three eligible positions
walk compare stage                  effective state of the cycle in which the
                                    entry's data arrives
walk's kept held entry              every decision while the walk runs
                                    (section 5.4)
claim                               every decision until the one that it names
==================================  ===============================================

A post that cannot answer keeps nothing across the wait (section 5.3), so
no answer can name a decision that has already been applied, and a claim is
always allocated before the decision that it names arrives.

5.3 Select
----------

The select takes the first eligible entry X1 and the next one X2 that are
not under unlink, with the decision of its cycle applied, and answers as
in the following table.

======================================  ==========================  ===========================
X1                                      X2                          Answer
======================================  ==========================  ===========================
free                                    any                         ``ANS_CANDIDATE`` X1, held
held for a pending post r, no claim     free                        ``ANS_EITHER``: X1 if r
                                                                    loses, X2 if r wins
held for r, no claim                    none, and the window        ``ANS_EITHER``: X1 if r
                                        covers the list with no     loses, nothing if r wins
                                        older insertion pending
held for r, no claim                    none in the window, live    walk started at once,
                                        entries beyond it           keeping X1 (section 5.4)
held for r, no claim                    held or claimed             wait
claimed                                 any                         wait
none                                    none                        walk, or ``ANS_NONE`` when
                                                                    the window covers the list
======================================  ==========================  ===========================

A post that waits keeps nothing. It searches again in the cycle after the
next decision reaches the partition, so its search sees the slots as that
decision left them. Decisions for earlier wildcard posts need no later
post, so the wait always ends.

``ANS_EITHER`` puts a claim for the answered post q on X1 with the condition
"r loses" and allocates a slot for X2 with a claim "r wins". When r's
decision arrives, the slots change as in the following table.

=================================  ======================  ======================
Slot                               ``dec_win`` high        ``dec_win`` low
=================================  ======================  ======================
held for r                         unlink                  hold dropped
claim if r loses, wildcard owner   claim dropped           held for the owner
claim if r loses, exact owner      claim dropped           unlink
claim if r wins, wildcard owner    held for the owner      claim dropped
claim if r wins, exact owner       unlink                  claim dropped
=================================  ======================  ======================

A slot left with no holder, claim or unlink is freed.

5.4 Walks that meet a held entry
--------------------------------

A walk, exact or wildcard, whose first eligible entry X1 is held for a
pending post r and carries no claim keeps X1 and r and goes on to the next
eligible entry. In every cycle it applies the decision of that cycle to X1.

- r loses: X1 is free, and the walk stops in that cycle with X1, discarding
  the read in flight.
- r wins: X1 is gone, and the walk goes on as if it had never met X1.
- The next eligible entry X2 is found first: the walk answers
  ``ANS_EITHER`` with X1 and X2, or with X1 and nothing at the end of the
  list or at an entry not older than the stamp.

An exact post whose bucket starts with an entry held for a pending
wildcard post, with that entry's bucket word in its slot, starts its walk
from that word instead of reading the entry, so it keeps its two cycles
when the next entry of the bucket matches.

6. Partition interface
======================

6.1 Ports
---------

The following ports are added to section 1 of "UMQ Partition Interface",
and the rows of ``ans_kind`` and ``ans_entry`` are replaced.

===================  =====  =====  ===================================================
Port                 Dir    Width  Function
===================  =====  =====  ===================================================
``ans_kind``         out    2      ``ANS_NONE``, ``ANS_MATCH``, ``ANS_CANDIDATE`` or
                                   ``ANS_EITHER`` (code 3)
``ans_entry``        out    9      matched or held entry, or for ``ANS_EITHER`` the
                                   entry taken if the post in ``ans_dep_slot`` loses
``ans_alt_valid``    out    1      ``ANS_EITHER``: an entry is taken if that post wins
``ans_alt_entry``    out    9      ``ANS_EITHER``: that entry
``ans_alt_seq``      out    16     ``ANS_EITHER``: its sequence number
``ans_dep_slot``     out    4      ``ANS_EITHER``: tracking slot of the wildcard post
                                   whose decision settles the answer
===================  =====  =====  ===================================================

6.2 Answers and decisions
-------------------------

The table of section 4 of "UMQ Partition Interface" gains the following row.

=================  ==========================================================
``ans_kind``       Meaning
=================  ==========================================================
``ANS_EITHER``     the oldest eligible entry here is held for the wildcard
                   post in ``ans_dep_slot``, whose decision is pending. The
                   post takes ``ans_entry`` if that post loses here, and
                   ``ans_alt_entry``, or nothing when ``ans_alt_valid`` is
                   low, if it wins here
=================  ==========================================================

The top resolves an ``ANS_EITHER`` answer from the decision that it has
already made for the post in ``ans_dep_slot``, before it compares the four
answers of a wildcard post or takes an exact answer. The resolved answer
is ``ANS_CANDIDATE`` for a wildcard post, ``ANS_MATCH`` for an exact post,
or ``ANS_NONE`` when it gives no entry. The top sends a decision for a
wildcard post only to the partitions whose resolved answers give it an
entry. A partition answers ``ANS_EITHER`` only when one pending decision
settles the outcome.

6.3 Free entries and status
---------------------------

The last sentence of section 3 of "UMQ Partition Interface" is replaced by
the following. An entry returns to the free set when it is out of its
bucket list, the window and the arrival list, its release has arrived and
no pending access names it. A matched entry can wait for the remover after
its release, so a partition can have fewer free entries than the top's
count of held headers leaves room for. An insertion then waits at the top
for a free index, and the partition frees entries without any further
input.

``busy`` also covers the remover, the engines and every set dead bit.
``occupancy`` counts from the insertion to the release, so a read of
``OCCUPANCY`` equals the headers held, as "UMQ Configuration Packet Map"
states.

7. Top design
=============

The rows of ``umq_answer_queue`` and ``umq_wild_select`` in section 1 of
"UMQ Top-Level Design" are replaced by the following.

======================  ==========================================================
Module                  Function
======================  ==========================================================
``umq_answer_queue``    candidate input register, four-place answer queue,
                        resolution of ``ANS_EITHER`` answers
``umq_wild_select``     one outcome a cycle, earliest of four, decision
                        registers, record of each wildcard post's winner
======================  ==========================================================

The select unit keeps, for each of the 16 tracking slots, whether its
wildcard post was matched and in which partition (3 bits), written at the
edge at which the post's four heads are taken. An answer loaded into a
queue looks the named slot up in the record and in the write of the same
edge, and an answer already in the queue takes the write of the edge at
which the named post is taken. The named post was answered by the same
partition earlier, so it reaches the head of that queue first and its
record is written in time. A post that reuses the tracking slot writes the
record only when its own heads are taken, after every answer that names
the earlier post has been resolved. The select sees only ``ANS_CANDIDATE``,
``ANS_MATCH`` and ``ANS_NONE``, so the wildcard path of section 5 of "UMQ
Top-Level Design" keeps its edges and the latency stays at 9 edges.

The answer queues grow by 30 bits a place (4 x 4 places, 480 flops) and the
record takes 48 flops.

8. Worked cases
===============

8.1 Notation
------------

In the tables of this section K, A and B stand for the key, arrival and
bucket ports and the digit for the bank. H is the head port. R is a read
and W a write taken from a buffer. A blank is an idle port. The counts are
made by hand from the tables of sections 2 to 5. None of them has been
simulated.

8.2 Free-index return with dead entries
---------------------------------------

Partition 0 has no free entry. Two dead entries lie in its chain, D1 in
bank 1 and D2 in bank 0, each with both neighbours in the other bank, and
two headers for it arrive two cycles apart (case O1 of "UMQ Design
Review"). Edges are counted from the remover's pick of D1.

====  ===============================================  ===  ===  ================
Edge  Partition                                        A0   A1   Top
====  ===============================================  ===  ===  ================
0     read of D1                                            R
1     D1 names P1 and N1 (bank 0), P1 read             R
2     N1 read                                          R
3     commit of D1, which waits in a retire place,     R
      read of D2
4     P1 written, D1 freed, D2 names P2 and N2 (bank   W    R
      1), P2 read
5     N1 written, D1 joins the free set, N2 read       W    R
6     D1 offered on ``free_*``, commit of D2
7     P2 written, D2 freed                                  W    D1 in the free
                                                                 queue
8     N2 written, D2 joins the free set                     W    H1 sent with D1
9     D2 offered, H1 in the input register, D1
      counted as returned
10                                                               D2 in the free
                                                                 queue
11                                                               H2 sent with D2
====  ===============================================  ===  ===  ================

Each index is offered once and taken by one insertion, so no descriptor is
overwritten. While the free set is empty, insertions follow the remover,
one in three cycles here, where the two removals use different banks, and
one in four when every neighbour lies in one bank. With free entries in the
set the loop of section 3.1 of the partition design is unchanged.

8.3 Walk over dead entries
--------------------------

A wildcard walk beyond the window meets the chain C0 (live, bank 0), D1
(dead, 1), D2 (dead, 0), C3 (live, 1), C4 (live, 0, eligible) while a
header is inserted into bank 1 with the old chain end in bank 0.

=====  ==================================  ===  ===  ===  ===  ===  ===  ===
Cycle  Walk                                K0   K1   A0   A1   B0   B1   H
=====  ==================================  ===  ===  ===  ===  ===  ===  ===
0      read C0                             R         R
1      C0 compared, read D1                     R         R                R
2      D1 dead, read D2                    R    W    R
3      D2 dead, read C3                         R    W    R         W    W
4      C3 compared, read C4                R         R
5      C4 eligible, stop (read discarded)       R         R
=====  ==================================  ===  ===  ===  ===  ===  ===  ===

Five entries take five cycles, so ``walk_cycles_per_entry`` is 1.0 over
dead and live entries alike. Because dead entries stay linked, the walk
alternates banks as the allocator laid the chain out, and the insertion's
writes drain in the cycles that the walk leaves in the other bank. The
remover gets no port in these six cycles.

8.4 Refill, renumbering, seed write and reset
---------------------------------------------

Window entry 0 is matched, and the chain starts with D1 (dead, bank 1)
followed by C2 (live, bank 0). Cycles are counted from the match's commit.

=====  ===========================================  ===  ===  ===  ===
Cycle  Action                                       K0   K1   A0   A1
=====  ===========================================  ===  ===  ===  ===
0      entry removed from the window, which
       now has room
1      refill reads D1                                   R         R
2      D1 dead: chain head to C2, D1 into a
       retire place, refill reads C2                R         R
3      C2 appended, chain head to its next field
=====  ===========================================  ===  ===  ===  ===

The refill reads the key word of a dead chain head as well, since it reads
both words before the dead bit is known. The other three cases are the
following.

- Renumbering. ``busy`` is high while any dead bit is set, so a partition
  that the top renumbers holds no dead entry. The partition offers the
  window entries from the window copy, with no read, and reads the chain
  head's word during those offers, so every answer leaves within two edges
  of its command. Chain entries are then read and rewritten as in section
  3.9 of the partition design, and the chain-end register takes its number.
  The drain before the renumbering now includes the remover. With all ports
  to itself it takes at most 5 cycles an entry in one bank, so at most
  2,520 cycles for a full chain of 504, and during the drain's walks it
  gets at least one cycle in two of each bank, at least 810 entries in the
  8,100 cycles of the walks. The drain stays within the 8,100 cycles of the
  pause table of section 4 of "UMQ Design Specification", and the pause
  within about 18,400 cycles.
- Hash-seed write. The write is decided only with every ``busy`` low, so no
  dead entry is left, and then only with every occupancy zero, as before.
- Reset. The dead map, the chain registers, the remover, the retire places,
  the slots and the engines are cleared with every other register. The
  chain and the window are empty, so no stale arrival or bucket word is
  read before it is written again.

8.5 Back-to-back wildcards on a shared reserved header
------------------------------------------------------

Every partition holds matching headers in its window, each in a bucket of
its own, and the top sees them in the order X1 (partition 0), Y1
(partition 1), X2, Y2 and so on. Wildcard posts W1, W2 and W3 are accepted
at edges 0, 2 and 4. Partitions 2 and 3 behave as partition 1. The table
gives the edge at which each partition loads ``ans_*`` and what the top
does.

====  ===============================  ===============================  ===============================
Edge  Partition 0                      Partition 1                      Top
====  ===============================  ===============================  ===============================
4     W1: ``ANS_CANDIDATE`` X1,        W1: ``ANS_CANDIDATE`` Y1,
      held                             held
5     bucket word of X1 read           bucket word of Y1 read           W1's answers queued
6     W2: ``ANS_EITHER`` X1 or X2      W2: ``ANS_EITHER`` Y1 or Y2      W1 selected, X1 wins,
      on W1, X2 slot claimed           on W1                            record: partition 0
7     W1's decision (win) in the       W1's decision (loss) in the      W2's answers queued and
      input register, X1 to unlink,    input register, Y1 held for      resolved: X2 and Y1
      X2 held for W2                   W2, Y2 claim dropped
8     W3: ``ANS_EITHER`` X2 or X3      W3: ``ANS_EITHER`` Y1 or Y2      W2 selected, Y1 wins,
      on W2, engine clears X1's map    on W2                            record: partition 1
      bit
9     W2's decision (loss), X2 held    W2's decision (win), Y1 to       W3's answers resolved:
      for W3, X1 leaves the window     unlink, Y2 held for W3           X2 and Y2
10    refill read in X1's bank         engine clears Y1's map bit
====  ===============================  ===============================  ===============================

Each partition answers one wildcard post every two cycles, and each answer
names at most the one decision that is pending. With post k accepted at
edge 2k, its decision is captured in the input register at edge 2k + 7,
which is the select cycle of post k + 2, whose answer loads at edge 2k + 8.
Window removals fall in the odd cycles, which are never compare cycles. In every two cycles a
partition uses one bucket read for the new hold, and the winning partition
one key and one arrival read for its refill, which fits the budget of
section 2. A single wildcard post that every window resolves still answers
at edge 4, so the latency of section 5 of "UMQ Top-Level Design" (transfer
at edge 9) is unchanged.

8.6 Full partitions
-------------------

Partition 0 holds 508 headers, the top's limit, and two dead entries wait
for the remover, so the free set is empty and the top's free queue holds
two indices that the partition offered earlier. Every other partition is
below its limit.

====  ============================================================================
Step  Event
====  ============================================================================
1     An exact post matches an entry beyond the window, which becomes dead.
      Its release lowers the top's count to 507, and ``hdr_ready`` may rise.
2     One header for partition 0 takes a queued index, the top's count is
      508 again, and ``hdr_ready`` stays low until the next release.
3     The remover frees the dead entries, one in at most 5 cycles of the
      busier bank, and each is offered as in section 8.2.
4     A third header for partition 0, accepted after a later release, waits
      in the insertion queue only while the free queue is empty. Its
      insertion credit is not spent until it is sent.
5     Headers for the other partitions are accepted while the insertion
      queue of partition 0 has room. When it is full, ``hdr_ready`` falls
      for every header until the remover has offered an index.
====  ============================================================================

The partition holds 512 entries as live, matched and not yet freed, dead,
free or offered. The top never holds more than 508 headers for it, so
between 4 and 512 entries are free, dead or under unlink. The wait of step 4
lasts as long as the remover needs for one entry, about 5 cycles, or 10
while a walk takes every other cycle of the bank. The insertion and post
credits and the queue depths of section 8 of "UMQ Top-Level Design" are
unchanged.

8.7 Partition-rate run
----------------------

The five cases of ``test=rate`` go through the change as follows, each in
steady state. Every header has a bucket of its own except in the mixed
case's wildcard posts, which also take the oldest header.

**Insertions alone.** An insertion reads nothing, since the map shows its
bucket unused, and writes its
head word, key and bucket words in bank n and the old chain end's word in
bank n-bar. The top's free-index loop of four cycles with two indices
gives one insertion every two cycles, as today (2.007 cycles measured on
the built RTL).

=====  ============================  ===  ===  ===  ===  ===  ===  ===
Cycle  Action                        K0   K1   A0   A1   B0   B1   H
=====  ============================  ===  ===  ===  ===  ===  ===  ===
0      insertion into bank 0
       commits, map answers for
       the next
1      writes drain                  W              W    W         W
2      insertion into bank 1
       commits
3      writes drain                       W    W              W    W
=====  ============================  ===  ===  ===  ===  ===  ===  ===

**Exact posts on the oldest entry.** Each post matches window entry 0,
whose removal costs no access. The refill appends the chain head, which
lies 8 places behind and so in the same bank.

=====  ============================  ===  ===  ===  ===  ===  ===  ===
Cycle  Action                        K0   K1   A0   A1   B0   B1   H
=====  ============================  ===  ===  ===  ===  ===  ===  ===
0      E1 reads X1, E2's head read   R         R         R         R
1      E1 stops, ``ANS_MATCH``
2      E2 reads X2, E1 commits (map       R         R         R    R
       bit), E3's head read
3      E2 stops, X1 leaves the       R         R
       window, refill reads C1
4      E3 reads X3, E2 commits,      R         R         R         R
       E4's head read
5      E3 stops, X2 leaves the            R         R
       window, refill reads C2
=====  ============================  ===  ===  ===  ===  ===  ===  ===

One post every two cycles, against 4.0 today. No port takes more than two
accesses in any two cycles.

**Exact posts on mid-list entries.** Each post matches D, every other
entry from entry 25, all in bank 1 with both arrival neighbours in bank 0.
The match sets D's dead bit and clears its map bit, and the remover works
behind on A0.

=====  ==================================  ===  ===  ===  ===  ===  ===  ===
Cycle  Action                              K0   K1   A0   A1   B0   B1   H
=====  ==================================  ===  ===  ===  ===  ===  ===  ===
0      E1 reads D1, remover reads P of          R    R    R         R    R
       an older dead entry
1      E1 stops, remover reads N                     R    R
       (and D of the next)
2      E2 reads D2, E1 commits, remover         R    W    R         R    R
       writes P
3      E2 stops, remover writes N                    W
=====  ==================================  ===  ===  ===  ===  ===  ===  ===

The posts run at one every two cycles, against 5.0 today. The remover
takes one entry in four cycles, the limit of A0, so its backlog grows by
one every four cycles and reaches about 54 entries at the end of the case.
It is cleared about 216 cycles after the last post. The 272 free entries of
the case are never short.

**Back-to-back wildcards on a reserved header.** Partition 0 holds all 160
headers, and each post's oldest match is held by the post before it. The
cycles are those of section 8.5, partition 0 column, where the post before
always wins. In every two cycles partition 0 uses one bucket read (the new
hold), one key and one arrival read (the refill) and clears a map bit. One
post every two cycles, against 4.0 today.

**Mixed headers, exact and wildcard posts.** Headers and posts alternate,
and every post takes the oldest header, so every removal is a window
removal. A wildcard post is three posts after the previous one, whose
decision has then been applied, so it never answers ``ANS_EITHER`` here.

=====  ==================================  ===  ===  ===  ===  ===  ===  ===
Cycle  Action                              K0   K1   A0   A1   B0   B1   H
=====  ==================================  ===  ===  ===  ===  ===  ===  ===
0      E reads X0 (bank 0)                 R         R         R
1      E stops, insertion I1 (bank 1)
       commits with the map's answer
2      I1's writes drain, E commits (map        W    W              W    W
       bit), X0 leaves the window
3      refill reads C0 (bank 0), W in the  R         R
       input register
4      W compared
5      W holds X1 (bank 1),
       ``ANS_CANDIDATE``
6      X1's bucket word read, insertion                             R
       I2 (bank 0) commits
7      I2's writes drain                   W              W    W         W
=====  ==================================  ===  ===  ===  ===  ===  ===  ===

W's decision arrives in cycle 8, an engine clears X1's map bit with no
access, X1 leaves the window in cycle 9 and the refill reads in bank 1 in
cycle 10. Four operations take eight cycles, one every two cycles against
2.167 today, and no port takes more than two accesses in any two cycles.

9. Stalls and bypasses
======================

The list engine has exactly the following bypasses and stalls. The
list-pipeline model is built from them and from the tables of sections 3
to 5.

==========  ==================================================================
Rule        Statement
==========  ==================================================================
bypass 1    read data is replaced by the newest buffered write to its word
bypass 2    a read of the chain end's arrival word returns the chain-end
            register
bypass 3    every held word (insertion and post head words, walk words,
            engine words, remover words, the refill's word, the chain-end
            register, the slots' bucket words, the bucket-head cache)
            follows every later commit to it
bypass 4    every held copy of slot state (compare flags, a walk's kept
            entry, claims) follows every later decision
bypass 5    cache and bucket-in-use map answers pass through bypasses 1
            and 3
bypass 6    an exact walk starts from the head word as it arrives when the
            engine is idle, or from the held first entry's bucket word
bypass 7    an unlink that empties a bucket clears its map bit instead of
            writing the head word
bypass 8    two engine reads of one bucket word in one cycle are one read
bypass 9    a match of the chain head moves the chain-head register
stall 1     exact lookups and walks beyond the window wait for every older
            insertion, and a wildcard search that finds nothing meanwhile is
            repeated
stall 2     a nearly full buffer takes its port and the walk waits a cycle
stall 3     no window removal in a compare cycle, and a removal that has
            waited a cycle holds the next compare back one cycle
stall 4     an insertion whose bucket tail has an unlink decided and not
            written waits for its commit
stall 5     one commit a cycle, in the order of section 2.2
stall 6     an exact unlink, engine or remover commits only while its held
            words still name each other, and otherwise reads again
stall 7     the remover drops its entry when the chain head moves off its
            predecessor, and never takes the chain head
stall 8     the refill drops its read when the chain head moves first
stall 9     a post waits, keeping nothing, when two pending decisions would
            settle its outcome, and searches again after the next decision
stall 10    a post is taken only while two slots are free
stall 11    no entry is freed while an address of section 3.7 rests on it,
            and the remover and refill commit only with a free retire place
stall 12    the refill stops from the select that starts a walk beyond the
            window until that walk ends
==========  ==================================================================

Stall 3 bounds the wait of a removal to one cycle, because compares are
made at most once a cycle and the held-back compare goes in the next one,
so window removals can no longer be kept out by a post that waits.

10. Limits
==========

Two kinds of sustained traffic stay below one operation every two cycles,
because their unlink accesses exceed the port budget of one bank. The
figures come from the access counts of section 2 and are not simulated.

- Exact posts that match entries beyond the window whose live arrival
  neighbours lie in one bank, sustained with an insertion for every
  removal. The neighbours' bank needs four arrival accesses for each
  removal and half an insertion write, 4.5 in four cycles, so once the free
  entries are used up the partition runs at about 0.44 operations a cycle.
  Until then the dead map lets the posts run at full rate, for as many
  removals as there are entries that are not live. The bound follows from the macros. An isolated removal
  from a doubly linked list rewrites two neighbour words, and without bit
  write enables each rewrite needs the rest of its word. The fields that a
  read-free removal would need do not fit, since keys, sequence numbers,
  buckets and four links already take 126 of the 130 bits an entry has.
- Exact posts on shared buckets whose matched entries and bucket
  successors all lie in one bank. Each post then takes three bucket
  accesses of that bank, so the rate falls to one post every three cycles.
  When the matched entries alternate banks, as consecutive arrivals do, the
  same posts fit.

After 150 exact posts beyond the window of a partition holding 450 headers
(case V4), with every neighbour in the other bank, the remover has taken
75 entries out when the wildcard walk starts and 75 remain. The walk over
375 entries alternates banks and each insertion writes one arrival word, so
the remover gets about 140 cycles of the neighbours' bank and takes about
35 more out. Counted by hand, about 170 of the 188 headers offered during
the walk (90%) are inserted, and the rest wait for the remover. With the
neighbours in both banks the remover keeps up with the posts and every
header is inserted.

11. Size
========

The following table lists the flops that the change adds to the partition
and those that it removes.

======================================================  =======
Item                                                    Flops
======================================================  =======
dead map                                                +512
chain head, chain end and live count, in place of the   +4
arrival-list end flops
remover: three indices, three arrival words, state      +132
two retire places                                       +20
slot claim fields, holder, flags                        +114
slot bucket words, 6 x 28                               +168
second bucket engine                                    +146
exact-walk words                                        +118
walk's kept held entry                                  +14
answer fields of ``ANS_EITHER``                         +30
unlink engine's arrival words                           -102
last window link                                        -34
net                                                     +1,122
======================================================  =======

The partition had 5,021 flops after synthesis (run P4), so the change adds
about 22%. At 0.36 um2 a scan flop, with about 290 um2 of logic (the dead
map's two 256-bit priority encoders and 512-to-1 selection, the follow
compares of the new held words and the claim logic) and run P5's ratio of
placed to synthesized area (1.09), the change adds about 760 um2 placed.
These are estimates. The outline is the one of run P8 (133.272 x 117.18 um,
core 15,081 um2), which run P4 placed at 53.9%. With the change the start
would be about 58.9%, within the floorplan check's 65% limit but above the
planned 54%. Keeping 54% needs a core of about 16,460 um2, a die of about
139.1 x 122.3 um, and a top recomputed around it. A synthesis of the changed
partition settles which, before placement. At the top the answer queues
and the record add 528 flops in the middle column.

12. Protocol models
===================

Both Murphi models must be extended before the RTL of this change is
written. Each must still run within five minutes. The list-pipeline model
must gain the state of the following table.

======================================  ============================================
State                                   Model size
======================================  ============================================
window and chain, chain-head and        window of 1 or 2, chain of at least 2,
chain-end registers, live count         4 entries in 2 banks, 2 buckets
dead map                                one bit an entry
remover (entry, words, phase)           one remover
retire places                           2
slots with holder, claim and bucket     3 slots
word
two engines                             2
decision input register                 decision for any pending post in any cycle
entry reuse                             one entry freed and inserted again
======================================  ============================================

It must gain the following rules, each a cycle step.

- Matches beyond the window that set dead bits, and matches of the chain
  head and chain end.
- The remover's read, commit, drop and restart, and the refill's step over
  a dead chain head, with the port order of section 2.2.
- Wildcard walks over dead entries, a walk that keeps a held entry, and an
  exact walk that starts from a held entry's bucket word.
- Exact unlinks from walk words with the fallback of stall 6, and the
  engines' reads and commits.
- Decisions arriving at every offset from a compare to a walk's stop, and
  the select's answers, waits and ``ANS_EITHER``.
- Freeing through the retire places, and one reuse of a freed entry.

Besides its present properties, it must check that no entry is freed while
it is linked or while an address of section 3.7 rests on it, that every
entry is freed exactly once, that no claim names an applied decision, that
no dead entry is matched, and that from every state all dead entries can be
taken out. The rule switches gain stalls 6, 7, 8, 9 and 11 and bypass 4,
each of which must give a counterexample when cleared.

The messages model must gain ``ANS_EITHER`` with its claims, the top's
winner record and resolution, and decisions sent only where the resolved
answer gives an entry. It needs two partitions of two entries and three
posts, at least two of them wildcard and one exact, with a decision at
every offset from a later post's answer. It must check that every post
takes the earliest eligible header and that no header is matched twice.
Neither model has been changed or run for this change.

13. Changes from the second attempt
===================================

The second attempt's splicer, previous-entry hints, marks in the arrival
word, sweep, runs and new chains are removed. The following table maps
each row left open by the reviews of the throughput change ("UMQ Design
Review") to the change that answers it.

=====  ====================================================================  ========
Row    Change                                                                State
=====  ====================================================================  ========
V2     Effective slot state and bypass 4. Every stage that keeps slot state  answered
       applies each later decision to it, and a waiting post keeps nothing
       and searches again (sections 5.2 and 5.3).
V4     Dead state lives in flops, so matches cost no arrival access, the     in part
       chain keeps its bank order and insertions write one arrival word.
       The remover's port cost remains, and about 90% of the headers
       offered during the walk are inserted in the worst layout (section
       10).
V9     The remover never takes the chain head and drops its entry when the   answered
       chain head moves off its predecessor. The refill alone steps over a
       dead chain head (stalls 7 and 8).
V10    Previous fields are exact and no hint exists. The remover commits     answered
       only while the words it holds, which follow every commit, still name
       each other (stall 6).
V11    No chain is ever started beside an existing one. A header links       answered
       after the chain end or enters a covering window (section 3.2).
V12    No mark is written to the SRAM. Dead state is a flop bit that only a  answered
       match sets and only a take-out clears.
V13    An exact unlink commits from walk words only while the matched        answered
       entry's current word names them, else an engine reads (section 4.1).
V14    The window covers the list when the live count equals the window      answered
       entries that are valid and not awaiting removal (section 3.1).
V15    A post whose held X1 has no second eligible entry in the window       in part
       starts its walk at once and ends it on the first decision, about
       three cycles a post in that pattern. Window-resolved posts keep two.
V16    An exact post starts past a held first entry from the bucket word     answered
       kept in its slot, so it keeps two cycles (section 5.4).
V17    Replaced. Removals beyond the window leave the post's path and wait   weak
       in the dead map. The sustained worst pattern is bounded at about
       0.44 operations a cycle by the macros themselves (section 10).
V18    No walk writes. The remover has the lowest priority, so a walk never  answered
       gives up a cycle to it.
V19    No sweep. The remover runs during the drain's walks, which cover its  answered
       worst backlog, so the pause stays at about 18,400 cycles (section
       8.4).
V20    Stall 3 holds a compare back one cycle for a removal that has         answered
       waited, and a waiting post keeps nothing.
V21    No hints and no new chains. The chain head's previous field is never  answered
       read.
V22    The remover and the refill commit only with a free retire place, so   answered
       a third take-out waits instead of arising (stall 11).
V23    One outline, run P8's, with the start recomputed from it, and the     answered
       outline that keeps 54% if synthesis shows it is needed (section 11).
=====  ====================================================================  ========

Rows V1, V3 and V8 stay answered by the same means as in the second
attempt (window removals cost nothing, two engines, ``occupancy`` from
insertion to release). Row V5 is replaced by section 11 and row V6 by the
remover's rotating pick, which takes every dead entry within 511 removals
while ``oldest_seq`` follows window entry 0. Row V7 is answered by the live
count of section 3.1.

14. Open points
===============

The following points are not settled by this design.

- Every figure of sections 8 and 10 is a hand count. None has been
  simulated, and the bench's ``test=rate`` can measure the five cases only
  once the RTL exists.
- Sustained matches beyond the window with their neighbours in one bank,
  and sustained exact posts on shared buckets in one bank, stay below the
  rate (section 10).
- The size of section 11 is an estimate, and the start may exceed 54%.
- Back-to-back wildcard posts whose held entry has no second eligible entry
  in the window run at about three cycles a post (row V15).
- The top's resolution adds a lookup of the 16-entry winner record to the
  answer queue's load, whose timing has not been checked.
- The dead-bit selection adds a 512-to-1 selection to the walk's compare
  stage. It is one cycle behind the read and off the walk loop, but its
  timing has not been checked.
- Neither Murphi model has been extended or run with this design.

15. Sections replaced
=====================

When the RTL of this change is built, the sections named in the following
table are replaced.

============================================  ============================================
Section                                       Replaced by
============================================  ============================================
partition design, 1 (``umq_part_list``)       list engine with remover, two engines
partition design, 2.2 (arrival-list ends)     section 3.1
partition design, 2.3 (flop state)            sections 3.1, 5.1 and 11
partition design, 3.2 (window append)         section 3.2
partition design, 3.3 and 3.4                 sections 4.1 and 5
partition design, 3.5 (walk)                  sections 3.6 and 5.4
partition design, 3.6 (unlink)                sections 3.3, 3.4 and 4
partition design, 3.7 (window upkeep)         section 3.5 and stall 3
partition design, 3.8 (decisions, releases)   sections 3.7 and 5.3
partition design, 3.9 (renumbering)           section 8.4
partition design, 4 (port arbitration)        section 2.2
partition design, 5 (hazards)                 section 9
partition design, 7 (size)                    section 11
partition interface, 1, 3, 4 and 5            section 6
top design, 1 and 4                           section 7
specification, 11 (models)                    section 12
============================================  ============================================

"UMQ Interface and Programming Specification" needs no change, because its
ports, rates and register meanings stay as they are.
