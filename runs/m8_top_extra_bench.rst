=====================================================
Run M8: the top's mutant draw with an extra top bench
=====================================================

On the frozen RTL the locked top bench caught 25 of 30 mutants and 13 of
20 in control logic (bars 26 and 14, run C2), so the top's mutant check
stood in the pending list. Nine of the twelve survivors lie in the
partition's list engine and window, which the locked bench reaches only
slowly through the top's ports. Run M8 adds a second bench of the top,
``tests/top/umq_extra_tb.sv`` (commit 14522cc), as an ``[[extra_bench]]``
of ``signoff/umq.toml``, and ran the function checks at commit ebfaf36::

   signoff run signoff/umq.toml --only bench,coverage,mutants -j 3 --out ...

The extra bench
===============

The bench drives only the block's ports and checks every result, miss
and configuration response against the reference model
(``model/umq_ref_pkg.sv``) in the order of the transfers, with held
outputs checked for stability under backpressure. Its three runs are the
following.

==================  =======================================================
Run                 Traffic
==================  =======================================================
``test=buckets``    CONTROL[0] set and cleared with the macro clock edges
                    counted in idle spells, then, in every partition, bucket
                    lists of 1 to 12 headers with wildcard and exact posts
                    that take the head, the middle and the tail, a sweep of
                    an exact post behind an unlink in the same bucket, and a
                    wildcard post with an exact post right behind it
``test=chains``     exact posts beyond the window in a shuffled order with
                    wildcard posts among them, and two partitions near 500
                    headers matched beyond the window with a header for each;
                    ``OCCUPANCY`` and the event counters read when idle
``test=random``     a small key pool over two buckets of every partition,
                    with wildcard posts and output backpressure from 10 to
                    100%
==================  =======================================================

The runs took 18,380, 20,658 and 30,970 edges with 1,123, 1,374 and
2,064 outcomes, and each ended in ``BENCH PASS``.

Results
=======

The check's lines were::

   PASS  bench        15 of 15 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 414 s
   FAIL  mutants      2 of 3 items passed, 1675 s
           fail pending/*: nothing fails under the pending row umq:mutants: remove the row
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release

The draw is 26 of 30 (86.7%) and 14 of 20 in control logic (70%), both
at their bars. The extra bench caught survivor 11 (``force_q`` of the gate
control inverted, by ``test=buckets`` through the macro clock count) and
survivor 101 (the pass grant of ``u_part3``, by ``test=chains`` through a
header stream stalled for 1,000 cycles). The pending row was removed at
commit ebfaf36. The whole check took 28 minutes at three threads.

Open
====

Survivors 2, 4, 28 and 30 of the whole draw and 93, 94, 100, 105, 110 and
111 of the control draw remain, each a gap of the benches that is listed
here and has no case yet. At a release the design's own bench binds,
and it catches 25 and 13, so ``signoff run --release`` on the top would
still fail its mutant check.
