===============================
UMQ Partition Throughput Change
===============================

1. Design
=========

The built partition unlinks one entry at a time and makes a post wait for
the decision of any reservation that it meets, so exact posts that match
stored entries and back-to-back wildcard posts on one reserved header run
below one post every two cycles ("UMQ Design Review", cases R1 and R2). This
change lets each partition take one insertion or one post every two cycles
in the load cases of section 7, with the walk loop (link read to next
address in one cycle) as it is. It changes three things.

- An entry leaves its bucket list at once and its arrival list later. The
  window holds the front of the arrival list, so an entry removed from the
  window needs no arrival access at all. An entry removed beyond the window
  is taken out by a splicer that knows its predecessor, or is marked and
  taken out by the next walk, refill or sweep that passes it.
- Won reservations are unlinked from their bucket lists by two engines,
  each finishing an entry every three cycles.
- A post whose oldest eligible entry is held for an earlier wildcard post
  answers at once with one entry for each outcome of that post's decision
  (``ANS_EITHER``). The top resolves the answer from the decision that it
  has already sent.

The partition also counts ``occupancy`` from the insertion to the release.

"UMQ Match Partition Design", "UMQ Partition Interface", "UMQ Top-Level
Design" and "UMQ Design Specification" describe the built RTL and stay as
they are until the RTL of this change exists. This document states what
replaces each affected section (section 12). Below, "the partition design"
means "UMQ Match Partition Design", and a section number alone is a section
of this document.

2. Arrival list
===============

2.1 Front of the list
---------------------

The window holds the oldest live entries in arrival order, and nothing
reads the arrival word of a window entry. The part of the arrival list
beyond the window is called the chain. A walk beyond the window starts from
the chain head as registered with the compare of its search, and the refill
from the chain head, so the words of window entries may name entries that
have since left the list. The partition keeps the following registers for
the front and the chain.

==================  ===========================================================
Register            Contents
==================  ===========================================================
chain head          valid and index of the first chain entry
chain end           index, sequence number and previous field of the last
                    chain entry, whose word is not yet written
live count          stored entries not removed, 0 to 512
oldest sequence     sequence number of window entry 0 when the window holds
                    an entry, else the last value
run                 valid, first and last entry of a chain given up to the
                    sweep (section 2.6)
==================  ===========================================================

The window covers the list when the live count equals the number of window
entries, whatever removed entries the chain still holds. ``oldest_valid``
is a live count above zero and ``oldest_seq`` the oldest sequence register.
Removed entries are never counted as the oldest entry while the window
holds an entry. While the window is empty and the refill steps over marked
entries to find the next live one, the register keeps the number of the last
window entry, which is older than every stored entry and can only bring a
renumbering forward.

2.2 Word format
---------------

The chain is linked by next fields alone. The previous field holds a hint
for the splicer, which is the chain end at the time the entry was linked
and is corrected by every splice that the splicer makes. A removed entry
left in the chain carries its own index in the previous field, which no
other entry does. The arrival rows of section 2.2 of the partition design
are replaced as given in the following table.

=========  ===========  =================================================
Word       Bits         Field
=========  ===========  =================================================
arrival    [33:25]      next entry (own index at the chain end)
arrival    [24:16]      previous-entry hint, or own index when marked
arrival    [15:0]       sequence number, zero when marked
=========  ===========  =================================================

The chain end's word lives in the chain-end register until an entry is
linked after it. A read of that entry's arrival word returns the register
(next field equal to its own index) through the arrival bypass, in the way
that a buffered write is returned. The register is compared with the
registered read address like a buffer place, so the walk loop keeps its
three multiplexer levels.

2.3 Insertion
-------------

An insertion writes its key word, its two bucket words and the head word as
before, and at most one arrival word. Its commit (section 3.2 of the
partition design) places the new entry as given in the following table.

=============================================  ======================  ==================
State at the commit                            New entry               Arrival write
=============================================  ======================  ==================
window covers the list and has room            appended to the window  none
window covers the list and is full, chain      chain head and chain    none
empty                                          end
window covers the list and is full, chain      chain head and chain    none
holds removed entries only, no run, no walk    end, the old chain
beyond the window                              becomes the run
any other state                                linked after the chain  old chain end's
                                               end                     word
=============================================  ======================  ==================

The old chain end's word is written from the chain-end register with the
new entry in its next field, and the register then takes the new entry with
the old chain end in its previous field. An insertion that would link after
a chain end which the splicer is taking out waits for that splice to
commit.

2.4 Removal
-----------

A match or a won reservation removes the entry from the arrival list as
given in the following table, in the cycle in which its bucket unlink
commits. The next field comes from the walk's read of the entry, or from the
engine's read for a won entry beyond the window (section 3.2).

=========================  ===============================================  ====================
Entry                      Action                                           Arrival accesses
=========================  ===============================================  ====================
in the window              removed from the window as before                none
chain head                 chain head takes the entry's next field          none
chain end, splicer place   splicer makes its predecessor the chain end      1 read
free
other chain entry,         splicer takes it out                             up to 2 reads,
splicer place free                                                          2 writes
other chain entry, both    word rewritten with the mark                     1 write
splicer places taken
=========================  ===============================================  ====================

A removed entry is not eligible for any search or walk, and its sequence
number does not stop a walk. Until its release the entry also keeps its
slot, which excludes it as before.

2.5 Splicer
-----------

The splicer has two places and serves them in order. Each place holds the
removed entry, its next field and its previous hint. The following table
counts cycles from the one in which the splicer starts on an entry.

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        read of the predecessor named by the hint issued
1        predecessor's word arrives and is checked, read of the
         successor's word issued unless the successor is the chain end
2        successor's word arrives, commit of the predecessor's word
         with the removed entry's next field
3        commit of the successor's word with the predecessor in its
         previous field
=======  ==============================================================

The check passes when the predecessor's next field names the removed entry
and the predecessor is not marked. A predecessor that is itself removed and
still linked, but not marked, passes. When the check fails, the entry is
marked instead, and a chain end is marked in the chain-end register. When
the successor is the chain end, the register takes the predecessor in its
previous field and the commit writes one word. When the removed entry is the
chain end, the predecessor's word goes into the register and nothing is
written. The splicer starts its next entry in cycle 2 when the successor
needs no read and in cycle 3 otherwise. Its two words go in two commits, so
that no commit writes more than one arrival word.

The splicer corrects the successor's hint with every splice, in the arrival
word and in any splicer place that holds the successor. Hints go stale only
when an entry leaves the chain without the splicer. When an entry leaves at
the chain head, its successor becomes the chain head, which needs no hint.
An entry that a walk, refill or sweep takes out is marked, and its
word keeps the mark until the entry is reused, after which its next field
names a younger entry or its own index. A stale hint therefore always fails
the check and costs a mark, and never leads to a wrong splice.

2.6 Walk, refill and sweep
--------------------------

A marked entry stays linked until one of the following takes it out.

- A wildcard walk beyond the window. While no entry has been kept by the
  walk, it moves the chain head past the marked entries that it reads,
  with no access. Behind a kept entry it rewrites that entry's next field
  past a marked entry when the write merges into a queued write of the same
  word or the arrival buffer of that bank is empty, and otherwise leaves
  it.
- The refill, which steps over marked entries at the front with one read
  each and moves the chain head past them.
- The sweep. When the refill has nothing to append, because the window is
  full or covers the list, no wildcard walk runs beyond the window and
  marked entries or a run exist, the refill engine reads along the chain
  from the chain head, one entry every two cycles in arrival-port cycles
  that no other access takes. It keeps the last unmarked entry and its word
  and rewrites that word past each marked entry. A pass ends after
  the last marked entry and restarts after every walk beyond the window and
  whenever the refill appends the entry that the sweep keeps. A run is read
  from its first entry to its recorded last entry and every entry in it is
  taken out with one read and no write.

A marked chain end is taken out by making the kept entry the chain end,
with its word moved into the chain-end register. No walk, refill or sweep
writes a successor's word, so their splices leave hints stale. The refill
and the sweep stop from the select that starts a walk beyond the window
until that walk ends.

2.7 Entry states
----------------

Every stored entry is in one of the states of the following table. The
release can arrive in any state after the answer.

=====================  =====================================  ===============================
State                  Where it is kept                       Leaves when
=====================  =====================================  ===============================
live in the window     window                                 it is removed
live in the chain      chain                                  the refill appends it, or it
                                                              is removed
removed                slot, and window or chain              it leaves the window or the
                                                              chain, or it is marked and
                                                              released
marked                 chain, arrival word                    a walk, refill or sweep takes
                                                              it out
out of every list,     nowhere                                its release arrives
not released
free                   free set                               an insertion takes it
=====================  =====================================  ===============================

A slot keeps a removed entry until the entry is out of the window and the
chain, or until it is marked and released. A release that finds no slot
frees its entry at once, as before, and a marked entry without a slot is
released, so whatever takes it out frees it. An entry is freed only while no
address rests on it (the walk's registered start, the walk's issue, hold and
compare stages, the refill or sweep, and the splicer), and waits in one of
two retire places meanwhile. A slot goes only while no such address rests
on its entry.

3. Bucket list
==============

3.1 Exact match
---------------

An exact match leaves its bucket list at once, with the words that the walk
has already read. The walk keeps the matched entry's bucket word (next,
previous, bucket and both flags, 28 bits), the previous field and flag of
the entry read one step earlier and the next field and flag of the entry
read in the stop cycle. With the post's head word these give every word that
the unlink writes. The following table counts cycles from the one in which
the matched entry's words arrive.

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        matched entry's words arrive, compare registered, read of the
         next entry in the bucket issued
1        stop: ``ans_*`` loaded with ``ANS_MATCH``, slot taken, next
         entry's fields captured
2        commit: up to two bucket words, the head word or the map bit,
         and the arrival action of section 2.4
=======  ==============================================================

When a commit of a higher order takes the cycle, the exact unlink commits
in a later one, with its held words following every commit. When the walk
waited for a full buffer in the stop cycle and did not read the next entry,
the match is handed to an engine as a won entry is.

3.2 Won entries
---------------

A won reservation, and a claim that turns into an unlink, is unlinked by
one of two engines. The following table counts cycles from the edge at
which the decision turns the slot to unlink.

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        own bucket-word read issued, and own arrival-word read when
         the entry is beyond the window
1        own words arrive and are registered
2        reads of the previous and next entries' bucket words issued,
         head word taken from the cache or the map or read, room in the
         bucket and head buffers checked
3        neighbour words arrive, commit, and the engine starts its next
         entry
=======  ==============================================================

Two reads of one bucket word in one cycle, which happen when one engine
reads the next entry of a bucket whose first entry the other is unlinking,
are served by one read. The engine commits only when the neighbour fields of
its own word name the words that it read, and otherwise reads the changed
neighbour again. Its commit goes first in the commit order, so the room
checked in cycle 2 is still there in cycle 3. An entry beyond the window is
handed to the splicer with the next field and previous hint of its arrival
word.

4. Wildcard answers
===================

4.1 Select
----------

Every entry kept for a post has one slot, which can name a holder and a
claim. An entry is held while a wildcard post r holds it and r's decision
is pending. It is claimed while it is kept for a post on the condition of
another post's decision, and can be held and claimed at once. It is gone
from the decision of its unlink until it leaves the window. The select
takes the first eligible entry X1 and the next one X2 among those that are
not gone, with the decision of the select cycle applied (section 4.2), and
answers as in the following table.

================================  ================================  ====================================
X1                                X2                                Answer
================================  ================================  ====================================
free                              any                               ``ANS_CANDIDATE`` with X1, which is
                                                                    held
held for post r, not claimed      free                              ``ANS_EITHER``: X1 if r loses, X2 if
                                                                    r wins
held for post r, not claimed      none, and the window covers the   ``ANS_EITHER``: X1 if r loses,
                                  list with no older insertion      nothing if r wins
                                  pending
held for post r, not claimed      held or claimed, or unknown       wait for r's decision
                                  because live entries lie beyond
                                  the window
claimed                           any                               wait for the decision that the
                                                                    claim names
none                              none                              walk beyond the window, or
                                                                    ``ANS_NONE`` when the window covers
                                                                    the list
================================  ================================  ====================================

The decision of the select cycle can make X1 gone, give it to the post that
claimed it, or turn a claim into a hold, so the select works on the first
three eligible positions X1 to X3. Each carries, from the compare, the slot
that holds or claims it. The outcomes for no decision, a win and a loss are
prepared side by side from the slots' holder and claim fields, and
``dec_win`` and the match of ``dec_slot`` select one in front of the answer
register. A walk that meets a held entry as its first eligible entry keeps
it, goes on to the next eligible entry and answers by the same table, with
the end of the list or an entry not older than the stamp in place of a
covering window.

4.2 Decision timing
-------------------

A decision captured in the input register at edge e is the decision of
cycle e and changes the slots at edge e + 1. Every stage applies the
decision of its own cycle, so that no decision is lost between the stages.

==================================  =============================================================
Stage                               Decision applied
==================================  =============================================================
window compare in cycle c           holder, claim and gone flags of every position registered as
                                    they are after edge c + 1, that is after the decision of cycle
                                    c and with the slots that the answer of cycle c allocates
select in cycle c + 1               decision of cycle c + 1, through the prepared outcomes
walk compare stage                  slot of the walked entry looked up with the decision of its
                                    data cycle applied
walk stop and answer                decision of the stop cycle, applied to the kept entry and the
                                    next eligible entry as the select does
wait for a decision                 answers in the cycle in which the awaited decision is in the
                                    input register
==================================  =============================================================

An answer therefore never names a decision that was captured by the end of
its own cycle, and a claim is always allocated before the decision that it
names arrives. The bench and the list-pipeline model both check that no
claim names a tracking slot whose decision has been applied.

4.3 Decisions and claims
------------------------

An ``ANS_EITHER`` answer puts a claim for the answered post q on X1, in X1's
slot, which takes effect if r loses, and a claim on X2, when there is one,
which takes effect if r wins. The claim fields are q's tracking slot, q's
kind, the condition and r's tracking slot. A decision for tracking slot d
changes the slots as in the following table, at the edge after it reaches
the input register.

=================================  ======================  ======================
Slot                               ``dec_win`` high        ``dec_win`` low
=================================  ======================  ======================
held for d                         unlink                  hold dropped
claim if d loses, wildcard owner   claim dropped           held for the owner
claim if d loses, exact owner      claim dropped           unlink
claim if d wins, wildcard owner    held for the owner      claim dropped
claim if d wins, exact owner       unlink                  claim dropped
=================================  ======================  ======================

A slot is freed when its entry needs it no longer (section 2.7). The top
resolves every ``ANS_EITHER`` from the decision that it sent for d, so both
levels agree on the entry that a post takes, and sends no decision for a
wildcard post to a partition whose answer resolves to nothing. The partition
keeps six slots, and a post is taken only while two are free. One answer
allocates at most one new slot, because X1 of an ``ANS_EITHER`` already has
one.

4.4 Back-to-back wildcards
--------------------------

When consecutive wildcard posts take the oldest entries of a partition, the
decision for post k reaches it in the select cycle of post k + 2. The
following table shows the first three posts at one partition, with edges
counted from W1's acceptance at the top.

====  =============================  ===========================  =========================
Edge  W1                             W2                           W3
====  =============================  ===========================  =========================
2     input register
3     compare
4     ``ANS_CANDIDATE`` A, A held    input register
5     in the top's answer queue      compare
6     selected, decision register    ``ANS_EITHER``: A or B       input register
7     decision in input register     resolved in the top's        compare
                                     answer queue
8     A unlinked or hold dropped     selected, decision           ``ANS_EITHER`` on W2, with
                                     register                     W1's decision applied by
                                                                  the select
====  =============================  ===========================  =========================

A partition therefore answers one such post every two cycles, and the
latency of a post that the window resolves stays at 4 edges.

5. Ports
========

5.1 Arbitration
---------------

Every SRAM port takes one access a cycle. On the key, arrival and bucket
ports the order of section 4 of the partition design is replaced by the
following one.

=========  =========================================================
Priority   Access
=========  =========================================================
1          write from a buffer that is full (arrival and key 2 of 2,
           bucket 3 of 4)
2          walk read
3          renumbering read (arrival port only)
4          engine read (bucket port, and arrival port for an entry
           beyond the window)
5          splicer read (arrival port only)
6          refill read
7          write from the buffer
8          sweep read (arrival port only)
=========  =========================================================

On the head port the order is the initializer, a write from a full buffer,
one read (engine, post lookup, insertion, post retry, in that order) and a
buffered write. Commits are one a cycle, in the order engine, exact unlink,
splice (splicer, then walk, then sweep), insertion and renumbering
assignment.

5.2 Write buffers
-----------------

Each arrival buffer holds two writes. A write to a word that the buffer
already holds, and that is not being drained in that cycle, replaces the
held write instead of taking a place, so the splices of a walk or sweep past
a run of marked entries cost one place. Every commit writes at most one
arrival word, so each held copy of an arrival word follows one write a
cycle. The key, bucket and head buffers keep their depths.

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
``occupancy``        out    10     entries inserted and not yet released
===================  =====  =====  ===================================================

6.2 Free entries
----------------

The last sentence of section 3 of "UMQ Partition Interface" is replaced by
the following. An entry returns to the free set when it is out of its bucket
list and its arrival list and its release has arrived. A matched entry
beyond the window can wait to be taken out of its arrival list, and is not
offered meanwhile, so a partition can have fewer free entries than the top's
count of held headers leaves room for. An insertion then waits at the top
for a free index. The partition takes such entries out without any further
input from the top, so the wait always ends.

6.3 Answers and decisions
-------------------------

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

The text after the table is replaced by the following. After the four
answers to a wildcard post, the top sends a decision for its slot to every
partition whose answer gives it an entry, with ``dec_win`` high to the one
whose entry is oldest. The top resolves an ``ANS_EITHER`` answer before it
compares the four answers, from the decision that it has already sent for
the post in ``ans_dep_slot``. The resolved answer gives the alternative
entry when that post won in this partition and ``ans_entry`` otherwise. It
is an ``ANS_CANDIDATE`` for a wildcard post, an ``ANS_MATCH`` for an exact
post, or ``ANS_NONE`` when it gives no entry. The named post is older than
the answered one and was answered by the same partition before it, so its
decision always precedes the resolution. The partition applies the same
resolution when that decision arrives, and unlinks the resolved entry of an
exact post itself. A partition answers ``ANS_EITHER`` only when one pending
decision settles the outcome, waits when two would, and keeps at most six
entries held, claimed or under unlink.

6.4 Status
----------

The first two sentences of section 5 of "UMQ Partition Interface" are
replaced by the following.
``oldest_seq`` is the sequence number of the oldest window entry, or a
number older than every stored entry while the window refills. ``busy``
also covers the splicer, the engines, marked entries, a run and the sweep,
but not a post waiting for a decision or an entry waiting only for its
release. ``occupancy`` counts from the insertion to the release, so a read
of ``OCCUPANCY`` while the block is idle equals the headers held, as "UMQ
Configuration Packet Map" states.

6.5 Renumbering
---------------

A partition with ``busy`` low holds no marked entry and no run. Renumbering
offers the window entries from the window copy first, with no read, and then
the chain entries from the chain head, reading and rewriting each word as
section 3.9 of the partition design does. The window copy and the chain-end
register take the new numbers. The rules of section 6 of "UMQ Partition
Interface" hold unchanged.

7. Load cases
=============

7.1 Accesses per command
------------------------

Over two cycles every key, arrival and bucket port of a bank offers two
accesses and the head port two. The following table gives the accesses of
one command in each load case of the partition-rate run of the bench. Bank
m holds the matched entry and bank n the new entry of an insertion, and the
other bank is marked with a bar. Every header of those runs has a bucket of
its own except in the wildcard case taken from case V3, in which all share
one bucket.

=========================  =================  ==================  ===================  ===========
Case                       Key                Arrival             Bucket               Head
=========================  =================  ==================  ===================  ===========
insertions alone           1 write in n       1 write in n-bar,   1 write in n, 1 in   1 read (0
                                              0 while the window  the old bucket       on a cache
                                              covers the list     tail's bank          or map
                                                                                       hit), 1
                                                                                       write
exact posts on the oldest  1 walk read in m,  1 walk read in m,   1 walk read in m     1 read, 0
entry                      1 refill read      1 refill read                            writes (map)
exact posts on entries     1 walk read in m   1 walk read in m,   1 walk read in m     1 read, 0
beyond the window,                            then 1 mark write                        writes (map)
neighbours in the other                       in m, or up to 2
bank                                          reads and 2 writes
                                              in m-bar by the
                                              splicer
wildcards whose earliest   1 refill read      1 refill read       1 engine read, and   0, or 1
match is held by the post                                         1 read shared and 1  write on a
before                                                            write for a shared   cache hit
                                                                  bucket
mix: headers, exact and    sum of the rows    sum of the rows     sum of the rows      sum of the
wildcard posts on the      above              above               above                rows above
oldest entries
=========================  =================  ==================  ===================  ===========

In the oldest-entry case the entry 8 places behind window entry 0 lies in
the same bank, so the walk and the refill meet on one key and arrival port.
Consecutive oldest entries alternate banks, and the refill waits a cycle
behind the walk, so each port carries at most three accesses in four
cycles. In the beyond-window case the splicer takes the entries it has
room for and the rest are marked, so bank m carries at most two arrival
accesses in two cycles and bank m-bar at most four in four. A bucket
successor adds one read of each macro in its bank in the stop cycle, and one
bucket write.

During a walk beyond the window each bank's key and arrival ports carry one
walk read and at most one insertion write every two cycles, since an
insertion writes one arrival word and banks alternate. The spare arrival
cycle of each bank takes the walk's splices.

7.2 Cycle count
---------------

The figures of the following table come from a cycle-by-cycle count of one
partition's key and arrival ports with the priorities of section 5. The
count leaves out the bucket and head ports and takes an entry's release as
arriving six cycles after its answer. "Successors" says whether a matched
entry has a later entry in its bucket that the stop-cycle read fetches, and
in which bank.

===================================================  =================  ===========================
Traffic                                              Successors         Figure
===================================================  =================  ===========================
16 stored, a header and an exact post on the oldest  none               0.500 commands a cycle,
entry every 4 cycles, 20,000 cycles                                     no removed entry left
450 stored, 200 exact posts every 2 cycles on        none, random       0.501, 0.500 and 0.500
entries beyond the window, neighbours in the other   bank, neighbours'  posts a cycle
bank                                                 bank
450 stored, 200 exact posts on random entries        random bank        0.480 posts a cycle
beyond the window
as above, newest entries first                       always bank 1      0.402 posts a cycle
300 or 450 stored, a header and an exact post on a   random bank        0.500 commands a cycle,
random entry beyond the window every 4 cycles,                          at most 118 removed
12,000 cycles                                                           entries in the chain
as above, 450 stored, neighbours in the other bank   neighbours' bank   0.496 commands a cycle,
                                                                        insertions wait 4,039
                                                                        cycles for an index
===================================================  =================  ===========================

8. Design review cases
======================

The cases V1 to V8 of "UMQ Design Review" go through the changed design as
follows.

V1. The 16 live entries fill the window and eight chain entries. Every
exact post matches window entry 0, so no removal touches an arrival word.
The refill appends one chain entry for each post, with one key and one
arrival read, and each insertion writes one arrival word. The cycle count
gives 0.500 commands a cycle over 20,000 cycles with no removed entry ever
in the chain (section 7.2).

V2. In case A, W3's compare in cycle 7 registers the flags after W1's
decision, so A is gone and B is held for W2 with no claim. W3 answers
``ANS_EITHER`` on W2 at edge 9, and W2's decision reaches the input register
at edge 9 and resolves the claims at edge 10. The top has W2's record from
edge 8. In case B, r's decision is in the input register in E's stop cycle,
which applies it, so E answers ``ANS_MATCH`` with Y if r won, or with X if
r lost, and allocates no claim. The slot of X goes from held to unlink in
one edge in the second case.

V3. Post k is answered at edge 2k + 2 and decided at edge 2k + 6. Its entry
is first in the shared bucket when its unlink starts, so an engine reads the
entry's bucket word at edge 2k + 6 and the next entry's at 2k + 8, in the
same cycle and for the same word as the other engine's own read for post
k + 1, and commits at 2k + 9. Counted over 40 posts, no unlink starts late
and at most four of the six slots are held, which leaves the two that a new
post needs. With one engine the same count falls behind by 39 cycles over
the 40 posts.

V4. The case was counted in 18 forms: two layouts (neighbours in the other
bank, or anywhere), three orders of the 150 posts and three kinds of bucket
successor. The posts leave between 1 and 119 marked entries in the chain and
the splicer takes out the rest. The wildcard walk then runs at 1.00 to 1.10
cycles an entry and splices most of the marked entries it passes. In 17
forms at least 92% of the headers offered during the walk are inserted (188
of 202 at the worst, against about 60% in the case as found), and in the
eighteenth, with the newest entries taken first and successors in random
banks, 172 of 192, because the marked entries lie at the far end of the
walk. The walk is slower than one entry a cycle only where the splices leave
consecutive chain entries in one bank, which the interface specification
allows. The case is improved but not closed (section 13).

V5. Section 11 recomputes the size. The change removes about as much logic
as it adds and leaves the starting utilization at about 53.2%, so the
outline of the RTL freeze holds unless the hand-sized part of the estimate
is more than 29% low.

V6. Removed entries are never counted as the oldest while the window holds
an entry, so ``oldest_seq`` stays the oldest live entry's number and no
renumbering comes early. Every marked
entry is taken out by the next walk, refill or sweep pass that reaches it.
In the sustained mixes of section 7.2, 99% of the removed entries were
freed within 5,872 cycles of their removal and the longest wait was 10,357
cycles.

V7. The window covers the list when it holds every live entry, whatever
removed entries lie behind it. After the 300 matches the live count equals
the window's 8 entries, so W answers ``ANS_NONE`` at edge 4. With the posts
taking the newer headers oldest first, each matched entry is the first chain
entry and leaves the chain at once, and the count finds the chain empty
after the last answer. In any other order the sweep takes the marked entries
out in the background. A header that arrives while the window is full
starts a new chain and hands the old one to the sweep as a run, so the next
wildcard walk reads one entry.

V8. ``occupancy`` counts from the insertion to the release and no longer
follows the free set. After the 100 matches of the case it reads 200 as
soon as the last release has arrived.

9. Stalls and bypasses
======================

The list engine has exactly the following bypasses and stalls, and the
list-pipeline model is built from them and from the tables of sections 2 to
5.

==========  ==================================================================
Rule        Statement
==========  ==================================================================
bypass 1    read data is replaced by the newest buffered write to its word
bypass 2    a read of the chain end's arrival word returns the chain-end
            register
bypass 3    every held word (insertion and post head words, walk words,
            splicer words, engine words, the sweep's and the walk's kept
            word, the chain-end register, the bucket-head cache) follows
            every later commit to it
bypass 4    cache and bucket-in-use map answers pass through bypasses 1 and 3
bypass 5    an exact walk starts from the head word as it arrives when the
            engine is idle
bypass 6    each stage applies the decision of its own cycle as in section 4.2
bypass 7    an exact match's bucket unlink takes the walk words
bypass 8    an unlink that empties a bucket clears its map bit instead of
            writing the head word
bypass 9    two engine reads of one bucket word in one cycle are one read
bypass 10   an arrival write to a word held in the buffer replaces that write
bypass 11   a removed entry that is the chain head leaves the chain by a move
            of the chain-head register
stall 1     exact lookups, exact walks and walks beyond the window wait for
            every insertion that reached the partition before the post, and a
            wildcard search that finds nothing meanwhile is repeated
stall 2     a full buffer takes its port and the walk waits a cycle
stall 3     no window removal in a cycle in which a search can start
stall 4     an insertion whose bucket tail has an unlink decided and not
            written waits for its commit
stall 5     an insertion that would link after a chain end which the splicer
            is taking out waits for that splice
stall 6     an engine commits only while its own word's neighbour fields name
            the words it read, and the splicer only while its check passes
stall 7     one commit a cycle, in the order of section 5.1
stall 8     a post waits for a decision when two pending decisions would
            settle its outcome
stall 9     a post is taken only while two slots are free
stall 10    no entry is freed and no slot goes while the walk's registered
            start or a walk, refill, sweep or splicer address equals the
            entry, which waits in a retire place meanwhile
stall 11    the refill and the sweep stop from the select that starts a walk
            beyond the window until that walk ends
stall 12    a removed entry that finds both splicer places taken is marked
stall 13    a walk rewrites a kept entry's word only by a merge or into an
            empty arrival buffer
stall 14    a new chain is started only when no run is pending and no walk
            runs beyond the window
==========  ==================================================================

The list-pipeline model must hold at least two window places and four chain
entries, with both banks, one splicer place, both engines, an insertion and
three posts of any kind. Decisions arrive at every offset from the compare
to the stop cycle (case V2). The messages model adds ``ANS_EITHER``, the
claims and the top's resolution, with a decision at every offset from a
later post's answer. Both check, besides their present properties, that no
claim names an applied decision and that every entry is freed exactly once.

10. Top design
==============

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

The top then holds about 7,000 flops, the answer queues growing to 4 x 4
places of 62 bits. Section 4 of "UMQ Top-Level Design" gains the following
text after the list. A
partition answers ``ANS_EITHER`` when its oldest eligible entry is held for
an older wildcard post whose decision is pending there. The select unit
keeps, for each tracking slot, whether its wildcard post was matched and in
which partition, written at the edge at which the post's four heads are
taken. An answer loaded into the queue looks the named slot up in this
record and in the write of the same cycle, and an answer already in the
queue takes the write of the cycle in which the named post is taken. The
resolved answer gives the alternative entry when the named post won in this
partition and the first entry otherwise, so the select sees only
``ANS_CANDIDATE``, ``ANS_MATCH`` and ``ANS_NONE``. No decision is sent to a
partition whose answer resolves to ``ANS_NONE``.

The named post was answered by the same partition before the resolved one,
so its heads are taken first and its record is written in time. The
answered post was accepted before the named post's decision reached the
partition, and so before the named post's outcome left and its slot could be
reused. A post that reuses the slot writes the record only when its own
heads are taken, after every answer that names the earlier post.

The second paragraph of section 2 of "UMQ Design Specification" gains the
following sentence. A partition whose oldest eligible entry is held for an
earlier wildcard post answers at once with the entry for each outcome of
that post's decision, and the top, which has already taken that decision,
keeps the one that applies.

11. Size
========

The change removes the unlink engine's three arrival words, the last window
link, two places of each arrival buffer and one engine's worth of bucket
words, and most of the held arrival words now follow one write lane instead
of five. It adds the splicer, the walk words of an exact match, a second
engine, the sweep, the third window position and the ``ANS_EITHER`` answer.
The pieces were synthesized alone with the flow's libraries (LVT, slow
corner, before scan), and the following table sums them. Rows marked
estimated were sized by hand.

======================================================  ============  =========
Item                                                    Cell area     Source
======================================================  ============  =========
unlink engine arrival words, 3 x 34 bits, 5 lanes       -248.8 um2    measured
last window link, 34 bits, 5 lanes                      -88.6 um2     measured
refill and tail-neighbour words, 5 lanes to 1           -79.2 um2     measured
arrival buffers, 4 places to 2 with merge, two banks    -140.0 um2    measured
engine bucket and head words, one engine to two         -49.0 um2     measured
splicer words, walk and sweep kept words, mark data     +147.8 um2    measured
exact-match walk words                                  +93.8 um2     measured
window with a third eligible entry                      +26.4 um2     measured
splicer places, walk and sweep control                  +98.0 um2     estimated
answer ports, third wait entry, prepared outcomes       +60.0 um2     estimated
slot claim fields and decision compares                 +50.0 um2     estimated
front registers, chain-end lookup, renumbering, other   +100.0 um2    estimated
new port requesters and commit sources                  +60.0 um2     estimated
net                                                     +30.4 um2
======================================================  ============  =========

At run P5's ratio of placed to synthesized cell area (1.09) the net is
+33 um2 placed, so the starting utilization moves from 53.0% to 53.2% of the
15,081 um2 core. If the estimated rows (368 um2) were all 30% low it would
reach 54.0%, and if 30% high 52.4%. The outline of the RTL freeze
(133.272 x 117.18 um, 15,617 um2) therefore holds at the planned 54% start
unless the estimated rows are more than 29% low. A synthesis of the changed
partition settles it before placement. At the top the answer queues and the
winner record add about 540 flops in a middle column whose cells fill about
a ninth of its free area.

12. Sections replaced
=====================

When the RTL of this change is built, the sections of the partition design
named in the following table are replaced.

==========================================  ============================================
Section of "UMQ Match Partition Design"     Replaced by
==========================================  ============================================
1 Units (``umq_part_list`` row)             list engine with splicer, two engines, sweep
2.2 Word formats (arrival rows)             section 2.2
2.3 Flop state                              sections 2.1, 2.5, 3.1 and 4.3 (six slots
                                            with claim fields, two retire places)
3.2 Insertion (commit row, window append)   section 2.3
3.3 Wildcard post                           sections 4.1, 4.2 and 4.4
3.4 Exact post                              sections 3.1 and 4.1
3.5 Walk                                    sections 2.4, 2.6 and 4.2
3.6 Unlink                                  sections 2.4, 2.5, 3.1 and 3.2
3.7 Window upkeep (refill)                  section 2.6
3.8 Decisions and releases                  sections 2.7 and 4.3
3.9 Renumbering                             section 6.5
4 Port arbitration                          section 5
5 Hazards                                   section 9
6 Reset, initialization and clock           section 6.4 (``busy``), the new registers
                                            cleared by reset
7 Size                                      section 11
==========================================  ============================================

The sections of the other documents are replaced as sections 6 and 10
state. "UMQ Interface and Programming Specification" needs no change,
because its ports, rates and register meanings stay as they are.

13. Open for review
===================

The following points were not settled by this design and are left for the
review of the change.

- Exact posts at one every two cycles on random entries beyond the window
  run at 0.480 posts a cycle when the matched entries have bucket
  successors, and at 0.402 when the newest entries are taken first and
  every successor lies in one bank. The splicer's writes then
  fill the arrival buffers and the walk gives up cycles to them.
- In the sustained mix at 450 stored with every successor in the
  neighbours' bank, stale hints and full splicer places leave marked
  entries for the sweep, and insertions wait 4,039 cycles in 12,000 for an
  index.
- Case V4 with the newest entries taken first and successors in random
  banks inserts 172 of 192 headers during the walk, and at least 92% in the
  other forms counted.
- The sweep's wait has no bound below two passes of the chain, and the
  measured worst was 10,357 cycles.
- The figures of section 7.2 leave out the bucket and head ports, and the
  size of section 11 rests on hand-sized rows for 368 um2 of it.
- Neither Murphi model has been changed or run with this design.
