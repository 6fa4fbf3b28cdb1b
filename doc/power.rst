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
