===========================================================
Runs T20 and T21: the top's repair stage and its hold step
===========================================================

Run T20 is ``make top-build`` (``NUM_CORES=12``) at commit 5541c7d in the
main checkout's build folder, which resumed run T19 at the repair stage,
since every earlier stage's digest was unchanged. Its round made the same
repairs as in run T19 and routed the block again. The hold step then
found a setup miss that the round had made, and the hold step's second
script stopped before it wrote a database. Run T21 is ``make top-eco`` at
commit ad9cc09, with the fixes described below.

Run T20
=======

The stage's scripts ended as given in the following table.

==========================  ============  =========================================
Script                      Ended (UTC)   Figures
==========================  ============  =========================================
``eco.tcl``                 20:00         setup +34.1 ps, hold +1.8 ps
``eco_apply.tcl``           20:01         no change
``eco_round.tcl``           22:27         67 port buffers, 22 nets split, 92 clock
                                          buffers for 257 lockup latches, 287 hold
                                          buffers (294 endpoints), 468 cells; the
                                          router from 14,525 violations to 0 in
                                          seven passes, 2 h 18 min
``eco_hold.tcl``            22:29         setup -29.3 ps, hold +4.9 ps, two repairs
``eco_hold_apply.tcl``      22:29         stopped, GRT-0703
==========================  ============  =========================================

The router's passes took 33, 47, 31, 18, 3, 0 and 6 minutes, with 14,525,
2,183, 1,734, 67, 8, 8 and 0 violations. As in every earlier repair stage,
it took the whole block again, so each reroute costs about as much as
the detailed route.

The hold step times the rerouted block on its own extraction. Its worst
paths all start at ``post_valid`` and end at root clock-gate enables::

   post_valid (in)                      16.15  1073.48 ^
   hold10539/Y (BUFx2_ASAP7_75t_R)      36.20  1109.67 ^
   port_buffer_10513/Y (BUFx6f_ASAP7_75t_L)  21.74  1131.42 ^
   hold10540/Y (BUFx2_ASAP7_75t_R)      81.30  1212.72 ^
   input287/Y (BUFx2_ASAP7_75t_SL)      49.57  1262.29 ^
   ...
   _45698_/ENA (ICGx1_ASAP7_75t_R)       4.19  1550.66 ^
   slack (VIOLATED)                                -29.26

   _45699_ -19.51 ps, _45718_ -14.20 ps, _45700_ -8.71 ps

The round's hold repair had put two hold buffers in series on the chain
from the ``post_valid`` pin through its port buffer to the input buffer.
Each net of that chain has one load, so a hold buffer there delays every
load of the port, the gate enables as well as the flops that needed the
delay. Before routing, the round timed ``hold10540`` without its output
wire and kept 25 ps of setup. Once routed it drove 81.3 ps. The hold step
chose to take ``hold10540`` out (setup +5.3 ps estimated) and to add one
buffer ahead of ``u_post_ingress.place[2][111]`` (hold +4.9 ps), and
``eco_hold_apply.tcl`` stopped at the removal::

   eco hold: 0 threshold swaps
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``remove_buffers`` merges the global routes of the buffer's two nets, and
the merge found no segment of the loaded route at a pin. No database was
written, so run T20's database is the round's output.

Fixes
=====

Commit ad9cc09 made three changes.

* ``eco_hold_apply.tcl`` takes a buffer out by moving the loads of its
  output net to its input net pin by pin and deleting the buffer and the
  net, so the global router sees pin changes and no merge. It was tried on
  a copy of run T20's database up to the global route of the changed
  nets, with 3 threads: ``hold10540`` was gone, ``port_net_10512`` drove
  ``input287`` with 6 route guides, and the new hold buffer's net had 4.
  The detailed route of that copy was not run.
* The top's round marks the nets from each input port through its port
  buffer as do-not-touch during its hold repair, so that hold buffers go
  in on the nets that fan out to the flops, where the repair can take
  only the failing loads. The marks are cleared after the repair.
* The hold step (``eco_hold.tcl`` and ``eco_hold_apply.tcl``) is a stage
  of its own at both levels (``make top-hold``, ``make part-hold``), after
  the repair stage and before the final stage, so a change to it keeps the
  round's reroute. The partition's repair stage now holds only its round,
  so its digest changed and ``make part-final`` will run the partition's
  repair stage again. Run P14's hold step made no repair (setup +8.0 ps,
  hold +10.8 ps, 0 repairs), so the partition's result does not depend on
  the new removal.

Run T21
=======

Run T21 is ``make top-eco`` at commit ad9cc09, started at 22:55 UTC on
run T19's routed database. Its round reported::

   eco round: 377 port nets held, 110 hold buffers on them
   eco round after repairs, before routing: setup 34.1 ps, hold 12.0 ps, slew violations 0
   eco round: 398 cells added
   eco round: 942 nets to route again

The 110 hold buffers on the held nets were placed before the round: run
T19's routed database has 110 hold-buffer pins on the input port nets, and
run T20's round database 220. The round's repair inserted 217 hold
buffers against run T20's 287, none of them on a port chain. Whether the
gate enables keep their setup once routed is decided by the hold stage.

The router then went from 14,613 violations to 2,214, 1,659, 46, 6 and 6
in six passes of 34, 42, 35, 21, 4 and 1 minutes, and its seventh pass
was at 80% with 2 violations after 17 minutes when the run was stopped
at 01:41 UTC to land the work. No database and no stage mark were
written, so the next ``make top-build`` runs the repair stage again from
run T19's routed database.

Not run
=======

The end of run T21's reroute, its hold stage, the top's final stage, its
sign-off, the flat checks, power, IR and the top's scan.
