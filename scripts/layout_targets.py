"""Layout targets of both levels, run from the project's root.

openroad -python scripts/layout_targets.py --bank BANK.odb --top TOP.odb [limits]
"""
import argparse
import os
import re
import sys

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# physical-only cells, left out of the shares and the utilization
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Verdicts:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def judge(self, ok, label, text):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(label)


def stop(code, text=None):
    # the embedded interpreter prints a traceback for SystemExit, so leave directly
    if text:
        print(text)
    sys.stdout.flush()
    os._exit(code)


def load(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        stop(1, f"layout_targets: FAIL (cannot read {path})")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_counts(block):
    """Standard cells by threshold voltage, and the physical-only cells left out."""
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if PHYSICAL.match(name):
            key = PHYSICAL.match(name).group(1)
            left_out[key] = left_out.get(key, 0) + 1
            continue
        match = VT.search(name)
        if not match:
            stop(1, f"layout_targets: FAIL ({inst.getName()} is on {name}, of no known threshold voltage)")
        counts[match.group(1)] += 1
    return counts, left_out


def utilization(block):
    """Cells and macros over the core, physical-only cells aside, in percent."""
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return 100.0 * area / (core.dx() * core.dy())


def wire_layers(block):
    """Highest layer of every signal net's routing, from its wires, else from its route guides."""
    decoder = odb.dbWireDecoder()
    routed = guided = 0
    highest = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        layers = set()
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE):
                    layers.add(decoder.getLayer().getName())
                elif step == odb.dbWireDecoder.TECH_VIA:
                    layers.add(decoder.getTechVia().getTopLayer().getName())
                elif step == odb.dbWireDecoder.VIA:
                    layers.add(decoder.getVia().getTopLayer().getName())
            routed += 1
        else:
            layers = {guide.getLayer().getName() for guide in net.getGuides()}
            guided += bool(layers)
        for layer in layers:
            if layer in LAYERS:
                highest[layer] = highest.get(layer, 0) + 1
    return routed, guided, highest


def pin_layers(block):
    """Layers of the block's signal pins and of its supply pins."""
    signal, supply = set(), set()
    for term in block.getBTerms():
        names = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        (supply if term.getSigType() in ("POWER", "GROUND") else signal).update(names)
    return signal, supply


def top_layer(names):
    known = [name for name in names if name in LAYERS]
    return max(known, key=LAYERS.index) if known else None


def report_shares(label, counts, left_out):
    total = sum(counts.values())
    shares = {vt: 100.0 * count / total for vt, count in counts.items()} if total else {}
    text = ", ".join(f"{vt}VT {shares[vt]:.1f}%" for vt in ("R", "L", "SL")) if total else "no cells"
    skipped = ", ".join(f"{count} {name}" for name, count in sorted(left_out.items())) or "none"
    print(f"{label}: {total} standard cells, {text}; left out: {skipped}")
    return shares.get("SL", 0.0), total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank", required=True, help="bank database judged")
    parser.add_argument("--top", required=True, help="top database judged")
    parser.add_argument("--bank-floorplan", default="build/hn_bank/2_floorplan.odb")
    parser.add_argument("--bank-placed", default="build/hn_bank/3_place.odb")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--utilization-pct", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance-pct", type=float, default=0.5)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--max-channel-um", type=float, default=12.0)
    parser.add_argument("--bank-top-layer", default="M5")
    parser.add_argument("--bank-supply-layer", default="M5")
    parser.add_argument("--top-top-layer", default="M7")
    args = parser.parse_args()
    verdicts = Verdicts()
    judge = verdicts.judge

    _, bank = load(args.bank)
    _, top = load(args.top)
    print(f"bank {args.bank}, top {args.top}")

    # threshold voltage shares
    bank_counts, bank_left = cell_counts(bank)
    top_counts, top_left = cell_counts(top)
    copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == "hn_bank")
    bank_slvt, _ = report_shares("bank", bank_counts, bank_left)
    top_slvt, _ = report_shares("top", top_counts, top_left)
    home = {vt: top_counts[vt] + copies * bank_counts[vt] for vt in bank_counts}
    home_slvt, _ = report_shares(f"home (top and {copies} banks)", home, {})
    limit = args.max_slvt_pct
    judge(bank_slvt <= limit, "slvt_bank", f"{bank_slvt:.1f}% of cells, limit {limit:g}%")
    judge(top_slvt <= limit, "slvt_top", f"{top_slvt:.1f}% of cells, limit {limit:g}%")
    judge(copies == 8 and home_slvt <= limit, "slvt_home", f"{home_slvt:.1f}% of cells over {copies} banks, limit {limit:g}%")

    # bank outline
    stages = [("floorplan", args.bank_floorplan), ("placed", args.bank_placed), ("judged", args.bank)]
    figures = {}
    for stage, path in stages:
        _, block = load(path)
        figures[stage] = utilization(block)
        print(f"bank utilization {stage}: {figures[stage]:.1f}% ({path})")
    target, tolerance = args.utilization_pct, args.utilization_tolerance_pct
    judge(abs(figures["floorplan"] - target) <= tolerance, "bank_utilization",
          f"{figures['floorplan']:.2f}% at the floorplan, target {target:g}% +- {tolerance:g}")
    core = bank.getCoreArea()
    die = bank.getDieArea()
    aspect = core.dx() / core.dy()
    print(f"bank core {microns(bank, core.dx()):.2f} x {microns(bank, core.dy()):.2f} um, "
          f"die {microns(bank, die.dx()):.2f} x {microns(bank, die.dy()):.2f} um")
    judge(abs(aspect - args.aspect) <= args.aspect_tolerance, "bank_aspect",
          f"{aspect:.3f}:1, target {args.aspect:g} +- {args.aspect_tolerance:g}")

    # top channels: between banks in a row, and from each outer bank to the die edge
    boxes = [inst.getBBox() for inst in top.getInsts() if inst.getMaster().getName() == "hn_bank"]
    if len(boxes) != 8:
        judge(False, "top_channels", f"{len(boxes)} bank instances, not 8")
    else:
        top_die = top.getDieArea()
        middle = (top_die.yMin() + top_die.yMax()) / 2
        north = sorted((box for box in boxes if box.yMin() > middle), key=lambda box: box.xMin())
        south = sorted((box for box in boxes if box.yMin() <= middle), key=lambda box: box.xMin())
        channels = []
        for name, row in (("north", north), ("south", south)):
            if len(row) != 4:
                judge(False, "top_channels", f"the {name} row holds {len(row)} banks, not 4")
                continue
            for left, right in zip(row, row[1:]):
                channels.append((f"{name} row, x {microns(top, left.xMax()):.1f} um",
                                 microns(top, right.xMin() - left.xMax())))
            channels.append((f"{name} row, west strip", microns(top, row[0].xMin() - top_die.xMin())))
            channels.append((f"{name} row, east strip", microns(top, top_die.xMax() - row[-1].xMax())))
        if len(north) == 4 and len(south) == 4:
            channels.append(("north strip", microns(top, top_die.yMax() - max(box.yMax() for box in north))))
            channels.append(("south strip", microns(top, min(box.yMin() for box in south) - top_die.yMin())))
            spine = microns(top, min(box.yMin() for box in north) - max(box.yMax() for box in south))
            print(f"spine between the rows: {spine:.2f} um (not a channel)")
            for name, width in channels:
                print(f"channel {name}: {width:.2f} um")
            overlaps = [name for name, width in channels if width < 0]
            widest = max(channels, key=lambda item: item[1])
            judge(not overlaps and widest[1] <= args.max_channel_um, "top_channels",
                  f"widest {widest[1]:.2f} um ({widest[0]}), limit {args.max_channel_um:g} um"
                  + (f"; overlapping: {', '.join(overlaps)}" if overlaps else ""))

    # routing and pin layers
    for label, block, limit in (("bank", bank, args.bank_top_layer), ("top", top, args.top_top_layer)):
        routed, guided, highest = wire_layers(block)
        used = top_layer(highest)
        spread = ", ".join(f"{layer} {highest[layer]}" for layer in LAYERS if layer in highest)
        if not routed:
            reach = f"; its route guides reach {used}" if used else ""
            judge(False, f"routing_{label}", f"no routed signal net to judge{reach}")
        else:
            print(f"{label} signal nets by layer used: {spread}")
            unrouted = f", {guided} more with route guides only" if guided else ""
            judge(LAYERS.index(used) <= LAYERS.index(limit), f"routing_{label}",
                  f"highest signal layer {used} over {routed} routed nets{unrouted}, limit {limit}")
        signal, supply = pin_layers(block)
        judge(bool(signal) and LAYERS.index(top_layer(signal)) <= LAYERS.index(limit), f"pins_{label}",
              f"signal pins on {', '.join(sorted(signal)) or 'nothing'}, limit {limit}")
    _, bank_supply = pin_layers(bank)
    judge(bank_supply == {args.bank_supply_layer}, "pins_bank_supply",
          f"supply pins on {', '.join(sorted(bank_supply)) or 'nothing'}, expected {args.bank_supply_layer}")

    if verdicts.failed:
        stop(1, f"layout_targets: FAIL ({len(verdicts.failed)} failed: {', '.join(verdicts.failed)}; "
                f"{verdicts.passed} passed)")
    stop(0, f"layout_targets: PASS ({verdicts.passed} passed)")


if __name__ == "__main__":
    main()
