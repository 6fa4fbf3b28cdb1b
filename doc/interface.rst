===========================================
UMQ Interface and Programming Specification
===========================================

UMQ stores message headers that arrive before a matching receive is posted
and answers each posted receive with the earliest stored header that matches
it. A post without a match leaves on the miss stream for the posted-receive
matcher. This document gives everything that is seen at the ports, so that
the block can be verified from it alone. The internal structure is in the
design specification.

1. Conventions
==============

There is one clock, ``clk``. Every stream is valid/ready. A transfer happens
at a rising edge of ``clk`` at which valid, ready and ``rst_n`` are all high.
A handshake at an edge at which ``rst_n`` is low is not a transfer, and its
content is discarded. Every valid and ready output of the block comes from a
flip-flop, so no output depends on an input in the same cycle. A sender must
hold valid and data stable until the transfer, and the block does the same
on its outputs.

Edges are counted from the edge at which a transfer happens (edge 0).

2. Ports
========

The ports of ``umq`` are listed in the following table.

=================  =====  =========  ============================================
Port               Dir    Width      Function
=================  =====  =========  ============================================
``clk``            in     1          core clock, 800 MHz
``rst_n``          in     1          synchronous reset, active low
``hdr_valid``      in     1          header stream valid
``hdr_ready``      out    1          header stream ready
``hdr_data``       in     144        header or configuration packet
``post_valid``     in     1          post stream valid
``post_ready``     out    1          post stream ready
``post_data``      in     144        posted receive
``res_valid``      out    1          result stream valid
``res_ready``      in     1          result stream ready
``res_data``       out    96         match result or configuration response
``miss_valid``     out    1          miss stream valid
``miss_ready``     in     1          miss stream ready
``miss_data``      out    144        unmatched post, as received
``scan_en``        in     1          scan shift enable, low in functional mode
``scan_in``        in     16         scan chain inputs
``scan_out``       out    16         scan chain outputs
=================  =====  =========  ============================================

3. Fields
=========

3.1 Match key
-------------

A match key is 64 bits. The block compares keys bit by bit and gives the
fields no other meaning. The usual MPI layout is the following.

==========  ========================
Bits        Field
==========  ========================
[31:0]      tag
[47:32]     source rank
[63:48]     communication context
==========  ========================

3.2 Header stream
-----------------

Each transfer on the header stream is one packet. Its kind selects how the
other fields are read.

============  =========================  =====================================
Bits          Header (kind 0)            Configuration packet (kind 1, 2)
============  =========================  =====================================
[63:0]        match key                  [15:0] register address, rest ignored
[127:64]      descriptor                 write data (kind 1), ignored (kind 2)
[129:128]     kind                       kind
[143:130]     ignored                    ignored
============  =========================  =====================================

The kind codes are given in the following table.

======  ========================  =========================================
Kind    Packet                    Answer
======  ========================  =========================================
0       header                    stored until a post matches it
1       configuration write       one response on the result stream
2       configuration read        one response on the result stream
3       reserved                  one response with the error bit set
======  ========================  =========================================

3.3 Post stream
---------------

============  ==============================================
Bits          Field
============  ==============================================
[63:0]        match key
[127:64]      ignore mask, a set bit excludes that key bit
[143:128]     post ID
============  ==============================================

A post whose ignore mask is zero is exact. Any other post is a wildcard
post. The post ID is returned with the result and is not interpreted.

3.4 Result stream
-----------------

============  ==============================================================
Bits          Field
============  ==============================================================
[63:0]        descriptor (match), register data (configuration)
[79:64]       post ID (match), register address (configuration)
[81:80]       type: 0 match, 1 write response, 2 read response, 3 reserved
              kind
[82]          error
[84:83]       partition that held the matched header (match), else 0
[85]          set for a wildcard post (match), else 0
[95:86]       zero
============  ==============================================================

A packet of the reserved kind 3 is answered with type 3, the error bit
set, zero data and the packet's register address field in [79:64].

The error bit is never set on a match result. On a configuration response it
is set for an unmapped address, a write to a read-only register, a refused
hash-seed write (section 6) and a packet of the reserved kind. The data of a
response with the error bit set is zero, except for a refused hash-seed
write, whose data is the unchanged seed.

3.5 Miss stream
---------------

``miss_data`` carries the 144 bits of the post exactly as they were received
on ``post_data``.

4. Matching
===========

4.1 Sequence and eligibility
----------------------------

Every header (kind 0) takes the next arrival sequence number when it is
accepted. Configuration packets take none. Every post is stamped at
acceptance, after any header that is accepted at the same edge. A header
accepted at the same edge as a post is therefore older than the post, and
a header accepted at a later edge is younger.

A stored header H is eligible for a post P when all of the following hold:

- H is older than P;
- ``(H.key ^ P.key) & ~P.mask`` is zero;
- no post older than P has matched H.

P matches the oldest eligible header, which is then removed from the store.
When no header is eligible, P leaves on the miss stream. The outcome of each
post is therefore fixed by the order of transfers alone, whatever the
block's internal timing. A stored header stays until a post matches it or
the block is reset.

4.2 Order of outcomes
---------------------

Each post has exactly one outcome: a match result on the result stream or
a miss on the miss stream. Outcomes leave in post order across both streams.
The outcome of a post is not offered (valid high) before the outcome of
every older post has been transferred, so backpressure on one stream also
holds the other.

Configuration responses leave on the result stream in the order of their
packets. The order between a configuration response and a match result is
free. A configuration packet is handled after every header accepted before
it has been given its sequence number, and before any header accepted after
it.

4.3 Capacity
------------

Each of the four partitions has 512 entries and holds at most 509
headers, so the block holds up to 2,036 headers. The partition and bucket
of a header follow from its key and the hash seed:

.. code-block:: text

   h         = key ^ seed
   f[15:0]   = h[15:0] ^ h[31:16] ^ h[47:32] ^ h[63:48]
   partition = f[9:8]
   bucket    = f[7:0]

``hdr_ready`` is low while any partition could overflow with one more
header, that is while a partition holds 509 headers, until a post matches
one of them. Configuration packets wait with the headers. ``hdr_ready``
also falls for short times while a partition cannot take insertions
quickly enough, and for one cycle after each accepted header while any
partition holds 508 headers or has a nearly full insertion queue. With no
traffic and no renumbering under way, ``hdr_ready`` and ``post_ready`` are
both high, unless a partition holds 509 headers.

Up to 16 posts can be in flight, counted from acceptance to the transfer
of their outcome. ``post_ready`` is low while 16 are in flight. A partition
takes at most four posts whose answers have not been taken, and the post
queue in front of the partitions has four places, so ``post_ready`` can
also be low with fewer than 16 posts in flight. This happens once four
posts wait for one partition's answers and the post queue behind them is
full, which posts that walk long lists reach with eight posts in flight.

4.4 Sequence renumbering
------------------------

Arrival sequence numbers are 16 bits wide and are compared modulo 2^16.
Every stored header and every post in flight must stay within 2^15 - 1 of
the next number to be assigned. When the oldest stored header falls
2^15 - 4,096 behind, the block pauses both ingress streams, waits for the
posts in flight to finish, renumbers the stored headers from zero in
arrival order and resumes. Up to three more headers can be accepted before
the pause, so it begins with the oldest header 28,672 to 28,675 numbers
behind. The pause lasts at most 20,000 cycles. The sequence register
(section 6) shows the renumbered value. Headers keep being accepted, after
the pause, however old the oldest header is.

4.5 Throughput and latency
--------------------------

The following figures are met with ``res_ready`` and ``miss_ready`` held
high.

=============================================  ===========================
Figure                                         Value
=============================================  ===========================
header stream                                  one transfer a cycle at most
post stream                                    one transfer a cycle at most
partition load                                 one insertion or one post
                                               every two cycles
walk rate beyond the window                    one entry a cycle while
                                               consecutive entries lie in
                                               different banks
wildcard post resolved in every window         outcome transferred within
                                               10 edges of acceptance
insertions into a partition while it walks     one every two cycles, in
                                               whatever banks the walked
                                               entries lie
=============================================  ===========================

The partition load figure counts a header and an exact post once and a
wildcard post four times, since it is searched in all four partitions. A
walk whose entries all lie in one bank gives up a cycle to each insertion
write that the bank's write buffer cannot hold, so it is slower than one
entry a cycle while insertions arrive, and insertions keep their rate.

A header matched beyond a partition's window leaves an entry that is
freed only when a pass along the list reaches it. The partition load and
insertion figures therefore do not hold in the patterns of the following
table, which are cases X6, Y8 and X7 of "UMQ Partition Throughput Change"
(sections 9.2 and 9.3). The rates are operations (headers and posts) a
cycle at one partition.

====  =============================================  ================================
Case  Pattern at one partition                       Measured
====  =============================================  ================================
X6    exact posts on headers beyond the window, a    one operation every two cycles
      header for each                                up to 256 headers, 0.481
                                                     operations a cycle at 320 and
                                                     0.087 at 500 (run M5), 0.084 to
                                                     0.096 at 500 at the block's
                                                     ports (run M6)
Y8    as X6 at 300 headers, with a wildcard post     0.034 to 0.046 operations a
      every 24 cycles whose oldest eligible header   cycle, and 0.013 when the
      is the tenth beyond the window, offered as     wildcard's walk goes to the end
      given below                                    of the list (run M6)
X7    a header every two cycles while a wildcard     44 to 55% of the arriving
      post walks past 292 headers beyond the         headers accepted during the
      window, after 150 of 450 headers were          walk, mean 49.5%, over 60 walks
      matched there                                  (run M7)
====  =============================================  ================================

In case Y8 each post and each header is offered only once the one before
it has been accepted, alternately a post and its header. A wildcard post
that falls due goes before the next exact post, at most one before each.
The listed rate holds only for this pacing. Posts offered back to back,
with headers offered beside them, can run slower, and no figure is given
for that pacing because no run has measured it.

5. Reset and initialization
===========================

``rst_n`` is synchronous and active low. It must stay low for at least 4
consecutive rising edges of ``clk``. Reset discards every stored header,
every post in flight and every pending response, and clears every register
of section 6 to its reset value. The next sequence number is then 0.

While ``rst_n`` is low, and during initialization after it rises,
``hdr_ready``, ``post_ready``, ``res_valid`` and ``miss_valid`` are low from
the first edge at which ``rst_n`` is sampled low. Initialization clears the
bucket heads of every partition and takes at most 270 cycles after
``rst_n`` rises. The first cycle in which ``hdr_ready`` or ``post_ready`` is
high can carry a transfer.

A reset applied in the middle of traffic takes effect at the first edge at
which ``rst_n`` is low. A transfer is never half taken: a handshake at that
edge is not a transfer (section 1).

6. Configuration registers
==========================

Registers are 64 bits wide and addressed by a 16-bit register address in
a configuration packet. The register map, with reset values and access, is
in the configuration packet map. A write response carries the register's
value after the write. A read response carries its current value.

The hash seed can be written only while every partition is empty. A
``HASH_SEED`` write waits at the header ingress until every older header
has been inserted and every older post has left the block. A post accepted
at the same edge as the write counts as later. The write is then applied
if no partition holds a header, and refused with the error bit set
otherwise. Posts accepted at the same edge as the write or later are held
until it has been applied or refused, and every header and post accepted
after the write is hashed with the seed that the response returns.

Event counters are 32 bits wide, count from reset and wrap. Each counts one
edge after its event. A counter read while traffic is in flight may or may
not include the items in flight. A counter read while the block is idle is
exact, and so is ``OCCUPANCY``. The block is idle once no header, post,
match result or miss has been transferred for 1,000 cycles. Configuration
packets and their responses may pass in that time. The time is set by the
longest wait of an accepted header for a free entry. With no traffic the
partition's background pass frees dead entries of its chain, and it meets
the dead entries that the waiting headers need within one pass over the
chain. The longest wait is derived in the following table.

=====================  ========================================  =========
Step                   Count                                     Cycles
=====================  ========================================  =========
live chain entries     509 headers less the window's 8, one a    501
                       cycle
dead entries           one for each header that can wait (hash   6
                       stage and insertion queue), two cycles
                       each
window refill          eight entries, two cycles each            16
free index             return to the top, insertion, status      about 15
                       register
total                                                            about 540
=====================  ========================================  =========

The idle time of 1,000 cycles leaves a margin of nearly two over this
wait.

7. Scan
=======

``scan_en`` is low in functional mode and high during scan shift. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. While ``scan_en`` is high,
every clock gate passes the clock and every flip-flop shifts. In functional
mode ``scan_in`` is ignored and ``scan_out`` carries no meaning.
