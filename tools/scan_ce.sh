#!/usr/bin/env bash
# Usage: tools/scan_ce.sh SRC_DIR OUT_DIR
# Runs the scan bench in poppy on the RTL under SRC_DIR with the SRAMs' chip-enable check bound,
# and passes when the check passes. The RTL has no chains, so the bench's own chain compare is
# not judged here; the scan check of the final netlist judges both. SCAN_CE_TIMEOUT bounds the
# run in seconds.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
report=$out/scan_ce.txt
: > "$report"

fail() {
  echo "FAIL scan chip enable: $1" | tee -a "$report"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
names=$(python3 -c '
import json, re, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(re.sub(r"^build/[^/]+/src/", "", name))
' "$root/eco/txgb_sp.json") || fail "eco/txgb_sp.json could not be read"

# FILE LIST
# Every chain gets a nominal length, since the RTL has none.
list=$out/scan_ce.f
{
  echo "--timescale 1ns/1ps"
  for model in "$src"/rtl/models/*.v; do echo "$model"; done
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for name in $names; do echo "$src/$name"; done
  echo "$src/tb/txgb_scan_tb.sv"
  echo "$root/eco/txgb_sp_scan_check.sv"
  for chain in $(seq 0 11); do echo "+length$chain=16 +inversion$chain=0 +clock$chain=0"; done
} > "$list"
while read -r line; do
  path=${line#-v }
  case $path in --*|+*) continue ;; esac
  [ -f "$path" ] || fail "missing source file $path"
done < "$list"

# RUN
log=$out/scan_ce.log
status=0
timeout "${SCAN_CE_TIMEOUT:-300}" "${POPPY:-poppy}" sim -nospecify --seed 1 --top txgb_scan_tb -f "$list" \
  > "$log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "timed out after ${SCAN_CE_TIMEOUT:-300} s"
verdict=$(grep -m1 -e '^SCAN CE PASS' -e '^SCAN CE FAIL' "$log" || true)
[ -n "$verdict" ] || fail "no verdict of the check (exit $status): $(grep -m1 -i error "$log" || tail -1 "$log")"
echo "$verdict" | tee -a "$report"
[[ $verdict == "SCAN CE PASS"* ]]
