import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb


def platform_files(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    gds = []
    for flavour in ("R", "L", "SL"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    for macro in ("fakeregfile_128x64", "fakeram7_128x64", "fakeregfile_64x64"):
        lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
    return lefs, gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-boxes", default=r"fakeregfile_.*|fakeram7_.*",
                        help="cells that may stay empty, as a regular expression")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a block's abstract")
    parser.add_argument("--gds", action="append", default=[],
                        help="the cells' layouts in place of the platform's, such as a block's merged GDS")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs, cell_gds = platform_files(platform)
    lefs += [os.path.abspath(path) for path in args.lef]
    cell_gds = args.gds or cell_gds
    for path in [args.def_file] + lefs + cell_gds:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    # LAYER MAP AND LEF
    # The technology's reader options give the layer map. Its LEF path counts
    # from the DEF's folder, so every LEF is named here by its full path to
    # keep the vias wherever the DEF lies.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = True
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The abstracts that the LEF gave each cell are dropped and the cell's GDS
    # is read into it. Vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    black_boxes = re.compile(args.black_boxes)
    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not black_boxes.fullmatch(cell.name):
            errors.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed in {args.top}")
    instances = sum(1 for _ in merged_top.each_inst())
    empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
    print(f"{args.top}: {instances} instances, {merged.cells() - 1} cells, empty black boxes: {', '.join(empty) or 'none'}")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    merged.write(args.out)


if __name__ == "__main__":
    main()
