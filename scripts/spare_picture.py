import argparse
import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# The whole die: cells in grey, macros in blue, spare cells in red, and each
# spare group's box outlined in yellow with its number.
COLOURS = {"cell": "#5a5a5a", "macro": "#2a2a55", "spare": "#ff2020", "group": "#ffd23f", "die": "#c0c0c0"}
GROUP_LINE = re.compile(r"^group (spare_g\d+) centre \S+ \S+ box (\S+) (\S+) (\S+) (\S+) cells (\d+)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the spare-cell stage's report, for the group boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1600)
    arguments = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    sizes = read_sizes([platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in "R L SL".split()]
                       + [platform / "fakeregfile_128x64.lef", platform / "fakeram7_128x64.lef", platform / "fakeregfile_64x64.lef"])
    text = Path(arguments.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit("spare picture: the DEF has no die area")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}

    spares = 0
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, _ = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAP")):
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        target = "macro" if master.startswith(("fakeregfile", "fakeram7")) else "cell"
        if name.startswith("spare_"):
            target = "spare"
            spares += 1
        top.shapes(layers[target]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    groups = 0
    margin = round(1.0 * dbu)
    for line in Path(arguments.report).read_text().splitlines():
        match = GROUP_LINE.match(line)
        if not match:
            continue
        name = match.group(1)
        left, bottom, right, top_edge = (round(float(value) * dbu) for value in match.group(2, 3, 4, 5))
        outer = db.Box(left - margin, bottom - margin, right + margin, top_edge + margin)
        top.shapes(layers["group"]).insert(db.Region(outer) - db.Region(outer.enlarged(-margin // 2, -margin // 2)))
        top.shapes(layers["group"]).insert(db.Text(name[-2:], db.Trans(right + 2 * margin, top_edge + margin)))
        groups += 1
    if not groups or not spares:
        raise SystemExit(f"spare picture: {groups} groups in the report and {spares} spare cells in the DEF")

    frame = db.Box(*(int(value) for value in die.groups()))
    top.shapes(layers["die"]).insert(db.Region(frame) - db.Region(frame.enlarged(-margin // 2, -margin // 2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "3")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, name in enumerate(COLOURS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = int(COLOURS[name][1:], 16)
        properties.frame_color = int(COLOURS[name][1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(arguments.out, arguments.pixels, int(arguments.pixels * frame.height() / frame.width()))
    print(f"spare picture: {groups} groups, {spares} spare cells")


if __name__ == "__main__":
    main()
