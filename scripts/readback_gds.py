import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef", help="the block's abstract, whose size the layout must fill")
    parser.add_argument("--top", default="txgb")
    args = parser.parse_args()

    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(args.lef).read_text()) if Path(args.lef).is_file() else None
    if not size:
        print(f"FAIL {args.lef} gives no size")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL {args.gds} could not be read: {error}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL top cells {tops}, not [{args.top}]")
        sys.exit(1)
    box = layout.top_cell().dbbox()
    print(f"{args.gds}: top {args.top}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        print(f"FAIL the layout's extent is not the abstract's, {width} x {height} um")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
