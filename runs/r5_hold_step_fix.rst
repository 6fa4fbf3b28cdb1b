==============================================================
Run R5: the repair stage of run R4 again, with the hold fix
==============================================================

Run R5 is run R4's ``make signoff`` continued in the same folder at commit
fbdcb51, which changes only the hold step of the top's repair stage
(``flow/umq/eco_hold.tcl``). The stage hashes of every earlier stage were
unchanged, so both levels up to the top's routing are run R4's, and the
top's repair stage and final stage ran again on 12 threads. The
partition's sign-off ran at the same time on 3 threads, and the other
sign-off steps were started by hand side by side once the top's final
stage had ended, as in run R4.

Cause and fix
=============

In run R4 the hold step took one of two hold buffers in series out of the
path from ``post_valid`` to the enable of clock gate ``_41500_`` and then
left that path out of its threshold swap, on the assumption that the
buffer's 37.1 ps cleared it. By its own figures the path was left at +4.1
ps, under the step's 5 ps margin, and it ended at -2.5 ps in sign-off.
Commit fbdcb51 swaps cells on such a path as on any other until its slack,
with three quarters of the delay given back, reaches the margin. Only
three quarters is counted because the driver of a removed buffer then
drives its wire and loads, and in run R4 the 37.1 ps buffer gave back
about 29 ps once routed. Hold buffers and clock gates keep their
threshold. The step also prints a setup estimate, which commit 58e4430
corrected (below).

Before the run, the new step was tried on run R4's final database in a
scratch folder. It kept ``hold8955``, swapped five cells of the path
(``port_buffer_8854``, ``_29686_``, ``_29688_``, ``place4769`` and
``_29689_``) to their SLVT twins and estimated setup at +27.2 ps::

   eco hold before: setup -0.4 ps, hold 5.9 ps
   eco hold: hold8955 stays, hold 60.3 ps through it, 68.2 ps of its own, 0.0 ps given back
   eco hold: 0 hold buffers come out, 5 cells to SLVT, setup 27.2 ps estimated, hold 5.9 ps

The step's own extraction of that database reads setup at -0.4 ps, where
run R4's final report read -3.83 ps and its sign-off -2.45 ps. That
difference was not examined.

Flat setup against sign-off
===========================

Run R4's record left open why the flat setup check passed the same path
with +15.1 ps where the top's sign-off gave -2.5 ps. The port budgets are
taken from the mean clock arrival of the registers
(``at_mean_arrival``), and the reference register differs. The top's
sign-off sees only the top's registers and takes
``u_header_ingress.stage_key[35]`` at 506.6 ps, while the flat check sees
the partitions' flops as well and takes a flop of ``u_part1`` at 489.0
ps. The input delay of ``post_valid`` therefore starts 17.6 ps earlier in
the flat check, which is the whole difference (-2.45 + 17.6 = +15.1 ps).
The data and capture paths are the same in both reports.

Repair stage and final stage
============================

The round repeated run R4's exactly: 61 input buffers, 14 slew buffers,
82 clock buffers for 215 late lockup latches, and 421 cells in all. Its
reroute went from 13,139 router violations to 0 in seven passes, in 53
minutes on 12 threads. The hold step then gave::

   eco hold before: setup -33.0 ps, hold 4.2 ps
   eco hold: hold8955 stays, hold 76.1 ps through it, 73.2 ps of its own, 0.0 ps given back
   eco hold: hold8954 comes out, hold 76.1 ps through it, 37.1 ps of its own, 0.0 ps given back
   eco hold: 1 hold buffers come out, 8 cells to SLVT, setup 3.3 ps estimated, hold 4.2 ps
   eco hold: u_header_ingress.stage_desc[45]$_DFFE_PP_/D at 4.2 ps takes 1 buffers

The same buffer came out as in run R4, and eight cells of the two
``post_valid`` paths into the enables of ``_41500_`` and ``_41487_`` took
their SLVT twins. The third such path, at -0.1 ps before the removal, was
left as it was, since the removal gives it back enough. These two gates
are clock gates of the top's own logic (``ICGx1``, behind the top's root
gate), not root gates as run R4's record calls ``_41500_``. The
printed estimate of +3.3 ps was wrong: it started from the timer's worst
slack, which still holds the removed buffer's delay. Commit 58e4430 makes
the estimate count the removed buffers on every path. Run again on the
same database, the step chose the same ten repairs and printed +10.0 ps.
The router took the changed nets from 13,155 violations to 0 in seven
passes, in 47 minutes, and the final report gave::

   worst slack max 27.54
   tns max 0.00
   hold violation count 0

The top's clock is run R4's: its clock pin reaches a partition after
231.2 to 233.0 ps at SS, and its flops span 418.2 to 502.1 ps.

Sign-off
========

The partition's sign-off ran again at commit fbdcb51 on the same
database and gave run R4's verdict::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's first sign-off, at commit fbdcb51, failed its slack check on
the pending row alone::

   fail pending/*: nothing fails under the pending row umq:slack: remove the row
   SIGNOFF FAIL umq (not signed off): 27 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

Its timing figures were setup +28.9 ps at SS and hold +7.3 ps at FF in
``func``, with every other item of the check passing. Commit 804fea5
removed the row, and the top's sign-off was run again at that commit on
the same databases:

::

   PASS  slack        36 of 36 items passed, 100 s
   SIGNOFF OPEN umq (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

The top is now open only on the levels check, because the partition is
OPEN, and on the goals check, because of the rate goal. Its mutant draw
again caught 27 of 30, and DRC, LVS, IR and every clock item passed.
``runs/signoff.csv`` holds the figures of this run and of the
partition's.

The following table compares the two runs. The power, IR, gating, SLVT,
scan, reset and flat checks ran on run R5's final databases.

===================================  ==================  ==================
Check                                R4                  R5
===================================  ==================  ==================
top setup at SS, final report        -3.83 ps            +27.54 ps
top setup at SS, sign-off            -2.45 ps            +28.9 ps
top hold at FF, sign-off             +7.3 ps             +7.3 ps
top mutants                          27 of 30            27 of 30
flat setup, SS ``func``              +15.1 ps            +37.8 ps
flat hold, SS / FF ``func``          +12.8 / +4.6 ps     +12.8 / +4.6 ps
flat hold, SS / FF ``shift``         -                   +12.8 / +5.1 ps
flat skew, SS / FF ``func``          76.6 / 62.3 ps      76.6 / 62.3 ps
flat insertion delay, SS             502.1 ps            502.1 ps
quarter-load power                   46.23%              46.23%
idle power                           2.26%               2.26%
IR at the top, VDD / VSS             1.901 / 1.984%      1.901 / 1.984%
IR through a partition, VDD / VSS    1.772 / 1.872%      1.772 / 1.872%
SLVT share of the top's own cells    0.662%              0.687%
gating, scan, reset check            pass                pass
===================================  ==================  ==================

The eight swapped cells and the one hold buffer changed no figure of the
power, IR or clock checks at the precision printed. The routed top is
shown below (``scripts/layout_picture.py`` on its final database).

.. image:: umq_route_r5.png
   :width: 600

Views
=====

``make views RUN=R5`` wrote both hand-off sets in run R5's folder at
commit 804fea5 with a clean work tree, and ``make views-check`` passed on
them::

   umq view at SS: 250 outputs, latest clock to output 807.5 ps; 296 inputs, largest setup 793.1 ps
   umq_part ss setup                      191 ports, view less flat: mean   +0.0 ps, largest   +0.0 ps at cmd_valid (100.1 against 100.1)
   umq_part ss clock to output, earliest   77 ports, view less flat: mean  +18.6 ps, largest  +28.1 ps at occupancy[3] (371.8 against 343.7)
   VIEWS PASS

These sets are release 1.1. The database of the top was built at
fbdcb51, and 804fea5 differs from it only in a printed line of the hold
step and in the pending list.

What failed or was not run: the quarter-load power (pending), the rate
goal and the partition's mutant draw (pending), so neither level reaches
SIGNOFF PASS. ``make signoff`` did not run its own ordering of the
sign-off steps, which were started by hand as described above, and
``signoff run --release`` was not run, because no level is without open
items. The flat shift figures of run R4 were not kept, so the table has
none.
