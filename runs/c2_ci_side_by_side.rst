=========================================================
Run C2: make ci with the flow beside the function checks
=========================================================

Run C1 measured ``make ci`` at 2,564 s at ``CORES=8``, with ``make test``
(934 s) and the flow through the partition's placement and the top's
synthesis run one after the other. Most of the flow runs on one thread,
so commit c4e6b24 runs it beside ``make test`` on two of the cores, and
``make test`` takes the other six (four for the top, two for the
partition). The first dry run of ``.ci/run`` from a clean clone with an
empty ``HOME`` failed at the top's synthesis::

   ERROR: File `.../build/umq/results/asap7/umq/base/1_1_yosys_canonicalize.rtlil' not found or is a directory
   make[1]: *** [Makefile:93: ci-flow] Error 2

The flow's sub-make had inherited the outer ``-j2``, and the flow's make
ran the canonicalization and synthesis goals at once. Commit 3b6d67d
gives the flow's sub-makes ``-j1``, as the top's build in ``make
signoff`` already has. Run C2 is the second dry run, on a clean clone of
3b6d67d, with the command below, while run R7's partition routed on ten
threads and run T16's top was routed globally on three::

   env -i PATH="$PATH" HOME=<empty folder> CORES=8 bash .ci/run

It ended with status 0 after 1,970 s (32.8 minutes), with every check as
in run C1 (the top's mutant check open at 25 of 30 and 13 of 20, the
partition's passing at 27 of 30 and 16 of 20, ``XCHECK PASS``). The times
of its steps, from the files each step wrote, are given in the following
table.

=======================================================  ==========  ========
Step                                                     Ends at     Time
=======================================================  ==========  ========
``make test``, partition (``-j 2``)                      915 s       915 s
``make test``, top (``-j 4``)                            1,226 s     1,226 s
partition synthesis (two cores)                          343 s       343 s
partition floorplan                                      548 s       205 s
partition placement and ``part-check``                   1,524 s     976 s
partition ``--early``                                    1,694 s     170 s
top views and synthesis                                  1,887 s     193 s
top ``--early`` and the four-state reset check           1,971 s     84 s
=======================================================  ==========  ========

The flow is now the longer branch. Its placement took 976 s here against
758 s on eight cores in run C1, partly because of the other runs' load.
CI remains above its aim of 20 minutes, and the miss stands in
``signoff/pending`` (``ci_time``). Not measured: a run of the new
arrangement on an otherwise idle machine.
