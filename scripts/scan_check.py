import argparse
import csv
import fnmatch
import os
import re
import sys
from pathlib import Path

CHAINS = 12
CLOCKS = {"core_clk": 0, "lane01_clk": 1, "lane2_clk": 2, "ring_clk": 3}
MODEL_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
                "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
REPORT = None


# A check that cannot run still leaves a failing report.
def fail(message):
    if REPORT:
        Path(REPORT).parent.mkdir(parents=True, exist_ok=True)
        Path(REPORT).write_text(f"Scan shift simulation\n\nFAIL {message}\nFAIL\n")
    sys.exit(f"scan check: {message}")


def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        wanted = {"chain", "clock", "scan_in", "scan_out", "length", "position", "instance", "inverted"}
        if not rows.fieldnames or not wanted <= set(rows.fieldnames):
            fail(f"{path} lacks the columns {sorted(wanted)}")
        for number, row in enumerate(rows, start=2):
            try:
                chain = int(row["chain"])
                length = int(row["length"])
                position = int(row["position"])
                inverted = int(row["inverted"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not understood")
            if row["clock"] not in CLOCKS or inverted not in (0, 1):
                fail(f"{path} line {number} is not understood")
            entry = chains.setdefault(chain, {"clock": row["clock"], "length": length, "flops": []})
            if entry["clock"] != row["clock"] or entry["length"] != length:
                fail(f"{path} line {number}: chain {chain} changes its clock or length")
            if position != len(entry["flops"]):
                fail(f"{path} line {number}: chain {chain} skips to position {position}")
            entry["flops"].append((row["instance"], inverted))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            fail(f"chain {chain} lists {len(entry['flops'])} flops for a length of {entry['length']}")
    return chains


# NETLIST
# Instances with named connections, as the layout writes them.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {pin: net.replace("\\", "").strip() for pin, net in CONNECTION.findall(pins)}
        instances[name] = (cell, connections)
        for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            if pin in connections:
                drivers.setdefault(connections[pin], []).append((name, pin))
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return instances, drivers, assigns


# Follows a net back through buffers and inverters to the flop whose QN drives it.
def trace_to_flop(net, instances, drivers, assigns):
    inversions = 0
    for _ in range(64):
        net = assigns.get(net, net).replace("\\", "")
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None, inversions
        name, pin = sources[0]
        cell, connections = instances[name]
        if pin == "QN":
            return name, inversions
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if re.fullmatch(r"INVx\w+", base):
            inversions += 1
        elif not re.fullmatch(r"BUFx\w+|HB\dx\w+", base):
            return None, inversions
        net = connections["A"]
    return None, inversions


# Follows a net back through buffers and inverters to the port or constant that drives it.
def trace_to_source(net, instances, drivers, assigns):
    inversions = 0
    for _ in range(64):
        net = assigns.get(net, net).replace("\\", "")
        sources = drivers.get(net, [])
        if not sources:
            return net, inversions
        if len(sources) != 1:
            return None, inversions
        name, _ = sources[0]
        cell, connections = instances[name]
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if re.fullmatch(r"INVx\w+", base):
            inversions += 1
        elif not re.fullmatch(r"BUFx\w+|HB\dx\w+", base):
            return None, inversions
        net = connections["A"]
    return None, inversions


def prepare(args):
    chains = read_chains(args.chains)
    instances, drivers, assigns = read_netlist(args.netlist)
    work = Path(args.work)
    (work / "models").mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # The kit ships RVT models only. LVT and SLVT cells behave alike, so renamed copies of the
    # RVT modules stand in for them, without the shared primitives.
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = []
    for group in MODEL_GROUPS:
        source = stdcell / f"asap7sc7p5t_{group}.v"
        if not source.is_file():
            fail(f"cell model {source} is missing")
        models.append(str(source))
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read_text(), flags=re.S | re.M)
        for flavour in ("L", "SL"):
            copy = work / "models" / f"asap7sc7p5t_{group}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(str(copy))
    models += [str(path) for path in sorted(Path(args.models).glob("*.v"))]

    # CHAIN ENDS
    # The bit at scan_out is the last flop's state, inverted by its QN and by any inverters
    # on the way to the port.
    plusargs = []
    probes = []
    for chain in range(CHAINS):
        entry = chains[chain]
        last_name, last_inverted = entry["flops"][-1]
        for name, _ in entry["flops"]:
            if name not in instances:
                fail(f"chain {chain} lists {name}, which the netlist lacks")
            if "SI" not in instances[name][1]:
                fail(f"chain {chain} lists {name}, which is not a scan flop")
        flop, inversions = trace_to_flop(f"scan_out[{chain}]", instances, drivers, assigns)
        if flop is None:
            fail(f"scan_out[{chain}] does not lead back through buffers and inverters to a flop")
        if flop != last_name:
            fail(f"scan_out[{chain}] comes from {flop}, not from the listed last flop {last_name}")
        inversion = (last_inverted + 1 + inversions) % 2
        plusargs += [f"+length{chain}={entry['length']}", f"+inversion{chain}={inversion}",
                     f"+clock{chain}={CLOCKS[entry['clock']]}"]
        for position, (name, inverted) in enumerate(entry["flops"]):
            probes.append((chain, position, inverted, name))

    # FLOPS OUTSIDE THE CHAINS
    # Only the reset synchronizers' stages, which have an asynchronous reset and so no scan
    # twin, the spare flops of the kit (spare_*), which have no scan input, and the flops that
    # the level names with --unchained may stay out of every chain. All are counted in the
    # report, and any other flop fails.
    chained = {name for entry in chains.values() for name, _ in entry["flops"]}
    outside = sorted(name for name, (cell, _) in instances.items()
                     if re.match(r"S?DFF|SDF", cell) and name not in chained)
    others = [name for name in outside if not name.startswith("spare_") and not re.match(r"u_\w+_reset_sync\.", name)
              and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unchained)]
    if others:
        fail(f"{len(others)} flops are in no chain and are neither spares, reset synchronizer stages nor named "
             f"as unchained, such as {others[0]}")
    (work / "outside.txt").write_text("".join(f"{name}\n" for name in outside))

    # CLOCK GATES
    # Every gate must pass every edge while the chains shift, so its test enable must lead
    # back through buffers to the test enable port. Each gate is listed with what drives that pin.
    gate_lines = []
    for name, (cell, connections) in sorted(instances.items()):
        if cell.startswith("ICG"):
            source, inversions = trace_to_source(connections.get("SE", ""), instances, drivers, assigns)
            gate_lines.append(f"{name} {source} {inversions}\n")
    (work / "gates.txt").write_text("".join(gate_lines))

    # FLOP PROBES
    # Every listed flop's QN is compared with the pattern, so the chain list's order and
    # polarity are checked as well as the chain ends.
    lines = [f"localparam int PROBES = {len(probes)};",
             "wire probe_qn [PROBES];",
             "int probe_chain [PROBES];",
             "int probe_position [PROBES];",
             "bit probe_inverted [PROBES];",
             "initial begin"]
    lines += [f"  probe_chain[{index}] = {chain}; probe_position[{index}] = {position}; "
              f"probe_inverted[{index}] = {inverted};"
              for index, (chain, position, inverted, _) in enumerate(probes)]
    lines.append("end")
    lines += [f"assign probe_qn[{index}] = dut.\\{name} .QN;" for index, (_, _, _, name) in enumerate(probes)]
    (work / "txgb_scan_probes.svh").write_text("\n".join(lines) + "\n")

    for extra in args.extra:
        if not Path(extra).is_file():
            fail(f"bound check {extra} is missing")
    arguments = models + [args.netlist, "tb/txgb_scan_tb.sv"] + args.extra + [f"+incdir+{work}",
                                                                           "+define+SCAN_PROBES"] + plusargs
    (work / "scan.f").write_text("\n".join(arguments) + "\n")
    print(f"scan run prepared: {sum(len(entry['flops']) for entry in chains.values())} flops in {CHAINS} chains")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        fail(f"simulation log {log} is missing")
    chain_line = re.compile(r"SCAN chain (\d+): (\d+) flops, inversion (\d), (\d+) bits compared, (\d+) wrong")
    probe_line = re.compile(r"SCAN probes: (\d+) flops compared, (\d+) wrong")
    results = {}
    probes = None
    passed = False
    macro_check = None
    failures = []
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("SCAN"):
            continue
        chain_match = chain_line.fullmatch(line)
        probe_match = probe_line.fullmatch(line)
        if chain_match:
            results[int(chain_match.group(1))] = [int(value) for value in chain_match.groups()[1:]]
        elif probe_match:
            probes = [int(value) for value in probe_match.groups()]
        elif line == "SCAN PASS":
            passed = True
        elif args.macro_check and line.startswith("SCAN CE "):
            macro_check = line[len("SCAN CE "):]
        elif line.startswith("SCAN FAIL"):
            failures.append(line[len("SCAN FAIL "):])
        else:
            failures.append(f"unparsed line: {line}")

    # VERDICT
    status_file = Path(f"{log}.status")
    status = status_file.read_text().strip() if status_file.is_file() else "missing"
    if status != "0":
        failures.append(f"simulator exit status {status}")
    if sorted(results) != list(range(CHAINS)):
        failures.append(f"results for chains {sorted(results)}, not for all {CHAINS}")
    for chain, (length, _, compared, wrong) in sorted(results.items()):
        if wrong or compared < length:
            failures.append(f"chain {chain}: {wrong} of {compared} bits wrong")
    flops = sum(result[0] for result in results.values())
    if probes is None:
        failures.append("no flop states compared")
    elif probes[0] != flops or probes[1]:
        failures.append(f"flop states: {probes[1]} of {probes[0]} wrong, for {flops} listed flops")
    if not passed:
        failures.append("the bench did not pass")
    if args.macro_check and macro_check is None:
        failures.append("no verdict of the bound macro check")
    elif args.macro_check and not macro_check.startswith("PASS"):
        failures.append(f"macro check: {macro_check}")

    report = [f"Scan shift simulation of {args.netlist}", "",
              f"{'chain':>5} {'flops':>6} {'inversion':>9} {'compared':>9} {'wrong':>6}"]
    for chain, (length, inversion, compared, wrong) in sorted(results.items()):
        report.append(f"{chain:>5} {length:>6} {inversion:>9} {compared:>9} {wrong:>6}")
    if probes:
        report.append(f"\nflop states against the chain list: {probes[0]} compared, {probes[1]} wrong")
    outside_file = Path(args.work) / "outside.txt"
    if not outside_file.is_file():
        failures.append(f"{outside_file} is missing, so the flops outside the chains were not counted")
        outside = []
    else:
        outside = outside_file.read_text().split()
    spares = sum(name.startswith("spare_") for name in outside)
    report.append(f"flops outside every chain: {len(outside) - spares} reset synchronizer stages, "
                  f"{spares} spares of the kit")
    gates_file = Path(args.work) / "gates.txt"
    if not gates_file.is_file():
        failures.append(f"{gates_file} is missing, so the clock gates were not checked")
        gates = []
    else:
        gates = [line.split() for line in gates_file.read_text().splitlines()]
    wrong_gates = [gate for gate in gates if len(gate) != 3 or gate[1] != args.test_enable or int(gate[2]) % 2]
    for gate in wrong_gates[:5]:
        failures.append(f"clock gate {gate[0]}: test enable comes from {' '.join(gate[1:])}, "
                        f"not from {args.test_enable}")
    report.append(f"clock gates: {len(gates)}, of which {len(gates) - len(wrong_gates)} open on {args.test_enable}")
    if args.macro_check:
        report.append(f"bound macro check: {macro_check}")
    report.append("")
    report += [f"FAIL {line}" for line in failures[:20]]
    report.append(f"{'FAIL' if failures else 'PASS'} scan shift: {len(results)} chains, {flops} flops")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--report", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--models", default="rtl/models", help="folder of the macros' simulation models")
    step.add_argument("--extra", action="append", default=[], help="a check bound into the scan bench")
    step.add_argument("--unchained", action="append", default=[], help="flops that may stay out of the chains")
    step = steps.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--test-enable", default="test_mode", help="port on every clock gate's test enable")
    step.add_argument("--macro-check", action="store_true", help="the bound macro check must pass")
    args = parser.parse_args()
    global REPORT
    REPORT = args.report
    for path in ("chains", "netlist"):
        if args.step == "prepare" and not Path(getattr(args, path)).is_file():
            fail(f"missing input {getattr(args, path)}")
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
