====================================================================
Runs T22, S22 and W5: the top's last stages, sign-off and own checks
====================================================================

Run T22 is ``make top-build`` (``NUM_CORES=12``) in the main checkout's
build folder, started at 02:17 UTC at commit a4ee226. Every stage before
the repair stage was unchanged, so it began with the repair round on run
T19's routed database. Run S22 is the sign-off group of ``make signoff``
(``signoff-top``, ``power``, ``gating``, ``slvt``, ``scan-part``,
``scan-top``, ``xcheck``, then ``ir`` and ``flat-checks``, ``CORES=6``)
on run T22's final database and run P14's partition. Run W5 is the power
step of that group.

Repair round
============

The round made the same repairs as in run T21 (398 cells, 217 hold
buffers, none on a port chain, 942 nets to route again, setup +34.1 ps
and hold +12.0 ps before routing). Its router went through seven passes
in 2 h 48 min.

====  ==================  ==========  ========
Pass  Kind                Violations  Time
====  ==================  ==========  ========
0     optimization        14,613      37:53
1     optimization        2,214       50:08
2     optimization        1,659       38:12
3     optimization        46          20:25
4     guides tiles        6           3:32
5     guides tiles        6           0:52
6     stubborn tiles      0           16:31
====  ==================  ==========  ========

Hold stage
==========

The hold step timed the rerouted block on its own extraction::

   eco hold before: setup -0.4 ps, hold 2.9 ps
   eco hold: hold10629 comes out, hold 67.8 ps through it, 54.2 ps of its own, 0.0 ps given back
   eco hold: u_post_ingress.place[2][90]$_DFFE_PP_/D at 2.9 ps takes 1 buffers
   eco hold: u_post_ingress.place[2][111]$_DFFE_PP_/D at 4.1 ps takes 1 buffers

The failing path ran from ``hdr_data[129]`` through ``wire2122``,
``hold10629``, ``place6136``, a ``NOR3x1`` of 182.6 ps and two more cells
to the enable of clock gate ``_45741_``. One removal and two added
buffers meant routing the whole block again, which would not have ended
before the landing, so that reroute was stopped after about 12 minutes. The
round's routed database was kept.

Commit b3cd373 changed the hold step. Failing setup paths first take SLVT
twins in place, which changes no wire, and a hold buffer comes out only
on a path that still fails. The hold margin is 2 ps when no buffer is
added or taken out, and 5 ps when the block is routed again. The step
then reported::

   eco hold: 0 hold buffers come out, 5 cells to SLVT, setup 32.7 ps estimated, hold 2.9 ps
   eco hold: hold margin 2.0 ps
   eco hold: 5 threshold swaps

The swapped cells are ``_29505_``, ``place5098``, ``_44162_``,
``place6136`` and ``wire2122``. No wire changed, and the final stage took
6 minutes. Its report gives setup +28.8 ps (``u_root_gate_top`` enable)
and hold +6.4 ps.

Sign-off
========

``signoff run signoff/umq.toml`` gave::

   SIGNOFF PASS umq: 30 passed; not applicable: frozen, antenna, rebuilt, record

with setup +32.7 ps and hold +1.5 ps (``runs/signoff.csv``). The hold step
had found 2.9 ps, so the sign-off's hold is 1.4 ps below the step's on the
top, where on run P14's partition the two agreed within 0.1 ps. The 2 ps
margin held here by 1.5 ps only.

The project's own checks gave the following results.

=======================  ==============================================  ======
Check                    Result                                          Limit
=======================  ==============================================  ======
Gating                   99.89% of the block's flops (30,736 of 30,769)  92%
SLVT share               0.69% of the top's cells, 3.05% of the block    35%
Scan shift               4 partition chains, 16 top chains, pass         all
Four-state reset         XCHECK PASS                                     pass
IR, partition            0.373% (VDD), 0.341% (VSS)                      0.6%
IR, through a partition  1.753% (VDD), 1.675% (VSS)                      3.0%
Idle power (W5)          2.25% of full load (cells 1.06 mW)              12%
Quarter power (W5)       48.35% of full load (cells 22.85 mW)            35%
Flat setup               +15.3 ps at SS, +212.5 ps at FF (``func``)      closed
Flat hold                -10.8 ps at SS, -2.0 ps at FF (``func``);       closed
                         -9.5 ps and -1.9 ps (``shift``)
Flat clock, SS           insertion 625.3 ps, skew 164.5 ps               595, 100
Flat clock, FF           pass                                            595, 100
=======================  ==============================================  ======

Full-load cell power is 47.27 mW (total 71.59 mW) in run W5. Quarter load
is above release 1.2's 46.23% and above the 45.5% that the power
document's section 6 calculated for the gate rule of the frozen RTL.

Flat misses
===========

The flat clock check at SS lists the latest sinks as lockup latches::

   top      latch     267     486.8     625.3
   625.3  latch  scan_lockup_14_243/CLK
   612.2  latch  scan_lockup_u_part3_0/CLK

The top's flops end at 564.6 ps and the partitions' at 518.1 ps, so the
limit is missed by the lockup latches alone. The repair round gives late
lockup latches clock buffers on later taps (its report: 92 clock buffers
for 257 late lockup latches, which now open from 469.3 to 624.0 ps), and
the flat check counts every latch as a sink and holds it to the
insertion and skew limits, so the row stands as a miss.

The flat hold misses are on input ports. At SS the worst path is
``hdr_data[48]`` to ``u_header_ingress.stage_key[48]`` (-10.8 ps): the
port's reference register in ``u_part1`` has its clock at 455.6 ps and the
capturing flop at 538.1 ps, so the zero minimum input delay leaves 82 ps
less than the flop's own clock. At FF the worst is ``post_data[5]`` to
``u_post_ingress.place[2][90]`` (-2.0 ps), one of the two endpoints that
the hold step left at 2.9 ps. The sign-off's own hold check passes at
+1.5 ps. These misses were found at the end of
the session and have no fix yet. Hold buffers on the three SS endpoints
and the two FF endpoints would need a reroute of the block.

Not run
=======

``make views`` and ``make views-check`` on these layouts, a clean
``make signoff``, and the partition's repair stage again under the new
hold step (its digest changed, run P14's hold step had no repair).
