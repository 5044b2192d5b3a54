import argparse
import re
from pathlib import Path

from floorplan_picture import draw_def, new_layout, platform_sizes, save_view

# Two layouts at one scale, west to east in the order given, their south edges level.
GAP_UM = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=400)
    arguments = parser.parse_args()

    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(arguments.defs[0]).read_text()).group(1))
    layout, top, layers, layer = new_layout(dbu)
    sizes = platform_sizes()
    offset = 0
    boxes = []
    for def_file in arguments.defs:
        die = draw_def(top, layer, def_file, sizes, dbu, offset)
        boxes.append(die)
        offset = die[2] + GAP_UM * dbu
    box = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    save_view(layout, layers, box, arguments.out, arguments.pixels)
    for def_file, die in zip(arguments.defs, boxes):
        print(f"{def_file}: {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um")


if __name__ == "__main__":
    main()
