import argparse
import re
from pathlib import Path

import klayout.db as db

from floorplan_picture import draw_def, new_layout, platform_sizes, save_view

# Clock gates by what they feed, drawn as squares over the floorplan picture.
GATE_KINDS = [
    ("bank gates", r"u_ingress\.u_bank\d\.", "#00ffff"),
    ("FIFO write gates", r"u_fifo\d\.", "#ffffff"),
    ("control store gates", r"u_ingress\.g_store", "#0000ff"),
    ("queue gates", r"u_ingress\.g_queue", "#00ff00"),
    ("holding register gates", r"u_ingress\.g_hold", "#ff00ff"),
    ("staging gates", r"u_gearbox\.u_lane\d\.g_staging", "#ff0000"),
    ("other gates", r".", "#ffff00"),
]
MARK_UM = 2.4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=800)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout, top, layers, layer = new_layout(dbu)
    die = draw_def(top, layer, arguments.def_file, platform_sizes(), dbu)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    half = round(MARK_UM * dbu / 2)
    counts = {}
    for match in re.finditer(r"- (\S+) (ICG\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name, _, x, y = match.groups()
        name = name.replace("\\", "")
        kind = next(title for title, pattern, _ in GATE_KINDS if re.match(pattern, name))
        counts[kind] = counts.get(kind, 0) + 1
        x, y = int(x), int(y)
        top.shapes(layer(kind)).insert(db.Box(x - half, y - half, x + half, y + half))

    save_view(layout, layers, die, arguments.out, arguments.pixels,
              {title: colour for title, _, colour in GATE_KINDS})
    for title, _, colour in GATE_KINDS:
        print(f"{title} ({colour}): {counts.get(title, 0)}")


if __name__ == "__main__":
    main()
