# UMQ, the unexpected-message matcher

UMQ stores the MPI message headers that reach the NIC before a matching
receive is posted, and answers each posted receive with the earliest stored
header that matches it, or forwards the receive to the posted-receive matcher
when none does. It holds 2,048 headers in four hardened partitions
(`umq_part`, 512 entries each, placed R0, MY, MX and R180) around a shared
top (`umq`) that numbers, hashes and orders the traffic, with 36 SRAM macros,
in ASAP7 at 800 MHz.

![Top after routing](runs/umq_route.png)

The routed top (run T12): the four partitions as blocks, the descriptor
SRAMs (grey) at both ends of the middle column, flops blue, logic and fill
green, repeaters in the two channels.

**Status: not signed off.** The partition (run P9, commit 1e1503e, RTL of
e66b82e) routes with no violation, and its sign-off run S7 ends OPEN with
27 checks passing and setup +27.2 ps and hold +8.0 ps at every corner.
Only the mutant draw is open, at 23 of 30 against a bar of 26, and no
traffic was found that shows any survivor at the ports (run M1). The top
was built against the final partition's views (run T9) and taken through
the repair stage of commit cf19d8f (run T12), whose buffer and clock round
now moves every late lockup latch to an early leaf net and is followed by
a hold repair on extracted parasitics. Its sign-off run S11 passes 27
checks, timing among them, with setup +43.2 ps at SS and hold +4.0 ps at
FF. It printed SIGNOFF FAIL only because the pending row of the earlier
hold miss had nothing left under it. With that row removed (commit
2faacc9), sign-off run S12 on the same database ends SIGNOFF OPEN with 29
checks passing, and only the levels check (the partition is OPEN) and the
goals check (the rate) open. The flat checks through the hierarchy pass
(skew 95.6 ps, insertion 499.6 ps, hold +6.3 ps at FF). The signoff
command's own SIGNOFF PASS is reached at neither level. The throughput
requirement of one insertion or post every two cycles at each partition
is missed (bench `test=rate`: 5.0 cycles an operation against the goal of
2.0), and three designs of its fix have failed review. Quarter-load power
is over its limit after three measured attempts (runs W2 to W4). No
release has been made: the release run R1 was stopped at the partition's
route (see below). Each flow figure names the run in `runs/` that made
it, whose commit the run table gives, and the bench figures come from run
S11. This page was last brought up to date at commit 0798cc0 with runs
P9, T12, S7, S11, S12, K1, W4 and R1.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition load, workload | at least 90% | 91% | bench `test=workload`, run S11 |
| Wildcard latency | at most 10 cycles | 9 cycles | bench `test=latency`, run S11 |
| Walk rate, link read to next address | at most 1.0 cycle an entry | 0.979 | bench `test=walk`, run S11 |
| Insertions during a one-bank walk | one every two cycles | 0.5 a cycle | bench `test=walk`, run S11 |
| One insertion or post every two cycles, each partition | at most 2.0 cycles an operation | 5.0 (insertions 2.007, exact posts on the oldest entry 4.0, mid-list 5.0, wildcards on a reserved header 4.0, mix 2.167): missed | bench `test=rate`, run S11 |
| Renumbering pause | at most 20,000 cycles | 10,100 | bench `test=sequence`, run S11 |
| Line and branch coverage | at least 90% | 100% and 100% | `signoff` coverage, runs S7 and S11 |
| Mutants caught | at least 26 of 30 | partition 23 (missed), top 27 | `signoff` mutants, runs S7 and S11 |
| Outline | partition 15,617 um2, top 91,158 um2 | 15,617 um2, 91,157 um2 | runs S7, S11 |
| Setup and hold at global route | closed | partition +40.1 ps, hold met; top +21.9 ps, hold +15.0 ps | runs P9, T9 |
| Router violations | none | partition 0, top 0 (after each rerouting step of the repair stage as well) | runs P9, T9, T12 |
| Setup and hold after routing, every corner (sign-off) | closed | partition +27.2 ps and +8.0 ps; top +43.2 ps and +4.0 ps | runs S7, S11 |
| Slew and capacitance, every corner (sign-off) | 320 ps, Liberty limits | partition met; top met, 317 ps at worst (was 387.6 ps on 50 to 58 pins in run S8) | runs S7, S11 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | partition met; top met, 47.3 ps at worst | runs S7, S11 |
| Clock skew and insertion delay, each level's share | partition 60 ps and 330 ps, top 265 ps to a partition pin, at SS | partition 68.7 ps (missed) and 299.7 ps; top 238.3 ps to a partition pin | final reports of runs P9 and T12 |
| Clock skew and insertion delay, flat | 100 ps, 595 ps | skew 95.6 ps at SS and 57.8 ps at FF, insertion 499.6 ps (was 131.6 ps and 536.1 ps in run T11) | `scripts/flat_checks.sh`, runs P9 and T12 |
| Setup and hold, flat | closed | setup +27.4 ps at SS; hold +12.1 ps at SS and +6.3 ps at FF, in both modes | `scripts/flat_checks.sh`, runs P9 and T12 |
| Flops behind clock gates | at least 92% | 100% of the partition, 99.88% of the block | `scripts/gating_coverage.tcl`, runs P9 and T12 |
| SLVT share | at most 35% of cells | 2.84% of the partition, 0.80% of the top's own cells, 2.48% of the block | `scripts/slvt_share.tcl`, runs P9 and T12 |
| Idle standard-cell power | at most 12% of full load | 2.30% (total 8.3%), final netlists of runs P9 and T12, estimate | `scripts/power.sh` |
| Quarter-load power | at most 35% of full load | 46.05% (total 41.7%), final netlists of runs P9 and T12, estimate: missed after three attempts (runs W2 to W4) | `scripts/power.sh` |
| Macros enabled in idle | none | none (final netlists of runs P9 and T12) | `scripts/power.sh` |
| Static IR drop, 1.25 x full load | 3% per rail; shares 0.75% and 2.25% | partition 0.359% (VDD) and 0.346% (VSS) against its 0.75% share; top 1.991% and 1.986% against its 2.25%; through a partition 1.772% and 1.867% against 3% (runs P9 and T12, estimate) | `scripts/ir.tcl` |
| Static IR drop, sign-off at workload power | partition 0.6%, top 1.8% | partition met (run S7); top met, 1.51% and 1.62% (run S11) | `signoff` |
| Scan chains shift | every chain | 4 partition chains (run P9), 16 top chains (run T12) | `tests/scan/run.sh` |

The power and IR figures rest on the specification's macro power figures
and the SRAMs' typical views, so they are estimates.

## What is closed and what is open

Closed: the specification set with its interface, partition-interface and
configuration-map documents; the design review with a review of the later
changes; the Murphi models (`make model`); the RTL of both levels; the
self-checking testbench, twelve runs that all pass, with 100% line and
branch coverage; constraints by mode; both flows to GDS with their own
floorplan, power-grid, clock-tree, repair and post-route repair stages;
`make signoff`; `make views` with its check; the project's own checks for
flat timing, skew and insertion, power and its breakdown, IR, gating,
SLVT, scan shift, four-state reset and the floorplan rules; the
integration notes, the power document with IR maps and the configuration
map. Both levels' layouts pass every physical, electrical and timing
check of sign-off (runs S7 and S11), and the flat timing and clock tree
through the hierarchy meet their limits (runs P9 and T12). RTL freeze is
declared again at commit `e66b82e` (see below).

Open:

- Throughput (design review R1 and R2, bench `test=rate`): exact posts
  that match stored entries run at one in four or five cycles and
  back-to-back wildcards on one reserved header at one in four. Three
  designs of the fix ("UMQ Partition Throughput Change") have failed
  review (V1 to V8, V9 to V23, X1 to X14). The third review found the rate
  missed in four sustained patterns, because taking an entry out of the
  middle of a list on single-port link macros without write enables runs
  at 0.29 to 0.44 operations a cycle, and found five faults that lose or
  repeat a header. No design is built, and the goal stays pending.
- Quarter-load power (46.05% against 35%): three attempts were measured
  and not taken. Gates for the root-branch registers and enables that
  follow the work (run W2) come to 40 to 42% by estimate. Finer gates on
  top of them (run W3) reach 31.6% at placement, but deepen the
  partition's clock tree to 145 ps of skew, past the insertion budget and
  the hold buffer limit. The same gates at one level (run W4) keep the
  partition's tree at 53.4 ps of skew but bring the partition only to
  40.1% through its clock tree, because the tree above the gates runs
  whenever the partition's root gate is open, on 80 to 87% of cycles.
- Partition mutants: 23 of 30 caught against 26. Run M1 traced every
  survivor and found no traffic that shows one at the ports: two cannot
  change an output, two change only an SRAM clock while idle (which the
  command's own proof did not settle at this size), one only delays a
  window removal, and two act in states that no run or sweep reached. The
  SRAM enable rule is checked in the partition unit bench, which the draw
  does not use, because the top bench may not reach inside the design.
- The partition's clock skew of 68.7 ps is over its 60 ps share. Three
  buffer sizes and smaller sink clusters gave 54.2 ps against 61.7 ps at
  the clock-tree stage (run K1), which has not been routed.
- `make signoff` has not been run end to end from a clean checkout. Run
  R1 (commit 3f0f51f) reproduced run P9 exactly through the partition's
  global route and its first two router passes, and was stopped because
  it could not finish in the time available. The steps were run one by
  one on runs P9 and T12, and the top's repair stage has run only on run
  T9's routed database. No release has been made, so the hand-off views
  of section 1 of the integration notes come from `make views` on runs P9
  and T12.
- The partition (about 34,600 cells) and the top (about 25,000) are above
  the requirements' 24,000 and 14,000, and the locked cell limits (48,000
  and 28,000) are twice those estimates.

`signoff/pending` lists each miss that a check sees.

## RTL freeze

The RTL was frozen at commit `4550a47` and changed once since, at commit
`e66b82e`, for the tail-unlink case that the bench's `test=collide` now
holds (reason: a failing test). The freeze is declared again at `e66b82e`.
The known reasons for a further change are design review R1 and R2 with
the bench's `test=rate`, whose three designs failed review, and the
quarter-load power of run W1, whose two attempts (runs W2 and W3) were
tried on copies of the RTL and not taken.

## Use

Tools needed: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys
with slang, Verilator 5, Icarus Verilog 13, and Debian's `rumur` for `make
model`.

The test command is `make ci`. It runs the lock, design, bench, coverage
and mutant checks of `signoff`, places the partition and holds it to the
floorplan and scan rules, runs `signoff run --early` on the placed partition
and on the synthesized top, and runs the four-state reset check.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make test` | the function checks alone |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, then every own check (hours) |
| `make model` | the Murphi models, outside CI (`apt-get install rumur`) |
| `make part-place`, `make part-grt`, `make part-route`, `make part-eco`, `make part-final` | the partition to a stage, rerunning only stages whose inputs changed; `top-...` likewise |
| `make views RUN=<run>` | the hand-off views of both levels, with a manifest; `make views-check` checks them |
| `tests/part/run.sh` | the partition unit bench over several seeds |
| `tests/scan/run.sh` | the scan shift simulation of a level |

`build/` may be a link to a folder elsewhere, and nothing under it is
committed.

## Documents

`doc/` holds the design specification, the interface and programming
specification, the configuration packet map, the partition interface, the
partition and top designs, the proposed throughput change, the models, the
design review, the integration notes and the power document. `runs/` holds
the run table and a record of each run that decided something.
