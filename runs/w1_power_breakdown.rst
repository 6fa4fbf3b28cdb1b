========================================================
Run W1: quarter-load power by category on runs P8 and T8
========================================================

On the final netlists of runs P8 and T8, quarter-load standard-cell power
is 46.2% of full load against the specification's limit of 35%, while idle
is 2.30%. ``scripts/power_breakdown.tcl`` splits the figures of
``scripts/power.sh`` by category, clock gate and level. It reads the same
netlists, SPEF, views and windowed SAIF, with clocks ideal and the typical
corner as in ``scripts/power.tcl``, and its categories add up to the
report's totals::

   run           window ns     cells mW     total mW    of full    limit
   workload           5000      37.3030      66.2050    100.00%        -
   quarter            5000      17.2180      27.6600     46.16%      35%
   idle               2500       0.8570       5.4974      2.30%      12%

Cause
=====

At quarter load, the bench's partition load is 23% (``FIGURE
quarter_load_pct 23``). The partitions' root gates are still open on 82%
to 88% of cycles and the top's on every cycle. Everything between a root
gate and the inner gates therefore runs nearly as often as at full load.
That is 949 tree cells, of which 277 are delay buffers, and the clock pins
of 2,537 registers that hang straight off the root branches. It costs
8.97 mW at quarter load against 10.10 mW at full. With the ungated trunk
and leakage, 9.76 mW of the 17.22 mW at quarter load does not follow the
load. The remaining 7.46 mW is 28.2% of its full-load counterpart.

Before the clock tree was built, each root gate drove its whole branch as
one net. The same duty then cost 0.88 mW at quarter load. Clock-tree
synthesis split each branch into a macro tree for the gate pins and a
register H-tree for the registers on the branch (``Clock net "clk" for
macros has 119 sinks``, ``Clock net "clk_regs" for registers has 491
sinks`` in the partition). Delay buffers then hold the gate pins late to match the H-tree. This
step takes the ratio from 37.7% at placement to 47.0%, and hold buffers,
logic and leakage then move it back to 46.2%.

The 29.2% of runs P4 and T3 cannot be recomputed, because neither their
databases nor their activity is kept. With this run's activity on the
placed databases of runs P8 and T8, OpenSTA gives 31.2%. It caps a pin's
toggle rate at one over its slew, and the unbuffered root branches of a
placed netlist have slews of nanoseconds. Root gate 0 then counts as
clocking 22.5% of cycles instead of 87.9%. The script therefore gives
the clock pins of a placed netlist (``POWER_STAGE=placed``) a 20 ps slew,
and the placed figure becomes 37.7%. The older figure may have been cut
in the same way, which was not checked.

Proposed fix
============

The fix belongs at the root branches. They should carry no registers and
no delay buffers that balance registers, and they should be closed when
their level has no work. At quarter load the excess over the limit is
17.22 - 0.35 x 37.31 = 4.16 mW. No single change below removes all of it.

1. Put the partition's registers that now run straight from its clock port
   behind gates of their own. They are 495 per partition, 256 of them
   ``u_list.bucket_used_q``, whose bits each have their own load enable,
   so synthesis inferred no gate for them. Their H-tree (62 cells in
   ``u_part0``) and clock pins draw 4.08 mW at quarter load and 4.65 mW at
   full for the four partitions. With only gate pins left on the branch,
   the 196 delay buffers that hold the partitions' gate pins late
   (1.36 mW and 1.61 mW) should no longer be needed.
2. Hold a partition's root gate open only while the partition works. The
   gates stay open 19.7 to 21.9 points longer than the registered ``busy``
   (table below). The window of ``sent_q`` to ``sent_q2`` after each
   command, decision or release, the edges that ``busy`` takes to reach
   the gate and a queued insertion all keep them open. The rule is that of
   "UMQ Partition Interface", section 7.
3. Take the partition terms out of the top's root gate. ``top_keep_q`` ORs
   every partition's enable, its delayed copy and every ``busy``, so the
   top runs on every cycle at quarter load. Only the registers that sample
   partition outputs need those edges, and they can take a gate enabled by
   ``part_ticked``. This changes the rule of "UMQ Top-Level Design",
   section 10, which keeps the top running while any partition is busy so
   that insertions cannot hang, and it needs a design review.
4. Build the partition tree of LVT ``BUFx12f`` instead of SLVT.

The expected effect of each change on its own is given in the following
table, in mW. Change 1a gates ``bucket_used_q`` alone, and 1b every
register on the partition's root branch. The last column states what each
figure rests on.

======  ==============  ===========  ===========  ==============================================
Change  Saved, quarter  Saved, full  Ratio alone  Rests on
======  ==============  ===========  ===========  ==============================================
1a      1.87            1.68         43.1%        gate open on 10% of cycles at quarter load and
                                                  30% at full (the bits change 0.077 and 0.25
                                                  times a cycle)
1b      4.97            4.87         37.8%        the same duty for all 495 registers, and the
                                                  delay buffers removed
2       up to 1.64      0            41.8%        the gates open only while ``busy`` is high
3       0.24 for each   0            -            the top's own duty, which this activity does
        10 points                                 not give
4       0.51            0.68         45.6%        measured, by swapping the 2,912 SLVT buffers
                                                  for their LVT twins in OpenSTA
======  ==============  ===========  ===========  ==============================================

The changes act on the same branches, so their savings do not add. After
change 1b, change 2 saves about 0.42 mW and change 4 about 0.43 mW at
quarter load and 0.58 mW at full, which comes to about 35.8%. With the
top's gate open on half the cycles at quarter load, change 3 brings this
to about 32%. A new simulation of the changed enables must confirm every
duty that these figures assume. Change 4 also takes idle from 0.857 mW to
0.643 mW.

Candidate causes
================

The four suspected causes are set against the figures in the following
table.

=====================================  ==========  ==================================================
Suspected cause                        Supported   Figures
=====================================  ==========  ==================================================
Enable terms that keep a clock on      yes         partition gates 81.9% to 87.9% open at quarter
without work                                       load against a registered ``busy`` of 62.2% to
                                                   67.2%, and the top gate 100%, held open by the
                                                   partition terms
Partition flops straight from the      yes         495 registers per partition (9.6%) with their own
clock port                                         H-tree: 1.03 mW per partition at quarter load,
                                                   1.16 mW at full
Clock tree of SLVT ``BUFx12f`` only    no          46.2% becomes 45.6% with LVT twins, though at
                                                   idle the tree leaks 0.270 of 0.857 mW
ICGs far from their flops              no          5,221 cells behind inner and SRAM gates draw
                                                   1.56 mW at quarter load and 5.06 mW at full (31%),
                                                   so they follow the load
=====================================  ==========  ==================================================

Power by category
=================

Each category is given by level in mW. The root gates belong to the top
netlist, as do the buffers between each root gate and its partition's
``clk`` pin. Net switching power counts at the driver, so the tree rows
carry the wires and the clock-pin loads that they drive. The registers'
own clock-pin load accounts for 0.64 mW of that at quarter load and
1.18 mW at full. OpenSTA gives a cell one internal power. A register's
clock-pin power is its internal power with every other pin held still
(density 0, duty kept for the ``when`` conditions), and the rest, with the
output net, is data power. Hold buffers are the cells named ``hold<N>``.
The top's 3,071 match the resizer's ``Inserted 2543 hold buffers`` and
``Inserted 528 hold buffers``. Leakage is one row for all cells.

The standard-cell power at full load (workload run) is given in the
following table.

====================================  ======  =======  =======  =======  =======  ======  ======
Category                                 Top  u_part0  u_part1  u_part2  u_part3   Block   Share
====================================  ======  =======  =======  =======  =======  ======  ======
Clock tree, ungated                    0.281    0.000    0.000    0.000    0.000   0.281    0.8%
Clock tree, behind root gates only     2.445    1.289    1.289    1.289    1.289   7.602   20.4%
Clock tree, behind other gates         2.105    0.740    0.737    0.740    0.740   5.061   13.6%
Root gates                             0.029    0.000    0.000    0.000    0.000   0.029    0.1%
SRAM gates                             0.018    0.032    0.032    0.032    0.031   0.144    0.4%
Other clock gates                      0.087    0.071    0.071    0.071    0.071   0.370    1.0%
Register clock pins, ungated           0.033    0.000    0.000    0.000    0.000   0.033    0.1%
Register clock pins, root gates only   0.550    0.479    0.479    0.479    0.479   2.467    6.6%
Register clock pins, other gates       1.008    0.608    0.604    0.606    0.608   3.434    9.2%
Register data and internal             1.248    0.462    0.457    0.461    0.452   3.079    8.3%
Hold buffers                           0.309    0.139    0.138    0.140    0.135   0.861    2.3%
Logic                                  3.745    2.462    2.426    2.450    2.425  13.507   36.2%
Leakage                                0.055    0.097    0.097    0.097    0.097   0.441    1.2%
Total                                 11.912    6.378    6.328    6.364    6.327  37.309  100.0%
====================================  ======  =======  =======  =======  =======  ======  ======

The standard-cell power at quarter load is given in the following table.

====================================  ======  =======  =======  =======  =======  ======  ======
Category                                 Top  u_part0  u_part1  u_part2  u_part3   Block   Share
====================================  ======  =======  =======  =======  =======  ======  ======
Clock tree, ungated                    0.281    0.000    0.000    0.000    0.000   0.281    1.6%
Clock tree, behind root gates only     2.351    1.133    1.056    1.092    1.086   6.718   39.0%
Clock tree, behind other gates         0.620    0.239    0.233    0.236    0.236   1.565    9.1%
Root gates                             0.026    0.000    0.000    0.000    0.000   0.026    0.1%
SRAM gates                             0.006    0.009    0.009    0.009    0.009   0.043    0.2%
Other clock gates                      0.054    0.043    0.041    0.042    0.042   0.222    1.3%
Register clock pins, ungated           0.034    0.000    0.000    0.000    0.000   0.034    0.2%
Register clock pins, root gates only   0.558    0.433    0.403    0.417    0.415   2.226   12.9%
Register clock pins, other gates       0.284    0.187    0.183    0.185    0.186   1.025    6.0%
Register data and internal             0.368    0.111    0.117    0.116    0.109   0.821    4.8%
Hold buffers                           0.081    0.031    0.034    0.033    0.030   0.211    1.2%
Logic                                  1.112    0.612    0.636    0.618    0.600   3.578   20.8%
Leakage                                0.059    0.104    0.104    0.104    0.104   0.474    2.8%
Total                                  5.833    2.902    2.817    2.852    2.817  17.221  100.0%
====================================  ======  =======  =======  =======  =======  ======  ======

The standard-cell power at idle is given in the following table. The
ungated trunk has 28 cells, 14 of them delay buffers. The 20 cells that
serve only the 35 ungated registers draw 0.226 mW, a quarter of the idle
figure.

====================================  ======  =======  =======  =======  =======  ======  ======
Category                                 Top  u_part0  u_part1  u_part2  u_part3   Block   Share
====================================  ======  =======  =======  =======  =======  ======  ======
Clock tree, ungated                    0.281    0.000    0.000    0.000    0.000   0.281   32.7%
Clock tree, behind root gates only     0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Clock tree, behind other gates         0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Root gates                             0.002    0.000    0.000    0.000    0.000   0.002    0.2%
SRAM gates                             0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Other clock gates                      0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Register clock pins, ungated           0.035    0.000    0.000    0.000    0.000   0.035    4.1%
Register clock pins, root gates only   0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Register clock pins, other gates       0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Register data and internal             0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Hold buffers                           0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Logic                                  0.000    0.000    0.000    0.000    0.000   0.000    0.0%
Leakage                                0.067    0.119    0.119    0.119    0.119   0.542   63.1%
Total                                  0.384    0.119    0.119    0.119    0.119   0.859  100.0%
====================================  ======  =======  =======  =======  =======  ======  ======

The idle total is 0.859 mW here and 0.857 mW in the report, because
OpenSTA adds up its own total in single precision.

Clock gates
===========

The duty of the five root gates and of the eight inner gates of
``u_part0`` with the most registers is given in the following table.
Sinks are the registers that a gate clocks directly, buffers the tree
cells in its domain and gates the gates below it. The enable's share of
time high and the gate's clock pulses per cycle agree to 0.1% in every
row, so one figure is given. Own is the gate's dynamic power, and branch
adds its tree and its registers' clock pins, in mW. Every gate is closed
at idle.

======================  =====  =======  =====  =======  =======  =======  =======  =======  =======
Gate                    Sinks  Buffers  Gates  Open,    Open,    Own,     Own,     Branch,  Branch,
                                               quarter  full     quarter  full     quarter  full
======================  =====  =======  =====  =======  =======  =======  =======  =======  =======
u_root_gate0.u_icg        495      188    119    87.9%   100.0%   0.0057   0.0064    1.709    1.931
u_root_gate1.u_icg        495      188    119    81.9%   100.0%   0.0052   0.0062    1.592    1.929
u_root_gate2.u_icg        495      189    119    84.7%   100.0%   0.0056   0.0064    1.648    1.932
u_root_gate3.u_icg        495      189    119    84.2%   100.0%   0.0056   0.0065    1.639    1.931
u_root_gate_top.u_icg     557      195    121   100.0%   100.0%   0.0036   0.0036    2.382    2.375
u_part0/_62441_           513       54      0     7.5%    28.5%   0.0005   0.0010    0.066    0.250
u_part0/_62455_           168       32      0    11.6%    45.5%   0.0006   0.0014    0.044    0.173
u_part0/_62387_           158       32      0     2.6%    10.0%   0.0003   0.0006    0.009    0.033
u_part0/_62388_           158       32      0     2.6%    10.0%   0.0003   0.0006    0.009    0.034
u_part0/_62389_           158       32      0     2.6%    10.0%   0.0003   0.0006    0.009    0.033
u_part0/_62445_           158       32      0     7.8%    30.1%   0.0005   0.0011    0.027    0.102
u_part0/_62374_            98       15      0     1.3%     5.2%   0.0003   0.0005    0.003    0.010
u_part0/_62375_            98       16      0     1.3%     5.2%   0.0003   0.0005    0.003    0.010
======================  =====  =======  =====  =======  =======  =======  =======  =======  =======

Gate ``_62441_`` clocks the window's registers, ``_62455_`` the command
input register, ``_62387_`` to ``_62389_`` the post queue, ``_62445_`` the
post stage and ``_62374_`` and ``_62375_`` the insertion queue.

The enable terms of each partition's root gate at quarter load are given
in the following table, as the share of cycles on which each flop of
``umq_gate_control`` is high. Only the share of each flop alone is in the
activity, so the share of cycles clocked with ``busy`` low is a lower
bound.

=========  =====  ========  =============  ===========  ======================
Partition  Open   ``busy``  Each ``sent``  ``waiting``  Open with ``busy`` low
=========  =====  ========  =============  ===========  ======================
0          87.9%  67.2%     19.4%          3.9%         at least 20.7%
1          81.9%  62.2%     19.2%          3.9%         at least 19.7%
2          84.7%  62.9%     19.2%          3.9%         at least 21.8%
3          84.2%  62.3%     19.9%          3.9%         at least 21.9%
=========  =====  ========  =============  ===========  ======================

At full load every ``busy`` is high on 99.9% of cycles. At quarter load
``top_keep_q`` is high on every cycle, and ``hdr_valid`` and ``post_valid``
are each high on 15.5%.

Placement against the final layout
==================================

The placed databases (``3_place.odb``) of runs P8 and T8 were written out as
netlists with parasitics estimated from placement, using the platform's
RC values. They were then read with the same activity, which annotates
99.99% of their pins. Placed and final figures at the block level are
compared in the following table, in mW.

=====================================  ========  ========  ========  ========
Category                               Placed,   Final,    Placed,   Final,
                                       quarter   quarter   full      full
=====================================  ========  ========  ========  ========
Clock tree                             0         8.563     0         12.943
Root, SRAM and other gates             1.318     0.291     2.113     0.543
Register clock pins                    3.285     3.285     5.934     5.934
Register data and internal             0.817     0.821     3.058     3.079
Hold buffers                           0         0.211     0         0.861
Logic                                  3.299     3.578     12.368    13.507
Leakage                                0.218     0.474     0.206     0.441
Total                                  8.937     17.221    23.677    37.309
Quarter load against full              37.7%     46.2%     -         -
=====================================  ========  ========  ========  ========

The register clock pins are equal because both sides use the same
activity and ideal clock slews. Taking the differences in the order of
the flow gives the following steps.
The clock tree counts net of the gate wires that it replaced.

==============================================  =========  =========  ======
Step                                            Quarter    Full       Ratio
==============================================  =========  =========  ======
Placed, OpenSTA's slew cap on the root nets     6.491      20.825     31.2%
Placed                                          8.937      23.677     37.7%
Clock tree, +7.535 and +11.374 mW               16.472     35.051     47.0%
Hold buffers, +0.211 and +0.861 mW              16.683     35.913     46.5%
Logic and register data, +0.283 and +1.161 mW   16.965     37.074     45.8%
Leakage, +0.255 and +0.236 mW                   17.221     37.309     46.2%
==============================================  =========  =========  ======

Logic covers repair buffers, resizing, the repair stage's SLVT swaps and the
routed wire, which were not separated. The clock tree's growth in leakage
sits in the leakage step.

Clocks in the report
====================

``scripts/power.tcl`` leaves the clock ideal, so every clock pin takes a
zero slew in the internal-power tables. With propagated clocks on the same
netlists, standard-cell power is 17.97 mW at quarter load and 38.40 mW at
full (46.8%). Ideal clocks therefore understate it by 3% to 4%, and the
ratio by 0.6 points.

Not measured
============

No simulation was run. The activity is the windowed SAIF that
``scripts/power.sh`` recorded on the final netlists. The duty of the
gates proposed above, the overlap of the enable terms and the duty of the
top's own work would all need a run of the changed design. The 29.2% of
runs P4 and T3 was not reproduced. The placed figures rest on estimated
parasitics, and the figures of changes 1 to 4 are estimates that do not
add exactly, since each shrinks what the others act on. The partition's
stage logs report ``Inserted 1207 hold buffers`` and ``Inserted 1008 hold
buffers``, while its databases gained 2,258 and 1,191 cells named
``hold<N>`` in those stages. This was not followed up. The distance from each gate to its registers
was not measured, because the power behind the gates settles that cause.
``scripts/power.sh`` does not yet run the breakdown. The breakdown stops
with ``POWER FAIL`` on a missing input, on a category with no cell and on
a gate without simulated activity, and each of these was seen once.
