==============================================================
Run W3: finer clock gates for quarter load, placed and clocked
==============================================================

Run W2 left the partition's control registers on one work gate that is
open on 77% of quarter-load cycles and about 400 registers on the top's
root branch. This run gave those registers gates of their own, enabled by
the writes that load them, on top of run W2's changes, in a copy of the
RTL at commit 734588c. The partition was then taken through placement and
the clock tree, and the top through placement. Nothing was routed.

Gates added
===========

The following gates were added. Flop counts are from synthesis, and a
gate's total includes the registers behind gates that synthesis inferred
inside it.

===============================  ========================================  ==============
Gate                             Enable                                    Flops, total
===============================  ========================================  ==============
list engine slots                a slot in use, an allocation, a removal   132
                                 or unlink pending
refill                           refill wanted, busy or pending            124
allocator control                an index taken, changed or offered        554
post and insertion queues        a push or a queue not empty               489 and 300
seven write-buffer controls      a push or a buffered write                4 to 8 each
top miss and result egress       an outcome at the egress's next slot      144 and 81
top tracking-table outcomes      an outcome valid                          32
===============================  ========================================  ==============

The partition's work gate keeps 68 flops and the top's root branch 144,
mostly registers loaded from the port grants or the port handshakes, which
arrive too late in the cycle for a gate's enable. Every bench run passed, a
lockstep simulation against the RTL of main matched in all twelve runs and
failed when a slot-gate term was removed, and the four-state reset check
passed. Equivalence, coverage and mutants were not run.

Results
=======

Standard-cell power on the placed netlists (clock pins at a 20 ps slew, no
clock tree, no hold buffers, typical corner) is given in the following
table, against the same measurement of the RTL of main.

===========================  ===================  ===================
Figure                       RTL of main          This run
===========================  ===================  ===================
full load, block             23.711 mW            22.128 mW
quarter load, block          8.916 mW (37.60%)    6.982 mW (31.55%)
idle, block                  0.292 mW (1.23%)     0.290 mW (1.31%)
quarter load, partitions     35.03%               29.61%
quarter load, top            42.91%               35.94%
===========================  ===================  ===================

The clock tree undoes the gain. Each gate level deepens the tree, and the
tree builder balances every sink to the deepest branch. The partition's
tree at SS, alone, is given in the following table with run W2's RTL.

=============================  ====================  ====================  ====================
Partition tree at SS           RTL of main           Run W2                This run
=============================  ====================  ====================  ====================
register latency, min to max   257.0 to 318.7 ps     329.4 to 426.2 ps     417.6 to 562.7 ps
skew                           61.7 ps               96.8 ps               145.1 ps
hold buffers                   2,174                 4,799                 7,184, at the limit
setup after repair             +40.8 ps              +42.4 ps              +3.5 ps
=============================  ====================  ====================  ====================

The hold repair stopped at its buffer limit (``RSZ-0060``) with 9.0 ps
still short. With the top's 238.1 ps to a partition pin, the partition can
take about 357 ps of the 595 ps insertion limit, so both changed trees are
over it. Run W1 found that the tree and hold buffers took the ratio from
37.7% at placement to 46.2% after routing, and this tree goes further the
wrong way, so the placed 31.6% says nothing reliable about the final
netlist. The change was not taken into the design. It is the second
attempt at the quarter-load target. A third must keep the gates at one
depth, wide enough for the tree to stay as shallow as it is now, and plan
the insertion-delay budget first.
