import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by the names that their registers keep after synthesis, in data-flow order.
UNITS = [
    ("ingress", r"u_ingress\.", "#4fa3ff"),
    ("framer, scrambler", r"u_(framer|scrambler)\.", "#ffd23f"),
    ("RS encoder", r"u_(rs_encoder|slot_repeater)\.", "#ff8c42"),
    ("gearbox", r"u_gearbox\.", "#ff4f79"),
    ("lane FIFOs", r"u_fifo\d\.", "#b07cff"),
    ("lane outputs", r"u_lane(01|2)_out\.|lane\d_", "#3ee07a"),
    ("link, ring", r"u_(link|ring)\.", "#9e9e9e"),
]
PINS = [
    ("transport", r"tl_|core_", "#4fa3ff"),
    ("lanes", r"lane", "#3ee07a"),
    ("ring", r"ring_", "#ffd23f"),
    ("test", r"scan_|test_", "#ff4f79"),
]
OTHER_CELLS = "#3a3a3a"
MACRO = "#e0e0e0"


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


def platform_sizes():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    return read_sizes([platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in "R L SL".split()]
                      + [platform / "fakeregfile_128x64.lef", platform / "fakeram7_128x64.lef", platform / "fakeregfile_64x64.lef"])


def draw_def(top, layer, def_file, sizes, dbu, x_offset=0):
    """Draws one DEF's die, cells by unit, macros and pins into top, shifted east by x_offset."""
    text = Path(def_file).read_text()
    if int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) != dbu:
        raise SystemExit(f"{def_file}: database units differ")
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    die[0] += x_offset
    die[2] += x_offset

    frame = dbu // 4
    for box in (db.Box(die[0], die[1], die[2], die[1] + frame), db.Box(die[0], die[3] - frame, die[2], die[3]),
                db.Box(die[0], die[1], die[0] + frame, die[3]), db.Box(die[2] - frame, die[1], die[2], die[3])):
        top.shapes(layer("die")).insert(box)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x) + x_offset, int(y), int(x) + x_offset + width, int(y) + height)
        if master.startswith(("fakeregfile", "fakeram7")):
            top.shapes(layer("macro")).insert(box)
            bank = re.search(r"u_bank(\d)", name)
            fifo = re.search(r"u_fifo(\d)\..*u_ram(\d)", name)
            label = f"b{bank.group(1)}" if bank else f"f{fifo.group(1)}" + ("ab"[int(fifo.group(2))] if fifo.group(1) != "2" else "")
            label_text = db.Text(label, db.Trans(box.center()))
            label_text.size = 4 * dbu
            label_text.halign = db.Text.HAlignCenter
            label_text.valign = db.Text.VAlignCenter
            top.shapes(layer("label")).insert(label_text)
            continue
        unit = next((title for title, pattern, _ in UNITS if re.match(pattern, name)), None)
        top.shapes(layer(unit or "other")).insert(box)

    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in pins.split(";\n")[0:]:
        name = re.search(r"- (\S+)", block)
        rect = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not (name and rect and place) or "USE POWER" in block or "USE GROUND" in block:
            continue
        group = next((title for title, pattern, _ in PINS if re.match(pattern, name.group(1))), "test")
        x, y = int(place.group(1)) + x_offset, int(place.group(2))
        # Pins are drawn larger than they are, so that each edge's groups show.
        top.shapes(layer("pin " + group)).insert(db.Box(x - 600, y - 600, x + 600, y + 600))
    return die


def save_view(layout, layers, box, png_file, pixels, extra_colours=None):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"die": "#c0c0c0", "macro": MACRO, "label": "#000000", "other": OTHER_CELLS}
    colours.update({title: colour for title, _, colour in UNITS})
    colours.update({"pin " + title: colour for title, _, colour in PINS})
    colours.update(extra_colours or {})
    for name, index_layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{len(list(layers)) and list(layers).index(name) + 1}/0@1"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    dbu = round(1.0 / layout.dbu)
    view.zoom_box(db.DBox(box[0] / dbu - 4, box[1] / dbu - 4, box[2] / dbu + 4, box[3] / dbu + 4))
    width = round(pixels * (box[2] - box[0] + 8 * dbu) / (box[3] - box[1] + 8 * dbu))
    view.save_image(png_file, width, pixels)


def new_layout(dbu):
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("txgb")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    return layout, top, layers, layer


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    pixels = int(os.environ.get("PICTURE_PIXELS", "400"))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(def_file).read_text()).group(1))
    layout, top, layers, layer = new_layout(dbu)
    die = draw_def(top, layer, def_file, platform_sizes(), dbu)
    save_view(layout, layers, die, png_file, pixels)


if __name__ == "__main__":
    main()
