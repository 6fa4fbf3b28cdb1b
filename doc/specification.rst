========================
UMQ Design Specification
========================

1. Design
=========

UMQ is the unexpected-message matcher of the NIC. It stores MPI message
headers that arrive before a matching receive has been posted, and answers
each posted receive with the earliest stored header that matches it. A post
that finds no match is forwarded to the posted-receive matcher. One block
serves every host context. Its ports are specified in "UMQ Interface and
Programming Specification" and its registers in "UMQ Configuration Packet
Map". This document describes the structure behind them.

The block has two levels. The partition ``umq_part`` holds 512 entries with
their keys and lists, and is hardened once and placed four times. The top
``umq`` assigns sequence numbers, hashes keys, holds the 2,048 descriptors,
keeps posts in order and selects among the partitions' candidates. The
levels are listed in the following table.

=========  ============  ===================================  =============  ======
Level      Module        Instances                            Cells planned  Macros
=========  ============  ===================================  =============  ======
Partition  ``umq_part``  ``u_part0`` (NW), ``u_part1`` (NE),  24,000 each    7 each
                         ``u_part2`` (SW), ``u_part3`` (SE)
Top        ``umq``       one                                  14,000 own     8
Block                                                         110,000        36
=========  ============  ===================================  =============  ======

The window depth ``WINDOW_DEPTH`` moves the partition's size most. It is
planned at 16 entries, may be set from 8 to 24, and is fixed after the first
synthesis to bring the partition nearest 24,000 cells. The first synthesis
gave about 36,700 cells at 16 entries, so it is set to 8 (section 8).

2. Data flow and top pipeline
=============================

A header accepted on the header stream takes the next arrival sequence
number and is hashed with the seed to a partition and a bucket (interface
specification, section 4.3). It then waits in that partition's insertion
queue, which has two places. The top keeps a queue of up to two free entry
indices for each partition, refilled by the partition, because a round trip
across the boundary takes four edges. Each insertion takes the head index,
and the header's descriptor is written to that entry in the same cycle. A
credit count for each partition holds its free entries less the headers
accepted and not yet inserted. ``hdr_ready`` is low while any count could
reach zero with one more header, since the next header's partition is not
yet known.

A post is stamped at acceptance and holds one of the 16 slots of the
tracking table until its outcome has been transferred. An exact post is
sent to the one partition of its hash, and a wildcard post to all four, but
only when every header accepted before it for that partition has been
inserted and is visible there. Insertion queue entries carry their sequence
numbers for this check. For a wildcard post the top selects the oldest
candidate by sequence number and sends the decisions ("UMQ Partition
Interface", section 4).

The descriptor store is eight ``fakeram_256x64`` macros, two for each
partition. A descriptor goes straight from the SRAM into the result register
when its post's slot is at the head of the table, and into the slot
otherwise. A miss is forwarded when its slot reaches the head. An entry is
released only after its descriptor has been read.

The wildcard path is planned as in the following table. Edges are counted
from the edge at which the post is accepted, with no other traffic and
``res_ready`` high.

====  =========  ===========================================================
Edge  Level      Stage
====  =========  ===========================================================
1     top        stamp, classify, hash, slot, broadcast register
2     partition  input register
3     partition  window compare of every entry with the masked key and stamp
4     partition  earliest matching window entry into the candidate register
5     top        candidate input register
6     top        earliest of four by sequence number, decision registers
7     top        descriptor SRAM read
8     top        result output register, loaded from the SRAM output
9     port       result transfer
====  =========  ===========================================================

The interface requires the transfer within 10 edges, which leaves one stage
spare. The broadcast and candidate wires carry no extra register, since each
has a full cycle for about 60 um.

3. Partition
============

The partition is described in detail in "UMQ Match Partition Design". Its
512 entries lie in two banks of 256, selected by one bit of the entry index.
Its memories are kit macros of 256 words with one read-write port, as listed
in the following table.

=============  ===================  =====  ======================================
Memory         Macro                Count  Word
=============  ===================  =====  ======================================
Keys           ``fakeram_256x64``   2      key 64
Arrival links  ``fakeram7_256x34``  2      next 9, sequence 16, bucket 8
Bucket links   ``fakeram7_256x32``  2      next 9, next valid 1
Bucket heads   ``fakeram7_256x32``  1      first 9, last 9, not empty 1
=============  ===================  =====  ======================================

The link macros have no bit write enables, so both lists are singly linked
and every list word is written whole from a copy that its writer already
holds. The window holds flop copies of the oldest ``WINDOW_DEPTH`` live
entries (key, sequence, index and bucket, at the built depth of 8), in
arrival order, and these entries are not linked in the arrival SRAM. The
entries behind the window form the chain, whose head and end are held in
registers. An exact match leaves its bucket list in one write taken from
the words that its walk has read. A matched entry in the chain is marked
in a 512-bit dead map and stays linked until a pass that holds the word
before it takes it out: the window refill at the chain head, a wildcard
walk or the background pass. A won wildcard entry is taken out of its
bucket by one of two engines, which walk the bucket to find the entry
before it.

An exact post walks its bucket list. A wildcard post searches the window in
one compare and walks the chain when nothing in the window matches. A walk
advances one entry a cycle. The link word read at one edge becomes the SRAM
address at the next, through bank select, the in-flight bypass and the port
arbiter, and this loop is not pipelined (section 10).

Insertions continue while a walk runs. The allocator alternates banks, and
both list tails are held in flops, so an insertion updates the old tail with
one write and no read. Insertion writes wait in a write buffer for each bank
and drain on cycles when the walk reads the other bank. The walk has
priority at the port, except that a full write buffer takes its bank's port
and the walk waits one cycle. After removals a walk can stay in one bank for
many entries, and without this exception insertions would stop and
``hdr_ready`` would fall.

Every macro sits behind a wrapper with its own clock gate (section 6) and is
simulated with the project's own model, in which a write replaces the word.
Read data is used only in the cycle after the read, or held in a flop.

4. Ordering
===========

Every partition handles its posts in post order, and wildcard candidates are
reserved until the decision ("UMQ Partition Interface", section 4). An exact
post that finds a match unlinks it at once. A post whose oldest eligible
entry is held for an earlier wildcard post answers at once for both
outcomes of that post's decision (``ANS_EITHER``), and the top resolves the
answer from its record of that post's winner. The in-flight bypass gives
every reader the newest value of any list word whose write has been issued
but not done, every held copy of a word follows each later write to it,
and a walk passes over dead entries and entries whose unlink is decided.
No insertion waits for an unlink at a list end: each builds its writes
from held words that already show the other's commit ("UMQ Match Partition
Design", section 5).

Sequence numbers are 16 bits wide and compared modulo 2^16. Header
acceptance stalls while the next number, counting a header accepted in the
same cycle, is 2^15 - 1 or more ahead of the oldest entry held. Every stamp
and stored number then stays strictly inside half the range.

One old header that no post matches would hold that stall for every host
context and could hang the NIC. The design therefore renumbers the store
well before the stall, by the rule of section 4.4 of the interface
specification. When the oldest entry falls 2^15 - 4,096 behind, the top
pauses both ingress streams and waits until the queued headers have been
inserted, no post is in flight and every partition is idle. It then
renumbers the entries with the command of section 6 of "UMQ Partition
Interface". Each partition offers its oldest entry not yet renumbered, and
the top gives the oldest of the four offers the next number from zero and
waits for that partition's next offer. Afterwards the next number is at most
2,048. The pause is bounded as in the following table, with ``res_ready``
and ``miss_ready`` high.

=========================================================  ==============
Phase                                                      Cycles
=========================================================  ==============
16 posts in flight, each walking up to 504 entries         about 8,100
2,048 entries, about 5 edges each                          about 10,300
total                                                      about 18,400
=========================================================  ==============

The interface specification bounds the pause at 20,000 cycles (section 4.4).

A hash-seed write waits at the header ingress until every older header has
been inserted and every older post has left the block. A post accepted at
the same edge as the write counts as later. The write is then applied if
no partition holds a header, and refused otherwise. Posts accepted at the
same edge as the write or later wait in the post queue until then and are
hashed again, so that an exact post is hashed with the seed of every
header that could match it.

5. Clocks, resets and modes
===========================

There is one clock, ``clk``. The mode ``func`` has a period of 1.25 ns
(800 MHz) with ``scan_en`` low, and the mode ``shift`` a period of 10 ns
(100 MHz) with ``scan_en`` high. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both. Setup is signed off at SS, 0.63 V and 100 C, and
hold at SS and FF.

``rst_n`` is synchronous and active low. It is registered at the top and
again at each partition, and the ready and valid output flops take ``rst_n``
directly. Every root gate is enabled while reset is active. The top's reset
register falls at the first edge at which ``rst_n`` is sampled low (edge 0)
and opens every root gate for edge 1, at which the partition reset registers
fall. The partition logic is reset from edge 2. One edge of ``rst_n`` low
would thus reach every flop, and the minimum reset length of 4 cycles holds
every flop in reset for four edges.

A reset discards every stored header, every post in flight and every pending
response. It clears the tracking table, the queues, the credits, the
windows, the free-entry sets, the configuration registers and the sequence
counter. The bucket-head initializer then clears all 256 words of each
partition's bucket-head macro. Other SRAM words keep their contents and are
never read before they are written again.

Each partition's ``busy`` resets to 1 and clears only when its initializer
has finished, so its clock runs through the release of reset and the clear.
Counted from the first edge at which ``rst_n`` is sampled high (edge r), the
partition reset registers rise at r + 1 and the 256 writes of the clear take
edges r + 2 to r + 257. ``busy`` falls at about r + 258 and is registered
in the top one edge later, and ``hdr_ready`` and ``post_ready`` rise at
about r + 260. Initialization takes at most 270 cycles, which leaves about
10 cycles of margin.

6. Clock structure
==================

The clock enters on the south edge of the middle column and runs to a root
at the die centre. Five root gates sit within 20 um of the root: one for each
partition and one for the top's own logic. The enables of every kind of gate
are listed in the following table.

============  ===========================================================
Gate          Enabled by
============  ===========================================================
partition p   the terms of section 7 of "UMQ Partition Interface"
top           ``hdr_valid``, ``post_valid``, the top's pending work, the two
              edges after each partition edge, reset and ``CONTROL[0]``
SRAM wrapper  the macro's chip enable or ``CONTROL[0]``
inferred      the load enable of the registers behind it
============  ===========================================================

A partition returns the entry index of an isolated header after the top has
finished its own part of the insertion. The top's gate therefore stays on
while any partition is busy and until that partition's last outputs have
been captured and used, or the free-index queue would empty and insertions
would hang. A partition that waits for a wildcard decision is not busy and
stops its clock.

SRAM chip enables are low on every cycle without an access, and the wrapper
gate then stops the macro's clock. The kit's Liberty charges 1.345 pJ on
each clock edge whatever the chip enable, so the 36 macros' clocks alone
would draw about 77 mW (36 x 2 x 1.345 pJ x 800 MHz) if they ran free.

The root gate enables are launched by flops beside the gates on the ungated
root clock, because the gates' clock arrives early. The one exception is
each partition's ``busy`` output, which reaches its gate straight from the
partition's flop. Only the enable flops, the reset registers and the four
ready and valid flops of the stream ports lie outside every gate (33 flops
at the top), far fewer than the 8% of flops that the target of at least 92%
behind a gate leaves.

Skew is at most 100 ps and insertion delay at most 595 ps through the
hierarchy, the late branches included. Both are measured on the flat
netlist of both levels with extracted parasitics, at SS and FF in both
modes. The sinks are the clock pins of every flop, every scan lockup latch
and every SRAM, at both levels and behind every gate. The clock pins of the
clock gates are not sinks, because the root gates are meant to be early.
A sink's arrival is taken midway between its early and late latency and
counted from the clock edge at the ``clk`` port, and a lockup latch counts
at its opening edge.

The two budgets are shared between the levels as in the following table,
at SS. The partition's share is counted from its ``clk`` pin, and the top's
from the ``clk`` port to its own sinks and to each partition's ``clk`` pin.
The top's tree places each partition's ``clk`` pin so that the middle of
the partitions' span of sinks meets the middle of the span of the top's own
flops and SRAMs. The partitions' span is the arrival at each ``clk`` pin
plus the register and SRAM arrivals that the partition's views carry for
each corner. The tree step can only estimate the spans on placement
parasitics, so the repair round measures them again on the routed top. It
then adds whole delay buffers (about 25 ps at SS and 15 ps at FF each)
ahead of every partition's ``clk`` pin, or takes out those that the tree
step added, to give the least span at SS and FF within the insertion limit.

The sinks other than the top's lockup latches then leave a window for the
latches, 10 ps inside both the skew limit and the insertion limit. Each of
the top's lockup latches that would open later than 10 ps before the end
of that window gets a clock buffer of its own, fed from a pin of the tree
within 40 um, or within 80 um where no nearer pin will do. The pin is chosen
so that its arrival, the buffer and 0.6 ps per um of wire to the latch open
the latch near the middle of the window. Latches within 10 um of each other
share a buffer. If any latch would still open outside the window, the round
stops before the block is routed again.

Inside a partition the tree builder balances the branches behind the clock
gates only coarsely. Once the tree is built, every gated branch whose
registers end outside the span of the ungated registers, widened by 5 ps on
each side, has its gate's clock pin moved to the pin of the ungated tree
within 25 um that brings the branch nearest the middle of that span. An
early branch with no such pin gets a buffer ahead of its gate.

=====================  ============  ================
Level                  Skew          Insertion delay
=====================  ============  ================
partition              60 ps         330 ps
top                    40 ps         265 ps to a partition pin, 595 ps to its own sinks
through the hierarchy  100 ps        595 ps
=====================  ============  ================

7. Scan
=======

Every flop is a scan flop (``SDFH*``), and the test enable of every clock
gate is driven by ``scan_en``. Each partition has four chains. Top chain k
runs from ``scan_in[k]`` through chain k mod 4 of partition k/4, and then
through one sixteenth of the top's own flops to ``scan_out[k]``. The sixteen
top chains are balanced within 10%. A lockup latch (``DLLx*``) is placed
wherever a chain crosses between gated branches with different insertion
delay, which includes the step from each partition into the top. The latch
at a partition's ``scan_out`` is placed beside the port. Every gate is on in
shift mode, so a latch can take its clock from any branch of the top's
tree, and the repair stage chooses the branch by its arrival (section 6).

8. Floorplan
============

The die is a 3:2 rectangle. The partitions sit in a 2x2 arrangement, and the
top occupies the middle column between the west and east pairs. A 10 um
channel between the north and south partitions on each side holds routing
and repeaters only. One partition layout is placed four times, as listed in
the following table.

===========  ========  ===========  ===============  ===============
Instance     Position  Orientation  Port edge        SRAM row
===========  ========  ===========  ===============  ===============
``u_part0``  NW        R0           east, to column  north die edge
``u_part1``  NE        MY           west, to column  north die edge
``u_part2``  SW        MX           east, to column  south die edge
``u_part3``  SE        R180         west, to column  south die edge
===========  ========  ===========  ===============  ===============

In its own frame the partition has its ports on the east edge and its seven
SRAMs in one row along the north edge. Every SRAM has its pins on its left
edge on M4, so neighbouring SRAMs are mirrored in pairs to share a pin
channel. From west to east the pairs are bank 0's key and bucket links, the
two arrival-link SRAMs of the alternating walk, and bank 1's bucket links
and key. The bucket-head SRAM faces east and has a channel of its own. The
window and post logic sit between the SRAM row and the port edge.

The SRAM nets leave a pin channel at its south end, the channel mouth, on
the vertical layers M3 (0.036 um pitch) and M5 (0.048 um pitch). The grid's
M5 straps take about 14% of M5, which leaves about 46 tracks for each
micron of width. Each channel is
the narrowest even number of microns that carries its nets on at most 40%
of those tracks. The rest is left for the M4 pin stubs, the vias down at
the mouth and the nets' spread to the logic. No cell but a well tap is
placed in a channel, so the nets keep their tracks and no flop there takes
its clock from a branch on the far side of an SRAM. The registers and
drivers at the SRAM pins sit just below the mouths. The channels are sized
in the following table.

==========================  ====  =====  ======  ====
Channel                     Nets  Width  Tracks  Use
==========================  ====  =====  ======  ====
bank 0 key, bucket links    214   12 um  548     39%
arrival links, banks 0, 1   158   10 um  457     35%
bank 1 bucket links, key    214   12 um  548     39%
bucket heads                75    6 um   274     27%
==========================  ====  =====  ======  ====

A 256x64 macro has 139 signal pins and the narrower ones 79 and 75. At
4 um the bucket-head channel would use 41% of its tracks. Each channel
counts the 2 um halo of each SRAM beside it, in which no row is placed.

The eight descriptor SRAMs sit in rows of four at the north and south ends
of the middle column, mirrored in pairs. The north row holds the NW and NE
partitions' descriptors and the south row the SW and SE ones. The centre of
the column holds the ingress pipelines, the tracking table, the wildcard
select, the egress and the root clock gates.

The pins are placed as in the following table.

=====================================  ==================================  =====
Pins                                   Edge                                Layer
=====================================  ==================================  =====
``hdr_*``                              west, centred on the west channel   M4
``res_*``                              east, centred on the east channel   M4
``miss_*``                             east, centred on the east channel   M6
``post_*``, ``clk``, ``rst_n``, scan   south edge of the middle column     M5
``umq_part`` signal ports              east edge in the partition's frame  M4
``umq_part`` supply pins               over the partition                  M6
=====================================  ==================================  =====

The east channel carries 244 result and miss signals, against 208 tracks on
M4 and 156 on M6 in 10 um. It is planned as a bus, with the result stream
(98 signals) on M4, the miss stream (146) on M6 and the drivers in the
middle column. Because the miss stream fills 146 of the 156 M6 tracks, the
channels hold no straps beyond the M7 straps that cross them, and
global-route overflow in them is checked at every run. Three rows on each
channel's centre line hold the repeaters of the long header, result and
miss nets. Their rails are fed only from the crossing M7 straps through
single-cut via stacks, which block about two M4 and two M6 tracks at each
strap. Global placement keeps logic out of these rows, so they hold only
repeaters, taps and the tie cells of the result's zero bits.

The main sizes are derived in the following table. They are first-cut
figures, to be recomputed from the first synthesis. A placed cell is taken
at about 0.12 um², from a tenth of the cells as scan flops at 0.36 um² and
the rest at about 0.09 um².

===================  ======================================================
Item                 Derivation
===================  ======================================================
Partition macros     2 x 702.2 + 2 x 375.1 + 3 x 351.1 = 3,208 um²
Partition cells      24,000 x 0.12 um² = about 2,880 um²
Partition core       (3,208 + 2,880) / 0.54 = about 11,270 um²
SRAM row             76.4 um of macros and four pin channels of about 9 um
Partition outline    114 x 100 um, 11,400 um² at 53% utilization
Middle column        4 x 16.72 um of macros and two pin channels of about
                     12.5 um, 92 um wide
Die height           5 + 100 + 10 + 100 + 5 = 220 um
Die width            5 + 114 + 92 + 114 + 5 = 330 um, 3:2
Top cells            14,000 x 0.12 um² = about 1,700 um²
===================  ======================================================

The utilization counts cells, taps and macros over the core. The 5 um band
at each die edge holds the pins and their buffers. The top's cells fill only
about a ninth of the middle column's free area.

The outlines are derived from the frozen RTL as in the following table.
The partition keeps the first cut's width to height ratio of 1.14, and its
die lies on the 0.054 um track pitch and the 0.27 um row height with a
1.08 um margin to the core. The top's die follows from two partitions
stacked with a channel of at most 10 um, and the middle column takes the
width that a 3:2 die leaves. The floorplan check fails a partition whose
starting utilization is above 54%.

===================  ======================================================
Item                 Derivation
===================  ======================================================
Partition start      6,105.4 um² of cells after the scan swap, 3,208.0 um²
                     of SRAMs and 45.5 um² of taps, 9,358.9 um² in all
                     (floorplan of run R7)
Partition core       9,358.9 / 0.54 = 17,331 um², rounded up to the grid:
                     140.616 x 123.66 um, 17,389 um², 53.8%
Partition outline    142.776 x 125.82 um, 17,964 um²
Die height           2 x 125.82 + 10 + 2 x 1.08 = 263.80 um, on the row
                     grid 263.79 um
Die width            1.5 x 263.79 = 395.685 um, on the track grid 395.712 um
Channel              9.99 um between north and south partitions
Middle column        395.712 - 2 x 1.08 - 2 x 142.776 = 107.998 um wide
===================  ======================================================

9. Power
========

The partition routes signals up to M5 and carries its grid and supply pins
on M6. The top routes signals up to M7 and has straps on M7, M8 and M9, and
M8 and M9 carry only power. Bumps on a 50 um pitch, alternating VDD and VSS,
cover the whole die (6.6 by 4.4 pitches) and feed M9. The SRAMs' supply
stripes on M4 are joined to the straps above by via stacks.

The IR-drop budget is derived in the following table. Static drop scales
with current, and the drops of the two levels add.

================================================  ===========================
Item                                              Figure
================================================  ===========================
requirement, at 1.25 x full-load power            3% per rail
same limit at full-load power                     3% / 1.25 = 2.4%
partition share, rows to the M6 pins              0.6%
top share, bumps to partition pins and top cells  1.8%
macro power per partition, every cycle accessed   2 x 1.5 + 5 x 0.9 = 7.5 mW
macro power of the top                            8 x 1.5 = 12 mW
macro power of the block                          4 x 7.5 + 12 = 42 mW
================================================  ===========================

Each 256x64 macro is taken at 1.5 mW and each narrower one at 0.9 mW, and
results that rest on these figures are estimates.

Standard-cell power is at most 12% of full load at idle and at most 35% at
quarter load, from final-netlist activity at the typical corner, with total
power reported beside.
Idle means no traffic, every root gate off and no SRAM enabled or clocked,
so leakage dominates. LVT is the main threshold, RVT and SLVT are left to
timing repair, and SLVT is at most 35% of cells. At the typical corner an LVT
NAND2x1 leaks 0.98 nW against 0.10 nW in RVT, so LVT throughout adds well
under 1 mW to the idle power of about 160,000 cells. The change took the
placed partition from -152.2 ps to +2.8 ps of setup slack (runs P4 and P5).

10. Timing budgets
==================

The port budgets of the top are given in the following table. The last
column is the time left inside the block after the external delay and the
setup uncertainty.

=================  =======================  =======================  =======
Port group         Input delay              Output delay             Inside
=================  =======================  =======================  =======
``hdr_*``          560 ps                   560 ps (``hdr_ready``)   660 ps
``post_*``         500 ps                   500 ps (``post_ready``)  720 ps
``res_*``          625 ps (``res_ready``)   625 ps                   595 ps
``miss_*``         680 ps (``miss_ready``)  680 ps                   540 ps
other, ``func``    625 ps                   625 ps                   595 ps
every, ``shift``   4.0 ns                   4.0 ns                   5.97 ns
=================  =======================  =======================  =======

The minimum delays are 0 ps. Ports are driven by ``BUFx2_ASAP7_75t_R`` and
loaded with 4 fF.

Port delays count from the clock at the register whose arrival lies nearest
the mean arrival of the level's registers. At the top, sign-off takes the
top's own registers, while the flat timing takes every register of both
levels, about three quarters of them in the partitions. Where the flat
reference arrives earlier, the top's repair round and hold step, which run
on the routed top, repair input hold against it. Each input's minimum delay
becomes the difference of the two means with a
negative sign, the partitions' registers counted through the arrival at
each ``clk`` pin and the register arrivals of the partition's views.

The walk loop runs from the clock of one link SRAM, through bank select, the
in-flight unlink bypass and the port arbiter, to the address pins of the
next. Its budget is derived in the following table. The macro figures are
derated by 10%, because the kit gives them in a typical-only Liberty view.

================================================  =========
Item                                              ps
================================================  =========
clock period                                      1,250
setup uncertainty                                 -30
SRAM clock to output, 218 ps x 1.1                -240
SRAM address setup, 50 ps x 1.1                   -55
skew and variation between the two SRAM branches  -35
left for logic and wire                           about 890
================================================  =========

The loop must close under the partition's M6 straps, and its logic sits in
the pin channels of the link SRAMs.

Every partition input goes to a flop through buffers only, and every output
comes from a flop ("UMQ Partition Interface"). A boundary path therefore has
a full cycle less about 60 um of wire between the partition's port edge and
the middle column. The partition's constraints give each port an input or
output delay of 625 ps, half the period, which leaves either side far more
than its buffers and wire need.

11. Verification
================

The reference model ``umq_ref_pkg`` and the self-checking bench are written
from the specification. The bench's scoreboard applies the model to the
transfers that it observes, so the expected outcome does not depend on the
design's timing. Its twelve runs take under 40 seconds together and are
listed in the following table.

=================  ===============================================  ===============================
Run                Traffic                                          Figure printed
=================  ===============================================  ===============================
``test=workload``  headers at 0.62 a cycle to the partitions in     ``partition_load_pct`` >= 90
                   turn, and posts at 0.62 a cycle, two in three
                   exact on a random stored header of each
                   partition in turn and every third a wildcard
                   on the communicator of every header
``test=idle``      none after initialization, then isolated
                   requests to idle partitions
``test=quarter``   a quarter of the workload's rates
``test=latency``   single wildcard posts resolved in the windows    ``wildcard_latency_cycles`` <= 10
``test=walk``      walks with headers arriving, one-bank case       ``walk_cycles_per_entry`` <= 1.0
``test=random``    random traffic, backpressure, entry reuse
``test=full``      full partitions, posts that free entries
``test=sequence``  stall boundary, a held header, renumbering
``test=config``    registers, seed writes beside headers and posts
``test=reset``     resets alone and in traffic, at 4 cycles
``test=collide``   bucket collisions, same-cycle header and post,
                   the Murphi models' counterexamples
``test=rate``      five load cases at one partition                 ``partition_cycles_per_op`` <= 2.0
=================  ===============================================  ===============================

``partition_load_pct`` is 100 x (headers + exact posts + 4 x wildcard posts)
/ (2 x cycles), counted over 4,000 cycles once 128 headers are stored and
posts have run for 200 cycles. Each wildcard post of the workload run
matches every stored header, so it takes the oldest header held. The
figure and its limit of 90% are those of this traffic alone. Other traffic
with a third of its posts wildcard can load the partitions less.
``partition_cycles_per_op`` is the largest, over the rate run's cases, of
the mean interval between operations accepted at the partition, from the
first to the last acceptance of a steady-state window divided by the count
less one. ``walk_cycles_per_entry`` is measured on walks whose entries
alternate banks, with headers arriving at the workload's rate for that
partition, and the one-bank case checks that insertions keep their rate.
The workload, idle and quarter runs give the activity for power.

Each macro model counts the clock edges that it takes with its chip enable
low, and every run fails on such an edge while ``scan_en`` is low and
``CONTROL[0]`` is clear, outside reset and the cycles around a ``CONTROL``
write. This checks the rule of section 6 that a macro's clock stops on
every cycle without an access.

The ordering rules of section 4 are model-checked in Murphi by three
models, which ``make model`` runs ("UMQ Protocol Models"). The messages
model holds the top and two partitions with two entries each and three
headers and posts, exact and wildcard, and treats an unexpected message as
an error. The list-pipeline model runs the lists of the partition before
the throughput change cycle by cycle, with both banks, the walk, an
insertion and an unlink. The change list-pipeline model runs one partition
of "UMQ Partition Throughput Change" cycle by cycle at five entries (six
in a second run with one post), with the window, the singly linked chain
and bucket lists, the dead map, the refill, the background pass, walk
take-outs, one bucket-unlink engine, three slots and two retire places.
The three models check that no header is lost or matched twice, that every
post gets the earliest eligible header in post order, and that nothing
deadlocks. The change model also checks that the chain and the bucket
lists stay in arrival order, that each write is built from a current
word, that no entry is freed twice, while linked or while a unit names it,
and that the dead entries always leave the chain. Each of its rule
switches for bypasses 2 and 3 and stalls 7, 11 and 12, and for the two
rules that the model added to the design, gives a counterexample when
cleared ("UMQ Protocol Models", section 6.4). Each counterexample became a
case of the partition unit bench.

The models do not yet cover the whole change. Section 13 of "UMQ
Partition Throughput Change" asks for a list model with renumbering,
reset, ``busy``, ``ANS_EITHER`` and its claims, two engines and decisions
at every offset from a compare to a walk's stop, and for a messages model
with ``ANS_EITHER``, the top's winner record and decisions sent only where
the resolved answer gives an entry. The change model leaves out
``ANS_EITHER``, claims, a walk's kept held entry, stall 9 and bypass 4,
renumbering, the hash-seed write, reset, ``busy`` and a second engine, and
bypass 6 and stalls 6 and 8 give no counterexample at its size ("UMQ
Protocol Models", sections 6.4 and 6.6). The messages model has not been
rebuilt for ``ANS_EITHER``. These parts of the built partition are checked
by the benches alone.

The installed ``signoff`` command checks both levels (configurations ``umq``
and ``umq_part``) in the modes ``func`` and ``shift``. The partition is
tested where it stands by the top's bench, and its power is that of
``dut.u_part0``. The partition unit bench runs as an extra bench of the
partition's sign-off, where its refill case holds most releases so that
list neighbours differ in one index bit. An extra bench does not count at a
release. The project's own scripts cover what the command does not
measure. They are listed in the following table with the target that runs
them.

===========================  ============================================================  ===============
Script                       Check                                                         State
===========================  ============================================================  ===============
four-state reset simulation  no control output unknown after reset (Icarus)                in CI
floorplan and scan rules     partition macros, keep-outs, pins, layers, chains, balance    in CI
channel overflow             global-route overflow in the top's channels                   top placement
partition unit bench         the partition's ports driven as the top drives them           in CI
scan shift simulation        a pattern passes through every chain of a level               make signoff
flat timing                  setup and hold across both levels in both modes               make signoff
power                        idle and quarter load against full load, no macro in idle     make signoff
clock tree                   skew and insertion delay through the hierarchy                make signoff
clock-gating coverage        share of flops behind a gate, through the root gates          make signoff
SLVT share                   share of SLVT cells at each level and in the block            make signoff
IR drop                      both levels together at most 2.4% at full-load power          make signoff
===========================  ============================================================  ===============

The following scripts were seen to fail on a bad input. The four-state
reset simulation fails on an RTL copy whose ``miss_valid`` has lost its
reset, and the command plants that fault in its faults check. The floorplan
check fails on a database with an SRAM turned and a scan input cut. The
gating check fails on a copy with one flop moved off its gate or a
partition's clock taken from the root clock, the SLVT check one cell past
35%, and the scan simulation on a chain cut or shortened by one flop.

A partition on its own has 91.23% of its flops behind its own gates (run
P2), because the flops that load on every cycle run straight from its clock
port. That port is driven by the partition's root gate, so the gating check
counts those flops as gated at the partition level and, at the top, checks
that every partition's clock pin is driven by a root gate.
