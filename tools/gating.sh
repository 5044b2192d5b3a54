#!/usr/bin/env bash
# Usage: tools/gating.sh SRC_DIR OUT_DIR [RELEASE]
# Runs the clock gating bench in poppy on the sources under SRC_DIR. RELEASE is 2.1 (the default),
# 2.0, whose logic groups have no gated clock, or 3.0, whose banks are single-port SRAMs with one
# clock pin each. GATING_TIMEOUT bounds a run in seconds, and GATING_JOBS runs go side by side on
# one thread each.
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR [RELEASE]" >&2
  exit 2
fi
src=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
release=${3:-2.1}
root=$(cd "$(dirname "$0")/.." && pwd)
report=$out/gating.txt
: > "$report"

fail_setup() {
  echo "FAIL gating: $1" | tee -a "$report"
  exit 1
}

bench=$root/eco/txgb_lp_gating.sv
shift_top=txgb_lp_shift_tb
list_name=design.json
case $release in
  2.1) defines=() ;;
  2.0) defines=(+define+TXGB_LP_UNGATED) ;;
  3.0)
    defines=()
    bench=$root/eco/txgb_sp_gating.sv
    shift_top=txgb_sp_shift_tb
    list_name=eco/txgb_sp.json
    ;;
  *) fail_setup "release $release is not 2.0, 2.1 or 3.0" ;;
esac

# FILE LIST
# A level's list names files under its build folder, so only the part below src/ is kept.
names=$(python3 -c '
import json, re, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(re.sub(r"^build/[^/]+/src/", "", name))
' "$root/$list_name") || fail_setup "$list_name could not be read"
[ -n "$names" ] || fail_setup "$list_name names no design files"
mapfile -t design_files <<< "$names"
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

files_list=$out/gating.f
{
  echo "--timescale 1ns/1ps"
  for model in "$src"/rtl/models/*.v; do echo "$model"; done
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for name in "${design_files[@]}"; do echo "$src/$name"; done
  echo "$src/tb/txgb_tb_pkg.sv"
  echo "$src/tb/txgb_tb_scoreboard_pkg.sv"
  echo "$src/tb/txgb_tb.sv"
  echo "$bench"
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
[ $missing -eq 0 ] || fail_setup "$missing source files missing under $src, the kit or eco/"

# RUNS
# Each entry is a name, the top, and the plusargs. The golden cases are left out, because they
# compare the model alone and never start the clocks.
runs=(
  "workload|txgb_tb|+test=workload"
  "two_lane_drift|txgb_tb|+test=two_lane +then=drift"
  "resets|txgb_tb|+test=resets"
  "resets_seed2|txgb_tb|+test=resets +seed=2"
  "resets_seed3|txgb_tb|+test=resets +seed=3"
  "modes|txgb_tb|+test=modes"
  "stop|txgb_tb|+test=stop"
  "ring_handshake|txgb_tb|+test=ring +then=handshake"
  "latency|txgb_tb|+test=latency"
  "latency_seed2|txgb_tb|+test=latency +seed=2"
  "credit_saturate|txgb_tb|+test=credit +then=saturate"
  "ppm|txgb_tb|+test=ppm"
  "fill|txgb_tb|+test=fill"
  "shift|$shift_top|"
)

# The main bench reads its golden data from tests/cases under the working folder.
cd "$root" || fail_setup "cannot enter $root"

run_one() {
  local name=$1 top=$2 args=$3
  local log=$out/$name.log
  local start status seconds verdict bench_ok summary first
  start=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  timeout "${GATING_TIMEOUT:-300}" "${POPPY:-poppy}" sim -f "$files_list" --top "$top" --seed 1 \
    --threads 1 --build-threads 1 "${defines[@]}" $args > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')

  if [ "$top" = txgb_tb ]; then
    grep -q '^BENCH PASS$' "$log" && bench_ok=1 || bench_ok=0
  else
    grep -q '^SHIFT DONE' "$log" && bench_ok=1 || bench_ok=0
  fi
  summary=$(grep -m1 -e '^GATING PASS' -e '^GATING FAIL' "$log" || true)

  if [ $status -eq 0 ] && [ $bench_ok -eq 1 ] && [[ $summary == "GATING PASS"* ]] \
     && ! grep -q '^GATING FAIL' "$log"; then
    printf 'PASS %-16s %6s s  %s\n' "$name" "$seconds" "${summary#GATING PASS: }" > "$out/$name.verdict"
    return
  fi

  if [ $status -eq 124 ]; then
    verdict="timed out after ${GATING_TIMEOUT:-300} s"
  elif [ -z "$summary" ]; then
    verdict="no gating summary: $(grep -m1 -i 'error' "$log" || grep -v '^\s*$' "$log" | tail -1 || echo 'no output')"
  else
    verdict=$summary
    first=$(grep -m1 -o 'GATING [^:]*: [a-z ]* at [0-9.]* ns[^"]*' "$log" || true)
    [ -z "$first" ] || verdict="$verdict; first: ${first#GATING }"
  fi
  if [ $bench_ok -eq 0 ] && [ -n "$summary" ]; then
    verdict="$verdict; bench: $(grep -m1 -e '^BENCH FAIL' "$log" || echo 'no BENCH PASS')"
  fi
  printf 'FAIL %-16s %6s s  exit %d: %s\n' "$name" "$seconds" "$status" "$verdict" > "$out/$name.verdict"
}

jobs_limit=${GATING_JOBS:-2}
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

if [ $failed -eq 0 ]; then
  echo "PASS gating: ${#runs[@]} runs on release $release" >> "$report"
else
  echo "FAIL gating: $failed of ${#runs[@]} runs failed on release $release" >> "$report"
fi

{
  echo
  echo "Workload run, per gated point:"
  if grep -q '^GATING TABLE' "$out/workload.log" 2>/dev/null; then
    sed -n 's/^GATING TABLE //p' "$out/workload.log"
  else
    echo "no table in $out/workload.log"
  fi
} >> "$report"

cat "$report"
[ $failed -eq 0 ]
