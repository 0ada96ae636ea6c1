# ============================================================================
# fp_bad_floorplan.py : floorplan with three faults for check_floorplan
# ============================================================================

# Run inside OpenROAD:  openroad -python -exit tests/cases/fp_bad_floorplan.py GOOD.odb BAD.odb
# Faults: tail bank 0 of pipe 0 turned to face away from the encoder channel,
# slot B bank 1 of pipe 1 dropped 2 um below the macro row, and lmw0_valid
# moved to the south edge.

import fnmatch
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

for inst in block.getInsts():
    name = inst.getName()
    if not inst.getMaster().isBlock():
        continue
    if fnmatch.fnmatch(name, f"*{os.environ['PIPE0']}*") and fnmatch.fnmatch(name, os.environ["ROLE_TAIL0"]):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("LOCKED")
    if fnmatch.fnmatch(name, f"*{os.environ['PIPE1']}*") and fnmatch.fnmatch(name, os.environ["ROLE_SLOT_B1"]):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y - 2000)
        inst.setPlacementStatus("LOCKED")

pin = block.findBTerm("lmw0_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
x_low, x_high = box.xMin(), box.xMax()
height = box.yMax() - box.yMin()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(block.findBTerm("lmw0_valid"))
odb.dbBox_create(pin, layer, x_low, 0, x_high, height)
pin.setPlacementStatus("PLACED")

odb.write_db(database, sys.argv[2])
print(f"wrote {sys.argv[2]} with three floorplan faults")
