# ============================================================================
# fp_bad_floorplan.py : floorplan with seven faults for check_floorplan
# ============================================================================

# Run inside OpenROAD:  openroad -python -exit tests/cases/fp_bad_floorplan.py GOOD.odb BAD.odb
# Faults: tail bank 0 of pipe 0 turned to face away from the encoder channel,
# slot B bank 1 of pipe 1 dropped 2 um below the macro row, lmw0_valid moved
# to the south edge, enq1_valid to the west edge and clk to the east edge,
# the die made 2% wider, and the recorded cell area cut by a fifth, which
# moves the floorplan utilization off its target.

import fnmatch
import os
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 50, die.yMax()))
die = block.getDieArea()

cell_area = odb.dbDoubleProperty_find(block, "floorplan_cell_area")
cell_area.setValue(0.8 * cell_area.getValue())

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def move_pin(name, place):
    bterm = block.findBTerm(name)
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    x_low, y_low, x_high, y_high = place(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x_low, y_low, x_high, y_high)
    pin.setPlacementStatus("PLACED")


middle = (die.yMin() + die.yMax()) // 2
move_pin("lmw0_valid", lambda x0, y0, x1, y1: (x0, die.yMin(), x1, die.yMin() + y1 - y0))
move_pin("enq1_valid", lambda x0, y0, x1, y1: (die.xMin(), middle, die.xMin() + y1 - y0, middle + x1 - x0))
move_pin("clk", lambda x0, y0, x1, y1: (die.xMax() - (x1 - x0), y0, die.xMax(), y1))

odb.write_db(database, sys.argv[2])
print(f"wrote {sys.argv[2]} with seven floorplan faults")
