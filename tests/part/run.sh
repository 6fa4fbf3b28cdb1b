#!/usr/bin/env bash
# ============================================================================
# run.sh : partition unit bench over several seeds
# ============================================================================
# Usage: tests/part/run.sh [seeds]   (default 8; PART_OUT and PART_JOBS set the folder and build jobs)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${PART_OUT:-build/part_tb}
jobs=${PART_JOBS:-4}
seeds=${1:-8}
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/umq_part.json"))["files"]))')

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module part_tb \
  -Mdir "$out/obj" -o part_tb \
  model/fakeram_256x64.sv model/fakeram7_256x34.sv model/fakeram7_256x32.sv \
  tests/part/icg_model.sv "${sources[@]}" tests/part/part_tb.sv tests/part/part_pins.sv > "$out/build.log" 2>&1

failed=0
for seed in $(seq 1 "$seeds"); do
  for test in all refill; do
    log="$out/$test$seed.log"
    if "$out/obj/part_tb" +test="$test" +seed="$seed" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "seed $seed, test $test: pass"
    else
      echo "seed $seed, test $test: FAIL (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$((2 * seeds - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
