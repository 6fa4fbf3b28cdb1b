===================================================
Run R1: release run, stopped at the partition route
===================================================

Run R1 was ``make signoff`` from a clean checkout of commit 3f0f51f, with
``build/`` a link to an empty folder and ``CORES=8``, as the release run of
both levels. Commit 3f0f51f pins each routing stage to the thread count of
the run it reproduces (partition 10 as in run P9, top route 12 as in run
T9, top repair 8 as in run T11), because the router repeats a result only
at a fixed count.

Up to the detailed route the run reproduced run P9 exactly. The
synthesized partition netlist differs from run P9's only in the source
paths of its attributes, and the global-route report is identical
(``worst slack max 40.14``, ``tns max 0.00``). The router's first two
passes ended at 22,469 and 6,372 violations, the counts of run P9.

The run was stopped after 92 minutes, in the router's third pass. Run T12
was routing beside it on 8 threads, and the partition's router ran 1.5
times slower than in run P9 (45 minutes for its first two passes against
29). With
the top's route and repair and the sign-off steps still to come, one after
another, the run would have ended after the time available. A release
run needs the machine to itself. No release has been made.

Sign-off steps
==============

Run one after another, the sign-off steps of ``make signoff`` take about
100 minutes. Commit e09d736 ran the two sign-off runs and the power
analysis side by side. A trial of that recipe on the databases of runs P9
and T12 took 39 minutes for those three, and 10 minutes for the checks
that followed (flat timing and clock tree, gating, SLVT, both scan
simulations and the four-state check, which all passed). It showed two
faults:

- The top's levels check failed (``no run of its own has judged this
  GDS``), because it reads the partition's verdict, and the partition's
  run had not yet written it.
- ``ir`` never ran, because it named ``power`` as a prerequisite and the
  power script fails on the quarter-load limit. It had been skipped in the
  same way when the steps ran one after another.

The recipe now runs the partition's sign-off beside the power analysis,
then the top's beside IR, gating, SLVT, scan and the four-state check,
then the flat checks (commit 2c501e2). IR reads the power script's files,
which are written even when a load misses its limit, and ``make power``
empties its folder first (commits 0f9632c and fd3acc9). This order has
not been run.

