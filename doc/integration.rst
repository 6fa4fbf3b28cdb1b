=======================
UMQ Integration Notes
=======================

UMQ is delivered as one hard block, ``umq``, with the four copies of the
partition ``umq_part`` inside it. The chip sees one clock, one synchronous
reset, four valid/ready streams and sixteen scan chains, and feeds the
block from bumps over its whole area. The ports and their protocol are
specified in "UMQ Interface and Programming Specification". This document
gives what the chip needs to place, feed, clock, time and test the block.
Every figure names the run in the run table that gave it. Release 1.1
holds both levels of run R5. Sections 1 to 6 give the figures of release
1.0 (the partition of run R2, which repeats run P9 exactly, and the top of
run T12, with sign-off runs R2, S11 and S12), except where a figure names
run R5, and section 8 gives the figures of release 1.1 that differ.

1. Hand-off views
=================

``make views RUN=<run>`` writes one set for each level into
``build/handoff/umq`` and ``build/handoff/umq_part`` (``HANDOFF_DIR`` moves
them), from the level's final database only. ``PART_RUN`` and ``TOP_RUN``
name the runs separately where they differ. Each set holds the files in the
following table and a ``manifest.txt`` with every file's size and SHA-256
digest, the commit, whether the work tree differed from it, and the run.
The sets of release 1.0 were written at commit b6604d8 with
``PART_RUN=R2 TOP_RUN=T12``. ``make views-check`` then reads both sets in OpenROAD and OpenSTA,
compares the partition's models with the partition's flat timing
(section 7), the resolved constraints with their sources (section 1.1) and
the top abstract's supply pins with its M9 straps (section 3).

================================  ==========================================================
File                              Contents
================================  ==========================================================
``<level>.gds``                   layout; the top's holds the partition's four placements
``<level>.lef``                   abstract: size, signal pins, supply pins, obstructions
``<level>_ss.lib``, ``_tt``,      timing model at each corner
``_ff``
``<level>.v``                     final netlist
``<level>.spef``                  parasitics extracted from the final layout
``<level>_func.sdc``,             constraints of the functional and scan shift modes,
``<level>_shift.sdc``             resolved to standard SDC (section 1.1)
================================  ==========================================================

The timing models are written at the corners in the following table, one
OpenROAD session for each, because with several corners loaded the fast
model takes the slow corner's clock-to-output.

======  =========  ============  ========================================
Corner  Supply     Temperature   Use
======  =========  ============  ========================================
SS      0.63 V     100 C         setup, hold
TT      0.70 V     25 C          power, IR drop
FF      0.77 V     0 C           hold
======  =========  ============  ========================================

Each model is written from the constraints without ``set_driving_cell``,
because the clock port's driver would otherwise be counted into every arc.
Derates, uncertainty and port delays are left out of the model and belong
to the user's constraints. A model has one delay table for each output
edge, taken from the late analysis, so it gives the same clock-to-output for
setup and for hold. The partition's model is the one that the top is built
and signed off with.

The kit's SRAM views are typical only (0.7 V, 25 C) and serve every corner.
The constraints derate the SRAM arcs by 10% (0.90 early, 1.10 late, setup
checks 1.10). Every figure that rests on them is an estimate, among them the
timing of SRAM paths at SS and FF, macro power and static IR drop.

1.1 Constraints
---------------

The constraint files of the design take their port reference from
``at_mean_arrival``, a procedure of the sign-off command, so a chip tool
cannot read them. The hand-off set holds them resolved. Each mode is read
on the level's final database with propagated clocks, the flow's extracted
parasitics and the SS and FF corners loaded, as in the flow's final
report, and is written back with ``write_sdc``. The files then hold
standard SDC commands only, with every port delay a number and
``-reference_pin`` naming one register. They also set the clock
propagated, because the reference register's arrival is that of the built
tree.

The reference register is the one whose arrival lies nearest the mean
register arrival at both corners together. The registers of runs P9 and
T12 are listed in the following table, which gives at each corner the
register's arrival and the mean.

============  =====  =====================================================================  =============  =============
Level         Mode   Reference register                                                     SS (ps)        FF (ps)
============  =====  =====================================================================  =============  =============
``umq``       func   ``u_track_table.post[0][524]$_DFFE_PP_/CLK``                           441.2 / 441.0  285.2 / 285.3
``umq``       shift  ``_41660_/CLK``                                                        482.9 / 469.8  301.9 / 294.1
``umq_part``  func   ``u_list.g_bank_buffers[0].u_key_buffer.data_q[1][22]$_DFFE_PP_/CLK``  269.1 / 269.1  163.0 / 162.4
``umq_part``  shift  ``_62998_/CLK``                                                        275.8 / 276.0  174.9 / 174.5
============  =====  =====================================================================  =============  =============

Sign-off picks a register at each corner instead, so its port delays
differ from the hand-off's by about these offsets, at most 0.6 ps in
``func``. In the top's ``shift`` mode the hand-off's reference arrives
13.1 ps after the mean at SS, which the 4 ns shift budgets absorb.

``make views-check`` reads each resolved file in a plain OpenSTA session
on the hand-off netlist and parasitics, and the source file on the final
database through the sign-off command. The arrival at the first and last
bit of every input and the required time at those of every output, early
and late at SS and FF, must agree within 0.01 ps. On runs P9 and T12 they
agree exactly at both levels and in both modes.

2. Floorplan and pins
=====================

2.1 Outline
-----------

The top is 369.792 x 246.51 um (91,157 um2, run T12), a 3:2 rectangle with
the partitions in its corners and the top's own logic in the middle
column. Signals are routed on M2 to M7, and M8 and M9 carry only power.
The abstract obstructs M1 to M8 and the threshold implant layers over the
whole outline, and M9 only between its straps, which are supply pins
(section 3).

The partition is 133.272 x 117.18 um (run P9), routed on M2 to M5, with its
power grid on M6. Its copies sit at the die corners as listed in the
following table.

===========  ========  ===========  =================================
Instance     Position  Orientation  Origin (um)
===========  ========  ===========  =================================
``u_part0``  NW        R0           (1.08, 128.256)
``u_part1``  NE        MY           (235.44, 128.256)
``u_part2``  SW        MX           (1.08, 1.116)
``u_part3``  SE        R180         (235.44, 1.116)
===========  ========  ===========  =================================

2.2 Top pins
------------

The top's signal pins lie on three edges, as in the following table
(abstract of run T12, 573 pins with the two supply pins). Positions run along the edge from the south-west
corner.

=================================  ======  =====  =====  =====================
Pins                               Edge    Layer  Count  Span (um)
=================================  ======  =====  =====  =====================
``hdr_data``, half the bits        west    M4     72     119.820 to 126.636
``hdr_data``, other half           west    M6     72     118.672 to 127.760
``hdr_ready``                      west    M4     1      126.732
``hdr_valid``                      west    M6     1      127.888
``res_data``, ``res_valid``,       east    M4     98     118.620 to 127.932
``res_ready``
``miss_data``, ``miss_valid``,     east    M6     146    118.672 to 127.952
``miss_ready``
``post_data``, ``post_valid``,     south   M5     146    158.508 to 179.388
``post_ready``
``clk``                            south   M5     1      184.908
``rst_n``                          south   M5     1      185.916
``scan_en``, ``scan_in``,          south   M5     33     188.604 to 193.212
``scan_out``
=================================  ======  =====  =====  =====================

The header, result and miss pins are centred on the 10 um channels between
the north and south partitions, through which their nets run. The header
stream's pins alternate between M4 and M6.

2.3 Partition pins
------------------

Every signal pin of the partition is on its east edge on M4, in its own
frame, between y = 3.1 and 72.1 um (269 pins, run P9), so in every
orientation the pins face the middle column. Its supply pins are its 22 VDD
and 22 VSS straps on M6, across the width of its core.

3. Power supply
===============

Bumps on a 50 um pitch, alternating VDD and VSS, feed M9 over the whole top
(run T12). Their centres are given in the following table, with column c
counted from the west and row r from the south.

=================  ========================================================
Item               Value
=================  ========================================================
array              7 columns by 4 rows, 14 VDD and 14 VSS
centre of (c, r)   (34.896 + 50 c, 48.255 + 50 r) um
net                VDD where c + r is even, VSS where it is odd
feed points        each bump feeds the two M9 straps of its net under it, at
                   three points 6 um apart along each strap
=================  ========================================================

The sign-off configuration lists the 168 feed points, and static IR drop is
analysed with the block fed there alone. The IR drop at 1.25 times full
load is given in "UMQ Power".

In the top's abstract every M9 strap is a port of its net's supply pin,
so the bumps land on pins. M9 is obstructed only in the 3.4 um gaps
between the straps. The M8 straps are pins only at their ends on the east
and west edges, as the grid generator left them. The supply shapes of run
T12 are listed in the following table, with k counting from the west or
the south.

=====  =====  ======  ===================================================
Net    Layer  Shapes  Position (um)
=====  =====  ======  ===================================================
VDD    M9     37      x = 1.596 + 10 k to 3.196 + 10 k, y = 0 to 246.51
VSS    M9     37      x = 6.596 + 10 k to 8.196 + 10 k, y = 0 to 246.51
VDD    M8     48      y = 4.955 + 10 k to 6.555 + 10 k, 0.04 um at each
                      of x = 0 and 369.792
VSS    M8     48      y = 9.955 + 10 k to 11.555 + 10 k, likewise
=====  =====  ======  ===================================================

``make views-check`` requires VDD and VSS shapes on each level's grid
layer (M6 for the partition, M9 for the top), the top's M9 pin shapes to
cover at least 90% of the area of that net's M9 straps in the final
database, and no M9 obstruction over them.

4. Clock
========

4.1 Clock entry
---------------

``clk`` enters on the south edge at x = 184.908 um, directly south of the
clock root at the die centre, where five root gates (one for each partition and one for
the top's own logic) divide the tree. The block has no clock of its own and
no divider.

The clock figures are given in the following table. The flat figures cover
every flop, lockup latch and SRAM of both levels, and are taken from the
flat netlist of both levels with extracted parasitics.

==================================================  ==========  ==========  ==========================
Figure                                              SS          FF          Run
==================================================  ==========  ==========  ==========================
mean register clock arrival at the top (TT 340.3)   441.0 ps    285.3 ps    S11
insertion delay, latest sink, flat                  499.6 ps    325.2 ps    flat check on S7 and S11
skew, flat                                          95.6 ps     57.8 ps     flat check on S7 and S11
skew among the port registers                       43.3 ps     18.2 ps     S11
==================================================  ==========  ==========  ==========================

At SS the flat arrivals are 409.2 to 484.3 ps at the top's flops, 404.0 to
478.4 ps at the partitions' flops, 440.3 to 483.2 ps at the top's lockup
latches and 428.2 to 499.6 ps at the partitions' lockup latches, whose
opening edge is counted. The skew limit is 100 ps and the insertion limit
595 ps.

The top's timing models of run T12 carry clock tree path figures (204.6
to 217.9 ps on the rising edge at SS) that do not match the register
arrivals above. The chip's tree must therefore be balanced against the
arrivals of this section, through the reference registers of section 1.1,
and not against the models' clock tree path.

4.2 Reset and initialization
----------------------------

``rst_n`` is synchronous and active low. It must be low for at least 4
consecutive rising edges of ``clk``, which carries it through the top's and
the partitions' reset registers to every flop. After ``rst_n`` rises, each
partition clears its 256 bucket heads, and ``hdr_ready`` and ``post_ready``
stay low until all four have finished. Initialization takes at most 270
cycles, and the testbench measures 264 (run S11). The clock must run
through the reset and the initialization.

5. Port timing
==============

The port budgets of the top are listed in the following table. Every input
is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF, and
the minimum delays are 0 ps. The setup uncertainty is 30 ps and the hold
uncertainty 8 ps in both modes.

=================================  =========  ===============  ================
Ports                              Edge       Input delay      Output delay
=================================  =========  ===============  ================
``hdr_valid``, ``hdr_data``,       west       560 ps           560 ps
``hdr_ready``
``post_valid``, ``post_data``,     south      500 ps           500 ps
``post_ready``
``res_valid``, ``res_data``,       east       625 ps           625 ps
``res_ready``
``miss_valid``, ``miss_data``,     east       680 ps           680 ps
``miss_ready``
``rst_n``, ``scan_en``,            south      625 ps           625 ps
``scan_in``, ``scan_out``
every port, ``shift``              -          4.0 ns           4.0 ns
=================================  =========  ===============  ================

The delays count from the clock at the block's registers, not at the
``clk`` pin. Each constraint names as reference the register whose clock
arrives nearest the mean register arrival of section 4.1 (in the hand-off
files the registers of section 1.1, while sign-off picks one at each
corner). The chip must therefore balance its own tree against the block's
registers.

Seen from the ``clk`` pin, the top's model at SS of run T12 gives the
figures in the following table, at 4 fF and with no derate (the port
figures that ``make views-check`` writes for the top's view). Setup and hold
are the times before and after the clock edge at the pin, and a negative
setup means that data may arrive after it.

=================  ===========================  ======================  =====================
Ports              Clock to output              Setup                   Hold
=================  ===========================  ======================  =====================
``hdr_data``       -                            -306.7 to 14.2 ps       128.8 to 365.3 ps
``hdr_valid``      -                            102.7 ps                301.4 ps
``hdr_ready``      692.1 ps                     -                       -
``post_data``      -                            -240.9 to 96.5 ps       206.7 to 349.1 ps
``post_valid``     -                            152.6 ps                279.2 ps
``post_ready``     702.6 ps                     -                       -
``res_data``       573.3 to 674.6 ps            -                       -
``res_valid``      723.4 ps                     -                       -
``res_ready``      -                            21.7 ps                 324.4 ps
``miss_data``      572.9 to 727.1 ps            -                       -
``miss_valid``     686.2 ps                     -                       -
``miss_ready``     -                            -15.1 ps                327.8 ps
``rst_n``          -                            -72.5 ps                264.0 ps
``scan_in``        -                            -188.2 to -76.9 ps      130.7 to 252.0 ps
``scan_en``        -                            811.7 ps                251.8 ps
``scan_out``       571.4 to 661.8 ps            -                       -
=================  ===========================  ======================  =====================

Result bits 95:86 are tied to zero and header bits 143:130 are spare, so
neither has an arc. The partition's
budgets, used only inside the top, are 625 ps on every input and output,
half the period, against the partition's own mean register arrival.

6. Scan
=======

Every flop is a scan flop, and ``scan_en`` opens every clock gate. The
sixteen chains are listed in the following table (runs P9 and T12). Top
chain k runs from ``scan_in[k]`` through chain k mod 4 of partition k/4,
then through a sixteenth of the top's own flops to ``scan_out[k]``.

===========================================  ==========================================
Item                                         Value
===========================================  ==========================================
chains                                       16
flops in a chain                             1,675 to 1,677 (1,255 or 1,256 in the
                                             partition, 420 or 421 in the top)
lockup latches in the top's part of a chain  4 to 47, 235 in all
lockup latches in a partition chain          21 to 34, 112 in each partition
shift clock                                  100 MHz (``shift`` mode, 10 ns)
load or unload of every chain                1,677 shift cycles, 16.8 us
===========================================  ==========================================

A lockup latch (``DLLx*``) sits wherever a chain crosses between clock
branches of different insertion delay, and always at a partition's
``scan_out``, where the latch is clocked by that partition's root gate.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so sign-off
times no path that it switches. The flow times its fanout as a 10 ns path
(eight core cycles), so ``scan_en`` must settle 10 ns before the next
clock edge that it affects. Its fanout reaches every flop and clock
gate, and its setup in the top's model is 811.7 ps at SS (run T12, through
the partition's models of run P9).

7. What is open
===============

The block is not signed off. The items open at the latest runs are listed
in the following table. Run R5, the databases of release 1.1, continues
run R4's ``make signoff`` with a corrected hold step in the top's repair
stage, and its top meets setup at +28.9 ps where run R4's missed by 2.5
ps at one endpoint. Run R6, one ``make signoff`` from a clean checkout run
without a stop, gave the same final layouts and the same figures. The
partition's sign-off of the same layout passed in run S16, once the
partition unit bench had joined its mutant check (run M4). Release 1.2
hands off the same layouts with that verdict. The RTL after release 1.2
carries the throughput change and meets 2.0 cycles an operation in the
bench's rate run, but it has no layout yet and nothing of it is handed
off, so the table gives release 1.2.

============================================  ===================================  =======
Item                                          Figure                               Run
============================================  ===================================  =======
throughput at each partition                  5.0 cycles an operation against 2.0  R6
quarter-load standard-cell power              46.23% of full load                  R6
============================================  ===================================  =======

Since run T8, the top's repair stage puts a ``BUFx6f`` beside each input
pin that lies more than 80 um from its loads (75 inputs in run T12), so
those pins see that buffer's input instead of the input buffer beside the
logic. The earlier entries of this table are closed: the partition models
of run P8 written without wire parasitics, hold of -67.3 ps through them,
flat hold of -14.5 ps and later -5.0 ps, flat skew of 157.1 ps and later
131.6 ps, hold at the top's lockup latches, the top's IR drop, the DRC
markers and the 16 unbuffered scan inputs (runs S7, S8, S10 and S11), and
the top's clock-pin slew of 66.0 ps and flat skew of 129.1 ps (run R3),
the partition's skew of 68.7 ps against its 60 ps share (run R4), the
top's setup miss of 2.5 ps (run R5) and the partition's mutant draw of 25
of 30 (run S16: 26 of 30 with the partition unit bench, 25 of 30 by the
top's bench alone, which is what binds at a release).

Written from the flow's SPEF, the partition's models of run P9 agree with
the flat partition within 6.8 ps on the latest clock-to-output and exactly
on setup and hold at every corner, and their earliest clock-to-output is
8.6 to 18.1 ps later on average than the flat one (28.7 ps at worst, at
SS, on ``occupancy[3]``), because a model has one table for each edge. Hold across the
partition boundary therefore rests on the flat check. The comparison is
made by ``scripts/check_views.sh``, which fails on the views of run P8.

``make views-check`` passed on the sets of release 1.0, written from a
clean checkout of commit b6604d8 (run R2's record).

8. Release 1.1
==============

The sets of release 1.1 were written by ``make views RUN=R5`` at commit
804fea5 with a clean work tree, from run R5's final databases, and ``make
views-check`` passed on them. The outline, pins and power grid are built
by the same scripts as those of release 1.0, and the top's abstract has the
same 571 signal pins, so sections 2 and 3 apply. The clock figures that
differ are given in the following table. The flat figures cover every
flop, lockup latch and SRAM of both levels.

==================================================  ==========  ==========  =====
Figure                                              SS          FF          Run
==================================================  ==========  ==========  =====
mean register clock arrival at the top (TT 359.2)   469.6 ps    296.9 ps    R5
insertion delay, latest sink, flat                  502.1 ps    326.1 ps    R5
skew, flat                                          76.6 ps     62.3 ps     R5
skew among the port registers                       32.1 ps     26.8 ps     R5
the top's clock pin to a partition's ``clk`` pin    231.2 to    -           R5
                                                    233.0 ps
==================================================  ==========  ==========  =====

At SS the flat arrivals are 444.0 to 502.1 ps at the top's flops, 425.6 to
470.4 ps at the partitions' flops, 437.4 to 497.5 ps at the top's lockup
latches and 443.5 to 486.8 ps at the partitions' lockup latches. The
reference registers of the resolved constraints are
``u_header_ingress.stage_seq[6]`` in ``func`` (469.7 ps at SS, 296.8 ps at
FF) and ``_41766_`` in ``shift`` at the top, and
``u_list.u_window.key_q[0][209]`` in ``func`` and ``u_list.search_held_q``
in ``shift`` in the partition. The top's timing models of run R5 carry
clock tree path figures of 362.8 to 483.7 ps at SS, which do not match the
register arrivals, so the chip's tree must be balanced against the
arrivals above, as in section 4.1.

The top's clock-to-output in its models is 555.7 to 795.7 ps at SS and
347.7 to 510.1 ps at FF over 250 arcs. Against the partition's flat
timing, the partition's models of run R5 agree exactly on setup and hold
at every corner and within 4.6 ps on the latest clock-to-output, and their
earliest clock-to-output is 8.9 to 18.6 ps later on average (28.1 ps at
worst, at SS, on ``occupancy[3]``).

Seen from the ``clk`` pin, the top's model at SS of run R5 gives the
figures in the following table, at 4 fF and with no derate, in the form
of the table of section 5 (the port figures that ``make views-check``
wrote for the sets of release 1.1).

=================  ===========================  ======================  =====================
Ports              Clock to output              Setup                   Hold
=================  ===========================  ======================  =====================
``hdr_data``       -                            -313.6 to 23.9 ps       153.0 to 366.6 ps
``hdr_valid``      -                            74.2 ps                 309.0 ps
``hdr_ready``      729.5 ps                     -                       -
``post_data``      -                            -246.9 to 113.2 ps      217.9 to 362.2 ps
``post_valid``     -                            145.8 ps                256.2 ps
``post_ready``     713.6 ps                     -                       -
``res_data``       618.0 to 772.3 ps            -                       -
``res_valid``      786.8 ps                     -                       -
``res_ready``      -                            5.7 ps                  331.4 ps
``miss_data``      631.8 to 807.5 ps            -                       -
``miss_valid``     721.5 ps                     -                       -
``miss_ready``     -                            -26.4 ps                351.5 ps
``rst_n``          -                            -54.1 ps                231.4 ps
``scan_in``        -                            -179.6 to -63.9 ps      131.5 to 239.0 ps
``scan_en``        -                            793.1 ps                298.9 ps
``scan_out``       598.0 to 716.2 ps            -                       -
=================  ===========================  ======================  =====================

In run R5 the chains hold 1,675 to 1,677 flops (1,255 or 1,256 in the
partition), as in section 6, and the scan shift simulation passes through
all sixteen chains of the top and all four of the partition. The top's
parts of the chains hold 243 lockup latches (235 in section 6), and each
partition 112. The number in each chain was not tabulated for run R5.
