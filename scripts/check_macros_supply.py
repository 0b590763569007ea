"""Fails on an illegal macro or an unconnected supply pin in a placed database.

Run under 'openroad -python scripts/check_macros_supply.py DATABASE'.
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-1])
chip = database.getChip()
if chip is None:
    sys.exit(f"{sys.argv[-1]}: no design in the database")
block = chip.getBlock()
grid = database.getTech().getManufacturingGrid()
core = block.getCoreArea()
faults = []

# macros: placed, inside the core, on the grid, apart from each other
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if not inst.isPlaced():
        faults.append(f"macro {name} is not placed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        faults.append(f"macro {name} lies outside the core")
    x, y = inst.getLocation()
    if x % grid or y % grid:
        faults.append(f"macro {name} is off the manufacturing grid at ({x}, {y})")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        one, two = first.getBBox(), second.getBBox()
        if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
            faults.append(f"macros {first.getName()} and {second.getName()} overlap")

# supplies: every power and ground pin of every instance on a supply net of its kind
supply_pins = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        supply_pins += 1
        net = iterm.getNet()
        if net is None:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no net")
        elif net.getSigType() != kind:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on {net.getName()}, a {net.getSigType()} net")

if supply_pins == 0:
    faults.append("no supply pin found: the database has no power connections")
for fault in faults[:40]:
    print(fault)
if faults:
    sys.exit(f"{len(faults)} macro or supply faults")
print(f"{len(macros)} macros legal, {supply_pins} supply pins connected")
