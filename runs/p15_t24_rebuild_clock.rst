=======================================================================
Runs P15, S23, T23, T24 and C7: both levels again, the top's clock mend
=======================================================================

Run S22 left two flat misses on the frozen RTL's layouts (runs P14 and
T22). Flat hold was -10.8 ps at SS at the ``hdr_data`` and ``post_data``
ingress flops, and the flat clock tree reached 625.3 ps with 164.5 ps of
skew at the top's lockup latches. The machine that held runs P14 and T22
was replaced before this work, and its build folder with it, so both
levels must be built again before either mend can be laid out.

Cause
=====

Three causes were read from the records and the scripts.

- The top's sign-off and flow refer each port to the register nearest
  the mean arrival of the top's own registers. The flat timing refers
  it to the register nearest the mean of both levels, where the
  partitions' registers are about three quarters of the whole. The top's
  flops run later than the partitions', so the flat reference is
  earlier, and the top's hold repair never saw the input paths that miss
  flat.
- The tree step lines the top's flops up with the partitions once, on
  placement estimates, and the routed top came out later. At run T22's
  end the flat span of flops and SRAMs alone was about 103.8 ps
  (625.3 - 164.5 = 460.8 ps at the earliest sink, 564.6 ps at the top's
  last flop).
- The round's lockup-latch step chose taps from a window bounded by the
  skew limit only, counted no wire from its buffer to the latches, and
  left latches without a tap within 40 um where they were. It did not
  check its result.

Change
======

Commit 8434d2c makes the following changes.

- The partition's views carry, for each corner, the count, mean and
  extremes of its register clock arrivals (at each register's active
  edge) and the extremes of its SRAM clock pins, from ``clk`` with an
  ideal edge (``umq_part_<corner>.clock``, written by
  ``flow/umq/write_views.tcl`` in the view's own session).
- The top's clock report and span procedures take the partitions' span
  from those arrivals instead of the view's clock tree paths.
- The repair round measures the spans at SS and FF on the extracted
  layout and adds whole delay buffers ahead of every partition's
  ``clk`` pin, or takes out those that the tree step added, for the
  least span at both corners within the insertion limit. It stops if
  the sinks other than lockup latches already reach beyond 585 ps.
- The lockup-latch window is 10 ps inside both the skew and the
  insertion limit. Predictions count 0.6 ps per um of wire to the
  latches, the search widens to 80 um, and a group that finds no free
  tree net may join a nearby latch buffer. The round stops before the
  reroute if any latch is predicted outside the window.
- The round (after the partitions move) and the hold step (on its own
  extraction) set every input's minimum delay to minus the offset
  between the top's port reference and the flat one, the largest over
  both corners. The sign-off constraints are not changed.

Run P15
=======

Run P15 is ``make part-final NUM_CORES=14`` in the main checkout's new
build folder, started at 14:57 UTC at d8ce903, with the partition scripts
of run P14 and the hold step of commit b3cd373. Each stage digests its
inputs when it starts, so the hold stage reads 8434d2c's hold step, whose
only change applies to the top. Its detailed route began at about
16:40 UTC and went through exactly run P13's violation counts (23,235,
6,116, 5,356, 341, 18, 3, 3 and 0 in eight passes), so the router repeats
its result on the new machine at 14 threads. The repair round made
run P14's repairs (10 split buffers, one clock driver copy and one moved
driver, 209 nets to route again), and its router went 23,372, 6,368,
5,449, 277, 21 and 0 as in run P14. The hold step found nothing to do
(``eco hold: 0 repairs``, ``0 threshold swaps``). The run ended at 18:34
UTC after 3 h 37 min with setup +8.00 ps and hold +10.83 ps in the final
report, and registers at SS from 297.3 to 351.2 ps with 53.9 ps of skew,
all as in run P14.

Run S23 is ``make signoff-part CORES=3`` on run P15 at 7354809, beside
run T24. It gave::

   SIGNOFF PASS umq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +8.0 ps, hold +10.8 ps and 20.332 mW at the workload, the
figures of run S21.

The partition's views of run P15's final layout (with its SPEF) carry
these register arrivals:

======  =========  ========  ========  ========  ====================
Corner  Registers  Least     Mean      Greatest  SRAMs
======  =========  ========  ========  ========  ====================
SS      6,011      229.0 ps  255.5 ps  286.6 ps  232.8 to 258.3 ps
TT      6,011      181.8 ps  201.5 ps  228.3 ps  200.3 to 208.9 ps
FF      6,011      157.6 ps  173.7 ps  201.7 ps  171.3 to 192.9 ps
======  =========  ========  ========  ========  ====================

Run S22's flat check put the partitions' registers from 460.8 ps to
518.1 ps at SS. With 518.1 - 286.6 = 231.5 ps at the ``clk`` pins, the
arrivals above give 460.5 ps for the earliest, within 0.3 ps of the flat
check. The earliest sink of run S22 was therefore a partition register,
and the flat span without latches was 103.8 ps.

Run T23
=======

Run T23 is a trial of the top through global route on run P15's
partition after its clock tree (``make top-grt`` with ``UMQ_PART_STAGE=4_cts``
and a build folder of its own, 4 threads), so its partition views rest
on placement estimates. The partition's register arrivals in those views
were:

======  =========  ========  ========  ========  ====================
Corner  Registers  Least     Mean      Greatest  SRAMs
======  =========  ========  ========  ========  ====================
SS      6,011      242.1 ps  259.7 ps  289.3 ps  241.2 to 269.3 ps
TT      6,011      189.7 ps  204.2 ps  229.2 ps  204.9 to 216.8 ps
FF      6,011      162.3 ps  175.3 ps  197.9 ps  179.2 to 190.8 ps
======  =========  ========  ========  ========  ====================

A first start applied the flat reference already at the tree step
(-15.4 ps). Its hold repair added 3,143 buffers and the tree step's
placement found no site for five of them (``DPL-0036``, ``hold7474`` and
four more), so the shift now applies only on the routed top, where the
round places its buffers with a wider search. The second start's tree
step read::

   [INFO FLW-0041] Top flops 521.1 to 589.9 ps, partitions 494.9 to 546.2 ps at slow, offset 35.0 ps
   [INFO FLW-0041] Top flops 328.5 to 378.2 ps, partitions 322.5 to 360.1 ps at fast, offset 12.0 ps
   [INFO FLW-0042] Top branches: removed 1 delay buffers from each, delaybuf_75_clk delaybuf_111_clk

and the clock report at SS gave the following.

==========================  ====================  ====================
Group at SS                 After the tree        After global route
==========================  ====================  ====================
top flops                   497.1 to 565.8 ps     510.7 to 585.6 ps
top flops, mean             533.5 ps              550.7 ps
partition registers         495.8 to 546.2 ps     507.9 to 561.1 ps
partition registers, mean   513.3 to 516.5 ps     525.4 to 531.5 ps
descriptor SRAMs            510.6 to 547.5 ps     522.5 to 564.0 ps
top lockup latches          529.8 to 625.9 ps     546.1 to 647.1 ps
top reference after flat    15.4 ps (FF -0.3)     18.4 ps (FF 3.1)
==========================  ====================  ====================

So the top's flops end 20 to 25 ps after the partitions' at SS, and
their mean lies about 20 ps later, before any routing. Global route gave
setup +11.99 ps at SS, no overflow on any layer, 2,779 hold buffers
after the tree and 585 at global route.

The round's clock steps were then run on run T23's global-route database
from a copy of ``flow/umq/eco_round.tcl`` that loads that database with
placement estimates and ends before the hold repair (global-route
estimates made ``insert_buffer`` crash in ``dpl::Opendp::pointOffMacro``).
On those estimates the top's sinks reached 638.2 ps at SS, beyond the
limit, so the copy's insertion limit was raised to 695 ps to take the
latch step through. It then reported::

   eco round: slow top sinks 542.4 to 638.2 ps, partitions 545.6 to 597.7 ps
   eco round: slow sinks 542.4 to 638.2 ps with 0 delay buffers more ahead of each partition
   [INFO FLW-0070] Port reference at slow: the top's lies 21.6 ps after the flat one
   [INFO FLW-0071] Input minimum delays: -21.6 ps
   eco round: 95 clock buffers for 257 late lockup latches, which now open from 547.7 to 594.5 ps
   eco round: with their wires the 269 lockup latches open from 572.9 to 621.4 ps

A second copy that also takes the round through its hold repair and
placement, before its routing, found 2,860 hold endpoints on these
estimates (worst -54.0 ps with the input shift, -38.1 ps before the
round), added 1,506 hold buffers and placed all 1,673 new cells legally,
with hold +12.0 ps and setup +20.6 ps after. The routed top that the
round reads had hold +1.8 ps before the round in run T19, so the count
here says more about the estimates than about the real round. A third
copy forced one delay buffer ahead of each partition. The offset between
the two port references then fell from 21.6 ps to 3.1 ps at SS, which
agrees with the partitions' share of the registers (about 24 ps times
three quarters). The branch that takes delay buffers out was not
reached, because the tree step added none ahead of the partitions.

With the real limit the copy stopped at the latch check in an earlier
version, on ``scan_lockup_u_part1_3`` (659.3 ps), whose only suitable tree
net already fed two latch buffers. The step that lets such a group join
a nearby latch buffer followed from that case and was not reached in the
last trial. These runs show that the steps run and that their checks
stop a bad result. They do not show that the routed top meets the flat
limits, because the placement estimates of a global-route database are
not the extracted layout that the round reads.

Run T24
=======

Run T24 is ``make top-build`` at 7354809 in the main checkout's build
folder, started at 18:35 UTC on run P15's final views, so the top is
built again from synthesis with the new scripts. Its tree step, with
the partitions' span now taken from the views' register arrivals, read::

   [INFO FLW-0041] Top flops 522.3 to 600.0 ps, partitions 481.1 to 541.6 ps at slow, offset 49.8 ps
   [INFO FLW-0041] Top flops 332.2 to 389.3 ps, partitions 316.7 to 362.9 ps at fast, offset 21.0 ps
   [INFO FLW-0042] Top branches: removed 1 delay buffers from each, delaybuf_85_clk delaybuf_124_clk
   [INFO FLW-0043] Partition branches: added 1 delay buffers to each

where run T19 on run P14's views, with the view's clock tree paths, had
found an offset of 39.0 ps and 11.4 ps and moved one step. The clock
report through the hierarchy at global route was:

==========================  ====================  ====================
Group                       SS                    FF
==========================  ====================  ====================
top flops                   514.0 to 592.2 ps     327.5 to 387.6 ps
top flops, mean             552.1 ps              349.8 ps
partition registers         517.8 to 582.9 ps     340.2 to 389.0 ps
partition registers, mean   544.2 to 551.7 ps     356.3 to 361.0 ps
descriptor SRAMs            534.0 to 565.1 ps     337.5 to 358.4 ps
every flop, skew            78.2 ps               61.5 ps
top lockup latches          551.5 to 655.8 ps     341.2 to 402.5 ps
top reference after flat    4.2 ps                -6.5 ps
==========================  ====================  ====================

The middles of the two spans now lie 2 ps apart at SS, where run T19's
report (on the view's paths) had put them 33 ps apart, and the port
references 4.2 ps apart. Global route gave setup +19.61 ps at SS (the
top's root-gate enable), no overflow on any layer, 3,403 hold buffers
after the tree and 412 at global route. Global-route estimates ran about
30 ps later than the flat check at the end of runs T19 and T22, so the
top's latest flop at 592.2 ps here is not the final figure.

The routed top before its repair stage is shown below, with the four
partitions as blocks, the descriptor SRAMs (grey) at both ends of the
middle column, flops blue and logic and fill green. The picture was made
by ``scripts/layout_picture.py`` from ``5_3_fillcell.odb``.

.. image:: umq_route_t24.png
   :alt: Run T24's routed top before its repair stage

The detailed route took 1 h 9 min at 12 threads (13,491, 1,778, 1,209,
44, 5, 5 and 0 violations in seven passes, against 2 h 58 min for run
T19 on the old machine). The repair stage's first step read setup
+31.6 ps and hold -1.6 ps on the extracted layout, and the round with
its new steps then reported::

   eco round: slow top sinks 464.7 to 561.9 ps, partitions 480.5 to 542.1 ps
   eco round: fast top sinks 296.7 to 368.0 ps, partitions 316.3 to 363.4 ps
   eco round: slow sinks 464.7 to 561.9 ps with 0 delay buffers more ahead of each partition
   [INFO FLW-0070] Port reference at slow: the top's lies 1.7 ps after the flat one
   [INFO FLW-0070] Port reference at fast: the top's lies -9.1 ps after the flat one
   [INFO FLW-0071] Input minimum delays: -1.7 ps
   eco round: sinks from 464.7 to 561.9 ps, latches open from 471.9 to 554.7 ps
   eco round: 85 clock buffers for 225 late lockup latches, which now open from 469.1 to 524.0 ps
   eco round: with their wires the 267 lockup latches open from 490.6 to 544.5 ps
   eco round after repairs, before routing: setup 31.4 ps, hold 12.0 ps, slew violations 1

So on the extracted layout the partitions lie inside the top's span and
need no further delay buffer, the port references lie 1.7 ps apart at
SS, and every lockup latch is predicted inside its window, so the round
went on to its reroute (1,027 nets). The span of the top's own flops and
SRAMs, 97.2 ps at SS, is now what sets the skew, 2.8 ps inside the
limit. Its earliest sink (464.7 ps) was not identified. The 33 ungated
flops, whose branch lost one delay buffer at the tree step, are a likely
candidate, but that was not checked.

The round's reroute was running when the work was landed, so the hold
step, the final stage, the top's sign-off and the flat checks have not
run on this layout.

Run C7
======

Run C7 is a dry run of ``.ci/run`` from a clean clone of 8434d2c with an
empty HOME at ``CORES=8``, beside run P15's router on 14 threads. It
passed (exit status 0) in 1,265 s. The function checks of both levels,
the partition's placement and early checks, the top's views from the
placed partition (no tree, so their register arrivals say so), the top's
synthesis and early checks, and the four-state reset check all passed.
The machine is not the one that gave run C3 its 2,033 s, so the time is
not comparable.

Not run
=======

The top's detailed route on run P15's final partition (run T24), its
repair round and hold step with these changes, the top's sign-off, the
flat checks, power and IR. The ``flat_hold`` and ``flat_clock`` rows stay
pending with run S22's figures.
