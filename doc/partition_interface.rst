=============================
UMQ Partition Interface
=============================

The partition ``umq_part`` is hardened once and placed four times around the
top's middle column. This document fixes the protocol on its ports, which the
top and the partition both implement. Every input of ``umq_part`` reaches a
flip-flop through buffers at most, and every output comes straight from a
flip-flop. The top registers every partition output before using it, so a
round trip from a top register to the partition and back takes four edges.

1. Ports
========

The ports are listed in the following table. Widths come from ``umq_pkg``.

===================  =====  =====  ===================================================
Port                 Dir    Width  Function
===================  =====  =====  ===================================================
``clk``              in     1      the partition's gated branch of the root clock
``rst_n``            in     1      reset from the top's reset register, active low
``force_on``         in     1      ``CONTROL[0]``, holds every local clock gate on
``cmd_valid``        in     1      command valid, one cycle
``cmd_op``           in     2      ``OP_INSERT``, ``OP_EXACT``, ``OP_WILD`` or
                                   ``OP_RENUMBER``
``cmd_key``          in     64     header key or post key
``cmd_mask``         in     64     ignore mask of a wildcard post, else zero
``cmd_bucket``       in     8      bucket of an insertion or an exact post
``cmd_seq``          in     16     sequence number (insertion), stamp (post) or
                                   new number (renumbering)
``cmd_entry``        in     9      entry index of an insertion or of a renumbering
                                   assignment
``cmd_slot``         in     4      tracking slot of a post, or the renumbering step
``dec_valid``        in     1      wildcard decision valid, one cycle
``dec_win``          in     1      this partition's entry for the post won
``dec_slot``         in     4      tracking slot of the decided post
``rel_valid``        in     1      entry release valid, one cycle
``rel_entry``        in     9      entry whose descriptor has been read
``ins_credit``       out    1      one insertion queue place freed
``post_credit``      out    1      one post queue place freed
``free_valid``       out    1      free entry index offered to the top, one cycle
``free_entry``       out    9      the free entry index
``ans_valid``        out    1      answer valid, one cycle
``ans_kind``         out    2      ``ANS_NONE``, ``ANS_MATCH``, ``ANS_CANDIDATE`` or
                                   ``ANS_EITHER`` (code 3)
``ans_slot``         out    4      tracking slot of the answered post
``ans_entry``        out    9      matched or held entry, or for ``ANS_EITHER`` the
                                   entry taken if the post in ``ans_dep_slot`` loses
``ans_seq``          out    16     sequence number of ``ans_entry``
``ans_alt_valid``    out    1      ``ANS_EITHER``: an entry is taken if that post wins
``ans_alt_entry``    out    9      ``ANS_EITHER``: that entry
``ans_alt_seq``      out    16     ``ANS_EITHER``: its sequence number
``ans_dep_slot``     out    4      ``ANS_EITHER``: tracking slot of the wildcard post
                                   whose decision settles the answer
``oldest_valid``     out    1      the window holds at least one entry
``oldest_seq``       out    16     sequence number of window entry 0
``occupancy``        out    10     headers inserted and not yet released
``walk_step``        out    1      a walk read one link word in this cycle
``busy``             out    1      work is pending in the partition's own pipeline
``scan_en``          in     1      scan shift enable
``scan_in``          in     4      scan chain inputs
``scan_out``         out    4      scan chain outputs
===================  =====  =====  ===================================================

2. Commands
===========

The top sends at most one command a cycle to each partition. Insertions are
handled in the order of arrival, and so are posts. A post sees every
insertion that reached the partition before it, so the top meets the post
ordering rule by sending the insertion of every older header for that
partition before the post. Insertions that arrive after a post may proceed
while the post is searched, because they are younger than its stamp.

The top holds ``PART_INS_DEPTH`` insertion credits and ``PART_POST_DEPTH``
post credits for each partition, spends one with each command and regains
one with each ``ins_credit`` or ``post_credit`` pulse. Both counts are full
after reset.

3. Free entries
===============

The partition offers free entry indices with ``free_valid``. The top keeps
up to ``FREE_QUEUE_DEPTH`` of them for each partition, takes the head for
each insertion and writes the header's descriptor to that entry in the same
cycle as it sends the insertion. The partition keeps to the following
rules for its offers:

- offers are at least two cycles apart, and none is made before the
  bucket-head clear of reset has finished;
- no more than ``FREE_QUEUE_DEPTH`` indices are outstanding, counted from
  the offer until the edge at which the insertion that uses the index
  reaches the partition's input register;
- each offer is taken from the other bank (index bit 8) than the last one
  when that bank has a free entry;
- an index is offered only while its entry is in the free set, so it is
  never offered while it is stored, matched and not yet freed, or already
  outstanding.

An entry returns to the free set when it is out of its bucket list, the
window and the arrival chain and its release has arrived, in a cycle in
which no walk or engine read is in flight and no walk or engine address
names an entry that is out of a list and not yet free. An entry that left
both lists before its release is freed by the release itself, without
that check. A matched entry in the chain stays linked as a dead entry
after its release until the partition takes it out, so a partition can
have fewer free entries than the top's count of held headers leaves room
for. An insertion then waits at the top for a free index, and the
partition frees the entries without further input, since ``busy`` stays
high while a dead entry is linked. A freed entry joins the free set one
cycle after it is freed, and up to two entries are freed in a cycle.

4. Answers and decisions
========================

Each post gets exactly one answer, in post order, tagged with its slot.
The kinds of answer are given in the following table.

=================  ==========================================================
``ans_kind``       Meaning
=================  ==========================================================
``ANS_NONE``       no eligible entry in this partition
``ANS_MATCH``      exact post, entry found and unlinked
``ANS_CANDIDATE``  wildcard post, oldest eligible entry here, now held for
                   the post until its decision
``ANS_EITHER``     the oldest eligible entry here is held for the wildcard
                   post in ``ans_dep_slot``, whose decision is pending. The
                   post takes ``ans_entry`` if that post loses here, and
                   ``ans_alt_entry``, or nothing when ``ans_alt_valid`` is
                   low, if it wins here
=================  ==========================================================

The fields of a post's answer are given in the following table. A field
marked "any" carries no meaning for that kind and must not be checked.

===================  =============  ==============  ==============  ===============
Field                ``ANS_NONE``   ``ANS_MATCH``   ``ANS_CAND.``   ``ANS_EITHER``
===================  =============  ==============  ==============  ===============
``ans_slot``         post's slot    post's slot     post's slot     post's slot
``ans_entry``        any            matched entry   held entry      entry X1
``ans_seq``          any            its number      its number      X1's number
``ans_alt_valid``    low            low             low             X2 exists
``ans_alt_entry``    any            any             any             X2 when valid
``ans_alt_seq``      any            any             any             X2's number
                                                                    when valid
``ans_dep_slot``     any            any             any             r
===================  =============  ==============  ==============  ===============

An entry is eligible for a post when it is stored and not matched, its key
matches the post's key outside the post's mask (the whole key for an exact
post) and its sequence number is older than the post's stamp. A post
answers with its oldest eligible entry X1 in this partition. An exact post
and a wildcard post alike answer as given in the following table, where X2
is the next eligible entry after X1.

=========================================  ==============================================
State of X1 and X2 at the answer           Answer
=========================================  ==============================================
no X1                                      ``ANS_NONE``
X1 not held or claimed                     ``ANS_MATCH`` (exact) or ``ANS_CANDIDATE``
                                           (wildcard) with X1
X1 held for a wildcard post r whose        ``ANS_EITHER`` with X1, X2 and r
decision has not arrived, with no claim,
and X2 neither held nor claimed
X1 held for such an r with no claim, and   ``ANS_EITHER`` with X1 and r,
no X2                                      ``ans_alt_valid`` low
X1 claimed by an earlier ``ANS_EITHER``,   the post waits, and is answered after a later
or X2 held or claimed                      decision changes the state
=========================================  ==============================================

A post whose X1 is held and whose X2 is not yet known, because an
insertion that reached the partition before the post is still being
written, waits in the same way.

An ``ANS_EITHER`` answer claims X1 for the post if r loses here and X2 if
r wins here. The top resolves it from the decision that it has already
made for r, before it compares the four answers of a wildcard post or
takes an exact answer. The resolved answer is ``ANS_CANDIDATE`` for a
wildcard post, ``ANS_MATCH`` for an exact post, or ``ANS_NONE`` when it
gives no entry. A partition answers ``ANS_EITHER`` only when one pending
decision settles the outcome.

After the four answers to a wildcard post, resolved, the top sends a
decision for its slot to every partition whose answer gives it an entry:
``dec_win`` high to the one whose entry is oldest and low to the others. A
partition acts on a decision as given in the following table. A claimed
entry follows the decision of the post that holds it.

=====================================  =========================  ==========================
Entry                                  ``dec_win`` high           ``dec_win`` low
=====================================  =========================  ==========================
held for the post, no claim            unlinked                   free for later posts
held for the post, claimed by q        unlinked                   held for q (wildcard q)
                                                                  or unlinked for q (exact
                                                                  q)
claimed by q if the post wins          held for q (wildcard q)    free for later posts
                                       or unlinked for q (exact
                                       q)
=====================================  =========================  ==========================

The decision for a wildcard post must reach the partition before the
decision for any later post whose answer names it in ``ans_dep_slot``. An
exact post's entry taken through ``ANS_EITHER`` is unlinked at r's
decision, and the release of that entry may reach the partition in the
cycle of r's decision or before it. A partition takes a wildcard post
only while fewer than four of its entries are held or claimed. A post
that waits is answered after a decision for an earlier post, so
the top sends every decision without waiting for later answers.

After reading the descriptor of a matched entry, which is an
``ANS_MATCH`` answer, a resolved exact answer or an entry whose decision
won, the top sends ``rel_valid`` with the entry index, once for each match.

5. Status
=========

``oldest_valid`` and ``oldest_seq`` follow window entry 0, and feed the
top's sequence stall and renumbering. The window holds the oldest live
entries, so entry 0 is the oldest stored entry whenever ``busy`` is low.
While the partition works it can also be a matched entry that waits for
its removal, or the window can be empty for a few cycles while the chain
refills it.

``occupancy`` counts headers from their insertion to their release. It
rises at the edge after the insertion reaches the input register and
falls two edges after the release reaches it, so a read of
``OCCUPANCY`` equals the headers held. Entries that wait as dead entries
after their release are not counted. ``walk_step`` is high in every cycle
in which a walk read returns a word.

``busy`` is registered, and is high while any of the following holds:

- a command, decision or release sits in an input register, or a command
  in a queue;
- an insertion, exact lookup, post search or walk is in progress, or a post
  is selected again from the window;
- an exact unlink, a bucket-unlink engine, the refill, the background
  pass or a renumbering step is active;
- an entry is under unlink, won or written and not yet retired, or sits in
  a retire place;
- a matched entry is linked in the chain as a dead entry;
- a write buffer holds a write;
- the window has room and live entries wait in the chain;
- a freed entry waits to join the free set, or a free entry can be
  offered;
- ``ans_valid``, ``ins_credit``, ``post_credit`` or ``free_valid`` is high;
- the bucket-head clear after reset runs.

It does not cover a post that waits for a decision after a walk, nor
entries that are held or claimed. It resets to 1 and stays high until the
bucket-head clear after reset has finished, so the partition's clock runs
through initialization.

6. Renumbering
==============

Renumbering (interface specification, section 4.4) uses command code 3
(``OP_RENUMBER``). The top starts it only when no post is in flight, no
insertion is queued and every partition's ``busy`` is low.

==================  ==================================================
``cmd_slot[0]``     Meaning of ``OP_RENUMBER``
==================  ==================================================
0                   start: offer the oldest entry
1                   give the offered entry the number ``cmd_seq``,
                    then offer the next entry in arrival order
==================  ==================================================

The partition answers every ``OP_RENUMBER`` with ``ANS_CANDIDATE``,
carrying the index and the old sequence number of the entry it offers, or
with ``ANS_NONE`` when no entry is left to renumber. The top repeatedly
takes the oldest offer of the four partitions, sends it the next number
from zero upwards and waits for that partition's next answer. When all four
have answered ``ANS_NONE``, the next sequence number to be assigned is the
count of renumbered entries. Numbers are written into the window copy of a
window entry, and into the arrival word of a chain entry or the chain-end
register. Dead entries are never offered.

The partition keeps to the following rules during renumbering:

- it answers each ``OP_RENUMBER`` exactly once, and the top ignores
  ``ans_slot``, ``ans_alt_*`` and ``ans_dep_slot``;
- it offers its entries oldest first, each exactly once;
- an assignment also carries the offered entry in ``cmd_entry``;
- ``OP_RENUMBER`` spends and returns no credit;
- ``oldest_valid`` and ``oldest_seq`` show the new numbers by the edge at
  which ``ANS_NONE`` is presented;
- ``busy`` falls once every renumbering write is done, and any command can
  follow.

An answer is loaded into ``ans_*`` two edges after its command reaches the
input register, with the exceptions of the following table. The top waits
for every answer.

==============================================  ===========================================
Case                                            Answer
==============================================  ===========================================
start with an empty window and a non-empty      three edges after the input register
chain
offer of a chain entry that follows dead        up to two edges later for each dead entry
entries                                         passed since the previous offer
arrival read that yields to a write buffer      one edge later for each such read
holding three writes
==============================================  ===========================================

The partition reads the chain ahead of the commands, so that dead entries
cost nothing while the reads finish before the next command. With the
next command in the input register three edges after each answer, as the
top sends them, up to two dead entries between offers cost nothing after
an answer given from a word read ahead. A partition with ``busy`` low has
a full window or one that covers its list, and no dead entry linked, so
the top meets none of these cases.

7. Clock
========

The top enables a partition's root gate while a command, decision or
release for it is pending, for the two edges after it sends anything to the
partition, while ``busy`` is high, during reset and while ``CONTROL[0]`` is
set. ``busy`` must be high from the second edge after any input until the
partition has no further work, and the gate closes at the first edge at
which it is low. The partition can therefore stop in any state with
``busy`` low and resume without loss.

8. Scan
=======

Top chain k runs from ``scan_in[k]`` through partition chain k mod 4 of
``u_part``\ (k/4), then through one sixteenth of the top's own flip-flops to
``scan_out[k]``. In the RTL the partition drives ``scan_out`` low, and the
flow stitches the chains.
