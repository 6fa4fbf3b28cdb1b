==========================
UMQ Match Partition Design
==========================

The partition ``umq_part`` stores up to 512 headers and answers the posts
that the top sends it. Its ports and their protocol are fixed in "UMQ
Partition Interface". The oldest live entries are held in a window of
flops, and the younger ones form a singly linked arrival chain in the
SRAMs. Every linked entry also sits in the singly linked list of its
bucket. A matched entry leaves its bucket list in one write built from
words that its walk or engine has read, and a matched chain entry is
marked dead and stays linked until a pass that already holds the word
before it takes it out. The partition is built to "UMQ Partition
Throughput Change", and section 5.3 lists where the RTL departs from that
document.

1. Units
========

The partition is built from the following modules, one per file.

=======================  ===================================================
Module                   Function
=======================  ===================================================
``umq_part``             input registers, command queues, the seven SRAMs,
                         credits, ``busy``
``umq_part_queue``       insertion queue and post queue
``umq_part_list``        insertion engine, post engine with the exact and
                         wildcard walks, exact unlink, two bucket-unlink
                         engines, refill, background pass, walk take-outs,
                         renumbering, port arbiter, entry slots, retire
                         places, dead map, bucket-head cache and
                         initializer
``umq_part_window``      flop copies of the oldest live entries, their
                         search and the select of the first three eligible
                         entries
``umq_part_wbuf``        write buffer of one SRAM, with read bypass
``umq_part_alloc``       free-entry set, offers on ``free_*``, occupancy
=======================  ===================================================

Every input goes straight to a flip-flop, and every output is a
flip-flop. ``scan_out`` is driven low in the RTL, and the flow stitches the
chains.

2. Memories
===========

2.1 Macros
----------

Entry index bit 8 selects the bank and bits 7:0 address the word. Every
macro sits behind ``umq_sram``, whose clock gate opens only in a cycle
with an access, and ``ce`` is low in every cycle without one. Read data is used only in
the cycle after the read.

==========================  ===========  =====  ==================================
Instance                    Macro        Bank   Contents
==========================  ===========  =====  ==================================
``u_key_sram0``, ``1``      256 x 64     0, 1   key
``u_arrival_sram0``, ``1``  256 x 34     0, 1   arrival-list word
``u_bucket_sram0``, ``1``   256 x 32     0, 1   bucket-list word
``u_head_sram``             256 x 32     none   bucket-head word, by bucket
==========================  ===========  =====  ==================================

2.2 Word formats
----------------

No list word holds a previous index. The word formats are given in the
following table.

=========  ===========  =================================================
Word       Bits         Field
=========  ===========  =================================================
arrival    [33:25]      next entry in the chain (own index at the end)
arrival    [24:9]       sequence number
arrival    [8:1]        bucket
arrival    [0]          zero
bucket     [31:23]      next entry in the bucket
bucket     [22]         next entry valid
bucket     [21:0]       zero
head       [31:23]      first entry of the bucket
head       [22:14]      last entry of the bucket
head       [13]         bucket not empty
head       [12:0]       zero
=========  ===========  =================================================

A bucket word is a function of its next field, so an unlink rebuilds the
word of the matched entry's predecessor from the predecessor's index and
the matched entry's next field alone. The arrival word of the chain end
lives in the chain-end register, and its SRAM copy is stale. Every reader
that addresses the chain end takes the register instead (bypass 2). A head
word read for a bucket whose bit in the bucket-in-use map is clear counts
as empty, whatever the SRAM holds (bypass 5).

Each write takes its whole word from a copy that its writer holds, as
given in the following table. No write reads a word only to change one
field of it.

==========================  ===================================================
Write                       Source of the word
==========================  ===================================================
old chain end's arrival     chain-end register, with the new entry as next
word (insertion)
new entry's bucket word     constant, with no next
old last entry's bucket     constant, with the new entry as next
word (insertion)
head word (insertion)       held head word, with the new entry as last
predecessor's bucket word   constant, with the matched entry's next field,
(unlink)                    which the walk or an engine has read
head word (unlink)          held head word, with first or last replaced
predecessor's arrival word  the predecessor's word as the pass or walk read
(take-out)                  it, with the dead entry's next field
arrival word (renumbering)  the word that renumbering has read, with the
                            new sequence number
==========================  ===================================================

2.3 Flop state
--------------

Besides the SRAMs, the partition keeps the following state in flops.

=========================  ====================================================
State                      Contents
=========================  ====================================================
window                     ``WINDOW_DEPTH`` (8) entries of key, sequence
                           number, bucket, index and valid, in arrival order,
                           with the registered results of the last compare
                           and those of the last select
chain registers            chain valid, chain head, chain end with its
                           sequence number and bucket, count of live chain
                           entries
dead map                   512 bits, one for each entry matched in the chain
                           and not yet free, and the count of such entries
                           still linked
entry slots                6 slots (section 3.8)
unlink request             slot, entry, bucket, predecessor, next field and
                           head word of the last exact match
bucket-unlink engines      two, each with state, slot, entry, bucket, head
                           word, read address, predecessor, last linked
                           entry read, and the entry's next field
walk                       issue stage (address, sequence number and bucket
                           from a copy, chain-end flag), a read address held
                           for a forced drain, compare stage (results, entry,
                           sequence number, bucket, next field, arrival word,
                           slot, dead and out flags), exact predecessor
kept held entry            valid, slot, entry and sequence number of the held
                           entry that a walk passes, and the walk's abort flag
walk take-out              chain predecessor of the wildcard walk with its
                           word, and the take-out register (valid, dead entry,
                           its next field, predecessor with its word)
refill                     state, entry, read flags, arrival word and key of
                           the chain head, and whether it appended since the
                           last compare
background pass            read address, read and data flags, data entry and
                           word, predecessor with its word, pending take-out
                           (entry, next field)
retire places              two entries taken out of the chain with no slot
insertion engine           the insertion and its held head word
exact lookup               the next exact post and its held head word
post engine                state, the post, its count of older insertions,
                           wait slot, decision-seen and select-again flags,
                           head word of the walked bucket
write buffers              4 writes for each arrival and bucket SRAM, 2 for
                           each key SRAM and for the head SRAM
bucket-head cache          4 head words, with their buckets
bucket-in-use map          256 bits, one per bucket
renumbering                position, offered entry and its arrival word, read
                           address, the next live entry and its word, flags
allocator                  free-entry set of 512 bits, one candidate per bank,
                           outstanding offers, two returned entries,
                           occupancy
=========================  ====================================================

The window covers the list when the chain holds no live entry, that is
when the count of live chain entries is zero. A window entry is never
linked in the SRAM, and ``oldest_seq`` is the number of window entry 0.

3. Commands
===========

3.1 Input and queues
--------------------

Commands, decisions and releases are registered at the boundary. An
insertion goes to the insertion queue and a post to the post queue, each
of ``PART_INS_DEPTH`` and ``PART_POST_DEPTH`` places. A place is freed, and
``ins_credit`` or ``post_credit`` pulses, when the engine takes the command.
A post in the input register goes straight to the post engine when the
post queue is empty, so that a window hit is compared in the next cycle.
A renumbering command (code 3) goes straight from the input register to
the list engines (section 3.9) and takes no credit.

Each post counts the insertions that reached the partition before it and
are not yet written. The count falls by one with every insertion commit.
An exact post is not looked up until its count is zero, so it sees every
older insertion in the bucket heads and the lists. A wildcard post can be
searched earlier, because any entry that its search finds is older than
every insertion still pending. A search with a count above zero that finds
nothing in the window is repeated once the count is zero, and a walk
beyond the window never starts before then (stall 1).

A post is taken by the post engine only while two entry slots are free,
or three when the answer of the same cycle takes one, and a wildcard post
only while fewer than four slots hold or claim an entry (stall 10).

The allocator offers a free entry from the other bank than its last offer
when that bank has one. Offers are at least two cycles apart, and it never
has more than ``FREE_QUEUE_DEPTH`` indices outstanding. An index counts as
returned in the cycle in which its insertion sits in the input register.
An index taken there has left the top's queue, so a new one can be offered
in the same cycle. The loop from offer to insertion then takes four
cycles, and two indices carry one insertion every two cycles.

3.2 Insertion
-------------

An insertion reads its bucket-head word and commits two cycles later, so
the engine takes one insertion every two cycles. Its steps are given in
the following table.

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        head-word read issued, or the word taken from the bucket-head
         cache or the bucket-in-use map
1        head word arrives and is held, following every later head write
         (bypass 3)
2        commit, unless an exact unlink or an engine commit holds the cycle
         or a write buffer lacks room (stall 5). The next insertion's head
         read is issued in the same cycle
=======  ==============================================================

At the commit the new entry is placed as given in the following table.

=============================  ==================  ==========================
State at the commit            New entry           Arrival write
=============================  ==================  ==========================
window covers the list and     appended to the     none
has room                       window
chain empty, window full or    chain head and      none
not covering                   chain end
chain not empty, window full   linked after the    old chain end's word, from
or not covering                chain end           the chain-end register
=============================  ==================  ==========================

Unless the entry goes to the window, the chain-end register takes its
index, sequence number and bucket. The bucket buffer takes the new entry's
word with no next and, when the bucket was not empty, the old last entry's
word with the new entry as next, both in one cycle. The head word takes
the new entry as last, and as first too when the bucket was empty. The key
word goes to the key buffer. The commit needs one place in the head buffer
and in the key buffer of the entry's bank, and a place for each arrival
and bucket write in the buffer of its bank.

An entry appended to a covering window while dead entries remain linked
in the chain is younger than all of them, which is harmless because dead
entries are never compared. No insertion waits for an unlink of its
bucket's last entry. If the unlink commits first, the insertion's held
head word names the predecessor as last, and the insertion writes the
predecessor's word. If the insertion commits first, the unlink's held next
field follows the insertion's bucket write and the unlink takes the row of
an entry that is not last (section 3.6).

3.3 Wildcard post
-----------------

Edges are counted as in the architecture plan, from the post's acceptance
at the top. A post that the window resolves is answered at edge 4.

=======  ==============================================================
Edge     Action
=======  ==============================================================
2        post captured in the input register
3        every window entry compared with the masked key and the stamp,
         result of each entry registered
4        first three eligible entries selected, their slots looked up,
         ``ans_*`` loaded
=======  ==============================================================

An entry is eligible when it is valid, ``(key ^ post key) & ~mask`` is
zero and its sequence number is older than the stamp. Sequence ``a`` is
older than stamp ``b`` when ``(b - a) mod 2^16`` lies in 1 to 2^15 - 1.
The window is in arrival order, so the lowest eligible position is the
oldest. The compare excludes an entry whose slot is under unlink, won or
written and that is not yet removed from the window, and the entry of a
win decided in the compare cycle.

A window search starts when the post engine is idle and no exact post
holds its head word, or in the cycle in which the previous post answers
(its select cycle, or the stop cycle of its walk). The search operands are
selected from registers, because the window compare is the longest path of
the partition. A removal moves the registered results with their entries,
so the select finds its positions although removals never wait for a
search (stall 3).

In the select cycle the window gives the first three eligible positions.
The slot that holds or claims each of them is looked up from the slot
registers of that cycle, with the decision of that cycle applied (bypass
4). The first of them that is not under unlink is X1, and the next one is
X2. When the three positions do not settle X1, or X1 is held with no
claim and they do not settle X2, because those ahead are under unlink, the
post searches again. Otherwise the select answers as
given in the following table.

========================  ==========================  ====================================
X1                        X2                          Action
========================  ==========================  ====================================
free, or its hold         any                         ``ANS_CANDIDATE`` X1, a slot holds
dropped by the decision                               X1 for the post
of the cycle
held for pending post r,  free                        ``ANS_EITHER``, X1 if r loses, X2 if
no claim                                              r wins. X1's slot takes a claim for
                                                      the post, and a claim slot takes X2
held for r, no claim      none, the window covers     ``ANS_EITHER``, X1 if r loses,
                          the list, no older          nothing if r wins. X1's slot takes a
                          insertion pending           claim for the post
held for r, no claim      none, live entries in the   walk beyond the window from the
                          chain, no older insertion   next cycle, keeping X1 (section
                          pending                     3.5)
held for r, no claim      held or claimed, or none    select again in the next cycle
                          with older insertions
                          pending
claimed                   any                         select again in the next cycle
none                      none                        search again when older insertions
                                                      are pending, walk beyond the window
                                                      from the next cycle when the chain
                                                      holds live entries, otherwise
                                                      ``ANS_NONE``
========================  ==========================  ====================================

A slot that a decision of the select cycle turns from a claim into a hold
counts as held, for its owner. ``ans_dep_slot`` carries r. A select that
would start a walk, or would answer for want of a second entry, searches
again instead when the refill has appended an entry in the compare cycle
or since (stall 3), because that entry was not compared.

A select made again uses the compare results that the last select used,
which the window keeps while the select cycle compares the next post, and
applies the decision of its own cycle. The post keeps nothing across these
cycles (stall 9). Decisions for earlier wildcard posts need no later
post, so the wait ends. A post that searches again is compared again once
no older insertion is pending, a slot is free and fewer than four slots
hold or claim an entry.

3.4 Exact post
--------------

An exact post reads its bucket-head word one stage ahead of the walk,
while the previous post is still being searched. Its copy of the head word
follows every later head write. The walk starts from the word as it
arrives when the post engine is free, also in the cycle in which the
previous post answers, and otherwise from the held word in that cycle. An
empty bucket is answered ``ANS_NONE`` in the cycle in which the walk would
start, at edge 4 in the table below. For a post whose bucket
match is the first entry, the edges are those of the following table.

=======  ==============================================================
Edge     Action
=======  ==============================================================
2        post captured in the input register
3        head-word read taken, or the word taken from the cache or the
         map, once no older insertion is pending
4        head word arrives, first entry's key, arrival and bucket reads
         taken
5        compare results of the entry registered
6        ``ANS_MATCH`` loaded into ``ans_*``, slot allocated for the
         unlink, unlink request registered
7        unlink written to the buffers, at the earliest
=======  ==============================================================

The first eligible entry in the bucket is the oldest, because the bucket
list is in arrival order. If it is free, the post answers ``ANS_MATCH``
and the entry is unlinked (section 3.6). If it is held for a pending
wildcard post with no claim, the walk keeps it and goes on (section 3.5).
If it is claimed, the post waits. A waiting exact post reads its head word
again, at the lowest priority of the head port, and walks again from the
bucket head.

An exact stop waits while the unlink request of the previous exact match
has not committed, because the partition has one request register. The
walk then holds its compare stage, whose next field follows every bucket
write to the entry.

3.5 Walk
--------

The walk reads one entry a cycle, the key and arrival words of the
entry's bank and, for an exact walk, its bucket word. The link word that
arrives in a cycle is the SRAM address of the read issued in the same
cycle, from the bucket word for an exact walk and from the arrival word
for a wildcard walk. Between the SRAM output and the address pins there
are three levels of multiplexing: the bypass mux, whose select is decoded
from registered addresses, the bank mux, and the port select between the
walk and the other users. When the write buffer of the target bank is
forced (stall 2), the address is held and the read issued in the next
cycle.

In the issue cycle the read address is compared with the window indices
and with the chain end. On a hit the sequence number and the bucket are
captured at the end of that cycle from the window copy or from the
chain-end register, and otherwise they are taken from the arriving arrival
word (bypass 2, case Y7 of "UMQ Design Review"). A wildcard walk reaches
its tail when the address named the chain end in its issue cycle, and an
exact walk when the bucket word has no next.

In the data cycle the compare stage registers the following results.

===============  =============================================================
Result           Source
===============  =============================================================
match, older     masked key and stamp, from the arriving key word and the
                 captured sequence number
gone             the entry's slot is under unlink, won or written, a win of
                 this cycle's decision names it, or its dead bit is set
written          its slot is written, its unlink commits in this cycle, or it
                 is dead and holds no slot (case Y25)
reserved         its slot holds or claims it after this cycle's decision,
                 with the slot number, and whether it is held with no claim
dead, out        its dead bit, and whether it left the chain after the link
                 naming it was read (case Y24)
next, word       the bucket word's next field and the arrival word, each
                 following the commits of the cycle
===============  =============================================================

The stop decision is taken one cycle behind the read, from these
registers, so it stays short although it gates the next read. An entry
is eligible when it matches, is older than the stamp and is not gone. The
walk stops at the first eligible entry that it does not keep, at the
tail, or at the first entry that is not older than the stamp and not gone.
An entry that is gone is never eligible, and its link is followed. The read
issued in the data cycle of the stopping entry is discarded.
``walk_step`` is high in every cycle in which a walk read returns.

The exact walk keeps as predecessor the last entry that it has compared
without stopping and whose bucket unlink is not written, or the head
position. A held predecessor whose bucket unlink commits takes that
unlink's predecessor (bypass 6).

A wildcard walk beyond the window starts in the cycle after its select
from the chain head as it stands in that cycle (stall 12, case Y15). When
the chain has become empty since the select, because the refill has taken
out its last entry as dead, no walk starts and the post is answered as at
the chain end (case Y28). From the select until the walk has ended and its
take-out has committed, the refill and the background pass stop, and the
refill drops a read that it holds at the select unless it commits in the
select cycle (stall 12).

The wildcard walk takes out the dead entries that it passes. Its chain
predecessor is the chain-head position or the last entry that it has
compared and left linked, with that entry's arrival word, which follows
every commit to it (bypass 3). A dead entry met while the take-out register
is empty is loaded into it with its next field and the predecessor. A dead
entry met while a take-out is pending stays linked and becomes the
predecessor, and so does a live entry that does not stop the walk. An
entry that left the chain after the walk read the link naming it, because
it sits in a retire place, its slot's linked flag is clear, or a take-out
of the issue or data cycle named it, is neither taken out nor kept as
predecessor (case Y24). The walk does not wait for its take-out, which
commits as given in section 3.7, and the take-out register outlives the
walk. When a take-out left by the last walk commits and removes the entry
that the new walk keeps as predecessor, the predecessor falls back to that
take-out's predecessor with its new word (case Y29).

A walk whose first eligible entry X1 is held for a pending post r and
carries no claim keeps X1, its slot and its number, and goes on. In every
cycle the decision of that cycle is applied to X1. The running predecessor
moves on to X1 and the entries read after it. The outcomes are given in
the following table.

=======================================  =====================================
Event                                    Outcome
=======================================  =====================================
r loses                                  the walk ends, discarding its reads
                                         in flight, and the post waits as
                                         after a walk (below), so it searches
                                         again or reads its head word again
                                         two cycles later
r wins                                   X1 is forgotten, and the walk goes on
next eligible entry X2 is free           ``ANS_EITHER``, X1 if r loses, X2 if r
                                         wins, with a claim on each
next eligible entry is held or claimed   the walk ends and the post waits,
                                         keeping nothing
tail, or an entry not older than the     ``ANS_EITHER``, X1 if r loses, nothing
stamp                                    if r wins
=======================================  =====================================

Without a kept entry, a stop at a free eligible entry answers
``ANS_CANDIDATE`` with a slot that holds the entry (wildcard) or
``ANS_MATCH`` with a slot under unlink (exact), a stop at a held or claimed
eligible entry makes the post wait, and a stop at the tail or on the stamp
answers ``ANS_NONE``. A wildcard post that waits after a walk is compared
again in the first cycle in which a decision arrives, since that compare
already sees the decision, or once the slot that it waits on no longer
holds its entry. An exact post reads its head word again after the next
decision, or once that slot no longer holds the entry. A slot in the claim
state does not count as holding, so a wait on such an entry ends in the
next cycle.

3.6 Unlink
----------

An exact stop registers an unlink request with the slot, the entry, the
bucket, the predecessor, the entry's next field and the head word of the
walked bucket. The predecessor follows every bucket unlink (bypass 6), and
the next field and head word follow every commit to their words (bypass
3). The request commits in the cycle after the stop at the earliest, first
in the order of stall 5, when the bucket buffer of the predecessor's bank
and the head buffer each have a place for its writes. At the commit the
row of the following table is chosen from the followed head word and next
field, so an insertion that committed first is seen, and the slot becomes
written.

==================  ============================  ==============================
Entry in bucket     Bucket write                  Head write
==================  ============================  ==============================
first and last      none                          map bit cleared, no head write
first, not last     none                          first set to the next field
last, not first     predecessor's word, no next   last set to the predecessor
neither             predecessor's word, next set  none
                    to the next field
==================  ============================  ==============================

A decision that wins a slot (section 3.8) sets it to won. Two
bucket-unlink engines serve the won slots. The first idle engine, engine 0
ahead of engine 1, takes the lowest-numbered won slot that no engine
holds. An engine walks the entry's bucket from its head word to find the
entry before it, as given in the following table. Cycles are counted from
the edge at which the slot becomes won.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        slot taken by an idle engine, head-word read issued, or the word
         taken from the cache or the map
1        head word arrives and is held, the entry's next field is held as
         none, both following every later commit. Entry alone in its
         bucket: commit in this cycle, decided from the word as read.
         Entry first, not last: read of its own bucket word. Otherwise
         read of the first entry's bucket word
2 ...    one bucket read every two cycles for each engine, the read and
         then its data.
         The entry whose word names the won entry becomes the predecessor,
         and the won entry's word is then read for its next field, unless
         the held head word names it as last
last     commit requested, after the exact unlink in the order of stall 5
         and engine 0 ahead of engine 1. The row of the table above is
         chosen from the followed head word and next field
=======  ==================================================================

An insertion that links behind the won entry before the engine commits
gives it a next field and moves the head word's last entry, and the commit
takes the row of an entry that is no longer last (case Y4). An entry read
by an engine whose unlink is written, or that is dead and holds no slot
(case Y26, through one dead-bit selection on the registered address of the
cycle's engine read, which the engines share), is
not taken as predecessor, and the last entry read before it stays the
candidate. Each engine's predecessor follows bypass 6, so two engines on
neighbours in one bucket stay correct whichever commits first. When both
engines read the same bucket word in one cycle, the read is made once and
serves both (bypass 8). The engines read the bucket ports one at a time,
engine 0 ahead of engine 1, and each reads at most every other cycle. A won entry that is first and not last in its bucket costs
one bucket read, and one alone in its bucket none.

The arrival chain is not written for a match. At the exact stop or the
decision the entry's place is taken from the window flops of that cycle,
and the entry is handled as given in the following table.

===========================  ================================================
Entry                        Action
===========================  ================================================
in the window                removed from the window (section 3.7), slot's
                             removed flag set at the removal
in the chain                 dead bit set, dead count up and live chain count
                             down by one, slot's linked flag set
taken out by the refill      nothing further, the slot holds it with the
commit of the same cycle     linked flag clear
===========================  ================================================

A dead entry is out of its bucket list once its unlink is written, is
never eligible, never stops a walk and is never offered for renumbering.
Its dead bit stays set until the entry is freed, so a walk that read it
before it left the chain still sees it as dead. Its arrival word keeps
linking the chain until the refill, a wildcard walk or the background pass
takes it out.

3.7 Window and chain upkeep
---------------------------

The entry to remove from the window is chosen one cycle ahead, from the
lowest-numbered slot that is under unlink, won or written and not yet
removed, and held in a register, so that the compaction starts from
flops. The removal is made in the next cycle, whatever the window search
does, and the window compacts in the same cycle. The registered compare
results move with their entries, those of a compare in the same cycle
included (stall 3, case Y17). Until the removal the compare excludes the
entry.

The refill owns the chain head and appends live entries behind the last
window entry. Its steps are given in the following table.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        start when it is idle, the chain is not empty, no renumbering
         runs, no walk beyond the window holds it, and the chain head is
         dead or the window has room. Key and arrival reads of the chain
         head requested, the arrival word taken from the chain-end register
         when the chain head is the chain end (bypass 2)
1        reads issued at their port priority
2        words arrive and are held, following every commit (bypass 3).
         Commit in the data cycle at the earliest, while the chain-head
         register still names the entry (stall 8, otherwise the read is
         dropped), no walk beyond the window holds the refill (stall 12),
         and for a matched entry a retire place is free when no slot holds
         it (stall 11). A live entry needs room in the window
=======  ==================================================================

The chain head counts as matched when its dead bit is set, when an exact
stop of the commit cycle names it, or when a decision of that cycle wins
it (bypass 9, case Y2). A matched chain head is taken out, which lowers
the dead count when it was dead, and a live one is appended to the window.
In both cases the chain head moves to the entry's next field, and the
chain becomes empty when the entry was the chain end, unless an insertion
links behind it in the same cycle, which makes the new entry the chain
head. The refill writes no word, so it commits beside an exact unlink,
engine or insertion commit, and in compare and select cycles (case Y16).
Its reads wait at their port priority, so the data cycle can come later
than cycle 2.
A select that saw its append searches again (stall 3). When the entry was
not the chain end and the window keeps room, the next chain head is
requested at the commit, so the refill moves one entry every two cycles.

The background pass walks the chain from the chain head and takes out the
dead entries that it meets. Its steps are given in the following table.

==============  ===========================================================
Step            Action
==============  ===========================================================
start           when it is idle, a dead entry is linked, the chain head is
                live, no renumbering or walk beyond the window runs and the
                refill does not commit. Read address set to the chain head,
                no predecessor
read            arrival read issued at priority 7 of section 4, or the word
                taken from the chain-end register when the address names
                the chain end (bypass 2)
handle word X   in the cycle in which X's word arrives, or after the
                pending take-out has committed or been dropped, the word
                waiting meanwhile in the data register. The next read is
                issued from the arriving word, as in the walk loop
live X          X and its word become the predecessor, and the pass goes
                idle at the chain end
dead X          take-out of X requested with its next field. A dead X with
                no predecessor makes the pass go idle
take-out        in the cycle after the request at the earliest (section
                below)
==============  ===========================================================

A run of dead entries costs two cycles an entry, and a live entry one.
The data word, the predecessor's word and the pending take-out's next field
follow every commit to their words (bypass 3), so an insertion that links
behind a dead chain end before its take-out commits gives the take-out the
new entry as next (case Y3). The pass drops its state and goes idle when
a refill commit names an entry that it holds (predecessor, read address,
data entry or pending take-out), when a walk's take-out names one of them
as its dead entry or predecessor, when renumbering starts, and when no
dead entry is linked and no take-out of its own is pending (stall 7, case
Y23). A walk beyond the window only stops it (stall 12). Its read in flight
lands in the data register, and it goes on from where it stood once the
walk has ended and the walk's take-out has committed.

A take-out of the pass or of a wildcard walk commits only in a cycle
without an exact unlink, engine, insertion or refill commit, the walk's
ahead of the pass's (stall 5), and the pass's only while no walk beyond
the window runs (stall 12). It commits only while the arrival buffer of
its predecessor's bank holds fewer than two writes, and, for an entry that
no slot holds, while a retire place is free (stall 11). A take-out whose
predecessor's word, or for the chain-head position the chain-head
register, no longer names its entry is dropped, and the entry stays dead
(stall 6, case Y5). The commits are given in the following table.

==============================  ================================================
Take-out                        Commit
==============================  ================================================
predecessor is an entry         predecessor's word written with the dead
                                entry's next field
dead entry is the chain end     chain-end register takes the predecessor's
                                index, sequence number and bucket, no write
predecessor is the chain-head   chain head takes the dead entry's next field,
position (walk only)            or the chain becomes empty when the entry was
                                the chain end
==============================  ================================================

Every take-out lowers the dead count. An entry that a slot holds loses the
slot's linked flag, and any other entry goes to a retire place (section
3.8).

3.8 Decisions, releases and freeing
-----------------------------------

The partition keeps six entry slots. A slot holds an entry that is held,
claimed or under unlink, with the fields of the following table.

==============  ==============================================================
Field           Contents
==============  ==============================================================
state           free, held, claim, unlink, won or written
entry           entry index
track           tracking slot of the holding post, or for a claim slot the
                post whose win settles the claim
owner, exact    tracking slot of the post that claims the entry, and whether
                it is an exact post
claim           a held slot's entry is claimed by the owner if the holder
                loses
released        the entry's release has arrived
removed         the entry is not in the window
linked          the entry is dead and linked in the chain
bucket          the entry's bucket, from the window copy or the arrival word
==============  ==============================================================

A decision captured in the input register at edge e is the decision of
the cycle that follows, and changes the slot registers at edge e + 1.
Every reader of slot state uses the slot registers with the decision of
its own cycle applied. A decision acts on every slot that holds or claims
an entry for its tracking slot, as given in the following table. A slot
left with no holder, claim or unlink is freed.

=================================  ======================  ======================
Slot                               ``dec_win`` high        ``dec_win`` low
=================================  ======================  ======================
held for r, no claim               won                     freed
held for r, claim of a wildcard    won                     held for the owner
owner
held for r, claim of an exact      won                     won (the owner's
owner                                                      match)
claim if r wins, wildcard owner    held for the owner      freed
claim if r wins, exact owner       won (the owner's        freed
                                   match)
=================================  ======================  ======================

A won slot goes to a bucket-unlink engine (section 3.6), and at the same
edge its entry leaves the window or is marked dead in the chain.

A release acts as given in the following table. The release of an entry
taken through an exact claim can arrive with the decision that settles the
claim, or before it (case Y27).

==========================================  ==========================================
Release names                               Action
==========================================  ==========================================
an entry held, claimed, under unlink or     slot's released flag set, nothing freed
written
an entry whose slot retires in the same     entry freed at once
cycle and is not linked
an entry with no slot                       entry freed at once
==========================================  ==========================================

A written slot retires once its entry is removed from the window. When its
entry is still linked in the chain, the slot waits for the release and
then retires, leaving the entry dead for a pass to take out. Any other
written slot retires without waiting for the release, when no walk or
engine read is in flight and no walk or engine address names an out entry
(stall 11). It frees its entry when the release has arrived, and the
release frees it later otherwise. The two retire places hold entries taken
out of the chain with no slot, and one of them frees its entry in a cycle
in which stall 11 allows it and no slot frees an entry.

Stall 11 counts as out an entry of a slot under unlink, won or written, and
an entry in a retire place. The addresses that it checks are the walk's
start, issue, held and compare addresses and the engines' read addresses.
Up to two entries are freed in a cycle, one from a slot or a retire place
and one by a release. A freed entry's dead bit is cleared, and it is
registered in the allocator and joins the free set one cycle later.

3.9 Renumbering
---------------

The top renumbers only a quiet partition (``busy`` low, nothing in the
queues), so renumbering has the commit path and the arrival ports to
itself. A quiet partition has no dead entry linked, because ``busy`` stays
high while one is, and its window is full or covers the list. Renumbering
offers the window entries from their copies, then the chain entries, which
it reads ahead of the commands. The following table counts edges from the
one at which a command enters the input register.

=======  ==============================================================
Edge     Action
=======  ==============================================================
0        command captured in the input register
1        start: window entry 0 chosen, or ``ANS_NONE`` when the window and
         the chain are empty, and the chain head's read requested when the
         chain is not empty. Assignment: the offered entry takes the number ``cmd_seq``
         in its window copy, or in its arrival word through the commit
         path (in the chain-end register for the chain end), and the next
         window entry or the held word of the next live chain entry is
         chosen, or ``ANS_NONE`` when none is left
2        ``ANS_CANDIDATE`` with the entry and its old number, or
         ``ANS_NONE``, loaded into ``ans_*``
=======  ==============================================================

At the offer of a chain entry other than the chain end, the read of its
successor is requested. The chain is read one arrival word every two
cycles, the read and then its data, at priority 3 of section 4, and the
chain end's word is taken from the chain-end register. A dead entry is
stepped over and its link followed, and no take-out is made. The word of
the next live entry is held until the next command. When a command finds
no word held, its answer is loaded at the edge after the word arrives, or
one edge later when the word arrives in the command's own cycle.

The offer of a chain entry is therefore on time when its word arrives
before the command. At the top's pace, with the next command in the input
register three edges after an answer given from a held word, that holds
for up to two dead entries before the next live one, and each further dead
entry delays the answer by two edges. A start with an empty window and a non-empty chain is
answered at edge 3. Both cases need a partition that ``busy`` would hold
awake, so the top does not meet them.

The rewritten word keeps its next field and bucket, so the write needs no
read of its own. It goes through the commit path, so every held copy of
the word follows it. The window is renumbered first and entry 0 is the
oldest entry, so ``oldest_seq`` carries its new number from the first
assignment onwards. ``busy`` stays high until the last write has left the
buffer.

4. Port arbitration
===================

Every SRAM port takes one access a cycle. On the key, arrival and bucket
ports the order is the following.

=========  =============================================================
Priority   Access
=========  =============================================================
1          write from a buffer holding 3 of 4 writes (2 of 2 on the key
           ports)
2          walk read (bucket port for an exact walk only)
3          renumbering read (arrival port only)
4          engine read, engine 0 ahead of engine 1 (bucket port only)
5          refill read (key and arrival ports)
6          write from a buffer holding two or more writes (arrival port)
7          background pass read (arrival port only)
8          write from the buffer
=========  =============================================================

On the head port the order is the initializer, a write from a full
buffer, one read, and a buffered write. The read goes to engine 0, then
the exact post's lookup, then engine 1, then the insertion, then the
retry of a waiting exact post. A read that the bucket-head cache or the bucket-in-use map
answers leaves the port to the write buffer, and is granted while a full
buffer drains. The cache is looked up for an engine or retry, the
lookup and the insertion at once, from flops, and the late request only
selects a result. The cache holds four head words, filled in turn by head
writes and by head reads that it missed, and every cached word follows
every head write.

Commits that write list words are one a cycle, in the order exact unlink,
engine 0, engine 1, insertion, walk take-out and pass take-out (stall 5).
The refill writes no word and commits beside any of the first four, and
the take-outs wait for it. A renumbering assignment commits while nothing else runs. The
bucket buffers take two writes a cycle and the others one, and the
arrival and bucket buffers hold four writes, the key and head buffers
two.

The write buffers are circular. A drain moves only the read pointer, so
the walk's late port decision reaches a few flops and never the buffered
words. Insertions alternate banks, so a walk leaves each bank's ports free
every other cycle and the write buffers drain then. When a list lies in
one bank, the forced buffer of that bank takes the port and the walk waits
a cycle (stall 2), so insertions go on at one every two cycles during any
walk.

5. Hazards
==========

5.1 Bypasses
------------

Every reader sees the newest value of every word, and every held copy of
slot state follows every later decision. Since writes are whole words and
list commits are one a cycle, no commit works from a stale copy. The
bypasses keep the numbers of "UMQ Partition Throughput Change", section
7.1, which the RTL comments use as labels. They are given in the following
table.

==========  ==================================================================
Rule        As built
==========  ==================================================================
bypass 1    read data is replaced by the newest buffered write to its word
bypass 2    a read whose address names the chain end in its issue cycle
            takes the chain-end register as it stood in that cycle (walk,
            refill, pass, renumbering)
bypass 3    held words follow every commit to them from the cycle in which
            they are taken: the insertion's, exact lookup's and walk's head
            words, the walk's compare words, the unlink request's next field
            and head word, each engine's head word and next field, the
            refill's word, the pass's data and predecessor words and its
            take-out's next field, the walk's chain predecessor word and its
            take-out's next field and predecessor word, the cached head words
bypass 4    slot lookups of the compare, select, walk, kept held entry and
            claims apply the decision of their cycle
bypass 5    cache and map answers pass through bypasses 1 and 3, and a head
            word read from the SRAM or a buffer is empty when the map bit of
            its bucket is clear as it arrives (case Y19)
bypass 6    the walk's, the unlink request's and the engines' held bucket
            predecessors take the predecessor of a bucket unlink that
            commits on them
bypass 7    an unlink that empties a bucket clears its map bit instead of
            writing the head word
bypass 8    two engine reads of one bucket word in one cycle are one read
bypass 9    the place of a matched entry is looked up in the window flops of
            the stop or decision cycle, and a refill commit of that cycle
            takes the entry out instead of appending it (case Y2)
==========  ==================================================================

5.2 Stalls
----------

The stalls keep their numbers in the same way, as given in the following
table. Stall 4 of the earlier design is gone.

==========  ==================================================================
Rule        As built
==========  ==================================================================
stall 1     exact lookups and walks beyond the window wait for every older
            insertion, and a wildcard search that finds nothing meanwhile is
            repeated
stall 2     a forced write buffer takes its port and the walk waits a cycle
stall 3     removals move the registered compare results, and a select that
            saw a refill append in its compare or select cycle searches again
            instead of walking or answering for want of a second entry
stall 5     one list commit a cycle, in the order exact unlink, engine 0,
            engine 1, insertion, walk take-out, pass take-out, with the
            refill beside the first four
stall 6     a take-out commits only into a buffer holding fewer than two
            writes, and is dropped when its predecessor no longer names its
            entry
stall 7     the pass drops its state as given in section 3.7
stall 8     the refill commits only while the chain-head register names its
            entry
stall 9     a post whose outcome two pending decisions would settle keeps
            nothing. From the window it is selected again in the next cycle,
            and after a walk it waits as given in section 3.5
stall 10    a post is taken only while two slots are free, and a wildcard
            post only while fewer than four hold or claim an entry
stall 11    no slot or retire place frees its entry while a walk or engine
            read is in flight or an address names an out entry, and a
            take-out of an entry with no slot waits for a retire place
stall 12    the refill and the pass stop from the select of a walk beyond the
            window until the walk has ended and its take-out has committed,
            the refill drops its read at the select, and the walk starts from
            the chain head of its start cycle
==========  ==================================================================

5.3 Differences from the change
-------------------------------

The RTL departs from "UMQ Partition Throughput Change" as given in the
following table. The first four rows are listed in section 15 of that
document.

====================================  ============================================
Change (section)                      RTL
====================================  ============================================
renumbering takes out dead entries    it steps over them and takes none out
(8.1)
``busy`` covers dead entries only     ``busy`` is high while any dead entry is
below 64 free entries (12.3)          linked
a slot waits for its release (5.5)    a slot whose entry is out of the chain
                                      retires without it, and the release then
                                      frees the entry without the check of
                                      stall 11
entry marked at the unlink commit     marked at the exact stop or the decision
(5.1)
renumbering reads one word a cycle,   one word every two cycles, up to two dead
up to three dead entries cost         entries cost nothing and each further one
nothing, one edge each beyond (8.1)   two edges
slot fields holder, claim with its    the state encodes the claim's condition,
condition, in-window flag (6.1)       with a removed flag in place of the
                                      in-window flag
walk stages and unlink request keep   the place is looked up in the window at the
an in-window bit (4.2, bypass 9)      stop or decision
live count compared with the window   count of live chain entries, which is zero
entries (2.2)                         when the window covers the list
dead chain head costs an arrival      the refill reads the key word of a dead
read only (3.1, 5.2)                  chain head too
compare registers the slot state of   the select looks up the slots of its own
every position (6.2)                  cycle
a waiting post searches again in the  a wildcard post is compared in the cycle
cycle after the next decision (6.3,   of the next decision. A wait on a slot in
stall 9)                              the claim state ends in the next cycle
r loses: the post searches again in   two cycles later, or a wildcard post in the
the next cycle (6.4)                  next cycle when a decision arrives in it
a post is taken while two slots are   also fewer than four slots holding or
free (stall 10)                       claiming for a wildcard post, and an exact
                                      stop waits for the previous unlink request
====================================  ============================================

6. Reset, initialization and clock
==================================

``rst_n`` is registered once more in the partition. While the registered
reset is low every register takes its reset value and ``busy`` is 1.
After it rises the initializer writes an empty word to each of the 256
bucket heads, one a cycle, and ``busy`` falls when it has finished. The
first free entries are offered in the next cycle. Initialization ends 260
cycles after ``rst_n`` rises at the partition's input.

``busy`` is high while a command, decision or release sits in an input
register or queue, an engine, walk, unlink, refill, pass or renumbering
step is active, a slot is under unlink, won or written, a retire place is
taken, a dead entry is linked, a write buffer is not empty, the window has
room while live entries wait in the chain, a freed entry waits to join the
free set, a free entry can be offered, or a pulse output is high. A post
that waits for a decision after a walk does not hold it high, nor does an
entry that is held or claimed, but a post that is selected again from the
window does. With ``busy`` low no state changes until an input arrives, so
the clock can stop in any such state.

7. Size
=======

The partition synthesizes to 45,252 cells with the project's flow at
commit 311c39b (5,877 flops, 141 clock gates and the seven macros,
8,756 um2 of which 3,139 um2 are macros), against 34,610 cells before the
throughput change and the locked limit of 48,000. It places at 61.4% of
the locked core (run P11). The dead map with its three set ports, two
clear ports and 512-to-1 selections, the follow logic of the held words,
the bucket-in-use map, the window and the free set are the largest
parts, as measured by synthesizing the RTL with one part removed at a
time ("UMQ Partition Throughput Change", section 11). The window compare
(``WINDOW_DEPTH`` masked 64-bit compares and sequence compares) and the
free-entry search (two 256-bit priority encoders) are the largest logic
cones.
