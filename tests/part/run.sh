#!/usr/bin/env bash
# ============================================================================
# run.sh : partition unit bench over several seeds
# ============================================================================
# Usage: tests/part/run.sh [seeds]   (default 8)
# PART_OUT build folder, PART_JOBS build jobs, PART_TESTS tests run for each
# seed, PART_RUNS runs side by side, PART_PLUSARGS further plusargs
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${PART_OUT:-build/part_tb}
jobs=${PART_JOBS:-4}
tests=${PART_TESTS:-all refill change}
runs=${PART_RUNS:-1}
seeds=${1:-8}
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/umq_part.json"))["files"]))')

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module part_tb \
  -Mdir "$out/obj" -o part_tb \
  model/fakeram_256x64.sv model/fakeram7_256x34.sv model/fakeram7_256x32.sv \
  tests/part/icg_model.sv "${sources[@]}" tests/part/part_tb.sv tests/part/part_pins.sv > "$out/build.log" 2>&1

run_one() {
  local test=$1 seed=$2
  local log="$out/$test$seed.log"
  # shellcheck disable=SC2086
  if "$out/obj/part_tb" +test="$test" +seed="$seed" ${PART_PLUSARGS:-} > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "seed $seed, test $test: pass"
  else
    echo "seed $seed, test $test: FAIL (see $log)"
  fi
}
export -f run_one
export out

results=$(for seed in $(seq 1 "$seeds"); do for test in $tests; do echo "$test $seed"; done; done \
          | xargs -P "$runs" -n 2 bash -c 'run_one "$0" "$1"')
echo "$results" | sort -t, -k1,1V
passed=$(grep -c ": pass$" <<< "$results" || true)
failed=$(grep -c ": FAIL" <<< "$results" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
