=================================================================
Runs P12 and T15: both levels placed on the outlines of 54% start
=================================================================

The partition of the throughput change filled 9,358.9 um2 in its
floorplan (cells after the scan swap, SRAMs and taps), which is 62.1% of
the core that was derived for release 1.2's RTL, against the required
starting utilization of 54%. The floorplan check held only the placed
utilization to 65%, so no check showed the miss. Commit 3fd84bb derived
the partition's outline again from this RTL (the RTL of commit 6874f45)
and added the rule ``start_utilization``, which reads the run's floorplan
database. On the old outline the rule fails::

   FAIL  start_utilization      62.1% (9359 of 15081 um2, limit 54%)

Run P12 placed the partition on the new outline with ``make part-place
part-check`` at four threads, and run T15 placed the top on run P12's
placed partition (``UMQ_PART_STAGE=3_place``), so that the top's die and
its sign-off power sources could be taken from its floorplan before the
partition was routed. Both runs are scratch runs in the main checkout's
build folder at commits 3fd84bb (P12) and 22d0e85 (T15). The derivation of
both outlines is in "UMQ Design Specification", section 8.

Results
=======

Every floorplan rule passes on run P12::

   pass  utilization            53.4% of 17389 um2 (limit 65%)
   pass  start_utilization      53.8% (9363 of 17389 um2, limit 54%)
   pass  scan_balance           lengths 1469 1469 1469 1470
   all rules pass

The partition's setup at placement moved from -49.9 ps (run P11, same
RTL, 61.4% placed) to -11.68 ps, on a path from the select-again flag to
a slot's track register in the list engine::

   Startpoint: u_list.select_again_q$_SDFF_PN0_
   Endpoint: u_list.slot_track_q[2][3]$_DFFE_PP_
                                   -11.68   slack (VIOLATED)

The top meets setup at placement with 13.87 ps to spare on the result
data registers behind ``miss_ready``, and global routing of its channels
shows no overflow::

   west  channel     0.00  126.94  143.86  136.90 um  overflow markers 0
   east  channel   251.86  126.94  395.71  136.90 um  overflow markers 0

The figures of both runs are compared with run P11 in the following
table.

==========================  ================  ================  ================
Figure                      Run P11           Run P12           Run T15
==========================  ================  ================  ================
Level                       ``umq_part``      ``umq_part``      ``umq``
Die                         133.272 x         142.776 x         395.712 x
                            117.18 um         125.82 um         263.79 um
Starting utilization        62.1%             53.8%             -
Utilization at placement    61.4%             53.4%             -
WNS at placement (SS)       -49.9 ps          -11.68 ps         +13.87 ps
TNS at placement (SS)       -0.81 ns          -0.089 ns         0
Channel overflow            -                 -                 0
==========================  ================  ================  ================

Both levels are within 5% of the period at placement, so the RTL of commit
6874f45 is frozen. Neither run went beyond placement. The partition and
the top are taken to GDS and signed off from a clean checkout in run R7.
