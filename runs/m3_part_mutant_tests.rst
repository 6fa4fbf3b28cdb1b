========================================
Run M3: a testbench check of SRAM clocks
========================================

Runs M1 and M2 left the partition's mutant check at 23 of 30 against the
bar of 26, with seven survivors and no traffic that shows any of them at
the ports. Two of them (draws 1 and 7) hold the clock gate of arrival SRAM
1 open, so the macro's clock runs on every partition edge whether or not
the SRAM is accessed. That breaks a rule of the UMQ Design Specification
(section 6): SRAM chip enables are low on every cycle without an access,
and the wrapper gate then stops the macro's clock, because the macro's
Liberty charges clock energy on every edge (design review finding B3). Run
M3 adds a check of that rule to the top's testbench and looks again for a
check of the specification that catches a third survivor. The RTL, the
layout and the draw were not changed.

Check
=====

Every macro simulation model counts the clock edges that it takes with
``ce_in`` low, in a package (``umq_macro_pkg``) that the testbench reads
at each falling edge. The bench thus sees the macro pins without a
reference into the design. The package sits in each of the three model
files behind an ``ifndef`` guard, because the flows compile the models in
different orders and without an include path, so every flow that compiles
the models (the command's bench, gate-level and mutant runs, the partition
unit bench, the four-state reset, scan and power simulations) compiles the
package with them.

The rule holds only in functional mode with ``CONTROL[0]`` clear. The bench
checks an edge when ``rst_n`` and ``scan_en`` have been at their functional
levels, the model's ``CONTROL[0]`` clear and no ``CONTROL`` write between
its acceptance and its response for more than eight cycles. The register
takes a write somewhere in that interval, and the partitions leave reset
two edges after ``rst_n`` rises. Each run prints the edges found and the
cycles checked, and the first such edge fails the run.

On the design every run passes with no such edge, as given in the
following table (``signoff run signoff/umq_part.toml --only design,bench``,
49 s).

=================  =============  ===============  ===========
Run                Edges in run   Cycles checked   Edges found
=================  =============  ===============  ===========
``test=workload``  5,077          5,061            0
``test=idle``      5,090          5,058            0
``test=quarter``   4,859          4,843            0
``test=latency``   2,932          2,916            0
``test=walk``      9,485          9,421            0
``test=random``    8,174          6,676            0
``test=full``      18,707         18,691           0
``test=sequence``  63,031         63,015           0
``test=config``    2,947          2,785            0
``test=reset``     12,163         11,761           0
``test=collide``   43,832         43,736           0
``test=rate``      8,833          8,753            0
=================  =============  ===============  ===========

The random and reset runs write ``CONTROL`` with random data, which is
why fewer of their cycles are checked. With mutant 1 or 7 on, the
command's mutant check fails the first run that it tries for each::

   BENCH FAIL 4 SRAM clock edges without a chip enable, CONTROL[0] clear (test config, edge 17)

Copies of the RTL with either mutant in arrival SRAM 1 of every partition
fail all twelve runs in the same way, at edge 17, the first edge that the
check covers, while the partitions still clear their bucket-head SRAMs.

Results
=======

The partition's mutant check before (run R2) and after the change::

   76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

   83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The draw is unchanged, and the check took 3 min 42 s on four threads. The
bar of 26 is still missed by one. At the top, ``make test`` passes (10 min
47 s on four threads), and
the top's draw stays at 27 of 30 and 18 of 20. Its mutant 19, which
inverts the test enable of the gate of bucket SRAM 1 of ``u_part0`` and
was set aside in run R2, is now caught by the same check.

The seven survivors of run M1 and their state after this run are given in
the following table.

====  ==========================================  ==========  ==============================================
Draw  Mutant                                      Run M3      Reason
====  ==========================================  ==========  ==============================================
1     arrival SRAM 1 enable term stuck at 1       caught      SRAM clock edges without a chip enable
      (``ce | force_on``)
7     test enable of that SRAM's gate stuck at 1  caught      as mutant 1
2     ``compare_valid_q`` stuck at 1 in           survived    changes only timing that the specification
      ``search_early``                                        leaves open (see below)
14    ``p2_from_head_q`` inverted                 survived    cannot change an output (run M1)
22    slot 2 term of ``pointer_on_gone`` stuck    survived    retires an entry early; no wrong answer reached
      at 0                                                    (runs M1 and M2)
25    ``aw_data[64]`` stuck at 0 in the own-word  survived    cannot change an output (run M1)
      snoop of the unlink engine
30    ``list_head_q[6]`` inverted in slot 0's     survived    the harmful refill start was not reached
      ``rf_head_gone`` compare                                (see below)
====  ==========================================  ==========  ==============================================

A third survivor
================

Run M2 found that mutants 2, 22 and 30 change the occupancy count and the
cycle at which an entry is offered again. The UMQ Configuration Packet Map
(section 4) fixes ``OCCUPANCY`` only while the block is idle, and the bench
already reads every register, each bit checked against the model, once the
block has been idle for 32 cycles. It does so in the idle, random, full,
config, reset and collide runs. None of the three differences lasts that
long: the retirement that mutant 22 brings forward and the window removal
that mutant 2 holds back both happen within a few cycles once the posts
have drained, and mutant 30 changes where a refill starts, not which
entries are allocated. The bench was also run on copies of the RTL with
mutant 2, mutant 30 and a stronger form of mutant 22 (the slot 2 term
dropped from all six compares of ``pointer_on_gone``) applied to all four
partitions. Every run passed, and only figures of timing differed from the
design's runs, as given in the following table.

======  ==================================================================
Mutant  Lines that differ from the design's runs
======  ==================================================================
2       workload: 1,610 exact and 804 wildcard posts in the window against
        1,602 and 801, load 91% as before; run lengths of random (-74
        edges), reset (+142) and collide (+24)
22      sequence: longest stall 10,129 cycles against 10,100, run 61,422
        edges against 63,031; run lengths of random (-49), reset (+296)
        and collide (-28)
30      none
======  ==================================================================

Mutant 2 makes every cycle of a walk with a wildcard waiting behind it
one in which a search can start, so window removals wait longer, and the
workload run takes slightly more posts in its window. The rates
and latencies that the specification fixes (load, wildcard latency, walk
rate, insertions during a walk) are unchanged, and the partition rate,
which the rate run measures but does not check, is 5.0 cycles an operation
for the design and the mutant against the requirement of 2.0. Section 3.7
of the partition design describes the mutant's behaviour, so no
specification rule was found that mutant 2 breaks.

Mutant 30 can give a wrong answer only when a refill starts from an empty
window whose list head is live, while slot 0 holds a gone entry whose
index differs from the head's in bit 6 alone. A directed case outside the
repository built that pair (a gone entry 0x040 in slot 0 and later
headers at indices that include 0x000), and 480 trials swept the delays
between the post that empties the window, the unlinks behind it and two
new headers. A probe
counted 1,102 refill starts from an empty window with the mutant on. The
mutated compare differed in 770 of them, always in the harmless direction
(a head under unlink taken as live, so the refill reads it, does not
append it and starts again). The list head was under unlink at every
start. In these trials the refill started in the cycle in which the window
emptied, before the unlinks of the removed entries were written, so the
harmful start was not reached, and every trial passed. No test was added
for mutants 2, 22 and 30.

Limits
======

The check covers the rule only where the bench knows the register's
value. The cycles around each ``CONTROL`` write, every reset and the eight
cycles after them are not checked, and ``scan_en`` is never raised in the
bench.
The command's gate-level runs of both levels were repeated on the
databases of run R2 (24 of 24 items each, no such edge in any of the 96
runs of either level), and its macros check passes with the new models.
The scan shift of both levels on run R2's databases, the four-state reset
check, the partition unit bench (eight seeds) and the configuration run of
the bench in Icarus pass as well. The power script's netlist simulation was
not run. Its file order was only linted, with the RTL in place of the
netlists.
