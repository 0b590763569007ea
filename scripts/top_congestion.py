"""Global-route overflow of the top by layer and by part of the floorplan.

Run under 'openroad -python scripts/top_congestion.py DATABASE ROUTE_LOG CONGESTION_REPORT'.
The layer table is the router's final congestion report; the parts come from the
congested tiles in its report file, placed by their centres against the banks.
"""
import re
import sys

import odb

MARKER = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?"
    r"(?:comment|congestion information): capacity:(\d+) usage:(\d+) overflow:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S)
LAYER_ROW = re.compile(r"\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")


def layer_table(log_path):
    with open(log_path) as log:
        text = log.read()
    start = text.rfind("Final congestion report")
    if start < 0:
        sys.exit(f"{log_path}: no final congestion report")
    rows = []
    for line in text[start:].splitlines()[1:]:
        match = LAYER_ROW.match(line)
        if match:
            rows.append((match.group(1), float(match.group(4)), int(match.group(5)),
                         int(match.group(6)), int(match.group(7))))
            if match.group(1) == "Total":
                return rows
    sys.exit(f"{log_path}: congestion table not parsed")


def floorplan(db_path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None:
        sys.exit(f"{db_path}: not read")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "hn_bank":
            index = int(re.search(r"\[(\d+)\\?\]", inst.getName()).group(1))
            box = inst.getBBox()
            banks[index] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if sorted(banks) != list(range(8)):
        sys.exit(f"{db_path}: expected banks 0 to 7, found {sorted(banks)}")
    die = block.getDieArea()
    return banks, (die.xMax() / dbu, die.yMax() / dbu)


def part_of(x, y, banks, die):
    south_top = max(banks[b][3] for b in range(4, 8))
    north_bottom = min(banks[b][1] for b in range(4))
    west = min(box[0] for box in banks.values())
    east = max(box[2] for box in banks.values())
    if x < west:
        return "west strip"
    if x > east:
        return "east strip"
    if south_top <= y <= north_bottom:
        column = next((b for b in range(4) if x <= banks[b][2]), 3)
        return f"spine, column {column}"
    if y > max(box[3] for box in banks.values()):
        return "north strip"
    if y < min(box[1] for box in banks.values()):
        return "south strip"
    row = range(4) if y > north_bottom else range(4, 8)
    for bank in row:
        x_low, y_low, x_high, y_high = banks[bank]
        if x_low <= x <= x_high and y_low <= y <= y_high:
            return f"over bank {bank}"
    return "north channels" if y > north_bottom else "south channels"


def main(db_path, log_path, report_path):
    rows = layer_table(log_path)
    banks, die = floorplan(db_path)
    with open(report_path) as report:
        text = report.read()
    markers = MARKER.findall(text)
    if text.strip() and not markers:
        sys.exit(f"{report_path}: no congested tile parsed")
    parts = {}
    for direction, _capacity, _usage, overflow, x1, y1, x2, y2 in markers:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        entry = parts.setdefault(part_of(x, y, banks, die), {"Horizontal": [0, 0], "Vertical": [0, 0]})
        entry[direction][0] += 1
        entry[direction][1] += int(overflow)

    print(f"{'layer':<8}{'usage_pct':>10}{'max_h':>8}{'max_v':>8}{'overflow':>10}")
    for name, usage, max_h, max_v, total in rows:
        print(f"{name.lower():<8}{usage:>10.1f}{max_h:>8}{max_v:>8}{total:>10}")
    print()
    print(f"{'part':<20}{'h_tiles':>9}{'h_overflow':>12}{'v_tiles':>9}{'v_overflow':>12}")
    for name in sorted(parts):
        entry = parts[name]
        print(f"{name:<20}{entry['Horizontal'][0]:>9}{entry['Horizontal'][1]:>12}"
              f"{entry['Vertical'][0]:>9}{entry['Vertical'][1]:>12}")
    if not parts:
        print("no congested tile")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: top_congestion.py DATABASE ROUTE_LOG CONGESTION_REPORT")
    main(*sys.argv[1:])
