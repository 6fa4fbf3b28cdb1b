===================================================
Run M7: case X7 over 60 walks, and the pacing of Y8
===================================================

Run M6 gave 48 to 52% of the arriving headers accepted during an X7 walk
over 8 seeds, one walk a seed. A longer set of walks spread wider, so the
figure did not bound the case. Run M7 ran the same bench (commit 4539fe4,
RTL of commit 6874f45) with 60 seeds of X6 and X7 and the 14 seeds of Y8,
at commit 41ca922::

   CHAR_OUT=... CHAR_JOBS=4 CHAR_RUNS=4 tests/char/run.sh 14 60

It took 39 s. Every run passed its outcome and ``OCCUPANCY`` checks::

   CHAR X6 over 60 seeds: least 0.0836, greatest 0.0958, mean 0.08901, OCCUPANCY exact within 131 cycles
   CHAR X7 over 60 seeds: least 43.7, greatest 55.2, mean 49.5, OCCUPANCY exact within 21 cycles
   CHAR Y8-end over 14 seeds: least 0.013, greatest 0.0131, mean 0.01309, OCCUPANCY exact within 6 cycles
   CHAR Y8-tenth over 14 seeds: least 0.0343, greatest 0.0458, mean 0.03772, OCCUPANCY exact within 6 cycles
   148 figures of 148 runs, 0 failed

X7
==

The share of arriving headers accepted during the walk is given in the
following table, in bins of two points.

===========  =====
Accepted     Walks
===========  =====
42 to 44%    1
44 to 46%    3
46 to 48%    12
48 to 50%    14
50 to 52%    23
52 to 54%    6
54 to 56%    1
===========  =====

Sixteen of the 60 walks were below 48%. The walks took 406 to 425 cycles
and read 105 to 124 words beyond the 292 live entries. The fewest headers
were accepted in the walk with the most dead entries (seed 42, 93 of 213,
43.7%, 124 words) and the most in the walk with the fewest (seed 16, 112
of 203, 55.2%, 105 words), as expected, because no entry is freed while a
walk read is in flight. The documents now give 44 to 55%, mean 49.5%,
over 60 walks.

Y8
==

The Y8 figures are those of run M6, since the bench and the RTL did not
change. The bench offers each post and each header only once the one
before it has been accepted, and a wildcard post that falls due goes
before the next exact post. The documents now state that pacing in the
case's definition. Posts offered back to back were not run, so no figure
is given for them.

Not covered
===========

One walk a seed, on one partition with the reset hash seed. X6 over 60
seeds gave 0.0836 to 0.0958, inside the documents' 0.084 to 0.096 as
rounded.
