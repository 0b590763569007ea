"""Global-route congestion of the top by layer and floorplan zone.

openroad -python top_congestion.py DB GROUTE_LOG CONGESTION_REPORT

Reads the router's final per-layer table from its log and the congested
g-cells from its congestion report, and sums overflow by layer and by zone
(strips, bank rows, channels, spine). The zones come from the banks in DB.
"""
import re
import sys

from openroad import Design, Tech

TABLE_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer (\w+)")
OVERFLOW = re.compile(r"capacity:\s*(\d+)\s+usage:\s*(\d+)\s+overflow:\s*(\d+)")


def zones(block):
    dbu = block.getDbUnitsPerMicron()
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "hn_bank"]
    if len(banks) != 8:
        sys.exit(f"expected 8 banks, found {len(banks)}")
    boxes = [(b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu) for b in banks]
    west = min(b[0] for b in boxes)
    east = max(b[2] for b in boxes)
    south_top = min(b[3] for b in boxes)
    north_bottom = max(b[1] for b in boxes)
    bottom = min(b[1] for b in boxes)
    top = max(b[3] for b in boxes)

    def zone(x, y):
        if x < west:
            return "west strip"
        if x > east:
            return "east strip"
        if y < bottom:
            return "south strip"
        if y > top:
            return "north strip"
        if south_top <= y <= north_bottom:
            return "spine"
        row = "south" if y < south_top else "north"
        inside = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
        return f"{row} row, over banks" if inside else f"{row} row, channels"

    return zone, north_bottom - south_top


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python top_congestion.py DB GROUTE_LOG CONGESTION_REPORT")
    database, log, report = sys.argv[1:]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    zone, spine = zones(design.getBlock())

    table = {}
    with open(log) as lines:
        final = False
        for line in lines:
            if "Final congestion report" in line:
                final = True
                table = {}
            match = TABLE_ROW.match(line.strip()) if final else None
            if match:
                table[match.group(1)] = [int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                         int(match.group(5)), int(match.group(6)), int(match.group(7))]
    if "Total" not in table:
        sys.exit(f"{log}: no final congestion table")

    by_zone = {}
    by_layer = {}
    cells = 0
    with open(report) as lines:
        pending = None
        for line in lines:
            match = OVERFLOW.search(line)
            if match:
                pending = int(match.group(3))
                continue
            match = BBOX.search(line)
            if match:
                if pending is None:
                    sys.exit(f"{report}: g-cell without overflow figure: {line.strip()}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                key = (zone(x, y), match.group(5))
                by_zone[key] = by_zone.get(key, 0) + pending
                by_layer[match.group(5)] = by_layer.get(match.group(5), 0) + pending
                cells += 1
                pending = None

    print(f"spine height {spine:.2f} um")
    print(f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>7} {'overflow':>9}")
    for layer, (resource, demand, usage, _, _, overflow) in table.items():
        print(f"{layer:6} {resource:9} {demand:9} {usage:6.1f}% {overflow:9}")
    print(f"\ncongested g-cells {cells}")
    for (name, layer), overflow in sorted(by_zone.items(), key=lambda item: -item[1]):
        print(f"{name:26} {layer:4} {overflow:7}")


main()
