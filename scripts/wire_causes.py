import argparse
import re
import sys
from pathlib import Path

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"FAIL wire causes: {message}")
    sys.exit(1)


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fake") and pin.startswith(("rd_out", "rdata_out")))


def route_length(text):
    length = 0
    for statement in re.split(r"\bNEW\b|\+ ROUTED", text):
        points = POINT.findall(statement)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    args = parser.parse_args()
    path = Path(args.def_file)
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{path} has no units, components or nets")
    dbu = int(units.group(1))

    # COMPONENTS
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))

    # NETS
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = {}
    for block in nets_text.split("\n    - ")[1:]:
        header, _, rest = block.partition("+")
        name = header.split()[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        use = re.search(r"\+ USE (\w+)", block)
        routed = block[block.index("+ ROUTED"):] if "+ ROUTED" in block else ""
        nets[name] = (pins, use.group(1) if use else "SIGNAL", route_length(routed))

    # WIRE
    # A clock net feeds a clock pin or leaves a clock gate. A scan net feeds scan inputs alone.
    wire = {"clock": 0, "scan": 0, "scan_enable": 0, "signal": 0}
    counts = dict.fromkeys(wire, 0)
    loads_of = {}
    for name, (pins, use, length) in nets.items():
        loads = [(inst, pin) for inst, pin in pins if inst != "PIN" and not is_output(masters.get(inst, ""), pin)]
        drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and is_output(masters.get(inst, ""), pin)]
        for inst, pin in drivers:
            loads_of[inst] = loads + [("PIN", pin) for inst2, pin in pins if inst2 == "PIN"]
        if use == "CLOCK" or any(pin in CLOCK_PINS for _, pin in loads) or \
                any(masters.get(inst, "").startswith("ICG") for inst, _ in drivers):
            kind = "clock"
        elif any(pin == "SE" for _, pin in loads):
            kind = "scan_enable"
        elif loads and all(pin == "SI" for _, pin in loads):
            kind = "scan"
        else:
            kind = "signal"
        wire[kind] += length
        counts[kind] += 1

    # HOLD CELLS
    hold_name = re.compile(r"hold\d+$")

    def targets(inst, seen):
        found = set()
        for load, pin in loads_of.get(inst, []):
            if load == "PIN":
                found.add("port")
            elif hold_name.match(load):
                if load not in seen:
                    seen.add(load)
                    found |= targets(load, seen)
            elif masters.get(load, "").startswith("fake"):
                found.add("macro")
            elif pin == "SI":
                found.add("scan")
            elif masters.get(load, "").startswith(("SDF", "DFF")):
                found.add("data")
            else:
                found.add("logic")
        return found

    holds = {"scan": 0, "data": 0, "macro": 0, "logic": 0, "port": 0, "mixed": 0}
    for inst in masters:
        if hold_name.match(inst):
            found = targets(inst, {inst})
            holds[found.pop() if len(found) == 1 else "mixed"] += 1

    lines = [f"wire {kind} um {wire[kind] / dbu:.0f} nets {counts[kind]}" for kind in wire]
    lines.append(f"wire total um {sum(wire.values()) / dbu:.0f}")
    lines += [f"hold_cells {kind} {count}" for kind, count in holds.items()]
    lines.append(f"hold_cells total {sum(holds.values())}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
