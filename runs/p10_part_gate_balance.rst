=======================================
Run P10: partition clock gates balanced
=======================================

The partition's routed clock skew was 68.7 ps at SS in run P9, against
its 60 ps share of the skew limit. At the clock-tree stage of run P9 the
registers behind the clock gates ended from 257.0 to 318.7 ps, while the
491 registers that hang on the clock port without a gate spanned 283.0 to
305.6 ps. The earliest branch (26 flops of ``u_list.aw_data`` behind gate
``_62955_``) and the latest (26 more of the same register behind gate
``_62954_``) differ only in where the tree builder tapped their gates, so
the spread is the tree builder's coarse balance of gated branches, and
not the logic.

Commit af411d8 adds a step to the partition's clock-tree stage, before
timing repair: every gated branch that ends outside the span of the ungated
registers, widened by 5 ps on each side, has its gate's clock pin moved to
the pin of the ungated tree within 25 um whose arrival brings the branch
nearest the middle, and an early branch with no such pin gets a
``BUFx2`` ahead of its gate. Run P10 is the partition of commit af411d8
built from synthesis to GDS at 4 threads (run P9 and run R3 used 10), and
its sign-off run.

The stage's own lines::

   [INFO FLW-0140] Clock gates: registers from 257.0 to 318.7 ps before balancing
   [INFO FLW-0142] Clock gates: _62859_ from 267.2-279.4 ps, buffer ahead of its clock pin
   [INFO FLW-0144] Clock gates: 38 clock pins moved, 6 buffers, registers from 274.7 to 315.5 ps
   clock slow: first buffer 68.4 ps, 5140 registers 274.7 / 298.7 / 315.5 ps (min / mean / max), skew 40.8 ps, SRAMs 299.3 to 307.8 ps
   clock fast: first buffer 28.8 ps, 5140 registers 163.8 / 176.8 / 197.1 ps (min / mean / max), skew 33.3 ps, SRAMs 179.3 to 191.1 ps

Results
=======

Global routing gave setup +37.7 ps (run P9: +40.1 ps) with no overflow,
and the router went from 22,549 violations to 0 in ten passes, in 2 hours
35 minutes on 4 threads. Timing repair after the tree added 2,017 hold
buffers (run P9: 2,174). The final reports of both runs, at SS and FF
with the flow's extracted parasitics, are compared in the following
table.

=================================  =================  =================
Figure, final report               P9                 P10
=================================  =================  =================
registers at SS                    231.0 to 299.7 ps  252.9 to 297.2 ps
clock skew at SS                   68.7 ps            44.3 ps
clock skew at FF                   46.8 ps            41.7 ps
SRAM clocks at SS                  270.4 to 294.5 ps  272.0 to 285.4 ps
worst setup slack                  +27.22 ps          +30.63 ps
worst hold slack                   +10.64 ps          +8.76 ps
=================================  =================  =================

The routed skew meets the partition's 60 ps share with 15.7 ps to spare.
Routing added 3.5 ps to the skew at SS here, against 7.0 ps in run P9.

Sign-off run S15, on run P10 at commit af411d8 with 4 threads, gave the
following verdict::

   SIGNOFF OPEN umq_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +30.6 ps and hold +8.8 ps, the same verdict as run R2's
partition. Run P10 was not followed by a top, so its effect on the flat
skew through the hierarchy was not measured. The earliest registers
through the hierarchy in runs T13 and R3 are the partitions' flops behind
gate ``_62955_`` (``u_list.aw_data``), which this step moves about 20 ps
later. The balancing step is in the flow from commit af411d8 on, and the
next ``make signoff`` builds it at 10 threads, so its partition will not be
run P10's exactly.
