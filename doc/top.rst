=====================
UMQ Top-Level Design
=====================

1. Design
=========

The top ``umq`` takes headers and posts from the ports, hashes each header
to a partition and bucket, writes its descriptor, and sends insertions and
posts to the four partitions ``u_part0`` to ``u_part3``. It collects their
answers, picks the oldest of the candidates of a wildcard post, reads the
matched descriptor and returns the outcomes in post order. The protocol to
the partitions is given in "UMQ Partition Interface" and the behaviour at
the ports in "UMQ Interface and Programming Specification".

Every partition input is driven from a top flop and every partition output
ends at a top flop. The units of the top are listed in the following table.

======================  ==========================================================
Module                  Function
======================  ==========================================================
``umq_reset``           reset register on the ungated clock
``umq_gate_control``    root-gate enables and initialization flag, ungated clock
``umq_header_ingress``  ``hdr_ready``, sequence counter, hash stage, held counts
``umq_hash``            key hash to partition and bucket
``umq_insert_queue``    two-place insertion queue, one per partition
``umq_free_queue``      two free entry indices, one queue per partition
``umq_command``         command register and credits, one per partition
``umq_post_ingress``    ``post_ready``, four-place post queue, broadcast decision
``umq_answer_queue``    candidate input register and four-place answer queue
``umq_wild_select``     one outcome a cycle, earliest of four, decision registers
``umq_desc_store``      descriptor SRAM ports, read registers, release registers
``umq_track_table``     sixteen post slots in post order
``umq_egress``          result and miss output registers
``umq_config``          configuration registers, event counters, seed write
``umq_status``          registers of the partitions' status outputs
``umq_renumber``        ingress hold, drain and merge of a sequence renumbering
======================  ==========================================================

The top holds about 6,500 flops. Most of them are in the tracking table
(16 slots of 149 bits), the insertion queues (4 x 2 x 152 bits), the
command registers (4 x 168 bits) and the post queue (4 x 169 bits).

The handshakes at the ports arrive late in the cycle, so they only select
between values that were worked out from registers. The event counters of
``umq_config`` count registered copies of the handshakes and lag their
events by one edge, which a read of an idle block never sees.

2. Headers
==========

A packet accepted on the header stream is loaded into the hash stage. A
header takes the next sequence number and is hashed with the seed at the
accepting edge. A configuration packet waits in the stage for the
configuration unit. At the next edge a header moves into the insertion
queue of its partition if that queue has a free place.

An insertion is sent when its queue holds a header, the free queue holds an
index and an insertion credit is left. The command register is loaded with
``OP_INSERT``, and the descriptor is written to ``u_desc_sram{2p+b}`` at the
head index at the same edge (b is bit 8 of the index, the address is bits
7 to 0). A descriptor read on the same macro in that cycle takes the macro,
and the insertion waits a cycle. A post that claims the same command
register (section 3) also goes first, because any insertion still queued is
younger than it.

``hdr_ready`` comes from a flop. It is high for the next edge only when a
header accepted at that edge is certain to find room. Each term is worked
out from registers for both outcomes of the current handshake, which then
only selects. The held counts are compared with their limits, and the
sequence counter with every partition's oldest entry, one cycle ahead into
registers. The partition of a header accepted at the current edge is
not used, because its hash arrives too late. The header is taken to go to
any of the four partitions, so every partition must meet the conditions
that its own header would. A configuration packet accepted at the current
edge lowers the ready through its two kind bits. The conditions are the
following:

- initialization has finished;
- the hash stage is empty after the current edge, or holds a header whose
  queue will have a place at the next edge, where a header accepted at the
  current edge needs a place in every queue;
- every partition holds at most 508 headers after the current edge,
  counted from the hash stage to the release, where a header accepted at
  the current edge is counted in every partition;
- no renumbering holds the ingress (section 7);
- the hard sequence limit of section 7 is not reached.

While any partition holds 508 headers or its insertion queue is nearly
full, ``hdr_ready`` therefore falls after each accepted header and rises
again one edge later.

``cmd_entry`` is loaded with the head of the free queue at every edge at
which an insertion could go, whether or not a post claims the register, so
that the claim and the descriptor read stay off its load enable. The
partition reads it only with ``OP_INSERT`` and ``OP_RENUMBER``.

3. Posts
========

A post accepted on the post stream is stamped with the next sequence
number after any header accepted at the same edge, hashed with the seed,
takes the tail slot of the tracking table and enters the four-place post
queue. The slot keeps all 144 bits of the post. A post accepted with a
header of its partition waits about three cycles for that insertion, and
the four places let the posts behind it queue without stalling the stream.

The post at the head of the queue is sent when every partition that it
needs can take it. An exact post needs its hashed partition and a wildcard
post needs all four at the same edge. A partition can take a post when it
has a post credit, fewer than four of its posts are waiting for their
answers to be taken, and no header accepted before the post is still in the
hash stage or in its insertion queue. Each queue place counts these older
headers per partition at acceptance and counts down as the partition's
insertions are sent, since insertions leave in order. A header accepted at
the same edge as the post is not yet hashed, so the place is marked and
adds that header one edge later from the hash stage. Until then the mark
blocks the post for the partition of the header in the stage.

The head claims the command register of every partition that can take it
before the send is decided. The claim selects the register's source and
holds back that partition's insertion, so only the load enable waits for
the full decision. A wildcard post that claims a partition but waits for
another one therefore delays that partition's insertion by a cycle.

``post_ready`` is high for the next edge when the post queue and the
tracking table each have a place after that edge and no renumbering holds
the ingress.

4. Answers and outcomes
=======================

Each partition answer is loaded into that partition's answer queue at the
edge after it is offered. Every partition answers its posts in post order
and receives every wildcard post, so the answers to wildcard posts reach
the four queue heads together once the exact answers ahead of them have been
taken. The select unit takes one outcome a cycle:

- when all four heads answer a wildcard post, the oldest ``ANS_CANDIDATE``
  by sequence number wins, decisions go to every partition that answered
  ``ANS_CANDIDATE`` and the four heads are taken;
- otherwise the first head that answers an exact post is taken.

A match loads the read register with the partition and entry, and the
descriptor is read at the next edge. The release (``rel_valid``,
``rel_entry``) is loaded at the edge of the read. In the cycle after the
read, the descriptor goes into the result register when its slot is the
next to leave and the register is free. It is written into bits 63 to 0 of
the slot in every case, in place of the key, which a matched post no longer
needs.

The egress offers one outcome at a time. While an outcome is offered, the
egress prepares the one behind it, so that outcomes can leave on
consecutive edges. A miss leaves with the slot's 144 bits. A result carries
the fields of section 3.4 of the interface specification. Configuration
responses share the result register and take it only while no match result
is ready, so that the register's source does not depend on the ready
inputs.

5. Pipeline
===========

The following table gives the path of a wildcard post that every partition
resolves in its window, counted from the accepting edge, with no other
traffic and ``res_ready`` high. A wildcard post that misses needs no
descriptor read, and its miss is transferred at edge 8.

====  ===================================================================
Edge  Event
====  ===================================================================
0     post queue, stamp, tracking slot
1     hash, broadcast into the four command registers
2     partition input register
3     window compare
4     partition answer register
5     answer queue (candidate input register)
6     earliest of four, decision registers, read register
7     descriptor SRAM read, release register
8     result register, loaded from the SRAM output
9     result transfer
====  ===================================================================

6. Ordering
===========

The ordering rules of the interface specification and the partition
interface are met as in the following table.

=============================================  ==========================================
Rule                                           How it is met
=============================================  ==========================================
a header accepted with a post is older         stamp is the number after that header
post sees every older header of its partition  older-header counts per queue place, and
                                               the shared command register sends the
                                               insertion first
outcomes leave in post order                   slots in acceptance order, the egress
                                               loads only the head and the one behind it
one outcome offered at a time                  next outcome loads at the transfer edge
configuration responses in packet order        one packet in the hash stage at a time
packet after every header before it            headers take numbers at acceptance
descriptor read before the entry is reused     release loaded at the edge of the read
read and insertion on one macro                read first, insertion waits a cycle
=============================================  ==========================================

7. Sequence renumbering
=======================

``umq_renumber`` compares the sequence counter with the registered
``oldest_seq`` of every partition that reports ``oldest_valid``. When a
distance reaches 28,672 (2^15 - 4,096), a request register is set, and at
the next edge the hold register. The hold keeps ``hdr_ready`` and
``post_ready`` low from the edge after, so configuration packets wait with
the headers. A few headers can be accepted between the threshold and the
hold, which the margin of 4,095 numbers covers. A renumbering runs in the
phases of the following table.

======  ===============================================================
Phase   Ends when
======  ===============================================================
drain   both ready flops are low, the hash stage, insertion queues, post
        queue, tracking table, answer queues, descriptor read and the
        command, decision and release registers are empty, every
        insertion credit is back and every partition is quiet
        (registered ``busy`` low, nothing sent for three cycles)
start   ``OP_RENUMBER`` with ``cmd_slot[0]`` = 0 is sent to all four
        partitions at one edge
merge   every partition has answered ``ANS_NONE``
settle  three cycles have passed and every partition is quiet again
======  ===============================================================

During the merge the answers bypass the answer queues and are loaded into
four offer registers in ``umq_renumber``, so that the choice starts from
flops. When every partition that has not finished holds an offer, the
oldest offer by sequence number wins. In that cycle the winner's command
register is loaded with ``OP_RENUMBER``, ``cmd_slot[0]`` = 1, the next
number in ``cmd_seq`` (from zero upwards) and the offered entry in
``cmd_entry``. An ``ANS_NONE`` marks its partition finished. When all four
have finished, the count of numbers given is loaded into the sequence
counter, which ``SEQUENCE`` then reads, and the hold falls after the settle
phase. Every root gate of the partitions stays enabled from the start to
the end of the merge.

With the command register loaded at edge E and the partition's answer
register at edge E + 1 + L, the offer register is loaded at E + 2 + L and
the next command at E + 3 + L. The top therefore takes 3 + L edges an
entry. The partition must meet the rules of the following table.

==================================  ==================================================
Rule                                Reason
==================================  ==================================================
one answer to each ``OP_RENUMBER``  the top sends the next command to a partition only
                                    after its answer
``ANS_CANDIDATE`` carries the       the top compares ``ans_seq`` and returns
entry index and its current number  ``ans_entry`` in ``cmd_entry``
entries offered oldest first, each  numbers must follow arrival order across the four
exactly once                        partitions
no ``ins_credit`` or                the top spends no credit on ``OP_RENUMBER``
``post_credit`` for it
answer register loaded at most two  L = 2 gives 5 edges an entry and about 10,200
edges after the input register      cycles for 2,036 entries
``oldest_seq`` renumbered by the    the top uses it again at the end of the settle
edge of the ``ANS_NONE``            phase
``busy`` low once every write of    the settle phase waits for it before traffic
the renumbering is done             resumes
==================================  ==================================================

During the merge the top does not use ``oldest_valid`` and ``oldest_seq``,
and it ignores ``ans_slot`` of every renumbering answer.

Header acceptance also stalls at a hard limit, while the next sequence number, counting a header
accepted at the same edge, is 2^15 - 1 or more ahead of the oldest entry
of any partition. Headers still in the top are younger than every stored
entry by construction. A renumbering keeps this limit out of reach.

8. Credits and bounds
=====================

The following table lists every queue between the top and the partitions
and what keeps it from overflowing.

=============================  =======  ===============================================
Queue                          Places   Bound
=============================  =======  ===============================================
partition insertion queue      3        insertion credits, returned by ``ins_credit``
partition post queue           3        post credits, returned by ``post_credit``
top answer queue               4        at most 4 posts sent whose answers are not taken
free-index queue               2        the partition offers at most 2 indices
partition entries              512      at most 509 headers held, from the hash stage
                                        to the release
tracking table                 16       ``post_ready``
=============================  =======  ===============================================

9. Hash-seed write
==================

A write to ``HASH_SEED`` waits in the hash stage, so no header behind it is
accepted. It is decided when the insertion queues are empty with every
insertion credit returned, no post older than the write is in the tracking
table, no descriptor read is pending, nothing has been sent to a partition
for three cycles and every registered ``busy`` is low. The write is then
applied if every partition reports an occupancy of zero, and refused
otherwise.
Posts accepted at the same edge as the write or later wait in the post
queue until it is decided, and are then hashed again with the seed in force
before they leave, which costs one cycle. A post accepted at the same edge
as the write is marked one edge later, when the write is found in the hash
stage, and is held in the meantime. Waiting for the older posts makes
the decision depend only on the order of transfers.

10. Clock gates
===============

Each partition runs on its root gate ``u_root_gate<p>`` and the top's own
logic on ``u_root_gate_top``. The enables are built from flops on the
ungated clock in ``umq_gate_control`` (28 flops), the reset register and
the ``busy`` output of each partition, as given in the following table.

======================  ================================================================
Gate                    Enabled by
======================  ================================================================
``u_root_gate<p>``      reset, ``CONTROL[0]``, ``busy`` of p, a header in the
                        insertion queue of p, a command, decision or release for p
                        in its output register and the cycle after it, and a
                        renumbering from its start to the end of its merge
``u_root_gate_top``     ``hdr_valid``, ``post_valid``, and one flop that holds reset,
                        ``CONTROL[0]``, pending work and both valid inputs, and the
                        two cycles after each partition edge
SRAM wrappers           chip enable or ``CONTROL[0]``
inferred gates          the load enables of the registers behind them
======================  ================================================================

The pending work is any valid bit in the hash stage, the post and insertion
queues, the command, decision and release registers, the answer queues, the
read registers, the tracking table, the output registers and a renumbering
in any phase. A queued
insertion keeps its partition's clock on because the free index and the
credit that it needs can only come from the partition.

The enable of ``u_root_gate_top`` is a three-input OR of ``hdr_valid``,
``post_valid`` and the flop. The gate's clock arrives early, so nothing
else may be added between the valid inputs and the gate.

A partition's ``busy`` is a flop of the partition and reaches its root gate
without a register at the top, so the gate closes at the first edge at
which ``busy`` is low. The path replaces the one that ended at the ``busy``
register beside the gate, and it ends at the same early clock. A partition
sets ``busy`` at the second edge after anything it receives, which the
cycle after the output register covers.

The outputs of a stopped partition hold their last value. The top
therefore takes ``ans_valid``, ``free_valid``, ``ins_credit``,
``post_credit`` and ``walk_step`` only in the cycle after an edge of that
partition's clock, and loads its status registers only then. Because the
top's own clock runs in the cycle after every partition edge, the last
outputs of a partition are taken even when its ``busy`` has already
fallen.

11. Reset
=========

``rst_n`` is registered once in ``umq_reset`` and the registered reset
drives the top's logic and the partitions' ``rst_n`` pins. The ready and
valid output flops also take ``rst_n`` directly, so they fall at the first
edge at which ``rst_n`` is low. A handshake at that edge still moves the
top's registers, and the reset at the next edge clears everything it moved,
which keeps ``rst_n`` off the handshake paths.

The enable of ``u_root_gate_top`` takes no raw ``rst_n``, so the top's
clock can be stopped at the first edge of a reset. The four ready and valid
output flops therefore run on the ungated clock, where ``rst_n`` clears
them at that edge from any state, including a power-up state in which a
valid flop is high while the top's clock is stopped. Apart from a reset,
each of them loads only at edges at which the top's clock runs, so it
behaves as if it were behind ``u_root_gate_top``. Together with the reset
register and the 28 flops of ``umq_gate_control``, 33 flops of the top run
on the ungated clock.

The sequence is given in the following table, counted from the first edge
at which ``rst_n`` is sampled low.

====  ====================================================================
Edge  Event
====  ====================================================================
0     ready and valid outputs low, reset register low, every root gate
      enabled for the next edge
1     top logic in reset, partition reset registers low
2     partition logic in reset, ``busy`` set
3     ``busy`` registered in the top, partition clocks held on
====  ====================================================================

After ``rst_n`` has been sampled high at edge r, the top leaves reset at
edge r + 1 and the partitions clear their bucket heads. ``hdr_ready`` and
``post_ready`` rise at edge r + 260, one edge after every registered
``busy`` is low.
