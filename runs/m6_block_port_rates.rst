=========================================================
Run M6: rates of cases Y8, X6 and X7 at the block's ports
=========================================================

The rates that the documents gave for cases Y8 and X7 of "UMQ Partition
Throughput Change" were measured by the partition unit bench (run M5),
which drives the partition's ports as the top would, with one run of Y8.
Run M6 measured these cases, and case X6 at 500 headers, at the block's
ports over several seeds, so that the interface specification and the
README can give figures that a user of the block sees. The bench is
``tests/char/block_char_tb.sv`` at commit 4539fe4, on the RTL of commit
6874f45. The run took 41 s, most of it the bench's build, with 44 runs
four at a time, and its command was the following::

   make block-characterise

Method
======

The bench drives ``umq`` through its ports only, with ``res_ready`` and
``miss_ready`` held high. Every header is aimed at partition 0 in a random
bucket through the hash fold with the reset seed, and the bench keeps the
stored headers in arrival order, so the first eight are the window and the
rest the chain. The cases are given in the following table.

============  ================================================================
Case          Traffic
============  ================================================================
``y8-tenth``  300 headers, then exact posts on random chain entries with a
              header for each, and a wildcard post due every 24 cycles whose
              only eligible header is the tenth chain entry, also with a
              header. A wildcard post that falls due is sent before the next
              exact post, so once the partition falls behind every exact
              post follows one. Operations (posts and headers accepted) are
              counted over the last 18,000 of 24,000 cycles
``y8-end``    as ``y8-tenth``, with the youngest header as the wildcard
              post's only eligible header, so every walk goes to the chain
              end
``x6``        500 headers, exact posts on random chain entries with a header
              for each for 6,000 cycles, ending with four posts ahead of their
              headers, so that headers wait for free entries at the end
``x7``        450 headers, 150 exact posts on random chain entries, then a
              wildcard post that matches nothing and walks the whole chain. A
              header arrives every second cycle from the post's acceptance to
              its miss and is dropped while the one before it still waits.
              The figure is the share of arrivals accepted
============  ================================================================

Each post's outcome is predicted from the order of transfers and checked
against the result or miss that arrives, descriptor and post ID included.
A run fails when nothing is transferred for 20,000 cycles. At the end of
each case ``OCCUPANCY`` is polled until it shows the headers held, and a
read accepted 1,000 cycles after the last transfer (the idle time of "UMQ
Interface and Programming Specification", section 6) must show them too.
A figure is printed only after these checks. Copies of the bench with a
wrong descriptor in its model and with an outcome that never arrives
failed on the first outcome and on the stall limit.

Results
=======

All 44 runs passed their checks (``44 figures of 44 runs, 0 failed``).
The summary lines were the following::

   CHAR X6 over 8 seeds: least 0.0836, greatest 0.0955, mean 0.09047, OCCUPANCY exact within 72 cycles
   CHAR X7 over 8 seeds: least 48.3, greatest 51.5, mean 50.14, OCCUPANCY exact within 12 cycles
   CHAR Y8-end over 14 seeds: least 0.013, greatest 0.0131, mean 0.01309, OCCUPANCY exact within 6 cycles
   CHAR Y8-tenth over 14 seeds: least 0.0343, greatest 0.0458, mean 0.03772, OCCUPANCY exact within 6 cycles

The figure of each seed is given in the following table, in operations a
cycle for Y8 and X6 and in headers accepted of headers arrived for X7.

====  ==========  ==========  ==========  ===================
Seed  Y8, tenth   Y8, end     X6, 500     X7
====  ==========  ==========  ==========  ===================
1     0.0361      0.0131      0.0955      105 / 207, 50.7%
2     0.0388      0.0131      0.0909      101 / 209, 48.3%
3     0.0360      0.0131      0.0941      102 / 208, 49.0%
4     0.0343      0.0131      0.0928      105 / 207, 50.7%
5     0.0357      0.0131      0.0896      105 / 207, 50.7%
6     0.0393      0.0131      0.0862      103 / 208, 49.5%
7     0.0348      0.0131      0.0836      105 / 207, 50.7%
8     0.0384      0.0131      0.0911      106 / 206, 51.5%
9     0.0359      0.0131
10    0.0393      0.0131
11    0.0458      0.0131
12    0.0344      0.0130
13    0.0407      0.0131
14    0.0386      0.0131
====  ==========  ==========  ==========  ===================

The X7 walks took 412 to 417 cycles from the post's acceptance to its
miss, over 292 live chain entries, and ``WALKS`` grew by 403 to 408, so
the walk read 111 to 116 words beyond the live entries. The Y8 end variant
gives nearly the same figure for every seed, because each walk over the
whole chain takes about 300 cycles and leaves room for about four
operations.

The figures of run M5 at the partition's ports and of run M6 at the
block's ports are given in the following table.

=========================  ==========================  ==============================
Case                       Run M5, partition's ports   Run M6, block's ports
=========================  ==========================  ==============================
Y8, tenth chain entry      0.038, one run              0.0343 to 0.0458, mean 0.0377
Y8, walks to the list end  not run                     0.0130 to 0.0131
X6, 500 headers, random    0.087, one run              0.0836 to 0.0955, mean 0.0905
X7                         111 to 119 of 196 to 200    48.3 to 51.5% accepted, mean
                           inserted (55 to 60%), five  50.1%
                           orders
=========================  ==========================  ==============================

No entry is freed while a walk read is in flight ("UMQ Partition
Throughput Change", section 5.5), so the headers accepted during an X7
walk follow the entries that are free when it starts. With 300 live
entries and 111 to 116 dead ones about 100 are free, and 101 to 106
headers were accepted. In run M5 the walks met 95 to 103 dead entries,
which accounts for most of the difference. Why more dead entries are
linked when the walk starts at the block's ports was not analysed.
Accepted headers bound the insertions from above, since up to three
accepted headers can still wait at the top when the walk ends.

After the last transfer ``OCCUPANCY`` showed the headers held within 72
cycles in every run. In X6 the last headers waited 6 to 72 cycles for
free entries. This is well inside the idle time of 1,000 cycles, but no
run set up the longest wait that the idle time is derived from, a dead
entry just behind the background pass in a full partition.

Not covered
===========

The bench runs outside CI and is not a bench of the sign-off. It uses
one partition and the reset seed, so the other partitions hold nothing
and their walks end at once. Y8 is run in the order of the partition
bench, with one wildcard post before every exact post once the partition
falls behind, and other orders of the same case were not measured.
