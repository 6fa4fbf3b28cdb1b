======================================================
Run M4: a refill case that catches partition mutant 30
======================================================

Runs M1 to M3 left the partition's mutant check at 25 of 30 against the
bar of 26, with survivors 2, 14, 22, 25 and 30, and looked for traffic at
the top's ports that shows one of them. Run M4 looked at the partition
itself, through its own ports. The RTL, the flow, the layouts and the draw
were not changed. Only the partition unit bench and the partition's
sign-off configuration changed (commits 8f4f728 and cd5d07c).

Port effects of the survivors
=============================

Copies of the RTL with mutants 2, 22 and 30 applied by hand were run
beside the design, and every output of ``umq_part`` was compared in every
cycle, in the partition unit bench (seed 1) and in the twelve runs of the
top's bench (``u_part0``). Every run passed on every copy. The first
difference was always a cycle of ``occupancy``, and for mutant 30 in the
unit bench a cycle of ``busy``, as given in the following table.

======  ==========================================  ========================================
Draw    Unit bench, first differing output          Top bench, runs with a difference
======  ==========================================  ========================================
2       ``occupancy`` falls one cycle late          workload, random, reset, collide
22      ``occupancy`` falls early                   random, sequence, reset, collide
30      ``busy`` falls one cycle late               idle, latency, full, config, collide
======  ==========================================  ========================================

"UMQ Partition Interface" bounds these events but fixes none of their
cycles. ``busy`` must cover pending work (section 5), at most two free
indices are outstanding (section 3), and the configuration map fixes
``OCCUPANCY`` only while the block is idle. The top relies on none of the
cycles above, so no rule was added to the partition interface, because a
rule on those cycles would have been written to fit the mutants. Mutants
14 and 25 were not examined again (run M1 found that they cannot change an
output).

The refill case
===============

Mutant 30 gives a wrong answer only when a refill starts from an empty
window whose list head is live while slot 0 holds a gone entry whose index
differs from the head's in bit 6 alone. The unit bench's new run
``+test=refill`` builds that pairing on purpose. It fills all 512 entries,
matches them all, and then returns only sixteen entries of bank 1 (0x100
to 0x107 and 0x140 to 0x147), holding the other releases, which the
partition interface allows. The allocator then hands out only those
sixteen, so list neighbours often differ in index bit 6 alone. Twenty
rounds of 200 commands over three keys empty the window often, and the
held entries are returned at the end. Answers are checked by the bench's
existing reference model, and the bench now stops at its first model error
(a wrong answer left the model out of step and the run hung).

The case passes on the design for all 300 seeds tried. On the copy with
mutant 30 it fails on 16 of 300 seeds, for example seed 16::

   ERROR cycle 11192: post slot 0: entry 257 seq 4465, expected 261 seq 4464
   BENCH FAIL 1 errors

A trace of one failure shows the cause. The mutated compare takes a gone
head in slot 0 for a live one and reads it again, which keeps slot 0 from
retiring. When that head's unlink is written, the new head is its bit-6
partner, the refill skips it, and a later wildcard post gets a younger
entry.

The unit bench runs as an ``[[extra_bench]]`` of the partition's sign-off
with three runs: ``+test=all +seed=1`` (the earlier bench), and
``+test=refill`` with seeds 16 and 21. To run there it no longer reads the
partition's internals. Its SRAM pin checks (no chip enable while the
partition clock is stopped, no macro edge without a chip enable) moved to
``tests/part/part_pins.sv``, which only ``tests/part/run.sh`` binds in.
The bench itself checks the macro clock edges through the models' own
counts. Each of the two rewritten checks was seen to fail on a copy of the
RTL (the wrapper enable forced high, and the wrapper enable without
``force_on``) and to pass on the design. Without a mutant the three runs
take 1.7 s and the top's twelve runs 4.0 s, against 40 s allowed.

Bounded model check of mutant 30's state
========================================

Run M2's harness (the partition with 16-word SRAM models, indices in bits
8, 6 and 2:0, no bucket-head clear) was asked for exactly the harmful
start as a cover: a refill that wants to start with the window empty and
the list head live, while slot 0 holds a gone entry whose index is the
head's with bit 6 inverted. ``abc bmc3`` ran on one thread with a depth
limit of 60 and 60 minutes for each run. The solver did not decide the
cover in any run, as given in the following table, so there was no trace
to replay.

=============================  =================================================
Run                            Result
=============================  =================================================
design, inputs free            no trace to step 22 (483 s), step 23 undecided
                               at 60 min
design, inputs narrowed        no trace to step 22 (418 s), stopped at 19 min
mutant 30, inputs free         no trace to step 22 (1,704 s), step 23 undecided
                               at 60 min
mutant 30, inputs narrowed     no trace to step 23 (3,096 s), step 24 undecided
                               at 60 min
=============================  =================================================

The directed case therefore came from a seeded search in the unit bench.
On the design a probe reached the state itself (seed 47, cycle 6533, head
0x147 live and slot 0 holding 0x107), and the answers stayed right.

Sign-off
========

The partition's sign-off on the layout of release 1.1 (run S16, commit
cd5d07c, build folder a copy of run R6's) caught 26 of 30, and the
partition was signed off::

   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS umq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Draw 30 and control draw 97 (``pointer_on_gone`` stuck at 0 in
``retire``) were both caught by ``part_tb.test=refill,seed=16``. The
figures that it recorded equal run R6's, so ``runs/signoff.csv`` is
unchanged. The mutant check before and after is given in the following
table.

==========================  ==================  ==================
Run                         All (bar 26)        Control (bar 14)
==========================  ==================  ==================
R6, commit dd86ad9          25 of 30            17 of 20
S16, commit cd5d07c         26 of 30            18 of 20
same, top's bench alone     25 of 30            17 of 20
==========================  ==================  ==================

The top's sign-off followed on the same copy (run S17, 26 min 53 s on ten
threads). Its levels check read the partition's verdict and passed, and
the top ends open on its rate goal alone::

   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN umq (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The partition's release run (run S18, ``--release`` with an output folder
of its own, 23 min 41 s on four threads) does not count the extra bench
and fails on the mutant check alone::

   FAIL  mutants      1 of 2 items passed, 1410 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL umq_part (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Limits
======

- At a release only the top's bench counts, and the draw stays at 25 of
  30. The refill case needs hundreds of held releases, which the top's
  bench cannot give through the top's ports, so it could not move there.
- The refill case is seed-picked. About 5% of seeds catch mutant 30, and a
  change of the partition's timing can move the catch to other seeds.
- The SRAM pin checks that read the partition's internals now run only in
  ``tests/part/run.sh``, outside the sign-off. The bench's own check of
  macro edges with ``force_on`` set allows seven edges either way.
- Mutants 2 and 22 survive. No check was added that the outputs hold while
  ``busy`` is low with a free-running clock, and the walk held on one entry
  for five cycles that mutant 22 needs to give a wrong answer was not
  searched for. Mutants 14 and 25 and control survivors 106 and 109 were
  not examined.
