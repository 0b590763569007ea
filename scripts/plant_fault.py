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

# one clamp of a switched macro's output taken out, the output wired straight to the clamp's loads
elif kind == "missing_clamp":
    switched = [macro for macro in macros
                if any(iterm.getSigType() == "POWER" and iterm.getNet() and iterm.getNet().getName() != "VDD" for iterm in macro.getITerms())]
    for macro in switched:
        outputs = [iterm.getNet() for iterm in macro.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        clamps = [load.getInst() for net in outputs for load in net.getITerms()
                  if load.isInputSignal() and load.getInst().getMaster().getName().startswith("AND2")]
        clamps = [clamp for clamp in clamps if not any(pin.getNet() and pin.getNet().getBTerms()
                                                      for pin in clamp.getITerms() if pin.isOutputSignal())]
        if clamps:
            break
    else:
        sys.exit("no clamp on a macro output")
    clamp = clamps[0]
    source = next(pin.getNet() for pin in clamp.getITerms()
                  if pin.isInputSignal() and pin.getNet() and any(iterm.getInst().getMaster().isBlock() for iterm in pin.getNet().getITerms()))
    output = next(pin.getNet() for pin in clamp.getITerms() if pin.isOutputSignal())
    clamp.setDoNotTouch(False)
    for pin in clamp.getITerms():
        if pin.getNet():
            pin.getNet().setDoNotTouch(False)
    for load in list(output.getITerms()):
        if load.getInst() != clamp:
            load.disconnect()
            load.connect(source)
    print(f"removed {clamp.getName()}")
    odb.dbInst.destroy(clamp)

# the first macro on the always-on supply moved to the other power net
elif kind == "switched_member":
    supplies = [net for net in block.getNets() if net.getSigType() == "POWER"]
    for macro in macros:
        pin = next(iterm for iterm in macro.getITerms() if iterm.getSigType() == "POWER")
        others = [net for net in supplies if net != pin.getNet()]
        if pin.getNet() and pin.getNet().getName() == "VDD" and others:
            pin.disconnect()
            pin.connect(others[0])
            print(f"{macro.getName()} {pin.getMTerm().getName()} on {others[0].getName()}")
            break
    else:
        sys.exit("no macro on VDD with another power net to move to")

else:
    sys.exit(f"unknown fault {kind}")

odb.write_db(database, target)
print(f"planted {kind} in {target}")
