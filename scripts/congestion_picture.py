import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Overflowed global-route cells of the first rip-up round in orange and of the
# last in red, over the die, the macros and the standard cells in grey.
COLOURS = {"die": "#c0c0c0", "cells": "#2e2e2e", "macro": "#8a8a8a", "first": "#ff9f1c", "last": "#ff2e2e"}


def congested_boxes(report, dbu):
    boxes = []
    text = Path(report).read_text()
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.groups())
        boxes.append(db.Box(x0, y0, x1, y1))
    if not boxes and "violation type" in text:
        raise SystemExit(f"{report}: congestion entries without a box")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--first", required=True)
    parser.add_argument("--last", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}

    frame = dbu // 4
    for box in (db.Box(die[0], die[1], die[2], die[1] + frame), db.Box(die[0], die[3] - frame, die[2], die[3]),
                db.Box(die[0], die[1], die[0] + frame, die[3]), db.Box(die[2] - frame, die[1], die[2], die[3])):
        top.shapes(layers["die"]).insert(box)

    # Rows as one grey field, macros by their LEF sizes
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, _, count, step = match.groups()
        top.shapes(layers["cells"]).insert(db.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + dbu * 27 // 100))
    sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeram7_128x64": (16.72, 21.6), "fakeregfile_64x64": (8.36, 28.0)}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- \S+ (fake(?:regfile|ram7)_\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        master, x, y = match.groups()
        width, height = (round(value * dbu) for value in sizes[master])
        top.shapes(layers["macro"]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    first = congested_boxes(arguments.first, dbu)
    last = congested_boxes(arguments.last, dbu)
    for box in first:
        top.shapes(layers["first"]).insert(box.enlarged(dbu // 2, dbu // 2))
    for box in last:
        top.shapes(layers["last"]).insert(box.enlarged(dbu, dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, (name, colour) in enumerate(COLOURS.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] / dbu - 4, die[1] / dbu - 4, die[2] / dbu + 4, die[3] / dbu + 4))
    width = round(arguments.pixels * (die[2] + 8 * dbu) / (die[3] + 8 * dbu))
    view.save_image(arguments.out, width, arguments.pixels)
    print(f"congested cells: {len(first)} after the first round, {len(last)} after the last")


if __name__ == "__main__":
    main()
