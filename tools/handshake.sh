#!/usr/bin/env bash
# Usage: tools/handshake.sh SRC_DIR OUT_DIR
# Runs every run of the status-handshake bench on the sources under SRC_DIR. A run passes when
# poppy exits 0 within HANDSHAKE_TIMEOUT seconds and its log ends with BENCH PASS and the run's
# name. HANDSHAKE_ARGS adds plusargs to every run.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
src=$(realpath -m "$1")
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
report=$out/handshake.txt
: > "$report"

runs=(stopped1 stopped2 slow40 slow30 nominal10 update_slow update_gated update_gated_slow_core)

fail_setup() {
  echo "FAIL handshake: $1" | tee -a "$report"
  exit 1
}

# FILE LIST
# The design's files from design.json, taken under SRC_DIR, then the bench's package and top.
names=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json") || fail_setup "design.json could not be read"
[ -n "$names" ] || fail_setup "design.json names no design files"
mapfile -t design_files <<< "$names"
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

files_list=$out/handshake.f
{
  echo "--timescale 1ns/1ps"
  for model in "$src"/rtl/models/*.v; do echo "$model"; done
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for name in "${design_files[@]}"; do echo "$src/$name"; done
  echo "$src/tb/txgb_tb_pkg.sv"
  echo "$src/tb/txgb_handshake_tb.sv"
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
[ $missing -eq 0 ] || fail_setup "$missing source files missing under $src or the kit"

# RUNS
failed=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  timeout "${HANDSHAKE_TIMEOUT:-300}" "${POPPY:-poppy}" sim -f "$files_list" --top txgb_handshake_tb --seed 1 \
    "+run=$run" ${HANDSHAKE_ARGS:-} > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
  last=$(grep -v -e '^\s*$' "$log" | tail -1 || true)
  sweep=$(grep -o "SWEEP $run: .*" "$log" | head -1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS $run" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf 'PASS %-22s %5s s  %s\n' "$run" "$seconds" "${sweep#SWEEP $run: }" >> "$report"
  else
    verdict=$(grep -m1 "BENCH FAIL" "$log" || echo "${last:-no output}")
    [ $status -ne 124 ] || verdict="timed out after ${HANDSHAKE_TIMEOUT:-300} s"
    printf 'FAIL %-22s %5s s  exit %d: %s\n' "$run" "$seconds" "$status" "$verdict" >> "$report"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS handshake: ${#runs[@]} runs" >> "$report"
else
  echo "FAIL handshake: $failed of ${#runs[@]} runs failed" >> "$report"
fi
cat "$report"
[ $failed -eq 0 ]
