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

Power is measured by ``scripts/power.sh`` on the final netlists of runs P8
and T8 with the flow's extracted parasitics. Both netlists are simulated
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
partition        full      6.378 mW        12.685 mW    100%        100%        -
partition        quarter   2.902 mW        5.088 mW     45.50%      40.11%      35%
partition        idle      0.119 mW        1.021 mW     1.86%       8.05%       12%
top, own         full      11.906 mW       15.611 mW    100%        100%        -
top, own         quarter   5.830 mW        7.540 mW     48.96%      48.30%      35%
top, own         idle      0.382 mW        1.413 mW     3.21%       9.05%       12%
block            full      37.303 mW       66.205 mW    100%        100%        -
block            quarter   17.218 mW       27.660 mW    46.16%      41.78%      35%
block            idle      0.857 mW        5.497 mW     2.30%       8.30%       12%
===============  ========  ==============  ===========  ==========  ==========  ======

The four partitions draw 6.327 to 6.378 mW of standard-cell power at full
load and 2.817 to 2.902 mW at quarter load. In the
idle window no SRAM is enabled or clocked, and the SRAMs draw only their
leakage, 4.64 mW of the block's 5.497 mW.

3. Quarter load
===============

Quarter load misses its limit. Its standard-cell power is 46.16% of full
load for the block, 45.50% in the partition and 48.96% at the top, against
at most 35%. Idle meets its limit with a wide margin.

3.1 Breakdown
-------------

The block's power at each load is broken down by group in the following
table. Clock power keeps 60.6% of its full-load value at a quarter of the
traffic, while combinational power falls to 27.6%. The cause has not been
established.

==============  ==========  ==========  =========  ==========  =========
Group           Full        Quarter     Share      Idle        Share
==============  ==========  ==========  =========  ==========  =========
sequential      9.089 mW    4.182 mW    46.0%      0.112 mW    1.2%
combinational   12.287 mW   3.386 mW    27.6%      0.168 mW    1.4%
clock           15.933 mW   9.653 mW    60.6%      0.579 mW    3.6%
SRAM            28.902 mW   10.442 mW   36.1%      4.640 mW    16.1%
==============  ==========  ==========  =========  ==========  =========

4. Static IR drop
=================

Static IR drop is analysed by ``scripts/ir.tcl`` on the final databases of
runs P8 and T8 at 1.25 times full-load power with every macro accessed in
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
partition        6.368 mW          7.500 mW   -              13.868 mW    17.334 mW
top              11.840 mW         12.000 mW  55.397 mW      79.237 mW    99.046 mW
===============  ================  =========  =============  ===========  ===============

The limit of 3% per rail at 1.25 times full load is shared as 0.75%
inside the partition and 2.25% from the bumps to the partition pins and
the top's cells. The worst drops are given in the following table, with
the pin where each lies.

=========  ====  ===========  =====  =====  ==========================================================
Level      Rail  Drop         Share  Run    Where
=========  ====  ===========  =====  =====  ==========================================================
partition  VDD   6.469 mV,    0.75%  P8     clock leaf buffer at (27.2, 73.2) um, at the mouth of the
                 0.924%                     pin channel between key SRAM 0 and bucket SRAM 0
partition  VSS   5.226 mV,    0.75%  P8     clock leaf buffer at (54.3, 72.4) um, at the mouth of the
                 0.747%                     pin channel between the two arrival-link SRAMs
top        VDD   16.070 mV,   2.25%  T8     cell at (204.9, 3.5) um, on the south edge in the pin
                 2.296%                     channel between descriptor SRAMs 6 and 7, 54 um from the
                                            nearest VDD bump
top        VSS   16.564 mV,   2.25%  T8     root buffer of ``u_part3``'s gated clock at (232.5,
                 2.366%                     70.7) um, on the east side of the middle column
=========  ====  ===========  =====  =====  ==========================================================

Through a partition the drops add: 1.758% at the partition's pins and
0.924% inside give 2.682% on VDD, and 1.818% and 0.747% give 2.565% on
VSS, against 3%. The block meets the limit, but the partition's VDD and
both of the top's rails are over their shares.

The maps below show, for each level and rail, the largest drop of the
supply pins in each 1 um (partition) or 1.5 um (top) square, on a scale
from zero to that map's worst drop, which is marked with a cross. Blank
areas hold no standard cell: the SRAMs, and at the top the four
partitions, each shown by the single point at which it draws its current.
``scripts/ir_map.py`` draws them from the voltage files of
``scripts/ir.tcl``.

.. figure:: ../runs/umq_part_ir_vdd.png

   Partition, VDD (run P8). The SRAM row is along the north edge, and the
   drop peaks at clock leaf buffers at the mouths of its pin channels.

.. figure:: ../runs/umq_part_ir_vss.png

   Partition, VSS (run P8).

.. figure:: ../runs/umq_ir_vdd.png

   Top, VDD (run T8). The middle column runs north to south, with the
   descriptor SRAMs at both ends, and the repeater rows of the two
   channels reach west and east.

.. figure:: ../runs/umq_ir_vss.png

   Top, VSS (run T8).

The sign-off run of the top measures the drop at workload power as 1.88%
(VDD) and 1.93% (VSS) against 1.8% (run S5).
