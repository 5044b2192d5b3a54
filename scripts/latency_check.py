import argparse
import json
import os
import re
import sys
from pathlib import Path

WORST_LIMIT_NS = 25.0
SPREAD_LIMIT_NS = 2.0
SUMMARY = re.compile(r"LATENCY (\S+): (\d+) transfers, min ([\d.]+) ns, max ([\d.]+) ns, spread ([\d.]+) ns "
                     r"\(core edge to lane 0 launch\)")
BUCKET = re.compile(r"LATENCY (\S+) +([\d.]+) to +([\d.]+) ns +(\d+) #*")
PIN_PATH = re.compile(r"lane 0 pin path, late analysis: ([\d.]+) to ([\d.]+) ps from the lane01_clk edge at its port")
REPORT = None


# A check that cannot run still leaves a failing report.
def fail(message):
    if REPORT:
        Path(REPORT).parent.mkdir(parents=True, exist_ok=True)
        Path(REPORT).write_text(f"Latency, west input register to the lane 0 pins\n\nFAIL {message}\nFAIL\n")
    sys.exit(f"latency check: {message}")


def prepare(args):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if "+test=latency" in run.split()]
    if not runs:
        fail("design.json has no latency run")

    # The bench takes the own macro models and the kit's models of the cells in the RTL.
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [str(stdcell / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"), str(stdcell / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    models += [str(path) for path in sorted(Path("rtl/models").glob("*.v"))]
    sources = models + design["files"] + bench["files"]
    for path in sources:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run_*"):
        old.unlink()
    for number, run in enumerate(runs, start=1):
        (work / f"run_{number}.f").write_text("\n".join(includes + sources + run.split() + [period]) + "\n")
    print(f"latency runs prepared: {', '.join(runs)}")


def read_run(log, failures):
    """Gives {label: (transfers, min, max)} from one run's log."""
    status_file = Path(f"{log}.status")
    if not log.is_file() or not status_file.is_file():
        failures.append(f"{log.name}: no log or exit status")
        return {}
    status = status_file.read_text().strip()
    if status != "0":
        failures.append(f"{log.name}: simulator exit status {status}")
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        failures.append(f"{log.name}: the bench did not pass")

    summaries = {}
    buckets = {}
    for line in lines:
        if not line.startswith("LATENCY"):
            continue
        summary = SUMMARY.fullmatch(line)
        bucket = BUCKET.fullmatch(line)
        if summary:
            label, count, low, high, spread = summary.groups()
            summaries[label] = (int(count), float(low), float(high))
            if abs(float(high) - float(low) - float(spread)) > 0.0015:
                failures.append(f"{log.name}: {label} spread {spread} is not max minus min")
        elif bucket:
            buckets[bucket.group(1)] = buckets.get(bucket.group(1), 0) + int(bucket.group(4))
        else:
            failures.append(f"{log.name}: unparsed line: {line}")
    if not summaries:
        failures.append(f"{log.name}: no latency distribution")
    for label, (count, _, _) in summaries.items():
        if buckets.get(label) != count:
            failures.append(f"{log.name}: {label} histogram holds {buckets.get(label)} of {count} transfers")
    return summaries


def judge(args):
    failures = []
    work = Path(args.work)
    arguments = sorted(work.glob("run_*.f"))
    if not arguments:
        failures.append("no prepared runs")
    runs = {}
    for argument_file in arguments:
        plusargs = " ".join(line for line in argument_file.read_text().splitlines()
                            if line.startswith("+") and not line.startswith(("+incdir+", "+period_ns=")))
        runs[argument_file.stem] = (plusargs, read_run(work / f"{argument_file.stem}.log", failures))

    # PIN PATH
    if args.pin_report:
        report = Path(args.pin_report)
        found = [PIN_PATH.search(line) for line in report.read_text().splitlines()] if report.is_file() else []
        found = [match for match in found if match]
        if len(found) != 1:
            failures.append(f"no lane 0 pin path in {report}")
            pin_low = pin_high = 0.0
        else:
            pin_low, pin_high = (float(value) / 1000 for value in found[0].groups())
        pin_note = f"from {report}"
    else:
        pin_low = pin_high = args.pin_estimate
        pin_note = "ESTIMATE, no routed layout yet"

    # DISTRIBUTION
    # Both runs sample the same clock phases at random, so each mode's range spans them all.
    # The first bit of a transfer can lie on any lane 0 pin, so the spread of the pin paths
    # adds to the spread of the launch times.
    lines = ["Latency, west input register to the lane 0 pins", "",
             f"{'run':<26} {'mode':<11} {'transfers':>9} {'min (ns)':>9} {'max (ns)':>9} {'spread':>7}"]
    modes = {}
    for name, (plusargs, summaries) in runs.items():
        for label, (count, low, high) in summaries.items():
            lines.append(f"{plusargs:<26} {label:<11} {count:>9} {low:>9.3f} {high:>9.3f} {high - low:>7.3f}")
            previous = modes.get(label, (0, low, high))
            modes[label] = (previous[0] + count, min(previous[1], low), max(previous[2], high))
    lines.append("")
    worst = spread = 0.0
    for label, (count, low, high) in sorted(modes.items()):
        lines.append(f"{'all runs':<26} {label:<11} {count:>9} {low:>9.3f} {high:>9.3f} {high - low:>7.3f}")
        worst = max(worst, high)
        spread = max(spread, high - low)
    worst_pin = worst + pin_high
    spread_pin = spread + pin_high - pin_low
    lines += ["", f"lane 0 pin path: {pin_low:.3f} to {pin_high:.3f} ns ({pin_note})",
              f"worst latency at the pin: {worst:.3f} + {pin_high:.3f} = {worst_pin:.3f} ns, limit {WORST_LIMIT_NS} ns",
              f"spread at the pin: {spread:.3f} + {pin_high - pin_low:.3f} = {spread_pin:.3f} ns, "
              f"limit {SPREAD_LIMIT_NS} ns"]
    if modes and worst_pin > WORST_LIMIT_NS:
        failures.append(f"worst latency {worst_pin:.3f} ns exceeds {WORST_LIMIT_NS} ns")
    if modes and spread_pin > SPREAD_LIMIT_NS:
        failures.append(f"latency spread {spread_pin:.3f} ns exceeds {SPREAD_LIMIT_NS} ns")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    if not args.pin_report and not failures:
        verdict += " (pin path estimated)"
    lines.append(verdict)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--report", required=True)
    step.add_argument("--work", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--report", required=True)
    source = step.add_mutually_exclusive_group(required=True)
    source.add_argument("--pin-report", help="lane output report at SS from the routed layout")
    source.add_argument("--pin-estimate", type=float, help="pin path in ns, before the layout is routed")
    args = parser.parse_args()
    global REPORT
    REPORT = args.report
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
