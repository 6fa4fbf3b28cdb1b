=======================================================
Run W2: clock-gate changes for quarter load, estimated
=======================================================

Run W1 traced the quarter-load miss (46.2% of full load against 35%) to
root gates that stay open without work and to registers on the root
branches. This run tried its changes 1b, 2 and 3 in the RTL, checked them
against the bench and measured the gates' duty in simulation. It did not
place or route the changed RTL, so every power figure below is an
estimate from the per-register costs of run W1.

Changes tried
=============

The following changes were made to a copy of the RTL at commit 734588c.

- The partition's registers that ran straight from its clock port (490 in
  synthesis, 256 of them ``bucket_used_q``) were put behind three new
  gates: one for the input valid registers, one for the rest of the list
  engine, allocator and queues, enabled by the registered ``busy`` and
  the input valids, and one for ``bucket_used_q`` inside it, enabled when
  a bucket is first used. No register was left on the partition's root
  branch.
- A header queued at the top no longer holds the partition's root gate
  open, since the partition stays busy while it owes an index or a credit.
- The partition terms left the top's root gate. A separate root gate
  clocks the registers that sample partition outputs (free queues, answer
  queues, command and status registers), enabled one edge after each
  partition edge.

Every bench run passed on the changed RTL, as did the four-state reset
check. A lockstep simulation of the old and new RTL on the bench's
stimulus compared every port and every partition output that the top
takes, with no mismatch in the twelve runs. It was seen to fail when an
enable term was removed. Coverage, mutants, equivalence and timing were
not run.

Duty
====

The duty of each gate, measured from 850 to 5,850 ns, is given in the
following table as the share of clock edges that pass.

======================================  ===============  ==============  ============  ===========
Gate                                    Quarter, before  Quarter, after  Full, before  Full, after
======================================  ===============  ==============  ============  ===========
partition root gates 0 to 3             81.9 to 87.9%    79.7 to 86.9%   100%          100%
top root gate                           100%             98.8%           100%          100%
top sample gate (new)                   -                100%            -             100%
partition work gate (new, 230 flops)    root gate        76.6%           root gate     100%
partition ``bucket_used_q`` gate (new)  root gate        7.75%           root gate     30.5%
======================================  ===============  ==============  ============  ===========

The top's gate hardly moves, because at a quarter of the load the top has
work on almost every cycle: a valid input arrives on 31% of cycles, and
the command and read registers are busy on most of the rest.

Estimate
========

Scaling run W1's cost of the 495 root-branch registers (4.08 mW at quarter
load and 4.65 mW at full) by the measured duties gives the following
ratios.

==========================================  ==========  ==========  =======
Case                                        Quarter     Full        Ratio
==========================================  ==========  ==========  =======
delay buffers of the partition gates gone   13.64 mW    34.03 mW    40.1%
delay buffers stay                          15.00 mW    35.64 mW    42.1%
and an LVT clock tree (run W1, change 4)    -           -           39.5 to 41.6%
==========================================  ==========  ==========  =======

Gating ``bucket_used_q`` saves 1.9 mW at quarter load, as run W1 found.
The other registers of the root branch stay on a gate that is open on 77%
of cycles at a quarter of the load, so they save about 0.25 mW. Changes 2
and 3 save about 0.05 mW together. None of the cases reaches 35%, so the
change was not taken into the design. It stays as the first attempt at
the quarter-load target. The levers left are gates of their own for the
partition's control registers, whose individual write rates are 10 to 30%
of cycles, the same for the about 557 registers on the top's root branch,
and a smaller delay cell than ``BUFx24`` where the tree builder balances
branches.
