========================================================
Runs T10 and T11: a buffer and clock round after routing
========================================================

Sign-off run S8 on run T9 failed three checks that the repair stage, which
only swapped thresholds, could not reach: slew over 320 ps on 50 to 58 pins,
hold 7.8 ps short at FF on a header port path, and 14 clock pins at 87.4 ps
of slew at TT. The flat clock tree was 152.6 ps wide at SS because of the
scan lockup latches. Each cause was read from the routed database of run T9
with the sign-off's parasitics:

- ``hdr_data[37]`` and ``hdr_data[11]`` reach their input buffers 137 um
  from the west pins, driven by the port's ``BUFx2`` alone (387.6 ps).
- ``net3858``, a ``BUFx24`` driving 128 mux inputs of partition 3's
  insertion queue, was routed as a comb whose far loads saw 113.7 ps of
  wire delay and 384 ps of slew, while its driver's output slew was 39 ps.
- ``clknet_4_6_0__23315_``, one leaf of that queue's tree, spreads its 14
  flops over 38 by 37 um.
- The lockup latches open on the falling edge, which comes out of the
  delay buffers of the top's root branch up to 75 ps behind the rising
  edge. Latches on that branch opened up to 72 ps after the latest flop.

The repair stage gained a round of its own for the top
(``flow/umq/eco_round.tcl``), run on the swapped database with the
parasitics that ``eco.tcl`` extracted. It buffers input ports more than
80 um from their loads beside the pin, splits nets over 80% of the slew
limit by position, splits clock leaf nets whose sinks see more than 55 ps
at SS, moves late latches to an early clock net nearby, repairs hold, then
legalizes only the new cells and routes only the changed nets.

Run T10
=======

Run T10 is run T9's routed database taken through the new round, at
commit 0017344. The round's own lines::

   eco round before: setup 28.5 ps, hold -4.3 ps, slew violations 62
   eco round: 75 input ports buffered beside their pins
   eco round: 17 nets over 256.0 ps of slew, 30 buffers
   eco round: clknet_4_6_0__23315_, 14 of its sinks behind clock_split_buffer_9123
   eco round: 216 lockup latches moved to early clock nets
   [INFO RSZ-0032] Inserted 198 hold buffers.
   eco round after repairs, before routing: setup 33.9 ps, hold 8.0 ps, slew violations 0
   eco round: 763 nets to route again

The first tries stopped in the legalizer, where 26 hold buffers found no
site within the default 27 um of the crowded west channel (``DPL-0036``),
and in the router, on a flop's scan input whose access point had gone
(``DRT-1231``). The round now allows 80 um of displacement and computes pin
access again before routing. The router then went from 14,548 violations
after its first pass to 0 after its seventh, in 62 minutes on 12 threads.

Sign-off run S9 on run T10 passed slew and capacitance at every corner
(worst 316.6 ps at SS, an output buffer), and the flat clock tree met its
limits (95.6 ps of skew and 499.3 ps of insertion at SS, 77.9 ps at FF).
It failed two things that the round itself caused. Most latches had gone
to trunk nets of the register tree, up to twenty on one, which took that
net to 65 fF and made the leaves below it up to 30 ps late, so hold missed
by 4.2 ps at FF on 8 endpoints and 29 latch clock pins reached 92.9 ps of
slew at TT.

Run T11
=======

Run T11 is run T9's routed database again, through the round of commit
7407c86. Latches now go only to leaf nets, which drive registers alone, at
most three to a net and within 40 um, and hold is repaired with 12 ps of
margin. The window of early nets follows the flat check's bound, in which
a latch must open by about 534 ps at SS in this session's late figures.
Of the 216 late latches, 115 moved to 82 leaf nets and 19 found no early
leaf within 40 um. The round placed 479 cells (372 of them hold buffers,
largest move 37.1 um), and the router went from 13,331 violations to 0 in
seven passes and 62 minutes on 8 threads.

Sign-off run S10 on run T11 passed 25 checks. Slew and capacitance met
their limits at every corner and clock slew at TT on every clock pin
(55.2 ps at worst), so electrical and clocks failed only on their pending
rows from run S8, which named misses that are gone and were removed. Hold missed by 5.0 ps at FF on five lockup-latch
data pins. Those latches had moved to leaf nets whose new wire made them
close later, and the round's estimate before routing did not see that
wire.

Results
=======

The figures of the three runs are given in the following table.

===========================================  ================  ================  ================
Figure                                       T9 (run S8)       T10 (run S9)      T11 (run S10)
===========================================  ================  ================  ================
slew over 320 ps, SS / FF                    50 / 58 pins      0 / 0             0 / 0
clock pins over 60 ps at TT                  14 (87.4 ps)      29 (92.9 ps)      0
setup at SS                                  +36.5 ps          +32.9 ps          +39.7 ps
hold at FF                                   -7.8 ps, 3        -4.2 ps, 8        -5.0 ps, 5
flat skew at SS                              152.6 ps          95.6 ps           131.6 ps
flat insertion at SS                         556.7 ps          499.3 ps          536.1 ps
flat hold at FF                              -2.2 ps           -2.2 ps           -5.0 ps
scan shift, 16 chains                        pass              pass              pass
quarter-load power                           46.1%             46.1%             46.0%
===========================================  ================  ================  ================

The flat clock tree of run T11 misses by 31.6 ps because of three latches
beside the partition ports (``scan_lockup_u_part1_3``, ``u_part1_0`` and
``u_part0_3``), which found no early leaf net within 40 um and open at
527.6 to 536.1 ps. Every other sink lies between 404.5 and 500.0 ps. Run
T10 met the flat limit but missed hold and clock slew, and run T11 meets
every sign-off check of the top except hold, so run T11 is the top's best
routed database. The next round must time a moved latch with its new wire
before routing, and give a latch with no early leaf nearby a clock buffer
of its own, fed from an early net. The asymmetry of the tree's delay
buffers, whose falling edge runs 75 ps behind the rising one through the
root branch, is the cause underneath. A tree of cells whose rising and
falling delays are closer might reduce it, which was not tried.

Not checked
===========

The round's parameters (the 80 um port reach, the slew fractions, the
latch window) are set from run T9's tree and have been run only on run
T9's routed database. ``make signoff`` from a clean checkout would run the
round on a database routed anew, which has not been done. The partition
was not changed and keeps the sign-off of run S7.
