==============================================
Run D1: why the top's placement did not repeat
==============================================

Release run R2 built the top from the same RTL, scripts and partition
views as run T9, at the same thread count, and its global placement
differed from the first conjugate-gradient step of the initial placement::

   run T9  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00002158 HPWL: 941449984
   run R2  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00001731 HPWL: 941438212

Global placement was run again at 12 threads, outside the flow, on the
two runs' own inputs (``3_2_place_iop.odb``) with the scripts of commit
b6604d8. Each input gave back its own run's first step exactly, so the
placer repeats and the inputs differ.

The inputs were traced back stage by stage. The synthesized netlists
differ only in the source attributes that name the checkout's folder
(``/var/cache/umq/wt/...`` against ``/var/cache/umq/rel/...``), and the
first database that differs in content is the floorplan. Written out as
DEF, the two floorplans differ in 46 lines, all of them the enable flops
of the root clock gates, which ``flow/umq/root_gates.tcl`` places beside
their gates::

   <     - u_gate_control.busy_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 188190 126360 ) N ;
   >     - u_gate_control.busy_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 191862 126360 ) N ;

The script sorted these flops by their database handles, whose text holds
a memory address, and took free sites in that order. A different folder
name changes the sizes of the netlist's strings and so the addresses, and
with them the order. The flops are now sorted by name (commit 571774f).

No other sort of database handles was found in the flow scripts (every
``lsort`` was read). Other orders that follow handles, such as a Tcl
dictionary keyed by them, were not searched for. The partition's layout
repeated exactly between runs P9 and R2, which ran in different folders.
