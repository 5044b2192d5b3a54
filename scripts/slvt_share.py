import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 32.0
MACROS = {"fakeregfile_128x64", "fakeram7_128x64", "fakeregfile_64x64"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps carry no logic and would dilute the share, so they are not counted.
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    args = parser.parse_args()
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)

    failures = []
    counts = Counter()
    macros = physical = 0
    netlist = Path(args.netlist)
    if not netlist.is_file():
        failures.append(f"missing input {netlist}")
    else:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read_text())
        for cell, _ in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            if cell in MACROS:
                macros += 1
            elif PHYSICAL_ONLY.fullmatch(cell):
                physical += 1
            elif STANDARD_CELL.fullmatch(cell):
                counts[STANDARD_CELL.fullmatch(cell).group(1)] += 1
            else:
                failures.append(f"instance of unknown cell {cell}")

    total = sum(counts.values())
    if netlist.is_file() and total == 0:
        failures.append("no standard cells found")
    share = 100.0 * counts["SL"] / total if total else 0.0
    if share > LIMIT_PERCENT:
        failures.append(f"SLVT takes {share:.1f}% of the cells, over {LIMIT_PERCENT:.0f}%")

    lines = [f"Threshold flavours of {netlist}", "", f"{'flavour':<8} {'cells':>8} {'share':>7}"]
    for key, name in FLAVOURS.items():
        lines.append(f"{name:<8} {counts[key]:>8} {100.0 * counts[key] / total if total else 0.0:>6.1f}%")
    lines += [f"{'total':<8} {total:>8}", "",
              f"not counted: {macros} macros, {physical} taps, fillers and decaps",
              f"limit: SLVT at most {LIMIT_PERCENT:.0f}% of the standard cells", ""]
    lines += [f"FAIL {failure}" for failure in sorted(set(failures))[:20]]
    lines.append(f"{'FAIL' if failures else 'PASS'} SLVT {share:.1f}% of {total} cells")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
