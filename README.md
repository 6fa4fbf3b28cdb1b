# UMQ, the unexpected-message matcher

UMQ stores the MPI message headers that reach the NIC before a matching
receive is posted, and answers each posted receive with the earliest stored
header that matches it, or forwards the receive to the posted-receive matcher
when none does. It holds up to 2,036 headers, at most 509 in each of four
hardened partitions (`umq_part`, 512 entries each, placed R0, MY, MX and
R180) around a shared top (`umq`) that numbers, hashes and orders the
traffic, with 36 SRAM macros, in ASAP7 at 800 MHz.

![Top after its final stage](runs/umq_final_t22.png)

The final top of the frozen RTL (run T22): the four partitions as blocks,
the descriptor SRAMs (grey) at both ends of the middle column, flops
blue, logic and fill green, repeaters in the two channels.

**Status: the RTL is frozen and both levels pass sign-off on it
(SIGNOFF PASS, runs S21 and S22), but the flat checks through the
hierarchy miss hold and the clock limits, and quarter-load power misses,
so the block is not signed off.** Main holds the RTL of "UMQ Partition Throughput Change" (singly
linked lists, a dead map with passes that take matched entries out,
`ANS_EITHER` answers that the top resolves from its record of each
wildcard's winner), root clock gates that follow each partition's `busy`
flop, and a fix in the tracking table, whose head slot lost its
descriptor to the waiting post's key when all sixteen slots were in use
and a configuration response held the result register (the bench's
`test=config`). The RTL is frozen at commit `6874f45`. All twelve bench
runs pass, and every case of `test=rate` runs at one operation every two
cycles or better. Sustained matches beyond the window keep that rate only
up to 256 stored headers, and two patterns run far slower (runs M5 to M7,
listed below).

The partition's cells, SRAMs and taps fill 9,358.9 um2 at the floorplan,
62.1% of release 1.2's outline, so both outlines were derived again at
the required 54% start ("UMQ Design Specification", section 8): the
partition is 142.776 x 125.82 um (53.8% at the start) and the top
395.712 x 263.79 um. The floorplan check now fails a partition that
starts above 54%. The outline goals of the sign-off limits are now these
outlines (17,964.1 and 104,384.9 um2). On the new
outlines both levels are within 5% of the period at placement (partition
-11.7 ps, top +13.9 ps, runs P12 and T15), and the top reaches global
route at +12.0 ps of setup and +13.8 ps of hold with no overflow on the
partition after its clock tree (run T16). Run P13 built the partition of
the frozen RTL to its final database at commit `be1b6d4` (4 h 42 min, the
router clean after eight passes, 17,964 um2). Its sign-off (run S19)
failed on the slew of one net at FF and of seven clock pins at TT. The
partition's repair stage now ends with a round that splits slow signal
nets and brings slow clock leaves to their sinks on the routed database
(run P14, commit `41ca922`): the worst clock pin is 54.6 ps at TT, setup
+8.0 ps at SS and hold +10.6 ps. Its sign-off passes every check (run
S21, SIGNOFF PASS at commit `ebfaf36`). The top is routed on that
partition (run T19), its repair round rerouted it in 2 h 48 min, and its
hold step fixed the one setup miss of -0.4 ps with five threshold swaps
and no reroute (run T22, commit `b3cd373`). Its sign-off passes every
check (run S22, SIGNOFF PASS, setup +32.7 ps, hold +1.5 ps). The
project's own checks on these layouts pass gating, SLVT, scan, four-state
reset, IR and idle power, and miss quarter-load power (48.35%), flat hold
at the input ports (-10.8 ps at SS) and the flat clock limits at SS
(insertion 625.3 ps and skew 164.5 ps, both set by lockup latches), runs
S22 and W5. Commit `8434d2c` mends the causes of both flat misses in the
top's tree step, repair round and hold step (record of runs P15 to T24),
but the top is not yet laid out with it. The build folder of runs P14 and
T22 was lost with its machine. The partition was built again and gave
run P14's layout exactly (run P15), and it passes sign-off again (run
S23, SIGNOFF PASS). The top's rebuild on it (run T24) was routed and its
repair round, with the new steps, was rerouting it. The frozen RTL's top figures in this README come from run T22 at
commit `b3cd373`.

Release 1.2 (commit `cd5d07c`, the layouts of runs R5 and R6, RTL before
the change) stays the hand-off. On it the partition's sign-off gives
SIGNOFF PASS (run S16) and the top's SIGNOFF OPEN on the rate alone (run
S17), the top meets setup (+28.9 ps at SS) and hold (+7.3 ps at FF) in
both modes, and flat timing passes with a flat skew of 76.6 ps.
Quarter-load power is over its limit (46.23% on release 1.2), and the new
gate rule is calculated to bring it to about 45.5% (power document,
section 6), not measured.

## Targets and results

The measured column gives the bench at commit `6874f45` (the frozen RTL)
for the bench's figures, and the frozen RTL's layouts (runs P14 and T22,
commit `b3cd373`) with their sign-off and own checks (runs S21, S22 and
W5) for every figure that needs a layout. Release 1.2's figures (run R6,
commit `dd86ad9`, RTL before the change) are given where a row names
them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition load, workload | at least 90% | 92% (run R6: 91%) | bench `test=workload`, `6874f45` |
| Wildcard latency | at most 10 cycles | 9 cycles | bench `test=latency`, `6874f45` |
| Walk rate, link read to next address | at most 1.0 cycle an entry | 0.979 | bench `test=walk`, `6874f45` |
| Insertions during a one-bank walk | one every two cycles | 0.5 a cycle | bench `test=walk`, `6874f45` |
| One insertion or post every two cycles, each partition | at most 2.0 cycles an operation | 2.000 (insertions 2.000, exact posts on the oldest entry 2.000, mid-list 2.000, wildcards on a reserved header 2.000, mix 1.348); 5.0 at release 1.2 | bench `test=rate`, `6874f45` |
| Renumbering pause | at most 20,000 cycles | 10,091 | bench `test=sequence`, `6874f45` |
| Line and branch coverage | at least 90% | top bench: passes; partition with its unit bench: passes (96.6% of lines and 96.0% of branches by the top's bench alone at `72c8179`) | `signoff` coverage, run C2 |
| Mutants caught | at least 26 of 30, 14 of 20 in control | top 26 and 14 with the extra top bench (run M8; 25 and 13 by the locked bench alone, which binds at a release); partition passes with the partition unit bench (run S21; 24 and 12 by the top's bench alone at `72c8179`) | `signoff` mutants, runs M8 and S21 |
| Starting utilization, partition | 54% | 53.8% (62.1% on release 1.2's outline) | `scripts/check_floorplan.tcl`, run P12 |
| Outline | at most 17,964.1 um2 and 104,384.9 um2, derived at the 54% start | 17,964 um2 and 104,385 um2 | "UMQ Design Specification", section 8 |
| Setup at global route | closed | partition +37.69 ps, top +27.77 ps; frozen RTL's partition +20.03 ps (run P13) | runs R4, R6 and P13 |
| Router violations | none | partition 0 after eight passes (run P13) and after the repair round's six (run P14); top 0 after the repair round's seven (run T22) | runs P13, P14 and T22 |
| Setup and hold after routing, every corner (sign-off) | closed | partition +8.0 ps at SS and +10.8 ps (runs S21 and S23); top +32.7 ps and +1.5 ps (run S22); release 1.2: partition +30.6 ps and +8.8 ps, top +28.9 ps and +7.3 ps | runs S21, S22 and R6 |
| Slew and capacitance, every corner (sign-off) | 320 ps, Liberty limits | met at both levels; frozen RTL's partition met (run S21, after the repair round of run P14; 335 ps at FF in run S19) | runs R6 and S21 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | met at both levels (run T13: 66.0 ps on 16 latch pins); frozen RTL's partition met, worst 54.6 ps at TT and 57.9 ps at SS (runs P14 and S21; 69.6 ps in run S19) | runs R6, P14 and S21 |
| Clock skew and insertion delay, each level's share | partition 60 ps and 330 ps, top 265 ps to a partition pin, at SS | partition 44.3 ps and 297.2 ps (run R3: 68.7 ps); top 231.2 to 233.0 ps to a partition pin; frozen RTL's partition 53.9 ps and 351.2 ps, over its share (run P14) | final reports of runs R4 to R6 and P14 |
| Clock skew and insertion delay, flat | 100 ps, 595 ps | missed at SS: insertion 625.3 ps and skew 164.5 ps, both at lockup latches (flops up to 564.6 ps); FF passes; release 1.2: skew 76.6 ps, insertion 502.1 ps | `scripts/flat_checks.sh`, runs S22 and R6 |
| Setup and hold, flat | closed | setup +15.3 ps at SS in `func`; hold missed at input ports: -10.8 ps at SS and -2.0 ps at FF in `func`, -9.5 ps and -1.9 ps in `shift`; release 1.2: setup +37.8 ps, hold +4.6 ps at FF | `scripts/flat_checks.sh`, runs S22 and R6 |
| Flops behind clock gates | at least 92% | 100% of the partition, 99.89% of the block | `scripts/gating_coverage.tcl`, run S22 |
| SLVT share | at most 35% of cells | 3.46% of the partition, 0.69% of the top's own cells, 3.05% of the block | `scripts/slvt_share.tcl`, run S22 |
| Idle standard-cell power | at most 12% of full load | 2.25% (total 8.0%), estimate; release 1.2: 2.26% | `scripts/power.sh`, runs W5 and R6 |
| Quarter-load power | at most 35% of full load | 48.35% (total 42.6%), estimate, missed after three attempts (runs W2 to W4); release 1.2: 46.23% | `scripts/power.sh`, runs W5 and R6 |
| Macros enabled in idle | none | none (release 1.2); not read out in run W5 | `scripts/power.sh`, run R6 |
| Static IR drop, 1.25 x full load | 3% per rail; shares 0.75% and 2.25% | partition 0.373% (VDD) and 0.341% (VSS); top 1.633% and 1.355%; through a partition 1.753% and 1.675%, estimate | `scripts/ir.tcl`, run S22 |
| Static IR drop, sign-off at workload power | partition 0.6%, top 1.8% | met at both levels | `signoff`, runs S21 and S22 |
| Scan chains shift | every chain | 4 partition chains, 16 top chains | `tests/scan/run.sh`, run S22 |

The power and IR figures rest on the specification's macro power figures
and the SRAMs' typical views, so they are estimates.

## What is closed and what is open

Closed: the specification set with its interface, partition-interface and
configuration-map documents; the design review with a review of the later
changes; the Murphi models (`make model`); the RTL of both levels; the
self-checking testbench, twelve runs that all pass, with line and branch
coverage over 90% (100% at release 1.2); constraints by mode; both flows to GDS with their own
floorplan, power-grid, clock-tree, repair and post-route repair stages;
`make signoff`; `make views` with its check; the project's own checks for
flat timing, skew and insertion, power and its breakdown, IR, gating,
SLVT, scan shift, four-state reset and the floorplan rules; the
integration notes, the power document with IR maps and the configuration
map; `make signoff` run end to end from a clean checkout without a stop
(runs R2, R3 and R6; run R4 was resumed after a fix and its top repaired
again in run R5); releases 1.0, 1.1 and 1.2; the partition's sign-off
(SIGNOFF PASS, run S16) with its mutant draw at 26 of 30 (run M4); the
frozen RTL's partition with its repair round and sign-off (runs P14 and
S21, SIGNOFF PASS); the frozen RTL's top with its repair, hold and final
stages and sign-off (runs T22 and S22, SIGNOFF PASS), with gating, SLVT,
scan, four-state reset, IR and idle power passing on both levels. The
layouts of releases 1.1 and 1.2 (runs R5 and R6) pass every physical,
electrical and timing check of sign-off at both levels, with the partition's skew within its share (44.3 ps),
and the flat timing and clock tree through the
hierarchy meet their limits on them (flat skew 76.6 ps). The RTL is
frozen again at commit `6874f45` (see below), with the outlines of the
54% start and the floorplan rule that holds it. CI runs the bench,
coverage and mutant checks of both levels (runs C1 to C3). The rates of
cases Y8, X6 and X7 are measured at the block's ports (runs M6 and M7).
The throughput change is built: the partition's lists, passes, engines
and `ANS_EITHER` answers, the top's resolution and winner record, the
partition unit bench with a directed case for each case of "UMQ Protocol
Models" section 6, seeded stress runs (`make part-seeds`, 200 of 200
seeds) and the characterisation run (`make part-characterise`), run M5.

Open:

- The flat checks miss on the frozen RTL's layouts (run S22). Flat hold
  is -10.8 ps at SS and -2.0 ps at FF in `func` (-9.5 ps and -1.9 ps in
  `shift`) at the `hdr_data` and `post_data` ingress flops. At SS the
  worst capturing flop's clock arrives 82 ps after that of the port's
  reference register in `u_part1`.
  The flat clock tree at SS reaches 625.3 ps with 164.5 ps of skew, set
  by lockup latches alone (the top's flops end at 564.6 ps), after the
  repair round moved 257 late lockup latches to later clock taps. Both
  are pending (`flat_hold`, `flat_clock`). The mend (commit `8434d2c`)
  holds the top's inputs against the flat port reference in the repair
  round and hold step, moves the partitions' clock pins to line their
  registers up with the top's flops on the extracted layout, and keeps
  the lockup latches inside the skew and insertion limits, or stops the
  round before its reroute. In run T24's repair round, on the extracted
  layout, the partitions lie inside the top's span, the port references
  lie 1.7 ps apart at SS, and every lockup latch is predicted inside its
  window (490.6 to 544.5 ps), but the top's own flops and SRAMs span
  97.2 ps at SS (464.7 to 561.9 ps), 2.8 ps inside the skew limit, and
  the earliest of them was not identified (record of runs P15 to T24).
  The round's reroute, the hold step, the final stage, the top's
  sign-off and the flat checks remain, about three hours on this
  machine.
- The top's sign-off hold is +1.5 ps (run S22) where its hold step found
  +2.9 ps, so the hold step's 2 ps margin without a reroute held by 1.5
  ps only.
- Every reroute takes the whole block again: the top's detailed route
  took 2 h 58 min and its round's reroute 2 h 18 to 2 h 48 min, where release 1.2's
  top took under an hour, and the cause has not been analysed.
- The partition's repair stage takes about two hours, because the router
  checks the whole block again after the round's changes (run P14), and
  `make signoff` does not fit one working session. Since the hold step
  became a stage of its own, the partition's repair stage holds only its
  round, so `make part-final` runs it again once. Run P14's hold step made
  no repair, so the rerun is expected to give run P14's layout, and that
  has not been run.
- Limits of the design, measured by the characterisation run (run M5,
  "UMQ Partition Throughput Change" section 9.6): sustained exact matches
  beyond the window keep one operation every two cycles only up to 256
  stored headers (0.481 operations a cycle at 320, 0.087 at 500), because
  a dead entry is freed only when a pass reaches it through every chain
  entry ahead of it. With 300 headers, exact posts on chain entries and a
  wildcard post every 24 cycles whose oldest eligible header is the tenth
  chain entry, each post with an insertion (case Y8), the partition runs
  at 0.034 to 0.046 operations a cycle at the block's ports over 14 seeds,
  and at 0.013 when each walk goes to the chain end (run M6). That rate
  holds when each post and each header is offered only once the one
  before it has been accepted, with a wildcard post that falls due going
  before the next exact post. Posts offered back to back can run slower,
  and that pacing has not been measured. Back-to-back
  wildcard posts behind a held window entry (case X8) take 6.04 cycles a
  post. During a walk over 292 headers and 150 matched entries, with a
  header arriving every two cycles, 44 to 55% of the arriving headers
  (mean 49.5%) are accepted at the block's ports over 60 walks (case X7,
  run M7), and accepted headers bound the insertions from above.
- Parts of the change not built ("UMQ Partition Throughput Change",
  section 15): renumbering steps over dead entries without taking them
  out, and `busy` stays high while any dead entry is linked, so no seeded
  run reaches dead entries at a renumbering.
- Mutants: the top's draw reaches its bars only with the extra top bench
  (26 of 30 and 14 of 20, run M8). The locked bench alone, which binds at
  a release, catches 25 and 13, so `signoff run --release` would fail on
  the top. Survivors 2, 4, 28, 30, 93, 94, 100, 105, 110 and 111 have no
  case yet.
- Quarter-load power (48.35% against 35% in run W5, 46.23% on release
  1.2): three attempts were measured and not taken (runs W2 to W4). The
  gate rule now in the RTL takes each partition's gate from its `busy`
  flop and was calculated to bring the block to about 45.5%; it measures
  48.35%. The calculation (power document,
  section 6) shows that no enable rule reaches 35% alone, because each
  partition's registers change on 75 to 84% of edges at quarter load, and
  that a cheaper root branch is needed at both levels.
- `make ci` takes 34 minutes at `CORES=8` (run C3), against the
  requirements' aim of 20 minutes. The top's mutant check, now with the
  extra top bench, takes 24 minutes of it, the partition's 20 minutes
  beside it.
- The partition (45,504 cells after synthesis, run R7) and the top (about
  27,350 of its own, run T16) are above the requirements' 24,000 and
  14,000, and the locked cell limits (48,000 and 28,000) are twice those
  estimates.
- The power document and the integration notes give release 1.2's
  figures. Run W5 (the frozen RTL's layouts, idle 2.25%, quarter 48.35%)
  is in its run record only. The hand-off views of the frozen RTL's
  layouts have not been written (`make views`).

`signoff/pending` lists each miss that a check sees.

## Releases

Release 1.2 is commit `cd5d07c` with the layouts of release 1.1 (run R5,
repeated exactly by run R6). The layouts and the RTL are unchanged, so
the hand-off sets of release 1.1, written by `make views RUN=R5` in run
R5's folder at commit `804fea5` and passed by `make views-check` (`VIEWS
PASS`), stand for it and were not written again. What changed is the
partition's sign-off: with the partition unit bench as an extra bench its
mutant draw catches 26 of 30 (run M4). Both levels were signed off again
on a copy of run R6's build folder, the partition first (run S16) and
then the top (run S17), whose levels check reads the partition's verdict.
The verdict of each level is given in the following table.

| Level | Database handed off | Verdict | Open items |
|---|---|---|---|
| `umq_part` | run R5, identical to runs R4, R6 and P10 | SIGNOFF PASS (28 passed, run S16) | none on the plain run; `signoff run --release` fails its mutant check alone (25 of 30 by the top's bench, run S18) |
| `umq` | run R5, identical to run R6 | SIGNOFF OPEN (29 passed, run S17) | goals (the rate, 5.0 against 2.0) |

The block is not signed off. Besides the top's rate goal, the project's
own checks miss quarter-load power (46.23%), and every other own check
passes on runs R5 and R6. `signoff run --release` was run on the
partition alone, because the top has an open item. The power document
(section 5) gives the release's power, IR drops and IR maps, and the
integration notes (section 8) its clock and port figures.

Release 1.1 was commit `804fea5` with run R5's layouts. Its partition was
SIGNOFF OPEN on mutants (25 of 30) and its top SIGNOFF OPEN on the levels
and goals checks. Release 1.2 replaces it with the same layouts.

Release 1.0 was commit `b6604d8` with run R2's partition and run T12's top
(`runs/r2_release.rst`), written by `make views PART_RUN=R2 TOP_RUN=T12`.
Its partition was SIGNOFF OPEN on mutants (23 of 30) and its top SIGNOFF
OPEN on the levels and goals checks (run S12), with quarter-load power at
46.06%. Release 1.1 replaces it: the partition's clock gates are balanced
(skew 44.3 ps against 68.7 ps), the mutant draw catches two more, and the
top is built on that partition from a clean checkout.

## RTL freeze

The RTL was frozen at commit `4550a47`, changed once at `e66b82e` for the
tail-unlink case that the bench's `test=collide` holds, and frozen again
there for releases 1.1 and 1.2. The throughput change (design review R1
and R2, the bench's `test=rate`, which missed its goal at 5.0) and the root
gate rule of the quarter-load power (run W1 and the power document,
section 6) changed it, and so did the tracking table's fix for a full
table (the bench's `test=config`, a failing test). The RTL is frozen again
at commit `6874f45`, where both levels were within 5% of the period at
placement on the outlines of the 54% start (runs P12 and T15).

## Use

Tools needed: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys
with slang, Verilator 5, Icarus Verilog 13, and Debian's `rumur` for `make
model`.

The test command is `make ci`. It runs `make test`, which runs the lock,
design, bench, coverage and mutant checks of `signoff` on the top and on
the partition side by side. The partition's bench check runs the
top-level testbench, and its coverage and mutant checks also run the
partition unit bench as an extra bench. The top's coverage and mutant
checks also run a second top bench (`tests/top/umq_extra_tb.sv`). Beside these checks, on two of
the cores, `make ci` places the partition and holds it to the floorplan
and scan rules, runs `signoff run --early` on the placed partition and on
the synthesized top, and runs the four-state reset check.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make test` | the function checks of both levels, side by side |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, then every own check (hours) |
| `make model` | the Murphi models, outside CI (`apt-get install rumur`) |
| `make part-place`, `make part-grt`, `make part-route`, `make part-eco`, `make part-hold`, `make part-final` | the partition to a stage, rerunning only stages whose inputs changed; `top-...` likewise |
| `make views RUN=<run>` | the hand-off views of both levels, with a manifest; `make views-check` checks them |
| `tests/part/run.sh` | the partition unit bench over several seeds |
| `make part-seeds SEEDS=200` | the partition unit bench's seeded stress runs, outside CI |
| `make part-characterise` | the partition's rates of the throughput change, outside CI |
| `make block-characterise` | the rates of cases Y8, X6 and X7 at the block's ports, outside CI |
| `tests/faults/part/run.sh` | the directed cases on RTL copies that each lack one rule |
| `tests/scan/run.sh` | the scan shift simulation of a level |

`build/` may be a link to a folder elsewhere, and nothing under it is
committed.

## Documents

`doc/` holds the design specification, the interface and programming
specification, the configuration packet map, the partition interface, the
partition and top designs, the throughput change, the models, the
design review, the integration notes and the power document. `runs/` holds
the run table and a record of each run that decided something.
