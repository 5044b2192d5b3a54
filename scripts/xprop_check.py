import argparse
import json
import os
import re
import sys
from pathlib import Path

GROUPS = 4
REPORT = None


# A check that cannot run still leaves a failing report.
def fail(message):
    if REPORT:
        Path(REPORT).parent.mkdir(parents=True, exist_ok=True)
        Path(REPORT).write_text(f"Four-state reset check of the RTL\n\nFAIL {message}\nFAIL\n")
    sys.exit(f"xprop check: {message}")


def prepare(args):
    design = json.loads(Path(os.environ.get("DESIGN", "design.json")).read_text())
    substitutes = dict(pair.split("=", 1) for pair in args.substitute)
    sources = [substitutes.pop(name, name) for name in design["files"]]
    if substitutes:
        fail(f"no design file to replace by {sorted(substitutes)}")

    # The RTL instantiates the clock gate and the clock driver from the kit.
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [str(stdcell / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"), str(stdcell / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    models += [str(path) for path in sorted(Path(args.models).glob("*.v"))]
    for path in sources + models + [args.bench]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    arguments = Path(args.work) / "xprop.f"
    arguments.write_text("\n".join(models + sources + [args.bench]) + "\n")
    print(f"xprop run prepared: {len(sources)} design files")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        fail(f"simulation log {log} is missing")
    group_line = re.compile(r"XPROP (.+): (\d+) samples from ([\d.]+) ns, (\d+) unknown")
    traffic_line = re.compile(r"XPROP traffic: (\d+) transfers sent, nonzero words (\d+), (\d+), (\d+) on lanes 0, 1, 2")
    start_line = re.compile(r"XPROP start: outputs unknown before reset (yes|no)")
    mode_line = re.compile(r"XPROP mode: (\S+)")
    groups = []
    traffic = None
    start = None
    mode = None
    passed = False
    failures = []
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("XPROP"):
            continue
        if line == "XPROP PASS":
            passed = True
        elif line.startswith("XPROP FAIL"):
            failures.append(line[len("XPROP FAIL "):])
        elif traffic_line.fullmatch(line):
            traffic = [int(value) for value in traffic_line.fullmatch(line).groups()]
        elif start_line.fullmatch(line):
            start = start_line.fullmatch(line).group(1)
        elif mode_line.fullmatch(line):
            mode = mode_line.fullmatch(line).group(1)
        elif group_line.fullmatch(line):
            name, count, armed, unknown = group_line.fullmatch(line).groups()
            groups.append((name, int(count), float(armed), int(unknown)))
        else:
            failures.append(f"unparsed line: {line}")

    # VERDICT
    status_file = Path(f"{log}.status")
    status = status_file.read_text().strip() if status_file.is_file() else "missing"
    if status != "0":
        failures.append(f"simulator exit status {status}")
    if len(groups) != GROUPS:
        failures.append(f"{len(groups)} output groups reported, not {GROUPS}")
    for name, count, _, unknown in groups:
        if unknown or count == 0:
            failures.append(f"{name}: {unknown} unknown of {count} samples")
    if start != "yes":
        failures.append("the run did not start from unknown outputs")
    # With lane 2 gated, its group is sampled on a timer and must show zeros only.
    if args.gated:
        if mode != "lane2_gated":
            failures.append(f"the log is not of a lane2_gated run (mode {mode or 'normal'})")
        if traffic is None or min(traffic[:3]) == 0:
            failures.append("the traffic phase did not reach lanes 0 and 1")
        elif traffic[3] != 0:
            failures.append(f"lane 2 drove {traffic[3]} nonzero words with its clock gated and its reset asserted")
    else:
        if mode is not None:
            failures.append(f"the log is of a {mode} run")
        if traffic is None or min(traffic) == 0:
            failures.append("the traffic phase did not reach every lane")
    if not passed:
        failures.append("the bench did not pass")

    title = "Four-state reset check of the RTL" + (", lane 2 gated" if args.gated else "")
    report = [title, "",
              f"{'outputs':<34} {'watched from (ns)':>17} {'samples':>8} {'unknown':>8}"]
    report += [f"{name:<34} {armed:>17.3f} {count:>8} {unknown:>8}" for name, count, armed, unknown in groups]
    if traffic:
        report.append(f"\ntraffic: {traffic[0]} transfers, nonzero words on lanes 0, 1, 2: "
                      f"{traffic[1]}, {traffic[2]}, {traffic[3]}")
    report.append(f"outputs unknown before any reset: {start}")
    report.append("")
    report += [f"FAIL {line}" for line in failures[:20]]
    report.append(f"{'FAIL' if failures else 'PASS'} four-state reset{', lane 2 gated' if args.gated else ''}: "
                  f"{len(groups)} output groups")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--report", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--substitute", nargs="*", default=[], help="DESIGN_FILE=COPY")
    step.add_argument("--models", default="rtl/models", help="folder of the macros' simulation models")
    step.add_argument("--bench", default="tb/txgb_xprop_tb.sv")
    step = steps.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--gated", action="store_true", help="a +lane2_gated run")
    args = parser.parse_args()
    global REPORT
    REPORT = args.report
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
