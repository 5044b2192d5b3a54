#!/usr/bin/env bash
# Usage: tools/stopped_power.sh NETLIST SPEF OUT_DIR
# Power of a routed netlist at TT with every clock running and the link never enabled. The run
# passes when OUT_DIR/stopped_power.txt ends with PASS. STOPPED_SIM_ARGS adds options to the
# simulation, STOPPED_TIMEOUT bounds it in seconds, and STOPPED_MACRO_MODELS names the folder of
# the macros' simulation models (rtl/models by default).
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST SPEF OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m -s "$1")
spef=$(realpath -m -s "$2")
mkdir -p "$3"
out=$(realpath "$3")
report=$out/stopped_power.txt
rm -f "$report" "$out/stopped_power_macros.json" "$out/txgb_stopped.vcd"
: > "$report"
cd "$root" || exit 1

fail() {
  echo "FAIL stopped power: $1" | tee -a "$report"
  echo "FAIL" >> "$report"
  exit 1
}

elapsed() {
  awk -v start="$1" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }'
}

# INPUTS
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
groups=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020)
macro_models=$(realpath -m "${STOPPED_MACRO_MODELS:-rtl/models}")
inputs=("$netlist" "$spef" eco/txgb_stopped_tb.sv scripts/stopped_power.tcl
  constraints/txgb_func.sdc constraints/txgb_common.sdc)
for model in "$macro_models"/fake*.v; do
  inputs+=("$model")
done
for group in "${groups[@]}"; do
  inputs+=("$cells/asap7sc7p5t_$group.v")
done
for input in "${inputs[@]}"; do
  [ -s "$input" ] || fail "missing input $input"
done

# CELL MODELS
# The kit ships RVT models only. LVT and SLVT cells behave alike, so renamed copies of the RVT
# modules stand in for them, without the primitives, which the RVT files already declare.
models=$out/models
mkdir -p "$models"
model_files=()
for group in "${groups[@]}"; do
  source=$cells/asap7sc7p5t_$group.v
  model_files+=("$source")
  for flavour in L SL; do
    copy=$models/asap7sc7p5t_${group}_$flavour.v
    perl -0pe "s/^primitive\\b.*?^endprimitive\\b//gms; s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
      "$source" > "$copy" || fail "cell model copy $copy could not be written"
    model_files+=("$copy")
  done
done

# CELLS OF THE NETLIST
# Fill, tap and decap cells have neither function nor pins. They are taken out of a copy of the
# netlist, which both the simulation and the power run then read.
perl -ne 'print "$1\n" if /^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(/ && $1 !~ /^(module|input|output|inout|wire|assign)$/' \
  "$netlist" | sort | uniq -c | sort -rn > "$out/masters.txt"
[ -s "$out/masters.txt" ] || fail "no cell instances found in $netlist"
physical=$(awk '$2 ~ /^(FILLER|TAPCELL|DECAP)/ { print $2 }' "$out/masters.txt")
design_netlist=$netlist
if [ -n "$physical" ]; then
  design_netlist=$out/netlist_logic.v
  pattern=$(echo "$physical" | paste -sd '|')
  perl -ne "print unless /^\\s*($pattern)\\s+\\S+\\s*\\(\\s*\\)\\s*;\\s*\$/" "$netlist" > "$design_netlist"
  ! grep -q -E "^\s*($pattern)\s" "$design_netlist" \
    || fail "physical-only cells with connections left in $design_netlist"
  echo "physical-only cells removed: $(echo "$physical" | paste -sd ' ')"
fi

cat "${model_files[@]}" "$macro_models"/*.v | perl -ne 'print "$1\n" if /^\s*module\s+(\w+)/' | sort -u > "$out/modules.txt"
missing=$(awk '$2 !~ /^(FILLER|TAPCELL|DECAP)/ { print $2 }' "$out/masters.txt" | sort | comm -23 - "$out/modules.txt")
[ -z "$missing" ] || fail "cells without a simulation model: $(echo "$missing" | paste -sd ' ')"

# SIMULATION
vcd=$out/txgb_stopped.vcd
sim_log=$out/stopped_sim.log
{
  echo "--timescale 1ns/1ps"
  for model in "$macro_models"/*.v; do echo "$model"; done
  for model in "${model_files[@]}"; do echo "-v $model"; done
  echo "$design_netlist"
  echo "$root/eco/txgb_stopped_tb.sv"
} > "$out/stopped.f"

start=$(date +%s%N)
status=0
# shellcheck disable=SC2086
timeout "${STOPPED_TIMEOUT:-1800}" "${POPPY:-poppy}" sim -nospecify --threads 4 --build-threads 4 --seed 1 \
  --top txgb_stopped_tb -f "$out/stopped.f" "+vcd=$vcd" ${STOPPED_SIM_ARGS:-} > "$sim_log" 2>&1 || status=$?
sim_seconds=$(elapsed "$start")
[ $status -ne 124 ] || fail "simulation timed out after ${STOPPED_TIMEOUT:-1800} s"
if [ $status -ne 0 ] || ! grep -q "^STOPPED PASS" "$sim_log"; then
  fail "simulation exit $status: $(grep -m1 -i -E 'fatal|error' "$sim_log" || tail -1 "$sim_log")"
fi
window=$(grep -m1 "^STOPPED window" "$sim_log")
read -r window_start window_end < <(echo "$window" | awk '{ print $3, $6 }')
[ -n "$window_end" ] || fail "no window in $sim_log"

# VCD COVERAGE
# Times are taken to ns through the file's own timescale. The first change must fall on the
# window start and the last at or after its end.
[ -s "$vcd" ] || fail "VCD $vcd is missing or empty"
read -r vcd_first vcd_last vcd_changes < <(awk '
  /\$timescale/ { reading = 1 }
  reading {
    header = header " " $0
    if ($0 ~ /\$end/) {
      reading = 0
      match(header, /[0-9]+ *[munpf]?s/)
      text = substr(header, RSTART, RLENGTH)
      unit = text
      gsub(/[0-9 ]/, "", unit)
      scale = (text + 0) * (unit == "s" ? 1e9 : unit == "ms" ? 1e6 : unit == "us" ? 1e3 : \
        unit == "ns" ? 1 : unit == "ps" ? 1e-3 : 1e-6)
    }
  }
  /^#[0-9]+/ {
    time = substr($1, 2) * scale
    if (!seen) first = time
    seen = 1
    last = time
    next
  }
  seen && /^[01xzXZbr]/ { changes++ }
  END { if (seen && scale) printf "%.3f %.3f %d\n", first, last, changes }' "$vcd")
[ -n "${vcd_last:-}" ] || fail "VCD $vcd has no time stamps"
awk -v first="$vcd_first" -v last="$vcd_last" -v start="$window_start" -v end="$window_end" \
  'BEGIN { exit !(first <= start + 0.001 && first >= start - 0.001 && last >= end - 0.001) }' \
  || fail "VCD covers $vcd_first to $vcd_last ns, not the window $window_start to $window_end ns"

# POWER
start=$(date +%s%N)
status=0
STOPPED_NETLIST=$design_netlist STOPPED_SPEF=$spef STOPPED_VCD=$vcd STOPPED_REPORT=$out/stopped_power.txt \
  STOPPED_WINDOW="$window_start $window_end" \
  timeout "${STOPPED_STA_TIMEOUT:-1800}" "${STA:-sta}" -no_init -no_splash -threads 4 -exit scripts/stopped_power.tcl \
  > "$out/stopped_power.log" 2>&1 || status=$?
sta_seconds=$(elapsed "$start")
case $(tail -1 "$report") in
  PASS | FAIL) ;;
  *)
    tail -20 "$out/stopped_power.log"
    fail "power run exit $status wrote no complete report" ;;
esac
echo "simulation $sim_seconds s, power $sta_seconds s, VCD $vcd_changes changes" >> "$out/stopped_power.log"
cat "$report"
echo "simulation $sim_seconds s, power $sta_seconds s"
[ "$(tail -1 "$report")" = PASS ] && [ $status -eq 0 ]
