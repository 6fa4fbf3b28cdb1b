========
UMQ Runs
========

Each flow run that decided something is listed in the following table and
has a record of its own. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps of setup uncertainty. Before the clock tree the
clocks are ideal. A dash means that the run did not reach that stage.

=====  =========  ========  =========  ==========  ==========  ========  ========  =====  =================
Run    Level      Commit    Stage      WNS         TNS         Hold      Overflow  DRC    Area
=====  =========  ========  =========  ==========  ==========  ========  ========  =====  =================
P1     umq_part   e89e192+  placement  -204.8 ps   -256.4 ns   -         -         -      16,421 um2 die
T1     umq        803d65d   placement  -91.7 ps    -2.25 ns    -         0         -      95,603 um2 die
P2     umq_part   ab6b350   placement  -223.8 ps   -343.8 ns   -         -         -      16,421 um2 die
T2     umq        3e5ec8e   placement  +22.4 ps    0           +4.4 ps   0         -      95,603 um2 die
P3     umq_part   07f5a52   placement  -101.0 ps   -8.19 ns    -         -         -      16,421 um2 die
P4     umq_part   07f5a52   placement  -152.2 ps   -23.9 ns    -         -         -      15,617 um2 die
T3     umq        e5495fd   placement  +51.1 ps    0           +4.6 ps   0         -      91,157 um2 die
P5     umq_part   9ea77f6   placement  +2.8 ps     0           -         -         -      15,617 um2 die
T4     umq        9ea77f6   placement  +120.6 ps   0           -         0         -      91,157 um2 die
P6     umq_part   54e0e51   final      -61.3 ps    -2.20 ns    +12.4 ps  0         88     15,617 um2 die
T5     umq        scratch   glob. rte  -56.2 ps    -86.1 ps    +13.5 ps  0         -      91,157 um2 die
T6     umq        54e0e51   glob. rte  +2.2 ps     0           met       0         -      91,157 um2 die
S1     umq_part   d1c4e98   signoff    -61.3 ps    -2.21 ns    +12.4 ps  0         4      15,617 um2 die
P7     umq_part   410a2a9   glob. rte  +33.6 ps    0           met       0         -      15,617 um2 die
T7     umq        5b56a19   glob. rte  +22.2 ps    0           met       0         -      91,157 um2 die
P8     umq_part   e30ec4f   final      +7.9 ps     0           +9.6 ps   0         272    15,617 um2 die
T8     umq        e30ec4f   final      +14.3 ps    0           -3.9 ps   0         0      91,157 um2 die
S2     umq_part   8ba4a1f   signoff    +7.9 ps     0           +9.6 ps   0         11556  15,617 um2 die
S3     umq        8ba4a1f   signoff    +13.5 ps    0           -67.3 ps  0         37573  91,157 um2 die
S4     umq_part   e30ec4f   signoff    +7.9 ps     0           +9.6 ps   0         6      15,617 um2 die
S5     umq        e30ec4f   signoff    +13.5 ps    0           -67.3 ps  0         23     91,157 um2 die
G1     both       3b0cc4f   IR study   -           -           -         -         -      grids of P8, T8
W1     both       3b0cc4f   power      -           -           -         -         -      netlists of P8, T8
P9     umq_part   1e1503e   final      +27.2 ps    0           +10.6 ps  0         0      15,617 um2 die
S6     umq_part   1e1503e   signoff    +27.2 ps    0           +8.0 ps   0         0      15,617 um2 die
S7     umq_part   6d468ba   signoff    +27.2 ps    0           +8.0 ps   0         0      15,617 um2 die
T9     umq        6d468ba   final      +33.9 ps    0           -7.4 ps   0         0      91,157 um2 die
S8     umq        6d468ba   signoff    +36.5 ps    0           -7.8 ps   0         0      91,157 um2 die
W2     both       734588c   power      -           -           -         -         -      RTL copy, simulation
W3     both       734588c   power      -           -           -         -         -      RTL copy, placed
M1     umq_part   734588c   mutants    -           -           -         -         -      RTL of e66b82e
T10    umq        0017344   final      +9.1 ps     0           -2.2 ps   -         0      91,157 um2 die
S9     umq        0017344   signoff    +32.9 ps    0           -4.2 ps   -         0      91,157 um2 die
T11    umq        7407c86   final      +34.5 ps    0           -5.0 ps   -         0      91,157 um2 die
S10    umq        7407c86   signoff    +39.7 ps    0           -5.0 ps   -         0      91,157 um2 die
W4     both       3f0f51f   power      -           -           -         -         -      RTL copy, clock tree
R1     both       3f0f51f   det. rte   +40.1 ps    0           -         0         -      partition, stopped
T12    umq        cf19d8f   final      +37.7 ps    0           +4.7 ps   -         0      91,157 um2 die
S11    umq        cf19d8f   signoff    +43.2 ps    0           +4.0 ps   -         0      91,157 um2 die
S12    umq        2faacc9   signoff    +43.2 ps    0           +4.0 ps   -         0      91,157 um2 die
K1     umq_part   2faacc9   CTS        -22.1 ps    -           -         -         -      15,617 um2 die
M2     umq_part   b6604d8   mutants    -           -           -         -         -      RTL copy, formal
R2     umq_part   b6604d8   signoff    +27.2 ps    0           +8.0 ps   0         0      15,617 um2 die
R2     umq        b6604d8   signoff    -9.8 ps     -11.8 ps    +3.9 ps   -         0      91,157 um2 die
D1     umq        b6604d8   glob. pl.  -           -           -         -         -      inputs of T9 and R2
M3     umq_part   6015608   mutants    -           -           -         -         -      RTL of e66b82e
S13    umq_part   1251ef3   signoff    +27.2 ps    0           +8.0 ps   0         0      15,617 um2 die
T13    umq        26df380   final      +29.8 ps    0           +3.3 ps   0         0      91,157 um2 die
S14    umq        26df380   signoff    +32.0 ps    0           +2.8 ps   0         0      91,157 um2 die
T14    umq        8be92a9   eco round  -           -           -         -         -      stopped, as R3
R3     umq_part   2b01840   signoff    +27.2 ps    0           +8.0 ps   0         0      15,617 um2 die
R3     umq        2b01840   signoff    +32.4 ps    0           +5.8 ps   0         0      91,157 um2 die
P10    umq_part   af411d8   final      +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
S15    umq_part   af411d8   signoff    +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
R4     umq_part   c90a9a3   signoff    +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
R4     umq        4cc473d   signoff    -2.5 ps     -2.5 ps     +7.3 ps   0         0      91,157 um2 die
R5     umq_part   fbdcb51   signoff    +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
R5     umq        fbdcb51   signoff    +28.9 ps    0           +7.3 ps   0         0      91,157 um2 die
R6     umq_part   dd86ad9   signoff    +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
R6     umq        dd86ad9   signoff    +28.9 ps    0           +7.3 ps   0         0      91,157 um2 die
M4     umq_part   cd5d07c   mutants    -           -           -         -         -      RTL of e66b82e
S16    umq_part   cd5d07c   signoff    +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
S17    umq        cd5d07c   signoff    +28.9 ps    0           +7.3 ps   0         0      91,157 um2 die
S18    umq_part   cd5d07c   release    +30.6 ps    0           +8.8 ps   0         0      15,617 um2 die
M5     umq_part   446271c   cases      -           -           -         -         -      RTL of 44f70d7
P11    umq_part   311c39b   placement  -49.9 ps    -0.81 ns    -         -         -      15,617 um2 die
P11    umq_part   2cac67f   CTS        +39.2 ps    0           +15.0 ps  -         -      15,617 um2 die
M6     umq        4539fe4   rates      -           -           -         -         -      RTL of 6874f45
P12    umq_part   3fd84bb   placement  -11.7 ps    -0.09 ns    -         -         -      17,964 um2 die
T15    umq        22d0e85   placement  +13.9 ps    0           -         0         -      104,385 um2 die
T16    umq        8e001fb   glob. rte  +12.0 ps    0           +13.8 ps  0         -      104,385 um2 die
C1     both       6874f45+  CI         -           -           -         -         -      make ci, CORES=8
C2     both       3b6d67d   CI         -           -           -         -         -      make ci, CORES=8
R7     umq_part   3fd84bb   det. rte   +39.5 ps    0           +4.1 ps   0         9      17,964 um2 die
P13    umq_part   be1b6d4   final      +10.3 ps    0           +10.8 ps  0         0      17,964 um2 die
S19    umq_part   c74cfc1   signoff    +10.3 ps    0           +10.8 ps  0         -      17,964 um2 die
T17    umq        c74cfc1   placement  +25.7 ps    0           -         0         -      104,385 um2 die
T18    umq        4156505   glob. rte  +20.1 ps    0           +14.6 ps  0         -      104,385 um2 die
M7     umq        41ca922   rates      -           -           -         -         -      RTL of 6874f45
P14    umq_part   41ca922   final      +8.0 ps     0           +10.6 ps  0         0      17,964 um2 die
S20    umq_part   41ca922   signoff    +8.0 ps     0           +10.8 ps  0         0      17,964 um2 die
M8     umq        ebfaf36   mutants    -           -           -         -         -      RTL of 6874f45
S21    umq_part   ebfaf36   signoff    +8.0 ps     0           +10.8 ps  0         0      17,964 um2 die
T19    umq        41ca922   det. rte   +34.1 ps    0           +1.8 ps   0         0      104,385 um2 die
C3     both       dfdf0b0   CI         -           -           -         -         -      make ci, CORES=8
C4     both       5541c7d   CI         -           -           -         -         -      make ci, CORES=3
T20    umq        5541c7d   repair     -29.3 ps    -71.7 ps    +4.9 ps   -         0      104,385 um2 die
C5     both       ad9cc09   CI         -           -           -         -         -      make ci, CORES=3
T21    umq        ad9cc09   repair     -           -           -         -         2      104,385 um2 die
T22    umq        b3cd373   final      +28.8 ps    0           +6.4 ps   0         0      104,385 um2 die
S22    umq        b3cd373   signoff    +32.7 ps    0           +1.5 ps   0         0      104,385 um2 die
W5     both       b3cd373   power      -           -           -         -         -      quarter 48.35%
C6     both       5912912   CI         -           -           -         -         -      make ci, CORES=12, stopped
P15    umq_part   d8ce903   final      +8.0 ps     0           +10.8 ps  0         0      17,964 um2 die
T23    umq        8434d2c   glob. rte  +12.0 ps    0           met       0         -      104,385 um2 die
C7     both       8434d2c   CI         -           -           -         -         -      make ci, CORES=8, 1,265 s
S23    umq_part   7354809   signoff    +8.0 ps     0           +10.8 ps  0         0      17,964 um2 die
T24    umq        7354809   repair     +31.4 ps    0           +12.0 ps  0         0      104,385 um2 die
=====  =========  ========  =========  ==========  ==========  ========  ========  =====  =================

The records in this folder carry the run's name in their titles. Run T13
was built from the floorplan at commit 571774f on run R2's partition, and
its repair stage's last step and final stage ran by hand at commit
26df380 (see its record); runs S13 and S14 are told in the same record.
Run R3 was ``make signoff`` from a clean checkout, and run T14, told in
its record, was the same repair stage on run T13's database, stopped
before its routing. Run S15 is run P10's sign-off, told in its record. Run R4 was ``make signoff`` from a clean checkout of c90a9a3,
resumed at 4cc473d in the repair stage, with its sign-off steps started by
hand (see its record). Run R5 continued run R4 in the same folder at
fbdcb51, which changes the top's hold step, so only the top's repair and
final stages ran again; its top was signed off again at 804fea5, which
removes a stale pending row. Run R6 was one uninterrupted ``make
signoff`` from a clean checkout of dd86ad9, whose layouts are run R5's
exactly. Runs S16 to S18 are sign-off runs at cd5d07c on a copy of run
R6's build folder (S18 with ``--release``), told in run M4's record. Runs P8
and T8 are run P7's and run T7's global routes taken through detailed
route, the repair stage and GDS; the DRC column of a flow run counts the
router's violations, and that of a sign-off run the DRC deck's judged
markers. Run M5 ran the partition unit bench's directed cases of the throughput change on
the partition branch's RTL at 44f70d7, which is not landed. Run M6 ran
cases Y8, X6 and X7 at the block's ports (``make block-characterise``).
Run M7 ran the same bench with 60 walks of X7.
Runs P12 and T15 placed both levels on the outlines of 54% start in
the main checkout's build folder, T15 on run P12's placed partition.
Run T16 took the top to global route on run R7's partition after its
clock tree, ahead of run R7's own top.
Runs C1 and C2 timed ``make ci`` at ``CORES=8``, C2 as a dry run of
``.ci/run`` from a clean clone.
Run R7 was ``make signoff`` from a clean clone of 3fd84bb, stopped in
the partition's detailed route with 9 router violations after eight
passes.
Run P13 built the partition to its final stage in the main checkout's
build folder; run S19 is its sign-off, started by ``make signoff``, and
run T17 the top's placement on its views. All three are told in run
P13's record. Run T18 took run T17's top through its clock tree and
global route on the same views.
Run P14 took run P13's routed partition through the repair stage's new
round and its final stage in a copy of its build folder, whose results
were then copied into the main checkout's build folder. Runs S20 and S21
are its sign-off, S21 after the pending rows that S20 found stale were
removed; both are told in run P14's record. Run M8 is the top's function
checks with the extra top bench. Run T19 is the top's rebuild on run
P14's views by ``make top-build``, begun beside run S20 and through its
detailed route (2 h 58 min) when the work was landed, in its repair
stage. Run C3 was a dry run of ``.ci/run`` from a clean clone of dfdf0b0
with an empty HOME. Run T20 resumed run T19 at the repair stage, whose
hold step stopped (its figures are the hold step's timing of the rerouted
block), and run T21 is the top's repair stage again at ad9cc09 on run
T19's routed database, stopped in its router's seventh pass (2
violations) to land the work; both are told in one record. Runs C4 and C5 were
dry runs of ``.ci/run`` like run C3, on 3 cores at the lowest priority
beside runs T20 and T21, so their times are not CI's time.
Run T22 is ``make top-build`` at a4ee226, which ran the repair round
on run T19's routed database, and, after commit b3cd373 changed the hold
step, the hold stage (five threshold swaps, no reroute) and the final
stage. Run S22 is the sign-off group of ``make signoff`` on run T22 and
run P14 (SIGNOFF PASS for the top), with run W5 its power step and the
flat checks; all three are told in one record.
Run C6 was a dry run of ``.ci/run`` from a clean clone of 5912912 with
an empty HOME at ``CORES=12``, stopped in the top's synthesis for its
early check to land the work, after the lock, design, bench, coverage and
mutant checks of both levels and the partition's placement checks had
passed.
Run P15 is ``make part-final NUM_CORES=14`` in the new build folder of a
replaced machine, at d8ce903 with the partition's scripts unchanged since;
run T23 is a trial of the top through global route on run P15's
partition after its clock tree, in a build folder of its own, with trial
copies of the repair round's clock and hold steps; run C7 is a dry run of
``.ci/run`` from a clean clone of 8434d2c beside run P15's router. Run
S23 is run P15's sign-off (``make signoff-part``), and run T24 is ``make
top-build`` at 7354809 on run P15's final views, in its repair round's
reroute when the work was landed (figures of the round before routing). All five are told in one record.
Runs P5 to S1 ran at commits 9ea77f6, 54e0e51 and d1c4e98, which were never landed.
Their changes landed as commits 4550a47 to a547716, and the RTL of those runs
is that of commit 4550a47.

RTL freeze
==========

The RTL was frozen at commit 4550a47, the last commit that changed
``rtl/``, with coverage of 100% of lines and branches in CI. Runs P5 to
S5 use that RTL. Commit e66b82e changed the partition's list engine for
the tail-unlink case, a failing test, and the freeze is declared again
there: runs P9, S6, S7, T9, S8, T10 to S10, R1, T12, S11, S12 and K1 use
its RTL, with coverage of 100% of lines and branches (runs S7, S11, S12
and R2). Runs M2, R2, D1, M3, S13, T13, S14, T14, R3, P10, S15, R4, R5, R6,
M4 and S16 to S18 use it too. Runs W2 to W4 changed copies of it that were not taken. A later RTL change names its reason from a
report, a review or a failing test. Design review cases R1 and R2, with
the rate cases of the bench's ``test=rate``, and the quarter-load power of
run W1 are such reasons.

The throughput change (design review cases R1 and R2), the root gates that
follow each partition's ``busy`` flop (run W1) and the track table's fix
for a full table (the bench's ``test=config``, a failing test) changed the
RTL, and the freeze is declared again at commit 6874f45, where both levels
were within 5% of the period at placement (runs P12 and T15). Runs M6, C1,
C2, P12, T15, T16, R7, P13, S19, T17, T18, M7, P14, S20, M8, S21, T19,
C3, C4, T20, C5, T21, T22, S22, W5, P15, T23, C7, S23 and T24 use its RTL.
