"""Cell count and area of a Yosys 'stat -liberty' report, with the share of each threshold voltage."""
import re
import sys


def main(path):
    counts = {}
    area = None
    with open(path) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+(?:[-+.\dE]+\s+)?(\w+_ASAP7_75t_(?:R|L|SL)|fakeram\w*)\s*$", line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
            match = re.search(r"Chip area for (?:top )?module .*:\s*([\d.]+)", line)
            if match:
                area = float(match.group(1))
    if not counts or area is None:
        sys.exit(f"{path}: no cell table or chip area found")
    macros = sum(n for name, n in counts.items() if name.startswith("fakeram"))
    cells = sum(counts.values()) - macros
    by_vt = {"R": 0, "L": 0, "SL": 0}
    flops = 0
    for name, number in counts.items():
        if name.startswith("fakeram"):
            continue
        by_vt[name.rsplit("_", 1)[1]] += number
        if name.startswith(("DFF", "SDF")):
            flops += number
    print(f"cells {cells}")
    print(f"flops {flops}")
    print(f"macros {macros}")
    print(f"area_um2 {area:.1f}")
    for tag, name in (("R", "rvt"), ("L", "lvt"), ("SL", "slvt")):
        print(f"{name}_pct {100.0 * by_vt[tag] / cells:.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py STAT_REPORT")
    main(sys.argv[1])
