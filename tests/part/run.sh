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
  tests/part/icg_model.sv "${sources[@]}" tests/part/part_tb.sv > "$out/build.log" 2>&1

failed=0
for seed in $(seq 1 "$seeds"); do
  if "$out/obj/part_tb" +seed="$seed" > "$out/seed$seed.log" 2>&1 && grep -q "^BENCH PASS" "$out/seed$seed.log" && ! grep -q "BENCH FAIL" "$out/seed$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL (see $out/seed$seed.log)"
    failed=$((failed + 1))
  fi
done
echo "$((seeds - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
