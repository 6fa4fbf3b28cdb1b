=====================================================================
Run W4: partition clock gates at one level, measured through the tree
=====================================================================

Run W3 put gates inside the partition's work gate, and the tree builder
balanced every register to the deepest branch: 145.1 ps of skew, 562.7 ps
of insertion delay and 7,184 hold buffers at the repair limit. This run
keeps every gate of the partition one level below its ``clk`` port, in a
copy of the RTL at commit 3f0f51f. The RTL of runs W2 and W3 was taken as
the starting point, with the top as in run W3. The partition was taken through synthesis, floorplan, placement
and the clock tree with the project's flow. Nothing was routed.

Changes
=======

The work gate and the finer gates of run W3 became enables. The work
enable is the OR of the registered ``busy``, the registered input valids,
the registered reset low and a registered copy of ``force_on``. Every
register of the engines, queues, allocator and write buffers loads only
while it is high. The group enables of run W3 (slots and unlink engine,
refill, allocator control, queue control, write-buffer control) are each
ANDed with it. Synthesis ANDs the result into each register's own load
enable and builds one gate on ``clk`` for each enable. The bucket-in-use
map keeps an explicit gate, now on ``clk`` and enabled by the work enable
and a bucket-head write, because its bits have one load enable each. The
input gate is unchanged. The top is the RTL of run W3.

The first placement of this RTL missed setup by 95.2 ps before repair, on
gate enables reached from the ``force_on`` port (625 ps input delay)
through the work enable, which now fans out to every gate. ``force_on``
is therefore registered before it joins the work enable. The engines
follow it one edge after the input gate does, which changes no function,
because every enable is complete without it.

A script that follows every gate's clock pin up to the port counts the
gates that another gate drives. It gives 122 of 134 on the synthesized
partition of run W3 and none of 128 on this one::

   gates 134  gates driven by a gate 122
   flops and macros by gate depth: {1: 260, 2: 3259, 3: 1495}
   gates 128  gates driven by a gate 0
   flops and macros by gate depth: {0: 134, 1: 4895}

The 134 flops at depth 0 are groups of fewer than four flops with one
enable, which keep their enable muxes on ``clk``. 97.3% of the 5,022 flops
are behind the partition's own gates.

Budget
======

With the top at 238.1 ps to a partition pin, the partition can take
357 ps of the 595 ps insertion limit (the specification allots it 330 ps),
and 60 ps of skew. The plan at SS was the following, counted as the
flow's clock report counts, from the clock edge at the port.

===========================================  ==========  ==========
Part of the path                             Planned     Built
===========================================  ==========  ==========
port driving cell to the first tree buffer   68 ps       68.2 ps
tree to the gates' clock pins                at most     90.7 to
                                             130 ps      161.0 ps
gate and branch to the registers             at most     about 75 to
                                             150 ps      130 ps
register arrival                             at most     273.5 to
                                             357 ps      327.0 ps
skew                                         at most     53.4 ps
                                             60 ps
===========================================  ==========  ==========

The gates' clock pins arrive from 158.9 to 229.2 ps (the early arrivals
of the gating checks), and the registers 74.5 to 129.8 ps after their
gate's pin. The tree builder reaches the gates with large branches first
(163.7 ps for the 513 registers of the window) and holds the small ones
back with 35 delay buffers, so the spread of the gate pins absorbs the
difference in branch depth. The 135 flops on ``clk`` itself arrive from
293.3 to 313.1 ps.

Tree settings
=============

Trial trees were built on the placed database without repair. The skew at
SS of each is given in the following table.

==================================================  ===============  ========
Settings                                            Latency, ps      Skew, ps
==================================================  ===============  ========
``BUFx12f`` only, as main                           260.2 to 321.4   61.2
``BUFx8``, ``BUFx12f`` and ``BUFx16f``              268.8 to 325.1   56.3
the same, ``-balance_levels``                       268.8 to 325.1   56.3
the same, macro clusters of 8 within 40 um          274.6 to 330.9   56.3
the same and ``BUFx24``                             306.8 to 364.6   57.8
three sizes, clusters of 20 within 40 um (taken)    271.7 to 326.5   54.8
==================================================  ===============  ========

``-balance_levels`` and ``-delay_buffer_derate`` changed nothing, and
``-no_insertion_delay`` gave 125.8 ps of skew on the first placement. With
three sizes the builder characterizes and builds with ``BUFx16f`` and uses
``BUFx8`` as dummy loads. The settings are in the partition's
``config.mk``.

Tree
====

The partition's tree at the clock-tree stage at SS, alone, is given in the
following table. Latency and skew come from the flow's clock report before
repair, and the same report on the repaired database gives the same
figures.

=============================  =================  =====================  =================
Partition tree                 RTL of main        Run W3                 This run
=============================  =================  =====================  =================
register latency, SS           257.0 to 318.7 ps  417.6 to 562.7 ps      273.5 to 327.0 ps
skew, SS                       61.7 ps            145.1 ps               53.4 ps
skew, FF                       42.7 ps            -                      37.1 ps
clock gates                    119                134, 122 behind gates  128, none
tree buffers, delay buffers    688, 43            -                      695, 35
hold buffers                   2,174              7,184, at the limit    2,207
setup after repair             +40.8 ps           +3.5 ps                +39.9 ps
hold after repair              +14.0 ps           -                      +10.6 ps
=============================  =================  =====================  =================

No ``RSZ-0060`` was reported. The stage's own lines::

   clock slow: first buffer 68.2 ps, 5150 registers 273.5 / 296.6 / 327.0 ps (min / mean / max), skew 53.4 ps, SRAMs 289.1 to 311.7 ps
   clock fast: first buffer 28.3 ps, 5150 registers 163.7 / 178.0 / 200.8 ps (min / mean / max), skew 37.1 ps, SRAMs 174.0 to 197.4 ps
   [INFO RSZ-0032] Inserted 2207 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The warning means that the worst path (a gate enable, +39.9 ps) stayed
0.1 ps short of the 40 ps repair margin.

Power
=====

Power was measured by ``scripts/power.sh`` on the partition's clock-tree
database, written out as a netlist with parasitics estimated from
placement, and the top's placed netlist of run W3. The RTL of main was
measured the same way on its own clock-tree partition and placed top. Both
netlists ran the bench's ``test=workload``, ``test=quarter`` and
``test=idle`` and passed, and the activity annotates 99.99% of the pins.
The corner is typical and the clock ideal. The standard-cell power is
given in the following table.

=======================  ====================  ====================
Figure                   RTL of main           This run
=======================  ====================  ====================
full load, partition     5.754 mW              5.823 mW
quarter load, partition  2.552 mW (44.34%)     2.335 mW (40.11%)
idle, partition          0.118 mW (2.04%)      0.135 mW (2.31%)
full load, block         29.354 mW             29.833 mW
quarter load, block      12.239 mW (41.69%)    11.541 mW (38.69%)
idle, block              0.550 mW (1.87%)      0.615 mW (2.06%)
=======================  ====================  ====================

The partition figures are the mean of the four copies. The block figures
add a top with no clock tree and no hold buffers, whose clock pins OpenSTA
takes at the slews of unbuffered nets, so they are not an estimate of the
final netlist. No idle SRAM was enabled or clocked.

The quarter-load ratio of the partition misses 35% by 5.1 points. The
power of ``u_part0`` by place is given in the following table, in mW at
quarter and full load. The tree above the gates is every tree cell
between the partition's ``clk`` port and a gate's clock pin.

=====================  ===============  ===============
Category               RTL of main      This run
=====================  ===============  ===============
tree above the gates   0.926 / 1.053    0.835 / 0.960
tree below the gates   0.268 / 0.715    0.391 / 1.088
clock gates            0.052 / 0.101    0.056 / 0.110
registers              0.738 / 1.542    0.465 / 1.328
hold buffers           0.025 / 0.111    0.028 / 0.125
logic                  0.591 / 2.261    0.602 / 2.239
=====================  ===============  ===============

The registers gain what run W3 predicted. The tree above the gates does
not follow the load. It draws 87% of its full-load power at quarter load,
because the partition's root gate stays open on 80 to 87% of the cycles
(run W2), and it is now 35% of the partition's quarter-load power. The 0.30 mW that the partition still has
to lose at quarter load is most of it. In ``u_part0`` the 35 delay buffers
of that part draw 0.280 mW at quarter load and 0.322 mW at full. They are
``BUFx16f``, the builder's sink buffer, and none of its options (buffer
list, ``-tree_buf``, ``-delay_buffer_derate``) changed their cell. Without
any of their power ``u_part0`` would stand at 37.9% instead of 40.6%, so
they alone cannot close the gap. The rest of that part (59 buffers,
0.536 mW) follows the root gate's duty, which only a root gate that
follows ``busy`` more closely can shorten. The tree below the gates grew
at full load (0.715 to 1.088 mW), because it is built of ``BUFx16f`` and
its branches now reach registers that were on the port before. None of
these levers was tried.

Checks
======

Every bench run passed on the changed RTL (``signoff run --only
lock,design,bench``), as did the partition's lock and design checks. A
lockstep simulation of this RTL against the RTL of main on the bench's
stimulus compared every port and every partition output that the top
takes, with no mismatch in the twelve runs. With ``rf_want`` removed from
the refill enable it mismatched in eleven of the twelve runs, and three of
them also failed the bench (``BENCH FAIL partition load 62.65%, required
at least 90%`` in ``test=workload``).

Not run
=======

Routing, the final netlist, the top's clock tree and every sign-off check
beyond lock, design and bench were not run. Equivalence, coverage,
mutants, gate-level simulation and the scan simulation were not run on
this RTL. The four-state reset check (``tests/xcheck/run.sh``) passed on
it. The top's gates inside its root gate
(``u_miss_gate``, ``u_result_gate``, ``u_part_gate``) are still one level
below another gate, and the top's tree was not built to check them.

The change was not taken into the design. It is the third attempt at the
quarter-load target after runs W2 and W3. Its RTL and settings stay out
of the repository.
