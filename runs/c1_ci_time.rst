=====================================
Run C1: time of make test and make ci
=====================================

``make test`` ran the partition's configuration with its lock, design and
coverage checks only, so no landing judged the partition's mutant draw,
which counts the partition unit bench. Its bench and mutant checks were
added, and run C1 timed ``make test`` in three arrangements and then
``make ci`` whole, at ``CORES=8`` on the RTL and benches of commit
6874f45. The machine has 15 cores and was shared with other flow runs, so
each time below is given with the mean one-minute load average over its
run, which includes the run's own jobs.

Function checks
===============

At ``-j 8`` the top's run kept 6.1 cores busy on average and the
partition's 5.5 (processor time over wall time). The two levels were
therefore also started side by side, with the eight cores split between
them. The times of each check, as ``signoff`` prints them, are given in
the following table. The checks of one run overlap, so a run takes about
as long as its mutant check.

====================  ======  ======  =========  =======  ============  ====
Arrangement           Level   Bench   Coverage   Mutants  make test     Load
====================  ======  ======  =========  =======  ============  ====
one after the other   top     55 s    66 s       711 s    1,054 s       10.2
(``-j 8`` each)       part.   74 s    116 s      339 s    (sum)         6.5
side by side          top     90 s    102 s      1,025 s  1,028 s       11.6
(``-j 5`` and ``3``)  part.   166 s   249 s      666 s
side by side          top     82 s    94 s       908 s    927 s         12.6
(``-j 6`` and ``2``)  part.   366 s   369 s      924 s
====================  ======  ======  =========  =======  ============  ====

The split of six cores to the top and two to the partition ends both
runs within 16 s of each other and saves 127 s against one level after
the other, although it ran under the higher load. ``make test`` now gives
the top three quarters of ``CORES`` and the partition the rest. The design
check took 8 to 12 s in every run. The verdicts were the same in every
run. The partition's mutant check passes (27 of 30, and 16 of 20 in
control logic, seven survivors), and the top's fails at 25 of 30 and 13
of 20 and is open in ``signoff/pending``.

make ci
=======

``make ci CORES=8`` from an empty build folder ended with status 0 after
2,564 s (43 minutes). The steps are given in the following table.

===========================================  ========
Step                                         Time
===========================================  ========
``make test`` (both levels side by side)     934 s
partition synthesis                          368 s
partition floorplan                          177 s
partition placement                          758 s
floorplan and scan rules                     9 s
``signoff run --early``, partition           92 s
top views and synthesis                      178 s
``signoff run --early``, top                 45 s
four-state reset check                       3 s
===========================================  ========

The mean load was 12.5 during ``make test``, 7.4 during the partition's
synthesis, 6.0 during its floorplan, 6.2 during its placement and 7.4
over the later steps.

The requirements aim at 20 minutes for CI. The partition's flow through
placement takes 21.7 minutes alone, so the aim is missed whatever the
function checks take, and the miss stands in ``signoff/pending``
(``ci_time``).

A copy of the checkout whose partition unit bench fails its run
``test=refill,seed=21`` was given to ``make test``. The partition's bench
check passed, because it runs the top-level testbench alone, and its
coverage and mutant checks failed on that run:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 349 s
           error run: run test=refill,seed=21 of part_tb does not pass: BENCH FAIL 1 errors, ...
   ERROR mutants      0 of 1 items passed, 358 s
   SIGNOFF FAIL umq_part (not signed off): 3 passed; failed: coverage, mutants; ...
   make[1]: *** [Makefile:47: test-part] Error 1

The top's run went on to its end (``SIGNOFF PARTIAL``, 910 s for its
mutant check), and ``make test`` then exited with status 2. The lock
check of that copy compared the locked files and passed in both runs.

Not checked: each arrangement was timed once, so the spread between
repeats is not known, and ``CORES`` other than 8 was not timed. The lock
check had no locked copy to compare in the timed checkout and was not
applicable there, and ``make test`` was not timed as it stood before the
change.
