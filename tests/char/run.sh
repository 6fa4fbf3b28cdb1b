#!/usr/bin/env bash
# ============================================================================
# run.sh : block-port rates of cases Y8, X6 and X7 over seeds
# ============================================================================
# Usage: tests/char/run.sh [Y8 seeds] [X6 and X7 seeds]   (default 14 and 8)
# CHAR_OUT build folder, CHAR_JOBS build jobs, CHAR_RUNS runs side by side
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${CHAR_OUT:-build/block_char}
jobs=${CHAR_JOBS:-4}
runs=${CHAR_RUNS:-4}
y8_seeds=${1:-14}
x7_seeds=${2:-8}
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/umq.json"))["files"]))')

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module block_char_tb \
  -Mdir "$out/obj" -o block_char_tb \
  model/fakeram_256x64.sv model/fakeram7_256x34.sv model/fakeram7_256x32.sv \
  tests/part/icg_model.sv "${sources[@]}" tests/char/block_char_tb.sv > "$out/build.log" 2>&1 \
  || { echo "CHAR FAIL build (see $out/build.log)"; exit 1; }

run_one() {
  local case=$1 seed=$2
  local log="$out/$case-$seed.log"
  if "$out/obj/block_char_tb" +case="$case" +seed="$seed" > "$log" 2>&1 \
     && grep -q "^CHAR PASS" "$log" && ! grep -q "^CHAR FAIL" "$log"; then
    grep "^CHAR " "$log" | grep -v "^CHAR PASS"
  else
    echo "CHAR FAIL case $case seed $seed (see $log)"
  fi
}
export -f run_one
export out

results=$({ for seed in $(seq 1 "$y8_seeds"); do echo "y8-tenth $seed"; echo "y8-end $seed"; done
            for seed in $(seq 1 "$x7_seeds"); do echo "x6 $seed"; echo "x7 $seed"; done; } \
          | xargs -P "$runs" -n 2 bash -c 'run_one "$0" "$1"')
sort -k2,2 -k4,4n <<< "$results"

# Least, greatest and mean of each case's figure, and the longest wait for
# OCCUPANCY to show the headers held
awk '$2 != "FAIL" {
       c = $2; f = $5; sub(/%$/, "", f); w = $(NF - 5)
       n[c]++; sum[c] += f
       if (!(c in low) || f < low[c]) low[c] = f
       if (!(c in high) || f > high[c]) high[c] = f
       if (w > wait[c]) wait[c] = w
     }
     END { for (c in n) printf "CHAR %s over %d seeds: least %g, greatest %g, mean %.4g, OCCUPANCY exact within %d cycles\n",
                               c, n[c], low[c], high[c], sum[c] / n[c], wait[c] }' \
  <<< "$results" | sort
runs_total=$((2 * y8_seeds + 2 * x7_seeds))
failed=$(grep -c "^CHAR FAIL" <<< "$results" || true)
figures=$(grep -c "^CHAR [XY]" <<< "$results" || true)
echo "$figures figures of $runs_total runs, $failed failed"
[ "$failed" -eq 0 ] && [ "$figures" -eq "$runs_total" ]
