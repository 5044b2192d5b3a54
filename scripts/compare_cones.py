#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from pathlib import Path

# Vectors: 256 a class, at five densities of ones, so that wide AND and OR terms are exercised.
WIDTH = 256
DENSITIES = ("1/2", "1/4", "3/4", "1/32", "31/32")
MASK = (1 << (WIDTH * len(DENSITIES))) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_?$")


# LIBERTY FUNCTIONS

def read_functions(liberty_dir):
    functions = {}
    files = sorted(Path(liberty_dir).glob("asap7sc7p5t_*_RVT_SS_*.lib*")) + \
        sorted(Path(liberty_dir).glob("asap7sc7p5t_*_LVT_SS_*.lib*")) + \
        sorted(Path(liberty_dir).glob("asap7sc7p5t_*_SLVT_SS_*.lib*"))
    if not files:
        raise SystemExit(f"FAIL no Liberty files in {liberty_dir}")
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    function_re = re.compile(r"^\s*function\s*:\s*\"([^\"]+)\"")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_re.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = to_python(match.group(1))
    return functions


def to_python(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    compile(text, "function", "eval")
    return text


# NETLISTS

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w]+)\s*;", re.M)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, functions, renames=None):
        self.path = path
        renames = renames or {}
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.inputs, self.outputs = [], []
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.driver = {}      # net -> (cell, instance, connections) or a leaf name
        self.endpoints = {}   # endpoint name -> net
        self.cells = {}
        unknown = set()
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            instance = instance.lstrip("\\").strip()
            pins = {pin: split_bits(net) for pin, net in CONNECTION.findall(connections)}
            self.cells[instance] = cell
            base = cell.split("_ASAP7")[0]
            if cell.startswith(("fakeregfile", "fakeram7")):
                for pin, nets in pins.items():
                    for bit, net in enumerate(reversed(nets)):
                        name = f"{instance}/{pin}[{bit}]"
                        if pin.endswith("_out"):
                            self.driver[net] = ("leaf", name)
                        elif net:
                            self.endpoints[name] = net
                continue
            if SEQUENTIAL.match(base):
                register = REGISTER_SUFFIX.sub("", instance)
                register = renames.get(register, register)
                if base.startswith("ICG"):
                    self.endpoints[f"{register}/ENA"] = pins["ENA"][0]
                    self.driver[pins["GCLK"][0]] = ("leaf", f"{register}/GCLK")
                    continue
                self.endpoints[register] = pins["D"][0]
                for out in ("QN", "Q"):
                    if out in pins and pins[out][0]:
                        self.driver[pins[out][0]] = ("leaf_n" if out == "QN" else "leaf", register)
                continue
            if cell not in functions:
                unknown.add(cell)
                continue
            for out, expression in functions[cell].items():
                if out in pins and pins[out][0]:
                    inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in functions[cell]}
                    self.driver[pins[out][0]] = (cell, instance, expression, inputs)
        if unknown:
            raise SystemExit(f"FAIL {path}: cells without a Liberty function: {' '.join(sorted(unknown))}")
        for port in self.inputs:
            self.driver.setdefault(port, ("leaf", port))
        for port in self.outputs:
            self.endpoints[f"port {port}"] = port
        self.values = {}

    def value(self, net, leaf_value):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                raise SystemExit(f"FAIL {self.path}: net {top} has no driver")
            if source[0] in ("leaf", "leaf_n"):
                word = leaf_value(source[1])
                self.values[top] = word if source[0] == "leaf" else ~word & MASK
                stack.pop()
                continue
            missing = [n for n in source[3].values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {pin: self.values[n] for pin, n in source[3].items()}
            variables["MASK"] = MASK
            self.values[top] = eval(source[2], {}, variables) & MASK
            stack.pop()
        return self.values[net]

    def cone(self, net):
        seen, nets, cells = set(), [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source and source[0] not in ("leaf", "leaf_n"):
                cells.add(source[1])
                nets.extend(source[3].values())
        return seen, cells


# RANDOM LEAVES

def random_word(name, seed):
    words = []
    for density in DENSITIES:
        digest = hashlib.sha256(f"{seed}:{density}:{name}".encode()).digest()
        stream = int.from_bytes(hashlib.shake_256(digest).digest(WIDTH // 8 * 5), "little")
        parts = [(stream >> (WIDTH * i)) & ((1 << WIDTH) - 1) for i in range(5)]
        word = {"1/2": parts[0], "1/4": parts[0] & parts[1], "3/4": parts[0] | parts[1],
                "1/32": parts[0] & parts[1] & parts[2] & parts[3] & parts[4],
                "31/32": parts[0] | parts[1] | parts[2] | parts[3] | parts[4]}[density]
        words.append(word)
    return sum(word << (WIDTH * i) for i, word in enumerate(words))


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="pattern of the endpoints that must differ; none given means none may")
    parser.add_argument("--allow", action="append", default=[],
                        help="pattern of endpoints that may differ, but need not, such as data that a changed enable loads")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern of endpoints left out, such as the scan outputs that layout adds")
    parser.add_argument("--rename", action="append", default=[],
                        help="BASE=PATCHED: a register of the base netlist that stands for one of another name")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    functions = read_functions(arguments.liberty)
    renames = dict(pair.split("=", 1) for pair in arguments.rename)
    base = Netlist(arguments.base, functions, renames)
    patched = Netlist(arguments.patched, functions)
    leaf = lambda name: random_word(name, arguments.seed)

    say("Register fan-in cones of two netlists")
    say()
    say(f"base     {arguments.base}: {len(base.cells)} cells, {len(base.endpoints)} endpoints")
    say(f"patched  {arguments.patched}: {len(patched.cells)} cells, {len(patched.endpoints)} endpoints")
    say(f"vectors  {WIDTH} at each density of ones: {', '.join(DENSITIES)}")
    for old, new in sorted(renames.items()):
        say(f"renamed  {old} of the base as {new}")

    ignored = lambda name: any(fnmatch.fnmatchcase(name, p) for p in arguments.ignore)
    only_base = sorted(name for name in set(base.endpoints) - set(patched.endpoints) if not ignored(name))
    only_patched = sorted(name for name in set(patched.endpoints) - set(base.endpoints) if not ignored(name))
    for label, names in (("only in base", only_base), ("only in patched", only_patched)):
        if names:
            failures.append(f"{len(names)} endpoints {label}")
            say(f"{label}: {len(names)}, first {' '.join(names[:5])}")

    common = sorted(name for name in set(base.endpoints) & set(patched.endpoints) if not ignored(name))
    if arguments.ignore:
        left_out = sorted(name for name in set(base.endpoints) | set(patched.endpoints) if ignored(name))
        say(f"left out {len(left_out)} endpoints matching " + " ".join(arguments.ignore))
    changed = [name for name in common
               if base.value(base.endpoints[name], leaf) != patched.value(patched.endpoints[name], leaf)]
    say(f"compared {len(common)} endpoints: registers, clock gate enables, macro inputs and outputs")
    say(f"changed  {len(changed)}")
    for name in changed:
        base_nets, base_cells = base.cone(base.endpoints[name])
        patched_nets, patched_cells = patched.cone(patched.endpoints[name])
        say(f"  {name}: cone of {len(base_cells)} cells in base, {len(patched_cells)} in patched")

    expected = [name for name in common if any(fnmatch.fnmatchcase(name, p) for p in arguments.expect)]
    if arguments.expect and not expected:
        failures.append("no endpoint matches " + " ".join(arguments.expect))
    allowed = [name for name in changed if any(fnmatch.fnmatchcase(name, p) for p in arguments.allow)]
    if allowed:
        say(f"allowed  {len(allowed)} of the changed endpoints match " + " ".join(arguments.allow))
    unexpected = sorted(set(changed) - set(expected) - set(allowed))
    unchanged = sorted(set(expected) - set(changed))
    if unexpected:
        failures.append(f"{len(unexpected)} endpoints differ that should not, first {unexpected[0]}")
    if unchanged:
        failures.append(f"{len(unchanged)} expected endpoints are unchanged, first {unchanged[0]}")

    if changed:
        # Base nets that feed every changed endpoint and no other: where a patch can cut in.
        say()
        say("base nets feeding every changed endpoint and no other")
        fanout = {}
        for instance_net, source in base.driver.items():
            if source[0] not in ("leaf", "leaf_n"):
                for net in source[3].values():
                    fanout.setdefault(net, []).append(instance_net)
        endpoint_of = {}
        for name, net in base.endpoints.items():
            endpoint_of.setdefault(net, []).append(name)
        cones = [base.cone(base.endpoints[name])[0] for name in changed]
        shared = set.intersection(*cones)
        for net in sorted(shared):
            reached, frontier, seen = set(), [net], set()
            while frontier and len(reached - set(changed)) == 0:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                reached.update(endpoint_of.get(current, []))
                frontier.extend(fanout.get(current, []))
            if reached and reached <= set(changed):
                source = base.driver[net]
                what = f"{source[0]} {source[1]}" if source[0] in ("leaf", "leaf_n") else f"{source[0]} {source[1]}"
                say(f"  {net}: driven by {what}")

        # Functions of the patched cones that the base netlist lacks.
        signatures = {}
        for net in base.driver:
            word = base.value(net, leaf)
            signatures.setdefault(word, net)
        new_cells = set()
        reused = set()
        for name in changed:
            frontier, seen = [patched.endpoints[name]], set()
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                word = patched.value(net, leaf)
                if net != patched.endpoints[name] and (word in signatures or (~word & MASK) in signatures):
                    reused.add(signatures.get(word) or "!" + signatures[~word & MASK])
                    continue
                source = patched.driver[net]
                if source[0] in ("leaf", "leaf_n"):
                    continue
                new_cells.add((source[1], source[0]))
                frontier.extend(source[3].values())
        say()
        say(f"patched cells whose function the base lacks: {len(new_cells)}")
        for instance, cell in sorted(new_cells):
            say(f"  {cell} {instance}")
        say(f"base nets that those cells read: {len(reused)}")
        for net in sorted(reused):
            say(f"  {net}")

    say()
    for failure in failures:
        say(f"FAIL {failure}")
    say("PASS" if not failures else "FAIL")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
