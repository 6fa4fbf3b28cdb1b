==========================
UMQ Match Partition Design
==========================

The partition ``umq_part`` stores up to 512 headers and answers the posts
that the top sends it. Its ports and their protocol are fixed in the
partition interface specification. This document describes how the
partition meets them: its units, its memories, its pipelines and the
hazards between them.

1. Units
========

The partition is built from the following modules, one per file.

=======================  ===================================================
Module                   Function
=======================  ===================================================
``umq_part``             input registers, command queues, the seven SRAMs,
                         credits, ``busy``
``umq_part_queue``       insertion queue and post queue
``umq_part_list``        insertion engine, post engine, walk, unlink
                         engine, window refill, renumbering, port
                         arbiter, entry slots, bucket-head initializer
``umq_part_window``      flop copies of the oldest entries, their search
                         and earliest select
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

The arrival-list word has no null pointer. The tail of the list points to
itself, so a walk that reads a word whose next field equals the entry's own
index has reached the tail, even when the word is stale.

=========  ===========  =================================================
Word       Bits         Field
=========  ===========  =================================================
arrival    [33:25]      next entry (own index at the tail)
arrival    [24:16]      previous entry (meaningless at the head)
arrival    [15:0]       sequence number
bucket     [31:23]      next entry in the bucket
bucket     [22:14]      previous entry in the bucket
bucket     [13:6]       bucket
bucket     [5]          next entry valid
bucket     [4]          previous entry valid
bucket     [3:0]        zero
head       [31:23]      first entry of the bucket
head       [22:14]      last entry of the bucket
head       [13:5]       entry before the last one
head       [4]          bucket not empty
head       [3]          entry before the last one valid
head       [2:0]        zero
=========  ===========  =================================================

The head word carries the entry before the bucket's last, so that an
insertion rewrites the old last entry's bucket word without reading it.
The arrival list's ends are held in flops in the same way: head, head
sequence, tail, tail sequence and the entry before the tail.

2.3 Flop state
--------------

Besides the SRAMs, the partition keeps the following state in flops.

=========================  ====================================================
State                      Contents
=========================  ====================================================
window                     ``WINDOW_DEPTH`` entries of key, sequence, index
                           and valid, in arrival order
entry slots                6 slots of entry, state, tracking slot, released
                           flag and window-removal flag, at most 4 of them
                           reserved
write buffers              4 writes for each arrival and bucket SRAM, 2 for
                           each key SRAM and for the head SRAM
bucket-head cache          4 head words, with their buckets
bucket-in-use map          256 bits, one per bucket
free-entry set             512 bits, with one candidate per bank
last window link           arrival word of the last window entry
wait outcomes              first and next eligible window entry of a waiting
                           wildcard post, with their sequence numbers
last decision              valid, win and tracking slot of the last cycle's
                           decision
next removal               entry slot and entry to be removed from the window
                           next
returned entries           the two entries freed in the last cycle
renumbering                offered entry and its arrival word
=========================  ====================================================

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
beyond the window never starts before then.

The allocator offers a free entry from the other bank than its last offer.
It never has more than ``FREE_QUEUE_DEPTH`` indices outstanding, and an
index counts as returned in the cycle in which its insertion sits in the
input register. An index taken there has left the top's queue, so a new
one can be offered in the same cycle. The loop from offer to insertion
then takes four cycles, and two indices carry one insertion every two
cycles.

3.2 Insertion
-------------

An insertion reads its bucket-head word and commits in the next cycle, so
the engine takes one insertion every two cycles.

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        head-word read issued, unless the cache holds the word or the
         bucket is unused, in which case the word is taken from there
1        head word arrives and is captured
2        commit: key, arrival and bucket words of the new entry, the old
         arrival tail's word, the old bucket tail's word and the head
         word are put in the write buffers in one cycle, and the
         arrival-list flops are updated
=======  ==============================================================

The next insertion's head read is issued in the commit cycle and sees the
commit through the bypass. When the window holds the whole arrival list
and has room, the new entry is also appended to the window at the commit.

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
4        earliest and next eligible entries selected, reservation
         looked up, ``ans_*`` loaded
=======  ==============================================================

An entry is eligible when it is valid, ``(key ^ post key) & ~mask`` is
zero and its sequence number is older than the stamp. Sequence ``a`` is
older than stamp ``b`` when ``(b - a) mod 2^16`` lies in 1 to 2^15 - 1.
The window is in arrival order, so the lowest eligible position is the
oldest. If it is reserved, the post waits for that reservation's decision
as described below. Otherwise it answers ``ANS_CANDIDATE`` and reserves
the entry. When nothing in the window is eligible and entries
lie beyond it, the walk follows the arrival list from the last window
entry that the compare did not exclude, and from the list head when there
is none. That entry is registered with the compare, and the walk follows
its link without comparing it. An excluded entry must not be the start,
because its arrival word is never written again once its own unlink is
written. If it was the list tail then, the word still marks the tail and
hides every entry linked since. The walk starts in the cycle after the
select, so that the select does not reach the SRAM address pins.
Otherwise the answer is ``ANS_NONE``.

A window search starts when no earlier post is in the engine, or in the
cycle in which the previous post answers. No removal is made in a cycle in
which a search can start, so the positions registered at edge 3 are still
valid at edge 4. The compare excludes every entry whose unlink is decided
but not yet removed from the window, and the entry of a win decided in the
compare cycle. Reservations are looked up at edge 4, so a search made in
the cycle of the previous answer sees the reservation that answer makes. To
keep the compare of entry indices out of the select, the slot state of
every window position is registered with the compare, after the decisions
of the compare cycle and with the entry that an answer of that cycle
reserves or unlinks. The select then picks the flags of the selected
position. If the selected entry was put under unlink in the compare cycle,
the post searches again.

The select also prepares both outcomes of a wait. When the oldest
eligible entry is reserved, the post keeps that entry and the next
eligible window entry, and answers in the cycle in which the decision for
that reservation arrives: the reserved entry when it is released, the
next entry when it is won, or ``ANS_NONE`` when no next entry exists and
the window covers the list. A decision that arrives in the select cycle
is kept for one cycle and ends the wait in the next one. When the next
entry is itself reserved or under unlink, or entries lie beyond the
window, or insertions were still pending at the search, the post searches
again after the decision. A wildcard post that waits for the previous
wildcard post's reservation therefore answers four cycles after it.

3.4 Exact post
--------------

An exact post reads its bucket-head word one stage ahead of the walk,
while the previous post is still walking. Its copy of the head word
follows every later head write. When the previous walk stops, the next
walk starts from the held head in the same cycle, so a post whose bucket
match is the first entry takes two cycles of the walk. When the engine is
free as the head word arrives, the walk starts from the arriving word in
that cycle. A head write in the same cycle comes from an insertion younger
than the post or from an unlink, whose entry the walk skips, so the
arriving word needs no update. An empty bucket is answered ``ANS_NONE`` at
once. The first eligible entry in the bucket is the oldest, because the
bucket list is in arrival order. If it is reserved the post waits for the
decision and then starts again from the bucket head. Otherwise it answers
``ANS_MATCH`` and the entry is unlinked.

3.5 Walk
--------

The walk reads one entry a cycle: the key and arrival words (and the
bucket word for an exact post) of the entry's bank. The link word read at
one edge is the SRAM address at the next. Between the SRAM output and the
address pins there are three levels of multiplexing: the bypass mux, whose
select is decoded from registered addresses in the same cycle, the bank
mux, and the port select between the walk and the other users. The chip
enable also depends on the tail test (next valid in the bucket word, or
next equal to the own index in the arrival word).

The masked key and the stamp are compared as the read data arrives, and
only the two results are registered. The entry's slot state is looked up
in the same cycle, with that cycle's decision applied, and registered with
them. The stop decision is taken one cycle behind the read, from those
registers alone, so it stays short although it gates the next read. The walk stops at the
first eligible entry, at the list tail, or at the first entry whose
sequence number is not older than the stamp. When it stops on the
compare, the read issued in the same cycle is discarded.
An entry whose unlink is in flight is never eligible, but its link is
followed. ``walk_step`` is high in every cycle in which a walk read
returns.

3.6 Unlink
----------

The macros have no bit write enables, so an unlink rewrites the
neighbours' words whole. The engine reads the entry's own arrival and
bucket words, then the previous and next words of both lists and the
bucket-head word, and commits all writes in one cycle.

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        slot taken, own-word reads issued
1        own words arrive, neighbour reads requested
2        neighbour reads issued (two cycles when two fall on one port)
3        neighbour words arrive
4        commit, and the next unlink takes its slot
=======  ==============================================================

Up to four arrival and bucket words and one head word are written. Slots
are served in rotation. A written unlink keeps its slot, and with it the
skip, until no walk or refill pointer rests on any entry under unlink.
The link word of an unlinked entry is not updated when its successor is
unlinked later, so a pointer that follows a chain of unlinked entries may
reach an entry whose unlink is written. That entry must still be skipped
and must not yet be free.

3.7 Window upkeep
-----------------

The entry to remove next is chosen from the entry slots one cycle ahead and
held in a register, so that the compaction starts from flops. An entry is
therefore removed from the window in the first cycle, from the second after
its unlink is decided, in which no search can start, and the window
compacts in the same cycle. Until then the search excludes it. A wildcard
post that waits behind a walk makes every cycle of that walk one in which a
search can start, so an entry can stay in the window after its unlink has
been written.

The window refills behind its last entry: the next entry is taken from the
held link word of the last window entry, or read from its arrival word,
and its key and arrival words are read and appended. Entries under unlink
are stepped over. A refill is dropped when the window's last entry changes
before it completes. The window is therefore always a prefix of the arrival
list, in which only the entries that wait for their removal can be under
unlink.

3.8 Decisions and releases
--------------------------

A decision for a tracking slot turns that slot's reservation into an
unlink when ``dec_win`` is high, and frees the slot otherwise. A release
marks the entry's slot while its unlink is in flight, and the entry
returns to the free set when that unlink's slot retires. A release for an
entry with no slot frees it at once. A freed entry is registered in the
allocator and joins the free set, and ``occupancy``, one cycle later.

3.9 Renumbering
---------------

The top renumbers only a quiet partition (``busy`` low, nothing in the
queues), so the engine has the commit path and the arrival ports to
itself. It holds the entry that it last offered and that entry's arrival
word, and walks the arrival list from its head. The following table counts
edges from the one at which the command enters the input register.

=======  ==============================================================
Edge     Action
=======  ==============================================================
0        command captured in the input register
1        start: the list head's arrival word is read, or nothing when
         the list is empty; assignment: the offered entry's word is put
         in the write buffer with the new number, the window copy and the
         list-end sequence flops take the number, and the next entry's
         word is read unless the offered entry is the list tail
2        ``ANS_CANDIDATE`` with the entry read and its old number, or
         ``ANS_NONE``, loaded into ``ans_*``; the word read is held
=======  ==============================================================

The rewritten word keeps its next and previous fields, so the write needs
no read of its own. It goes through the commit path, so every held copy
of the word follows it. The read always gets the arrival port, because the
only buffered write is the previous assignment's, which drains in the
cycle after its read. The list head is renumbered first, so
``oldest_seq`` carries its new number from the first assignment onwards.
``busy`` stays high until the last write has left the buffer.

4. Port arbitration
===================

Every SRAM port takes one access a cycle. On the key, arrival and bucket
ports the order is the following.

=========  =========================================================
Priority   Access
=========  =========================================================
1          write from a write buffer that is nearly full (3 of 4 or
           2 of 2 writes)
2          walk read
3          renumbering read (arrival port only)
4          unlink read
5          refill read
6          write from the write buffer
=========  =========================================================

On the head port the order is the initializer, a write from a full buffer,
one read (unlink, post lookup, insertion, post retry, in that order) and a
buffered write. The post lookup goes ahead of the insertion because posts
limit the partition's load, and an insertion that waits a cycle is younger
than the post, which waited for every older one. A read that the
bucket-head cache or the bucket-in-use map answers leaves the port to the
write buffer. Commits of insertions and unlinks are one a cycle, the
unlink first. The cache is looked up for the unlink or post retry, the
post lookup and the insertion at once, and the request only selects a
result.

The write buffers are circular. A drain moves only the read pointer, so
the walk's late port decision reaches a few flops and never the buffered
words.

Insertions alternate banks, so a walk leaves each bank's ports free every
other cycle and the write buffers drain then. When a list lies in one
bank, the full buffer of that bank takes the port and the walk waits a
cycle, so insertions go on at one every two cycles during any walk.

5. Hazards
==========

Every reader sees the newest value of every word: read data is replaced
by the newest buffered write to the same word, and every held copy of a
word (the insertion's and the exact post's head words, the unlink
engine's seven words, the arrival-tail flops, the last window link)
replaces itself with any later write to that word. Since writes are whole
words and commits are one a cycle, no commit works from a stale copy.
The table below lists the hazards that remain and how each is closed.

================================================  ===========================================
Hazard                                            Closure
================================================  ===========================================
post overtakes an older insertion                 exact lookups and walks start only after
                                                  the insertions ahead are committed
back-to-back exact posts to one bucket            the second post's walk skips the entry
                                                  whose unlink the first decided
insertion onto a tail under unlink                insertion commit waits until that
                                                  unlink commits
unlink of a tail while an insertion links         insertion commits in one cycle, so an
after it                                          unlink sees it through the bypass
walk or refill reaches an entry whose unlink is   no slot retires while a walk or refill
written (stale link word)                         pointer rests on an entry under unlink
tail unlinked and left in the window during a     a walk beyond the window starts from the
walk, older header linked after the new tail      last window entry that the compare keeps,
                                                  or from the list head
wildcard selects an entry that a decision         no removal in a search cycle, entries
removes between compare and select                awaiting removal and a win decided in the
                                                  compare cycle are excluded, and
                                                  reservations and unlinks are looked up
                                                  at the select
search in the cycle of the previous answer        a reservation made then is seen at the
                                                  select, and an entry put under unlink
                                                  then makes the post search again
wildcard searched with older insertions pending   a found entry is older than all of them,
                                                  and a search that finds nothing is
                                                  repeated when they are written
decision arrives in the select cycle              kept for one cycle, and the wait ends
                                                  in the next cycle
exact walk starts from the arriving head word     a head write in that cycle is from a
                                                  younger insertion or an unlink
later post meets a reserved entry                 waits only if that entry is its oldest
                                                  eligible entry, then answers with an
                                                  outcome prepared at the select or
                                                  searches again
list left in one bank                             full write buffer takes the port, walk
                                                  waits a cycle
================================================  ===========================================

6. Reset, initialization and clock
==================================

``rst_n`` is registered once more in the partition. While the registered
reset is low every register takes its reset value and ``busy`` is 1.
After it rises the initializer writes an empty word to each of the 256
bucket heads, one a cycle, and ``busy`` falls when it has finished. The
first free entries are offered in the next cycle. Initialization ends 260
cycles after ``rst_n`` rises at the partition's input.

``busy`` is high while a command, decision or release sits in an input
register or queue, an engine, walk, unlink or renumbering step is active, a
write buffer is not empty, the window can refill, a freed entry waits to
join the free set, a free entry can be offered, or a pulse output is high.
It is low when the only pending work is a post waiting for a decision. With
``busy`` low no state changes until an input arrives, so the clock can stop
in any such state.

7. Size
=======

The window, the write buffers and the entry slots hold most of the flops.
The window compare (``WINDOW_DEPTH`` masked 64-bit compares and sequence
compares) and the free-entry search (two 256-bit priority encoders) are
the largest logic cones.
