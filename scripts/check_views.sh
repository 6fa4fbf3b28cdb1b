#!/usr/bin/env bash
# ============================================================================
# check_views.sh : hand-off sets present, readable and true to the layout
# ============================================================================
# Usage: scripts/check_views.sh [HANDOFF_DIR]
# HANDOFF_DIR defaults to $HANDOFF_DIR or build/handoff. The partition's
# Liberty is compared with the routed partition's own netlist and SPEF from
# $PART_RESULTS, and the top's supply pins with the straps of the final
# database in $TOP_RESULTS (defaults the final results of each level).
# Output goes to $CHECK_VIEWS_OUT (default build/check_views).
set -uo pipefail

fail() {
  echo "VIEWS FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "${1:-${HANDOFF_DIR:-$root/build/handoff}}")
part_results=$(realpath -m "${PART_RESULTS:-$root/build/umq_part/results/asap7/umq_part/base}")
top_results=$(realpath -m "${TOP_RESULTS:-$root/build/umq/results/asap7/umq/base}")
out=$(realpath -m "${CHECK_VIEWS_OUT:-$root/build/check_views}")
: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow directory}"
mkdir -p "$out"
cd "$root"

# Largest difference between a view and the flat timing that passes, in ps
tolerance=10.0

# Largest difference between resolved and source constraints, in ps
sdc_tolerance=0.01

# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------
# Every file is there, not empty, and has the digest its manifest gives
for level in umq_part umq; do
  manifest=$handoff/$level/manifest.txt
  [ -s "$manifest" ] || fail "$manifest is missing"
  for file in $level.gds $level.lef ${level}_ss.lib ${level}_tt.lib ${level}_ff.lib \
              $level.v $level.spef ${level}_func.sdc ${level}_shift.sdc; do
    [ -s "$handoff/$level/$file" ] || fail "$level/$file is missing or empty"
    listed=$(awk -v file="$file" '$1 == file { print $3 }' "$manifest")
    [ -n "$listed" ] || fail "$manifest does not list $file"
    [ "$(sha256sum "$handoff/$level/$file" | cut -d' ' -f1)" = "$listed" ] \
      || fail "$level/$file differs from its manifest"
  done
  grep -q '^run ' "$manifest" && grep -q '^commit ' "$manifest" || fail "$manifest names no run or commit"
  echo "$level: every file present and as its manifest gives"
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Sessions two at a time, each given as a step, a case (a corner, a level
# and mode as umq:func, or -) and a tool
session() {
  local step=$1 case=${2#-} tool=$3
  local name=$step${case:+_${case/:/_}}
  local command=(sta -no_init -no_splash -exit)
  [ "$tool" = openroad ] && command=(openroad -no_init -no_splash -exit -threads 1)
  CHECK_STEP=$step CHECK_CORNER=$case HANDOFF_DIR=$handoff CHECK_OUT="$out/$name.txt" \
  PART_RESULTS=$part_results TOP_RESULTS=$top_results FLOW_HOME=$FLOW_HOME \
    "${command[@]}" scripts/check_views.tcl > "$out/$name.log" 2>&1
  grep -q "^CHECK DONE $step" "$out/$name.log" || { grep "CHECK FAIL" "$out/$name.log"; return 1; }
}

run_sessions() {
  while [ $# -ge 3 ]; do
    session $1 $2 $3 &
    local first=$! first_name="$1 ${2#-}"
    shift 3
    local second= second_name=
    if [ $# -ge 3 ]; then
      session $1 $2 $3 &
      second=$! second_name="$1 ${2#-}"
      shift 3
    fi
    first_name=${first_name% } second_name=${second_name% }
    wait $first || fail "the ${first_name/:/ } session failed (see its log in $out)"
    [ -z "$second" ] || wait $second || fail "the ${second_name/:/ } session failed (see its log in $out)"
  done
}

run_sessions lef - openroad supply - openroad top - sta
for level in umq_part umq; do
  for mode in func shift; do
    run_sessions sdc_source $level:$mode openroad sdc_plain $level:$mode sta
  done
done
for corner in ss tt ff; do
  run_sessions flat $corner sta model $corner sta
done

# ----------------------------------------------------------------------------
# Warnings
# ----------------------------------------------------------------------------
# Warnings that name a file of the kit are the kit's (STA-1212 on timing
# groups of output pins, STA-1140 on the two SIMPLE RVT FF files, which
# share one library name) and come alike when the views are written. So
# are STA-1111 warnings on arcs that the SIMPLE RVT FF library lacks
# against the SS one, in the sessions that load both corners, as in the
# flow's final report. Any other warning fails the check.
kit=$FLOW_HOME/platforms/
kit_corners='(STA-1111\]|Warning 1111:) cell asap7sc7p5t_'
for log in "$out"/*.log; do
  grep -E '^\[WARNING|^Warning' "$log" | grep -v -F "$kit" | grep -v -E "$kit_corners" \
    | sed "s|^|$(basename "$log"): |"
done > "$out/warnings.txt"
if [ -s "$out/warnings.txt" ]; then
  cat "$out/warnings.txt"
  fail "$(wc -l < "$out/warnings.txt") warnings reading or timing the views (see $out/warnings.txt)"
fi
echo "views read and timed without warnings; the kit's own files and libraries gave:"
cat "$out"/*.log | grep -E '^\[WARNING|^Warning' | grep -E -e "$kit" -e "$kit_corners" \
  | sed -E 's/^\[WARNING (STA-[0-9]+)\].*/\1/; s/^Warning ([0-9]+):.*/STA-\1/' | sort | uniq -c
grep '^abstract' "$out/lef.txt"
cat "$out/supply.txt"

# ----------------------------------------------------------------------------
# Top view in use
# ----------------------------------------------------------------------------
awk 'BEGIN { late = -1e9; setup = -1e9 }
     $1 == "output" { outputs++; if ($3 > late) late = $3 }
     $1 == "input"  { inputs++; if ($3 > setup) setup = $3 }
     END { if (!outputs || !inputs) exit 1
           printf "umq view at SS: %d outputs, latest clock to output %.1f ps; %d inputs, largest setup %.1f ps\n", outputs, late, inputs, setup }' \
  "$out/top.txt" || fail "the top's Liberty view gave no port timing"

# ----------------------------------------------------------------------------
# Resolved constraints against their sources
# ----------------------------------------------------------------------------
# The same ports at both corners, with each figure as the source gives it
# through at_mean_arrival
for level in umq_part umq; do
  for mode in func shift; do
    reference=$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' "$handoff/$level/${level}_$mode.sdc" \
      | sed 's/.*{\(.*\)}.*/\1/' | sort -u | paste -sd' ')
    awk -v label="$level $mode" -v reference="${reference:-none}" -v tolerance=$sdc_tolerance '
      FNR == NR { source[$1 " " $2 " " $3 " " $4] = $5; next }
      {
        key = $1 " " $2 " " $3 " " $4
        if (!(key in source)) { print label ": no source figure for " key; missing++; next }
        difference = $5 - source[key]
        if (difference < 0) difference = -difference
        if (!count++ || difference > worst) { worst = difference; where = key }
        if ($3 == "max" && $4 == "slow" && shown < 3) {
          example = example (shown++ ? ", " : "") sprintf("%s %s %.1f ps", $1, $2 == "input" ? "arrives" : "is required", $5)
        }
        seen[key] = 1
      }
      END {
        for (key in source) if (!(key in seen)) { print label ": no resolved figure for " key; missing++ }
        if (missing || !count) exit 2
        printf "%s constraints: reference %s, %d port figures at slow and fast as the source gives them, largest difference %.3f ps%s (at slow, %s)\n",
          label, reference, count, worst, (worst > 0 ? " at " where : ""), example
        exit (worst > tolerance) ? 1 : 0
      }' "$out/sdc_source_${level}_$mode.txt" "$out/sdc_plain_${level}_$mode.txt"
    case $? in
      0) ;;
      2) fail "$level $mode: the resolved and the source constraints could not be compared port by port" ;;
      *) fail "$level $mode: the resolved constraints move a port delay by more than $sdc_tolerance ps" ;;
    esac
  done
done

# ----------------------------------------------------------------------------
# Partition view against the flat partition
# ----------------------------------------------------------------------------
# Columns: clock to output (latest, earliest), then setup and hold of the
# inputs, each the view's figure less the flat one. The view has one delay
# table for each output edge, from the late analysis, so its earliest clock
# to output is shown but not held to the tolerance. Hold across the
# boundary rests on the flat timing of both levels instead.
failed=0
for corner in ss tt ff; do
  awk -v corner=$corner -v tolerance=$tolerance '
    FNR == NR { flat[$1 " " $2] = $3 " " $4; next }
    {
      key = $1 " " $2
      if (!(key in flat)) { print "no flat figure for " key; missing++; next }
      split(flat[key], figure, " ")
      for (column = 0; column < 2; column++) {
        kind = ($1 == "output") ? (column ? "clock to output, earliest" : "clock to output, latest") \
                                : (column ? "hold" : "setup")
        difference = $(3 + column) - figure[1 + column]
        count[kind]++
        sum[kind] += difference
        if (!(kind in worst) || (difference < 0 ? -difference : difference) > (worst[kind] < 0 ? -worst[kind] : worst[kind])) {
          worst[kind] = difference; where[kind] = $2; view[kind] = $(3 + column); plain[kind] = figure[1 + column]
        }
      }
      seen[key] = 1
    }
    END {
      for (key in flat) if (!(key in seen)) { print "no view figure for " key; missing++ }
      if (missing || !count["setup"] || !count["clock to output, latest"]) exit 2
      bad = 0
      for (kind in count) {
        printf "umq_part %s %-26s %3d ports, view less flat: mean %+6.1f ps, largest %+6.1f ps at %s (%.1f against %.1f)\n",
          corner, kind, count[kind], sum[kind] / count[kind], worst[kind], where[kind], view[kind], plain[kind]
        if (kind != "clock to output, earliest" && (worst[kind] < 0 ? -worst[kind] : worst[kind]) > tolerance) bad = 1
      }
      exit bad
    }' "$out/flat_$corner.txt" "$out/model_$corner.txt" | sort
  status=${PIPESTATUS[0]}
  [ "$status" -eq 2 ] && fail "the $corner view and the flat partition could not be compared port by port"
  [ "$status" -ne 0 ] && { echo "VIEWS FAIL umq_part $corner view differs from the flat timing by more than $tolerance ps"; failed=1; }
done
[ "$failed" -eq 0 ] || exit 1
echo "VIEWS PASS"
