#!/usr/bin/env bash
# Usage: EQ_WORK=DIR EQ_NETLIST=FILE EQ_STAGES=DIR [EQ_REMOVE="PORT .."] tools/equiv.sh RTL_FILES..
set -euo pipefail

threads=${EQ_THREADS:-4}
wall=${EQ_WALL_S:-3600}

# eqcheck refuses paths through links and inputs beside the job, so it runs in the real folder
# with every input one level down.
work=$(readlink -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/inputs/libs"

# LIBRARIES
# Unpacked copies of the slow corner, all three flavours, and the macros.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for lib in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_2*.lib* \
           "$nldm"/fakeregfile_128x64.lib "$nldm"/fakeram7_128x64.lib "$nldm"/fakeregfile_64x64.lib; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gzip -dc "$lib" > "$work/inputs/libs/$name" ;;
    *) cp "$lib" "$work/inputs/libs/$name" ;;
  esac
done
lib_flags=()
lib_list=()
for lib in "$work"/inputs/libs/*.lib; do
  lib_flags+=(--lib "$lib")
  lib_list+=("'inputs/libs/$(basename "$lib")'")
done

# REFERENCE
remove_flags=()
for port in ${EQ_REMOVE:-}; do
  remove_flags+=(--remove-port "$port")
done
"${GATESYN:-gatesyn}" ref --top txgb "${lib_flags[@]}" "${remove_flags[@]}" \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "$@"

# NETLIST
# Ports that the layout added or rewired become plain wires in a copy of the netlist.
python3 - "$EQ_NETLIST" "$work/inputs/txgb.v" ${EQ_REMOVE:-} <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+txgb\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"port {port} is not in the netlist header")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
PY

# HINTS
cp -r "$EQ_STAGES" "$work/inputs/stages"

# JOB
# Several clocks need the control rule off, which leaves glitches and crossings to sign-off.
# The scan enable is held low, so scan flops compare in functional mode.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/txgb.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'txgb'
verilog_design2_top: 'txgb'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'lane01_clk', 'lane2_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# RUN
# Only exit 0 is a pass: 2 (no answer) can hide a real fault.
cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|diagnosis|Found difference" eqcheck.out || tail -20 eqcheck.out
echo "eqcheck exit $status"
exit $status
