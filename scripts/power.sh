#!/usr/bin/env bash
# ============================================================================
# power.sh : idle, quarter and full-load power of the final netlists
# ============================================================================
# Usage: scripts/power.sh [TOP_RESULTS PART_RESULTS]
# Each results folder holds its level's 6_final.v and 6_final.odb, and
# 6_final.spef if the flow wrote one. Output goes to $POWER_OUT (default
# build/power), and $POWER_CORES (default 3) bounds the build.
set -euo pipefail

fail() {
  echo "POWER FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
top_results=$(realpath -m "${1:-$root/build/umq/results/asap7/umq/base}")
part_results=$(realpath -m "${2:-$root/build/umq_part/results/asap7/umq_part/base}")
out=$(realpath -m "${POWER_OUT:-$root/build/power}")
cores=${POWER_CORES:-3}
platform=${FLOW_HOME:?FLOW_HOME must name the ORFS flow directory}/platforms/asap7
mkdir -p "$out"
cd "$root"

# Limits of the specification's power section, in percent of full load
idle_limit=12
quarter_limit=35
min_coverage=95
period_ns=1.25

for file in "$top_results/6_final.v" "$top_results/6_final.odb" \
            "$part_results/6_final.v" "$part_results/6_final.odb"; do
  [ -s "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flow's own SPEF is used where it exists, else the database is
# extracted here with the platform's rules.
spef() {
  local results=$1 name=$2
  if [ -s "$results/6_final.spef" ]; then
    echo "$results/6_final.spef"
    return
  fi
  printf 'read_db {%s}\nextract_parasitics -ext_model_file {%s}\nwrite_spef {%s}\n' \
    "$results/6_final.odb" "$platform/rcx_patterns.rules" "$out/$name.spef" > "$out/$name.extract.tcl"
  openroad -exit -no_splash -threads "$cores" "$out/$name.extract.tcl" > "$out/$name.extract.log" 2>&1 \
    || fail "extraction of $results/6_final.odb failed (see $out/$name.extract.log)"
  [ -s "$out/$name.spef" ] || fail "extraction wrote no $out/$name.spef"
  echo "$out/$name.spef"
}
top_spef=$(spef "$top_results" umq)
part_spef=$(spef "$part_results" umq_part)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys writes a model of every kit cell from its typical Liberty function.
# The clock gates have none and come from tests/power/icg_cells.sv.
libs=()
for flavour in RVT LVT SLVT; do
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_TT_nldm_2*.lib.gz)
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib)
done
srams=(fakeram_256x64 fakeram7_256x34 fakeram7_256x32)
for lib in "${libs[@]}"; do
  [ -s "$lib" ] || fail "$lib is missing"
done
yosys -q -l "$out/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $out/cells.new.v" \
  > /dev/null || fail "yosys could not write the cell models (see $out/cells.log)"
if cmp -s "$out/cells.new.v" "$out/cells.v"; then
  rm "$out/cells.new.v"
else
  mv "$out/cells.new.v" "$out/cells.v"
fi

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# Names that begin with an underscore are traced too, since most of the
# netlists' nets and cells carry such names.
sim=$out/sim/umq_power
sources=("$out/cells.v" "$platform/verilog/stdcell/empty.v" tests/power/icg_cells.sv
         model/fakeram_256x64.sv model/fakeram7_256x34.sv model/fakeram7_256x32.sv
         "$part_results/6_final.v" "$top_results/6_final.v"
         model/umq_ref_pkg.sv tb/umq_tb.sv tests/power/power_main.cpp)

# The build takes about 20 minutes, so a simulator newer than every source
# is used again.
if [ -x "$sim" ] && [ -z "$(find -L "${sources[@]}" -newer "$sim")" ]; then
  echo "simulator $sim is up to date"
else
  verilator --cc --exe --build --timing --trace-saif --trace-underscore -j "$cores" \
    -Wno-fatal -Wno-lint -Wno-style --top-module umq_tb -Mdir "$out/sim" -o umq_power \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "the netlist simulation did not build (see $out/build.log)"; }
fi

# ----------------------------------------------------------------------------
# Runs and activity windows
# ----------------------------------------------------------------------------
# A first run finds the measured window from the bench's figures. Two more
# record SAIF from time zero to the window start and to the window end,
# and their difference is the window's activity.
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

passed() {
  grep -q '^BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

record() {
  local run=$1 start end edge time_ns
  "$sim" +test="$run" > "$out/$run.log" 2>&1 \
    || fail "the $run run stopped on the final netlists (see $out/$run.log)"
  passed "$out/$run.log" || fail "the $run run does not pass on the final netlists (see $out/$run.log)"
  start=$(figure "$out/$run.log" window_start_ns)
  end=$(figure "$out/$run.log" window_end_ns)
  [ -n "$start" ] && [ -n "$end" ] || fail "the $run run prints no measured window"

  for edge in start end; do
    time_ns=$([ "$edge" = start ] && echo "$start" || echo "$end")
    "$sim" +test="$run" +saif_file="$out/$run.$edge.saif" +saif_end_ns="$time_ns" > "$out/$run.$edge.log" 2>&1 \
      || fail "the $run run stopped while recording (see $out/$run.$edge.log)"
    passed "$out/$run.$edge.log" || fail "the $run run fails while recording (see $out/$run.$edge.log)"
    [ "$(figure "$out/$run.$edge.log" window_start_ns) $(figure "$out/$run.$edge.log" window_end_ns)" = "$start $end" ] \
      || fail "the $run run moved its window between runs"
  done
  awk -v start="$out/$run.start.saif" -f tests/power/saif_window.awk "$out/$run.end.saif" > "$out/$run.saif" \
    || fail "no window could be taken from the $run run's SAIF"
  rm -f "$out/$run.start.saif" "$out/$run.end.saif"
  echo "$run: window $start to $end ns"
}

# One simulation a run at a time, the runs side by side
runs=(workload quarter idle)
pids=()
for run in "${runs[@]}"; do
  record "$run" &
  pids+=($!)
done
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || fail "the ${runs[$index]} run gave no activity"
done

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# OpenSTA propagates no activity through a macro's clocked outputs, so the
# loads of every SRAM read port would lose their simulated activity. The
# SRAM views are copied with those arcs made combinational, which changes
# no power figure of the macro itself.
power_libs="${libs[*]}"
for sram in "${srams[@]}"; do
  sed -E 's/timing_type\s*:\s*"?rising_edge"?/timing_type : combinational/' \
    "$platform/lib/NLDM/$sram.lib" > "$out/$sram.power.lib"
  power_libs+=" $out/$sram.power.lib"
done

# One OpenSTA session a run, side by side
pids=()
for run in "${runs[@]}"; do
  POWER_RUN=$run POWER_PERIOD_PS=$(awk -v ns=$period_ns 'BEGIN { print ns * 1000 }') \
  POWER_MIN_COVERAGE=$min_coverage POWER_LIBS="$power_libs" \
  POWER_PART_NETLIST="$part_results/6_final.v" POWER_TOP_NETLIST="$top_results/6_final.v" \
  POWER_PART_SPEF="$part_spef" POWER_TOP_SPEF="$top_spef" \
  POWER_SAIF="$out/$run.saif" POWER_JSON="$out/$run.power.json" \
  POWER_UNANNOTATED="$out/$run.unannotated.txt" \
    sta -no_init -no_splash -exit scripts/power.tcl > "$out/$run.power.log" 2>&1 &
  pids+=($!)
done
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || fail "OpenSTA stopped on the ${runs[$index]} run (see $out/${runs[$index]}.power.log)"
done

# Breakdown by category, clock gate and level
pids=()
for run in "${runs[@]}"; do
  POWER_RUN=$run POWER_PERIOD_PS=$(awk -v ns=$period_ns 'BEGIN { print ns * 1000 }') POWER_LIBS="$power_libs" \
  POWER_PART_NETLIST="$part_results/6_final.v" POWER_TOP_NETLIST="$top_results/6_final.v" \
  POWER_PART_SPEF="$part_spef" POWER_TOP_SPEF="$top_spef" POWER_SAIF="$out/$run.saif" \
    sta -no_init -no_splash -exit scripts/power_breakdown.tcl > "$out/$run.breakdown.log" 2>&1 &
  pids+=($!)
done
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || fail "the ${runs[$index]} breakdown stopped (see $out/${runs[$index]}.breakdown.log)"
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
failed=0
srams_expected=$(( 4 * $(grep -cE '^\s*fakeram\w+\s' "$part_results/6_final.v" || true) + $(grep -cE '^\s*fakeram\w+\s' "$top_results/6_final.v" || true) ))
declare -A cells_mw total_mw
for run in "${runs[@]}"; do
  log=$out/$run.power.log
  grep -q '^POWER FAIL' "$log" && { grep '^POWER FAIL' "$log"; failed=1; }
  srams_found=$(awk '$1 == "SRAMS" { print $3 }' "$log")
  [ "$srams_found" = "$srams_expected" ] \
    || fail "the $run run found ${srams_found:-no} SRAM enables, the netlists hold $srams_expected SRAMs"
  read -r total macro < <(python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))
print(power["Total"]["total"] * 1e3, power["Macro"]["total"] * 1e3)' "$out/$run.power.json" 2> /dev/null)
  [ -n "${macro:-}" ] || fail "no power report for the $run run (see $log)"
  total_mw[$run]=$total
  cells_mw[$run]=$(awk -v total="$total" -v macro="$macro" 'BEGIN { print total - macro }')
done

# No SRAM enabled or clocked while idle
awk '$1 == "SRAM" && $2 == "idle" && ($5 != 0 || $6 != 0 || $7 != "saif" || $9 != 0 || $10 != "saif") {
       print "idle: " $3 " ce_in " $5 " toggles/s, high " $6 " of the time, clk " $9 " toggles/s (" $7 ", " $10 ")"; found = 1 }
     END { exit found }' "$out/idle.power.log" \
  || { echo "POWER FAIL an SRAM is enabled or clocked while idle"; failed=1; }

# Partition figures of the workload, for scripts/ir.tcl
awk '$1 == "PARTITION" && $2 == "workload" { print $3, $4 }' "$out/workload.power.log" > "$out/partitions.txt"
printf 'umq %s\numq_part %s\n' "$top_spef" "$part_spef" > "$out/parasitics.txt"

{
  echo "Power at the typical corner, from final-netlist activity"
  printf '%-10s %12s %12s %12s %10s %8s\n' run "window ns" "cells mW" "total mW" "of full" limit
  for run in "${runs[@]}"; do
    window=$(( $(figure "$out/$run.log" window_end_ns) - $(figure "$out/$run.log" window_start_ns) ))
    share=$(awk -v part="${cells_mw[$run]}" -v full="${cells_mw[workload]}" 'BEGIN { printf "%.2f%%", 100 * part / full }')
    limit=-
    [ "$run" = quarter ] && limit="$quarter_limit%"
    [ "$run" = idle ] && limit="$idle_limit%"
    printf '%-10s %12s %12.4f %12.4f %10s %8s\n' "$run" "$window" "${cells_mw[$run]}" "${total_mw[$run]}" "$share" "$limit"
  done
  echo "Cells are standard cells and clock gates. Total adds the SRAMs as their typical Liberty charges them."
} | tee "$out/power.rpt"

for run in quarter idle; do
  limit=$([ "$run" = quarter ] && echo "$quarter_limit" || echo "$idle_limit")
  awk -v part="${cells_mw[$run]}" -v full="${cells_mw[workload]}" -v limit="$limit" 'BEGIN { exit !(100 * part / full > limit) }' \
    && { echo "POWER FAIL $run standard-cell power is over $limit% of full load"; failed=1; }
done
[ "$failed" -eq 0 ] || exit 1
echo "POWER PASS"
