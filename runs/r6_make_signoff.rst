==========================================
Run R6: make signoff of commit dd86ad9
==========================================

Run R6 was one ``make signoff`` from a clean checkout of commit dd86ad9,
with ``build/`` a link to an empty folder, started at 19:15 UTC and run
to its end without a stop or a step started by hand. It is the first
uninterrupted ``make signoff`` since run R3. Commit dd86ad9 changes only
the order of the sign-off steps in the Makefile: the partition's sign-off
runs beside the top's build on three threads, as in runs R4 and R5 where
it was started by hand, then the top's sign-off, the power analysis and
the short checks run side by side, and the IR analysis and the flat
checks come last. The flow and the design are those of run R5.

Stages
======

The following table gives the time at which each stage ended (UTC).

==============================  ==========  ================================
Stage                           Ended       Notes
==============================  ==========  ================================
partition synthesis             19:16
partition placement             19:24
partition clock tree            19:28
partition detailed route        20:55       22,549 to 0 in ten passes, 81 min
partition final report          20:59       1 h 44 min from the start
top synthesis                   21:01       on the new partition views
partition sign-off              21:22       beside the top's build
top detailed route              21:54       12,002 to 0 in seven passes
top repair stage                23:30       two reroutes, 13,139 and 13,155 to 0
top final report                23:35
power analysis                  00:05       ``POWER FAIL`` (quarter load)
IR analysis                     00:17
flat checks, end of the run     00:23       ``make signoff`` exit 2
==============================  ==========  ================================

The whole run took 308 minutes (``real 308m25s``). The sign-off steps
took 48 minutes after the top's final stage, where run R4's record put
the earlier order at about 75 minutes. The only failed make step was the
power analysis::

   POWER FAIL quarter standard-cell power is over 35% of full load
   make[1]: *** [Makefile:104: power] Error 1

Results
=======

Both final layouts are run R5's exactly: the final DEF and netlist of
each level are identical to run R5's files. The partition's final report
gives setup +30.63 ps and no hold violation, and the top's gives::

   worst slack max 27.54
   tns max 0.00
   hold violation count 0

The top's repair stage made the same changes as in run R5 (421 cells in
the round, then one hold buffer out and eight cells to SLVT, with the
corrected estimate of +10.0 ps). The sign-off verdicts were::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN umq (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

The partition's mutant draw caught 25 of 30 and the top's 27 of 30. The
top's goals check fails only on ``bench_partition_cycles_per_op`` (5
against 2). Every timing, clock, DRC, LVS, routing and IR item of both
levels passed, with setup +28.9 ps at SS and hold +7.3 ps at FF at the
top. ``runs/signoff.csv`` was written again by both runs with the same
figures as run R5.

The following table gives the own checks of run R6 beside run R5.

===================================  ==================  ==================
Check                                R5                  R6
===================================  ==================  ==================
flat setup, SS ``func``              +37.8 ps            +37.8 ps
flat hold, SS / FF ``func``          +12.8 / +4.6 ps     +12.8 / +4.6 ps
flat hold, SS / FF ``shift``         +12.8 / +5.1 ps     +12.8 / +5.1 ps
flat skew, SS / FF ``func``          76.6 / 62.3 ps      76.6 / 62.3 ps
flat insertion delay, SS             502.1 ps            502.1 ps
quarter-load power                   46.23%              46.23%
idle power                           2.26%               2.26%
IR in the partition, VDD / VSS       0.359 / 0.346%      0.359 / 0.346%
IR at the top, VDD / VSS             1.901 / 1.984%      1.901 / 1.984%
IR through a partition, VDD / VSS    1.772 / 1.872%      1.772 / 1.872%
gating coverage, block               99.88%              99.88%
SLVT share, block                    2.409%              2.409%
scan shift                           4 and 16 chains     4 and 16 chains
four-state reset check               pass                pass
===================================  ==================  ==================

Since the layouts are run R5's, the hand-off views of release 1.1 are
those of this run as well, and ``make views`` was not run again. The
layout picture of run R5 (``scripts/layout_picture.py`` on its final
database) therefore shows run R6's top.

.. image:: umq_route_r5.png
   :width: 600

What failed or was not run: the quarter-load power (pending), the rate
goal and the partition's mutant draw (pending), so neither level reaches
SIGNOFF PASS and ``make signoff`` ends with exit status 2.
``signoff run --release`` was not run, because no level is without open
items.
