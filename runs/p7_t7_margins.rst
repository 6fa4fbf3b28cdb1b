==============================================
Runs P7 and T7: repair margins at both levels
==============================================

Run P6 lost 62 ps of setup between global route (+0.9 ps) and the
extracted layout (-61.3 ps), on SRAM read paths whose nets detour through
the pin channels, and left 54 pins over the 320 ps slew limit at SS. Run P7
rebuilt the partition from synthesis at commit 410a2a9 with the repairs
aiming short of the limits (``SETUP_SLACK_MARGIN = 40``, ``SLEW_MARGIN =
20``, ``CAP_MARGIN = 20``), on 8 threads through global route. The repair
after the tree and the repair after global route both reached the margin::

   repair_timing -setup_margin 40 -hold_margin 15 -repair_tns 100 -verbose
   [INFO RSZ-0032] Inserted 1207 hold buffers.
   cts post repair: worst slack max 40.76
   global route: worst slack max 33.57, hold violation count 0

The clock tree report after the tree, with the SDC's BUFx2 on ``clk``::

   clock slow: first buffer 67.2 ps, 5140 registers 254.3 / 286.9 / 314.8 ps (min / mean / max), skew 60.5 ps, SRAMs 292.7 to 312.7 ps
   clock fast: first buffer 28.1 ps, 5140 registers 151.4 / 170.3 / 195.2 ps (min / mean / max), skew 43.8 ps, SRAMs 173.2 to 185.4 ps

Global route had no overflow (M2 42.1%, M3 35.1%, M4 27.3%, M5 6.3% of
capacity used). Detailed routing started on 10 threads and left 6,842
violations after its first pass (12.6 minutes). It had not finished when
this record was written, so the partition has no routed database from
this run. Run P6's routed figures stand until one does.

With estimated placement parasitics and the typical libraries, the
largest register clock slew after the tree was 34.6 ps, at the bucket
write-buffer flops. Run P6 saw 157 ps at the same flops after routing, so
the tree estimate does not predict the routed clock slew there. The cause
has not been found.

Run T7 rebuilt the top from synthesis at commit 5b56a19 against views of
run P7's global route, on 4 threads, with a setup margin of 20 ps and the
same slew and capacitance margins. At global route it meets setup and
hold with no overflow::

   global route: worst slack max 22.21, hold violation count 0
   u_root_gate_top.u_icg/ENA    setup     38.2  hold    248.2
   slow    every flop                435.0             508.7   skew 73.7
   fast    every flop                277.5             332.3   skew 54.8

Its detailed route was started and then stopped after three minutes,
because it could not end within the session. The top has no routed
database.

==========================  ==========  ==========  ==========  ==========
Figure                      Run P6      Run P7      Run T6      Run T7
==========================  ==========  ==========  ==========  ==========
Cells after synthesis       34,400      34,358      25,002      25,002
WNS at placement (SS)       +2.8 ps     +50.1 ps    -           +59.3 ps
WNS after the tree (SS)     +1.9 ps     +40.8 ps    -           -
WNS at global route (SS)    +0.9 ps     +33.6 ps    +2.2 ps     +22.2 ps
Hold at global route        met         met         met         met
Overflow                    0           0           0           0
Register skew, SS / FF      67.7 /      60.5 /      81.7 /      73.7 /
                            44.7 ps     43.8 ps     54.0 ps     54.8 ps
Latest register, SS         308.5 ps    314.8 ps    549.0 ps    508.7 ps
Hold buffers after tree     2,472       1,207       -           -
Utilization, global route   55.8%       56%         82% core    82% core
==========================  ==========  ==========  ==========  ==========

The top's figures count the partition's registers through its Liberty view
and rest on estimated parasitics. Run P6's cell count is rounded as its
record gave it.

The picture ``umq_global_route.png`` in this folder was redrawn from run
T7's global-route database by ``scripts/layout_picture.py``.
