# ============================================================================
# Makefile : UMQ build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
CORES        ?= 8
SIGNOFF      ?= signoff
SIGNOFF_OUT  ?= build/signoff

.PHONY: help test ci signoff clean part-seeds part-characterise

include model/model.mk
include flow/flow.mk
include flow/umq.mk
include flow/views.mk

help:
	@echo "make test        lock, design, bench, coverage and mutant checks of both levels"
	@echo "make ci          make test, the partition placed and checked, early runs of both levels"
	@echo "make model       Murphi models (outside CI)"
	@echo "make part-seeds  partition unit bench, seeded stress runs (SEEDS=200, outside CI)"
	@echo "make part-characterise  partition rate figures of the throughput change (outside CI)"
	@echo "make block-characterise block-port rates of cases Y8, X6 and X7 (outside CI)"
	@echo "make part-place  partition flow through global placement"
	@echo "make top-place   top flow through global placement"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"
	@echo "make views RUN=x hand-off views of both levels from their final databases"

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

# Both levels run side by side and share CORES, the top taking about two
# thirds because its mutant check does the larger part of the work (run
# C1). make -k lets one level finish when the other fails, and the target
# still fails. Each run's output is printed whole when it ends.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
TEST_PART_CORES = $(shell echo $$(( ($(CORES) + 1) / 3 > 0 ? ($(CORES) + 1) / 3 : 1 )))
TEST_TOP_CORES  = $(shell echo $$(( $(CORES) > $(TEST_PART_CORES) ? $(CORES) - $(TEST_PART_CORES) : 1 )))

.PHONY: test-top test-part
test:
	$(MAKE) -k -j2 --output-sync=target test-top test-part

test-top:
	$(SIGNOFF) run signoff/umq.toml -j $(TEST_TOP_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/umq-function

test-part:
	$(SIGNOFF) run signoff/umq_part.toml -j $(TEST_PART_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/umq_part-function

# ----------------------------------------------------------------------------
# Partition unit bench, outside CI
# ----------------------------------------------------------------------------
# Four runs side by side, each on one thread.
SEEDS    ?= 200
PART_OUT ?= build/part_tb

part-seeds:
	status=0; \
	time PART_OUT=$(PART_OUT)/seeds PART_TESTS=stress PART_RUNS=4 tests/part/run.sh $(SEEDS) || status=1; \
	grep -h "^INFO inserts" $(PART_OUT)/seeds/stress*.log | awk '{cycles += $$NF} END {print "cycles over all seeds:", cycles}'; \
	grep -h "^INFO meeting" $(PART_OUT)/seeds/stress*.log | awk '{n[$$3] += $$4; if ($$4 > 0) s[$$3]++} END {for (m in n) printf "%-36s %9d cycles, %3d seeds\n", m, n[m], s[m]}' | sort; \
	exit $$status

part-characterise:
	time PART_OUT=$(PART_OUT)/char PART_TESTS=characterise PART_PLUSARGS=+watchdog_ns=40000000 tests/part/run.sh 1
	@grep -h "^CHAR" $(PART_OUT)/char/characterise1.log

# Cases Y8, X6 and X7 at the block's ports, four runs side by side
.PHONY: block-characterise
block-characterise:
	time CHAR_OUT=build/block_char CHAR_JOBS=4 CHAR_RUNS=4 tests/char/run.sh 14 8

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition is placed, the top synthesized against the placed
# partition's views, and both are held to their constraints by the early
# sign-off run. The flow runs beside the function checks on two of CORES,
# because most of it (synthesis, the resizer) runs on one thread.
PART_PLACED = build/umq_part/results/asap7/umq_part/base/3_place.odb
TOP_SYNTH   = build/umq/results/asap7/umq/base/1_2_yosys.v
CI_FLOW_CORES = 2
CI_TEST_CORES = $(shell echo $$(( $(CORES) > $(CI_FLOW_CORES) + 1 ? $(CORES) - $(CI_FLOW_CORES) : 1 )))

.PHONY: ci-flow
ci:
	$(MAKE) -k -j2 --output-sync=line test ci-flow CORES=$(CI_TEST_CORES)

# The flow's goals share one work folder and must run in order (-j1).
ci-flow:
	$(MAKE) -j1 part-place part-check NUM_CORES=$(CI_FLOW_CORES)
	$(SIGNOFF) run signoff/umq_part.toml -j $(CI_FLOW_CORES) --early $(PART_PLACED) --out $(SIGNOFF_OUT)/umq_part-early
	$(MAKE) -j1 top-views top-synth NUM_CORES=$(CI_FLOW_CORES) UMQ_PART_STAGE=3_place
	$(SIGNOFF) run signoff/umq.toml -j $(CI_FLOW_CORES) --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/umq-early
	tests/xcheck/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are built to GDS, the partition's views are written from its
# final database, and each level gets a whole sign-off run. The partition's
# run must end before the top's starts, because the top's levels check
# reads its verdict. A trial of both at once on run T12 failed that check.
# The partition's run needs only the partition's final database, so it runs
# beside the top's build on the three cores the top's router leaves free
# (as in runs R4 and R5, where it was started by hand). The top's run, the
# power analysis and the short checks follow side by side; the IR analysis,
# which reads the power analysis's files, and the flat checks, which read
# both levels' netlists and parasitics, come last. make -k runs every step
# and the target fails at the end if any step failed.
PART_FINAL     = build/umq_part/results/asap7/umq_part/base
TOP_FINAL      = build/umq/results/asap7/umq/base
SIGNOFF_FIRST  = signoff-part
SIGNOFF_SECOND = signoff-top power gating slvt scan-part scan-top xcheck
SIGNOFF_LAST   = ir flat-checks
SIGNOFF_STEPS  = $(SIGNOFF_FIRST) $(SIGNOFF_SECOND) $(SIGNOFF_LAST)
SIGNOFF_PART_CORES = 3
SIGNOFF_CORES  = 6

# The router repeats a result only at a fixed thread count, so each stage
# runs at the count of the run it reproduces (P13, T13 and T14).
PART_ROUTE_CORES = 14
TOP_ROUTE_CORES  = 12
TOP_ECO_CORES    = 12

signoff:
	$(MAKE) part-final NUM_CORES=$(PART_ROUTE_CORES)
	status=0; \
	$(MAKE) -k -j2 top-build $(SIGNOFF_FIRST) CORES=$(SIGNOFF_PART_CORES) || status=1; \
	$(MAKE) -k -j4 $(SIGNOFF_SECOND) CORES=$(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k -j2 $(SIGNOFF_LAST) CORES=$(SIGNOFF_CORES) || status=1; \
	exit $$status

# The top's build, stage after stage (-j1: its stages share one database).
.PHONY: top-build
top-build:
	$(MAKE) -j1 top-views top-route NUM_CORES=$(TOP_ROUTE_CORES)
	$(MAKE) -j1 top-final NUM_CORES=$(TOP_ECO_CORES)

.PHONY: $(SIGNOFF_STEPS)
signoff-part:
	$(SIGNOFF) run signoff/umq_part.toml -j $(CORES) --record

signoff-top:
	$(SIGNOFF) run signoff/umq.toml -j $(CORES) --record

flat-checks:
	JOBS=2 scripts/flat_checks.sh

power:
	rm -rf build/power
	POWER_OUT=build/power POWER_CORES=$(CORES) scripts/power.sh $(TOP_FINAL) $(PART_FINAL)

# The IR analysis reads the activity and power that make power leaves in
# build/power, which it writes even when a load misses its limit. The
# folder is emptied first, so that IR never reads an earlier run's files.
ir:
	IR_LEVEL=umq_part IR_DB=$(PART_FINAL)/6_final.odb IR_POWER=build/power \
	  openroad -exit -no_splash -threads $(CORES) scripts/ir.tcl
	IR_LEVEL=umq IR_DB=$(TOP_FINAL)/6_final.odb IR_POWER=build/power \
	  openroad -exit -no_splash -threads $(CORES) scripts/ir.tcl

gating:
	LEVEL=umq_part openroad -exit -no_splash scripts/gating_coverage.tcl
	LEVEL=umq openroad -exit -no_splash scripts/gating_coverage.tcl

slvt:
	LEVEL=umq_part openroad -exit -no_splash scripts/slvt_share.tcl
	LEVEL=umq openroad -exit -no_splash scripts/slvt_share.tcl

scan-part:
	tests/scan/run.sh umq_part $(PART_FINAL)/6_final.odb

scan-top:
	tests/scan/run.sh umq $(TOP_FINAL)/6_final.odb $(PART_FINAL)/6_final.odb

xcheck:
	tests/xcheck/run.sh

clean:
	rm -rf build/umq build/umq_part build/signoff build/handoff
