# Moves the first macro 0.5 um away from its core edge
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = macro.getLocation()
step = 500 if macro.getBBox().yMin() - core.yMin() < core.yMax() - macro.getBBox().yMax() else -500
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setLocation(x, y + step)
macro.setPlacementStatus(status)
odb.write_db(db, sys.argv[2])
