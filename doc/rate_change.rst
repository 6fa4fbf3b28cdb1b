===============================
UMQ Partition Throughput Change
===============================

1. Design
=========

Every list word of the partition is written whole from a copy that its
writer already holds, and no operation or reclaim reads a word only to
change one field of it. The arrival list and the bucket lists are singly
linked. A bucket word holds only its next link, so any bucket word can be
rebuilt from the new link alone. An arrival word holds its next link, the
sequence number and the bucket, and it is written only by the insertion,
from the chain-end register, or by a pass that has just read it.

The change keeps the 512 entries, the seven macros, the walk loop (link
read to next address in one cycle) and the ordering rules of "UMQ Partition
Interface". It changes six things.

- The window holds the oldest live entries in flops, and no window entry is
  linked in the SRAM, as in the third design. The entries behind it form
  the chain.
- An exact match leaves its bucket list in one write taken from the words
  that its walk has read: the bucket word of the entry read before it, or
  the head word. A won wildcard entry finds its bucket predecessor by
  walking its own bucket, whose index its arrival word carries.
- A matched chain entry is marked in a 512-bit dead map and stays linked.
  It leaves the chain where a pass already holds the word before it: the
  refill at the chain head, a wildcard walk, a background pass along the
  chain, or renumbering.
- A post whose oldest eligible entry is held for an earlier wildcard post
  answers at once with the entry for each outcome of that post's decision
  (``ANS_EITHER``), and every held copy of slot state follows every later
  decision.
- Entries taken out of either list are freed only while no walk or engine
  address names an entry that is out of a list and not yet free.
- The review's fixes for cases X1 to X5 of "UMQ Design Review" are part of
  the rules below.

This is the fourth design of the change, corrected once from the fourth
review's cases Y1 to Y14 and again from cases Y15 to Y29, which the build
of the partition RTL found, and once more for its size from case Y30
("UMQ Design Review"). The corrections have not
been reviewed again. The partition RTL of the change is built, at commit
311c39b, except for the parts listed in section 15, and the top's side
(section 12.4) is built. The rates of section 9.1 are measured by the rate run of the
top-level testbench (``+test=rate``) on that RTL, and the figures of
sections 9.2 to 9.5 were measured on it by the characterisation run of
the partition unit bench (section 9.6). The other figures are derived on
paper, by hand counts or by the port-level calculations named in each
section. "UMQ Match Partition Design", "UMQ Partition Interface", "UMQ
Top-Level Design" and "UMQ Design Specification" describe the built RTL
(section 16). Below, "the partition design" means "UMQ Match Partition
Design", and a section number alone is a section of this document.

The built RTL meets one operation every two cycles in every case of the
partition-rate run and in the shared-bucket pattern of case X9. Sustained
matches beyond the window (case X6) hold that rate only up to about 256
stored headers in every order of matches (paper: about 350, and 250 in the
worst order), because finding the word before a dead entry costs a read
of every chain entry ahead of it, and dead entries then fill every index
that is not live. With periodic wildcard walks (case Y8) the rate falls to
0.038 operations a cycle at 300 headers, and back-to-back wildcards behind
a held window entry (case X8) take 6.04 cycles a post (section 9.6). The
quarter-load power target is not reached by the rate change (section 10).

2. Words and state
==================

2.1 Word formats
----------------

The three word formats are given in the following table. No word holds a
previous index. The chain end's arrival word lives in the chain-end
register and names its own index as next.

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

A bucket word is a function of its next field, so a bucket unlink writes
its predecessor's word from the index of the predecessor and the matched
entry's next field alone. The head word loses the entry before the last,
which the built insertion needed only to rebuild the old last entry's
previous field.

2.2 Flop state
--------------

The partition keeps the state of the following table in flops besides the
built state of section 2.3 of the partition design. It replaces the
arrival-list end flops, the last window link and the unlink engine.

=================  =====  ===================================================
Register           Flops  Contents
=================  =====  ===================================================
window bucket      64     the bucket of each of the 8 window entries
chain head         10     valid and index of the first chain entry
chain end          44     valid, index and arrival word of the last chain
                          entry
live count         10     entries inserted and not matched, 0 to 512
dead map           512    chain entries matched and not yet free
dead count         10     entries marked in the dead map and still linked
pass               85     read address, data entry, predecessor (valid,
                          index, word), pending take-out (entry, next)
walk chain         44     the wildcard walk's predecessor (head position or
predecessor               index, and its arrival word), shared with
                          renumbering
walk take-out      63     valid, dead entry, its next field, and its own
                          predecessor (head position or index, and word)
retire places      20     two entries taken out of the chain with no slot
slot fields        162    holder, claim, flags and bucket of each of the
                          6 slots (section 6.1)
engines            162    two bucket-unlink engines (section 4.4)
walk predecessor   20     the exact walk's predecessor and the matched
                          entry's next field
=================  =====  ===================================================

The window covers the list when the live count equals the number of window
entries that are valid and not matched. ``oldest_seq`` is the number of
window entry 0.

2.3 Sources of written words
----------------------------

Every write of a list word takes its whole word from the source given in
the following table. No row reads a word only to write it.

=========================  =======================================================
Write                      Source of the whole word
=========================  =======================================================
old chain end's arrival    chain-end register, next set to the new entry
word (insertion)
new entry's bucket word    constant (no next)
old bucket last's bucket   constant with next set to the new entry
word (insertion)
head word (insertion)      held head word with last set to the new entry
bucket predecessor's word  constant with the matched entry's next field, which
(bucket unlink)            the walk or engine has read
head word (bucket unlink)  held head word with first or last replaced
arrival predecessor's      the word that the same pass read, with the dead
word (take-out)            entry's next field, which the pass read next
arrival word               the word that the renumbering pass has read, with
(renumbering)              the new sequence number
=========================  =======================================================

Every held word follows every later commit to the same word (bypass 3), so
each source is current when its write is built.

3. Port budget
==============

3.1 Accesses of each operation
------------------------------

Over a two-cycle slot each macro port offers two accesses. The following
table gives the accesses of each operation. Bank m holds the matched
entry, n the new entry, e the old chain end, t the old last entry of the
bucket, p the bucket or arrival predecessor, c the chain head and k the
entries that a pass reads. An entry has a bucket of its own when no other
stored entry shares it. The head read is absent when the bucket-head cache
or the bucket-in-use map answers.

==============================  ========  ==================  ===============  ===========
Operation                       Key       Arrival             Bucket           Head
==============================  ========  ==================  ===============  ===========
insertion, own bucket           1 W in n  1 W in e (none      1 W in n         1 R, 1 W
                                          into a covering
                                          window or an empty
                                          chain)
insertion, shared bucket        1 W in n  as above            1 W in n, 1 W    1 R, 1 W
                                                              in t
exact post, hit at the first    1 R in m  1 R in m            1 R in m         1 R, 1 W
entry                                                                          (no W when
                                                                               the bucket
                                                                               empties)
exact post, hit at entry j      j R       j R                 j R, 1 W in p    1 R, 1 W
of the bucket                                                                  only when
                                                                               m is last
exact post, miss                j R       j R                 j R              1 R
wildcard post resolved in the   0         0                   0                0
window
wildcard walk, per entry        1 R in k  1 R in k, and 1 W   0                0
                                          in p for each dead
                                          entry taken out
won entry at place j of its     0         0                   j R (j - 1 when  1 R, 1 W
bucket (engine)                                               X is last), 1 W  (no W when
                                                              in p (j = 1:     the bucket
                                                              no W in p)       empties)
refill, live chain head         1 R in c  1 R in c            0                0
refill, dead chain head         0         1 R in c            0                0
background pass, per entry      0         1 R in k, and 1 W   0                0
                                          in p for each dead
                                          entry taken out
renumbering, per live entry     0         1 R, 1 W            0                0
renumbering, per dead entry     0         1 R, and 1 W in p   0                0
                                          when taken out
reset clear                     0         0                   0                256 W
==============================  ========  ==================  ===============  ===========

Every operation at the first entry of its bucket fits in two accesses of
each port, and the refill that a window match starts adds one key and one
arrival read in the chain head's bank. The chain head lies eight arrival
places behind window entry 0, so with alternating allocation it shares the
matched entry's bank, and a window match with its refill takes two key and
two arrival reads of that bank, which still fits. No row reads a neighbour.
The head port carries at most one read and one write for each operation.

The background pass and the walk's take-outs are on no operation's path.
They take the port cycles and commit cycles that are left (section 3.2),
and a dead entry waits in the chain for as long as they take, holding its
index.

3.2 Port order and commits
--------------------------

On the key, arrival and bucket ports the order of section 4 of the
partition design is replaced by the following one.

=========  =============================================================
Priority   Access
=========  =============================================================
1          write from a buffer holding 3 of 4 writes (2 of 2 on the key
           ports)
2          walk read
3          renumbering read (arrival port only)
4          engine read (bucket port only)
5          refill read (key and arrival ports)
6          write from a buffer holding two or more writes
7          background pass read (arrival port only)
8          write from a buffer holding one write
=========  =============================================================

The head port serves the initializer, a write from a full buffer, a read
for the first engine, the post lookup, a read for the second engine, the
insertion, a post retry and then a buffered write, in that order. The
engines read the bucket ports one at a time, the first engine ahead, and
two engine reads of one bucket word share one access (bypass 8). Each
engine reads at most every other cycle, so two walking engines take
alternate cycles. The write buffers keep their depths.

Commits that write list words are one a cycle, in the order exact unlink,
engine commit, insertion, walk take-out and background pass take-out. An
engine commit in the cycle in which its head word arrives (section 4.4)
comes after all of these, so that no other commit waits for the arriving
word, and it is made in a later cycle when another commit takes its
cycle. The
refill writes no word, so it commits beside an exact unlink, engine or
insertion commit, and the take-outs wait for it. A refill of the chain end
beside an insertion that links behind it moves the chain head to the new
entry. A renumbering assignment commits alone, and a renumbering take-out
requested for that cycle waits for the next. A take-out commits only while
the buffer of its predecessor's bank holds fewer than two writes, so a pass
never fills a buffer by itself.

4. Operations
=============

4.1 Insertion
-------------

An insertion reads its head word and commits in the next cycle, as in
section 3.2 of the partition design. At the commit its writes are built
from the held head word, which has followed every earlier commit, and the
new entry is placed as given in the following table.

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

The chain-end register takes the new entry's word (own index as next, its
sequence number and bucket). The bucket writes are the new entry's word
with no next and, in a shared bucket, the old last entry's word with the
new entry as next. The head word takes the new entry as last, and as
first too when the bucket was unused. An entry appended to a covering
window while dead entries remain in the chain is younger than all of them,
which is harmless because dead entries are never compared.

No insertion waits for an unlink of its bucket's last entry. Whichever
commits first, the other builds its writes from words that already show
it (section 7.2).

4.2 Exact post
--------------

An exact post reads its head word one stage ahead of the walk, and the
walk starts from the word as it arrives, also in the cycle in which the
previous walk stops (case Y21), or from the held word. An exact post behind
a wildcard post in its select cycle is taken one cycle after that select,
so the select never reaches the walk's start address. The walk reads the
key, arrival and bucket words of one entry a cycle. In the issue
cycle the read address is compared with the 8 window indices and with the
chain-end index. On a hit the sequence number is captured at the end of
that cycle from the window copy or from the chain-end register, and
otherwise it is taken from the arriving arrival word. The source is chosen
only in the issue cycle, because a refill or insertion commit of that
cycle can move the entry out of the chain end, and its SRAM arrival word
may then still hold a number from an earlier life (case Y7). The walk also
keeps, for the entry in each stage, whether it is in the window, and a
refill commit that names the entry sets that bit (bypass 9). It keeps as
predecessor the last entry it has read whose bucket unlink is not written,
or the head word. A dead entry that holds no slot has had its unlink
written and its slot retired, and the walk reaches it only through a word
read before that unlink, such as a head word arriving in the cycle of an
engine commit. It is never taken as predecessor (case Y25). The following table counts cycles from the read of the
matched entry D.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        D's key, arrival and bucket words read, D's index compared with
         the window and the chain end, sequence source chosen
1        words arrive, key, stamp, slot state and dead bit compared, results
         registered
2        stop: ``ans_*`` loaded with ``ANS_MATCH``, slot taken with D's
         in-window bit, unlink requested with the predecessor, D's next
         field and the head word
3        unlink commits, unless an earlier commit holds the cycle
=======  ==================================================================

The request's predecessor, next field and head word follow every commit
until the unlink commits (bypasses 3 and 6). At the commit the row of the
following table is chosen from the followed head word and next field, not
from the words as they stood at the stop, so an insertion that commits
first is seen. The commit writes as in the table, and in the same cycle
marks D in the chain or removes it from the window, as the slot's flags
give (section 5.1).

==================  ============================  ==============================
D in its bucket     Bucket write                  Head write
==================  ============================  ==============================
first and last      none                          map bit cleared, no head write
first, not last     none                          first set to D's next
last, not first     predecessor's word, no next   last set to the predecessor
neither             predecessor's word, next set  none
                    to D's next
==================  ============================  ==============================

The walk stops at the first eligible entry, at the last entry of the
bucket, or at the first entry that is not older than the stamp. An entry
whose unlink is decided is never eligible and its link is followed. An
exact post whose first eligible entry is held for a pending wildcard post
goes on as in section 6.4. It never starts past a held entry, so it always
compares that entry's key (case X4).

4.3 Wildcard post
-----------------

The window compare and select are those of section 3.3 of the partition
design, with the select of section 6.3. When nothing in the window is
eligible and the chain holds live entries, a walk starts in the cycle
after the select from the chain head as it stands in that cycle. A take-out
of the last walk can move the chain head off a dead entry between the
compare and the start, and that entry can be freed (case Y15). The refill
may commit in the compare and select cycles, so a select that finds nothing
in the window after a refill append of its compare or select cycle
searches again instead of starting the walk. Every entry that the window
compare did not see then lies at or behind the chain head at the start
(cases Y1 and Y16). The walk reads the key and arrival words of one entry a cycle,
with the source of the arrival word chosen in the issue cycle as in
section 4.2, and looks up the entry's dead bit in
the compare stage, by a 512-to-1 selection of the registered read address,
beside the key and stamp results. A dead entry is neither eligible nor a
reason to stop, whatever its sequence number. The walk stops at the first
eligible entry, at the chain end, or at the first live entry not older than
the stamp. The answered entry's slot takes its bucket from the arrival word.
When the chain is empty in the start cycle, because the refill has dropped
its last entry as dead since the compare, no walk starts and the post is
answered as at the chain end (case Y28).

A walk takes dead entries out of the chain as it passes them (section 5.4).
From the select that starts a walk beyond the window until the walk has
ended and its take-out is committed, the refill and the background pass
stop (stall 12). The pass keeps its state unless a take-out of the walk
names an entry that it holds (stall 7).

4.4 Won entries
---------------

A won hold, and a claim that turns into an unlink (section 6.3), goes to
one of two engines. An engine starts from the entry X and its bucket, both
kept in the slot, and walks X's bucket to find the entry before X. The
following table counts cycles from the edge at which the decision turns
the slot to unlink.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        head word taken from the cache or the map, or read. A taken word
         that names X as last sets X's held next field to none
1        head word arrives, and X's next field is set to none when it names
         X as last. X first and last: commit in this cycle, unless another
         commit takes it (section 3.2). X first, not last: read of X's
         bucket word. Otherwise read of the first entry's bucket word
2 ...    one bucket word a cycle. The entry whose next field names X
         becomes the predecessor, then X's word is read for its next field,
         unless that field is already held
last     commit requested
commit   row of the table of section 4.2 chosen from the followed head word
         and X's followed next field, and its writes made
=======  ==================================================================

The head word and X's next field are held from the cycle in which they are
taken and follow every commit of that cycle and later (bypass 3). An
insertion that links behind X before the engine commits therefore gives X
a next field and moves the head word's last entry, and the commit takes
the row of an entry that is no longer last (case Y4). An engine keeps its
predecessor by the rule of the exact walk, and reads of the same bucket
word by both engines in one cycle are one read. The rule of section 4.2 for
a dead entry that holds no slot applies to the engines' reads as well,
through one 512-to-1 dead-bit selection on the registered address of the
cycle's engine read, which both engines share because they read one at a
time (case Y26). An entry that is first in
its bucket and not last needs one bucket read, and an entry alone in its
bucket none. At the decision the entry leaves the window or is marked in
the chain (section 5.1), so no arrival access is made for it.

5. Arrival chain upkeep
=======================

5.1 Matched entries
-------------------

A match or a win removes the entry from the arrival list as given in the
following table, in the cycle of the exact unlink's commit or of the
decision. The live count falls by one. The entry's place is taken from its
slot's in-window and linked flags, with the refill commit of the same cycle
applied (bypass 9).

================  ==============================================  ========
Entry             Action                                          Arrival
                                                                  accesses
================  ==============================================  ========
in the window     removed from the window as built (stall 3)      none
in the chain      dead bit set, dead count up by one              none
out of the chain  nothing, since the refill has taken it out      none
================  ==============================================  ========

A cycle marks at most three entries in the chain. They are the entry of
an exact stop and, for the decision of a post r, the entry held for r and
the entry of one claim that r's decision settles, because r holds one
entry and that entry takes one claim. The dead map has one set port for
each.

A dead entry is out of its bucket list, is never eligible, never stops a
walk and is never offered for renumbering. Its dead bit stays set until the
entry is freed, so a walk that read it before it left the chain still sees
it as dead (case X1). Its arrival word keeps linking the chain until a pass
takes it out.

5.2 Refill
----------

The refill owns the chain head. It reads the chain head C when C is dead,
whatever the window's room (case X5), or when C is live and the window has
room. The dead map is known at the issue, so a dead chain head costs an
arrival read only. The following table counts cycles from the read.

=======  ==================================================================
Cycle    Action
=======  ==================================================================
0        arrival word of C read, and its key word when C is live. The
         arrival word's source is chosen in this cycle as in section 4.2
1        words arrive, commit requested
commit   in the data cycle at the earliest, only while the chain-head
         register still names C (stall 8, case X2) and never from the
         start of a walk beyond the window until its take-out has
         committed (stall 12). Matched C: chain head takes C's next field,
         or the chain becomes empty when C is the chain end, C is taken
         out (section 5.5) and the dead count falls by one when C was
         marked. Live C: C is appended to the window, the chain head moves
         the same way, and every slot that names C takes the in-window flag
         and loses the linked flag (bypass 9)
=======  ==================================================================

C counts as matched at the commit when its dead bit is set or when a slot
in the effective state of the commit cycle holds C under unlink. The
chain head's dead bit is registered at every edge together with the marks
of that cycle. The refill reads C at least one cycle before its commit and
commits only while the chain-head register still names C (stall 8), so the
registered bit is C's bit at the commit. That
includes a slot that an exact stop of the commit cycle allocates and one
that the decision of the commit cycle turns to unlink, whose marking one
edge later would otherwise come too late. A slot that holds or claims C is
updated in the same cycle, one allocated in that cycle included, so a later
decision or unlink commit removes C from the window instead of marking it
(case Y2). While the window keeps room the refill reads the next chain
head in the cycle after its commit, so it moves one entry every two
cycles.

The refill's held words follow every commit. The refill does not run
during a walk beyond the window (stall 12), and ``busy`` is high while the
chain head is dead.

5.3 Background pass
-------------------

One pass walks the chain from the chain head to the chain end and takes
out the dead entries that it meets. It reads one arrival word a cycle at
priority 7, its next address taken from the arriving word as in the walk
loop. While the pass handles a word, only an insertion that links behind
that entry as chain end can write it, so when an insertion is held with
the handled entry as chain end the next read is issued one cycle later,
from the followed word. The following table gives its steps.

=================  ===========================================================
Step               Action
=================  ===========================================================
start              when it is idle, a dead entry is linked, the chain head is
                   live and no walk beyond the window or renumbering runs:
                   read address set to the chain head, no predecessor
read               read of the address issued when its bank's port is free at
                   priority 7, with the source of the word chosen in the
                   issue cycle as in section 4.2
word X handled     in the cycle in which X's word arrives, or, while a
                   take-out of the pass is pending, in the cycle after that
                   take-out commits. The word waits in the data register
live entry X       X and its word become the predecessor, the read address
                   takes X's next field. At the chain end, and once no dead
                   entry is linked, the pass goes idle (case Y23)
dead entry X       take-out of X requested with X's next field, and the read
                   address takes that field. At the chain end the pass goes
                   idle once the take-out has committed
take-out commit    in the cycle after the request at the earliest. The
                   predecessor's word is written with X's next field, or,
                   when the chain-end register names X, the chain-end
                   register takes the predecessor's word with its own index
                   as next. The dead count falls by one and X is taken out
                   (section 5.5)
=================  ===========================================================

The first word handled is the live chain head, so every dead entry that
the pass handles has a predecessor, and a pass has at most one take-out
pending. A run of dead entries therefore costs two cycles an entry, and a
live entry one. The data word, the predecessor's word and the pending
take-out's next field follow every commit to their words until they are
used (bypass 3). An insertion that links behind a dead chain end X before
X's take-out commits thus gives the take-out the new entry as X's next
(case Y3). A take-out is dropped, and X stays dead, when in the cycle in
which it would commit the predecessor's word no longer names X (stall 6).
The predecessor may itself have become dead, which does not stop the
take-out, since a dead entry stays linked until a pass takes it out.

The pass drops its state and goes idle when the chain head moves off any
entry that it names (predecessor, read address, data entry or pending
take-out), when a walk's take-out names one of these entries as its dead
entry or its predecessor, and when renumbering starts. At the select of a
walk beyond the window it only stops (stall 12). Its read in flight lands
in the data register, its take-out waits, and it goes on from where it
stood once the walk has ended and the walk's take-outs have committed, so
a walk costs the pass only the cycles that the walk holds it (case Y8).
The pass therefore never names an entry that another unit has taken out,
never takes the chain head and never meets another take-out at its own
entries.

The pass runs only in cycles in which other work keeps ``busy`` high, and
its read in flight keeps ``busy`` high for the cycle of its data. While the
free set holds fewer than 64 entries and a dead entry is linked, the pass
itself holds ``busy`` high, so a partition that runs short of entries
keeps its clock until they are freed.

5.4 Removal by a wildcard walk
------------------------------

A wildcard walk beyond the window does the pass's work on the entries that
it reads, since the refill and the pass are stopped while it runs. Its
predecessor is the chain-head position or the last entry that it has read
and left linked, with that entry's arrival word. A dead entry X met with no
take-out pending is taken out as by the pass. The take-out register takes
X, X's next field and the predecessor with its word, and the walk's own
predecessor stays where it is. A dead entry met while a take-out is pending
stays linked and becomes the walk's predecessor, with its word, as the
pass allows a dead predecessor. An entry that is out of the chain when the
walk compares it, because a take-out committed after the walk read the
link that names it, is neither taken out nor kept as predecessor. It is
out when it is in a retire place, when its slot marks it out of the chain,
or when it is taken out in the issue or compare cycle (case Y24). The
pending take-out can be that of an entry which the walk has just kept as
predecessor, left by the last walk. When it commits, the walk's
predecessor falls back to the take-out's predecessor with its new word
(case Y29). With the chain-head position as
predecessor the commit moves the chain-head register to X's next field, or
empties the chain when X is the chain end. A take-out is dropped, and X
stays dead, when in the cycle in which it would commit its predecessor's
word, or for the chain-head position the chain-head register, no longer
names X (stall 6). The walk's loop does not wait for the take-out. The
take-out register outlives the walk, and the refill and the pass resume
only when it is empty.

In case Y5 the chain holds 33, the dead entries 290, 35 and 292, and 37.
The walk requests the take-out of 290 with predecessor 33, meets 35 while
it is pending and keeps 35 as predecessor. 292 is then taken out through
35, whose word names it, and the register empties.

5.5 Freeing
-----------

An entry is taken out of a list when its bucket unlink is written or when a
pass takes it out of the chain. The following table gives where an entry
waits after each event.

==================================  ===============================================
Event                               Entry
==================================  ===============================================
bucket unlink written               stays in its slot (state written)
chain take-out, entry has a slot    slot's linked flag cleared
chain take-out, no slot             into one of two retire places, and a take-out
                                    that finds both held waits
slot with release, unlink written   slot retires. A linked entry stays with its
and window removal done             dead bit and is left to the passes, any other
                                    entry is freed
==================================  ===============================================

A retire place frees its entry as soon as the rule below allows. An entry
is freed only in a cycle in which no walk or engine read is in flight,
since the arriving word can name an out entry that would otherwise be
freed as it is named and then taken for a linked one (case Y22), and no
walk or engine address (issue or data stage) names an entry that is out of
a list and not yet free, that is an
entry in a slot in the written state, in a slot whose linked flag was
cleared by a take-out, or in a retire place. Out entries keep their words
and link forward to a linked entry, so a walk that reached one through a
word read before the take-out reaches the list again. The pass and the
refill never name an out entry (sections 5.2 and 5.3). A freed entry's
dead bit is cleared one cycle after the free, at the edge at which the
entry joins the free set, so no unit names it before the clear.

6. Held entries and wildcard answers
====================================

6.1 Slots
---------

The partition keeps six slots. A slot holds an entry that is held,
claimed or under unlink, with the fields of the following table.

==================  =====  ==============================================
Field               Flops  Contents
==================  =====  ==============================================
entry, state        12     as built (free, held, unlink, written)
holder              5      valid and tracking slot of the wildcard post
                           that holds the entry
claim               11     valid, owner's tracking slot and kind, the
                           condition (holder wins or loses) and the
                           tracking slot whose decision settles it
flags               3      released, in window, linked
bucket              8      the entry's bucket, from the window copy or
                           the arrival word
==================  =====  ==============================================

A post is taken only while two slots are free.

6.2 Decision timing
-------------------

A decision captured in the input register at edge e is the decision of
cycle e and changes the slot registers at edge e + 1. The effective slot
state of a cycle is the slot registers with that cycle's decision applied.
Every reader of slot state uses the effective state of its own cycle, and
every stage that keeps slot state across an edge applies each later
decision to what it keeps, as in the following table.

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
claim                               every decision until the one that it names
==================================  ===============================================

A post that cannot answer keeps nothing across the wait (section 6.3), so
no answer can name a decision that has already been applied, and a claim is
always allocated before the decision that it names arrives (case V2).

6.3 Select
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
                                        entries beyond it           keeping X1 (section 6.4)
held for r, no claim                    held or claimed             wait
claimed                                 any                         wait
none                                    none                        walk, or ``ANS_NONE`` when
                                                                    the window covers the list
======================================  ==========================  ===========================

A post that waits keeps nothing. When its first entry is claimed, or the
next one is held or claimed, it is selected again in the next cycle on the
same compare, with the decision of that cycle applied, and the results of
that compare are kept while the select cycle compares the next post (case
Y18). A window removal moves the compare results with their entries, so no
removal waits for a search (case Y17). A post that waits on a walk searches
again in the cycle after the next decision reaches the partition.
Decisions for earlier wildcard posts need no later post, so the wait
always ends.

``ANS_EITHER`` puts a claim for the answered post q on X1 with the
condition "r loses" and allocates a slot for X2 with a claim "r wins". When
r's decision arrives, the slots change as in the following table. A slot
left with no holder, claim or unlink is freed.

=================================  ======================  ======================
Slot                               ``dec_win`` high        ``dec_win`` low
=================================  ======================  ======================
held for r                         unlink                  hold dropped
claim if r loses, wildcard owner   claim dropped           held for the owner
claim if r loses, exact owner      claim dropped           unlink
claim if r wins, wildcard owner    held for the owner      claim dropped
claim if r wins, exact owner       unlink                  claim dropped
=================================  ======================  ======================

Every slot that turns to unlink goes to an engine (section 4.4) and, at the
same edge, leaves the window or is marked in the chain (section 5.1). The
top resolves an exact post's ``ANS_EITHER`` from a decision that it has
already made, so the release of the entry taken can reach the partition in
the cycle of that decision or earlier. A release that names the entry of a
slot still holding or claiming it marks the slot released and frees
nothing (case Y27).

6.4 Walks that meet a held entry
--------------------------------

A walk, exact or wildcard, whose first eligible entry X1 is held for a
pending post r and carries no claim keeps X1 and r and goes on to the next
eligible entry. In every cycle it applies the decision of that cycle to X1.
The walk's running predecessor moves on to X1 and the entries read after
it. A wildcard post whose select finds X1 held and no second entry in the
window, with live entries beyond it, starts its walk keeping X1.

- r loses: X1 is free, the walk ends in that cycle, discarding the reads in
  flight, and the post searches again in the next cycle, in which it finds
  X1 free. The walk therefore keeps neither X1's predecessor nor its next
  field, and the unlink of case Y6 is made by the new search.
- r wins: X1 is gone, and the walk goes on as if it had never met X1.
- The next eligible entry X2 is found first: the walk answers
  ``ANS_EITHER`` with X1 and X2, or with X1 and nothing at the end of the
  list or at an entry not older than the stamp.
- The next eligible entry is itself held or claimed: the walk waits, keeping
  nothing, and the post searches again after the next decision (case X12).

7. Ordering rules
=================

7.1 Bypasses and stalls
-----------------------

The list engine has exactly the following bypasses and stalls. The
list-pipeline model is built from them and from the tables of sections 4
to 6.

==========  ==================================================================
Rule        Statement
==========  ==================================================================
bypass 1    read data is replaced by the newest buffered write to its word
bypass 2    a read whose address names the chain end in its issue cycle
            returns the chain-end register as it stood in that cycle,
            captured at the end of the cycle (case Y7)
bypass 3    every held word and field (insertion and post head words, walk
            words and predecessors, engine words and X's next field, the pass's
            data and predecessor words, the walk's and renumbering's
            predecessor words, the next field and predecessor word of every
            pending take-out, the refill's words, a captured chain-end
            word, the chain-end register, the bucket-head cache) follows
            every commit to it from the cycle in which it is taken. With
            one commit a cycle (stall 5) each copy compares against that
            commit's writes only: one arrival, one head and up to two
            bucket writes
bypass 4    every held copy of slot state (compare flags, a walk's kept
            entry, claims) follows every later decision
bypass 5    cache and bucket-in-use map answers pass through bypasses 1
            and 3. A head read is issued only for a bucket whose map bit
            is set, and the word read from the SRAM or a buffer is empty
            when an unlink of the issue cycle emptied its bucket (case
            Y19)
bypass 6    a held bucket predecessor (walk, unlink request, engine)
            equal to an entry whose bucket unlink commits takes that
            unlink's predecessor
bypass 7    an unlink that empties a bucket clears its map bit instead of
            writing the head word
bypass 8    the engines read one at a time, and two engine reads of one
            bucket word in one cycle are one read
bypass 9    a refill commit that appends its entry sets the in-window flag
            and clears the linked flag of every slot that names it, one
            allocated in that cycle included, and sets the in-window bit of
            every walk stage and unlink request that names it. An entry
            under unlink in the effective slot state of the commit cycle is
            taken out instead of appended (case Y2)
stall 1     exact lookups and walks beyond the window wait for every older
            insertion, and a wildcard search that finds nothing meanwhile is
            repeated
stall 2     a buffer holding 3 of 4 writes takes its port and the walk waits
            a cycle
stall 3     a select whose compare or select cycle saw a refill append
            starts no walk beyond the window and answers no post for want
            of a second entry, but searches again (cases Y1 and Y16). A
            window removal moves the registered compare results with their
            entries (case Y17)
stall 5     one commit that writes list words a cycle, in the order of
            section 3.2, and the refill beside it
stall 6     a take-out commits only while its predecessor's buffer holds
            fewer than two writes. One whose predecessor's word, or for the
            chain-head position the chain-head register, no longer names
            the dead entry in the cycle in which it would commit is
            dropped, and the entry stays dead (case Y5)
stall 7     the pass drops its state when the chain head moves off an entry
            that it names, when a walk's take-out names one of them as its
            dead entry or predecessor and when renumbering starts (case Y8)
stall 8     the refill commits only while the chain-head register names the
            entry it read
stall 9     a post waits, keeping nothing, when two pending decisions would
            settle its outcome. From the window it is selected again in the
            next cycle on the same compare (case Y18), and after a walk it
            searches again after the next decision
stall 10    a post is taken only while two slots are free
stall 11    no entry is freed while a walk or engine address names an out
            entry or a walk or engine read is in flight (case Y22), and a
            take-out waits for a free retire place
stall 12    the refill and the pass stop from the select that starts a
            walk beyond the window until that walk has ended and its
            take-outs have committed (case Y1), and the walk starts from the
            chain head of its start cycle (case Y15). The refill drops a read
            that it holds at that select and reads the chain head again
            after the walk, because the walk can take out and free the
            entry that it read ("UMQ Protocol Models", section 6.7.2)
==========  ==================================================================

Stall 4 of the third design, an insertion waiting for the unlink of its
bucket's last entry, is gone. Both build their writes at the commit from
held words that show the other's commit, as section 7.2 gives.

7.2 Passes that meet at one entry
---------------------------------

The following table gives the outcome wherever two units act on one entry
E. "First" is the unit whose commit comes first in stall 5's order or in
time.

=============================  ===============================================================
Units meeting at E             Outcome
=============================  ===============================================================
refill and insertion at the    The chain has one entry E. The insertion writes E's word from
chain end                      the chain-end register and the refill's held word follows it,
                               so the chain head moves to the new entry. If the refill
                               commits first, the chain is empty and the insertion starts it.
refill and exact unlink or     E is dead or under unlink in the effective state of the
decision                       refill's commit cycle, a stop or decision of that cycle
                               included: the refill takes it out, and the unlink or
                               decision finds it out of the chain. Later: the refill has set
                               E's in-window flag, so E leaves the window (bypass 9, Y2).
refill and exact walk at the   The walk chose E's sequence source in its issue cycle, so a
chain end                      refill commit of that cycle leaves it the chain-end
                               register's number, and its in-window bit of E follows the
                               commit (bypasses 2 and 9, case Y7).
refill and background pass     The pass has E as predecessor or read address and the refill
                               moves the chain head off it: the pass drops its state (stall
                               7). The pass never takes out the chain head.
refill and walk                Never: the refill stops during a walk beyond the window, and
                               a select that saw a refill append searches again instead of
                               walking (stalls 3 and 12), so no entry joins the window
                               uncompared (Y1, Y16).
background pass and            E is the pass's predecessor and the chain end: the pass has
insertion at the chain end     ended. E is dead and the chain end: whichever commits second
                               builds its write from the other's result. The take-out's
                               next field follows the insertion's write of E's word and
                               names the new entry (case Y3), or the insertion writes the
                               new chain end, which is the predecessor.
background pass and exact      E turns dead while it is the pass's predecessor: the take-out
unlink or decision             still commits, since E stays linked. E turns dead after the
                               pass read it as live: the next pass takes it out.
background pass and walk       The pass stops and keeps its state, and drops it when a walk
                               take-out names E as its dead entry or predecessor (stall 7).
                               Its pending take-out waits until the walk's have committed.
walk and insertion at the      As the pass. The walk stops at the first entry not older than
chain end                      its stamp, so it never walks into entries inserted after it.
two take-outs of one walk      E is met dead while the walk's take-out is pending: E stays
                               linked and becomes the walk's predecessor, so the next
                               take-out's predecessor names its entry (case Y5).
walk and exact unlink or       The dead bit and slot state are looked up in the compare
decision                       stage with the decision of that cycle, so E is not answered.
                               A kept held entry follows every decision (section 6.4).
walk and freeing               An out entry named by the walk stops all freeing (stall 11).
exact unlink and insertion     E is the last entry. Insertion first: E's next is the new
in one bucket                  entry and the unlink writes its predecessor's next to it, with
                               no head write. Unlink first: the insertion's held head word
                               names the predecessor as last, whose word it writes.
engine and insertion in one    E is the engine's X and the last entry. Insertion first: X's
bucket                         held next field and head word follow it, and the commit takes
                               the row of an entry that is not last (case Y4). Engine first:
                               the insertion's held head word shows the removal.
exact walk keeping E and an    E is X1, held for r. The walk keeps no word of X1, and r's
engine on its neighbour        loss ends the walk, so the new search reads X1's neighbours
                               as they are then (Y6).
renumbering take-out and       The assignment commits alone. The second of the two writes to
assignment                     E's word is built from the first (bypass 3).
exact unlink and engine on     Neighbours D1 before D2. D1 commits first: D2's predecessor
adjacent entries               becomes D1's predecessor (bypass 6). D2 commits first: D1's
                               held word now names D2's next, which D1's commit writes into
                               its own predecessor.
two exact posts on one entry   The second walk sees the first unlink as decided and skips E
                               (case O2).
decision and a waiting post    The post keeps nothing and searches again (case V2).
=============================  ===============================================================

Every answer is the earliest eligible entry in post order because posts
are handled in order, stall 1 makes every older insertion visible, window
entries are older than every live chain entry, the chain and every bucket
list stay in arrival order (entries are only appended at the end and only
taken out), and a held entry is answered for both outcomes of its holder.
No header is lost because a matched entry is unlinked exactly once (its
slot state or dead bit excludes it from every later walk and compare) and
no linked or named entry is freed (stall 11). No header is matched twice
because every compare sees the effective slot state and the dead bit of
its own cycle.

8. Special cases
================

8.1 Renumbering
---------------

The top renumbers only a partition whose ``busy`` is low, which leaves the
chain head live but may leave dead entries linked. Renumbering offers the
window entries from the window copy and then walks the chain with the
walk's predecessor and take-out registers, by the rules of section 5.4.
Its predecessor starts as the chain-head position before the first chain
entry and as the entry that it offered last after that. A dead entry that
it meets is taken out when the take-out register is empty, and otherwise
stays linked and becomes the predecessor. The loop does not wait
for a take-out. The chain head is read at the first command, while the
window entries are offered. The read of the offered entry's successor is
issued in the cycle that begins at the edge at which the answer is loaded,
and one read follows a cycle until the next live entry's word is held. An assignment
writes the offered entry's word with the new number from the held word,
which also carries any take-out committed meanwhile, and a pending
take-out's predecessor word follows the assignment (bypass 3).

The top's next command reaches the input register three edges after an
answer (answer at E + 3, next command in the input register at E + 6, in
section 7 of "UMQ Top-Level Design"), and its answer is due two edges
later, as built. Four reads fit between the two answers, so up to three
dead entries before the next live entry cost nothing. Each further dead
entry delays the answer by one edge, and a read that yields to a write
buffer holding three writes by one more. The top waits for a late answer.
In case Y10 the answer for 40 is loaded at edge A, and 281, 42, 283 and 44
arrive in the cycles that begin at A + 1 to A + 4, so 44 is answered at
A + 5, on time. 281 is taken out through 40, 42 arrives while that take-out
commits and becomes the predecessor, and 283 is taken out through 42. A
dead entry costs at most one edge and a live one about five, so the pause
stays within the figures of section 9.5.

8.2 Hash-seed write
-------------------

The write is decided only with every ``busy`` low and every occupancy zero,
as before. With every occupancy zero no entry is live, so a chain that is
not empty has a dead chain head, which holds ``busy`` high until the refill
has taken out every entry (section 5.2). The chain is therefore empty at a
seed write, the window covers an empty list, and the next headers enter
the window.

8.3 Reset
---------

The dead map, the counts, the chain registers, the pass, the walk's
take-out register, the retire places, the slots and the engines are cleared
with every other register. The chain and the window are empty and every
bucket is unused in the map, so no stale word is read before it is written
again. The bucket-head clear of 256 writes is kept as built, so the reset
timing of section 5 of "UMQ Design Specification" does not change.

8.4 Full partitions
-------------------

A partition holds its 512 entries as free, live, matched and waiting for
release or unlink, dead and linked, or out and waiting to be freed. The
top never holds more than 509 headers for it, so at 509 at most three
entries are dead or waiting. A match beyond the window then leaves the free
set empty until the pass reaches the dead entry, which takes on average
half a chain read, about 250 cycles at 509 headers. An insertion waits at
the top for a free index meanwhile, and when the insertion queue of that
partition fills, ``hdr_ready`` falls for every header. The pass holds
``busy`` high throughout (section 5.3), so the partition frees the entry
without further input. The insertion and post credits and the queue
depths of section 8 of "UMQ Top-Level Design" are unchanged.

9. Rates
========

9.1 Partition-rate run
----------------------

Every case of ``test=rate`` runs at one operation every two cycles or
faster. The following table gives the accesses that bound each case,
counted by hand from the tables of sections 3 to 6, and the cycles an
operation that the rate run of the top-level testbench (``+test=rate``)
measured on the built RTL. The mixed case runs faster than two cycles
because its wildcard posts are answered from the window with no SRAM
access.

==================  ==============================================================  =====  ========
Case                Busiest ports in each two-cycle slot                            Count  Measured
==================  ==============================================================  =====  ========
insertions alone    key, bucket W in n, arrival W in e, head W (map answers the     2.0    2.000
                    read); the free-index loop offers one index every two cycles
                    (case Y20)
exact posts on the  key and arrival: walk read and refill read, both in the         2.0    2.000
oldest entry        matched bank; head: one read; unlink and refill commit in
                    one cycle
exact posts on      key, arrival, bucket: one walk read in bank 1; the dead         2.0    2.000
mid-list entries    entries wait for the pass, and 272 free entries cover the 107
                    posts
back-to-back        head: the engine's read; key and arrival: the refill; one       2.0    2.000
wildcards on a      answer every two cycles through ``ANS_EITHER``, the third
reserved header     post selected again until the first post's decision (Y18)
mixed headers,      per four cycles: one insertion, one window match with its       2.0    1.348
exact and wildcard  refill, at most two accesses of any port in two cycles
posts
==================  ==============================================================  =====  ========

9.2 Matches beyond the window (case X6)
---------------------------------------

Exact posts that match chain entries, with an insertion for each, make one
dead entry every four cycles. Each operation's own accesses fit, so the
posts run at full rate for as long as free entries remain. A dead entry is
freed only when a pass reaches it, and the pass reads every chain entry
ahead of it. With the pass reading r entries a cycle over a chain of N - 8
live and D dead entries, a dead entry waits at most one traversal, so

   D <= (N - 8 + D) / (4 r),  that is  D <= (N - 8) / (4 r - 1),

and the rate holds while N + D + 4 <= 512.

The rate against occupancy was calculated, not simulated, with a
port-level model of sections 3 and 5.3 run for 24,000 cycles at each point
and measured over the last three quarters. It
applies the port order of section 3.2, buffers of four writes, one commit a
cycle and a release 12 cycles after each match. In the random pattern
every post matches a live chain entry at random. In the one-bank pattern it
matches only bank 0 entries, so the chain's neighbours of the matched
entries lie mostly in the other bank. In the worst order it matches the
live entry that the pass has just passed, which then waits a whole
traversal. The following table gives the operations a cycle and the mean
and largest number of dead entries.

=========  ================  ================  ================
Headers    Random            One bank          Worst order
=========  ================  ================  ================
128        0.500, 36 / 52    0.500, 50 / 62    0.500, 97 / 138
256        0.500, 76 / 99    0.500, 36 / 67    0.496, 199 / 256
320        0.500, 94 / 119   0.478, 162 / 192  0.436, 162 / 192
352        0.500, 103 / 135  0.443, 142 / 160  0.396, 140 / 160
384        0.492, 109 / 128  0.418, 125 / 128  0.352, 116 / 128
416        0.447, 92 / 96    0.359, 94 / 96    0.295, 90 / 96
448        0.354, 62 / 64    0.286, 63 / 64    0.214, 62 / 64
480        0.217, 31 / 32    0.188, 31 / 32    0.117, 31 / 32
500        0.091, 12 / 12    0.085, 12 / 12    0.046, 12 / 12
=========  ================  ================  ================

The pass reads 0.52 to 0.68 entries a cycle below the occupancy limit. One
operation every two cycles therefore holds up to about 350 headers in the
random pattern, about 290 in the one-bank pattern and about 250 in the
worst order. Below the limit the marked entries stay under about 0.4 times
the headers (random) and about 1.1 times the headers (worst order). Above
it they fill about every entry that is not live (D near 508 - N), and a dead
entry waits on average half a traversal, posts and insertions each run at
about 2 r D / (N - 8 + D) a cycle, which falls steeply towards the top's
limit of 509.

The worst-order row at 256 headers already lies past the limit. Its largest
count of 256 marked entries beside 256 headers leaves no free entry
(256 + 256 + 4 exceeds 512), so insertions wait at the peaks and 0.496 is a
miss, not a held rate. At that point the bound above gives a pass rate of
about 0.49 entries a cycle, below the range just stated. The row was not
recalculated, and the simulation of the built change settles it.

Walks beyond the window are not in these figures. In case Y8 a partition
holds 300 headers and takes exact posts on random chain entries, each with
an insertion, and every 24 cycles a wildcard post whose oldest eligible
entry is tenth in the chain. As first written the design dropped the pass
at every walk select. The pass then read about 12 entries from the chain
head before the next walk and never reached the dead entries beyond, so
the 212 free entries were gone after about 212 exact matches and
insertions fell to one in 24 cycles. The pass now stops during a walk and
keeps its place (section 5.3), so every dead entry is reached in the end.
A walk that holds the pass for about half of all cycles, as here, leaves
it about 0.5 entries a cycle. The bound above then gives D <= N - 8, and
the rate holds only up to about 256 headers, below the 300 of the case.
This is a paper estimate. The rate with walks is to be measured by adding
walks to the rate cases of the simulation.

The third design ran this pattern at 0.44 operations a cycle (0.29 with
every neighbour in one bank) at any occupancy once its free entries were
used up. This design stays at or above that figure up to about 416
headers in the random pattern and about 350 in the worst order, and falls
below it above those.
No design on these macros can free a dead entry from a singly linked list
without reading the chain ahead of it. An insertion-time predecessor kept
in the spare bucket bits was considered and rejected: it needs the read of
a neighbour that this change removes, it goes stale whenever the neighbour
leaves first (about half of the random matches), and a stale hint cannot
be repaired without a further read, so it does not lift the limit at 509.

9.3 Insertions during a walk (case X7)
--------------------------------------

The case of row V4 was calculated with the same model over five random
orders of matches: 450 headers, 150 exact posts on random chain entries at one
every two cycles, then a wildcard walk over the whole chain while headers
arrive every two cycles. The walk takes 399 to 415 cycles over 292 to 294
live and 105 to 121 dead entries. With the walk taking out the dead entries
it meets (section 5.4), 180 to 193 of the 200 to 208 headers offered during
the walk are inserted (87 to 97%). Without walk take-outs, the pass being
stopped, 89 to 105 would be (43 to 53%). The rest wait at the top for free
indices. On a one-bank stretch each
take-out and insertion write that its buffer cannot hold costs the walk a
cycle, as the interface allows, and insertions keep their rate while free
entries remain.

9.4 Shared buckets (case X9)
----------------------------

An exact post that hits the first entry of a shared bucket reads that
entry's bucket word and writes the head word, one bucket access against
three in the third design. With an insertion for each into the same
bucket and every entry in one bank, that bank's bucket port takes one read
and two writes every four cycles (the new entry's word and the old last
entry's word for the insertion), and the head port two writes
(the cache answers both reads). The pattern runs at one operation every two
cycles at any occupancy on the bucket side. When the matched entries lie
beyond the window, the arrival side is that of section 9.2.

9.5 Walk, wildcard latency, renumbering pause and X8
----------------------------------------------------

The remaining figures are given in the following table.

==================================  ================================================
Figure                              Value
==================================  ================================================
walk cycles per live entry (X11)    (N - 8 + D) / (N - 8) on alternating banks: 1.0
                                    without dead entries, about 1.3 in the random
                                    pattern of section 9.2, 1.36 to 1.42 in case V4,
                                    up to about 2.1 in the worst order. Walks take
                                    out what they pass, so the next walk is shorter
wildcard latency                    answer at edge 4 and transfer at edge 9, as
                                    built, since an answer from the window needs no
                                    SRAM access and ``ANS_EITHER`` is resolved in
                                    the top's answer queue
renumbering pause (V19)             drain about 8,100 cycles (a walk covers at most
                                    504 live and dead entries), renumbering at most
                                    5 edges a live and 1 a dead entry, about 10,300
                                    cycles for 2,048 entries; about 18,400 in all
X8                                  still open: one wildcard post every 4 cycles
==================================  ================================================

In case X8 the window holds one eligible entry X1, held by the previous
post, and the next eligible entries lie in the chain. Each post then needs
a walk: compare in cycle c, select c + 1, chain head read c + 2, compare
stage c + 3 and ``ANS_EITHER`` loaded at the end of c + 4, which is the
compare cycle of the next post. A won X1 is replaced by the chain head at
the refill, so the window again holds one eligible entry. Posts therefore
answer every 4 cycles, and one cycle later for each chain entry before the
next eligible one. The requirement is missed by a factor of two in this
pattern. Only a window that keeps a second eligible entry, or two walks in
flight, would remove it.

9.6 Measured rates
------------------

The figures of sections 9.2 to 9.5 were measured at the partition's ports
by ``make part-characterise`` (the ``characterise`` test of the partition
unit bench, 59 s) on the RTL of commit 311c39b, as recorded in run M5.
Posts and insertions go out as fast as the credits allow, and operations
are counted over the last three quarters of 24,000 cycles, so a rate can
exceed one operation every two cycles. In the worst order each post takes
the youngest live entry older than the pass's read address. The dead
count is sampled from the partition's register in every cycle of that
window. The measured table of case X6 is given beside the paper's in the
following table, as operations a cycle with the mean and largest dead
count.

=======  ==================  ==================  ==================  ==========================
Headers  Random              One bank            Worst order         Paper (random, one bank,
                                                                     worst order)
=======  ==================  ==================  ==================  ==========================
128      0.547, 137 / 177    0.516, 44 / 93      0.547, 110 / 166    0.500, 0.500, 0.500
256      0.523, 239 / 257    0.506, 43 / 99      0.507, 226 / 257    0.500, 0.500, 0.496
320      0.481, 188 / 193    0.453, 188 / 193    0.473, 177 / 193    0.500, 0.478, 0.436
352      0.448, 157 / 161    0.413, 156 / 161    0.451, 146 / 161    0.500, 0.443, 0.396
384      0.410, 126 / 129    0.373, 126 / 129    0.419, 120 / 129    0.492, 0.418, 0.352
416      0.355, 94 / 97      0.323, 94 / 97      0.376, 89 / 97      0.447, 0.359, 0.295
448      0.290, 63 / 65      0.264, 63 / 65      0.329, 58 / 65      0.354, 0.286, 0.214
480      0.187, 32 / 33      0.172, 32 / 33      0.233, 29 / 33      0.217, 0.188, 0.117
500      0.087, 12 / 13      0.082, 12 / 13      0.104, 12 / 13      0.091, 0.085, 0.046
=======  ==================  ==================  ==================  ==========================

The measured rate holds one operation every two cycles up to 256 headers
in every order and falls below it from 320. Dead entries fill every index
that is not live from 256 headers in the random and worst orders and from
320 in the one-bank order, more than the paper's model gives. The cause
has not been analysed. In the seeded stress runs of the unit bench the
freeing rule (stall 11) holds freeing back in about half of all cycles,
which is one candidate. The other figures are given beside the paper's in
the following table.

==================================  ==================================  ==========================
Figure                              Measured (311c39b)                  Paper
==================================  ==================================  ==========================
Y8, 300 headers, walks every 24     0.038 operations a cycle, dead      rate held to about 256
cycles                              count 201 mean, 208 largest         headers
X7, 292 live entries, five orders   walks of 387 to 395 cycles over 95  87 to 97% inserted
                                    to 103 dead entries, 111 to 119 of
                                    196 to 200 headers inserted during
                                    the walk (55 to 60%)
X9, one bucket, 64 or 300 headers   0.572 operations a cycle            one every two cycles
X8, wildcards behind a held window  6.04 cycles a post                  4 cycles a post
entry
walk cycles per live entry (X11)    1.00, 1.20 and 1.49 with 0, 47 and  1.0, about 1.3, up to 2.1
                                    69 dead entries in the walk
renumbering (V19), 508 headers      5.03 to 5.14 cycles a header, each  at most 5 edges a live
                                    answer within 3 cycles              entry
wildcard latency, send to answer    3 cycles from the window, also      answer at edge 4 of the
                                    with ``ANS_EITHER``, 16, 106 and    top's count
                                    406 cycles for a walk to chain
                                    places 10, 100 and 400
==================================  ==================================  ==========================

Cases Y8 and X7 were also measured at the block's ports by ``make
block-characterise`` (run M6, bench of commit 4539fe4 on the RTL of
6874f45, and run M7, the same bench with 60 walks of X7), which drives
``umq`` through its ports with every header aimed at one partition. Y8 is
run as section 9.2 defines it. Each post and each header is offered only
once the one before it has been accepted, alternately a post and its
header, and the wildcard post that falls due goes before the next exact
post, at most one before each, so once the partition falls behind every
exact post follows a wildcard post. The Y8 figures hold only for this
pacing. Posts offered back to back can run slower, and that pacing has
not been measured. In its second form
the wildcard post's only eligible header is the youngest, so every walk
goes to the end of the list. In X7 a header arrives every second cycle of
the walk and is dropped while the one before it still waits, and the
headers accepted at the ports bound the insertions from above. The
figures are given beside those of run M5 in the following table.

=========================  ===========================  ==============================
Case                       Partition's ports (run M5)   Block's ports (runs M6, M7)
=========================  ===========================  ==============================
Y8, tenth chain entry      0.038 operations a cycle,    0.034 to 0.046 operations a
                           one run                      cycle, mean 0.038, 14 seeds
Y8, walks to the list end  not run                      0.013 operations a cycle, 14
                                                        seeds
X7                         55 to 60% of arriving        44 to 55% of arriving headers
                           headers inserted, five       accepted, mean 49.5%, 60 walks
                           orders                       (run M7)
=========================  ===========================  ==============================

No entry is freed while a walk read is in flight (section 5.5), so the
headers that X7 takes during the walk follow the entries free when it
starts. At the block's ports the walks read 105 to 124 words beyond the
live entries (run M7) against 95 to 103 dead entries in run M5, which
accounts for most of the difference. The walk with the most dead entries
accepted the fewest headers (43.7%), and the one with the fewest the
most (55.2%).

These are the design's listed limits. Case Y8 is the severe one: dead
entries fill the indices that are not live and insertions wait at the top
for free indices, so the partition runs at about one operation in 22 to 29
cycles, and one in 76 when every walk goes to the end of the list (run
M6).

10. Power at quarter load
=========================

The root gate of a partition is open while its registered ``busy`` is high
and for the edges around each item that the top sends, by the rule of
section 7 of "UMQ Partition Interface". The change shortens the work of an
exact match and of a win, but not the pipeline of the other items. The
busy span of each item, counted by hand from the built RTL and from
sections 4 to 6, is given in the following table in cycles, with the
count of each item in 4,000 cycles of ``test=quarter`` at one partition.
The corrections from the fourth review change none of the spans. A refill
that waits for a compare or select cycle waits only while a wildcard
search keeps ``busy`` high anyway.

=================  =====  ======  =======
Item               Count  Built   Fourth
                                  design
=================  =====  ======  =======
insertion          155    6       6
exact post         104    13      8
wildcard search    206    4       4
decision, win      52     10      5
decision, loss     52     2       2
release            155    4       4
=================  =====  ======  =======

The duty follows from these spans with the items placed at random in the
window and decisions and releases behind their posts, averaged over 20
random placements. This is a calculation, not a simulation. The gate opens two edges ahead of an item's busy span and closes
two or three edges after it. For the built RTL the calculation gives
``busy`` high on 66.4% of cycles and the gate open on 83.0 to 85.7%,
against the 62.2 to 67.2% and 81.9 to 87.9% that run W1 measured. For this
design it gives ``busy`` on 59.0% and the gate on 80.3 to 83.7%, about 2.5
points less.

Run W1's breakdown of ``u_part0`` (2.902 mW at quarter load, 6.378 mW at
full) has 1.566 mW on the root branch (tree behind the root gate only and
the register clock pins on it) at a duty of 87.9%, and 1.768 mW on it at
full load. Scaled to a duty of about 85.3% and with the inner gates' clock
power scaled by 59.0 / 66.4, the partition's quarter-load power becomes
about 2.79 mW, 43.8% of full load against 45.5% in run W1. The block's
ratio falls from 46.2% to about 45.0%.

The rate change therefore does not bring quarter-load power to 35%. The
partition reaches 35% (2.232 mW) only when the root branch falls to
2.232 - 1.270 = 0.962 mW, 1.270 mW being this design's power off the root
branch (2.79 - 1.520 mW). That is a root-gate duty of about 54%. Even with
every item's busy span cut to two cycles the calculation gives 66 to 72%,
because the 724 items that the top sends each keep the gate open for about
five edges. Closing the target needs a change of the
gate's terms or of the top's sending, which this design does not make.

11. Size
========

The following table lists, on paper, the flops that the change adds to
the built partition and those that it removes.

======================================================  =======
Item                                                    Flops
======================================================  =======
dead map and dead count                                 +522
chain head, chain end and live count, in place of the   +4
arrival-list end flops
background pass                                         +85
walk chain predecessor (44) and take-out (63), shared   +127
with renumbering, and the exact walk's predecessor
(20)
retire places                                           +20
slot holder, claim, flags and bucket                    +162
two engines in place of the unlink engine's words       -83
walk's kept held entry with its bucket predecessor and  +64
next field, and ``ANS_EITHER`` answer fields
window bucket, the walk's captured sequence number and  +84
its in-window bits
last window link, head-word fields no longer held       -54
net                                                     +931
======================================================  =======

On paper the logic adds about 4,900 cells, estimated by block: the dead
map's set and clear decoders (about 1,600), five 512-to-1 dead-bit
selections for the walk, the pass, the refill and the two engines (about
1,500), the claim and ``ANS_EITHER`` select (about 800), the freeing
compares of stall 11 and the follow compares of the new held words (about
500), the refill's compares with the slots and walk stages (bypass 9) and
the pass's compares with the walk's take-outs (stall 7) (about 200), and
the pass, engines and window compare (about 100 each). The release 1.1
partition synthesized to 34,610 cells (5,021 flops, 4,411 um2 of standard
cells), so the paper figure for the change is about 40,400 cells and about
5,170 um2, at 0.29 um2 a flop and 0.10 um2 a cell as that synthesis
averaged.

The built partition was synthesized with the project's flow (``make
part-synth``) at the commits of the following table. The cells include
flops, clock gates and the seven macros, and the area is that of the
synthesis report, macros included.

=======  ===========================================  ======  =====  ========
Commit   Build                                        Cells   Flops  Area um2
=======  ===========================================  ======  =====  ========
44f70d7  two engines, before case Y30                 56,640  6,027  9,955
127b8b8  case Y30: one commit compare, map port,      46,127  5,990  8,941
         dead-map ports and registered bits
dd599ad  one dead-bit selection for both engines      45,667  5,999  8,843
16d858f  one engine read word and written check       45,396  5,981  8,796
27e8c52  direct engine commit after the others        45,473  5,981  8,746
d615736  zero fields of written words forced          45,271  5,877  8,772
3c044cf  select joined after the exact start          44,811  5,877  8,720
311c39b  engine write selects from registers          45,252  5,877  8,756
=======  ===========================================  ======  =====  ========

The measured counts stand in for the paper figure, which is kept above as
the estimate made before the build. The build has four dead-bit
selections, since the engines share one (section 4.4). The seven macros
take 3,139 um2 of each area in the table.

The partition was placed with the project's flow (``make part-place``) at
the commits of the following table, and the floorplan check (``make
part-check``) passed every rule at each of them. Utilization is that of
the locked core of 15,081 um2, and the setup figures are those of the
detailed placement report, with placement parasitics and an ideal clock.
The walk loop is the worst path from an arrival or bucket SRAM output to
the address pins of the same kind of SRAM.

=======  ===========  ========  ========  ==========  ==========
Commit   Utilization  WNS ps    TNS ps    Walk loop   Walk loop
                                          arrival ps  bucket ps
=======  ===========  ========  ========  ==========  ==========
16d858f  63.0%        -119.5    -28,782   +163.6      +215.1
d615736  62.4%        -157.6    -13,954   +189.2      +167.3
3c044cf  61.8%        -37.5     -595      +228.7      +278.8
311c39b  61.4%        -49.9     -811      +186.5      +278.8
=======  ===========  ========  ========  ==========  ==========

At 311c39b the worst paths run from the head read address, the head
buffer and the head SRAM output through the exact walk's start from the
arriving head word (case Y21) to the arrival SRAM's address pins (-49.9
ps), and from engine state to a flop with synchronous reset whose name
synthesis dropped (-21.9 ps). The clock tree and routing were not run on
this build.

The outline stays 133.272 x 117.18 um (core 15,080.5 um2), as the locked
goal requires. Release 1.1 placed at 53% and finished at 55.6% of the core
(8,384 um2 with 3,208 um2 of macros). With its ratios of placed to
synthesized area (1.083) and finished to synthesized area (1.174), the
change would place at about 58.0% and finish at about 61.1%, within the
floorplan check's 65% limit and above the planned 54% start. These are
paper figures. The placed utilization of the build is given above, and
the finished figure has not been measured on it. At the top the answer queues and the winner record add 528
flops in the middle column.

12. Partition interface and top
===============================

12.1 Ports
----------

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

12.2 Answers and decisions
--------------------------

The table of section 4 of "UMQ Partition Interface" gains the following
row.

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
settles the outcome. During renumbering an answer may come later than two
edges after its command, by one edge for each dead entry beyond the third
before the next live entry and one for each read that yields to a write
buffer holding three writes (section 8.1).

12.3 Free entries and status
----------------------------

The last sentence of section 3 of "UMQ Partition Interface" is replaced by
the following. An entry returns to the free set when it is out of its
bucket list, the window and the chain, its release has arrived and no walk
or engine names an entry that is out of a list and not yet free. A
matched entry can wait for a pass after its release, so a partition can
have fewer free entries than the top's count of held headers leaves room
for. An insertion then waits at the top for a free index, and the
partition frees entries without any further input.

``busy`` also covers a dead chain head, the engines, a pending take-out,
the retire places, a pass read in flight and, while the free set holds
fewer than 64 entries, every linked dead entry. ``occupancy`` counts from
the insertion to the release, so a read of ``OCCUPANCY`` equals the
headers held, as "UMQ Configuration Packet Map" states.

12.4 Top design
---------------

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
Top-Level Design" keeps its edges. The answer queues grow by 30 bits a
place (480 flops) and the record takes 48 flops.

13. Protocol models
===================

The list-pipeline model must be rebuilt for the singly linked lists before
the RTL of this change is written, and must still run within the five
minutes of "UMQ Protocol Models". Its state is given in the following
table.

========================================  ============================================
State                                     Model size
========================================  ============================================
arrival words (next, sequence, bucket),   5 entries in 2 banks, 2 buckets
bucket words (next, valid), head words
(first, last, not empty), bucket-in-use
map
window, chain head, chain end with its    window of 1 or 2, chain of at least 3
word, live count
dead map, dead count                      one bit an entry
write buffers, one commit a cycle         1 or 2 writes a bank
walk: issue and data stages with the      one walk, exact or wildcard, with a stamp
captured sequence and in-window bit,      that can meet younger entries
predecessor and its word, take-out
register, kept held entry with its
bucket predecessor and next field
exact unlink request (predecessor, next   one
field, head word)
engines (entry, bucket, head word, X's    1 or 2
next field, predecessor, read address)
refill (read, held word)                  one
background pass (read address, data,      one
predecessor and word, pending take-out)
slots with holder, claim, flags, bucket   3 slots
retire places                             2
decision input register                   a decision for any pending post in any
                                          cycle
free set                                  one entry freed and inserted again
========================================  ============================================

Its rules, each a cycle step, must cover insertion at the chain end and
into a covering window, exact walks and unlinks at every place in a bucket,
engine walks, wildcard walks over dead entries with take-outs, the refill
of live and dead chain heads, every step and drop of the background pass,
renumbering over dead entries, reset with dead entries present, and
decisions arriving at every offset from a compare to a walk's stop. It must
check that every post gets the earliest eligible entry, that no header is
lost or matched twice, that the chain and every bucket list stay in
arrival order and reach their ends, that no entry is freed while linked or
while a walk or engine names an out entry, that every entry is freed
exactly once, that no dead entry is matched, that no claim names an
applied decision, and that from every state without new matches the dead
count reaches zero, and that no take-out is ever dropped, since stall 6
drops only as a guard. The rule switches gain bypasses 2, 3, 6 and 9 and
stalls 3 (its refill part), 6, 7, 8, 11 and 12, each of which must give a
counterexample when cleared. Cases Y1 to Y7 of the fourth review are the
first traces to replay in it.

The messages model must gain ``ANS_EITHER`` with its claims, the top's
winner record and resolution, and decisions sent only where the resolved
answer gives an entry. It needs two partitions of two entries and three
posts, at least two of them wildcard and one exact, with a decision at
every offset from a later post's answer.

The list model of this change now exists at five and six entries ("UMQ
Protocol Models", section 6) and covers part of the list above. It leaves
out renumbering, reset, ``busy``, ``ANS_EITHER``, claims, the second
engine and decisions that meet a later post, so stall 9, bypass 4 and the
decision offsets are not yet covered. Bypass 9 is implicit in the model,
and bypass 6 and stalls 6 and 8 give no counterexample at its size. The messages model has not been
changed for this change.

14. Review rows
===============

The following table maps each open row of the reviews of the throughput
change ("UMQ Design Review") to the part of this design that answers it.
The states are those after the design was corrected from the fourth
review. The corrections have not been reviewed again.

=====  ====================================================================  ========
Row    Change                                                                State
=====  ====================================================================  ========
X1     Dead bits stay set until the entry is freed (section 5.1).            answered
X2     The refill commits only while the chain-head register names its       answered
       entry, and acts on the dead bit of the commit cycle (section 5.2).
X3     The exact walk takes a window entry's number from the window copy     answered
       (section 4.2).
X4     No post starts past a held entry (section 4.2).                       answered
X5     The refill takes out a dead chain head whatever the window's room,    answered
       and ``busy`` covers a dead chain head (section 5.2).
X6     No neighbour reads. Full rate up to about 350 headers (random) and    in part
       250 (worst order) without walks, falling above (section 9.2).
X7     Walks take out what they pass, 87 to 97% of the headers inserted in   in part
       case V4 (section 9.3).
X8     Unchanged, one post every 4 cycles (section 9.5).                     open
X9     One bucket access for a hit at the first entry (section 9.4).         answered
X10    The pass reads below buffered writes of two or more, and a take-out   answered
       commits only into a buffer holding fewer than two writes.
X11    Walk cycles per live entry are derived (section 9.5).                 answered
X12    A walk whose next eligible entry is held or claimed waits (section    answered
       6.4).
X13    The remover is gone, and the pass's rate is calculated (section       answered
       9.2).
X14    The drain needs no remover, and renumbering takes out dead entries    answered
       (section 8.1).
V2     Effective slot state and bypass 4, as in the third design.            answered
V9     Only the refill moves the chain head, and the pass drops its state    answered
       when the chain head moves off anything it names (stall 7).
V10    No hints. Take-outs commit from held words (stall 6).                 answered
V11    No chain is started beside an existing one (section 4.1).             answered
V12    No mark is written to the SRAM.                                       answered
V13    Bucket words depend only on their next field, and bypass 6            answered
       keeps every held predecessor current.
V14    The window covers the list when the live count equals the window      answered
       entries that are valid and not matched (section 2.2).
V15    A walk starts at once keeping the held entry; see X8.                 open
V16    An exact post whose first entry is held reads it, one cycle more.     open
V17    See X6.                                                               in part
V18    Only the walk's own take-outs write during a walk, into buffers       answered
       holding fewer than two writes.
V19    The pause stays at about 18,400 cycles (section 9.5).                 answered
V20    Stall 3 as in the third design.                                       answered
V21    No hints.                                                             answered
V22    A take-out waits for a free retire place (stall 11).                  answered
V23    One outline, the locked one (section 11).                             answered
Y1     The refill commits in no compare or select cycle (stalls 3 and 12,    answered
       section 5.2).
Y2     A refill commit sets the in-window flag of every slot naming its      answered
       entry and takes out an entry under unlink (bypass 9, section 5.2).
Y3     Pending take-outs' next fields follow every commit (bypass 3,         answered
       section 5.3).
Y4     An engine holds X's next field from the start and chooses its row     answered
       at the commit (section 4.4).
Y5     A dead entry that a walk leaves linked becomes its predecessor, and   answered
       a take-out that no longer fits is dropped (section 5.4, stall 6).
Y6     An exact walk whose held entry is freed ends, and the post searches   answered
       again (section 6.4).
Y7     The sequence source is chosen in the issue cycle (section 4.2,        answered
       bypass 2).
Y8     The pass keeps its place across a walk (section 5.3, stall 7). The    in part
       rate with walks is left to simulation (section 9.2).
Y9     The chain is empty at a seed write (section 8.2).                     answered
Y10    Renumbering takes out as a walk does, and up to three dead entries    answered
       cost nothing (section 8.1).
Y11    724 items, root-gate duty of about 54% for 35% (section 10).          answered
Y12    One read and two writes of the bucket port (section 9.4).             answered
Y13    Walk take-out and kept-entry flops, 58.0% placed (sections 2.2, 11).  answered
Y14    The row is read as past the limit, and its values are left to         in part
       simulation (section 9.2).
Y15    The walk starts from the chain head of its start cycle (section 4.3,   answered
       stall 12).
Y16    The refill commits in compare and select cycles and beside other      answered
       commits, and a select that saw its append searches again (sections
       3.2 and 5.2, stalls 3 and 5).
Y17    Window removals move the compare results and wait for no search       answered
       (section 6.3, stall 3).
Y18    A post whose entry is claimed is selected again on the same compare   answered
       in the next cycle (section 6.3, stall 9).
Y19    A head word arriving for a bucket whose map bit is clear is empty     answered
       (bypass 5).
Y20    Free indices are offered at least two cycles apart (section 9.1).     answered
Y21    An exact walk starts from the head word as it arrives in the stop     answered
       cycle of the last walk (section 4.2).
Y22    No entry is freed while a walk or engine read is in flight (section   answered
       5.5, stall 11).
Y23    The pass goes idle once no dead entry is linked (section 5.3).        answered
Y24    A walk passes an entry taken out after its link was read without      answered
       taking it out or keeping it as predecessor (section 5.4).
Y25    A dead entry without a slot is never an exact walk's predecessor      answered
       (section 4.2).
Y26    The rule of case Y25 applies to the engines' reads (section 4.4).     answered
Y27    A release that names a held or claimed entry frees nothing            answered
       (section 6.3).
Y28    No walk starts from an empty chain (section 4.3).                     answered
Y29    A walk's predecessor that the pending take-out removes falls back to  answered
       that take-out's predecessor (section 5.4).
Y30    One commit compare per held word, one map write port, three dead-map  answered
       set ports and one engine dead-bit selection (sections 3.2, 4.2, 5.1
       to 5.5, 7.1 and 11).
=====  ====================================================================  ========

15. Open points
===============

The following points are not settled by this design.

- Sustained matches beyond the window miss one operation every two cycles
  above about 350 headers (250 in the worst order), and at the top's limit
  of 509 a freed index costs about 250 cycles (sections 8.4 and 9.2).
- Walks beyond the window stop the pass. In case Y8 the pass kept its place
  only after the correction, and the paper bound then holds the rate to
  about 256 headers, against 300 in the case. The rate with walks and the
  worst-order row at 256 headers (case Y14) are to be settled by the
  simulation of the built change (section 9.2).
- Case X8 runs at one wildcard post every 4 cycles, and an exact post whose
  first bucket entry is held takes one cycle more (rows V15, V16).
- The change does not bring quarter-load power to 35% (section 10).
- The five cases of section 9.1 are measured. Every other rate figure is a
  hand count or a port-level calculation.
- The partition RTL leaves out or changes the following parts of this
  design. Renumbering steps over dead entries and takes none out
  (section 8.1). ``busy`` stays high while any dead entry is linked, not
  only below 64 free entries (section 12.3). A slot whose entry is out of
  the chain retires without waiting for its release, which then frees the
  entry, and only a slot whose entry is still linked waits for its release
  (section 5.5). An entry matched beyond the window is marked dead at the
  exact stop or the decision rather than at the unlink commit (section
  5.1).
- Setup is missed by 49.9 ps at placement (section 11), on the exact
  walk's start from the arriving head word, and the clock tree and
  routing have not been run on this build.
- The placed start of 61.4% exceeds the planned 54% (section 11).
- The list model of this change ("UMQ Protocol Models", section 6) runs
  at five and six entries and leaves out ``ANS_EITHER``, claims,
  renumbering, the hash-seed write, reset, ``busy`` and the second engine.
  Its three counterexamples are closed by stalls 6 and 12 of this text and
  are listed there as bench cases for the build of the change. The messages model has
  not been rebuilt for ``ANS_EITHER``.
- The corrections for cases Y1 to Y14 have been worked through their
  failing cases on paper only, and those for cases Y15 to Y29 were found and
  checked in simulation of the built RTL. None has been reviewed again.

16. Sections replaced
=====================

The RTL of this change is built, and the sections named in the following
table were replaced from it.

============================================  ============================================
Section                                       Replaced by
============================================  ============================================
partition design, 1 (``umq_part_list``)       list engine with pass, refill, two engines
partition design, 2.2 (word formats)          section 2.1
partition design, 2.3 (flop state)            sections 2.2, 6.1 and 11
partition design, 3.2 (insertion)             section 4.1
partition design, 3.3 and 3.4                 sections 4.2, 4.3 and 6
partition design, 3.5 (walk)                  sections 4.2, 4.3 and 6.4
partition design, 3.6 (unlink)                sections 4.2, 4.4 and 5
partition design, 3.7 (window upkeep)         section 5.2 and stall 3
partition design, 3.8 (decisions, releases)   sections 5.5 and 6.3
partition design, 3.9 (renumbering)           section 8.1
partition design, 4 (port arbitration)        section 3.2
partition design, 5 (hazards)                 section 7
partition design, 7 (size)                    section 11
partition interface, 1, 3, 4, 5 and 6         section 12
top design, 1 and 4                           section 12.4
specification, 11 (models)                    section 13
============================================  ============================================

"UMQ Interface and Programming Specification" needs no change, because its
ports, rates and register meanings stay as they are.
