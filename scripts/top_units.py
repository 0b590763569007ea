"""Where the top's units were placed: openroad -python top_units.py DB

Prints, for each unit (the instance name, or else the name of the net it
drives, up to its first u_ level), the cell count, the centroid and the 10 to 90 percent spread in x
and y, and for crossbar unit B the offset of its centroid from bank B's
spine-edge clock pin.
"""
import re
import sys

from openroad import Design, Tech


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python top_units.py DB")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    banks = {}
    units = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster()
        if master.getName() == "hn_bank":
            match = re.match(r"g_bank\[(\d+)\]", name)
            if not match:
                sys.exit(f"bank without index: {name}")
            box = inst.getBBox()
            banks[int(match.group(1))] = box
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or not inst.isPlaced():
            continue
        match = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+|g_\w+\[\d+\])", name)
        if not match:
            # synthesis numbers its cells: take the unit from the net the cell drives
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None:
                    match = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+|g_\w+\[\d+\])", net.getName().replace("\\", ""))
                    break
        unit = match.group(1) if match else "(unnamed)"
        box = inst.getBBox()
        units.setdefault(unit, []).append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if len(banks) != 8 or not units:
        sys.exit("expected eight banks and placed cells")

    print(f"{'unit':32} {'cells':>6} {'x':>7} {'y':>7} {'x10-90':>15} {'y10-90':>15} {'to bank':>8}")
    for unit in sorted(units, key=lambda u: (re.sub(r"\d+", "", u), [int(n) for n in re.findall(r"\d+", u)])):
        points = units[unit]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x, y = sum(xs) / len(xs), sum(ys) / len(ys)
        offset = ""
        match = re.match(r"g_cross\[(\d+)\]", unit)
        if match and int(match.group(1)) in banks:
            box = banks[int(match.group(1))]
            offset = f"{x - (box.xMin() + box.xMax()) / 2 / dbu:+8.1f}"
        print(f"{unit:32} {len(points):6} {x:7.1f} {y:7.1f} {percentile(xs, 0.1):7.1f}-{percentile(xs, 0.9):<7.1f} "
              f"{percentile(ys, 0.1):7.1f}-{percentile(ys, 0.9):<7.1f} {offset:>8}")


main()
