"""Writes a copy of a placed database with one planted fault, for the negative tests of the project's own checks.

Run under 'openroad -python scripts/plant_fault.py KIND DATABASE OUTPUT'.
"""
import sys

import odb

kind, source, target = sys.argv[-3:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith("SDFH")]
if not macros or not cells:
    sys.exit("no macro or scan flop to plant a fault on")

# one SRAM turned the wrong way
if kind == "sram_orientation":
    macros[0].setPlacementStatus("PLACED")
    macros[0].setOrient("R180" if macros[0].getOrient() != "R180" else "R0")

# one SRAM moved onto its neighbour
elif kind == "macro_overlap":
    x, y = macros[0].getLocation()
    macros[1].setPlacementStatus("PLACED")
    macros[1].setLocation(x + 2000, y)

# one flop's supply pin left off its net
elif kind == "open_supply":
    for iterm in cells[0].getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.disconnect()
            break
    else:
        sys.exit("the flop has no supply pin")

else:
    sys.exit(f"unknown fault {kind}")

odb.write_db(database, target)
print(f"planted {kind} in {target}")
