=================================================================
Run P13: the partition on the frozen RTL, with a shorter flow
=================================================================

Run P13 built the partition of the frozen RTL (commit 6874f45) on the
outline of the 54% start from synthesis to its final stage, stage by
stage in the main checkout's build folder (``make part-cts`` and then
``make part-final NUM_CORES=14``), at commit be1b6d4. It tries the three
flow changes that run R7's figures called for, judged first at global
route:

- the repair aim after the tree and at global route is 20 ps instead of
  40 ps, because run R7's repair after the tree ran 521 iterations in an
  hour and stopped at +29.7 ps;
- global route holds back 45% of the M2 tracks and 20% of M3 (before
  10% and 5%), so that horizontal routes move from M2 to M4, since most
  of run R7's router violations were on M2 and global route had left M5
  at 3%;
- the router runs on 14 threads, since nothing else runs beside it in
  ``make signoff``.

The third change of run R7's record, scan chains ordered by clock
branch, was not made: the chains already follow the clock branches, with
a lockup latch at each change (``scan_stitch.tcl``), and the hold buffers
at SI pins come from skew between the leaf buffers of one branch.

Global-route cuts
=================

The cuts were chosen by global routing run P12's placed database (the
same netlist and placement as run P13's, which placed to -11.68 ps as
before) with five sets of cuts, without repair. Only global routing and
its congestion report ran; the demand is in routing tracks.

==========================  =======  =======  =======  ======  =========  ===========
Cuts M2 / M3 / M4 / M5      M2       M3       M4       M5      Length     Extra passes
==========================  =======  =======  =======  ======  =========  ===========
0.10 / 0.05 / 0.10 / 0      208,429  239,605  113,529  10,470  416,451    1
0.45 / 0.20 / 0.10 / 0      143,860  227,191  175,816  28,494  420,125    2
0.45 / 0.30 / 0.10 / 0      142,729  216,830  177,312  38,890  420,436    2
0.60 / 0.20 / 0.10 / 0      107,212  231,181  208,291  35,705  425,488    4
0.60 / 0.35 / 0.15 / 0      108,298  209,742  205,374  67,910  434,022    9
==========================  =======  =======  =======  ======  =========  ===========

Every set ended without overflow. The two sets with an M2 cut of 0.60
needed four and nine extra passes to remove overflow, so they would have
little room for the buffers that the tree and the hold repair add. The
set of 0.45 and 0.20 takes 31% of the demand off M2, needs no more passes
than the old set, and became the flow's setting.

Stages
======

The following table gives the time at which each stage ended (UTC) and
its length from the stage's own log.

===============  =====  ==========  ============================================
Stage            Ended  Length      Result
===============  =====  ==========  ============================================
synthesis        01:35  5 min       45,504 cells, as run R7
floorplan        01:37  2 min
placement        01:53  16 min      setup -11.68 ps, TNS -89.3 ps, as run P12
clock tree       02:44  51 min      setup repair 1,200 passes to +20.3 ps, then
                                    2,607 hold buffers; +19.4 ps after
                                    legalization, no hold miss; skew 37.9 ps,
                                    registers 328.1 to 365.9 ps at SS
global route     04:05  81 min      setup +20.03 ps, no hold miss, 54 setup
                                    and 376 hold buffers (71 minutes of hold
                                    repair), no overflow
detailed route   05:58  1 h 53 min  0 violations after eight passes, no antenna
                                    violation
repair           06:00  3 min       extracted setup -33.9 ps, 155 cells to
                                    SLVT, +10.3 ps
final            06:12  12 min      setup +10.30 ps, hold +30.6 ps (SS) and
                                    +10.8 ps (FF), no slew violation
===============  =====  ==========  ============================================

The repair after the tree still took 39 minutes: its setup passes ran to
1,200 and ended at +20.3 ps, against 521 passes and +29.7 ps in run R7. The tree is run R7's exactly (same registers' arrivals and skew).
Global route came out with the demand of the trial above plus the tree
and the repair buffers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              269722        146013           54.13%             0 /  0 /  0
   M3              504577        231927           45.96%             0 /  0 /  0
   M4              433754        193935           44.71%             0 /  0 /  0
   M5              478842         39608            8.27%             0 /  0 /  0

The global-route stage spent 71 of its 81 minutes in hold repair: at
global route the SRAM pins (``wd_in``, ``addr_in``) missed hold by up to
28.2 ps at 354 endpoints, which the repair after the tree, on placement
parasitics, had seen as met. Each step of that repair legalizes the
placement and routes the changed nets again. The lower aim therefore
saved 22 minutes in the tree stage and none at global route.

Detailed route
==============

The router's passes left 23,235, 6,116, 5,356, 341, 18, 3, 3 and 0
violations (the first four took 22, 31, 29 and 16 minutes on 14 threads,
the rest under five minutes each), against 29,964, 7,807, 6,630, 508,
109, 11, 9 and 9 in run R7 on ten threads. The first pass still left most
of its violations on M2, where pin access sets the count more than the
routes that cross it::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1154      0    302      0    251      0     16
   Metal Spacing      122    492      0   2305      0    876      0     60
   Recheck             14   2698      0   1679      0    428      0     52
   Short                0   1594     59    631     23   1089     15     53
   eolKeepOut           0   6495      0    955      0   1246      0     57

The last three violations, for two passes, were M3 spacings between
signal wires and the VSS via stacks of the grid. From the start of
synthesis to the final database the partition took 4 h 42 min, against
4 h 12 min to the end of global route alone in run R7.

Extracted, the routed partition lost 54 ps against global route::

   eco before: setup -33.9 ps, hold 10.8 ps, slew violations 18, capacitance violations 0
   eco: 155 cells to SLVT
   eco after: setup 10.3 ps, hold 10.8 ps, slew violations 18, capacitance violations 0

The worst path before the repair ran from ``u_list.ps_data_entry_q[0]``
to the address of ``u_arrival_sram1`` (-33.9 ps), then from
``u_list.chain_head_q[1]`` to ``u_list.rf_word_q`` (-15.1 ps). The loss
of run P6 on the SRAM address paths is therefore still there, and the
20 ps aim leaves the final database at +10.3 ps, where run R6 had
+30.6 ps. The final report's own count of slew violations is 0 at its
corner; the repair step counted 18 over both corners.

Sign-off and own checks
=======================

Run S19 is ``signoff run signoff/umq_part.toml -j 3 --record`` on run
P13's final database, started by ``make signoff`` at commit c74cfc1
beside the top's build. Timing passes at every corner in both modes
(setup +10.3 ps at SS, hold +10.8 ps at FF and +25.9 ps at SS in
``func``), and so do LVS, equivalence, routing, the grid and the
placement. The electrical check fails on one net::

   FAIL  electrical   11 of 13 items passed, 928 s
           fail slew/func/FF: 18 pins over; worst _75120_/B 0.3353 ns (at most 0.32), _75121_/A2 0.3353 ns (at most 0.32)
           fail slew/shift/FF: 18 pins over; worst _75120_/B 0.3353 ns (at most 0.32), _75121_/A2 0.3353 ns (at most 0.32)

The net is ``net7163``, a BUFx10 (``place7168``) that the placement's
repair put in front of 74 gates of the window's key compare. Its far
pins read 318 ps at SS and TT and 322 to 335 ps at FF in sign-off's
extraction, so the slew is the wire's and not the driver's. The routed
database needs that net split, as the top's repair round does for nets
over 80% of the limit, followed by the final stage and a new sign-off.
It was not made in run P13.

The clock check fails too, on the clock-pin slew at TT::

   FAIL  clocks       8 of 10 items passed, 3187 s
           fail slew/func/TT: 69.595 ps (at most 60), u_list.p2_bucket_q[3]$_DFFE_PP_/CLK; 7 of 6011 pins over

Seven register clock pins are over the 60 ps limit, the worst at 69.6
ps, the case that the top's repair round mends by putting the far sinks
of a leaf net behind a clock buffer of their own. DRC passes (3 of 3).
The gate-level simulation and the mutant draw had not ended 56 minutes
after the run's start, when the record was written, so run S19 has no
verdict here.

The project's own checks that need only the partition passed on run P13's
final database: clock gating (5,877 of 5,877 flops behind a gate),
the SLVT share (1,694 of 48,860 cells, 3.467%) and the scan shift of the
four chains (``SCAN PASS 4 chains, 1726 cycles``). The final report's
clock figures at SS are registers from 298.6 to 352.2 ps with a skew of
53.6 ps (fast corner 184.8 to 225.7 ps, 40.9 ps). The insertion is over
the partition's share of 330 ps, which leaves the top 243 ps to a
partition pin under the flat limit of 595 ps.

Top
===

The top's views from run P13 came out in corner order (clock-to-output
at most 548.4 ps at SS, 413.9 ps at TT and 339.5 ps at FF), and the top
was synthesized, floorplanned and placed on them at twelve threads (run
T17, ``make top-views top-place NUM_CORES=12``): setup +25.67 ps at
placement and no overflow in the channels. Its clock tree, routing,
repair and sign-off were not run, and neither were the flat checks,
power, IR and the top's scan.
