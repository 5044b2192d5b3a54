import argparse
import json
import os
import re
import sys
from pathlib import Path

WORST_LIMIT_NS = 25.0
SPREAD_LIMIT_NS = 2.0
BIN_NS = 0.25
MODES = ("three-lane", "two-lane")
CLOCKS = ("lane01_clk", "lane2_clk")
QUARTERS = ("0 to 0.25", "0.25 to 0.5", "0.5 to 0.75", "0.75 to 1")

# Late-decision builds. Each runs the latency test with its seed as the TXGB_SYNC_LATE value and
# as the bench seed. Sign-off's bench is built without the option.
LATE_SEEDS = (1, 2, 3)
LATE_DEFINE = "TXGB_SYNC_LATE"

SUMMARY = re.compile(r"LATENCY (\S+): (\d+) transfers, min ([\d.]+) ns, max ([\d.]+) ns, spread ([\d.]+) ns "
                     r"\(core edge to lane 0 launch\)")
BUCKET = re.compile(r"LATENCY (\S+) +([\d.]+) to +([\d.]+) ns +(\d+) #*")
PHASE = re.compile(r"LATENCY (\S+) (lane01_clk|lane2_clk) phase: (\d+) edges, ([\d.]+) to ([\d.]+) ns after a "
                   r"core_clk edge, by quarter (\d+) (\d+) (\d+) (\d+)")
LATE = re.compile(rf"\+define\+{LATE_DEFINE}(?:=(\S*))?")
PIN_PATH = re.compile(r"lane 0 pin path, late analysis: ([\d.]+) to ([\d.]+) ps from the lane01_clk edge at its port")
TITLE = "Latency, west input register to the lane 0 pins"
REPORT = None


# A check that cannot run still leaves a failing report.
def fail(message):
    if REPORT:
        Path(REPORT).parent.mkdir(parents=True, exist_ok=True)
        Path(REPORT).write_text(f"{TITLE}\n\nFAIL {message}\nFAIL\n")
    sys.exit(f"latency check: {message}")


def late_label(seed):
    return f"seed {seed}" if seed is not None else "off"


# PREPARE
def prepare(args):
    design = json.loads(Path(os.environ.get("DESIGN", "design.json")).read_text())
    bench = design["bench"]
    runs = [(run, None) for run in bench["plusargs"] if "+test=latency" in run.split()]
    if not runs:
        fail("design.json has no latency run")
    runs += [(f"+test=latency +seed={seed}", seed) for seed in LATE_SEEDS]

    # The bench takes the own macro models and the kit's models of the cells in the RTL.
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [str(stdcell / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"), str(stdcell / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    models += [str(path) for path in sorted(Path(args.models).glob("*.v"))]
    sources = models + design["files"] + bench["files"]
    for path in sources:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    includes = [f"+incdir+{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    defines = [f"+define+{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    if any(LATE.fullmatch(define) for define in defines):
        fail(f"design.json defines {LATE_DEFINE}, so no latency run would be without late decisions")
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run_*"):
        old.unlink()
    for number, (run, seed) in enumerate(runs, start=1):
        late = [f"+define+{LATE_DEFINE}={seed}"] if seed is not None else []
        lines = includes + defines + late + sources + run.split() + [period]
        (work / f"run_{number}.f").write_text("\n".join(lines) + "\n")
    print("latency runs prepared: " + ", ".join(f"{run} (late decisions {late_label(seed)})" for run, seed in runs))


# ONE RUN
def read_run(log, failures):
    """Gives the run's verdict and, for each mode, its summary, histogram and clock phases."""
    status_file = Path(f"{log}.status")
    if not log.is_file() or not status_file.is_file():
        failures.append(f"{log.name}: no log or exit status")
        return "no log", {}
    status = status_file.read_text().strip()
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    passed = status == "0" and lines and lines[-1].strip() == "BENCH PASS" and not any(
        "BENCH FAIL" in line for line in lines)
    if status != "0":
        failures.append(f"{log.name}: simulator exit status {status}")
    if not passed:
        first = next((line.strip() for line in lines if "BENCH FAIL" in line), "no BENCH PASS at the end")
        failures.append(f"{log.name}: the bench did not pass ({first})")

    modes = {}
    for line in lines:
        if not line.startswith("LATENCY"):
            continue
        summary = SUMMARY.fullmatch(line)
        bucket = BUCKET.fullmatch(line)
        phase = PHASE.fullmatch(line)
        if summary:
            label, count, low, high, spread = summary.groups()
            mode = modes.setdefault(label, {"bins": {}, "phases": {}})
            mode["summary"] = (int(count), float(low), float(high))
            if abs(float(high) - float(low) - float(spread)) > 0.0015:
                failures.append(f"{log.name}: {label} spread {spread} is not max minus min")
        elif bucket:
            label, low, high, count = bucket.groups()
            index = round(float(low) / BIN_NS)
            if abs(float(low) - index * BIN_NS) > 0.0015 or abs(float(high) - float(low) - BIN_NS) > 0.0015:
                failures.append(f"{log.name}: {label} bin {low} to {high} ns is off the {BIN_NS} ns grid")
            bins = modes.setdefault(label, {"bins": {}, "phases": {}})["bins"]
            bins[index] = bins.get(index, 0) + int(count)
        elif phase:
            label, clock, edges, low, high, *quarters = phase.groups()
            quarters = [int(value) for value in quarters]
            if sum(quarters) != int(edges):
                failures.append(f"{log.name}: {label} {clock} quarters hold {sum(quarters)} of {edges} edges")
            modes.setdefault(label, {"bins": {}, "phases": {}})["phases"][clock] = quarters
        else:
            failures.append(f"{log.name}: unparsed line: {line}")

    for label in MODES:
        mode = modes.get(label)
        if not mode or "summary" not in mode:
            failures.append(f"{log.name}: no {label} latency distribution")
            continue
        count, low, high = mode["summary"]
        if sum(mode["bins"].values()) != count:
            failures.append(f"{log.name}: {label} histogram holds {sum(mode['bins'].values())} of {count} transfers")
        elif mode["bins"] and (min(mode["bins"]) > low / BIN_NS + 1e-6 or max(mode["bins"]) + 1 < high / BIN_NS - 1e-6):
            failures.append(f"{log.name}: {label} histogram does not cover {low:.3f} to {high:.3f} ns")
        for clock in CLOCKS:
            if clock not in mode["phases"]:
                failures.append(f"{log.name}: no {label} {clock} phases")
    return ("pass" if passed else "FAIL"), modes


# TABLE
def histogram(label, runs):
    total = {}
    late = {}
    for _, seed, _, modes in runs:
        for index, count in modes.get(label, {}).get("bins", {}).items():
            total[index] = total.get(index, 0) + count
            if seed is not None:
                late[index] = late.get(index, 0) + count
    lines = [f"Histogram, {label}, all runs", "",
             f"{'launch after arrival (ns)':<26} {'transfers':>9} {'late decisions':>16}"]
    if not total:
        return lines + ["(no transfers)", ""]
    scale = max(1, -(-max(total.values()) // 50))
    shown = range(min(total), max(total) + 1) if max(total) - min(total) <= 40 else sorted(total)
    previous = None
    for index in shown:
        if previous is not None and index != previous + 1:
            lines.append("(empty bins left out)")
        previous = index
        count = total.get(index, 0)
        span = f"{index * BIN_NS:7.3f} to {(index + 1) * BIN_NS:7.3f}"
        lines.append(f"{span:<26} {count:>9} {late.get(index, 0):>16}  {'#' * -(-count // scale)}")
    note = f"one # for up to {scale} transfers" if scale > 1 else "one # per transfer"
    return lines + ["", f"Bins are {BIN_NS} ns wide, {note}.", ""]


def judge(args):
    failures = []
    work = Path(args.work)
    arguments = sorted(work.glob("run_*.f"), key=lambda path: int(path.stem.split("_")[1]))
    if not arguments:
        failures.append("no prepared runs")
    runs = []
    for argument_file in arguments:
        words = argument_file.read_text().splitlines()
        plusargs = " ".join(word for word in words
                            if word.startswith("+") and not word.startswith(("+incdir+", "+define+", "+period_ns=")))
        values = [match.group(1) for match in map(LATE.fullmatch, words) if match]
        seed = None
        if len(values) > 1 or (values and not (values[0] or "").isdigit()):
            failures.append(f"{argument_file.name}: {LATE_DEFINE} is not set once to a seed")
        elif values:
            seed = int(values[0])
        verdict, modes = read_run(work / f"{argument_file.stem}.log", failures)
        runs.append((plusargs, seed, verdict, modes))
    if runs and not any(seed is not None for _, seed, _, _ in runs):
        failures.append("no run with late decisions")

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
        pin_note = "estimate, no routed layout yet"

    # RUNS
    lines = [TITLE, "",
             "Latency runs from the core_clk edge that captures a transfer in the west input register to the",
             "launch of the lane 0 word that holds its first bit. Runs with late decisions are built with",
             f"{LATE_DEFINE} set to a seed, and every synchronizer's first stage then takes its input one",
             "destination cycle late whenever its pseudo-random sequence says so.", "",
             f"{'run':<24} {'late decisions':<15} {'mode':<11} {'transfers':>9} {'min (ns)':>9} {'max (ns)':>9} "
             f"{'spread':>7}  bench"]
    for plusargs, seed, verdict, modes in runs:
        for label in MODES:
            if "summary" not in modes.get(label, {}):
                lines.append(f"{plusargs:<24} {late_label(seed):<15} {label:<11} {'-':>9} {'-':>9} {'-':>9} "
                             f"{'-':>7}  {verdict}")
                continue
            count, low, high = modes[label]["summary"]
            lines.append(f"{plusargs:<24} {late_label(seed):<15} {label:<11} {count:>9} {low:>9.3f} {high:>9.3f} "
                         f"{high - low:>7.3f}  {verdict}")
    lines.append("")

    # DISTRIBUTION
    # The runs draw the clock phases at random, so each mode's range spans them all. The first bit
    # of a transfer can lie on any lane 0 pin, so the spread of the pin paths adds to the spread of
    # the launch times.
    totals = {}
    for label in MODES:
        found = [modes[label]["summary"] for _, _, _, modes in runs if "summary" in modes.get(label, {})]
        if found:
            totals[label] = (sum(count for count, _, _ in found), min(low for _, low, _ in found),
                             max(high for _, _, high in found))
        lines += histogram(label, runs)

    # CLOCK PHASES
    lines += ["Lane clock phases against core_clk, all runs", "",
              f"{'mode':<11} {'clock':<11} {'edges':>5}   " + "  ".join(f"{span:>11}" for span in QUARTERS)]
    for label in MODES:
        for clock in CLOCKS:
            quarters = [0, 0, 0, 0]
            for _, _, _, modes in runs:
                for index, count in enumerate(modes.get(label, {}).get("phases", {}).get(clock, [0, 0, 0, 0])):
                    quarters[index] += count
            lines.append(f"{label:<11} {clock:<11} {sum(quarters):>5}   " +
                         "  ".join(f"{count:>11}" for count in quarters))
            if runs and min(quarters) == 0:
                failures.append(f"{label} runs leave a quarter of the core cycle without a {clock} edge")
    lines += ["", "A phase is the time in ns from the latest core_clk rising edge to a rising edge of the lane",
              "clock, sampled once for every random phase that a run sets.", ""]

    # VERDICT
    lines += [f"{'all runs':<40} {'mode':<11} {'transfers':>9} {'min (ns)':>9} {'max (ns)':>9} {'spread':>7}"]
    for label, (count, low, high) in totals.items():
        lines.append(f"{'':<40} {label:<11} {count:>9} {low:>9.3f} {high:>9.3f} {high - low:>7.3f}")
    worst = max((high for _, _, high in totals.values()), default=0.0)
    spread = max((high - low for _, low, high in totals.values()), default=0.0)
    worst_pin = worst + pin_high
    spread_pin = spread + pin_high - pin_low
    late_runs = [f"{late_label(seed)} ({plusargs})" for plusargs, seed, _, _ in runs if seed is not None]
    lines += ["", f"lane 0 pin path: {pin_low:.3f} to {pin_high:.3f} ns ({pin_note})",
              f"worst latency at the pin: {worst:.3f} + {pin_high:.3f} = {worst_pin:.3f} ns, "
              f"limit {WORST_LIMIT_NS} ns (13 core cycles and 6 lane01_clk cycles)",
              f"spread at the pin: {spread:.3f} + {pin_high - pin_low:.3f} = {spread_pin:.3f} ns, "
              f"limit {SPREAD_LIMIT_NS} ns (one lane01_clk cycle)",
              f"runs with late decisions: {', '.join(late_runs) if late_runs else 'none'}"]
    if not totals:
        failures.append("no latency distribution in any run")
    if worst_pin > WORST_LIMIT_NS:
        failures.append(f"worst latency {worst_pin:.3f} ns exceeds {WORST_LIMIT_NS} ns")
    if spread_pin > SPREAD_LIMIT_NS:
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
    step.add_argument("--models", default="rtl/models", help="folder of the macros' simulation models")
    step = steps.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--report", required=True)
    source = step.add_mutually_exclusive_group(required=True)
    source.add_argument("--pin-report", help="lane output report at SS from the routed layout")
    source.add_argument("--pin-estimate", type=float, help="pin path in ns, before the layout is routed")
    args = parser.parse_args()
    global REPORT
    REPORT = args.report
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
