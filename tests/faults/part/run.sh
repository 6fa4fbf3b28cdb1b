#!/usr/bin/env bash
# ============================================================================
# run.sh : directed partition cases on RTL copies without one rule each
# ============================================================================
# Usage: tests/faults/part/run.sh [patch names]   (default every patch here)
# FAULT_OUT scratch folder, FAULT_JOBS build jobs
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${FAULT_OUT:-build/faults_part}
jobs=${FAULT_JOBS:-4}
cases="compare_hold refill_drop walk_stop kept_dead end_bypass follow_rule pass_drop free_rule"
names=${*:-$(ls tests/faults/part/*.patch | xargs -n1 basename | sed 's/\.patch$//')}
mkdir -p "$out"

for name in $names; do
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  git ls-files | tar cf - -T - | (cd "$copy" && tar xf -)
  cp tests/part/*.sv tests/part/run.sh "$copy/tests/part/"
  (cd "$copy" && git apply "$OLDPWD/tests/faults/part/$name.patch")
  (cd "$copy" && PART_OUT=build PART_JOBS="$jobs" tests/part/run.sh 0 > /dev/null 2>&1) || true
  if [ ! -x "$copy/build/obj/part_tb" ]; then
    echo "$name: build failed (see $copy/build/build.log)"
    continue
  fi
  for test in $cases; do
    echo "$test"
  done | xargs -P "$jobs" -I{} bash -c "'$copy/build/obj/part_tb' +test={} +seed=1 > '$copy/build/{}.log' 2>&1 || true"
  for test in $cases; do
    log="$copy/build/$test.log"
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "$name: $test pass"
    else
      echo "$name: $test FAIL: $(grep -m1 -E 'ERROR|BENCH FAIL|watchdog' "$log" || tail -1 "$log")"
    fi
  done
done
