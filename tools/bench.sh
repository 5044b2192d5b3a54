#!/usr/bin/env bash
# Usage: tools/bench.sh poppy|verilator OUT_DIR
# Runs every plusargs entry of the bench in design.json (or $DESIGN) from the project root. A run passes
# when its last line is BENCH PASS and no line says BENCH FAIL.
set -euo pipefail

simulator=$1
out=$2
mkdir -p "$out"

# BENCH DESCRIPTION
eval "$(python3 - <<'PY'
import json, os, shlex
design = json.load(open(os.environ.get("DESIGN", "design.json")))
bench = design["bench"]
files = design["files"] + bench["files"]
print("top=" + shlex.quote(bench["top"]))
print("files=(" + " ".join(shlex.quote(name) for name in files) + ")")
print("includes=(" + " ".join(shlex.quote(name) for name in design.get("inc", []) + bench.get("inc", [])) + ")")
print("runs=(" + " ".join(shlex.quote(run) for run in bench["plusargs"]) + ")")
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("timescale=" + shlex.quote(bench.get("timescale") or ""))
print("defines=(" + " ".join(shlex.quote(name) for name in design.get("defines", []) + bench.get("defines", [])) + ")")
PY
)"
# The macros take the own models, and the kit cells in the RTL the platform's models.
models=(rtl/models/*.v)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models+=(-v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
include_flags=()
for folder in "${includes[@]}"; do
  include_flags+=("-I$folder")
done
for define in "${defines[@]}"; do
  include_flags+=("-D$define")
done
if [ -n "$timescale" ]; then
  include_flags+=(--timescale "$timescale")
fi

# BUILD
if [ "$simulator" = verilator ]; then
  "${VERILATOR:-verilator}" --binary --timing -Wno-fatal --top-module "$top" -Mdir "$out/obj" \
    "${include_flags[@]}" "${models[@]}" "${files[@]}" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
fi

# RUNS
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  status=0
  if [ "$simulator" = verilator ]; then
    "$out/obj/V$top" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  else
    "${POPPY:-poppy}" sim "${include_flags[@]}" "${models[@]}" "${files[@]}" --top "$top" --seed 1 \
      $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  fi
  # Verilator's own closing notes begin with a dash.
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|^%Error" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status): $last"
    failed=$((failed + 1))
  fi
done
echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
