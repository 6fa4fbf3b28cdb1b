==============================================
Run T19: the top on run P14's signed-off views
==============================================

Run T19 is ``make top-build`` (``NUM_CORES=12``) in the main checkout's
build folder at commit 41ca922, started at 15:09 UTC beside the
partition's sign-off (runs S20 and S21), on the views of run P14's
partition. The views changed with the partition's repair round, so the
top was synthesized, placed, given its tree and routed again. Stage times
and results are given in the following table.

============================  ============  =====================================
Stage                         Ended (UTC)   Figures
============================  ============  =====================================
views, synthesis, floorplan   15:15         partition views of SS, TT and FF, one
                                            session each
placement                     15:28         global placement 7 min 7 s
clock tree                    15:35         offset +39.0 ps at SS, +11.4 ps at
                                            FF; 3,436 hold buffers (2,992
                                            endpoints)
global route                  15:48         setup +5.71 ps at SS (worst the
                                            top's root-gate enable), TNS 0, 493
                                            hold buffers, 0 overflow, both
                                            channels pass
detailed route                18:47         13,372 violations to 0 in eight
                                            passes, 2 h 58 min at 12 threads,
                                            peak 23.6 GB
repair stage, first step      18:49         setup +34.1 ps at SS, hold +1.8 ps,
                                            no slew or capacitance violation
============================  ============  =====================================

The clock report at global route, through the partitions' views, was::

   slow    top flops (7261)          514.1    552.0    593.9
   slow    u_part0 registers         487.1             555.4   (clk pin 266.1)
   slow    descriptor SRAMs          534.3             565.6
   slow    every flop                484.2             593.9   skew 109.7
   fast    every flop                320.2             389.5   skew 69.2

The latest top flops are at 593.9 ps against 595 ps through the hierarchy
(run T18: 589.3 ps). The report's partition span comes from the view's
clock paths, which overstate the span by up to about 30 ps (run T18's
record), so its skew of 109.7 ps is not the flat figure.

The repair stage's round then buffered 67 input ports beside their pins,
split 22 nets over 256 ps of slew and gave 257 late lockup latches 92
clock buffers, and before its reroute it reported::

   eco round after repairs, before routing: setup 34.1 ps, hold 12.0 ps, slew violations 0
   eco round: 468 cells added
   eco round: 995 nets to route again

Router time
===========

The detailed route's passes took 38, 56, 31, 25, 9, 2, 3 and 10 minutes,
with 13,372, 1,698, 1,326, 39, 8, 7, 7 and 0 violations. The whole route
of release 1.2's top took 46 to 53 minutes for seven passes from about
12,000 violations (runs R4 and R6) on the same thread count. The die is
14% larger and the first pass starts from a similar count, so neither
accounts for a factor of three. The cause was not analysed. If the repair
stage's two reroutes take as long, the top's build alone outlasts one
working session.

Not run
=======

The repair stage's round, its reroutes, the final stage, the top's
sign-off, the flat checks, power, IR and the top's scan. The repair stage
was still running when this record was written.
The detailed route's database (``5_route.odb``) and its stage mark stay in
the build folder, so a later ``make top-build`` starts from the repair
stage if its inputs are unchanged.
