==============================
UMQ Configuration Packet Map
==============================

The block's registers sit in the top and are reached by configuration
packets on the header stream. Each packet is answered by exactly one
response on the result stream, as "UMQ Interface and Programming
Specification" describes in sections 3 and 6. Registers are 64 bits wide,
and every bit that the map does not name reads as zero and ignores writes.

1. Packets
==========

A configuration packet is a header-stream transfer of kind 1 or 2. Its
fields are listed in the following table.

==============  =================================================
Bits            Field
==============  =================================================
[15:0]          register address, decoded on all 16 bits
[63:16]         ignored
[127:64]        write data (kind 1), ignored (kind 2)
[129:128]       kind: 1 write, 2 read, 3 reserved
[143:130]       ignored
==============  =================================================

Configuration packets take no sequence number. They leave the header
ingress in order with the headers around them, so a ``SEQUENCE`` read
counts every header accepted before the packet and none accepted after it.

2. Register map
===============

The registers are listed in the following table. Addresses that the table
does not list are unmapped.

=========  ===============  ======  =======================  ==============  ===============================================
Address    Name             Access  Reset                    Field           Contents
=========  ===============  ======  =======================  ==============  ===============================================
0x0000     ``ID``           RO      0x554D_5100_0001_0000    [63:0]          block identification (``UMQ``) and version 1.0
0x0001     ``CONTROL``      RW      0                        [0]             force every root and SRAM clock gate on
0x0002     ``HASH_SEED``    RW      0                        [63:0]          hash seed, written only while every partition
                                                                             is empty
0x0003     ``SEQUENCE``     RO      0                        [15:0]          next arrival sequence number to be assigned
0x0004     ``OCCUPANCY``    RO      0                        [16p+9:16p]     entries allocated in partition p (p = 0 to 3)
                                                                             and not yet released
0x0010     ``HEADERS``      RO      0                        [31:0]          headers (kind 0) accepted
0x0011     ``POSTS``        RO      0                        [31:0]          posts accepted
0x0012     ``MATCHES``      RO      0                        [31:0]          match results transferred
0x0013     ``MISSES``       RO      0                        [31:0]          misses transferred
0x0014     ``WILDCARDS``    RO      0                        [31:0]          wildcard posts accepted
0x0015     ``WALKS``        RO      0                        [31:0]          link words read by bucket and arrival-list
                                                                             walks, in every partition
=========  ===============  ======  =======================  ==============  ===============================================

A reset returns every register to the value in the table.

3. Responses
============

A configuration response uses the fields of the result stream as in the
following table.

==============  ============================================================
Bits            Field
==============  ============================================================
[63:0]          register data, as the response code table gives it
[79:64]         register address, as received
[81:80]         type, equal to the packet's kind (1, 2 or 3)
[82]            error
[95:83]         zero
==============  ============================================================

The data and the error bit of every case are given in the following table.
A refused packet changes no register.

==================================================  =====  =====  ===================================
Packet                                              Type   Error  Data
==================================================  =====  =====  ===================================
read of a mapped register                           2      0      current value
write to ``CONTROL``                                1      0      new value, bit 0 of the write data
write to ``HASH_SEED``, every partition empty       1      0      new seed
write to ``HASH_SEED``, an entry held (refused)     1      1      unchanged seed
write to a read-only register (refused)             1      1      zero
write to an unmapped address (refused)              1      1      zero
read of an unmapped address (refused)               2      1      zero
kind 3, any address (refused)                       3      1      zero
==================================================  =====  =====  ===================================

4. Register behaviour
=====================

``CONTROL[0]`` holds the five root clock gates and the clock gate of every
SRAM wrapper enabled. It serves debug and power comparison and changes no
outcome. The clock gates that synthesis infers from register load enables
are part of the function and follow their enables whatever the bit.

A ``HASH_SEED`` write waits at the header ingress until every older header
has been inserted and every older post has left the block. A post accepted
at the same edge as the write counts as later. The write is then applied
if no partition holds a header, and refused otherwise. Headers accepted
after the write are hashed with the seed that the response returns.

``OCCUPANCY`` counts an entry from its insertion until its descriptor has
been read after a match, so it can exceed the headers held while match
results are in flight. The release reaches the register a few edges after
the read, so a read accepted up to one edge after a match result's
transfer may still count its entry, and one accepted two or more edges
after it never does. An accepted header is counted only once it has been
inserted, and it can wait for a free entry after the last transfer. Read
while the block is idle ("UMQ Interface and Programming Specification",
section 6), ``OCCUPANCY`` equals the number of headers held in each
partition. The ``SEQUENCE`` value after a renumbering is the renumbered
one.

The six event counters are 32 bits wide, count from reset and wrap. Each
counts one edge after its event, so a counter read while traffic is in
flight may or may not include the items in flight, and a counter read while
the block is idle is exact. ``WALKS`` depends on the window contents and is
checked only as zero after reset and growing during walks.

5. Verification
===============

The testbench's configuration run (``test=config``) reads every register
after reset, reads and writes eight unmapped addresses, writes every
read-only register and sends two reserved-kind packets, all with the
ignored bits filled at random, and then reads every register again to show
that nothing changed. It writes ``CONTROL`` with bit 0 clear and set
around traffic, writes the seed directly behind a header (refused), while
empty (applied), at once before a header and an exact post for the same
key under 17 seeds, and behind 16 headers of one partition with posts for
them queued behind the write (refused). The reference model gives the
expected response of each packet from the transfer order alone.
