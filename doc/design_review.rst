=================
UMQ Design Review
=================

Two reviews of the plan worked concrete cases through it. Every failing case
that they found is listed in the following table with its severity, its fix
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two headers for one partition are sent two cycles apart. The
       advertised free entry cannot change within the four-edge round trip,
       so both take one index and a descriptor is overwritten, or insertions
       fall to one in three or four cycles.
     - high
     - The top keeps a queue of two free indices for each partition,
       refilled by the partition.
     - ``test=collide``
   * - O2
     - Two exact posts for one key enter two cycles apart. The second reads
       the bucket head before the first one's unlink has written it, both
       match the same header and the next header is stranded.
     - high
     - The bypass also covers bucket-head words, and a walk skips entries
       whose unlink is in flight.
     - ``test=collide``, list-pipeline model
   * - O3
     - A header and a matching exact post are accepted in the same cycle.
       The post reaches the partition before the insertion, misses and is
       forwarded while the header stays stored.
     - high
     - A post goes to a partition only when every older header for it has
       been inserted there and is visible.
     - ``test=collide``, messages model
   * - O4
     - A request is sent to an idle partition. The top's pending term drops
       when the request leaves, ``busy`` rises two edges later, and the edge
       between is gated off, so the request is lost.
     - high
     - The partition's gate stays enabled for two edges after anything the
       top sends to it.
     - ``test=idle``
   * - O5
     - The kit's SRAM model ORs a written word into the old one and returns
       unknown data after a cycle without an access. A reused entry shows a
       merged key, a cleared bucket head stays unknown and a stalled walk
       reads unknown data.
     - high
     - Each macro has the project's own model, in which a write replaces the
       word. Read data is used only in the cycle after the read or held in a
       flop.
     - ``test=random``, four-state reset simulation
   * - L1
     - One partition is full. A header for it waits in the top while a later
       exact post for its key misses it, or, if the post waits instead,
       nothing frees an entry and the block deadlocks.
     - high
     - Credits for each partition hold ``hdr_ready`` low before any
       partition can overflow, together with the post rule of O3.
     - ``test=full``
   * - L2
     - After reset every enable term of a partition's gate is low, so its
       reset register and initializer see no edge and the ready outputs stay
       low.
     - high
     - ``busy`` resets to 1 and clears only when the bucket-head clear has
       finished.
     - ``test=reset``
   * - L3
     - A header hashed with the old seed is still queued when a seed write
       finds every partition empty. Later exact posts for its key hash to
       another place and miss it.
     - high
     - The write waits until the hash stage, the insertion queues and the
       partition input registers are empty, and only then checks the
       partitions.
     - ``test=config``
   * - L4
     - The sequence stall is one number late. With the oldest entry at 0, a
       post can be stamped 32,769, and entry 0 then compares as younger than
       the post.
     - high
     - Headers stall while the next number, counting a header in the same
       cycle, is 2^15 - 1 or more ahead of the oldest entry.
     - ``test=sequence``
   * - L5
     - A bucket holds one entry, which is unlinked for a wildcard post while
       a new header is appended to the same bucket. The last writer of the
       head word leaves it pointing at a freed entry or marked empty.
     - high
     - An insertion whose tail is being unlinked waits for the unlink, and
       an unlink of a tail waits for an insertion already linking after it.
     - list-pipeline model, ``test=collide``
   * - B1
     - The wildcard latency plan counted two spare stages. The result
       register loads at edge 8 and the transfer happens at edge 9, which
       leaves one.
     - medium
     - The transfer is counted at edge 9, the result register loads straight
       from the SRAM when the post is at the head of the table, and no
       boundary register is added.
     - ``test=latency``
   * - B2
     - The east channel must carry 244 result and miss signals in 10 um,
       against 364 tracks on M4 and M6.
     - medium
     - The channel is a bus, with the result stream on M4, the miss stream on
       M6, pins on both layers at its mouth and no straps of its own.
     - global-route overflow of the top in every run record
   * - B3
     - The macros' Liberty charges clock energy on every edge whatever the
       chip enable, so 36 free-running macro clocks draw about 77 mW and
       quarter-load power misses its ratio.
     - high
     - Each SRAM wrapper holds a clock gate enabled with the chip enable, and
       ``busy`` drops while a partition waits for a decision.
     - power at idle, quarter and full load
   * - B4
     - One insertion every two cycles needs link writes beside the walk's
       reads on single-port macros, and the walk loses one cycle in three.
     - medium
     - The walk has priority, the allocator alternates banks, tail link words
       are held in flops, and per-bank write buffers drain while the walk
       reads the other bank.
     - ``test=walk``
   * - S1
     - One old header that no post matches holds the sequence stall, which
       keeps ``hdr_ready`` low for every host context and can hang the NIC.
     - high
     - Held entries are renumbered in arrival order during a bounded pause
       of both ingress streams (interface specification, section 4.4).
     - ``test=sequence``
   * - S2
     - A post accepted while a hash-seed write is pending is hashed with the
       old seed, while a header accepted before it is hashed with the new
       one, so the post misses that header.
     - high
     - Posts accepted after a pending seed write are held until the write
       has been applied or refused.
     - ``test=config``
   * - S3
     - After an isolated header the top's clock stops before the partition
       returns the entry index. The free-index queue empties and insertions
       hang.
     - high
     - The top's gate is also enabled by the ``busy`` of every partition and
       stays on until that partition's last outputs have been captured.
     - ``test=idle``
   * - S4
     - After removals a walk can stay in one bank and take every cycle of
       its port, so insertion writes starve and ``hdr_ready`` stops.
     - medium
     - A full write buffer takes its bank's port and the walk waits one
       cycle, so insertions continue.
     - ``test=walk`` (one-bank case), list-pipeline model

Review of the changes
=====================

A third review worked cases through the changes listed below, from the
requirements and the current specification alone. It found the following
faults. The two throughput cases are open: their fixes change the list
engine and the decision protocol, and the Murphi models must be run again
with them.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Exact posts arrive every two cycles and each matches a mid-list entry
       of bank 0 whose arrival neighbours are both in bank 1. Each unlink
       then needs two reads and two writes on one port and takes five
       cycles, the six slots fill after about ten posts, and the partition
       answers one post in five cycles instead of one in two. Exact posts
       that match the oldest entry, with no bank conflict, still run at one
       in four cycles, because unlinks are done one at a time.
     - high
     - Open. The fix is designed in "UMQ Partition Throughput Change",
       sections on removal and the splicer, after the review of the
       throughput change below. Its RTL is not written.
     - ``test=rate`` (cases ``oldest`` and ``middle``, 4.0 and 5.0 cycles
       an operation against 2.0)
   * - R2
     - Back-to-back wildcard posts compete for one header that every
       partition holds in its window. Each later post's earliest match is
       reserved by the post before it and waits for its decision, so a
       partition takes one post in four cycles.
     - high
     - Open. The fix (``ANS_EITHER``) is designed in "UMQ Partition
       Throughput Change". Its RTL is not written.
     - ``test=rate`` (case ``reserved``, 4.0 cycles an operation)
   * - R3
     - The size tables give the planned cell counts, not the synthesized
       ones at a window of 8, and no accepted window depth brings the
       partition to 24,000 cells.
     - low
     - The specification states the synthesized sizes and why the plan's
       estimate cannot be reached.
     - run records P3 to P5
   * - R4
     - A window refill appends an entry whose unlink is decided while the
       refill's read is in flight. If the slot table is checked only when
       the read is issued, the freed entry stays in the window.
     - low
     - Open. The partition design must state that the append checks the slot
       table in its own cycle.
     - not yet covered
   * - R5
     - A second insertion into a bucket reads the bucket-in-use map in the
       cycle in which the first insertion commits. If the map answer skips
       the write bypass, the first entry drops out of the bucket list.
     - low
     - Open. The partition design must state that map and cache answers
       pass through the bypass.
     - ``test=collide`` (two headers for one unused bucket)
   * - R6
     - The idle-power argument for LVT names no corner, and at SS and 100 C
       the extra leakage is about 1.2 mW.
     - low
     - Idle, quarter and full-load power are all taken at the typical corner,
       as the sign-off power check does.
     - power at idle, quarter and full load
   * - R7
     - The change table speaks of four posts a partition in the post queue,
       which is one queue of four shared by the partitions, and the
       renumbering pause table counts 496 entries a walk instead of 504.
     - low
     - The texts are corrected.
     - ``test=sequence``

Review of the throughput change
===============================

The first design of the fix for cases R1 and R2 was reviewed from the
requirements and the changed documents alone, and the review found the
faults V1 to V8 below. The design was then revised as "UMQ Partition
Throughput Change", which gives each fix. That document has not had its
own review, the Murphi models have not been run with it and its RTL is not
written, so every row below is open. V4 and V6 are answered only in part,
and a second review (below) reopened V2.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - One partition holds 16 headers and gets a header and an exact post on
       its oldest entry every 4 cycles. The background splicer takes 5 to 6
       cycles an entry, removed entries build up, the free set empties and
       the partition falls to 0.37 commands a cycle.
     - high
     - The window holds the front of the arrival list and nothing reads a
       window entry's arrival word, so removing a window entry costs no
       arrival access. Entries removed beyond the window are taken out by a
       splicer that checks a predecessor hint (one read and one write), or
       marked and taken out by the next walk, refill or sweep. Counted over
       20,000 cycles the case runs at 0.500 with no removed entry left.
     - ``test=rate`` (case ``mix``, and new case ``fifo`` with 16 headers
       stored)
   * - V2
     - A decision arrives in the compare cycle of a later search or in the
       stop cycle of a walk. The search registers a claim naming a decision
       that has been applied, or the walk answers ``ANS_EITHER`` on it, so
       the claim never resolves and the partition hangs.
     - high
     - Every stage applies the decision of its own cycle. The compare
       registers the flags as they are after its decision, and the select and
       a walk's stop apply the decision in the input register, so no answer
       names a decision captured by the end of its cycle.
     - list-pipeline model (decision at every offset from the compare to
       the stop cycle, no claim naming an applied decision), new
       ``test=collide`` cases for both timings
   * - V3
     - Back-to-back wildcard posts all win at one partition holding one key.
       Won unlinks take 5 cycles and only two run at once, the slots fill and
       the partition takes 0.4 posts a cycle.
     - high
     - Two bucket-unlink engines finish an entry every three cycles each,
       two reads of one bucket word in a cycle are one read, and one slot
       holds an entry for its holder and one claim. Counted over 40 posts,
       no unlink starts late and at most 4 of 6 slots are held.
     - ``test=rate`` (case ``reserved``, and new case with all headers in
       one bucket)
   * - V4
     - 150 exact posts match entries beyond the window of a partition
       holding 450 headers, then a wildcard walk runs over the list while
       headers arrive every two cycles. The splicer gets no port during the
       walk, the free entries run out and insertions fall to 0.3 a cycle.
     - medium
     - The walk takes out the marked entries it passes (a move of the chain
       head at the front, else a write that merges into the buffer) and the
       splicer keeps up with most of the posts before the walk. In 17 of 18
       forms counted at least 92% of the headers offered during the walk are
       inserted, in the last 172 of 192. Left open.
     - new ``test=walk`` case with 150 matches beyond the window before the
       walk
   * - V5
     - The entry-state map and the extra slots and words add about 4 points
       of utilization, against the partition's 54% start, and the outline
       is not recomputed.
     - medium
     - No per-entry map: a removed entry left in the chain is marked in its
       arrival word. The change removes the unlink engine's arrival words,
       the last window link and two places of each arrival buffer, and the
       measured and hand-sized pieces sum to +30 um2 synthesized, a start of
       53.2%. The outline of the RTL freeze holds unless the hand-sized rows
       are 29% low.
     - synthesis of the changed partition, floorplan and scan check
       (utilization)
   * - V6
     - The splicer chooses by index, a removed list head waits indefinitely
       and keeps ``oldest_seq`` old, and renumbering repeats about every
       39,000 cycles.
     - medium
     - The oldest entry is window entry 0, so removed entries no longer hold
       ``oldest_seq`` back. Marked entries are taken out by the next
       walk, refill or sweep pass in chain order. In the sustained mixes
       counted, 99% were freed within 5,872 cycles and the longest wait was
       10,357.
     - ``test=sequence`` (new case: exact posts beyond the window, no early
       renumbering), ``test=rate`` (case ``mix``)
   * - V7
     - 300 entries behind the window are removed, so the window holds every
       live entry but does not cover the list. A wildcard that misses the
       window walks the removed entries and its miss leaves at edge 210.
     - medium
     - The window covers the list when it holds every live entry, counted by
       a live count. A header that arrives while such a window is full starts
       a new chain and gives the removed one to the sweep.
     - ``test=latency`` (new case with removed entries behind the window)
   * - V8
     - ``OCCUPANCY`` follows the free set and counts released entries that
       wait for their splice, so an idle read exceeds the headers held.
     - low
     - ``occupancy`` counts from the insertion to the release.
     - ``test=config`` (new case: ``OCCUPANCY`` read after matches beyond
       the window)

Second review of the throughput change
======================================

The revised change was reviewed again from the requirements and the
documents alone. The review found V1, V3 and V8 fixed, V5 and V6 fixed in
part, V2 reopened and V4 still open, and 15 new faults (V9 to V23), seven
of which lose a header or match one twice. The change is therefore not
built. The faults are listed below with the fixes that the review
proposed, none of which is yet in the change document, and no test covers
them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 44 8 43

   * - Case
     - Failing case
     - Severity
     - Fix
   * - V2
     - A decision arrives while a post waits, or while a walk keeps a held entry.
       The post answers ``ANS_EITHER`` on a decision already applied or
       reads a freed slot as free, so an entry is matched twice or slots
       leak until the partition hangs.
     - high
     - Open. Proposed: the holder, claim and slot state of a waiting post or kept
       entry follow every decision of the wait.
   * - V4
     - Insertions during a walk after matches beyond the window stay below one
       every two cycles (172 of 192 headers inserted in the change's own
       count).
     - medium
     - Open. Proposed: prevent the marks rather than free them faster.
   * - V9
     - A refill append or a removal at the chain head moves the chain head onto an
       entry that the splicer then takes out, so the entry is matched twice
       or the chain is cut.
     - high
     - Open. Proposed: a chain-head move onto an entry held by a splicer place
       cancels that place.
   * - V10
     - An insertion between the splicer's check and its commit loses the hint
       correction. A later splice passes its check falsely, frees an entry
       still linked, and headers drop out of the arrival list.
     - high
     - Open. Proposed: extend the stall of an insertion linking after the chain end
       to the whole splice.
   * - V11
     - A new chain started while the splicer holds an entry of the old one gets the
       splicer's chain-end action, and the live new header is marked or
       overwritten.
     - high
     - Open. Proposed: start a new chain only with both splicer places empty.
   * - V12
     - The splicer's write to the successor clears the successor's mark, and a
       removed entry with sequence 0 becomes live again.
     - high
     - Open. Proposed: leave a marked successor's word unchanged.
   * - V13
     - Back-to-back exact posts on adjacent bucket entries: the exact unlink built
       from the walk's words writes a neighbour it never read, and the
       bucket list is corrupted.
     - high
     - Open. Proposed: commit the exact unlink only while the matched entry's words
       are current, else fall back to a reading unlink.
   * - V14
     - The covering test counts window entries that await removal, so a wildcard
       misses an older live chain entry or an insertion is placed ahead of
       it.
     - high
     - Open. Proposed: count only window entries not awaiting removal.
   * - V15
     - Back-to-back wildcards on a held entry whose next eligible entry lies beyond
       the 8-entry window still wait for the previous decision, one post
       every 4 cycles (case R2 not fixed under load).
     - high
     - Open. None found within an 8-entry window.
   * - V16
     - An exact post whose oldest match is held takes three walk cycles, so
       alternating wildcard and exact posts on one key run at 0.4 a cycle.
     - medium
     - Open. None found that keeps the stop one cycle behind the read.
   * - V17
     - Sustained mid-chain matches with both arrival neighbours in the other bank
       need four accesses of that bank's port for each freed entry, which
       caps the partition at about 0.44 commands a cycle and leaves marked
       entries without a bound while traffic lasts.
     - high
     - Open. None found.
   * - V18
     - Splicer writes into the two-place arrival buffers take walk cycles even on
       alternating banks: 43 or 47 cycles for a 40-entry walk.
     - medium
     - Open. Proposed: during a walk beyond the window the splicer commits only
       into a buffer with room.
   * - V19
     - The renumbering pause must now include a sweep, about 20,130 to 20,330
       cycles against the 20,000 limit.
     - medium
     - Open. Proposed: renumbering skips marked entries as it reads the chain.
   * - V20
     - A stall on a held entry together with the stall on removal in search cycles
       can stop window removal for good and hang the partition.
     - medium
     - Open. Proposed: a post held back by the first stall does not make a cycle
       one in which a search can start.
   * - V21
     - The first entry of a new chain can carry its own index as its hint, which is
       the mark, so a live header is treated as removed.
     - medium
     - Open. Proposed: a defined hint that is never the entry's own index.
   * - V22
     - Two retire places cannot hold three take-outs of consecutive marked entries,
       and the text gives no outcome for the third.
     - low
     - Open. Proposed: a take-out that finds both places held leaves the entry
       marked.
   * - V23
     - The specification and the change give different partition outlines.
     - low
     - Open. Proposed: one outline, and the start recomputed from it.

Third review of the throughput change
=====================================

The third design of the change replaces the second one's splicer, hints,
marks, sweep and runs. Entries matched beyond the window leave their bucket
list at once and are kept in a 512-bit dead map until one background remover
takes them out of the arrival list. It was reviewed from the requirements
and the documents alone. The review found the rate missed for as long as
traffic lasts in four patterns (X6 to X9), four cases that deliver a wrong
header or one header twice (X1 to X4) and one that leaves ``busy`` high for
good (X5). Every figure in it is a hand count with ``WINDOW_DEPTH`` at 8, and
nothing was simulated or model-checked. The change is not built. With this
review, three designs of the fix have failed, so the rate goal stays open
with its figure and cause in the pending list. The cause common to X6, X7
and X9 is that the link macros are single-port and have no bit write
enables. Taking an entry out of the middle of a list therefore needs a read
and a write of each neighbour's word, and when the entry and its neighbours
share a bank, those accesses queue on one port.

.. list-table::
   :header-rows: 1
   :widths: 5 44 8 43

   * - Case
     - Failing case
     - Severity
     - Fix
   * - X1
     - A take-out clears the dead bit of entry D while a walk has already
       issued D's read, so the compare a cycle later sees D as live and the
       walk answers a header already delivered.
     - high
     - Keep the dead bit until the entry leaves its retire place.
   * - X2
     - An exact post matches the chain head while the refill's read of it
       is in flight. The refill commit, deferred behind the unlink, appends
       the matched entry to the window, and a later wildcard matches it
       again.
     - high
     - The refill commits only while the chain-head register still names
       the entry it read.
   * - X3
     - An exact walk takes a window entry's sequence number from its arrival
       word, which is never written for window entries. The post can match
       a header accepted after it, or stop early after a renumbering.
     - high
     - Take a window entry's sequence number from the window copy.
   * - X4
     - An exact post that starts past a held first entry never compares
       that entry's key, answers ``ANS_EITHER`` on it and, if the holder
       loses, gets a header of another key.
     - high
     - Start past the held entry only when its key is known to match.
   * - X5
     - The chain head is matched while its successor is dead and the window
       is full. The dead entry becomes the chain head, which the remover
       never takes, and ``busy`` stays high, so a seed write and any later
       renumbering wait for ever.
     - high
     - Take out a dead chain head whatever the window's room.
   * - X6
     - Exact posts match entries beyond the window with an insertion for
       each. The arrival macro of one bank needs 4.5 accesses every 4
       cycles (0.44 operations a cycle), and 7 when the entry and its
       neighbours are all in one bank (0.29).
     - high
     - None within single-port macros without a write mask.
   * - X7
     - Once the free set is empty, insertions during a walk wait for the
       remover, about one in 9 cycles on alternating banks and none on a
       one-bank run, and ``hdr_ready`` falls.
     - high
     - As X6.
   * - X8
     - Back-to-back wildcard posts meet a held entry with no second eligible
       entry in the window and a chain behind it. The answers leave at one
       post in 4 cycles.
     - high
     - None within an 8-entry window.
   * - X9
     - Exact posts on a shared bucket whose entries lie in one bank need
       three bucket accesses each, one post in 3 cycles.
     - high
     - Leave the previous field of a bucket's first entry unused, which
       needs model checking.
   * - X10
     - Remover writes fill the arrival write buffer just before a one-bank
       stretch of a walk, and the walk gives up a cycle.
     - medium
     - Reserve two buffer places for the remover.
   * - X11
     - Dead entries double a walk's time per stored header, which
       ``walk_cycles_per_entry`` does not show.
     - medium
     - Measure the walk per live entry, or bound the dead backlog.
   * - X12
     - No outcome is stated when a walk's next eligible entry is held for
       another pending post.
     - low
     - State that the walk waits.
   * - X13
     - The remover's rate figures are wrong when an entry shares a bank with
       its neighbours or a walk runs on one bank.
     - low
     - Correct the figures.
   * - X14
     - The drain bound assumes the remover gets one cycle in two of each
       bank during the drain's walks, which fails on one-bank runs.
     - low
     - Restate the bound.

Changes since the reviews
=========================

The following changes to the reviewed plan were made while the RTL was
written. They are covered by the testbench, the partition unit bench and,
where stated, the Murphi models, and the review of the changes above worked
cases through them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - An unlink reads the entry's neighbours and the bucket-head word and
       commits all its writes in one cycle, taking about five cycles.
     - The macros have no bit write enables, so a link field cannot be
       written without its word.
   * - One table of six slots holds reservations and unlinks in flight, and
       a written unlink keeps its slot while a walk or refill pointer rests
       on the entry.
     - A refill reached a freed and reused entry through stale link words
       in the partition unit bench.
   * - A four-word bucket-head cache and a bucket-in-use map.
     - Insertions alternating with matching exact posts kept the head SRAM
       about 90% busy.
   * - A free index counts as returned when its insertion reaches the
       partition's input register.
     - With two indices outstanding and a five-cycle return, insertions into
       one partition were capped at 0.4 a cycle.
   * - The post select prepares both outcomes of a pending wildcard
       decision, and a wildcard may be searched while older insertions are
       still being written, with a repeat when it finds nothing.
     - Consecutive wildcard posts waited about three cycles each for a new
       search after their decision.
   * - The top holds up to four posts in one post queue shared by the
       partitions, and four unanswered posts a partition.
     - With two places the workload reached 88% partition load.
   * - Sequence renumbering uses the OP_RENUMBER merge of the partition
       interface.
     - Case S1.
   * - The window holds 8 entries.
     - The partition synthesized to about 37,000 cells at 16 entries,
       against 24,000 planned, and 8 is the accepted depth nearest the plan.
   * - LVT is the primary threshold at both levels.
     - The partition missed setup at placement by 101 to 152 ps in RVT and
       met it in LVT (runs P4 and P5).

Fourth review of the throughput change
======================================

The fourth design of "UMQ Partition Throughput Change" keeps an entry
matched beyond the window linked in the chain under a 512-bit dead map
until the refill, a wildcard walk, a background pass or renumbering takes
it out, and answers a post whose oldest eligible entry is held with
``ANS_EITHER``. It was reviewed from the requirements and the design
documents alone, by working concrete cases through its tables with
``WINDOW_DEPTH`` at 8. Nothing was simulated or model-checked. The review
found 14 faults: seven of high severity, one medium and six low. Six of the
high ones lose a header, match one twice or give a wrong answer, and Y5
leaves ``busy`` high for good. Entry indices give the bank in bit 8, so
entries below 256 lie in bank 0. Section numbers are those of "UMQ
Partition Throughput Change" unless another document is named.

The design was corrected once from these findings, and the corrections
have not been reviewed again. Cases Y15 to Y29 come from the build of the
partition RTL, not from the review. Each was seen in a run of the top-level
testbench or of the partition unit testbench on that RTL, named in its row,
and the design was corrected for it before the RTL. Case Y30 was seen in
the synthesis of that RTL with the project's flow.

.. list-table::
   :header-rows: 1
   :widths: 5 44 8 43

   * - Case
     - Failing case
     - Severity
     - Fix
   * - Y1
     - Seven window entries, none eligible for wildcard post q. Chain 20
       (live), 277 (dead), 30 (live, eligible). The refill reads 20 in
       cycle c - 1 and commits in c, the compare cycle of q, so 20 enters
       the window uncompared and the chain head becomes 277. The walk
       starts from the chain head registered at c (20), keeps 20 as its
       predecessor and takes out 277 through 20's word while the chain-head
       register names 277. 277 is freed, and after the walk the refill
       appends a freed entry, or, once 277 is reused as a chain end, 30 and
       every later entry leave the chain. If the walk starts from 277
       instead, as section 7.2 reads, 20 is compared by neither the window
       nor the walk, and a post eligible on 20 gets 30.
     - high
     - No refill commit in a cycle in which a window search can start, as
       stall 3 holds removals, and none from the select on (stall 12).
       Taken: stalls 3 and 12 and section 5.2 keep refill commits out of
       every compare cycle and the select cycle after it, and a refill
       that has waited holds the next compare back one cycle.
   * - Y2
     - Wildcard post r's walk answers chain head 20, held. The refill then
       appends 20 to the window, and r wins. The slot's in-window flag was
       set while 20 was in the chain, and no rule changes it on a refill,
       so the decision marks 20 dead instead of removing it from the
       window. After the release the slot retires, 20 stays valid in the
       window and the next wildcard post for its key matches it again. The
       dead count never returns to zero, so below 64 free entries ``busy``
       stays high. An exact walk that issues 20 in the refill's commit
       cycle, or a decision captured in that cycle, ends the same way,
       because the dead bit is set only at the unlink commit or one edge
       after the decision.
     - high
     - The refill commit sets the in-window flag of every slot that names
       its entry, one allocated in that cycle included, and treats its entry
       as matched when a stop or a decision of the commit cycle names it.
       Both go into section 7.1.
       Taken: bypass 9 and section 5.2, where the refill takes out an
       entry under unlink in the effective slot state of its commit
       cycle and otherwise sets the in-window flag of every slot and
       walk stage that names it.
   * - Y3
     - Chain ends 40 (live), 281 (dead, chain end). The pass reads 281
       through bypass 2 (next 281) and requests its take-out. An insertion
       of 50 commits first and writes 281's word with next 50. At the
       take-out the chain-end register names 50, so 40's word is written
       with the held next field 281, which bypass 3 does not list. 281 is
       freed while 40 names it, and once it is reused 50 and every later
       entry leave the chain. A walk take-out from the head position leaves
       the chain head on 281 in the same way. Section 7.2 states the right
       outcome, but the rules of section 7.1 do not give it.
     - high
     - Bypass 3 also covers the next field of every pending take-out (pass,
       walk and renumbering).
       Taken: bypass 3 and section 5.3, so the next field and
       predecessor word of every pending take-out follow every commit.
   * - Y4
     - Entry 60 is alone in bucket 0x3a and is won. Its engine takes first =
       last = 60 from the cache in cycle 0 and requests the commit in cycle
       1 without reading 60's bucket word. An insertion of 70 into bucket
       0x3a commits in cycle 1, ahead of the engine's commit in cycle 2, and
       writes 60's word with next 70 and the head word with last 70. The
       engine either clears the map bit by its choice of cycle 1, which
       hides 70 from every exact post (an exact post on 70's key answers
       ``ANS_NONE``), or sees from its followed head word that 60 is no
       longer last and needs a next field that it never read and that no
       rule follows. An engine that skipped the read of a last entry at
       place j meets the same insertion.
     - high
     - The engine holds X's next field from the start (no next while X is
       last) under bypass 3, and the commit chooses its row of the table of
       section 4.2 from the followed head word.
       Taken: section 4.4, where the engine holds X's next field as none
       from a head word that names X last, and the commit chooses its
       row from the followed words, as the exact unlink does in section
       4.2.
   * - Y5
     - Chain 33 (live), 290, 35 and 292 (dead), 37. A wildcard walk keeps
       33 as predecessor and requests the take-out of 290. 35 arrives while
       that take-out is pending and stays dead. 292 arrives after it has
       committed, and its take-out is requested with predecessor 33, whose
       word names 35, so stall 6 never holds. The take-out register never
       empties, the refill and the pass never resume and no later walk
       takes anything out. ``busy`` stays high for good, the window is not
       refilled, and renumbering and seed writes wait for ever. From the
       head position the same happens, with the chain-head register on 35.
     - high
     - A dead entry that the walk leaves linked becomes its predecessor,
       with its word, as the pass allows a dead predecessor. A take-out
       whose predecessor no longer names its entry is dropped, and the entry
       stays dead.
       Taken: section 5.4 and stall 6, with the drop kept as a guard
       that the list-pipeline model must show is never used.
   * - Y6
     - Bucket 0x12 holds 41, 300 (held for wildcard post r), 43 and 45, and
       exact post e has 300's key. The walk keeps 300, reads 43, and r's
       loss then stops it with 300. The only exact unlink described
       (section 4.2) takes the walk's predecessor and last next field, which
       now belong to 300 or 43, not 41. 41's word is left naming 300, so
       after 300 is released and reused, 43 and 45 leave the bucket list.
     - high
     - The walk keeps its kept entry's bucket predecessor and next field
       with it, under bypasses 3 and 6, and unlinks from them, or hands the
       unlink to an engine.
       Taken: section 6.4, where an exact walk keeps the held entry's
       own bucket predecessor and next field under bypasses 3 and 6 and
       unlinks from them.
   * - Y7
     - The chain holds only 310, whose word is in the chain-end register.
       Its SRAM arrival word is left from an earlier life with sequence
       0x9000. The refill reads 310 in cycle t - 1 and commits in t, the
       cycle in which an exact walk with stamp 0x1205 issues 310. The window
       compare of the issue cycle misses 310, and in the data cycle 310 is
       no longer the chain end, so bypass 2 does not apply and the walk
       takes 0x9000, which is not older than the stamp. The walk stops with
       ``ANS_NONE`` although 310 (sequence 0x1200) matches, and the post
       goes to the posted-receive matcher.
     - high
     - Choose the source of the sequence number (window copy, chain-end
       register or SRAM word) in the issue cycle, and capture the window or
       register value there.
       Taken: section 4.2 and bypass 2, for walks, the pass and the
       refill alike.
   * - Y8
     - A partition holds 300 headers and takes exact posts on random chain
       entries, each with an insertion, and every 24 cycles a wildcard post
       whose oldest eligible entry is tenth in the chain. Each walk select
       drops the pass (stall 7), which restarts from the chain head and
       reads about 12 entries before the next walk, and the walks stop at
       the tenth entry. Dead entries further on are never taken out, the
       212 free entries are used up after about 212 exact matches, and
       insertions then run at this partition's wildcard wins, at most one
       in 24 cycles. Sections 9.1 and 9.2 count no walks.
     - medium
     - Keep the pass's state across a walk and drop it only when the walk's
       take-out names an entry that the pass holds. Add walks to the rate
       cases of the simulation.
       Taken in part: in section 5.3 and stall 7 the pass stops during a
       walk and keeps its place unless a walk take-out names its
       entries, and section 9.2 states the case with a paper limit of
       about 256 headers and leaves the rate with walks to the
       simulation.
   * - Y9
     - Section 8.2 says that dead entries may still be linked at a
       hash-seed write. With every occupancy zero no entry is live, so a
       chain that is not empty has a dead head, which holds ``busy`` high
       (section 5.2) until the refill has emptied the chain.
     - low
     - State that the chain is empty at a seed write.
       Taken: section 8.2.
   * - Y10
     - Section 8.1 has the top's next command four edges after an answer
       and one edge for each dead entry. Section 7 of "UMQ Top-Level Design"
       gives three edges (answer at E + 3, next command in the input
       register at E + 6), and a pass that takes out as in section 5.3
       handles a word only after the previous take-out has committed, so
       dead entries in a row cost two edges each. Offered entry 40, then
       dead 281, 42 and 283, then live 44 gives the answer for 44 one edge
       late. The pause of section 9.5 still holds, since the all-live case
       is the longest.
     - low
     - Two dead entries are absorbed and each further one costs two edges.
       Correct section 8.1.
       Taken with a different fix: in section 8.1 renumbering takes out
       as a walk does, without waiting for its take-out, so up to three
       dead entries cost nothing and each further one costs one edge,
       and the case answers 44 on time.
   * - Y11
     - Section 10 counts 722 items in ``test=quarter``, but its rows sum to
       724. The root-gate duty that brings the partition to 35% (2.232 mW)
       is about 54% with this design's other power (2.79 - 1.520 =
       1.270 mW). The 51% given holds for the built partition's 1.336 mW.
     - low
     - Correct both figures. The conclusion stands.
       Taken: section 10 gives 724 items and a duty of about 54%.
   * - Y12
     - Section 9.4 gives one read and one and a half writes of the bucket
       port every four cycles. An insertion into a shared bucket writes the
       new entry's word and the old last entry's word, so the figure is one
       read and two writes, which still fits.
     - low
     - Correct the figure.
       Taken: section 9.4.
   * - Y13
     - Section 2.2 gives the walk's take-out 20 flops. Section 5.4 keeps the
       predecessor's arrival word, and a pending take-out needs its own
       predecessor and word while the walk moves on, and the dead entry's
       next field, about 100 flops in all. Placement rises from about 57.6%
       to 57.8%.
     - low
     - Correct sections 2.2 and 11.
       Taken: sections 2.2 and 11 give 107 flops for the walk's
       predecessor and take-out and 20 for the held entry's bucket
       fields of Y6, net 931 flops and about 58.0% placed.
   * - Y14
     - The worst-order column of section 9.2 shows 256 dead entries at 256
       headers with the rate held (0.496). 256 + 256 + 4 = 516 exceeds the
       512 entries that the same section requires for the rate, and
       D <= (N - 8) / (4 r - 1) then needs a pass rate of 0.49 entries a
       cycle, below the 0.52 to 0.68 stated.
     - low
     - Settle the row in the simulation of the built change.
       Taken in part: section 9.2 reads the row as the first point past
       the worst-order limit, with a pass rate of about 0.49 entries a
       cycle, and leaves its values to the simulation.
   * - Y15
     - The last wildcard walk has taken out dead chain head 260 through the
       chain-head position, and its take-out is still pending when post q
       is compared. It commits between q's compare and q's walk start, and
       260, released long before, goes to a retire place and is freed. The
       walk starts from the chain head that the compare registered (260),
       reads the freed entry's old words and answers 260 for q. Seen in the
       run ``+test=reset`` as a wrong match result.
     - high
     - The walk starts from the chain-head register of its start cycle. A
       take-out moves the chain head only past a dead entry, so no entry
       that the compare did not see is skipped (section 4.3, stall 12).
       Covered by ``+test=reset``.
   * - Y16
     - Back-to-back wildcard posts leave no cycle that is neither a compare
       nor the select after one, so the refill never appends (stalls 3 and
       12). The window empties, every post walks the chain, and the reserved
       case of ``+test=rate`` runs at 10.0 cycles an operation. In the mixed
       case the refill also loses the single commit of a cycle to unlinks
       and insertions, and the case runs at 2.29.
     - medium
     - The refill may commit in compare and select cycles. A select that
       finds nothing in the window, or no second entry for ``ANS_EITHER``,
       after a refill append in its compare or select cycle searches again
       instead. The refill writes no word and commits beside an unlink,
       engine or insertion commit (sections 3.2 and 5.2, stalls 3, 5 and
       12). Covered by the reserved and mixed cases of ``+test=rate``.
   * - Y17
     - With a search in nearly every cycle, removals of won entries from the
       window wait (stall 3), their slots stay taken, and posts wait for two
       free slots (stall 10). The reserved case runs at 3.0 cycles an
       operation.
     - medium
     - The window moves its registered compare results with every
       removal, those of a compare in the same cycle included, so no
       removal waits for a search (section 6.3, stall 3). Covered by the
       reserved case of ``+test=rate``.
   * - Y18
     - Post r holds X1, and q is answered ``ANS_EITHER`` with claims on X1
       and X2. The next post s finds X1 claimed, waits for the next decision
       and then searches again (stall 9). r's decision reaches the partition
       four edges after r's answer, so s answers two cycles later, and the
       reserved case runs at 2.5 cycles an operation against 2.0 in section
       9.1.
     - medium
     - A post whose first entry is claimed, or whose second is held or
       claimed, is selected again in the next cycle on the same compare,
       with the decision of that cycle applied to the slots of the first
       three eligible entries (section 6.2). The results of that compare
       are kept while the select cycle compares the next post, which
       ``+test=random +seed=9`` showed was needed. Covered by the reserved
       case of ``+test=rate`` (2.000) and by ``+test=random`` with seeds 1
       to 11.
   * - Y19
     - The engine unlinks 256, alone in bucket 206, and clears the map bit
       without a head write (bypass 7) in the cycle in which an insertion's
       head read of bucket 206 goes to the SRAM. The old word {256, 256}
       arrives a cycle later, the insertion links its entry behind the freed
       256, and the next exact post for the bucket misses its header. Seen
       in the run ``+test=workload``.
     - high
     - A head word read from the SRAM or a buffer is empty when the map bit
       of its bucket is clear as it arrives (bypass 5). Covered by
       ``+test=workload``.
   * - Y20
     - Section 9.1 takes one free index every two cycles from the built
       free-index loop, but it offers two indices in consecutive cycles.
       The top then takes headers in pairs one cycle apart with gaps of
       three, and the measured interval of the insertion case ends on a
       gap: 2.007 cycles an operation.
     - low
     - Free indices are offered at least two cycles apart (section 9.1).
       Covered by the insertion case of ``+test=rate``.
   * - Y21
     - The head word of the next exact post arrives in the stop cycle of the
       last walk and is held a cycle before its walk starts. The top sends
       posts only while few answers are outstanding, so exact posts on the
       oldest entry and on mid-list entries run at 2.248 and 2.254 cycles
       an operation.
     - low
     - The walk starts from the head word as it arrives, also in the stop
       cycle of the last walk (section 4.2). Covered by the oldest and
       middle cases of ``+test=rate``.
   * - Y22
     - An engine walks bucket 14 for won entry 5 (21, 3, 5) and holds the
       read of 21, whose word names 3. In that cycle the exact unlink of 3
       is written, 3 retires and is freed, because no walk or engine
       address names it yet (stall 11). The engine then reads 3, finds no
       slot that marks it out, takes it as the predecessor of 5 and writes
       3's word instead of 21's, so 21 keeps naming 3 and later 5 after
       both were freed. An exact post of bucket 14 then misses its header.
       Seen in the run ``+test=random +seed=37``.
     - high
     - No entry is freed while a walk or engine read is in flight, since
       the arriving word can name an out entry (section 5.5, stall 11).
       Covered by ``+test=random +seed=37``.
   * - Y23
     - One partition holds about 500 headers, and its window is full of
       headers that are never matched, so every match is beyond the window.
       The matched entries lie near the chain head, but the pass that takes
       one out runs on to the chain end, about 480 cycles, before it starts
       again for the next one. The free set stays empty, the top waits for
       an index for most of each traversal, and in the run
       ``+test=sequence +seed=15`` 11,654 headers are never accepted (seeds
       6, 11, 17, 20, 25 and 33 likewise).
     - medium
     - The pass goes idle once no dead entry is linked, so the next one
       starts it again from the chain head (section 5.3). Covered by
       ``+test=sequence`` with seeds 1 to 40.
   * - Y24
     - A wildcard walk reads 99, whose word names 358. In the next cycle
       the take-out that the last walk left pending commits and puts 358,
       a dead entry, in a retire place. The walk then compares 358, still
       dead in the map, and keeps it as its predecessor. The next dead
       entry, 60, is taken out through 358, whose word is no longer in the
       chain, so the chain head keeps naming 60 after it is freed and the
       refill later appends a stale 60. A wildcard post is answered with
       an entry that is not its oldest match. Seen in the partition unit
       testbench, ``+test=stress +seed=32``, and as hangs and entries
       offered while stored with seeds 1, 2, 13, 15, 23, 25 and 29.
     - high
     - An entry that is out of the chain when the walk compares it is
       neither taken out nor kept as predecessor (section 5.4). Covered by
       ``+test=stress`` with seeds 1 to 100.
   * - Y25
     - Won entry 6 is first in bucket 56 (6, 341). The engine writes its
       unlink in the cycle in which an exact post's head word for bucket
       56 arrives, still naming 6, and the walk starts from 6. The
       release of 6 arrives in the same cycle, so its slot retires before
       the walk compares 6, which then looks like a dead entry not yet
       unlinked. The walk keeps 6 as predecessor and the unlink of the
       matched 341 writes 6's word, so the head keeps naming 341 after it
       is freed. A later exact post is answered with the freed 341.
       Seen in the partition unit testbench, ``+test=stress +seed=37``.
       Seed 38 gave a wrong exact answer as well and passes with the fix,
       but it was not traced.
     - high
     - A dead entry that holds no slot is never taken as an exact walk's
       predecessor (section 4.2). Covered by ``+test=stress`` with seeds
       1 to 100.
   * - Y26
     - The engine walks bucket 2 for won entry 206 from a head word that
       names 347 first, and its read of 347 waits six cycles for the port.
       Meanwhile the exact unlink of 347 is written, its slot retires on
       its release, and 347 stays dead in the chain. The word of 347
       arrives naming 206, and the engine, finding no slot that marks 347
       unlinked, takes it as predecessor. The commit writes 347's word, so
       the bucket head keeps naming 206, which is later freed and stored
       in bucket 6. An exact post of bucket 2 then misses entry 90. Seen
       in the partition unit testbench, ``+test=random +seed=6``.
     - high
     - The rule of case Y25 applies to the engines' reads, through a
       dead-bit selection on each engine's read address (section 4.4).
       Covered by ``+test=random`` with seeds 1 to 60.
   * - Y27
     - An exact post is answered ``ANS_EITHER`` with X1 held for r and X2
       claimed if r wins. The top resolves the answer from r's decision,
       which it has already made, and the release of X2 reaches the
       partition in the cycle of that decision. X2's slot is still a claim
       in that cycle, so the release finds no slot of a taken entry and
       frees X2 while it is linked in both lists. Seen in the partition
       unit testbench, ``+test=random +seed=1``, on the first build of the
       exact claims.
     - high
     - A release that names the entry of a slot still holding or claiming
       it marks the slot released and frees nothing (section 6.3).
       Covered by ``+test=random`` and ``+test=either`` with seeds 1 to 60.
   * - Y28
     - A wildcard post finds nothing in the window, and the chain holds only
       325, which is live at the compare. In the select cycle the decision
       of another post wins 325, and the refill drops it as a dead chain
       head, which empties the chain. The walk starts in the next cycle
       from the chain-head register, which still names 325, follows the
       stale link words of entries freed before, and answers the freed
       262. Seen in the partition unit testbench, ``+test=refill
       +seed=9``, on the build with section 6.4. Seeds 10 and 27 gave a
       wrong candidate as well and pass with the fix, but they were not
       traced.
     - high
     - No walk starts from an empty chain, and the post is answered as at
       the chain end (section 4.3). Covered by ``+test=refill`` with seeds
       1 to 40.
   * - Y29
     - The last walk left a take-out of dead entry 50 pending, through 61.
       A new walk compares 50 while that take-out is pending and, by the
       rule for a dead entry met then, keeps 50 as its predecessor. The
       take-out commits in the next cycle, and the walk then loads the
       take-out of dead entry 8 through 50, whose word still names 8. The
       commit writes 50's word, out of the chain, so 61 keeps naming 8,
       which is freed and stored again while linked. A wildcard post then
       walks into the new 8 and misses entry 351. Seen in the partition
       unit testbench, ``+test=change +seed=56``.
     - high
     - When the pending take-out commits and removes the walk's
       predecessor, the predecessor falls back to that take-out's
       predecessor with its new word (section 5.4). Covered by
       ``+test=change`` with seeds 1 to 100.
   * - Y30
     - The partition built with two engines (commit 44f70d7) synthesized
       to 56,640 cells (6,027 flops) against the limit of 48,000, and its
       synthesis netlist missed setup by 260.7 ps (total 182,369 ps)
       before placement. Every held word compared against each commit
       source, the bucket-in-use map had a write port for each head
       write, the dead map a set port for each slot, and each engine its
       own dead-bit selection. The worst path ran from the head read
       address through the arriving head word to the address pins of an
       arrival SRAM.
     - medium
     - Copies follow the one commit of the cycle (bypass 3), the map has
       one write port and the head read checks the bucket emptied in its
       issue cycle (bypass 5), the dead map has three set ports (section
       5.1) and clears a cycle after the free (section 5.5), the engines
       read one at a time and share one selection (section 3.2, bypass
       8), an engine commit decided from the arriving head word goes
       after every other commit (section 3.2), the refill's dead bit is
       registered (section 5.2), the pass's read waits a cycle under an
       insertion at its entry (section 5.3), and an exact post behind a
       wildcard select starts a cycle later (section 4.2). All twelve
       runs of the top-level testbench pass with the rates of section
       9.1. The unit testbench passes ``+test=stress`` on seeds 1 to 200,
       ``random``, ``refill``, ``change`` and ``either`` on 1 to 30, and
       ``all``, ``decision`` and ``renumber`` on 1 to 10. The measured
       size and placement are in section 11.

The earlier cases that touch the new parts were worked again on the
fourth design. The following are fixed as reported. For X2, X3, V9 and V10
a neighbouring case fails, and it is listed above.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Fixed by
   * - X1
     - A dead bit stays set until the entry is freed (section 5.1), and stall
       11 holds the freeing while a walk address names it.
   * - X2
     - The refill commits only while the chain-head register names its entry
       and acts on the dead bit of its commit cycle (section 5.2), so a commit
       deferred behind the unlink takes the entry out. Y2 is a neighbouring
       timing.
   * - X3
     - A window entry's sequence number comes from the window copy (section
       4.2). Y7 is the case of a chain end that the refill moves.
   * - X4
     - No post starts past a held entry, so the exact walk compares its key
       (sections 4.2 and 6.4).
   * - X5
     - The refill takes out a dead chain head whatever the window's room
       (section 5.2). With a full window, head 20 matched and 277 dead
       behind it, both are taken out in turn and ``busy`` falls.
   * - V2
     - Effective slot state, bypass 4 and waiting posts that keep nothing
       (section 6.2). A decision in the stop cycle of a walk that keeps a
       held entry turns the answer into ``ANS_CANDIDATE`` or lets the walk go
       on.
   * - V9
     - The splicer is gone, and the pass drops its state when the chain head
       moves off an entry that it names (stall 7). Y1 is a neighbouring case.
   * - V10
     - Hints are gone, and take-outs commit from held words under stall 6.
       Y3 is a neighbouring case.
   * - V11
     - A chain starts only when the chain is empty (section 4.1).
   * - V12
     - No mark is written to the SRAM.
   * - V13
     - A bucket word depends only on its next field, and bypass 6 keeps a
       held predecessor current. Back-to-back exact posts on D1 and D2 of
       D1, D2, D3 leave the head naming D3.
   * - V14
     - The covering test counts window entries that are valid and not
       matched (section 2.2).
