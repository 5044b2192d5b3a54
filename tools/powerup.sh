#!/usr/bin/env bash
# Usage: tools/powerup.sh SRC_DIR OUT_DIR
# Runs release 3.3's power-up and late-acknowledge bench (eco/txgb_eco5_powerup_tb.sv) in poppy
# on the sources under SRC_DIR, once for each seed in POWERUP_SEEDS, side by side on one thread
# each. POWERUP_TIMEOUT bounds a run in seconds.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
src=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
report=$out/powerup.txt
: > "$report"

fail_setup() {
  echo "FAIL powerup: $1" | tee -a "$report"
  exit 1
}

# FILE LIST
names=$(python3 -c '
import json, re, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(re.sub(r"^build/[^/]+/src/", "", name))
' "$root/eco/txgb_eco5.json") || fail_setup "eco/txgb_eco5.json could not be read"
[ -n "$names" ] || fail_setup "eco/txgb_eco5.json names no design files"
mapfile -t design_files <<< "$names"
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

files_list=$out/powerup.f
{
  echo "--timescale 1ns/1ps"
  for model in "$src"/rtl/models/*.v; do echo "$model"; done
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for name in "${design_files[@]}"; do echo "$src/$name"; done
  echo "$root/eco/txgb_eco5_powerup_tb.sv"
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
run_one() {
  local seed=$1
  local log=$out/seed$seed.log
  local status=0
  timeout "${POWERUP_TIMEOUT:-300}" "${POPPY:-poppy}" sim -f "$files_list" --top txgb_eco5_powerup_tb \
    --seed "$seed" --threads 1 --build-threads 1 > "$log" 2>&1 || status=$?
  local counts
  counts=$(grep -E '^(POWERUP|LATE ACK|[A-Z ]+) [0-9]+ bad trials of [0-9]+' "$log" | tr '\n' ';')
  if [ $status -eq 0 ] && grep -q '^PASS powerup bench' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "PASS seed $seed: $counts" > "$out/seed$seed.verdict"
  elif [ $status -eq 124 ]; then
    echo "FAIL seed $seed: timed out after ${POWERUP_TIMEOUT:-300} s" > "$out/seed$seed.verdict"
  elif [ -z "$counts" ]; then
    echo "FAIL seed $seed: exit $status, no counts: $(grep -m1 -i 'error' "$log" || tail -1 "$log")" > "$out/seed$seed.verdict"
  else
    echo "FAIL seed $seed: exit $status: $counts" > "$out/seed$seed.verdict"
  fi
}

seeds=${POWERUP_SEEDS:-1 2 3}
for seed in $seeds; do
  rm -f "$out/seed$seed.verdict"
  run_one "$seed" &
done
wait

# REPORT
failed=0
for seed in $seeds; do
  if [ -f "$out/seed$seed.verdict" ]; then
    cat "$out/seed$seed.verdict" >> "$report"
  else
    echo "FAIL seed $seed: no verdict written" >> "$report"
  fi
  grep -q '^PASS' "$out/seed$seed.verdict" 2>/dev/null || failed=$((failed + 1))
done
if [ $failed -eq 0 ]; then
  echo "PASS powerup: every seed" >> "$report"
else
  echo "FAIL powerup: $failed seeds failed" >> "$report"
fi
cat "$report"
[ $failed -eq 0 ]
