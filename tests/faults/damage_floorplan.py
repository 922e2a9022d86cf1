# Floorplan damage for the target check
#
# Run as: openroad -python -exit tests/faults/damage_floorplan.py IN.odb OUT.odb
# Deliberate test damage: turns one SRAM so its pins face away from its partner, moves
# one departure pin to the north edge and breaks one scan chain, so that
# scripts/check_floorplan.py must fail on the result.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Turn the first SRAM round
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fake"))
sram.setPlacementStatus("PLACED")
sram.setOrient("MY" if sram.getOrient() == "R0" else "R0")
print(f"turned {sram.getName()} to {sram.getOrient()}")

# Move a departure pin to the north edge
die = block.getDieArea()
pin_term = next(bterm for bterm in block.getBTerms() if bterm.getName().startswith("dep"))
for pin in pin_term.getBPins():
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, box.xMin(), die.yMax() - height, box.xMin() + width, die.yMax())
print(f"moved {pin_term.getName()} to the north edge")

# Cut the first scan chain after its first flop
port = block.findBTerm("scan_in[0]") or block.findBTerm("scan_in[24]")
sinks = [iterm for iterm in port.getNet().getITerms() if iterm.getMTerm().getName() == "SI"]
if sinks:
    sinks[0].getInst().findITerm("QN").disconnect()
    print(f"cut the chain after {sinks[0].getInst().getName()}")

odb.write_db(database, target)
