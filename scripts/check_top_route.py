import argparse
import collections
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


# LEF
def read_tech(path, dbu):
    widths, vias, layer, via = {}, {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
            widths[layer] = round(float(words[1]) * dbu)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((layer, *(round(float(value) * dbu) for value in words[1:5])))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via, layer = None, None
    return widths, vias


def read_macro(path, dbu):
    size, pins, obstructions = None, collections.defaultdict(list), collections.defaultdict(list)
    pin, in_obstructions, layer = None, False, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = (layer, *(round(float(value) * dbu) for value in words[1:5]))
            if in_obstructions:
                obstructions[layer].append(box[1:])
            elif pin:
                pins[pin].append(box)
    if size is None:
        raise ValueError(f"{path} gives no SIZE")
    return size, pins, obstructions


def place(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


# DEF WIRING
def wiring(text, widths, vias, special):
    """Rectangles (layer, x0, y0, x1, y1) of one net's routing."""
    shapes = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        path = re.sub(r"\+ (SHAPE|STYLE) \S+", "", path.split("+ USE")[0].split("+ SOURCE")[0])
        words = path.split()
        layer, words = words[0], words[1:]
        width = widths.get(layer, 0)
        if special and words and re.fullmatch(r"\d+", words[0]):
            width, words = int(words[0]), words[1:]
        points, index = [], 0
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                last = points[-1] if points else (0, 0, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
                points.append((x, y, extension))
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                x, y = points[-1][:2]
                shapes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
            elif word in ("MASK", "VIRTUAL"):
                index += 2 if word == "MASK" else 1
            elif word in vias:
                x, y = points[-1][:2]
                shapes.extend((via_layer, x + a, y + b, x + c, y + d) for via_layer, a, b, c, d in vias[word])
                index += 1
            else:
                raise ValueError(f"cannot read '{word}' in {path.strip()[:80]}")
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            default = 0 if special else half
            ea, eb = default if ea is None else ea, default if eb is None else eb
            if ya == yb:
                left, right = ((xa, ea), (xb, eb)) if xa <= xb else ((xb, eb), (xa, ea))
                shapes.append((layer, left[0] - left[1], ya - half, right[0] + right[1], ya + half))
            else:
                low, high = ((ya, ea), (yb, eb)) if ya <= yb else ((yb, eb), (ya, ea))
                shapes.append((layer, xa - half, low[0] - low[1], xa + half, high[0] + high[1]))
        if len(points) == 1 and not any(word in vias or word == "RECT" for word in words):
            x, y = points[0][:2]
            shapes.append((layer, x - half, y - half, x + half, y + half))
    return shapes


def components(shapes):
    parent = list(range(len(shapes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_layer = collections.defaultdict(list)
    for index, shape in enumerate(shapes):
        by_layer[shape[0]].append(index)
    for indexes in by_layer.values():
        for position, first in enumerate(indexes):
            for second in indexes[position + 1:]:
                if touch(shapes[first][1:], shapes[second][1:]):
                    parent[root(first)] = root(second)
    return [root(index) for index in range(len(shapes))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--router-report", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, failures = [], []

    def fail(message):
        failures.append(message)
        lines.append(f"FAIL {message}")

    try:
        text = Path(args.def_file).read_text()
        dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        widths, vias = read_tech(args.tech_lef, dbu)
        for statement in statements(text, "VIAS"):
            name = statement.split()[1]
            vias[name] = [(layer, *map(int, box)) for layer, *box in
                          re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        size, macro_pins, macro_obstructions = read_macro(args.block_lef, dbu)
        macro = re.search(r"^MACRO (\S+)", Path(args.block_lef).read_text(), re.M).group(1)
        router_text = Path(args.router_report).read_text()
    except (OSError, ValueError, AttributeError) as error:
        fail(f"cannot read the inputs: {error}")
        Path(args.report).write_text("\n".join(lines + ["FAIL"]) + "\n")
        sys.exit(1)

    # COPIES
    copies = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match and match.group(2) == macro:
            copies[match.group(1)] = ((int(match.group(3)), int(match.group(4))), match.group(5))
    obstructions = collections.defaultdict(list)
    for name, (origin, orient) in copies.items():
        for layer, boxes in macro_obstructions.items():
            obstructions[layer].extend((name, place(box, origin, orient, size)) for box in boxes)
    lines.append(f"copies {len(copies)} of {macro}: {', '.join(f'{name} {orient}' for name, (_, orient) in sorted(copies.items()))}")

    # TOP PINS
    top_pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if layer and placed and placed.group(3) == "N":
            x, y = int(placed.group(1)), int(placed.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            top_pins[name] = (layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3])

    # ROUTER
    router_violations = len(re.findall(r"^\s*violation type:", router_text, re.M))
    lines.append(f"router_violations {router_violations}")
    if router_violations:
        fail(f"the router's checker reports {router_violations} violations")

    # SIGNAL NETS
    net_shapes, net_pins = {}, {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        pins = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance == "PIN":
                if pin in top_pins:
                    pins.append((f"PIN {pin}", top_pins[pin]))
                else:
                    fail(f"net {name}: top pin {pin} has no shape")
            elif instance in copies:
                origin, orient = copies[instance]
                for layer, *box in macro_pins.get(pin, []):
                    pins.append((f"{instance}/{pin}", (layer, *place(box, origin, orient, size))))
                if pin not in macro_pins:
                    fail(f"net {name}: {instance}/{pin} is not a pin of {macro}")
        net_pins[name] = pins
        try:
            net_shapes[name] = wiring(statement, widths, vias, special=False)
        except (ValueError, IndexError) as error:
            fail(f"net {name}: {error}")
            net_shapes[name] = []

    opens, unreached, pin_count = 0, 0, 0
    for name, pins in net_pins.items():
        shapes = [shape for shape in net_shapes[name] if not shape[0].startswith("V")]
        cuts = [shape for shape in net_shapes[name] if shape[0].startswith("V")]
        for layer, *_ in shapes:
            if layer not in SIGNAL_LAYERS:
                fail(f"net {name} has wiring on {layer}")
                break
        roots = components(shapes + [pin for _, pin in pins])
        # A cut joins every piece of metal that it lies on.
        joined = {root: root for root in roots}

        def find(item):
            while joined[item] != item:
                item = joined[item]
            return item

        for cut in cuts:
            level = int(cut[0][1:])
            below, above = f"M{level}", f"M{level + 1}"
            touched = [roots[index] for index, shape in enumerate(shapes + [pin for _, pin in pins])
                       if shape[0] in (below, above) and overlap(shape[1:], cut[1:])]
            for root in touched[1:]:
                joined[find(root)] = find(touched[0])
        groups = {find(root) for root in roots}
        for index, (pin_name, pin) in enumerate(pins):
            pin_count += 1
            if not any(shape[0] == pin[0] and touch(shape[1:], pin[1:]) for shape in shapes):
                unreached += 1
                if unreached <= 20:
                    fail(f"net {name}: no wire reaches {pin_name} on {pin[0]}")
        if len(groups) > 1 and shapes:
            opens += 1
            if opens <= 20:
                fail(f"net {name} is open: {len(groups)} parts")
    lines.append(f"signal_nets {len(net_pins)} pins {pin_count} unreached {unreached} open {opens}")
    if unreached > 20 or opens > 20:
        fail(f"{unreached} unreached pins and {opens} open nets in all")

    # SHORTS
    # Between nets, to a pin of another net, and into a copy's obstruction.
    cell = 5000
    buckets = collections.defaultdict(list)
    for name, shapes in net_shapes.items():
        for shape in shapes:
            for bx in range(shape[1] // cell, shape[3] // cell + 1):
                for by in range(shape[2] // cell, shape[4] // cell + 1):
                    buckets[shape[0], bx, by].append((name, shape))
    for name, pins in net_pins.items():
        for pin_name, pin in pins:
            for bx in range(pin[1] // cell, pin[3] // cell + 1):
                for by in range(pin[2] // cell, pin[4] // cell + 1):
                    buckets[pin[0], bx, by].append((name, pin))
    shorts = set()
    for items in buckets.values():
        for position, (first, a) in enumerate(items):
            for second, b in items[position + 1:]:
                if first != second and touch(a[1:], b[1:]):
                    shorts.add(tuple(sorted((first, second))))
    for first, second in sorted(shorts)[:20]:
        fail(f"short between {first} and {second}")
    lines.append(f"shorts {len(shorts)}")

    into = collections.Counter()
    for name, shapes in net_shapes.items():
        for shape in shapes:
            for copy, box in obstructions.get(shape[0], []):
                if overlap(shape[1:], box):
                    into[copy, shape[0]] += 1
                    if sum(into.values()) <= 10:
                        fail(f"net {name} runs into the obstruction of {copy} on {shape[0]}")
    for (copy, layer), count in sorted(into.items()):
        lines.append(f"into_obstruction {copy} {layer} {count}")
    if sum(into.values()) > 10:
        fail(f"{sum(into.values())} wires run into the copies' obstructions in all")
    lines.append(f"wires_into_obstructions {sum(into.values())}")

    # SUPPLY JOINS
    # Every M9 supply pin of a copy lies inside a special wire of its net.
    supply_shapes = collections.defaultdict(list)
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        supply_shapes[name] = [shape for shape in wiring(statement, widths, vias, special=True) if shape[0] == "M9"]
    joined_pins, supply_pins = 0, 0
    for copy, (origin, orient) in sorted(copies.items()):
        for net in ("VDD", "VSS"):
            for layer, *box in macro_pins.get(net, []):
                if layer != "M9":
                    continue
                supply_pins += 1
                pin = place(box, origin, orient, size)
                if any(shape[1] <= pin[0] and shape[2] <= pin[1] and shape[3] >= pin[2] and shape[4] >= pin[3]
                       for shape in supply_shapes.get(net, [])):
                    joined_pins += 1
                else:
                    fail(f"{copy} {net} pin at {pin[0] / dbu:.3f} {pin[1] / dbu:.3f} is not covered by the top's M9")
    lines.append(f"supply_pins {supply_pins} joined {joined_pins}")
    if supply_pins == 0:
        fail("the copies have no M9 supply pins")

    lines.append("FAIL" if failures else "PASS")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
