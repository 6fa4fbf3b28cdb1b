===========
UMQ Power
===========

UMQ's power follows its traffic. A partition's clock stops at its root gate
near the clock root whenever the partition has no work, the top's own logic
runs on a gate of its own, and every SRAM is clocked only in a cycle with an
access. In idle only leakage and the ungated root of the clock tree remain.
The limits are the specification's: standard-cell power at idle at most 12%
of full load, and at quarter load at most 35%.

1. Conditions
=============

Sections 1 to 4 give release 1.0, and section 5 gives release 1.1 (run
R5). Power is measured by ``scripts/power.sh`` on the final netlists of runs P9
and T12, the databases of release 1.0, with the flow's extracted
parasitics. The release run R2, whose partition repeats run P9 exactly and
whose own top is not handed off, gave 46.06% at quarter load and 2.31% at
idle with 17.286, 0.866 and 37.529 mW of standard-cell power at quarter,
idle and full load. Both netlists are simulated
together in the testbench, and OpenSTA takes the activity of each run's
measured window from the simulation, at the typical corner (0.70 V, 25 C)
and a 1.25 ns clock. The runs and windows are listed in the following table.

==========  ==================  ===============  ==================================================
Load        Bench run           Window           Traffic in the window
==========  ==================  ===============  ==================================================
full        ``test=workload``   850 to 5850 ns   2,480 headers, 1,602 exact and 801 wildcard posts;
                                (4,000 cycles)   partition load 91%
quarter     ``test=quarter``    850 to 5850 ns   620 headers, 414 exact and 206 wildcard posts;
                                (4,000 cycles)   quarter load figure 23%
idle        ``test=idle``       566 to 3066 ns   none
                                (2,000 cycles)
==========  ==================  ===============  ==================================================

Standard-cell power covers the cells and clock gates of the netlists.
Total power adds the SRAMs as the kit's typical Liberty charges them, and is
an estimate, because that view is the only one the kit gives. The partition
figures are those of ``u_part0``. The top's own figures are the block's less
its four partitions, SRAMs included.

2. Results
==========

The power of each level at each load is given in the following table. The
shares are of the same level's power at full load.

===============  ========  ==============  ===========  ==========  ==========  ======
Level            Load      Standard cells  Total        Cell share  Total       Limit
                                                                    share
===============  ========  ==============  ===========  ==========  ==========  ======
partition        full      6.337 mW        12.652 mW    100%        100%        -
partition        quarter   2.860 mW        5.048 mW     45.14%      39.90%      35%
partition        idle      0.118 mW        1.021 mW     1.87%       8.07%       12%
top, own         full      12.193 mW       15.898 mW    100%        100%        -
top, own         quarter   6.008 mW        7.718 mW     49.28%      48.55%      35%
top, own         idle      0.389 mW        1.420 mW     3.19%       8.93%       12%
block            full      37.422 mW       66.359 mW    100%        100%        -
block            quarter   17.234 mW       27.681 mW    46.05%      41.71%      35%
block            idle      0.862 mW        5.502 mW     2.30%       8.29%       12%
===============  ========  ==============  ===========  ==========  ==========  ======

The four partitions draw 6.281 to 6.337 mW of standard-cell power at full
load and 2.775 to 2.860 mW at quarter load. In the idle window no SRAM is
enabled or clocked, and the SRAMs draw only their leakage, 4.64 mW of the
block's 5.502 mW.

3. Quarter load
===============

Quarter load misses its limit. Its standard-cell power is 46.05% of full
load for the block, 45.14% in the partition and 49.28% at the top, against
at most 35%. Idle meets its limit with a wide margin.

3.1 Breakdown
-------------

The block's power at each load is broken down by group in the following
table. Clock power keeps 60.2% of its full-load value at a quarter of the
traffic, while combinational power falls to 27.5%.

==============  ==========  ==========  =========  ==========  =========
Group           Full        Quarter     Share      Idle        Share
==============  ==========  ==========  =========  ==========  =========
sequential      9.090 mW    4.190 mW    46.1%      0.110 mW    1.2%
combinational   12.253 mW   3.369 mW    27.5%      0.164 mW    1.3%
clock           16.086 mW   9.678 mW    60.2%      0.590 mW    3.7%
SRAM            28.937 mW   10.447 mW   36.1%      4.640 mW    16.0%
==============  ==========  ==========  =========  ==========  =========

3.2 Cause and attempts
----------------------

At a quarter of the load the partitions' root gates stay open on 80 to 88%
of cycles and the top's on nearly every cycle, because their enables hold
them open for edges around each request and while any partition is busy.
The tree cells between a root gate and the inner gates, and the registers
hung straight off the root branches, therefore draw almost their
full-load power (run W1). Three changes were measured and not taken, as
listed in the following table.

=====  ============================================  ============================  ======================================
Run    Change                                        Quarter-load ratio            Reason not taken
=====  ============================================  ============================  ======================================
W2     root-branch registers behind gates, root      40 to 42%, estimated from     over the limit
       gates that follow the work                    the measured gate duty
W3     finer gates inside the partition's work gate  31.6% placed, without tree    partition tree skew 145.1 ps, hold
                                                                                   repair at its buffer limit
W4     the partition's gates at one level            partition 40.1% through its   over the limit, the tree above the
                                                     clock tree                    gates follows the root gate's duty
=====  ============================================  ============================  ======================================

Run W4 kept the partition's tree at 53.4 ps of skew. What remains is the
tree above the gates, 35% of the partition's quarter-load power, which
only a root gate that follows the partition's ``busy`` more closely can
shorten.

4. Static IR drop
=================

Static IR drop is analysed by ``scripts/ir.tcl`` on the final databases of
runs P9 and T12 at 1.25 times full-load power with every macro accessed in
each cycle. Each standard cell draws 1.25 times its power in the workload
window, every 256x64 SRAM 1.25 x 1.5 mW and every narrower one 1.25 x
0.9 mW, so 7.5 mW of macros for each partition and 12 mW at the top. The
partition is fed at its M6 supply pins, and the top at the 168 bump feed
points, with each partition drawing its own cells' power and its macros'.
The results rest on the assumed macro figures and are estimates.

The analysed loads are given in the following table.

===============  ================  =========  =============  ===========  ===============
Level            Standard cells    SRAMs      Partitions     Total        At 1.25 times
===============  ================  =========  =============  ===========  ===============
partition        6.326 mW          7.500 mW   -              13.826 mW    17.282 mW
top              12.123 mW         12.000 mW  55.229 mW      79.352 mW    99.190 mW
===============  ================  =========  =============  ===========  ===============

The limit of 3% per rail at 1.25 times full load is shared as 0.75%
inside the partition and 2.25% from the bumps to the partition pins and
the top's cells. The worst drops are given in the following table, with
the pin where each lies.

=========  ====  ===========  =====  =====  ==========================================================
Level      Rail  Drop         Share  Run    Where
=========  ====  ===========  =====  =====  ==========================================================
partition  VDD   2.510 mV,    0.75%  P9     clock buffer at (59.6, 42.9) um, in the middle of the
                 0.359%                     logic below the SRAM row
partition  VSS   2.419 mV,    0.75%  P9     the same clock buffer, at (59.6, 43.2) um
                 0.346%
top        VDD   13.934 mV,   2.25%  T12    cell at (204.9, 3.5) um, on the south edge beside the
                 1.991%                     clock root buffer
top        VSS   13.899 mV,   2.25%  T12    buffer at (204.9, 3.2) um, at the same place
                 1.986%
=========  ====  ===========  =====  =====  ==========================================================

Through a partition the drops add: 1.413% at the partition's pins and
0.359% inside give 1.772% on VDD, and 1.522% and 0.346% give 1.867% on
VSS, against 3% (run T12). Every level is within its share. On the databases of
runs P8 and T8 the partition's VDD (0.924%) and both of the top's rails
(2.296% and 2.366%) were over their shares. The M5 and M7 strap pitches
that closed them were chosen in run G1.

The maps below show, for each level and rail, the largest drop of the
supply pins in each 1 um (partition) or 1.5 um (top) square, on a scale
from zero to that map's worst drop, which is marked with a cross. Blank
areas hold no standard cell: the SRAMs and their pin channels, and at the
top the four partitions, each shown by the single point at which it draws
its current. ``scripts/ir_map.py`` draws them from the voltage files of
``scripts/ir.tcl``.

.. figure:: ../runs/umq_part_ir_vdd.png

   Partition, VDD (run P9). The SRAM row is along the north edge.

.. figure:: ../runs/umq_part_ir_vss.png

   Partition, VSS (run P9).

.. figure:: ../runs/umq_ir_vdd.png

   Top, VDD (run T12). The middle column runs north to south, with the
   descriptor SRAMs at both ends, and the repeater rows of the two
   channels reach west and east.

.. figure:: ../runs/umq_ir_vss.png

   Top, VSS (run T12).

The sign-off run of the top passes its IR check at workload power against
1.8%, with 1.51% on VDD and 1.62% on VSS (run S11), where run S5 measured
1.88% and 1.93%.

5. Release 1.1
==============

The databases of release 1.1 are those of run R5. Its power was measured
by ``make power`` and its IR drop by ``make ir`` in the same windows and
conditions as in section 1. The power of each level at each load is given
in the following table.

===============  ========  ==============  ===========  ==========  ==========  ======
Level            Load      Standard cells  Total        Cell share  Total       Limit
                                                                    share
===============  ========  ==============  ===========  ==========  ==========  ======
partition        full      6.356 mW        12.671 mW    100%        100%        -
partition        quarter   2.874 mW        5.062 mW     45.22%      39.95%      35%
partition        idle      0.118 mW        1.020 mW     1.85%       8.05%       12%
top, own         full      12.458 mW       16.165 mW    100%        100%        -
top, own         quarter   6.178 mW        7.888 mW     49.59%      48.80%      35%
top, own         idle      0.384 mW        1.415 mW     3.08%       8.75%       12%
block            full      37.765 mW       66.705 mW    100%        100%        -
block            quarter   17.458 mW       27.906 mW    46.23%      41.83%      35%
block            idle      0.855 mW        5.496 mW     2.26%       8.24%       12%
===============  ========  ==============  ===========  ==========  ==========  ======

The four partitions draw 6.300 to 6.356 mW of standard-cell power at full
load and 2.788 to 2.874 mW at quarter load. The block's power by group is
given in the following table. As in release 1.0, quarter load misses its
limit for the reasons of section 3.2.

==============  ==========  ==========  =========  ==========  =========
Group           Full        Quarter     Share      Idle        Share
==============  ==========  ==========  =========  ==========  =========
sequential      9.116 mW    4.224 mW    46.3%      0.115 mW    1.3%
combinational   12.375 mW   3.419 mW    27.6%      0.163 mW    1.3%
clock           16.281 mW   9.818 mW    60.3%      0.580 mW    3.6%
SRAM            28.940 mW   10.448 mW   36.1%      4.640 mW    16.0%
==============  ==========  ==========  =========  ==========  =========

The IR analysis drew 17.307 mW at 1.25 times full load in the partition
and 99.618 mW at the top. The worst drops are given in the following
table.

=========  ====  ===========  =====  ==========================================================
Level      Rail  Drop         Share  Where
=========  ====  ===========  =====  ==========================================================
partition  VDD   2.511 mV,    0.75%  filler cell at (59.6, 42.9) um, the place of release
                 0.359%              1.0's worst point
partition  VSS   2.421 mV,    0.75%  clock buffer at (59.6, 43.2) um
                 0.346%
top        VDD   13.307 mV,   2.25%  clock root buffer at (205.6, 3.5) um, on the south edge
                 1.901%
top        VSS   13.886 mV,   2.25%  the same buffer, at (205.6, 3.2) um
                 1.984%
=========  ====  ===========  =====  ==========================================================

Through a partition, 1.414% at the partition's pins and 0.359% inside give
1.772% on VDD, and 1.526% and 0.346% give 1.872% on VSS, against 3%. At
workload power the sign-off runs of run R5 pass their IR checks with
1.51% on VDD and 1.62% on VSS at the top, against 1.8%, and 0.158% and
0.152% in the partition, against 0.6%. The maps of run R5 follow, drawn as
in section 4.

.. figure:: ../runs/umq_part_ir_vdd_r5.png

   Partition, VDD (run R5).

.. figure:: ../runs/umq_part_ir_vss_r5.png

   Partition, VSS (run R5).

.. figure:: ../runs/umq_ir_vdd_r5.png

   Top, VDD (run R5).

.. figure:: ../runs/umq_ir_vss_r5.png

   Top, VSS (run R5).

6. Root-gate duty at quarter load
=================================

The root branch of each level, the clock tree behind its root gate only and
the register clock pins on it, runs whenever the root gate is open. The
quarter-load ratio of a level therefore falls with the share of edges that
its root gate passes, its duty. This section gives the duty of each enable
rule as measured in RTL simulation, the quarter-load ratio that follows from
the breakdown of run W1, and the rule taken into the RTL.

6.1 Method
----------

Duties are simulated. The bench's ``test=quarter`` run was repeated in
Verilator with a probe bound into ``umq`` that prints every root-gate enable
and its terms at each edge, and each share is counted over the 4,000 edges
of the power window (850 to 5850 ns). The bench itself is not changed. The
RTL before the change is commit 1648ba4 and after it commit a665555. At
1648ba4 the simulated duties equal those that run W1 read from the final
netlists to 0.1 points. The same probe marks the edges at which any
register of a unit changes its value. The share of these edges is the
unit's need, the least duty that a gate of that unit alone can have. Word
arrays are left out, so the need of the units that hold them (tracking
table, answer, free and post queues) is a lower bound.

Power figures are calculated. In run W1 the root branch of every partition
drew 1.782 mW for each unit of duty, at both loads and in all four
partitions, and the top's drew 2.909 mW at a duty of 100%. The rest of a
level's quarter-load power is taken as independent of the root gate. The
resulting model is given in the following table, in mW, with d the duty.

=========  =========  ============  ============  ========  =====================
Level      Full load  Quarter load  Root branch,  Duty      Quarter load at d
                                    quarter load
=========  =========  ============  ============  ========  =====================
u_part0    6.378      2.902         1.566         87.9%     1.336 + 1.782 d
u_part1    6.328      2.817         1.459         81.9%     1.358 + 1.782 d
u_part2    6.364      2.852         1.509         84.7%     1.343 + 1.782 d
u_part3    6.327      2.817         1.501         84.2%     1.316 + 1.782 d
top, own   11.912     5.833         2.909         100%      2.924 + 2.909 d
=========  =========  ============  ============  ========  =====================

A partition reaches 35% at a duty of 50.3% (``u_part0``) and the top at
42.8%. On the clock-tree database of run W4, whose partition has every
register behind its own gates, the tree above the gates draws 0.960 mW at
full duty and the rest 1.500 mW at quarter load, so the partition reaches
35% at a duty of 56%. "UMQ Partition Throughput Change", section 10, gives
54% for the rate change.

6.2 Need at each level
----------------------

The simulated duty, ``busy`` and need of each partition are given in the
following table. The input registers are the 184 flops that take commands,
decisions and releases (``cmd_*_q``, ``dec_*_q``, ``rel_*_q``).

=========  ========  ===========  ======  ==============  ===============  ===============
Partition  Duty,     Duty,        Busy    Need, all       Need without     Need of input
           run W1    1648ba4              registers       input registers  registers
=========  ========  ===========  ======  ==============  ===============  ===============
0          87.9%     87.9%        67.2%   84.0%           76.6%            33.4%
1          81.9%     81.9%        62.2%   75.2%           69.5%            32.3%
2          84.7%     84.7%        62.9%   80.4%           72.6%            33.4%
3          84.2%     84.2%        62.3%   79.4%           71.4%            34.4%
=========  ========  ===========  ======  ==============  ===============  ===============

The need lies 13 to 18 points above ``busy``, because an item that reaches
an idle partition takes one edge to be captured and one to raise ``busy``.
It lies 19 to 34 points above the 50 to 56% that 35% requires. No enable
rule at the top can therefore bring the current partition to 35% through
the duty alone.

Some register of the top's own logic changes at every edge of the window,
so the need of the single top gate is 100%. The need of each unit is given
in the following table with the unit's flop bits in the elaborated RTL
(Yosys), which serve as its share of the root branch. The kept column
holds the gate open also for the edge after each change, as a registered
enable that follows the unit's own changes would.

==========================================  =========  ===========  ===========
Unit                                        Flop bits  Need         Kept
==========================================  =========  ===========  ===========
header ingress                              263        44.2%        70.2%
post ingress                                20         31.0%        50.0%
tracking table                              51         31.0%        59.3%
wildcard select                             12         10.3%        15.5%
descriptor store                            37         44.6%        58.8%
egress                                      243        30.3%        44.6%
configuration                               262        72.5%        87.8%
renumbering                                 136        0%           0%
status                                      112        47.8%        74.5%
queues and commands of one partition        490 each   48.2 to      62.0 to
                                                       52.3%        69.1%
all, weighted by flop bits                  3,096      47.1%        63.8%
==========================================  =========  ===========  ===========

A unit's gate must also open at every edge at which another unit hands it
work. Taken from the changes of the units that feed each unit, at the edge
before, every unit's duty becomes 98 to 100%.

6.3 Options
-----------

Five changes were weighed:

a. the partition's input registers on a small gate of their own, opened by
   the arriving item, with the root gate following the partition's work,
b. decisions and releases carried to a partition with its next item,
c. the top's logic on one root gate for each unit, each following that
   unit's own work instead of every partition's,
d. the partition's root-branch registers behind gates of their own,
e. the partition's gates at the head of their subtrees, so that little
   tree lies above them.

The duties and ratios of the rules that act on the enables are given in the
following table, on the model of section 6.1. The chosen rule takes each
partition's ``busy`` straight to its gate and keeps the gate open for the
two edges after a send (section 6.4). Partition figures are for partitions
0 to 3.

===============================  ================  ================  ===========  ===========  =====  ==============================
Rule                             Partition duty    Partition ratio   Top duty     Top ratio    Block  Duty from
===============================  ================  ================  ===========  ===========  =====  ==============================
RTL of 1648ba4                   87.9, 81.9,       45.5, 44.5,       100%         49.0%        46.2%  simulation
                                 84.7, 84.2%       44.8, 44.5%
chosen rule, a665555             85.0, 77.5,       44.7, 43.3,       100%         49.0%        45.5%  simulation
                                 81.7, 80.4%       44.0, 43.4%
chosen, no insertion term        84.0, 75.3,       44.4, 42.7,       100%         49.0%        45.2%  simulation
                                 80.4, 79.4%       43.6, 43.2%
input stage gate (a)             76.6, 69.5,       42.4, 41.0,       100%         49.0%        43.8%  need without input registers
                                 72.6, 71.4%       41.4, 40.9%
decisions carried (b)            80.8, 74.5,       43.5, 42.4,       100%         49.0%        44.8%  trace of a665555 recomputed
                                 78.1, 77.4%       43.0, 42.6%                                        without decision windows
top gates by unit (c)            as chosen         as chosen         47.1 to      36.1 to      41.4   need and kept, weighted
                                                                     63.8%        40.1%        to
                                                                                               42.7%
===============================  ================  ================  ===========  ===========  =====  ==============================

Option (b) moves only the two window edges of each decision. The work of a
decision stays where it is, which was not simulated. Releases gain nothing,
because none of the 619 releases in the window opens a partition's gate
that no other term holds open.

Options (d) and (e) change the root branch itself. Option (d) puts the
partition's root-branch registers behind its own gates as in run W4, which
measured 40.1% on its clock-tree database. With its tree above the gates
(0.960 mW at full duty) scaled to the duty, the chosen rule's mean duty of
81.1% gives 39.1%, against 39.7% at the duty of 1648ba4. Option (e)
places the partition's gates at the head of their subtrees, so that only
a fan-out to 128 gate clock pins, taken as 10 buffers (0.10 mW at full
duty), stays above them. The rest of today's tree above the gates moves
below them, where run W4's tree runs at 36% of its full-load power at
quarter load. This gives about 32.5% at the chosen rule's duty and 32.3%
with option (a), or 32.7% if the moved tree grows by half because the gates
no longer share trunks. These figures are estimates.

The cost and risk of each option are given in the following table.

=========  ======================================  =====================================  =======================================  ==========================================
Option     Cells and ports                         Clock pins and skew                    Flow                                     Risk
=========  ======================================  =====================================  =======================================  ==========================================
chosen     none added, ``busy_q`` leaves the       none                                   none                                     the path from each partition's ``busy``
           enable                                                                                                                  pin ends at its gate's early clock, as
                                                                                                                                   the path to ``busy_q`` did
a          a second clock port on each partition,  a second tree root in each             pins, both modes' SDC at both levels,    an item is captured while the root gate
           four more root gates, 184 flops on      partition, balanced with the first     ``scripts/clock_tree.tcl``,              is closed and the engine reads it across
           the new branch                          within 60 ps, and within 100 ps        ``flow/scripts/pre_cts.tcl``,            two branches one edge later (case O4)
                                                   through the hierarchy                  ``flow/umq/root_gates.tcl``, views
b          a decision queue of 5 bits a place for  none                                   none                                     a post that waits for a held decision
           each partition at the top                                                                                               (case R2) must flush it, and
                                                                                                                                   renumbering and the seed write must
                                                                                                                                   count held decisions
c          up to 13 root gates with their          one tree branch for each unit,         ``flow/umq/root_gates.tcl``, which       each unit's enable must be known an edge
           enable flops, registered hand-over      each balanced to the partitions'       places five gates by name, the top's     ahead, and from plain activity terms it
           signals between the units               sinks                                  tree and SDC                             is open on 98 to 100% of edges; section
                                                                                                                                   10 of "UMQ Top-Level Design" changes
d          the partition's register groups with    none, gates stay at one level          partition ``config.mk`` (run W4)         built and measured in run W4 only
           enables (run W4)                        (53.4 ps in run W4)
e          none                                    long trunks below the gates, balanced  ``scripts/clock_tree.tcl``,              partition skew of 60 ps and insertion
                                                   there, and the late-branch rule of     ``flow/scripts/pre_cts.tcl``             delay of 330 ps, hold buffers. Run W3
                                                   the specification, section 6, no                                                saw 145.1 ps with gates below gates
                                                   longer applies
=========  ======================================  =====================================  =======================================  ==========================================

6.4 Choice
----------

The RTL takes the chosen rule at commit a665555. A partition's root gate
is enabled by its ``busy`` output, taken straight from the partition's
flop, by the command, decision or release in the top's output register and
the edge after it, by a queued insertion, and by reset, ``CONTROL[0]`` and
renumbering. The rule adds no cell, port or clock pin and leaves the tree
and the flow as they are. The two window edges cover case O4, because a
partition raises ``busy`` at the second edge after anything it receives.
The queued-insertion term stays until the rewritten partition's ``busy`` is
shown to cover every free index and credit that an insertion waits for,
although the bench passes without it.

Options (a) and (b) are not built. On the model of section 6.1 option (a)
gives 40.9 to 42.4% and option (b) 42.4 to 43.5%, far from 35%, because the
need of section 6.2 stays above the duty that 35% requires. After option
(e), option (a) would be worth about 0.2 points for a second clock root in
every partition. Option (c) is the only enable change that moves
the top, and only with hand-over signals that let each unit's enable follow
its own need. It changes the rule of "UMQ Top-Level Design", section 10,
and needs a design review. Quarter load reaches 35% only with a cheaper
root branch at both levels, option (e) with option (d) in the partition and
option (c) with the same tree at the top. "UMQ Partition Throughput Change",
section 10, calculates that the rate change lowers ``busy`` from 66.4% to
59.0%, and the chosen rule passes such a fall to the gate. That was not
simulated.

The simulated duty of each root gate before and after the change is given
in the following table. Every gate is closed throughout the idle window and
open throughout the full-load window, before and after.

=============  ==================  ==================
Root gate      Quarter, 1648ba4    Quarter, a665555
=============  ==================  ==================
partition 0    87.9%               85.0%
partition 1    81.9%               77.5%
partition 2    84.7%               81.7%
partition 3    84.2%               80.4%
top            100%                100%
=============  ==================  ==================

6.5 Checks
----------

At commit a665555 all twelve runs of the bench pass (``signoff run
signoff/umq.toml --only design,bench``), every FIGURE line equals that of
1648ba4, and ``busy`` has the same duty as before to the edge. The block's
outputs and the partition outputs that the top takes were compared edge by
edge between 1648ba4 and a665555 in all twelve runs, with no difference. A
scratch copy with the edge after the output register left out of the rule
failed eleven of the twelve runs (``test=idle``: ``not drained after 2000
cycles``) and differed in all twelve, so the comparison and the bench see a
lost item. The four-state reset check (``tests/xcheck/run.sh``) and the
partition unit bench over three seeds pass. The coverage and mutant checks
were run at commit 3a753a5, whose RTL differs from a665555 only in a
comment, and pass. The mutant check caught 27 of 30 mutants over all
modules and 18 of 20 in control logic, with two more proved equivalent, the
same draw and verdicts as at 1648ba4. Its survivors include ``force_q`` inverted in the gate
control, which only holds the gates open. Gate-level simulation,
equivalence, the timing of the ``busy`` paths, the layout flow and
``scripts/power.sh`` were not run, and the power figures of this section
are calculated, not measured.
