# -----------------------------------------------------------------------------
# grow_die.py : a copy of a floorplan whose die and core are GROW_UM wider, for the floorplan check's own test
# -----------------------------------------------------------------------------

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN"])
block = database.getChip().getBlock()
grow = int(round(float(os.environ["GROW_UM"]) * 1000))
die = block.getDieArea()
core = block.getCoreArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax()))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + grow, core.yMax()))
print(f"die {die.dx() / 1000:.3f} x {die.dy() / 1000:.3f} um grown to {(die.dx() + grow) / 1000:.3f} um wide")
odb.write_db(database, os.environ["OUT"])
