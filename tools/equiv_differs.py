#!/usr/bin/env python3
# Usage: equiv_differs.py REPORT_JSON REFERENCE_NETLIST PATTERNS OUT
# Passes when eqcheck did not prove the netlist equal to the reference and every compare point
# that it left failing or undecided is a bit of a register or an output whose name matches one of
# PATTERNS, a comma-separated list.
import fnmatch
import json
import re
import sys
from pathlib import Path

report_path, reference_path, pattern, out_path = sys.argv[1:5]
patterns = pattern.split(",")
lines = []


def finish(verdict):
    lines.append(verdict)
    Path(out_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


try:
    report = json.loads(Path(report_path).read_text())
except (OSError, ValueError) as error:
    lines.append(f"FAIL no report: {error}")
    finish("FAIL")

# Register cells of the reference, by their instance name, with the signal that they hold.
reference = Path(reference_path).read_text()
registers = dict(re.findall(r"\)\s+(_\d+_)\s+\(\s*\.CLK\([^)]*\),\s*\.D\([^)]*\),\s*\.Q\(\\?([\w.$\[\]]+)\s*\)", reference))

points = []
for difference in report["comparison"]["differences"]:
    points.append(str(difference.get("golden", difference)))
hints = report.get("hints") or ""
match = re.search(r"(\d+) compare points are not decided: (.*)", hints)
claimed = 0
if match:
    claimed = int(match.group(1))
    points += [point.strip() for point in match.group(2).split(",") if point.strip()]

lines.append(f"verdict {report['verdict']} (exit {report['exit_code']})")
lines.append(f"differences {len(report['comparison']['differences'])}, undecided {claimed}")
if report["verdict"] == "EQUIVALENT":
    lines.append("FAIL the netlist was proved equal to the reference")
    finish("FAIL")
if not points:
    lines.append("FAIL no differing or undecided compare point is named")
    finish("FAIL")

names = set()
for point in points:
    cell = re.match(r"(_\d+_)(\[\d+\])?", point)
    name = registers.get(cell.group(1)) if cell else point.split("@")[0]
    if name is None:
        lines.append(f"FAIL compare point {point} is no register of the reference")
        finish("FAIL")
    names.add(name)
    if not any(fnmatch.fnmatchcase(name, one) for one in patterns):
        lines.append(f"FAIL compare point {point} ({name}) lies outside {pattern}")
        finish("FAIL")
lines.append(f"named points {len(points)}, all in {', '.join(sorted(names))}")
if claimed > len(points) - len(report["comparison"]["differences"]):
    lines.append(f"note: the report names {len(points)} of its {claimed} undecided points; the rest are not read")
finish("PASS")
