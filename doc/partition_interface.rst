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

==================  =====  =====  ===================================================
Port                Dir    Width  Function
==================  =====  =====  ===================================================
``clk``             in     1      the partition's gated branch of the root clock
``rst_n``           in     1      reset from the top's reset register, active low
``force_on``        in     1      ``CONTROL[0]``, holds every local clock gate on
``cmd_valid``       in     1      command valid, one cycle
``cmd_op``          in     2      ``OP_INSERT``, ``OP_EXACT`` or ``OP_WILD``
``cmd_key``         in     64     header key or post key
``cmd_mask``        in     64     ignore mask of a wildcard post, else zero
``cmd_bucket``      in     8      bucket of an insertion or an exact post
``cmd_seq``         in     16     sequence number (insertion) or stamp (post)
``cmd_entry``       in     9      entry index of an insertion
``cmd_slot``        in     4      tracking slot of a post
``dec_valid``       in     1      wildcard decision valid, one cycle
``dec_win``         in     1      this partition's candidate won
``dec_slot``        in     4      tracking slot of the decided post
``rel_valid``       in     1      entry release valid, one cycle
``rel_entry``       in     9      entry whose descriptor has been read
``ins_credit``      out    1      one insertion queue place freed
``post_credit``     out    1      one post queue place freed
``free_valid``      out    1      free entry index offered to the top
``free_entry``      out    9      the free entry index
``ans_valid``       out    1      post answer valid, one cycle
``ans_kind``        out    2      ``ANS_NONE``, ``ANS_MATCH`` or ``ANS_CANDIDATE``
``ans_slot``        out    4      tracking slot of the answered post
``ans_entry``       out    9      matched or reserved entry
``ans_seq``         out    16     sequence number of that entry
``oldest_valid``    out    1      the partition holds at least one entry
``oldest_seq``      out    16     sequence number of its oldest entry
``occupancy``       out    10     entries allocated and not yet released
``walk_step``       out    1      a walk read one link word in this cycle
``busy``            out    1      work is pending in the partition's own pipeline
``scan_en``         in     1      scan shift enable
``scan_in``         in     4      scan chain inputs
``scan_out``        out    4      scan chain outputs
==================  =====  =====  ===================================================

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
cycle as it sends the insertion. The partition never has more than
``FREE_QUEUE_DEPTH`` indices outstanding, counted from the offer until the
edge at which the insertion that uses the index reaches the partition's
input register. An entry returns to the free set only when
its unlink has been written and its release has arrived.

4. Answers and decisions
========================

Each post gets exactly one answer, in post order, tagged with its slot.

=================  ==========================================================
``ans_kind``       Meaning
=================  ==========================================================
``ANS_NONE``       no eligible entry in this partition
``ANS_MATCH``      exact post, entry found and unlinked
``ANS_CANDIDATE``  wildcard post, oldest eligible entry here, now reserved
=================  ==========================================================

After the four answers to a wildcard post, the top sends a decision for its
slot to every partition that answered ``ANS_CANDIDATE``: ``dec_win`` high to
the one whose candidate is oldest and low to the others. The winner unlinks
its entry and the others release their reservation. A partition holds at
most four reservations. A later post proceeds at once unless a reserved
entry is eligible for it and older than every other eligible entry that it
has found, in which case it waits for that entry's decision.

After reading the descriptor of a matched entry, the top sends
``rel_valid`` with the entry index.

5. Status
=========

``oldest_seq`` feeds the top's sequence stall and renumbering. ``busy``
covers queued commands, searches, walks, unlinks, pending writes and the
bucket-head clear. It does not cover a post that waits for a decision. It
resets to 1 and stays high until the bucket-head clear after reset has
finished, so the partition's clock runs through initialization.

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
count of renumbered entries. Numbers are written into the arrival-link word
and into the window copy of the entry.

The partition keeps to the following rules during renumbering:

- it answers each ``OP_RENUMBER`` exactly once, at most two edges after
  the command reaches its input register, and the top ignores ``ans_slot``;
- it offers its entries oldest first, each exactly once;
- an assignment also carries the offered entry in ``cmd_entry``;
- ``OP_RENUMBER`` spends and returns no credit;
- ``oldest_valid`` and ``oldest_seq`` show the new numbers by the edge at
  which ``ANS_NONE`` is presented;
- ``busy`` falls once every renumbering write is done, and any command can
  follow.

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
