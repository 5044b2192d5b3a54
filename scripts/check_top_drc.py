import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = "platforms/asap7/drc/asap7.lydrc"
DRAWN = 0
WHOLE_LAYERS = {80, 85, 90}  # M8, V8 and M9: the grid and its joins over the copies

# Rule classes that the sign-off's ASAP7 DRC step does not judge, because stock
# blocks break them too: the kit's cells and their abutment, wire rules that the
# technology LEF does not give the router, and the grids' via arrays.
SET_ASIDE = [
    r"GATE\.ACTIVE\.S\.4", r"GATE\.S\.1", r"LIG\.LISD\.S\.7", r"LIG\.S\.4-5", r"LIG\.SDT\.S\.8",
    r"[NP]SELECT\.W\.1", r"V0\.S\.1", r"V1\.S\.4", r"M1\.S\.(2|4-5|6)",
    r"M[4-7]\.S\.[345]", r"M[89]\.(S\.[3678]|W\.[234])", r"V8\.M8\.EN\.1", r"V8\.M9\.EN\.2",
    r"V([1-7])\.M\d\.AUX\.2", r"M5\.W\.2",
]


def rule_name(category):
    name = category.name().strip("'").split(" :")[0].strip() or category.description.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if name and name == name[:half] * 2 else name


def set_aside(rule):
    match = re.fullmatch(r"V(\d)\.M(\d)\.AUX\.2", rule)
    if match:
        return int(match.group(2)) == int(match.group(1)) + 1
    return any(re.fullmatch(pattern, rule) for pattern in SET_ASIDE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the copies' cell")
    parser.add_argument("--band", type=float, default=1.0, help="um of each copy inside its edge that is checked")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seconds", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []

    def finish(failures):
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append("FAIL" if failures else "PASS")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines[-15:]))
        sys.exit(1 if failures else 0)

    deck = Path(os.environ.get("FLOW_HOME", "")) / DECK
    if not deck.is_file() or not Path(args.gds).is_file():
        finish([f"missing input: {deck if not deck.is_file() else args.gds}"])

    # CHECKED PART
    # The top's own shapes, the copies' shapes within the band of their edges,
    # taken whole so that no cut edge reads as a fault, and M8, V8 and M9 whole.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        finish([f"no cell {args.top} in {args.gds}"])
    die = db.Region(top.bbox())
    interiors = db.Region()
    copies = 0
    for instance in top.each_inst():
        if instance.cell.name == args.block:
            copies += 1
            interiors.insert(instance.bbox().enlarged(-round(args.band / layout.dbu)))
    if not copies:
        finish([f"no copy of {args.block} in {args.top}"])
    outside = die - interiors
    windows = [polygon.bbox() for polygon in outside.decompose_trapezoids_to_region().each()]

    part = db.Layout()
    part.dbu = layout.dbu
    part_top = part.create_cell(args.top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN:
            continue
        region = db.Region()
        if info.layer in WHOLE_LAYERS:
            region.insert(top.begin_shapes_rec(index))
        else:
            for window in windows:
                region.insert(top.begin_shapes_rec_touching(index, window))
        part_top.shapes(part.layer(info.layer, DRAWN)).insert(region.merged())
    checked = work / "checked.gds"
    part.write(str(checked))
    lines.append(f"checked: {args.top} outside its {copies} copies of {args.block}, the copies' shapes within "
                 f"{args.band} um of their edges, and M8, V8 and M9 over the whole die")

    # DECK
    markers_file = work / "drc.lyrdb"
    log_file = work / "drc.log"
    markers_file.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={checked}", "-rd", f"report_file={markers_file}"]
    try:
        with open(log_file, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.seconds)
    except subprocess.TimeoutExpired:
        finish([f"the deck did not finish in {args.seconds} s"])
    if result.returncode != 0 or not markers_file.is_file():
        finish([f"the deck ended with {result.returncode} and {'a' if markers_file.is_file() else 'no'} marker file; see {log_file}"])

    # MARKERS
    database = rdb.ReportDatabase("")
    database.load(str(markers_file))
    rules = {}
    for category in database.each_category():
        rules[category.rdb_id()] = rule_name(category)
    if len(rules) < 100:
        finish([f"the deck ran only {len(rules)} rules"])
    judged, inside = collections.Counter(), collections.Counter()
    examples = {}
    for item in database.each_item():
        rule = rules.get(item.category_id(), "unknown")
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
        marker = db.Region(box.to_itype(layout.dbu).enlarged(1))
        if (marker & outside).is_empty():
            inside[rule] += 1
        else:
            judged[rule] += 1
            examples.setdefault(rule, box)
    lines.append(f"rules {len(rules)}")
    for rule in sorted(judged):
        verdict = "set aside" if set_aside(rule) else "beyond"
        lines.append(f"rule {rule} {judged[rule]} {verdict} first at {examples[rule]}")
    if inside:
        lines.append(f"deeper inside the copies, not judged: {sum(inside.values())} markers in {len(inside)} rules")
    beyond = sorted(rule for rule in judged if not set_aside(rule))
    lines.append(f"markers_judged {sum(judged.values())} beyond_set_aside {sum(judged[rule] for rule in beyond)}")
    finish([f"rule {rule}: {judged[rule]} markers beyond the classes set aside" for rule in beyond])


if __name__ == "__main__":
    main()
