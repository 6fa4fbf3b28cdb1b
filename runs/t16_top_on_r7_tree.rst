=======================================================
Run T16: top on run R7's partition after its clock tree
=======================================================

Run T16 took the top through placement, clock tree and global route on
the views of run R7's partition after its clock tree (``make top-views
top-cts top-grt UMQ_PART_STAGE=4_cts``, with ``UMQ_PART_RESULTS`` set to
run R7's folder), at four threads and then three, in the main checkout's
build folder. It ran about an hour ahead of run R7's own top, so that a
fault of the top's flow on the 54% outline would show in time to mend it
before run R7 reached the same stage. Its views are not the final ones,
so its figures are estimates of run R7's top.

Detailed placement failed at commit cecd8c3::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire3991
   [INFO DPL-0035]  wire4006
   [ERROR DPL-0036] Detailed placement failed.

Both are repeaters of miss data nets (``miss_data[10]`` and
``miss_data[3]``) that the resizer had put over the south-east partition,
12 um below the east channel. Every result and miss net crosses the east
channel, which is 144 um long on the new outline, so the resizer put
their repeaters near its midpoint. In the failed database the three
repeater rows were full from x = 290 to 350 um and nearly empty east of
it, and the legalizer's stock reach is 500 sites (27 um). Commit 8e001fb
sets ``DETAIL_PLACEMENT_ARGS = -max_displacement {80 30}`` for the top.
The same command on the failed run's resized database placed every cell,
with a largest move of 43.9 um, and the top then placed, built its tree
and routed globally as follows.

==========================================  ================================
Figure                                      Run T16
==========================================  ================================
Setup at placement (SS)                     placed, no report kept
Hold buffers inserted after the tree        2,779
Root-gate enable of the top, after repair   +10.9 ps setup
Setup at global route (SS)                  +11.99 ps, TNS 0
Hold at global route (SS)                   +13.81 ps
Global-route overflow                       0 on every layer
Clock arrival at global route, slow corner  top flops 510.7 to 585.6 ps,
                                            partition registers 501.2 to
                                            558.4 ps, skew 86.0 ps
Clock arrival at global route, fast corner  325.3 to 381.3 ps, skew 56.0 ps
==========================================  ================================

The arrivals are the flow's own estimate through the partition's views.
The partition's registers arrive about 70 ps later than on release 1.2,
because its tree (run R7, 328 to 366 ps at the slow corner against about
297 ps before) grew with the outline, and the top's flops are balanced to
them. Against the limit of 595 ps on insertion delay through the
hierarchy that leaves little room, so the flat clock check on run R7's
final layouts decides it. The run was not taken beyond global route.
