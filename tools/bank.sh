#!/usr/bin/env bash
# Usage: tools/bank.sh SRC_DIR OUT_DIR
# Runs the bank bench of release 3.0 in poppy beside every run of the locked bench, and its
# directed reset run, on the sources under SRC_DIR. BANK_TIMEOUT bounds a run in seconds, and
# BANK_JOBS runs go side by side on one thread each.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
src=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
report=$out/bank.txt
: > "$report"

fail_setup() {
  echo "FAIL bank: $1" | tee -a "$report"
  exit 1
}

# FILE LIST
# The level's list names files under its build folder, so only the part below src/ is kept.
names=$(python3 -c '
import json, re, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(re.sub(r"^build/[^/]+/src/", "", name))
' "$root/eco/txgb_sp.json") || fail_setup "eco/txgb_sp.json could not be read"
[ -n "$names" ] || fail_setup "eco/txgb_sp.json names no design files"
mapfile -t design_files <<< "$names"
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

files_list=$out/bank.f
{
  echo "--timescale 1ns/1ps"
  for model in "$src"/rtl/models/*.v; do echo "$model"; done
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for name in "${design_files[@]}"; do
    case $name in rtl/models/*) continue ;; esac
    echo "$src/$name"
  done
  echo "$src/tb/txgb_tb_pkg.sv"
  echo "$src/tb/txgb_tb_scoreboard_pkg.sv"
  echo "$src/tb/txgb_tb.sv"
  echo "$root/eco/txgb_sp_bank.sv"
} > "$files_list"

missing=0
while read -r line; do
  path=${line#-v }
  case $path in --*) continue ;; esac
  if [ ! -f "$path" ]; then
    echo "missing source file: $path" | tee -a "$report"
    missing=$((missing + 1))
  fi
done < "$files_list"
[ -f "$src/rtl/models/fakeram7_128x64.v" ] || { echo "missing macro model: $src/rtl/models/fakeram7_128x64.v" | tee -a "$report"; missing=$((missing + 1)); }
[ $missing -eq 0 ] || fail_setup "$missing source files missing under $src, the kit or eco/"

# RUNS
# Each entry is a name, the top, and the plusargs.
runs=(
  "workload|txgb_tb|+test=workload"
  "two_lane_drift|txgb_tb|+test=two_lane +then=drift"
  "credit_saturate|txgb_tb|+test=credit +then=saturate"
  "resets|txgb_tb|+test=resets"
  "resets_seed2|txgb_tb|+test=resets +seed=2"
  "resets_seed3|txgb_tb|+test=resets +seed=3"
  "stop|txgb_tb|+test=stop"
  "modes|txgb_tb|+test=modes"
  "fill|txgb_tb|+test=fill"
  "latency|txgb_tb|+test=latency"
  "ppm|txgb_tb|+test=ppm"
  "ring_handshake|txgb_tb|+test=ring +then=handshake"
  "directed|txgb_sp_bank_tb|"
)

# The main bench reads its golden data from tests/cases under the working folder.
cd "$root" || fail_setup "cannot enter $root"

run_one() {
  local name=$1 top=$2 args=$3
  local log=$out/$name.log
  local start status seconds verdict bench_ok summary
  start=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  timeout "${BANK_TIMEOUT:-300}" "${POPPY:-poppy}" sim -f "$files_list" --top "$top" --seed 1 \
    --threads 1 --build-threads 1 $args > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')

  if [ "$top" = txgb_tb ]; then
    grep -q '^BENCH PASS$' "$log" && bench_ok=1 || bench_ok=0
  else
    grep -q '^BANK DIRECTED DONE' "$log" && bench_ok=1 || bench_ok=0
  fi
  summary=$(grep -m1 -e '^BANK PASS' -e '^BANK FAIL' "$log" || true)

  if [ $status -eq 0 ] && [ $bench_ok -eq 1 ] && [[ $summary == "BANK PASS"* ]] \
     && ! grep -q '^BANK FAIL' "$log"; then
    printf 'PASS %-16s %6s s  %s\n' "$name" "$seconds" "${summary#BANK PASS: }" > "$out/$name.verdict"
    return
  fi

  if [ $status -eq 124 ]; then
    verdict="timed out after ${BANK_TIMEOUT:-300} s"
  elif [ -z "$summary" ]; then
    verdict="no bank summary: $(grep -m1 -i 'error' "$log" || grep -v '^\s*$' "$log" | tail -1 || echo 'no output')"
  else
    verdict=${summary#BANK FAIL: }
  fi
  if [ $bench_ok -eq 0 ] && [ -n "$summary" ]; then
    if [ "$top" = txgb_tb ]; then
      verdict="$verdict; bench: $(grep -m1 -e '^BENCH FAIL' "$log" || echo 'no BENCH PASS')"
    else
      verdict="$verdict; directed run did not reach its end"
    fi
  fi
  printf 'FAIL %-16s %6s s  exit %d: %s\n' "$name" "$seconds" "$status" "$verdict" > "$out/$name.verdict"
}

jobs_limit=${BANK_JOBS:-4}
for entry in "${runs[@]}"; do
  IFS='|' read -r name top args <<< "$entry"
  rm -f "$out/$name.verdict"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do wait -n; done
  run_one "$name" "$top" "$args" &
done
wait

# REPORT
failed=0
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  if [ -f "$out/$name.verdict" ]; then
    cat "$out/$name.verdict" >> "$report"
  else
    printf 'FAIL %-16s  no verdict written\n' "$name" >> "$report"
  fi
  grep -q '^PASS' "$out/$name.verdict" 2>/dev/null || failed=$((failed + 1))
done

# Phase hits summed over the runs. A possible phase that no run hit is listed, and fails nothing.
logs=()
for entry in "${runs[@]}"; do logs+=("$out/${entry%%|*}.log"); done
{
  echo
  echo "Phases over every run:"
  awk '
    $1 == "BANK" && $2 == "PHASE" && $3 != "hold" {
      key = sprintf("%-6s %-6s %-6s %-10s", $3, $4, $5, $6)
      if (!(key in hits)) order[++count] = key
      hits[key] += $7
    }
    END {
      if (count == 0) { print "no phase table in any log"; exit }
      printf "%-6s %-6s %-6s %-10s %10s\n", "hold", "write", "read", "proof", "hits"
      for (i = 1; i <= count; i++) printf "%s %10d\n", order[i], hits[order[i]]
      for (i = 1; i <= count; i++)
        if (order[i] ~ / possible/ && hits[order[i]] == 0) printf "not hit: %s\n", order[i]
    }
  ' "${logs[@]}" 2> /dev/null
  echo
} >> "$report"

if [ $failed -eq 0 ]; then
  echo "PASS bank: ${#runs[@]} runs" >> "$report"
else
  echo "FAIL bank: $failed of ${#runs[@]} runs failed" >> "$report"
fi

cat "$report"
[ $failed -eq 0 ]
