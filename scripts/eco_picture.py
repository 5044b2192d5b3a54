import argparse
import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Wires by layer, and the cells that the change adds or rewires, over grey cell outlines.
LAYER_COLOURS = {"M1": "#6f6f6f", "M2": "#4fa3ff", "M3": "#3ee07a", "M4": "#ffd23f", "M5": "#ff8c42",
                 "M6": "#ff4f79", "M7": "#b07cff"}
CELL = "#5a5a5a"
MACRO = "#2a2a55"
MARKED = "#ff2020"
FRAME = "#c0c0c0"
WIRE_NM = 24


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def draw(text, window, offset, sizes, cell_names, net_names, layer):
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (round(value * dbu) for value in window)
    shift = db.Trans(round(offset * dbu) - x0, -y0)

    def inside(box):
        return box.right > x0 and box.left < x1 and box.top > y0 and box.bottom < y1

    clip = db.Box(x0, y0, x1, y1)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, _ = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAP")):
            continue
        target = "macro" if master.startswith(("fakeregfile", "fakeram7")) else "cell"
        width, height = (round(value * dbu) for value in sizes[master])
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if inside(box):
            target = "marked" if name.replace("\\", "") in cell_names else target
            layer(target).insert((box & clip).transformed(shift))

    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in nets.split(";\n"):
        name = re.search(r"- (\S+)", block)
        if not name or name.group(1).replace("\\", "") not in net_names:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            metal = words[0]
            points = []
            index = 1
            while index < len(words):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                    index += 4 if words[index + 3] == ")" else 5
                elif words[index] == "RECT":
                    break
                else:
                    index += 1
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = WIRE_NM // 2
                box = db.Box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
                if inside(box) and metal in LAYER_COLOURS:
                    layer(metal).insert((box & clip).transformed(shift))
            for x, y in points[-1:] if len(points) == 1 else []:
                box = db.Box(x - WIRE_NM, y - WIRE_NM, x + WIRE_NM, y + WIRE_NM)
                if inside(box) and metal in LAYER_COLOURS:
                    layer(metal).insert(box.transformed(shift))
    layer("frame").insert(db.Box(0, 0, x1 - x0, y1 - y0).transformed(db.Trans(round(offset * dbu), 0)))
    return dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--window", required=True, nargs=4, type=float, help="x0 y0 x1 y1 in um")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--nets", nargs="*", default=[])
    parser.add_argument("--report", help="the ECO stage's report: its rerouted nets and its cells are added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    arguments = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    sizes = read_sizes([platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in "R L SL".split()]
                       + [platform / "fakeregfile_128x64.lef", platform / "fakeram7_128x64.lef", platform / "fakeregfile_64x64.lef"])

    layout = db.Layout()
    top = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return top.shapes(layers[name])

    if arguments.report:
        for line in Path(arguments.report).read_text().splitlines():
            words = line.split()
            if words[:1] == ["rerouted_nets"]:
                arguments.nets += words[2:]
            elif words[:1] in (["placed"], ["enable_gate"], ["used"], ["rewired"]):
                arguments.cells.append(words[1])

    width = arguments.window[2] - arguments.window[0]
    gap = width * 0.05
    dbu = draw(Path(arguments.before).read_text(), arguments.window, 0.0, sizes, set(arguments.cells),
               set(arguments.nets), layer)
    draw(Path(arguments.after).read_text(), arguments.window, width + gap, sizes, set(arguments.cells),
         set(arguments.nets), layer)
    layout.dbu = 1.0 / dbu

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"cell": CELL, "macro": MACRO, "marked": MARKED, "frame": FRAME}
    colours.update(LAYER_COLOURS)
    order = ["macro", "cell", "marked"] + list(LAYER_COLOURS) + ["frame"]
    view.clear_layers()
    for name in order:
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@1"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 1 if name == "frame" else 0
        properties.transparent = name not in ("macro", "cell", "marked")
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    height = arguments.window[3] - arguments.window[1]
    view.save_image(arguments.out, arguments.pixels, int(arguments.pixels * height / (2 * width + gap)))


if __name__ == "__main__":
    main()
