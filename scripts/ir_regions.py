"""Worst static IR drop of the top by part of the floorplan, from the sign-off run's node voltages.

Run under 'openroad -python scripts/ir_regions.py DATABASE SIGNOFF_DIR [--limit PCT]'.
SIGNOFF_DIR is the top's sign-off folder (its ir/NET.voltage.csv and report.json are read).
The nominal supply is taken from the run's own drop figures (millivolts over percent).
"""
import argparse
import csv
import json
import math
import os
import re
import sys

import odb

NETS = ("VDD", "VDD_SW", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"IR REGIONS FAIL: {message}")
    sys.exit(1)


def banks_of(db_path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None:
        fail(f"{db_path}: not read")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "hn_bank":
            continue
        match = re.search(r"\[(\d+)\\?\]", inst.getName())
        if not match:
            fail(f"bank instance {inst.getName()} has no index")
        box = inst.getBBox()
        banks[int(match.group(1))] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if sorted(banks) != list(range(8)):
        fail(f"{db_path}: expected banks 0 to 7, found {sorted(banks)}")
    return banks


def part_of(x, y, banks):
    for index, (x0, y0, x1, y1) in banks.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"bank {index}"
    south_low = min(banks[b][1] for b in range(4, 8))
    south_high = max(banks[b][3] for b in range(4, 8))
    north_low = min(banks[b][1] for b in range(4))
    north_high = max(banks[b][3] for b in range(4))
    west = min(box[0] for box in banks.values())
    east = max(box[2] for box in banks.values())
    if y < south_low:
        return "south strip"
    if y > north_high:
        return "north strip"
    if x < west:
        return "west strip"
    if x > east:
        return "east strip"
    if south_high < y < north_low:
        return "spine"
    return "south channels" if y <= south_high else "north channels"


def nominal_volts(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{report_path}: no ir check")
    figures = ir.get("figures", {})
    try:
        millivolts = figures["ir_drop_mv"]["value"]
        percent = figures["ir_drop_pct"]["value"]
    except (KeyError, TypeError):
        fail(f"{report_path}: ir check has no drop figures")
    if not percent:
        fail(f"{report_path}: ir drop of 0 % gives no nominal supply")
    return millivolts / percent / 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("signoff_dir")
    parser.add_argument("--limit", type=float, default=None, help="largest drop in percent that passes")
    args = parser.parse_args()

    banks = banks_of(args.database)
    volts = nominal_volts(os.path.join(args.signoff_dir, "report.json"))
    worst = {}
    for net in NETS:
        path = os.path.join(args.signoff_dir, "ir", f"{net}.voltage.csv")
        if not os.path.exists(path):
            fail(f"{path}: missing")
        count = 0
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                fail(f"{path}: unexpected header")
            for line, row in enumerate(rows, start=2):
                try:
                    x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"{path}:{line}: not parsed: {row}")
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    fail(f"{path}:{line}: not a number: {row}")
                drop = voltage if net == "VSS" else volts - voltage
                key = (net, part_of(x, y, banks))
                if key not in worst or drop > worst[key][0]:
                    worst[key] = (drop, row[0], x, y)
                count += 1
        if count == 0:
            fail(f"{path}: no nodes")

    print(f"nominal {volts:.3f} V")
    print(f"{'net':7s} {'part':15s} {'drop_mv':>8s} {'drop_pct':>9s}  worst node")
    over = 0
    for (net, part), (drop, inst, x, y) in sorted(worst.items()):
        percent = 100.0 * drop / volts
        flag = ""
        if args.limit is not None and percent > args.limit:
            flag = "  over"
            over += 1
        print(f"{net:7s} {part:15s} {1000 * drop:8.2f} {percent:9.3f}  {inst} ({x:.1f}, {y:.1f}){flag}")
    if over:
        print(f"IR REGIONS FAIL: {over} parts over {args.limit} %")
        sys.exit(1)
    print("IR REGIONS PASS" if args.limit is not None else "IR REGIONS DONE")


main()
