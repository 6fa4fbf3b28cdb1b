===============================================
Run M2: three partition mutants by formal cover
===============================================

Run M1 left seven partition mutants alive and found no bench traffic that
shows any of them at the ports. Run M2 took three of them (22, 30 and 2)
again with bounded model checking instead of bench sweeps, to find whether
the states in which each acts are reachable at all, and what they change.

The partition RTL of commit b6604d8 was copied outside the repository, with
a parameter that applies each mutant by hand. A harness drove the copy
through its partition interface as the top does (credits, the two-place
free queue, rising sequence numbers, one tracking slot for each post,
decisions only for candidate answers, releases only for matched or won
entries). To keep the problem small, the bucket-head clear was skipped, the
SRAM models held 16 words, entry indices used bits 8, 6 and 2:0, keys had
3 bits and renumbering was left out. Each property ran in SymbiYosys with
``abc bmc3`` on one thread and a limit of 40 minutes. Where a state was
reached, a miter of the original and the mutated partition, started from
that trace's inputs and then left free, looked for a difference at any
output, with a control miter of two original copies on the same inputs.

Results
=======

Each mutant's state is reachable, and each then changes an output of the
partition, but only the occupancy count and the cycle at which an entry is
offered again. The results are given in the following table (steps are
clock cycles from reset).

====  ===============================================  ============================================
Draw  Property                                         Result
====  ===============================================  ============================================
22    the mutated term decides a retirement            reached at step 20, 57 s
22    a walk held on one entry for 3, 4 and 5 cycles   3 at step 23, 4 at step 26 (933 s), 5 not
                                                       reached by step 27 in 40 min
22    an answer names a retired entry                  not reached by step 22 in 40 min
22    outputs of original and mutant differ            at step 22, ``occupancy`` 6 against 5;
                                                       control: none by step 25
30    the mutated compare decides a refill             reached at step 17, 48 s (the direction that
                                                       only refills an unlinking head)
30    an empty window refilled past a live head        not reached by step 26 in 40 min
30    outputs of original and mutant differ            at step 22, ``occupancy`` 1 against 2;
                                                       control: none by step 25
2     a window removal waits on the mutated term       reached at step 16, 41 s
2     outputs of original and mutant differ            at step 24, ``occupancy`` 5 against 4;
                                                       control: none by step 28
====  ===============================================  ============================================

Run M1 gave three cycles as the longest hold of a walk on one entry; the
cover reached four. Mutant 22 gives a wrong answer only when a walk is held
about five cycles, by the unlink schedule of the partition design, and no
such trace was found. Mutant 30 gives a wrong refill only when an unlinking
head and the live entry behind it differ in index bit 6 alone, which needs
at least 65 entries of one bank in use, beyond the harness's size. No test
was added. The top's testbench checks outcomes against its reference model
whatever the timing, and the specification does not fix the cycle at which
an entry's release shows in ``OCCUPANCY``, so a check on that cycle would
test timing that the specification leaves open.

Limits of this run: every result is bounded (no induction), the harness
is a partition alone with the simplifications above, and the miters start
from a reached trace rather than from reset with free inputs. Section 3.7
of the partition design says that a wildcard post waiting behind a walk
makes every cycle of the walk one in which a search can start. That is
mutant 2's behaviour, while the RTL counts only the walk's cycles with a
valid compare, so the description is looser than the RTL.
