# UMQ, the unexpected-message matcher

UMQ stores the MPI message headers that reach the NIC before a matching
receive is posted, and answers each posted receive with the earliest stored
header that matches it, or forwards the receive to the posted-receive matcher
when none does. It holds 2,048 headers in four hardened partitions
(`umq_part`, 512 entries each, placed R0, MY, MX and R180) around a shared
top (`umq`) that numbers, hashes and orders the traffic, with 36 SRAM macros,
in ASAP7 at 800 MHz.

![Top after routing](runs/umq_route.png)

The routed top (run T9): the four partitions as blocks, the descriptor
SRAMs (grey) at both ends of the middle column, flops blue, logic and fill
green, repeaters in the two channels.

**Status: not signed off.** The partition was rebuilt with its SRAM pin
channels kept free of cells (run P9, commit 1e1503e, RTL of e66b82e). It
routes with no violation and no antenna violation, and its whole sign-off
run (S7, commit 6d468ba) ends OPEN with 27 checks passing, setup +27.2 ps
and hold +8.0 ps at every corner: only the mutant draw is open, at 23 of 30
against a bar of 26. The top was rebuilt against the final partition's views
(run T9, commit 6d468ba) and routes with no violation. Its sign-off run (S8)
fails with 25 checks passing, among them drc, lvs, routing, ir, macros,
equiv and mutants, and levels and goals open: slew over the limit on 50 to
58 pins, hold 7.8 ps short at FF on one header port path, and 14 clock pins
at 87 ps of slew at TT. The sign-off verdicts are those of runs S7 and S8,
and the signoff command's own SIGNOFF PASS is reached at neither level. The
throughput requirement of one insertion or post every two cycles at each
partition is missed (bench `test=rate`: 5.0 cycles an operation against the
goal of 2.0), and its fix failed two design reviews. Quarter-load power is
over its limit. Each flow figure names the run in `runs/` that made it,
whose commit the run table gives, and the bench figures come from run S7.
The integration notes and the power document's power tables still give the
figures of runs P8 and T8.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition load, workload | at least 90% | 91% | bench `test=workload`, run S7 |
| Wildcard latency | at most 10 cycles | 9 cycles | bench `test=latency`, run S7 |
| Walk rate, link read to next address | at most 1.0 cycle an entry | 0.979 | bench `test=walk`, run S7 |
| Insertions during a one-bank walk | one every two cycles | 0.5 a cycle | bench `test=walk`, run S7 |
| One insertion or post every two cycles, each partition | at most 2.0 cycles an operation | 5.0 (insertions 2.007, exact posts on the oldest entry 4.0, mid-list 5.0, wildcards on a reserved header 4.0, mix 2.167): missed | bench `test=rate`, run S7 |
| Renumbering pause | at most 20,000 cycles | 10,100 | bench `test=sequence`, run S7 |
| Line and branch coverage | at least 90% | 100% and 100% | `signoff` coverage, run S7 |
| Mutants caught | at least 26 of 30 | partition 23 (missed), top 27 | `signoff` mutants, run S7 and the CI dry run at 3f45da7 |
| Outline | partition 15,617 um2, top 91,158 um2 | 15,617 um2, 91,157 um2 | runs S7, S8 |
| Setup and hold at global route | closed | partition +40.1 ps, hold met; top +21.9 ps, hold +15.0 ps | runs P9, T9 |
| Router violations | none | partition 0, top 0 | runs P9, T9 |
| Setup and hold after routing, every corner (sign-off) | closed | partition +27.2 ps and +8.0 ps; top setup met, hold -7.8 ps at FF on 3 endpoints (missed) | runs S7, S8 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | partition met; top 87.4 ps on 14 of 6,968 pins (missed) | runs S7, S8 |
| Clock skew and insertion delay, each level's share | partition 60 ps and 330 ps, top 265 ps to a partition pin, at SS | partition 68.7 ps (missed) and 299.7 ps; top 238.1 ps to a partition pin | final reports of runs P9 and T9 |
| Clock skew and insertion delay, flat | 100 ps, 595 ps | skew 152.6 ps at SS (missed) from the scan lockup latches, 80.3 ps over flops and SRAMs alone; 57.7 ps at FF; insertion 556.7 ps | `scripts/flat_checks.sh`, runs P9 and T9 |
| Setup and hold, flat | closed | setup +27.4 ps at SS; hold -2.2 ps (func) and -2.7 ps (shift) at FF (missed) | `scripts/flat_checks.sh`, runs P9 and T9 |
| Flops behind clock gates | at least 92% | 100% of the partition, 99.88% of the block | `scripts/gating_coverage.tcl`, runs P9 and T9 |
| SLVT share | at most 35% of cells | 2.84% of the partition, 0.82% of the top's own cells, 2.49% of the block | `scripts/slvt_share.tcl`, runs P9 and T9 |
| Idle standard-cell power | at most 12% of full load | 2.31% (total 8.3%), final netlists of runs P9 and T9, estimate | `scripts/power.sh` |
| Quarter-load power | at most 35% of full load | 46.1% (total 41.7%), final netlists of runs P9 and T9, estimate: missed | `scripts/power.sh` |
| Macros enabled in idle | none | none (final netlists of runs P9 and T9) | `scripts/power.sh` |
| Static IR drop, 1.25 x full load | 3% per rail; shares 0.75% and 2.25% | partition 0.359% (VDD) and 0.346% (VSS) against its 0.75% share; top 1.989% and 1.983% against its 2.25%; through a partition 1.770% and 1.867% against 3% (runs P9 and T9, estimate) | `scripts/ir.tcl` |
| Static IR drop, sign-off at workload power | partition 0.6%, top 1.8% | partition met (run S7); top met (run S8) | `signoff` |
| Scan chains shift | every chain | 4 partition chains (run P9), 16 top chains (run T9) | `tests/scan/run.sh` |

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
map. The partition's layout passes every physical check of sign-off (run
S7). RTL freeze is declared again at commit `e66b82e` (see below).

Open:

- Throughput (design review R1 and R2, bench `test=rate`): exact posts
  that match stored entries run at one in four or five cycles and
  back-to-back wildcards on one reserved header at one in four. The fix,
  "UMQ Partition Throughput Change", failed its first review (V1 to V8),
  and its revision failed a second (V2 reopened, V4 open, 15 new faults
  V9 to V23, seven of which lose a header or match one twice). It is not
  built, and its Murphi models are not written.
- Quarter-load power: the partitions' root gates stay open on 82% to 88%
  of cycles at a quarter of the load and the top's on every cycle, and
  495 registers of each partition hang straight off its root branch (run
  W1). The fixes proposed there (gates for those registers, enables that
  follow the work, LVT clock buffers) are not built.
- Partition mutants: 23 of 30 caught against 26. Survivors include the new
  walk-start register, which only the collide case reaches and whose stale
  link words give the same answer, and others that change only clock
  gating and so cannot be seen at the ports. The SRAM enable rule is
  checked in the partition unit bench, which the draw does not use, because
  the top bench may not reach inside the design.
- The partition's clock skew of 68.7 ps is over its 60 ps share.
- Top (sign-off run S8 on run T9): slew over 320 ps on 50 to 58 pins (two
  header inputs whose buffers sit 137 um from their pins with no repeater
  in the west channel, and the 129 loads of one high-fanout net), hold
  7.8 ps short at FF from `hdr_data[120]`, and 14 clock pins of
  partition 3's insertion-queue flops at 87.4 ps of slew at TT. The repair
  stage on the routed database swaps thresholds only, so these go back to
  placement and the clock tree.
- Flat clock tree (`scripts/flat_checks.sh` on runs P9 and T9): skew
  152.6 ps at SS against 100 ps, set by the scan lockup latches (up to
  556.7 ps); the flops and SRAMs span 80.3 ps. Flat hold misses by 2.2 ps
  at FF on the same header port path.
- `make signoff` has not been run end to end from a clean checkout; its
  steps were run one by one on runs P9 and T9.
- The partition (about 34,600 cells) and the top (about 25,000) are above
  the requirements' 24,000 and 14,000, and the locked cell limits (48,000
  and 28,000) are twice those estimates.

`signoff/pending` lists each miss that a check sees.

## RTL freeze

The RTL was frozen at commit `4550a47` and changed once since, at commit
`e66b82e`, for the tail-unlink case that the bench's `test=collide` now
holds (reason: a failing test). The freeze is declared again at `e66b82e`.
The known reasons for a further change are design review R1 and R2 with
the bench's `test=rate`, and the quarter-load power of run W1.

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
