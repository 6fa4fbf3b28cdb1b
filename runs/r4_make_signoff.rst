==========================================
Run R4: make signoff of commit c90a9a3
==========================================

Run R4 was ``make signoff`` from a clean checkout of commit c90a9a3, with
``build/`` a link to an empty folder and ``CORES=8``, started at 08:33
UTC. It is the first ``make signoff`` with the partition's clock gate
balancing (commit af411d8) and with the top's latch clock buffers of
commits ea73f79 and 2755b28. It stopped in the top's repair stage on a
fault of the round, which commit 4cc473d fixed, and was resumed in the
same folder at that commit, so that only the repair stage and the stages
after it ran again.

Partition
=========

The partition took 110 minutes from synthesis to its final report on 10
threads (router 88 minutes, 22,549 violations to 0 in ten passes). It is
run P10's partition exactly, although run P10 ran on 4 threads: the final
DEF and netlist are identical, and the SPEF differs only in its date
line. The final report gives::

   worst slack max 30.63
   worst slack min 8.76
   clock slow: first buffer 52.4 ps, 5140 registers 252.9 / 276.6 / 297.2 ps (min / mean / max), skew 44.3 ps, SRAMs 272.0 to 285.4 ps
   clock fast: first buffer 21.8 ps, 5140 registers 151.8 / 166.9 / 193.5 ps (min / mean / max), skew 41.7 ps, SRAMs 163.4 to 182.0 ps

so the partition's skew meets its 60 ps share with 15.7 ps to spare, and
the pending row ``partition_skew_share`` is removed. Its views give a
clock-to-output of 307.1 to 425.2 ps at SS (run R3: 308.2 to 422.9 ps).

Top up to routing
=================

The top was synthesized on the new partition views, so it differs from
runs T13 and R3 from synthesis on. Global routing gave setup +27.77 ps
(run R3: +21.27 ps), and the router went from 12,002 violations to 0 in
seven passes, in 46 minutes on 12 threads.

Repair stage
============

The round stopped at its first step after the input buffers::

   eco round before: setup 26.1 ps, hold -13.1 ps, slew violations 2
   eco round: 61 input ports buffered beside their pins
   Error: eco_round.tcl, 170 invalid command name "NULL"

The round lists the nets over its slew limit by the names that the timer
gives them and then looks each up in the database. For a net whose name
holds brackets, the two names differ (the database escapes the brackets),
the look-up returns no net, and the next call on it fails. Run R3's nets
over the limit had plain names. Commit 4cc473d takes each name from the
database object of the timer's net, for these nets and for the clock nets
over the clock slew limit. Its message gives the cause as the first top
with slew violations before the round, which is wrong, since run R3's
round split 13 such nets.

With the fix the round gave::

   eco round: 14 nets over 256.0 ps of slew, 14 buffers
   eco round: sinks from 420.3 to 502.6 ps, latches open from 412.6 to 510.3 ps
   eco round: 8674 tap points for 215 late lockup latches
   eco round: 82 clock buffers for 215 late lockup latches, which now open from 432.5 to 478.4 ps
   eco round after repairs, before routing: setup 26.1 ps, hold 12.0 ps, slew violations 0
   eco round: 421 cells added

The router took the 833
changed nets from 13,139 violations to 0 in seven passes, in 58 minutes
on 12 threads.

The hold step then read the routed result with extracted parasitics::

   eco hold before: setup -33.0 ps, hold 4.2 ps
   eco hold: hold8955 stays, hold 76.1 ps through it, 73.2 ps of its own, 0.0 ps given back
   eco hold: hold8954 comes out, hold 76.1 ps through it, 37.1 ps of its own, 0.0 ps given back
   eco hold: 1 hold buffers come out, 0 cells to SLVT, setup -33.0 ps, hold 4.2 ps
   eco hold: u_header_ingress.stage_desc[45]$_DFFE_PP_/D at 4.2 ps takes 1 buffers

As in run R3, the failing path runs from ``post_valid`` to the enable of
a root clock gate (``_41500_``) through two of the round's hold buffers in
series. The step took out the smaller one (37.1 ps), because without the
larger one (73.2 ps) the path would keep only 2.9 ps of hold, under the
step's 5 ps margin. The router took the 4 changed nets from 13,155
violations to 0 in seven passes, in 47 minutes on 12 threads, and the
final report gave::

   worst slack max -3.83
   tns max -3.83

with the worst path through ``hold8955`` (68.2 ps at SS) into ``_41500_``.
The step's threshold swap skips every path on which a buffer comes out,
on the assumption that the buffer's delay clears it. Here 37.1 ps came
back to a path at -33.0 ps, which by the step's own estimate leaves +4.1
ps, under its 5 ps setup margin, so the path should have been swapped as
well. After rerouting the path ended 7.9 ps below that estimate, and that
difference was not examined. The step prints the setup slack before its
changes are made, so its own line did not show the miss. The fix, not yet
made, is to swap cells on such a path until its slack plus the delay given
back reaches the margin, and to time the result in the apply step.

Sign-off steps
==============

The top's final stage ended at 13:30 UTC. The sign-off steps of ``make
signoff`` run in three rounds one after another, which would have taken
about 75 minutes more, past the time left in the session. So ``make
signoff`` was stopped there, and the same make targets were started by
hand: the partition's sign-off had already run beside the top's routing
(``make signoff-part CORES=3``, at 4cc473d on the same partition
database), and then the power analysis and IR, the top's sign-off, the
gating, SLVT, scan and reset checks ran side by side, and the flat checks
ran on the sign-off runs' netlists and parasitics as soon as the top's
sign-off had written them. The verdicts were::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL umq (not signed off): 27 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

The top's slack check failed on one item::

   fail setup/func/SS: -0.002451 ns (at least 0), post_valid to _41500_/ENA; 1 of 15187 endpoints miss, by 0.002451 ns in all

which is the path of the final report above, and it now stands in
``signoff/pending`` as ``umq:slack``. Every other timing item passed,
with hold at +7.3 ps at FF. The top's clocks (slew at TT included),
mutants (27 of 30), DRC, LVS, routing and IR checks passed. The
partition's only open item is its mutant draw (25 of 30, the same five
survivors as run R3).

The own checks gave the figures in the following table, against run R3.

==================================  ==================  ==================
Check                               R3                  R4
==================================  ==================  ==================
partition skew at SS, final report  68.7 ps             44.3 ps
top clock pin of a partition, SS    251.1 to 253.8 ps   231.2 to 233.0 ps
flat setup, SS ``func``             +27.4 ps            +15.1 ps
flat hold, SS / FF ``func``         +7.5 / +7.1 ps      +12.8 / +4.6 ps
flat skew, SS / FF ``func``         98.3 / 70.0 ps      76.6 / 62.3 ps
flat insertion delay, SS            520.8 ps            502.1 ps
quarter-load power                  46.09%              46.23%
idle power                          2.31%               2.26%
IR at the top, VDD / VSS            1.907 / 1.976%      1.901 / 1.984%
gating, SLVT, scan, reset check     pass                pass
==================================  ==================  ==================

``make flat-checks``, started again once the top's sign-off had ended,
gave the same figures and ``PASS flat checks``. The flat skew now has
23.4 ps to spare. The latest sinks at SS are top
flops (``u_status.oldest_seq``, 502.1 ps) and no longer a lockup latch;
the top's latches end at 497.5 ps. The earliest are partition flops
(425.6 ps). The flat setup check at SS passes on the same path with
+15.1 ps, where the sign-off gives -2.5 ps. The cause of that difference
was not examined.

The routed top of run R4 is shown below (``scripts/layout_picture.py`` on
its final database), in the colours of the README's picture.

.. image:: umq_route_r4.png
   :width: 600

What failed or was not run: the top's setup (one endpoint, above), the
quarter-load power (pending), the rate goal and the partition's mutant
draw (pending), ``make signoff``'s own ordering of its sign-off steps
(replaced by the hand-started steps above), ``make views`` on this run,
and ``signoff run --release``, because no level is without open items.
